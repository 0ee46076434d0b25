Lopperon-SPU specification
==========================

Lopperon-SPU predicts the signs of the motion vector differences of one inter block.
For a block with up to four nonzero MVD components it scores every sign hypothesis, up to 16, by template matching, sorts the scores and returns the signed MVDs that the coded index from the entropy decoder selects.
It is hardened as one ASAP7 macro, ``lopperon_spu``, placed once in each of the chip's eight decoder cores, with a core clock of 1.35 GHz (741 ps) timed at SS, 0.63 V, 100 C.

What you see at the ports and registers, with every format and every outcome, is in the Lopperon-SPU interface document.
This document covers how the unit works inside, the floorplan and clocking, and the sizes and margins that follow from them.

Function
--------

A hypothesis fixes the sign of every active component.
For each hypothesis the unit predicts the block's template, two samples thick above and left of the block, from each reference list with a bilinear filter of 1/16-sample phase, averages the two lists for bi-prediction, and takes the sum of absolute differences (SAD) against the reconstructed template.
The costs are sorted in ascending order, with ties going to the lower hypothesis index, and the coded index picks one entry of the sorted list.

Every intermediate is exact or rounded half up, and the RTL is bit-exact against the reference model in ``model/``.
The filter is computed separably: along the stored line as ``16a + f(b - a)``, which needs no rounding and fits 14 bits (``16 x 1023 = 16368``), then across the lines with one rounding, ``(16A + g(C - A) + 8) >> 4``.
This equals ``(sum of w_ij s_ij + 8) >> 4`` with the four bilinear weights, which add up to 256.
The bi-prediction average ``(P0 + P1 + 1) >> 1`` and the 10-bit rounding ``(q + 8) >> 4`` follow.
The largest cost is 128 template samples times 1023, which is 130,944 and fits 17 bits.

Units
-----

=====================  ======================  ==================================================================
Unit                   Module                  Contents
=====================  ======================  ==================================================================
top                    ``lopperon_spu``        ports, port registers and skid buffers, slot bookkeeping, reset
hypothesis generator   ``spu_hypothesis``      descriptor decode, two-entry hypothesis table, issue sequencer,
                                               lane enables
window buffers         ``spu_window_buffer``   eight window banks, two template banks, write arbitration, read
                                               registers, list-0 word store, set select
interpolation lanes    ``spu_lane`` (x16)      both lists' filters, average, rounding, absolute difference
cost accumulators      ``spu_cost``            SAD adder tree, 16 cost registers
sorter and selector    ``spu_sorter``          insertion sorter, selection, result queue of two entries
configuration ring     ``spu_ring``            ring segment, configuration and status registers, crossings
wrappers               ``spu_sram_64x256``,    fakeram7_64x256 with its own clock gate, ICG cell with test
                       ``spu_clock_gate``,     enable, two-flop synchronizer
                       ``spu_sync``
=====================  ======================  ==================================================================

The number of lanes is the parameter ``LANES``, 16 at plan.
The RTL is built and verified at 16 lanes, and at 8 lanes as the derivative ``lopperon_spu_l8`` (section Derivative at eight lanes); no other value is built, and another value elaborates without an error.

Schedule
--------

A block is processed as ``S`` line segments of 16 samples, ``S = 2 ceil(W/16) + 2 ceil(H/16)``.
For each segment the engine issues every hypothesis once, one per cycle, so a block takes ``S x N`` issue cycles.
A 32x32 block with 16 hypotheses takes 8 x 16 = 128 cycles, which is 2048/LANES at 16 lanes.
Lanes beyond the segment's width (8-sample parts) hold their operands and add zero.

