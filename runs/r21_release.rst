Run r21: ``make signoff`` from a clean clone, A0 signed off and released, Respin A1 open
=========================================================================================

What ran
--------

``make signoff SIGNOFF_CORES=14`` in a clean clone of ``d60504f`` (RTL of
``33800e8``), with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set, on this machine beside other runs.
Before its sign-off step began, ``1e8789d`` was pulled into the clone: it
changes only ``signoff/pending``, taking out the rows for A0's setup and
A1's Metal2 space, which run r20 and the A1 route trial showed cleared. No
step was run by hand and none was resumed. The flow's stages ran with 4
threads, 8 for routing and the ECO rounds; each sign-off run with 7.

After it, in the same clone: ``signoff run signoff/cfe.toml --release``
(into ``build/signoff/cfe_release``), ``signoff run signoff/cfe_a1.toml --release`` (into ``build/signoff/cfe_a1_release``), ``make views``,
``make a1-spare-note`` and ``make route-image``.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to the final GDS (``make final``), with both ECO rounds
     - 04:36 to 05:56, 80 minutes; routing 46 minutes of it
   * - A0 lane: sign-off (``--record``), then the own checks
     - 2,248 s, then 619 s
   * - A1 lane: layout ECO, sign-off (``--record``), own checks
     - 1,711 s, 2,209 s, 355 s
   * - whole ``make signoff``
     - 04:36 to 07:14, 2 h 38 min; the two lanes 4,275 s; it exited 1 on the clock report alone

Flow
----

.. list-table:: Setup WNS at the slow corner, functional mode (ns)
   :header-rows: 1

   * - Stage
     - r21
   * - after the trees' repair (placement estimate)
     - +0.386
   * - global route, after repair
     - +0.363
   * - routed, the flow's extraction
     - +0.01, hold -0.03
   * - ECO round 1 (one setup pass; 15 nets routed again)
     - +0.114, the SPEF read again
   * - ECO round 2
     - no gain, so the round kept round 1's database
   * - final, the flow's extraction (``make final-timing``)
     - +0.11, hold +0.03

The stages up to routing gave the same figures as run r20, which ran them
at the same thread counts from the same netlist.

A0 sign-off
-----------

``signoff run signoff/cfe.toml -j 7 --out build/signoff/cfe --record``::

    SIGNOFF PASS cfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same layout, which also held the figures to the
``runs/signoff.csv`` that the first run had written::

    SIGNOFF PASS cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures (``report.json``): setup +0.1134 ns (slow corner), hold +0.0334 ns
(fast corner), both modes; clock-pin slew 74.9 ps; ``core_clk`` insertion
2.659 ns mean at the slow corner, skew 0.664 ns, port skew 0.273 ns; power
61.04 mW on the workload, 27.38 mW in the clocks; IR drop 0.084% (1.00 mV);
96,933 placed cells, 75,584 logic cells, 1,303,922 um2 of cell area, 67.1%;
4.858 m of wire; no router marker and no DRC marker.

A0's own checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make final-timing`` (the flow's extraction)
     - setup +0.11 ns, hold +0.03 ns
   * - ``make check-final``
     - pass; spares 2.43% of the other logic; compare group within 26.9 um of the winner's registers; placed utilization 66.8%
   * - ``make scan-shift``
     - pass, 9 chains (840 or 841 flops on ``core_clk``, 155 on ``ring_clk``)
   * - ``make four-state``
     - pass
   * - ``make clock-report`` on sign-off's SPEF
     - **fail**: capture bank 0 leads by 0.706 ns (0.4 to 0.7); the other nine SRAMs 0.449 to 0.625 ns
   * - ``make tm2-check``
     - pass
   * - ``make fill-coupling``
     - measured: GDS fill grounded, WNS +0.113 to +0.007 ns; all fill grounded, -0.021 ns on one endpoint

The clock wire estimate of r20 brought the output SRAM's lead from 0.250 ns
(r19) to 0.540 ns. For capture bank 0 the trees' stage measured three
tree nets, each alone and through a tap buffer: 0.748 ns (slew 0.42 ns),
0.677, 0.553 (slew 0.34 ns), 0.443, 0.469 (slew 0.36 ns) and 0.381 ns. It
took 0.677 ns, the nearest to its aim of 0.58 ns among those with a clean
edge, and routing added 0.03 ns.

Respin A1
---------

``make a1-final`` (in the A1 lane): the margin took 29 gates and the flag 14
gates and 2 flops; the route held 1,267 clock nets with their patches.

``signoff run signoff/cfe_a1.toml -j 7 --out build/signoff/cfe_a1 --record``::

    SIGNOFF OPEN cfe_a1 (not signed off): 28 passed; open: equiv, slack; not applicable: rebuilt, levels, faults, record

* slack: setup -0.507 ns at the slow corner, ``u_winner.compare_bus[77]`` to
  ``best_word[0]``, 16 of 13,990 endpoints, -2.897 ns in all (r19: -1.123 ns,
  198 endpoints). The register's output drives 90 fF, and the margin's
  ``spare_compare_nor2_1_0``, ``nand2_1_0`` and ``mux2_1_3`` take 0.60, 0.58
  and 0.57 ns. A0 leaves this path +1.614 ns on its final layout. Hold
  +0.033 ns.
* equiv: 8 of 6,700 registers undecided, ``u_equalizer.g_branch[7].u_branch.metric[8]``
  to ``[15]``, as in r17 and r19.
* routing and drc pass: the Metal2 space of r19 is gone.
* frozen 11 of 11, goals (cells added, removed, resized and moved all 0),
  rtl, LVS, electrical, parasitics and the rest pass; 106 nets rerouted.

A1's own checks (``make -k a1-layout-checks``, 355 s): gates pass (29 and
14 against 30), the GDS compare passes (41 layers compared, 13 metal or via
layers changed, no base layer), the cone proof passes, the scan shift passes
through all nine chains, and both bad-input tests fail their bad inputs as
they must. ``make a1-spare-note`` wrote the same table as before (45 of
2,060 spare cells used).

The release run on A1::

    SIGNOFF FAIL cfe_a1 (not signed off): 29 passed; failed: equiv, slack; not applicable: rebuilt, levels, faults

With the release bars a pending row no longer holds a miss open, so A1's
two open items fail there; its record check passed.

What the sign-off runs left out, by their own notes: the kit's extra rules
(a release of over 10,000 cells) and the density rules; rtl rests 109 of
21,814 compare points of A0 on 20,000 random cycles rather than a proof
(branch metrics of the equalizer); equiv compares with ``scan_en`` and
``test_mode`` at 0; the SRAM is a black box; power comes from a run
without cell delays. Two mutants survive, as before (survivors 24 and 26).

Views
-----

``make views`` built A0's and A1's views into ``build/flow/views`` and
``build/flow_a1/views`` and read them back: 40 checks passed for each. The
Liberty views were written in a session a corner: ``core_clk`` to output,
at the smallest load, 4.006, 2.540 and 1.725 ns at the slow, typical and fast
corners.
