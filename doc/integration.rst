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
   * - Liberty at SS, TT and FF
     - ``views/forsythia_mfm_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Constraints of each mode
     - ``views/forsythia_mfm_func.sdc``, ``views/forsythia_mfm_shift.sdc``
   * - GDS, final netlist, and SPEF extracted with the rules and via resistances that sign-off uses
     - built in ``build/views/``, not kept in the repository
   * - C model
     - ``model/``

The ports and registers are specified in the document *Forsythia-MFM
interface*, and the function in *Forsythia-MFM specification*.

The block is not signed off yet. Each figure below names the run it comes
from, as recorded in the runs folder. Most come from run "First full pass"
(commit ``07e4259``), whose layout is not the one you will receive. A row
marked *not yet measured* will be filled from the run that signs the block
off.

Ports and pins
--------------

Every signal pin sits on the die edge of its interface. Pins on the west and
east edges are M4 rectangles of 0.084 x 0.024 µm, and pins on the south edge
are M5 rectangles of 0.024 x 0.084 µm. The floorplan keeps the west and east
pins between y = 45.24 and 118.92 µm, the band between the north and south
macro rows, and the south pins between x = 35.895 and 69.925 µm, the middle
half of the gap between the south macros of exposures 0 and 1. No pin is
placed on the north edge.

The positions below are pin centers, read from the floorplan database that
the flow builds from the frozen RTL and outline at commit ``927cdbc``. Pins
are placed once, in the floorplan stage, and no later stage moves them. The
LEF abstract that you receive is the reference.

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

The pins total 248: 72 on the west edge, 68 on the east edge and 108 on the
south edge.

Port budgets
~~~~~~~~~~~~

The SDC gives each port an external delay, which is the part of the clock
period that belongs to your logic outside the block. It counts from the mean
arrival of the port's clock at the block's registers, not from the clock
pin, so the register that you connect to a port must be clocked at that
insertion delay (see `Clocks`_). The minimum external delay is 0 ps on every
port. Inputs are driven by ``BUFx4_ASAP7_75t_R``, and every output drives 5
fF.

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

Streams
~~~~~~~

The output lags the input by two lines and two pixels. After the last line
of a frame the block runs a flush of two lines and two pixels with
``s_axis_tready`` low, so vertical blanking must be at least two lines
(1,024 slots of six cycles) to keep the input free of stalls. Back pressure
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
so that the mean arrivals at the registers agree. Balance your top-level
trees so that each clock reaches its pin earlier than your own registers by
the block's mean insertion delay below. The two pins are then edge-aligned
to within the difference of the two delays. The skew is the spread of
arrivals over the registers. Inside the block, a few hundred ``clk``
registers whose data arrives late take their clock later on purpose, behind
delay buffers of their own (useful skew, named ``useful_skew_*``). They
widen the skew figure. A few sit on port paths (in run "Useful skew", the
register that drives ``s_axis_tready``), and the Liberty files' port timing
includes their delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay (ps)
     - Skew (ps)
     - Run
   * - ``clk``
     - SS
     - 391.3
     - 90 (sign-off's clock skew figure, given once for the block)
     - First full pass (delay from the clock tree stage with placement
       parasitics, skew from sign-off)
   * - ``s_axil_aclk``
     - SS
     - 399.3
     - not reported apart
     - First full pass, clock tree stage
   * - ``clk``
     - SS, TT, FF
     - *not yet measured*
     - *not yet measured*
     - signing run, with the rebuilt clock tree
   * - ``s_axil_aclk``
     - SS, TT, FF
     - *not yet measured*
     - *not yet measured*
     - signing run, with the rebuilt clock tree

The figures of run "First full pass" describe a clock tree that has since
been rebuilt, so use them only to plan. Take the values for your own timing
from the Liberty files of the signed-off views.

If the two clocks drift apart at the pins, the offset comes straight out of
the setup or hold slack of the paths between the domains, because the
constraints allow nothing for it beyond the uncertainty of each clock. A
request from AXI4-Lite to the core is a toggle and a signal from the core to
AXI4-Lite is a level or a sticky bit, so a late or early edge can drop a
register write, act on it in the wrong cycle or read a wrong status. The
worst slack of the crossing paths at each corner is *not yet measured* for
the signed-off layout. Two clocks that are not derived from one source, or a
divider that can slip by one ``clk`` cycle, are not supported.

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
   The reset check of run "First full pass" holds them that long from a
   state in which every register is unknown, and it passed.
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
which gives 15 ``VDD`` and 12 ``VSS`` bumps. Every ``fakeram_256x64`` is
counted at 1.5 mW, which is an estimate. If you feed the block differently,
the drop must be analysed again with your feed points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power on the bench workload (sign-off, TT, extracted parasitics)
     - 76.8 mW, 110 mA at 0.70 V
     - First full pass
   * - Standard-cell power under full load
     - 56.321 mW (80.5 mA), placement parasitics
     - First full pass, own checks
   * - Standard-cell power at idle, clock running, configuration held
     - 3.109 mW (4.4 mA), placement parasitics
     - First full pass, own checks
   * - SRAM power from the kit's Liberty, full load and idle
     - 20.162 and 20.149 mW, an estimate
     - Own checks, database after the clock tree
   * - Power by group under full load and at idle, with extracted parasitics
       of the final layout
     - *not yet measured*
     - signing run
   * - Static drop of the block, worst rail
     - 1.29% (9.0 mV)
     - First full pass
   * - Static drop left to the top within the 3% budget
     - 1.71% (12.0 mV)
     - derived from First full pass

The specification limits the static drop to 3% of the supply per rail, and
in a hierarchy that budget is shared between the levels because their drops
add. The block's share is the drop that it measures on its own with the feed
above, so your package, bumps and top-level grid may drop at most the
remainder at the block's M9 pins while the block draws its full-load
current.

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
buffers.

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

The chains hold 14,117 flops in all (run "First full pass", and the chain
lengths of run record "Own checks"). The scan flush of run "First full pass"
shifted a pattern through all 16 chains and passed.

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

- a commit whose write response falls after the transfer of a start-of-frame
  beat and before the frame's third beat, which may act on either frame
- reads of ``CONTROL`` and ``STATUS`` before the block has drained and
  stood idle for 32 cycles, because ``COMMIT`` and ``BUSY`` follow the
  pipeline

The testbench runs of run "First full pass" were bit-exact on the RTL and on
the final netlist, in 15 of 15 bench items.

Known limits
------------

These items are open as of commit ``927cdbc``.

- Setup in ``func`` at the slow corner misses by 81.3 ps (107 endpoints,
  TNS -2.28 ns, run "First full pass"). The worst paths run inside the
  green plane solver, from the carry-save pair sum into the cofactor and
  dividend registers.
- Hold misses by up to 15.2 ps on 2 to 6 paths from ``scan_in`` into the
  first flop of a chain, at each corner.
- Four clock-gate enables of ``line_buffer_2`` have a slew of 0.499 ns
  against 0.32 ns at the slow corner, and one register clock pin of
  ``line_buffer_2`` has a clock slew of 61.0 ps against 60 ps at the
  typical corner.
- The timing ECO on the routed database has been tried on a copy only, and
  has no routed result.
- Registers behind different clock gates arrive up to 90 ps apart at the
  slow corner (sign-off's clock skew figure).
- Detailed routing took 2 h 58 min at 12 threads and peaked at 41.5 GB,
  and the whole build with sign-off took 5 h 24 min.
- CI takes about an hour, most of it in timing-driven placement, against
  the 20 minutes aimed at.
- The SRAM views are placeholders with a typical corner only (see
  `SRAMs`_).
