Run r13: SRAM pin edges, clock slew at the tree and the frozen outline
======================================================================

The first full pass (r12) left six misses, and two of them came from the
SRAM pins. Its A_DIN nets started at flops 50 to 90 um below the pins, whose
Q nets also reached the next scan flop, and its read outputs drove the lane
band's wires. Placement and clock trees were run again in a build folder of
their own (``build/flowN``, flow of ``518afce`` in progress, RTL of
``33800e8``) with these changes:

* ``flow/floorplan.py`` takes the frozen core of 2196.00 x 1220.94 um and
  reports a starting utilization of 52.98%, inside 52% to 54%.
* ``flow/sram_edge.py`` moves each SRAM's read-data registers and the
  registers that drive only its inputs to the first rows outside the pin
  halo, and drives every SRAM input from an ``sg13g2_buf_4`` there::

    g_lane[0].u_lane.u_copy.u_macro   32 read flops, 42 input flops, 43 input buffers, 0 output buffers
    u_capture.g_bank[0].u_sram.u_macro 24 read flops, 10 input flops, 35 input buffers, 0 output buffers
    SRAM edges: 684 registers moved, 414 buffers added

* Repair no longer uses ``sg13g2_buf_1``. r12's worst path ran through three
  of them at 0.42 to 0.61 ns each.
* ``flow/cts_taps.tcl`` measures every register clock pin at the slow corner
  after the taps. The first try upsized drivers only, and found the worst
  pin at 0.659 ns on a ``buf_16`` leaf whose sinks lay far apart along the
  south edge. Far sinks now get a buffer of their own. Its first version
  also did so for two SRAM clock pins, which cost them their lead (0.339
  and 0.265 ns), so SRAM pins are only upsized for.

.. list-table:: Placement and clock trees, slow corner, estimated wires
   :header-rows: 1

   * - Figure
     - r11 flow
     - r13
   * - Placed WNS, ideal clocks
     - -0.09 ns (TNS -1.66)
     - -0.10 ns (TNS -0.85)
   * - Worst register clock-pin slew after the tree
     - not measured
     - 0.659 ns before, 0.143 ns after (7 sink buffers, 5 upsized)
   * - SRAM leads in 0.4 to 0.7 ns after the tree
     - 10 of 10
     - 7 of 10 at first, 10 of 10 (0.455 to 0.593 ns) with the ranked taps
   * - Setup WNS after the tree's repair, functional mode
     - not recorded
     - -0.002 ns, one endpoint
   * - Spare cells at placement
     - 2.65%
     - 2.60% of the other logic, every point within 100.3 um of a group

``make ci-flow`` passed on this placement, the floorplan check's bad-input
test included. A truncated routing session on the same tree (diodes, global
route, repair at global route, antennas) then read -0.502 ns before its
repair and -0.036 ns after, four endpoints, with hold at +0.05 ns.

The first ``make signoff`` from a clean clone of ``518afce`` stopped at
routing, 17 minutes in::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net sram_edge_g_lane_0_u_lane_u_copy_u_macro_A_DIN_16_in

The nets between the edge buffers and the SRAM pins were held against timing
repair for the whole flow, and the SRAM diodes could not join them. Since
``10d0b0b`` they are held only around timing repair.

The second ``make signoff``, from a clean clone of ``10d0b0b``, routed the
block (detailed route 1,448 s, one antenna round of 446 s) and stopped at the
first ECO round, 51 minutes in::

    Error: eco.tcl, 4 can't read "::env(ECO_INPUT)": no such variable

The round's variables stood in front of the ``cd`` with which the stage's
command starts, so they never reached openroad. ``33cc2ab`` exports them.
The ECO script had passed on its own on r11's routed database, where it found
and routed again the one partly annotated net (``spare_grid_110_tie_low``);
after the round its extraction left no net partly annotated.
