Derivative at eight lanes, run 1: trial synthesis, outline and placement
========================================================================

The derivative ``lopperon_spu_l8`` is ECO 1's RTL with ``l8/rtl.patch`` at eight lanes (specification, section Derivative at eight lanes).
Its outline is sized from its own trial synthesis, and its lanes were placed in a trial before the RTL was frozen.

Trial synthesis
---------------

The patched RTL of commit 7649236, synthesized by the project's script with the 1,350 MHz grade's constraints (``make l8-synth``, ``build/flow/synth/l8``), gave 27,308 cells and 8,761 registers against the plan's 28,000.
By unit, against ECO 1's netlist at sixteen lanes:

==================  =================  =================  ==================
Unit                Cells at 8 lanes   Cells at 16 lanes  Area at 8 lanes
==================  =================  =================  ==================
lanes               14,474 (53.0%)     25,888             2,067 um2
top                 4,373              4,646              672 um2
window buffer       4,231              4,214              1,064 um2
sorter              2,229              2,287              312 um2
cost unit           1,049              1,295              184 um2
hypothesis          786                804                146 um2
ring                166                164                26 um2
all                 27,308             39,298             4,526 um2
==================  =================  =================  ==================

The lanes halve, and the window buffer grows by 17 cells for the half select and its ``sub`` registers; everything else is within 2%.
Synthesis's own layout estimate misses 741 ps by 21 ps at ``res_valid`` (49 ps for ECO 1's netlist), and its worst slack through the half select into the lanes' input registers is +108 ps against +177 ps at sixteen lanes (design review, L7).

Outline
-------

The outline is sized as the 16-lane outline was, from the trial netlist at 62% starting utilization:

* cells 4,526 um2, taps 129 um2 (the placed trial), SRAMs 10 x 33.25 x 46.8 = 15,561 um2
* core (4,526 + 129 + 15,561) / 0.62 = 32,606 um2, or 146.6 x 221.9 um with the die at 1.5:1
* core width snapped to a multiple of 4.32 um: 146.88 um, core 146.88 x 222.48 um (32,678 um2), die 151.2 x 226.8 um (34,292 um2), 61.9% at the start
* the next width down, 142.56 um, would start at 65.7%, outside the band

``FLOORPLAN_CORE_WIDTH = 146.88`` in ``flow/l8/config.mk`` is the only figure that the floorplan script takes; the macros, pins and grid follow from the outline by query.
The floorplan check on the trial's tree stage (``make floorplan-check-l8``) passed every item but the lane order:

.. code-block:: text

   ok   outline: die 151.200 x 226.800 um, west edge / north edge = 1.5000 (plan 1.5)
   ok   utilization: 61.9% of the core (146.88 x 222.48 um) at the start: synthesized cells 4526, taps 129, macros 15561 um2 (plan 62% +/- 2)
   ok   west strip: 16.20 um between the core's west edge and the list-0 banks (plan 14.0 at least)
   ok   ports: 667 west, 28 south, 0 without a side in the plan []

Placement trials
----------------

Each trial ran the derivative's flow through placement at SS with scan flops, clock gates, 5% OCV and 22 ps of setup uncertainty, on the working tree before commit 533ef8b.
The lanes' order is the floorplan check's, north to south by the mean y of each lane's cells.

=====  ========================================================  ================  =========================
Trial  Lane placement                                            Setup at placing  Lanes, north to south
=====  ========================================================  ================  =========================
P1     the placer alone                                          -12.3 ps          5 4 6 7 0 3 1 2
P2     an inclusive region of two band heights for each lane     -612.6 ps         in order
P3     each lane moved to its band after a placement by wire     +1.9 ps           5 4 6 7 0 3 1 2
       length alone, then the timing-driven placement from there
P4     38 registers of each lane (blend and difference) held in  +35.7 ps          7 6 5 4 3 2 0 1
       a row at its band's centre during global placement
P5     106 registers of each lane (filter from L2 on and         +28.7 ps          7 6 5 4 3 2 1 0
       difference) held so, then freed
=====  ========================================================  ================  =========================

Without guidance the placer keeps the lanes in the pairs of the SAD tree (P1), as the grade's placer did with lanes 8 to 15 (review of release 1.3, R1.3-a).
The layout tool treats an inclusive region as exclusive: in P2 not one cell of the cost unit or the window buffer was placed in the spine, the cost unit spread from 3.8 to 130.7 um in y around it, and the worst path ran from lane 7 through an unbuffered full adder that drove 19.6 fF at 490 ps of slew.
A start in order is not enough (P3): the timing-driven placement moves the lanes back into the tree's pairs.
Anchors held through global placement and freed before legalization keep the order, and with those of L2 on every lane lies in sample order from the south (P5), which ``flow/l8/lanes.tcl`` and ``flow/l8/place_anchors.tcl`` keep.

Class table at placement
------------------------

``make l8-classes`` on trial P5 (``scripts/timing_classes.py`` on the stage's end table, 741 ps):

.. code-block:: text

   class                            ends  slack ps  short  worst path
   lane filter                      1696      28.7      0  gen_lane[2].near1_l2[3] -> blend1_l3[11]
   lane difference                    80      67.8      0  gen_lane[5].pred_l4[0] -> diff_l5[9]
   descriptor decode                   9      76.2      0  desc_port_data[119] -> u_hypothesis.remaining[5]
   top control                       723      80.1      0  win_read_ptr -> win_ready
   res_ready to desc_ready cone       10      81.7      0  res_ready -> results_taken[4]
   sorter                            521      88.4      0  u_sorter.insert_cost[6] -> gen_entry[14].cost[2]
   window and issue                 2091      91.5      0  u_hypothesis.issue_half -> m1_across1[0]
   cost tree                         405      94.3      0  gen_lane[7].stage_valid[5] -> u_cost.partial[22]
   lane other                        984      94.5      0  u_window_buffer.m0_r[1] -> gen_lane[2].l0_a_r[2]
   template input                    171      99.5      0  tpl_valid -> tpl_beat[1]
   SRAM write                       1756     110.9      0  u_hypothesis.rd_l1 -> u_win_bank_7 addr_in[5]
   clock gate enable                 126     127.2      0  u_sorter.insert_cost[1] -> gen_entry[15] ENA
   classes: 19604 ends, 0 short

No class is short at placement, so no path needed a change to the patch.
The half select in front of the lanes is in the class "lane other", whose worst path ends at a lane's input register with 94.5 ps to spare, and the cost tree, which now reaches lane 7 at the spine's north end, keeps 94.3 ps.
The RTL was frozen at 7649236 with this outline (README, RTL freeze).

Not done
--------

* The trials were judged at placement only, before the tree; only P5 was taken further.
* P2's regions were not tried with a narrower width, which might leave room for the other cells beside them.
