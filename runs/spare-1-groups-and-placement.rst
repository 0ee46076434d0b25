Spare base, run 1: groups, placement and the base's sign-off
===========================================================

The spare base is release 1.2's routed layout with groups of spare cells in its rows (specification, section Spare cells).
``make spare`` copies release 1.2's final database into the flow variant ``spare``, runs ``flow/spare/spare.tcl`` on it, routes the tie nets with every other net held (``flow/held_route.tcl``, ``scripts/held_route.py``), reads the spliced DEF back (``flow/spare/read_layout.tcl``) and runs the flow's final report and GDS merge.
Release 1.2's final DEF is the one of its release, sha256 8dca7ee9…, rebuilt in this working build.

Route with the nets held
------------------------

The held route was tried first on release 1.2's own layout: five routed nets had their wiring removed and were routed again in a scratch copy in which the other 51,975 nets were special wiring.
The router read the copy without a warning and routed the five nets with no violation in 4 s.
Read back, each held wire kept its shape: the regular wires' half-width extensions came back as the ends of the special wires (``( 3609 54588 12 ) ( 5409 54588 12 )`` as ``( 3597 54588 ) ( 5421 54588 )`` on M4), and each patch (``RECT ( -9 8 9 20 )``) as a special wire of its own height.

Groups
------

Three placements were tried before the one that the base keeps.

=======  ===========================  ======  =====  ========  ===========  ==================================
Attempt  Pitch (control / lanes)      Groups  Cells  Area um2  Utilization  Result
=======  ===========================  ======  =====  ========  ===========  ==================================
A        11 / 36 um, two inverters    69      683    70.7      64.03%       over the 64.0% goal
B        12 / 48 um, one inverter     49      436    48.1      63.97%       flops 25.0 um, lanes 44.8 um out
C        12 / 40 um, pairs at their   50      446    49.4      63.97%       every bound met
         own points
=======  ===========================  ======  =====  ========  ===========  ==================================

Attempt A followed the first plan, with each sequential pair in the control group nearest the middle of a 22 um square and 14 lane groups at 36 um.
Release 1.2 starts at 63.83%, not 63.8%, so the room below 64.0% is 59.4 um2, and A's 70.7 um2 took the start to 64.03% (``FAIL`` in the floorplan check's utilization item).
Attempt B dropped the second inverter of each group and widened the pitches, which cut the area to 48.1 um2, but the sequential pairs, placed at their group's point, were up to 25.0 um from a control cell (bound 24), and the lanes, at 48 um, up to 44.8 um from a lane cell.
Attempt C places each control pair at the middle of the control cells of its 24 um square, and a lane group's pair at its own point, with the lanes at 40 um.

The floorplan check of the kept base (``make floorplan-check-spare``):

.. code-block:: text

   ok   spare utilization: 63.97% at the start with the spares, 63.83% without, 0.143 points for 49.4 um2 of 59.4 um2 below the goal (64.0% at most)
   info spare groups: 50 groups, 45 control (19 sequential), 5 lanes (4 sequential)
   ok   control reach inv: 10.10 um at most to the nearest of 50 inv spares, from u_sorter._2563_ to spare_g29_inv (bound 12)
   ok   control reach buf: 11.07 um at most to the nearest of 50 buf spares, from u_sorter._2567_ to spare_g28_buf (bound 12)
   ok   control reach xor: 10.39 um at most to the nearest of 50 xor spares, from u_sorter._2567_ to spare_g29_xor2 (bound 12)
   ok   control reach flop: 18.85 um at most to the nearest of 23 flop spares, from u_sorter.res_data[0]$_DFF_P_ to spare_g24_flop (bound 24)
   ok   control reach icg: 18.60 um at most to the nearest of 23 icg spares, from u_hypothesis._0731_ to spare_g08_icg (bound 24)
   ok   lane reach inv: 38.56 um at most to the nearest of 50 inv spares, from gen_lane[1].u_lane.near0_l2[1]$_DFF_P_ to spare_g42_inv (bound 40)
   ok   lane reach flop: 50.68 um at most to the nearest of 23 flop spares, from gen_lane[15].u_lane.blend0_l3[4]$_DFF_P_ to spare_g48_flop (bound 80)

