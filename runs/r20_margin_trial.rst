Run r20: setup margin before routing and clock wires estimated at 0.6 ohm/um (trial to routing)
===============================================================================================

What ran
--------

The flow of ``1e8789d`` (flow scripts as in ``d60504f``) on RTL ``33800e8``,
from run r19's synthesized netlist, floorplan and scan database, which the
RTL and the scripts up to the scan stage leave unchanged: the power grid,
placement, the clock trees, global routing with its repair, antennas and
detailed routing (``make build/flow/5_route.odb``, 4 threads, 8 for
routing), then ``make build/flow/reports/5_route_timing.txt`` (the flow's
own extraction at sign-off's corners). The run was stopped in its first ECO
round, since run r21 runs the same stages from a clean clone at the same
thread counts.

What changed against r19
------------------------

* Setup repair at placement and after the trees to a margin of 0.4 ns (was
  0), and at global route to 0.5 ns with 10 passes (was 0.1 ns, 5 passes).
  In r19 each of these repairs ended within 0.05 ns of its target, and the
  worst paths lost about 0.5 ns between global and detailed routing.
* Clock nets estimated at 0.6 ohm/um before global routing (was the
  platform's 2.49 ohm/um); see the study below.

Figures
-------

.. list-table:: Setup WNS at the slow corner, functional mode (ns)
   :header-rows: 1

   * - Stage
     - r19
     - r20
   * - placement, after repair (ideal clocks)
     - +0.013
     - reaches 0.4 ns of margin (``report_wns`` reads 0.00)
   * - after the trees, before repair
     - -0.422
     - -0.313
   * - after the trees' repair
     - +0.003
     - +0.386
   * - global route, before repair
     - -0.621
     - -0.495
   * - global route, after repair
     - +0.049
     - +0.363 (15 endpoints short of the 0.5 ns margin)
   * - routed, the flow's extraction
     - -0.49 (TNS -30.3)
     - +0.01 (TNS 0)

Hold after routing, before the ECO rounds: -0.03 ns (r19: +0.03); two
drivers over the fanout limit of 8 (``load_slew7330``, ``fanout13346``).
Both are left to the ECO rounds. The cell area after the trees was
1,786,564 um2 (r19: 1,786,683 um2), 67% of the core: the margin cost no
area. Global routing had no overflow; detailed routing ended with no
violations after two antenna rounds. Lane 4's compare register keeps
+1.615 ns to ``u_winner.best_word[0]`` on the routed layout (r19's final
layout: +1.03 ns), read by ``report_checks -from`` those registers on the
routed database with the flow's slow SPEF. That meets the specification's
1.5 ns, but not the 2.15 ns that the A1 margin's spare gates added in r19.

Clock wire estimate
-------------------

``make clock-rc-study RC_FIT_STAGE=6_final`` on r19's final layout and
sign-off corner SPEF (the flow's extraction): register clock arrivals at the
slow corner, placement estimate less extraction, over 6,877 registers.

.. list-table::
   :header-rows: 1

   * - Clock wire resistance (kohm/um)
     - Mean error (ns)
     - Scatter, rms (ns)
   * - 2.48603e-3 (platform)
     - 0.500
     - 0.120
   * - 1.26e-3
     - 0.289
     - 0.054
   * - 0.85e-3
     - 0.225
     - 0.038
   * - 0.6e-3
     - 0.186
     - 0.034

The scatter decides the skews on which the tree is balanced and the SRAM
taps are chosen; the mean error is common to every register. The study
also prints each SRAM's clock arrival: the output SRAM's was estimated
0.138 ns late at 0.6 ohm/um against the registers' 0.186 ns, and 0.321 ns
late at the platform's figure against 0.500 ns, so its lead from the
register mean read 0.05 ns high with the new figure and 0.18 ns high with
the old.

Respin A1 route
---------------

The A1 route stage of ``2951f97`` ran on r19's final A0 database
(``a1_eco.py map`` and ``route``, 4 threads). It held 1,267 clock nets as
48,235 special shapes, against 41,776 before, since each wire's patches are
now held too (6,641 patches had been left out). The router reported no
violations and no antenna violations, and ``u_winner.compare_bus[70]``,
whose Via2 r19 laid 0.125 um from a clock wire's patch, now turns up to
Metal3 0.55 um short of it. The kit's deck was not run on that trial; run
r21 runs it.
