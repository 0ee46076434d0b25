Release 1.1 run
===============

``make signoff SIGNOFF_FLAGS=--release`` ran on fresh clones with an empty build folder and an empty HOME: it rebuilt release 1.0's layout from synthesis, ran ECO 1 on it (``make eco1``), ran the whole sign-off of both configurations with the release bars, the own checks of both layouts and the crossing checks, and wrote and checked the views of ECO 1's layout.

Run 1, on commit 992b6a9, gave SIGNOFF PASS for both configurations in 41 minutes, but its ECO layout differed from the one of the working build with the same inputs.
The equivalence checker's point list had named the new register ``cfg_need_q`` in one run and not in the other, which changed the order in which the script copied the cones, and with it the placement and routing of the same patch.
The script now copies the cones in the sorted order of their pins and skips new registers in the point list, and the point list is written in name order (commits 406c75e and c3974d6).
Run 2, on commit c3974d6, in 37 minutes, is the release run of release 1.1.

Verdicts of run 2
-----------------

.. code-block:: text

   SIGNOFF PASS lopperon_spu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all 6 passed
   figures: bench_block_interval_cycles=128 bench_latency_cycles=144 synth_cells=39288 die_area_um2=36280
            core_area_um2=34619 cell_area_um2=8031.3 wire_length_um=3.8906e+05 power_mw=53.935 period_ns=0.741
            setup_slack_ns=0.017206 hold_slack_ns=0.00775 timed_endpoints=50194 exceptions=19
            excepted_endpoints=92 max_delays_ns=32.223
   SIGNOFF PASS lopperon_spu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   crossings: 4 of 4 runs passed (2 s)
   checks: all 6 passed
   FAIL: views: 1 of 19 checks failed: Liberty SS against flat timing
     desc_valid setup is 86.91 ps in the view, 82.11 ps in flat timing (+4.80 ps, tolerance 2.0 ps)

The views check misses one of its 19 checks on ECO 1's layout, as in run 1 and in the working build: the SS timing view, written by the layout tool, gives ``desc_valid`` a setup of 86.91 ps, where flat timing in the open timer gives 82.11 ps.
Both timers give the same path from ``desc_valid`` through the port buffer and the copied cone of ``desc_ready``, which holds two full adders, within 0.5 ps, so the difference lies in the view's model of that arc, which is pessimistic; at FF the same arc differs by 1.23 ps (17.71 against 16.48 ps).
The other 31 figures of the two corners agree within 0.5 ps, and ``signoff/pending`` lists the miss.

Layout identity
---------------

.. code-block:: text

   release 1.0  6_final.def  sha256 565d6e7dd3885592731471bcb07f743bc5cfa1be36f5bcde1ca7797cfc671c5b
                6_final.gds  without its dates 18a21e539afde2a9bcb55551a4eca199e240651cd8c7f9fd1ca5f2ad7b81f48a
   release 1.1  6_final.def  sha256 c8bfe766d8320c13e174756ecf9d45aacfff210e6c97e7b77dcbb8521e91c395
                6_final.gds  without its dates 2e0b950df837ac455dcf67e2314db9bab07074e697230e53e36c2a5b64364db4

Release 1.0's DEF and date-free GDS digest equal those of release 1.0's release run 2, so the frozen flow still rebuilds release 1.0 exactly.
The ECO's DEF, netlist and SPEF equal those of the working build of the same commit but for dates and paths, where run 1's differed.
The LEF of release 1.1 holds the same 697 pins as release 1.0's, shape for shape, and ``pin_order`` is the same file.

Before and after
----------------

Release 1.0 is release 1.0's configuration in this run, whose figures equal those of release 1.0's release run 2; release 1.1 is ECO 1's configuration.
Slack is in ps, power in mW, with the standard-cell power at each load from ``make check-power`` (TT Liberty, routed parasitics) and the total from the sign-off's workload run.

==============================  ===============  ===============
Figure                          Release 1.0      Release 1.1
==============================  ===============  ===============
placed cells                    48,460           48,499
synthesized cells               39,331           39,288
registers                       11,570           11,574
cell area, um2                  8,027.1          8,031.3
wire length, um                 388,206          389,063
cells added, removed            n/a              65, 26
cells resized, moved            n/a              0, 0
nets rerouted                   n/a              163
setup func SS / TT / FF         +27.6 / +127.8   +17.2 / +122.9
                                / +185.1         / +178.5
hold func SS / TT / FF          +17.8 / +14.6    +17.7 / +14.6
                                / +7.8           / +7.8
setup shift SS                  +5,307.0         +5,305.9
hold shift SS / TT / FF         +17.8 / +14.6    +17.7 / +14.6
                                / +7.8           / +7.8
IR drop VDD / VSS               1.54% / 1.77%    1.54% / 1.77%
power at idle (cells)           0.689 (2.0%)     0.693 (2.0%)
power at partial load (cells)   9.720 (28.1%)    9.724 (28.1%)
power at full load (cells)      34.648           34.654
sign-off power, workload        53.931           53.935
DRC violations, stock markers   0, 25,886        0, 25,906
==============================  ===============  ===============

The worst setup path moved from the lane filter (+27.6 ps) to the copied cone of ``desc_ready``, from ``res_ready`` through the port buffer and five gates (+17.2 ps); hold is unchanged, its worst paths being scan hops that the ECO did not touch.
``runs/signoff.csv`` gains the rows of ``lopperon_spu_eco1``; release 1.0's rows are unchanged.
