Run r05: timing repair, full power grid and one source for LANES
================================================================

The flow through placement now repairs setup, builds Metal5 straps over the
whole core, takes ``LANES`` from ``rtl/cfe.sv`` and has no stand-in path.
Three runs were made, on RTL that the unit owners were changing at the same
time, so each is named by its commit and by the uncommitted RTL changes that
it read (the first 12 digits of the SHA-1 of ``git diff rtl``).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Command
     - RTL
     - LANES
   * - r05a
     - ``make ci-flow``
     - ``8d98dad`` with changes to the bank mux, equalizer, lane, re-estimator and winner (``1765e9404163``)
     - 8
   * - r05b
     - ``make ci-flow``
     - ``ffb5c1e`` with changes to capture, lane and output (``c68fd1c8e4a0``)
     - 8
   * - r05c
     - ``make place place-image``, then ``make ci-flow`` on its database
     - ``0aa716f`` with changes to the equalizer, its branch and cancel units and the re-estimator (``101bdf9d3139``)
     - 6, read from ``rtl/cfe.sv``

Timing repair
-------------

Placement ran ``repair_design`` only. ``repair_timing -setup`` now follows
it, with no setup margin and ideal clocks, before legalization. In r05a it ran
in ``cfe_flow.sdc``, where ``scan_en`` and ``test_mode`` are free. There the
worst 8,000 or so endpoints are ``SCE`` and reset pins behind ``scan_en`` and
``test_mode``, which carry the ring clock's 11.5 ns input budget into a core
period of 7.211 ns and cannot be met. Repair spent its 207 s on them, and
functional timing afterwards was still WNS -8.65 ns, TNS -4,334.6 ns. The
violators in ``cfe_flow.sdc`` after the repair, by start point::

    scan_en       6893 endpoints  TNS   -54178.1
    test_mode     1276 endpoints  TNS    -9410.2
    u_equalizer   1435 endpoints  TNS    -4077.5

From r05b on, ``detail_place.tcl`` holds ``scan_en`` and ``test_mode`` at 0
after the electrical repair, which gives exactly the functional mode of
``cfe_func.sdc``, and repairs setup there. No exception was added. Shift mode
is not repaired; its worst setup slack in r05b was +20.98 ns.

.. list-table:: Setup at the slow corner, ideal clocks, functional mode (r05b, one netlist)
   :header-rows: 1

   * - Point in ``detail_place.tcl``
     - WNS (ns)
     - TNS (ns)
     - Run time (s)
   * - after electrical repair
     - -8.97
     - -3,805.4
     - 230
   * - after setup repair
     - -2.60
     - -524.2
     - 646
   * - after legalization
     - -2.75
     - -605.7
     - 7

