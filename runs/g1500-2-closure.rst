1,500 MHz grade, run 2: closure at 666 ps
=========================================

This record follows the placement trial (``runs/g1500-1-placement-trial.rst``) through the grade's closure attempts to its first whole sign-off run that passed.
Each attempt is ``make g1500`` on the working build, from synthesis or from the stage that changed, judged by the sign-off's slack and electrical groups (``signoff run signoff/lopperon_spu_1500.toml --only slack,electrical``).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 8 8 8 8 14

   * - Attempt
     - Change
     - Stage WNS
     - Sign-off setup SS
     - Sign-off hold FF
     - Hold buffers
     - Cells
     - Result
   * - 1
     - grade's netlist (10 ps margin), release 1.2's flow, SLVT tree, port buffers moved to the pins, threshold 26 ps
     - +5.90
     - +9.0
     - +6.4
     - 1,373
     - 45,258
     - passed; 25 inputs with a delay cell first
   * - 2
     - port buffers and pin nets dont_touch, scan inputs buffered, threshold 19.1 ps
     - +4.51
     - +8.05
     - +7.80
     - 2,198
     - 46,079
     - passed; the bench missed
   * - A
     - release 1.2's netlist laid out as attempt 2
     - +7.43
     - +10.0
     - +6.7
     - 2,424
     - 46,002
     - passed
   * - 3
     - SRAM checks derated by 10%, so synthesis ran again
     - +0.05
     - -0.7
     - +7.3
     - 1,915
     - 46,051
     - failed
   * - 4
     - 149 scan hops over 20 um buffered
     - +6.24
     - +10.6
     - +5.3
     - 1,640
     - 45,916
     - passed
   * - 5
     - threshold 27.4 ps
     - +6.24
     - +10.6
     - +5.3
     - 1,640
     - 45,916
     - kept

