Run r38: ``make signoff`` with the constraints read after the extraction in every ECO round
==========================================================================================

What ran
--------

``make signoff SIGNOFF_CORES=12`` in a clean clone of ``487b882``, with an
empty ``HOME``, started at 15:01. Nothing was pulled into the clone, and no
step was run by hand or resumed. The flow's stages ran with 4 threads, 8 for
routing and the ECO rounds; each sign-off run of ``make signoff`` with 6.
``.ci/run`` ran beside it from 15:03 to 15:20, at the lowest priority, in a
clone of its own. While the lanes of ``make signoff`` ran, ``make route-image`` in the same
clone, with ``ROUTE_IMAGE`` set to a path outside it, drew the final
database; that picture is committed as ``doc/images/cfe_route.png``.

Sign-off failed A0 and A1 on their pending rows of setup alone, under which
nothing failed any more. ``3652f7d`` takes those two rows out of
``signoff/pending`` and changes nothing else. In a clean clone of
``3652f7d``, with its ``build`` linked to this run's and an empty ``HOME``,
``signoff run signoff/cfe.toml -j 6 --out build/signoff/cfe_pass --record``
then ran once A0's sign-off in ``make signoff`` had ended, and ``signoff run
signoff/cfe_a1.toml -j 6 --out build/signoff/cfe_a1_pass --record`` once
A1's had. ``make signoff`` itself was not run again after ``3652f7d``. No
release run was made, and ``make views``, ``make compare-reserve`` and
``make a1-spare-note`` were not run.

The flow is run r36's with the change of ``487b882``: ``flow/eco.tcl``
reads ``constraints/cfe_flow.sdc`` again after the extraction in every
round, as it did in the hold round alone, and ``flow/report_stage.tcl``
reads the stage's constraints again after its parasitics; the stage
time-out is 7,200 s. Synthesis, floorplan, placement, the trees and routing
run as in r36; legalization moved cells by 490,945.2 um in all at
placement and 9,841.7 um at routing, r36's figures (the databases were not
compared byte for byte, since r36's build is gone).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to the final GDS, with the fill views, both ECO rounds and the hold round
     - 15:01 to 17:26, 145 minutes; synthesis to placement 10, tree and taps 22, routing 49 (2,925 s), the fill view of ``5_route`` 11 and the first ECO round 21, the fill view of ``5_3_eco`` 10 and the second round 12, the hold round 2, fill and GDS 7
   * - A0 lane of ``make signoff``: sign-off (``--record``), then the own checks
     - 3,102 s from 17:28, then 1,937 s, the strict antenna check 1,104 s among them
   * - A1 lane of ``make signoff``: layout ECO, sign-off (``--record``), own checks, strict antenna check
     - 2,250 s, 3,121 s, 561 s, 1,040 s; the lanes' wall time 5,932 s, to 19:07
   * - sign-off of ``3652f7d`` on this build, A0 and A1
     - 2,586 s from 18:20, 3,353 s from 18:58, each beside the other and beside the last own checks of ``make signoff``

ECO rounds
----------

The first round found 15 endpoints under its margin in the fill view (6 in
r36), the worst ``u_output.sb_data[17]``; its pass ended at +0.004 ns in
that view, and 36 nets were routed again. The second round's pass ended at
+0.037 ns, and it routed 4 nets again. Its ``repair_design`` stopped on
``RSZ-0074`` (no tree from the global routes for ``net9486``), which the
round reports and passes over; the hold round's stopped the same way, and
sign-off's electrical check passed. The hold round read +0.036 ns and kept
its input. These figures are trial r37's (whose log was not searched for
``RSZ-0074``).

A0
--

