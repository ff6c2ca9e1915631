Forsythia-MFM integration notes
===============================

Forsythia-MFM is the multi-exposure Bayer merge-and-demosaic engine of the
camera ISP. It is hardened flat as ``forsythia_mfm`` in ASAP7, with a die of
244.08 x 164.16 µm, six ``fakeram_256x64`` macros, a core clock of 1.2 GHz
and an AXI4-Lite clock of half that. You place it as one hard macro and
connect it through an input stream on the west edge, an output stream on the
east edge and AXI4-Lite on the south edge.

You receive the views below, which ``make views`` builds from the signed-off
database, and the C model. The SDC files stand alone and need no variable or
script of this repository, so you can read them into your own timing session
as they are.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - LEF abstract
     - ``views/forsythia_mfm.lef``
   * - Liberty for max analysis at SS, TT and FF
     - ``views/forsythia_mfm_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Liberty for min analysis at SS, TT and FF
     - ``views/forsythia_mfm_SS_min.lib``, ``_TT_min.lib``, ``_FF_min.lib``
   * - Constraints of each mode
     - ``views/forsythia_mfm_func.sdc``, ``views/forsythia_mfm_shift.sdc``
   * - GDS, final netlist, and SPEF extracted with the rules and via resistances that sign-off uses
     - built in ``build/views/``, not kept in the repository
   * - C model
     - ``model/``

Each corner has a pair of timing models with the same setup and hold checks,
measured again with the block's 5% OCV. The delay arcs of the max library
follow the longest paths through the block. In the min library each arc is
shortened by the measured spread to the shortest path, so that a top reads
the hold of the outputs from the shortest paths. Load both, with
``read_liberty -max`` and ``read_liberty -min`` in OpenSTA or the equivalent
in your tool. The arcs start at the block's pins and leave out the driving
cell of each input (```BUFx4_ASAP7_75t_R```, as in the SDC), because your top
adds that cell's delay into the pin, and they are exact only for that
driver. The views check compares the models with the flat netlist port by
port, and, after the release, their clock-tree-path arcs with the flat
clock insertion at each corner.

