Closure record 1: worst paths, repair by class and clock tree
=============================================================

These records read the layout of release run 2 (``runs/release-2-whole-run.rst``), the build of commit bf19e68 that gave SIGNOFF PASS with the release bars.
The sign-off's own reports are quoted from ``build/signoff/lopperon_spu/timing``.
The class tables come from ``make report-paths`` (``scripts/path_report.tcl``, in OpenROAD, on the sign-off's parasitics), ``make report-repair`` and ``make report-tree`` (``scripts/repair_report.tcl`` and ``scripts/clock_tree_report.tcl``, in the layout tool, on the flow's parasitics) on the same build, each corner in a session of its own.
The excerpts below are shortened; the full reports rebuild with those targets.

Worst paths
-----------

Five worst setup paths in func at SS, from the sign-off's ``func/SS/setup.rpt``:

.. code-block:: text

   slack ps  class        startpoint -> endpoint
     27.6    lane filter  gen_lane[11].u_lane.along0_lower_r[1] -> gen_lane[11].u_lane.lower0_l1[10]/D
     28.2    lane filter  gen_lane[2].u_lane.lower0_l1[0]       -> gen_lane[2].u_lane.near0_l2[14]/D
     28.7    lane filter  gen_lane[12].u_lane.along0_upper_r[1] -> gen_lane[12].u_lane.upper0_l1[13]/D
     28.8    lane filter  gen_lane[11].u_lane.far1_l2[2]        -> gen_lane[11].u_lane.blend1_l3[13]/D
     28.9    lane filter  gen_lane[0].u_lane.along0_lower_r[1]  -> gen_lane[0].u_lane.lower0_l1[12]/D

The worst of them, data part:

