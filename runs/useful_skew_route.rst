Useful skew, routed
===================

The global-route database of run "Useful skew" (second run: commit
``2b79f61`` through global routing, -16.2 ps at SS after repair, hold
met, no overflow) was routed in detail by ``make route THREADS=12``
(``flow/route.tcl``, unchanged since ``ba7e149``), alone on the machine,
and then taken through the ``eco`` stage of commit ``f485733`` (12
threads, three sessions). The tree and global-route databases were built
in a folder of their own and moved into ``build/flow`` with their stage
keys, which equal those of the committed tree and global-route scripts.

Detailed routing
----------------

From ``7_route.log``::

    pass 0   24,047 violations     49 min
    pass 1    2,520              1 h 04 min
    pass 2    1,188                 30 min
    pass 3       16                 15 min
    passes 4 to 6    1, 1, 0         2 min
    total             2 h 40 min at 12 threads, 29 h 49 min of CPU, peak 40.2 GB

The router ended with no violations, 702,955 µm of wire and 1,118,678
vias. Pass 0 left about as many violations as in run "Reworked flow,
routed" (23,584), and each pass took about two thirds of its time there at
8 threads, so the gain is the thread count alone. Routing is still the
longest stage, and 2 h 40 min is not within the 90 minutes aimed at.

Timing on the routed database
-----------------------------

The ECO stage's repair session extracts the routed database and times it
with all three corners loaded (``7_eco_before.txt``; setup with the test
pins at 0, hold with ``scan_en`` free)::

    corner   setup_wns  setup_tns failing  hold_wns   hold_tns failing   slew    cap fanout
    slow          -0.9       -0.9       1      -6.1       -6.1       1      0      0      0
    typical      145.8        0.0       0       0.1        0.0       0      0      0      0
    fast         206.4        0.0       0       4.1        0.0       0      0      0      0

Setup at SS is 15.3 ps better than at global route (-16.2 ps). The one
failing setup endpoint is ``solver_green.cofactor[101]`` (from
``solver_green.low_pair.first_sum[3]``), and the one hold miss at SS is
again ``scan_in[15]`` into ``s_axil_rdata[6]``, the head of the chain on
``s_axil_aclk``. The ``m_axis_tready`` paths into the output buffer's
clock-gate enables, the worst at global route, have 145.8 ps at TT and are
not among the failing endpoints at SS.

ECO stage
---------

The repair session (``eco: repaired in 220 s, peak 5.7 GB``)::

    eco: slow           5.0        0.0       0      19.9        0.0       0      0      0      0   (after, estimated)
    eco: typical      145.8        0.0       0      15.4        0.0       0      0      0      0
    eco: fast         206.4        0.0       0       6.7        0.0       0      0      0      0
    eco: 2 cells added, 0 resized, 0 moved, 8 reconnected, 0 removed, 16 nets touched (0 clock)

Setup was repaired by pin swaps alone (eight reconnected cells), and hold
by two buffers. The route session then routes the 16 nets in detail.

The route session read the repaired database in 0.5 GB and started the
detailed router on it. Its first pass again walked every worker of the
die (the router's incremental mode changes how nets are ripped up, not
which regions are visited), and ended after 1 h 04 min at 12 threads
(peak 39.7 GB) with 1,636 violations, where the routed database had none
and only 16 nets had changed. Its second pass covered 20% of the die in
11 minutes. At that pace the stage would have ended well after the time
left for a sign-off run in the session, so it was stopped there. The
violations are not yet explained; one difference from the routing stage
is that the repair session routes every net globally afresh before its
incremental round (added for ``repair_design``, which now runs only on
electrical violations), so that the router works to new guides for nets
whose wires were laid to the old ones. A run without that fresh global
route is the next test.

The ECO stage therefore has no routed result on this block yet. Its
repair session shows that setup and hold close on this database with 16
changed nets.

Sign-off of the routed layout
-----------------------------

So that the layout could be judged within the session, ``build/flow/7_eco.odb``
was made by hand as a copy of the routed database (the ECO stage's repair
is therefore not in it), and ``make finish THREADS=12`` (7 min with the
GDS), ``make -j3 views`` (13 min) and ``signoff run
signoff/forsythia_mfm.toml --record`` followed, from commit ``0917ae2``
with the views committed. The own checks ran beside the command on the
same build.

