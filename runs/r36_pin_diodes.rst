Run r36: ``make signoff`` with the SRAM pin diodes fixed at placement
=====================================================================

What ran
--------

``make signoff SIGNOFF_CORES=12`` in a clean clone of ``d22a097``, with an
empty ``HOME``, started at 19:53. Nothing was pulled into the clone, and no
step was run by hand or resumed. The flow's stages ran with 4 threads, 8 for
routing and the ECO rounds; each sign-off run of ``make signoff`` with 6.
After it, in the same clone, ``make route-image`` wrote the layout picture
(``doc/images/cfe_route.png``). No release run was made, and ``make views``
was not run.

The flow is run r35's with one change: ``flow/sram_edge.py`` fixes an
``sg13g2_antennanp`` across from each of the 1,860 SRAM signal pins (1,540
inputs, 320 outputs) before the first legalization, ``detail_place.tcl``
joins 1,840 of them to their pins' nets after the tie cells, and
``route.tcl`` joins the 20 clock pins' diodes and moves no cell. Synthesis,
floorplan and global placement are release 1.2's.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to the final GDS, with the fill views, both ECO rounds and the hold round
     - 19:53 to 21:59, 126 minutes; synthesis to placement 9, tree and taps 19, routing 45 (detailed route 1,839 s, one antenna round 512 s), the fill view of ``5_route`` 10 and the first ECO round 24, the fill view of ``5_3_eco`` 9 and the second round 2, the hold round 1, fill and GDS 6
   * - A0 lane: sign-off (``--record``), then the own checks
     - 2,556 s, then the strict antenna check 1,114 s among them
   * - A1 lane: layout ECO, sign-off (``--record``), own checks, strict antenna check
     - 2,123 s, 2,488 s, 649 s; the lanes' wall time 5,260 s, 971 s

