Run r32: ``make signoff`` of the ring reset, the 8PSK mapping and ``scan_en`` in shift, with the hold round
===========================================================================================================

What ran
--------

``make signoff SIGNOFF_CORES=12`` in a clean clone of ``a9e2d11``, with an
empty ``HOME``, started at 15:05. Nothing was pulled into the clone, and no
step was run by hand or resumed. The flow's stages ran with 4 threads, 8 for
routing and the ECO rounds; each sign-off run of ``make signoff`` with 6.
After it, in the same clone: ``signoff run signoff/cfe.toml --release -j 6
--out build/signoff/cfe_release`` once A0's sign-off had ended, and
``signoff run signoff/cfe_a1.toml --release -j 8 --out
build/signoff/cfe_a1_release`` once A1's had; ``make compare-reserve`` and
``make route-image`` on A0's final database, ``make a1-spare-note`` on
A1's, then ``make views`` and ``make test-views``.

The RTL and constraints are those of run r30 (the ring node's output
register without reset, the GSM/EDGE 8-PSK symbol mapping, ``scan_en`` live
in shift mode), and the flow is r30's with the hold round ``5_5_hold`` of
run r31 as a stage. Every stage up to ``5_4_eco`` rebuilt r30's database
byte for byte, and ``5_5_hold`` and ``6_final`` rebuilt r31's, so the layout
is r31's and the layout picture of r31 stands for it (``make route-image``
wrote the same file).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to the final GDS, both ECO rounds and the hold round
     - 15:05 to 16:41, 96 minutes; placement 8, tree and taps 17, routing 34, the ECO rounds 17 and 2, the hold round 9, fill and GDS 6
   * - A0 lane: sign-off (``--record``), then the own checks
     - 1,977 s, then 578 s
   * - A1 lane: layout ECO, sign-off (``--record``), own checks
     - 1,647 s, 2,335 s, 444 s; the lanes' wall time 4,426 s

A0
--

``signoff run signoff/cfe.toml -j 6 --out build/signoff/cfe --record``::

    SIGNOFF PASS cfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote this run's figures to ``runs/signoff.csv`` (committed
with this record): 37,579 timed endpoints, 16,578 excepted and 9 exceptions,
where release 1.1 had 30,697, 2,780 and 10, since shift mode now times
``scan_en`` and with it the functional paths.

.. list-table:: Figures, release 1.1 (r29) against this run
   :header-rows: 1

   * - Figure
     - r29
     - r32
   * - setup slack
     - +0.112 ns, slow corner
     - +0.159 ns at the slow corner (+1.739 ns typical, +2.324 ns fast)
   * - hold slack
     - +0.002 ns
     - +0.034 ns at the fast corner, ``g_lane[4].u_lane.read_valid`` to ``u_bank_mux.lane_read`` (+0.075 ns typical, +0.135 ns slow)
   * - shift mode setup, slow corner
     - (``scan_en`` held at 1)
     - +21.351 ns, ``scan_en`` to ``u_ring.offset[8]``'s SCE
   * - port registers against the mean, slow corner
     - 0.259 ns
     - 0.480 ns (``spare_grid_105_flop_core_0``, limit 0.5)
   * - clock-pin slew, typical corner
     - 85.0 ps
     - 79.4 ps
   * - ``core_clk`` insertion, slow corner: mean, skew
     - 3.263 ns, 0.657 ns
     - 3.330 ns, 0.675 ns
   * - IR drop, worst rail
     - 0.075%
     - 0.065% (0.78 mV, VSS)
   * - mutants, coverage
     - 26 of 30 and 20 of 20; 99.81%, 99.43%
     - 26 of 30 (83.3% by the locked bench alone) and 20 of 20; 99.81%, 99.43%
   * - power
     - 33.24 mW
     - 33.13 mW (10.52 mW clock)
   * - placed cells, utilization
     - 97,308; 66.1%
     - 96,626; 66.1%
   * - bench cycles of a burst
     - 11,127
     - 11,127

Mutants: the same draw and survivors as run r30. Survivor 10,
``u_ring_reset_sync.stage[0]`` stuck at 1, is caught only by the directed
ring reset test, which counts as an extra bench; sign-off notes that the
locked bench alone catches 25 of 30 (83.3%, against 85% at a release).

