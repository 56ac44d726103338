Run r35: ``make signoff`` with the SRAM pin diodes placed after the clock trees
================================================================================

What ran
--------

``make signoff SIGNOFF_CORES=12`` in a clean clone of ``23093ba``, with an
empty ``HOME``, started at 09:11. Nothing was pulled into the clone, and no
step was run by hand or resumed. The flow's stages ran with 4 threads, 8 for
routing and the ECO rounds; each sign-off run of ``make signoff`` with 6.
``874eb28``, the next commit, changes the README only. No release run was
made.

The flow is release 1.2's but for ``route.tcl``: before global routing it
fixed an ``sg13g2_antennanp`` across from each of the 1,540 SRAM inputs in
the six rows outside the pin halo, then legalized every cell with
``detailed_placement``. Every stage up to ``4_cts`` is release 1.2's, and
``make signoff`` now also runs the strict antenna check on both GDS.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to the final GDS, with the fill views, both ECO rounds and the hold round
     - 09:11 to 12:12, 181 minutes; synthesis to placement 16, tree and taps 29, routing 58 (detailed route 2,433 s, one antenna round 683 s), the first ECO round with its fill view 31, the second 28, the hold round 12, fill and GDS 7
   * - A0 lane and A1 lane
     - wall time 5,470 s; A0's sign-off 2,908 s, the strict antenna check 1,144 s; A1's layout ECO 2,033 s, its sign-off 2,868 s, its strict antenna check 1,248 s

Results
-------

A0, ``signoff run signoff/cfe.toml -j 6 --out build/signoff/cfe --record``::

    SIGNOFF FAIL cfe (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.53676 ns (at most 0.5), spare_grid_105_flop_core_0/CLK at 2.84, mean 3.377; 1 of 159 port registers over

A1, ``signoff run signoff/cfe_a1.toml -j 6 --out build/signoff/cfe_a1 --record``::

    SIGNOFF FAIL cfe_a1 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.53725 ns (at most 0.5), spare_grid_105_flop_core_0/CLK at 2.84, mean 3.377; 1 of 159 port registers over

.. list-table:: Figures, release 1.2 (run r34) against this run
   :header-rows: 1

   * - Figure
     - r34
     - r35
   * - strict antenna check (``make antenna-check``, ``make a1-antenna-check``)
     - not run
     - 0 gates over a limit on A0's GDS and on A1's
   * - port registers against the mean, slow corner
     - 0.480 ns
     - 0.537 ns (``spare_grid_105_flop_core_0`` at 2.840 ns, mean 3.377 ns); A1 0.537 ns
   * - setup slack, slow corner
     - +0.182 ns
     - +0.158 ns (``u_reestimator.taps[147]``)
   * - setup with all fill grounded, slow corner
     - +0.000 ns
     - +0.022 ns (``g_branch[7].metric[12]``)
   * - hold slack, fast corner
     - +0.033 ns
     - +0.033 ns
   * - power
     - 33.13 mW
     - 33.18 mW; A1 33.205 mW
   * - output bank's SRAM lead (``make clock-report``)
     - 0.393 ns
     - 0.397 ns

``make signoff`` ended ``failed: signoff clock-report signoff-a1``. The
other own checks of A0 and A1 passed.

Cause
-----

The legalization after the diodes ran after the clock trees had been built
and balanced. Its total displacement was 100,592 um, the largest move
45.5 um, HPWL +2%. Between ``4_cts`` and ``5_1_grt`` 197 of the 1,538 clock
buffers and gates moved, by up to 30.2 um (the clock gate
``u_sequencer.u_burst_data_clock_gate``), and 752 of 6,879 flops; between
``4_cts`` and ``5_route``, after the repairs at global routing, 221 clock
cells and 809 flops (an OpenDB comparison of the two databases, not a
project script). The mean ``core_clk`` arrival rose by 44 ps, and the spare
flop that is the earliest port register did not move, so it ended 0.537 ns
before the mean.

Release 1.2's antenna fault
---------------------------

The strict antenna check ran on a route of release 1.2's flow: ``route.tcl``
of ``cc0165b`` on release 1.2's ``4_cts``, with 7 threads (the flow routes
with 8, so this route is not release 1.2's), streamed from ``5_route.odb``
without fill. The deck ran in 1,375 s and failed::

    antenna:   Ant.b_Metal4: 244 against 200, gate at (1419.57, 737.33) in g_lane\[5\].u_lane.u_copy.u_macro (RM_IHPSG13_1P_256x32_c2_bm_bist), nearest input pin A_BIST_ADDR[3] (39 um), net net706
    antenna:   Ant.b_Metal3: 202 against 200, gate at (794.10, 760.72) in g_lane\[4\].u_lane.u_copy.u_macro (RM_IHPSG13_1P_256x32_c2_bm_bist), nearest input pin A_MEN (16 um), net sram_edge_g_lane_4_u_lane_u_copy_u_macro_A_MEN_in
    antenna: 4 gates break the antenna rules counted until a diode joins

(two gates on each net). Release 1.2's own GDS was not checked by a run of
the project.