Each issue cycle can read four window banks (both row parities of both lists in the slot's set) and the template bank of the set.
The read stage reuses words within a segment, so that a bank is busy for at most four cycles of a segment:

* The list-0 mv index changes with every hypothesis, because list 0's components take the low hypothesis bits.
  Each list-0 word is read once per segment, at the first hypothesis that uses it, and kept in a four-entry store for each parity (2 x 4 x 170 flops).
* The list-1 word is kept in its read register while the list-1 mv index is constant, and read again when it changes.
* The template word is read at the segment's first hypothesis and kept for the segment.
* Only the lists in the mask are read.

Writes to the engine's own set, which belong to the slot two blocks ahead, take the cycles that reads leave free.

Pipeline
--------

============  ==========================================================================================
Stage         Work
============  ==========================================================================================
port          descriptor port register
D             decode into the half of the hypothesis table chosen by block parity
I             issue: bank addresses, read enables, tags
M1            SRAM access, addresses at the macro pins
M2            read data registered beside the macro pins
R             set select, line order, list-0 store, slicing into the lanes' input registers
L1            filter along the line, both lines of both lists
L2            filter across the lines, two partial sums
L3            sum of the partial sums with rounding
L4            list average and 10-bit rounding
L5            absolute difference against the template sample
T1, T2        16-input SAD adder tree
A             accumulate into the hypothesis's cost register
S1, S2        insertion into the 16-entry sorter during the last segment
O             selection by the coded index, sign application, result queue
============  ==========================================================================================

``desc_ready`` rises in the second-to-last issue cycle of the previous block.
The accepted descriptor is registered at the port and decoded during the previous block's last issue cycle into the other half of the two-entry hypothesis table, so blocks issue back to back and no accepted descriptor waits for the engine.
A descriptor accepted in cycle ``a`` issues from ``a + 2``, its last issue is in ``a + 1 + S x N``, and its result is valid in ``a + 16 + S x N``.
For a worst-case block that is 144 cycles, against the specification's limit of 2048/LANES + 20 = 148.
The filter across the lines was split over L2 and L3 after the trial placement, so four stages remain spare for timing fixes.

A block's magnitudes, active map and coded index stay in its half of the hypothesis table until O reads them.
The half is safe because at most two descriptors are between acceptance and the return of their result (see below), so the block two later, which reuses the half, is decoded only after O.

Memories and slots
------------------

The ten memories are fakeram7_64x256 single-port SRAMs, each behind ``spu_sram_64x256`` with a clock gate that opens only for an access.
The eight window banks are indexed by ``{list, row parity, set}`` and the two template banks by the set.
Block ``n`` uses slot ``n mod 4``: the set is bit 0 and the region (address bit 5) is bit 1.
A window region holds, for one list, up to 4 mv indices x 2 parts x 2 lines x 2 halves = 32 words in the even bank and 16 in the odd bank, which is 48 words per list and slot.
A template slot holds up to eight beats.
Unused write-data bits (86 of a window bank, 96 of a template bank) are tied to zero in the wrapper.

Writes pass a port register and a skid buffer of two words, and are arbitrated at the bank stage, where a read wins and the write waits.
A write whose slot holds a complete, unconsumed block waits before the bank stage.
A slot is complete only once its last word is in the bank, and it is released after the last issue cycle of its block.

A descriptor is accepted only when its slots are complete, the engine will be free once it is decoded, and fewer than two earlier descriptors are waiting for their result to be taken.
The last rule reserves a result entry at acceptance: blocks of four issue cycles (8x8, one hypothesis) are accepted every four cycles while a result needs 19, so without it more than two results could be in flight behind a stalled result port.

Clocks, resets and test
-----------------------

``core_clk`` times everything except the ring segment, which runs on ``ring_clk`` at 100 MHz, asynchronous to the core.
The configuration crosses from the ring to the core, and the status from the core to the ring, by toggle handshakes with two-flop synchronizers.
The data of each handshake is held stable from the toggle until the acknowledge returns, so it is captured only when the synchronized toggle says it is stable.
Each reset forces a transfer, so that the outcome never depends on the number of earlier updates.

A core reset sets a need flag in the core, which crosses to the ring through a third synchronizer.
While the flag is set the ring repeats its current configuration once every handshake round trip, and the core acknowledges each transfer but loads only one whose request toggle its synchronizer shows after the reset has ended, which then clears the flag.
Descriptors wait while the flag is set, so the unit never runs on a configuration that the ring did not send after the reset.
A ring reset holds the status acknowledge at 0 until the ring's hold-off after the reset has ended, and the ring then takes the pending status request into its acknowledge without a load, so the first status word that it loads is one that the core sent after the reset.
A ring reset changes the configuration word and its request without regard to the handshake, which is safe only while the core loads within one ring period of a request toggle.
``core_clk`` must therefore run above 400 MHz, four of its periods within one ``ring_clk`` period, whenever a ring reset can be asserted.

Each reset input passes a two-flop synchronizer and one more flop, and that last flop is the domain's synchronous reset.
The ready outputs and ``res_valid`` are cleared already by the synchronizer's output, one cycle earlier, so they are low during the whole of the domain's reset and no transfer can be taken into logic in reset.

Every flop becomes a scan flop in the layout, and nine chains are stitched by location after global placement: chains 0 to 7 on ``core_clk`` and chain 8 on ``ring_clk``, so no chain changes clock.
No chain ends on a synchronizer's first stage.
``scan_out`` is ANDed with ``scan_en`` and ``scan_en`` has its own buffer tree.

Clock gates are ``spu_clock_gate`` instances with their test enable on ``scan_en``.
A coarse gate for each of the lanes, the cost unit, the sorter and the window read path sits ahead of fine gates on each register group, so that an idle unit leaves only the trunk of the clock tree running.
At least 92% of the flops are behind a gate.
Lanes that a segment does not use keep their operands, which holds their power low for small blocks and at idle.

Floorplan
---------

The outline is a rectangle whose west edge is 1.5 times its north edge, so that the west edge can abut the inter-prediction partition.
The outline was sized from the netlist of the first full-size synthesis (run 1 in the run table) at 62% starting utilization, which counts synthesized cells, taps and macros over the core, and it is fixed at RTL freeze.
The ten SRAMs take 10 x 33.25 x 46.8 = 15,561 um2.
The first synthesis gave 5,851 um2 of standard cells and the taps take 139 um2, so the core needs (5,851 + 139 + 15,561) / 0.62 = 34,760 um2, which at 1.5:1 is 152.2 x 228.3 um.
Snapped so that the macro rows land on the M4 pin tracks, the core is 151.2 x 228.96 um (34,619 um2) and the die 155.52 x 233.28 um (36,280 um2), which the first netlist fills to 62.3%.

The frozen RTL splits the lane filter over two stages and synthesizes to 6,402 um2, which fills the same core to 63.8% at the start.
The floorplan check measures this figure on the synthesized netlist of every build and holds it to 62% within 2 points, which is the tolerance on the starting utilization.

The first estimate was 85,000 placed cells, with the lanes at about 70% of them.
At 16 lanes, the top of the lanes' range, the first synthesis gave 36,347 cells and the frozen RTL 39,331, with the lanes at 64 to 66% of them.
The planned size is therefore corrected to 40,000 synthesized cells, and the specification's ceiling is twice that, 80,000.
Nothing is added or removed to move the count.
The routed macro holds 48,460 standard cells besides taps and fill, of which 4,791 are hold buffers (3,016 of them on scan inputs), 2,237 setup repair cells, 810 clock buffers and 181 clock gates, as measured on the layout of run 7.

The west edge carries the four wide interfaces, 667 pins, in the neighbor's pin order (window write, template, descriptor and result, north to south).
The ring, clock, reset and scan pins, 28 in all, are on the south edge.

The window banks form two columns on either side of a central lane spine, with their pins facing it.
The list-0 banks are west of the spine, mirrored so that their pins face east, and the list-1 banks are at the east edge with their pins facing west.
Each column holds its list's four banks, 187.2 um tall, with the two banks of one parity next to each other.
The two template banks sit at the north end of the spine with their pins toward the lanes.
The read side carries the wide traffic (up to four 170-bit words and a template word in an issue cycle), so it gets the short path.
The write side carries at most one word per cycle and is registered, so it crosses over the west column on M6 from the port registers in a strip along the west edge, at least 14 um wide because narrower rows beside a macro get no taps.
Room for hold buffers is left beside each bank's pin field.
The lanes are stacked north to south in the spine, and the SAD tree, cost registers, sorter and result logic sit at its south end, next to the result pins.

Signals route on M2 to M7.
The power grid has M1 and M2 rails, M5 straps over the core and across each SRAM's M4 supply pins, M6 straps, and M7 straps that are the block's supply pins.
The top's grid on M8 and M9 lands on the M7 straps.
The pitch of the M5 straps over the lanes is set from the row model of current accumulating along a cell rail (Graziano et al., Power Supply Design Parameters for Switching-Noise Control in Deep-Submicron Circuits Design Flows, section 3.3); the derivation is in the power grid script.

Power
-----

The unit runs near full load only in bursts.
At idle the coarse gates stop every unit's clock and the SRAM gates stop the memories, so only the trunk of the tree, the port registers' clock and leakage remain.
The specification's limits are 15% of full-load standard-cell power at idle and 40% with one worst-case block in every four block slots.
The testbench's workload, idle and partial-load runs give the activity for the three power reports.

Speed grades
------------

The macro comes in two speed grades with the same function, outline, pins and pin order, so that the top can place either in the same slot.
The 1,350 MHz grade is release 1.2.
The 1,500 MHz grade is ECO 1's RTL synthesized and laid out again at a core period of 666 ps, which is 1.5 GHz rounded down to the ps (1,501.5 MHz).
Its limits are the 1,350 MHz grade's with these changes:

=============================  ===============  ===============  ==============================================
Figure                         1,350 MHz grade  1,500 MHz grade  Derivation
=============================  ===============  ===============  ==============================================
``core_clk`` period, func      741 ps           666 ps           1.5 GHz, rounded down to the ps
window write budget            300 ps           270 ps           times 666/741, rounded up
template budget                370 ps           333 ps           times 666/741, rounded up
descriptor budget              333 ps           300 ps           times 666/741, rounded up
result budget                  370 ps           333 ps           times 666/741, rounded up
SRAM power for IR analysis     2.0 mW each      2.23 mW each     full rate scales with the clock, rounded up
=============================  ===============  ===============  ==============================================

The top budgets each west interface as a share of the period, so the budgets scale with it.
The uncertainty (22 ps setup, 10 ps hold) is jitter and skew margin, which does not scale with the period.
The ring ports, the shift mode and ``ring_clk`` keep their 100 MHz timing.
Everything else holds as for the 1,350 MHz grade: SS at 0.63 V and 100 C with 5% OCV, hold at SS and FF, SLVT at most 28% of cells, static IR drop at most 3% per rail, idle at most 15% and partial load at most 40% of full load at the grade's clock, at least 92% of flops behind clock gates, one worst-case block every 128 cycles, latency at most 148 cycles, the outline, the routing layers and the ceiling of 80,000 synthesized cells.
The grade also derates the SRAMs' setup and hold checks by 10%, where the 1,350 MHz grade derates only their arcs.

Inside the macro a path between registers loses the whole 75 ps.
A port path loses the change of its interface's own time, which is the period's change less the budget's: 45 ps for the window write, 38 ps for the template, 42 ps for the descriptor and 38 ps for the result.
The route across the core does not shrink with the clock, so a top that kept the 1,350 MHz grade's absolute arrivals would give each input less time than the budgets above assume.
The integration notes give the grade's slack at those arrivals.

The outline is fixed, and the starting utilization must stay at 62% within 2 points.
The 1,350 MHz grade starts at 63.8%, so synthesis at the grade's period may add only about 1% of cell area.
Synthesis therefore builds against 10 ps of setup margin in place of 70 ps, and layout recovers the rest of the period: threshold assignment first, since it keeps every cell's footprint, then sizing and buffering, and the placement of the lane spine.
An RTL change comes last.
A stage added in front of ``desc_ready`` itself costs a cycle of throughput, because ``desc_ready`` rises in the second-to-last issue cycle so that blocks issue back to back.
The ``res_ready`` term of its reservation count would be an exception: taken from the registered count, it would free a reservation one cycle later, which would cost nothing at one worst-case block every 128 cycles and only slow a stream of the smallest blocks.
The grade's RTL, which is ECO 1's, does not take it so: a result taken at an edge frees its reservation from that edge.

Derivative at eight lanes
-------------------------

The derivative ``lopperon_spu_l8`` is a macro of its own for a decoder core that needs half the throughput at lower power.
It has the function of ECO 1's RTL, the 1,350 MHz grade's clock, modes and port budgets, the same ports, protocol and west-edge pin order, and the same ten fakeram7_64x256 SRAMs with the same word formats, in an outline of its own.
Its RTL is ECO 1's RTL with a patch that makes the window word and the lanes two sizes: a window word still holds 17 samples and a template beat 16, whatever ``LANES`` is, and ``LANES`` is 8.
The patch names the top module ``lopperon_spu_l8`` and gives ``LANES`` the default 8, so that every view carries the derivative's cell name and can sit in one library with the 16-lane macro's views.
With ``LANES`` set to 16 the patched RTL is equivalent to ECO 1's RTL, which the equivalence checker proves in CI, so the derivative is one RTL with a parameter and not a fork.

=====================================  ===================  ===================  ===============================
Figure                                 16 lanes             8 lanes              Derivation
=====================================  ===================  ===================  ===============================
segments of a block, ``S``             2 ceil(W/16) +       2 ceil(W/8) +        LANES samples a segment
                                       2 ceil(H/16)         2 ceil(H/8)
worst-case block (32x32, 16 hyp.)      one every 128 cyc.   one every 256 cyc.   2048/LANES
latency, accept to result valid        at most 148 cycles   at most 276 cycles   2048/LANES + 20
latency of a worst-case block          144 cycles           272 cycles           ``S x N + 16``
planned size, synthesized cells        40,000               28,000               see Size below
=====================================  ===================  ===================  ===============================

Schedule
~~~~~~~~

A segment is ``LANES`` samples of one template line, so at eight lanes ``S = 2 ceil(W/8) + 2 ceil(H/8)``.
Each window word still holds 17 samples of a line, so it serves two segments: samples 0 to 8 for the first and samples 8 to 16 for the second.
The issue sequencer steps, for each template line, through the line's words (``line_half``) and within each word through its two halves (``sub``), and issues every hypothesis once for each segment, so a block takes ``S x N`` issue cycles as at 16 lanes.
A segment beyond the block's width is not issued: a part of 8 samples has one segment a line, 16 samples two and 32 samples four, so an 8x8 block takes four segments, as at 16 lanes, and every issued segment fills all eight lanes.
A 32x32 block with 16 hypotheses takes 16 x 16 = 256 issue cycles, and the block length needs nine bits.
The template beat of a segment is the 16-lane segment count, which steps when ``sub`` wraps, so the template slot keeps its eight beats.

Read stage
~~~~~~~~~~

The read stage holds the list-0 store and the template word across both segments of a word and slices the segment's half into the lanes:

* List 0 is read at the first hypothesis that uses each list-0 word in the word's first segment and kept in the four-entry store, as at 16 lanes; the second segment reads no list-0 word and takes all of them from the store.
* The template word is read at the first hypothesis of the word's first segment and kept in its read register for both segments.
* List 1 is read again at each change of its mv index in every segment, as at 16 lanes, because its index runs through its values again in the second segment. Holding the list-1 word across both segments would give a bi-predicted block with four active components the wrong list-1 word for hypotheses 0 to 11 in the second segment, and a list-1 store would cost about 530 um2 (Lopperon-SPU design review, derivative at eight lanes, L3).
* After the set select, the list-0 store and the line order, a half select picks samples ``8 sub`` to ``8 sub + 8`` of each of the four window words and samples ``8 sub`` to ``8 sub + 7`` of the template word for the lanes.

Each window bank is then busy for at most four cycles of a segment's 16 (list 0 only in a word's first segment, list 1 once for each of its four indices), and the template bank for one, so writes keep their share of the banks.

