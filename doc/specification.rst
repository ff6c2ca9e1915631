Forsythia-MFM specification
===========================

Forsythia-MFM merges three registered exposures of a 512-pixel Bayer stripe
and demosaics the result into 16-bit RGB. For every output pixel it fits, for
each color plane, an affine surface ``v = a + b*dx + c*dy`` by weighted least
squares over the samples of that color in the 5x5 windows of all three
exposures, and returns the fitted value ``a`` at the window center. The block
is hardened flat as ``forsythia_mfm`` in ASAP7 and runs at 1.2 GHz, with one
output pixel every six core cycles.

The C reference model implements every rule below and is the golden
reference. The RTL must be bit-exact against it. Ports and registers are
specified in the Forsythia-MFM interface description.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Instances
   * - ``axil_regs``
     - AXI4-Lite slave, shadow registers, committed bank, status read
     - 1, on ``s_axil_aclk``
   * - ``config_live``
     - Live copies of the committed bank, loaded in one cycle at a frame start
     - 1
   * - ``input_stage``
     - Input buffer, black level, gain, saturation
     - 1, three exposures
   * - ``line_buffer``
     - Write gather, SRAM schedule, read capture, column buffers
     - 3, one per exposure
   * - ``sram_256x64``
     - Wrapper around ``fakeram_256x64``
     - 6
   * - ``window``
     - 5x5 window, ghost index of each entering column
     - 3
   * - ``sequencer``
     - Frame, line and column counters, six-beat schedule, credits, flush
     - 1
   * - ``permute``
     - Sorts one exposure's 25 positions into color-ordered lane slots
     - 1
   * - ``weight_unit``
     - Ghost table lookup times spatial weight
     - ``LANES``
   * - ``product_lane``
     - The nine moment products of one sample
     - ``LANES``
   * - ``moment_tree``
     - Sum of one moment over the lanes of one color
     - 27
   * - ``moment_accumulator``
     - Sum of one moment over the six beats of a pixel
     - 27
   * - ``plane_solver``
     - Affine least-squares value at the center for one color
     - 3
   * - ``output_skid``
     - Ten-entry skid FIFO and output register
     - 1
   * - ``clock_gate``, ``reset_sync``
     - Wrappers around the ICG cell and the reset synchronizer
     - as needed

``LANES`` is the sizing parameter. It is 13 and may lie between 13 and 25.
A pixel takes ``3 * ceil(25 / LANES)`` beats, which is six at 13 lanes. At
every ``LANES`` the sequencer issues one slot every six cycles, so more than
13 lanes add area without raising the rate.

Arithmetic
----------

All quantities are integers. ``>>`` on a signed value is an arithmetic shift,
which rounds toward minus infinity. ``bitlen(u)`` of a non-negative integer is
the number of bits needed to write it (``bitlen(0) = 0``).

Input stage
~~~~~~~~~~~

Each beat carries exposure 0 (short) in ``s_axis_tdata[15:0]``, exposure 1
(mid) in ``[31:16]`` and exposure 2 (long) in ``[47:32]``. The sample ``s``
of exposure ``e`` is bits ``[11:0]`` of its field, and bits ``[15:12]`` are
ignored. With black level ``bl[e]`` (12 bits) and gain ``g[e]`` (unsigned 4.8,
12 bits)::

    d = max(s - bl[e], 0)
    v = min((d * g[e] + 128) >> 8, 65535)

The saturation cannot be reached, because ``4095 * 4095 + 128 >> 8`` is
65,504, but it is part of the definition.

Bayer phase and color
~~~~~~~~~~~~~~~~~~~~~

The CFA pattern register ``cfa`` names the colors of the 2x2 tile at even
column and even row, odd column and even row, even column and odd row, and
odd column and odd row:

.. list-table::
   :header-rows: 1

   * - ``cfa``
     - Pattern
     - (even, even)
     - (odd, even)
     - (even, odd)
     - (odd, odd)
   * - 0
     - RGGB
     - R
     - G
     - G
     - B
   * - 1
     - GRBG
     - G
     - R
     - B
     - G
   * - 2
     - GBRG
     - G
     - B
     - R
     - G
   * - 3
     - BGGR
     - B
     - G
     - G
     - R

Colors are numbered R = 0, G = 1, B = 2. Column ``x`` and row ``y`` count
from 0 at the first pixel of the first line of a frame.

Window and validity
~~~~~~~~~~~~~~~~~~~

