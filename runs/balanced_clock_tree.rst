Balanced clock tree
===================

The first full pass left registers behind a clock gate arriving up to
90 ps after the free registers at the slow corner, because the tree
builder balanced the 279 gates only as one group against the free
registers. This run rebuilt the tree stage (``flow/cts.tcl``) on the
placement without regions of "Solver regions" (``make cts THREADS=8``),
and on the green-region placement in a separate build at 4 threads.

Changes
-------

- The tree uses BUFx12, BUFx8 and BUFx4 in SLVT, sized with M5's
  resistance.
- Each SRAM gets a BUFx8 of its own 2 µm outside its clock pin, fed from
  the input net of the nearest ungated leaf buffer, so that the SRAM no
  longer loads a register leaf.
- After the tree, the registers' arrivals at the slow corner are grouped
  by branch: the clock gate above them, or else the leaf buffer that
  drives them (an SRAM's own buffer is a branch too). Every branch whose
  mean arrival is at least 0.7 of a buffer short of the latest branch gets
  BUFx4 delay buffers at its input. One BUFx4 moved a branch by 26.5 ps on
  a trial placement, so 26 ps is taken as the step, and later rounds add
  only where a branch is still a whole step short.
- Setup repair after the tree leaves out gate cloning, design repair runs
  before and after timing repair, and hold is repaired with a 15 ps
  margin (10 ps before).

A first trial with a 14 ps step over-delayed most branches (clock
arrivals rose from 267 to 385 ps to 371 to 445 ps), which is why a
measured step and a fixed target are used.

Balancing
---------

From ``build/flow/logs/6_cts.log`` (placement without regions)::

    cts: branch means at 10, 50, 90 and 99% 346.6 370.0 383.5 392.0 ps
    cts: round 0, 301 branches, clk arrival 309.6 to 407.7 ps, latest branch mean 405.1 ps
    cts: branch means at 10, 50, 90 and 99% 389.1 398.7 408.8 411.1 ps
    cts: round 2, 301 branches, clk arrival 383.4 to 429.2 ps, latest branch mean 411.6 ps
    cts: 389 delay buffers balance the core tree
    cts: mean arrival 398.2 ps on clk, 400.2 ps on s_axil_aclk after 10 delay buffers

The clock report (``scripts/clock_report.sh`` on ``6_cts.odb``, placement
parasitics, one corner a session, late arrivals with the 5% derate):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - 5% to 95% (ps)
   * - ``clk``
     - SS
     - 404.9 / 424.9 / 454.0
     - 49.2
     - 413.2 to 437.8
   * - ``clk``
     - TT
     - 306.9 / 322.5 / 349.7
     - 42.8
     - 313.4 to 332.4
   * - ``clk``
     - FF
     - 253.4 / 266.5 / 292.6
     - 39.1
     - 258.4 to 274.9
   * - ``s_axil_aclk``
     - SS
     - 429.3 / 435.3 / 441.2
     - 12.0
     - 430.2 to 439.6

Both aims at the slow corner are missed: skew 49.2 ps against 40 and
insertion 454.0 ps against 350. Balancing lifts every branch to the
latest one, so it trades insertion for skew. The green-region placement
gave 49.7 ps of skew and 451.1 ps of insertion at the slow corner.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Hold buffers
   * - First clock tree and routing (``a51f8c2``)
     - -66.7
     - -1.58
     - 9.9
     - 7,156
   * - First full pass
     - -94.5
     - -1.20
     - 3.5
     - not recorded
   * - Placement without regions
     - -51.1
     - -0.44
     - -3.5
     - 11,939
   * - Green-region placement
     - -24.4
     - -0.10
     - 6.3
     - 11,919

The worst path without regions is still the green solver's pair sum into
its cofactor registers, split around exposure 1's north SRAM, now with
59 ps between launch (420.9 ps) and capture (361.8 ps) clocks, of which
about 40 ps is the 5% derate on two branches that part near the root. The
larger hold margin and the register-to-register skew left by the
balancing raised the hold buffers by two thirds. Of the 11,939, 6,329
drive a flop's scan input and 3,251 drive another hold buffer, so most sit
on scan shift paths between flops of different branches. 318 drive a data
input, and about 1,600 drive logic or SRAM inputs.


Scan chains grouped by clock gate
---------------------------------

The same flow was run again from the power-grid database in a build
folder of its own (4 threads), with the scan chains keeping each clock
gate's flops together. This is the flow of the current commit through the
tree stage. Placement came out at -15.0 ps (TNS -0.09 ns), HPWL 563,656 µm,
and the floorplan check passed its 58 checks. Of 14,101 flop-to-flop shift
links, 778 cross from one clock gate to another (8,460 before), for
71,347 µm of chain wire against 52,562 µm.

.. list-table::
   :header-rows: 1

   * - Chains
     - Setup WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Hold endpoints found
     - Hold buffers
   * - By location only
     - -51.1
     - -0.44
     - -3.5
     - 8,913
     - 11,939
   * - Grouped by clock gate
     - -43.8
     - -0.52
     - +14.9
     - 3,522
     - 5,038

The tree itself was balanced as before (415 delay buffers), and the clock
report read 49.2 ps of skew and 454.1 ps of insertion on ``clk`` at the
slow corner, 42.4 and 349.4 ps at TT, 38.5 and 291.9 ps at FF.
