Run r30: the ring node in reset, the 8PSK bit mapping and scan_en in shift mode
==============================================================================

What ran
--------

``make signoff SIGNOFF_CORES=12`` in a clean clone of ``3f98c80``, with an
empty ``HOME``, started at 09:55. At 11:32, during the first ECO round, the
clone was pulled to ``e9a4c11``. Between the two commits only documents and
``flow/scan_enable.tcl`` changed; that script is read by the scan enable
step of the sign-off lanes alone, and its version of ``3f98c80`` crashed on
a trial database (``find_timing_paths`` frees the paths of the search before
it). No file that the flow reads changed. A trial clone of ``52dc1c8``,
started at 09:27 with the same flow inputs, was stopped at its first ECO
round to free the cores; it had read setup +0.129 ns after the first pass,
as this run did.

The RTL is release 1.1's with two changes: the ring node's output register
has no reset and passes ``ring_in`` while the synchronized ring reset is
low, and the soft unit's candidate sets follow the GSM/EDGE 8-PSK symbol
mapping. Shift mode leaves ``scan_en`` live. The flow is release 1.1's.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to the final GDS, both ECO rounds
     - 09:55 to 12:03, 128 minutes; placement 9, tree 4, taps 18, routing 52, the ECO rounds 27 and 3 (the trial clone shared the cores until 11:08)
   * - A0 lane: sign-off (``--record``), then the own checks
     - 3,125 s, then 1,029 s
   * - A1 lane: layout ECO, sign-off (``--record``), own checks
     - 2,605 s, 3,774 s, 731 s; ``make signoff``'s wall time 7,110 s

A0
--

``signoff run signoff/cfe.toml -j 6 --out build/signoff/cfe --record``::

    SIGNOFF FAIL cfe (not signed off): 27 passed; failed: crossings, slack; not applicable: frozen, rebuilt, levels, faults, record

Two checks failed.

* **crossings**, in shift mode: 1,270 crossings with no entry, from
  ``core_rst_n`` and ``ring_rst_n`` to flops and to logic that takes the
  reset level. With ``scan_en`` live, shift mode's search follows the
  functional paths, and test mode bypasses ``cfe_reset_sync``, so the reset
  ports reach them directly. In release 1.1 ``scan_en`` at 1 hid these
  paths behind the scan muxes. ``962e195`` lists both ports for shift mode
  (scheme ``other``: the tester holds them as static controls), and
  ``signoff run signoff/cfe.toml -D flow=... --only crossings`` on this
  run's database then passes.
* **slack**, hold at the fast corner, both modes::

      fail hold/func/fast_1p32V_m40C: -0.012073 ns (at least 0), scan_in[6] to g_lane[3].u_lane.phase[6]$_SDFFCE_PP0P_/SCD; 1 of 13995 endpoints miss

  The first ECO round repaired hold on the routing's extraction, and its
  own setup changes then left this path at -0.012 ns once extracted. The
  second round found no setup gain and kept the first round's database as
  it was, and that branch skips hold repair. In a session of its own the
  flow's extraction of ``5_3_eco`` reads -0.01 ns on the path, the same as
  sign-off, but ``eco.tcl`` read +0.033 ns: it reads the constraints before
  the parasitics, so ``at_mean_arrival`` picks its reference register on
  estimated wires, and the port budgets count from a register 0.045 ns
  away from the extracted mean. Run r31 tries a hold round that fixes both.

