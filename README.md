# Forsythia-MFM

Forsythia-MFM is the multi-exposure Bayer merge-and-demosaic engine of a phone
camera ISP. It takes three registered exposures of a 512-pixel stripe on a
48-bit AXI4-Stream, fits an affine surface to each color plane by weighted
least squares over a 5x5 window of all three exposures, with ghost and
spatial weights, and sends 16-bit RGB on a 48-bit AXI4-Stream at one pixel
every six cycles. It is hardened flat as `forsythia_mfm` in ASAP7 at 1.2 GHz,
with six 256x64 SRAMs, and configured over AXI4-Lite.

The layout that the flow builds at commit `cb1e5a5` is signed off (later
commits change no input of a flow stage):
`signoff run signoff/forsythia_mfm.toml --record` ended SIGNOFF PASS on its
build (run "New clock tree, signed off"), and the committed views and
`runs/signoff.csv` are that build's. It has a new clock tree without
useful skew on all but seven registers. `signoff run --release` on the same
build ended SIGNOFF PASS too (31 checks, `record` 21 of 21), but it is not a
release: the release procedure (a fresh clone built from an empty folder,
`make signoff` and `--release` there) was not run on it. Release 1.1 (commit `7ae6c62`, run "Release
1.1") stays the last release and builds from its commit. The targets table
gives the figures of run "New clock tree, signed off".

![Routed block at commit cb1e5a5 (run "New clock tree, signed off")](runs/new_tree_signoff_final.png)

## Targets and results

Each figure names its run, recorded in `runs/`. The figures come from the
sign-off run's report, from the project's own checks on the same build
(`make -k` of the own checks of `make signoff`, with that run's
parasitics), or from the build's reports where the row says so. Release
1.1's figures are in run "Release 1.1".

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup slack at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty, 833 ps | not negative, and 10 ps handed over in `func` | +12.0 ps in `func` (`solver_red.cofactor_length[1]` to `solver_red.multiply[0].stage.booth_digit[3].low` in the `eco2` stage's own report, which reads the same figure), +2,401.9 ps in `shift` | New clock tree, signed off | met |
| Setup slack at TT and FF in `func` | not negative | +135.7 ps (TT), +197.2 ps (FF) | New clock tree, signed off | met |
| Hold slack in both modes | not negative, and 10 ps handed over at every corner | +27.5 ps (SS), +17.4 ps (TT), +10.7 ps (FF), the same in `func` and `shift`; the `eco2` stage's own report names `solver_blue.low_pair.inner.c[2]` into `c[10]` at SS and TT and `lane_sample[48]` into `lane_unit[7].product_stage.weight[7]` at FF | New clock tree, signed off | met |
| Hold buffers | at most 3,000 in the final layout (release 1.1 had 5,707) | 2,856 (`hold*` cells of the final netlist, from the global-route stage and both `eco` rounds) | New clock tree, signed off | met |
| Clock slew | 60 ps or less | 51.3 ps (sign-off's `clocks` check) | New clock tree, signed off | met |
| Clock tree over all `clk` sinks | 40 ps of skew and 350 ps of insertion at SS (aims) | 87.1 ps and 386.6 ps with sign-off's parasitics (75.1 and 308.1 ps at TT, 69.4 and 267.9 ps at FF); 90% of the sinks within 312.8 to 337.3 ps at SS; 2,321 buffers and 279 clock gates. `s_axil_aclk`: 25.9 ps and 373.5 ps | New clock tree, signed off, own checks | missed, pending |
| Slew, capacitance and fanout | the kit's and the specification's limits | no violation (`electrical`, 13 of 13) | New clock tree, signed off | met |
| `s_axil_aclk` period and relation to `clk` | 600 MHz, `clk` divided by two outside the block and synchronous to it | 1,666 ps in the constraints, twice the 833 ps of `clk` with rising edges aligned, and sign-off's `sdc` check read 1.666 ns. Sign-off times the two clocks together (`related_clocks`). The division is made outside the block, so nothing in the block measures it; the testbench divides `clk` by two | New clock tree, signed off | met |
| Port budgets in `func` and `shift` | 330 ps on the input stream, 375 ps on the output stream, 830 ps on AXI4-Lite; 417 ps on the scan and test ports in the limits; 1,000 ps on every port in `shift` | Constrained as specified from the mean clock arrival at the registers, minimum 0 ps, and sign-off's `sdc` check passed every budget in both modes, with every port path inside the slack figures above. The worst slack of each interface was not extracted for this layout | New clock tree, signed off | met |
| Scan mode | full scan in 16 chains, shift at 200 MHz, clock gates transparent in shift | 16 chains hold 14,117 of the 14,121 registers (the four reset synchronizer flops are left out), 15 chains on `clk` with 901 or 902 flops and chain 15 on `s_axil_aclk` with 599, each ordered by clock leaf after the tree is built. `shift` is timed at 5.0 ns and met as above. The scan flush shifted all 16 chains of the final netlist through the clock gates and passed | New clock tree, signed off, own checks | met |
| SRAM read to accumulator latency | 12 cycles at most, with the phase permutation in one stage | 12 cycles from the first read of a word to the accumulator update of part 1 of its window, in every exposure, and one register stage from the beat bus to the lane registers, on the RTL over four frames with all four CFA patterns (`make latency`, run by `make ci`; the same bench fails as it must with a limit of 11 and with two stages expected) | Latency test, commit `986d3b7` | met |
| Pin edges and SRAM placement | input stream west, output stream east, AXI4-Lite south; SRAMs on the north and south edges with their pins facing the core | 72 pins on the west edge and 68 on the east edge (M4), 108 on the south edge (M5), none on the north edge. The six SRAMs stand unturned in a north and a south row, flush with the core, mirrored so that every pin face looks toward the vertical center line. The floorplan check passed (58 checks) | New clock tree, signed off, own checks | met |
| Routing layers | signals on M1 to M7, M8 and M9 for power | 673,574 µm of signal wire on M2 to M7, none on M1, M8 or M9; sign-off's `routing` check passed | New clock tree, signed off | met |
| Placed setup slack in `func` (ideal clocks) | -42 ps or better | -15.04 ps, from the build's placement report, as in release 1.1 | New clock tree, signed off | met |
| Throughput (bench `workload`) | 6.0 cycles a pixel or fewer | 6.00 | New clock tree, signed off | met |
| Output bit-exact against the C model | every bench run | 15 of 15 bench items | New clock tree, signed off | met |
| Line and branch coverage | 90% each | 99.7% of lines, 98.4% of branches | New clock tree, signed off | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% of both draws | New clock tree, signed off | met |
| Cells | about 50,000 planned, corrected to about 100,000 | 102,479 after synthesis, 111,258 placed in the final layout (fill and taps aside), 96,983 without buffers and ties (sign-off `size`) | New clock tree, signed off | see below |
| SLVT share of cells | 25% or less | 13.3% (14,828 of 111,258) | New clock tree, signed off, own checks | met |
| Standard-cell power under load at TT | 57.0 mW or less in all, Clock group 14.0 mW or less (aims of the clock work) | 59.79 mW in all, Clock group 16.99 mW (release 1.1: 62.92 and 20.07 mW), with sign-off's extracted TT parasitics | New clock tree, signed off, own checks | missed |
| Idle to full-load standard-cell power | 15% or less | 6.6% (3.949 against 59.792 mW) | New clock tree, signed off, own checks | met |
| Utilization | 46% at the start | 46.0% at the floorplan, 51.9% after routing | New clock tree, signed off, own checks | as planned |
| Static IR drop per rail | 3% or less | 1.18% (8.2 mV) on the worse rail, at 80.1 mW | New clock tree, signed off | met |
| DRC and LVS | clean | `drc` 3 of 3, `lvs` 7 of 7 | New clock tree, signed off | met |
| Layout kept from placement | ports, pins, pin order and outline | sign-off's `frozen` passed 4 of 4 against the placed database | New clock tree, signed off | met |
| ECO detailed routing time | 30 minutes or less (aim) | first round 18 min 10 s for 1,515 nets, second round 17 min 16 s for 23 nets, at 12 threads, peak 19.1 GB; no first-pass violation only between kept wires, 0 at the end | New clock tree, signed off | met |
| Routed layout, GDS, full sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed, none open; antenna, levels, faults and record (renewed by the run) not applicable | New clock tree, signed off | met |

The plan's estimate of 50,000 cells was off by a factor of two at the
smallest size the function allows (`LANES` = 13, the lower end of its
range), so the planned size was corrected to about 100,000 cells.

## Changes since release 1.1

The layout at commit `cb1e5a5` is rebuilt from the clock tree stage on, on
release 1.1's placed database, and the function is unchanged (run "New clock tree, signed off";
the tree's attempts are in run "Clock tree for release 1.2").

- The clock tree has no useful skew except on seven `solver_green`
  registers: SLVT gates and buffers (the cells are named in the settings
  file's clock tree group), the trees under the clock gates built apart
  from the root trees, and balancing buffers shared ahead of a root leaf.
  2,321 buffers (4,324 in release 1.1), and the Clock group under load
  takes 16.99 mW (20.07 mW).
- The scan chains are ordered by clock leaf after the tree is built, and
  hold is repaired with the kit's `HB` delay cells: 2,856 hold buffers in
  all (5,707 in release 1.1).
- The `eco` stage keeps every routing rule, swaps no clock cell, measures
  its new wires' spacing to the trunk (none under the rule), and delays the
  clocks of the registers that swaps and sizing leave short of setup
  (listed in `reports/7_eco_skew.txt`). Its skew rounds no longer read the
  path ends of an earlier search, which had stopped the stage twice.
- A second `eco` round (`make eco2`) repairs what the first round's estimate
  left short once routed: here one scan-input hold endpoint at FF (-2.6 ps
  routed, +11.5 ps estimated), mended with 11 hold cells.
- `make latency` measures the SRAM read to accumulator latency in `make ci`.

Release 1.1's own ECO scripts are those of commit `7ae6c62`, where they
build that release; the new layout does not use them.

## Open items

- Clock tree. Over all `clk` sinks the skew is 87.1 ps and the insertion
  386.6 ps at SS with sign-off's parasitics, against aims of 40 ps and
  350 ps, so the clock report fails on both and stays on the pending list.
  90% of the sinks lie within 312.8 to 337.3 ps. The latest are
  `line_buffer_2.bank[0].first_word` registers (386.6 ps), behind the gate
  whose leaves the `eco` stage split for clock slew, and the
  `solver_green.cofactor` registers that it delays for setup (382.4 ps).
  Without that delay setup read -18.7 ps after the stage's threshold swaps
  and sizing. The clock report is the only one of the project's own checks
  that fails, and the floorplan, scan flush, reset, targets, views and
  clock-crossing checks pass (run "New clock tree, signed off").
- Power. Under load at TT the standard cells take 59.79 mW and the Clock
  group 16.99 mW, against the clock work's aims of 57.0 mW and 14.0 mW.
- Not released. The layout is signed off on a development build, where
  `--release` passed as well; a fresh clone built from an empty folder with
  `make signoff` and `signoff run --release` has not been run at `cb1e5a5`, and that build would run the
  first `eco` round again (the development build kept the first round's
  database from `16dca6b`, whose commands are the same). The integration
  notes still describe release 1.1.
- SRAM views. `fakeram_256x64` has a typical-corner Liberty and no layout,
  so every path at an SRAM pin, the SRAM power and the drop are estimates
  until the real memory's views are put in.
- Lane count. One pixel every `3 * ceil(25 / LANES)` cycles above 13 lanes
  is not built: at every `LANES` the sequencer issues one slot every six
  cycles.
- `[frozen]` compares ports, pins, pin order and outline with the placed
  database. It does not compare logic, because the scan order by clock leaf
  moves most scan inputs, nor placement and the clock tree, which the tree
  stage rebuilds.
- Global routing. The incremental round after the global-route stage's
  repair stops with GRT-0116 on the new tree (an M2 and an M5 edge with a
  usage count below zero), with and without the trunk rule, and the stage
  then routes every net again. The cause was not found.
- Hand-off views. The timing models come as a max and a min library for
  each corner and are exact only for the SDC's input driver
  (`BUFx4_ASAP7_75t_R`). Sign-off's `rebuilt` found the committed views
  equal to the build (run "New clock tree, signed off").
- Build time. On this machine synthesis through detailed routing took
  1 h 39 min from an empty folder, the two `eco` rounds 59 min, `finish`
  and the views 14 min, and `signoff run` 21 min (run "New clock tree, signed off").
- CI time. CI takes 26 to 50 minutes against the 20 minutes aimed at, most
  of it in timing-driven placement of 110,000 instances (1,863 s for
  `.ci/run` on a clean clone of `e096ce8`).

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
| `make synth`, `floorplan`, `scan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `eco2`, `finish` | One flow stage each, from `build/flow/` checkpoints |
| `make views` | The hand-off views (GDS, LEF, netlist, SPEF, one SDC per mode, Liberty at SS, TT and FF for max and for min analysis) in `build/views/` |
| `make signoff` | The whole flow to GDS and the views, then `signoff run signoff/forsythia_mfm.toml` and the project's own checks (floorplan, scan flush, reset, targets, clock report, views, clock crossings) |
| `make clock_report`, `make check_views`, `make crossing_report` | Three of the own checks alone, on the final database or the views |
| `make build/flow/images/route_demand.png` | The routing-demand map of the global route, and `route_violations.png` for the router's violations by pass |
| `make bumps` | Regenerate the bump feed points of the drop analysis from the power grid |
| `make images` | Layout pictures of the floorplan, placement, clock tree and final layout; `make build/flow/images/registers_cts.png` (or `_place`, `_final`) colors the registers by unit |

A stage reruns only when the content of its inputs changes. Each layout
stage runs at a thread count fixed in the `Makefile` (12 for detailed
routing and the two `eco` rounds, 4 or 8 for the others), whatever `THREADS`
says, because placement and routing results depend on it. The stage times
of the last build are in run "New clock tree, signed off".

## Documents

- `doc/specification.rst`: the function, arithmetic, pipeline, clocks, resets, floorplan and power grid
- `doc/interface.rst`: ports, register map and orderings
- `doc/integration.rst`: integration notes, sign-off results and known limits for the top
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `runs/closure_history.rst`: the RTL freeze and the closure runs from the first full pass to sign-off