Attempts 1, 2, A, 3, 4 and 5 are runs 16 to 21 in ``runs/index.rst``.
Slack in ps. The stage WNS is the flow's own SS setup after the timing ECO and threshold recovery, and hold buffers and cells are the flow's final report (hold buffers by the prefix of the repair's cells; ``make report-repair-g1500`` counts them by class below).
Attempt A ran on a copy of commit 638b850 with ``G1500_START_NETLIST`` set to ECO 1's netlist, to see how far layout alone would take release 1.2's netlist.
It closed as well (+10.0 ps), so the grade's own synthesis at 666 ps is not what closes it; the grade keeps its own netlist because a grade is synthesized at its own period.
Attempt 3 ran on the working tree of commit 4c5bdc9 without ``flow/g1500/scan_hops.tcl``, attempt 4 on commit 4c5bdc9 and attempt 5 on commit 71aa284, whose whole sign-off run gave SIGNOFF PASS with 29 checks (run 21 in ``runs/index.rst``).

Port buffers
------------

Release 1.2's hold repair swapped 351 input port buffers for HB delay cells.
Attempt 1 moved each port buffer onto its pin after global placement and set it dont_touch, and 25 inputs still had a delay cell first, because hold repair inserted it between the pin and the buffer, on the net from the pin.
From attempt 2 on, ``flow/g1500/port_buffers.tcl`` sets that net dont_touch as well, and runs again after the stitch, where it gives the nine scan inputs and ``scan_en`` a port buffer of their own.
``scripts/port_buffers.py`` on the final netlist: 455 of 455 read inputs drive one port buffer alone.
Hold delay then goes behind the buffer, which took more cells (2,198 against 1,373 in the flow's count) until the hop buffers below shortened the scan hops' hold paths.

Bench at 666 ps
---------------

The first whole sign-off run of the grade (attempt 2) failed the bench, coverage, mutant and gate-level groups on one run: ``core_reset_sweep`` reported "the long core reset ended before its status was read".
The case holds the core in reset for 1,100 cycles while it reads the status twice through the ring, and at 666 ps the reset ended 6.3 ns before the second read.
Every value read was right, so the bench's timing was at fault, not the design; ``g1500/tb.patch`` holds the reset for 815 ns at any period (doc/verification.rst, section 1,500 MHz grade).
The run's only other failure was the record check, for want of the grade's rows in ``runs/signoff.csv``.
Its figures otherwise: power 58.749 mW, IR drop 2.36%, 46,079 cells, 7,768.4 um2.

SRAM checks and the hop buffers
-------------------------------

The design review's finding G11 showed that the 10% derate of the SRAMs acted on their arcs but not on their 50 ps setup and hold checks.
The grade's constraints now derate the checks as well (``-late`` and ``-early -cell_check 1.10``), which moved the worst SRAM write setup at SS from +32.2 to +27.2 ps and its hold at FF from +9.1 to +4.1 ps on attempt 2's layout.
The constraints are read by synthesis, so attempt 3 started from a new draw of the netlist, and missed by 0.7 ps at the cost tree (``u_cost.partial[29]`` to ``u_cost.total[13]``).
Its global route had been 67.9 ps short, with 135 lane filter ends behind one start:

.. code-block:: text

   gen_lane[10].u_lane.upper1_l1[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   fanout 3   16.3 fF   slew 159.2 ps   135.2 ps
   ...
   gen_lane[10].u_lane.near1_l2[14]$_DFF_P_/D                                               slack -67.9 ps

The QN's third load is the SI of the next flop in its chain, 69 um away in another leaf of the tree.
Of the 11,565 hops of the stitch by leaf, 332 are over 10 um and 149 over 20 um, the same as in release 1.2 (341 and 147).
``flow/g1500/scan_hops.tcl`` now drives each SI that lies over 20 um from its driver, on a net with functional loads, from a BUFx2 beside the driver.
That took global route from -67.9 to +6.3 ps and the sign-off from -0.7 to +10.6 ps, and the longer hops also cut the flow's hold cells from 1,915 to 1,640.

Threshold
---------

Release 1.2's threshold recovery keeps 26 ps of setup, release 1.1's worst slack plus the layout tool's largest optimism against the sign-off on release 1.1's layout (``runs/vt-1-leakage-recovery.rst``).
The grade's threshold is derived the same way on its own layout: on attempt 4, recovered at 19.1 ps, the stage's setup at each end under 300 ps (``vt_setup_after.txt``, 8,189 ends) was compared with the sign-off's func SS table, end by end.
The sign-off's worst end was ``desc_ready`` at +10.6 ps, and the stage was at most 16.75 ps optimistic (at ``u_win_bank_3`` ``wd_in[92]``, 200.5 against 183.7 ps); under 30 ps it was at most 10.6 ps optimistic, and its median was 4 ps pessimistic.
The threshold is therefore 10.6 + 16.75 = 27.35 ps, rounded up to 27.4 ps (``G1500_VT_SLACK_PS``), so that no swap can bring an end under the grade's worst end at sign-off.
The 19.1 ps of attempt 2 came from attempt 1's layout (9.0 + 10.04 ps) before the SRAM checks were derated.
At 27.4 ps the stage kept 3,130 swaps (757 SLVT to LVT and 2,433 LVT to RVT, 60 taken back for slew), against 3,579 at 19.1 ps in attempt 2, and the sign-off's worst end stayed at +10.6 ps.
Where the stage is optimistic at the SRAM write data was not traced; the layout tool applies the check derate (it moved the worst write setup by 5 ps in the tool, as in the sign-off).

Worst paths by class at sign-off
--------------------------------

``python3 scripts/timing_classes.py <whole run>/timing/func/SS/sta.tsv --period-change 0`` on attempt 5's whole sign-off run, against release 1.2's class table at 666 ps.
The cells of the worst path by threshold (RVT/LVT/SLVT) come from ``make report-paths-r12`` and ``make report-paths-g1500``, which time the same parasitics in OpenROAD with classes of their own (the lane filter, lane difference, cost tree and sorter are common to both; the input port class there is the worst path from any input).
Their slack differs from the sign-off's by up to 9 ps on the sorter's path (30.5 against 21.3 ps), which was not traced, so only their cell counts are used here.

==============================  ============  ======  =================  ==========================================
Class                           Release 1.2   Grade   Worst path R/L/SL  Lever
                                at 666 ps             (1.2, grade)
==============================  ============  ======  =================  ==========================================
res_ready to desc_ready cone    -16.6         +10.6   n/a, 0/2/7         sizing and SLVT cells in the repairs
lane filter                     -62.1         +11.1   0/12/5, 0/8/8      netlist at 666 ps, SLVT cells, sizing
template input                  -17.6         +15.5   n/a                sizing behind the kept port buffer
lane other                      -40.6         +19.5   n/a                buffering and sizing at global route
lane difference                 -44.9         +20.2   3/11/1, 2/11/4     netlist at 666 ps, SLVT cells
cost tree                       -47.1         +21.2   1/11/1, 1/10/1     netlist at 666 ps, sizing, hop buffers
sorter                          -44.5         +21.3   4/11/2, 0/12/4     netlist at 666 ps, LVT and SLVT cells
clock gate enable               -47.1         +21.8   n/a                sizing
descriptor decode               -32.5         +28.8   n/a                sizing
==============================  ============  ======  =================  ==========================================

Slack in ps.
The worst paths of the lanes and the sorter are one to four cells shorter than release 1.2's and carry more SLVT cells, so the levers were the netlist synthesized at 666 ps and the thresholds and sizes that the repairs chose; the lanes' place in the spine was left to the placer.
The SLVT share of the final netlist is 9.7% by the flow's count, far under the limit of 28%, and the threshold recovery takes back part of what the repairs put in.
No class needed useful skew, an exception or an RTL change.

Thresholds by cell class
------------------------

``make report-leakage`` with the grade's final layout (TT, the timer's default activity), as counts of SLVT cells in each class:

============  ======  =====  =====
Class         Cells   SLVT   Share
============  ======  =====  =====
flops         11,574    385   3.3%
clock tree     1,069    888  83.1%
hold cells     1,650      0   0.0%
buffers       12,100  1,622  13.4%
logic         19,523  1,542   7.9%
all           45,916  4,437   9.7%
============  ======  =====  =====

The clock tree is SLVT by choice (``G1500_CTS_ARGS``), and the rest comes from synthesis and the repairs; the share of all cells is well under the specification's 28%.
SLVT cells leak 46.8 of the standard cells' 63.2 uW at TT.

Equivalence
-----------

The sign-off's equiv group passed on run 21 (final layout against the grade's synthesized netlist).
``make equiv-g1500`` proves the final database equal to ECO 1's RTL with the equivalence checker (EQUIVALENT, exit 0, in the local CI run of commit a7913fb), and the same job against release 1.0's RTL (``make equiv EQUIV_NETLIST=<grade>/6_final.odb``) ends NOT-EQUIVALENT (exit 1) at ``ring_out``, where ECO 1 changed the ring.

Not done
--------

- The threshold recovery and the ECO are those of release 1.2, with the grade's threshold; their own limits (0.1 ps, the slew rule) were not tuned for the grade.
- The lanes' order in the spine came out of the placer, not from a placement script, and was not compared for timing with release 1.2's order.
- Why the layout tool is optimistic at the SRAMs' write data was not traced.