The SAD tree has eight inputs, and each hypothesis's cost accumulates over all segments of the block, both halves of a word included.
Costs, sorter, selection, result queue, the reservation rules and the timing of ``desc_ready``, which rises in the second-to-last issue cycle, are unchanged.

Latency
~~~~~~~

The pipeline keeps its stages, with the half select in R.
A descriptor accepted in cycle ``a`` issues from ``a + 2``, its last issue is in ``a + 1 + S x N``, and its result is valid in ``a + 16 + S x N``.
For a worst-case block that is 16 + 256 = 272 cycles, against the limit of 2048/8 + 20 = 276, and blocks issue back to back, one every 256 cycles.
A stage added in R for the half select would cost one cycle of latency and none of throughput.

Size
~~~~

At 16 lanes the frozen RTL synthesized to 39,331 cells, of which the lanes were 64 to 66%.
Eight lanes halve that share, to about 12,800 cells, and the rest of the unit, about 13,800 cells, keeps its size but for a SAD tree of eight inputs.
The half select adds about 440 two-input multiplexers (four window words of nine samples and a template word of eight, ten bits each).
The plan is therefore 28,000 synthesized cells, and the ceiling twice that, 56,000.
By cell area the same shares give about 4,400 um2 of standard cells against 6,402 um2 at 16 lanes.

