Run r22: a flow-only setup reserve for Respin A1 on lane 4's compare registers (trial to global route)
=====================================================================================================

Why
---

In run r19, A1's margin (the saturating subtract of 0x1000 from lane 4's
compare word, on spare gates) added 2.15 ns to the paths from
``u_winner.compare_bus[64]`` to ``[79]``: the register's output then drives
96 fF, and three spare gates of the smallest size (``nor2_1``, ``nand2_1``,
``mux2_1``) drive 33 to 61 fF each, 0.57 to 0.70 ns a stage. The
specification asks A0 to leave 1.5 ns there, so A1 misses even where A0
meets its reserve. This trial asked whether the flow can leave more.

What ran
--------

The flow of ``1e8789d`` with one line added to ``constraints/cfe_flow.sdc``
(not committed):
``set_max_delay [expr {$core_period - 2.2}] -from`` the sixteen registers
``u_winner.compare_bus[64..79]``. OpenSTA counts both clock latencies in such
a check (read on run r20's routed layout: the same path gave +1.615 ns
without it and -0.885 ns with a 2.5 ns reserve), so it asks 2.2 ns of setup
slack of those paths, and the repairs add their margins on top. It started
from run r20's synthesized netlist and floorplan and ran global placement,
repair, the trees and global routing with its repair; it was stopped in
detailed routing, to leave the cores to run r21's sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - r20 (no reserve)
     - r22 (2.2 ns reserve)
   * - placement: lane 4 compare slack, ideal clocks
     - +2.82 ns
     - +2.82 ns (met the reserve unrepaired)
   * - after the trees' repair: WNS, violating endpoints at the start
     - +0.386 ns, 450
     - +0.343 ns, 468
   * - global route, after repair (the repair's own figure)
     - +0.363 ns, 15 endpoints under the margin
     - +0.337 ns, 19 endpoints under the margin
   * - global route, lane 4 compare slack (estimate read again from the saved database)
     - +1.75 ns
     - +2.66 ns
   * - global route, worst setup slack (same reading)
     - +0.33 ns
     - -0.29 ns, ``u_winner.remainder[28]`` to ``u_winner.saturate``

Reading
-------

The reserve moved lane 4's compare paths from 1.75 to 2.66 ns at global
route, enough for the 2.15 ns that the margin took in r19. But the winner's
divider paths (``remainder`` to ``saturate`` and ``quotient``), which share
the winner's area with the compare logic that repair upsized, read -0.29 ns
on the saved database where r20 read +0.33 ns; the repair's own figure in
the session was +0.337 ns, so the two readings disagree by 0.6 ns on r22
and by 0.03 ns on r20, and the cause was not read further. The trial is
not adopted: the reserve stays the specification's 1.5 ns in the flow, and
A1's setup stays open.
