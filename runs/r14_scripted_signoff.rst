Run r14: the whole flow with scripted ECO rounds, and sign-off
==============================================================

``make signoff`` ran in a clean clone of ``10d0b0b`` (RTL of ``33800e8``)
through routing, and stopped at the first ECO round (run r13). The fix of
``33cc2ab`` went into that clone's ``flow/flow.mk`` and the same command was
started again, so the two ECO rounds, the fill, the GDS, the sign-off command
with ``--record`` and the project's own checks all ran in one command from
the routed database. Nothing was run by hand between the stages. The flow is
the committed one of ``33cc2ab``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement (4 threads)
     - 268 s
     - WNS -0.10 ns with ideal clocks
   * - clock trees and SRAM taps
     - 538 s
     - SRAM leads 0.455 to 0.593 ns, worst register clock pin 0.143 ns (estimated)
   * - routing (8 threads)
     - 2,060 s
     - detailed route 1,448 s, one antenna round 446 s, no marker
   * - ECO round 1, from ``5_route``
     - 1,781 s
     - -1.189 ns as extracted, +0.018 ns after repair, 3,215 nets routed again
   * - ECO round 2, from ``5_3_eco``
     - 744 s
     - -0.718 ns as extracted, +0.021 ns after repair, 597 nets routed again
   * - fill, GDS, sign-off (``-j 8``) and own checks
     - about 50 min (DRC 2,077 s)
     - below

The first round resized 230 cells and swapped 119 pins. Detailed placement
then moved their neighbours, and the 3,215 nets that lost their wires came
back with detours, so the round's +0.018 ns became -0.718 ns once extracted.
The second round found the same again on a smaller scale. The flow's own
extraction of the final database (``make final-timing``) reads -0.67 ns,
against sign-off's -0.673 ns.

Both rounds found the spare tie net ``spare_grid_105_tie_low`` partly
annotated (round 2 also ``spare_grid_84_tie_low``) and routed it again. The
router laid the same wires, which join one branch in the middle of another
branch's Metal2 segment::

    NEW Metal2 ( 454560 640500 ) ( * 644700 )
    NEW Metal2 ( 454560 641340 ) ( 457920 * )     <- starts inside the segment above

Extraction sees no joint there, so the a21oi's three inputs form an island in
the SPEF (``*RES`` starts at ``*130956:B1`` with no path to the tie cell),
though LVS and the routing check find the net whole.

Sign-off
--------

``signoff run signoff/cfe.toml -j 8 --out build/signoff/cfe --record``::

    FAIL  electrical   13 of 19 items passed
            capacitance/func/slow_1p08V_125C: 2 pins over; worst u_output.u_sram.u_macro/A_DOUT[10] 84.62 fF (at most 64)
    FAIL  parasitics   0 of 3 items passed
            slow_1p08V_125C: 1 of 93333 loaded nets have no or partial parasitics: spare_grid_105_tie_low
    FAIL  slack        38 of 39 items passed
            setup/func/slow_1p08V_125C: -0.67288 ns, cancel_select_i[22] to residual_i[2][4]; 263 of 13988 endpoints miss, by 44.02 ns in all
    PASS  lock design size structure placement crossings antenna equiv grid bench macros coverage corners
          constrained clocks exceptions sdc lvs routing power gatesim ir mutants rtl drc goals
    SIGNOFF FAIL cfe (not signed off): 26 passed; failed: parasitics, slack, electrical

.. list-table:: r12 against r14
   :header-rows: 1

   * - Check
     - r12
     - r14
   * - setup, slow corner
     - -0.387 ns, 175 endpoints
     - -0.673 ns, 263 endpoints
   * - hold, every corner and mode
     - +0.033 ns
     - +0.032 ns
   * - SRAM input slew over 0.595 ns
     - 10 pins, worst 0.805 ns
     - none
   * - SRAM read outputs over 64 fF
     - 6 pins, worst 88.9 fF
     - 2 pins of the output SRAM, 84.6 and 68.0 fF
   * - clock-pin slew, typical corner
     - 150.8 ps
     - 70.4 ps
   * - rtl
     - 161 registers mispaired
     - pass
   * - partly annotated nets
     - ``spare_grid_110_tie_low``
     - ``spare_grid_105_tie_low``
   * - power, workload, typical
     - 60.26 mW
     - 61.03 mW
   * - static drop
     - 0.107% VSS, 0.082% VDD
     - 0.089%, 0.080%

The two read outputs over their limit drive their registers beside the pins,
but also the diodes that routing put beside those registers, and the
legalizer moved the diodes to 90 to 150 um below the SRAM. The worst setup
paths start at the cancellation unit's symbol selects and run through
``nor2_2``, ``nand3_1``, ``xnor2_1`` and ``o21ai_1`` gates with 40 to 80 fF
of routed wire each, with the capture clock 0.25 ns earlier than the launch
clock (``flow/path_skew.py``: -0.247 ns on average over the 200 worst paths,
184 of them against setup, most of it the unshared part of a 2.7 ns tree
under 5% derates).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_floorplan.py`` on ``6_final.odb``
     - PASS; spare share 2.45% of the other logic, every point within 103.5 um of a group; outline frozen
   * - ``scripts/scan_shift.py``
     - PASS, 9 chains (840 or 841 flops on ``core_clk``, 155 on ``ring_clk``), 97 s
   * - ``scripts/four_state.sh``
     - PASS
   * - ``scripts/clock_report.py`` with sign-off's SPEF at each corner
     - FAIL: SRAM leads of copy 3 (0.392 ns), the output SRAM (0.369) and capture bank 1 (0.717) at the slow corner
   * - ``scripts/tm2_check.py``
     - PASS, 0 shapes on TopMetal2
   * - ``scripts/fill_coupling.py``
     - ran; with the GDS fill grounded, setup -0.778 ns (-0.105), 452 endpoints, capacitance +7.2%

The SRAM leads moved by up to 0.22 ns from the tree to the routed layout.
The taps of the hub SRAMs reach 800 to 980 um, and the placement estimate
of such a wire is far from its extracted delay.

Fixes written after this run
----------------------------

* ``flow/eco.tcl`` gives each spare cell on a partly annotated tie net a tie
  cell of its own. Run as a third round on r14's first-round database, it
  added 20 tie cells, and its extraction left no net partly annotated.
* ``flow/eco.tcl`` legalizes with the unchanged cells locked. On r14's
  routed database the first round then took the wires off 674 nets in place
  of 3,215. That trial session ended during its antenna routing without an
  exit status, and the cause was not found, so its timing after routing is
  not known.
* ``flow/route.tcl`` puts no diode beside an SRAM read register within
  100 um of its pin, and puts each SRAM input's diode beside the edge buffer.
  Not yet run.
