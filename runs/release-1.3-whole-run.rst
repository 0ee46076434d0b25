Release 1.3 whole run
=====================

Release 1.3 run 1 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 570cae3, with an empty build folder and an empty HOME.
It rebuilt releases 1.0, 1.1 and 1.2 and the 1,500 MHz grade from synthesis, ran the whole sign-off with the release bars for all four configurations and the own checks of each layout, and wrote and checked the views of release 1.2 and of the grade, in 66 minutes.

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

The 1,500 MHz grade's sign-off figures
--------------------------------------

.. code-block:: text

   PASS  goals        7 of 7 items passed
   PASS  frozen       4 of 4 items passed       ports, pins, pin_order, outline against release 1.2's final DEF
   PASS  equiv        6 of 6 items passed       against the grade's synthesized netlist
   PASS  record       17 of 17 items passed
   figures: synth_cells=39554 cell_area_um2=7758.1 wire_length_um=3.9228e+05 power_mw=58.788
            period_ns=0.666 setup_slack_ns=0.010624 hold_slack_ns=0.005305

========================================  =============  ===============  ====================
Figure                                    Release 1.2    1,500 MHz grade  Goal or limit
========================================  =============  ===============  ====================
core period                               741 ps         666 ps
setup func SS, ps                         +12.9          +10.6            at least 0
hold func SS / FF, ps                     +23.6 / +8.2   +24.4 / +5.3     at least 0
setup shift SS, ns                        +5.30          +5.31            at least 0
placed standard cells                     45,254         45,916           at most 49,800
cell_area_um2                             7,740.0        7,758.1          at most 8,520
power_mw (workload, SRAMs included)       52.769         58.788           at most 61.7
IR drop VDD / VSS                         1.73 / 1.68%   2.10 / 1.82%     at most 3%
standard-cell power, full load, mW        33.153         37.971
idle, of full load                        1.8%           2.1%             at most 15%
partial load, of full load                27.9%          28.1%            at most 40%
SLVT cells                                4.0%           9.7%             at most 28%
wire length, um                           388,356        392,282
========================================  =============  ===============  ====================

The grade's IR drop is at 2.23 mW for each SRAM, release 1.2's at 2.0 mW, and the power at three loads comes from ``make check-power`` in this run at each grade's own period.
The grade's mutants, the bench's runs at 666 ps with the grade's patch, caught 29 of 30 and 19 of 20 in control logic, with the two survivors of ECO 1's configuration.
The hold buffer count of the grade (1,650) and its starting utilization (63.9%) come from ``make report-repair-g1500`` and the floorplan check on the working build of the same commit, whose DEF equals this run's (below).
Every figure of the grade equals run 21's, so ``runs/signoff.csv`` keeps the rows that run 21 wrote.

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

Releases 1.0 to 1.2 rebuild exactly, with the digests of ``runs/release-1.2-whole-run.rst``.
The grade's DEF and date-free GDS digest equal those of the working build of the same commit.
The grade's LEF holds release 1.2's 697 pins, each pin's text equal to that of release 1.2's LEF in this run, and its ``pin_order`` is the same file.
The README's picture is drawn from this run's DEF of the grade (``make layout-picture``).

Not run
-------

The views of release 1.1 are not written in the release run, so their check (18 of 19 in release 1.1 run 2) was not repeated.
The drc group ran on 77 of the die's 384 windows for each configuration, as before.
The equivalence checker's runs of release 1.2 and of the grade against ECO 1's RTL (``make equiv-r12``, ``make equiv-g1500``) ran in CI on a fresh clone of commit a7913fb, not in this run.