.. code-block:: text

   0.3057 ^ gen_lane[11].u_lane.along0_lower_r[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.4018 ^ gen_lane[11].u_lane.along0_lower_r[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.4409 v gen_lane[11].u_lane._2547_/Y (INVx1_ASAP7_75t_SL)
   ...    6 full adders (FAx1), a MAJx2, AO/OA and inverter stages
   0.9470 ^ gen_lane[11].u_lane._2669_/Y (XOR2x1_ASAP7_75t_R)
   0.9471 ^ gen_lane[11].u_lane.lower0_l1[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

Five worst hold paths in func at FF, from the sign-off's ``func/FF/hold.rpt``:

.. code-block:: text

   slack ps  class       startpoint -> endpoint
      7.7    scan input  gen_lane[4].u_lane.far0_l2[1]           -> gen_lane[0].u_lane.far0_l2[14]/SI
      8.0    scan input  gen_lane[14].u_lane.tpl_l2[2]           -> gen_lane[13].u_lane.tpl_l4[8]/SI
      8.0    scan input  gen_lane[8].u_lane.far0_l2[0]           -> gen_lane[7].u_lane.near0_l2[13]/SI
      8.2    SRAM write  u_window_buffer.win_write_data[148]     -> u_window_buffer.u_win_bank_0.u_ram/wd_in[148]
      8.4    scan input  gen_lane[9].u_lane.lower1_l1[8]         -> gen_lane[9].u_lane.far1_l2[11]/SI

Worst hold path in shift, from the sign-off's ``shift/FF/hold.rpt``: the same scan hop, ``gen_lane[4].u_lane.far0_l2[1]`` QN to ``gen_lane[0].u_lane.far0_l2[14]/SI``, +7.7 ps.
Its launch and capture clocks share the root, the lanes' coarse gate and one leaf buffer, and part at the two lanes' fine gates (``u_cg_across``); the data path is the flop's QN straight into the next SI (33.9 ps), against a capture clock 22.6 ps later, 10 ps of hold uncertainty and 7.6 ps of library hold time, less 14.0 ps of pessimism removed on the shared clock path.

Worst path of each class (``make report-paths``, same figures as the sign-off's where they overlap):

.. code-block:: text

   class             setup SS   hold FF   what limits it
   lane filter         27.6      10.6    the first filter stage's adder chain, 16 cells deep in one cycle
   input port          30.4      16.3    the port budget (template 370 ps) and the input's buffer to the first register
   lane difference     38.9      33.1    the difference stage's adder
   cost tree           50.3      19.1    the SAD tree's last adders into u_cost
   sorter              90.3      17.3    res_ready through the sorter's tail update
   window and issue   111.8      12.9    the issue state into the window multiplexers
   SRAM write         120.5       8.2    the SRAM's typical view with its 10% derate; hold at its write data
   reset fan-out      122.7      18.7    core_reset_q's buffer tree to the clock gates' enables
   output port        163.3      50.6    the port budget (result 370 ps) from res_valid's flop
   scan input         336.6       7.7    hold only: QN into SI with no logic across leaves of the tree
   SRAM read          406.8     151.1    the SRAM's clock-to-output, typical view derated 10%
   crossing           543.7      45.5    the bound of one core period on the toggle handshakes' data
   reset pin          715.2      30.8    the bound of two core periods on the raw reset

Setup is limited by the lane filter everywhere: every one of the five worst paths is the same adder chain in a different lane, within 1.3 ps.
Hold is limited by the scan hops and one SRAM write bit, each repaired to 7.7 to 8.4 ps of slack beyond the 10 ps of hold uncertainty.

Repair by class
---------------

From ``make report-repair`` at FF, of the 48,460 placed standard cells (taps, fill and decap aside):

.. code-block:: text

   hold buffers                         4,791   9.89%
     scan inputs (SI of a scan flop)    3,016   6.22%
     data (D of a flop, other logic)    1,474   3.04%
     SRAM inputs                          214   0.44%
     ports                                 81   0.17%
     mixed                                  6   0.01%
   setup repair buffers and remaps      2,237   4.62%
   design repair (ports, slew, scan)      573   1.18%
   clock buffers                          810   1.67%
   clock gates                            181   0.37%   (11 coarse, 170 fine)
   chain lengths   1440 1440 1440 1441 1440 1440 1440 1441 (core_clk)   48 (ring_clk)

Why the scan inputs take most hold buffers: the chains are stitched by location after global placement, before the clock tree exists, so 5,947 of the 11,561 hops run between flops on different leaves of the tree.
Such a hop has no logic (QN straight into SI), and the hold check sees the capture clock late and the launch clock early on the part of the tree that they do not share, with the 5% derates: the median difference is 10.8 ps, growing from 4.0 ps where the paths part one level up to 17.8 ps where they part six levels up.
Hops on one leaf see 0.4 ps and got no hold buffer at all (5,614 hops), while the hops between leaves got 2,995 buffers, 0.50 a hop.

.. code-block:: text

   levels apart   hops   buffers   a hop   mean difference at the check (ps)
        0        5614         0    0.00     0.4
        1         492         8    0.02     4.0
        2         351        18    0.05     5.5
        3        3444      1392    0.40    10.3
        4         826       623    0.75    13.3
        5         156       147    0.94    15.1
        6         678       807    1.19    17.8

Estimate for chains stitched by leaf after the tree: each chain then crosses between leaves only once per leaf it visits, 939 hops in all, and 10,622 hops stay inside a leaf.
At the measured 0.504 buffers for a hop between leaves, that leaves about 473 scan-input hold buffers, so about 2,522 fewer (84% of those on scan hops, 5.2% of the placed cells).
This is an estimate from the measured rates; the stitch is unchanged.
The first route (run 4) had 3,158 of 5,379 hold buffers on scan inputs; the final layout has 3,016 of 4,791.

Clock tree
----------

From ``make report-tree``, nominal arrivals with the derates off, from the clock port with the sign-off's BUFx4 driver (the ``_pin`` reports give the same from an ideal edge at the pin; see the integration notes):

.. code-block:: text

   core_clk at SS: 11,522 register clock pins, insertion 258.0 / 278.4 / 292.0 ps (min/mean/max), skew 34.1 ps
                   10 SRAM clock pins 258.6 to 281.2 ps
   core_clk at FF: insertion 151.9 / 160.5 / 171.8 ps, skew 19.9 ps
   ring_clk at SS: 48 register clock pins, insertion 124.1 / 126.4 / 128.3 ps, skew 4.3 ps

   level (SS)                    cells  arrival at its output, mean (min to max)
   port and wire to the root       -     34.7
   root buffer                     1     75.8          BUFx8_SL
   trunk buffers                  27    207.8 (123.9 to 240.4)
   coarse gate                    11    175.4 (109.1 to 202.6)
   buffers between the gates      41    203.3 (143.8 to 224.4)
   fine gate                     166    228.1 (181.7 to 256.3)
   leaf buffers                  756    276.8 (254.0 to 291.2)
   leaf wire                       -    278.4 (258.0 to 292.0)  register clock pins

   share of insertion on the most common path (8,512 registers: root, coarse gate, buffers, fine gate, leaf)
   port and wire 34.7 ps 12.4%, root 41.1 ps 14.6%, coarse gate 34.9 ps 12.4%, buffers between the gates 70.0 ps 24.9%,
   fine gate 31.7 ps 11.3%, leaf buffers 66.9 ps 23.8%, leaf wire 1.4 ps 0.5%

The port sits on the south edge at (77.77, 0.04) um and the root buffer at (79.70, 96.25) um, near the middle of the die, so the first 96 um of wire and the root take 27% of the insertion.
The coarse gates sit within 6.1 um of the centroid of their clock pins except two: ``u_cg_lanes`` (5,584 sinks over the whole lane spine, 6 to 211 um tall) at 15.5 um and ``u_cg_cost`` (430 sinks) at 15.7 um.
The 166 fine gates sit 2.2 um from their pins' centroid on average; the worst is ``u_window_buffer.gen_tpl_read[0].u_cg`` at 27.3 um from its 160 pins.
The own clock check's 236.1 to 306.7 ps and 70.6 ps of spread on ``core_clk`` come from the timer's latency report with the 5% derates on, early minimum to late maximum over both edges, so they are wider than the nominal figures here.
