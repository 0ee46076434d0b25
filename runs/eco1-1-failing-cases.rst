ECO 1: the failing cases on the released RTL
============================================

The testbench patch of functional ECO 1 (``eco/tb.patch``) was written first, and run on the RTL of release 1.0 (``rtl/``, unpatched) with the testbench patch alone applied, in Verilator 5.046 and in the four-state simulator.
``make check-crossings-eco1 CROSSINGS_RTL=rtl`` repeats it: it builds the patched testbench with the checker bound to the crossings and runs ``core_reset_sweep``, ``status_reset``, ``core_reset`` and ``ring_reset``, all four of which fail.
The testbench stops a run at its eighth miss, so each run below shows its first eight.
The lines below come from the first form of the patch, which had the checks in the testbench itself; after the split into testbench and checker the same misses appear, with the port-level ones from the testbench and the rest from the checker.

.. code-block:: text

   crossings: 0 of 4 runs passed (1 s)
   FAIL: crossings: core_reset_sweep, status_reset, core_reset, ring_reset

Configuration crossing after a core reset
-----------------------------------------

``+test=core_reset_sweep`` fails in both simulators.
At every core reset the released core loads the configuration at edge ``m + 3``, with a synchronized request that has not toggled since the edge before, which was still in reset (check a).
In the failing case the ring's write of ``run`` 0 and ``clear_errors`` 1 changes the transfer word 147 ps before that load (check b).
The testbench then puts into the register the mix that the ring never sent, ``11``, and a status read through the ring port shows it: the core runs on ``run`` 1 with ``clear_errors`` 1 until the transfer's own toggle loads ``10``.

.. code-block:: text

   MISS   643.447 ns core_reset_sweep: crossing: configuration loaded at core edge 868 with cfg_req_sync 1 after 1 and core_reset 1 at the edge before
   MISS   643.817 ns core_reset_sweep: crossing: cfg_xfer_q changed from 01 to 10 147 ps before the configuration load at core edge 868
     643.817 ns  cfg_core_q set to 11, a mix of the changing words
   MISS   869.300 ns core_reset_sweep: status transfer at edge m + 3, early: run 1 and clear_errors 1, not a configuration that the core may apply here
   MISS  1889.300 ns core_reset_sweep: status offset -13 half periods, early: run 1 and clear_errors 0, not a configuration that the core may apply here
   BENCH FAIL: 8 misses in test=core_reset_sweep

The existing run ``core_reset`` fails under the patched testbench too, through the 1.1 rule: ``desc_ready`` rises before a configuration has crossed after the reset, and no load comes within the bound, because the released ring never sends again after a core reset.

.. code-block:: text

   MISS  1296.638 ns core_reset: desc_ready after edge 1749 before the configuration crossed after the core reset
   MISS  1325.167 ns core_reset: crossing: no configuration loaded 42978 ps after edge m + 3, core edge 1730 is edge m + 3

Status crossing after a ring reset
----------------------------------

The design review of the change (E1) showed that a status read can return a word that the core never sent.
``+test=status_reset`` deposits the power-on state of that case at time 0: the core's status request at 1, its acknowledge synchronizer at 0 and a status word of ``5a5a`` that the core never loaded.
The released ring loads that word at its first edge out of reset, and the first read that the ring takes, at edge ``m + 6``, returns it.
After a ring reset of one edge, the released ring also loads a word that the core had loaded before its hold-off ended (E7).

.. code-block:: text

   MISS    73.300 ns status_reset: crossing: status_ring_q loaded 5a5a at ring edge 8, edge m + 3, before the hold-off ended
   MISS   279.300 ns status_reset: status 5a5a captured at ring edge 11, edge m + 6, is not a word that the core sent after the hold-off
   MISS  1112.129 ns status_reset: err_template 0 after the ninth template beat at core edge 1500, edge m + 12
   MISS  2413.300 ns status_reset: crossing: status_ring_q loaded 0042 at ring edge 242, edge m + 5, a word that the core loaded before the hold-off ended
   BENCH FAIL: 8 misses in test=status_reset

The ``err_template`` miss is the 1.1 rule for the window after a core reset: the released core takes ``clear_errors`` 1 at edge ``m + 3`` and so drops the ninth beat's error, where 1.1 keeps the reset value until the configuration has crossed.

With the RTL patch applied
--------------------------

Every run of the bench list and both new runs pass in Verilator and in the four-state simulator on ``rtl/`` with ``eco/rtl.patch`` applied, with and without the checker, ``make check-crossings-eco1`` passes, and the sign-off's bench group passes on the same copy (``runs/release-1.1-whole-run.rst``).
The twelve runs of the sign-off's bench, built without the checker, pass on the released RTL too, so only the new runs with the checker show the fault.
Across 186 core resets of the two new runs the slowest crossing took 30.4 ns from edge ``m + 3``, against the bound of 43 ns.
