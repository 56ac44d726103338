Run r19: wire estimates fitted to the kit's extraction, and ECO rounds timed on them
===================================================================================

Why the estimate missed
-----------------------

Every repair before detailed routing had been timed with the platform's
wire parasitics, and the routed layout then came back 1.2 to 1.5 ns worse
(r14, r16, r18). On r18's routed database (``5_route``) the same path read:

.. list-table:: ``g_lane[4].u_lane.addend_select[1]`` to ``energy[19]``, slow corner
   :header-rows: 1

   * - Parasitics
     - Slack
     - Load of ``_092902_`` (xnor2_1)
   * - extracted, sign-off's rules (``5_route.slow_1p08V_125C.spef``)
     - -1.478 ns
     - 140 fF
   * - estimated from global routes, platform's figures
     - +0.142 ns
     - 82 fF

Over one net in ten of that database, the extracted capacitance was 0.55
times the global-route estimate on nets under 5 fF, and 1.62 times on nets
over 50 fF, the long nets on which the critical paths depend.
``flow/rc_fit.py`` (``make rc-fit``) fits each routed signal net's extracted
capacitance and resistance to its routed length on each layer and its
count of cuts. On r18's ``5_route`` (83,000 nets, typical SPEF):

.. list-table:: Fitted figures against the platform's
   :header-rows: 1

   * - Layer
     - Fitted, fF/um
     - Platform, fF/um
     - Fitted, ohm/um
     - Platform, ohm/um
   * - Metal2
     - 0.121
     - 0.169
     - 0.433
     - 2.54
   * - Metal3
     - 0.166
     - 0.183
     - 0.440
     - 1.54
   * - Metal4
     - 0.135
     - 0.166
     - 0.435
     - 0.63
   * - Metal5
     - 0.196
     - 0.086
     - 0.440
     - 0.68
   * - cut
     - 0.10 fF
     -
     - 20.0 ohm
     - 2.0 ohm

Metal5, where the long nets run, was estimated at 44% of its capacitance,
and each cut at a tenth of its resistance. ``flow/load.tcl`` now takes the
fitted figures, capacitance scaled by sign-off's corner factors (1.12 slow,
0.88 fast). The fit fails on a SPEF that matches no net of the database and
on a SPEF in other units; both were tried.

Trial on r18's clock tree
-------------------------

Routing alone was run again from r18's ``4_cts`` with the new figures (in a
work folder, commit ``5749dc1``'s ``flow/``). Global routing then read
-1.187 ns before repair, close to the -1.478 ns that r18 extracted, and
repair took it to -0.035 ns. Routed and extracted, the trial read -0.56 ns,
against r18's -1.478 ns on the same tree.

The full run
------------

``make signoff`` ran from a clean clone of ``5749dc1`` (RTL of ``33800e8``).
Its first ECO round stopped twice on the estimate with EST-0104,
inconsistent parasitics state: first with a placement estimate inside the
incremental route, then with the tie split's new cells made after a
global-route estimate (a trial with the split before the estimate stopped
on EST-0005 instead). Each time the fix was pulled into the
clone (``4580238``, which also brought ``8648bd4``'s A1 steps of ``make
signoff``, then ``df37138``) and the same command was started again; make
resumed at the first ECO round. The first round of ``df37138`` read
+0.101 ns at its repair and -0.36 ns once routed; ``64a57b2`` was then
pulled, and make ran both rounds again with it. Up to the clock report,
nothing was run by hand between the stages; the section on the own checks
says how the rest ran. The layout is that of ``64a57b2``'s flow.

.. list-table:: Setup at the slow corner, functional mode
   :header-rows: 1

   * - Stage
     - r18
     - r19
   * - placement repair, ideal clocks
     -
     - -1.987 ns to +0.013 ns (estimated)
   * - repair after the clock trees
     -
     - -0.422 ns to +0.003 ns (estimated)
   * - repair after global routing (r18 no margin, r19 0.1 ns)
     - -0.011 ns
     - -0.621 ns to +0.049 ns
   * - routed, extracted
     - -1.478 ns
     - -0.49 ns, TNS -30.3 ns
   * - ECO round 1: repair, then routed and extracted
     - -0.121 ns, then -1.337 ns
     - -0.224 ns after four passes, 331 nets routed again, then -0.356 ns
   * - ECO round 2
     - -0.527 ns, then -1.20 ns
     - -0.458 ns after four passes, 105 nets routed again, then -0.62 ns
   * - sign-off
     - not finished
     - -0.622 ns, 179 endpoints, TNS -48.0 ns

