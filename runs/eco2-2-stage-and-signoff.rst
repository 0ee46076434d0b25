Release 1.6, run 2: the metal-only stage and the sign-off
=========================================================

``make eco2`` copies the spare base's final database, applies ``eco2/change.tcl`` with the metal-only stage, routes the touched nets with every other net held and the held clock nets' rule kept, and writes the flow variant ``eco2``, from which the final report and GDS merge run.
``signoff/lopperon_spu_eco2.toml`` judges it with the 1,350 MHz grade's limits and the spare base's power sources.
The runs here are on the working build; the mapping and its attempts are in ``eco2-1-slack-and-mapping``.

The stage
---------

The stage's log lists what the change touches:

.. code-block:: text

   [INFO FLW-0975] Removed net u_hypothesis._0257_, which the change leaves without a pin.
   [INFO FLW-0975] Removed net u_hypothesis._0259_, which the change leaves without a pin.
   [INFO FLW-0970] The change touches 17 nets: 15 to route (_00308_ _00310_ _08089_ spare_g03_low spare_g26_low
     u_hypothesis._0256_ u_hypothesis._0258_ eco2_index_kept_g26 eco2_stored_cidx0 eco2_stored_cidx1
     eco2_index_kept_g03 eco2_stored_cidx2 eco2_stored_cidx3 spare_g20_low spare_g24_low) and 2 removed (...)
   [INFO FLW-0982] Kept the rule's spacing around 40 held nets with 2849 obstructions.
   held_route: 0 router violations
   held_route: 3108 more between held wires and keep-outs alone, left out

What failed on the way:

* The first route with keep-outs counted 4,251 router violations (2,994 shorts, 1,152 metal spacing and others), every one between a held wire and a keep-out and none on a routed net. Both shapes are fixed in the scratch copy and neither reaches the layout, so the count leaves out a report that names a keep-out and no routed net (``held_route.py violations --nets``).
* The keep-outs were spaced by the router as wide metal on M4 to M7 (review E8). With the rule's width as each keep-out's effective width, the spacing reports fell from 1,152 to 9; the nets of the change routed the same, and only the two tie nets took other tracks, which moved setup from +2.532 to +2.560 ps.
* ``dbBox`` and ``dbObstruction`` in the layout tool take no design-rule width; the obstruction's effective width is the DEF's design-rule width.
* Each change to the held route's scripts rebuilds the spare base, which was rebuilt four times with its released DEF sha256 3b8a7e75... and date-free GDS digest f625b30a..., which ``make eco2`` now checks before the stage (review E6).

Sign-off runs
-------------

Run 32, the first whole run, failed only on the record, since ``runs/signoff.csv`` had no row for the configuration.
Run 33 with ``--record`` gave SIGNOFF PASS and wrote the rows.
After the review's fixes (the keep-outs' width, the index cases read one block at a time), run 34 with ``--record`` gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 100 s
   PASS  frozen       5 of 5 items passed, 187 s
   PASS  slack        36 of 36 items passed, 166 s
   PASS  mutants      9 of 9 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  routing      6 of 6 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 502 s
   PASS  power        4 of 4 items passed, 566 s
   PASS  rtl          7 of 7 items passed, 583 s
   PASS  drc          3 of 3 items passed, 657 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  clocks       16 of 16 items passed, 774 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lopperon_spu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================================  =============  ===============  =========================
Figure                                      Spare base     Release 1.6      Limit or goal
==========================================  =============  ===============  =========================
setup, func at SS                           +12.9 ps       +2.560 ps        at least 0
hold, func at FF                            +8.2 ps        +8.198 ps        at least 0
hold, func at SS                            +23.6 ps       +23.576 ps       at least 0
setup, shift at SS                          +5.297 ns      +5.297 ns        at least 0
power, sign-off workload                    52.770 mW      52.770 mW        at most 53.3 mW
cell area, placed                           7,789.4 um2    7,789.4 um2      at most 7,790 um2
cells added / removed / resized / moved     (start)        0 / 0 / 0 / 0    base_layers
nets rerouted                               (start)        17               at most 17
static IR drop, VDD                         1.73%          1.73%            at most 3%
wire length                                 388,688 um     388,749 um
==========================================  =============  ===============  =========================

