Lopperon-SPU interface
======================

Lopperon-SPU takes the reference template windows of an inter block from the reference cache, the reconstructed template from reconstruction and the block descriptor from the entropy decoder.
It returns the signed motion vector differences (MVDs) that the coded index selects.
Every interface is valid/ready on ``core_clk``, except the configuration ring, which runs on ``ring_clk``.
A transfer takes place at a rising edge at which both valid and ready are high.
A source may lower valid again before its transfer, and nothing is taken then.

Ports
-----

==============  ====  ====  =========  ==================================================
Port            Dir   Bits  Clock      Use
==============  ====  ====  =========  ==================================================
core_clk        in    1                core clock, 741 ps
ring_clk        in    1                ring clock, 10 ns, asynchronous to core_clk
core_rst_n      in    1     async      core reset, active low
ring_rst_n      in    1     async      ring reset, active low
win_valid       in    1     core_clk   window write valid
win_ready       out   1     core_clk   window write ready
win_bank        in    3     core_clk   bank {list, row parity, set}
win_addr        in    6     core_clk   address {region, mv index, part, line select, half}
win_last        in    1     core_clk   last word of a slot's windows
win_data        in    256   core_clk   17 samples in [169:0], [255:170] unread
tpl_valid       in    1     core_clk   template beat valid
tpl_ready       out   1     core_clk   template beat ready
tpl_last        in    1     core_clk   last beat of a block's template
tpl_data        in    160   core_clk   16 samples
desc_valid      in    1     core_clk   descriptor valid
desc_ready      out   1     core_clk   descriptor ready
desc_data       in    160   core_clk   block descriptor, [159:150] unread
res_valid       out   1     core_clk   result valid
res_ready       in    1     core_clk   result ready
res_data        out   72    core_clk   four signed MVDs
ring_in         in    1     ring_clk   serial ring data in
ring_out        out   1     ring_clk   serial ring data out
ring_shift      in    1     ring_clk   shift the ring register by one bit
ring_capture    in    1     ring_clk   load status and configuration into the ring register
ring_update     in    1     ring_clk   load the configuration from the ring register
scan_en         in    1                0 in functional mode, 1 in scan shift
scan_in         in    9                scan chain inputs (chains 0 to 7 on core_clk, 8 on ring_clk)
scan_out        out   9                scan chain outputs, ANDed with scan_en
==============  ====  ====  =========  ==================================================

Every valid and ready output comes straight from a flip-flop, so no input reaches an output in the same cycle.
``win_ready`` and ``tpl_ready`` are high whenever the port's buffer has room, also while the unit is idle.
In the RTL, ``scan_in`` is unread and ``scan_out`` is zero; the chains are stitched in the layout.

Samples and words
-----------------

A sample is a 10-bit unsigned value.
Sample ``j`` of a word occupies bits ``[10j+9:10j]``.
A window word holds 17 samples and a template beat 16 samples.

Block descriptor
----------------

=========  =====================================================================
Bits       Field
=========  =====================================================================
[17:0]     MV predictor L0x, 18-bit two's complement, 1/16 sample
[35:18]    MV predictor L0y
[53:36]    MV predictor L1x
[71:54]    MV predictor L1y
[88:72]    MVD magnitude L0x, 17-bit unsigned, 1/16 sample
[105:89]   MVD magnitude L0y
[122:106]  MVD magnitude L1x
[139:123]  MVD magnitude L1y
[141:140]  width code: 0 is 8, 1 is 16, 2 is 32, 3 reserved
[143:142]  height code, coded like the width
[145:144]  list mask, bit 0 is list 0 (L0), bit 1 is list 1 (L1)
[149:146]  coded index
[159:150]  reserved, unread
=========  =====================================================================

Only the low four bits of each predictor are read, because the reference cache resolves the integer part of each motion vector when it writes the windows.

Components are numbered 0 to 3 in the order L0x, L0y, L1x, L1y.
Component ``j`` is active when its list is in the mask and its magnitude is nonzero.
With ``n`` active components the unit tests ``N = 2^n`` sign hypotheses, numbered 0 to ``N - 1``.
Bit ``p`` of hypothesis ``h`` is the sign of the ``p``-th active component, counting from component 0 (1 means negative).
A component that is not active is positive in every hypothesis.