The estimate after global routing now sits within about 0.5 ns of the
extracted result, where it was 1.2 to 1.5 ns. On r19's routed database,
nets over 20 fF extract at 1.02 to 1.05 times their global-route estimate
(median), so what is left is scatter on single nets and the detours of
detailed routing, not a bias in the figures. On the worst path
(``u_equalizer.cancel_select_i[5]`` to ``residual_i[1][17]``), the
global-route estimate read -0.083 ns and the extraction -0.311 ns: most of
its 30 stages came back 0.01 to 0.05 ns slower, and the capture clock 0.05
ns earlier.

The ECO rounds
--------------

Repair inside a round re-estimates from the global routes every net that it
touches. In round 1 one repair read +0.101 ns, while the worst path after
routing (-0.36 ns) had kept every cell and wire of ``5_route``: repair had
chosen changes whose estimates read well. Each round now runs up to four
setup passes and reads the SPEF again after each, so that the next pass
starts from the extracted wires. Worst slack after each pass, with the SPEF
read again:

.. list-table::
   :header-rows: 1

   * - Round
     - Start
     - Pass 1
     - Pass 2
     - Pass 3
     - Pass 4
     - Routed, extracted
   * - 1
     - -0.490
     - -0.431
     - -0.331
     - -0.370
     - -0.224
     - -0.356
   * - 2
     - -0.356
     - -0.364
     - -0.323
     - -0.424
     - -0.458
     - -0.622