Outline
~~~~~~~

The outline keeps the 16-lane floorplan's structure and is sized as the 16-lane outline was: synthesized cells, taps and the ten SRAMs (15,561 um2) over the core at 62% starting utilization, a rectangle whose west edge is 1.5 times its north edge, snapped so that the macro rows land on the M4 pin tracks.
With the planned 4,400 um2 of cells the core is about (4,400 + 130 + 15,561) / 0.62 = 32,400 um2, about 147 x 220 um.

The trial synthesis of the patched RTL gave 27,308 cells, of which the lanes are 14,474 (53%), and 4,526 um2 of standard cells, so the core needs (4,526 + 129 + 15,561) / 0.62 = 32,606 um2, or 146.6 x 221.9 um at 1.5:1.
Snapped as the 16-lane outline was, to a core width that is a multiple of 4.32 um with a margin of 2.16 um, the core is 146.88 x 222.48 um (32,678 um2) and the die 151.2 x 226.8 um (34,292 um2), which the trial netlist fills to 61.9% at the start.
The next width down, 142.56 um, would start at 65.7%, outside the band.
The outline is fixed with the derivative's RTL, and the floorplan script takes the core width as its only figure.
The columns keep their 187.2 um and the template banks their places at the north end, so the spine between the columns is 64.2 um wide and the eight lanes stand in it from 34.6 to 129.6 um, in sample order from the south, with the SAD tree, costs and sorter south of them.

