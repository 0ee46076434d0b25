# Lopperon-SPU

Lopperon-SPU is the motion-vector-difference sign predictor of each video decoder core, hardened as one ASAP7 macro (`lopperon_spu`) at 1.35 GHz, with a second speed grade at 1.5 GHz in the same outline and pins, a derivative at eight lanes (`lopperon_spu_l8`) in an outline of its own, a base of the 1.35 GHz grade with spare cells for fixes in metal only, and release 1.6, that base with a functional fix in its metal layers.
For an inter block with up to four nonzero MVD components it scores all sign hypotheses, up to 16, by bilinear template matching over 16 interpolation lanes, sorts the costs and returns the signed MVDs that the coded index selects.
It holds ten fakeram7_64x256 SRAMs: eight window banks and two template banks.

![Layout of the 1,500 MHz grade](runs/layout.png)

The layout of the 1,500 MHz grade from release 1.3's release run (run 22 in [runs/index.rst](runs/index.rst)), drawn by `scripts/layout_picture.py` (`make layout-picture`) without routing: the ten SRAMs by name, the standard cells coloured by unit with the 16 lanes shaded along the spine, and the 667 interface pins on the west edge by interface.
The 1,350 MHz grade has the same floorplan; its lanes lie in order along the spine, and its west strip holds fewer port cells.

## Targets and results

Both grades are measured in release 1.3's release run ([runs/release-1.3-whole-run.rst](runs/release-1.3-whole-run.rst)), which rebuilt release 1.2 exactly: the sign-off figures come from the whole sign-off run of each configuration, and the own checks and the views check from the same `make signoff`.
The derivative at eight lanes, `lopperon_spu_l8`, is measured in its whole sign-off run 25 ([runs/l8-2-closure.rst](runs/l8-2-closure.rst)), the spare base in its whole sign-off run 27 ([runs/spare-1-groups-and-placement.rst](runs/spare-1-groups-and-placement.rst)) and release 1.6 in its whole sign-off run 34 ([runs/eco2-2-stage-and-signoff.rst](runs/eco2-2-stage-and-signoff.rst)), each with its own checks and views check on the same layout.
Where the 1,500 MHz grade's limit differs, it is given after the slash, and where the derivative's differs, in brackets.

| Target | Specification | 1,350 MHz grade (release 1.2) | 1,500 MHz grade (release 1.3) | Derivative, 8 lanes (release 1.4, run 25) | Spare base (release 1.5, run 27) | Release 1.6, ECO 2 (run 34) |
|---|---|---|---|---|---|---|
| core clock | 741 ps / 666 ps | 741 ps | 666 ps | 741 ps | 741 ps | 741 ps |
| setup at SS, 0.63 V, 100 C, 5% OCV, 22 ps uncertainty | slack at least 0 | +12.9 ps (func), +5.30 ns (shift) | +10.6 ps (func), +5.31 ns (shift) | +34.2 ps (func), +5.30 ns (shift) | +12.9 ps (func), +5.30 ns (shift) | +2.6 ps (func), +5.30 ns (shift) |
| hold at SS and FF, 10 ps uncertainty | slack at least 0 | +23.6 ps at SS, +8.2 ps at FF | +24.4 ps at SS, +5.3 ps at FF | +24.9 ps at SS, +8.3 ps at FF | +23.6 ps at SS, +8.2 ps at FF | +23.6 ps at SS, +8.2 ps at FF |
| port budgets, both modes | win 300 / 270, tpl 370 / 333, desc 333 / 300, res 370 / 333 ps, ring 4 ns | met (sign-off slack and sdc checks) | met (sign-off slack and sdc checks) | met (sign-off slack and sdc checks) | met (sign-off slack and sdc checks) | met (sign-off slack and sdc checks) |
| throughput, worst-case blocks | one every 128 cycles [256] | 128 cycles (testbench workload run) | 128 cycles (testbench workload run at 666 ps) | 256 cycles (testbench workload run) | 128 cycles (testbench workload run) | 128 cycles (testbench workload run) |
| latency, descriptor to result | at most 148 cycles [276] | 144 cycles | 144 cycles | 272 cycles | 144 cycles | 144 cycles |
| static IR drop per rail, SRAMs at 2.0 / 2.23 mW | at most 3% | 1.73% (12.1 mV) | 2.10% (14.7 mV) | 1.10% (7.7 mV) | 1.73% (12.1 mV) | 1.73% (12.1 mV) |
| SLVT cells | at most 28% | 4.0% | 9.7% | 2.0% | 4.0% | 4.0% |
| idle standard-cell power | at most 15% of full load | 1.8% (0.60 of 33.2 mW) | 2.1% (0.79 of 38.0 mW) | 3.0% (0.58 of 19.3 mW) | 1.8% (0.60 of 33.2 mW) | 1.8% (0.60 of 33.2 mW) |
| partial load, one worst-case block in four slots | at most 40% of full load | 27.9% (9.3 of 33.2 mW) | 28.1% (10.7 of 38.0 mW) | 29.0% (5.6 of 19.3 mW) | 27.9% (9.3 of 33.2 mW) | 27.9% (9.3 of 33.2 mW) |
| flops behind clock gates | at least 92% | 98.8% (11,431 of 11,574) | 98.8% (11,431 of 11,574) | 98.4% (8,618 of 8,761) | 98.6% (11,431 of 11,597, the 23 spare flops ungated) | 98.6% (11,431 of 11,597, the 23 spare flops ungated) |
| size | 40,000 synthesized cells planned, at most 80,000 [28,000, at most 56,000] | 39,288 synthesized, 45,254 placed | 39,554 synthesized, 45,916 placed | 27,298 synthesized, 32,737 placed | 39,288 synthesized, 45,700 placed (446 spares) | 39,095 synthesized, 45,700 placed (446 spares, 6 in use) |
| utilization | 62% at the start of the floorplan | 63.8% at the start, 67.7% routed | 63.9% at the start, 67.8% routed | 61.9% at the start, 65.2% routed | 64.0% at the start (63.97%), 67.9% routed | 64.0% at the start (63.97%), 67.9% routed |
| pin order held | the four wide interfaces on the west edge in the neighbor's order, the rest on the south edge [the same, on its own outline] | held: the frozen check against release 1.1's layout and the views check | held: the frozen check against release 1.2's layout and the views check | held: the frozen check against release 1.2's layout and the views check | held: the frozen check against release 1.2's layout and the views check | held: the frozen check against the spare base and the views check, pins equal shape for shape |
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS; own checks 6 of 6; views 19 of 19 | SIGNOFF PASS; own checks 6 of 6; views 19 of 19 | SIGNOFF PASS; own checks 6 of 6; views 20 of 20 | SIGNOFF PASS; own checks 6 of 6; views 19 of 19 | SIGNOFF PASS; own checks 6 of 6; views 19 of 19 |

