Routing demand and time
=======================

The first full pass spent 2 h 58 min in detailed routing at 12 threads,
after a first pass that left 25,077 violations, two thirds of them on M2.
These runs read where the routing demand stands before detailed routing,
on the placement without regions of "Solver regions", after the balanced
clock tree. Every cell is padded by one site each side in global placement
and by one on its right in detailed placement.

Global routing
--------------

``make grt`` (4 threads) routed with the adjustments of the first pass (M2
0.55, M3 0.45, 0.25 above) and no overflow::

    [INFO GRT-0018] Total wirelength: 887685 um
    Total          4607632       1206888           26.19%             0 /  0 /  0

The routing-demand map (``route_demand_open.png``, from
``make build/flow/images/route_demand.png``, checked against the router's
own congestion report) shows where the demand sits.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - 99th percentile
     - Edges at 90% or more
   * - M2
     - 58.0%
     - 100%
     - 31,499
   * - M3
     - 43.1%
     - 100%
     - 4,356
   * - M4
     - 34.0%
     - 100%
     - 1,461
   * - M5
     - 15.5%
     - 83%
     - 362
   * - M6
     - 10.3%
     - 83%
     - 342
   * - M7
     - 1.2%
     - 33%
     - 15

A quarter of M2's edges are at 90% or more, spread over the whole placed
area rather than in one spot, while M5 to M7 carry little. M4 and M6 run
hot in the center band and at exposure 1's north SRAM, and M5 along the
SRAMs' west and east edges.

Repair at global routing
------------------------

The stage's repair (setup on the worst fifth of the failing endpoints,
without gate cloning or the last-gasp pass, then hold with a 10 ps margin)
took 19 minutes at 4 threads.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
   * - Before repair
     - -83.0
     - -3.90
     - -1.5
   * - After repair
     - -72.8
     - -0.76
     - +10.1

The same stage on the flow of the current commit, with the scan chains
grouped by clock gate (run from the power-grid database in a folder of its
own at 4 threads), routed 894,963 µm with no overflow and 26.6% of the
resources. The whole stage, repair included, took about 15 minutes.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
   * - Before repair
     - -58.6
     - -3.64
     - -6.4
   * - After repair
     - -55.1
     - -0.51
     - +10.0

The worst path before repair runs from ``solver_green.low_pair.first_sum[1]``
to ``solver_green.cofactor[101]``, with the launch clock at 435.0 ps and the
capture clock at 397.8 ps at the slow corner.

Layer adjustment trial
----------------------

A global route of the same tree database with M2 at 0.70, M3 at 0.60 and
M4 at 0.45 (no repair, 3 threads) moved wire up the stack: M2's demand fell
from 290,767 to 201,277 tracks and M3's from 366,387 to 296,185, while M5
and M6 rose from 146,537 to 221,032 and from 71,955 to 154,276. The wire
grew 1.6% (902,077 µm), and setup at global route fell from -83.0 to
-102.8 ps. The trial was not carried to detailed routing, so its effect
on routing time is not known, and the flow keeps the first pass's
adjustments.

Detailed routing, first pass
----------------------------

``flow/route.tcl`` ran at 8 threads on a copy of the repaired global
route, in a build folder of its own, to measure the router's first pass
on the padded placement. Global-route timing was 72.8 ps short, well past
the 20 ps at which detailed routing is meant to start, so this run served
only to measure routing time and to map where the violations stand::

    [INFO DRT-0199]   Number of violations = 23658.
    [INFO DRT-0267] cpu time = 08:57:52, elapsed time = 01:09:57, memory = 35685.87 (MB), peak = 37117.95 (MB)
    Total wire length = 692851 um.

.. list-table::
   :header-rows: 1

   * - First router pass
     - First full pass
     - Padded placement
   * - Threads
     - 12
     - 8
   * - Violations
     - 25,077
     - 23,658
   * - M2 end-of-line keep-out
     - 7,698
     - 7,770
   * - Wall time
     - 44 min
     - 70 min
   * - Peak memory
     - 41.5 GB (whole route)
     - 37.1 GB

Padding cut the first pass's violations by 6% only, and the processor
time stayed about the same (9 thread-hours). The violation map
(``route_violations_pass0.png``, from
``make build/flow/images/route_violations.png`` on this run's folder, with
the demand dump not checked against the router's log) shows why: the
violations are spread evenly over the placed area. Only 1.5% lie within
2 µm of an SRAM, the densest tenth of the GCells by pins holds 23% of
them, and M2's global-route demand at the violations is 77.8% against
70.7% where cells stand. Two thirds are on M2 (15,258), most of them
end-of-line keep-outs (7,770) and rechecks (4,381), and the power nets are
named in 1,755. The cause is M2's demand over the whole die rather than
any one region, which points at the layer adjustment of the trial above.
The later passes were not waited for.
