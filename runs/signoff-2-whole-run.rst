Whole sign-off run 2
====================

The second whole run read the layout of commit 83512a5 after a clean rebuild (synthesis to GDS in 4 minutes 22 seconds), in the ``func`` and ``shift`` modes at SS, TT and FF.
It gave SIGNOFF PASS in 21 minutes:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 85 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  gatesim      24 of 24 items passed, 559 s
   PASS  routing      6 of 6 items passed, 641 s
   PASS  power        4 of 4 items passed, 736 s
   PASS  rtl          7 of 7 items passed, 804 s
         note: not a full proof: 868 of 37447 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 962 s
         note: the deck ran on 77 of the die's 384 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1040 s
         note: static, with ideal supplies: VDD at the 154 points of power.sources; VSS at the 140 points
   figures: bench_block_interval_cycles=128 bench_latency_cycles=144 synth_cells=39331
            core_area_um2=34619 cell_area_um2=8027.1 power_mw=53.931
            setup_slack_ns=0.027631 hold_slack_ns=0.00775
   SIGNOFF PASS lopperon_spu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Compared with run 1 (commit 9f42529):

=========================  ========  ========
Figure                     Run 1     Run 2
=========================  ========  ========
setup slack, func SS (ps)  -58.5     +27.6
hold slack, func SS (ps)   +21.6     +17.8
hold slack, func FF (ps)   +8.3      +7.8
setup slack, shift SS      +5.33 ns  +5.31 ns
static IR drop             1.72%     1.77%
clock skew (ps)            29.4      30.4
port skew (ps)             11.2      10.8
clock slew at TT (ps)      39.2      35.9
power on the workload      54.5 mW   53.9 mW
placed cells               49,432    48,460
utilization                68.8%     68.5%
unread inputs not listed   152       0
=========================  ========  ========

The project's own checks (``make checks``) ran on the same layout and all passed:

.. code-block:: text

   scan: 9 of 9 chains shift as listed (7 s)
   unknowns: 284 samples over 371 core cycles, 0 of 6 control outputs unknown (4 s)
   slvt: 3922 of 48460 standard cells are SLVT, 8.093% (limit 28%, 13568 cells)
   gating: 11431 of 11570 flops behind a clock gate, 98.80% (at least 92%), 181 clock gates
     run          total mW  macros mW   cells mW   of full
     idle            1.978      1.289      0.689      2.0%
     partial        12.726      3.006      9.720     28.1%
     workload       42.856      8.208     34.648    100.0%
   clocks: utilization 68.5% (23727.4 um2 of 34618.8 um2), planned 62% at the start of the floorplan, +6.5 points
     core_clk     236.1 to   306.7 ps  70.6 ps     211.9 ps     161.7 ps
     ring_clk     114.8 to   134.8 ps  20.0 ps      56.0 ps     -36.3 ps

What these figures leave out: the SRAMs have a typical timing view and no layout, so paths through them and their power are estimates, and DRC and LVS see them only as their LEF pins.
ASAP7 has no antenna rules and no LVS deck, so LVS traced metal and vias to the cells' pins without extracting devices.
The DRC deck ran on 77 of the die's 384 windows.
The own power check uses the typical corner with routed parasitics and leaves glitch power out, like the sign-off's power check; its full load is the workload run's window of eight worst-case blocks.
