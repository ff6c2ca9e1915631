Split clock leaves, signed off
==============================

The routed layout of run "Split clock leaves at global route" (second
try, route key ``9366f734dbaf6b28``, no router violations) was taken
through the ``eco`` stage of commit ``b7541b7``, ``make finish`` and
``make views``, and then signed off by ``signoff run
signoff/forsythia_mfm.toml --record`` from commit ``1e1a3b6``, with the
views of this layout committed and the ``slack`` and ``clocks`` rows taken
off the pending list. The project's own checks ran on the same build.

ECO stage
---------

The stage's extraction of the routed database met every check, so it
changed nothing and routed nothing (``7_eco.log``)::

    eco: no slew, capacitance or fanout violation at any corner, so design repair is left out
    eco: 0 clock leaves split
    eco: 0 cells added, 0 threshold swaps, 0 resized, 0 moved, 0 reconnected, 0 removed, 0 nets touched (0 clock), 0 more wires taken up

Its report session timed the result (``7_eco_after.txt``; setup with the
test pins at 0, hold with ``scan_en`` free)::

    corner   setup_wns  setup_tns failing  hold_wns   hold_tns failing   slew    cap fanout
    slow           0.0        0.0       0      20.9        0.0       0      0      0      0
    typical      145.8        0.0       0      13.7        0.0       0      0      0      0
    fast         206.5        0.0       0       3.8        0.0       0      0      0      0
    Clock pins over 60 ps of slew at the typical corner: 0

The repair session took 169 s at 5.8 GB, and the stage about 14 minutes
with its three extractions. ``make finish`` took 11 minutes with the GDS,
and the views 21 minutes, both beside other runs.

Sign-off
--------

The command ended ``SIGNOFF PASS forsythia_mfm: 29 passed; not
applicable: frozen, antenna, levels, faults, record`` after 55 minutes,
beside the tree stage of another build.

Worst slack of each mode and corner, from ``report.json`` (ps)::

    mode   corner   setup      hold    output hold   worst setup / worst hold
    func   SS        +0.0     +16.0      +104.4      solver_green.cofactor[101] / scan_in[15] to s_axil_rdata[6]
    func   TT      +149.0     +13.5       +70.2      m_axis_tready to skid.entries[0] gate / as at SS
    func   FF      +209.0      +3.8       +49.5      m_axis_tready to skid.entries[8] gate / solver_green.bound[9] to solver_red.high_pair.inner.c[33] (SI)
    shift  SS    +3,272.6     +16.0       +94.5      s_axil_awaddr[10] to registers.shadow_black_level[15] / as in func
    shift  TT    +3,490.4     +13.5       +65.1      scan_en to a lane_unit[4] gate enable
    shift  FF    +3,581.8      +3.8       +49.5

Setup at SS is met with 0.015 ps. The path from
``solver_green.low_pair.inner.c[5]`` to ``solver_green.cofactor[101]``
arrives at 1,166.5 ps, and the capture register's clock at 1,208.5 ps
less 25 ps of uncertainty and 37.1 ps of setup gives the same 1,166.5 ps.
The ECO stage's repair starts only below zero, so it left this path alone.

``clocks`` passed in both modes: the worst clock slew is 55.0 ps at TT
(``line_buffer_2.bank[0].first_word[0]``, 0 of 14,121 pins over 60 ps),
and the port skew of ``clk`` at SS is 38.2 ps against 41.65 ps.
``electrical``, ``drc`` (85 of 425 windows), ``lvs``, ``ir`` (0.95% on
VDD, 1.17% on VSS), ``power`` (83.06 mW on the workload at TT),
``gatesim``, ``equiv``, ``rtl``, ``bench``, ``coverage``, ``mutants``,
``routing`` and ``rebuilt`` passed as well. The size check counts 96,983
cells without buffers and ties, and ``--record`` renewed
``runs/signoff.csv``.

Own checks
----------

On the same build (``make -k check_floorplan scan_shift xcheck
check_targets clock_report check_views``)::

    check_floorplan: PASS, 58 checks
    scan_shift_sim: PASS, 16 chains of 599 to 902 flops flushed (320 s)
    xcheck: PASS, control outputs known after power-up, core and AXI4-Lite resets (71 s)
    check_targets: PASS, SLVT 11.6% of cells, utilization 52.7%, idle 5.197 mW against full load 62.904 mW, 8.3% (limit 15%) (1457 s)
    clock_report: FAIL (clk skew at SS 115.6 ps over 40 ps; clk insertion at SS (latest) 491.0 ps over 350 ps)

Power by group from ``check_targets`` (mW at TT, with sign-off's
extracted parasitics of this layout)::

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

The ``clk`` tree has 4,324 buffers and 279 clock gates. The skew over all
sinks is set by the 863 registers that useful skew delays, as on the
useful-skew layout (113.9 ps there), so the aims of 40 ps and 350 ps stay
missed.

The views check in that command line stopped at once on a missing file,
because its scripts were being changed for the min-analysis models at the
time. It was run again on the final views below.

Views
-----

On the useful-skew layout the views check failed on ``scan_en``, whose
setup read 14.6 ps more in the SS model than in flat timing, and it
reported output hold in the models up to 27.5 ps above flat timing. On
this layout's first views the same differences were +14.3 ps and +27.2 ps
at SS. Both came from the model generator. The models were written
without the ports' driving cells, so every arc started from a zero
transition (``scan_en`` drives 23 fF through its first buffer, whose input
slew is 110.7 ps in flat timing and about 34 ps in the generator's
session). And ``write_timing_model`` fills each delay arc from the longest
path, which a top also reads for hold.

``flow/views.tcl`` now keeps the driving cells and takes each one's delay
into the pin out of the arcs again, as a top adds it, and writes a second
library for each corner (``forsythia_mfm_SS_min.lib`` and so on) whose
delay arcs are shortened by the measured spread between the longest and
the shortest path, up to 108.4 ps at FF. The views check reads both with
``read_liberty -max`` and ``-min`` and now judges output hold within the
same 10 ps as the other ports. ``make views`` then took 20 minutes
(sessions one after another), and the check gave::

    check_views: PASS, 99 checks, see build/checks/views/results.txt (407 s)

Largest difference between model and flat timing over 450 input and
output checks, model less flat (ps)::

    corner   before                          after
    SS       +14.3 (scan_en setup)           -1.4 (s_axil_awready setup)
             +27.2 (s_axil_wready hold)
    TT       +21.1 (s_axil_wready hold)      +0.6 (scan_out[14] setup)
    FF       +16.9 (scan_out[3] hold)        +0.7 (scan_out[14] setup)

The old SS library read as both the max and the min model failed the
check (``largest difference +27.2 ps``, 107 ports differ), and views
without the min libraries stop it on the missing file. The SDC views give
sign-off's worst slack within 0.2 ps in both modes at every corner. The
models are exact only for the SDC's driver (``BUFx4_ASAP7_75t_R``), and
their clock-tree-path arcs are not compared with flat timing.

The sign-off run compared the committed views of the earlier generator
with the build. The new views were committed, and ``signoff run
signoff/forsythia_mfm.toml --only rebuilt`` found all nine equal to the
build.

The layout picture is ``split_leaves_final.png`` and the register map
``registers_split_leaves_final.png``.
