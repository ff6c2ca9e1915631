Split clock leaves at global route
==================================

The fixes that run "ECO on the routed layout" found were moved into the
global-route stage (``flow/global_route.tcl``), and ``make grt`` was run on
the tree database of run "Useful skew" (``6_cts.odb``, stage key
unchanged), alone on the machine.

Changes
-------

- Before the block is routed globally, a session of its own routes it,
  estimates the global-route parasitics and lists every register and SRAM
  clock pin with its slew at the slow corner. On the routed useful-skew
  layout every pin over the 60 ps limit at TT read 73.6 ps or more there,
  against at most 70.9 ps for pins under 45 ps at TT, so the stage gives
  each group of pins over 70 ps on one net a BUFx8 (SLVT) of its own at
  the group's centroid, built in odb ahead of the global route.
  ``insert_buffer`` stops with a floating-point exception in the placer at
  this point, and nets built in odb after the parasitics were estimated
  stop ``repair_design`` with EST-0104 (inconsistent parasitics state),
  even once they are routed and estimated again. Hence the separate
  session.
- Hold on the scan inputs is repaired against a minimum input delay 20 ps
  lower than the constraint, which is set back afterwards.

First try
---------

The listing session found 45 pins over 70 ps, and nine leaves were split::

    grt: clknet_4_12_0_clk_regs split, 7 clock pins to a buffer at 55.2 97.7
    grt: clknet_4_13_0_clk_regs split, 10 clock pins to a buffer at 56.3 101.9
    grt: clknet_3_4_0_line_buffer_2.bank\[0\].first_clk split, 2 clock pins to a buffer at 84.1 88.3
    grt: clknet_3_7_0_line_buffer_2.bank\[0\].first_clk split, 1 clock pins to a buffer at 82.2 88.6
    grt: clknet_4_14_0_clk_regs split, 2 clock pins to a buffer at 194.8 98.0
    grt: clknet_4_6_0_clk_regs split, 5 clock pins to a buffer at 41.7 100.9
    grt: clknet_2_0_0_solver_blue.step_gate\[2\].used.gate.gated_clk split, 3 clock pins to a buffer at 133.6 8.1
    grt: clknet_2_2_0_solver_blue.step_gate\[2\].used.gate.gated_clk split, 2 clock pins to a buffer at 137.4 8.9
    grt: clknet_2_1__leaf_solver_green.step_gate\[5\].used.gate.gated_clk split, 13 clock pins to a buffer at 73.0 144.4

Global route, slow corner, test pins held (ps)::

                          before repair       after repair
    run "Useful skew"     -40.0, hold -6.5    -16.2, TNS -0.04 ns, hold +9.5   (378 endpoints, 68 hold buffers)
    leaves split          -40.0, hold -6.5    -28.1, TNS -0.06 ns, hold +9.6   (383 endpoints, 104 hold buffers)

No overflow (26.7% of resources, 898,489 µm). The bounded setup repair
(the worst 20% of failing endpoints) left four endpoints short:
``solver_green.cofactor[101]`` (-28.1 ps), ``cofactor[67]`` (-26.4 ps),
``solver_green.dividend[36]`` (-2.9 ps) and a Booth digit of
``solver_green.multiply[2]`` (-1.7 ps). The worst path is a carry chain of
SLVT OA211 cells whose last buffer drives 20.7 fF to the capture register
(22.7 ps of wire), and the capture clock arrives 20.2 ps before the launch
clock. Hold was met at +9.6 ps.

This is outside the 20 ps within which detailed routing should start, so
the stage got a second, unbounded setup round over the endpoints that the
first one leaves.

Second try
----------

The second round found 28 endpoints under the 5 ps margin and took the
worst from -18.1 to -18.1 ps (``7_global_route.log``; 27 cells resized,
two buffers), so the carry chain into ``cofactor[101]`` is beyond what
sizing and buffering reach there::

    grt: worst slack max -19.01
    worst slack min 9.58
    tns max -36.35

No overflow (26.7%, 898,506 µm), 106 hold buffers. The same endpoint was
-16.2 ps at this point in run "Useful skew" and -0.9 ps after routing, so
-19.0 ps is within the 20 ps at which detailed routing may start, and
``make route THREADS=12`` was started on this database.

Detailed route
--------------

From ``7_route.log``, alone on the machine::

    pass 0   23,830 violations      52 min
    pass 1    2,222              1 h 21 min
    pass 2    1,187                 35 min
    pass 3        9                 14 min
    pass 4        0                 16 s
    total             3 h 02 min at 12 threads, 33 h 27 min of CPU, peak 39.9 GB

The router ended with no violations, 703,162 µm of wire and 1,120,766
vias. Pass 0 left about as many violations as on the useful-skew layout
(24,047), and pass 1 took 17 minutes longer, so the whole route took 22
minutes more than there (2 h 40 min), further from the 90 minutes aimed
at.

The ``eco`` stage was also changed for the routed result. Setup is first
repaired by threshold swaps alone, ahead of the incremental global route:
the kit's three flavors of a cell differ only in their implant layer, so a
swap keeps every wire, registers included, and the stage neither takes up
nor routes the nets of a swapped cell. Sizing and pin swaps follow only
where swaps leave a failing endpoint, without margin, because the stage's
timing equals sign-off's on paths between registers. Hold is repaired with
a 2 ps margin, and the scan inputs with 10 ps more (15 ps added a hold buffer on the routed layout at FF, where `scan_in[15]` had 14.1 ps, and so forced a detailed route).

Timing of the routed layout
---------------------------

The ``eco`` stage (commit ``2071c90``) extracts the routed database and
times it with all three corners loaded before it repairs anything
(``7_eco_before.txt``; setup with the test pins at 0, hold with
``scan_en`` free). Its extraction gave the same clock slews as sign-off on
the useful-skew layout, to the last digit::

    corner   setup_wns  setup_tns failing  hold_wns   hold_tns failing   slew    cap fanout
    slow           0.0        0.0       0      20.9        0.0       0      0      0      0
    typical      145.8        0.0       0      13.7        0.0       0      0      0      0
    fast         206.5        0.0       0       3.8        0.0       0      0      0      0

Setup at SS is met with nothing to spare: ``solver_green.cofactor[101]``
has 0.0 ps (required and arrival both 1,166.5 ps). ``scan_in[15]`` into
``s_axil_rdata[6]`` now has +20.9 ps of hold at SS and +17.5 ps at TT,
where sign-off of the useful-skew layout read -11.2 and -3.6 ps. The
largest register clock slew at TT is 55.0 ps
(``line_buffer_2.bank[0].first_word[0]``), and no clock pin is over 60 ps,
against 29 on the useful-skew layout.

These are the stage's own figures, not sign-off's. The repair, finish,
views and sign-off run had not been run on this layout when this record
was written.
