Run r33: setup rounds timed with the metal fill grounded, on run r32's routed database
======================================================================================

What ran
--------

The flow of ``137d34b`` from ``5_route`` onwards, in a build folder that
held a copy of run r32's ``5_route.odb``, its SPEF and ``fill.json``
(``make FLOW_BUILD=... -o 5_route.odb -o 5_route.slow_1p08V_125C.spef -o
fill.json 6_final.gds``, then ``make fill-coupling``), with the flow's
thread counts: 4, and 8 for the ECO rounds. The first try stopped in the
fill view of ``5_route``: ``gds_fill.py`` failed ten density rules, since
the stream from ``fill_view/5_route/filled.def`` held no via (240,177
instances in the top cell against 892,776 in r32's ``6_stream.gds``).
``gds.sh`` had named the LEFs relative to the build folder, and KLayout
looks for them from the DEF's folder; with the DEF's folder as the
reference (as committed in ``137d34b``) the second try ran to the end.

Why
---

Setup with all fill grounded read -0.070 ns on r32's layout. The setup
rounds repaired to 0.2 ns over sign-off's extraction, which leaves the fill
out, and the fill cost up to 0.229 ns. The rounds now time the slow corner
on their input filled as the final stage fills it, with every fill shape
grounded (``flow/fill_view.sh``), and repair to 0.1 ns in that view.

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fill view of ``5_route``
     - 472 s; the worst setup slack in that view -0.069 ns, ``g_branch[7].metric[12]`` (4 endpoints below the margin)
   * - first setup round, ``5_3_eco``
     - passes end at -0.090, -0.068, -0.006 and -0.003 ns in the fill view; 73 nets routed again; 1,048 s
   * - second setup round, ``5_4_eco``
     - starts at 0.000 ns in the fill view of ``5_3_eco``; its passes end at -0.007 and 0.000 ns, so it keeps ``5_3_eco``
   * - hold round, then fill and GDS
     - 528 s; the final stage as before
   * - ``make fill-coupling`` on ``6_final``
     - setup at the slow corner +0.182 ns with no fill, +0.035 ns with the GDS fill, **+0.000 ns** with all fill (0.46 ps); ``PASS``

The two worst endpoints, ``g_branch[7].metric[11]`` and ``metric[12]``,
end paths of about 6.4 ns of logic whose last net runs about 1 mm, from the
branch's logic near x = 140 um to the metric flops near x = 1,220 um,
through six ``sg13g2_buf_8`` repeaters, and whose capture flop takes its
clock 0.3 to 0.5 ns before the launch flop. Repair reports ``RSZ-0062``
(unable to repair all setup violations) on them in each pass. A separate
try of the second round with up to six passes, ``-max_passes 10`` and the
loop ending only at the margin (4 threads, from this run's ``5_3_eco``,
stopped after its passes) read -0.043, +0.016, +0.018 and +0.007 ns: more
passes do not reach the margin on these paths either.

``tests/cases/fill_coupling/run.sh`` on this run's measurement: every bad
input failed, among them the new copy whose worst setup slack with all fill
is set to -0.5 ns (``setup at slow_1p08V_125C with GDS and database fill
grounded is -0.500 ns, below 0``), and the finished run passed. The same
test on r32's measurement misses its good case, as it must now: r32's
layout fails with ``-0.070 ns, below 0``.

The fill coupling report of ``--reuse`` at the next commit adds the fill's
largest cost on paths through the ports: 0.216 ns from ``core_rst_n`` to
its synchronizer (recovery), 0.097 ns to ``scan_out[6]``.

Decision
--------

The flow of ``137d34b`` goes to ``make signoff`` from a clean clone (run
r34), which was started before this run ended and rebuilds the same stages.
The margin of 0.1 ns in the fill view is not reached on the two metric
paths; the result meets the limit of 0 by 0.46 ps.