Placement: legalization moved cells by 490,945 um in all (449,883 um in
release 1.2's flow), the largest move 201.9 um; every
diode's pin A lies within 49.6 um of its SRAM pin. At routing, the only
legalization is the one after the repairs at global routing (9,842 um in
all, largest move 30.2 um; 13,744 um and 39.1 um in a 7-thread route of
``cc0165b``'s flow). The first ECO round found 6 endpoints under its
margin, its pass ended at +0.004 ns in the fill view, and 26 nets were
routed again; the second round's pass ended at +0.035 ns and it kept
``5_3_eco``; the hold round read +0.034 ns and kept its input.

A0
--

``signoff run signoff/cfe.toml -j 6 --out build/signoff/cfe --record``::

    SIGNOFF FAIL cfe (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.064546 ns (at least 0), sb_ready to u_output.sb_data[20]$_DFFE_PN0P_/D; 3 of 14005 endpoints miss, by 0.1397 ns in all

The record check wrote this run's figures to ``runs/signoff.csv``
(committed with this record).

.. list-table:: Figures, release 1.2 (run r34), run r35 and this run
   :header-rows: 1

   * - Figure
     - r34
     - r35
     - r36
   * - setup slack, slow corner
     - +0.182 ns
     - +0.158 ns
     - **-0.065 ns**, ``sb_ready`` to ``u_output.sb_data[20]``; 3 endpoints (``sb_data[20]``, ``[23]``, ``[21]``); +1.283 ns at typical
   * - hold slack, fast corner
     - +0.033 ns
     - +0.033 ns
     - +0.034 ns, ``u_sequencer.offset[7]`` to ``rpt_data[21]``
   * - port registers against the mean, slow corner, functional mode
     - 0.480 ns
     - **0.537 ns**
     - 0.477 ns (``spare_grid_107_flop_core_0`` at 2.900 ns, mean 3.377 ns; limit 0.5); 0.487 ns in shift mode (limit 1.2)
   * - ``core_clk`` at the slow corner: mean, skew (``make clock-report``)
     - 3.333 ns, 0.675 ns
     - 3.377 ns
     - 3.377 ns, 0.770 ns (2.890 to 3.660 ns)
   * - clock-pin slew, typical corner
     - 79.4 ps
     -
     - 78.8 ps
   * - output bank's SRAM lead (listed)
     - 0.393 ns
     - 0.397 ns
     - 0.395 ns
   * - setup with the GDS fill, all fill grounded (``make fill-coupling``)
     - +0.035 ns, +0.000 ns
     - +0.022 ns all fill
     - **-0.143 ns, -0.170 ns**, both on ``sb_data[20]``
   * - strict antenna check
     - not run
     - 0 gates
     - **2 gates**: Ant.b_Metal4 at 200.13 against 200, two gate areas of ``_094554_`` (``sg13g2_nand2_1``) at (1947.59, 758.82) and (1947.59, 757.16) um; no gate inside an SRAM
   * - power
     - 33.13 mW
     - 33.18 mW
     - 33.10 mW (tree buffers 10.42 mW in 1,513 cells)
   * - IR drop, worst rail
     - 0.065%
     -
     - 0.061% (0.74 mV, VSS)
   * - mutants, control mutants
     - 86.7%, 100%
     -
     - 86.7% (26 of 30), 100% (20 of 20)
   * - placed utilization, diodes
     - 65.8%
     -
     - 65.8%; 1,948 diodes (0.40% of the core), spares 2.50%

The own checks of A0: the power split, the flow's timing (worst setup
+0.20 ns on its own extraction), the floorplan, spare and scan check, the
scan shift, the four-state check, the scan enable report and the TopMetal2
check passed. Three failed: the clock report on the output bank's SRAM lead
(0.395 ns, listed since release 1.1), the fill coupling (above), and the
strict antenna check (above).

The setup miss
--------------

The three failing paths start at ``sb_ready``, whose budget counts from
the register nearest the mean clock arrival (``at_mean_arrival`` in
``cfe_ports.sdc``, chosen when the constraints are read), and pass through
a hold delay cell at the input (``hold15695``, ``sg13g2_dlygate4sd3_1``,
0.65 ns at the slow corner). Sign-off takes ``u_equalizer.turned_q[39]/CLK``
(3.546 ns, late arrival at the slow corner) as the reference. The flow's
setup rounds read the constraints when they load the database, before the
extraction, and so took ``u_capture.bank_tsc[0]/CLK``, which the extraction
puts at 3.28 ns: the flow's own timing of the final database reads the path
at +0.20 ns (``reports/6_final_setup_100.txt``), and the rounds did not
repair it. An OpenROAD session on this run's final database that reads the
slow SPEF before ``cfe_func.sdc`` (a probe, not a project script) takes
``turned_q[39]`` as sign-off does and reads the path at -0.06 ns; with the
fast corner loaded as well it takes ``u_equalizer.trace_word[6]`` and reads
-0.06 ns too. The hold round already reads the constraints after the
extraction (since run r30); the setup rounds do not. In release 1.2 the
same paths passed.

A1
--

``make a1-final`` mapped both changes onto this run's A0: the margin (27
gates of ``spare_compare``) and the flag (14 gates and 2 flops of
``spare_ring``). No cell was added, removed or moved, no clock net changed,
49 nets of A0 were rerouted and 41 are new.

``signoff run signoff/cfe_a1.toml -j 6 --out build/signoff/cfe_a1 --record``::

    SIGNOFF FAIL cfe_a1 (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.065509 ns (at least 0), sb_ready to u_output.sb_data[20]$_DFFE_PN0P_/D; 3 of 14007 endpoints miss, by 0.1426 ns in all

Power 33.12 mW, port registers within 0.488 ns of the mean. A1's strict
antenna check fails on the same two gates of ``_094554_`` at 200.13.
A1's own checks (gate count, GDS compare: 13 metal or via layers changed of
41 and no base layer, the cone proof, the scan shift and the self-test of
A1's synthesis) passed.

``make signoff`` ended ``failed: signoff clock-report fill-coupling antenna signoff-a1 a1-antenna``.
