New clock tree, signed off
==========================

The flow at commit ``cb1e5a5`` (the clock tree stage of run "Clock tree for
release 1.2", the settings file that names the tree's cells, the ``eco``
stage with its skew rounds repaired, and a second ``eco`` round) was built
from an empty folder on this machine with ``make finish``, then ``make
views``, and ``signoff run signoff/forsythia_mfm.toml --record`` ran on that
build. It ended SIGNOFF PASS. ``signoff run signoff/forsythia_mfm.toml
--release --out build/signoff_release`` then ran on the same build, beside
the own checks, and ended SIGNOFF PASS: 31 checks passed (``record`` 21 of
21 against the renewed record, ``lock`` 3 of 3, ``frozen`` 4 of 4), antenna,
levels and faults not applicable, 1,437 s to its last check. This is a
development build, not a release: the release procedure (a fresh clone,
``make signoff`` from an empty folder and ``--release`` on it) was not run
on it.

The build ran ``make finish`` at commit ``16dca6b``, whose ``eco`` stage
was the first round alone. Its result missed hold at FF, so commit
``cb1e5a5`` added the second round. That commit changed the ``eco``
stage's script only in names and comments for the first round (its file
names are taken from a variable that the first round sets to the old
ones), so the first round's database was kept: its key file was rewritten
to the new key and the database touched, and only the second round,
``finish`` and the views ran at ``cb1e5a5``. A build from an empty folder
at ``cb1e5a5`` runs the first round again with the same commands; that was
not run.

Stage times
-----------

From the build's log time stamps, at the thread counts that the
``Makefile`` fixes. Global placement ran beside a CI run on a clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - ``synth``
     - 2 min 16 s
   * - ``floorplan``, ``scan``, ``pdn``
     - 23 s, 2 s, 1 min 22 s
   * - ``gpl``
     - 17 min 51 s
   * - ``place``
     - 2 min 50 s
   * - ``cts``
     - 17 min 17 s
   * - ``grt``
     - 26 min 03 s
   * - ``route`` (12 threads)
     - 30 min 34 s
   * - ``eco``, first round (12 threads)
     - 31 min 13 s: repair 8 min 26 s, route 18 min 28 s (1,515 nets
       routed in 18 min 10 s, peak 19.1 GB), report 3 min 19 s
   * - ``eco2``, second round (12 threads)
     - 27 min 45 s: repair 6 min 24 s, route 17 min 32 s (23 nets routed in
       17 min 16 s, peak 18.7 GB), report 3 min 49 s
   * - ``finish``
     - 4 min 40 s
   * - ``views``
     - 9 min 23 s
   * - ``signoff run --record``
     - 1,268 s to its last check

Synthesis gave ``1_synth.v`` byte for byte as release 1.1
(``83fc975f0d0b162c...``), and placement read -15.04 ps, as in release
1.1. The settings file is part of the floorplan stage's key, so every stage
from the floorplan on ran; its commands are those of release 1.1 through
placement.

By stage
--------

Setup at SS with ``scan_en`` and ``test_mode`` at 0; hold with them free.
Estimates are the stages' own; the last row is sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold (ps)
     - Notes
   * - ``cts`` (placement parasitics)
     - -31.88
     - not repaired here
     - 412 balancing buffers, 67 of them shared; mean arrival 335.5 ps on
       ``clk``, 338.6 ps on ``s_axil_aclk``; 1,212 trunk nets take
       ``clock_trunk``
   * - ``grt`` before repair
     - -67.23
     - -37.15
     - worst path ``solver_green.low_pair.first_sum[1]`` to
       ``solver_green.cofactor[67]``, whose capture clock arrives 48.3 ps
       before its launch clock (327.7 against 376.0 ps)
   * - ``grt`` after repair
     - -51.34
     - repaired with margin 10 on 2,232 endpoints
     - 7 clock leaves split; the incremental round fell back to a full
       route, as in run "Clock tree for release 1.2"
   * - ``route``, own extraction
     - -25.9 (8 endpoints, TNS -116.8)
     - -4.9 at FF (one endpoint), +9.9 at TT, +20.4 at SS
     - 0 violations after detailed routing
   * - ``eco`` round 1, estimated
     - +12.0
     - +11.5 at FF
     - 14 cells to SLVT (-18.9 after them), 6 clock leaves split, 7
       ``solver_green`` registers delayed by 11 ``BUFx4`` SLVT buffers in
       two skew rounds (-18.7, -0.9, +12.0 ps), hold repair; 752 cells
       added in all
   * - ``eco`` round 1, own extraction
     - +12.0
     - -2.6 at FF on ``lane_dy[36]`` into
       ``line_buffer_2.bank[0].first_word[4]/SI``
     - 736 violations after the router's first pass, none only between
       kept wires, 0 at the end; 0 clock pins over 60 ps of slew
   * - ``eco2`` round 2, estimated
     - +12.0
     - +11.6 at FF
     - nothing to swap, split or delay; 11 hold cells added, 23 nets routed
   * - ``eco2`` round 2, own extraction
     - +12.0
     - +10.7 at FF, +17.4 at TT, +27.5 at SS
     - 8 violations after the first pass, 0 at the end
   * - Sign-off
     - +12.0 (TT +135.7, FF +197.2)
     - +10.7 at FF, +17.4 at TT, +27.5 at SS, the same in ``func`` and
       ``shift``
     - SIGNOFF PASS