The output pixel at center ``(cx, cy)`` uses the 25 positions
``(cx + dx, cy + dy)`` with ``dx`` and ``dy`` in -2..2, in each exposure.
Position index ``n = 5 * (dy + 2) + (dx + 2)`` orders them for the spatial
weight registers.

A position is valid when all of these hold:

- ``0 <= cy + dy < H``, where ``H`` is the frame height of the frame
- ``0 <= cx + dx < 512``
- ``cx + dx`` is below the valid length of line ``cy + dy`` (512 for a line
  of full length, see `Malformed input`_)

An invalid position contributes nothing: its weight is 0 in every exposure.

Ghost index and weight
~~~~~~~~~~~~~~~~~~~~~~

With ``v[e]`` the input-stage value of exposure ``e`` at one position, and
``gs`` the ghost shift (4 bits)::

    idx[1] = 0
    idx[e] = min(abs(v[e] - v[1]) >> gs, 15)         for e = 0 and e = 2
    w[e]   = ghost[idx[e]] * spatial[n]              (valid positions)
    w[e]   = 0                                       (invalid positions)

``ghost`` is the 16-entry table of 4-bit entries and ``spatial`` holds the
25 4-bit spatial weights, so ``w`` is at most 225.

Moments
~~~~~~~

For each color ``c`` the nine moments are sums over every valid or invalid
position of color ``c`` in the three exposures (invalid ones add 0):

.. list-table::
   :header-rows: 1

   * - Moment
     - Term
     - Range
     - Width
   * - ``S0``
     - ``w``
     - 0 .. 8,775
     - 14 bits, unsigned
   * - ``Sx``, ``Sy``
     - ``w*dx``, ``w*dy``
     - -17,550 .. 17,550
     - 16 bits, signed
   * - ``Sxx``, ``Syy``
     - ``w*dx*dx``, ``w*dy*dy``
     - 0 .. 35,100
     - 16 bits, unsigned
   * - ``Sxy``
     - ``w*dx*dy``
     - -35,100 .. 35,100
     - 17 bits, signed
   * - ``Sv``
     - ``w*v``
     - 0 .. 575,069,625
     - 30 bits, unsigned
   * - ``Sxv``, ``Syv``
     - ``w*dx*v``, ``w*dy*v``
     - -1,150,139,250 .. 1,150,139,250
     - 32 bits, signed

The ranges follow from at most 13 samples of one color in one window (green
at a green center), three exposures and ``w <= 225``. The moments are exact.

Plane solver
~~~~~~~~~~~~

The solver finds ``a`` from the normal equations::

    | S0  Sx  Sy  | |a|   | Sv  |
    | Sx  Sxx Sxy | |b| = | Sxv |
    | Sy  Sxy Syy | |c|   | Syv |

by Cramer's rule, on 18-bit signed mantissas. Every mantissa lies in
-2^17 .. 2^17 - 1, so one signed 18x18 multiplier type serves all products.
The steps, for one color:

1. If ``S0 = 0`` the result is 0.
2. Matrix block. ``mA`` is the largest of ``S0``, ``|Sx|``, ``|Sy|``,
   ``Sxx``, ``|Sxy|`` and ``Syy``, and ``kA = 17 - bitlen(mA)``, which is at
   least 1. Each entry is shifted left by ``kA``, exactly:
   ``A00 = S0 << kA``, ``A01 = Sx << kA``, ``A02 = Sy << kA``,
   ``A11 = Sxx << kA``, ``A12 = Sxy << kA``, ``A22 = Syy << kA``.
3. Right-hand block. ``mB`` is the largest of ``Sv``, ``|Sxv|`` and
   ``|Syv|``, and ``kB = 17 - bitlen(mB)`` (``kB = 17`` when ``mB = 0``).
   Each of ``B0 = Sv``, ``B1 = Sxv``, ``B2 = Syv`` is shifted left by ``kB``
   when ``kB >= 0``, else shifted right by ``-kB``.
4. Cofactors, exact (37 bits signed)::

       C0 = A11*A22 - A12*A12
       C1 = A12*A02 - A01*A22
       C2 = A01*A12 - A11*A02

5. Cofactor block. ``mC`` is the largest of ``|C0|``, ``|C1|`` and ``|C2|``.
   If ``mC = 0``, go to step 10. Otherwise ``kC = bitlen(mC) - 17``, and each
   ``Ci`` is shifted right by ``kC`` when ``kC >= 0``, else left by ``-kC``,
   giving ``D0``, ``D1`` and ``D2``.