The first round gained 0.13 ns and the second lost 0.26 ns. Round 2's
repair also stopped once on ``repair_design`` (RSZ-0074, a global route that
reaches one of a net's two pins), and the round went on without it. Since
``984c969`` a round whose passes end no better than they began, and which
has no partly annotated net, keeps its input database; run on r19's
first-round database in a work folder, the second round then ended after
its four passes and kept ``5_3_eco``, whose extraction reads -0.356 ns. That
layout has not been through sign-off.

The worst paths run from ``u_equalizer.cancel_select_i`` to ``residual_i``
and ``residual_hold_i`` through about 30 gates, most of them ``_1`` and
``_2`` drives on nets under 40 fF. Repair at placement (+0.013 ns), after the
clock trees (+0.003 ns) and after global routing (+0.049 ns) each stopped
near zero, which leaves nothing for the 0.5 ns that routing still takes.
The next step is margin at those repairs, not more ECO rounds.

Sign-off of A0
--------------

``signoff run signoff/cfe.toml -j 12 --record`` on the final database::

    PASS  lock, design, size, structure, antenna, placement, equiv, grid, crossings, corners,
          bench (14 runs), coverage, macros, constrained, clocks, exceptions, sdc, power,
          gatesim, lvs, routing, ir, mutants, rtl, drc (2,048 s), goals
    FAIL  parasitics   nothing fails under the pending row cfe:parasitics: remove the row
    FAIL  electrical   nothing fails under the pending row cfe:electrical:capacitance/*: remove the row
    OPEN  slack        setup/func/slow_1p08V_125C: -0.6224 ns, u_equalizer.cancel_select_i[2]
                       to u_equalizer.residual_i[2][16]; 179 of 13988 endpoints miss, by 47.97 ns in all
    SIGNOFF FAIL cfe (not signed off): 26 passed; failed: parasitics, electrical; open: slack

The two failures are the clone's stale rows: no SRAM pin is over its load
limit and every loaded net is annotated, so the tie split and the diode
placement of ``8396eaa`` and ``851599d`` hold. The rows are gone from
``signoff/pending``. Hold is +0.030 ns (fast corner), clock-pin slew 82.2 ps
at the typical corner, ``core_clk`` insertion 2.765 ns with 0.902 ns of skew
at the slow corner, power 61.27 mW, IR drop 0.081%.

Own checks
----------

* ``make final-timing``: -0.62 ns, the same as sign-off.
* ``scripts/check_floorplan.py``: pass; utilization 52.98% at the start and
  66.8% placed, spares 2.43%, nine chains of 840, 841 and 155 flops.
* ``make scan-shift``: pass, nine chains. ``make four-state``: pass.
* ``make tm2-check``: pass, nothing on TopMetal2.
* ``make clock-report`` on sign-off's SPEF: FAIL, two SRAM leads outside 0.4
  to 0.7 ns at the slow corner: the output SRAM at 0.250 ns (0.540 ns at the
  tree) and capture bank 0 at 0.709 ns. The other eight lie between 0.449
  and 0.637 ns.
* ``make fill-coupling``: pass as a measurement; with the GDS fill grounded
  the worst setup path loses 0.078 ns (-0.700 ns), 225 endpoints miss, and
  wire capacitance rises 7.2%.

After the clock report, the command was stopped: the clone had been brought
to ``270e33e`` for its ``signoff/pending``, and that commit's
``flow/eco.tcl`` (the keep rule of ``984c969``) was newer than the ECO
databases, so make began to rebuild them for the TopMetal2 check. The
remaining steps ran as the same commands, one by one, with ``make -o`` holding
``5_3_eco.odb`` and ``5_4_eco.odb`` as built: the TopMetal2 check, the fill
coupling, ``make a1-final``, sign-off on ``cfe_a1`` with ``--record`` and
``make -k a1-layout-checks``.

Respin A1 on r19's database
---------------------------

``make a1-final`` mapped A1 onto the final database: the margin takes 29
gates and the flag 14 gates and 2 flops; the flag's existing inputs are now
taken only from drivers that stay within 8 loads (``net9480`` and the
inverse of ``net9907``). No cell was added, moved or removed, no clock net
changed, 67 nets were routed again and 43 are new, and the GDS compare
found 13 metal or via layers changed and no base layer.
``signoff run signoff/cfe_a1.toml -j 12 --record``::

    PASS  lock, design, size, placement, structure, antenna, grid, crossings, macros, bench (16 runs),
          parasitics, electrical, corners, frozen (11 of 11), constrained, clocks, exceptions, sdc,
          coverage, power, gatesim, lvs, ir, mutants, rtl, goals (6 of 6)
    OPEN  slack        setup/func/slow_1p08V_125C: -1.1228 ns, u_winner.compare_bus[76] to
                       u_winner.best_word[0]; 198 of 13990 endpoints miss, by 62.83 ns in all
    OPEN  equiv        registers: 8 of 6700 registers' next states are undecided:
                       u_equalizer.g_branch[7].u_branch.metric[10] to [14] and 3 more
    FAIL  routing      rules/Metal_Spacing/Metal2: clknet_leaf_6_g_lane[1].lane_clk and
                       u_winner.compare_bus[70] at 958.080 1059.868 um
    FAIL  drc          rule/M2.b at (958.08, 1059.87)
    SIGNOFF FAIL cfe_a1 (not signed off): 26 passed; failed: routing, drc; open: equiv, slack

The fanout and SRAM load misses of r17 are gone. Before the margin, the
lane-4 compare path has +1.03 ns on r19's A0 layout (the flow's
extraction), short of the 1.5 ns reserve, and the margin's gates take 2.15
ns more. The spacing marker sits where the margin's rerouted
``compare_bus[70]`` passes a clock leaf wire that the A1 route holds as a
special shape; its cause has not been read yet.

``make -k a1-layout-checks``: ``a1-gates`` pass (29 and 14 gates),
``a1-gds-compare`` pass, ``a1-prove`` pass (both changes, as laid, equal the
trial's reference modules), ``a1-scan-shift`` pass (nine chains, the spare
flops included), and the bad-input tests of the gate count and the GDS
compare give their expected results. ``make views`` built and read back the
views of A0 and A1 (``views: PASS, every check``), and ``make
a1-spare-note`` gave the committed ``doc/spare_note.rst`` unchanged.

