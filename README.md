# Forsythia-MFM

Forsythia-MFM is the multi-exposure Bayer merge-and-demosaic engine of a phone
camera ISP. It takes three registered exposures of a 512-pixel stripe on a
48-bit AXI4-Stream, fits an affine surface to each color plane by weighted
least squares over a 5x5 window of all three exposures, with ghost and
spatial weights, and sends 16-bit RGB on a 48-bit AXI4-Stream at one pixel
every six cycles. It is hardened flat as `forsythia_mfm` in ASAP7 at 1.2 GHz,
with six 256x64 SRAMs, and configured over AXI4-Lite.

![Routed block from the first full pass, commit 07e4259](runs/first_full_pass_final.png)

Status: not signed off. The last build to GDS and sign-off is run "First
full pass" (`make signoff THREADS=12` on a clean clone of commit `07e4259`),
which ended SIGNOFF FAIL on setup, hold, four clock-gate enables and one
clock pin. Its figures are the ones in the table below. Since then the
flow has been reworked for closure: placement and routing are split into
global and detailed stages, cells are padded, scan chains keep each clock
gate's flops together, the clock tree's branches are balanced after the
tree and each SRAM has its own clock buffer, timing is repaired at global
routing, a timing ECO stage follows detailed routing, and `make views`
builds the hand-off views. The reworked flow has been run through global
routing on the frozen RTL (runs "Solver regions", "Balanced clock tree"
and "Routing demand and time"), but not yet to GDS or through `signoff
run`. The project's own checks now include the clock report and the views
check. Everything still open is listed below and in `signoff/pending`.

## Targets and results

Figures name the run they come from, each recorded in `runs/`. Unless a row
says otherwise, they come from the run "First full pass" at commit
`07e4259`, and the timing figures are those of `signoff run` on the routed
and extracted layout. The RTL is unchanged since, but the flow after
synthesis is not, so these figures describe the first pass's layout, not
what the current commit builds. The reworked flow's figures at its latest
stage are in the next section.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup slack at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty, 833 ps | not negative | -81.3 ps in `func` (107 endpoints, TNS -2.28 ns), +3,286 ps in `shift` | First full pass | open |
| Setup slack at TT and FF in `func` | not negative | +119.8 ps (TT), +192.2 ps (FF) | First full pass | met |
| Hold slack in both modes | not negative | -15.2 ps (SS), -9.6 ps (TT), -12.9 ps (FF), on 2 to 6 endpoints from `scan_in` | First full pass | open |
| Placed setup slack in `func` (ideal clocks) | -42 ps or better | -34.3 ps (TNS -0.20 ns) | First full pass | met |
| Throughput (bench `workload`) | 6.0 cycles a pixel or fewer | 6.00 | First full pass | met |
| Output bit-exact against the C model | every bench run | 15 of 15 bench items | First full pass | met |
| Line and branch coverage | 90% each | 99.7% of lines, 98.4% of branches | First full pass | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% of both draws | First full pass | met |
| Cells | about 50,000 planned, corrected to about 100,000 | 102,485 after synthesis, 109,564 placed, 114,142 after routing (fill and taps aside) | First full pass | see below |
| SLVT share of cells | 25% or less | 9.4% | First full pass, own checks | met |
| Idle to full-load standard-cell power | 15% or less | 5.5% (3.109 against 56.321 mW, placement parasitics) | First full pass, own checks | met |
| Utilization | 46% at the start | 46.0% at the floorplan, 52.5% after routing | First full pass | as planned |
| Static IR drop per rail | 3% or less | 1.29% (9.0 mV) at 76.8 mW | First full pass | met |
| Routed layout, GDS, full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks passed, `slack` open, `clocks` and `electrical` failed (second run, with `--record`) | First full pass | open |

The plan's estimate of 50,000 cells was off by a factor of two at the
smallest size the function allows (`LANES` = 13, the lower end of its
range), so the planned size was corrected to about 100,000 cells.

## Closure work since the first pass

These figures come from the flow stages (both corners loaded, placement or
global-route parasitics, `func` with the test pins held), not from
sign-off. They come from the flow as it stands at commit `64db22c` up to
global routing, run from the power-grid database in a build folder of its
own at 4 threads (run "Balanced clock tree", section on grouped scan
chains, and run "Routing demand and time"). The commits after that run
changed only the detailed-routing and ECO stages, the reports, and where
the tree's buffer list is set.

| Stage | Figure | First full pass | Reworked flow | Run |
| --- | --- | --- | --- | --- |
| Placement | WNS, TNS (ideal clocks) | -34.3 ps, -0.20 ns | -15.0 ps, -0.09 ns | Balanced clock tree |
| Clock tree | `clk` skew and insertion at SS, with 5% derate | not measured this way | 49.2 ps and 454.1 ps (aims 40 and 350) | Balanced clock tree |
| Clock tree | WNS, TNS, worst hold | -94.5 ps, -1.20 ns, +3.5 ps | -43.8 ps, -0.52 ns, +14.9 ps | Balanced clock tree |
| Clock tree | hold buffers | 7,156 (run "First clock tree and routing") | 5,038 | Balanced clock tree |
| Global route | WNS, TNS, worst hold | -120.4 ps, not recorded, -2.0 ps (no repair) | -55.1 ps, -0.51 ns, +10.0 ps (after repair) | Routing demand and time |
| Global route | wire, overflow | 815,484 µm, 0 | 894,963 µm, 0 | Routing demand and time |