``signoff run signoff/cfe.toml -j 6 --out build/signoff/cfe --record`` in
``make signoff`` (``487b882``)::

    SIGNOFF FAIL cfe (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row cfe:slack:setup/func/slow_1p08V_125C: remove the row

``signoff run signoff/cfe.toml -j 6 --out build/signoff/cfe_pass --record``
in the clone of ``3652f7d``::

    SIGNOFF PASS cfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check of that run wrote the figures to ``runs/signoff.csv``
(committed with this record).

.. list-table:: Figures, release 1.2 (run r34), run r36 and this run
   :header-rows: 1

   * - Figure
     - r34
     - r36
     - r38
   * - setup slack, slow corner
     - +0.182 ns
     - **-0.065 ns**, ``sb_ready`` to ``u_output.sb_data[20]``
     - +0.205 ns, ``g_branch[7].folded_i[9]`` to ``g_branch[7].metric[12]``; +1.452 ns at typical; ``sb_data[17]`` +0.250 ns
   * - hold slack, fast corner
     - +0.033 ns
     - +0.034 ns
     - +0.036 ns, ``u_sequencer.offset[7]`` to ``rpt_data[21]``
   * - port registers against the mean, slow corner, functional mode
     - 0.480 ns
     - 0.477 ns
     - 0.474 ns (``spare_grid_107_flop_core_0`` at 2.900 ns, mean 3.374 ns; limit 0.5); 0.485 ns in shift mode (limit 1.2)
   * - ``core_clk`` at the slow corner: mean, skew (``make clock-report``)
     - 3.333 ns, 0.675 ns
     - 3.377 ns, 0.770 ns
     - 3.374 ns, 0.768 ns (2.889 to 3.657 ns)
   * - clock-pin slew, typical corner
     - 79.4 ps
     - 78.8 ps
     - 78.8 ps
   * - output bank's SRAM lead (listed)
     - 0.393 ns
     - 0.395 ns
     - 0.395 ns
   * - setup with the GDS fill, all fill grounded (``make fill-coupling``)
     - +0.035 ns, +0.000 ns
     - **-0.143 ns, -0.170 ns**
     - +0.078 ns, +0.028 ns, both on ``g_branch[7].metric[12]``
   * - strict antenna check
     - not run
     - **2 gates** at 200.13 on Metal4
     - **2 gates**: Ant.b_Metal4 at 200.13 against 200, the two gate areas of ``_094554_`` (``sg13g2_nand2_1``) at (1947.59, 758.82) and (1947.59, 757.16) um, as in r36; no gate inside an SRAM
   * - ``scan_en`` in shift mode (``make scan-enable-report``)
     - setup +21.348 ns, hold +0.281 ns
     - setup +21.282 ns, hold +0.250 ns
     - setup +21.285 ns slow, hold +0.250 ns fast
   * - power
     - 33.13 mW
     - 33.10 mW
     - 33.10 mW (tree buffers 10.42 mW in 1,513 cells)
   * - IR drop, worst rail
     - 0.065%
     - 0.061%
     - 0.061% (0.74 mV)
   * - mutants, control mutants
     - 86.7%, 100%
     - 86.7%, 100%
     - 86.7% (26 of 30), 100% (20 of 20); survivors 17 and 20 as in r30 to r36
   * - placed utilization, diodes
     - 65.8%
     - 65.8%; 1,948 diodes
     - 65.8%; 1,948 diodes (0.40% of the core), spares 2.50%

The own checks of A0 in ``make signoff``: the power split, the flow's timing
(worst setup +0.20 ns, worst hold +0.04 ns on its own extraction), the
floorplan, spare and scan check, the scan shift, the four-state check, the
scan enable report, the TopMetal2 check and the fill coupling passed. Two
failed, both listed: the clock report on the output bank's SRAM lead
(0.395 ns against 0.4 to 0.7 ns) and the strict antenna check (above).

A1
--

``make a1-final`` mapped both changes onto this run's A0: the margin (27
gates of ``spare_compare``) and the flag (14 gates and 2 flops of
``spare_ring``). No cell was added, removed or moved, no clock net changed,
48 nets of A0 were rerouted and 41 are new; the router found 0 routing and
0 antenna violations.

In ``make signoff`` (``487b882``)::

    SIGNOFF FAIL cfe_a1 (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row cfe_a1:slack:setup/func/slow_1p08V_125C: remove the row

In the clone of ``3652f7d``::

    SIGNOFF PASS cfe_a1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.205 ns at the slow corner, hold +0.036 ns at the fast corner,
port registers within 0.475 ns of the mean at the slow corner, power
33.12 mW, fanout 8 at most, IR drop 0.061%. A1's strict antenna check fails
on the same two gate areas of ``_094554_`` at 200.13 on Metal4. A1's own
checks in ``make signoff`` passed: the gate count (margin 27 gates, flag 14
gates and 2 flops, each within 30), the GDS compare (13 metal or via layers
changed of 41, no base layer), the cone proof (27 and 16 laid cells equal
to the trial's modules), the scan shift through 9 chains and the self-test
of A1's synthesis.

``make signoff`` ended ``failed: signoff clock-report antenna signoff-a1
a1-antenna``: the two sign-off runs on their stale pending rows, and the two
listed misses of the own checks. Every other step passed.
