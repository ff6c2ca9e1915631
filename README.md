# Forsythia-MFM

Forsythia-MFM is the multi-exposure Bayer merge-and-demosaic engine of a phone
camera ISP. It takes three registered exposures of a 512-pixel stripe on a
48-bit AXI4-Stream, fits an affine surface to each color plane by weighted
least squares over a 5x5 window of all three exposures, with ghost and
spatial weights, and sends 16-bit RGB on a 48-bit AXI4-Stream at one pixel
every six cycles. It is hardened flat as `forsythia_mfm` in ASAP7 at 1.2 GHz,
with six 256x64 SRAMs, and configured over AXI4-Lite.

![Routed block of release 1.0 (the layout of run "Split clock leaves, signed off", byte for byte)](runs/split_leaves_final.png)

Status: release 1.0 is commit `205efa3`, signed off. A fresh clone built
from an empty folder with `make` (run "Release 1.0"), then `make signoff`
and `signoff run signoff/forsythia_mfm.toml --release` on that build, both
ended SIGNOFF PASS: 30 checks passed, none open, and frozen, antenna,
levels and faults not applicable. The build gave the databases of run
"Split clock leaves, signed off" byte for byte, from synthesis to the
final layout. One of the project's own checks is open on that build: the
clock report misses its skew and insertion aims (see Open items). The
others passed: floorplan, scan flush, reset, targets (SLVT share,
utilization, idle to full-load power) and views. The clock-crossing
report, added to the own checks after the release, passed on the release
build's views (run "Release 1.0"). A later `make signoff` from an empty
folder at commit `35a4fbe` gave the same sign-off figures, SIGNOFF PASS,
and the same netlist and committed views, and every own check passed but
the clock report again (run "Rebuild after the release").

## Targets and results

