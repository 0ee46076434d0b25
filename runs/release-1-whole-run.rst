Release run 1 of commit bf19e68
===============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit bf19e68 with an empty build folder and an empty HOME, in 36 minutes, followed in the same target by ``make views`` and ``make check-views``.

.. code-block:: text

   figures: bench_block_interval_cycles=128 bench_latency_cycles=144 synth_cells=39331 die_area_um2=36280
            core_area_um2=34619 cell_area_um2=8027.1 power_mw=53.931 setup_slack_ns=0.027631 hold_slack_ns=0.00775
   SIGNOFF PASS lopperon_spu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slvt: 3922 of 48460 standard cells are SLVT, 8.093% (limit 28%, 13568 cells)
   gating: 11431 of 11570 flops behind a clock gate, 98.80% (at least 92%), 181 clock gates
   power: idle standard-cell power is 2.0% of full load (at most 15%)
   power: partial standard-cell power is 28.1% of full load (at most 40%)
   checks: all 6 passed
   views: all 19 checks passed

Every figure equals that of runs 6 and 7, so no new row was recorded in ``runs/signoff.csv``.
The GDS of this run has a different checksum from the one of the working build on which the extra DRC seeds ran, so the DRC coverage of that record is not yet shown to hold for this GDS byte for byte.
The integration notes and the README's release section are not yet written from this run.