6. Determinant and numerator, exact (37 bits signed)::

       det = A00*D0 + A01*D1 + A02*D2
       num = B0*D0  + B1*D1  + B2*D2

   If ``det <= A00 + |A01| + |A02|``, go to step 10. Each ``Di`` lies less
   than 1 below its exact value, so that sum bounds the error of ``det``. A
   singular matrix, for example one whose samples of a color all lie on the
   row ``dy = -2``, can otherwise keep a small positive determinant after
   step 5 and give a meaningless quotient.
7. Quotient. The divisor ``q = det``, its length ``Lq = bitlen(det)`` and the
   exponent offset ``k = kA - kB``. The dividend ``p = num``.
8. Reciprocal (see below) of ``q``, giving ``dm`` and ``r``.
9. Result. ``Ln = bitlen(|p|)`` and ``sn = Ln - 17``. The dividend mantissa
   ``pm`` is ``p >> sn`` when ``sn >= 0``, else ``p << -sn``. With
   ``P = pm * r`` (36 bits signed) and ``E = sn - 16 - Lq + k``::

       value = clamp(floor(P * 2^E + 1/2), 0, 65535)

   that is ``P << E`` when ``E >= 0`` and ``(P + 2^(-E-1)) >> -E`` when
   ``E < 0``, computed without overflow, then clamped. The result is 0 when
   ``p = 0``. This ends the solver.
10. Weighted mean. When the determinant is zero the solver returns
    ``Sv / S0`` through the same reciprocal: ``q = S0``, ``Lq = bitlen(S0)``,
    ``p = Sv`` and ``k = 0``, then steps 8 and 9.

Reciprocal
~~~~~~~~~~

For a positive divisor ``q`` of length ``Lq``, the mantissa ``dm`` is
``q >> (Lq - 17)`` when ``Lq >= 17``, else ``q << (17 - Lq)``, so
``2^16 <= dm < 2^17``. It stands for ``D = dm / 2^17`` in 0.5 .. 1. The
reciprocal ``r`` stands for ``R = r / 2^16``, near ``1 / D``, and lies in
0 .. 2^17 - 1.

The seed table has 64 entries, indexed by ``i = dm[15:10]``::

    seed[i] = min(floor((2^25 + 129 + 2*i) / (2 * (129 + 2*i))), 2^17 - 1)

