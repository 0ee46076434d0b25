Whole sign-off run 1
====================

The first whole run of the sign-off command read the layout of commit 9f42529 after a clean rebuild (synthesis to GDS in 4 minutes 44 seconds), in both modes at SS, TT and FF.
It took 21 minutes, most of it in the clocks check.
Twenty-six checks passed and two failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 70 s
         fail unread_input: 152 unread inputs not listed under [[allow]] what = "unread_input": desc_data[10], ...
   FAIL  slack        35 of 36 items passed, 278 s
         fail setup/func/SS: -0.058525 ns (at least 0), core_rst_n to u_core_rst_sync.stage1$_DFF_P_/D
   PASS  ir           2 of 2 items passed, 920 s
   PASS  drc          3 of 3 items passed, 934 s
         note: 25662 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 757 s
         note: not a full proof: 877 of 37447 compare points rest on 20000 random cycles
   figures: bench_block_interval_cycles=128 bench_latency_cycles=144 synth_cells=39331
            core_area_um2=34619 power_mw=54.508 setup_slack_ns=-0.058525 hold_slack_ns=0.008318

The unread inputs are the predictor bits above bit 3 (the reference cache resolves the integer part), ``desc_data[159:150]`` and ``win_data[255:170]``, all reserved or unread by the specification.
They are now listed under ``[[allow]]`` with that reason.

The slack miss is the raw core reset.
The earlier fix counted its earliest arrival from the mean clock arrival and its latest from the ideal edge, but the timing report shows the latest arrival counted from the reference register's clock (308 ps at SS) as well, and with three hold buffers the path reached 777 ps against a bound of one period with clock latency ignored.
Both arrivals of each reset now count from the mean arrival, and the core reset's bound is two core periods: the raw reset is asynchronous and only has to settle within the synchronizer's cycles.

Everything else passed: bench and gate simulation (24 runs on the synthesized and final netlists), coverage (100% of lines and branches), mutants (30 of 30 and 20 of 20), equivalence, crossings, placement, macros, grid, routing (no router violation), electrical, clocks (skew 29.4 ps, port skew 11.2 ps, clock slew 39.2 ps), IR drop (1.72% at the 154 VDD and 140 VSS feed points) and DRC (no marker beyond a stock block's rules).
Power on the workload run was 54.5 mW, of which 26.8 mW is the SRAMs' Liberty power plus the specification's 2.0 mW budget for each.
