Release 1.0
===========

Release 1.0 is commit ``205efa3``. A fresh clone was built from an empty
build folder with ``make``, stage by stage, and then ``make signoff`` (the
views and the project's own checks included) and ``signoff run
signoff/forsythia_mfm.toml --release --out build/signoff_release`` ran on
that build.

The build started at commit ``d14069c``, and the clone was moved forward
by ``git pull`` twice between stages, to ``a9adc95`` after detailed routing
and to ``205efa3`` before the ``eco`` stage. Those commits change only the
README and the design review, so no stage's key changed and no stage ran
twice for them. The build ran over two sessions. The first ``eco`` run was
stopped by the end of a session after its repair session (which changed
nothing), and the stage ran again in full from the routed database in the
next.

The release command was first given with ``--record`` too, and the
command refused it (``CI and releases compare figures with the record;
write it in a run of your own``), so it ran without it against the record
of run "Split clock leaves, signed off". The first start of both sign-off
runs was stopped within five minutes and started again, because the clone
sat where the command found no locked limits to compare (``lock`` not
applicable). Both runs below compared them.

Stage times
-----------

Wall time of each stage, from the build's own time stamps, at the thread
counts that the Makefile fixes for each stage. Each stage ran alone unless
the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
   * - ``synth``
     - 1 (yosys)
     - 4 min 05 s
   * - ``floorplan``
     - 8
     - 38 s
   * - ``scan``
     - 8
     - 6 s
   * - ``pdn``
     - 8
     - 3 min 36 s
   * - ``gpl`` (global placement)
     - 4
     - 34 min 40 s
   * - ``place`` (detailed placement and repair)
     - 4
     - 6 min 04 s
   * - ``cts``
     - 4
     - 1 h 00 min 03 s
   * - ``grt`` (global route, repair at global route)
     - 4
     - 17 min 34 s
   * - ``route`` (detailed route, peak 40.3 GB)
     - 12
     - 3 h 08 min 24 s
   * - ``eco`` (three sessions, three extractions)
     - 12
     - 24 min 08 s
   * - ``finish`` (with the GDS)
     - 12
     - 10 min 28 s
   * - ``views`` (``make -j3 views``)
     - 1 a session
     - 9 min 31 s
   * - Build in all, through the views
     -
     - 5 h 59 min
   * - ``signoff run`` of ``make signoff``
     - the command's own
     - 1 h 05 min 24 s, beside the release run
   * - Own checks of ``make signoff``
     - as each script sets
     - 32 min 50 s, after both sign-off runs
   * - ``signoff run --release``
     - the command's own
     - 1 h 05 min 09 s, beside ``make signoff``

Detailed routing's first pass left 23,830 violations, the second 2,222
and the third 1,187, and the router ended with none.

The build reproduced the databases of run "Split clock leaves, signed off"
byte for byte: every database from ``1_synth.v`` through ``8_final.odb``,
and the netlist, LEF, Liberty and SDC views, have the same checksums as in
that run's build folder. The GDS and the SPEF differ only in their time
stamps: the SPEF in its ``*DATE`` line, and the GDS in the dates of its
library and structure records, with every other record equal.

ECO stage
---------

The stage found nothing to repair and routed nothing, as in run "Split
clock leaves, signed off" (``7_eco.log``)::

    eco: corner   setup_wns  setup_tns failing  hold_wns   hold_tns failing   slew    cap fanout
    eco: slow           0.0        0.0       0      20.9        0.0       0      0      0      0
    eco: typical      145.8        0.0       0      13.7        0.0       0      0      0      0
    eco: fast         206.5        0.0       0       3.8        0.0       0      0      0      0
    eco: no slew, capacitance or fanout violation at any corner, so design repair is left out
    eco: 0 clock leaves split
    eco: 0 cells added, 0 threshold swaps, 0 resized, 0 moved, 0 reconnected, 0 removed, 0 nets touched (0 clock), 0 more wires taken up

The table that the repair session prints after the repair reads hold at
6.0 ps at SS and 4.1 ps at TT, although nothing changed. The session
lowers the scan inputs' minimum input delay by 10 ps for the repair and
sets it back to 0 after, and the report of ``scan_in[15]`` after that
still gives the lowered figure (4.13 ps before and after), so the second
``set_input_delay -add_delay`` does not take the first one's place. The
global-route stage does the same with 20 ps, so its hold figure after the
repair is low by up to 20 ps on the scan inputs. Both errors are on the
safe side, and the report session, which reads the constraints anew,
gives the figures above. Neither script is changed in this release.

Verdicts
--------

``make signoff``: ``signoff run signoff/forsythia_mfm.toml`` ended
``SIGNOFF PASS forsythia_mfm: 30 passed; not applicable: frozen, antenna,
levels, faults``. The project's own checks then gave::

    check_floorplan: PASS, 58 checks
    scan_shift_sim: PASS, 16 chains of 599 to 902 flops flushed (307 s)
    xcheck: PASS, control outputs known after power-up, core and AXI4-Lite resets (62 s)
    check_targets: PASS, SLVT 11.6% of cells, utilization 52.7%, idle 5.197 mW against full load 62.904 mW, 8.3% (limit 15%) (1094 s)
    clock_report: FAIL (clk skew at SS 115.6 ps over 40 ps; clk insertion at SS (latest) 491.0 ps over 350 ps)
    check_views: PASS, 99 checks, see build/checks/views/results.txt (315 s)

``make signoff`` therefore ended with status 2, on the clock report
alone, which stays on the pending list (see Open after the release).

Power by group from ``check_targets`` (mW at TT, on the routed netlist with
the release build's sign-off parasitics, from the bench's load segment and
its idle segment with configuration held, both with the clocks running)::

    window   sequential combinational      clock clock_gates      macro standard_cells
    load         17.301        25.784     19.819       0.450     20.162         62.904
    idle          0.334         0.213      4.650       0.124     20.149          5.197

Clock report (sign-off's parasitics, 5% late derate, ps)::

    clock        corner  sinks  min    mean    max    5% to 95%      skew
    clk          SS      13526  375.4  401.6  491.0  386.1 to 419.2  115.6
    clk          TT      13526  287.2  306.2  370.8  294.2 to 320.1   83.6
    clk          FF      13526  238.2  254.2  304.0  243.7 to 265.8   65.8
    s_axil_aclk  SS        601  422.0  428.7  433.7  423.2 to 432.9   11.7
    s_axil_aclk  TT        601  314.1  319.7  324.2  315.2 to 323.4   10.0
    s_axil_aclk  FF        601  250.6  256.1  260.2  251.7 to 259.5    9.5

The ``clk`` tree has 4,324 buffers and 279 clock gates, and the
``s_axil_aclk`` tree 82 buffers and 4 clock gates.

``signoff run signoff/forsythia_mfm.toml --release --out
build/signoff_release`` ended ``SIGNOFF PASS forsythia_mfm: 30 passed;
not applicable: frozen, antenna, levels, faults``, with ``record`` passing
21 of 21 against ``runs/signoff.csv`` (recorded by run "Split clock
leaves, signed off") and ``lock`` 2 of 2. ``rebuilt`` found the nine
committed views equal to the build. The figures line of the release run::

    bench_cycles_per_pixel=6 synth_cells=1.0248e+05 die_area_um2=40068 core_area_um2=38323
    cell_area_um2=15968 wire_length_um=7.0316e+05 power_mw=83.061 period_ns=0.833
    setup_slack_ns=1.5e-05 hold_slack_ns=0.003756 timed_endpoints=72518 exceptions=6
    excepted_endpoints=218 max_delays_ns=7.499

Worst paths by mode and corner
------------------------------

From the release run's ``report.json`` (ps)::

    mode   corner  setup     hold    output hold  worst setup / worst hold
    func   SS        +0.0    +16.0     +104.4     solver_green.low_pair.inner.c[5] to solver_green.cofactor[101] / scan_in[15] to s_axil_rdata[6] (SI)
    func   TT      +149.0    +13.5      +70.2     m_axis_tready to skid.entries[0] gate enable / scan_in[15] to s_axil_rdata[6] (SI)
    func   FF      +209.0     +3.8      +49.5     m_axis_tready to skid.entries[8] gate enable / solver_green.bound[9] to solver_red.high_pair.inner.c[33] (SI)
    shift  SS    +3,272.6    +16.0      +94.5     s_axil_awaddr[10] to registers.shadow_black_level[15] / as in func
    shift  TT    +3,490.4    +13.5      +65.1     scan_en to the lane_unit[4] product-stage gate (SE) / as in func
    shift  FF    +3,581.8     +3.8      +49.5     as at TT / as in func

Setup at SS in ``func`` is met by 0.015 ps. Output setup is at least
+54.9 ps (``m_axis_tvalid`` at SS), recovery at least +798.6 ps
(``rst_n``).

Other figures of the release run: clock slew 55.0 ps at TT
(``line_buffer_2.bank[0].first_word[0]``, 0 of 14,121 clock pins over
60 ps); port skew of ``clk`` at SS 38.2 ps against 41.65 ps, of
``s_axil_aclk`` 6.1 ps against 83.3 ps; no slew, capacitance or fanout
violation; static drop 0.95% (6.68 mV) on VDD and 1.17% (8.21 mV) on
VSS; power 83.06 mW on the workload at TT; 96,983 cells without buffers
and ties; 703,162 µm of wire; 0 router violations, shorts or opens; DRC
on the deck's default 85 of 425 windows and LVS clean; the die 244.08 x
164.16 µm (40,068 µm²); 6.00 cycles a pixel; 15 of 15 bench items.

Views
-----

The views of this build, their sizes and SHA-256 checksums. The first
three are built, not committed. The other nine are committed in ``views/``
and equal the build (``rebuilt``)::

    forsythia_mfm.gds         181,667,284  744a7ab30064a401d67e4ac73164028797ea0081c7d56fd83b42b6d22ee5db8f
    forsythia_mfm.v            15,448,546  8ff002a86cd498af24d4b2276adb2bddf9c592645f2efef784a139bb21adf708
    forsythia_mfm.spef        180,090,119  d5d192acbb6bf7baeced6a05f57be61e44c00d2b70562a5b77e21d549e722adc
    forsythia_mfm.lef              43,872  a69cbc7c53c95438665898b89356365308c614f5c06e0dc02d0f62847462fb80
    forsythia_mfm_SS.lib          226,278  0bc0444b1e20a26d55574e6f02426b48d67b201246ce5a9cb27c413cd748220f
    forsythia_mfm_SS_min.lib      226,296  e3f770407ae021fe08d72e0eb2f8168dfbcac0be57b00a642b7b03d3ce2c9d92
    forsythia_mfm_TT.lib          226,115  257f9504715df73ca3ee1be3ce5c4196e89764d82610267323610cdaaf5fea44
    forsythia_mfm_TT_min.lib      226,137  57791c892c05b5e63e23fd5c3d05107a6972c4e4ddc28bb2a1c2c4d9ed39be8b
    forsythia_mfm_FF.lib          225,733  ebbfdcf2aad205dd528dc365cce57f0f5e6c23ff52dbe543c5fa03e7080279a6
    forsythia_mfm_FF_min.lib      225,755  83e92ffac5f896f9654ae3d57fe63462a4e9f3dadd70502e7dfc3be22004b3c4
    forsythia_mfm_func.sdc        124,774  8d89eac7954cb40ea9101b6d94235bfbc94fa551d14f21ddbe4d4af587b91df7
    forsythia_mfm_shift.sdc       124,973  af530e373af452cd6ad7ebeef469ee6850e7f5dcc619d26b2ef03dd486f8b75c

The GDS and the SPEF carry the time of their writing, so a rebuild gives
other checksums for them with the same content.

Open after the release
----------------------

The same items as the README's open items: the clock report's skew and
insertion aims, the 0.015 ps setup margin at SS, the 3.8 ps hold margin
at FF, the placeholder SRAM views, the ECO stage's routing cost,
detailed routing time against its aim, CI time against its aim, the
views' models, the drop at mean rather than full-load power, and the two
hold tables above. The search of all paths between the clocks, open at the
release, was made after it (below).

Clock crossings, after the release
----------------------------------

``scripts/crossing_report.sh`` (``make crossing_report``, now one of the
own checks of ``make signoff``) was written after the release runs and run
on this build's views. It reads ``forsythia_mfm.v``, ``forsythia_mfm.spef``
and ``forsythia_mfm_func.sdc`` in one OpenROAD session a corner and
searches every path launched by one clock and captured by the other, one
path for each endpoint. "internal" starts at the registers and SRAMs of the
launching clock; "all" adds the input ports timed against it::

    corner direction                    check  scope        slack_ps    paths  worst path
    SS     clk to s_axil_aclk           setup  internal        408.5        6  busy to s_axil_rdata[8]/D
    SS     clk to s_axil_aclk           setup  all             219.1        7  scan_in[15] to s_axil_rdata[6]/SI
    SS     clk to s_axil_aclk           hold   internal         64.1        6  live.status[1] to s_axil_rdata[1]/D
    SS     clk to s_axil_aclk           hold   all              16.0        7  scan_in[15] to s_axil_rdata[6]/SI
    SS     s_axil_aclk to clk           setup  internal        317.4      261  commit_toggle to live.live_gate.latch_gate/ENA
    SS     s_axil_aclk to clk           setup  all              53.6      276  scan_in[14] to beat_unit.samples_1[386]/SI
    SS     s_axil_aclk to clk           hold   internal         83.7      261  bank_black_level[20] to cfg_black_level[20]/D
    SS     s_axil_aclk to clk           hold   all              83.7      276  as internal
    TT     clk to s_axil_aclk           setup  internal        532.5        6  busy to s_axil_rdata[8]/D
    TT     clk to s_axil_aclk           setup  all             260.7        7  scan_in[15] to s_axil_rdata[6]/SI
    TT     clk to s_axil_aclk           hold   internal         49.7        6  live.status[1] to s_axil_rdata[1]/D
    TT     clk to s_axil_aclk           hold   all              14.1        7  scan_in[15] to s_axil_rdata[6]/SI
    TT     s_axil_aclk to clk           setup  internal        471.8      261  commit_toggle to live.live_gate.latch_gate/ENA
    TT     s_axil_aclk to clk           setup  all             168.8      276  scan_in[11] to line_buffer_0.bank[0].second_word[19]/SI
    TT     s_axil_aclk to clk           hold   internal         50.5      261  bank_black_level[22] to cfg_black_level[22]/D
    TT     s_axil_aclk to clk           hold   all              50.5      276  as internal
    FF     clk to s_axil_aclk           setup  internal        595.1        6  busy to s_axil_rdata[8]/D
    FF     clk to s_axil_aclk           setup  all             280.3        7  scan_in[15] to s_axil_rdata[6]/SI
    FF     clk to s_axil_aclk           hold   internal         40.8        6  live.status[1] to s_axil_rdata[1]/D
    FF     clk to s_axil_aclk           hold   all              16.3        7  scan_in[15] to s_axil_rdata[6]/SI
    FF     s_axil_aclk to clk           setup  internal        559.4      261  commit_toggle to live.live_gate.latch_gate/ENA
    FF     s_axil_aclk to clk           setup  all             234.4      276  scan_in[7] to cfg_gain[31]/SI
    FF     s_axil_aclk to clk           hold   internal         22.9      261  bank_black_level[22] to cfg_black_level[22]/D
    FF     s_axil_aclk to clk           hold   all              22.9      276  as internal
    crossing_report: PASS, both directions at SS, TT and FF, see build/checks/crossing/results.txt (141 s)

The integration notes had given the ``clk`` to ``s_axil_aclk`` setup only
as lower bounds (+108.6, +260.1 and +280.1 ps), and the ``s_axil_aclk`` to
``clk`` setup at TT and FF from the worst path of each endpoint (+579.0 and
+645.1 ps), which missed the clock-gate enable of ``live`` (+471.8 and
+559.4 ps). The same views gave the same table on the build of run "Split
clock leaves, signed off". With ``set_clock_uncertainty -setup 500``
added for ``s_axil_aclk`` to a copy of the SDC, the report failed as it
should::

    crossing_report: FAIL, setup from clk to s_axil_aclk (all) at FF: -194.7 ps; setup from clk to s_axil_aclk (internal) at SS: -66.5 ps; setup from clk to s_axil_aclk (all) at SS: -255.9 ps; setup from clk to s_axil_aclk (all) at TT: -214.3 ps (141 s)

Views check, after the release
------------------------------

After the release the views check (``scripts/check_views.sh``, ``make
check_views``) was given one more comparison for each corner: the flat
session writes, for each clock, the earliest and latest arrival over its
registers and SRAM clock pins from the edge at the port, and the model
session the arrival at the model's clock pin; with derates unset in both,
the arrival at the pin plus the model's ``min_clock_tree_path`` and
``max_clock_tree_path`` values, for both edges, must equal the flat
figures within the check's 10 ps. That makes 105 checks in place of 99.

It ran once, on the build of run "Split clock leaves, signed off", whose
databases this release build equals byte for byte and whose committed
views equal this build's. All 105 checks passed, and every clock-tree-path
value of the max and the min library agreed with flat timing within
0.1 ps. The flat rising insertion, from the earliest to the latest sink::

    corner  clk (ps)         s_axil_aclk (ps)
    SS      347.8 to 467.7   390.4 to 413.1
    TT      265.5 to 353.2   291.5 to 308.7
    FF      220.7 to 289.6   233.2 to 247.8

These are nominal delays, so they sit below the clock report's figures,
which carry the 5% late derate. The FF library read against the SS flat
timing, as a bad input, failed as it should, by -215.6 ps. The same
comparison shows that each library holds the clock delays of its own
corner, which a session with several corners loaded would not give.
The log of that run was not kept with the build folder. The check in
this form later passed inside a whole ``make signoff`` from an empty
folder (run "Rebuild after the release").

The layout is that of run "Split clock leaves, signed off", whose picture
is ``split_leaves_final.png`` and register map
``registers_split_leaves_final.png``.