The mv index of a list is ``{sign of y, sign of x}`` of that list's components.
The fractional phase of component ``j`` under a hypothesis is ``(predictor[3:0] + signed MVD) mod 16``, where the signed MVD is the magnitude with the hypothesis's sign.

Result
------

``res_data`` holds the four signed MVDs as 18-bit two's complement values: L0x in [17:0], L0y in [35:18], L1x in [53:36] and L1y in [71:54].
For the selected hypothesis, an active component returns its magnitude with the hypothesis's sign, and an inactive component returns 0.
Results come out in descriptor order, one for every accepted descriptor.
``res_data`` holds its value while ``res_valid`` is high and ``res_ready`` is low.

Prediction and cost
-------------------

The block is ``W`` samples wide and ``H`` high.
Its template has two parts: part 0 (above) is rows -2 and -1 over columns 0 to ``W - 1``, and part 1 (left) is columns -2 and -1 over rows 0 to ``H - 1``.
The left part is stored transposed, so that a line of either part runs along its samples.
Template line 0 of a part is row (or column) -2, and line 1 is row (or column) -1.

For each list and mv index the reference cache supplies three window lines per part, numbered 0 to 2, of ``W + 1`` (part 0) or ``H + 1`` (part 1) samples.
Template line ``t`` is predicted from window lines ``t`` and ``t + 1``.
For a hypothesis, the along phase ``f`` and the across phase ``g`` of a list are its x and y phases in part 0, and its y and x phases in part 1.
With ``a = line_t[i]``, ``b = line_t[i+1]``, ``c = line_(t+1)[i]`` and ``d = line_(t+1)[i+1]``, the prediction of template sample ``i`` from one list is computed as follows:

* ``A = 16a + f(b - a)`` and ``C = 16c + f(d - c)``, exact in 14 bits
* ``P = (16A + g(C - A) + 8) >> 4``, a 14-bit intermediate
* ``q = (P0 + P1 + 1) >> 1`` when both lists are in the mask, otherwise the ``P`` of the list in the mask
* ``pred = (q + 8) >> 4``, a 10-bit prediction

Every rounding step rounds half up.
The cost of a hypothesis is the sum of ``|pred - template|`` over the ``2(W + H)`` template samples, at most 130,944.
The costs are sorted in ascending order, and equal costs keep the lower hypothesis index first.
The coded index ``k`` selects entry ``k`` of the sorted list, and the result carries that entry's hypothesis.

Block numbering and slots
-------------------------

Blocks are numbered from 0 after a core reset.
Block ``n`` uses slot ``s = n mod 4`` of the window store and of the template store.
The set is ``s[0]`` and the region is ``s[1]``.
Every descriptor consumes one slot of each stream, a block with one hypothesis included.
The window words and template beats of block ``n`` must be sent in slot ``s`` before or while its descriptor is offered.

Window writes
-------------

The eight window banks are numbered by ``win_bank = {list, row parity, set}``.
Within a bank, ``win_addr = {region, mv index[1:0], part, line select, half}``.
Window line 0 goes to the even bank with line select 0, line 2 to the even bank with line select 1, and line 1 to the odd bank with line select 0.
A half holds window samples 0 to 16 (half 0) or 16 to 32 (half 1) of a line in word samples 0 to 16.
Half 1 is only read in a part whose length is 32.
A block in slot ``s`` writes its words with ``win_bank[0] = s[0]`` and ``win_addr[5] = s[1]``.

The reference cache writes the words of every list in the mask and every mv index that the block's hypotheses use, in any order.
The word that carries ``win_last`` closes the slot, so it must be the block's final window word.
Window words come in block order, except that words of block ``n + 1`` other than its closing word may come before the closing word of block ``n``.
A block that needs no window word (list mask 0) still sends one word with ``win_last`` to its slot.
A slot counts as complete once its last word is written into the bank, at least three edges after the ``win_last`` transfer.
With that transfer at edge ``E``, no earlier word waiting and no engine read on the bank, the word is written at edge ``E + 3``, and ``desc_ready`` can rise at edge ``E + 4``.

