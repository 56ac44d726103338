Run r11: the first whole flow and sign-off run
==============================================

The retimed RTL (commit ``33800e8``) went through the whole flow into
``build/flowB`` with the flow scripts of commit ``687d0cd``, except that the
spare stage ran with the ``spares.py`` of ``33800e8`` (the spare fixes of
``cc3a440`` and ``d2ba68a`` came after it). The first routing attempt was
stopped and restarted once with the antenna loop's fill-cell fix. The GDS
had no fill beyond the router's metal fill. Then
``signoff run signoff/cfe.toml -D flow=build/flowB -j 8`` ran every check in
63 minutes.

.. list-table:: Flow stages
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis to detailed placement
     - 541
     - WNS -0.09 ns, TNS -1.66 ns, slow corner, ideal clocks; 80,751 cells at synthesis
   * - Clock trees and SRAM taps
     - 477
     - mean register arrival 2.89 ns; all ten SRAM leads within 0.4 to 0.7 ns; functional WNS -0.05 ns on placement parasitics
   * - Routing
     - 2,232
     - global route without overflow (40.4% used); detailed route 1,223 s with 0 markers; 10 antenna nets, cleared in two rounds
   * - Extraction and ECO
     - 998
     - 20 buffers for slew, 5 for hold; 705 nets routed again, 0 markers, 0 antennas
   * - Fill and GDS
     - about 80
     -

.. list-table:: Sign-off
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, goals
     - pass (mutants 28 of 30 and 19 of 20; burst 11,127 cycles)
   * - structure, crossings, equiv, gatesim, placement, macros, grid, routing, antenna, lvs, corners, sdc, constrained, exceptions, power, ir
     - pass (each printed FAIL only for its leftover row in ``signoff/pending``)
   * - slack
     - setup at the slow corner -0.777 ns, 484 endpoints, -74.6 ns in all; hold passes at every corner (worst +0.021 ns)
   * - electrical
     - 11 SRAM inputs over the SRAM's 0.595 ns slew limit, worst ``A_DIN[13]`` of copy 4 at 0.796 ns; 8 SRAM outputs over 64 fF, worst 88.9 fF
   * - clocks
     - one clock pin at 153.2 ps of slew at the typical corner (limit 150)
   * - parasitics
     - one spare tie net, ``spare_grid_110_tie_low``, without full parasitics (not analysed)
   * - rtl
     - 161 registers differ from the RTL, all in the equalizer's metrics
   * - drc
     - density only, as in run r10
   * - record
     - no ``runs/signoff.csv`` yet

Power on the workload is 60.24 mW at the typical corner (27.35 mW in the
clock network), and the static drop is 0.107% on VSS and 0.082% on VDD with
the supply fed at the chip's TopMetal2 crossings. Clock insertion is
2.60 ns and skew 0.84 ns at the slow corner; registers on port paths are
within 0.31 ns of the mean.

Causes and fixes
----------------

Setup: the flow's ECO timed the routed wires with the platform's extraction
at nominal capacitance, while sign-off's slow corner takes the maximum RC
(capacitance times 1.12). The same paths then read -0.02 ns in the flow and
-0.78 ns in sign-off. A second ECO round reads the sign-off run's SPEF at
each corner: before routing the touched nets again it reached -0.194 ns
(TNS -1.2 ns) and fixed 11 slew and 4 hold misses::

       0* |  ... |   -0.777 |      -68.1 |      -75.0 |    535 | u_equalizer.residual_i\[1\]\[54\]
    final |  ... |   -0.194 |      -25.4 |       -1.2 |     10 | u_equalizer.u_reestimator.horner\[36\]$_DFFE_PP_/D

rtl: Yosys's ``memory_share`` widened the equalizer's array of eight 24-bit
metrics into two words of 96 bits, so the flops of word 1 hold other states'
bits under the names ``metric[1][0..95]``, and the check paired them with the
RTL's ``metric[1]`` by name. The netlist is right: the bench passes on it
from four start states, and it is proved equal to the synthesized netlist.
Synthesis now maps arrays to word-wide flops before the coarse passes with
``memory -nowiden``, which gives ``metric[0..7][0..23]``.

DRC: ``scripts/gds_fill.py`` now fills Activ and Metal1 to Metal5 in the
GDS (run r10 showed the same misses). TopMetal2's density (TM2.c) stays
open, since the block draws nothing there.

The project's own checks on this layout: ``scan_shift.py`` shifted a pattern
through all nine chains (839 or 840 flops on ``core_clk``, 155 on
``ring_clk``) in 134 s; ``tm2_check.py`` found 0 shapes on TopMetal2; the
floorplan check failed the spare share (2.12%) and the grid reach (181 um),
which the spare fixes address; the clock report, on global-route parasitics,
put the output SRAM's lead at 0.389 ns.
