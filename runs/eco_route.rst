ECO on the routed layout
========================

The ``eco`` stage of commit ``25fe021`` was run by ``make eco`` on the
routed database of run "Useful skew, routed" (``7_route.odb``, no router
violations, stage keys unchanged since that run), alone on the machine at
its pinned 12 threads. The stage was changed in three ways since that run:

- The repair session's incremental global route starts from the guides
  stored in the routed database (1,076,417 of them, the route stage's own)
  instead of a fresh global route of every net.
- The extraction session also lists every register and SRAM clock pin with
  its slew at the typical corner, with that corner alone loaded. The repair
  session gives each group of pins over 55 ps on one leaf a buffer of its
  own (BUFx8, SLVT) at the group's centroid, built in odb, because
  ``insert_buffer`` stopped with a floating-point exception in the placer
  (``dpl::Opendp::pointOffMacro``) on the first try.
- Hold on the scan inputs is repaired against a minimum input delay 15 ps
  lower than the constraint, which is set back after the repair.

Repair session
--------------

The list of clock slews agreed with sign-off of the same layout to the
last digit (``config_load`` at 84.467331 ps, 29 pins over 60 ps). Seven
leaves were split (7, 10, 2, 1, 2, 3 and 13 pins), setup was repaired by
six pin swaps, and hold by six buffers, in 221 s at a peak of 5.8 GB
(``7_eco.log``)::

    corner   setup_wns  setup_tns failing  hold_wns   hold_tns failing
    slow          -0.9       -0.9       1      -6.1       -6.1       1     before
    typical      145.8        0.0       0       0.1        0.0       0
    fast         206.4        0.0       0       4.1        0.0       0
    slow           5.0        0.0       0      24.9        0.0       0     after, changed nets estimated
    typical      145.8        0.0       0      15.4        0.0       0
    fast         206.4        0.0       0       5.3        0.0       0

    eco: 13 cells added, 0 resized, 0 moved, 50 reconnected, 0 removed, 38 nets touched (14 clock)

The repaired database held exactly the 38 touched nets without wires, and
the same route patches as the routed one (192,815 against 192,917 patch
rectangles in DEF, the difference being the touched nets' own).

Route session
-------------

From ``7_eco_route.log``::

    pass 0   1,843 violations   58 min   M1 spacing 664, M2 spacing 956, the rest on the new nets
    pass 1   1,622              60 min   M1 spacing 664, M2 spacing 954
    pass 2   stopped 20 min in by DRT-1231 on the SE pins of two untouched scan flops
    peak 40.7 GB at 12 threads

The fresh global route was not the cause of the first run's violations:
without it the first pass again left 664 spacing violations on M1 and
about 955 on M2, the same counts as in the first run, where only 16 nets
had changed. These lie between nets that the stage did not touch. The
router's first three passes run in its incremental mode, in which a net
that has a wire may not be ripped up, so passes 1 and 2 cannot repair
them, and each still visits most of the die. The routed database had no
violations when the route stage wrote it, and sign-off's DRC found none
in its windows, so these are most likely an effect of reading the routed
wires back into the router. Where exactly they stand is not known, because
the route session wrote no report for its first pass.

Twenty minutes into pass 2 the router stopped with DRT-1231 on
``solver_green.first_reciprocal[11]`` and
``line_buffer_1.bank[1].memory_wrapper.write_data_q[38]`` (pin ``SE``).
The stage took up those two nets' wires and started the router again,
which began with a new first pass. At one hour a pass, the stage could not
have ended in time for a sign-off run in the session, so it was stopped at
16:21, 2 h 12 min after the route session began. ``7_eco.odb`` was not
written.

Decision
--------

An ECO that needs the detailed router costs at least three hours on this
block (one pass over the whole die, two incremental passes that cannot
clear the read-back violations, then the normal passes), against about
2 h 40 min for routing the block from its guides. The clock split and the
deeper hold margin on the scan inputs therefore move ahead of routing, into
the global-route stage, so that the routed layout should need no ECO that
touches a wire. The route session now writes a report for every pass, so
that the read-back violations can be placed next time.

Not checked: the split leaves and the hold buffers were never routed or
extracted, so their effect on sign-off is not measured.