.. list-table:: Figures, release 1.1 (r29) against this run
   :header-rows: 1

   * - Figure
     - r29
     - r30
   * - setup slack, slow corner
     - +0.112 ns
     - +0.159 ns (+1.738 ns typical, +2.324 ns fast)
   * - hold slack
     - +0.002 ns
     - **-0.012 ns** at the fast corner (+0.039 typical, +0.127 slow)
   * - port registers against the mean, slow corner
     - 0.259 ns
     - 0.480 ns (``spare_grid_105_flop_core_0``, limit 0.5)
   * - clock-pin slew, typical corner
     - 85.0 ps
     - 79.4 ps
   * - ``core_clk`` insertion, slow corner: mean, skew
     - 3.263 ns, 0.657 ns
     - 3.335 ns, 0.676 ns
   * - IR drop, worst rail
     - 0.075%
     - 0.065% (0.78 mV)
   * - mutants, coverage
     - 26 of 30 and 20 of 20; 99.81%, 99.43%
     - 26 of 30 (83.3% by the locked bench alone) and 20 of 20; 99.81%, 99.43%
   * - power
     - 33.24 mW
     - 33.13 mW (10.52 mW clock)
   * - placed cells, utilization
     - 97,308; 66.1%
     - 96,623; 66.1%
   * - shift mode setup, slow corner
     - (``scan_en`` held at 1)
     - +21.347 ns, ``scan_en`` to ``u_ring.offset[8]``'s SCE

Mutants: the draw has one new survivor against release 1.1, survivor 10,
``u_ring_reset_sync.stage[0]`` stuck at 1, which releases the ring reset one
edge early. Before the ring change the output register showed the release
edge; now only a frame that rises at the second edge after the release
shows it, and the locked bench's traffic keeps clear of the first edges
after a release. The directed ring reset test catches it (case b2), and as
an extra bench it brings the score to 26 of 30. Sign-off notes that a
release counts the locked bench alone: 25 of 30, 83.3% against 85%.

The project's own checks of A0 (``build/signoff_logs``): the power split,
the flow's timing, the floorplan, spare and scan check (placed utilization
65.8%, spares 2.48%), the scan shift through all nine chains, the four-state
check, the scan enable report, the TopMetal2 check and the fill coupling
passed. The clock report failed on the output bank's SRAM lead again::

    FAIL clock_report: func slow, shift slow: u_output.u_sram.u_macro leads by 0.393 ns, outside 0.4 to 0.7 ns

Scan enable report (``make scan-enable-report`` on sign-off's SPEF): 6,897
endpoints, 18 of them clock gates' test enables; the tree from the port
takes 1.054 to 4.482 ns at the slow corner and 0.381 to 1.680 ns at the
fast one; setup +21.347 ns against the 12 ns budget, hold +0.281 ns at the
fast corner.

Fill coupling: setup at the slow corner +0.159 ns with no fill, +0.002 ns
with the GDS fill grounded and **-0.069 ns** with all fill grounded (r29:
+0.066 and +0.054 ns).

Power by kind (``make power-split``): tree buffers 10.46 mW in 1,520 cells,
clock gates 0.06 mW, registers 15.25 mW, logic 7.25 mW, SRAMs 0.11 mW.

``make compare-reserve`` on this run's build: +2.550 ns from lane 4's
compare word, against 1.5 ns.

A1
--

``make a1-final`` mapped both changes onto this run's A0: the margin (27
gates of ``spare_compare``) and the flag (14 gates and 2 flops of
``spare_ring``). No cell was added, removed or moved, no clock net changed,
47 nets of A0 were rerouted and 41 are new.

``signoff run signoff/cfe_a1.toml -j 6 --out build/signoff/cfe_a1 --record``::

    SIGNOFF FAIL cfe_a1 (not signed off): 28 passed; failed: crossings, slack; not applicable: rebuilt, levels, faults, record

The same two checks as A0's failed: 1,272 unlisted crossings in shift mode,
and hold -0.013 ns at the fast corner on A0's path from ``scan_in[6]``.
Setup +0.159 ns, power 33.15 mW, frozen, equiv and the goals pass; mutants
26 of 30 with the extra bench (83.3% by the locked bench alone). A1's own
checks (``make -k a1-layout-checks``) passed: the gate count, the GDS compare
(13 metal or via layers changed, no base layer), the cone proof, the scan
shift and the self-test of A1's synthesis, each bad-input case failing as
it must.

``make signoff`` ended ``failed: signoff clock-report signoff-a1``. The
release runs were not run. ``runs/signoff.csv`` keeps release 1.1's
figures, since this run's are not signed off.
