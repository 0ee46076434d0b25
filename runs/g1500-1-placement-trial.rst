1,500 MHz grade, run 1: class table and placement trial
=======================================================

The 1,500 MHz grade lays out ECO 1's RTL again at a core period of 666 ps in release 1.2's outline, pins and grid (specification, section Speed grades).
Before the flow was written, release 1.2's sign-off setup table was split into path classes and each class was charged what it loses at 666 ps.
The grade's synthesis and placement were then judged against that table.

Class table of release 1.2 at 666 ps
------------------------------------

``python3 scripts/timing_classes.py build/signoff/lopperon_spu_r12/timing/func/SS/sta.tsv`` on release 1.2's sign-off (func, SS, 741 ps), one line for each of its 25,105 ends.
A path between registers loses the whole 75 ps.
A port path loses the period's change less its budget's (window 45, template 38, descriptor 42 and result 38 ps), and the raw core reset 120 ps (a bound of two periods less an input delay of 40% of one).
A port path is one whose start or end is a port, so registers that share an interface's prefix (``desc_port_data``, ``win_read_ptr``) count as registers.
The path from ``res_ready`` into the reservation count and ``desc_ready`` (ECO 1's cone) is a class of its own, and so is the descriptor's length decode in front of ``desc_ready``.

.. code-block:: text

   class                         ends  slack ps  loss ps   after  short  worst path
   lane filter                   3392      12.9     75.0   -62.1    768  gen_lane[14].across1_l1[3] -> far1_l2[16]
   clock gate enable              174      27.9     75.0   -47.1     23  win_write_bank[0] -> u_win_bank_3.u_cg ENA
   cost tree                      430      27.9     75.0   -47.1    191  gen_lane[14].diff_l5[3] -> u_cost.partial[42]
   lane difference                160      30.1     75.0   -44.9    127  gen_lane[2].pred_l4[0] -> diff_l5[8]
   sorter                         521      30.5     75.0   -44.5    172  u_sorter.select_half -> res_data[16]
   lane other                    1968      34.4     75.0   -40.6    162  u_window_buffer.set_r -> gen_lane[14].tpl_r[9]
   descriptor decode                8      42.5     75.0   -32.5      5  desc_port_data[117] -> u_hypothesis.remaining[5]
   template input                 171      20.4     38.0   -17.6      7  tpl_last -> tpl_beat[1]
   res_ready to desc_ready cone    11      21.4     38.0   -16.6      2  res_ready -> reserved[1]
   result input                     4      38.5     38.0    +0.5      0  res_ready -> u_sorter.u_cg_tail ENA
   top control                    723      83.5     75.0    +8.5      0  u_hypothesis.m1_set -> win_ready
   SRAM write                    1756      92.5     75.0   +17.5      0  u_hypothesis.m1_set -> u_win_bank_4 addr_in[1]
   window and issue              2089     101.2     75.0   +26.2      0  u_hypothesis.issue_half -> m1_along1[0]
   window input                   182      76.4     45.0   +31.4      0  win_valid -> u_cg_win_port ENA
   descriptor input                98      85.7     42.0   +43.7      0  desc_valid -> u_cg_desc_port ENA
   result output                   73     139.3     38.0  +101.3      0  u_sorter.res_data[20] -> res_data[20]
   SRAM read                     1680     403.0     75.0  +328.0      0  u_tpl_bank_0 rd_out[22] -> word_q[22]
   reset pin                        1     679.5    120.0  +559.5      0  core_rst_n -> u_core_rst_sync.stage1
   classes: 25105 ends, 1457 short after the change

The outputs, crossings, scan hops and ring paths keep more than 100 ps and are left out here.
Release 1.2's worst end, the lane filter at +12.9 ps, would be 62.1 ps short, and the shortfall is spread over the lanes, the SAD tree and the sorter, 1,457 ends in all.
The two cones in front of ``desc_ready`` are 16.6 and 32.5 ps short, the template input 17.6 ps.
In release 1.2 the worst path of the lane filter has 12 LVT and 5 SLVT cells and no RVT cell (``make report-paths-r12``), so threshold swaps alone had little left to give there, and most of the 62 ps had to come from the netlist and the cells' sizes.

Synthesis at 666 ps
-------------------

The floorplan check holds the starting utilization (synthesized cells, taps and macros over the 34,618.8 um2 core) to 62% within 2 points, and release 1.2 starts at 63.8%, so the grade's synthesized cells may take at most 6,456 um2.
Synthesis of ECO 1's RTL with the grade's constraints and the release's script gave, by the setup margin that the script adds for the scan flops:

=============  ======  =========  ======================  ==========================
Setup margin   Cells   Cell area  Starting utilization    Synthesis's own estimate
=============  ======  =========  ======================  ==========================
70 ps          42,514  6,638 um2  64.5% (outside)         666 ps missed by 73 ps
50 ps          40,873  6,511 um2  64.2% (outside)         missed by 39 ps
30 ps          40,319  6,494 um2  64.1% (outside)         missed by 35 ps
10 ps          39,565  6,404 um2  63.9%                   missed by 15 ps
0 ps, effort   39,758  6,427 um2  63.9%                   missed by 35 ps
high
=============  ======  =========  ======================  ==========================

Cell area is the estimate's area less the ten SRAMs' 15,174 um2 in their Liberty, and the utilization uses the macros' LEF area, as the floorplan check does.
The grade synthesizes with 10 ps (``G1500_SYNTH_MARGIN`` in ``flow/g1500/g1500.mk``), the only margin tried that stays in the band and the one with the smallest miss by the estimate.
With the release's margin of 70 ps, synthesis aimed at 596 ps of logic; at 10 ps it aims at 656 ps, and the layout has to recover the scan flops' delay, which the margin was meant to cover.
The grade's final netlist, synthesized once the SRAM checks were derated (``runs/g1500-2-closure.rst``), has 39,564 cells, and the floorplan check on the grade's build reads 63.9% (6,405 um2 of synthesized cells).
SLVT cells are 13.2% of the synthesized netlist and LVT 14.1%, against 12.3% and 12.5% in release 1.2's.

Placement at 666 ps
-------------------

``make g1500-place``, then ``make g1500-classes G1500_CLASS_STAGE=3_place``: the flow's own timer on the placed layout with placement parasitics and the clocks still ideal.
The table is that of the layout that the grade keeps (run 21 in ``runs/index.rst``).

.. code-block:: text

   class                         ends  slack ps  short  worst path
   lane other                    1968     -76.2      2  u_window_buffer.set_r -> gen_lane[11].l1_b_r[8]
   cost tree                      430      -8.8      2  u_cost.partial[29] -> u_cost.total[13]
   lane filter                   3392      -4.5      3  gen_lane[7].along0_lower_r[1] -> lower0_l1[12]
   res_ready to desc_ready cone    11     +26.1      0  res_ready -> desc_ready
   lane difference                160     +46.1      0  gen_lane[10].tpl_l4[0] -> diff_l5[2]
   sorter                         521     +52.3      0  u_sorter.select_half -> res_data[16]
   descriptor decode                8     +61.8      0  desc_port_data[83] -> u_hypothesis.remaining[3]
   template input                 170     +86.8      0  tpl_valid -> tpl_beat[2]
   classes: 25295 ends, 7 short

At placement only seven ends are short.
The worst path runs from the window buffer's ``set_r`` select, which feeds the lanes' operand registers, into lane 11; the repair at global route took it to +25.2 ps.
An earlier synthesis of the same RTL, before the SRAM checks were derated, placed ``set_r`` at +44.4 ps and the cost tree at -38.0 ps, so the worst class at placement moves between draws of synthesis by tens of ps.

After the tree and at global route
----------------------------------

The same report after the clock tree (``4_cts``) and at global route (``5_1_grt``), of the same layout.
The constraints of the flow leave ``scan_en`` free, so the scan hops and outputs are timed there as well.

======================  ============  ===========  ===========
Class                   Placement     After tree   Global route
======================  ============  ===========  ===========
lane filter             -4.5 (3)      -43.3 (97)   +6.3
lane other              -76.2 (2)     -98.0 (2)    +25.2
cost tree               -8.8 (2)      -32.9 (4)    +13.0
lane difference         +46.1         +9.5         +11.6
descriptor input        +87.9         -1.2 (1)     +11.1
template input          +86.8         +21.8        +21.3
scan outputs            n/a           -381.2 (3)   +37.9
all ends short          7             108          0
======================  ============  ===========  ===========

Slack in ps, short ends in parentheses.
After the tree the clock's insertion delay and the 5% derate on its unshared part enter, and the stitch by leaf has joined every QN to the next flop's SI.
The repair after the tree changes a few cells at a time (``-few_cells``, as in release 1.2), so most of the work falls to the repair at global route, which ends with no end short.

What it decided
---------------

The plan went ahead without an RTL change: the lanes, the SAD tree and the sorter were short by 45 to 62 ps against release 1.2's layout, but at placement the grade's own netlist was within 9 ps in every class but one high-fanout select.
The scan flops' delay that synthesis no longer reserves was taken back by sizing and threshold choice in the repairs, and the closure record (``runs/g1500-2-closure.rst``) gives the attempts that followed, with the sign-off's figures by class.