## RTL freeze

The RTL is frozen as of commit `07e4259` (its RTL is unchanged since
`967fa23`), after the first full pass. The die outline follows from the 46%
starting utilization at an aspect ratio of 1.5, and the flow now takes it as
set: core 239.76 x 159.84 µm, die 244.08 x 164.16 µm (40,068 µm²). An RTL
change from here on names, in its commit, the report, review finding or
failing test that calls for it.

## Open items

- No layout of the reworked flow has been routed to the end, taken to GDS
  or through `signoff run`, so every sign-off figure in the table is still
  the first pass's. The sign-off misses of that pass (setup -81.3 ps in
  `func` at SS, hold -15.2 ps on scan-input paths, four clock-gate enables
  at 0.499 ns, one clock pin at 61.0 ps of slew) stand in
  `signoff/pending` until a run of the current flow replaces them.
- Setup. The reworked flow reaches -55.1 ps (TNS -0.51 ns) at global route
  after repair, in the flow's own estimate. The worst paths are still the
  green solver's pair sum into its cofactor registers, placed on both
  sides of exposure 1's north SRAM, with 37 ps between launch (435.0 ps)
  and capture (397.8 ps) clocks at SS before repair, most of it the 5%
  derate on branches that part near the root. Exclusive placement regions were tried twice and dropped
  (run "Solver regions"); a third variant, all three solvers in boxes clear
  of the SRAMs, is not yet tried.
- Clock tree. Balancing brought `clk`'s skew at SS to 49.2 ps, against an
  aim of 40 ps, and lifted insertion to 454.0 ps, against an aim of 350 ps
  (tree stage, placement parasitics, 5% derate included). The clock report
  is one of the project's own checks and fails on both. The balancing
  delay buffers raised the idle clock power (8.3% idle to full load with
  placement parasitics, against 5.5% before, limit 15%).
- Hold buffers. With chains stitched by location only, the tree stage
  added 11,939 hold buffers with its 15 ps margin, 6,329 of them on scan
  inputs. With each clock gate's flops kept together in the chains, it
  added 5,038, fewer than the first clock-tree run's 7,156, for 36% more
  chain wire (71,347 µm).
- Detailed routing time. The first pass took 2 h 58 min at 12 threads and
  41.5 GB. On the padded placement the router's first pass still left
  23,658 violations (25,077 before) and took 70 min at 8 threads (run
  "Routing demand and time"), so padding alone does not bring routing
  within 90 minutes. The violations are spread evenly and follow M2's
  demand. A layer adjustment that moves a third of M2's wire upward cost
  20 ps at global route and has not been routed.
- Timing ECO. The `eco` stage is part of `make` between routing and
  finish. It repairs at SS, TT and FF on extracted wires, reroutes only
  the touched nets and fails on any router violation. It has run in full
  only on the SRAM trial's routed database (31,000 instances, two runs
  identical at 4 threads), and in parts on the tree database of the block,
  not yet on a routed database of the block.
- Hand-off views. `make views` and the views check have run only on views
  of a tree-stage database. The views are not yet committed, so sign-off's
  `rebuilt` check fails until they are built from the signed-off database.
  The tree-stage database held 35 repair buffers whose outputs drive
  nothing.
- CI takes about an hour, most of it in timing-driven placement of 110,000
  instances, against the 20 minutes aimed at.

## Using the repository

You need the installed tools of the `chip` machine: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, gcc, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off and is not part of this repository. Only a SIGNOFF PASS
from that command signs the block off.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the model checks, the flow through placement, `signoff run --early` and the floorplan check |
| `make model`, `make cases` | Build and check the C model, regenerate `tests/cases/` |
| `make synth`, `floorplan`, `scan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | One flow stage each, from `build/flow/` checkpoints |
| `make views` | The hand-off views (GDS, LEF, netlist, SPEF, one SDC per mode, Liberty at SS, TT and FF) in `build/views/` |
| `make signoff` | The whole flow to GDS and the views, then `signoff run signoff/forsythia_mfm.toml` and the project's own checks (floorplan, scan flush, reset, targets, clock report, views) |
| `make clock_report`, `make check_views` | Two of the own checks alone, on the final database |
| `make build/flow/images/route_demand.png` | The routing-demand map of the global route, and `route_violations.png` for the router's violations by pass |
| `make bumps` | Regenerate the bump feed points of the drop analysis from the power grid |
| `make images` | Layout pictures of the floorplan, placement, clock tree and final layout; `make build/flow/images/registers_cts.png` (or `_place`, `_final`) colors the registers by unit |

Each stage reruns when the content of its inputs changes, so a stage whose
inputs are unchanged is taken from `build/flow/` as it stands.

## Documents

- `doc/specification.rst`: the function, arithmetic, pipeline, clocks, resets, floorplan and power grid
- `doc/interface.rst`: ports, register map and orderings
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/`: the table of runs and a record of each run that decided something
