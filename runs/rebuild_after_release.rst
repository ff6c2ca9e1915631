Rebuild after the release
=========================

Commit ``35a4fbe`` (release 1.0's flow and RTL, with the views check's
clock-tree-path comparison and the clock-crossing report added after the
release) was built with ``make signoff`` alone from an empty build folder,
on a machine of the same kind as the release build's but about twice as
fast. Every layout stage ran at the thread count that the Makefile fixes
for it, and each ran alone.

Stage times
-----------

From the build's file times (the key folder's creation, then each
stage's last output).

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
     - Release 1.0
   * - ``synth``
     - 1 (yosys)
     - 2 min 15 s
     - 4 min 05 s
   * - ``floorplan``, ``scan``, ``pdn``
     - 8
     - 1 min 47 s
     - 4 min 20 s
   * - ``gpl``
     - 4
     - 16 min 38 s
     - 34 min 40 s
   * - ``place``
     - 4
     - 2 min 32 s
     - 6 min 04 s
   * - ``cts``
     - 4
     - 25 min 47 s
     - 1 h 00 min 03 s
   * - ``grt``
     - 4
     - 8 min 03 s
     - 17 min 34 s
   * - ``route`` (peak 40.1 GB)
     - 12
     - 1 h 01 min 35 s
     - 3 h 08 min 24 s
   * - ``eco``
     - 12
     - 11 min 35 s
     - 24 min 08 s
   * - ``finish`` (with the GDS)
     - 12
     - 4 min 48 s
     - 10 min 28 s
   * - ``views`` (one after another, inside ``make signoff``)
     - 1 a session
     - 8 min 52 s
     - 9 min 31 s (``make -j3 views``)
   * - Build in all, through the views
     -
     - 2 h 23 min 52 s
     - 5 h 59 min
   * - ``signoff run``
     - the command's own
     - 23 min 18 s (1,398 s), alone
     - 1 h 05 min 24 s, beside the release run
   * - Own checks
     - as each script sets
     - 20 min 56 s
     - 32 min 50 s

Detailed routing left 23,830 violations after its first pass, 2,222 after
the second and 1,187 after the third, and none at the end, as in the
release build. Its 62 minutes meet the 90-minute aim on this machine only
by the machine's speed: the work is the same as the release build's,
which took 3 h 08 min.

Reproduction
------------

The netlist, the LEF, the six Liberty files and the two SDC files have the
SHA-256 checksums that the release record gives, and the nine committed
views equal the build (``rebuilt`` 9 of 9). The GDS (181,667,284 bytes)
and the SPEF (180,090,119 bytes) have the release's sizes and other
checksums; the release's files are not on this machine, so they were not
compared record by record. The SPEF's ``*DATE`` line gives the time of
this build.

The ``eco`` stage again found nothing to repair and routed nothing.

Verdicts
--------

``signoff run signoff/forsythia_mfm.toml`` inside ``make signoff`` ended
``SIGNOFF PASS forsythia_mfm: 30 passed; not applicable: frozen, antenna,
levels, faults``, with ``lock`` 2 of 2, ``rebuilt`` 9 of 9 and ``record``
21 of 21. Its figures line equals the release run's::

    bench_cycles_per_pixel=6 synth_cells=1.0248e+05 die_area_um2=40068 core_area_um2=38323
    cell_area_um2=15968 wire_length_um=7.0316e+05 power_mw=83.061 period_ns=0.833
    setup_slack_ns=1.5e-05 hold_slack_ns=0.003756 timed_endpoints=72518 exceptions=6
    excepted_endpoints=218 max_delays_ns=7.499

The project's own checks then gave::

    check_floorplan: PASS, 58 checks
    scan_shift_sim: PASS, 16 chains of 599 to 902 flops flushed (203 s)
    xcheck: PASS, control outputs known after power-up, core and AXI4-Lite resets (39 s)
    check_targets: PASS, SLVT 11.6% of cells, utilization 52.7%, idle 5.197 mW against full load 62.904 mW, 8.3% (limit 15%) (631 s)
    clock_report: FAIL (clk skew at SS 115.6 ps over 40 ps; clk insertion at SS (latest) 491.0 ps over 350 ps)
    check_views: PASS, 105 checks, see build/checks/views/results.txt (200 s)
    crossing_report: PASS, both directions at SS, TT and FF, see build/checks/crossing/results.txt (74 s)

``make signoff`` therefore ended with an error on the clock report alone,
which stays on the pending list. This is the first run of the views check
with its clock-tree-path comparison (105 checks) inside a whole ``make
signoff``. Its clock-tree lines::

    PASS lib/SS/clock_tree: forsythia_mfm_SS.lib: flat rising insertion clk 347.8 to 467.7 ps over 13532 sinks, s_axil_aclk 390.4 to 413.1 ps over 601 sinks; largest difference of the model's pin arrival and arc from flat -0.0 ps (s_axil_aclk min fall), limit 10
    PASS lib/TT/clock_tree: forsythia_mfm_TT.lib: flat rising insertion clk 265.5 to 353.2 ps over 13532 sinks, s_axil_aclk 291.5 to 308.7 ps over 601 sinks; largest difference of the model's pin arrival and arc from flat -0.0 ps (s_axil_aclk max fall), limit 10
    PASS lib/FF/clock_tree: forsythia_mfm_FF.lib: flat rising insertion clk 220.7 to 289.6 ps over 13532 sinks, s_axil_aclk 233.2 to 247.8 ps over 601 sinks; largest difference of the model's pin arrival and arc from flat +0.0 ps (s_axil_aclk min fall), limit 10

The ``_min`` models' lines give the same figures. The views' slack in a fresh
OpenSTA session was within 0.6 ps of sign-off's in every mode and corner
(largest: ``func`` setup at TT, 149.6 ps against 149.0 ps).
