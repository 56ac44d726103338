Run r12: second ECO round, GDS fill and the full sign-off run
=============================================================

Run r11's routed database (``build/flowB``, RTL of ``33800e8``) went through
a second ECO round that read the sign-off run's own SPEF at the slow and the
fast corner::

    ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco ECO_SPEF=<r11's parasitics> openroad ... flow/eco.tcl
    FINAL_INPUT=5_4_eco openroad ... flow/final.tcl
    sh flow/gds.sh          # stream-out, then scripts/gds_fill.py

It resized 169 cells and added 14 buffers for slew and 4 for hold, routed
the 1,592 touched nets again with no marker and no antenna, and took 20
minutes. The fill added Activ and Metal1 to Metal5 shapes in 6.6 minutes and
reported every density rule but TM2.c met. Then
``signoff run signoff/cfe.toml -D flow=build/flowB -j 8 --record`` ran every
check in both modes at the three corners.

.. list-table:: Sign-off, r11 against r12
   :header-rows: 1

   * - Check
     - r11
     - r12
   * - slack, setup at the slow corner
     - -0.777 ns, 484 endpoints, -74.6 ns
     - -0.387 ns, 175 endpoints, -22.1 ns
   * - slack, hold, every corner and mode
     - pass
     - pass
   * - electrical, SRAM input slew and output load at the slow corner
     - 11 and 8 pins
     - 10 and 6 pins
   * - clocks, clock-pin slew at the typical corner
     - 153.2 ps on one pin
     - 150.8 ps on one pin
   * - drc
     - 31 density markers
     - TM2.c alone (the block draws nothing on TopMetal2)
   * - rtl
     - 161 registers
     - 161 registers, the same netlist names (synthesis fixed since ``a5f8541``)

The worst setup paths start at the soft unit's mode register and end at the
equalizer's metric registers::

    -0.3870 u_equalizer.soft_mode$_DFF_PN0_ -> u_equalizer.metric[1][75]$_DFFE_PP_
    -0.3819 u_equalizer.soft_mode$_DFF_PN0_ -> u_equalizer.metric[0][62]$_DFFE_PP_

The mode register fans out to every metric bit through chains of
``sg13g2_buf_1`` that repair built at placement, so the remedy is a copy of
the register for each group of metrics in the RTL, or buffering of the
high-fanout controls ahead of routing. The SRAM pins over their limits are
the copy SRAMs' data inputs, driven from flops across the lane band, and
their read outputs, which drive the lane band's wires directly. Neither ECO
round buffered them: repair reported ``makeBufferedNet failed`` on the
routed nets. A buffer beside each such pin, placed by script, is the next
step.

The project's own checks on this layout all ran:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.py``
     - PASS, 9 chains (839 and 840 flops on ``core_clk``, 155 on ``ring_clk``)
   * - ``scripts/clock_report.py`` with the sign-off slow SPEF
     - PASS; SRAM leads 0.413 to 0.655 ns; ``core_clk`` insertion 2.61 ns mean, skew 0.84 ns at the slow corner; ``ring_clk`` 1.00 ns, 0.02 ns
   * - ``scripts/tm2_check.py`` on the filled GDS
     - PASS, 0 shapes on TopMetal2
   * - ``scripts/four_state.sh``
     - PASS
   * - ``scripts/check_floorplan.py`` on ``6_final.odb``
     - 49 items pass; spare share 2.12% and grid reach 181.1 um fail, from the spare stage that predates ``cc3a440`` and ``d2ba68a``

The run took 35 minutes for DRC and 22 for the rest, side by side. Every
check that printed FAIL did so only for its row in ``signoff/pending``, which
still listed the checks of the unrouted design; the rows now name only the
misses above, and a run of the timing checks with them
(``--only parasitics,slack,clocks,electrical``) ends OPEN. The tool's lines::

    PASS  lock, design, size, bench, coverage, mutants, goals
    FAIL  structure    6 of 7 items passed      (pending row only; likewise equiv, placement,
                                                 antenna, crossings, grid, corners, power, macros,
                                                 lvs, routing, constrained, exceptions, sdc, gatesim, ir)
    OPEN  parasitics   0 of 3 items passed
    OPEN  electrical   11 of 19 items passed
    OPEN  slack        38 of 39 items passed
    OPEN  clocks       14 of 16 items passed
    OPEN  rtl          5 of 6 items passed
    OPEN  drc          3 of 4 items passed, 2118 s
    figures: ... power_mw=60.262 setup_slack_ns=-0.387 hold_slack_ns=0.032686 ...

Power on the workload is 60.26 mW at the typical corner, 27.36 mW of it in
the clock network. The static drop is 0.107% (1.29 mV) on VSS and 0.082% on
VDD, fed at 344 VDD and 352 VSS points where the chip's TopMetal2 straps,
150 um apart for each net, would cross the block's TopMetal1 straps
(``scripts/power_sources.py``). Placed cells 96,011, utilization 65.2%,
4,662,131 um of signal wire. ``runs/signoff.csv`` holds this run's figures,
written by ``--record``.

