Run r10: first clock trees, routing and partial sign-off
========================================================

The stages after placement were first run on the placed database of the
RTL before the retiming (commit ``041b805``, run r05c's design), with the
flow scripts of commit ``cc3a440`` as they were being written. Its layout
was then signed off in part, leaving out the checks that compare the netlist
with the RTL, since the RTL had moved on:
``signoff run signoff/cfe.toml --only structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4``
(37 minutes, most of it in DRC and LVS).

Clock trees
-----------

The first tree read a mean register arrival of 6.7 ns: the arrival was the
worst of both edges, so the falling edge half a period later was taken. With
the rising edge alone the mean was 2.77 ns. A buffer every 200 um in place of
every 100 um took out repeaters and brought it to 2.66 ns.

The ring clock's 155 sinks lie too far apart for clusters of 60 um, so the
tree builder left its root buffer driving 32 of them, against the fanout of
8 (the sign-off run's ``electrical`` check named it). The stage now splits
any clock net over eight loads under new buffers, by place.

Each SRAM was first aimed at 0.55 ns ahead of the mean register arrival. The
plan measures the lead against the SRAM's own port flops, whose arrivals
differ by up to 0.3 ns from the mean, so the stage now measures against
them. Capture bank 0 found no net within 500 um that gave more than
0.19 ns, and its address pins then missed hold by 0.11 ns at every corner in
the sign-off run. A reach of 1,000 um, a buffer beside the SRAM for the
points between two tree levels, and measured choices put all ten SRAMs
between 0.46 and 0.69 ns on the retimed RTL (run r11).

Routing
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Global route, Metal2 to Metal5, adjustments 0.65, 0.5, 0.15, 0.15
     - 42 s, no overflow, 40% of the derated resources used
   * - Detailed route, 8 threads
     - 1,491 s, 0 markers, 4,486,077 um of wire, 608,600 vias
   * - Antennas after detailed routing
     - 7 nets, on SRAM BIST inputs tied off far away and on lane nets

The stage now repairs the antennas left after detailed routing and routes
those nets again, up to three rounds. The first try of that loop in the ECO
stage stopped with DPL-0036: the rows were full of fill cells, so no diode
could be placed. Each round now takes the fill cells out first and puts them
back before routing.

What the partial sign-off found
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and action
   * - placement, macros, grid, routing, lvs, corners, sdc, constrained, exceptions
     - pass
     -
   * - structure, crossings
     - could not run
     - Yosys refused the written netlist: each spare group's tie cell had the name of its net. The spare stage now names the cells ``*_cell``.
   * - parasitics
     - 97 nets without parasitics
     - the same spare tie nets, whose names clashed with their cells
   * - drc
     - only density rules fail
     - Activ, Metal1 to Metal5 below 35% globally, Metal2 to Metal4 below 25% in some 800 um windows, TopMetal2 below 25% (the block draws nothing there by design). A fill script for the GDS is being written.
   * - antenna
     - 7 nets
     - routed before the repair loop above existed
   * - electrical
     - 31 pins over slew at the slow corner, worst ``A_DIN[8]`` of copy 4 at 0.94 ns (limit 0.595)
     - no repair after detailed routing; the ECO stage now repairs slew and capacitance on extracted parasitics
   * - clocks
     - clock-pin slew 179.7 ps at the typical corner on 3 pins (limit 150)
     - the ECO stage now upsizes clock buffers whose pins see over 0.2 ns at the slow corner
   * - slack
     - setup -0.86 ns, hold -0.11 ns
     - the RTL before retiming, and capture bank 0's clock lead of 0.17 ns

The crossings check, run on the clock-tree database of the retimed RTL,
drafted the entries that ``signoff/cfe.toml`` now holds, and passes with
them. The tool's own lines (placement, routing and lvs show FAIL only because
their rows were still in ``signoff/pending``, under which nothing failed)::

    FAIL  placement    3 of 4 items passed, 16 s
    FAIL  routing      6 of 7 items passed, 1497 s
    FAIL  lvs          10 of 11 items passed, 643 s
    OPEN  drc          3 of 13 items passed, 2220 s
    rule/AFil.g fail 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    rule/M2Fil.h fail 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    clocks slew/func/typ_1p20V_25C fail 179.66 ps (at most 150), u_bank_mux.data_stage[142]$_DFF_P_/CLK; 3 of 6655 pins over
