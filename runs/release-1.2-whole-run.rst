Release 1.2 whole run
=====================

Release 1.2 run 1 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 2d36e97, with an empty build folder and an empty HOME.
It rebuilt releases 1.0 and 1.1 and release 1.2's layout from synthesis, ran the whole sign-off with the release bars for all three configurations and the own checks of each layout, and wrote and checked the views of release 1.2, in 53 minutes.

.. code-block:: text

   SIGNOFF PASS lopperon_spu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all 6 passed
   SIGNOFF PASS lopperon_spu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   crossings: 4 of 4 runs passed (2 s)
   checks: all 6 passed
   SIGNOFF PASS lopperon_spu_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: all 6 passed
   views: all 19 checks passed

Release 1.2's sign-off figures
------------------------------

.. code-block:: text

   PASS  goals        7 of 7 items passed
   PASS  frozen       4 of 4 items passed       ports, pins, pin_order, outline: 0 changes
   PASS  equiv        6 of 6 items passed       against ECO 1's synthesized netlist
   PASS  record       17 of 17 items passed
   figures: synth_cells=39288 cell_area_um2=7740 wire_length_um=3.8836e+05 power_mw=52.769
            setup_slack_ns=0.012927 hold_slack_ns=0.008198

========================================  ===========  ===========  ================
Figure                                    Release 1.1  Release 1.2  Target
========================================  ===========  ===========  ================
placed standard cells                     48,499       45,254       at most 46,300
cell_area_um2                             8,031.3      7,740.0      at most 7,900
power_mw (workload, SRAMs included)       53.935       52.769       at most 53.4
hold buffers (``make report-repair``)     4,794        2,236        at most 2,400
hold buffers on scan inputs               3,019        75           at most 700
standard-cell power, full load, mW        34.654       33.153       at most 34.0
standard-cell power, idle, mW             0.693        0.596        lower than 1.1's
standard-cell power, partial load, mW     9.724        9.258
setup func SS, ps                         +17.2        +12.9        at least 0
hold func SS / FF, ps                     +17.7 / +7.8 +23.6 / +8.2 at least 0
setup shift SS, ns                        +5.31        +5.30        at least 0
IR drop VDD / VSS                         1.54 / 1.77% 1.73 / 1.68% at most 3%
SLVT cells                                8.1%         4.0%         at most 28%
wire length, um                           389,063      388,356
========================================  ===========  ===========  ================

Release 1.1's figures are those of this run's ``lopperon_spu_eco1`` configuration, which equal release 1.1 run 2's.
The hold buffer counts come from ``make report-repair`` on the working build of the same commit, whose DEF equals this run's (below), and the power at three loads from ``make check-power`` in this run.
The own checks of release 1.2 passed 6 of 6, the scan check shifting through every chain in the order of the chain order view, which equals the stitch's list.
ECO 1's mutants, judged in both ECO 1's and release 1.2's configurations, caught 29 of 30 and 19 of 20 in control logic.

Layout identity
---------------

.. code-block:: text

   release 1.0  6_final.def  sha256 565d6e7dd3885592731471bcb07f743bc5cfa1be36f5bcde1ca7797cfc671c5b
                6_final.gds  without its dates 18a21e539afde2a9bcb55551a4eca199e240651cd8c7f9fd1ca5f2ad7b81f48a
   release 1.1  6_final.def  sha256 c8bfe766d8320c13e174756ecf9d45aacfff210e6c97e7b77dcbb8521e91c395
                6_final.gds  without its dates 2e0b950df837ac455dcf67e2314db9bab07074e697230e53e36c2a5b64364db4
   release 1.2  6_final.def  sha256 8dca7ee9165857fd9f4253ca7092d444d6cfe75389860169f79ae6eb6bd6b279
                6_final.gds  without its dates 4b4feb04809c1fa7ae374f6c7e4361c498cd960d95ad5ea7c4f484b501af5611

Releases 1.0 and 1.1 rebuild exactly, with the digests of release 1.1 run 2, so ``make`` and ``make eco1`` still give the released databases.
Release 1.2's DEF and date-free GDS digest equal those of the working build of the same commit.
The LEF of release 1.2 holds release 1.1's 697 pins, each pin's text equal, and ``pin_order`` is the same file.

Not run
-------

The views of release 1.1 are no longer written in the release run, so its views check (18 of 19 in release 1.1 run 2) was not repeated.
The drc group ran on 77 of the die's 384 windows for each configuration, as before.
The equivalence check of release 1.2's final database with ECO 1's RTL by the equivalence checker (``make equiv-r12``, equivalent, and not equivalent against release 1.0's RTL) ran on the working build, not in this run.
