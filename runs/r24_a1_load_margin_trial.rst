Run r24: Respin A1 with the margin on lane 4's load path and a synthesis that keeps A0's units (trial)
=======================================================================================================

Why
---

Run r21 left A1 with two open items. Setup missed by 0.507 ns from
``u_winner.compare_bus[77]`` to ``best_word[0]``: the margin's spare gates
sat on the register's output path, about 400 um from the upper bits of lane
4's word, and added 2.1 ns there. Equiv left eight registers of
``u_equalizer.g_branch[7]`` undecided, although both changes lie elsewhere.

Causes
------

*Setup.* The path into lane 4's compare register, from ``quotient``,
``saturate`` and ``zero_delta`` through the clamp, had 4.18 ns of slack in
r21 (``report_checks`` on sign-off's layout and slow SPEF), against 1.614 ns
on the register's output path. The subtraction can be made as the register
loads, so that it holds the reduced word. The scan mux then reads it as in
A0, and the ports see the same results.

*Equiv.* A1 was synthesized afresh with the flow's script. Of the 84 units,
two differ in their source, but 20 more came out with other cell counts or
areas in the synthesis report, among them ``g_branch[7].u_branch`` (1,429
cells against A0's 1,401). ABC's result depends on names that the whole
design numbers. A0's layout, which A1
keeps, holds A0's mapping of that unit, and the proof between the two
structures stopped at its conflict limit.

What ran
--------

Commits ``9ff2ba4`` and ``7f34de8``, on run r21's A0 database, before the
release run:

* ``eco/a1_synth.tcl`` runs the flow's synthesis script on A0's RTL and on
  A1's in one session and keeps A0's mapping for each unit whose elaborated
  netlist is the same (``eco/a1_units.py``). Given A0's RTL as A1's, it
  wrote A0's ``1_synth.v`` byte for byte. On A1's RTL it mapped afresh
  ``u_ring`` and ``u_winner`` only. The self-test's two checks (``make
  test-a1-synth``), given A1's RTL in place of A0's as a bad input, both
  failed: ``84 units, 2 changed``, and the netlist differs from A0's.
* Sign-off's equiv alone on r21's A1 layout with that netlist:

  ::

     FAIL  equiv        6 of 7 items passed, 30 s
             fail pending/registers: nothing fails under the pending row cfe_a1:equiv:registers: remove the row

* The patched RTL subtracts the margin at lane 4's load. ``make a1-test``
  on it: bench, coverage and mutants pass.
* ``flow/a1_eco.py`` finds, for each bit, the pin nearest the flop's D that
  reads the clamped word on a cell of that flop alone, and feeds it the
  reduced bit. The first route found two antenna violations on Metal3
  (ratio 223.9 against 200 on ``_069857_``), on clamped-word nets stretched
  to the spare group. With ``repair_antennas -jumper_only -ratio_margin 20``
  after global routing (40 jumpers on 39 nets in the global route) the
  second route had no routing or antenna violation.
* ``signoff run signoff/cfe_a1.toml`` on the result, with r21's pending rows.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r24
   * - Margin gates (limit 30)
     - 29
     - 27 (16 mux2, 3 xor2, 3 nor2, 3 nand2, 2 inv)
   * - A1 setup slack, slow corner
     - -0.507 ns, 16 endpoints
     - +0.113 ns (A0's worst path); lane 4's load path +1.23 ns
   * - A1 hold slack
     - +0.033 ns
     - +0.033 ns
   * - Equiv registers undecided
     - 8
     - 0
   * - Nets of A0 rerouted (untouched by the change), new nets
     - 62 (27), 43
     - 48 (16), 41

Sign-off ended SIGNOFF FAIL with 28 checks passed. Slack and equiv failed
only on the two pending rows, under which nothing failed any more, and the
record check failed because ``runs/signoff.csv`` still held r21's A1 setup
slack (-0.507 ns against +0.113 ns). DRC, LVS, frozen, rtl, gatesim,
mutants, coverage and the rest passed. The cone proof of both changes, the gate count and
the scan shift through all nine chains passed, and the GDS compare found 13
metal or via layers changed and no base layer.

Reading
-------

Both items clear with a well-founded change each, so both pending rows are
removed, and the release run (r25) builds A1 this way from a clean clone.
The specification's A1 section gives the new place of the subtraction.