Figures name the run they come from, each recorded in `runs/`. Every row
comes from run "Release 1.0" (commit `205efa3`): the timing figures are
those of its `signoff run --release` on the routed and extracted layout,
and the rest come from the same command, from the project's own checks in
its `make signoff`, or from its build's reports where the row says so. The
first full pass's figures (commit `07e4259`) are in run "First full pass".

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup slack at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty, 833 ps | not negative | +0.015 ps in `func` (`solver_green.cofactor[101]`), +3,272.6 ps in `shift` | Release 1.0 | met |
| Setup slack at TT and FF in `func` | not negative | +149.0 ps (TT), +209.0 ps (FF) | Release 1.0 | met |
| Hold slack in both modes | not negative | +16.0 ps (SS), +13.5 ps (TT), both on `scan_in[15]` into `s_axil_rdata[6]`; +3.8 ps (FF), `solver_green.bound[9]` into a scan input of `solver_red`; the same in `func` and `shift` | Release 1.0 | met |
| Clock slew | 60 ps or less | 55.0 ps at TT (`line_buffer_2.bank[0].first_word[0]`), 0 of 14,121 clock pins over, in both modes | Release 1.0 | met |
| Slew, capacitance and fanout | the kit's and the specification's limits | no violation (`electrical`, 13 of 13) | Release 1.0 | met |
| Placed setup slack in `func` (ideal clocks) | -42 ps or better | -15.0 ps (TNS -0.09 ns), from the build's placement report | Release 1.0 | met |
| Throughput (bench `workload`) | 6.0 cycles a pixel or fewer | 6.00 | Release 1.0 | met |
| Output bit-exact against the C model | every bench run | 15 of 15 bench items | Release 1.0 | met |
| Line and branch coverage | 90% each | 99.7% of lines, 98.4% of branches | Release 1.0 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% of both draws (30 of 30, 20 of 20) | Release 1.0 | met |
| Cells | about 50,000 planned, corrected to about 100,000 | 102,479 after synthesis, 116,081 in the final netlist (fill and taps aside), 96,983 without buffers and ties (sign-off `size`) | Release 1.0, own checks | see below |
| SLVT share of cells | 25% or less | 11.6% (13,413 of 116,081) | Release 1.0, own checks | met |
| Idle to full-load standard-cell power | 15% or less | 8.3% (5.197 against 62.904 mW, with sign-off's extracted TT parasitics of the routed layout) | Release 1.0, own checks | met |
| Utilization | 46% at the start | 46.0% at the floorplan, 52.7% after routing | Release 1.0, own checks | as planned |
| Static IR drop per rail | 3% or less | 1.17% (8.2 mV) on VSS, 0.95% (6.7 mV) on VDD, at 83.1 mW | Release 1.0 | met |
| DRC and LVS | clean | `drc` 3 of 3 (on the deck's default 85 of 425 windows), `lvs` 7 of 7 | Release 1.0 | met |
| Routed layout, GDS, full sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed, none open, with `--release` (the record and the locked limits compared) | Release 1.0 | met |

The plan's estimate of 50,000 cells was off by a factor of two at the
smallest size the function allows (`LANES` = 13, the lower end of its
range), so the planned size was corrected to about 100,000 cells.

## Closure work since the first pass

These figures come from the flow stages (both corners loaded, placement or
global-route parasitics, `func` with the test pins held), or from the ECO
stage's own extraction with all three corners loaded, not from sign-off, except the last row.
The "Reworked flow" column is the flow at commit `ba7e149` up to global
routing, run from the power-grid database in a build folder of its own at
4 threads (runs "Balanced clock tree" and "Routing demand and time"), then
routed in detail (run "Reworked flow, routed"). The "Useful skew" column is
commit `2b79f61` from the same placement through global routing (run
"Useful skew", second run), then routed in detail and signed off without
the ECO stage's repair (run "Useful skew, routed"). The "Split clock
leaves" column is the same tree with the far clock leaves split and a
deeper scan-input hold margin at global routing (commit `2071c90`, run
"Split clock leaves at global route"), taken through the `eco` stage and
signed off (run "Split clock leaves, signed off").

| Stage | Figure | First full pass | Reworked flow | Useful skew | Split clock leaves | Run |
| --- | --- | --- | --- | --- | --- | --- |
| Placement | WNS, TNS (ideal clocks) | -34.3 ps, -0.20 ns | -15.0 ps, -0.09 ns | same placement | same placement | Balanced clock tree |
| Clock tree | `clk` skew and insertion at SS, with 5% derate | not measured this way | 49.2 ps and 454.1 ps (aims 40 and 350) | 114.6 ps and 519.5 ps over all sinks; 49.5 ps and 454.4 ps without the 863 delayed registers | same tree | Balanced clock tree, Useful skew |
| Clock tree | WNS, TNS, worst hold | -94.5 ps, -1.20 ns, +3.5 ps | -43.8 ps, -0.52 ns, +14.9 ps | -16.2 ps, -0.10 ns, +10.0 ps | same tree | Balanced clock tree, Useful skew |
| Clock tree | hold buffers | 7,156 (run "First clock tree and routing") | 5,038 | 5,634 | same tree | Balanced clock tree, Useful skew |
| Global route | WNS, TNS, worst hold | -120.4 ps, not recorded, -2.0 ps (no repair) | -55.1 ps, -0.51 ns, +10.0 ps (after repair) | -16.2 ps, -0.04 ns, +9.5 ps (after repair) | -19.0 ps, -0.04 ns, +9.6 ps (after repair, 9 leaves split) | Routing demand and time, Useful skew, Split clock leaves at global route |
| Global route | wire, overflow | 815,484 µm, 0 | 894,963 µm, 0 | 898,294 µm, 0 | 898,506 µm, 0 | Routing demand and time, Useful skew, Split clock leaves at global route |
| Detailed route | violations after pass 0, wall time | 25,077, 2 h 58 min at 12 threads | 23,584, 4 h 06 min at 8 threads, 38.6 GB | 24,047, 2 h 40 min at 12 threads, 40.2 GB | 23,830, 3 h 02 min at 12 threads, 39.9 GB | Reworked flow, routed; Useful skew, routed; Split clock leaves at global route |
| Routed, own extraction | setup WNS and TNS at SS, hold at SS / TT / FF | -81.3 ps, -2.28 ns; -15.2 / -9.6 / -12.9 ps (sign-off) | -32.5 ps, -0.18 ns; -25.5 / -12.9 / -3.4 ps (one endpoint each, `scan_in[15]`) | -0.9 ps, -0.00 ns; -6.1 / +0.1 / +4.1 ps (`scan_in[15]` at SS) | 0.0 ps, 0.00 ns; +20.9 / +13.7 / +3.8 ps | Reworked flow, routed; Useful skew, routed; Split clock leaves, signed off |
| Routed, sign-off | setup WNS at SS in `func`, hold at SS / TT / FF | -81.3 ps; -15.2 / -9.6 / -12.9 ps | not taken to sign-off | -0.9 ps; -11.2 / -3.6 / +4.0 ps | +0.015 ps; +16.0 / +13.5 / +3.8 ps | First full pass; Useful skew, routed; Split clock leaves, signed off |

## RTL freeze

The RTL is frozen as of commit `07e4259` (its RTL is unchanged since
`967fa23`), after the first full pass. The die outline follows from the 46%
starting utilization at an aspect ratio of 1.5, and the flow now takes it as
set: core 239.76 x 159.84 µm, die 244.08 x 164.16 µm (40,068 µm²). An RTL
change from here on names, in its commit, the report, review finding or
failing test that calls for it.

## Open items

- Clock tree. Over all `clk` sinks, skew 115.6 ps and insertion 491.0 ps
  at SS with sign-off's parasitics (83.6 and 370.8 ps at TT, 65.8 and
  304.0 ps at FF), against aims of 40 ps and 350 ps, so the clock report
  fails on both (runs "Split clock leaves, signed off" and "Release 1.0"). The skew is set by
  the 863 registers that useful skew delays to close setup in
  `solver_green`; without them it was 47.9 ps and 424.0 ps on the
  useful-skew layout. The balanced tree without useful skew reached
  49.2 ps and 454.1 ps but missed setup by 32.5 ps after routing (runs
  "Balanced clock tree" and "Reworked flow, routed"). `s_axil_aclk`:
  11.7 ps and 433.7 ps. These stay on the pending list.
- Setup margin. Setup at SS is met by 0.015 ps on
  `solver_green.cofactor[101]`, a carry chain that sizing and buffering no
  longer improve at global routing. Any change ahead of routing can move it
  either way.
- Hold margin. Hold at FF is met by 3.8 ps inside the block
  (`solver_green.bound[9]` into a scan input of `solver_red`). A block timed
  flat inside its top can read hold a few picoseconds worse than alone,
  so the top must check the block's hold flat at FF.
- SRAM views. `fakeram_256x64` has a typical-corner Liberty and no layout,
  so every path at an SRAM pin, the SRAM power and the drop are
  estimates until the real memory's views are put in.
- Timing ECO. On this layout the `eco` stage found nothing to repair and
  routed nothing. When it has to route, the router's first pass walks the
  whole die (about an hour at 12 threads) and reads about 1,620 spacing
  violations on M1 and M2 between nets that the stage did not touch, and
  an ECO that touches a wire therefore costs more than routing the block
  again (run "ECO on the routed layout"). The cause of those read-back
  violations is not known.
- Detailed routing time. 3 h 08 min at 12 threads and 40.3 GB (pass 0 left
  23,830 violations), against an aim of 90 minutes (run "Release 1.0").
  The same route took 1 h 02 min on a machine about twice as fast (run
  "Rebuild after the release"), which meets the aim by the machine's
  speed alone; the first pass's violations are unchanged.
- Hand-off views. The timing models come as a pair for each corner, one
  for max and one for min analysis, and are exact only for the SDC's input
  driver (`BUFx4_ASAP7_75t_R`). The views check passed (99 checks), and
  sign-off's `rebuilt` found the committed views equal to the build (run
  "Release 1.0"). After the release the views check also compares each
  model's clock-tree-path arcs with the flat netlist's clock insertion at
  its corner (105 checks). That version passed once, on the build of run
  "Split clock leaves, signed off", whose databases the release build
  equals byte for byte: every arc agreed with flat timing within 0.1 ps
  (run "Release 1.0", section "Views check, after the release"). It then
  passed inside a whole `make signoff` from an empty folder at commit
  `35a4fbe`, with every arc within 0.0 ps of flat timing at its corner
  (run "Rebuild after the release").
