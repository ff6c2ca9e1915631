# Forsythia-MFM

Forsythia-MFM is the multi-exposure Bayer merge-and-demosaic engine of a phone
camera ISP. It takes three registered exposures of a 512-pixel stripe on a
48-bit AXI4-Stream, fits an affine surface to each color plane by weighted
least squares over a 5x5 window of all three exposures, with ghost and
spatial weights, and sends 16-bit RGB on a 48-bit AXI4-Stream at one pixel
every six cycles. It is hardened flat as `forsythia_mfm` in ASAP7 at 1.2 GHz,
with six 256x64 SRAMs, and configured over AXI4-Lite. Release 1.1 (commit
`7ae6c62`) is signed off: on a build from an empty folder, `make signoff`
and `signoff run signoff/forsythia_mfm.toml --release` both ended SIGNOFF
PASS (run "Release 1.1"). Release 1.2, a new clock tree without useful
skew, is in progress and not signed off (run "Clock tree for release
1.2"). The targets table gives release 1.1's figures, built from commit
`7ae6c62`.

![Routed block of release 1.0; release 1.1 adds 73 hold buffers and swaps 22 cells to SLVT, which this picture does not show](runs/split_leaves_final.png)

## Targets and results

Each figure names its run, recorded in `runs/`. Release 1.1 figures come
from its `signoff run --release` on the routed and extracted layout, from
the project's own checks in the same build's `make signoff`, or from the
build's reports where the row says so. Run "Timing ECO for release 1.1" is
the sign-off run of the same layout that wrote `runs/signoff.csv`, and
release 1.0's figures are in run "Release 1.0" (commit `205efa3`).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup slack at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty, 833 ps | not negative, and 10 ps handed over in `func` | +13.4 ps in `func` (`color_unit[0].moment_unit[0].tree.lane_terms[587]`), +3,272.6 ps on registers in `shift` and +2,375.5 ps on its outputs (`scan_en` to `scan_out[7]`) | Release 1.1 | met |
| Setup slack at TT and FF in `func` | not negative | +149.8 ps (TT), +209.5 ps (FF) | Release 1.1 | met |
| Hold slack in both modes | not negative, and 10 ps handed over at every corner | +16.3 ps (SS) and +14.1 ps (TT), both on `scan_in[15]` into the scan input of `s_axil_rdata[6]`; +11.2 ps (FF), `solver_green.rounding_shift[4]` into `solver_green.final_shift[4]`; the same in `func` and `shift` | Release 1.1 | met |
| Clock slew | 60 ps or less | 55.0 ps at TT (`line_buffer_2.bank[0].first_word[0]`), 0 of 14,121 clock pins over, in both modes | Release 1.1 | met |
| Slew, capacitance and fanout | the kit's and the specification's limits | no violation (`electrical`, 13 of 13) | Release 1.1 | met |
| `s_axil_aclk` period and relation to `clk` | 600 MHz, `clk` divided by two outside the block and synchronous to it | 1,666 ps in the constraints, twice the 833 ps of `clk` with rising edges aligned, and sign-off's `sdc` check read 1.666 ns. Sign-off times the two clocks together (`related_clocks`). The division is made outside the block, so nothing in the block measures it; the testbench divides `clk` by two | Release 1.1 | met |
| Port budgets in `func` | 330 ps on the input stream, 375 ps on the output stream, 830 ps on AXI4-Lite; 417 ps on the scan and test ports in the limits | Constrained as specified from the mean clock arrival at the registers, minimum 0 ps, and sign-off's `sdc` check passed every budget in both modes. Worst port slack inside the block (setup at SS, hold at the worst corner): input stream +137.4 and +20.2 ps, output stream +40.7 ps (`m_axis_tready`, +54.2 ps on the outputs) and +18.4 ps, AXI4-Lite +108.6 and +15.3 ps, scan inputs +53.7 and +14.1 ps. `scan_out` is constant in `func`, and `scan_en` and `test_mode` are held | Release 1.1 | met |
| Port budgets in `shift` | 1,000 ps on every port in the limits | Worst setup +2,375.5 ps (`scan_en` to `scan_out[7]`, SS), every other interface +3,272.6 ps or more; output hold +94.5 ps at SS and +66.9 ps at TT on `scan_out[14]`, other hold as in `func` | Release 1.1 | met |
| Scan mode | full scan in 16 chains, shift at 200 MHz, clock gates transparent in shift | 16 chains hold 14,117 of the 14,121 registers (the four reset synchronizer flops are left out), 15 chains on `clk` with 901 or 902 flops and chain 15 on `s_axil_aclk` with 599. `shift` is timed at 5.0 ns and met as above. The scan flush shifted all 16 chains of the final netlist through the 283 clock gates, whose test enables follow `scan_en`, and passed | Release 1.1, own checks | met |
| SRAM read to accumulator latency | 12 cycles at most, with the phase permutation in one stage | 12 cycles from the first read of a word to the accumulator update of part 1 of its window, in every exposure, and one register stage from the beat bus to the lane registers, on the RTL over four frames with all four CFA patterns (`make latency`, run by `make ci`; the same bench fails as it must with a limit of 11 and with two stages expected) | Latency test, commit `986d3b7` | met |
| Pin edges and SRAM placement | input stream west, output stream east, AXI4-Lite south; SRAMs on the north and south edges with their pins facing the core | 72 pins on the west edge and 68 on the east edge (M4), 108 on the south edge (M5), none on the north edge. The six SRAMs stand unturned in a north and a south row, flush with the core, mirrored so that every pin face looks toward the vertical center line. The floorplan check passed (58 checks: pin sides, the AXI4-Lite gap, macro rows, edges and pin faces) | Release 1.1, own checks | met |
| Routing layers | signals on M1 to M7, M8 and M9 for power | 703,217 µm of signal wire on M2 to M7, none on M1, M8 or M9; sign-off's `routing` check found no net above M7, and VDD and VSS run as straps on M8 and M9 | Release 1.1 | met |
| Placed setup slack in `func` (ideal clocks) | -42 ps or better | -15.0 ps (TNS -0.09 ns), from the build's placement report, which is byte for byte release 1.0's | Release 1.1 | met |
| Throughput (bench `workload`) | 6.0 cycles a pixel or fewer | 6.00 | Release 1.1 | met |
| Output bit-exact against the C model | every bench run | 15 of 15 bench items | Release 1.1 | met |
| Line and branch coverage | 90% each | 99.7% of lines, 98.4% of branches | Release 1.1 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% of both draws | Release 1.1 | met |
| Cells | about 50,000 planned, corrected to about 100,000 | 102,479 after synthesis, 116,154 placed in the final layout (fill and taps aside), 96,983 without buffers and ties (sign-off `size`) | Release 1.1 | see below |
| SLVT share of cells | 25% or less | 11.6% (13,435 of 116,154) | Release 1.1, own checks | met |
| Idle to full-load standard-cell power | 15% or less | 8.3% (5.201 against 62.921 mW, with sign-off's extracted TT parasitics of the routed layout) | Release 1.1, own checks | met |
| Utilization | 46% at the start | 46.0% at the floorplan, 52.7% after routing | Release 1.1, own checks | as planned |
| Static IR drop per rail | 3% or less | 1.17% (8.2 mV) on VSS, 0.95% (6.7 mV) on VDD, at 83.1 mW | Release 1.1 | met |
| DRC and LVS | clean | `drc` 3 of 3 (on the deck's default 85 of 425 windows), `lvs` 7 of 7, no short and no open of 116,679 nets | Release 1.1 | met |
| Timing ECO kept to the routed 1.0 layout | logic-only change | sign-off's `frozen` passed against 1.0's routed database: 73 cells added, 22 resized (threshold swaps), none moved or removed, 768 nets rerouted; seven clock cells swapped to SLVT are excepted from its clock-tree item | Release 1.1 | met |
| ECO detailed routing time | 30 minutes or less (aim) | 14 min 53 s at 12 threads for 146 nets, peak 37.9 GB; 128 violations after the first pass, none only between kept wires, 0 at the end | Timing ECO for release 1.1 | met |
| Routed layout, GDS, full sign-off | SIGNOFF PASS | SIGNOFF PASS: 31 checks passed, none open, with `--release` (`record` 21 of 21, `lock` 3 of 3, `frozen` 8 of 8) | Release 1.1 | met |

The plan's estimate of 50,000 cells was off by a factor of two at the
smallest size the function allows (`LANES` = 13, the lower end of its
range), so the planned size was corrected to about 100,000 cells.

## Changes since release 1.0

Release 1.1 is a timing ECO in the `eco` stage on the routed database of
release 1.0 (commit `205efa3`), and the function is unchanged (run "Timing
ECO for release 1.1").

- Hold is repaired against 12 ps at SS, TT and FF with 73 buffers, so at
  least 10 ps is handed over at every endpoint.
- Setup at SS is repaired against 12 ps by giving 22 cells on the worst
  paths their SLVT flavor in the database, which keeps every wire.
- The router's session lifts the clock tree's double-spacing rule off the
  kept nets. With the rule in place, the routed 1.0 database read back with
  1,615 M1 and M2 spacing violations in the router that sign-off's DRC of
  the same layout does not find. The ECO's 146 nets now route clean in
  15 minutes at 12 threads.
- The scan inputs' minimum delay is no longer lowered for the repair, so
  the stage's hold tables read them as sign-off does.

Synthesis through detailed routing of the release build gave the databases
of release 1.0 byte for byte. One comment in the `eco` stage's script was
reworded after the release, so a build of a later commit runs that stage
once more, with the commands of `7ae6c62`.

## Work since release 1.1, not released

The flow from the clock tree stage on is new at the head of `main`, and a
build of it has not reached sign-off (run "Clock tree for release 1.2").
Release 1.1 stays buildable from its commit.

- The clock tree is rebuilt without useful skew, with SLVT gates and
  buffers, the trees under the clock gates built apart from the root trees,
  and balancing buffers shared ahead of a root leaf. At the tree stage, with
  placement parasitics, it reads 45.5 ps of skew and 383.4 ps of insertion
  at SS on `clk` (release 1.1 read 114.6 ps and 519.5 ps there), 2,297
  buffers, and 17.36 mW in the Clock group under load (20.07 mW).
- The scan chains are reordered by clock leaf (5,555 leaf crossings before,
  2,271 after), and hold is repaired on the global routes with the kit's
  `HB` delay cells: 2,110 hold buffers against 5,634 at the same stage of
  release 1.1.
- The trunk nets carry a spacing rule that leaves M1 and M2 at the default,
  and the `eco` stage routes with every rule in place, swaps no clock cell
  and measures the spacing of its new wires to the trunk.
- `make latency` measures the SRAM read to accumulator latency in `make ci`.

## Open items

- Clock tree. Over all `clk` sinks the skew is 116.0 ps and the insertion
  491.1 ps at SS with sign-off's parasitics (84.4 and 370.9 ps at TT, 65.8
  and 304.0 ps at FF), against aims of 40 ps and 350 ps, so the clock
  report fails on both (run "Timing ECO for release 1.1"; 115.6 and
  491.0 ps in run "Release 1.0"). The skew comes from the 863 registers
  that useful skew delays to close setup in `solver_green`. Without them
  the useful-skew layout read 47.9 ps and 424.0 ps, and the balanced tree
  without useful skew reached 49.2 ps and 454.1 ps but missed setup by
  32.5 ps after routing (runs "Balanced clock tree" and "Reworked flow,
  routed"). `s_axil_aclk` reads 11.7 ps and 433.8 ps. Both aims stay on the
  pending list. The clock report is the only one of the project's own
  checks that fails on the release build, and the floorplan, scan flush,
  reset, targets, views and clock-crossing checks pass.
- SRAM views. `fakeram_256x64` has a typical-corner Liberty and no layout,
  so every path at an SRAM pin, the SRAM power and the drop are estimates
  until the real memory's views are put in.
- Lane count. One pixel every `3 * ceil(25 / LANES)` cycles above 13 lanes
  is not built: at every `LANES` the sequencer issues one slot every six
  cycles.
- Timing ECO side effects. The ECO's new wires may pass a clock net at the
  default spacing, because the double-spacing rule is lifted from the kept
  nets while the stage routes, and this was not measured. The router wrote
  the 604 tree nets back marked as tapered to the default rule, with every
  segment unchanged. Seven clock cells (four clock-balancing buffers and
  three clock gates) took their SLVT flavor with the paths they clock, and
  sign-off's `frozen` check lists them as exceptions (run "Timing ECO for
  release 1.1").
- Release 1.2, open. In the build of the new flow, the `eco` stage's repair
  session stopped with a double free (signal 6) after it had delayed the
  clock of 11 registers for setup, before its hold repair, so no layout of
  the new tree has been finished or signed off. On the routed database
  before that repair, setup at SS read -25.9 ps on `solver_green.cofactor`
  (8 endpoints) and hold at FF -4.9 ps, with the stage's own extraction.
  The stage was changed to build those buffers with the test pins free,
  and that version stopped with a segmentation fault (signal 11) right
  after its sizing repair, before its first skew round printed, where the
  test pins are held again. The cause was not found. Still to show on the new
  layout: the clock report's aims (45.5 ps and 383.4 ps at the tree stage
  with placement parasitics), the Clock group at 14.0 mW or less (17.36 mW
  at the tree stage), standard cells at 57.0 mW or less (59.98 mW there),
  and setup without delaying registers, which the `solver_green.cofactor`
  paths have not met (-51.3 ps at global route).
- `[frozen]` at the head of `main` compares ports, pins, pin order and
  outline with the placed database. It no longer compares logic, because
  the scan order by clock leaf moves most scan inputs, nor placement and
  the clock tree, which the tree stage rebuilds.
- Detailed routing time. In the release 1.1 build the route of the whole
  block ran 59 min 43 s at 12 threads (peak 40.4 GB, pass 0 leaving the
  same 23,830 violations as release 1.0), within the 90-minute aim on this
  machine. On the slower machine of run "Release 1.0" it took 3 h 08 min,
  so the aim rests on the machine's speed.
- Hand-off views. The timing models come as a max and a min library for
  each corner and are exact only for the SDC's input driver
  (`BUFx4_ASAP7_75t_R`). The views check passed 105 checks, the
  clock-tree-path arcs of each model included, and sign-off's `rebuilt`
  found the committed views equal to the build (run "Release 1.1").
- Hold tables after repair. In release 1.1 the global-route stage lowers
  the scan inputs' minimum input delay by 20 ps for its hold repair and
  cannot set it back, so its table after repair reads them 20 ps low. At
  the head of `main` it no longer lowers it.
- Global routing. The incremental round after the global-route stage's
  repair stopped with GRT-0116 on the new tree (one M2 and one M5 edge with
  a usage count below zero), with and without the trunk rule. The stage
  then routes every net again (22 s, no overflow). The cause was not found.
- Build time. On this machine synthesis through detailed routing took
  2 h 06 min from an empty folder, the `eco` stage 27 min, `finish` and the
  views 17 min, and `make signoff` 50 min (24 min of `signoff run` and
  26 min of own checks) (run "Release 1.1"). On the slower machine of run
  "Release 1.0" the flow took about six hours.
- CI time. CI takes 26 to 50 minutes against the 20 minutes aimed at, most
  of it in timing-driven placement of 110,000 instances (1,885 s for
  `.ci/run` on a clean clone of `22a553d`, 1,564 s for the CI run of commit
  `35a4fbe`, 1,681 s for `.ci/run` on a clean clone of `eaf45b2`, 2,980 s
  on an earlier machine).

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

A stage reruns only when the content of its inputs changes. Each layout
stage runs at a thread count fixed in the `Makefile` (12 for detailed
routing and the `eco` stage, 4 or 8 for the others), whatever `THREADS`
says, because placement and routing results depend on it. The stage times
of the release build are in run "Release 1.1".

## Documents

- `doc/specification.rst`: the function, arithmetic, pipeline, clocks, resets, floorplan and power grid
- `doc/interface.rst`: ports, register map and orderings
- `doc/integration.rst`: integration notes, sign-off results and known limits for the top
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `runs/closure_history.rst`: the RTL freeze and the closure runs from the first full pass to sign-off
