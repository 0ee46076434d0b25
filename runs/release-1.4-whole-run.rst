Release 1.4 whole run
=====================

Release 1.4 run 1 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit d45de80, with an empty build folder and an empty HOME.
It rebuilt releases 1.0, 1.1 and 1.2, the 1,500 MHz grade and the derivative at eight lanes from synthesis, ran the whole sign-off with the release bars for all five configurations and the own checks of each layout, and wrote and checked the views of release 1.2, the grade and the derivative, in 86 minutes.

.. code-block:: text

   SIGNOFF PASS lopperon_spu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all 6 passed
   SIGNOFF PASS lopperon_spu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   crossings: 4 of 4 runs passed (2 s)
   checks: all 6 passed
   SIGNOFF PASS lopperon_spu_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: all 6 passed
   views: all 19 checks passed
   SIGNOFF PASS lopperon_spu_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: all 6 passed
   views: all 19 checks passed
   port buffers: 455 of 455 read inputs drive one port buffer alone
   SIGNOFF PASS lopperon_spu_l8: 30 passed; not applicable: antenna, rebuilt, levels, faults
   crossings: 4 of 4 runs passed (2 s)
   checks: all 6 passed
   views: all 20 checks passed
   port buffers: 455 of 455 read inputs drive one port buffer alone

The derivative's sign-off figures
---------------------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      7 of 7 items passed       30 of 30 caught (1 proved equivalent), 20 of 20 in control logic
   PASS  frozen       2 of 2 items passed       ports, pin_order against release 1.2's final DEF
   PASS  equiv        6 of 6 items passed       against the derivative's synthesized netlist
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   figures: bench_block_interval_cycles=256 bench_latency_cycles=272 synth_cells=27298 die_area_um2=34292
            cell_area_um2=5601.2 wire_length_um=3.6562e+05 power_mw=42.089 period_ns=0.741
            setup_slack_ns=0.034182 hold_slack_ns=0.008257

========================================  =============  ===============  ====================
Figure                                    Release 1.2    Derivative       Goal or limit
========================================  =============  ===============  ====================
lanes                                     16             8
worst-case block interval, cycles         128            256              at most 256
latency of a worst-case block, cycles     144            272              at most 276
setup func SS, ps                         +12.9          +34.2            at least 0
hold func SS / FF, ps                     +23.6 / +8.2   +24.9 / +8.3     at least 0
setup shift SS, ns                        +5.30          +5.30            at least 0
synthesized cells                         39,288         27,298           at most 56,000
placed standard cells                     45,254         32,737
cell_area_um2                             7,740.0        5,601.2          at most 5,805
die area, um2                             36,279.7       34,292.2         34,292 (frozen)
power_mw (workload, SRAMs included)       52.769         42.089           at most 42.2
IR drop VDD / VSS                         1.73 / 1.68%   1.10 / 1.06%     at most 3%
standard-cell power, full load, mW        33.153         19.314
idle, of full load                        1.8%           3.0%             at most 15%
partial load, of full load                27.9%          29.0%            at most 40%
SLVT cells                                4.0%           2.0%             at most 28%
wire length, um                           388,356        365,620
========================================  =============  ===============  ====================

The power at three loads comes from ``make check-power`` in this run, the partial load at one worst-case block every four slots of 256 cycles.
The hold buffers (1,291) and the lanes' order come from ``make report-repair-l8`` and ``make floorplan-check-l8`` on the working build of commit 80c2c86, whose DEF equals this run's (below).
Every figure of the derivative equals run 25's, so ``runs/signoff.csv`` keeps the rows that run 25 wrote.

Layout identity
---------------

.. code-block:: text

   release 1.0  6_final.def  sha256 565d6e7dd3885592731471bcb07f743bc5cfa1be36f5bcde1ca7797cfc671c5b
                6_final.gds  without its dates 18a21e539afde2a9bcb55551a4eca199e240651cd8c7f9fd1ca5f2ad7b81f48a
   release 1.1  6_final.def  sha256 c8bfe766d8320c13e174756ecf9d45aacfff210e6c97e7b77dcbb8521e91c395
                6_final.gds  without its dates 2e0b950df837ac455dcf67e2314db9bab07074e697230e53e36c2a5b64364db4
   release 1.2  6_final.def  sha256 8dca7ee9165857fd9f4253ca7092d444d6cfe75389860169f79ae6eb6bd6b279
                6_final.gds  without its dates 4b4feb04809c1fa7ae374f6c7e4361c498cd960d95ad5ea7c4f484b501af5611
   1,500 MHz    6_final.def  sha256 50ac69a64801ceceac149f35e3e0e4c7235bae340d9d8930d18a58be678c2483
                6_final.gds  without its dates 18d1c0227d6b171dfa6609b69e9750f20dfe294bf5891db41e1c68a53e1e7a37
   derivative   6_final.def  sha256 8f64b5c3bdd818e2a8ef360701ad3514b1cca53e669cd8131045f0482b5cd64a
                6_final.gds  without its dates 0305f30e6a723dda63a0c375942498d5b10372a303e7a6ffbd04c5a845023665

Releases 1.0 to 1.3 rebuild exactly, with the digests of ``runs/release-1.3-whole-run.rst``.
The derivative's DEF and date-free GDS digest equal those of the working build, which was built twice from an empty variant folder with the same result.
The derivative's LEF holds release 1.2's 697 pins with their names, edges and order (``python3 scripts/compare_lef_pins.py build/views_r12/lopperon_spu.lef build/views_l8/lopperon_spu_l8.lef`` on this run's views: 667 west and 28 south signal pins in the same order; a copy with one pin renamed fails), and its ``pin_order`` is the same file.
Both IR feed files, written again by the run, equal the committed ones.

Not run
-------

The views of release 1.1 are not written in the release run, so their check (18 of 19 in release 1.1 run 2) was not repeated.
The drc group ran on 77 of the 16-lane die's 384 windows for each of its configurations and on 74 of the derivative's 368, as before.