- Hold tables after repair. The global-route and `eco` stages lower the
  scan inputs' minimum input delay for their hold repair (by 20 ps and
  10 ps) and set it back to 0 with a second `set_input_delay -add_delay`,
  which does not replace the first: the stages' own hold figures after
  the repair stay low by that much on the scan inputs (6.0 ps at SS in
  the `eco` stage's table against 20.9 ps before it, with nothing
  changed). The error is on the safe side and leaves sign-off untouched;
  the scripts are not changed in release 1.0 (run "Release 1.0").
- A build of the whole flow from an empty folder takes about six hours,
  half of it in detailed routing, and `make signoff` another 1 h 40 min
  (run "Release 1.0"); on a machine about twice as fast, `make signoff`
  from an empty folder took 3 h 08 min in all (run "Rebuild after the
  release").
- CI takes 26 to 50 minutes (1,564 s for the CI run of commit
  `35a4fbe`, 1,681 s for `.ci/run` on a clean clone of `eaf45b2`, 2,980 s
  on an earlier machine), most of it in
  timing-driven placement of 110,000 instances, against the 20 minutes
  aimed at.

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
| `make views` | The hand-off views (GDS, LEF, netlist, SPEF, one SDC per mode, Liberty at SS, TT and FF for max and for min analysis) in `build/views/` |
| `make signoff` | The whole flow to GDS and the views, then `signoff run signoff/forsythia_mfm.toml` and the project's own checks (floorplan, scan flush, reset, targets, clock report, views, clock crossings) |
| `make clock_report`, `make check_views`, `make crossing_report` | Three of the own checks alone, on the final database or the views |
| `make build/flow/images/route_demand.png` | The routing-demand map of the global route, and `route_violations.png` for the router's violations by pass |
| `make bumps` | Regenerate the bump feed points of the drop analysis from the power grid |
| `make images` | Layout pictures of the floorplan, placement, clock tree and final layout; `make build/flow/images/registers_cts.png` (or `_place`, `_final`) colors the registers by unit |

Each stage reruns when the content of its inputs changes, so a stage whose
inputs are unchanged is taken from `build/flow/` as it stands. Each layout
stage runs at a thread count fixed in the `Makefile` (12 for detailed
routing and the `eco` stage, 4 or 8 for the others), whatever `THREADS`
says, because placement and routing results depend on it. The release
build from an empty folder gave the same databases, byte for byte, as the
recorded build of run "Split clock leaves, signed off". Its stages took
4 min (synthesis), 4 min (floorplan, scan and power grid), 41 min
(placement), 60 min (clock tree), 18 min (global route), 3 h 08 min
(detailed route, 12 threads, peak 40.3 GB), 24 min (`eco`), 10 min
(`finish`) and 10 min (`make -j3 views`), about six hours in all; `make
signoff` then took 65 min for `signoff run` and 33 min for the own checks
(run "Release 1.0").

## Documents

- `doc/specification.rst`: the function, arithmetic, pipeline, clocks, resets, floorplan and power grid
- `doc/interface.rst`: ports, register map and orderings
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/`: the table of runs and a record of each run that decided something