The 1,500 MHz grade's own goals, against release 1.2 (the first three are `[[goal]]` entries of `signoff/lopperon_spu_1500.toml`):

| Figure | Release 1.2 | Goal | 1,500 MHz grade |
|---|---|---|---|
| power_mw (sign-off workload, SRAMs included) | 52.769 | at most 61.7 | 58.788 |
| cell_area_um2 (placed) | 7,740.0 | at most 8,520 | 7,758.1 |
| placed standard cells | 45,254 | at most 49,800 | 45,916 |
| starting utilization (floorplan check) | 63.8% | 62% within 2 points | 63.9% |
| hold buffers, all classes (`make report-repair-g1500`) | 2,236 | at most 2,400 | 1,650 |
| SLVT cells (`make checks-g1500`) | 4.0% | at most 28% | 9.7% |

The derivative's own goals, against release 1.2 (the first three are `[[goal]]` entries of `signoff/lopperon_spu_l8.toml`, from run 25):

| Figure | Release 1.2 | Goal | Derivative |
|---|---|---|---|
| power_mw (sign-off workload, SRAMs included) | 52.769 | at most 42.2 (80%) | 42.089 |
| cell_area_um2 (placed) | 7,740.0 | at most 5,805 (75%) | 5,601.2 |
| die area | 36,279.7 um2 | the frozen outline, 34,292 um2 | 34,292.2 um2 |
| hold buffers, all classes (`make report-repair-l8`) | 2,236 | at most 1,700 | 1,291 |
| SLVT cells (`make checks-l8`) | 4.0% | at most 28% | 2.0% |

The spare base's own goals, against release 1.2 (the first two are `[[goal]]` entries of `signoff/lopperon_spu_spare.toml`, from run 27):

