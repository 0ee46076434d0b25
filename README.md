# Lopperon-SPU

Lopperon-SPU is the motion-vector-difference sign predictor of each video decoder core, hardened as one ASAP7 macro (`lopperon_spu`) at 1.35 GHz.
For an inter block with up to four nonzero MVD components it scores all sign hypotheses, up to 16, by bilinear template matching over 16 interpolation lanes, sorts the costs and returns the signed MVDs that the coded index selects.
It holds ten fakeram7_64x256 SRAMs: eight window banks and two template banks.

![Routed layout](runs/layout.png)

The routed layout of release 1.1, release 1.0's layout with functional ECO 1, from release 1.1 run 2 (run 12 in [runs/index.rst](runs/index.rst)), drawn at 0.4 um a pixel by `flow/layout_image.tcl` in `make eco1`: the list-0 window banks west of the lane spine with their pins facing east, the list-1 banks on the east edge, the two template banks at the north end of the spine, and the 667 interface pins on the west edge.

## Targets and results

Measured on the layout of release 1.1 (commit c3974d6), rebuilt from synthesis and through ECO 1 in release 1.1 run 2 ([runs/release-1.1-whole-run.rst](runs/release-1.1-whole-run.rst)); the sign-off figures come from the whole sign-off run of the ECO's configuration, and the own checks and the views check from the same `make signoff`.
Release 1.0's figures, where they differ, are in parentheses; they come from its release run 2 ([runs/release-2-whole-run.rst](runs/release-2-whole-run.rst)).

