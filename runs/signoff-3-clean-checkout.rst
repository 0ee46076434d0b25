Whole sign-off run 3 from a clean checkout
==========================================

``make signoff`` ran on a fresh clone of commit 33780c6 with an empty build folder and an empty HOME.
It rebuilt the macro from synthesis to GDS with the ECO, ran the whole sign-off command and then the own checks, in 34 minutes:

.. code-block:: text

   figures: bench_block_interval_cycles=128 bench_latency_cycles=144 synth_cells=39331
            core_area_um2=34619 cell_area_um2=8027.1 power_mw=53.931
            setup_slack_ns=0.027631 hold_slack_ns=0.00775
   SIGNOFF PASS lopperon_spu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slvt: 3922 of 48460 standard cells are SLVT, 8.093% (limit 28%, 13568 cells)
   gating: 11431 of 11570 flops behind a clock gate, 98.80% (at least 92%), 181 clock gates
   power: idle standard-cell power is 2.0% of full load (at most 15%)
   power: partial standard-cell power is 28.1% of full load (at most 40%)
   checks: all 6 passed

Every figure equals that of whole sign-off run 2, so the flow repeats exactly with its pinned threads and seeds, and the record check now compares against ``runs/signoff.csv`` and passes.
The commits between 83512a5 and 33780c6 changed the picture script, the synthesis stamp, the floorplan check, the CI target and the documents, none of which moves the layout.