The registers whose clock the ``eco`` stage delays, with their buffers
(``reports/7_eco_skew.txt``; the second round delayed none)::

    solver_green.cofactor[65]    2
    solver_green.cofactor[66]    1
    solver_green.cofactor[67]    2
    solver_green.cofactor[99]    2
    solver_green.cofactor[100]   1
    solver_green.cofactor[101]   2
    solver_green.dividend[36]    1

The skew rounds' crash in run "Clock tree for release 1.2" came from the
script: it searched the paths launched by each register while it still
walked the path ends of the endpoint search, and OpenSTA deletes the path
ends of one search at the next (``Search::findPathEnds``), so the loop read
freed memory.

The clock spacing of the rerouted nets (``reports/7_eco_clock_spacing.txt``
and ``reports/7_eco2_clock_spacing.txt``): no wire of either round lies
under the trunk rule's spacing from a trunk wire on any layer; the closest
were 0.018 µm on M2 (the default there), 0.048 µm on M3 and 0.072 µm on M4
and M5 in the first round.

Sign-off
--------

``signoff run signoff/forsythia_mfm.toml --record``: SIGNOFF PASS, 30
checks passed; antenna (the kit has no rules), levels, faults and record
(renewed by this run) not applicable. From its ``report.json``:

- setup +12.0 ps at SS, +135.7 ps at TT, +197.2 ps at FF in ``func``;
  ``shift`` +2,401.9 ps at SS
- hold +27.5, +17.4 and +10.7 ps at SS, TT and FF, in both modes
- clock slew 51.3 ps, 0 router violations, 0 DRC violations, ``lvs`` 7 of
  7, ``electrical`` 13 of 13
- power 80.15 mW in all (83.08 mW in release 1.1), of which the Clock
  group 15.74 mW; static drop 1.18% (8.23 mV)
- 111,258 placed cells (116,154 in release 1.1), cell area 15,686.5 µm²,
  utilization 52.3%, 673,574 µm of wire (703,217 µm), none on M1, M8 or M9
- ``frozen`` 4 of 4 (ports, pins, pin order and outline against the placed
  database), ``rebuilt`` 9 of 9 after the views of this build were
  committed

Hold buffers in the final netlist: 2,856 (``hold*``, from the global-route
stage and both ``eco`` rounds), against 5,707 in release 1.1.

Pictures: ``new_tree_signoff_final.png`` (final layout) and
``new_tree_signoff_cts.png`` (after the tree stage), both from ``make
images`` on this build.

Own checks
----------

The own checks of ``make signoff`` ran on the same build with ``make -k``,
after the sign-off run, on its parasitics:

- floorplan PASS (58 checks); scan flush PASS (16 chains of 599 to 902
  flops flushed); reset and X check PASS; clock crossings PASS at SS, TT
  and FF; views PASS (105 checks)
- targets PASS: SLVT 13.3% (14,828 of 111,258 cells), utilization 51.9%,
  idle 3.949 mW against 59.792 mW under load (6.6%)
- power under load at TT with sign-off's TT parasitics (targets check):
  sequential 17.226, combinational 25.581, Clock group 16.986 (clock gates
  0.523), standard cells 59.792 mW, SRAMs 20.162 mW; idle: Clock group
  3.388, standard cells 3.949 mW. Release 1.1 read 62.92 mW of standard
  cells and 20.07 mW in the Clock group under load
- clock report FAIL, as listed in ``signoff/pending``:

::

    clock        corner  sinks  earliest   5%     mean   95%    latest  skew
    clk          SS      13526  299.5     312.8  325.1  337.3  386.6   87.1
    clk          TT      13526  232.9     243.8  253.4  263.0  308.1   75.1
    clk          FF      13526  198.5     207.9  216.5  225.4  267.9   69.4
    s_axil_aclk  SS        601  347.6     357.8  366.9  371.4  373.5   25.9

  2,321 buffers and 279 clock gates on ``clk``, 51 buffers and 4 gates on
  ``s_axil_aclk``. The latest ``clk`` sinks at SS are
  ``line_buffer_2.bank[0].first_word[14]`` and ``[7]`` (386.6 ps), behind
  the gate whose leaves the first ``eco`` round split for clock slew, and
  ``solver_green.cofactor[65]`` and ``[67]`` (382.4 ps), which that round
  delays for setup. The earliest are ``solver_blue.seed`` registers behind
  ``solver_blue.step_gate[9]`` (299.5 ps).
