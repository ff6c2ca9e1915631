# Forsythia-MFM

Forsythia-MFM is the multi-exposure Bayer merge-and-demosaic engine of a phone
camera ISP. It takes three registered exposures of a 512-pixel stripe on a
48-bit AXI4-Stream, fits an affine surface to each color plane by weighted
least squares over a 5x5 window of all three exposures, with ghost and
spatial weights, and sends 16-bit RGB on a 48-bit AXI4-Stream at one pixel
every six cycles. It is hardened flat as `forsythia_mfm` in ASAP7 at 1.2 GHz,
with six 256x64 SRAMs, and configured over AXI4-Lite.

![Routed block of run "Useful skew, routed", commit 0917ae2](runs/useful_skew_route_final.png)

Status: not signed off. The last sign-off run is run "Useful skew,
routed": `signoff run signoff/forsythia_mfm.toml --record` from commit
`0917ae2`, on the layout that the flow of that commit builds through
detailed routing, without the `eco` stage's repair. It ended SIGNOFF
OPEN: 27 checks passed, and the two open ones are on the pending list:
`slack` (setup -0.9 ps on one endpoint in `func` at SS; hold -11.2 ps at
SS and -3.6 ps at TT on `scan_in[15]` into the head of the `s_axil_aclk`
chain) and `clocks` (clock slew 84.5 ps at TT against 60 ps). The figures
below come from that run unless a row names another.

