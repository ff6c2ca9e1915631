Useful skew
===========

Three placement-region attempts missed (run "Solver regions"), and the
worst paths after the balanced tree stayed inside the solvers, from the
pair sums into the cofactor, dividend and determinant registers. A probe of
the tree-stage database of the current flow (``flow/cts.tcl`` at commit
``ba7e149``, placement parasitics, slow corner, test pins at 0) listed the
50 endpoints within 10 ps of failing, and for each the worst slack of the
paths it launches and its hold slack:

::

    solver_green.dividend[36]      in  -43.8 ps  launches +617.4 ps  hold +180.6 ps
    solver_green.determinant[32]   in  -32.6 ps  launches  +48.8 ps  hold +226.7 ps
    solver_green.cofactor[101]     in  -24.0 ps  launches  +46.2 ps  hold +121.8 ps
    beat_ghost[16]                 in  -28.8 ps  launches +550.4 ps  hold +209.3 ps

49 of the 50 launched paths with time to spare, and every one had over
100 ps of hold slack in ``func``. The data of these registers is late
because of the logic depth and the wire inside a solver; their clocks can
come later without harm.

Method
------

After the tree is balanced and the AXI4-Lite root matched, and before
timing repair, ``flow/cts.tcl`` lends clock time to late data. Each round
takes the endpoints under the target slack (25 ps), and gives each flop
among them one more ``BUFx2_ASAP7_75t_L`` on its own clock pin, beside it,
as long as the paths that the flop launches keep the target after one more
step of 18 ps. Clock gates are left alone, since a later gate would delay
its whole branch. Up to four rounds run, and parasitics are estimated
again after each. The delayed registers and their buffer counts are
written to ``6_cts_useful_skew.txt``, and the clock report shows them as a
row of their own ("useful skew") and the other sinks as "all but those".

Both runs below started from the placement database of the current flow
(run "Balanced clock tree", grouped scan chains) in build folders of their
own, at 4 threads, and ran ``flow/cts.tcl`` and ``flow/global_route.tcl``.

First run
---------

In the first run the endpoint search was given its slack limit in seconds
while it reads the constraints' ps, so only failing endpoints were taken
(a limit of 0 ps instead of 25 ps)::

    cts: useful skew round 0, 373 buffers added, worst slack -42.0 ps
    cts: useful skew round 1, 158 buffers added, worst slack -33.1 ps
    cts: useful skew round 2, 60 buffers added, worst slack -32.8 ps
    cts: useful skew round 3, 8 buffers added, worst slack -32.8 ps
    cts: useful skew delays 385 registers with 599 buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - Without useful skew
     - Useful skew, first run
   * - After the tree: WNS, TNS, worst hold
     - -43.8 ps, -0.52 ns, +14.9 ps
     - -16.2 ps, -0.11 ns, +14.6 ps
   * - Hold buffers
     - 5,038
     - 5,192
   * - Global route before repair: WNS, TNS, worst hold
     - -58.6 ps, -3.64 ns, -6.4 ps
     - -44.3 ps, -3.35 ns, -5.8 ps
   * - Global route after repair: WNS, TNS, worst hold
     - -55.1 ps, -0.51 ns, +10.0 ps
     - -32.4 ps, -0.13 ns, +10.0 ps
   * - Global wire
     - 894,963 µm
     - 896,110 µm

After the tree, the worst path was no longer inside a solver but from the
input ``m_axis_tready`` through the output buffer's entry logic into the
enables of its clock gates (``skid.entries[7].entry_gate``), whose clocks
arrive 116 ps before the registers' mean. At global route the worst was
again ``solver_green.low_pair.inner.c[5]`` into ``cofactor[101]`` (-44.3 ps
before repair), whose launched paths allow only one step, and then the
moment trees of ``color_unit[0]`` (-36.1 ps).

The clock report of the tree-stage database (placement parasitics, slow
corner): the 385 delayed registers arrive at 432.9 to 508.4 ps, and skew
over all ``clk`` sinks rose to 103.5 ps (insertion 508.4 ps), against
49.2 ps (454.1 ps) without useful skew. The report's aim of 40 ps is an aim
for the balanced tree; the delayed registers are late by design and the
report lists them apart.

Of the 385 registers delayed in the first run, one reads ports and drives
one (``input_unit.ready``, behind ``s_axis_tready``) and one drives
``scan_out[5]`` as the end of a chain; the others sit between registers
(fan-in and fan-out traced on the tree-stage database).

Second run
----------

With the search's slack limit given in ps, endpoints within 25 ps of
failing are taken too (the flow as committed)::

    cts: useful skew round 0, 804 buffers added, worst slack -42.0 ps
    cts: useful skew round 1, 511 buffers added, worst slack -33.0 ps
    cts: useful skew round 2, 269 buffers added, worst slack -32.8 ps
    cts: useful skew round 3, 104 buffers added, worst slack -32.8 ps
    cts: useful skew delays 863 registers with 1688 buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - Without useful skew
     - First run (failing endpoints)
     - Second run (within 25 ps)
   * - After the tree: WNS, TNS, worst hold
     - -43.8 ps, -0.52 ns, +14.9 ps
     - -16.2 ps, -0.11 ns, +14.6 ps
     - -16.2 ps, -0.10 ns, +10.0 ps
   * - Hold buffers
     - 5,038
     - 5,192
     - 5,634
   * - Global route before repair: WNS, TNS
     - -58.6 ps, -3.64 ns
     - -44.3 ps, -3.35 ns
     - -40.0 ps, -2.13 ns
   * - Global route after repair: WNS, TNS, worst hold
     - -55.1 ps, -0.51 ns, +10.0 ps
     - -32.4 ps, -0.13 ns, +10.0 ps
     - -16.2 ps, -0.04 ns, +9.5 ps
   * - Global wire, overflow
     - 894,963 µm, 0
     - 896,110 µm, 0
     - 898,294 µm, 0

In the second run the worst paths at global route, before and after its
repair, are no longer inside the solvers: they run from the input
``m_axis_tready`` through the output buffer's entry logic into the enables
of its clock gates (``skid.entries[*].entry_gate``), whose clocks arrive
about 116 ps before the registers' mean, and clock gates are not delayed.
That is a port path against the specification's 375 ps input budget and is
left to the repair after routing. Global route of the second run is within
the 20 ps at which detailed routing is started, with hold met. The 1,688
delay buffers toggle every cycle, so the idle clock power rises; idle to
full-load power has not yet been measured on this tree. The second run's
databases were not routed in this session.

Clock report of the second run's tree-stage database (placement
parasitics, 5% late derate), at SS::

    clock        pins                count earliest      5%    mean     95%  latest    skew
    clk          all sinks           13526    404.9   416.3   431.3   449.1   519.5   114.6
    clk          SRAM clock pins         6    413.7   413.7   425.4   437.9   437.9    24.2
    clk          useful skew           863    434.9   440.1   466.3   505.1   519.5    84.6
    clk          all but those       12663    404.9   416.2   428.9   441.4   454.4    49.5
    s_axil_aclk  all sinks             601    427.5   428.7   434.6   438.8   440.5    12.9

The balanced sinks keep the skew and insertion of the tree without useful
skew (49.5 and 454.4 ps, against 49.2 and 454.1 ps); over all sinks, skew
is 114.6 ps and insertion 519.5 ps (85.2 and 392.2 ps at TT, 68.4 and
321.9 ps at FF). The clock report fails on both aims, as it did before.