| Figure | Release 1.2 | Goal | Spare base |
|---|---|---|---|
| power_mw (sign-off workload, SRAMs included) | 52.769 | at most 53.3 (1% over) | 52.770 |
| cell_area_um2 (placed) | 7,740.0 | at most 7,790 (the spares' 49.4 um2) | 7,789.4 |
| starting utilization with the spares (`make floorplan-check-spare`) | 63.83% | at most 64.0% | 63.97% |
| hold buffers, all classes (`make report-repair-spare`) | 2,236 | 2,236, release 1.2's repair kept | 2,236 (no cell of release 1.2 moved or removed) |
| setup at SS, hold at FF | +12.9, +8.2 ps | at least 0 | +12.9, +8.2 ps |
| largest distance from a control cell to a spare of each kind | | 12 um (24 um for the flop and clock gate) | 11.1 um (18.9 um) |

Release 1.6's own goals, against the spare base (the first three are `[[goal]]` entries of `signoff/lopperon_spu_eco2.toml`, from run 34):

| Figure | Spare base | Goal | Release 1.6 |
|---|---|---|---|
| nets_rerouted (frozen check) | | at most 17, the nets that the change file touches | 17 |
| power_mw (sign-off workload, SRAMs included) | 52.770 | at most 53.3 | 52.770 |
| cell_area_um2 (placed) | 7,789.4 | at most 7,790 | 7,789.4 |
| cells added, removed, resized or moved | | none (base_layers) | 0 |
| layers below M1 that differ from the spare base's GDS (`make compare-layers-eco2`) | | none | none; 12 masks from M1 up differ |
| wires closer to a clock net than its rule (`make spacing-check-eco2`) | 2 (`spare_g20_low`, `spare_g24_low`) | none | none |

Power, IR drop and every path through the SRAMs are estimates, because the fakeram7_64x256 views are typical only and carry no layout.

## Release 1.6

Release 1.6 is functional ECO 2 in the metal layers of the spare base: a coded index at or beyond the block's hypothesis count now selects entry 0 of the sorted list, the lowest cost, and still sets `err_index`.
Every cell, tap and filler of release 1.5 stays, no layer below M1 changes, and the pins, outline and power grid are release 1.5's.
The 1,500 MHz grade and the derivative have no spares and stay as released, without the change, and releases 1.0 to 1.5 are unchanged and rebuild with their digests.

![Changed region of release 1.6](runs/layout_eco2_change.png)

The changed region of release 1.6 from run 34, drawn by `scripts/change_picture.py` (`make picture-eco2`): the six spares in use in yellow, the changed nets by layer, the clock nets in cyan and the cells that the changed nets reach by name; the tie net `spare_g20_low`, which the change routes again, lies outside it at (77, 170) um.

- The specification's section Functional ECO 2 gives the rule, why it is made where the index is stored (72.7 ps of setup slack at the compare against 31.4 ps along the sorter's rank, read on the spare base before any mapping), and the gates; the interface document's error table gives the outcome by release. `eco2/rtl.patch` stores index 0 when the index is beyond the count, at the table's data inputs, where the layout makes the change.
- The model takes the index rule as an option, and the case generator writes a second case set, `tests/cases/eco2/`, which `make cases` compares too; the case files of releases 1.0 to 1.5 are unchanged. `eco2/tb.patch` points the bench at it and adds the index cases (every index beyond the count for one to eight hypotheses in both table halves, back to back, sixteen hypotheses with index 15, list mask 0, a core reset in mid-block, `err_index` read and cleared through the ring after single blocks). On release 1.5's RTL the bench fails on exactly the four runs that hold such an index (`make bench-eco2-on-release`).
- `eco2/change.tcl` connects six spares of groups 26 and 03, 3 to 5 um from the compare: a NOR2 per group for one index bit and, with the group's inverter, an OA21 for the next. Four NOR2 spares from four groups missed setup by 1.7 ps, because the compare's OAI21x1 drove all four legs ([runs/eco2-1-slack-and-mapping.rst](runs/eco2-1-slack-and-mapping.rst)).
- The metal-only stage (`make eco2`) refuses any change to a cell, routes only the 15 nets that the change touches (two more are removed) with every other net held, and keeps each held clock net's non-default spacing, a setting of this stage alone, so that the spare stage rebuilds release 1.5 with its digests. The change routes the two tie nets of S7 again (`reroute_net`), and an own check of every wire's spacing to the clock nets fails on release 1.5 and passes on release 1.6.
- `signoff/lopperon_spu_eco2.toml` signs it off with the 1,350 MHz grade's limits and a frozen check of base layers, ports, pins, pin order and outline against the spare base's final DEF, which the build holds to release 1.5's digests. `make compare-layers-eco2` finds no change below M1 and lists the masks that change (V1, M2 to M7 and the vias between them), and fails on a copy of the base with one cell moved.
- The hand-off views (`make views-eco2`, checked by `make check-views-eco2`, 19 of 19): GDS, LEF (release 1.5's pins by name, edge, order and shape), Liberty at SS and FF, netlist, SPEF, an SDC for each mode, pin order, chain order, power at three loads, and the spare list with the six spares in use marked with their nets. The integration notes' section on release 1.6 says what the top changes.
- The design review's section on ECO 2 lists the plan's five faults (E1 to E5), the review of release 1.5 (R1.5-a and R1.5-b), and a reviewer's eight (E6 to E13), all fixed.

Release 1.6 is commit **303c0a8**. Its release run, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone with an empty build folder and an empty HOME (148 minutes, run 35, [runs/release-1.6-whole-run.rst](runs/release-1.6-whole-run.rst)), gave **SIGNOFF PASS** for releases 1.0, 1.1 and 1.2, the 1,500 MHz grade, the derivative and the spare base, rebuilt releases 1.0 to 1.5 with their DEF and date-free GDS digests and release 1.6 with the layout of run 34, and passed every own check, crossing check, floorplan, spare, spacing and layer check and the views checks of release 1.2, the grade, the derivative, the spare base and release 1.6 (19 of 19).
**Release 1.6's own sign-off failed in that run**, because the target did not build ECO 2's patched sources, which its configuration reads (design, bench, simulation, power and IR groups; the 19 groups that read the layout passed). Commit cdcbf73 builds them first. In the same build, release 1.6's configuration with the release bars then gave **SIGNOFF PASS** (run 36). A whole release run of the fixed commit was not made, so release 1.6 has no single clean release run yet.

CI runs, besides the steps of releases 1.0 to 1.5, ECO 2's bench with coverage and mutants on the patched RTL with the second case set, the case sets' comparison with the model, and, after the spare stage, the metal-only stage on the spare base with its layout and frozen checks, the equivalence of its final database with the patched RTL and the spacing check. `make ci` passed on a fresh clone of commit 303c0a8 with an empty HOME in 35.6 minutes, while the release run of the same commit ran beside it on the same machine; the release 1.5 CI took 28.5 minutes alone, so the time alone was not measured for release 1.6.

Open in release 1.6:

- The new paths from the compare into the index table have 2.6 to 4.6 ps of setup slack at SS, the design's worst, against 12.9 ps in release 1.5, so the compare net takes no further load.
- One control mutant of `spu_hypothesis` survives (`seg_last` stuck at 1), which changes clock gate enables only and no result, flag or cycle at the ports.
- DRC coverage, as in release 1.0: the drc group draws 77 of the 384 windows, the same for the spare base and release 1.6. The own check of the windows never drawn passed the five undrawn windows that the change's wiring crosses; on the spare base it passed 259 of the other 307 windows with a 2 um cut, and of the 48 that need a 31 um cut for the well-tap rule, 5 were cut and passed and 43 were not cut in this release ([runs/eco2-2-stage-and-signoff.rst](runs/eco2-2-stage-and-signoff.rst)).
- The spacing check judges signal wiring on M2 to M7; it does not read the SRAMs' pins, and tapered clock wires near their pins keep the default rule.

## Release 1.5

Release 1.5 adds the spare base of the 1,350 MHz grade, `lopperon_spu` with spare groups, so that a later functional fix can be made in the metal and via layers alone while the wafers wait before metal.
It is release 1.2's design, with ECO 1's RTL and netlist, outline, pins, pin order, SRAM places, grid and constraints, and no change of function.
Releases 1.0 to 1.4 are unchanged and rebuild with their digests.

![Layout of the spare base](runs/layout_spare.png)

The spare base's layout from run 27, drawn by `scripts/layout_picture.py` (`make layout-picture LAYOUT_DEF=build/flow/results/asap7/lopperon_spu/spare/6_final.def LAYOUT_IMAGE=runs/layout_spare.png`): each spare group is framed in black, over the control logic in the south-west and along the spine, and more sparsely over the lanes.

- The specification's section Spare cells gives the mix, counted in ECO 1's control logic by `scripts/spare_mix.py` (INVx1, BUFx2, NAND2x1, NOR2x1, AO21x1, OA21x2, XOR2x1 and a TIELOx1 in every group, an SDFHx1 and an ICGx1 in 23 of them; the library has no two-input multiplexer), the distance bound of 12 um for a like-for-like swap on a path with 30 ps of slack, the 70 ps that a gate in series needs, and the pitch, count and area against the 59.4 um2 left below 64.0%.
- The flow variant `spare` (`flow/spare/`, `make spare`) runs a scripted stage on release 1.2's routed database: it finds the control and lane cells by name, places 50 groups (446 cells, 49.4 um2) in filler runs near them, FIXED, ties every input to the group's tie cell, routes the tie nets in a scratch copy in which every other net is held as special wiring (`flow/held_route.tcl`, `scripts/held_route.py`), splices them in and fills the rows again. No cell of release 1.2 moves, and its tree, repair and timing stay as signed off ([runs/spare-1-groups-and-placement.rst](runs/spare-1-groups-and-placement.rst)).
- `signoff/lopperon_spu_spare.toml` signs it off with the 1,350 MHz grade's limits, the goals above and a frozen check that holds ports, pins, pin order, outline, placement and clock tree to release 1.2's final layout; the spare flops and clock gates are the clock tree's only changes. `make floorplan-check-spare` reports the groups, the area, the starting utilization and the reach of each kind and holds the layout to the committed spare list, `make check-spares` confirms every spare in its place, FIXED and tied, and `make equiv-spare` proves the final database equal to ECO 1's RTL.
- The metal-only stage (`flow/metal_only.tcl`) takes a change file on named spares, refuses any change below the metal, routes only the changed nets with every other net held and splices them in. Its trial (`make metal-trial`, `make metal-trial-check`), two spare inverters ahead of a register, a spare flop and a spare clock gate on a clock tree leaf, changed 7 nets and no cell, with the base's layers held to its digest and slack, clocks, routing, DRC and LVS passing ([runs/spare-2-metal-trial.rst](runs/spare-2-metal-trial.rst)). It is no release.
- The hand-off views (`make views-spare`, checked by `make check-views-spare`, 19 of 19) are release 1.2's set written from the base, and the spare list, `lopperon_spu_spares.txt`, committed as `floorplan/spares.txt`. The LEF holds release 1.2's 697 pins with the same names, edges and order. The integration notes' section on release 1.5 says what the top changes and which fixes can go in metal only.
- The design review's section on the spare base lists the plan's five faults (S1 to S5), a reviewer's twelve (S6 to S17) and the review of release 1.4 (R1.4-a and R1.4-b).

Release 1.5 is commit **ab1954c**. Its release run, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone with an empty build folder and an empty HOME, gave **SIGNOFF PASS** for all six configurations (releases 1.0, 1.1 and 1.2, the 1,500 MHz grade, the derivative and the spare base) in 117 minutes, with the own checks of each layout, the crossing checks, the spare base's floorplan and spare checks, and the views checks of release 1.2, the grade, the derivative and the spare base passed, releases 1.0 to 1.4 rebuilt with their DEF and date-free GDS digests, and the spare base's layout equal to that of run 27 ([runs/release-1.5-whole-run.rst](runs/release-1.5-whole-run.rst), run 29).
The commits after it add the release's records and documents, and the derivative's DRC coverage record.

CI runs, besides the steps of releases 1.0 to 1.4, the spare stage on release 1.2's routed database, judged by the sign-off's placement, macros, grid, routing, slack and frozen groups, the floorplan check's spare items against the committed spare list, and the equivalence of the base's final database with ECO 1's RTL. It starts in the background once release 1.2's layout is checked, beside the equivalence checks, the grade and the derivative; `make ci` passed on a fresh clone of commit ab1954c with an empty HOME in 28.5 minutes. With the spare stage started beside the grade and the derivative instead, a fresh clone of commit 1488b48 took 30.9 minutes.

Open in release 1.5:

- The held route keeps the LEF's spacing to held clock nets, not their non-default rule's (design review, S7); two tie nets run at 18 and 24 nm from clock leaves whose rule asks for 36 and 48 nm.
- DRC coverage, as in release 1.0, for the spare base too.

## Release 1.4

Release 1.4 adds the derivative at eight lanes, `lopperon_spu_l8`, a macro of its own for a decoder core that needs half the throughput at lower power: ECO 1's function with `LANES` = 8, the 1,350 MHz grade's clock, modes and port budgets, release 1.2's ports, protocol, west pin order and SRAMs, and an outline of its own.
Releases 1.0 to 1.3 are unchanged and rebuild with their digests.

![Layout of the derivative at eight lanes](runs/layout_l8.png)

The derivative's layout from run 25, drawn by `scripts/layout_picture.py`: the lanes lie in sample order from the south end of the spine, with the SAD tree, costs and sorter south of them by the result pins.

- The limits are locked in `signoff/lopperon_spu_l8.limits.toml`: the 1,350 MHz grade's with one worst-case block every 256 cycles, a latency of at most 276 cycles, 56,000 synthesized cells at most and a die under the 16-lane die. The specification's section Derivative at eight lanes gives the schedule, the read stage, the latency count, the size and the outline, and the interface document the throughput and latency.
- The RTL is ECO 1's with `l8/rtl.patch`: the top is `lopperon_spu_l8` with `LANES` at 8, each window word serves two segments through a half select in the read stage, list 0 and the template are kept across both halves and list 1 is read again in every segment. With `LANES` at 16 it is proved equal to ECO 1's RTL (`make equiv-l8-16`). The bench is ECO 1's with `l8/tb.patch`, which takes every lane-dependent figure from `LANES` and adds the `lanes` run on `tests/cases/lanes.hex`.
- The flow variant `l8` (`flow/l8/`, `make l8`) synthesizes the patched RTL and runs release 1.2's and the grade's steps in a core of 146.88 x 222.48 um: the lanes anchored in sample order through global placement, the port buffers kept first at their pins, the LVT tree with a slew aim of 70 ps, the stitch by leaf with hop buffers, hold repair with the HB cells, the timing ECO and threshold recovery at 44.8 ps, derived on its own layout ([runs/l8-1-trial-and-outline.rst](runs/l8-1-trial-and-outline.rst), [runs/l8-2-closure.rst](runs/l8-2-closure.rst)).
- `signoff/lopperon_spu_l8.toml` signs it off with its limits, its goals and a frozen check of ports and pin order against release 1.2's final DEF, which the sign-off reads under the derivative's name (a copy whose design line alone differs, made by `make l8`). `make equiv-l8` proves the final database equal to the patched RTL.
- The hand-off views (`make views-l8`, checked by `make check-views-l8`, 20 of 20 with the GDS's top cell, and every input's port buffer) carry the cell name `lopperon_spu_l8` in every view and file: GDS, LEF, Liberty at SS and FF, netlist, SPEF, an SDC for each mode, the pin order, the chain order and the power at three loads. The integration notes' section on the derivative says what the top changes.
- The design review's section on the derivative lists the plan's three faults (L1 to L3), a reviewer's nine (L4 to L12) and the review of release 1.3 (R1.3-a, the lanes' order, and R1.3-b, the layout tool's optimism, traced to its own extraction).

Release 1.4 is commit **d45de80**. Its release run, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone with an empty build folder and an empty HOME, gave **SIGNOFF PASS** for all five configurations (releases 1.0, 1.1 and 1.2, the 1,500 MHz grade and the derivative) in 86 minutes, with the own checks of each layout, the crossing checks and the views checks of release 1.2, the grade and the derivative passed, releases 1.0 to 1.3 rebuilt with their DEF and date-free GDS digests, and the derivative's layout equal to that of run 25 ([runs/release-1.4-whole-run.rst](runs/release-1.4-whole-run.rst), run 26).
The commits after it add the release's records and documents, and run the grade's and the derivative's CI steps side by side.

CI runs, besides the steps of releases 1.0 to 1.3, the derivative's lock, design, bench and mutants, its synthesis and its flow through detailed routing, judged by the sign-off's placement, macros, grid, routing and slack groups as the frozen flow is, then the early run on its placement, its floorplan check with the lanes' order, and both equivalence checks (its routed layout against the patched RTL, and the patched RTL at sixteen lanes against ECO 1's); the grade's steps and the derivative's run side by side. `make ci` passed on a fresh clone of commit 3c84f4f with an empty HOME in 28.3 minutes.

