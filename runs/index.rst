Runs
====

Each row is one run of the flow or of one of its trials, newest last. WNS
and TNS are setup figures at the slow corner, and hold is the worst hold
slack at the fast corner, all with ``scan_en`` and ``test_mode`` held low.
Before the clock tree they use ideal clocks and placement parasitics.
Overflow is the global router's, or the placer's routability estimate where
the run ended at placement. DRC counts the detailed router's violations.
Area is the die.

The RTL freeze and a stage-by-stage comparison of the closure runs, from the
first full pass to run "Split clock leaves, signed off", are kept in
`Closure history <closure_history.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm)
     - Record
   * - SRAM trial, unturned
     - trial, 1,016 cells and 2 SRAMs
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 57.78 x 51.84
     - `SRAM trial <trial_sram.rst>`_
   * - SRAM trial, turned
     - trial, 508 cells and 1 SRAM
     - power grid (fails), routing fails on pin access
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
     - 66.37 x 51.84
     - `SRAM trial <trial_sram.rst>`_
   * - Grid sizing
     - stand-in, 57,000 cells and 6 SRAMs
     - power grid, early drop
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
     - 198.72 x 133.92
     - `Grid sizing <grid_sizing.rst>`_
   * - First placement
     - first synthesis, 101,619 cells
     - detailed placement
     - -296.7
     - -89.0
     - not timed
     - 23.7 (placer)
     - not reached
     - 244.08 x 164.16
     - `First placement <first_placement.rst>`_
   * - Placement with setup repair
     - ``a51f8c2``, 101,614 cells
     - detailed placement
     - -88.6
     - -2.57
     - not timed
     - 40.2 (placer)
     - not reached
     - 244.08 x 164.16
     - `Placement with setup repair <placement_repair.rst>`_
   * - Placement, prefix subtractors
     - ghost index with prefix subtractors, 102,285 cells
     - detailed placement
     - -66.8
     - -1.24
     - not timed
     - not read
     - not reached
     - 244.08 x 164.16
     - `Placement with setup repair <placement_repair.rst>`_
   * - First clock tree
     - ``a51f8c2``, 117,417 instances after hold repair
     - clock tree, repaired
     - -66.7
     - -1.58
     - 9.9
     - not reached
     - not reached
     - 244.08 x 164.16
     - `First clock tree and routing <first_clock_tree.rst>`_
   * - First global route
     - ``a51f8c2``, same database
     - global route, no repair
     - -80.6
     - -4.61
     - -23.9
     - 0
     - not reached
     - 244.08 x 164.16
     - `First clock tree and routing <first_clock_tree.rst>`_
   * - First detailed route
     - ``a51f8c2``, same database
     - first pass of detailed routing, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 32,219 after the first pass
     - 244.08 x 164.16
     - `First clock tree and routing <first_clock_tree.rst>`_
   * - Placement, exposure 2 column at 76%
     - ``5519168``, 102,485 cells
     - detailed placement
     - -34.3
     - -0.20
     - not timed
     - 41.6 (placer)
     - not reached
     - 244.08 x 164.16
     - `Placement with setup repair <placement_repair.rst>`_
   * - First full pass
     - ``07e4259``, 102,485 cells, 114,142 after routing
     - GDS and ``signoff run``
     - -81.3 (sign-off)
     - -2.28 (sign-off)
     - -12.9 (sign-off)
     - 0
     - 0
     - 244.08 x 164.16
     - `First full pass <first_full_pass.rst>`_
   * - Regions east of center
     - frozen RTL, 102,485 cells
     - detailed placement
     - -97.4
     - -5.39
     - not timed
     - not read
     - not reached
     - 244.08 x 164.16
     - `Solver regions <solver_regions.rst>`_
   * - Green region only
     - frozen RTL, 102,485 cells
     - global route, before repair
     - -137.2
     - -14.66
     - -18.4
     - 0
     - not reached
     - 244.08 x 164.16
     - `Solver regions <solver_regions.rst>`_
   * - No region, balanced tree
     - frozen RTL, 102,485 cells
     - global route, after repair
     - -72.8
     - -0.76
     - 10.1
     - 0
     - 23,658 (pass 0)
     - 244.08 x 164.16
     - `Routing demand and time <routing_demand.rst>`_
   * - Layer adjustment trial
     - frozen RTL, 102,485 cells
     - global route, no repair
     - -102.8
     - not read
     - not read
     - 0
     - not reached
     - 244.08 x 164.16
     - `Routing demand and time <routing_demand.rst>`_
   * - Grouped scan chains
     - frozen RTL, 102,485 cells
     - global route, after repair
     - -55.1
     - -0.51
     - 10.0
     - 0
     - not reached
     - 244.08 x 164.16
     - `Routing demand and time <routing_demand.rst>`_
   * - Three solver boxes
     - frozen RTL, 102,485 cells
     - detailed placement
     - -104.3
     - -30.26
     - not timed
     - not read
     - not reached
     - 244.08 x 164.16
     - `Solver regions <solver_regions.rst>`_
   * - Reworked flow, routed
     - frozen RTL, 102,485 cells
     - detailed route, ECO stage
     - -32.5 (own extraction)
     - -0.18
     - -3.4 (own extraction)
     - 0
     - 0 (23,584 in pass 0)
     - 244.08 x 164.16
     - `Reworked flow, routed <reworked_route.rst>`_
   * - Useful skew, first run
     - frozen RTL, 102,485 cells
     - global route, after repair
     - -32.4
     - -0.13
     - 10.0
     - 0
     - not reached
     - 244.08 x 164.16
     - `Useful skew <useful_skew.rst>`_
   * - Useful skew, second run
     - frozen RTL, 102,485 cells
     - global route, after repair
     - -16.2
     - -0.04
     - 9.5
     - 0
     - not reached
     - 244.08 x 164.16
     - `Useful skew <useful_skew.rst>`_
   * - Useful skew, routed
     - frozen RTL, 102,485 cells
     - detailed route, sign-off (ECO stage stopped)
     - -0.9 (own extraction)
     - -0.00
     - 4.1 (own extraction)
     - 0
     - 0 (24,047 in pass 0)
     - 244.08 x 164.16
     - `Useful skew, routed <useful_skew_route.rst>`_
   * - ECO on the routed layout
     - frozen RTL, 102,485 cells
     - ECO stage, detailed route stopped in its third pass
     - 5.0 (own extraction, changed nets estimated)
     - 0.00
     - 5.3 (own extraction, changed nets estimated)
     - 0
     - 1,622 after pass 1 (1,843 after pass 0)
     - 244.08 x 164.16
     - `ECO on the routed layout <eco_route.rst>`_
   * - Split clock leaves at global route, first try
     - frozen RTL, 102,485 cells
     - global route, after repair
     - -28.1
     - -0.06
     - 9.6
     - 0
     - not reached
     - 244.08 x 164.16
     - `Split clock leaves at global route <grt_split.rst>`_
   * - Split clock leaves at global route, second try
     - frozen RTL, 102,485 cells
     - detailed route (global-route timing shown)
     - -19.0
     - -0.04
     - 9.6
     - 0
     - 0 (23,830 in pass 0)
     - 244.08 x 164.16
     - `Split clock leaves at global route <grt_split.rst>`_
   * - Split clock leaves, signed off
     - frozen RTL, 102,479 cells
     - sign-off (SIGNOFF PASS)
     - 0.0
     - 0.00
     - 3.8
     - 0
     - 0
     - 244.08 x 164.16
     - `Split clock leaves, signed off <split_leaves_signoff.rst>`_
   * - Release 1.0
     - frozen RTL, 102,479 cells
     - sign-off (SIGNOFF PASS, ``--release``)
     - 0.0
     - 0.00
     - 3.8
     - 0
     - 0
     - 244.08 x 164.16
     - `Release 1.0 <release_1_0.rst>`_
   * - Rebuild after the release
     - frozen RTL, 102,479 cells
     - sign-off (SIGNOFF PASS), ``make signoff`` from an empty folder
     - 0.0
     - 0.00
     - 3.8
     - 0
     - 0
     - 244.08 x 164.16
     - `Rebuild after the release <rebuild_after_release.rst>`_
   * - ECO read-back trial
     - release 1.0 routed database, no change
     - detailed route, first pass
     - not timed
     - not timed
     - not timed
     - 0
     - 1,615
     - 244.08 x 164.16
     - `Timing ECO for release 1.1 <eco_release_1_1.rst>`_
   * - Timing ECO for release 1.1
     - frozen RTL, 73 hold buffers and 22 SLVT swaps added by the ECO
     - sign-off (SIGNOFF PASS, ``--record``)
     - +13.4
     - 0.00
     - +11.2
     - 0
     - 0
     - 244.08 x 164.16
     - `Timing ECO for release 1.1 <eco_release_1_1.rst>`_
   * - Release 1.1
     - frozen RTL, as run "Timing ECO for release 1.1"
     - sign-off (SIGNOFF PASS, ``--release``)
     - +13.4
     - 0.00
     - +11.2
     - 0
     - 0
     - 244.08 x 164.16
     - `Release 1.1 <release_1_1.rst>`_
   * - Clock tree for release 1.2
     - frozen RTL, release 1.1 placement, new clock tree and 2,110 hold buffers
     - ``eco`` stage, repair session stopped (double free)
     - -25.9 (own extraction, before the repair)
     - -0.12
     - -4.9 (own extraction, before the repair)
     - 0
     - 0
     - 244.08 x 164.16
     - `Clock tree for release 1.2 <clock_tree_1_2.rst>`_
   * - New clock tree, signed off
     - frozen RTL, release 1.1 placement, new clock tree, 2,856 hold buffers, 7 registers delayed by the ``eco`` stage
     - sign-off (SIGNOFF PASS, ``--record``), development build, not released
     - +12.0
     - 0.00
     - +10.7
     - 0
     - 0
     - 244.08 x 164.16
     - `New clock tree, signed off <new_tree_signoff.rst>`_