Spare cells
-----------

Release 1.5 is release 1.2's routed layout of the 1,350 MHz grade with groups of spare cells added to its rows, so that a later functional fix can be made in the metal layers alone while the wafers wait before metal.
No cell of release 1.2 moves.
Filler and decap cells are removed where a spare goes, and the rows are filled again.

Mix
~~~

A functional fix is expected in the control logic, so the mix follows it.
The control logic is every instance under ``u_hypothesis``, ``u_sorter`` (sorter and selector), ``u_cost`` and ``u_ring``, and the top level's control registers ``core_reset_q``, ``desc_load``, ``desc_ready``, ``err_*``, ``tpl_port_valid``, ``tpl_read_ptr``, ``tpl_ready``, ``tpl_write_ptr``, ``win_port_valid``, ``win_read_ptr``, ``win_ready`` and ``win_write_ptr``.
The staging registers of the data buses are not control logic.
The table gives the counts of ``scripts/spare_mix.py`` on ECO 1's synthesized netlist, 4,565 control cells in all.

==========  =============  ===============  ==============================================================
Kind        Control cells  Spare            Reason
==========  =============  ===============  ==============================================================
inverter    990 (21.7%)    INVx1            the commonest combinational kind; a fix that needs two takes
                                            the second from the next group
buffer      0              BUFx2            none before layout, but a fix that moves loads or reaches a
                                            far pin needs one, and BUFx2 is the smallest that is not xp
NAND2       86 (1.9%)      NAND2x1          few, but any missing term can be built from it
NOR2        75 (1.6%)      NOR2x1           as NAND2, and it gives the ``b & !s`` half of a multiplexer
AND-OR      816 (17.9%)    AO21x1           adds a term to a condition, and stands in for AND2 (B low)
                                            or OR2 (A1 and A2 on one net)
