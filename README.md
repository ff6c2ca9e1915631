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
tree and each SRAM has its own clock buffer, late-capturing registers get a
later clock of their own (useful skew), timing is repaired at global
routing, a timing ECO stage follows detailed routing, and `make views`
builds the hand-off views. The reworked flow without useful skew has been
routed in detail (run "Reworked flow, routed": no violations after 4 h 06
min at 8 threads, setup -32.5 ps at SS on its own extraction), but not yet
taken to GDS or through `signoff run`. With useful skew (commit `2b79f61`)
the flow reaches -16.2 ps at global route (run "Useful skew"), and that
database has not been routed yet. Everything still open is listed below
and in `signoff/pending`.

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
global-route parasitics, `func` with the test pins held), or from the ECO
stage's own extraction with all three corners loaded, not from sign-off.
The "Reworked flow" column is the flow at commit `ba7e149` up to global
routing, run from the power-grid database in a build folder of its own at
4 threads (runs "Balanced clock tree" and "Routing demand and time"), then
routed in detail (run "Reworked flow, routed"). The "Useful skew" column is
commit `2b79f61` from the same placement through global routing (run
"Useful skew", second run).

| Stage | Figure | First full pass | Reworked flow | Useful skew | Run |
| --- | --- | --- | --- | --- | --- |
| Placement | WNS, TNS (ideal clocks) | -34.3 ps, -0.20 ns | -15.0 ps, -0.09 ns | same placement | Balanced clock tree |
| Clock tree | `clk` skew and insertion at SS, with 5% derate | not measured this way | 49.2 ps and 454.1 ps (aims 40 and 350) | 114.6 ps and 519.5 ps over all sinks; 49.5 ps and 454.4 ps without the 863 delayed registers | Balanced clock tree, Useful skew |
| Clock tree | WNS, TNS, worst hold | -94.5 ps, -1.20 ns, +3.5 ps | -43.8 ps, -0.52 ns, +14.9 ps | -16.2 ps, -0.10 ns, +10.0 ps | Balanced clock tree, Useful skew |
| Clock tree | hold buffers | 7,156 (run "First clock tree and routing") | 5,038 | 5,634 | Balanced clock tree, Useful skew |
| Global route | WNS, TNS, worst hold | -120.4 ps, not recorded, -2.0 ps (no repair) | -55.1 ps, -0.51 ns, +10.0 ps (after repair) | -16.2 ps, -0.04 ns, +9.5 ps (after repair) | Routing demand and time, Useful skew |
| Global route | wire, overflow | 815,484 µm, 0 | 894,963 µm, 0 | 898,294 µm, 0 | Routing demand and time, Useful skew |
| Detailed route | violations after pass 0, wall time | 25,077, 2 h 58 min at 12 threads | 23,584, 4 h 06 min at 8 threads, 38.6 GB | not routed | Reworked flow, routed |
| Routed, own extraction | setup WNS and TNS at SS, hold at SS / TT / FF | -81.3 ps, -2.28 ns; -15.2 / -9.6 / -12.9 ps (sign-off) | -32.5 ps, -0.18 ns; -25.5 / -12.9 / -3.4 ps (one endpoint each, `scan_in[15]`) | not routed | Reworked flow, routed |

## RTL freeze

The RTL is frozen as of commit `07e4259` (its RTL is unchanged since
`967fa23`), after the first full pass. The die outline follows from the 46%
starting utilization at an aspect ratio of 1.5, and the flow now takes it as
set: core 239.76 x 159.84 µm, die 244.08 x 164.16 µm (40,068 µm²). An RTL
change from here on names, in its commit, the report, review finding or
failing test that calls for it.

## Open items

- No layout of the reworked flow has been taken to GDS or through
  `signoff run`, so every sign-off figure in the table is still the first
  pass's. The sign-off misses of that pass (setup -81.3 ps in `func` at
  SS, hold -15.2 ps on scan-input paths, four clock-gate enables at
  0.499 ns, one clock pin at 61.0 ps of slew) stand in `signoff/pending`
  until a run of the current flow replaces them.
- Setup. The reworked flow without useful skew, routed and extracted,
  misses by 32.5 ps at SS on nine of the green solver's cofactor registers
  (the ECO stage's own timing). Three placement-region attempts missed
  (run "Solver regions"; the third, three solver boxes clear of the SRAMs,
  fell to -104.3 ps at placement). Useful skew at the tree stage brings
  global route to -16.2 ps; its worst paths are now `m_axis_tready` into
  the output buffer's clock-gate enables, a port path that useful skew
  leaves alone. It has not been routed.
- Hold. On the routed database the only hold miss at each corner is
  `scan_in[15]` into the head of the `s_axil_aclk` chain (-25.5 ps at SS
  in the ECO stage's timing). With three corners in one session the
  port's reference arrival mixes corners, so the figure awaits sign-off.
- Clock tree. The balanced sinks have 49.5 ps of skew and 454.4 ps of
  insertion at SS, against aims of 40 ps and 350 ps; with the 863
  registers that useful skew delays, 114.6 ps and 519.5 ps. The clock
  report fails on both. Idle to full-load power has not been measured on
  the tree with useful skew, whose 1,688 delay buffers toggle every cycle
  (8.3% on the balanced tree without them, limit 15%).
- Detailed routing time. 4 h 06 min at 8 threads and 38.6 GB for the
  reworked flow (pass 0 left 23,584 violations, two thirds on M2), against
  an aim of 90 minutes. Cell padding took pass 0 from 25,077 to 23,584
  violations without shortening the route. A closure iteration does not
  fit a session with routing at this speed.
- Timing ECO. The `eco` stage is part of `make` between routing and
  finish. On the block's routed database, `repair_design` stopped with
  `RSZ-0074` on one net, so it now runs only where some corner has a slew,
  capacitance or fanout violation (none there). Its third run repaired
  setup at SS from -32.5 ps to -16.5 ps (estimated, four endpoints left,
  sizing only) and the hold miss at every corner, with three buffers. Its
  detailed route of the 63 touched nets runs the router's first pass over
  the whole die (10% of the die in 27 minutes at 4 threads), did not
  finish within the session, and so the stage has no routed result on the
  block yet (run "Reworked flow, routed").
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