Since then, the `eco` stage was run on that routed layout (run "ECO on the
routed layout"). Its repair session split the seven clock leaves over the
slew limit and closed setup and hold on its own extraction, but its
detailed route took an hour a pass over the whole die and stopped on a
router error in its third pass, so no repaired layout exists. The leaf
split and a deeper hold margin on the scan inputs now run in the
global-route stage instead (run "Split clock leaves at global route"), so
that the routed layout should need no ECO that touches a wire. That flow
was routed in detail with no violations in 3 h 02 min at 12 threads, but
its `eco` stage, `make finish`, the views and the sign-off run have not yet
been run on it to the end, so none of its figures is a sign-off figure. On
the `eco` stage's own extraction, which gave the same clock slews as
sign-off before, the routed layout meets setup at SS with 0.0 ps on
`solver_green.cofactor[101]`, hold with +20.9, +13.7 and +3.8 ps at SS, TT
and FF, and the clock slew limit with 55.0 ps at worst (run "Split clock
leaves at global route"). Everything
still open is listed below and in `signoff/pending`.

## Targets and results

Figures name the run they come from, each recorded in `runs/`. Unless a row
says otherwise, they come from run "Useful skew, routed" (sign-off run from
commit `0917ae2` on the routed layout without the `eco` stage's repair,
see above), and the timing figures are those of `signoff run` on the
routed and extracted layout. The first full pass's figures (commit
`07e4259`) are in run "First full pass".

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Setup slack at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty, 833 ps | not negative | -0.9 ps in `func` (1 of 28,957 endpoints, `solver_green.cofactor[101]`), +3,266 ps in `shift` | Useful skew, routed | open |
| Setup slack at TT and FF in `func` | not negative | +149.6 ps (TT), +209.1 ps (FF) | Useful skew, routed | met |
| Hold slack in both modes | not negative | -11.2 ps (SS), -3.6 ps (TT), +4.0 ps (FF), one endpoint (`scan_in[15]` into `s_axil_rdata[6]`, the head of the `s_axil_aclk` chain), the same in `func` and `shift` | Useful skew, routed | open |
| Clock slew | 60 ps or less | 84.5 ps at TT on `config_load`, 29 of 14,121 clock pins over, in both modes | Useful skew, routed | open |
| Slew, capacitance and fanout | the kit's and the specification's limits | no violation (`electrical`, 13 of 13) | Useful skew, routed | met |
| Placed setup slack in `func` (ideal clocks) | -42 ps or better | -15.0 ps (TNS -0.09 ns) | Balanced clock tree | met |
| Throughput (bench `workload`) | 6.0 cycles a pixel or fewer | 6.00 | Useful skew, routed | met |
| Output bit-exact against the C model | every bench run | 15 of 15 bench items | Useful skew, routed | met |
| Line and branch coverage | 90% each | 99.7% of lines, 98.4% of branches | Useful skew, routed | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% of both draws (30 of 30, 20 of 20) | Useful skew, routed | met |
| Cells | about 50,000 planned, corrected to about 100,000 | 102,485 after synthesis, 116,034 in the final netlist (fill and taps aside) | Useful skew, routed, own checks | see below |
| SLVT share of cells | 25% or less | 11.5% (13,384 of 116,034) | Useful skew, routed, own checks | met |
| Idle to full-load standard-cell power | 15% or less | 8.2% (5.167 against 62.875 mW, with sign-off's extracted TT parasitics of the routed layout) | Useful skew, routed, own checks | met |
| Utilization | 46% at the start | 46.0% at the floorplan, 52.7% after routing | Useful skew, routed, own checks | as planned |
| Static IR drop per rail | 3% or less | 1.17% (8.2 mV) on VSS, 0.95% on VDD, at 83.0 mW | Useful skew, routed | met |
| DRC and LVS | clean | `drc` 3 of 3 (on the deck's default 85 of 425 windows), `lvs` 7 of 7 | Useful skew, routed | met |
| Routed layout, GDS, full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, `slack` and `clocks` open (on the pending list), with `--record` | Useful skew, routed | open |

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
the ECO stage's repair (run "Useful skew, routed").

| Stage | Figure | First full pass | Reworked flow | Useful skew | Run |
| --- | --- | --- | --- | --- | --- |
| Placement | WNS, TNS (ideal clocks) | -34.3 ps, -0.20 ns | -15.0 ps, -0.09 ns | same placement | Balanced clock tree |
| Clock tree | `clk` skew and insertion at SS, with 5% derate | not measured this way | 49.2 ps and 454.1 ps (aims 40 and 350) | 114.6 ps and 519.5 ps over all sinks; 49.5 ps and 454.4 ps without the 863 delayed registers | Balanced clock tree, Useful skew |
| Clock tree | WNS, TNS, worst hold | -94.5 ps, -1.20 ns, +3.5 ps | -43.8 ps, -0.52 ns, +14.9 ps | -16.2 ps, -0.10 ns, +10.0 ps | Balanced clock tree, Useful skew |
| Clock tree | hold buffers | 7,156 (run "First clock tree and routing") | 5,038 | 5,634 | Balanced clock tree, Useful skew |
| Global route | WNS, TNS, worst hold | -120.4 ps, not recorded, -2.0 ps (no repair) | -55.1 ps, -0.51 ns, +10.0 ps (after repair) | -16.2 ps, -0.04 ns, +9.5 ps (after repair) | Routing demand and time, Useful skew |
| Global route | wire, overflow | 815,484 µm, 0 | 894,963 µm, 0 | 898,294 µm, 0 | Routing demand and time, Useful skew |
| Detailed route | violations after pass 0, wall time | 25,077, 2 h 58 min at 12 threads | 23,584, 4 h 06 min at 8 threads, 38.6 GB | 24,047, 2 h 40 min at 12 threads, 40.2 GB | Reworked flow, routed; Useful skew, routed |
| Routed, own extraction | setup WNS and TNS at SS, hold at SS / TT / FF | -81.3 ps, -2.28 ns; -15.2 / -9.6 / -12.9 ps (sign-off) | -32.5 ps, -0.18 ns; -25.5 / -12.9 / -3.4 ps (one endpoint each, `scan_in[15]`) | -0.9 ps, -0.00 ns; -6.1 / +0.1 / +4.1 ps (`scan_in[15]` at SS) | Reworked flow, routed; Useful skew, routed |
| Routed, sign-off | setup WNS at SS in `func`, hold at SS / TT / FF | -81.3 ps; -15.2 / -9.6 / -12.9 ps | not taken to sign-off | -0.9 ps; -11.2 / -3.6 / +4.0 ps | First full pass; Useful skew, routed |

## RTL freeze

The RTL is frozen as of commit `07e4259` (its RTL is unchanged since
`967fa23`), after the first full pass. The die outline follows from the 46%
starting utilization at an aspect ratio of 1.5, and the flow now takes it as
set: core 239.76 x 159.84 µm, die 244.08 x 164.16 µm (40,068 µm²). An RTL
change from here on names, in its commit, the report, review finding or
failing test that calls for it.

## Open items

- Setup. The routed layout with useful skew misses by 0.9 ps at SS on one
  endpoint in sign-off (`solver_green.cofactor[101]`). The `eco` stage's
  repair session closed it on its own extraction (+5.0 ps, six pin swaps),
  but its route did not end (run "ECO on the routed layout"). Three
  placement-region attempts missed earlier (run "Solver regions").
- Hold. One endpoint, `scan_in[15]` into `s_axil_rdata[6]`, the head of
  the `s_axil_aclk` chain, misses by 11.2 ps at SS and 3.6 ps at TT in
  both modes. Its input delay counts from the mean arrival on `clk`, and
  the `s_axil_aclk` registers are clocked later. The global-route stage
  now repairs the scan inputs with 20 ps more margin, and the `eco` stage
  with 10 ps more; that flow is routed but not yet signed off.
- Clock slew. 29 of 14,121 clock pins exceed 60 ps at TT in sign-off, the
  worst 84.5 ps at `config_load`, on seven leaves whose buffers stand 40 to
  100 µm from some of their registers. The global-route stage now gives
  each such group a buffer of its own (run "Split clock leaves at global
  route"); that flow is routed but not yet signed off.
- Clock tree. Over all `clk` sinks, skew 113.9 ps and insertion 490.0 ps
  at SS with sign-off's parasitics (83.7 and 370.1 ps at TT, 65.9 and
  303.6 ps at FF); without the 863 registers that useful skew delays,
  47.9 ps and 424.0 ps. The aims are 40 ps and 350 ps, and the clock
  report fails on both. `s_axil_aclk`: 11.9 ps and 433.1 ps.
- Timing ECO. The `eco` stage runs in three sessions (repair, detailed
  route, report). On the routed useful-skew layout its repair took 221 s
  and changed 38 nets, but the router's first pass walked the whole die
  (58 min at 12 threads) and read 664 spacing violations on M1 and about
  955 on M2 between nets that the stage had not touched, the same counts
  with or without a fresh global route. The router's incremental passes
  cannot rip those nets up, and its third pass stopped on DRT-1231 at the
  `SE` pins of two untouched scan flops, which restarts the route. An ECO
  that touches a wire therefore costs more than routing the block again,
  and the stage has no routed result on the block yet. Where the
  read-back violations stand is not known; the route session now writes a
  report for each pass.
- Detailed routing time. 2 h 40 min at 12 threads and 40.2 GB for the
  useful-skew layout (pass 0 left 24,047 violations), and 3 h 02 min and
  39.9 GB with the split clock leaves (23,830), against an aim of 90
  minutes. The speed-up over 4 h 06 min at 8 threads is the thread count
  alone.
- Hand-off views. The views in `views/` are those of the layout signed off
  in run "Useful skew, routed", which is not the closing layout. The
  views check passes 77 of its 78 checks on them and fails one: in the SS
  Liberty model the setup check of `scan_en` reads 233.6 ps against
  219.0 ps in flat timing (14.6 ps, over the 10 ps it allows). It also
  reports that output hold slack in the models reads up to 27.5 ps (SS),
  21.1 ps (TT) and 16.5 ps (FF) above the flat netlist's, which would
  hide hold at the top by that much; the cause is not yet read.
- Release 1.0 has not been made: the block is not signed off, and the
  whole flow from an empty build folder (about 6 hours, more when the ECO
  stage routes) has not been run in one session.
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
