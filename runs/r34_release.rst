Run r34: ``make signoff`` of release 1.2, with the setup rounds timed on the fill
=================================================================================

What ran
--------

``make signoff SIGNOFF_CORES=12`` in a clean clone of ``137d34b``, with an
empty ``HOME``, started at 19:44. Nothing was pulled into the clone, and no
step was run by hand or resumed. The flow's stages ran with 4 threads, 8 for
routing and the ECO rounds; each sign-off run of ``make signoff`` with 6.
After it, in the same clone: ``signoff run signoff/cfe.toml --release -j 6
--out build/signoff/cfe_release`` once A0's sign-off had ended, and
``signoff run signoff/cfe_a1.toml --release -j 8 --out
build/signoff/cfe_a1_release`` once A1's lane had; ``make compare-reserve``
and ``make route-image`` on A0's final database, ``make a1-spare-note`` on
A1's, then ``make views`` and ``make test-views``.

The RTL and constraints are run r32's, with the locked bench's new ring
reset traffic; the flow is r32's with each setup round timed on its input
filled and the fill grounded (``flow/fill_view.sh``). ``5_route.odb``
is r32's byte for byte, and ``5_3_eco.odb``, ``5_5_hold.odb`` and
``6_final.odb`` are run r33's byte for byte.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to the final GDS, with the fill views, both ECO rounds and the hold round
     - 19:44 to 21:27, 103 minutes; placement 6, tree and taps 13, routing 32, the fill view of ``5_route`` 8, the first ECO round 18, the fill view of ``5_3_eco`` 8, the second round 2, the hold round 8, fill and GDS 7
   * - A0 lane: sign-off (``--record``), then the own checks
     - 1,939 s, then 664 s
   * - A1 lane: layout ECO, sign-off (``--record``), own checks
     - 1,597 s, 2800 s, 512 s; the lanes' wall time 4,909 s

A0
--

``signoff run signoff/cfe.toml -j 6 --out build/signoff/cfe --record``::

    SIGNOFF PASS cfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote this run's figures to ``runs/signoff.csv`` (committed
with this record).

.. list-table:: Figures, run r32 against this run
   :header-rows: 1

   * - Figure
     - r32
     - r34
   * - setup slack
     - +0.159 ns at the slow corner
     - +0.182 ns at the slow corner, ``g_branch[7].folded_q[9]`` to ``metric[11]`` (+1.739 ns typical, +2.324 ns fast)
   * - hold slack
     - +0.034 ns at the fast corner
     - +0.033 ns at the fast corner, ``smp_q[3]`` to ``u_capture.skid_tail[3]`` (+0.075 ns typical, +0.135 ns slow)
   * - setup with all fill grounded, slow corner (``make fill-coupling``)
     - -0.070 ns
     - +0.000 ns (0.46 ps), ``metric[11]``; +0.035 ns with the GDS fill alone
   * - shift mode setup, slow corner
     - +21.351 ns
     - +21.348 ns, ``scan_en`` to ``u_ring.offset[8]``'s SCE
   * - port registers against the mean, slow corner
     - 0.480 ns
     - 0.480 ns (``spare_grid_105_flop_core_0``, limit 0.5)
   * - clock-pin slew, typical corner
     - 79.4 ps
     - 79.4 ps
   * - ``core_clk`` insertion, slow corner: mean, skew
     - 3.330 ns, 0.675 ns
     - 3.333 ns, 0.675 ns
   * - IR drop, worst rail
     - 0.065%
     - 0.065% (0.78 mV, VSS)
   * - mutants, coverage
     - 26 of 30 (83.3% by the locked bench alone) and 20 of 20; 99.81%, 99.43%
     - 26 of 30 (86.7% by the locked bench alone) and 20 of 20; 99.81%, 99.43%
   * - power
     - 33.13 mW (10.52 mW clock)
     - 33.13 mW (10.52 mW clock)
   * - placed cells, cell area
     - 96,626; 1,277,650 um2
     - 96,628; 1,277,680 um2
   * - bench cycles of a burst
     - 11,127
     - 11,127

Mutants: the same draw as runs r30 and r32. The locked bench now sends a
frame at each of the first four ``ring_clk`` edges after a ring reset's
release and catches survivor 10 of r32 (``u_ring_reset_sync.stage[0]``
stuck at 1) by itself. The survivors are 17, 20, 25 and 27.

