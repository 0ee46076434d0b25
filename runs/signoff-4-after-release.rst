Whole sign-off run 4: the records' commit against the release
==============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 8c24819 with an empty build folder and an empty HOME, in 20 minutes.
That commit holds the release commit bf19e68 with the records, documents, record scripts and DRC targets added after it, and the pending row of the DRC window coverage under the project's own key.

.. code-block:: text

   figures: bench_block_interval_cycles=128 bench_latency_cycles=144 synth_cells=39331 die_area_um2=36280
            core_area_um2=34619 cell_area_um2=8027.1 wire_length_um=3.8821e+05 power_mw=53.931 period_ns=0.741
            setup_slack_ns=0.027631 hold_slack_ns=0.00775 timed_endpoints=50178 exceptions=17
            excepted_endpoints=88 max_delays_ns=32.223
   SIGNOFF PASS lopperon_spu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all 6 passed
   views: all 19 checks passed

   6_final.def  sha256 565d6e7dd3885592731471bcb07f743bc5cfa1be36f5bcde1ca7797cfc671c5b
   6_final.gds  without its dates (scripts/gds_digest.py)
                18a21e539afde2a9bcb55551a4eca199e240651cd8c7f9fd1ca5f2ad7b81f48a

The DEF and the date-free GDS digest equal those of release run 2, and every file of ``build/views`` equals release run 2's byte for byte, so the commits after bf19e68 change nothing that the release builds.
The release bars passed with the pending row present: the sign-off reads a row under another name than the design's as the project's own.