Open in release 1.4:

- DRC coverage, as in release 1.0: the sign-off's drc group draws 74 of the derivative's 368 windows in each run, and seeds 2 and 3 reached 114 (31.0%). The own check of the windows never drawn (`make drc-undrawn-l8`) found no marker in a rule that the drawn windows did not show in the other 254 ([runs/l8-3-drc-undrawn.rst](runs/l8-3-drc-undrawn.rst)). The tally leaves out the whole run's draw, because it cannot place one of that draw's windows.
- A value of `LANES` other than 8 or 16 elaborates without an error (design review, L9), and the bench does not compare the case records' beat count with its own segment count (L12).
- The layout tool's extraction differs from the sign-off's net by net, both ways, so each layout's threshold is derived end by end; only one path of the grade was traced.
- Release 1.2's flow copies its constraints with their own time, which is older than the stamp of ECO 1's sources that it depends on, so a later make that reaches one of its stages runs that flow again from its netlist; the release run calls it once. The derivative's copy takes the time of the copy.

## Release 1.3

Release 1.3 adds the 1,500 MHz grade: ECO 1's RTL synthesized and laid out again with `core_clk` at 666 ps, in release 1.2's outline, SRAM placement, pins, pin order and grid, so that the top can place either grade in the same slot.
The 1,350 MHz grade is release 1.2 and rebuilds unchanged.

