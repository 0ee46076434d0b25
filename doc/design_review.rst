Lopperon-SPU design review
==========================

The plan was reviewed by reviewers who had only the requirements and the plan, and a second reading of the plan followed.
Every finding below was shown with a concrete case, and the plan was changed as the table states.
The last column names the testbench run (``+test=NAME``) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 32x32 bi-predicted block, an 8x8 uni-predicted block and a third block that shares the first one's set. Reading all four banks of the set in every issue cycle left writes for the third block only the small block's eight cycles, so the pair took 224 cycles for 136 cycles of engine work and the slots never refilled.
     - high
     - The read stage reuses words within a segment (a four-entry list-0 store per parity, the list-1 word held while its index is constant, the template word held), so a bank is busy at most four cycles of a segment. Only the lists in the mask are read.
     - runs ``collide`` (alternating worst-case and small blocks, writer at one word per cycle) and ``workload`` (128-cycle interval)
   * - R2
     - With a port register, a descriptor accepted in the previous block's last issue cycle is decoded one cycle late, so the interval becomes 129 cycles. Without the register, the pin to hypothesis table path needs about 570 ps against 408 ps left after the 333 ps budget.
     - high
     - ``desc_ready`` rises in the second-to-last issue cycle, the descriptor is registered, and decode runs during the last issue cycle. Latency is 144 of 148 cycles, with the lane filter split over two stages.
     - run ``workload`` (``block_interval_cycles``, ``latency_cycles``), placed timing of the descriptor path at SS
   * - R3
     - The next block's decode rewrote a single hypothesis table at the previous block's last issue, while the previous block's selection reads its MVDs and coded index 13 cycles later, so it returned the next block's MVDs.
     - medium
     - Two-entry hypothesis table by block parity; a block's magnitudes, active map and coded index stay in its half until selection.
     - run ``sequence``
   * - R4
     - With the engine idle, a window word for the slot two ahead and a descriptor are accepted in the same cycle; the pipelined write reaches the bank in the cycle of the first read and one of them is lost. Marking a slot complete at the ``win_last`` handshake let a read pass the last word in flight.
     - high
     - Writes are arbitrated at the bank stage, reads first, with the write held behind a skid buffer; a slot is complete only once its last word is in the bank. Template beats likewise.
     - run ``collide``
   * - R5
     - After two ring updates the request and acknowledge of the toggle handshake are both 0 again. A core reset alone then left the core on reset values while the ring read back the last update, and a ring reset alone left the core on the old configuration.
     - high
     - Each reset forces one transfer; status mirrors this. A new configuration applies between blocks.
     - runs ``core_reset`` and ``ring_reset``, each after an even and an odd number of updates
   * - R6
     - ``core_rst_n`` falls before edge k, the registers clear at k+2, and a ready still reads 1 in cycle k. A ring update in the first ring cycle after release reaches logic still in reset.
     - low
     - "In reset" is defined by the synchronized reset and the lag is stated; every ready and ``res_valid`` is low while in reset; ring controls are ignored until three ring cycles after release.
     - runs ``core_reset`` and ``ring_reset``
   * - R7
     - The fakeram Liberty charges 1.345 pJ per clock edge, so a clocked bank draws about 3.8 mW whether or not it is accessed, and the sign-off's macro budget only adds to that. The top's M8 and M9 drop adds to the block's.
     - medium
     - Each SRAM clock is gated by its access; the limits add 2.0 mW to each SRAM; the block keeps the specification's 3% per rail from the M8 landing points, and the integration notes state the top's strap pitch and that its drop adds.
     - sign-off IR drop with the locked SRAM budget and sources at the M8 landing points (1.77% in whole sign-off run 2)
   * - R8
     - ``win_ready`` decided from the offered word's bank and address leaves 741 - 300 - 300 - 22 = 119 ps from pin to pin, against about 234 ps needed.
     - medium
     - Every ready and valid comes from a flop; a skid buffer behind the port register takes the word while ready falls.
     - sign-off port budgets; early run on the placed design
   * - R9
     - The fakeram needs about 50 ps of hold, about five buffers on each of some 1,760 driven SRAM inputs, and scan hold repair adds about 2,500 cells, together some 13% over the plan and invisible at synthesis. A west strip under 14 um gets no taps.
     - medium
     - Unused SRAM data bits are tied in the wrapper; these cells are counted by class at the trial placement before the outline is frozen; the west strip is at least 14 um; room is left at each bank's pin field.
     - cell counts by class from the trial placements and the first route, in the run records (5,379 hold buffers after the first route, 200 of them on SRAM inputs)
   * - R10
     - Five macros in one column are 234 um tall, so a design under about 7,850 um2 of cells at 62% and 1.5:1 gives a core too short for them.
     - low
     - The template banks move to the north end of the spine; the window columns are 187.2 um tall.
     - floorplan check in CI (macros inside the core, orientation, columns)
   * - R11
     - Four 8x8 blocks with one hypothesis each are resident and ``res_ready`` is low. Each issues for four cycles, so descriptors are accepted in cycles 0, 4, 8 and 12 while the first result appears only in cycle 19. A free result entry was checked at acceptance, not reserved, so four results met a queue of two and two were lost.
     - high
     - A result entry is reserved at acceptance and released when the result is taken at the port; a descriptor is accepted only while fewer than two are reserved.
     - run ``backpressure``
   * - R12
     - After a core reset alone the unit's counters returned to slot 0, while the reference cache, which was not reset, continued with block 6 in slot 2. Block 6's descriptor was then scored with another block's window, or ``desc_ready`` stayed low for ever.
     - medium
     - A core reset restarts numbering at block 0 in slot 0, and every neighbor must discard its partial blocks and restart its streams there. The interface document states the rule.
     - run ``core_reset``
   * - R13
     - With the synchronized reset used directly as the synchronous reset of every flop, the ready flops still read 1 in the cycle after the synchronizer asserts, so a transfer completed at the edge that cleared the port and slot state, and the word was lost inside logic in reset.
     - medium
     - The ready flops and ``res_valid`` are cleared from the synchronizer's output, and the rest of the domain one flop later; that later flop defines the domain's reset, and the stated lag counts it.
     - run ``core_reset``

