# Lopperon-SPU

Lopperon-SPU is the motion-vector-difference sign predictor of each video decoder core, hardened as one ASAP7 macro (`lopperon_spu`) at 1.35 GHz.
For an inter block with up to four nonzero MVD components it scores all sign hypotheses, up to 16, by bilinear template matching over 16 interpolation lanes, sorts the costs and returns the signed MVDs that the coded index selects.
It holds ten fakeram7_64x256 SRAMs: eight window banks and two template banks.

![Routed layout](runs/layout.png)

The routed layout of run 6 (commit 83512a5): the list-0 window banks west of the lane spine with their pins facing east, the list-1 banks on the east edge, the two template banks at the north end of the spine, and the 667 interface pins on the west edge.

## Targets and results

Measured on the layout of commit 83512a5, rebuilt from synthesis (run 6 in [runs/index.rst](runs/index.rst)); the sign-off figures come from whole sign-off run 2 and the own checks from `make checks` on the same layout ([runs/signoff-2-whole-run.rst](runs/signoff-2-whole-run.rst)).

| Target | Specification | Measured |
|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 22 ps uncertainty | slack at least 0 | +27.6 ps (func), +5.31 ns (shift) |
| hold at SS and FF, 10 ps uncertainty | slack at least 0 | +17.8 ps at SS, +7.8 ps at FF |
| port budgets, both modes | win 300, tpl 370, desc 333, res 370 ps, ring 4 ns | met (sign-off slack and sdc checks) |
| throughput, worst-case blocks | one every 128 cycles | 128 cycles (testbench workload run) |
| latency, descriptor to result | at most 148 cycles | 144 cycles (testbench workload run) |
| static IR drop per rail, SRAMs at 2.0 mW | at most 3% | 1.77% (12.4 mV), fed at the top's M8 landing points |
| SLVT cells | at most 28% | 8.1% |
| idle standard-cell power | at most 15% of full load | 2.0% (0.69 of 34.6 mW) |
| partial load, one worst-case block in four slots | at most 40% of full load | 28.1% (9.7 of 34.6 mW) |
| flops behind clock gates | at least 92% | 98.8% (11,431 of 11,570) |
| size | 40,000 synthesized cells planned (corrected from a first estimate of 85,000 placed cells), at most 80,000 | 39,331 synthesized, 48,460 placed |
| utilization | 62% at the start of the floorplan | 63.8% at the start (floorplan check, synthesized cells, taps and macros), 68.5% routed |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable |

Power, IR drop and every path through the SRAMs are estimates, because the fakeram7_64x256 views are typical only and carry no layout.

## RTL freeze

The RTL is frozen at commit 48d5ce0, the last change to `rtl/`, because the whole sign-off run and the own checks call for no further RTL change.
The outline is fixed with it: the die is 155.52 x 233.28 um (36,280 um2) and the core 151.2 x 228.96 um (34,619 um2), with the west edge 1.5 times the north edge.
A later RTL change needs a reason from a report, a review or a failing test.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3, GNU Make, and the sign-off command `signoff`, which judges the design against the specification's limits in `signoff/lopperon_spu.limits.toml`.
Synthesis, place and route, simulation and the equivalence check use the tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: regenerates the test cases, runs the testbench with coverage and mutants under the sign-off command, the flow through detailed routing, the early sign-off run and the floorplan check on the placed design, the layout checks on the routed design, and the equivalence check |
| `make place`, `make route`, `make final`, `make eco` | the flow up to that stage, in `build/flow` |
| `make views` | the hand-off views from the final layout: GDS, LEF, Liberty at SS and FF (each written in a session of its own), netlist, SPEF, SDC and the pin order, in `build/views` |
| `make checks` | the project's own checks on the final netlist: scan shift, unknown outputs after reset, SLVT share, clock gating share, power at idle, partial and full load, utilization, skew and insertion delay |
| `make signoff` | rebuilds the macro from a clean checkout to GDS and runs the whole sign-off and the own checks |

`build/` is a link to a folder outside the checkout in a working copy, so that CI and a release run start empty.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with the pipeline, memories, clocking and floorplan
- [doc/interface.rst](doc/interface.rst): every port and register, and the outcome wherever requests meet
- [doc/design_review.rst](doc/design_review.rst): the review's findings and the test or run that covers each
- [doc/verification.rst](doc/verification.rst): the testbench and the reference model
- [doc/integration.rst](doc/integration.rst): placing, feeding and timing the macro at the top
- [runs/index.rst](runs/index.rst): every run that decided something