The project's own checks of A0 (``build/signoff_logs``): the power split,
the flow's timing, the floorplan, spare and scan check (placed utilization
65.8%, spares 2.48%), the scan shift through all nine chains, the four-state
check, the scan enable report, the TopMetal2 check and the fill coupling
passed. The clock report failed on the output bank's SRAM lead, as in r29
and r30::

    FAIL clock_report: func slow, shift slow: u_output.u_sram.u_macro leads by 0.393 ns, outside 0.4 to 0.7 ns

The other nine leads lie at 0.505 to 0.580 ns. ``core_clk`` reaches its
6,724 registers at 2.850 to 3.526 ns at the slow corner (mean 3.330 ns),
2.071 ns mean at typical and 1.368 ns mean at the fast corner; ``ring_clk``
its 155 at 0.674, 0.414 and 0.263 ns.

Scan enable report (``make scan-enable-report`` on sign-off's SPEF): 6,897
endpoints, 18 of them clock gates' test enables; the tree from the port
takes 1.054 to 4.482 ns at the slow corner and 0.381 to 1.680 ns at the
fast one; setup +21.351 ns against the 12 ns budget, hold +0.282 ns at the
fast corner.

Fill coupling: setup at the slow corner +0.159 ns with no fill, +0.002 ns
with the GDS fill grounded and **-0.070 ns** with all fill grounded (two
endpoints; r29: +0.066 and +0.054 ns). Hold at the fast corner stays
positive in every variant (+0.014 ns at worst).

Power by kind (``make power-split``): tree buffers 10.45 mW in 1,520 cells,
registers 15.25 mW, logic 7.25 mW, SRAMs 0.11 mW.

``make compare-reserve``: +2.550 ns from lane 4's compare word, against
1.5 ns.

A1
--

``make a1-final`` mapped both changes onto this run's A0: the margin (27
gates of ``spare_compare``) and the flag (14 gates and 2 flops of
``spare_ring``). No cell was added, removed or moved, no clock net changed,
50 nets of A0 were rerouted and 41 are new (r30: 47).

``signoff run signoff/cfe_a1.toml -j 6 --out build/signoff/cfe_a1 --record``::

    SIGNOFF PASS cfe_a1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.159 ns at the slow corner and hold +0.034 ns at the fast corner
(A0's paths), power 33.15 mW; frozen (no change to ports, pins, outline,
placement, the clock tree, base layers or the TopMetal layers), equiv
(every register of the patched RTL's netlist) and the goals (no cell added,
removed, resized or moved) pass; mutants 26 of 30 with the extra bench
(83.3% by the locked bench alone) and 20 of 20. A1's own checks
(``make -k a1-layout-checks``) passed: the gate count, the GDS compare
(13 metal or via layers changed of 41, no base layer), the cone proof, the
scan shift and the self-test of A1's synthesis, each bad-input case failing
as it must. ``make a1-spare-note`` rewrote ``doc/spare_note.rst``
unchanged: 43 of 2,060 spare cells used.

``make signoff`` ended ``failed: clock-report``, the own check above; every
other step passed.

Release runs
------------

``signoff run signoff/cfe.toml --release -j 6 --out build/signoff/cfe_release``::

    SIGNOFF FAIL cfe (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/cfe_a1.toml --release -j 8 --out build/signoff/cfe_a1_release``::

    SIGNOFF FAIL cfe_a1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

A release counts the locked bench alone, which catches 25 of 30 mutants of
this draw (83.3%, against 85%): survivor 10, the ring reset synchronizer's
first stage stuck at 1, is caught only by the directed ring reset test. The
record check passed in both runs against the figures that ``make signoff``
had just written, and every other check passed. Neither release run
passes, so this run makes no release.

Views
-----

``make views`` built A0's and A1's views. Its check failed once on both, on
``sdc shift``: it still expected ``scan_en`` held at 1 in shift mode, as
before the constraint change. With the check of ``f1fc4de`` (shift mode:
``test_mode`` at 1 and ``scan_en`` under no case analysis) copied into the
clone, ``make views`` passed every check of both (``views: PASS, every check``),
and ``make test-views`` passed: every bad copy failed its own check,
among them a new copy whose shift constraints hold ``scan_en`` at 1. The
bad copy with the stock LEF obstructions had named the die width of the
outline before it was frozen (2215.68 um), so ``make test-views`` could not
make its bad views (``MISS``) until that pattern took any width.