| Target | Specification | Measured |
|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 22 ps uncertainty | slack at least 0 | +17.2 ps (func; 1.0: +27.6 ps), +5.31 ns (shift) |
| hold at SS and FF, 10 ps uncertainty | slack at least 0 | +17.7 ps at SS (1.0: +17.8 ps), +7.8 ps at FF |
| port budgets, both modes | win 300, tpl 370, desc 333, res 370 ps, ring 4 ns | met (sign-off slack and sdc checks) |
| throughput, worst-case blocks | one every 128 cycles | 128 cycles (testbench workload run) |
| latency, descriptor to result | at most 148 cycles | 144 cycles (testbench workload run) |
| static IR drop per rail, SRAMs at 2.0 mW | at most 3% | 1.77% (12.4 mV), fed at the top's M8 landing points |
| SLVT cells | at most 28% | 8.1% |
| idle standard-cell power | at most 15% of full load | 2.0% (0.69 of 34.7 mW) |
| partial load, one worst-case block in four slots | at most 40% of full load | 28.1% (9.7 of 34.7 mW) |
| flops behind clock gates | at least 92% | 98.8% (11,431 of 11,574) |
| size | 40,000 synthesized cells planned (corrected from a first estimate of 85,000 placed cells), at most 80,000 | 39,288 synthesized (1.0: 39,331), 48,499 placed (1.0: 48,460) |
| utilization | 62% at the start of the floorplan | 63.8% at the start (release 1.0's floorplan check), 68.6% routed |
| pin order held | the four wide interfaces on the west edge in the neighbor's order, the rest on the south edge | held: the sign-off's frozen check holds ports, pins and pin order to release 1.0's layout, and the views check compares the LEF's pins with `floorplan/pin_order` pin by pin |
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS for both configurations: release 1.0's 29 passed, ECO 1's 30 passed (5 and 4 not applicable); own checks 6 of 6 on both layouts and the crossing checks 4 of 4; views 18 of 19 (see Release 1.1) |

Power, IR drop and every path through the SRAMs are estimates, because the fakeram7_64x256 views are typical only and carry no layout.

## Release 1.1

Release 1.1 is commit **c3974d6**: release 1.0 with functional ECO 1, which closes release 1.0's third known limitation, a configuration word captured while changing after a short core reset.
The frozen RTL and flow are untouched, so `make` still rebuilds release 1.0's database; the ECO is a patch and a script on that database:

- `eco/rtl.patch` changes `spu_ring` alone. The core loads the configuration only on a request toggle that its synchronizer shows after the core reset has ended, and sets a need flag that makes the ring send its configuration again on its own; descriptors wait until the configuration has crossed, at most four ring and four core periods after the reset ends. The ring also takes up the status request without a load after its hold-off, so a status read never returns a word that the core did not send after a ring reset. The interface document's section Resets gives the rule, and the design review's ECO 1 table the thirteen findings of the two reviews that the change passed before its patch was written.
- `eco/tb.patch` adds the failing cases and a checker bound to both crossings, which fail on release 1.0's RTL ([runs/eco1-1-failing-cases.rst](runs/eco1-1-failing-cases.rst)); `make check-crossings-eco1` runs them.
- `eco/eco1.tcl` (`make eco1`) synthesizes the patched copy, copies the changed cones into the release's final database, places the new cells with every start cell locked, stitches the five new flops into chains of their own clocks, repairs, routes the touched nets and streams a new GDS ([runs/eco1-2-layout.rst](runs/eco1-2-layout.rst)).
- `signoff/lopperon_spu_eco1.toml` signs it off with the same limits, holding ports, pins, pin order, outline, placement and clock tree to release 1.0's final layout, with its own goals: 65 cells added (at most 71), 26 removed (at most 68), 163 nets rerouted (at most 205), none moved or resized.

Its release run, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone with an empty build folder and an empty HOME, gave **SIGNOFF PASS** for both configurations in release 1.1 run 2, with release 1.0's DEF and date-free GDS digest unchanged, the own checks of both layouts and the crossing checks passed, and 18 of the 19 views checks passed on ECO 1's views; its LEF holds release 1.0's 697 pins shape for shape ([runs/release-1.1-whole-run.rst](runs/release-1.1-whole-run.rst)).

Open in release 1.1:

- The views check on ECO 1's layout misses one figure: the SS timing view gives `desc_valid` a setup 4.80 ps above flat timing (86.91 against 82.11 ps), beyond the check's 2 ps, because the layout tool's model of the new cone's path, which has two full adders, is pessimistic; both timers agree on the path itself. `signoff/pending` lists it.
- DRC coverage, as in release 1.0; a further draw (seed 14) on release 1.0's layout again checked 77 of the 384 windows.
- The sign-off's mutants of the ECO configuration caught 28 of 30 and 19 of 20 in control logic, and left three survivors, within the bars: the status word's clock gate held open, `ring_reset_q` stuck at 0 in the ring's hold-off term, and a descriptor register bit that only a reserved input feeds. No port-level run catches them yet.
- The sign-off's bench may not reach inside the design, so its twelve runs pass on release 1.0's RTL too; the failing cases need the checker, which only `make check-crossings-eco1` runs.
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

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3, GNU Make, and the sign-off command `signoff`, which judges the design against the specification's limits in `signoff/lopperon_spu.limits.toml`.
Synthesis, place and route, simulation and the equivalence check use the tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: regenerates the test cases, runs the testbench with coverage and mutants under the sign-off command, the flow through detailed routing, the early sign-off run and the floorplan check on the placed design, the layout checks on the routed design, and the equivalence check; then, for ECO 1, the patched copy's testbench with coverage and mutants, the crossing checks, the ECO stage on the routed database and its layout and frozen checks |
| `make place`, `make route`, `make final`, `make eco` | the flow up to that stage, in `build/flow` |
| `make eco1` | functional ECO 1 on the release's final database: patched copies of the RTL and testbench, their synthesis, the changed cones copied into the layout, repair, routing and a new GDS, in the flow variant `eco1` |
| `make checks-eco1`, `check-crossings-eco1`, `views-eco1`, `check-views-eco1` | the own checks, the ring crossing checks, and the hand-off views and their check, on ECO 1's layout |
| `make views` | the hand-off views from the final layout: GDS, LEF, Liberty at SS and FF (each written in a session of its own), netlist, SPEF, an SDC for each mode, the pin order and the power report, in `build/views` |
| `make check-views` | checks the views against the layout, the netlist, the pin order and flat timing |
| `make checks` | the project's own checks on the final netlist: scan shift, unknown outputs after reset, SLVT share, clock gating share, power at idle, partial and full load, utilization, skew and insertion delay |
| `make signoff` | rebuilds the macro from a clean checkout to GDS and through ECO 1, runs the whole sign-off and the own checks of both configurations, and writes and checks the views of ECO 1's layout; `make signoff SIGNOFF_FLAGS=--release` is the release run |
| `make report-paths`, `report-repair`, `report-tree`, `report-scan-enable` | records of the final layout in `build/reports`: worst paths by class, repair cells by class and scan hops, the clock tree's levels and insertion, and `scan_en` against the clock |
| `make drc-seeds`, `drc-windows`, `drc-undrawn` | further draws of the sign-off's drc group, the tally of the windows drawn, and the own check of the windows that no draw reached |

`build/` is a link to a folder outside the checkout in a working copy, so that CI and a release run start empty.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with the pipeline, memories, clocking and floorplan
- [doc/interface.rst](doc/interface.rst): every port and register, and the outcome wherever requests meet
- [doc/design_review.rst](doc/design_review.rst): the review's findings and the test or run that covers each
- [doc/verification.rst](doc/verification.rst): the testbench and the reference model
- [doc/integration.rst](doc/integration.rst): placing, feeding and timing the macro at the top
- [runs/index.rst](runs/index.rst): every run that decided something
