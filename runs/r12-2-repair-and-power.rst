Release 1.2, run 2: repair, clock tree and threshold recovery
=============================================================

With the chains stitched by leaf (run 1), the first full layout held 2,106 hold buffers but used more power than release 1.1: 53.995 mW at sign-off against 53.935, and 34.687 mW of standard-cell power at full load against 34.654.
Each change below was judged on the routed layout by ``make check-power`` and by the sign-off's slack, electrical and power groups (``--only slack,power,electrical``), one change at a time.

Causes and changes
------------------

Setup repair at global route.
One end missed by 8.8 ps (a clock gate enable in the window buffer), and the repair's first sizing step resized 6,383 cells, 1,719 of them up and 4,513 to a lower threshold, to keep every end a margin above its aim.
SLVT cells rose from 8.1% to 14.3% and upsized flops from 404 to 1,163.
Narrowed to steps that change a few cells at a time, the repair resized 4 cells for the same end.

Setup repair after the tree.
With 75 failing ends it resized 10,344 cells, 8,546 of them to a lower threshold, in the same way. Narrowed, it met the same ends with far fewer changes.
Narrowing the repair before placement as well lost 11 ps of setup and saved no power, so it stays as in the frozen flow.

Threshold recovery.
After the timing ECO, ``flow/vt_recover.tcl`` swaps cells to a higher threshold where SS setup through them keeps 26.0 ps (``vt-1-leakage-recovery`` derives the threshold).
Its first run on release 1.2 left five swapped buffers over the sign-off's 320 ps slew limit (328 ps at worst). Cells with an output slew over 250 ps at SS are now left alone, and a swap that takes an output over 250 ps is taken back (37 swaps).
It also allows 0.1 ps, up from 0.05 ps, at ends under the threshold for loads more than two nets away, where two ends had lost 0.05 ps.

Clock tree.
The tree's buffers switch every cycle, and with SLVT buffers the clock group took 6.84 mW of the 34.0 mW at full load.
Built from LVT buffers at the same skew and slew bounds, the tree has 734 buffers against 894, 25 ps more insertion delay, and the power at full load fell by 0.41 mW. The longer insertion delay brought 614 more hold buffers.

HB delay cells.
The platform bars every ``*xp*`` cell, the HB delay cells too, so hold repair padded with BUFx2 and BUFx4 buffers.
Freed for the repairs after the tree and at global route (``REPAIR_FREE_CELLS``), the HB cells took the hold buffers from 2,622 to 2,236, their area from 228 to 128 um2, and the power at full load down by 0.46 mW.
Each padded input port now sees one HB cell in place of its port buffer, which the repair removed (446 to 95 input port buffers).

Results
-------

=====  ==========================================  =======  ========  ======  ========  ======  ======  ======  =====
Step   Change                                      Cells    Area um2  Hold    Sign-off  Full    Idle    Setup   Hold
                                                                      bufs    mW        mW      mW      ps      ps
=====  ==========================================  =======  ========  ======  ========  ======  ======  ======  =====
1.1    release 1.1                                 48,499   8,031.3   4,794   53.935    34.654  0.693   +17.2   +7.8
a      stitch by leaf after the tree (run 1)       45,817   7,849.5   2,106   53.995    34.687  0.646   +16.4   +7.5
b      a, global route repair narrowed             45,825   7,829.5   n/a     53.691    34.308  0.633   +17.1   +7.8
c      b, repair after the tree narrowed           45,539   7,797.9   2,008   53.550    34.136  0.636   +13.6   +7.8
d      c, repair before placement narrowed         45,917   7,828.8   n/a     53.560    34.130  0.657   +2.4    n/a
e      c, threshold recovery                       45,539   7,797.9   n/a     53.465    34.028  0.627   +13.6   +7.8
f      e, LVT clock tree                           45,990   7,848.4   2,622   53.138    33.617  0.595   +13.0   +8.1
g      f, HB delay cells for hold (release 1.2)    45,254   7,740.0   2,236   52.769    33.153  0.596   +12.9   +8.2
=====  ==========================================  =======  ========  ======  ========  ======  ======  ======  =====

Cells and area are placed standard cells as the sign-off counts them, hold buffers from ``make report-repair``, setup (func SS) and hold (func FF) from the sign-off, and ``n/a`` marks a figure that was not measured for a step that was not kept.
Step d was dropped. Step e's first run (slew limit broken) is not in the table.
The power at full load of step g was measured after the power check stopped reading the testbench's real variables, which its reader failed on for that layout. Those variables are no nets of the design, so the figures of the other steps stand.

Power by class
--------------

From ``make check-power`` at full load (``power_workload.rpt``) of release 1.1 run 2's layout and of release 1.2's release run, in mW:

==============  ==========================  ==========================
Group           Release 1.1                 Release 1.2
                internal, switching, total  internal, switching, total
==============  ==========================  ==========================
sequential      13.432, 1.571, 15.017       13.443, 1.540, 14.997
combinational   4.332, 8.490, 12.846        3.683, 8.181, 11.877
clock           2.612, 4.164, 6.792         2.248, 4.029, 6.279
all cells       34.654                      33.153
==============  ==========================  ==========================

The hold buffers and the higher thresholds save 0.97 mW in the combinational group and the LVT tree 0.51 mW in the clock group. At idle the clock group falls from 0.442 to 0.353 mW.

Threshold and leakage
---------------------

At TT, from ``make report-leakage`` on the final layouts:

======================  ===========  ===========
Cell leakage, uW        Release 1.1  Release 1.2
======================  ===========  ===========
RVT cells               4.711        4.363
LVT cells               9.686        11.453
SLVT cells              43.319       15.646
clock tree              17.387       1.961
all standard cells      57.716       31.463
======================  ===========  ===========

Leakage is 0.1% of the standard cells' power at full load, so the recovery pays mainly through the smaller pin capacitance and internal power of the higher-threshold cells.
The release's worst setup at sign-off moved from +17.2 ps to +12.9 ps. The narrowed repairs spend the slack that release 1.1's repair had added on the way, and every end stays above the sign-off's bar.
The threshold recovery itself keeps each end that it touches at 26.0 ps or more in its own timer, and never moves the worst end.
