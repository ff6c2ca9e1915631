Solver regions
==============

The first full pass missed setup by 81 ps inside ``solver_green``, whose
registers were placed on both sides of exposure 1's north SRAM. These runs
hold the solvers in exclusive placement regions through global placement,
and release the regions before repair and legalization. Each starts from
the same power-grid database of the frozen RTL, with every cell padded by
one site each side in global placement and by one site on its right in
detailed placement. Cells are taken into a region by their registers'
names, and a logic cell joins the unit of the registers on its nets where
they all agree (about 13,000 cells for each solver).

Regions east of center
----------------------

The first attempt followed the data flow from the accumulators to the
output buffer: ``solver_red`` in the north-east around exposure 2's north
SRAM, ``solver_green`` in the middle band east of center, ``solver_blue``
in the south-east and ``skid`` at the east edge (``make place THREADS=8``).
Red and blue were each given as two boxes that wrap the SRAM corner. The
global placer held each of them to the bounding box of its boxes::

    [INFO GPL-0033] ---- Initialize Nesterov Region: solver_red
    [INFO GPL-0027] Total bin area:               6939.040 um^2

so their cells were spread over exposure 2's SRAMs, and legalization then
pushed them into walls along the SRAMs' pin faces (17% more wire in
legalization). With padding on both sides in detailed placement, the
legalizer also failed on 29 cells (``DPL-0036``), so detailed placement now
pads the right side only. The placement that came out is in
``registers_regions_east_place.png``. The flow now refuses a region of
more than one box.

Green region only, and no region
--------------------------------

Two placements followed side by side from the same database (4 threads
each). One held only ``solver_green``, in one box in the middle band
(110 to 166 µm by 50 to 114 µm, 49% of its area in cells before padding).
The other had no region. In the first, ``solver_blue`` took the north
center instead and was split around exposure 1's north SRAM
(``registers_green_region_place.png``). Without a region, ``solver_green``
was split as in the first pass (``registers_open_place.png``).

.. list-table::
   :header-rows: 1

   * - Placement
     - Instances
     - HPWL (µm)
     - WNS (ps)
     - TNS (ns)
   * - First full pass, no padding, no region
     - 109,564
     - 500,925
     - -34.3
     - -0.20
   * - Regions east of center
     - 112,166
     - 779,695
     - -97.4
     - -5.39
   * - Green region only
     - 112,260
     - 604,309
     - -27.9
     - -0.03
   * - No region
     - 110,521
     - 548,238
     - -22.0
     - -0.14

Figures are after ``flow/place.tcl``, with ideal clocks and placement
parasitics at the slow corner.

Result
------

Both open candidates went on through the tree stage and global routing
(``flow/cts.tcl`` and ``flow/global_route.tcl``, before its repair step).

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS after the tree (ps)
     - WNS at global route (ps)
     - TNS at global route (ns)
     - Global wire (µm)
   * - Green region only
     - -24.4
     - -137.2
     - -14.66
     - 979,301
   * - No region
     - -51.1
     - -83.0
     - -3.90
     - 887,685

With the green region, the worst path at global route was the split blue
solver (``solver_blue.cofactor_length[0]`` to ``multiplier[68]``), with
63 ps between launch and capture clocks and a 182 ps AND2 stage on a long
wire. The regions east of center cost half again the wire and 75 ps at
placement, and the green region alone moved the split to another solver.
The placement without regions is kept, and the regions were taken out of
the flow. The split solver's setup miss is left to the balanced clock
tree and the repairs after it. No attempt placed all three solvers in
single boxes clear of the SRAMs, which is the remaining region variant: a
trial of it was started and stopped for lack of time.

Three solvers in boxes clear of the SRAMs
-----------------------------------------

The third variant held each solver in one box of its own, clear of the
SRAMs and of the line buffers' strips along the pin faces: ``solver_green``
in the north middle band (110 to 165 µm by 94 to 162 µm), ``solver_blue`` in
the south middle band (110 to 165 µm by 2.16 to 70 µm) and ``solver_red``
east of exposure 2's north SRAM (189.5 to 241.92 µm by 92 to 162 µm), with
the band between them left to the accumulators and the output buffer. It
ran from the power-grid database of the current flow (4 threads,
``flow/global_place.tcl`` of commit ``2a271c4`` with these three boxes,
then ``flow/place.tcl``), in a build folder of its own.

::

    place: solver_green  13067 cells,  1753.6 um2 in  3740.0 um2 (0.47)
    place: solver_blue   13040 cells,  1751.3 um2 in  3731.2 um2 (0.47)
    place: solver_red    13087 cells,  1767.8 um2 in  3669.4 um2 (0.48)
    place: hpwl                844720 um
    place: worst slack max -104.31

Each solver stayed whole in its box, but the global placer spread it over
the whole box at the box's low density, and the accumulators
(``color_unit``) were pushed out over every free part of the core, so the
wire grew by half against the open placement of the same flow (563,656 µm)
and setup fell from -15.0 ps to -104.3 ps (TNS -30.26 ns). The worst path
was now inside the unsplit red solver (``solver_red.low_pair.first_sum[1]``
to ``determinant[31]``), with 51 ps and 70 ps stages on long wires. The run
was stopped after placement.

This is the third placement-region attempt to miss: regions are not used.
The solvers' setup misses are taken up at the tree instead (run "Useful
skew").
