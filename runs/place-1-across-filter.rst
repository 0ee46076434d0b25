Trial placement 1: the filter across the lines
==============================================

The first full-size run took the RTL of commit 7f3443f through synthesis, floorplan, power grid, scan swap, global placement, chain stitching and detailed placement.
Synthesis gave 36,347 cells (10,137 flops), of which the 16 lanes were 63.7%.
That is 0.43 times the planned 85,000 cells, so the plan's size is corrected to the measured one and nothing was added.
The core came out at 151.2 x 228.96 um (62.3% from the synthesized area) and placement ended at 65.1%.

Placed timing at SS missed the specification's 741 ps by 39.4 ps, just outside the 5% (37 ps) that the trial allows.
All ten failing endpoints were in one stage, the list-1 filter across the lines in the lanes:

.. code-block:: text

   gen_lane[11].u_lane.across1_l1[1] -> blend1_l2[10]   -39.4 ps, 21 cells
   gen_lane[14].u_lane.upper1_l1[7]  -> blend1_l2[12]   -31.7 ps

About 90 ps went into fanning one phase bit out to some thirty selection gates, followed by three carry-save levels and a ripple of five full adders.
Synthesis had estimated the path at +2 ps, and the scan flops and placement took the rest.

The fix went into the RTL: the five-operand sum of the across filter is split into two partial sums in L2 and added in L3, and each window line gets its own copy of the along phase.
The latency grows by one cycle to 144, within the specification's 148.

Placed cells by class:

=====================  ======
Class                  Cells
=====================  ======
scan flops             10,137
clock gates            165
taps                   4,780
repair buffers         2,379
tie cells (SRAM data)  883
scan output gates      9
other logic            25,809
=====================  ======

A trial global route left 15 gcell edges over by one track each, at 16% overall usage.
The hold buffers that the fakeram inputs need were not placed yet, so this count leaves out the largest class that R9 of the design review expects.
