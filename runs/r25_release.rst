Run r25: release 1.0, ``make signoff`` from a clean clone, A0 and Respin A1 signed off
=====================================================================================

What ran
--------

``make signoff SIGNOFF_CORES=14`` in a clean clone of ``7f34de8`` (RTL of
``33800e8``), with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set. Nothing was pulled into the clone,
no step was run by hand and none was resumed. The flow's stages ran with 4
threads, 8 for routing and the ECO rounds; each sign-off run with 7.

After it, in the same clone: ``signoff run signoff/cfe.toml --release -j 6``
(into ``build/signoff/cfe_release``) beside ``signoff run
signoff/cfe_a1.toml --release -j 6`` (into ``build/signoff/cfe_a1_release``),
and beside those ``make views``, ``make a1-spare-note`` and ``make
route-image``.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to the final GDS (``make final``), with both ECO rounds
     - 09:19 to 10:48, 89 minutes; routing 49 minutes of it
   * - A0 lane: sign-off (``--record``), then the own checks
     - 2,278 s, then 754 s
   * - A1 lane: layout ECO, sign-off (``--record``), own checks
     - 1,813 s, 2,403 s, 571 s
   * - whole ``make signoff``
     - 10,241 s (2 h 51 min); the two lanes 4,787 s; it exited with an error on the clock report alone

A0
--

The flow reproduced run r21's A0: ``1_synth.v``, ``6_final.odb`` and
``6_final.v`` equal r21's byte for byte (the GDS differs in its time
stamps). The ECO rounds read +0.114 and +0.113 ns as in r21, and the flow's
extraction gives +0.11 ns setup and +0.03 ns hold (``make final-timing``).

``signoff run signoff/cfe.toml -j 7 --out build/signoff/cfe --record``::

    SIGNOFF PASS cfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, which also held the figures to the ``runs/signoff.csv``
that the first run had written::

    SIGNOFF PASS cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures (``report.json``): setup +0.1134 ns (slow corner), hold +0.0334 ns
(fast corner), both modes; power 61.04 mW on the workload; 4.858 m of wire;
no router marker and no DRC marker. ``runs/signoff.csv`` kept A0's figures
of r21 unchanged.

A0's own checks gave r21's results: ``make check-final`` passes (placed
utilization 66.8%, spares 2.43% of the other logic, compare group within
26.9 um of the winner's registers), the scan shift passes through all nine
chains, the four-state check and the TopMetal2 check pass, the fill
coupling reads +0.007 ns with the GDS fill grounded and -0.021 ns on one
endpoint with all fill grounded, and the clock report fails:

::

    FAIL clock_report: func slow, shift slow: u_capture.g_bank[0].u_sram.u_macro leads by 0.706 ns, outside 0.4 to 0.7 ns

Respin A1
---------

``make a1-final`` (A1 lane) gave what trial r24 gave on r21's database: the
margin takes the clamped word at lane 4's load pins (27 gates), the flag 14
gates and 2 flops, 141 pins reconnected; 40 antenna jumpers in the global
route, then no routing or antenna violation; 48 nets of A0 rerouted (16 of
them untouched by the change), 41 new, no clock net changed; the GDS
compare passes (13 metal or via layers changed, no base layer). A1's
synthesis mapped afresh ``u_ring`` and ``u_winner`` of 84 units.

``signoff run signoff/cfe_a1.toml -j 7 --out build/signoff/cfe_a1 --record``::

    SIGNOFF PASS cfe_a1: 30 passed; not applicable: rebuilt, levels, faults, record

* equiv: every register proved against the patched RTL's netlist
  (r21: 8 undecided).
* slack: setup +0.1134 ns and hold +0.0334 ns, the same worst paths as A0;
  lane 4's load path +1.230 ns (``u_winner.zero_delta`` to
  ``u_winner.compare_bus[79]``). r21: -0.507 ns.
* frozen 11 of 11 and goals: no cell added, removed, resized or moved.
* rtl: 109 of 21,820 compare points rest on 20,000 random cycles (branch
  metrics of the equalizer), as on A0.
* mutants pass, 27 of 30 caught (at least 85%) and 20 of 20 in control
  logic; three survive: 24 and 26 as on A0, and 7,
  ``u_sequencer.state[3]`` held at 0 in the compare with ``ROUND_SETUP``.
  That compare then also matches state 15, which no transition reaches, so
  the mutant cannot be told apart (reasoned, not proved). A0's sample does
  not draw it.

The release run on A1, with the record check against the figures that its
first run wrote::

    SIGNOFF PASS cfe_a1: 31 passed; not applicable: rebuilt, levels, faults

A1's own checks (``make -k a1-layout-checks``, 571 s): gates pass (27 and 14
against 30), the GDS compare passes, the cone proof of both changes passes,
the scan shift passes through all nine chains, ``make test-a1-synth``
passes (A0's RTL given as A1's gives A0's netlist byte for byte), and the
bad-input tests of the gate count and the GDS compare fail their bad inputs
as they must. ``make a1-spare-note`` wrote the note with 43 of 2,060 spare cells used
(r21: 45), since the margin no longer needs an inverter and an XOR2 for the
register's hold path.

What the sign-off runs left out, by their own notes: the kit's extra rules
(a release of over 10,000 cells) and the density rules; equiv and rtl compare with ``scan_en`` and
``test_mode`` at 0; the SRAM is a black box; power comes from a run without
cell delays, so glitch power is left out.

Views
-----

``make views`` built A0's and A1's views into ``build/flow/views`` and
``build/flow_a1/views`` and read them back: 40 checks passed for each, as in
r21. The Liberty views were written in a session a corner: ``core_clk`` to
output, at the smallest load, 4.006, 2.540 and 1.725 ns at the slow, typical
and fast corners, on both revisions. ``make route-image`` wrote the same
picture as r21.