The release sign-off found all nine committed views equal to the ones that
its build wrote (``rebuilt``), and the views check passed on them (99
checks), with every model within 1.4 ps of flat timing port by port (runs
"Split clock leaves, signed off" and "Release 1.0"). The check's later
version (105 checks) passed on the build of run "Split clock leaves,
signed off", whose databases the release build equals byte for byte: the
clock-tree-path arcs agreed with flat timing within 0.1 ps at each
corner, a rising ``clk`` insertion of 347.8 to 467.7 ps at SS, 265.5 to
353.2 ps at TT and 220.7 to 289.6 ps at FF without derates (run "Release
1.0", section "Views check, after the release").

The ports and registers are specified in the document *Forsythia-MFM
interface*, and the function in *Forsythia-MFM specification*.

Sign-off results
----------------

The block is signed off, and you receive release 1.1, commit ``7ae6c62``.
Release 1.1 is a timing ECO on the routed database of release 1.0 (commit
``205efa3``), which adds 73 hold buffers and gives 22 cells their SLVT
flavor, and the function is unchanged. A fresh clone was built from an
empty folder, and ``make signoff`` and ``signoff run
signoff/forsythia_mfm.toml --release`` on that build both ended SIGNOFF
PASS, with none open (run "Release 1.1"). Each figure in these notes names
the run that it comes from, as recorded in the runs folder, and the
figures that describe the delivered layout come from the release run or
from run "Timing ECO for release 1.1", whose layout the release build
equals. The project's own checks ran on the same build, and one of them is
open, the clock report, which misses its skew and insertion aims (see
`Known limits and what is still open`_).

Commit ``cb1e5a5`` and later hold a newer layout of the same function, with
a rebuilt clock tree and its own committed views, signed off on a
development build but not released (run "New clock tree, signed off").
These notes do not describe it: take the views of release 1.1 from its
commit.

Worst slack of each mode and corner, with extracted parasitics and 5% OCV
(run "Timing ECO for release 1.1"):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup endpoint
     - Worst hold endpoint
   * - ``func``
     - SS
     - +13.4
     - +16.3
     - ``color_unit[0].moment_unit[0].tree.lane_terms[587]``
     - scan input of ``s_axil_rdata[6]``, from ``scan_in[15]``
   * - ``func``
     - TT
     - +149.8
     - +14.1
     - clock gate of ``skid.entries[0]``, from ``m_axis_tready``
     - as at SS
   * - ``func``
     - FF
     - +209.5
     - +11.2
     - clock gate of ``skid.entries[8]``, from ``m_axis_tready``
     - ``solver_green.final_shift[4]``, from
       ``solver_green.rounding_shift[4]``
   * - ``shift``
     - SS, TT, FF
     - +3,272.6, +3,491.3, +3,582.4
     - +16.3, +14.1, +11.2
     - ``registers.shadow_black_level[15]`` at SS, test enable of a clock
       gate in ``lane_unit[4]``, from ``scan_en``, at TT and FF
     - as in ``func``

The block hands over at least 13.4 ps of setup at SS and at least 11.2 ps
of hold at every corner, in both modes. These margins were timed on the
block alone and never inside a top. You must therefore time hold flat at
the top with the block's netlist and SPEF at every corner, FF included,
before you accept them. Flat timing at the top is also the check for the
paths that cross the block's boundary.

The worst clock slew is 55.0 ps at TT
(``line_buffer_2.bank[0].first_word[0]``) against 60 ps, and no pin breaks a
slew, capacitance or fanout limit. DRC ran on 85 of the die's 425 windows,
which is the deck's default, and found no violation. It also found 68,762
markers in 17 rules that stock ASAP7 blocks break too, which sign-off does
not judge. The kit has no LVS deck, so LVS traced the metal and vias of the
GDS to the cells' pins and extracted no device. Both took the
``fakeram_256x64`` macros as their LEF pins, because the placeholder has no
layout. The kit has no antenna rules.

Ports and pins
--------------

Every signal pin sits on the die edge of its interface. Pins on the west and
east edges are M4 rectangles of 0.084 x 0.024 µm, and pins on the south edge
are M5 rectangles of 0.024 x 0.084 µm. The floorplan keeps the west and east
pins between y = 45.24 and 118.92 µm, the band between the north and south
macro rows, and the south pins between x = 35.895 and 69.925 µm, the middle
half of the gap between the south macros of exposures 0 and 1. No pin is
placed on the north edge.

The positions below are pin centers, read from the LEF abstract of run
"Release 1.0", which is the one that you receive. Pins are
placed once, in the floorplan stage, and no later stage moves them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span of pin centers (µm)
   * - Input stream
     - ``s_axis_tdata[47:0]``, ``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_tuser``, ``s_axis_tlast``
     - west
     - M4
     - y = 80.604 to 118.812
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - west
     - M4
     - y = 118.908 (``clk``), 84.636 (``rst_n``)
   * - Test controls
     - ``test_mode``, ``scan_en``
     - west
     - M4
     - y = 84.540 (``test_mode``), 81.084 (``scan_en``)
   * - Scan inputs
     - ``scan_in[15:0]``
     - west
     - M4
     - y = 116.220 to 117.660
   * - Output stream
     - ``m_axis_tdata[47:0]``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tuser``, ``m_axis_tlast``
     - east
     - M4
     - y = 77.148 to 83.292
   * - Scan outputs
     - ``scan_out[15:0]``
     - east
     - M4
     - y = 77.244 to 83.580
   * - AXI4-Lite
     - ``s_axil_aclk``, ``s_axil_aresetn``, and the five channels
     - south
     - M5
     - x = 35.964 to 69.852, ``s_axil_aclk`` at 59.964

The pins total 248, with 72 on the west edge, 68 on the east edge and 108 on
the south edge.

Port budgets
~~~~~~~~~~~~

The SDC gives each port an external delay, which is the part of the clock
period that belongs to your logic outside the block. It counts from the mean
arrival of the port's clock at the block's registers, not from the clock
pin, so the register that you connect to a port must be clocked at that
insertion delay (see `Clocks`_). The first lines of each SDC file name the
register nearest the mean of each clock, which the port delays refer to, and
the mean at each corner. The minimum external delay is 0 ps on every port.
Inputs are driven by ```BUFx4_ASAP7_75t_R```, and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``s_axis_*``
     - ``clk``
     - 330
     - 1,000
   * - ``m_axis_*``
     - ``clk``
     - 375
     - 1,000
   * - ``s_axil_*``
     - ``s_axil_aclk``
     - 830
     - 1,000
   * - ``scan_in``, ``scan_out``
     - ``clk`` and ``s_axil_aclk``
     - 417
     - 1,000
   * - ``test_mode``, ``scan_en``
     - ``clk``
     - held by case analysis
     - 1,000 (``scan_en``)

The AXI4-Lite port is timed on ``s_axil_aclk`` at the block's boundary, with
830 ps of its 1,666 ps period left to you. Drive and sample it from
registers on the same ``s_axil_aclk`` that you bring to the pin. The scan
ports carry both clocks because chain 15 runs on ``s_axil_aclk``. The resets
have no external delay. Each one is bounded to one period of its own clock
from the pin, with no hold check.

With these budgets, the port paths inside the block keep the margins below
in ``func`` (run "Timing ECO for release 1.1"). Each is the worst of
sign-off's slacks over the paths that start or end at a port, the resets
aside.

.. list-table::
   :header-rows: 1

   * - Check
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Worst port
   * - Input setup
     - +40.7
     - +149.8
     - +209.5
     - ``m_axis_tready``
   * - Input hold
     - +16.3
     - +14.1
     - +15.3
     - ``scan_in[15]`` at SS and TT, ``s_axil_wdata[0]`` at FF
   * - Output setup
     - +54.2
     - +166.0
     - +228.8
     - ``m_axis_tvalid``
   * - Output hold
     - +104.0
     - +69.6
     - +49.1
     - ``m_axis_tdata[0]``

In ``shift``, the worst port path has +2,375.5 ps of setup (``scan_en`` to
``scan_out[7]`` at SS), and output hold falls to +94.5 ps at SS and +66.9 ps
at TT (``scan_out[14]``).

Streams
~~~~~~~

The output lags the input by two lines and two pixels. After the last line
of a frame the block runs a flush of two lines and two pixels with
``s_axis_tready`` low. Vertical blanking must be at least two lines and
five slots (1,029 slots of six cycles, from the last beat of a frame to the
first beat of the next) to keep the input free of stalls. Back pressure
on ``m_axis_tready`` fills a ten-entry skid buffer and then holds the input
stream. Nothing is lost in either case.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Uncertainty (setup, hold)
   * - ``clk``
     - ``clk``
     - 833 ps
     - 5.0 ns
     - 25 ps, 8 ps
   * - ``s_axil_aclk``
     - ``s_axil_aclk``
     - 1,666 ps
     - 5.0 ns
     - 25 ps, 8 ps

You must generate ``s_axil_aclk`` by dividing ``clk`` by two outside the
block, so that each rising edge of ``s_axil_aclk`` coincides with every
other rising edge of ``clk`` at the block's pins. The block has no
synchronizer between the two clocks. Every path between them is timed in one
core cycle, with both clocks taken from one source. In ``shift`` both clocks
run at 5.0 ns with their rising edges aligned.

Each clock has its own tree inside the block, and the two trees are matched
so that the mean arrivals at the registers lie close together. Balance your
top-level trees so that each clock reaches its pin earlier than your own
registers by the block's mean arrival in the table below, which is the
arrival that the port budgets count from. The two pins are then edge-aligned
to within the difference of the two means, which is 26.0 ps at SS, 13.2 ps at
TT and 2.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival for the port budgets (ps)
     - Insertion min, mean, max over all sinks (ps)
     - Skew over all sinks (ps)
   * - ``clk``
     - SS
     - 376.5
     - 375.4, 401.6, 491.0
     - 115.6
   * - ``clk``
     - TT
     - 287.5
     - 287.2, 306.2, 370.8
     - 83.6
   * - ``clk``
     - FF
     - 239.0
     - 238.2, 254.2, 304.0
     - 65.8
   * - ``s_axil_aclk``
     - SS
     - 402.5
     - 422.0, 428.7, 433.7
     - 11.7
   * - ``s_axil_aclk``
     - TT
     - 300.7
     - 314.1, 319.7, 324.2
     - 10.0
   * - ``s_axil_aclk``
     - FF
     - 241.1
     - 250.6, 256.1, 260.2
     - 9.5

All figures come from run "Release 1.0", with sign-off's
extracted parasitics. The mean arrival is sign-off's, as written into the
SDC files. The insertion and skew columns come from the project's own clock
report over the 13,526 ``clk`` sinks (six of them SRAMs) and the 601
``s_axil_aclk`` sinks, with the 5% late derate. The two are not measured
alike, so compare a figure only with the others in its column. The ``clk``
tree has 4,324 buffers and 279 clock gates, the ``s_axil_aclk`` tree 82
buffers and 4 clock gates.

The ``clk`` skew is set on purpose. Inside the block, 863 ``clk`` registers
whose data arrives late take their clock later, behind delay buffers of
their own (useful skew, named ``useful_skew_*``), and these set the skew and
the latest insertion in the table. Some of them sit on port paths, and the
Liberty files' port timing includes their delay. Sign-off holds the clocks
of the registers on port paths to within 5% of the period from the mean.
The latest is the ready register of the input stage (``input_unit.ready``),
38.2 ps after the mean of ``clk`` at SS against a limit of 41.65 ps. The
``s_axil_aclk`` port registers lie within 6.1 ps of their mean.

If the two clocks drift apart at the pins, the offset comes straight out of
the setup or hold slack of the paths between the domains, because the
constraints allow nothing for it beyond the uncertainty of each clock. A
request from AXI4-Lite to the core is a toggle and a signal from the core to
AXI4-Lite is a level or a sticky bit, so a late or early edge can drop a
register write, act on it in the wrong cycle or read a wrong status. Two
clocks that are not derived from one source, or a divider that can slip by
one ``clk`` cycle, are not supported.

The worst slack of the paths between the domains in ``func`` is below. It
comes from the project's crossing report (``make crossing_report``), which
reads the hand-off netlist, SPEF and ``func`` SDC in one OpenROAD session a
corner and searches every path launched by one clock and captured by the
other, one path for each endpoint, in both directions. The table gives the
paths that start at a register or SRAM of the launching clock, whatever they
end at (registers, clock-gate enables and output ports); paths from input
ports that are timed against both clocks (``scan_in``) are listed after it.
The report ran on the views of run "Release 1.0" after its sign-off runs,
and ended ``crossing_report: PASS``.

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Worst path
   * - ``s_axil_aclk`` to ``clk`` (261 endpoints)
     - setup
     - +317.4
     - +471.8
     - +559.4
     - ``commit_toggle`` to the clock gate of ``live``
   * - ``s_axil_aclk`` to ``clk``
     - hold
     - +83.7
     - +50.5
     - +22.9
     - ``bank_black_level`` to ``cfg_black_level``
   * - ``clk`` to ``s_axil_aclk`` (6 endpoints)
     - setup
     - +408.5
     - +532.5
     - +595.1
     - ``busy`` to ``s_axil_rdata[8]``
   * - ``clk`` to ``s_axil_aclk``
     - hold
     - +64.1
     - +49.7
     - +40.8
     - ``live.status[1]`` to ``s_axil_rdata[1]``

With the paths from input ports, the worst crossing setup slacks are those
of ``scan_in`` into scan inputs: +219.1, +260.7 and +280.3 ps from ``clk``
to ``s_axil_aclk``, and +53.6, +168.8 and +234.4 ps from ``s_axil_aclk`` to
``clk``, at SS, TT and FF. The worst crossing hold is ``scan_in[15]`` into
the scan input of ``s_axil_rdata[6]``, +16.0, +14.1 and +16.3 ps. In the
block's timing these ports carry budgets against both clocks, and a top
that drives them from one clock needs only that clock's paths. The report's
hold of ``scan_in[15]`` at TT reads 0.6 ps above sign-off's (+13.5 ps),
within the 2 ps that the views check allows between the views and
sign-off.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for the core and
``s_axil_aresetn`` for AXI4-Lite. Both are asserted asynchronously and
released through a two-flop synchronizer clocked by the domain's own clock.
The rest of the domain is reset synchronously from a registered copy of the
synchronizer output, so the domain's clock must run while its reset is
asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Drops the frame in progress, the pixels in flight, the input buffer
       and the output FIFO, and clears the status bits. The block waits for
       the next start of frame, at which the live copies load from the
       committed bank. The shadow registers and the committed bank keep
       their values. Power-up counts as a core reset.
   * - ``s_axil_aresetn`` alone
     - Drops the AXI4-Lite transaction in progress, returns the shadow
       registers and the committed bank to their defaults and clears a
       pending commit. The frame in progress keeps its live copies, and the
       status bits keep their values.

At power-up, use this sequence:

1. Start ``clk`` and ``s_axil_aclk``.
2. Assert both resets and hold them for at least 16 cycles of ``clk``.
   The reset check of run "Release 1.0" holds them that
   long on the final netlist from a state in which every register is
   unknown, and all control outputs were known through the 299 cycles after
   the release. The same check asserts each reset alone, the core reset in
   mid-frame and the AXI4-Lite reset with a read held, and it passed.
3. Release the two resets, in either order.
4. Write the configuration registers, then write 1 to ``COMMIT``, and wait
   for the write response.
5. Send the first beat of a frame, with ``s_axis_tuser`` high.

A frame whose start-of-frame beat is transferred before the commit response
runs with the committed bank as it was, which holds the defaults after
power-up.

The handshake outputs of a domain (``s_axis_tready`` and ``m_axis_tvalid``
for the core, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` for AXI4-Lite) fall as soon as its
reset is asserted. After a release, the first transfer can complete on the
fourth rising edge of the domain's clock: two edges for the synchronizer,
one for the registered copy, one for the transfer. A request held through
the reset is taken on that edge. In ``test_mode`` the synchronizers are
bypassed, and the tester drives each reset directly between shift sequences.

Power
-----

The block has one supply net and one ground net, ``VDD`` and ``VSS``. The
supply is 0.70 V at the typical corner, where the drop is judged, and 0.63 V
at the slow corner, where setup is timed. Both nets are block pins on M9,
where they are straps 1.6 µm wide with one ``VDD`` and one ``VSS`` strap
every 5.4 µm. M8 and M9 carry no signals. The M9 straps run vertically
across the core, so you can land bumps or a top-level grid anywhere along
them.

The drop analysis feeds each net from bumps on a 50 µm pitch, each bump
taken as the points of the M9 straps of its net under a 16 µm pad. The
``VDD`` bumps are centered at x = 25, 75, 125, 175 and 225 µm, and the
``VSS`` bumps at x = 50, 100, 150 and 200 µm, both at y = 25, 75 and 125 µm,
which gives 15 ``VDD`` and 12 ``VSS`` bumps. Sign-off adds 1.5 mW for each
``fakeram_256x64`` to the power that its Liberty view gives, and both parts
are estimates. If you feed the block differently, the drop must be analysed
again with your feed points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the bench workload (sign-off, ``func``, TT, extracted
       parasitics)
     - 83.06 mW, 118.7 mA at 0.70 V, of which 53.89 mW in the standard cells
       and 29.17 mW in the six SRAMs
   * - Standard-cell power under full load
     - 62.904 mW (89.9 mA)
   * - Standard-cell power at idle, clock running, configuration held
     - 5.197 mW (7.4 mA), 8.3% of full load
   * - SRAM power from the kit's Liberty, full load and idle
     - 20.162 and 20.149 mW, an estimate
   * - Static drop on ``VDD``
     - 0.95% (6.68 mV)
   * - Static drop on ``VSS``, the worst rail
     - 1.17% (8.21 mV)
   * - Static drop left to the top within the 3% budget, worst rail
     - 1.83% (12.79 mV), the 3% less the drop on ``VSS``

All figures come from run "Release 1.0". The workload
power and the drops are sign-off's. The full-load, idle and SRAM figures come
from the project's own targets check at TT with sign-off's extracted
parasitics, which takes the load window of the workload run from 7,805 to
25,713 ns and the idle window from 26,243 to 28,242 ns. Its power by group
is below (mW).

.. list-table::
   :header-rows: 1

   * - Window
     - Sequential
     - Combinational
     - Clock
     - Clock gates (in clock)
     - Standard cells
     - SRAMs
   * - Full load
     - 17.301
     - 25.784
     - 19.819
     - 0.450
     - 62.904
     - 20.162
   * - Idle
     - 0.334
     - 0.213
     - 4.650
     - 0.124
     - 5.197
     - 20.149

The specification limits the static drop to 3% of the supply per rail, and
in a hierarchy that budget is shared between the levels because their drops
add. The block's share is the drop that it measures on its own with the feed
above, so your package, bumps and top-level grid may drop at most the
remainder at the block's M9 pins. Note that sign-off computes the drop at
the mean power of the whole workload run (28,242 ns), which includes its
start and its idle window. Under full load the standard cells draw
62.904 mW against the 53.89 mW mean, and the drop at full load was not
computed. It is bounded by reasoning, not by an analysis: the static drop is
a linear resistive solve, so each node's drop grows with no instance's
current faster than that current does, and no instance can draw more in the
17,908 ns load window than 28,242 / 17,908 = 1.577 times its mean over the
run, since its power elsewhere in the run is not negative. The drop under
full load is therefore at most 1.577 times sign-off's: 1.85% (12.94 mV) on
``VSS`` and 1.50% (10.53 mV) on ``VDD``, which leaves the top at least
1.15% of the 3% budget on the worst rail. Scaled instead by the total power,
92.07 mW under full load (the SRAMs with sign-off's 1.5 mW each added)
against 83.06 mW, the estimate is 1.30% on ``VSS``, if the load window
spreads its current over the die as the whole run does.

SRAMs
-----

Each exposure keeps four lines in two ``fakeram_256x64`` macros, which stand
unturned along the north and south edges with their pin faces toward the
die's vertical center line. The kit's ``fakeram_256x64`` is a placeholder.
It has a LEF abstract and a Verilog model, a Liberty view at the typical
corner only and no layout, so the GDS leaves the macro areas empty.

Because there is only a typical view, that same Liberty is loaded at SS and
FF, and the constraints derate the macros' own delays by 10% early and late
instead of the 5% that the cells get. Every timing figure on a path to or
from an SRAM pin is therefore an estimate, as is the SRAM power. The
placeholder needs 50 ps of hold on its inputs, and the registers in front of
each macro are placed in a strip along its pin face with room for the hold
buffers. Beyond that 50 ps, the write data inputs keep only +5.6 ps of hold
slack at FF (run "Release 1.0").

You must put the real memory's views in place of the placeholder: LEF and
GDS of the same size and pin face, Liberty at SS, TT and FF, and a
simulation model. When they arrive, the block's sign-off changes as follows:

- The sign-off configuration names the new LEF, GDS, Liberty and model for
  the macro, and DRC and LVS then cover the macro's layout.
- The 10% derate on the macro is removed, so the SRAM paths are timed at
  each corner with the cells' 5%.
- The 1.5 mW estimate for each SRAM is replaced by the power from the new
  Liberty in the power and drop checks.
- A macro of another size, pin order or supply layout needs a new
  floorplan, power grid and routing, and the macros' pin access must be
  tried again.

Test
----

Full scan has 16 chains of SDFH flops, whose ``QN`` output inverts the data
at every flop along a chain. The ``s_axil_aclk`` registers form a chain of
their own, so that no chain changes clock. Only the four reset synchronizer
flops are left out of the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Pins
     - Clock
     - Flops each
   * - 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 901 or 902
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``s_axil_aclk``
     - 599

The chains hold 14,117 flops in all, and the floorplan check of run "Split
clock leaves, signed off" traced all chains with the lengths above. The
scan flush of that run shifted a pattern through all 16 chains of the final
netlist, 966 shifts at 5.0 ns with both clocks running, and passed.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 833 ps, ``s_axil_aclk`` 1,666 ps
   * - Shift
     - 1
     - 1
     - both 5.0 ns (200 MHz)
   * - Capture
     - 1
     - 0
     - both 5.0 ns

``test_mode`` must be static through a whole test, and ``scan_en`` must
settle within one test clock cycle, because it is timed as a data input at
5.0 ns. In shift the test enable of every clock gate follows ``scan_en``, so
every register gets its clock, and the SRAM chip enables are held low, so
the macros are neither read nor written. Capture is timed at 5.0 ns only, so
it does not test at speed. ``scan_out`` is 0 in functional mode.

The C model
-----------

``model/mfm_model.c`` is the golden reference and implements every rule of
the specification. ``make model`` builds it with gcc into
``build/model/libmfm_model.a``, and ``make -C model check`` runs its own
checks. ``make cases`` writes the test cases in ``tests/cases/``, which the
testbench replays.

To compare a stream that you captured at the block's ports, link your
program with the library and ``model/mfm_model.h``, and feed the model the
transfers in the order in which they completed:

.. list-table::
   :header-rows: 1

   * - Event at the ports
     - Call
   * - AXI4-Lite write, once its address and data have both been accepted
     - ``mfm_axil_write(block, address, data, strobe)``
   * - AXI4-Lite read, once its address has been accepted (ahead of a
       write accepted in the same cycle)
     - ``mfm_axil_read(block, address, &data)``
   * - Input beat transferred
     - ``mfm_beat(block, tdata, tuser, tlast)``
   * - ``rst_n`` asserted
     - ``mfm_core_reset(block)``
   * - ``s_axil_aresetn`` asserted
     - ``mfm_axil_reset(block)``

Start with ``mfm_block_init(block, emit, context)``. The model calls
``emit(context, data, first, last)`` once for each output pixel, with the 48
data bits, ``m_axis_tuser`` and ``m_axis_tlast``.

Bit-exact means that the captured output beats equal the model's in number
and order, each in all 48 data bits, ``m_axis_tuser`` and ``m_axis_tlast``,
and that every AXI4-Lite response and read value equals the model's. Cycle
timing and gaps in ``m_axis_tvalid`` are not compared. Two points depend on
timing, so leave them out of a capture:

- a commit whose ``s_axil_bvalid`` rises after the transfer of a
  start-of-frame beat and before the frame's third beat, which may act on
  either frame
- reads of ``CONTROL`` and ``STATUS`` before the block has drained and
  stood idle for 32 cycles, because ``COMMIT`` and ``BUSY`` follow the
  pipeline

In run "Release 1.0", the 11 testbench runs were
bit-exact on the RTL, and sign-off's gate-level simulation passed the same
runs on the synthesized and the final netlist. The workload run measured
6.00 cycles a pixel.

Known limits and what is still open
-----------------------------------

These items are open after run "Release 1.1", as in the README.

- Clock tree. Over all ``clk`` sinks, skew 116.0 ps and insertion 491.1 ps
  at SS with sign-off's parasitics (84.4 and 370.9 ps at TT, 65.8 and
  304.0 ps at FF), against aims of 40 ps and 350 ps, so the clock report
  fails on both (run "Timing ECO for release 1.1"). The skew is set by
  the 863 registers that useful skew delays to close setup in
  ``solver_green``; without them it was 47.9 ps and 424.0 ps on the
  useful-skew layout. The balanced tree without useful skew reached
  49.2 ps and 454.1 ps but missed setup by 32.5 ps after routing (runs
  "Balanced clock tree" and "Reworked flow, routed"). ``s_axil_aclk``:
  11.7 ps and 433.8 ps. These stay on the pending list.
- SRAM views. ``fakeram_256x64`` has a typical-corner Liberty and no layout,
  so every path at an SRAM pin, the SRAM power and the drop are
  estimates until the real memory's views are put in.
- Lane count. One pixel every ``3 * ceil(25 / LANES)`` cycles above 13
  lanes is not built.
- Timing ECO. On this layout the ``eco`` stage found nothing to repair and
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
  driver (``BUFx4_ASAP7_75t_R``). The views check passed (99 checks), and
  sign-off's ``rebuilt`` found the committed views equal to the build (run
  "Release 1.0"). After the release the views check also compares each
  model's clock-tree-path arcs with the flat netlist's clock insertion at
  its corner (105 checks). That version passed once, on the build of run
  "Split clock leaves, signed off", whose databases the release build
  equals byte for byte: every arc agreed with flat timing within 0.1 ps
  (run "Release 1.0", section "Views check, after the release"). It then
  passed inside a whole ``make signoff`` from an empty folder at commit
  ``35a4fbe``, with every arc within 0.0 ps of flat timing at its corner
  (run "Rebuild after the release").
- Hold tables after repair. The global-route and ``eco`` stages lower the
  scan inputs' minimum input delay for their hold repair (by 20 ps and
  10 ps) and set it back to 0 with a second ``set_input_delay -add_delay``,
  which does not replace the first: the stages' own hold figures after
  the repair stay low by that much on the scan inputs (6.0 ps at SS in
  the ``eco`` stage's table against 20.9 ps before it, with nothing
  changed). The error is on the safe side and leaves sign-off untouched;
  the scripts are not changed in release 1.0 (run "Release 1.0").
- A build of the whole flow from an empty folder takes about six hours,
  half of it in detailed routing, and ``make signoff`` another 1 h 40 min
  (run "Release 1.0"); on a machine about twice as fast, ``make signoff``
  from an empty folder took 3 h 08 min in all (run "Rebuild after the
  release").
- CI takes 26 to 50 minutes (1,564 s for the CI run of commit
  ``35a4fbe``, 1,681 s for ``.ci/run`` on a clean clone of ``eaf45b2``,
  2,980 s on an earlier machine), most of it in
  timing-driven placement of 110,000 instances, against the 20 minutes
  aimed at.
