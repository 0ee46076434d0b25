Lopperon-SPU integration notes
==============================

Lopperon-SPU is one hard macro, ``lopperon_spu``, placed once in each decoder core with its long west edge against the inter-prediction partition.
These notes give what you need to place it, feed it, clock it, test it and time it at the top.
The ports, their formats and the behaviour at the ports are in the Lopperon-SPU interface document.

Every figure here comes from release run 2 (``runs/release-2-whole-run.rst``): ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of the release commit bf19e68, which gave SIGNOFF PASS, followed by the records of ``make report-tree``, ``report-repair``, ``report-paths`` and ``report-scan-enable`` on the same build.
Release run 1 of the same commit gave the same figures.

Release 1.1 is release 1.0 with functional ECO 1, which changes the configuration ring's crossings (section Resets) on the released layout.
Its views come from ECO 1's layout: ``make views-eco1`` writes them into ``build/views_eco1`` and ``make check-views-eco1`` checks them, and ``runs/release-1.1-whole-run.rst`` gives their figures against release 1.0's.
The pins, the pin order, the outline and the placement of every release 1.0 cell are unchanged, and the figures below still hold within the differences listed there.
In the SS timing view of release 1.1, ``desc_valid``'s setup is 4.80 ps larger than flat timing gives (86.91 against 82.11 ps in release 1.1 run 2), which is on the safe side at the top.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's synthesized netlist, so its function, ports, pins, pin order, outline, SRAM placement, supply straps and constraints are release 1.1's, and the landing points of the supply grid are unchanged.
Replace every view of the macro: the GDS, the LEF (its pins are the same shape for shape), the netlist, the SPEF, both timing views, both SDCs and the power report come from the new layout (``make views-r12`` into ``build/views_r12``), and the chain order is a new view, ``lopperon_spu_chains.txt``.
The figures in this section come from release 1.2's release run (``runs/release-1.2-whole-run.rst``) and ``make report-tree`` on its layout. The sections below give release 1.0's figures where they differ.

The clock tree is new and built from LVT buffers, so the insertion delay is longer:

========  ======  ==============================  ==============================  =======
Clock     Corner  From an ideal edge at the pin   With the sign-off's driver      Skew
                  min / mean / max                min / mean / max
========  ======  ==============================  ==============================  =======
core_clk  SS      249.1 / 269.4 / 284.4 ps        288.2 / 308.5 / 323.5 ps        35.3 ps
core_clk  FF      142.5 / 154.5 / 169.3 ps        157.9 / 169.9 / 184.7 ps        26.8 ps
ring_clk  SS      137.7 / 140.6 / 141.3 ps        159.2 / 162.1 / 162.8 ps        3.6 ps
ring_clk  FF      83.0 / 83.9 / 85.2 ps           92.0 / 92.9 / 94.3 ps           2.3 ps
========  ======  ==============================  ==============================  =======

The SRAM clock pins see 296.4 to 309.6 ps at SS with the driver.
Balance the top's tree to the new means. The hand-off SDCs of release 1.2 resolve the port delays from this tree, so use them in place of release 1.0's.

The chains are stitched by clock tree leaf after the tree is built, so their order differs from release 1.1's, and the lengths are:

=======  =========  =================================  ==============================
Chains   Clock      Length                             Inverts
=======  =========  =================================  ==============================
0 to 7   core_clk   1,441 for chains 3, 5 and 7,       chains 3, 5 and 7
                    1,440 for the others
8        ring_clk   51                                 yes
=======  =========  =================================  ==============================

``lopperon_spu_chains.txt`` lists each chain's scan input, its flops in shift order by flat instance name, and its scan output. ``make views`` traces it from the final netlist, and the own scan check shifts through every chain in that order.
A full load takes 1,441 ``core_clk`` cycles and 51 ``ring_clk`` cycles.

Power at the three loads, from the release run's ``lopperon_spu_power.rpt``:

============  ================  ================
Load          Standard cells    SRAMs (estimate)
============  ================  ================
idle          0.596 mW (1.8%)   1.289 mW
partial load  9.258 mW (27.9%)  3.006 mW
full load     33.153 mW         8.208 mW
============  ================  ================