Template beats
--------------

A block sends ``S`` beats, one for each line segment of 16 samples, in this order: part 0 line 0, part 0 line 1, part 1 line 0, part 1 line 1, each from sample 0 upwards.
A line of 32 samples has two segments, so ``S = 2 ceil(W/16) + 2 ceil(H/16)``, which is 4 to 8.
In a segment of 8 samples, beat samples 8 to 15 are unread.
A block that needs fewer than eight beats may send up to eight; beats past its ``S`` are written but never read.
The beat that carries ``tpl_last`` closes the template slot, which is then complete at the same edges as a window slot, counted from the ``tpl_last`` transfer.
The unit keeps the template slot number itself, starting at slot 0 after a core reset and moving to the next slot after each ``tpl_last``.

Descriptors
-----------

``desc_ready`` is high only when all of these hold:

* the window and template slots of the next block are complete
* fewer than two earlier descriptors are still waiting for their result to be taken at the result port (a result taken at an edge no longer counts from that edge)
* the engine is idle, or it is in the second-to-last or last issue cycle of the previous block
* the configuration bit ``run`` is 1
* the core is not in reset

The block is then processed in ``S x N`` issue cycles.
A worst-case block (32x32, 16 hypotheses) takes 128 issue cycles, and a steady stream of them gives one result every 128 cycles.
The latency from the cycle of the descriptor transfer to the first cycle of ``res_valid`` is ``S x N + 16`` cycles when the block's windows and template are resident, 144 cycles for a worst-case block.

The derivative at eight lanes, ``lopperon_spu_l8``, has the same ports, formats and rules, and only its segments are shorter.
It processes a block in ``S x N`` issue cycles with ``S = 2 ceil(W/8) + 2 ceil(H/8)``, so a worst-case block takes 256 issue cycles, a steady stream of them gives one result every 256 cycles, and the latency is again ``S x N + 16`` cycles, 272 for a worst-case block.
Blocks of 8x8 take the same four segments as on the 16-lane macro, so a stream of the smallest blocks is as fast on both.
A template beat still holds 16 samples and a window word 17, so the window writer and the template source are unchanged.

============================  ====================  ====================
Block                         16 lanes              8 lanes
============================  ====================  ====================
8x8, 1 hypothesis             4 cycles, 20 latency  4 cycles, 20 latency
16x16, 4 hypotheses           16 cycles             32 cycles
32x32, 16 hypotheses          128 cycles, 144       256 cycles, 272
============================  ====================  ====================

A block's slots are released after its last issue cycle, and writes for the block four later can then fill them.

Where requests meet
-------------------

=================================================  ============================================================================
Case                                               Outcome
=================================================  ============================================================================
window write and engine read on one bank           the read is served; the write waits in the unit and ``win_ready`` falls when
                                                   its buffer of three words is full; no word is lost
template write and engine read of its bank         the read is served; the beat waits in the same way behind ``tpl_ready``
window write to a complete slot                    the word waits until the block in that slot has issued its last cycle
template beat to a complete slot                   the beat waits in the same way
``win_last`` and the descriptor of that block      the descriptor waits until the last word is in the bank
``tpl_last`` and the descriptor of that block      the descriptor waits until the last beat is in the bank
result held by ``res_ready`` low                   results wait in a queue of two; with two results outstanding ``desc_ready``
                                                   stays low, so every accepted descriptor returns its result, and a waiting
                                                   result is valid in the cycle after the one ahead of it is taken
two window words for one address                   written in transfer order, so the later word is kept
descriptor against window writes of a later slot   order is free; each stream fills its own slot
=================================================  ============================================================================

Errors
------

The unit never stops on an error.
It returns a result for every descriptor and sets a sticky status flag.

====================================================  ============================================================================
Error                                                 Outcome
====================================================  ============================================================================
list mask 0                                           one hypothesis, result all zero, ``err_mask`` set, and ``err_index``
                                                      as well for a coded index above 0
