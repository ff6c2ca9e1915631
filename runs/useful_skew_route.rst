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
