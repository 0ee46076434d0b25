Spare base, run 2: the metal-only trial
=======================================

The metal-only stage (``flow/metal_only.tcl``) takes a change file on named spares, refuses any change below the metal, routes the changed nets alone with every other net held, and splices their wiring into a copy of the spare base.
``make metal-trial`` runs it on the base with ``eco/metal_trial.tcl``, whose changes keep the function, in the flow variant ``spare_trial``; ``make metal-trial-check`` judges it with ``signoff/lopperon_spu_spare_trial.toml``.
The trial is no release and is not part of ``make signoff``.

The change
----------

=================================================  ==========================================================
Change                                             Nets
=================================================  ==========================================================
``spare_g08_inv`` and ``spare_g28_inv`` in series  ``u_cost._1355_`` now ends at ``spare_g08_inv/A``, the new
ahead of ``u_cost.c_valid``'s D input (9.6 um      nets ``metal_trial_inv_a`` and ``metal_trial_inv_b``, and
apart; 416 ps of setup and 50 ps of hold slack     the tie nets ``spare_g08_low`` and ``spare_g28_low``
at that pin)
``spare_g19_flop`` clocked from                    the leaf and ``spare_g19_low``
``clknet_leaf_1_u_window_buffer__02049_``, its
output open
``spare_g19_icg`` on the same leaf, its enable     the same
left tied low
=================================================  ==========================================================

The leaf is the one whose sinks keep the most hold margin (22.7 ps at their inputs) among the leaves within 3 um of a spare flop, found by a query of every such leaf's sinks on the base.
The stage's log lists the seven changed nets; the held route routed them in the scratch copy with no violation, and 52,025 nets were held.

Result
------

The base's final DEF had sha256 3b8a7e75…, the digest that ``make metal-trial-check`` checks before it judges (run 28, on the working build of commit 995091a):

.. code-block:: text

   6_final.def: OK
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed, 114 s
   PASS  slack        36 of 36 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 161 s
   PASS  routing      6 of 6 items passed, 347 s
   PASS  drc          3 of 3 items passed, 439 s
   PASS  clocks       16 of 16 items passed, 645 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PARTIAL lopperon_spu_spare_trial (not signed off): 12 passed; not run: lock, coverage, ...
   info 4 spares connected on purpose, checked for presence and place only: spare_g08_inv spare_g19_flop spare_g19_icg spare_g28_inv
   SPARE CHECK PASS

=======================  ==============  ==============
Figure                   Spare base      Trial
=======================  ==============  ==============
cells added              446             0
cells removed            0               0
cells resized            0               0
cells moved              0               0
nets rerouted            50              7 (goal: at most 7)
setup, func at SS        +12.927 ps      +12.927 ps
hold, func at FF         +8.198 ps       +8.198 ps
hold, func at SS         +23.576 ps      +23.576 ps
setup, shift at SS       +5.297 ns       +5.297 ns
port register skew       13.384 ps       13.389 ps
clock skew               32.273 ps       32.277 ps
wire length              388,688 um      388,723 um
=======================  ==============  ==============

The base's figures are those of its frozen check against release 1.2 (run 27); the trial's are against the base, whose cells, taps and fill the ``base_layers`` item holds in their places.

What failed on the way
----------------------

* The database refused to reconnect a spare (ODB-0370), since the combinational spares are dont_touch. The stage lifts the flag on a spare around its own edit and sets it again, and refuses an edit on a design cell under dont_touch.
* The first trial used ``clknet_leaf_14_core_clk``, the leaf nearest ``spare_g24_flop``. The extra load delayed its 17 sinks by 1.8 to 2.0 ps at FF and 3.3 to 3.5 ps at SS, and the hold slack at ``results_taken[1]/SI`` fell from 9.62 to 7.24 ps at FF, below the base's worst end (8.20 ps). Its check also ran the limits' goals without the bench and placement groups, which give their figures, and ended in an error on three goals. The trial now takes the leaf by hold margin and runs those groups.
* The stage first took any change that moved a pin. It now stops on a changed net without exactly one driver and a load (a spare's emptied tie net aside) and on an open input of a design cell. Bad change files stopped as they should: a second driver on ``u_cost._1355_`` (``Net u_cost._1355_ has 2 drivers and 2 loads after the change``), ``u_cost.c_valid``'s SI left open (``is left open``), an edit of ``scan_out_0__buffer5203`` (``is dont_touch and no spare``) and a net created with no pin.

Not checked
-----------

The trial's sign-off run leaves out the groups that the base's whole run covers and that a metal-only change cannot move (lock, coverage, mutants, size, structure, crossings, macros, grid, power, IR drop and the record); the gate-level runs and the RTL check were not run on it either.
The held route keeps the LEF's spacing, not the non-default rule's, to held clock nets (``runs/spare-1-groups-and-placement.rst``).