Functional ECO 1
----------------

The change to the configuration crossing for release 1.1 was reviewed twice before its patch was written, each time by a reviewer who had only the specification's section on clocks and resets, the interface document's sections on the ring and on resets, and the proposed change.
The first review found E1 to E6, and the revised change was reviewed again (E7 to E13).
Runs named here are those of the patched testbench (``eco/tb.patch``), with the checker bound to the crossings as ``make check-crossings-eco1`` runs them.
The review of release 1.1 found R1.1-a to R1.1-d. R1.1-b and R1.1-c concern the bench and end the table, and their runs are those of the sign-off's bench, without the checker. R1.1-a (records that gave run 1's figures for run 2) and R1.1-d (the README picture) are closed by release 1.2's records and README.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Power-on with the core's status request at 1 and its acknowledge synchronizer at 0: the core never loads its status word, and the ring loads that power-on word at its first edge out of reset, so a read at edge ``m + 6`` returns a word that the core never sent.
     - medium
     - The ring takes the pending request into its acknowledge without a load at its first edge after the hold-off (see E7), so its first load is a word that the core has just sent.
     - run ``status_reset``
   * - E2
     - With clear_errors = 1 in the ring, nine template beats right after a one-cycle core reset set ``err_template`` before the configuration has crossed, against the proposal's claim that the flags stay clear.
     - low
     - The claim is withdrawn: the interface document says that clear_errors holds its reset value 0 until the configuration is in force, and the ring table says the flags are held at 0 while 1 is in force in the core.
     - run ``status_reset`` (template errors in the window)
   * - E3
     - A core reset of 1 us makes the ring send the configuration 34 times, against "each reset forces one transfer".
     - low
     - The texts say that the ring repeats the transfer once every handshake round trip until the core has loaded it.
     - run ``core_reset_sweep`` (long reset)
   * - E4
     - The proposal's rule both loaded and ignored a toggle shown at edge ``m + 3``.
     - low
     - The rule names the edge at which the synchronizer output changes: ``m + 3`` or later loads, ``m + 2`` or earlier is acknowledged without a load.
     - crossing assertion (a) in every run
   * - E5
     - A ring reset that begins with the request toggle at 1 sends the reset values at once, and the core loads twice.
     - low
     - Stated in the interface document, with the dependence on the parity of earlier transfers (E10).
     - run ``ring_reset``
   * - E6
     - At a core clock of 250 MHz a ring reset one ring cycle after a transfer start changes ``cfg_xfer_q`` at the core's load edge, and the status word can change at a ring capture edge.
     - low
     - The specification requires ``core_clk`` above 400 MHz whenever a ring reset can be asserted.
     - not simulated: the testbench runs the specified clocks only
   * - E7
     - A ring reset of exactly one ring edge, at one phase in three, clears the status acknowledge just after the core has toggled, so the core loads again and three toggles are in flight after the reset. At 290 MHz the ring then loads a mix of two words, and at 1.35 GHz the data stays correct only by a margin that nothing constrains.
     - medium
     - The ring holds the status acknowledge at 0 through the reset and the three-cycle hold-off, and takes up the request without a load at the first edge after it. Status reads up to edge ``m + 10`` can return 0.
     - run ``status_reset`` (one-edge ring resets over the handshake's phase), crossing assertion (b)
   * - E8
     - Holding the core in reset across a ring reset does not make a slow core clock safe: at 300 MHz the ring started transfers that the core had not acknowledged.
     - low
     - The exception is dropped; ``core_clk`` must run above 400 MHz whenever a ring reset can be asserted.
     - not simulated: the testbench runs the specified clocks only
   * - E9
     - With the ring reset beginning during a core reset, descriptors wait for the whole ring reset, not "at once".
     - low
     - The interface document says that the reset values arrive at once only if the core is out of reset when the ring reset begins.
     - run ``core_reset_sweep`` (both resets)
   * - E10
     - During a ring reset the configuration that the core applies depends on whether the ring had made an odd or even number of transfers, as in release 1.0.
     - low
     - Stated in the interface document; after the ring reset the outcome is the same either way.
     - run ``ring_reset`` (each reset after an even and an odd number of updates)
   * - E11
     - From all X, a ring reset of one or two edges, or one with ``core_clk`` stopped, leaves the status handshake X in four-state simulation.
     - low
     - The interface document and the integration notes ask for ``ring_rst_n`` low for at least three ring cycles at power-on with both clocks running.
     - four-state runs of the testbench (the simulator) and ``make check-unknowns``
   * - E12
     - The first status read after a ring reset could return a word loaded a ring cycle before the reset.
     - low
     - Removed by the fix of E7: the first word loaded after the hold-off is one that the core sent after it.
     - run ``status_reset``
   * - E13
     - The ring table said the error flags are held at 0 while clear_errors is 1, which the window after a core reset breaks.
     - low
     - The ring table now says while 1 is in force in the core.
     - run ``status_reset`` (template errors in the window)
   * - R1.1-b
     - The twelve runs of ECO 1's bench pass on release 1.0's RTL, so the configuration cannot show the fault that the ECO fixes. The failing case needed the checker bound into ``u_ring``, which the sign-off's bench may not use.
     - medium
     - The bench runs ``core_reset_sweep`` in place of ``idle``, whose checks it runs first. Without the checker the sweep finds the ring's status capture edges at the ports, so a read shows the configuration that the core ran on at the edge where the transfer's own load is due. ``make bench-eco1-on-release`` runs the bench on release 1.0's RTL with the testbench patch alone and fails there, because the released core loads the stale configuration at edge ``m + 3``.
     - run ``core_reset_sweep`` (port-level), ``make bench-eco1-on-release``
   * - R1.1-c
     - Three mutants of ECO 1's configuration survived: the status word's clock gate held open, ``ring_reset_q`` stuck at 0 in ``ring_live``, and ``desc_port_data[63]`` stuck at 0.
     - low
     - The back-pressure run takes a held result just after a ring edge at each phase of the status handshake and reads the status two ring edges later, where it must show the count from before the take. This catches the first. The other two cannot change any port: bit 63 of the descriptor register is read nowhere, and the ``ring_live`` mutant differs only for one ring cycle at the start of a ring reset, which the hold-off absorbs. Both stay listed as survivors.
     - run ``backpressure`` (status age), mutants 29 of 30 and 19 of 20

1,500 MHz grade
---------------

The plan of the 1,500 MHz grade (specification, section Speed grades) was read against the requirements and release 1.2's sign-off before its flow was written, and found G1 to G5.
A reviewer who had no part in the plan then had the requirements, that section, the grade's limits and constraints, the closure record of release 1.0 and the class table rebuilt from release 1.2's sign-off, and found G6 to G13 by working cases through them.
The review of release 1.2 found R1.2-a to R1.2-c, which end the table.
Runs named here are those of the grade's records (``runs/g1500-1-placement-trial.rst``, ``runs/g1500-2-closure.rst``) and of release 1.3's release run (``runs/release-1.3-whole-run.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Synthesis at 666 ps with release 1.2's 70 ps of setup margin gives 6,638 um2 of cells, a starting utilization of 64.5%, outside the floorplan's 62% within 2 points.
     - high
     - Synthesis builds against 10 ps of margin (6,405 um2, 63.9%), and layout makes up the scan flops' delay.
     - ``make floorplan-check-g1500`` in CI, placement trial
   * - G2
     - The first class shortfalls came from release 1.0's records, not release 1.1's or 1.2's layout, and left out the ``res_ready`` to ``desc_ready`` cone, which ECO 1 made longer.
     - medium
     - The class table is rebuilt from release 1.2's sign-off SS setup table, with that cone as a class of its own (-16.6 ps at 666 ps).
     - placement trial, class table
   * - G3
     - The route across the core does not shrink with the clock, so a top that keeps the 1,350 MHz grade's absolute arrivals leaves the template input about 45 ps short.
     - medium
     - The budgets stay the top's share of the period. The integration notes give each interface's slack at the 1,350 MHz grade's budgets (``make report-ports-g1500``).
     - ``make report-ports-g1500`` on the release run's layout
   * - G4
     - The requirements share the IR limit between levels. The macro is the project's only level.
     - low
     - The 3% is the macro's own drop from the top's landing points, as for the 1,350 MHz grade. The integration notes give the grade's drop per rail at 2.23 mW per SRAM, so that the top can add its own.
     - sign-off ir group
   * - G5
     - The goals were rounded against their own derivations.
     - low
     - Each goal is its release 1.2 figure scaled as derived and rounded up: power 61.7 mW, cell area 8,520 um2, 49,800 placed cells.
     - sign-off goals group
   * - G6
     - The first class table filed registers named ``win_*`` and ``desc_*`` under the port classes and charged them the interface's loss instead of 75 ps. ``desc_port_data[117]`` to ``u_hypothesis.remaining[5]`` showed +0.5 ps at 666 ps where it is -32.5 ps, and 1,450 short ends where there are 1,457.
     - medium
     - A path is a port path only when its start or end is a port, with no pin. The descriptor's length decode in front of ``desc_ready`` is a class of its own.
     - class table of the placement trial
   * - G7
     - The raw core reset was listed with no loss. Its bound is two periods and its input delay 40% of one, so it loses 120 ps (+679.5 to +559.5 ps).
     - low
     - A reset pin class with a loss of 1.6 periods' change.
     - class table, sign-off slack group
   * - G8
     - The power check ran the testbench and cut its windows at 741 ps, so the grade's power reports would have been 10% low.
     - medium
     - ``scripts/check_power.py`` and ``scripts/check_unknowns.py`` take the period, and the grade's checks pass 666 ps.
     - ``make checks-g1500`` (check-power at 666 ps)
   * - G9
     - No target built the grade's views or ran its own checks, and ``make signoff`` left the grade out.
     - medium
     - ``checks-g1500``, ``views-g1500``, ``check-views-g1500``, ``layout-check-g1500`` and the grade's sign-off run in ``make signoff``. CI runs the grade's flow.
     - release 1.3's release run
   * - G10
     - The plan said that any stage in front of ``desc_ready`` costs a cycle of throughput. For the ``res_ready`` term of the reservation count it does not: taken from the registered count, a freed reservation shows one cycle later, and the worst-case interval stays 128 cycles.
     - low
     - The specification states the cost term by term. No RTL change was needed, because layout closed both cones.
     - sign-off slack group (``desc_ready`` and ``reserved`` ends)
   * - G11
     - The 10% SRAM derate acts on the arcs only (``-cell_delay``), not on the 50 ps setup and hold checks of the SRAM inputs, so the integration notes overstated it.
     - low
     - The grade's constraints derate the SRAM checks by 10% as well. The integration notes say that the 1,350 MHz grade derates the arcs alone.
     - sign-off slack group (SRAM write ends at SS and FF)
   * - G12
     - The grade's threshold for threshold recovery was release 1.1's 26 ps, whose optimism term was measured on another layout with other port delays.
     - low
     - The threshold is derived on the grade's layout: its worst sign-off setup plus the layout tool's largest optimism, end by end.
     - closure record, section Threshold
   * - G13
     - The specification gave signals on M2 to M7 in one section and M1 to M7 in another.
     - low
     - M1 to M7 is the limit and M2 to M7 the flow's routing layers; the grade's section now refers to the routing layers.
     - floorplan check (routing layers)
   * - R1.2-a
     - The simulator's name stood outside the tools folder in the design review, the verification plan and ECO 1's failing-cases record.
     - low
     - Those files say the four-state simulator.
     - none needed
   * - R1.2-b
     - The README named the commits of releases 1.0 and 1.1 but not release 1.2's.
     - low
     - The Release 1.2 section names commit 2d36e97.
     - none needed
   * - R1.2-c
     - On 351 inputs of release 1.2 the hold repair put an HB delay cell in place of the port buffer, so the pins' capacitance differs pin by pin.
     - medium
     - In the grade each input's port buffer is placed at its pin and set dont_touch with the net from the pin, so hold delay goes behind it. The scan inputs get port buffers after the stitch. Release 1.2 stays as released.
     - ``scripts/port_buffers.py`` on the grade's netlist and SS view (integration notes)

Derivative at eight lanes
-------------------------

The plan of the derivative (specification, section Derivative at eight lanes) was read against the limits and release 1.2's bench before its RTL, and found L1 to L3.
A reviewer who had no part in the plan, the RTL or the testbench then read that section, the interface document, both patches, the model and generator changes and the derivative's configuration before the flow, ran directed mutants and a synthesis with path reports, and found L4 to L12.
The review of release 1.3 found R1.3-a and R1.3-b, which end the table.
Runs named here are those of the derivative's records (``runs/l8-1-trial-and-outline.rst``, ``runs/l8-2-closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The partial-load run starts a worst-case block every 512 cycles, four slots at 16 lanes. At eight lanes that keeps the unit busy half the time (``block 1: latency 272, 512 cycles after the previous result``), and partial load would come to about 54% of full load against 40%. With the period at 1,024 alone the run times out: ``partial: 5 of 6 results after 5072 cycles``.
     - high
     - The block period is 4 x 2048/LANES cycles, and the time-out follows it.
     - the derivative's partial-load run and power check (``make checks-l8``)
   * - L2
     - The bench took ``S`` from its case files as the 16-sample beat count. A stream that alternates a 32x32 block of 16 hypotheses with an 8x8 block of 8 takes 288 cycles a pair at eight lanes against the bench's bound of 160 (``block 4 came 288 cycles after block 2, the work allows 160``), so a correct design failed, in the collide run too.
     - medium
     - Every lane-dependent figure of the bench comes from ``LANES``, and ``S`` from the descriptor.
     - the ``lanes`` run's alternating pairs, the collide run
   * - L3
     - Holding the list-1 word across both segments of a word gives a bi-predicted block with four active components the wrong costs for hypotheses 0 to 11 in the second segment. A list-1 store would cost about 530 um2 and break the area goal.
     - medium
     - List 1 is read again at each change of its index in every segment. The RTL with the list-1 read held in the second segment fails all twelve cases of the ``lanes`` run (``block 16 result: expected 0006bffddffa23ffe2, seen 000680023005e3ffe2``) and 12 of the other 13 runs.
     - the ``lanes`` run's twelve bi-predicted cases against the model
   * - L4
     - The specification said that the RTL is built and verified at 16 lanes only, and its targets table gave only the 16-lane figures.
     - medium
     - The Units section names both built values, and the targets table points to the derivative's figures. The known limitation on eight lanes goes once the derivative signs off.
     - none needed
   * - L5
     - The interface document used one ``S`` for the template beats and the issue segments, so a user of the derivative would expect 144 cycles of latency for a worst-case block, which takes 272.
     - medium
     - The interface document gives the derivative's segments, throughput and latency, with the beats unchanged.
     - none needed
   * - L6
     - The verification document did not describe the ``lanes`` run, the ``+then`` continuation, the case file or the lane figures.
     - medium
     - Its section on the derivative does.
     - none needed
   * - L7
     - The read stage lost about 69 ps in synthesis (108 against 177 ps of slack at 16 lanes): ``set_r`` drives 95 loads and ``sub_r`` about 440 selects ahead of the lanes' input registers, through set select, store select, line order and half select.
     - low
     - Tracked at the trial placement, where that class kept 94.5 ps, and on the routed layout; replicating the selects or a stage in R stays in reserve.
     - class table of the placement trial, closure record
   * - L8
     - The window buffer's comment justified the pending list-0 store write by every segment reading each list-0 vector, which no longer holds for a word's second segment.
     - low
     - The comment names the first segment of every word; the behaviour was already safe, since a block's first segment always has ``sub`` 0.
     - none needed
   * - L9
     - A value of ``LANES`` other than 8 or 16 elaborates silently down the 16-lane branches with mismatched widths.
     - low
     - Not fixed: the two macros are built at 8 and 16 only, and the equivalence checks and benches run those two values. The specification names them as the only built values.
     - open
   * - L10
     - The specification cited a design review entry for the list-1 rule that did not exist yet.
     - low
     - This section.
     - none needed
   * - L11
     - The derivative's configuration said that the patch changes the cost unit, whose file is unchanged.
     - low
     - The comment says that the cost unit builds an adder tree of eight inputs from ``LANES``, which is why mutants are drawn in it.
     - none needed
   * - L12
     - The bench no longer compares the case records' beat count with its own segment count.
     - low
     - Not fixed: the bench computes both counts from the descriptor, and the generator's beat count is checked by the template runs that send those beats.
     - open
   * - R1.3-a
     - The plan stacks the lanes in sample order along the spine. In the grade's layout lanes 8 to 15 lie as 15, 14, 8, 13, 9, 12, 10, 11, and in the derivative's first placement the lanes lay as 5, 4, 6, 7, 0, 3, 1, 2 from the north, in the pairs of the SAD tree.
     - low
     - Before global placement each lane's filter and difference registers from L2 on are held in a row at the centre of the lane's band, lane 0 at the south end, and freed after it. The grade stays as released.
     - ``make floorplan-check-l8`` (lane order, in CI)
   * - R1.3-b
     - The layout tool was up to 16.75 ps optimistic against the sign-off at the SRAMs' write data on the grade's layout, and the cause was not traced.
     - low
     - Traced on one path (``wd_in[92]`` of window bank 3): the two timers agree within 0.7 ps on the same parasitics, and the difference is the layout tool's own extraction, which gives the path's two nets 15% and 5% less capacitance than the sign-off's extraction with the same rules. The derivative's threshold is derived on its own layout as before.
     - ``make trace-g1500``, closure record, section Threshold

Spare base (release 1.5)
------------------------

The plan of the spare base (specification, section Spare cells) was read against the limits, release 1.2's layout and the router's notes on ECOs before the spare stage was written, and found S1 to S5.
A reviewer who had no part in the plan then read the specification's section, the spare stage, the held route, the metal-only stage with its trial and both configurations before the release run, and found S6 to S17.
The review of release 1.4 found R1.4-a and R1.4-b.
Runs named here are those of the spare base's records (``runs/spare-1-groups-and-placement.rst``, ``runs/spare-2-metal-trial.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A base laid out anew with every spare dont_touch stops in clock tree synthesis, because the tree builder refuses a dont_touch flop (ODB-0370).
     - high
     - The spares are added after release 1.2's tree by the scripted stage on its routed database. The combinational spares and tie cells are dont_touch and FIXED, the spare flops and clock gates FIXED only.
     - the base's flow (``make spare``) and the spare check (``make check-spares``, FIXED and tie items)
   * - S2
     - A bound derived for the control logic's own xp33 drive (about 3.3 ps per um and 29 ps of gate delay at SS) reaches about 4.5 um and needs some 200 to 280 groups, 4 to 6% of the cells and 0.6 to 0.8 points of utilization, against 0.17 points left below 64.0%.
     - medium
     - The bound is set for a like-for-like swap with x1 spares, 12 um at 30 ps of slack, and the area budget holds over it.
     - ``make floorplan-check-spare`` (reach, area and utilization items, in CI)
   * - S3
     - A ``[frozen]`` placement check cannot hold on a new layout, whose tree and repair buffers change names and places, and release 1.2's rows hold no empty site, only filler and decap cells.
     - medium
     - The scripted stage runs on release 1.2's routed database, removes the filler where a spare goes and fills the rows again. Only the spare flops and clock gates count as clock tree changes, listed under ``except``.
     - the base's frozen check (placement and clock tree against release 1.2's final DEF)
   * - S4
     - An incremental route moves neighbouring nets and clock trunks, which can shift the port registers' arrivals and open hold misses that a metal-only change cannot repair with new cells.
     - medium
     - Only the changed nets are routed, in a scratch copy in which every other net is special wiring, and their wiring is spliced in. The trial bounds ``nets_rerouted`` by the seven nets that its change file touches, and clocks a spare flop and a spare clock gate from a core clock leaf.
     - the trial's frozen (base layers), slack and clocks checks (``make metal-trial-check``)
   * - S5
     - CI already took 28.3 minutes against its aim of 30.
     - low
     - The spare stage starts from release 1.2's routed database, which CI builds anyway, and runs beside the grade and the derivative.
     - the time of ``make ci`` on a fresh clone: 28.5 minutes for commit ab1954c, with the spare stage started beside the equivalence checks (30.9 minutes with it beside the grade and the derivative)
   * - S6
     - ``make signoff`` would fail on the spare base every time: the spare list that the views check compares was not committed, and the spare check read its reference from the views folder, written later from the same DEF that it checks.
     - high
     - The spare list is committed as ``floorplan/spares.txt`` with its generator, and the spare check and the views check compare the layout with it.
     - ``make check-spares``, ``make check-views-spare``
   * - S7
     - The held route drops the held clock nets' non-default rule, so the router keeps the LEF's spacing to them: ``spare_g20_low`` runs 18 nm from ``clknet_leaf_0__04748_`` on M3 where the rule asks for 36 nm, and ``spare_g24_low`` 24 nm from ``clknet_leaf_3_core_clk`` on M4 where it asks for 48.
     - medium
     - Not fixed in release 1.5: the tie nets are static, and the sign-off's routing group holds rule nets to the LEF's spacing too. Release 1.6 routes both again with the rule kept (R1.5-a).
     - ``make spacing-check-spare``, ``make spacing-check-eco2``
   * - S8
     - The trial's only sign-off run ended in an error on three goals of the limits (bench and die figures were not measured), and it left out routing, DRC, LVS and the electrical checks, which new metal can break.
     - medium
     - ``make metal-trial-check`` runs the design, bench, placement, routing, frozen, equivalence, slack, clock, electrical, DRC and LVS groups and the goals.
     - ``runs/spare-2-metal-trial.rst`` (run 28)
   * - S9
     - The trial wrote the base's digest but nothing compared it, and after a rebuild of the base it named a DEF that no longer existed.
     - medium
     - ``make metal-trial-check`` checks the digest before it judges.
     - ``make metal-trial-check``
   * - S10
     - The spare flop and clock gate on ``clknet_leaf_14_core_clk`` delayed its 17 sinks by 1.8 to 2.0 ps at FF, and the hold slack at ``results_taken[1]/SI`` fell from 9.62 to 7.24 ps, below the base's worst end.
     - medium
     - The trial takes the leaf whose sinks keep the most hold margin within 3 um of a spare flop, and the integration notes say how to choose one.
     - run 28: hold at FF +8.198 ps before and after
   * - S11
     - The floorplan check passed a copy of the base with every ``spare_g50_*`` cell removed, because it built the expected spares from those that it found.
     - medium
     - With ``--spare-list`` it holds the layout to the committed list, group for group.
     - ``make floorplan-check-spare`` (in CI); a list without group 50 against the whole layout fails
   * - S12
     - When the held route failed at another step after a pass that ended on a pin without access, the pass loop read the old route log again and took the failure for a new one.
     - low
     - Each pass removes the route log first, and a failure without a new log stops the loop.
     - ``make spare``
   * - S13
     - CI no longer ran the base's frozen check once it was left out of ``layout-check-spare``.
     - low
     - ``layout-check-spare`` runs the frozen group again.
     - ``make ci``
   * - S14
     - The metal-only stage took a change file that gave a net two drivers or left a design cell's input open, and lifted dont_touch on any cell.
     - low
     - It stops on a changed net without exactly one driver and a load, on an open input of a design cell and on an edit of a design cell under dont_touch.
     - the bad change files of run 28's record
   * - S15
     - The DEF round trip kept dont_touch on the spares only, and lost release 1.2's nine on the ``scan_out`` buffers.
     - low
     - Each stage lists its dont_touch cells, and the database read back from the DEF marks them again.
     - the stage's log (409 cells marked)
   * - S16
     - The specification placed the lanes' sequential pairs at the middle of their lane cells, counted the xp33 alternative with two inverters, called x1 the control logic's drive where its XOR gates and clock gates are x2, and gave other group counts than the floorplan check.
     - low
     - The section follows the stage, names the x2 kinds and says how the check counts groups.
     - none needed
   * - S17
     - The cell area goal of 7,810 um2 came from the first count's 0.2 points, so 20 um2 of extra cells over the 49.4 um2 of spares would pass unseen.
     - low
     - The goal is 7,790 um2, release 1.2's 7,740.0 um2 and the spares' 49.4.
     - the base's goals
   * - R1.4-a
     - Two README tables were malformed: the grade's goals table had five separator cells for four columns and a fifth cell in its SLVT row, and release 1.2's targets table five separator cells for four columns.
     - low
     - Both tables have four.
     - none needed
   * - R1.4-b
     - The own check of the DRC windows never drawn (``make drc-undrawn``) was not run on the derivative's layout, so its open coverage row had no stand-in.
     - low
     - It is run on the derivative's final layout by ``make drc-undrawn-l8``, and the row's reason gives its figures.
     - ``runs/l8-3-drc-undrawn.rst``

Functional ECO 2 (release 1.6)
------------------------------

The plan of ECO 2 (specification, section Functional ECO 2) was worked through the RTL, the case files, the spare groups, the metal-only stage and the sign-off's checks before the first script, and found E1 to E5.
The review of release 1.5 found R1.5-a and R1.5-b.
A reviewer who had no part in the change then read the patches, the change file, the stage's new setting and command, the spacing check and the configuration before the release run, built twelve wrong versions of the hypothesis generator against the bench and evaluated the table's new cone against the patched rule, and found E6 to E13; it found no fault in the change's function.
Runs named here are those of release 1.6's records (``runs/eco2-1-slack-and-mapping.rst``, ``runs/eco2-2-stage-and-signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Block 2 of the errors run has four hypotheses, coded index 14 and costs 10820, 6887, 66 and 7829. Release 1.5 takes entry 3 and the case file expects it, while the new rule takes entry 0, so the locked bench fails. Eight blocks of the errors, random, ring and ring reset runs change, and the same files feed the benches of releases 1.0 to 1.5, the grade and the derivative.
     - high
     - The model takes the index rule as an option, and the case generator writes a second set under the new rule to ``tests/cases/eco2``, which ``make cases`` compares too. The bench patch reads that set.
     - ``make cases``, ``make bench-eco2``, ``make bench-eco2-on-release``
   * - E2
     - The first plan put an AND spare fed by an inverter of the compare on each index bit, about 106 ps after the compare, against the 70 ps that the spare plan gives a gate in series, and needed groups beyond the 12 um bound.
     - high
     - One NOR2 per bit of the index's inverted net and the compare, with the slack read at the compare, at ``err_index``, at the table's data inputs and along the sorter's rank before any mapping. The mapping that met setup uses two gates in series on two bits.
     - the slack record, the sign-off's slack group
   * - E3
     - The spare stage reads the held route's scripts, so keeping the clock rule for every use would move the spare base's two tie nets and change its released DEF.
     - high
     - The rule's spacing is a setting that only the metal-only stage turns on.
     - the release run's rebuild of release 1.5 (sha256 3b8a7e75...)
   * - E4
     - The stage counted a net as changed only when its pins changed, so ``spare_g20_low`` at (77.0, 170.1) um, far from the change, would keep its 18 nm from the clock leaf.
     - medium
     - The change file's ``reroute_net`` routes a named net again, and the nets_rerouted goal counts it. An own check measures the spacing of every other wire to the clock nets against their rule.
     - ``make spacing-check-spare`` (fails on the two tie nets), ``make spacing-check-eco2``, the goal
   * - E5
     - The scan flop SDFHx1 draws four V1 and four M2 shapes, and ICGx1 and XOR2x1 two of each, so a flat comparison of the layers that cells draw reports them changed for any new connection.
     - medium
     - The comparison covers the layers below M1 and must find nothing there, and it lists the layers from M1 up that differ. Cell identity and placement are the base_layers check's.
     - ``make compare-layers-eco2``, with a copy of the base with one cell moved
   * - R1.5-a
     - S7 stayed open, so a metal-only change of switching nets could not be routed with the held route.
     - medium
     - Closed by E3 and E4.
     - ``make spacing-check-eco2``
   * - R1.5-b
     - The spare base's DRC coverage row had no stand-in, since the own check of undrawn windows was not run on it.
     - low
     - ``make drc-undrawn-spare`` and ``make drc-undrawn-eco2`` run it, and ``make drc-nets-eco2`` lists the windows that the changed nets cross.
     - ``runs/eco2-2-stage-and-signoff.rst``
   * - E6
     - The change's build took the digest of whatever spare base it had just built and checked later steps against that, and the layer comparison and the frozen check read the rebuilt base too, so a changed spare stage would give a new base that every check of release 1.6 passes while the wafers hold the old one.
     - medium
     - ``eco2/eco2.mk`` holds release 1.5's DEF sha256 and date-free GDS digest and checks the rebuilt base against both before the stage and before the layout check.
     - ``make eco2``, ``make layout-check-eco2``
   * - E7
     - Since the held route's report parser counted violations at their box lines, a report entry with no box was never counted, and an entry without sources took the previous entry's: a truncated report of one short on a routed net gave 0 violations and exit 0. The parser gates the spare stage too.
     - medium
     - Headers are counted on their own and compared with the boxes, the sources start empty at each header, and a box without sources fails.
     - a truncated report and one without sources, both refused; the spare stage, rebuilt with its released digests
   * - E8
     - The router spaced each keep-out as a wire of the keep-out's own size, so on M4 to M7 its wide-metal spacing (72 nm) applied, and a new wire had to keep 96 nm from an M5 clock wire where the rule asks for 48.
     - low
     - Each keep-out carries the rule's width as its effective width, so the router spaces it as a wire of that width.
     - the route's report of held wires against keep-outs
   * - E9
     - The index cases read ``err_index`` only as one sticky flag over the 102 blocks sent back to back, and alone only after indices 9 and 12, both with bit 3 set, so a design whose ``err_index`` follows bit 3 alone passed them, and a flag set wrongly for ``N`` = 16 with index 15 went unseen.
     - low
     - Seven blocks after the reset are read one at a time and cleared after each: ``N`` = 1 with index 1, ``N`` = 4 with indices 4 to 7, ``N`` = 16 with index 15 and ``N`` = 2 with index 1.
     - ``+test=index`` on both wrong designs (6 and 2 misses)
   * - E10
     - The spacing check took every special net as power, so a special net of signal or clock use inside a clock net's rule would pass, and it reads no macro pin above M1.
     - low
     - A special net whose use is not power or ground fails the check. The SRAMs' M4 pins are not read, which the record states.
     - a copy of release 1.6's DEF with VSS of signal use, refused
   * - E11
     - A comment of the floorplan check's target named four NOR2 spares, where the change uses six spares.
     - low
     - The comment follows the change file, from which the target takes the spares.
     - none needed
   * - E12
     - The configuration's comment on mutants named the top as the only module besides the changed one that is drawn, where the SRAM wrapper is not kept either.
     - low
     - The comment names the wrapper.
     - none needed
   * - E13
     - ``make bench-eco2-on-release`` must fail, and did, but nothing checked which runs failed, so it could not stand as a check.
     - low
     - The target passes only when the bench fails on exactly the runs ``random`` seed 1, ``errors``, ``ring_reset`` and ``ring``.
     - ``make bench-eco2-on-release``, and the list checked against two wrong lists
