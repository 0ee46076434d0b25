Lopperon-SPU verification
=========================

The testbench ``lopperon_spu_tb`` drives the four core interfaces and the configuration ring of ``lopperon_spu``.
It checks every result against a bit-exact reference model and checks the handshake rules of the ports as it goes.
The model is written from the interface specification alone, and so are the checks.
A run prints its progress, the misses it finds and then ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Reference model
---------------

``model/spu_model.py`` is plain Python 3 with no imports beyond the standard library.
It follows the block through the same steps as the specification, and each step is a function that you can call on its own.

====================  ==================================================================================
Function              Step
====================  ==================================================================================
``decode``            fields of a 160-bit descriptor, reserved bits and the high predictor bits ignored
``hypothesis_count``  ``N = 2^n`` over the active components
``hypothesis_signs``  sign of each component under one hypothesis
``phase``             ``(predictor[3:0] + signed MVD) mod 16``
``filter_sample``     two-stage filter of one list, each stage exact in 14 bits and rounded half up
``predict``           the template lines of one hypothesis, with the bi average and the 10-bit rounding
``cost``              sum of absolute differences over ``2(W + H)`` samples
``sort_hypotheses``   ascending cost, equal costs in hypothesis order
``run_block``         result, error flags, ``N``, the chosen hypothesis and every cost of a block
====================  ==================================================================================

The filter asserts that each intermediate stays within 14 bits, so a window or template out of range stops the generator instead of producing a wrong expectation.

Test cases
----------

``model/gen_cases.py`` writes one file for each run into ``tests/cases/``.
It uses fixed seeds and draws its numbers from ``getrandbits`` alone, so a second call gives identical files under any Python 3 version.
Regenerate the cases after you change the model or a case:

.. code-block:: sh

   python3 model/gen_cases.py

Each file starts with a comment line that names the generator.
Every other line is a 288-bit record in hexadecimal, which ``$readmemh`` reads.
Bits [287:280] give the record type.
The header comes first, and each block record is followed by its window words and then its template beats.

====  ============  ==========================================================================================
Type  Record        Fields
====  ============  ==========================================================================================
0     header        [15:0] blocks, [31:16] window words, [47:32] template beats
1     block         [159:0] descriptor, [231:160] expected ``res_data``, [239:232] ``S``, [247:240] ``N``,
                    [259:248] window words, [267:260] template beats, [271:268] expected error flags
                    {template, size, index, mask}, [279:272] group
2     window word   [255:0] ``win_data``, [261:256] ``win_addr``, [264:262] ``win_bank``, [265] ``win_last``
3     beat          [159:0] ``tpl_data``, [160] ``tpl_last``
====  ============  ==========================================================================================

The group tells the testbench how to pace a block: an epoch in the core reset run, a part of the collision run, or a step of the error and ring runs.

The generator chooses data that makes the result depend on every rounding step.
A tight template lies between the predictions of two hypotheses, so that their costs tie or differ by one, and the coded index then selects whichever of the two comes first.
A rounding error of one in a single sample therefore changes the result.
Shared windows and magnitudes that are multiples of eight give exact ties between hypotheses, and flat windows tie every hypothesis of a block.
Extreme windows (samples of 0 and 1023) exercise the 14-bit range, and one block reaches the largest cost, 130,944.
Unread fields carry random values.
These are the reserved descriptor bits, the predictor bits above bit 3, word samples past the end of a window line and beat samples past the end of an 8-sample segment.
Some blocks also write a stale word to an address before its real one, or write words to addresses of their own slot that they never read.

Running the testbench
---------------------