Worst slack of each mode and corner, from sign-off's ``sta.tsv`` (ps)::

    mode   corner   setup      hold     worst endpoint
    func   SS         -0.9     -11.2    setup solver_green.cofactor[101]; hold s_axil_rdata[6]/SI from scan_in[15]
    func   TT       +149.6      -3.6    setup skid.entries[0].entry_gate enable; hold as at SS
    func   FF       +209.1      +4.0
    shift  SS     +3,266.2     -11.2    hold as in func
    shift  TT     +3,501.0      -3.6
    shift  FF     +3,590.9      +4.0

Each miss is one endpoint. Clock slew missed on 29 of 14,121 clock pins
at TT, the worst 84.5 ps at ``config_load``: its leaf buffer
``clkbuf_4_12_0_clk_regs`` (BUFx8, SLVT, at 123, 94 µm) drives seven
registers 63 to 80 µm west of it through 20.5 fF of wire, read in a
session of its own on ``8_final.odb`` with sign-off's TT parasitics.
``electrical``, ``drc`` (on the deck's default 85 of 425 windows),
``lvs``, ``ir``, ``gatesim``, ``equiv``, ``bench``, ``coverage`` and
``mutants`` passed.

Own checks on the same build::

    check_floorplan: PASS, 58 checks
    scan_shift_sim: PASS, 16 chains of 599 to 902 flops flushed (378 s)
    xcheck: PASS, control outputs known after power-up, core and AXI4-Lite resets (124 s)
    check_targets: PASS, SLVT 11.5% of cells, utilization 52.7%, idle 5.167 mW against full load 62.875 mW, 8.2% (limit 15%) (1249 s)
    clock_report: FAIL (clk skew at SS 113.9 ps over 40 ps; clk insertion at SS (latest) 490.0 ps over 350 ps)

Power by group from ``check_targets`` (mW at TT, sign-off's extracted
parasitics of this layout)::

    window   sequential combinational      clock clock_gates      macro standard_cells
    load         17.310        25.787     19.780       0.450     20.162         62.875
    idle          0.336         0.213      4.618       0.124     20.149          5.167

Clock report at each corner (sign-off's parasitics, 5% late derate, ps)::

    clock        corner  sinks SRAMs  earliest      5%    mean     95%  latest    skew
    clk          SS      13526     6     376.1   385.5   401.4   418.3   490.0   113.9
    clk          TT      13526     6     286.4   293.9   306.0   318.9   370.1    83.7
    clk          FF      13526     6     237.7   243.6   254.1   265.0   303.6    65.9
    s_axil_aclk  SS        601     0     421.2   422.7   428.1   432.5   433.1    11.9
    s_axil_aclk  TT        601     0     313.6   314.5   319.3   323.0   323.7    10.1
    s_axil_aclk  FF        601     0     250.2   251.2   255.7   259.1   259.7     9.5

At SS the 863 registers that useful skew delays span 403.1 to 490.0 ps,
and the others 376.1 to 424.0 ps (47.9 ps of skew). The hold miss follows
from the two trees: ``scan_in[15]`` is timed against the mean ``clk``
arrival, while the ``s_axil_aclk`` registers arrive 45 to 57 ps later.

The layout picture is ``useful_skew_route_final.png`` and the register map
``registers_useful_skew_route_final.png``.

The command ended ``SIGNOFF OPEN forsythia_mfm (not signed off): 27
passed; open: slack, clocks; not applicable: frozen, antenna, levels,
faults, record`` after 2,504 s (the ``routing`` check was the last), and
``--record`` renewed ``runs/signoff.csv`` from it.

The views check (``make check_views``) then ran on the same build and
ended ``FAIL, 1 of 78 checks failed: lib/SS/values`` (428 s): in the SS
Liberty model the setup check of ``scan_en`` reads 233.6 ps against
219.0 ps in flat timing, while the other 343 input and output checks lie
within 10 ps. It also reported output hold slack in the models up to
27.5 ps (SS, ``s_axil_wready``), 21.1 ps (TT) and 16.5 ps (FF,
``scan_out[3]``) above the flat netlist's.
