Release 1.5 whole run
=====================

Release 1.5 run 1 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit ab1954c, with an empty build folder and an empty HOME.
It rebuilt releases 1.0, 1.1 and 1.2, the 1,500 MHz grade, the derivative at eight lanes and the spare base from synthesis, ran the whole sign-off with the release bars for all six configurations and the own checks of each layout, and wrote and checked the views of release 1.2, the grade, the derivative and the spare base, in 117 minutes.
Another job ran the DRC deck on the derivative's undrawn windows on four cores for most of that time, so the run took longer than release 1.4's 86 minutes.

.. code-block:: text

   SPARE CHECK PASS          (the spare base's routed and final DEF against its placement stage)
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
   SIGNOFF PASS lopperon_spu_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: all 6 passed
   FLOORPLAN CHECK PASS
   SPARE CHECK PASS
   views: all 19 checks passed
   lef pins: PASS

The spare base's sign-off figures
---------------------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  routing      6 of 6 items passed, 246 s
   PASS  drc          3 of 3 items passed, 477 s
   PASS  ir           2 of 2 items passed, 484 s
   PASS  clocks       16 of 16 items passed, 594 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lopperon_spu_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

==========================================  =============  ===============  =========================
Figure                                      Release 1.2    Spare base       Goal or limit
==========================================  =============  ===============  =========================
setup func SS, ps                           +12.9          +12.9            at least 0
hold func SS / FF, ps                       +23.6 / +8.2   +23.6 / +8.2     at least 0
setup shift SS, ns                          +5.30          +5.30            at least 0
power_mw, sign-off workload                 52.769         52.770           at most 53.3
cell_area_um2                               7,740.0        7,789.4          at most 7,790
placed cells                                45,254         45,700
starting utilization (floorplan check)      63.83%         63.97%           at most 64.0%
static IR drop, VDD                         1.73%          1.73%            at most 3%
frozen cells added / moved / removed        (start)        446 / 0 / 0      placement and clock tree
nets rerouted against release 1.2           (start)        50               the 50 tie nets
wire length, um                             388,356        388,688
==========================================  =============  ===============  =========================

The floorplan check on the run's base gave the reach of run 27: 10.10 to 11.07 um from a control cell to the nearest combinational spare of each kind (bound 12), 18.85 um to a flop and 18.60 um to a clock gate (bound 24), and 37.3 to 38.6 um (bound 40) and 46.9 to 50.7 um (bound 80) from lane cells.
Every figure of the spare base equals run 27's, so ``runs/signoff.csv`` keeps the rows that run 27 wrote, and the record check passed on them.
The views check of the base passed 19 of 19, its LEF holds release 1.2's 697 pins by name, edge and order (``scripts/compare_lef_pins.py`` against the run's release 1.2 views), and its spare list equals ``floorplan/spares.txt``.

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
   spare base   6_final.def  sha256 3b8a7e75f16988fc949fb69c20f41e16d74b79355d9e9a3436e5664fb56ca7dd
                6_final.gds  without its dates f625b30a3446275203ab16aec625573146755474c78adb683bc2f046fce063c3

Releases 1.0 to 1.4 rebuild exactly, with the digests of ``runs/release-1.4-whole-run.rst``.
The spare base's DEF and date-free GDS digest equal those of the working build, which was built three times from release 1.2's database with the same DEF, and its DEF is the base that the metal-only trial (run 28) checked by digest.

Not run
-------

The metal-only trial is no release and is not part of the run; it was judged on the working build (``runs/spare-2-metal-trial.rst``).
The drc group ran on 77 of the 384 windows of each 16-lane configuration and on 74 of the derivative's 368, as before, and the own check of the windows never drawn was not run on the spare base (``signoff/pending``).
The views of release 1.1 are not written in the release run.