OR-AND      528 (11.6%)    OA21x2           the dual of AO21, with no OA21 at x1 apart from xp cells
XOR         69 (1.5%)      XOR2x1           few, but a wrong polarity or compare is a likely fix
tie         none           TIELOx1          holds the group's inputs low and gives a fix a constant 0
flop        1,412 (30.9%)  SDFHx1           a third of the control cells, for a fix that adds state,
                                            and the design's scan flop
clock gate  48 (1.1%)      ICGx1            for a new register or a changed enable of a gated group
other       541 (11.9%)    none             full adders, AND2, OR2 and wider gates, which AO21 or two
                                            spares stand in for
==========  =============  ===============  ==============================================================

Every group holds the combinational spares and the tie cell, and about every other group, a sequential group, also holds the flop and the clock gate.
The library has no two-input multiplexer, so a fix builds ``a s + b !s`` from a group's AO21x1, with its B input on a NOR2x1 of ``!b`` and ``s``.
The spares are x1, or x2 where the library has no x1 cell that is not xp, because x1 is the commonest drive of the control logic in ECO 1's synthesized netlist and the distance bound below is set for it. The control logic's XOR gates (67 of 69) and clock gates (48 of 48) are x2, so a spare XOR2x1 or ICGx1 in their place is a weaker cell, and such a fix needs the sign-off's timing like any other.

Names and connections
~~~~~~~~~~~~~~~~~~~~~

Groups are numbered from 01, and group ``NN`` holds ``spare_gNN_inv``, ``spare_gNN_buf``, ``spare_gNN_nand2``, ``spare_gNN_nor2``, ``spare_gNN_ao21``, ``spare_gNN_oa21``, ``spare_gNN_xor2`` and ``spare_gNN_tielo``, and in a sequential group also ``spare_gNN_flop`` and ``spare_gNN_icg``.
Every script finds the spares by the pattern ``spare_*``.

Every input pin of a group, the flop's CLK, D, SE and SI and the clock gate's CLK, ENA and SE included, is on the group's net ``spare_gNN_low``, which its TIELOx1 drives, and every output is open.
Every spare is FIXED.
The combinational spares and the tie cell are also dont_touch, so that repair neither removes nor resizes them.
The flops and clock gates are not, because the clock tree builder stops on a dont_touch flop.
No spare is in a scan chain, so the nine chains and their order are release 1.2's.

Distance bound
~~~~~~~~~~~~~~

The bound is set by what an x1 spare adds to a path when it drives wire at SS.
The drive resistance of a cell is the slope of its SS RVT delay table against load, from 2.88 to 11.52 fF at a 20 ps input transition, on its slower edge, which is the rising output for every cell below.
The platform's signal wire has 32.3 ohm and 0.173 fF per um.
The wire's own delay, ``r L (c L / 2 + C_in)``, adds 0.05 ps per um at 12 um into one x1 input of 0.6 fF.

=========  ================  ====================
Cell       Drive resistance  Delay per um of wire
=========  ================  ====================
INVx1      6.39 kohm         1.16 ps
NAND2x1    6.43 kohm         1.17 ps
NOR2x1     6.36 kohm         1.16 ps
AO21x1     6.42 kohm         1.17 ps
XOR2x1     6.39 kohm         1.16 ps
BUFx2      3.28 kohm         0.62 ps
OA21x2     3.37 kohm         0.64 ps
INVxp33    19.11 kohm        3.37 ps
=========  ================  ====================

A fix that swaps a control cell for a spare of the same function takes the cell's input nets to the spare and the spare's output to the cell's loads.
With the spare ``d`` away, each of the two legs can grow by up to ``d``, so the path gains up to 2 x 1.17 = 2.34 ps per um of distance, plus the spare's own delay against the cell it replaces.
That difference is zero for an RVT cell of the same kind and drive.
In a path with 30 ps of slack at SS the spare can then be 30 / 2.34 = 12.8 um away, and the bound is 12 um Manhattan, which keeps 2 ps for the difference.
An RVT spare in place of an LVT cell is 4 to 6 ps slower (INVx1, NAND2x1 and NOR2x1 at 2 fF), which brings the reach down to about 10 to 11 um, but 4,214 of the 4,562 control cells in release 1.2's layout are RVT.

A fix that adds a gate in series cuts a net and routes it through the spare.
It costs the same two legs, 28 ps at 12 um, and the gate's own delay.
With the input transition of about 50 ps that 12 um of wire from an x1 driver gives, and one x1 input as its load, that delay at SS is 27 ps for NOR2x1, 31 ps for NAND2x1, 44 ps for AO21x1 and 48 ps for XOR2x1.
Such a fix therefore needs about 70 ps of slack (28 + 44 ps for an AO21x1) within the bound.

