Release 1.6 whole run
=====================

Release 1.6 run 1 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 303c0a8, with an empty build folder and an empty HOME.
It rebuilt releases 1.0, 1.1 and 1.2, the 1,500 MHz grade, the derivative at eight lanes, the spare base and release 1.6 from synthesis, ran the whole sign-off with the release bars for all seven configurations and the own checks of each layout, and wrote and checked the views of release 1.2, the grade, the derivative, the spare base and release 1.6, in 148 minutes.
Every configuration but release 1.6 gave SIGNOFF PASS. Release 1.6's sign-off run failed, because ``make signoff`` built ECO 2's RTL-only copy for synthesis and not the patched copy of RTL and bench that its configuration reads, which the working build had from earlier targets:
``make ci`` on another fresh clone of the same commit ran beside it for its first 36 minutes, so the run took longer than release 1.5's 117 minutes.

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
   SIGNOFF PASS lopperon_spu_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: all 6 passed
   FLOORPLAN CHECK PASS
   SPARE CHECK PASS
   views: all 19 checks passed
   lef pins: PASS
   clock spacing: the spare base fails on spare_g20_low spare_g24_low alone, as expected
   SIGNOFF FAIL lopperon_spu_eco2 (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim,
     rtl, macros, power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults
           fail files: 10 named files do not exist: build/eco2/src/rtl/spu_sync.v, ...
           error run: the design's bench: there is no file build/eco2/src/tb/lopperon_spu_tb.sv
   crossings: 4 of 4 runs passed (2 s)
   checks: all 6 passed
   FLOORPLAN CHECK PASS
   SPARE CHECK PASS
   clock spacing: PASS 40 rule nets on M2 to M7, no spacing below the rule and no short (7 s)
   layer comparison: PASS, 12 masks differ from M1 up: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   layer comparison: FAIL, 14 layers below M1 changed (...)   (the copy with one cell moved, as required)
   views: all 19 checks passed
   ok   shapes: 697 pins with the same layers and rectangles

Release 1.6's groups that read only the layout and the synthesized netlist passed in it (placement, grid, structure, crossings, equivalence, slack, frozen, routing, LVS, DRC, clocks and the rest, 19 in all), and the own checks that follow the sign-off built the patched copy and passed.
Commit cdcbf73 makes ``make signoff`` build the patched copy first.
In the same build, once the copy existed, release 1.6's configuration alone was run again with the release bars (run 36):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 100 s
   PASS  mutants      9 of 9 items passed, 151 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  gatesim      24 of 24 items passed, 400 s
   PASS  rtl          7 of 7 items passed, 427 s
   PASS  power        4 of 4 items passed, 429 s
   PASS  ir           2 of 2 items passed, 555 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lopperon_spu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

A whole release run of commit cdcbf73 was not made in this release, since it takes about two and a half hours.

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
   release 1.6  6_final.def  sha256 164e86327e6ccfe5b60138a26a1273a3497181a96a54268fbff7bfaf5a6a2a1d
                6_final.gds  without its dates 7af7079ee93e85688a61bf8e8c15892c58807d5d3c006eff8b4f4ce88001f501

Releases 1.0 to 1.5 rebuild exactly, with the digests of ``runs/release-1.5-whole-run.rst``, and the build of release 1.6 checked the spare base against release 1.5's digests before its stage.
Release 1.6's DEF and date-free GDS digest equal those of the working build of run 34 (``eco2-2-stage-and-signoff``), so ``runs/signoff.csv`` keeps the rows that run 34 wrote.

Not run
-------

The drc group ran on 77 of the 384 windows of each 16-lane configuration and on 74 of the derivative's 368, as before; the own check of the windows never drawn is run outside the release run (``signoff/pending``).
The views of release 1.1 are not written in the release run.