which is ``2^16 * 256 / (129 + 2*i)`` rounded to nearest, the reciprocal at
the middle of the entry's interval. ``r0 = seed[i]``. Each Newton step is::

    t     = 2^34 - dm * r
    t'    = clamp(t >> 17, 0, 2^17 - 1)
    rnext = clamp((r * t') >> 16, 0, 2^17 - 1)

and two steps give ``r = r2``.

Output
~~~~~~

The output beat carries R in ``m_axis_tdata[15:0]``, G in ``[31:16]`` and B
in ``[47:32]``, each the solver value of its color. A pixel completed with
zeros (see `Malformed input`_) carries 0 in all three.

Frame sequencing
----------------

The block computes a stripe 512 pixels wide. The frame height ``H`` comes
from the frame height register (0 stands for 4,096). A frame starts with a
beat whose ``s_axis_tuser`` is high. Each line ends with ``s_axis_tlast``.

Slots
~~~~~

The sequencer issues one slot every six cycles. A slot carries one input
column ``(x, y)`` into the windows, and produces the output pixel at center
``(x - 2, y - 2)`` for ``x >= 2``, or ``(510 + x, y - 3)`` for ``x < 2``.
The output therefore lags the input by two lines and two pixels. A slot
whose center lies outside the frame (rows below 0) produces no output.

A frame of ``H`` lines issues ``512 * (H + 2) + 2`` slots: the ``H`` input
lines, two flush lines, and the first two columns of a third. The flush runs
with ``s_axis_tready`` low, and its entering columns are invalid. A frame
gives ``512 * H`` output pixels, the first with ``m_axis_tuser`` high and
each 512th with ``m_axis_tlast`` high.

At a line change the window holds the end of one line and the start of the
next. The column rule of `Window and validity`_ masks the positions outside
the center's line, so a line change costs no slot.

Frame start and live configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start-of-frame beat is accepted only when no slot of the previous frame is
still at or ahead of the weight stage. In the cycle before it is accepted,
the live copies load from the committed bank if a commit is pending or the
core domain has been reset since the last load. Every setting therefore
changes between the last slot of one frame and the first of the next, in one
cycle. The wait costs a few cycles a frame.

Between frames, beats without ``s_axis_tuser`` are dropped and set
``BEAT_DROPPED``. A start of frame that arrives during or after the flush
of the previous frame is an ordinary start.

Malformed input
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Behavior
     - Status bit
   * - ``s_axis_tlast`` before column 511
     - The line is completed with masked pixels up to column 511 without
       reading input. Its valid length is the count of received pixels.
     - ``SHORT_LINE``
   * - No ``s_axis_tlast`` at column 511
     - The column-511 beat sets the status bit. Further beats are accepted
       and dropped up to and including the next ``s_axis_tlast``, also after
       the last line of a frame, without setting ``BEAT_DROPPED``. A beat
       with ``s_axis_tuser`` ends the dropping and starts a frame. The valid
       length is 512.
     - ``LONG_LINE``
   * - ``s_axis_tuser`` in mid-frame
     - The beat is held. The output line in progress is completed with zero
       pixels up to its ``m_axis_tlast``, the frame ends without a flush, and
       the held beat starts a new frame.
     - ``FRAME_ABANDONED``

A start of frame is in mid-frame while the frame still expects input
lines. The output line in progress is the row of the center of the next
slot that the sequencer would issue. A start of frame that arrives while a
short line is being completed is handled once that line reaches column 511.
Zero pixels run from that center to
column 511, even where the window would be complete. There are none when
that center lies in a row below 0 or at column 0, because the previous
output line has then ended with its ``m_axis_tlast``. A zero pixel never
carries ``m_axis_tuser``.

The valid length of each of the four stored lines is held in a register,
shared by the three exposures. Masked pixels are written into the line
buffers, and the valid length masks them when they are read.

Throughput and credits
~~~~~~~~~~~~~~~~~~~~~~

The front pipeline never stalls. The sequencer issues a slot that produces
an output only when the output skid FIFO has room for it and for every such
slot already in flight. It holds a credit counter of ten, the FIFO depth,
which falls at each such issue and rises at each output transfer. The credit
loop, from issue through the solver and FIFO back to the sequencer, and the
proof that ten entries sustain one pixel every six cycles, are given in
`Pipeline`_.

Pipeline
--------

Cycle 0 is the cycle in which the sequencer records a slot. The issue
decision and the pop of the input buffer are in cycle -1. The table follows
the mid exposure. Exposure 0 runs two cycles later and exposure 2 four
cycles later, so their beats follow the mid ones on the bus.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - -1
     - Issue
     - Credit check, input buffer pop, black level subtract
   * - 0
     - Slot
     - Slot record, gain partial products, read address of line slots 0
       and 2 beside the macros
   * - 1
     - F-1
     - First SRAM read, gain final add and saturation
   * - 2
     - F0
     - Second SRAM read (line slots 1 and 3), first word captured
   * - 3
     - F1
     - Second word captured, write address and data registered
   * - 4
     - F2
     - Column select, window and beat register load, ghost index of the
       entering column
   * - 5, 6
     - F3
     - Beats (1, 0) and (1, 1) on the bus, permutation into the lane
       registers, one part a cycle
   * - 6, 7
     - F4
     - Weight: ghost table lookup times spatial weight
   * - 7 to 10
     - F5, F6
     - Products: partial products of ``w*v`` and their carry-save sum,
       then the final add and the shifted terms
   * - 9 to 12
     - F7, F8
     - Trees: color check and carry-save compression, then the resolved
       sum
   * - 11 to 13
     - F9
     - Accumulate
   * - 17
     - Moments
     - All 27 moments of the pixel valid, seven cycles after its last beat
       (cycle 10) was on the bus
   * - 17 to 46
     - Solver
     - 29 cycles, counting a wait of one to six cycles for the solver's
       phase 0
   * - 47
     - Output
     - Skid FIFO output register, ``m_axis_tvalid``

From its first SRAM read (cycle 1) to the accumulator (cycle 12) the second
part of the mid window takes 12 cycles, which meets the bound of 12 with no
spare stage. The plan counted 11 from the second read, but each macro holds
two line slots behind one port and needs two reads a column group, so the
first read sets the budget.

Each SRAM sees at most three accesses in four slots: two reads in the slot
of a column that is a multiple of 4, and one write of the gathered word in
the slot of the column after the fourth pixel.

The credit loop runs from the issue decision (cycle -1) through the output
register (cycle 47), the transfer, and the registered credit return to the
next issue decision, about 50 cycles. Ten credits cover 60 cycles at one
slot every six, so the loop sustains one pixel every six cycles with ten
cycles to spare. The skid FIFO holds nine entries and the output register
one, ten in all, and an eleventh entry could never be used, because a
credit returns at each output transfer.

The sequencer waits ten cycles after the last slot of a frame before it
strobes the configuration load, which is the time that slot's last beat
takes to leave the weight stage. The start-of-frame beat is taken in the
next cycle, by the frame's first slot, at the earliest 13 cycles after the
last flush slot.
The input buffer takes no beat behind a waiting start of frame, so the input
is free of stalls when that beat arrives at most five cycles before its
slot. The last input slot issues up to five cycles after its beat and the
flush takes 1,026 slots (6,156 cycles), so this holds from 6,169 cycles
after the last beat of the previous frame, 1,029 slots of six cycles.

Clocks and resets
-----------------

``clk`` runs at 1.2 GHz (833 ps). ``s_axil_aclk`` is ``clk`` divided by two
outside the block, edge-aligned with it (1,666 ps). Every path between the
two clocks is timed in one core cycle, so no synchronizer is needed between
them. A signal from ``clk`` to ``s_axil_aclk`` is a level or a sticky bit,
never a one-cycle pulse, because the slower clock samples every other core
edge. Requests from ``s_axil_aclk`` to ``clk`` are toggles, so that each one
acts exactly once in the core domain.

Each domain has its own reset (``rst_n`` for the core, ``s_axil_aresetn`` for
AXI4-Lite), asserted asynchronously and released through a two-flop
synchronizer clocked by the domain's clock. A registered copy of the
synchronizer output resets the rest of the domain synchronously, because the
scan flops have no asynchronous reset. Every handshake output of a domain is
gated by both the synchronizer output and the registered copy. It falls as
soon as reset is asserted, and rises only from the cycle in which the
registers accept a transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core alone
     - Drops the frame in progress, the pixels in flight, the input buffer
       and the output FIFO. Clears the status bits. The block waits for the
       next start of frame, and the live copies load from the committed
       bank with it, so ``COMMIT`` reads 1 until then. Shadow registers and
       the committed bank keep their values. Power-up counts as a core
       reset.
   * - AXI4-Lite alone
     - Drops the transaction in progress. Returns the shadow registers and
       the committed bank to their defaults, and clears a pending commit.
       The live copies keep their values until the next commit, and the
       status bits, which are core state, keep theirs. A write whose address
       and data were both accepted before the reset has taken effect, and
       only its response is lost.

Clock tree
~~~~~~~~~~

Nearly every register sits behind one of the 283 clock gates (279 on
``clk``), so the tree is built in three parts. The trees below the gates
come first, with clusters of up to 30 registers in 40 µm driven by
``BUFx6f`` below the 254 gates of up to 100 registers, and clusters of 40 in 50 µm driven by
``BUFx8`` below the 29 larger ones. The root trees of ``clk`` and
``s_axil_aclk`` follow, with clusters of 12 sinks in 25 µm, and each large
gate then takes its clock one level higher. Each branch (a gate, the
registers of a root leaf, or an SRAM's own buffer) is delayed to the latest
branch of its clock with ``BUFx4`` buffers, and ``s_axil_aclk`` is delayed
at its root to the mean arrival of ``clk``. Every buffer and gate of the
tree is SLVT. No register takes a later clock for setup, except those that
the ``eco`` stage's rounds list in ``reports/7_eco_skew.txt`` and
``reports/7_eco2_skew.txt`` (seven ``solver_green`` registers, none in the
second round, in run "New clock tree, signed off"). The nets that drive
only buffers and gates carry the rule ``clock_trunk``, with twice the
minimum spacing on M3 to M7 and the default on M1 and M2.

The aims over all ``clk`` sinks are 40 ps of skew and 350 ps of insertion at
SS with the 5% late derate. The signed-off layout of run "New clock tree,
signed off" reads 87.1 ps and 386.6 ps, with 90% of the sinks within 312.8
to 337.3 ps, so both aims are missed. Release 1.1 keeps the tree with
useful skew that the integration notes describe in section "Clocks", with
its measured figures.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 833 ps, ``s_axil_aclk`` 1,666 ps
   * - ``shift``
     - 1
     - 1
     - both at 5.0 ns

Full scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. The
``s_axil_aclk`` registers form chains of their own, so that no chain changes
clock. The scan flops are SDFH cells, whose QN output inverts along the
chain. In test mode the reset synchronizers are bypassed, the clock gates'
test enables follow ``scan_en``, and the SRAM chip enables are held low
during shift. Only the synchronizer flops are left out of the chains. In the
RTL the scan outputs are tied low and scan insertion rewires them.

Floorplan
---------

The outline was derived from the full synthesis and is fixed at RTL
freeze. The core holds the standard cells and the six macros at 46%
utilization, with a width to height ratio of 1.5, on 2.16 um steps so that
the rows (0.27 um) and the SRAM pins (0.048 um M4 grid) stay on grid. The
die adds a margin of 2.16 um all round.

The RTL is frozen as of commit ``07e4259``, whose RTL is unchanged since
``967fa23``, after the first full pass to GDS (run record "First full
pass"). The die is 244.08 x 164.16 um (40,068 um2) with a core of 239.76 x
159.84 um, and the flow now takes this outline as set rather than deriving
it. An RTL change from here on must name the report, review finding or
failing test that calls for it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard-cell area at synthesis
     - 13,415 um2 (102,485 cells)
   * - SRAM area
     - 4,213 um2 (six macros of 16.72 x 42.0 um)
   * - Core
     - 239.76 x 159.84 um, 46.0% utilization
   * - Die
     - 244.08 x 164.16 um

The plan estimated 50,000 cells and a die of about 196 x 131 um. The moment
datapath alone maps to about 45,000 cells and the three solvers to about
39,000, most of them flip-flops, their QN inverters and the adders of the
carry-save trees, so the planned size is corrected to about 100,000 cells at
13 lanes. ``LANES`` stays at 13, its smallest value.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North edge
     - One SRAM of each exposure (0, 1, 2 from west to east), unturned, top
       flush with the core. West of the vertical center line a macro is
       mirrored about the y axis (``MY``), east of it unmirrored (``R0``), so
       that every pin face looks toward the center line.
   * - South edge
     - The other SRAM of each exposure, directly below its pair, bottom flush
       with the core. The AXI4-Lite pins sit in the middle half of the widest
       gap between two of these SRAMs, which is the gap between exposures 0
       and 1 (0.05 µm wider than the one between exposures 1 and 2).
   * - West
     - Input stream, clock, reset and test pins, the input stage
   * - Center
     - Windows, permutation, weight units, product lanes and trees
   * - East of center
     - Accumulators and the three solvers
   * - East
     - Output skid FIFO, output stream and scan outputs

The SRAM columns of exposures 0, 1 and 2 stand at 0%, 38% and 76% of the
core width that the macros leave free, measured from the west edge (x =
2.16, 86.94 and 171.67 um). A column of exposure 2 at the east edge put its
read data about 105 um from the beat registers in the center, and the ghost
index path then missed by 67 ps at placement. At 76% that path meets
timing at placement.

Each macro keeps a halo of 1.08 um, and the read capture, address and write
registers of each SRAM are placed in a strip along its pin face. The SRAM
needs 50 ps of hold on its inputs, which the strip leaves room to buffer.
The pin-access and power-grid trial of one mirrored and one unturned macro
(run record ``trial_sram``) reached all 278 pin access points and joined all
55 M4 supply stripes of each net. The same macro turned by 90 degrees had no
access point on ``rd_out[0]`` and joined one stripe in 55.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - Rails along the rows
     - 0.018 um
     - row pitch
   * - M5
     - Straps, and the macro grid over every SRAM
     - 0.12 um
     - 5.4 um (2.16 um over the SRAMs)
   * - M6
     - Straps
     - 0.288 um
     - 10.8 um
   * - M7
     - Straps
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - Straps, block supply pins on M9
     - 1.6 um
     - 5.4 um

Each pitch carries one VDD and one VSS strap half a pitch apart. The SRAM
supplies are horizontal M4 stripes, so the vertical M5 straps of the macro
grid cross each of them. The cuts between M6 and M7 and between M8 and M9 are
spaced wider than the grid generator's default, to meet the via spacing
rules. Signals route on M2 to M7, and M8 and M9 carry only power.

The feeds are modelled as bumps on a 50 um pitch for each net, each bump
being the points of the M9 straps under a 16 um pad. Static drop is judged
at 3% per rail, with 1.5 mW for each SRAM.