The sign-off's own power figure for the workload run is 52.77 mW at TT with the SRAMs' budget included (53.94 mW in release 1.1).
The static drop from the same landing points is 1.73% on VDD (12.1 mV) and 1.68% on VSS (11.8 mV).
On 351 inputs the hold repair put an HB delay cell in place of the port buffer, so those pins' capacitance in the timing views differs from release 1.1's; take it from the new views.

1,500 MHz grade (release 1.3)
-----------------------------

The 1,500 MHz grade is a second speed grade of the same macro: ECO 1's function synthesized and laid out again with ``core_clk`` at 666 ps.
Its ports, pins, pin order, outline, SRAM placement and supply straps are release 1.2's, so you can place either grade in the same slot with the same grid.
``make views-g1500`` writes its views into ``build/views_g1500``, and every view differs from release 1.2's except the pin order file and the LEF's pins, which are the same shape for shape.
The figures in this section come from release 1.3's release run (``runs/release-1.3-whole-run.rst``), ``make report-tree-g1500`` and ``make report-ports-g1500`` on its layout.

What you change at the top for this grade:

* Run ``core_clk`` at 666 ps. The ring and the scan shift keep their 100 MHz clocks.
* Give the west interfaces the grade's budgets: window write 270 ps, template 333 ps, descriptor 300 ps and result 333 ps, each the 1,350 MHz grade's share of the period. The hand-off SDCs of the grade carry them.
* Budget 2.23 mW for each SRAM in your IR and power analysis, the full rate at 1,501.5 MHz.
* Balance the top's tree to the grade's insertion delay below.

The route across the core does not shrink with the clock.
If the top kept the 1,350 MHz grade's absolute arrivals (300, 370, 333 and 370 ps of the same clock edge), the grade's worst slack of each interface at SS would be:

==========  ========================  ========================
Interface   With the grade's budgets  With the 1,350 MHz grade's
==========  ========================  ========================
window      +63.9 ps in, +185.8 out   +33.9 ps in, +155.8 out
template    +15.5 ps in, +150.4 out   -21.5 ps in, +113.4 out
descriptor  +13.0 ps in, +151.4 out   -20.0 ps in, +118.4 out
result      +10.6 ps in, +93.4 out    -26.4 ps in, +56.4 out
==========  ========================  ========================

So the template, descriptor and result inputs need the grade's budgets: their paths inside the macro take 21.5, 20.0 and 26.4 ps more than the 1,350 MHz grade's arrivals leave.
The worst input paths end at ``tpl_slot[0]``, ``desc_ready`` and ``desc_ready`` (from ``res_ready`` through the reservation count).

The grade's tree is built from SLVT buffers:

========  ======  ==============================  ==============================  =======
Clock     Corner  From an ideal edge at the pin   With the sign-off's driver      Skew
                  min / mean / max                min / mean / max
========  ======  ==============================  ==============================  =======
core_clk  SS      215.6 / 236.9 / 251.0 ps        254.2 / 275.5 / 289.6 ps        35.5 ps
core_clk  FF      134.9 / 145.5 / 158.5 ps        150.2 / 160.8 / 173.8 ps        23.6 ps
ring_clk  SS      136.6 / 138.9 / 140.5 ps        160.0 / 162.3 / 163.9 ps        3.9 ps
ring_clk  FF      85.4 / 87.0 / 89.6 ps           95.1 / 96.7 / 99.3 ps           4.2 ps
========  ======  ==============================  ==============================  =======

The SRAM clock pins see 265.3 to 278.4 ps at SS with the driver.

The chains are stitched by leaf as in release 1.2, and their order is new:

=======  =========  =================================  ==============================
Chains   Clock      Length                             Inverts
=======  =========  =================================  ==============================
0 to 7   core_clk   1,441 for chains 1, 3 and 7,       chains 1, 3 and 7
                    1,440 for the others
8        ring_clk   51                                 yes
=======  =========  =================================  ==============================

Power at the three loads at 666 ps, from the grade's ``lopperon_spu_power.rpt``:

============  =================  ================
Load          Standard cells     SRAMs (estimate)
============  =================  ================
idle          0.789 mW (2.1%)    1.289 mW
partial load  10.684 mW (28.1%)  3.200 mW
full load     37.971 mW          8.987 mW
============  =================  ================

The sign-off's own power figure for the workload run is 58.79 mW at TT with the SRAMs' budget of 2.23 mW each included.
The static drop from the same landing points, at that budget, is 2.10% on VDD (14.7 mV) and 1.82% on VSS (12.7 mV), the macro's own share of the 3% for each rail; add the top's grid drop to it.

Each of the 455 read inputs drives one port buffer alone, placed at its pin, so the pins' capacitance in the SS view lies between 0.66 and 0.85 fF, against 0.58 to 20.8 fF in release 1.2's, where 95 inputs started at a port buffer (``scripts/port_buffers.py``, run by ``make check-views-g1500``).
The grade derates the SRAMs' setup and hold checks by 10% as well as their arcs; release 1.2's views derate only the arcs.
The grade's timing views are written with the layout tool's timer set to time state-dependent arcs as the sign-off does, so that their input hold arcs agree with flat timing.

Derivative at eight lanes (release 1.4)
---------------------------------------

The derivative ``lopperon_spu_l8`` is a macro of its own with the function, ports, protocol, budgets and west pin order of the 1,350 MHz grade, eight interpolation lanes and a smaller outline.
You can use it where a decoder core needs one worst-case block every 256 cycles instead of 128.
``make views-l8`` writes its views into ``build/views_l8``, each named ``lopperon_spu_l8`` inside and in its file name (``lopperon_spu_l8.gds``, ``lopperon_spu_l8.lef``, ``lopperon_spu_l8_slow.lib`` and so on), so that they can sit in one library with the 16-lane macro's.
The figures in this section come from the derivative's whole sign-off run (run 25, ``runs/l8-2-closure.rst``), ``make checks-l8``, ``make views-l8`` and ``make report-tree-l8`` on its layout.

What you change at the top for the derivative:

* Instantiate the cell ``lopperon_spu_l8``. Its 695 ports have the names, directions and widths of ``lopperon_spu``.
* Give it its own slot: the die is 151.2 x 226.8 um (34,292 um2) against 155.52 x 233.28 um, with the west edge again 1.5 times the north edge. The 667 west pins keep their order from north to south and alternate between M4 and M6 as before, at a pitch of 0.331 um over the shorter edge, 1 um inside the core's north and south edges, so each pin moves; the 28 south pins keep their order and their places relative to the core's eighths. Take the positions from the derivative's LEF.
* Expect a worst-case block (32x32, 16 hypotheses) every 256 cycles and its result 272 cycles after the descriptor, ``S x N + 16`` with ``S = 2 ceil(W/8) + 2 ceil(H/8)`` (interface document). Blocks of 8x8 take as long as on the 16-lane macro. The window writer, template source, entropy decoder and result consumer need no change.
* Land the top's M8 straps on the derivative's 14 M7 straps of each rail, which keep the 10.8 um pitch and the offsets from the block's origin; its IR analysis takes 154 VDD and 140 VSS feed points (``signoff/power_sources_l8.toml``) and 2.0 mW for each SRAM.
* Balance the top's tree to the derivative's insertion delay below, which is longer than release 1.2's.

Power at the three loads at 741 ps, from ``lopperon_spu_l8_power.rpt``:

============  =================  ================
Load          Standard cells     SRAMs (estimate)
============  =================  ================
idle          0.578 mW (3.0%)    1.289 mW
partial load  5.602 mW (29.0%)   2.377 mW
full load     19.314 mW          5.603 mW
============  =================  ================

The partial load is one worst-case block in four block slots of 256 cycles.
The sign-off's own power figure for the workload run is 42.09 mW at TT with the SRAMs' budget of 2.0 mW each included, against 52.77 mW for release 1.2.
The static drop from the feed points is 1.10% on VDD (7.7 mV) and 1.06% on VSS (7.4 mV); add the top's grid drop to it.