The other combinational kinds reach 10.2 to 10.5 um from control cells and 37.3 to 38.2 um from lane cells.
The stage counts one more lane group than the check (44 and 6), because the check calls a group a control group when a control cell lies within 12 um of its middle.

Passes of placement and routing
-------------------------------

A flop, a clock gate and an XOR have M2 shapes of their own, which can meet a held M2 wire above the filler that they replace, and a held wire can shut a pin in.
The first pass of attempt C left 50 violations (17 shorts, the rest end-of-line and corner spacing), each between a held net and a spare or its tie net.
Each pass keeps the spares clear of the places of the last pass's violations, widened to the whole held wire that a violation meets, since a spare moved along the row met the next stretch of the same wire; with the violation's box alone, attempt C did not converge in six passes (one short against ``clknet_0_u_sorter__0469_`` came back at each).
The kept base needs eight passes, in 2 minutes 51 s:

======  ========================================================
Pass    Router result
======  ========================================================
1       50 violations
2       stopped: no access point for ``spare_g50_oa21/B``
3 to 7  6, 11, 6, 2 and 2 violations
8       0 violations
======  ========================================================

The 446 spares took the place of 526 filler and decap cells, and 578 new fill cells (``REFILL_*``) fill what those left free.
``scripts/check_spares.py`` holds the routed and the final DEF to the placement stage's spares, and the spare list (``floorplan/spares.txt``) is written from the final DEF.

Sign-off
--------

The base's whole sign-off run (run 27, ``signoff run signoff/lopperon_spu_spare.toml --record`` on the working build of commit 831500c, whose DEF, sha256 3b8a7e75…, the later commits rebuild unchanged) gave SIGNOFF PASS in 11 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 139 s
           note: clock_tree: frozen.except allows 46 changes
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  routing      6 of 6 items passed, 328 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  ir           2 of 2 items passed, 588 s
   PASS  clocks       16 of 16 items passed, 652 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=7789.4 wire_length_um=3.8869e+05 power_mw=52.77 period_ns=0.741 setup_slack_ns=0.012927 hold_slack_ns=0.008198 ...
   SIGNOFF PASS lopperon_spu_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==============  ================
Figure                              Release 1.2     Spare base
==================================  ==============  ================
placed cells                        45,254          45,700
cell area                           7,740.0 um2     7,789.4 um2
starting utilization                63.83%          63.97%
power, sign-off workload            52.769 mW       52.770 mW
setup at SS / hold at FF            +12.9 / +8.2    +12.9 / +8.2 ps
static IR drop, VDD                 1.73%           1.73%
wire length                         388,356 um      388,688 um
frozen cells added, moved, removed  (none)          446, 0, 0
==================================  ==============  ================

The frozen check holds ports, pins, pin order, outline, placement and clock tree to release 1.2's final DEF; its clock tree item counts the 23 spare flops and 23 spare clock gates as new cells (46 changes, under ``except``).
Its first run, before the ``except`` entry, failed on those 62 changes of attempt A.
The wiring of the 50 tie nets adds 332 um; no other net changed, so setup and hold equal release 1.2's.

The floorplan check was seen to fail on bad copies of the base: a spare moved by one site, a spare output connected, a missing spare, a group moved 30 um away (reach 12.80 um against 12), a list without group 50 against the full layout, a spare set to PLACED and an open spare input.
The chain trace, scan check and gating check leave out the spare flops whose output is open, and fail when one has its output connected (``SI of spare_g01_flop comes through TIELOx1_ASAP7_75t_R spare_g01_tielo``, ``1 nets have more than one driver``) or its clock on an undriven net.

Not checked
-----------

The held route keeps the LEF's spacing to held clock nets, not their non-default rule's, as the sign-off's routing group notes too: two tie nets run at 18 and 24 nm from clock leaves whose rule asks for 36 and 48 nm.
The tie nets are static, but a fix that routes a switching net the same way can couple to a clock.
