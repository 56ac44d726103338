Runs
====

One row a run that decided something. Each run is named by its record (or
its make command) and the commit of the RTL it ran on. Figures before global
route have no overflow or DRC count. ``runs/signoff.csv`` holds the figures of
the sign-off runs of ``3652f7d`` on run r38's build, written by ``signoff run --record`` (A0 and Respin A1,
both SIGNOFF PASS); those of release 1.2 (run r34), release 1.1 (run r29) and release 1.0 (run r25) stand in their
records and in the commits ``9fd1e98``, ``e3eb723`` and ``a18fad8``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01 model evaluation
     - ``ee8f789``
     - reference model
     -
     -
     -
     -
     -
     -
   * - r02 first synthesis, LANES = 8
     - ``fd32c3f``
     - synthesis
     -
     -
     -
     -
     -
     - 125,000 cells
   * - r03 first bench on the whole RTL
     - ``bd77782``
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - r04 random start states
     - ``110ca5a``
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - ``make place``, LANES = 8
     - ``110ca5a``
     - detailed placement
     - -6.81
     - -4,499
     - -0.46
     - n/a
     - n/a
     - 993,705 um2 cells, 61.6% placed
   * - r05b ``make ci-flow``, LANES = 8, timing repair
     - ``ffb5c1e`` and working changes
     - detailed placement
     - -2.75
     - -605.7
     - -0.46
     - n/a
     - n/a
     - 1,249,022 um2 cells, 62%
   * - r05c ``make place``, LANES = 6
     - working tree of ``5258b93``
     - detailed placement
     - -1.16
     - -160.8
     - -0.45
     - n/a
     - n/a
     - 1,115,110 um2 cells, 62%
   * - r07 mutants with the new tests
     - ``bcd4f8a``
     - RTL simulation
     -
     -
     -
     -
     -
     - 26 of 30, 18 of 20 caught
   * - ``make ci-flow``, LANES = 6, equalizer decode trial (reverted in ``9ff7c52``: its mutant draw caught 24 of 30)
     - ``a58317e``
     - detailed placement
     - -0.57
     - -20.15
     - -0.45
     - n/a
     - n/a
     - 62.3% placed
   * - ``make place``, LANES = 6, soft-unit and multiplier trial on top of ``a58317e`` (not kept)
     - working tree of ``a97baf6``'s parent
     - detailed placement
     - -1.09
     - -12.35
     -
     - n/a
     - n/a
     - 79,003 cells
   * - r09 retiming, round 3 (``make place``)
     - ``33800e8``
     - detailed placement
     - -0.09
     - -1.66
     -
     - n/a
     - n/a
     - 80,751 cells
   * - r10 first clock trees and routing, RTL before the retiming
     - ``041b805`` RTL, flow of ``cc3a440`` in progress
     - detailed route, partial sign-off
     - -0.86 (sign-off)
     -
     - -0.11 (sign-off)
     - 0
     - 0 router markers; 30 density markers
     - 65.2% placed
   * - r11 whole flow and first sign-off run
     - ``33800e8`` RTL, flow of ``687d0cd``
     - GDS, sign-off
     - -0.777 (sign-off)
     - -74.6
     - +0.021
     - 0
     - 0 router markers; 31 density markers
     - 65.2% placed, 1,252,660 um2 cells
   * - r12 second ECO round, GDS fill, full sign-off
     - ``33800e8`` RTL, flow of ``5827eae``
     - GDS, sign-off in both modes at three corners
     - -0.387 (sign-off)
     - -22.1
     - +0.033
     - 0
     - 0 router markers; TM2.c alone
     - 65.2% placed, 1,253,485 um2 cells
   * - r13 SRAM pin edges, clock slew at the tree, two stopped ``make signoff`` starts
     - ``33800e8`` RTL, flow of ``518afce`` and ``10d0b0b``
     - clock trees; a truncated routing to repair at global route
     - -0.10 placed; -0.036 at global route
     -
     - +0.05 at global route
     - 0
     -
     - 64% placed
   * - r14 ``make signoff`` with scripted ECO rounds, resumed at the first round after ``33cc2ab``
     - ``33800e8`` RTL, flow of ``33cc2ab``
     - GDS, sign-off in both modes at three corners, own checks
     - -0.673 (sign-off; flow -0.67)
     - -44.0
     - +0.032
     - 0
     - 0 router markers, DRC clean
     - 66.3% placed, 1,292,710 um2 cells
   * - r15 Respin A1 mapped onto r14's final database
     - A1 patches of ``998908b``, flow of ``e18c68d``
     - A1 GDS, gate count, GDS compare, spare note
     -
     -
     -
     -
     - 0 router markers
     - no cell added, moved or removed
   * - r16 one ``make signoff`` from a clean clone
     - ``33800e8`` RTL, flow of ``33cc2ab``
     - GDS, sign-off in both modes at three corners, own checks
     - -0.673 (sign-off), as r14
     - -44.0
     - +0.032
     - 0
     - 0 router markers, DRC clean
     - as r14
   * - r17 sign-off on Respin A1
     - A1 patches of ``998908b``, database of r15
     - sign-off of ``cfe_a1``
     - -1.274 (sign-off)
     - -57.8
     - +0.032
     - 0
     - 0 router markers, DRC clean
     - frozen: no cell changed
   * - r18 locked ECO legalization, tie split and SRAM diodes (sign-off not finished)
     - ``33800e8`` RTL, flow of ``851599d``
     - last ECO round, the flow's extraction
     - -1.20 (flow)
     - -114.3
     - +0.033
     - 0
     - 0 antenna violations
     - as r16
   * - r19 wire estimates fitted to extraction, ECO passes with the SPEF read again
     - ``33800e8`` RTL, flow of ``64a57b2``
     - GDS, sign-off in both modes at three corners, own checks, Respin A1
     - -0.622 (sign-off)
     - -48.0
     - +0.030
     - 0
     - 0 router markers, DRC clean
     - 66.8% placed, 1,305,114 um2 cells
   * - r20 setup margin before routing, clock wires at 0.6 ohm/um (trial to routing)
     - ``33800e8`` RTL, flow of ``d60504f``
     - detailed route, the flow's extraction
     - +0.01 (flow)
     - 0
     - -0.03
     - 0
     - 0 router markers
     - 67% after the trees
   * - r21 ``make signoff`` from a clean clone, A0 and Respin A1
     - ``33800e8`` RTL, flow of ``d60504f``
     - GDS, sign-off in both modes at three corners, own checks, Respin A1, release run of A0
     - +0.113 (sign-off)
     - 0
     - +0.033
     - 0
     - 0 router markers, DRC clean
     - 67.1% placed, 1,303,922 um2 cells
   * - r22 flow-only 2.2 ns setup reserve on lane 4's compare registers (trial to global route)
     - ``33800e8`` RTL, flow of ``1e8789d`` and one SDC line
     - global route
     - -0.29 (re-estimate of the saved database)
     -
     -
     - 0
     -
     - as r20
   * - r23 SRAM tap search to all eight nets (trial to the clock trees)
     - ``33800e8`` RTL, flow of ``1e8789d`` and one changed stop
     - clock trees
     -
     -
     -
     -
     -
     - as r20
   * - r24 Respin A1 with the margin on lane 4's load path and a synthesis that keeps A0's units (trial on r21's A0)
     - ``33800e8`` RTL, A1 of ``9ff2ba4`` and ``7f34de8``
     - A1 layout, sign-off of ``cfe_a1``, own checks
     - +0.113 (sign-off, A1)
     - 0
     - +0.033
     - 0
     - 0 router markers, DRC clean
     - as r21 (no cell added or moved)
   * - r25 release 1.0: ``make signoff`` from a clean clone, A0 and Respin A1, release runs of both
     - ``33800e8`` RTL, flow of ``7f34de8``
     - GDS, sign-off of both levels in both modes at three corners, own checks, release runs, views
     - +0.113 (sign-off, A0 and A1)
     - 0
     - +0.033
     - 0
     - 0 router markers, DRC clean
     - 67.1% placed, 1,303,922 um2 cells
   * - r26 tree sized to its load and fill kept off the wires (trials on r25's layout)
     - ``33800e8`` RTL, trial copies of the tree stages and of the GDS fill, adopted in ``465efc8``
     - clock trees (power estimate); GDS fill and fill coupling on r25's final layout
     -
     -
     -
     -
     -
     - as r25
   * - r27 release 1.1 candidate: ``make signoff`` from a clean clone, gated RTL, sized tree; A1's lane again after ``83a5ffd``
     - ``08aa919``, A1 of ``83a5ffd``
     - GDS, sign-off of A0 (SIGNOFF FAIL: antenna, slack, clocks), own checks, A1 layout and sign-off
     - -1.242 (sign-off, slow corner)
     - 17.49 over 30 endpoints
     - +0.036
     - 0
     - 0 router markers, DRC clean, one antenna
     - 66.1% placed, 1,286,727 um2 cells; 33.32 mW
   * - r28 tree trial on r27's placement: delay chains cut to the unchained registers' arrival, late leaves a level up, taps that count their branch's delay
     - ``e3eb723`` (flow), RTL of ``08aa919``
     - tree and taps stages, judged by ``make clock-groups``
     -
     -
     - repair at the taps stage: 343 hold buffers (r27: 788)
     -
     -
     - port registers within 0.208 ns of the mean (r27: 0.836 ns)
   * - r29 release 1.1: ``make signoff`` from a clean clone, then both release runs
     - ``e3eb723``
     - GDS, sign-off of A0 and A1 (both SIGNOFF PASS), own checks (clock report failed on one SRAM lead), release runs
     - +0.112 (sign-off, slow corner)
     - 0
     - +0.002
     - 0
     - 0 router markers, DRC, LVS and antennas clean
     - 66.1% placed, 1,278,602 um2 cells; 33.24 mW
   * - r30 ring reset, 8PSK bit mapping and ``scan_en`` in shift: ``make signoff`` from a clean clone
     - ``3f98c80``
     - GDS, sign-off of A0 and A1 (both SIGNOFF FAIL: crossings in shift mode, hold), own checks (clock report failed)
     - +0.159 (sign-off, slow corner)
     - 0
     - -0.012 (fast corner)
     - 0
     - 0 router markers, DRC, LVS and antennas clean
     - 66.1% placed, 1,277,601 um2 cells; 33.13 mW
   * - r31 hold round on r30's database
     - ``3f98c80``, flow of ``3be83be``
     - hold round, GDS, sign-off of A0 (every check but record passed); no A1, no own checks
     - +0.159 (sign-off, slow corner)
     - 0
     - +0.034 (fast corner)
     - 0
     - 0 router markers, DRC, LVS and antennas clean
     - 66.1% placed, 1,277,650 um2 cells; 33.13 mW
   * - r32 ring reset, 8PSK bit mapping and ``scan_en`` in shift, with the hold round: ``make signoff`` from a clean clone, then both release runs
     - ``a9e2d11``
     - GDS, sign-off of A0 and A1 (both SIGNOFF PASS), own checks (clock report failed on one SRAM lead), release runs (both failed on the mutants, by the locked bench alone)
     - +0.159 (sign-off, slow corner)
     - 0
     - +0.034 (fast corner)
     - 0
     - 0 router markers, DRC, LVS and antennas clean
     - 66.1% placed, 1,277,650 um2 cells; 33.13 mW
   * - r33 setup rounds timed with the fill grounded, from r32's ``5_route`` (``runs/r33_fill_view_trial.rst``)
     - ``137d34b``
     - fill views, both ECO rounds, hold round, GDS, ``make fill-coupling``
     - +0.182 (flow's extraction, slow corner); +0.000 with all fill grounded
     - 0
     -
     - 0
     - 0 router markers
     - same cells as r34
   * - r34 release 1.2: ``make signoff`` from a clean clone, then both release runs (``runs/r34_release.rst``)
     - ``137d34b``
     - GDS, sign-off of A0 and A1 (both SIGNOFF PASS), own checks (clock report failed on one SRAM lead), release runs (both SIGNOFF PASS)
     - +0.182 (sign-off, slow corner)
     - 0
     - +0.033 (fast corner)
     - 0
     - 0 router markers, DRC, LVS and antennas clean
     - 65.8% placed (``scripts/check_floorplan.py``), 1,277,680 um2 cells; 33.13 mW
   * - r35 SRAM pin diodes placed after the clock trees: ``make signoff`` from a clean clone (``runs/r35_diodes_after_tree.rst``)
     - ``23093ba``
     - GDS, sign-off of A0 and A1 (both SIGNOFF FAIL on clocks: port registers 0.537 ns from the mean), own checks (strict antenna check 0 gates on both GDS; clock report failed on one SRAM lead)
     - +0.158 (sign-off, slow corner)
     - 0
     - +0.033 (fast corner)
     - 0
     - 0 router markers, DRC, LVS and sign-off's antennas clean
     - 33.18 mW
   * - r36 SRAM pin diodes fixed at placement: ``make signoff`` from a clean clone (``runs/r36_pin_diodes.rst``)
     - ``d22a097``
     - GDS, sign-off of A0 and A1 (both SIGNOFF FAIL on setup at ``sb_ready``; clocks pass at 0.477 ns), own checks (clock report, fill coupling and the strict antenna check failed)
     - -0.065 (sign-off, slow corner)
     - -0.140
     - +0.034 (fast corner)
     - 0
     - 0 router markers, DRC, LVS and sign-off's antennas clean; strict antenna check 2 gates at 200.13
     - 65.8% placed, 1,280,050 um2 cells; 33.10 mW
   * - r37 trial: setup rounds with the constraints read after the extraction, on r36's ``5_route`` (``runs/r37_constraints_after_extraction_trial.rst``); the change is in main from ``487b882``
     - ``d22a097`` and the trial's change
     - both ECO rounds, hold round, GDS, sign-off's slack check alone, ``make fill-coupling``
     - +0.205 (sign-off, slow corner); +0.028 with all fill grounded
     - 0
     - +0.036 (fast corner)
     - 0
     - not checked
     -
   * - r38 constraints read after the extraction in every ECO round: ``make signoff`` from a clean clone, then sign-off of ``3652f7d`` on its build (``runs/r38_setup_rounds.rst``)
     - ``487b882``, ``3652f7d``
     - GDS, sign-off of A0 and A1 (failed on the stale pending rows of setup alone; on ``3652f7d`` both SIGNOFF PASS), own checks (clock report and the strict antenna check failed, both listed; fill coupling passed)
     - +0.205 (sign-off, slow corner); +0.028 with all fill grounded
     - 0
     - +0.036 (fast corner)
     - 0
     - 0 router markers, DRC, LVS and sign-off's antennas clean; strict antenna check 2 gates at 200.13
     - 65.8% placed, 1,280,061 um2 cells; 33.10 mW