- The grade's limits are locked in `signoff/lopperon_spu_1500.limits.toml`: release 1.2's with the period at 666 ps, the four west budgets scaled with it (270, 333, 300 and 333 ps) and 2.23 mW for each SRAM in the IR analysis. The specification's section Speed grades derives them.
- Its constraints are the common ones read after `constraints/speed_1500.sdc` (the period, and the SRAMs' setup and hold checks derated by 10%) and followed by `constraints/budgets_1500.sdc`. `g1500/design.json` runs the bench, the gate-level runs and the workload's power at 666 ps, and `g1500/tb.patch` holds one reset of ECO 1's bench for the same time at the shorter period.
- The flow variant `g1500` (`flow/g1500/`, `make g1500`) synthesizes at the grade's period with 10 ps of setup margin, which keeps the starting utilization in its band, and then runs release 1.2's flow: placement, the tree, the stitch by leaf, repair, routing, the timing ECO and threshold recovery. It adds three steps: every input's port buffer stays first at its pin, each scan hop over 20 um gets a buffer beside its driver, and the threshold of the recovery is derived on the grade's layout (27.4 ps).
- The closure started from release 1.2's sign-off split by path class, which was 62 ps short at 666 ps ([runs/g1500-1-placement-trial.rst](runs/g1500-1-placement-trial.rst)); five attempts followed, one of which failed by 0.7 ps ([runs/g1500-2-closure.rst](runs/g1500-2-closure.rst)). No class needed useful skew, a timing exception or an RTL change.
- `signoff/lopperon_spu_1500.toml` signs the grade off with its limits, the goals above and a frozen check against release 1.2's final layout that holds ports, pins, pin order and outline. `make equiv-g1500` proves the grade's final database equal to ECO 1's RTL.
- The hand-off views (`make views-g1500`, checked by `make check-views-g1500`) are the GDS, LEF, Liberty at SS and FF, netlist, SPEF, an SDC for each mode, the pin order, the chain order and the power at three loads at 666 ps. The integration notes' section on the grade says what the top changes: the clock, the port budgets, the SRAM power and IR feed, and the insertion delay. At the 1,350 MHz grade's absolute arrivals the template, descriptor and result inputs would be 21.5, 20.0 and 26.4 ps short, so the top needs the grade's budgets.
- The design review's section on the grade lists the plan's five faults (G1 to G5), a reviewer's eight (G6 to G13) and the review of release 1.2 (R1.2-a to R1.2-c), each with its fix and the run that covers it.

Release 1.3 is commit **570cae3**. Its release run, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone with an empty build folder and an empty HOME, gave **SIGNOFF PASS** for all four configurations (releases 1.0, 1.1 and 1.2 and the 1,500 MHz grade) in 66 minutes, with the own checks of each layout, the crossing checks and the views checks of release 1.2 and of the grade passed, and releases 1.0 to 1.2 rebuilt with their DEF and date-free GDS digests ([runs/release-1.3-whole-run.rst](runs/release-1.3-whole-run.rst)).
The commits after it add the release's records and documents, and point `make layout-picture` at the grade's layout.

Open in release 1.3:

- The grade runs ECO 1's RTL and bench, so the two mutants that no run can see at the ports survive in its configuration too (29 of 30, 19 of 20 in control logic), and a word that changes while the core loads it still needs the checker.
- DRC coverage, as in release 1.0.
- The views check of release 1.1's layout, as in release 1.2.
- The layout tool's timer is optimistic against the sign-off by up to 16.75 ps at the SRAMs' write data on the grade's layout, which the threshold absorbs; the cause was not traced.

CI runs, besides the steps of releases 1.0 to 1.2, the grade's synthesis and its flow through detailed routing, the timing ECO and threshold recovery, judged by the sign-off's placement, macros, grid, routing and slack groups as the frozen flow is, then the early run on its placement, its floorplan check and its equivalence with ECO 1's RTL; `make ci` passed on a fresh clone of commit a7913fb with an empty HOME in 23.6 minutes, against 18.5 for release 1.2's steps alone.

## Release 1.2

Release 1.2 (commit 2d36e97) is a new layout of release 1.1's synthesized netlist, with the same function, outline, SRAM placement, pins, pin order, power grid and constraints, which recovers area and power from the hold repair and the clock tree:

- The flow variant `r12` (`flow/r12/`, `make r12`) places ECO 1's netlist with the frozen flow's settings and scan inputs open, and stitches the nine chains by clock tree leaf once the tree is built: each chain finishes one leaf before it moves on, so the chains cross between leaves 535 times instead of 5,950 and need 75 hold buffers instead of 3,019 ([runs/r12-1-stitch-by-leaf.rst](runs/r12-1-stitch-by-leaf.rst)).
- The setup repair after the tree and at global route changes a few cells at a time, the tree is built from LVT buffers, hold repair may use the HB delay cells, and after the timing ECO a threshold recovery swaps 3,985 cells to a higher threshold where SS setup keeps 26 ps ([runs/r12-2-repair-and-power.rst](runs/r12-2-repair-and-power.rst), [runs/vt-1-leakage-recovery.rst](runs/vt-1-leakage-recovery.rst)).
- `signoff/lopperon_spu_r12.toml` signs it off with the same limits, the power sources and crossings of ECO 1, the goals below, and a frozen check against release 1.1's final layout that holds ports, pins, pin order and outline. Placement and clock tree are new on purpose, and the logic check is left out because the chains' scan inputs are connected anew.
- The chain order is a new hand-off view, `lopperon_spu_chains.txt`, traced from the final netlist by `scripts/chain_order.py`; the own scan check shifts through every chain in its order and holds it to the stitch's list. The integration notes' section Release 1.2 gives what changes for the chip.
- ECO 1's bench now shows the fault that the ECO fixes at the ports: `core_reset_sweep` replaces `idle` in its twelve runs, and `make bench-eco1-on-release` fails on release 1.0's RTL with the test patch alone. A status age test kills the held-open status gate mutant.

Release 1.2's own targets, against release 1.1:

| Figure | Release 1.1 | Target | Release 1.2 |
|---|---|---|---|
| hold buffers, all classes (`make report-repair`) | 4,794 | at most 2,400 | 2,236 |
| hold buffers on scan inputs | 3,019 | at most 700 | 75 |
| placed standard cells (sign-off) | 48,499 | at most 46,300 | 45,254 |
| cell_area_um2 (sign-off) | 8,031.3 | at most 7,900 | 7,740.0 |
| power_mw (sign-off workload, SRAMs included) | 53.935 | at most 53.4 | 52.769 |
| standard-cell power at full load (`make check-power`) | 34.654 mW | at most 34.0 mW | 33.153 mW |
| standard-cell power at idle | 0.693 mW | lower than 1.1's | 0.596 mW |

Release 1.2's worst setup at SS is 4.3 ps below release 1.1's (+12.9 against +17.2 ps), because the narrowed repairs no longer buy margin beyond their aim. The threshold recovery keeps every end that it touches at 26 ps in its own timer and does not move the worst end.

Open in release 1.2:

- Two mutants of ECO 1's configuration survive, and no run can see them at the ports: bit 63 of the descriptor port register, which only a reserved input feeds and nothing reads, and `ring_reset_q` stuck at 0 in `ring_live`, which differs for one ring cycle inside the ring's hold-off.
- A word that changes while the core loads it still shows only through the checker (`make check-crossings-eco1`), not in the sign-off's bench.
- DRC coverage, as in release 1.0.
- The views check of release 1.1's layout (`make check-views-eco1`) still misses one figure; `signoff/pending` lists it. The release run no longer writes release 1.1's views.

CI runs, besides the steps of releases 1.0 and 1.1, release 1.2's flow through detailed routing, the timing ECO and the threshold recovery, its layout, electrical and frozen checks, the chain trace's test of bad netlists, and the equivalence check of its final database with ECO 1's RTL; on a fresh clone it took 18.5 minutes. It leaves out the whole sign-off, the own checks and the views of release 1.2, which `make signoff` runs.

## Release 1.1

Release 1.1 is commit **c3974d6**: release 1.0 with functional ECO 1, which closes release 1.0's third known limitation, a configuration word captured while changing after a short core reset.
The frozen RTL and flow are untouched, so `make` still rebuilds release 1.0's database; the ECO is a patch and a script on that database:

- `eco/rtl.patch` changes `spu_ring` alone. The core loads the configuration only on a request toggle that its synchronizer shows after the core reset has ended, and sets a need flag that makes the ring send its configuration again on its own; descriptors wait until the configuration has crossed, at most four ring and four core periods after edge `m + 3`, where `m` is the first `core_clk` edge with `core_rst_n` high again. The ring also takes up the status request without a load after its hold-off, so a status read never returns a word that the core did not send after a ring reset. The interface document's section Resets gives the rule, and the design review's ECO 1 table the thirteen findings of the two reviews that the change passed before its patch was written.
- `eco/tb.patch` adds the failing cases and a checker bound to both crossings, which fail on release 1.0's RTL ([runs/eco1-1-failing-cases.rst](runs/eco1-1-failing-cases.rst)); `make check-crossings-eco1` runs them.
- `eco/eco1.tcl` (`make eco1`) synthesizes the patched copy, copies the changed cones into the release's final database, places the new cells with every start cell locked, stitches the five new flops into chains of their own clocks, repairs, routes the touched nets and streams a new GDS ([runs/eco1-2-layout.rst](runs/eco1-2-layout.rst)).
- `signoff/lopperon_spu_eco1.toml` signs it off with the same limits, holding ports, pins, pin order, outline, placement and clock tree to release 1.0's final layout, with its own goals: 65 cells added (at most 71), 26 removed (at most 68), 163 nets rerouted (at most 205), none moved or resized.

Its release run, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone with an empty build folder and an empty HOME, gave **SIGNOFF PASS** for both configurations in release 1.1 run 2, with release 1.0's DEF and date-free GDS digest unchanged, the own checks of both layouts and the crossing checks passed, and 18 of the 19 views checks passed on ECO 1's views; its LEF holds release 1.0's 697 pins shape for shape ([runs/release-1.1-whole-run.rst](runs/release-1.1-whole-run.rst)).

Open in release 1.1:

- The views check on ECO 1's layout misses one figure: the SS timing view gives `desc_valid` a setup 4.80 ps above flat timing (86.91 against 82.11 ps), beyond the check's 2 ps, because the layout tool's model of the new cone's path, which has two full adders, is pessimistic; both timers agree on the path itself. `signoff/pending` lists it.
- DRC coverage, as in release 1.0; a further draw (seed 14) on release 1.0's layout again checked 77 of the 384 windows.
- The sign-off's mutants of the ECO configuration caught 28 of 30 and 19 of 20 in control logic, and left three survivors, within the bars: the status word's clock gate held open, `ring_reset_q` stuck at 0 in the ring's hold-off term, and a descriptor register bit that only a reserved input feeds. No port-level run catches them yet (release 1.2 adds one for the first and shows that no run can see the other two).
- The sign-off's bench may not reach inside the design, so its twelve runs pass on release 1.0's RTL too; the failing cases need the checker, which only `make check-crossings-eco1` runs. Release 1.2 adds a port-level case to the twelve runs.
- The rule that `core_clk` must run above 400 MHz whenever a ring reset can be asserted comes from review, not simulation; the testbench runs the specified clocks only.

CI runs, besides release 1.0's steps, the ECO configuration's lock, design, bench, coverage and mutants on the patched copy, the crossing checks, the ECO stage on the routed database, and its layout, electrical and frozen checks. It leaves out the whole sign-off of both configurations (gate-level runs, power, IR drop, DRC, LVS and the equivalence checks), the own checks other than the crossings, and the views, which `make signoff` runs.

## Release 1.0

Release 1.0 is commit **bf19e68**: the frozen RTL, the flow, the constraints, the sign-off configuration and the hand-off views' generator.
Its release run, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone with an empty build folder and an empty HOME, gave **SIGNOFF PASS** twice with equal figures (release runs 1 and 2, [runs/release-1-whole-run.rst](runs/release-1-whole-run.rst) and [runs/release-2-whole-run.rst](runs/release-2-whole-run.rst)), with all 6 own checks and all 19 views checks passed.
The commits after it add records, documents and the record scripts and targets (`report-*`, `drc-*`), and the pending row of the DRC coverage; whole sign-off run 4 with the release bars on commit 8c24819 ([runs/signoff-4-after-release.rst](runs/signoff-4-after-release.rst)) rebuilt the same DEF, the same GDS but for its dates, and the same views byte for byte.

Where each view comes from (`make views`, into `build/views`; the integration notes' section Views has the table): the GDS is the flow's final merge, the LEF the router's abstract of the final database, the netlist and SPEF the final layout's, the Liberty at SS and at FF the timer's model of the final layout in a session with only that corner loaded, the SDC of each mode the mode's constraints with every port delay resolved to a number, the pin order `floorplan/pin_order` unchanged, and the power report the three loads of `make check-power`.

Closed for the release:

- every target of the table above, signed off with the release bars;
- the hand-off views, their check and the integration notes ([doc/integration.rst](doc/integration.rst)), which give where each view comes from, the clock insertion, the port budgets' reference, scan, resets, supply and power;
- the closure records: worst paths by class, repair by class and the clock tree ([runs/closure-1-paths-repair-tree.rst](runs/closure-1-paths-repair-tree.rst)).

Open:

- DRC coverage: 13 draws of the sign-off's drc group checked 231 of the die's 384 windows (60.2%), all with no violation, and the sampler reaches the windows over the SRAMs and along the north and south edges too rarely to reach 95% ([runs/drc-1-window-coverage.rst](runs/drc-1-window-coverage.rst)). `signoff/pending` holds the item with a reason starting 'tool:', and the project's own check of the windows never drawn (`make drc-undrawn`) stands in for them.
- Scan-input hold buffers: 3,016 of the 4,791 hold buffers; stitching the chains by clock-tree leaf after the tree would remove about 2,520 of them. The stitch is unchanged in this release.

Known limitations: the specification's list (section Known limitations) and the integration notes' list, among them the SRAMs' typical-only views, the timing views' lack of power and of a hold arc on `scan_en`, and the shift mode given by its SDC only.

## RTL freeze

The RTL is frozen at commit 48d5ce0, the last change to `rtl/`, because the whole sign-off run and the own checks call for no further RTL change.
The outline is fixed with it: the die is 155.52 x 233.28 um (36,280 um2) and the core 151.2 x 228.96 um (34,619 um2), with the west edge 1.5 times the north edge.
A later RTL change needs a reason from a report, a review or a failing test.

The derivative at eight lanes, `lopperon_spu_l8`, freezes its RTL at commit 7649236, after its trial synthesis and placement, whose worst class at placement was the lane filter, met with 28.7 ps to spare (the half select in front of the lanes kept 94.5 ps).
Its outline is fixed with it: the die is 151.2 x 226.8 um (34,292 um2) and the core 146.88 x 222.48 um (32,678 um2), with the west edge 1.5 times the north edge (specification, Derivative at eight lanes, Outline).
A later change to the patch needs a reason from a report, a review or a failing test; the only one so far, commit f918d0c, rewords a comment after the design review (L8) and leaves the netlist unchanged.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3, GNU Make, and the sign-off command `signoff`, which judges the design against the specification's limits in `signoff/lopperon_spu.limits.toml`.
Synthesis, place and route, simulation and the equivalence check use the tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: regenerates the test cases, runs the testbench with coverage and mutants under the sign-off command, the flow through detailed routing, the early sign-off run and the floorplan check on the placed design, the layout checks on the routed design, and the equivalence check; then, for ECO 1, the patched copy's testbench with coverage and mutants, the crossing checks, the ECO stage on the routed database and its layout and frozen checks; then release 1.2's flow, its layout and frozen checks and the chain trace's test; then the 1,500 MHz grade's synthesis and flow, its layout checks, early run, floorplan check and equivalence; then the derivative's bench and mutants, synthesis and flow through detailed routing, layout checks, early run, floorplan check and both equivalence checks; then the spare stage on release 1.2's routed database, its layout and frozen checks, its floorplan check with the spare items and its equivalence; then ECO 2's bench with coverage and mutants, and after the spare stage the metal-only stage of release 1.6, its layout and frozen checks, its equivalence and the spacing check |
| `make place`, `make route`, `make final`, `make eco` | the flow up to that stage, in `build/flow` |
| `make eco1` | functional ECO 1 on the release's final database: patched copies of the RTL and testbench, their synthesis, the changed cones copied into the layout, repair, routing and a new GDS, in the flow variant `eco1` |
| `make checks-eco1`, `check-crossings-eco1`, `views-eco1`, `check-views-eco1` | the own checks, the ring crossing checks, and the hand-off views and their check, on ECO 1's layout |
| `make bench-eco1-on-release` | ECO 1's bench on release 1.0's RTL with the test patch alone, which must fail |
| `make r12` | release 1.2's layout of ECO 1's netlist in the flow variant `r12`: placement, the tree, the stitch by leaf, repair, routing, the timing ECO and the threshold recovery, and the chains' shift check |
| `make checks-r12`, `views-r12`, `check-views-r12`, `layout-check-r12`, `report-repair-r12` | the own checks (the scan check in the order of the chain view), the hand-off views and their check, the layout and frozen checks, and repair by class, on release 1.2's layout |
| `make g1500` | the 1,500 MHz grade in the flow variant `g1500`: synthesis at 666 ps, placement, the tree, the stitch by leaf, hop and port buffers, repair, routing, the timing ECO and the threshold recovery, and the chains' shift check |
| `make checks-g1500`, `views-g1500`, `check-views-g1500`, `layout-check-g1500`, `equiv-g1500` | the own checks at 666 ps, the hand-off views and their check with the port buffers, the layout and frozen checks, and the equivalence with ECO 1's RTL, on the grade's layout |
| `make g1500-classes`, `report-ports-g1500`, `report-paths-g1500`, `report-repair-g1500`, `report-tree-g1500` | setup slack by path class at a stage of the grade, the slack of each west interface at either grade's budgets, and the records of the grade's final layout |
| `make l8` | the derivative at eight lanes in the flow variant `l8`: patched sources, synthesis, placement with the lanes anchored in order, the tree, the stitch by leaf, hop and port buffers, repair, routing, the timing ECO and the threshold recovery, and the chains' shift check |
| `make bench-l8`, `checks-l8`, `views-l8`, `check-views-l8`, `layout-check-l8`, `early-l8`, `floorplan-check-l8`, `equiv-l8`, `equiv-l8-16` | the derivative's bench with mutants, own checks, hand-off views and their check, layout and frozen checks, early run, floorplan check with the lanes' order, and the equivalence of its layout with the patched RTL and of the patched RTL at sixteen lanes with ECO 1's |
| `make l8-classes`, `report-repair-l8`, `report-tree-l8`, `report-paths-l8`, `trace-g1500` | setup slack by class at a stage of the derivative, its records, and the trace of one SRAM write path of the grade in both timers |
| `make spare` | the spare base in the flow variant `spare`: the spare groups on release 1.2's routed database, their tie nets routed with every other net held, the final report and GDS merge, and the spare check after routing and at the end |
| `make checks-spare`, `floorplan-check-spare`, `check-spares`, `views-spare`, `check-views-spare`, `layout-check-spare`, `equiv-spare`, `report-repair-spare` | the spare base's own checks, floorplan check with the spare items, spare check against `floorplan/spares.txt`, hand-off views with the spare list and their check, layout and frozen checks, equivalence with ECO 1's RTL, and repair by class |
| `make metal-trial`, `metal-trial-check` | the metal-only stage on a copy of the spare base with `eco/metal_trial.tcl`, and its judgement |
| `make eco2` | release 1.6 in the flow variant `eco2`: the spare base held to release 1.5's digests, the metal-only stage with `eco2/change.tcl`, the held route with the clock nets' rule kept, the final report and GDS merge |
| `make bench-eco2`, `bench-eco2-on-release`, `eco2-synth`, `equiv-eco2` | ECO 2's bench with coverage and mutants, the same bench on release 1.5's RTL (which must fail on exactly four runs), the synthesis of the patched RTL, and the equivalence of release 1.6's final database with the patched RTL |
| `make checks-eco2`, `floorplan-check-eco2`, `check-spares-eco2`, `spacing-check-spare`, `spacing-check-eco2`, `compare-layers-eco2`, `views-eco2`, `check-views-eco2`, `layout-check-eco2`, `picture-eco2` | release 1.6's own checks with the crossing runs, floorplan and spare checks with the spares in use, the spacing check on both layouts, the layer comparison with its failing copy, the hand-off views and their check, the layout and frozen checks, and the picture of the changed region |
| `make drc-undrawn-spare`, `drc-undrawn-eco2`, `drc-nets-eco2` | the own check of the DRC windows that the whole run's draw did not reach, on the spare base and on release 1.6, and the windows that the changed nets cross |
| `make test-chain-order` | bad copies of a final netlist that the chain trace must refuse |
| `make report-leakage`, `layout-picture` | leakage and power by threshold and cell class; the small picture of a final layout |
| `make views` | the hand-off views from the final layout: GDS, LEF, Liberty at SS and FF (each written in a session of its own), netlist, SPEF, an SDC for each mode, the pin order and the power report, in `build/views` |
| `make check-views` | checks the views against the layout, the netlist, the pin order and flat timing |
| `make checks` | the project's own checks on the final netlist: scan shift, unknown outputs after reset, SLVT share, clock gating share, power at idle, partial and full load, utilization, skew and insertion delay |
| `make signoff` | rebuilds the macro from a clean checkout to GDS, through ECO 1, release 1.2's layout, the 1,500 MHz grade's, the derivative's, the spare base's and release 1.6's, runs the whole sign-off and the own checks of all seven configurations, the spacing checks and the layer comparison, and writes and checks the views of release 1.2, the grade, the derivative, the spare base and release 1.6; `make signoff SIGNOFF_FLAGS=--release` is the release run |
| `make report-paths`, `report-repair`, `report-tree`, `report-scan-enable` | records of the final layout in `build/reports`: worst paths by class, repair cells by class and scan hops, the clock tree's levels and insertion, and `scan_en` against the clock |
| `make drc-seeds`, `drc-windows`, `drc-undrawn` | further draws of the sign-off's drc group, the tally of the windows drawn, and the own check of the windows that no draw reached |
| `make drc-draw-l8`, `drc-seeds-l8`, `drc-windows-l8`, `drc-undrawn-l8` | the same for the derivative in `build/drc_l8`, with the whole run's draw of its drc group first |

`build/` is a link to a folder outside the checkout in a working copy, so that CI and a release run start empty.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with the pipeline, memories, clocking and floorplan
- [doc/interface.rst](doc/interface.rst): every port and register, and the outcome wherever requests meet
- [doc/design_review.rst](doc/design_review.rst): the review's findings and the test or run that covers each
- [doc/verification.rst](doc/verification.rst): the testbench and the reference model
- [doc/integration.rst](doc/integration.rst): placing, feeding and timing the macro at the top
- [runs/index.rst](runs/index.rst): every run that decided something