The testbench needs the RTL, the SRAM model ``tb/fakeram7_64x256.v`` and the clock-gate cell from the ASAP7 sequential cell library of the platform.
Build it once with Verilator and start one run for each set of plusargs:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module lopperon_spu_tb \
       tb/lopperon_spu_tb.sv rtl/*.v tb/fakeram7_64x256.v \
       -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   obj_dir/Vlopperon_spu_tb +test=workload +period_ns=0.741

Run it from the top of the repository, because the runs read ``tests/cases/`` there.
``+period_ns`` sets the period of ``core_clk`` and defaults to 0.741.
``ring_clk`` runs at 10 ns, with its first edge off the core clock's grid.
``+seed`` selects the random run's case file and seeds the testbench's own random generator.
That generator is an xorshift in the testbench, so gaps and stalls fall on the same cycles in every simulator.
The testbench carries its own ``timescale`` of 1 ns / 1 ps.
Where the simulator warns that the RTL has none, give it the same timescale as a default.
Each run takes under a second in Verilator, and all twelve take about three seconds.
The patched testbench of release 1.1 builds the same way from ``build/eco1/src`` after ``make eco1``.

Runs
----

==========================  ============================================================================================
Run                         What it checks
==========================  ============================================================================================
``+test=workload``          20 worst-case blocks (32x32, bi, 16 hypotheses) with the window writer at one word per
                            cycle and no stalls. It prints ``FIGURE block_interval_cycles`` (the largest interval
                            between results over the last twelve blocks, at most 128) and ``FIGURE latency_cycles``
                            (the largest latency, at most ``S x N + 16``). The power analysis takes its activity from
                            this run.
``+test=idle``              Clocks running after reset, no block. For 1500 cycles no output may move, ``win_ready``
                            and ``tpl_ready`` must be high and ``desc_ready`` and ``res_valid`` low. The status
                            read at the end must show the reset configuration, no error, idle and no result.
``+test=partial``           Six worst-case blocks, one every 512 cycles, with the latency of each.
``+test=random +seed=1``    48 blocks of random sizes, masks, magnitudes (zero components included), hypothesis
``+test=random +seed=2``    counts, coded indices and data, uni and bi, a few with error outcomes. Valid gaps,
                            ``res_ready`` stalls and long stalls are random, and idle data buses carry random values.
                            The status at the end must hold the union of the blocks' error flags.
``+test=errors``            Each error alone (list mask 0, coded index at or beyond ``N``, width and height code 3,
                            ten and twelve template beats) and in combination, with the status read after each block
                            and the flags cleared through ``clear_errors``. An error while ``clear_errors`` is set
                            must leave the flags at 0.
``+test=backpressure``      Four 8x8 blocks of one hypothesis with ``res_ready`` held low: exactly two descriptors
                            may be accepted, the status must show the unit busy, and all four results must come once
                            ``res_ready`` rises. Then 36 small and worst-case blocks under heavy ``res_ready``
                            stalls, and the last four blocks again until 300 results have been taken, so that the
                            result count wraps to 44.
``+test=core_reset``        Four core resets, of 5, 1, 3 and 2 cycles, the first two in mid-traffic and the third with
                            ``run`` at 0. Each epoch restarts at block 0 in slot 0, and its first word, beat and
                            descriptor are offered in the first cycle after the synchronized reset ends. The
                            configuration must come back through the forced transfer, and a later update must still
                            reach the core.
``+test=ring_reset``        Four ring resets in mid-traffic, each followed by controls on both sides of the hold-off
                            (see below). The core must return to ``run`` 1 and ``clear_errors`` 0, accept later
                            updates, and keep every result correct.
``+test=ring``              Ring length (a pattern comes out 17 shifts after it goes in), every configuration written
                            and read back, update beside a shift and capture beside a shift at the same edge, the
                            timing of ``run`` at 0 (see below), ``run`` at 0 stopping descriptors between blocks,
                            and ``clear_errors``.
``+test=collide``           Window and template writes for the block two ahead started in the cycle after the
                            engine's block is accepted, with stale duplicate words. Descriptors offered in the cycle
                            after ``win_last`` and together with ``tpl_last``. Alternating worst-case blocks and
                            8x8 blocks of eight hypotheses with the writer at one word per cycle.
``+test=sequence``          28 back-to-back blocks whose sizes, masks, magnitudes and coded indices change from each
                            block to the next, so that the decode of a block overlaps the end of the one before.
==========================  ============================================================================================

Every run stops with a miss if a wait for results exceeds its cycle budget, and a watchdog ends the run after 200 us of simulated time.

Release 1.1 (functional ECO 1)
------------------------------

Release 1.1 changes the two clock-domain crossings of the ring, so its testbench is the one above with ``eco/tb.patch`` applied, which ``make eco1`` does in a copy in ``build/eco1/src``.
The patch adds two runs to the testbench and a checker, ``tb/ring_crossing_checks.sv``, which is bound into the testbench and reaches into ``u_ring``.
The sign-off's bench may not reach inside the design and has twelve runs at most, so it builds the testbench without the checker and runs the twelve runs above with ``core_reset_sweep`` in place of ``idle``, which check the 1.1 rule as far as the ports show it.
The checker and the four runs that exercise the crossings (``core_reset_sweep``, ``status_reset``, ``core_reset`` and ``ring_reset``) form the own check ``make check-crossings-eco1``, which runs them in the four-state simulator and passes only if all four end with ``BENCH PASS`` and no miss.
They do not run under the sign-off: its mutant runs simulate the design as Yosys flattens it, where ``u_ring`` no longer exists as a scope, so a bench with the checker does not build there.

============================  ==========================================================================================
Run                           What it checks
============================  ==========================================================================================
``+test=core_reset_sweep``    The failing case of the released crossing: with ``run`` 1 and ``clear_errors`` 0 in force,
                              a core reset of one cycle, timed so that a ring write of ``run`` 0 and ``clear_errors`` 1
                              changes the transfer word 147 ps before edge ``m + 3``. Edge ``m + 3`` is then swept over
                              most of a ring period in steps of half a core period, for resets of 1, 2, 14 and 41
                              cycles in both directions of change. Further cases write three updates one ring cycle
                              apart in the window after the reset and across the end of a longer one, read the status
                              inside a long reset, assert both resets in either order, and make blocks resident before
                              the configuration has crossed.
``+test=status_reset``        The status crossing after a ring reset. A power-on state in which the core's status
                              request is 1, its acknowledge synchronizer 0 and its status word one that it never loaded
                              (5a5a), deposited at time 0 and again inside both resets, with captures from ``m + 6`` to
                              ``m + 14``. Ring resets of one ring edge at each of the three edges of the status
                              handshake, with captures from ``m + 6`` to ``m + 11``. Nine template beats in the window
                              after a core reset, with ``clear_errors`` 1 in the ring.
============================  ==========================================================================================

The checker adds these checks to every run that it is built into:

* (a) The configuration register loads only at a core edge at which the synchronized request differs from its value at the edge before, and the core was out of reset at that edge before.
* (b) The transfer word is stable for one core period before and after every edge at which the configuration register loads it, and the status word likewise around every ring edge at which the ring's status copy loads it. When (b) fails for the configuration, the testbench writes into the register the mix of the two words that the ring never sent (``11`` for a change from ``01`` to ``10``), as a flop that samples a changing word may resolve, so that the ports show the fault.
* (c) After a core reset, the first load comes within four ``ring_clk`` periods plus four ``core_clk`` periods of edge ``m + 3`` (or of the end of a ring reset, if later), and carries a value that the ring held at or after edge ``m + 3``. Loads follow the order in which the ring held the values.
* (d) The ring's status copy loads only a word that the core loaded after the ring's hold-off ended.
* ``desc_ready`` stays low after a core reset until one cycle after the first configuration load.
* A status read returns 0 with a capture up to edge ``m + 10`` after a ring reset, and otherwise only a word that the core loaded after the hold-off and before the capture.
* The error flags are 0 after every core edge at which ``clear_errors`` is 1 in the core, and a ninth template beat in the window after a core reset sets ``err_template``.

Without the checker the testbench checks at the ports that ``desc_ready`` stays low through edge ``m + 4`` after a core reset, that a status read between a core reset and the configuration's crossing shows ``run`` 0 and ``clear_errors`` 0 or a value that has crossed, and that a status read up to edge ``m + 10`` after a ring reset is 0 or carries no error flag, idle 1 and a result count of 0.
The sign-off's bench runs ``core_reset_sweep`` in place of ``idle``, and the sweep starts with the idle run's checks.
Without the checker the sweep finds the ring edges that capture the status at the ports: three configuration changes, one at each phase of the three-cycle handshake, each read with a capture five ring edges after its transfer starts, and exactly one of the reads must show the change.
The early reads of the crossing cases are then judged as with the checker, so the sweep fails on release 1.0's RTL with the testbench patch alone, where the core loads at edge ``m + 3`` a configuration that the ring had already replaced.
``make bench-eco1-on-release`` runs that case: it judges the bench of ``signoff/lopperon_spu_eco1.toml`` on a copy in ``build/eco1_tbonly`` and must fail, with 8 misses in ``core_reset_sweep`` (the run stops at eight).
A word that changes while the core loads it does not show at the ports, so that case still needs ``make check-crossings-eco1``.

The back-pressure run also bounds the age of a status read.
It takes one held result just after ring edge ``r - 1``, with ``r`` at each phase of the handshake, and reads the status with a capture at edge ``r + 2``, which must still show the result count from before the take.
This catches the status word's clock gate held open (``st_req_q == st_ack_sync`` stuck at 1).
The sign-off's mutants on ``signoff/lopperon_spu_eco1.toml`` are drawn in ``spu_ring`` and the top and judged by the twelve runs alone; they catch 29 of 30 and 19 of 20 in control logic.
Two survive, and no run can see them at the ports: bit 63 of the descriptor port register, which only a reserved input bit feeds and which ``u_hypothesis`` never reads, and ``ring_reset_q`` stuck at 0 in ``ring_live``, which changes the status handshake for one ring cycle at the start of a ring reset only, inside the hold-off, where simulations of a copy with it gave the same port logs as the patched RTL.

Each check was seen to fail on a bad input: (a), (b), (c), (d), the ``desc_ready`` hold, the status read and the template error on the released RTL with the testbench patch alone (``make check-crossings-eco1 CROSSINGS_RTL=rtl``, ``runs/eco1-1-failing-cases.rst``); (a) also on a copy without the live flag, (c) on one whose ring does not send again after a core reset, (d) and the status read on the first draft of the patch, whose ring took up the status request during its hold-off, and the flag check on a copy whose clear ignores ``clear_errors``.
On the patched RTL every run of the list above and both new runs pass in Verilator and in the four-state simulator, with and without the checker, and across 186 core resets the slowest crossing took 30.4 ns from edge ``m + 3``.
The checker reads variables of the testbench by name (edge counts, the ring's history, the miss count), so renaming them breaks it.
The runs use the specified clocks only, so the limits at slower core clocks (the design review's E6 and E8) are not simulated.
The bit mix of (b) is written only when both configuration bits change, and a bit that goes metastable is not modelled.

The two reset runs pace their blocks (one every 150 or 260 cycles), so that the traffic lasts through the ring accesses and every reset finds a block in the engine.
A handshake across the clock domains may toggle on every update or only when the configuration changes.
The testbench therefore counts both since the last ring reset and reaches the resets of each run at all four combinations of even and odd counts.
Before each reset the configuration differs from its reset value, so that a missing forced transfer shows in the status.

1,500 MHz grade
---------------

The grade runs ECO 1's bench at its own period: ``g1500/design.json`` gives ``core_clk`` 0.666 ns, and the sign-off passes it to every run as ``+period_ns``.
The grade's patch ``g1500/tb.patch`` applies to a copy of ECO 1's patched bench in ``build/g1500/src`` and changes one thing.
The long core reset of ``core_reset_sweep`` lasts 815 ns at any period, which is 1,100 cycles at 741 ps and 1,224 at 666 ps.
With 1,100 cycles at 666 ps the reset ended 6.3 ns before the second status read that the case places inside it, so the run reported the miss "the long core reset ended before its status was read" (first whole sign-off run of the grade, ``runs/g1500-2-closure.rst``), although every value read was right.
At 741 ps the patched bench runs exactly as ECO 1's.
The grade's own checks run the final netlist at 666 ps (``make checks-g1500``).

Derivative at eight lanes
-------------------------

The derivative runs ECO 1's bench with the patch ``l8/tb.patch``, applied to a copy of ECO 1's patched bench in ``build/l8/src`` after the RTL patch.
The bench is ``lopperon_spu_tb`` with the parameter ``LANES`` (8), and it instantiates ``lopperon_spu_l8``.
Every figure that follows from the lanes comes from ``LANES``:

========================================  ======================  =========================
Figure                                    16 lanes                8 lanes
========================================  ======================  =========================
segments ``S`` of a block                 2 ceil(W/16) +          2 ceil(W/8) +
                                          2 ceil(H/16)            2 ceil(H/8)
worst-case interval limit (2048/LANES)    128 cycles              256 cycles
latency limit (2048/LANES + 20)           148 cycles              276 cycles
latency bound of each block               ``S x N + 16``          ``S x N + 16``
partial-load block period                 512 cycles              1,024 cycles
partial-load time-out                     blocks x 512 + 2,000    blocks x 1,024 + 2,000
pair bounds of mixed streams              issue cycles of a pair  issue cycles of a pair
========================================  ======================  =========================

The bench computes ``S`` from the descriptor's size codes, a code of 3 counting as 32, and no longer takes it from the case records, whose field [239:232] stays the count of 16-sample template beats.
The model's results do not depend on the lanes, and ``model/spu_model.py`` counts segments of any length with ``segment_count``.

One run is added, ``lanes``, on the generated case file ``tests/cases/lanes.hex`` (``model/gen_cases.py``, seed 110, 29 blocks):

* alternating pairs of a 32x32 block with 16 hypotheses and an 8x8 block with 8, each pair bounded by its issue cycles (288 at eight lanes, where the 16-lane figure allowed 160)
* twelve bi-predicted blocks with four active components, two each of 16x8, 16x16, 16x32, 32x8, 32x16 and 32x32, with twelve different coded indices, each chosen because holding the list-1 word across both segments of a window word changes its result
* nine one-cycle core resets around the edge at which a block's last cost reaches the accumulator, after which no result may come out, then a block that completes

The sign-off allows twelve runs, so ``+then=lanes`` lets the ``sequence`` run go on into the lane cases without a reset once its own blocks are back; the lane cases must then start in slot 0, which the bench checks.
The reset cases were added after the first mutant run at eight lanes left one survivor, the reset value of bit 7 of the cost unit's valid pipe inverted; the run now fails on it with ``res_valid`` after the reset and no descriptor outstanding.
The other time-outs and the pacing of the two reset runs (150 and 260 cycles) keep their 16-lane values; they pass at eight lanes, but in ``core_reset`` the engine, not the bench, now paces worst-case blocks.

Release 1.6 (functional ECO 2)
------------------------------

Release 1.6 selects entry 0 of the sorted list for a coded index at or beyond the hypothesis count, where earlier releases select entry ``N - 1``.
The model takes the rule as an option (``index_rule`` of ``run_block``, ``last`` or ``lowest``), and ``python3 model/gen_cases.py --index-rule lowest`` writes a second case set into ``tests/cases/eco2/``.
It holds the same blocks as ``tests/cases/`` with the same draws, and only the expected results of the blocks with an index beyond the count differ: eight blocks of the ``errors``, ``random_1``, ``ring`` and ``ring_reset`` runs.
``make cases`` writes both sets again and compares each with its folder, so the case files of releases 1.0 to 1.5 stay as they are.

The patch ``eco2/tb.patch`` applies to ECO 1's patched bench and points every run at the second set.
It adds the directed cases of ``tests/cases/eco2/index.hex`` (seed 111, 114 blocks):

* every index from ``N`` to 15 for ``N`` = 1, 2, 4 and 8, twice in a row so that each lands in both table halves, with the descriptors offered back to back and costs that differ between hypotheses
* ``N`` = 16 with index 15, list mask 0 with index 9, and in-range blocks between them
* a block with an index beyond the count, then a core reset in the middle of a worst-case block, with windows, template and descriptor offered in the first cycle after the reset
* after the reset, ten blocks released one at a time, with ``err_index`` read through the ring after each and cleared through the ring before the next: it must be set for ``N`` = 1 with index 1, ``N`` = 4 with indices 4 to 7, ``N`` = 8 with index 12, and clear for in-range blocks, ``N`` = 16 with index 15 among them

The sign-off allows twelve runs, so the ``errors`` run goes on to the index cases after a core reset; ``+test=index`` runs them alone.
On release 1.5's RTL with the bench patch alone (``make bench-eco2-on-release``) the ``errors``, ``random_1``, ``ring`` and ``ring_reset`` runs fail, on the eight changed blocks of the existing runs, and the other eight runs pass; the target passes only when exactly those four fail. ``+test=index`` alone fails there too, since 74 of its 106 blocks beyond the count change result under the new rule.
A design whose ``err_index`` follows bit 3 of the index alone, or is also set for an index equal to ``N - 1``, fails ``+test=index`` on the blocks read one at a time.

Ring controls after a ring reset
--------------------------------

If ``ring_rst_n`` is high again at ring edge ``m``, the ring must ignore its controls at edges ``m + 3`` to ``m + 5`` and take the one at edge ``m + 6``.
The ring reset run tests both sides of this boundary after each of its four resets.
The register is all zero after the reset, which gives each control a visible effect:

* After the first and third resets, ``ring_update`` is offered at edges ``m + 3`` to ``m + 5`` and ``ring_capture`` at edge ``m + 6``. The captured configuration, shifted out at once, must read ``run`` 1 and ``clear_errors`` 0. An update taken too early loads 00, and a capture taken too late leaves the register at zero.
* After the second and fourth resets, a one is shifted in at every edge from ``m + 3`` to ``m + 6``, followed by zeros. The register shifted out must then hold a single one, at bit 16. A shift taken too early adds ones below it, and a shift taken too late loses it.

Timing of a configuration update
--------------------------------

The ring starts a configuration transfer at the ``ring_clk`` edge after ``ring_update``, and the core must not apply the new value before the third ``core_clk`` edge after that ring edge.
The ring run checks this with ``run`` at 0, because ``desc_ready`` shows when the core applies it.
The testbench lets a resident block's slots complete while it holds ``desc_valid`` low, so ``desc_ready`` stands high with the engine idle and no result outstanding.
It then writes ``run`` 0 and counts the ``core_clk`` edges from the ring edge that starts the transfer.
``desc_ready`` must still be high after the third edge and must be low after the eighth.
The testbench performs this twice, with three updates and three changes between the two, so that the request toggle moves once in each direction under either reading of the handshake.

The count is only defined if no core edge coincides with the ring edge.
The first ``core_clk`` edge is at 1 ns and the first ``ring_clk`` edge at 3.3 ns.
At the default period of 741 ps, the phase of ``ring_clk`` against ``core_clk`` moves by 367 ps each ring cycle, and the two clocks share an edge once every 7.41 us (first at 223.3 ns).
The testbench therefore delays the update until the ring edge that starts the transfer lies at least a fifth of a core period from every core edge, which costs at most one ring cycle.

Checks on every cycle
---------------------

The testbench drives inputs at the falling edge of ``core_clk`` and books the transfers of each rising edge half a cycle later.
It checks these rules throughout every run:

* Every ready and valid output holds between rising edges while the inputs change, so no input reaches an output in the same cycle. ``ring_out`` is checked the same way on ``ring_clk``.
* ``res_valid`` stays high and ``res_data`` holds its value while ``res_ready`` is low.
* Every result equals the model's, in descriptor order, and every accepted descriptor returns exactly one result.
* No result is offered without an outstanding descriptor, and no more than two are outstanding.
* ``desc_ready`` is low while two results are outstanding and while the next block's windows or template are incomplete.
* A descriptor is taken no earlier than two edges after its block's ``win_last`` transfer and after its ``tpl_last`` transfer.
* Ready and valid outputs are never unknown after reset, and ``scan_out`` is 0.
* If ``core_rst_n`` is low at rising edge ``k`` and high again at edge ``m``, every ready output and ``res_valid`` is low after each edge from ``k + 2`` to ``m + 2``, while the testbench offers a transfer on every port.
* Where a run sets no stalls, each block's latency is at most ``S x N + 16``.

The latency is counted from the cycle of the descriptor transfer to the first cycle of ``res_valid``.
A descriptor taken at rising edge ``e`` whose result is first valid after edge ``r`` has a latency of ``r - e + 1`` cycles.

Some rules of the interface document are not simulated.
The testbench holds each valid high until its transfer and sends the window words of one block after another, so no run withdraws a valid or sends words of the next block before a closing word.
No run stops ``ring_clk``, checks the edges at which the error flags are set, or checks the upper bounds on a configuration update behind a transfer in flight and on the age of a status read.
The descriptor check above bounds slot completion by two edges after ``win_last``, where the interface document gives edge ``E + 4`` for ``desc_ready``.

Design review cases
-------------------

=======================================================================  =========================================
Case                                                                     Runs
=======================================================================  =========================================
R1, writes for the block two ahead refused                               ``collide``, ``workload``
R3, the next block's decode overwriting the hypothesis table             ``sequence``
R4, a write at the port colliding with a read at the bank, and a         ``collide``
descriptor right after ``win_last``
R5, the toggle handshake losing its phase on one domain's reset          ``core_reset``, ``ring_reset`` (even and
                                                                         odd counts of updates and of changes)
R6, reset lag, and ports taking a transfer that is then dropped          ``core_reset``, ``ring_reset``
A result entry not reserved at accept, overflowing the queue of two      ``backpressure``
with short blocks
The slot numbering after a core reset                                    ``core_reset``
Ready outputs high in the first cycle of a core reset                    ``core_reset``
=======================================================================  =========================================

Interpretations
---------------

Where the specification leaves a choice, the testbench takes the following readings:

* A descriptor with list mask 0 and a coded index of 1 or more sets ``err_index`` as well as ``err_mask``, because such a block has one hypothesis.
* The template beats past the eighth are tested on 32x32 blocks only, where the first eight are exactly the block's template. The specification does not say where the extra beats of a smaller block land.
* The alternating part of the collision run uses small blocks of 32 issue cycles, so that the pair's issue cycles (160) bound the interval without a dependence on the result queue.
* For ``run`` 0 the testbench takes the eighth core edge after the ring edge that starts the transfer as the latest point at which ``desc_ready`` must have fallen, a looser point than the interface document's bound on a configuration update.
