Derivative at eight lanes, run 3: DRC of the windows never drawn
================================================================

The sign-off's drc group runs the platform's KLayout deck on a fifth of the die's windows in each run, drawn by the run's seed.
The derivative's die of 151.2 x 226.8 um holds 16 x 23 = 368 windows of 9.45 x 9.86 um, and each draw checks 74 of them.
This record runs the drc group three times on the derivative's final layout, tallies the windows drawn, and runs the project's own check of the windows that no draw reached, as ``runs/drc-1-window-coverage.rst`` does for release 1.0.

The layout is the working build of commit 6e0e43b by ``make l8`` (2.9 minutes, with ECO 1's sources and release 1.2's layout already built).
Its DEF (sha256 8f64b5c3...) and date-free GDS digest (0305f30e...) equal those of release 1.4 run 1 (``runs/release-1.4-whole-run.rst``), so the layout checked is the released one.

Draws of the sign-off's drc group
---------------------------------

``make drc-draw-l8`` runs the drc group without a seed, which is the whole run's draw, and ``make drc-seeds-l8`` runs seeds 2 and 3, each into a folder of its own under ``build/drc_l8``, one at a time on four cores:

.. code-block:: text

   signoff run signoff/lopperon_spu_l8.toml --only drc -j 4 --out build/drc_l8/signoff
   signoff run signoff/lopperon_spu_l8.toml --only drc --seed N -j 4 --out build/drc_l8/seedN      N = 2, 3

============  =======  ==========  =========================  =====
Draw          Windows  Violations  Stock markers, not judged  Time
============  =======  ==========  =========================  =====
whole run's   74       0           27,818 in 12 rules         511 s
seed 2        74       0           28,391 in 12 rules         534 s
seed 3        74       0           26,679 in 13 rules         533 s
============  =======  ==========  =========================  =====

Every draw gave ``PASS drc 3 of 3 items passed``.
The stock rules are release 1.0's twelve (LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V6.M7.AUX.2), and seed 3 adds GATE.S.1 with 11 markers at the south end of the west SRAM column (x 43.5 um, y 33.3 um), which the sign-off also counts as a rule that stock blocks break.

Windows drawn
-------------

``make drc-windows-l8`` (``scripts/drc_windows.py``) could not place one window of the whole run's draw:

.. code-block:: text

   FAIL: windows: build/drc_l8/signoff/drc/window70.gds: of 195 small shapes, 31 lie over 1.0 um outside
         grid cell (15, 10) and 164 outside (12, 10), which does not settle the window
     build/drc_l8/signoff/drc: 74 windows, 73 located

The window lies over the east SRAMs, and its GDS holds the via stacks of the power grid at x 143.7 um, which belong to column 15, and the row's end tap cell at the SRAMs' west edge (x 114.64 um), 27 um west of the column.
The tally leaves a window unsettled once more than 15% of its small shapes lie outside the best grid cell, and here 31 of 195 did.
So ``make drc-windows-l8`` and ``make drc-undrawn-l8`` leave the whole run's draw out and tally seeds 2 and 3 alone (``L8_DRC_DRAWS`` in ``flow/l8/checks.mk``).
The windows that only the whole run drew are then checked by the own check as undrawn, which checks more windows than needed and none fewer.

.. code-block:: text

   windows: die 151.2 x 226.8 um, 16 x 23 = 368 windows of 9.45 x 9.86 um
     build/drc_l8/seed2/drc: 74 windows, 74 located
     build/drc_l8/seed3/drc: 74 windows, 74 located
   windows: 114 of 368 drawn (31.0%)
   draws by window, north row first, west column first:
     row 22  ................
     row 21  ................
     row 20  1....1....11....
     row 19  2......1........
     row 18  11...1.....2....
     row 17  .1...1.1........
     row 16  .1....11.1.11...
     row 15  .....2.21..1....
     row 14  .1...122...1....
     row 13  .1.1..12........
     row 12  .2...21111.21...
     row 11  .....1111211....
     row 10  .1...211112.1...
     row  9  .....1112222....
     row  8  .....11111221...
     row  7  .....1.11112....
     row  6  12...1221.1.....
     row  5  21....212222....
     row  4  11...1211.2.....
     row  3  1.1.111..1.1...1
     row  2  .2.12.1....1....
     row  1  .1.12...........
     row  0  ................

As on release 1.0's layout, the draws reach the logic between the SRAM columns far more often than the windows over the SRAM columns (columns 2 to 4 and 13 to 15), the south row and the two north rows.

Own check of the windows never drawn
------------------------------------

``make drc-undrawn-l8`` runs ``scripts/drc_undrawn.py`` on the derivative's GDS with the platform's deck, four windows at a time, and the draws of seeds 2 and 3:

.. code-block:: text

   undrawn: 114 of 368 windows drawn by 2 runs, 254 left; 13 rules marked the drawn windows
   undrawn: cut 254 windows with a 2.0 um margin into build/drc_l8/undrawn
   undrawn: 19 windows show markers in rules that the drawn windows did not show; cutting them again with a 31.0 um margin
     c1_r0, c4_r0, c6_r0, c9_r0, c12_r0, c14_r0, c6_r1, c9_r1, c12_r1, c14_r1, c9_r2, c12_r2, c14_r2, c14_r3, c9_r4,
     c9_r6, c6_r7, c9_r13, c6_r15
     with 2.0 um: ACTIVE.LUP.1 2 each
     LIG.LISD.S.7: 1742, LIG.S.4-5: 2136, M1.S.2: 2205, M4.S.3: 3, M4.S.4: 1, M4.S.5: 416, M5.S.5: 372, V0.S.1: 452,
     V2.M3.AUX.2: 2908, V4.M5.AUX.2: 19343, V5.M6.AUX.2: 8794, V6.M7.AUX.2: 4828 markers, rules that also marked the drawn windows
   PASS: undrawn: 254 windows checked, 0 markers in rules that the drawn windows did not show

No violation was found.
The 19 windows with ACTIVE.LUP.1 markers lie along the south edge (15 windows in rows 0 to 4) and further north (c9_r6, c6_r7, c9_r13 and c6_r15), where the nearest well tap of a cell in the window can lie more than 2 um outside it.
With the 31 um margin none of them shows the marker, so those markers came from the cut, as on release 1.0's layout.
The same layout passed the sign-off's placement and LVS groups in release 1.4 run 1.
The 43,200 markers in the twelve stock rules are not judged, as in the sign-off's draws, and no undrawn window showed GATE.S.1.

Time
----

=================  ==========
Step               Time
=================  ==========
``make l8``        2.9 min
whole run's draw   8.5 min
seeds 2 and 3      17.8 min
tally              0.5 min
own check          210.4 min
=================  ==========

The own check's short cuts took 16 minutes for the 254 windows, and its wide cuts 192 minutes, 12 to 66 minutes a window, on a machine shared with other runs.

Not checked
-----------

The sign-off's own coverage of the derivative is 114 windows of 368 (31.0%) by the tally, short of the 95% that the sign-off asks for, and the whole run's draw is not in that figure because one of its windows cannot be placed.
The 254 other windows are checked by the own check only, which is the project's run of the platform's deck on flat cuts of the GDS, not the sign-off's, and judges a marker by whether its rule also marked the drawn windows.
A stock rule that marked no drawn window would fail it, and a rule that marked a drawn window is not judged in the undrawn ones.
The own check was not run on a bad input of the derivative; ``runs/drc-1-window-coverage.rst`` shows it failing on release 1.0's GDS with an added M3 sliver.
