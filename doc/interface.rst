Forsythia-MFM interface
=======================

You connect Forsythia-MFM through an input stream from the alignment block,
an output stream to the next ISP stage, and an AXI4-Lite port for
configuration. This page gives everything that is seen at the ports and in
the registers. The arithmetic behind the output values is in the
Forsythia-MFM specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - west
     - Core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 48
     - ``clk``
     - west
     - Exposure 0 in [15:0], 1 in [31:16], 2 in [47:32], 12-bit samples in
       bits [11:0] of each field
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - Input beat accepted
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - west
     - Start of frame, on the first beat of line 0
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - End of line
   * - ``m_axis_tdata``
     - out
     - 48
     - ``clk``
     - east
     - R in [15:0], G in [31:16], B in [47:32]
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - Output beat accepted
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - east
     - First pixel of a frame
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - Last pixel of a line (column 511)
   * - ``s_axil_aclk``
     - in
     - 1
     - 
     - south
     - AXI4-Lite clock, ``clk`` divided by two, edge-aligned
   * - ``s_axil_aresetn``
     - in
     - 1
     - async
     - south
     - AXI4-Lite reset, active low, asserted asynchronously
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - ``s_axil_aclk``
     - south
     - Write address channel
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``s_axil_aclk``
     - south
     - Write data channel
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``s_axil_aclk``
     - south
     - Write response channel
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - ``s_axil_aclk``
     - south
     - Read address channel
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``s_axil_aclk``
     - south
     - Read data channel
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``s_axil_aclk``
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``s_axil_aclk``
     - east
     - Scan chain outputs, 0 in functional mode

Input stream
------------

Each beat carries one pixel position of all three exposures. A frame is
``H`` lines of 512 beats. The first beat of a frame has ``s_axis_tuser``
high, and the last beat of each line has ``s_axis_tlast`` high. Gaps in
``s_axis_tvalid`` are allowed anywhere.

``s_axis_tready`` is low while the two-entry input buffer is full, during
the flush of two lines and two pixels after the last line of a frame, while
a start-of-frame beat waits for the previous frame to leave the weight
stage, and while the core is in reset. Vertical blanking must be at least
two lines and five slots (1,029 slots of six cycles, from the last beat of a
frame to the first beat of the next) to keep the input free of stalls.
Shorter blanking loses nothing, since the stream is held.

Output stream
-------------