In release 1.2's layout 447 of the control logic's 987 inverters are INVxp33, and most of its NAND2 and NOR2 cells are xp67.
A bound set for the xp33 drive, 3.37 ps per um on both legs and about 29 ps of gate delay into a single x1 input (NAND2xp33 at 0.72 fF, against 20 ps for NAND2x1), would be 30 / 6.74 = 4.5 um.
Counted as below at a pitch of 3.5 um, the bound less 1 um for the snap, that is about 200 groups and 80 sequential groups, some 1,760 cells or 3.9% of release 1.2's 45,254 placed cells, and 190 um2 or 0.55 points of utilization, against 0.17 points left in the band.
The spares are therefore x1, and the bound is set for them.

Two effects are left out of the bound.
The added wire also slows the edge at the next cell's input, so from the same tables an INVx1 into a NAND2x1 over 12 um is 20 ps slower than with no wire, 1.7 ps per um rather than 1.16.
Where the cell ahead of the swapped one is INVxp33, its leg costs 3.37 ps per um.
A path with 30 ps of slack then reaches about 9 um or 6.6 um.
The bound is therefore a rule for placing the groups, not a timing guarantee, and every fix must meet the sign-off timing before it is taken.

Groups, count and area
~~~~~~~~~~~~~~~~~~~~~~

The control logic sits in the west and south-west of the core, all but a few of its cells between about 4 and 89 um in x and 22 and 142 um in y.
The core is cut into squares of 12 um, and each square that holds control cells gets a group at the middle of the bounding box of its control cells, snapped to the nearest free filler run.
Before the snap no control cell is more than 12 um from its group's point, since the bounding box of a square's cells is at most 12 um on a side.
The free runs lie close enough that the snap stays within the bound in release 1.2's layout, and the floorplan check measures the distances reached.

A fix that adds a register starts and ends paths of its own rather than lengthening one, so the flops and clock gates stand at twice the pitch.
In each 24 um square that holds control cells, a flop and a clock gate are placed at the middle of those cells and join the control group nearest that point, whose tie net they share, with a bound of 24 um.

The lanes (instances under ``gen_lane``) hold the interpolation and the SAD tree, where a functional fix is less likely, so they are covered at a coarser pitch.
Each 40 um square that holds lane cells and no control group gets a lane group, and in each 80 um square with lane groups the one nearest the middle of its lane cells holds a flop and a clock gate at its own point.
Their distances are held to 40 um for the combinational spares and 80 um for the sequential ones.

A group's seven combinational cells and its tie cell take 2.592 um of row (0.700 um2), and a flop and clock gate 2.322 um more (0.627 um2), at a row height of 0.27 um.
Release 1.2 starts at 63.83% (6,396 um2 of synthesized cells, 139 um2 of taps and 15,561 um2 of SRAMs over the 34,619 um2 core), so the spares have 59.4 um2, 0.17 points, below 64.0%, the top of the band.
A first count at 11 um for the control logic and 36 um for the lanes, with two inverters in each group, gave 69 groups and 31 sequential pairs in 70.7 um2, over that room, so the pitch went to 12 um, the lanes to 40 um and the second inverter was dropped.
In release 1.2's final layout that gives these counts.

==============================  ======  =====  =======
Groups                          Count   Cells  Area
==============================  ======  =====  =======
control groups                  44      8      30.8
lane groups                     6       8      4.2
flop and clock gate pairs       23      2      14.4
total                           50      446    49.4
==============================  ======  =====  =======

The areas are in um2. The floorplan check counts a group as a control group when a control cell lies within 12 um of its middle, so it reports 45 control and 5 lane groups.
Where the bound and the area budget cannot both be met, the area budget holds, and the record gives the distances reached.
The distances reached and the utilization with the spares are in the release 1.5 record in ``runs/``.

The own checks count the spares as they count every cell.
The share of flops behind a clock gate counts the 23 spare flops as ungated flops among 11,597, which lowers it by about 0.2 points.
The SLVT share counts the spares as cells, all of them RVT.
The scan check shifts through every chain as before, and no spare is in one.

Functional ECO 2
----------------

Release 1.6 changes what a coded index at or beyond the block's hypothesis count ``N`` selects.
Releases 1.0 to 1.5, the 1,500 MHz grade and the derivative select entry ``N - 1`` of the sorted list, the worst template match.
Release 1.6 selects entry 0, the lowest cost, which is the best guess for the decoder's error concealment.
``err_index`` is set as before, and every other result, flag, port, cycle count and scan chain is unchanged.
The change is made in the metal layers of the spare base alone, so every cell, tap and filler of release 1.5 stays where it is and the layers below M1 are unchanged.

Where the change is made
~~~~~~~~~~~~~~~~~~~~~~~~