coded index at or beyond ``N``                        release 1.6: entry 0, the lowest cost, is selected, ``err_index`` set;
                                                      releases 1.0 to 1.5, the 1,500 MHz grade and the derivative: entry
                                                      ``N - 1`` is selected, ``err_index`` set
width or height code 3                                the part is taken as 32 samples long, ``err_size`` set
more than eight template beats before ``tpl_last``    beats past the eighth are dropped, ``err_template`` set, ``tpl_last`` still closes
                                                      the slot
fewer template beats or window words than needed      the result is unspecified, and no flag is set
====================================================  ============================================================================

``err_mask``, ``err_index`` and ``err_size`` are set at the edge after the descriptor transfer, and ``err_template`` at the transfer of the dropped beat.

Configuration ring
------------------

The ring register is 17 bits long and sits between ``ring_in`` and ``ring_out``.
At a rising edge of ``ring_clk``:

* ``ring_capture`` loads ``{status[14:0], configuration[1:0]}`` into the ring register
* otherwise ``ring_shift`` moves the register one bit towards ``ring_out``, with ``ring_in`` entering bit 16
* ``ring_update`` loads the configuration from bits [1:0] of the register as it was before the edge

``ring_out`` is bit 0 of the ring register.

=========  ==============  =====  ======================================================
Bits       Name            Reset  Meaning
=========  ==============  =====  ======================================================
[0]        run             1      descriptors are accepted while 1
[1]        clear_errors    0      the error flags are held at 0 while 1 is in force in the core
=========  ==============  =====  ======================================================

The status is read only.

=========  ==============  ======================================================
Bits       Name            Meaning
=========  ==============  ======================================================
[0]        run             run as applied in the core
[1]        clear_errors    clear_errors as applied in the core
[2]        err_mask        a descriptor had list mask 0
[3]        err_index       a coded index was at or beyond the hypothesis count
[4]        err_size        a width or height code was 3
[5]        err_template    a template beat past the eighth was dropped
[6]        idle            no descriptor is waiting for its result
[14:7]     result_count    results taken at the result port since core reset, mod 256
=========  ==============  ======================================================

The configuration reaches the core, and the status reaches the ring, through toggle handshakes with two-flop synchronizers.
The ring starts the transfer of a new configuration at the ``ring_clk`` edge that follows the update, or, while an earlier transfer is in flight, once that transfer's acknowledge has passed its synchronizer.
The core applies the new value only once the request toggle has passed its synchronizer: never before the third ``core_clk`` edge after the ``ring_clk`` edge that starts the transfer, so ``desc_ready`` falls for ``run = 0`` at the fourth such edge at the earliest.
It is applied at once, which falls between blocks because ``run`` only gates the next descriptor.
Outside resets, a value that no later update replaces before its transfer starts is in force no later than three ``ring_clk`` periods plus six ``core_clk`` periods after its ``ring_update`` edge, or four plus eight if each synchronizer on the way takes one period more (46 ns at the specified clocks).
A replaced value is skipped, and the last value written is the one in force.
The status seen in the ring is refreshed continuously.
Outside resets, a captured status shows the core as it was less than six ``ring_clk`` periods plus four ``core_clk`` periods before the ``ring_capture`` edge, or eight plus five if each synchronizer on the way takes one period more (84 ns at the specified clocks).
Outside resets, ``ring_clk`` may stop once the configuration is in force.
The core runs on, and the status in the ring is refreshed when ``ring_clk`` runs again.

Resets
------

Each reset input passes through a two-flop synchronizer in its own clock domain and one further flop, and is then used as a synchronous reset.
A domain is in reset while that further flop is asserted.
If ``core_rst_n`` is low at rising edge ``k``, every ready output and ``res_valid`` is low from edge ``k + 2``, and the core is in reset from edge ``k + 2`` on.
If ``core_rst_n`` is high again at rising edge ``m``, the core leaves reset at edge ``m + 2`` and the ready outputs can rise from edge ``m + 3``.
A transfer offered in the first cycle after the synchronized reset ends waits for its ready and is then taken normally.
The ring domain behaves in the same way on ``ring_clk``.

