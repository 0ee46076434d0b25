DRC record 1: window coverage of the released layout
====================================================

The sign-off's drc group runs the platform's KLayout deck on a fifth of the die's windows of 10 um in each run, drawn by the run's seed.
On the released layout, the GDS of release run 2 (commit bf19e68, ``runs/release-2-whole-run.rst``), the whole run drew with seed 1, and ``make drc-seeds`` ran the drc group alone with seeds 2 to 13, each into a folder of its own, four at a time on three cores each:

.. code-block:: text

   signoff run signoff/lopperon_spu.toml --only drc --seed N -j 3 --out build/drc/seedN      N = 2 .. 13

Every draw passed: 0 violations, 77 windows each, 738 to 868 s a draw.
The markers that the deck also gives on stock blocks, which the sign-off does not judge, numbered 24,210 to 28,250 a draw in 11 or 12 rules (25,886 in the whole run): LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V6.M7.AUX.2.
No class of markers called for a flow change.

Windows drawn
-------------

``make drc-windows`` (``scripts/drc_windows.py``) places each drawn window on the die's grid of 16 x 24 windows of 9.72 um by the small shapes that its GDS holds, and fails on a window that it cannot place.
All 1,001 windows of the 13 draws were placed.

.. code-block:: text

   windows: die 155.52 x 233.28 um, 16 x 24 = 384 windows of 9.72 x 9.72 um
   windows: 231 of 384 drawn (60.2%)
   draws by window, north row first, west column first:
     row 23  ...1.1....2.....
     row 22  31....1..1...11.
     row 21  34...411.6333...
     row 20  66...8..14641...
     row 19  47..161.15353...
     row 18  23...357.1.23.1.
     row 17  14...86312.21...
     row 16  3511.6761.176...
     row 15  57...5781..33.1.
     row 14  77...6362.123...
     row 13  95...65565522...
     row 12  44...77852741...
     row 11  351..37252663...
     row 10  .5...33466575...
     row  9  34...565+55+51..
     row  8  47...56775555...
     row  7  1....55846693...
     row  6  36..243947463.2.
     row  5  36...38466591...
     row  4  52...58563572..2
     row  3  653377+4277581.1
     row  2  57862465872561..
     row  1  3234.76826365...
     row  0  ....1.3.1.1.....

The coverage grew from 77 windows after one draw to 189 after five, 217 after nine and 231 after thirteen.
The windows over logic were drawn three to ten times each, about once in two draws, while the windows over the SRAM columns (columns 2 to 4 and 13 to 15), along the south edge (row 0) and at the north end (rows 22 and 23) were drawn at most once or twice in 13 draws, and most never.
At that rate further seeds do not reach 95% (365 windows) in any reasonable number of draws, so the coverage asked for is not met by the sign-off's draws.
The 153 windows never drawn are listed by ``make drc-windows``; they are the dots of the map above.
``signoff/pending`` holds the item under its own key with a reason that starts with 'tool:'.

Own check of the windows never drawn
------------------------------------

``make drc-undrawn`` (``scripts/drc_undrawn.py``) stands in for the 153 windows.
It cuts each of them out of the released GDS, flat, with every shape within 2 um of the window, and runs the platform's deck on it in a copy that only sets the flat mode and one thread.
It keeps the markers that touch the window itself, and fails on a marker in any rule that did not mark the drawn windows, which the sign-off passed, so that every rule that the sign-off judges is judged here too; a rule of stock markers that did not happen to mark a drawn window fails as well.
A window whose short cut shows such a marker is cut again with 31 um, beyond the deck's longest reach (the 30 um of ACTIVE.LUP.1), and judged on that cut.

``make drc-undrawn`` on the released GDS, with the 13 draws above:

.. code-block:: text

   undrawn: 231 of 384 windows drawn by 13 runs, 153 left; 12 rules marked the drawn windows
   undrawn: cut 153 windows with a 2.0 um margin
   undrawn: 14 windows show markers in rules that the drawn windows did not show; cutting them again with a 31.0 um margin
     c1_r0, c9_r0, c11_r0, c14_r0, c4_r1, c14_r1, c14_r2, c14_r3, c4_r4, c14_r4, c10_r18, c10_r22, c11_r22, c11_r23
     with 2.0 um: ACTIVE.LUP.1 2 each
     LIG.LISD.S.7: 268, LIG.S.4-5: 51, M1.S.2: 56, M4.S.3: 2, M4.S.5: 6, M5.S.5: 16, V0.S.1: 70,
     V2.M3.AUX.2: 775, V4.M5.AUX.2: 12018, V5.M6.AUX.2: 2710, V6.M7.AUX.2: 2760 markers, rules that also marked the drawn windows
   PASS: undrawn: 153 windows checked, 0 markers in rules that the drawn windows did not show

The 14 windows with ACTIVE.LUP.1 markers lie at the die's edges and beside the SRAMs, where the nearest well tap can lie more than 2 um outside the window; with the 31 um margin none of them shows the marker, so those markers came from the cut.
The sign-off's own placement check puts every cell within 12.4 um of a tap and its LVS finds no n-well without a tap, which agrees.
The deck took 4 to 60 s a window with the short margin and up to about 15 minutes with the wide one.

The check was seen to fail on a bad input: a copy of the released GDS with a 10 nm wide, 300 nm long M3 sliver added at (34.0, 102.0) um, in window c3_r10, gave ``FAIL: undrawn: c3_r10 (29.16, 97.20) um: 1 markers of M3.W.1 with a 31.0 um margin, a rule that marked no drawn window`` and exit 1 (run with ``--only c3_r10,c0_r0``).

What this check is not: it is the project's own run of the platform's deck, not the sign-off's, and its flat copy of the deck, its cut of the windows and its rule of judging by the drawn windows' rules are its own.
So the 153 windows are checked by the stand-in only, and the sign-off's coverage stays at 60.2% until the sign-off reaches them.
