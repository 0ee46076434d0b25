Leakage recovery 1: threshold swaps on release 1.1's layout
===========================================================

Release 1.2 is to be a new layout of release 1.1's netlist with less standard-cell power.
This record measures leakage by threshold and cell class on release 1.1's routed layout, derives the setup slack that a threshold swap must keep, and runs the swap on a copy of that layout to see what it saves.
The layout is the one of the Release 1.1 run (ECO 1's configuration, setup +17.2 ps at SS and hold +7.8 ps at FF in the sign-off).

Leakage at the power corner
---------------------------

``make report-leakage`` reads the final DEF and SPEF with the typical Liberty of all three thresholds and the fakeram's, and adds up each cell's power (``scripts/leakage_report.tcl``, in OpenROAD).
Clock cells are those that drive a clock net (810 buffers, 181 gates), hold buffers are named ``hold*``, and the fill, tap and decap cells leak nothing in the kit's Liberty.
On release 1.1 at TT, in uW:

=============  ======  =======  ========  ========
Class          RVT     LVT      SLVT      All
=============  ======  =======  ========  ========
flops          2.932   3.814    8.353     15.098
clock tree     0.060   0        17.327    17.388
hold buffers   0.407   0        0         0.407
other buffers  0.401   0.794    7.037     8.233
logic          0.911   5.078    10.602    16.591
all cells      4.711   9.686    43.319    57.716
=============  ======  =======  ========  ========

The ten SRAMs leak 1,289 uW, 95.7% of the total, and the standard cells 57.7 uW, 0.17% of their 34.654 mW at full load.
SLVT cells are 8.1% of the standard cells and give 75% of the cells' leakage, and the clock tree's SLVT buffers alone give 30%.
At SS the cells leak 438.6 uW, 7.6 times as much.
Because leakage is so small a part of the power at TT, a swap can lower the idle figure noticeably but the full-load and sign-off figures only by the change in pin capacitance and internal power that comes with it.

Threshold
---------

A swap must leave the sign-off's setup slack at no less than release 1.1's +17.2 ps, but the swap stage sees its own timer on its own extraction.
Both were compared end by end on release 1.1's layout: the stage's setup slack at SS of every end under 300 ps against the sign-off's func SS slack (``--only slack``), 5,896 ends.

============================  =======  ========  =======  =======
Ends by sign-off slack        Ends     Median    p99      Most
============================  =======  ========  =======  =======
under 100 ps                  983      -3.6      -0.3     +3.3
100 to 300 ps                 4,913    -4.3      +2.5     +8.6
============================  =======  ========  =======  =======

The figures are the stage's slack less the sign-off's, in ps.
The stage is pessimistic at most ends (``desc_ready`` 11.1 against 17.2 ps, the lane filter 24.3 against 27.6 ps), as the record of ECO 1's layout and the notes on the flow tools found before on other parasitics.
It is optimistic at registers fed from the template and window ports, in the window store and at a few clock gate enables, by up to 8.63 ps (``u_window_buffer.gen_store[0].even_q[96]``), because the flow's written constraints and the sign-off's modes place the port delays differently.
The threshold is therefore the release's worst slack plus the largest optimism seen, 17.2 + 8.63 = 25.83 ps, rounded up to ``VT_SLACK_PS = 26.0``.

A first run at 18.5 ps, from a first comparison that listed only the ends under 100 ps in the stage's timer (most optimistic +1.3 ps), kept the sign-off's worst slack (+17.86 ps) but brought ends to +18.27 and +18.33 ps, where the stage was 1.9 and 3.0 ps optimistic, so that threshold left no room.

Recovery stage
--------------

``make vt-recover VT_START=<release results>/6_1_fill`` copies the start database into the flow variant ``vt`` and runs ``flow/vt_recover.tcl`` in the layout tool.
The script extracts the routed wires, and leaves alone the clock tree cells (any cell on a clock net other than a flop's clock pin), dont_touch cells, the SRAMs and the physical cells.
It also leaves every cell within two nets of the paths under the threshold, because a swap reaches such a path through the slew at side inputs and the load on shared nets.
It then swaps SLVT cells to LVT and LVT cells to RVT, cells far above the threshold together and the rest one at a time from the highest slack down.
A swap is kept only where setup at SS through the cell and the outputs of every cell on its nets stays at the threshold.
A final pass takes back the swaps near any end under its floor (the threshold, or the start's slack where that was lower, less 0.05 ps in this run) and near any hold end under the start's worst FF hold.
On release 1.2 the allowance became 0.1 ps and cells with slow output edges were kept out of the swaps (``r12-2-repair-and-power``), so the script differs from the one of this run in those two rules.
A twin must have the same size, site, pins and routing-layer shapes. Every LVT and SLVT cell in the layout has one, since the kit's three LEFs differ only in the threshold implant.
The flow's final report and GDS merge then run from the written fill stage.
The layout tool's own power recovery changed no threshold on this database and opened the wires of 20 to 30 nets, so the stage swaps the cells itself (Flow tools, Threshold recovery).

The first version checked only the swapped cell and its drivers. It left 16 ends under the threshold (down to +16.23 ps in the stage), because a swapped full adder beside the path slowed the slew at a side input of the path's majority gate, and the timer carries the worst slew on.

=================================  ===========  ===========
Figure                             Release 1.1  Recovered
=================================  ===========  ===========
cells swapped SLVT to LVT          n/a          988
cells swapped SLVT to RVT          n/a          878
cells swapped LVT to RVT           n/a          5,322
swaps taken back for setup, hold   n/a          193, 0
SLVT share of cells (check-slvt)   8.1%         4.2%
cell leakage at TT, uW             57.716       43.112
cell leakage at SS, uW             438.565      343.827
setup SS, stage's timer, ps        +11.10       +11.10
hold FF, stage's timer, ps         +8.17        +8.16
setup func SS, sign-off, ps        +17.206      +17.218
hold func FF, sign-off, ps         +7.750       +7.761
power at idle (cells), mW          0.693        0.679
power at partial load (cells), mW  9.724        9.656
power at full load (cells), mW     34.654       34.448
sign-off power, workload, mW       53.935       53.775
=================================  ===========  ===========

The power at the three loads comes from ``make check-power`` with ECO 1's testbench, run on both layouts in the same session, and release 1.1's figures equal those of its release run.
The swaps by class were 2,954 buffers, 4,079 logic cells and 155 flops.
By class the leakage at TT fell from 8.233 to 2.629 uW in buffers, from 16.591 to 8.998 uW in logic and from 15.098 to 13.690 uW in flops; the clock tree's 17.388 uW stayed.
The DEF differs from release 1.1's only in the masters of the 7,188 swapped cells; its nets and wires are the same line for line.
The sign-off's ``--only slack,electrical`` passed on the result (36 of 36 and 13 of 13 items), and ``--only power`` gave the power figure on both layouts.
The stage's slack against the sign-off's on the result gives the same picture as before (most optimistic +8.56 ps, at an end 284 ps from its limit), so the threshold still holds.
The stage takes 40 to 50 s after loading the database, and the whole target, with the final report and GDS merge, about a minute; two runs gave the same DEF.

Against release 1.2's goals, the idle power (0.679 mW) is under release 1.1's 0.693 mW, but the full load stays over its 34.0 mW goal at 34.448 mW, and the sign-off's figure over its 53.4 mW goal at 53.775 mW.
Of the 0.206 mW saved at full load, 14.6 uW is leakage and the rest comes from the smaller pin capacitance and internal power of the higher-threshold cells.

What was not done or not checked
--------------------------------

The clock tree's SLVT buffers were left as built, and with 17.4 uW they are now 40% of the cells' leakage. A tree of LVT buffers gave 316 to 344 ps of insertion against 278 to 305 ps in the first routed pass, and with it more hold buffers, so that trade belongs to the new layout.
The threshold of 26 ps keeps the lane filter's paths (24 to 26 ps in the stage's timer, 27.6 ps in the sign-off) and their neighbours as they are, and the stage's pessimism at most ends leaves further swaps unmade that the sign-off would allow.
The swaps were judged in the stage's timer only. The sign-off's slack and electrical checks ran on the result, and its other checks (equivalence, DRC, LVS, the frozen layout) did not.