Each output beat is one RGB pixel. Output line ``cy`` appears while input
line ``cy + 2`` enters, so the output lags the input by two lines and two
pixels. ``m_axis_tvalid`` stays high once set until the beat is taken, and
``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` hold meanwhile. Back
pressure on ``m_axis_tready`` fills the ten-entry skid FIFO. The sequencer
then stops issuing slots, and the input stream is held in turn.

Malformed input
---------------

A short line is completed with masked pixels, and a long one has its extra
beats dropped, so every output line has 512 pixels. A start of frame in
mid-frame completes the output line in progress with zero pixels, ending
with ``m_axis_tlast``, and then starts the new frame, whose first output
pixel has ``m_axis_tuser``. The abandoned frame has fewer than ``H`` output
lines. Beats between frames without ``s_axis_tuser`` are dropped. Each case
sets a sticky bit in ``STATUS``.

AXI4-Lite
---------

The slave has one write and one read in progress at most. The write address
and write data may arrive in either order or together, and the write takes
effect when both have been accepted. ``s_axil_bvalid`` follows one cycle
later and holds until ``s_axil_bready``. A new write is accepted only after
its response has been taken. A read returns ``s_axil_rvalid`` one cycle after
``s_axil_arvalid`` is accepted and holds until ``s_axil_rready``.

Byte strobes select the bytes that a write changes. Unused register bits
read as 0 and ignore writes. An address that is not in the map, and a write
to ``ID``, answer ``SLVERR`` (``2'b10``), change nothing and read as 0.
Address bits [11:2] are decoded in full, so nothing aliases, and bits [1:0]
are ignored.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write to one register accepted in the same cycle
     - The read returns the value before the write.
   * - A read and a write to one register, the write accepted first
     - The read returns the written value.
   * - A status bit set by the core and cleared by a write in the same cycle
     - The bit stays set, so no event is lost.
   * - A commit whose ``s_axil_bvalid`` rises before the start-of-frame beat
       is transferred
     - The frame runs with the new set.
   * - A commit whose ``s_axil_bvalid`` rises after the third beat of a frame
       is transferred
     - The frame keeps its set, and the next frame runs with the new one.
       Between these two points the order is free, because the input
       buffer can hold a start-of-frame beat while the previous frame drains.
   * - A commit write while a commit is pending
     - The committed bank takes the new shadow values, and the commit stays
       pending. The next frame start loads the newer set.
   * - A commit write in the cycle in which the core loads the live copies
     - The load takes the bank as it was, and the new commit stays pending
       for the next frame start.
   * - An AXI4-Lite reset asserted while a commit is pending, from four core
       cycles before the start-of-frame beat is transferred to the frame's
       third beat
     - The frame runs with the committed set or keeps its live copies. The
       order is free.
   * - Shadow writes at any time relative to a frame start
     - No effect on any frame until a commit, so a frame never runs with part
       of a set.

Register map
------------

Offsets are in bytes from the base of the port.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - ``0x000``
     - ``ID``
     - RO
     - [31:0]
     - ``0x4D464D31``
     - Identification
   * - ``0x004``
     - ``CONTROL``
     - RW
     - [0] ``COMMIT``
     - 1
     - Write 1 (with ``wstrb[0]``) to copy every shadow register into the
       committed bank at once. Reads 1 while a load of the live copies is
       due, from a commit or a core reset until the next frame start. It
       therefore reads 1 after power-up. After an AXI4-Lite reset alone it
       reads 1 only while a core reset's load is due.
   * - ``0x008``
     - ``STATUS``
     - RW1C, RO
     - [0] ``SHORT_LINE``, [1] ``LONG_LINE``, [2] ``FRAME_ABANDONED``,
       [3] ``BEAT_DROPPED``, [8] ``BUSY`` (RO)
     - 0
     - Sticky error bits, cleared by writing 1 with ``wstrb[0]``. A bit is
       set two core cycles after the sequencer acts on the beat that causes
       it, which waits in the two-entry input buffer behind the beats ahead
       of it (and a start of frame in mid-frame behind any masked
       completion). ``BUSY`` is high from the acceptance of a start of frame
       to the last slot of its flush.
   * - ``0x00C``
     - ``FRAME_HEIGHT``
     - RW
     - [11:0]
     - 16
     - Lines a frame (0 stands for 4,096)
   * - ``0x010``
     - ``CFA``
     - RW
     - [1:0]
     - 0
     - Bayer pattern: 0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR
   * - ``0x014``
     - ``GHOST_SHIFT``
     - RW
     - [3:0]
     - 0
     - Right shift of the difference from the mid exposure
   * - ``0x020``, ``0x024``, ``0x028``
     - ``BLACK_LEVEL_0`` .. ``_2``
     - RW
     - [11:0]
     - 0
     - Black level of exposures 0, 1 and 2
   * - ``0x030``, ``0x034``, ``0x038``
     - ``GAIN_0`` .. ``_2``
     - RW
     - [11:0]
     - ``0x100``
     - Gain of exposures 0, 1 and 2, unsigned 4.8
   * - ``0x040``, ``0x044``
     - ``GHOST_TABLE_0``, ``_1``
     - RW
     - eight 4-bit entries each
     - ``0xFFFFFFFF``
     - Entry ``i`` of the ghost table in bits [4i+3:4i] of ``GHOST_TABLE_0``
       for ``i`` below 8, and of ``GHOST_TABLE_1`` at ``i - 8``
   * - ``0x050`` .. ``0x05C``
     - ``SPATIAL_WEIGHT_0`` .. ``_3``
     - RW
     - eight 4-bit entries each, one in ``_3``
     - ``0xFFFFFFFF``, ``0x0000000F`` for ``_3``
     - Spatial weight of position ``n`` in bits [4m+3:4m] of
       ``SPATIAL_WEIGHT_k``, with ``n = 8k + m``

Every register from ``FRAME_HEIGHT`` to ``SPATIAL_WEIGHT_3`` is a shadow
register. A read returns the shadow value, not the live one. The frame uses
the live copies, which change only at a frame start after a commit (or
after a core reset), and all together.

Resets
------

A reset of one domain alone is described in the specification. At the
ports, ``s_axis_tready`` and ``m_axis_tvalid`` fall as ``rst_n`` falls, and
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` fall as ``s_axil_aresetn`` falls.
After a reset is released, the first transfer can complete at the fourth
rising edge of the domain's clock (two synchronizer stages, the registered
copy, then the transfer), and a request held through the reset is taken
then.