The equivalence group proved the final netlist against the synthesis of the patched RTL, with registers matched, and the RTL check compared it with the patched RTL.
The mutants group drew its mutants in ``spu_hypothesis``, the SRAM wrapper and the top, and caught 30 of 30, and 19 of the 20 in control logic; the survivor is ``u_hypothesis.seg_last`` stuck at 1, which makes the cost unit send its partial sums after every issue cycle: each segment starts again at hypothesis 0, so the sorted list that the selector reads is the same, and only clock gate enables change, which no run sees at the ports.

The bench on release 1.5's RTL with the bench patch alone (``make bench-eco2-on-release``) fails on the four runs that hold an index beyond the count, as it must:

.. code-block:: text

   FAIL  bench        12 of 16 items passed, 46 s
           fail run/test=random,seed=1: BENCH FAIL: 2 misses in test=random, after: MISS  1559.693 ns random:
             block 36 result: expected 000000013000000000, seen 00003ffed000000000
           fail run/test=errors: BENCH FAIL: 8 misses in test=errors
           fail run/test=ring_reset: BENCH FAIL: 2 misses in test=ring_reset
           fail run/test=ring: BENCH FAIL: 1 misses in test=ring
   expected misses: PASS, the bench fails on the 4 runs expected and on no other

Own checks of release 1.6
-------------------------

On the layout of run 34:

* ``make checks-eco2``: the four ring crossing runs on the patched RTL and bench, the chain trace, and the six own checks (scan, unknowns, SLVT, gating, power, clocks) passed.
* ``make floorplan-check-eco2``: FLOORPLAN CHECK PASS, with the six spares in use checked for presence and place and the other 440 tied and open as in the spare list.
* ``make check-spares-eco2``: SPARE CHECK PASS, 446 of 446 spares at their origin and orientation, and 26 of 26 pin edits of the change file in the layout.
* ``make spacing-check-spare`` and ``make spacing-check-eco2``, below.
* ``make compare-layers-eco2``, below.
* ``make views-eco2`` and ``make check-views-eco2``: 19 of 19, the LEF's 697 pins equal to release 1.5's by name, edge, order and shape, and the spare list with the six spares marked ``used`` with their output nets.

Spacing to the clock nets
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_clock_spacing.py`` measures every signal wire on M2 to M7 against each of the 40 nets that carry the tree's rule (``CTS_NDR_0``: 36 nm on M2 and M3, 48 nm on M4 and M5, 64 nm on M6 and M7).

==========================  =====  ==============================  ==============================
Clock net                   Layer  Spare base                      Release 1.6
==========================  =====  ==============================  ==============================
``clknet_leaf_0__04748_``   M3     18.0 nm to ``spare_g20_low``    50.0 nm to another net
``clknet_leaf_3_core_clk``  M4     24.0 nm to ``spare_g24_low``    72.0 nm to another net
all 40 rule nets            M2-M7  FAIL, 2 violations              PASS, none
==========================  =====  ==============================  ==============================

``make spacing-check-spare`` passes only when the spare base fails on exactly those two tie nets.
The check was seen to fail on copies with an M6 wire 40 nm from a clock wire, a wire touching one, a power patch touching one, a power net of signal use, and on DEFs it cannot read (no rule section, no rule net, an unknown via, a mask colour).
Not judged: M1, which holds the cells' pins and their access; tapered pieces of the clock nets near their pins, which keep the default rule (226 shape pairs inside the rule); power wiring, for which only a short fails; and the SRAMs' pins.

Masks
~~~~~

``scripts/compare_gds_layers.py`` on the GDS files of releases 1.5 and 1.6:

.. code-block:: text

   layer   name           purpose  class     added  added um2  removed  removed um2  labels +  labels -  result
   21/0    V1             drawing  M1 up     24     0.007776   20       0.006480     0         0         differs
   20/0    M2             drawing  M1 up     30     0.035172   27       0.110070     0         0         differs
   25/0    V2             drawing  M1 up     42     0.013608   35       0.011340     0         0         differs
   30/0    M3             drawing  M1 up     41     0.075762   25       0.350964     0         0         differs
   35/0    V3             drawing  M1 up     42     0.018144   13       0.005616     0         0         differs
   40/0    M4             drawing  M1 up     35     0.693840   12       0.120336     0         0         differs
   45/0    V4             drawing  M1 up     41     0.023616   12       0.006912     0         0         differs
   50/0    M5             drawing  M1 up     20     1.152432   3        0.317808     0         0         differs
   55/0    V5             drawing  M1 up     8      0.006144   0        0.000000     0         0         differs
   60/0    M6             drawing  M1 up     6      0.436352   0        0.000000     0         0         differs
   65/0    V6             drawing  M1 up     4      0.004096   0        0.000000     0         0         differs
   70/0    M7             drawing  M1 up     2      0.386432   0        0.000000     0         0         differs

   layer comparison: PASS, 12 masks differ from M1 up: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The other 29 layers, every layer below M1 and M1 itself among them, have no shape or label added or removed.
Areas are in um2.
On a copy of the spare base's GDS with ``spare_g20_nor2`` moved by one site (0.054 um), the comparison failed below M1, as ``make compare-layers-eco2`` requires:

.. code-block:: text

   layer comparison: FAIL, 14 layers below M1 changed (1/0 1/251 2/0 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 88/0 100/0 3/251)

The placement blockage layer 31/0, which the DEF reader numbers and the kit's layer map does not name, is named on the command line and held like the layers below M1.

DRC coverage
------------

The drc group of run 34 drew the same 77 of the 384 windows as the spare base's run 27, since both draw with the same seed.
``make drc-nets-eco2`` places on the window grid the new wiring of the 15 routed nets, their wiring in the spare base and that of the two removed nets, which is where the layout can differ.
The count gives the wiring that crosses each window, old and new counted apart.

=========  ======  =========================================================
Window     Wiring  How it was checked
=========  ======  =========================================================
c0_r4      4       drawn by run 34's drc group, which passed
c1_r5      19      drawn by run 34's drc group, which passed
c1_r4      5       the own check of undrawn windows, 0 markers in new rules
c0_r5      9       the same
c0_r6      3       the same
c1_r6      4       the same
c7_r17     2       the same (``spare_g20_low``)
=========  ======  =========================================================

``make drc-undrawn-eco2 UNDRAWN_ONLY=c1_r4,c0_r5,c0_r6,c1_r6,c7_r17`` cut the five windows with a 2 um margin and found markers only in rules that the drawn windows also show, which the sign-off does not judge:

.. code-block:: text

   PASS: undrawn: 5 windows checked, 0 markers in rules that the drawn windows did not show

Outside these seven windows no wiring of release 1.6 differs from the spare base's, so the own check of the spare base stands for its other undrawn windows.
On the spare base (review R1.5-b), ``make drc-undrawn-spare`` cut the 307 windows that run 27's draw did not reach with a 2 um margin:

.. code-block:: text

   undrawn: 77 of 384 windows drawn by 1 runs, 307 left; 12 rules marked the drawn windows
   undrawn: cut 307 windows with a 2.0 um margin into /work/main/build/spare/undrawn
   undrawn: 48 windows show markers in rules that the drawn windows did not show; cutting them again with a 31.0 um margin
     c1_r0 with 2.0 um: ACTIVE.LUP.1 2
     ...

259 windows showed no marker in a rule that the drawn windows did not show.
The other 48, along the die's edges and beside the SRAMs, showed only ACTIVE.LUP.1, the rule that a well tap lie within 30 um, which a 2 um cut leaves out, as on release 1.0's layout (``drc-1-window-coverage``).
Five of them (c1_r0, c6_r0, c11_r0, c1_r1, c1_r2) were cut again with a 31 um margin and showed no ACTIVE.LUP.1 marker; the deck took about an hour for each such cut with six running side by side, and the run was stopped with the other 43 not cut again.
The sign-off's placement group, which holds row cells between taps, and its LVS group, which finds no n-well without a tap, passed on both layouts.

Not run
-------

The mutants of modules other than ``spu_hypothesis`` and the SRAM wrapper are those of releases 1.0 and 1.1, as the configuration says.
The spacing check does not read the SRAMs' pins, and the layer comparison holds cell identity to the base_layers check.