In r05c (``LANES`` = 6, with the lanes' start-up pipelined) the same steps
gave:

.. list-table:: Setup at the slow corner, ideal clocks, functional mode (r05c, one netlist)
   :header-rows: 1

   * - Point in ``detail_place.tcl``
     - WNS (ns)
     - TNS (ns)
     - Run time (s)
   * - after electrical repair
     - -6.00
     - -2,735.3
     - 238
   * - after setup repair
     - -0.86
     - -101.3
     - 363
   * - after legalization
     - -1.16
     - -160.8
     - 6

The worst paths of r05c are all in the equalizer (``place_worst_table.txt``)::

    -1.16   7.81   0.40   7.20   0.21   0.34   51  u_equalizer.cancel_symbol[0][0]$_DFFE_PP_ -> u_equalizer.residual_q[0][53]$_DFFE_PP_
    -1.08   7.73   0.50   7.05   0.18   0.34   43  u_equalizer.soft_operand$_DFF_P_ -> u_equalizer.g_branch[0].u_branch.held_q[4]$_DFF_P_

The zero-offset reserve is met (3.35 ns against 1.5 ns). Legalization loses
0.15 to 0.3 ns of WNS in both runs.

In r05b, repair found 1,576 violating endpoints, inserted 1,393 buffers, removed 399,
upsized 1,924 cells and swapped pins on 625, for 1% of design area. It left
1,094 ``rebuffer`` cells, the longest series chain 18 deep (r05c: 483). The chains were
not removed, and their effect on the remaining slack was not measured.

Power grid
----------

pdngen stopped with PDN-0179 because every Metal5 strap lay over a Metal1
rail. The rails run parallel to the straps, so they reach TopMetal1 only by
stacked vias, and a rail under a strap has none along its whole length. The
rails reported were those in the strips of rows between SRAMs, where a repair
strap would have to cross the Metal5 straps, one rail under each strap::

    [WARNING PDN-0178] Remaining channel (1702.5600, 600.8000) - (1884.4800, 616.3600) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Each Metal5 strap is now centred between two rails, with a pitch of 18 rows
so that both nets keep that phase. That left one channel, the 60 um strip
east of copy 3, which no VSS TopMetal1 strap crossed at a pitch of 75.6 um.
At 50.4 um every such strip holds straps of both nets. The grid then builds
at ``LANES`` = 8 and 6, ``check_power_grid`` finds every shape of ``VDD``
and ``VSS`` connected, and no Metal5 or Metal1 shape of one net overlaps the
other's. The floorplan check now requires Metal5 straps of both nets beside
the SRAMs. On the database of the flow before this change (no Metal5 over
the rows) it fails with::

    FAIL VDD grid: 0 Metal5 straps east to west beside the SRAMs, 31 TopMetal1 straps north to south
    FAIL VSS grid: 0 Metal5 straps east to west beside the SRAMs, 31 TopMetal1 straps north to south

LANES and the floorplan
-----------------------

``flow/flow.mk`` reads ``LANES`` from ``parameter int LANES = N`` in
``rtl/cfe.sv`` and stops if the line is missing. Only a ``LANES=`` on make's
command line overrides it, and a change of ``LANES`` in a build folder reruns
synthesis. This was seen in use: when ``rtl/cfe.sv`` moved to 6 during these
runs, ``make place`` in ``build/flow`` resynthesized at 6 (r05c). Every unit
file is a prerequisite of synthesis, so a missing one stops make::

    make: *** No rule to make target 'rtl/cfe_missing_unit.sv', needed by 'build/flow_missing_test/1_synth.v'.  Stop.

Rows A and B now hold half of the copies each, row A taking the odd one, so
``LANES`` = 9 puts copies 0 to 4 in row A and 5 to 8 in row B, and the turned
ninth copy in the lane band is gone. The floorplan check follows the same
split and fails if a copy is missing, if a copy is in neither row, or if row
B would need more than four slots. At 6 the floorplan of r05c is:

.. list-table::
   :header-rows: 1

   * - Row
     - SRAMs, west to east
   * - A
     - copies 0, 1, 2
   * - B
     - copies 3, 4, spine, copy 5
   * - C
     - capture A, capture B, spine, traceback, output

The floorplan check passes on r05c at 6. Run at ``LANES`` = 9 on the same
database, it expects copies 0 to 4 in row A and 5 to 8 in row B and fails::

    FAIL copies: copy SRAMs [0, 1, 2, 3, 4, 5], expected 0 to 8
    FAIL row B: copies 5 to 8 in MX in one row; wrong: []

Results
-------

.. list-table:: Runs table rows (slow corner, functional mode, ideal clocks)
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - r05a
     - detailed placement
     - -8.65
     - -4,334.6
     - not reported
     - n/a
     - n/a
     - 1,242,263
     - 62%
   * - r05b
     - detailed placement
     - -2.75
     - -605.7
     - -0.46
     - n/a
     - n/a
     - 1,249,022
     - 62%
   * - r05c
     - detailed placement
     - -1.16
     - -160.8
     - -0.45
     - n/a
     - n/a
     - 1,115,110
     - 62%

Cell area is the design area of ``report_design_area`` less the SRAMs
(49,488.5 um2 each), and utilization is over the core. Worst hold is with
ideal clocks and sits at the SRAM inputs, which the planned clock lead is to
cover. The r05a figures come from a separate STA session on its database in
``cfe_func.sdc``.

``make ci-flow`` from an empty build folder took 830 s in r05a and 1,321 s
in r05b, over the 15 minutes that it is allowed, because setup repair alone
took 646 s. Part of r05b overlapped a 2-thread trial (6 minutes). In r05c
the stages through placement took 725 s by ``reports/run_times.txt`` and
the checks of ``make ci-flow`` 260 s, about 16.5 minutes together; that sum
was not timed as one run. Every check passed in r05b and r05c, and each of
the six bad databases failed the floorplan check.

What failed or went unchecked
-----------------------------

* ``make ci-flow`` takes 16.5 to 22 minutes with setup repair. Most of the repair
  time goes into equalizer paths at -9 ns, which the RTL is being pipelined
  to cut. A cap on the repair (for example ``-repair_tns`` or fewer passes)
  was not tried.
* The rebuffer chains were counted but not removed.
* Hold is not repaired at placement. Its 0.03 ns margin belongs to the repair
  after the tree, which the flow does not yet build.
* ``LANES`` = 7 and 9 were not run. At 9 the gaps between the five copies of
  row A are about 20 um wide between halos, which no TopMetal1 pitch can
  serve, so pdngen is expected to stop there. r05b and r05c ran with
  ``cut_rows -row_min_width 53`` in ``floorplan.py``, meant to drop such row
  pieces. Its unit could not be confirmed, and it was removed after r05c. At
  ``LANES`` = 8 the floorplan before this run (without it) and r05b (with it)
  both had 652 rows, the narrowest 60.48 and 60.0 um wide on their
  different netlists.
* The specification's row table lists copies 0 to 3 in row A and 4 to 7 in
  row B for ``LANES`` = 8 only. It has no sentence that rows A and B hold
  half of the copies each. The flow follows that rule, with the odd copy in
  row A, and the specification needs it stated.
* Static drop was not analyzed.
* A ``LANES`` = 6 trial on the command line into ``build/flow6`` was stopped
  in repair, once the RTL's own default moved to 6 and ``build/flow``
  became the trial at 6 (r05c). Its floorplan and grid were built.
* ``doc/images/cfe_place.png`` comes from r05c's ``3_place.odb``
  (``make place-image`` at ``LANES`` = 6).