A core reset alone empties the slots, the queues and the sorter, drops every block in flight without a result, and clears the error flags and the result count.
Block numbering restarts at block 0 in slot 0, and the template slot restarts at 0.
Every neighbor must discard its partial blocks and restart its stream at block 0 in slot 0.
The ring keeps its configuration, and the core takes it again by a complete handshake that the ring starts on its own:

* The core's configuration register loads only on a request toggle whose synchronizer output changes at edge ``m + 3`` or later, so the earliest load is at edge ``m + 4``. A transfer that the synchronizer showed earlier is acknowledged without a load.
* Until that load the register holds its reset values (run = 1, clear_errors = 0), but descriptors wait: ``desc_ready`` stays low and a status read shows run = 0. Window writes and template beats are taken, and since clear_errors is 0, a template error in this window sets ``err_template`` until a clear_errors = 1 from the ring is in force.
* From the start of the core reset until that load, the ring sends its current configuration again once every handshake round trip, about three ring cycles, with no ring write.
* The ring's configuration is in force no later than four ``ring_clk`` periods plus four ``core_clk`` periods after edge ``m + 3``, 43 ns at the specified clocks, if the ring is out of reset and ``ring_clk`` runs.
* A ring write made during the core reset or before the configuration is in force is carried by the next transfer. The last value written is the one in force, and values apply in the order written, though an intermediate one can be skipped.

A ring reset alone clears the ring register, returns the configuration to its reset values, which let the unit run without any ring access, and the core takes them.
If the request toggle was 1 when the ring reset began and the core is out of reset, the reset's own change of the toggle carries the reset values at once, and the forced transfer after the reset carries them again; otherwise the core takes them once the ring leaves reset.
During a ring reset the configuration that the core applies therefore depends on whether the ring had made an odd or even number of transfers before it, and only after the ring reset is the outcome the same.
Traffic on the core interfaces continues.
The ring ignores ``ring_shift``, ``ring_capture`` and ``ring_update`` for three ring cycles after its synchronized reset ends.
If ``ring_rst_n`` is high again at rising edge ``m`` of ``ring_clk``, the ring leaves reset at edge ``m + 2``, controls at edges ``m + 3`` to ``m + 5`` are ignored, and the first control taken is the one at edge ``m + 6``.
The ring holds the status acknowledge at 0 through the reset and the hold-off, and takes up the core's request without a load at edge ``m + 6``.
Its status copy is 0 from the ring reset until the first status transfer that the core starts after that, so a capture up to edge ``m + 10`` can read a status of 0, and a capture from edge ``m + 11`` on reads a word that the core sent after the hold-off.
Hold ``ring_rst_n`` low for at least three ring cycles at power-on, with both clocks running, so that the status handshake, which has no reset in the core, starts from known values.

Both resets overlap when both domains are in reset at once, and a ring reset that begins after the core has left reset acts as a ring reset alone.
If both resets overlap, in either order, the core takes the ring's configuration once both have ended, by the rules above.
With the ring domain in reset when the core leaves reset, descriptors wait until the ring's reset values arrive.
These rules hold with ``core_clk`` above 400 MHz, as the specification's section on clocks and resets requires whenever a ring reset can be asserted.

West edge pin order
-------------------

The neighbor's interface table fixes the order of the four wide interfaces on the west edge.
Pins run from north to south in the order of the rows below, and the bits of each bus run in ascending order from north to south.

=====  ==========  ==========  ====
Order  Interface   Port        Bits
=====  ==========  ==========  ====
1      window      win_valid   1
2      window      win_ready   1
3      window      win_bank    3
4      window      win_addr    6
5      window      win_last    1
6      window      win_data    256
7      template    tpl_valid   1
8      template    tpl_ready   1
9      template    tpl_last    1
10     template    tpl_data    160
11     descriptor  desc_valid  1
12     descriptor  desc_ready  1
13     descriptor  desc_data   160
14     result      res_valid   1
15     result      res_ready   1
16     result      res_data    72
=====  ==========  ==========  ====

The ring, clock, reset and scan pins are on the south edge.