The derivative's tree is built from LVT buffers with a slew aim of 70 ps at SS (43.7 ps at TT):

========  ======  ==============================  ==============================  =======
Clock     Corner  From an ideal edge at the pin   With the sign-off's driver      Skew
                  min / mean / max                min / mean / max
========  ======  ==============================  ==============================  =======
core_clk  SS      233.5 / 263.6 / 276.9 ps        278.7 / 308.7 / 321.9 ps        43.3 ps
core_clk  FF      140.3 / 153.4 / 160.1 ps        157.2 / 170.2 / 177.0 ps        19.8 ps
ring_clk  SS      103.2 / 106.6 / 107.9 ps        146.7 / 150.2 / 151.4 ps        4.7 ps
ring_clk  FF      61.9 / 64.4 / 65.4 ps           78.8 / 81.3 / 82.2 ps           3.4 ps
========  ======  ==============================  ==============================  =======

The SRAM clock pins see 305.9 to 316.7 ps at SS with the driver.
The port registers lie within 26.4 ps of their mean arrival at SS (the sign-off's port skew, against its bound of 37.05 ps, 5% of the period).
The release 1.2 tree's slew aim of 55 ps gave 7.8 ps there (run 23), so a top that needs tighter port timing can build the derivative with that aim at the cost of 0.3 mW and about 500 hold buffers.

The chains are stitched by leaf as in release 1.2:

=======  =========  =================================  ==============================
Chains   Clock      Length                             Inverts
=======  =========  =================================  ==============================
0 to 7   core_clk   1,088 for chains 0 and 1,          chains 2 to 7
                    1,089 for the others
8        ring_clk   51                                 yes
=======  =========  =================================  ==============================

Each of the 455 read inputs drives one port buffer alone, placed at its pin (``make check-views-l8``), and the views are written with the layout tool's timer set as for the grade.

Spare base (release 1.5)
------------------------

Release 1.5 is release 1.2's layout with 50 groups of spare cells (446 cells, 49.4 um2) in its rows, so that a later functional fix can be made in the metal and via layers alone while the wafers wait before metal.
Every cell of release 1.2, its clock tree, its repair and its scan chains stay where they are, and only the filler under the spares changed.
The figures in this section come from the base's whole sign-off run (run 27, ``runs/spare-1-groups-and-placement.rst``).

What changes at the top:

* Nothing at the pins. The LEF holds release 1.2's 697 pins with the same names, edges and order, the outline and the supply straps are the same, and the IR feed points are unchanged.
* Replace the GDS and the LEF, which are written again from the base's layout. The netlist, the SPEF and the timing views are written again from the base (``make views-spare`` into ``build/views_spare``); the timing and power figures equal release 1.2's (setup +12.9 ps at SS, hold +8.2 ps at FF, 52.77 mW on the sign-off workload).
* Take the spare list, ``lopperon_spu_spares.txt`` (committed as ``floorplan/spares.txt``), into the chip's ECO records: each spare's instance, cell, group, origin and orientation. Every spare's inputs are tied to its group's TIELOx1 cell and its outputs are open; none is in a scan chain, so the chain order view is release 1.2's.

A later fix can go in metal only when it needs no more than the spares within reach and a route for its changed nets:

* a changed compare or select, a wrong polarity, a gated or added term: swap a control cell for a spare of the same kind (INVx1, BUFx2, NAND2x1, NOR2x1, AO21x1, OA21x2, XOR2x1) within 12 um, on a path with 30 ps of slack at SS, or add one gate in series on a path with about 70 ps (specification, section Spare cells);
* an extra state bit: a spare SDFHx1 and ICGx1 within 24 um of every control cell, clocked from a clock tree leaf near it; the new flop joins no scan chain unless its SI and QN are wired into one;
* in the lanes and the SAD tree the spares lie up to 40 um away (80 um for the flops), so only a fix with a large slack fits there.

A fix that needs more than one group's cells, a change to an SRAM, to the pins or to the power grid, or repair with new buffers needs new base layers.
``flow/metal_only.tcl`` takes such a fix as a change file of ``create_net``, ``connect_pin`` and ``disconnect_pin`` lines on named spares, refuses any change to a cell below the metal, and routes the changed nets alone with every other net held; its trial is recorded in ``runs/spare-2-metal-trial.rst``.
Hanging a spare on a clock tree leaf delays that leaf's sinks by about 2 ps at FF and 3.5 ps at SS, so choose a leaf whose sinks keep hold margin, and run the sign-off's slack and clock checks on the result.

Functional ECO 2 (release 1.6)
------------------------------

Release 1.6 is the spare base with functional ECO 2, made in its metal and via layers alone.
A coded index at or beyond the block's hypothesis count now selects entry 0 of the sorted list, the lowest cost, and still sets ``err_index`` (interface document, section Errors).
Releases 1.0 to 1.5, the 1,500 MHz grade and the derivative select entry ``N - 1``, and the grade and the derivative have no spares, so they stay without the change.
The figures in this section come from release 1.6's whole sign-off run (run 33, ``runs/eco2-2-stage-and-signoff.rst``).

What changes at the top:

* Nothing at the pins or below M1. The LEF is release 1.5's, with the same pins by name, edge, order and shape, the outline and supply straps are the same, and every cell, tap and filler is in its place.
* Replace the GDS. The masks that change are V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7, as the comparison of the two GDS files lists them (``make compare-layers-eco2``); no layer below M1 differs.
* Take the new netlist, SPEF and timing views (``make views-eco2`` into ``build/views_eco2``). Setup is +2.5 ps at SS, on the new paths from the compare into the table, against +12.9 ps in release 1.5; hold is +8.2 ps at FF, and power on the sign-off workload is 52.77 mW, as in release 1.5.
* Take the new spare list into the chip's ECO records. It marks the six spares in use, ``spare_g03_inv``, ``spare_g03_nor2``, ``spare_g03_oa21``, ``spare_g26_inv``, ``spare_g26_nor2`` and ``spare_g26_oa21``, with the nets that their outputs drive. The scan chains and their order are release 1.5's.

A further metal-only fix on release 1.6 has 48 groups untouched, and groups 03 and 26 keep their NAND2, AO21, XOR2 and BUFx2.
The new paths from the compare into the index table have 2.5 to 4.6 ps of setup slack at SS, so no further load may go on the compare net ``_08089_`` or on the table's index inputs.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final database of a ``make signoff`` build, and ``make check-views`` checks them.

=============================  ===============================================================================
View                           Where it comes from
=============================  ===============================================================================
``lopperon_spu.gds``           the final GDS, merged with the cells' layouts; the SRAMs are black boxes in it
``lopperon_spu.lef``           the router's abstract of the final database, written in the SS session
``lopperon_spu.v``             the final netlist, with scan flops, chains, clock tree and repair cells
``lopperon_spu.spef``          the final parasitics that the flow extracts
``lopperon_spu_slow.lib``      the timer's model of the final layout at SS, in a session with only SS loaded
``lopperon_spu_fast.lib``      the same at FF, in a session with only FF loaded
``lopperon_spu_func.sdc``      the func mode's constraints with every port delay resolved to a number
``lopperon_spu_shift.sdc``     the same for the shift mode
``pin_order``                  ``floorplan/pin_order`` unchanged
``lopperon_spu_power.rpt``     power at idle, partial and full load, from ``make check-power``
``lopperon_spu_chains.txt``    the scan chains in shift order, traced from the final netlist (release 1.2)
=============================  ===============================================================================

The views check holds the LEF's size to the die, its pins to the netlist's ports and to the pin order file, and its supply pins to the M7 straps; each Liberty file's ports, directions and arcs, and one input setup and one output delay of each of the four interfaces against flat timing of the same corner within 2 ps; and each SDC against the netlist in the timer with no port left unconstrained.
It passed all 19 checks in release run 2.

Outline and pins
----------------

The die is 155.52 um wide and 233.28 um tall, and the core is 151.2 x 228.96 um inside it.
The west edge carries the 667 pins of the window write, template, descriptor and result interfaces, north to south, each bus with its bits ascending from north to south, in the order of the neighbor's interface table.
``floorplan/pin_order`` lists them in that order and is generated from the interface document by ``scripts/pin_order.py``.
The hand-off holds on this order: the views check compares the LEF's west edge with it pin by pin.
The ring, clock, reset and scan pins (28) are on the south edge.
Signals use M2 to M7 inside the macro, so M8 and M9 are free above it.

Supply
------

VDD and VSS reach the macro as M7 straps, each net's straps 10.8 um apart, which are its supply pins.
The top's grid on M8 and M9 must land on these straps.
The IR analysis of the macro feeds it only where the top's M8 straps cross its M7 straps, with each net's M8 straps 21.6 um apart and the VSS straps half a pitch above the VDD straps: 154 landing points on VDD and 140 on VSS.
``scripts/power_sources.py`` writes these points from the routed DEF into ``signoff/power_sources.toml``.
If the top uses another M8 pitch, the macro's drop changes and must be analysed again.

The macro's own static drop from those landing points is 1.54% on VDD (10.8 mV) and 1.77% on VSS (12.4 mV), against the specification's limit of 3% per rail, with each SRAM counted at 2.0 mW on top of its Liberty power.
The drop of the top's M8 and M9 grid and of the bumps adds to it and is not analysed here, so the top must keep its own share within the chip's total budget less the macro's 1.77%.

Clocks
------

``core_clk`` (741 ps) and ``ring_clk`` (10 ns) are asynchronous to each other.
Both enter on the south edge, ``core_clk`` at (77.77, 0.04) um and ``ring_clk`` at (111.04, 0.04) um, and are buffered inside the macro.

Insertion delay from an ideal edge at the clock pin to the register clock pins, nominal with the derates off (``build/reports/clock_tree_*_pin.rpt``):

========  ======  ==========================  =======  =================
Clock     Corner  Registers min / mean / max  Skew     SRAM clock pins
========  ======  ==========================  =======  =================
core_clk  SS      218.4 / 238.8 / 252.5 ps    34.1 ps  219.0 to 241.6 ps
core_clk  FF      136.2 / 144.9 / 156.2 ps    20.0 ps  136.0 to 148.7 ps
ring_clk  SS      84.9 / 87.2 / 89.2 ps       4.3 ps   none
ring_clk  FF      55.4 / 56.5 / 58.0 ps       2.6 ps   none
========  ======  ==========================  =======  =================

With the sign-off's driver on the clock port (a BUFx4 of the SS library, ``build/reports/clock_tree_ss.rpt`` and ``_ff.rpt``), ``core_clk`` reaches its registers 258.0 to 292.0 ps after the driver's input at SS (mean 278.4, skew 34.1) and 151.9 to 171.8 ps at FF (mean 160.5, skew 19.9).

The tree's levels on the most common register path at SS are the port and its wire to the root buffer (12%), the root buffer (15%), one of eleven coarse gates (12%), buffers between the gates (25%), one of 166 fine gates (11%) and the leaf buffers (24%).
Balance the top's tree to the macro's mean insertion at each corner.
The macro's internal skew above is already inside its own timing, but a neighbor's register that talks to the macro sees it: the port registers stay within 10.1 ps at SS and 4.6 ps at FF of their mean arrival, inside the sign-off's bound of 37 ps, and the top's skew between the macro's clock pin and the neighbors' registers must fit the port budgets below.

Port budgets and constraints
----------------------------

The budgets are the specification's: window write 300 ps, template 370 ps, descriptor 333 ps, result 370 ps of the 741 ps period, and ring 4 ns of its 10 ns.
The specification and the sign-off count them from the mean clock arrival at the port registers: the sign-off takes one port register near the mean as the reference and counts from its derated arrival, with a BUFx4 of the SS library driving every input and 5 fF on every output.

The hand-off SDCs count from the clock edge at the macro's own clock pins instead, so that they read alone.
Each port delay is the budget moved by the mean register clock arrival that the constraints measure, midway between the derated early and late arrivals, without the driver: ``core_clk`` 232.56 ps at SS and 141.68 ps at FF, ``ring_clk`` 84.97 and 55.26 ps.
These means are 6.2 ps (SS) and 3.2 ps (FF) below the nominal rising-edge means of the table above for ``core_clk``, and 2.2 and 1.2 ps for ``ring_clk``.
An input's -max delay is its budget plus the SS mean and its -min delay the FF mean; an output's -max delay is its budget less the SS mean, and its -min delay the FF mean negated.
Time setup at SS and hold at FF with them.
At the other corner each check is off by the difference of the two means.
Against the sign-off's reference register, which is derated late on the capture side, these delays are up to about 20 ps tighter on the inputs.
The SDCs keep the 5 fF loads and, like the timing views, leave the driver out.

Every valid and ready output comes straight from a flip-flop, so no input reaches an output in the same cycle.

Timing views
------------

``lopperon_spu_slow.lib`` (SS, 0.63 V, 100 C) and ``lopperon_spu_fast.lib`` (FF, 0.77 V, 0 C) model the macro as timing arcs at its pins: setup and hold from every timed input to its clock, clock-to-output on every timed output, pin capacitances, and the minimum pulse width of the clocks.
Each was written in a session with only its corner loaded, because with both loaded the fast view would get the slow corner's clock-to-output and hide hold misses at the top.
They are written from the flow's constraints, in which both clocks run at their functional periods and ``scan_en`` is free, without the port driver, so the clock edge of every arc stands at the clock pin.

They leave out:

* the shift mode's own periods and budgets: the views hold the arcs of the functional clocks with ``scan_en`` free, so ``scan_in`` has setup and hold arcs and ``scan_out`` clock-to-output arcs (and a combinational arc from ``scan_en``), and the shift SDC gives the mode's constraints;
* a hold arc on ``scan_en``, whose hold checks the constraints drop because it changes only between shift and capture (see Scan below); its setup arcs are 1.36 to 1.45 ns against ``core_clk`` at SS and 0.68 to 0.72 ns at FF;
* power: the power report gives it;
* SRAM accuracy: the fakeram7_64x256 macros have a typical view only, so every arc through them is an estimate, derated by 10% early and late.

Scan
----

Every flop is a scan flop, and nine chains are stitched by location after global placement:

=======  =========  ======  ===========================  ============
Chains   Clock      Length  Ports                        Inverts
=======  =========  ======  ===========================  ============
0 to 7   core_clk   1,440   ``scan_in[0:7]``,            chains 3 and 7
                    or      ``scan_out[0:7]``            (1,441 flops)
                    1,441
8        ring_clk   48      ``scan_in[8]``,              no
                            ``scan_out[8]``
=======  =========  ======  ===========================  ============

Chains 3 and 7 hold 1,441 flops and the others 1,440.
Each scan flop drives the next one's scan input from its inverting output, so a chain with an odd number of flops delivers the complement of what entered it; the own scan check shifts a pattern through each chain in gate-level simulation and confirms the lengths and the inversion.
``scan_out`` is ANDed with ``scan_en``, so it stays 0 in functional mode.

Shift: hold ``scan_en`` at 1 and run both clocks at up to 100 MHz (the shift mode is signed off with both at 10 ns).
Every clock gate passes the clock while ``scan_en`` is 1.
A full load takes 1,441 ``core_clk`` cycles and 48 ``ring_clk`` cycles.

Capture: set ``scan_en`` to 0 and apply the capture edges; the func mode, which holds ``scan_en`` at 0, times them at the functional period.
No mode times the change of ``scan_en`` itself.
Driven like the other inputs in the sign-off, ``scan_en`` reaches the scan flops 106.5 to 1,481.4 ps after its pin at SS and 51.4 to 743.3 ps at FF, and the clock gates 279.3 to 1,437.3 ps and 136.5 to 723.1 ps (nominal, ``build/reports/scan_enable_*.rpt``).
Its earliest flop, ``gen_lane[2].u_lane.mode_l2[1]``, sees it 173.8 ps before its own clock edge at SS and 110.5 ps at FF, when ``scan_en`` and the clock change at their pins at the same instant, both driven as in the sign-off.
So change ``scan_en`` at least 1.5 ns before the next active edge at the macro's clock pins, which also covers the setup arcs of the timing views, and no sooner than 0.25 ns after the last one.
The flow bounds ``scan_en`` to one shift period, and the simplest protocol changes it with the clocks stopped or a full 10 ns period before the next edge.

Resets
------

Each reset pin is asynchronous to its clock and passes a two-flop synchronizer and one more flop in its own domain, so the top need not time it to the clock; the constraints only bound each raw reset into its synchronizer, ``core_rst_n`` to two core periods and ``ring_rst_n`` to one ring period.
A reset takes effect once its clock samples it low, so hold it low across at least one rising edge of its clock with the clock running.
Keep ``ring_clk`` running and the ring out of reset while the core leaves reset, because the core waits for the ring's configuration, and run ``core_clk`` above 400 MHz whenever ``ring_rst_n`` can fall.
At power-on hold ``ring_rst_n`` low for at least three ring cycles with both clocks running.
If ``core_rst_n`` is low at rising edge ``k``, every ready output and ``res_valid`` is low from edge ``k + 2``; if it is high again at edge ``m``, the core leaves reset at edge ``m + 2`` and the ready outputs can rise from edge ``m + 3``.

Restart rule for neighbors: a core reset alone empties the slots, the queues and the sorter, drops every block in flight without a result, and clears the error flags and the result count.
Every neighbor must then discard its partial blocks and restart its stream at block 0 in slot 0, and the template slot restarts at 0.
The ring keeps its configuration and sends it again on its own, and the core loads only a transfer that it sees after the reset has ended.
Until then ``desc_ready`` stays low and the status shows run = 0, while window writes and template beats are taken.
The ring's configuration is in force no later than four ``ring_clk`` periods plus four ``core_clk`` periods after edge ``m + 3``, 43 ns at the specified clocks, and a ring write made meanwhile is applied in order, the last one in force.
In release 1.0 (commit bf19e68) the core instead took the configuration in the first cycle after the reset, with the limitation that the specification lists.
A ring reset alone returns the configuration to its reset values, with which the unit runs without any ring access, and traffic on the core interfaces continues; the ring ignores its controls for three ring cycles after its synchronized reset ends, and a status read up to edge ``m + 10`` can return 0.
The interface document's section Resets gives the exact edges.

Power
-----

From ``lopperon_spu_power.rpt`` of release run 2: the final netlist with the TT Liberty and the routed parasitics, ``core_clk`` at 741 ps, and the activity of the testbench run that gives each load.

============  ================================  ================  ================
Load          Testbench run                     Standard cells    SRAMs (estimate)
============  ================================  ================  ================
idle          ``+test=idle``, 1,024 cycles      0.689 mW (2.0%)   1.289 mW
partial load  ``+test=partial``, 2,048 cycles   9.720 mW (28.1%)  3.006 mW
full load     ``+test=workload``, 1,024 cycles  34.649 mW         8.208 mW
============  ================================  ================  ================

The percentages are of full-load standard-cell power; the specification's limits are 15% at idle and 40% at partial load.
The SRAM figures are estimates from the fakeram7_64x256 Liberty, which is typical only; the IR analysis counts 2.0 mW for each SRAM on top of them.
The sign-off's own power figure for the workload run is 53.93 mW at TT with the SRAMs' budget included.

Known limitations
-----------------

* The SRAMs have a typical timing view and no layout, so their timing, power and IR drop are estimates, and DRC and LVS see them as their LEF pins only.
* The sign-off's DRC draws a fifth of the die's 10 um windows in each run; the windows that no draw reached are listed in ``runs/drc-1-window-coverage.rst``.
* The timing views have no power and no hold arc on ``scan_en``, and the shift mode is given by its SDC only.
* 3,016 of the 4,791 hold buffers sit on scan inputs between leaves of the clock tree; stitching the chains by leaf would remove about 2,520 of them, and the stitch is unchanged in this release (``runs/closure-1-paths-repair-tree.rst``).
* The specification's known limitations hold as listed there: only 16 lanes are built, small blocks give a result about every ten cycles, and, in release 1.0 only, a core reset shorter than three ring cycles can leave a wrong configuration for up to two core cycles.