The ECO rounds, in the fill view: the first round's passes ended at -0.090,
-0.068, -0.006 and -0.003 ns, and 73 nets were routed again; the second
round started at 0.000 ns, its passes ended at -0.007 and 0.000 ns, and it
kept ``5_3_eco``. The hold round started at -0.012 ns at the fast corner,
as in r32, and inserted 3 hold buffers.

The project's own checks of A0 (``build/signoff_logs``): the power split,
the flow's timing, the floorplan, spare and scan check (placed utilization
65.8%, spares 2.48%), the scan shift through all nine chains, the four-state
check, the scan enable report, the TopMetal2 check and the fill coupling
passed. The clock report failed on the output bank's SRAM lead, as in r29,
r30 and r32::

    FAIL clock_report: func slow, shift slow: u_output.u_sram.u_macro leads by 0.393 ns, outside 0.4 to 0.7 ns

The other nine leads lie at 0.505 to 0.580 ns. ``core_clk`` reaches its
6,724 registers at 2.853 to 3.528 ns at the slow corner (mean 3.333 ns),
2.073 ns mean at typical and 1.369 ns mean at the fast corner; ``ring_clk``
its 155 at 0.674, 0.414 and 0.263 ns.

Scan enable report: 6,897 endpoints, 18 of them clock gates' test enables;
setup +21.348 ns against the 12 ns budget at the slow corner, hold
+0.281 ns at the fast corner.

Fill coupling (``make fill-coupling``)::

    setup WNS, slow                          0.182     0.035  -0.148     0.000  -0.182
    hold WNS, fast                           0.033     0.020  -0.012     0.014  -0.019
    PASS fill_coupling: every variant extracted and timed, and setup at the slow corner is 0 or more with fill grounded

The fill adds 4.8% of wire capacitance (GDS fill) and 6.9% (all fill), as in
r32. Made again with ``--reuse`` by the fill coupling script of
``41918f6``, the report adds the fill's largest cost on paths through the
ports: 0.216 ns from ``core_rst_n`` to ``u_core_reset_sync.stage[0]``
(recovery) and 0.097 ns to ``scan_out[6]``.

Power by kind (``make power-split``): tree buffers 10.45 mW in 1,520 cells,
clock gates 0.06 mW, registers 15.25 mW.

``make compare-reserve``: +2.550 ns from lane 4's compare word, against
1.5 ns. GDS fill densities: Metal2 to Metal5 at 38.34%, 38.47%, 37.81% and
40.16%.

A1
--

``make a1-final`` mapped both changes onto this run's A0: the margin (27
gates of ``spare_compare``) and the flag (14 gates and 2 flops of
``spare_ring``). No cell was added, removed or moved, no clock net changed,
51 nets of A0 were rerouted and 41 are new (r32: 50 and 41).

``signoff run signoff/cfe_a1.toml -j 6 --out build/signoff/cfe_a1 --record``::

    SIGNOFF PASS cfe_a1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.182 ns at the slow corner and hold +0.033 ns at the fast corner
(A0's paths), power 33.15 mW; frozen (no change to ports, pins, outline,
placement, the clock tree, base layers or the TopMetal layers), equiv
(6,704 of 6,704 registers of the patched RTL's netlist) and the goals (no
cell added, removed, resized or moved) pass; mutants 26 of 30 (86.7%) and
20 of 20. A1's own checks (``make -k a1-layout-checks``) passed: the gate
count, the GDS compare (13 metal or via layers changed of 41, no base
layer), the cone proof, the scan shift and the self-test of A1's synthesis,
each bad-input case failing as it must. ``make a1-spare-note`` rewrote
``doc/spare_note.rst`` unchanged: 43 of 2,060 spare cells used.

``make signoff`` ended ``failed: clock-report``, the own check above; every
other step passed.

Release runs
------------

``signoff run signoff/cfe.toml --release -j 6 --out build/signoff/cfe_release``::

    SIGNOFF PASS cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/cfe_a1.toml --release -j 8 --out build/signoff/cfe_a1_release``::

    SIGNOFF PASS cfe_a1: 31 passed; not applicable: rebuilt, levels, faults

A release counts the locked bench alone, which catches 26 of 30 mutants
(86.7%, against 85%) on both levels. The record check passed in both runs
against the figures that ``make signoff`` had just written. Both release
runs pass, so ``137d34b`` is release 1.2.

Views
-----

``make views`` built A0's and A1's views, and its check passed on both
(``views: PASS, every check``). ``make test-views`` passed: every bad copy
failed its own check, and the good views passed.
