Release run 2 of commit bf19e68
===============================

``make signoff SIGNOFF_FLAGS=--release`` ran again on a fresh clone of the release commit bf19e68 with an empty build folder and an empty HOME, on another machine than release run 1, in 18 minutes, followed in the same target by ``make views`` and ``make check-views``.
The extra DRC draws (``runs/drc-1-window-coverage.rst``), the records of ``runs/closure-1-paths-repair-tree.rst`` and the figures of the integration notes and the README were all taken from this build.

.. code-block:: text

   figures: bench_block_interval_cycles=128 bench_latency_cycles=144 synth_cells=39331 die_area_um2=36280
            core_area_um2=34619 cell_area_um2=8027.1 wire_length_um=3.8821e+05 power_mw=53.931 period_ns=0.741
            setup_slack_ns=0.027631 hold_slack_ns=0.00775 timed_endpoints=50178 exceptions=17
            excepted_endpoints=88 max_delays_ns=32.223
   SIGNOFF PASS lopperon_spu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slvt: 3922 of 48460 standard cells are SLVT, 8.093% (limit 28%, 13568 cells)
   gating: 11431 of 11570 flops behind a clock gate, 98.80% (at least 92%), 181 clock gates
   power: idle standard-cell power is 2.0% of full load (at most 15%)
   power: partial standard-cell power is 28.1% of full load (at most 40%)
   checks: all 6 passed
   views: all 19 checks passed

Every figure equals that of release run 1 and of runs 6 and 7, so ``runs/signoff.csv`` is unchanged.
The floorplan check, run afterwards in the same build folder (``make floorplan-check``, which placed the design again), passed with 63.8% at the start.

Layout identity
---------------

.. code-block:: text

   6_final.def  sha256 565d6e7dd3885592731471bcb07f743bc5cfa1be36f5bcde1ca7797cfc671c5b
   6_final.gds  sha256 9c4fb14413ebfeb239f127acdf548166d597353922777013ed4f793fe5f651d3
   6_final.gds  without its dates (scripts/gds_digest.py)
                18a21e539afde2a9bcb55551a4eca199e240651cd8c7f9fd1ca5f2ad7b81f48a  (6,806,227 records, 238 dates zeroed)

The GDS writer stamps the library and each structure with the time of the merge, which is why the GDS of release run 1 had another checksum than the working build's.
``scripts/gds_digest.py`` hashes the file with those dates set to zero, and fails on a file cut short (seen on the first megabyte of this GDS: ``no ENDLIB record``).
The extra DRC draws ran on this GDS file itself.

Timing at the other corners and modes, from the same run's reports: hold +17.8 ps in func at SS, setup +5.31 ns in shift at SS, port skew at most 10.1 ps at SS against the bound of 37 ps, IR drop 1.54% on VDD and 1.77% on VSS.
