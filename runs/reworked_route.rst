Reworked flow, routed
=====================

The reworked flow's global-route database (run "Routing demand and time",
grouped scan chains: -55.1 ps at global route after repair, no useful
skew) was routed in detail and taken into the timing ECO stage. The
databases up to global routing came from that run's build folder, whose
flow files differ from commit ``ba7e149`` only in comments and in where the
tree's buffer list is set; ``make route eco finish THREADS=8`` then ran
``flow/route.tcl`` of ``ba7e149`` on them, alone on the machine except for
the 4-thread tree and global-route runs of run "Useful skew".

Detailed routing
----------------

::

    pass 0   23,584 violations   1 h 13 min
    pass 1    2,339              1 h 48 min
    pass 2    1,217                 46 min
    pass 3       16                 17 min
    passes 4 to 6    1, 1, 0         2 min
    total             4 h 06 min at 8 threads, 31 h 26 min of CPU, peak 38.6 GB

The router ended with no violations, 701,478 µm of wire and 1,109,658
vias. Two thirds of pass 0's violations were on M2 (7,524 end-of-line
keep-outs, 1,442 shorts, 1,103 end-of-line spacings), as in the first full
pass (25,077 in pass 0, 2 h 58 min in all at 12 threads). Cell padding
took pass 0 from 25,077 to 23,584 violations, which did not shorten the
route; at 8 threads it took longer than the first pass's 12. Routing time
stays the longest stage by far and is not within the 90 minutes aimed at.

Timing on the routed database
-----------------------------

The ECO stage extracts the routed database in a session of its own
(``extract_parasitics`` with the platform's rules) and times it with all
three corners loaded (``7_eco_before.txt``)::

    corner   setup_wns  setup_tns failing  hold_wns   hold_tns failing
    slow         -32.5     -175.5       9     -25.5      -25.5       1
    typical      129.7        0.0       0     -12.9      -12.9       1
    fast         194.5        0.0       0      -3.4       -3.4       1

Setup at SS is 22.6 ps better than at global route (-55.1 ps), in the
range the platform's notes give for extraction against global-route
estimates. The nine failing endpoints are the green solver's cofactor
registers. The one hold miss at each corner is ``scan_in[15]`` into
``s_axil_rdata[6]``, the head of the chain on ``s_axil_aclk``, whose input
delay is counted from the clock's mean arrival. With three corners loaded
in one session that mean is taken from mixed corners (342.7 ps for ``clk``
at SS here, against 401.8 ps at the tree stage), so this hold figure is not
yet confirmed; sign-off times one corner at a time. Slew, capacitance and
fanout had no violations at any corner.

ECO stage
---------

The first ECO run on the block's routed database stopped in
``repair_design`` with ``RSZ-0074``: the global route that the incremental
round took from the database's guides reached one of the three loads of
``net5602`` (driven by ``place5602``, four pins inside one routing tile).
A fresh global route of every net before the incremental round did not
change that (second run, same error). In a test session with the slow
corner alone, ``repair_design`` without the incremental round crashed, and
``repair_timing`` inside the incremental round ran without error. The
stage now runs ``repair_design`` only where the routed database has a slew,
capacitance or fanout violation at some corner, so that such a violation
would still stop the stage; this database had none.

The third run (``flow/eco.tcl``, 4 threads, on the routed database above)::

    eco: slow         -32.5     -175.5       9     -25.5      -25.5       1      0      0      0   (before)
    eco: no slew, capacitance or fanout violation at any corner, so design repair is left out
    eco: repaired in 273 s, peak 5.8 GB
    eco: slow         -16.5      -48.9       4      19.4        0.0       0      0      0      0   (after, estimated)
    eco: typical      129.7        0.0       0      14.1        0.0       0      0      0      0
    eco: fast         194.5        0.0       0       6.0        0.0       0      0      0      0
    eco: 3 cells added, 2 resized, 0 moved, 29 reconnected, 0 removed, 63 nets touched (0 clock)

Setup repair by sizing and pin swaps alone (registers and clock gates
held, no buffering) took the slow corner from -32.5 ps to -16.5 ps (13
endpoints at the repair's 5 ps margin, 4 failing after it), and three hold
buffers fixed the one hold miss at each corner, with the changed nets
estimated from the global router. The detailed route of the 63 touched
nets then ran the router's first pass over the whole die, not only around
the touched nets: after 27 minutes at 4 threads it had covered 10% of the
die (20.6 GB), so the pass alone would take hours. It was still running
when the session's runs were stopped, so this run has no routed result, no
GDS and no sign-off run yet. The ECO stage as it stands does not fit a
closure iteration on this block; its routing step is the next thing to
shorten.
