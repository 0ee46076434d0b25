Lopperon-SPU integration notes
==============================

Lopperon-SPU is one hard macro, ``lopperon_spu``, placed once in each decoder core with its long west edge against the inter-prediction partition.
These notes give what you need to place it, feed it and time it at the top.
The ports, their formats and the behaviour at the ports are in the Lopperon-SPU interface document.

Outline and pins
----------------

The die is 155.52 um wide and 233.28 um tall, and the core is 151.2 x 228.96 um inside it.
The west edge carries the 667 pins of the window write, template, descriptor and result interfaces, north to south, each bus with its bits ascending from north to south, in the order of the neighbor's interface table.
``floorplan/pin_order`` lists them in that order and is generated from the interface document by ``scripts/pin_order.py``.
The ring, clock, reset and scan pins (28) are on the south edge.
Signals use M2 to M7 inside the macro, so M8 and M9 are free above it.

Supply
------

VDD and VSS reach the macro as M7 straps every 10.8 um, which are its supply pins.
The top's grid on M8 and M9 must land on these straps.
The IR analysis of the macro feeds it only where the top's M8 straps cross its M7 straps, with each net's M8 straps 21.6 um apart and the VSS straps half a pitch above the VDD straps, so that a strap of one net or the other crosses the macro every 10.8 um.
``scripts/power_sources.py`` writes these points from the routed DEF into ``signoff/power_sources.toml``.
If the top uses another M8 pitch, the macro's drop changes and must be analysed again.

The specification's limit of 3% static drop per rail is the macro's own drop from those landing points.
The drop of the top's M8 and M9 grid and bumps adds to it, so the top must keep its own share within the chip's total budget.
Each SRAM is counted at 2.0 mW in the analysis, on top of its Liberty power, so the macro's figure is conservative.

Clocks and timing
-----------------

``core_clk`` (741 ps) and ``ring_clk`` (10 ns) are asynchronous to each other.
Both enter on the south edge and are buffered inside the macro.
Input and output budgets are the specification's: window write 300 ps, template 370 ps, descriptor 333 ps, result 370 ps and ring 4 ns, counted from the mean clock arrival at the port registers.
Every valid and ready output comes straight from a flip-flop, so no input reaches an output in the same cycle.

The SRAMs have a typical timing view only, so timing through them is an estimate, derated by 10%.
The timing views of the macro are written for each corner in a session of its own, because with several corners loaded the fast view would get the slow corner's clock-to-output and hide hold misses at the top.

Resets and test
---------------

Each reset pin is asynchronous and goes through a two-flop synchronizer in its own domain.
After a core reset alone every neighbor must restart its stream at block 0 in slot 0 (see the interface document, section Resets).
``scan_en`` must be 0 in functional mode.
In scan shift both clocks run at 10 ns, and chains 0 to 7 shift on ``core_clk`` while chain 8 shifts on ``ring_clk``.