The hypothesis generator writes the descriptor's fields into its table while a descriptor is loaded, and it already forms ``cidx > hyp_last`` there for ``err_index``.
Release 1.6 stores the index as 0 when that term is true.
The sorter's rank is the stored index whenever it is within the count, so it then picks entry 0.
The RTL patch (``eco2/rtl.patch`` on ECO 1's RTL) writes exactly that function at the table's data inputs, so the sign-off's equivalence with registers matched proves the layout against it.

The other place is the sorter's read, where the rank is formed from the table's registered index and count.
Both were read on the spare base's layout with the sign-off's parasitics before any mapping.
The worst setup path at SS from the table's index and count through the rank into the result queue had 31.4 ps, and the compare at the store had 72.7 ps, so the change is made at the store.
The table's eight data inputs of the index had 510 ps or more, and 26.8 ps of hold at FF.

Gates
~~~~~

The compare is the output of one OAI21x1 (``_08089_``), which fed only the ``err_index`` register.
The staging flops give each index bit inverted at their QN pins, so a NOR2 of that net and the compare gives the bit AND NOT the compare in one gate.
Each group holds one NOR2, and the two groups beside the compare, 03 and 26, are 3 to 5 um from it, while the next NOR2 spares are 16 to 18 um away.
Taking four NOR2 spares from four groups loaded the OAI21x1 with 9.6 fF and missed setup by 1.7 ps, so each of the two near groups serves two bits:

==========  ===============================  ==============================  =============================
Index bit   Spare                            Inputs                          Function
==========  ===============================  ==============================  =============================
0           ``spare_g26_oa21``               bit from the table's old        ``(cidx[0] | 0) & !gt``
                                             inverter, ``!gt`` from
                                             ``spare_g26_inv``
1           ``spare_g26_nor2``               ``!cidx[1]`` at QN, ``gt``      ``!(!cidx[1] | gt)``
2           ``spare_g03_oa21``               bit from the table's old        ``(cidx[2] | 0) & !gt``
                                             inverter, ``!gt`` from
                                             ``spare_g03_inv``
3           ``spare_g03_nor2``               ``!cidx[3]`` at QN, ``gt``      ``!(!cidx[3] | gt)``
==========  ===============================  ==============================  =============================

Each output drives its bit of both table halves.
The OA21's A2 stays on the group's tie.
The two inverters that drove bits 1 and 3 of the table before keep their inputs and have their outputs opened, and their nets are removed.
The record of release 1.6 in ``runs/`` gives the distances, the estimates before routing and the slack of each attempt.

Metal-only stage
~~~~~~~~~~~~~~~~

The change file (``eco2/change.tcl``) connects and opens pins of spares and design cells, and names nets to route again without a pin change.
The stage refuses any change to a cell, routes only the nets that the change touches with every other net held, and keeps each held clock net's non-default spacing to the new wires.
That spacing is a setting of the metal-only stage alone, so the spare stage rebuilds the spare base as released.
The two tie nets of the spare base that run at the layer's spacing from clock leaves, ``spare_g20_low`` and ``spare_g24_low``, are routed again in the same change.
The change touches 17 nets, and the sign-off's frozen check allows no more to be rerouted.

The own checks of release 1.6 add a spacing check of every signal wire on M2 to M7 against each clock net's rule, which fails on release 1.5's two tie nets, and a comparison of the two GDS files layer by layer, which must find no change below M1 and lists the layers from M1 up that changed, the masks that the change needs.

Known limitations
-----------------

These follow from the design as built and are not covered by a target:

* A block of four issue cycles (8x8, one hypothesis) takes 20 cycles from acceptance to result, and at most two descriptors wait for their result, so a stream of such blocks gets one result about every ten cycles rather than every four.
* In release 1.0 (commit bf19e68) only: after a core reset shorter than three ring cycles, a configuration transfer that the ring starts just before the reset ends can be captured in the core while its word is still changing. The transfer's own toggle captures the word again within two core cycles, so the core holds a wrong configuration for at most those cycles. Release 1.1 removes this by functional ECO 1, which gives the core reset the restart rule of the interface document's section Resets.
* The SRAMs have a typical timing view and no layout, so their timing, power and IR drop are estimates, and DRC and LVS see them as their LEF pins only.

Targets
-------

==========================================  ==========================================================
Target                                      Measured by
==========================================  ==========================================================
setup at SS with 5% OCV, hold at SS and FF  sign-off timing with the specification's limits
port budgets                                sign-off timing, at the mean clock arrival
static IR drop at most 3% per rail          sign-off IR drop, each SRAM at 2.0 mW (2.23 mW in the 1,500 MHz grade)
128 cycles for a worst-case block           testbench workload run, ``block_interval_cycles``
latency at most 148 cycles                  testbench workload run, ``latency_cycles``
SLVT at most 28% of cells                   own script on the final netlist
idle at most 15%, partial load at most 40%  own power script on the final netlist
at least 92% of flops behind a clock gate   own script on the final netlist
utilization, pin order and sides, macros,   own floorplan check in CI
chains, routing layers
==========================================  ==========================================================

The derivative's targets are the same but for 256 cycles for a worst-case block, a latency of at most 276 cycles, the ceiling of 56,000 synthesized cells and its own outline (section Derivative at eight lanes).
