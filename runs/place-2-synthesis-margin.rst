Trial placement 2 and 3: the split filter and the margin for scan flops
=======================================================================

Run 2 took the split filter of commit 48d5ce0 through placement.
The worst path moved to the new L3 sum, which synthesis had built as a ripple of full adders because its estimate showed slack:

.. code-block:: text

   gen_lane[13].u_lane.far1_l2[2] -> blend1_l3[12]   -19.9 ps
   SDFHx1 clock to QN 106 ps, then ten FAx1 carry stages, library setup 40 ps

Synthesis maps the flops to DFFHQN, and the flow swaps them for SDFH scan flops after the floorplan, which costs about 45 ps of clock-to-output and setup at SS.
Synthesis could not see that cost, so it traded the slack for area.
Run 3 gives synthesis a setup uncertainty of 70 ps on core_clk in place of 22 ps, and nothing else changed.

======================  ======  ======
Figure                  Run 2   Run 3
======================  ======  ======
WNS at SS (ps)          -19.9   -7.4
TNS at SS (ps)          -61.0   -12.6
failing endpoints       14      2
synthesized cells       n/a     39,341
placed cells            42,240  42,771
standard-cell area      7,586   7,660
SLVT share of cells     6.5%    6.1%
utilization             66.9%   67.1%
======================  ======  ======

The two remaining endpoints of run 3 are in the filter along the line (L1), at -7.4 and -5.2 ps, well within the 37 ps that the trial placement allows.
Run 3 meets the trial's target.
Placed cells by class in run 3: 11,570 scan flops, 181 clock gates, 4,780 taps, 2,699 repair buffers, 931 tie cells and 27,381 other cells.
Hold was not repaired at placement, and no route was made.
