Timing ECO for release 1.1
==========================

Release 1.0 handed the top a hold margin of 3.8 ps at FF and a setup margin
of 0.015 ps at SS, and its ``eco`` stage had never routed a change cleanly.
The ``eco`` stage of commit ``6e9fa68`` was run on the routed database of
release 1.0 (``7_route.odb`` of run "Rebuild after the release", equal byte
for byte to the release build's and to the one that the release 1.1 build
made again), alone on the machine at its pinned 12 threads. Synthesis
through detailed routing are unchanged, with the same stage keys.

Read-back violations
--------------------

A session that read ``7_route.odb``, took out the fill and ran
``detailed_route`` with the route stage's layers and no net changed
reproduced the violations of run "ECO on the routed layout"::

    [INFO DRT-0199]   Number of violations = 1615.
    Viol/Layer          M1     M2
    Metal Spacing      658    957
    elapsed time = 00:22:06, peak = 39394.51 (MB)

Every one of the 1,615 markers has one of the clock tree's nets among its
sources, and each of those nets carries the tree builder's non-default rule
(double spacing, 36 nm on M1 and M2 against 18 nm). Of the 604 nets with the
rule, 542 appear, and 1,398 markers lie against VDD or VSS, mostly where a
net meets its pin. One example::

    violation type: Metal Spacing
      srcs: net:VSS net:clknet_0_line_buffer_0.bank\[1\].first_clk
      bbox = (25.7400, 41.5890) - (26.3880, 41.6140) on Layer M1

The shapes stand 25 nm apart, which the default rule allows and the
double-spacing rule does not. The routed database had no violation when the
route stage wrote it, so the rule is judged differently on wires read back
than on wires that the router lays itself. The other candidates were ruled
out by the same run: it had no changed net, no new guide, and the fill was
taken out as the ``eco`` stage takes it out. The route session of the stage
now lifts the rule off every net that keeps its wire, and puts it back
before it writes ``7_eco.odb``. Nets without wires are routed with their
rules.

Repair
------

From ``7_eco.log`` (the stage's own extraction, all three corners loaded,
setup with the test pins at 0 and hold with ``scan_en`` free, ps)::

    corner   setup_wns  hold_wns
    slow           0.0      20.9     before
    typical      145.8      13.7
    fast         206.5       3.8
    eco: swap round 1, 20 cells to SLVT, worst setup 7.4 ps
    eco: swap round 2, 2 cells to SLVT, worst setup 13.4 ps
    eco: 22 threshold swaps, 0 nets without wires after them
    slow          13.4      20.9     after the repair, changed nets estimated
    typical      145.8      17.5
    fast         206.5      12.0
    eco: 73 cells added, 22 threshold swaps, 0 resized, 0 moved, 73 reconnected, 0 removed, 146 nets touched (0 clock)

The repair takes a margin of 12 ps for both checks, 2 ps above the 10 ps
handed over. Each cell on the worst path to an endpoint under the setup
margin took its SLVT flavor in the database, so that every wire stayed.
The 22 swaps are ten logic cells, one repair buffer, four registers
(``solver_green.cofactor[101]`` and ``[67]`` among them), and, on the
paths' clock branches, four clock-balancing buffers and three clock gates.
The last seven are listed under ``except`` in sign-off's ``[frozen]``
table, whose ``clock_tree`` item otherwise counts them. Hold took 73
buffers, none allowed to take setup under 12 ps.

Two earlier tries of the same stage did not serve. In the first,
``repair_timing -sequence vt_swap`` stopped the session with a segmentation
fault in ``GlobalRouter::addDirtyNet``. In the second, the swaps ran inside
the incremental global route and took up the wires of every net on the
swapped cell, and the sizing repair swapped the pins of five cells, which
read 12.0 ps with the changed nets estimated and -4.4 ps once routed
(``solver_green.cofactor[101]`` at SS). Two of the swaps had put the late
input of an OA211 on its slower pin. Pin swaps are now left out of the
stage.

Routing
-------

From ``7_eco_route.log``, at 12 threads::

    eco: 116480 nets keep their wires, 604 of them without their non-default rule while routing
    pass 0   128 violations   7 min 09 s
    pass 1    10 violations   6 min 54 s
    pass 2    10 violations   8 s
    pass 3     0 violations   4 s
    eco: routed in 893 s on attempt 1, 0 violations, peak 37.9 GB
    eco: 128 violations after the first pass, 0 of them only between kept wires and the supplies or cells

The first pass's markers all have a new wire among their sources: 107 pair
one with a kept wire and 21 lie between new wires. No marker lies only
between wires that the stage kept. The 146 nets routed in 14 min 53 s
against the 30-minute aim, against 58 minutes for the first pass alone in
run "ECO on the routed layout". ``check_placement`` passed. After routing,
the stage's report session read::

    corner   setup_wns  hold_wns
    slow          13.4      20.9
    typical      145.8      17.5
    fast         206.5      11.2
    eco: 0 clock pins over 60 ps of slew at the typical corner

Sign-off
--------

``finish``, ``make views`` and ``signoff run signoff/forsythia_mfm.toml
--record`` followed on the same build, and the record in
``runs/signoff.csv`` is that run's. Worst slack by mode and corner from
sign-off (extracted parasitics, 5% OCV, ps), before from run "Release 1.0":

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``
     - SS
     - +0.015
     - +13.4
     - +16.0
     - +16.3
   * - ``func``
     - TT
     - +149.0
     - +149.8
     - +13.5
     - +14.1
   * - ``func``
     - FF
     - +209.0
     - +209.5
     - +3.8
     - +11.2
   * - ``shift``
     - SS
     - +3,272.6
     - +3,272.6
     - +16.0
     - +16.3
   * - ``shift``
     - TT
     - +3,490.4
     - +3,491.3
     - +13.5
     - +14.1
   * - ``shift``
     - FF
     - +3,581.8
     - +3,582.4
     - +3.8
     - +11.2

Shift setup is the registers'. The worst paths after the ECO are setup at
SS into ``color_unit[0].moment_unit[0].tree.lane_terms[587]`` from
``lane_unit[4].product_stage.dx_negative``, hold at SS and TT into the scan
input of ``s_axil_rdata[6]`` from ``scan_in[15]``, and hold at FF into
``solver_green.final_shift[4]`` from ``solver_green.rounding_shift[4]``.
Sign-off's ``frozen`` check passed against ``7_route.odb`` (ports, logic,
clock tree with the seven cells excepted, placement, pins, pin order and
outline) and counted 73 cells added, 22 resized (the swaps), none removed
or moved, and 768 nets rerouted.

Wires kept and changed
----------------------

The layout was compared with the routed 1.0 database net by net, from DEF
files of both written by sign-off's ``frozen`` check. Of the 116,604 nets
of release 1.0, 73 were routed anew by the stage, 604 are the tree nets
whose rule was lifted, and 18 others changed where the router moved a few
of their segments to clear a new wire in its later passes. The 73 hold
buffers added 73 nets. The 604 tree nets keep every segment at the same
place and width, but the router wrote all their segments back marked as
tapered to the default rule, where release 1.0 marked only the vias at the
pins. Sign-off counts the 768 nets as rerouted.

Not checked
-----------

The lifted rules left the ECO's new wires free to pass a clock net at the
default spacing, where the tree's own wires keep double spacing. Whether
any new wire did so was not measured. Because the tree nets are now marked
as tapered throughout, a later ECO that reads this database back will not
apply their double spacing to the kept wires either.
