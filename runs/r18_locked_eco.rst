Run r18: locked ECO legalization, tie split and SRAM diodes in a full flow
==========================================================================

``make signoff`` ran from a clean clone of ``851599d``, which adds four
changes to the flow of r16. The ECO legalizes with unchanged cells locked,
repairs to 0.1 ns of setup margin, and gives each spare cell on a partly
annotated tie net a tie cell of its own. Routing puts no diode beside an SRAM
read register, and puts each SRAM input's diode beside its edge buffer. The
run was ended while its sign-off command was still running, so these figures
are the flow's own: extraction at sign-off's corners, and
``make build/flow/reports/5_4_eco_timing.txt`` on the last ECO round.

.. list-table:: r16 against r18, slow corner, the flow's extraction
   :header-rows: 1

   * - Figure
     - r16 (as r14)
     - r18
   * - Setup after routing, before the ECO rounds
     - -1.189 ns
     - -1.478 ns
   * - ECO round 1: repaired, then routed and extracted
     - +0.018 ns, 3,215 nets, then -0.718 ns
     - -0.121 ns, 669 nets, then -1.337 ns
   * - ECO round 2: repaired, then routed and extracted
     - +0.021 ns, 597 nets, then -0.67 ns
     - -0.527 ns, 324 nets, then -1.20 ns
   * - Partly annotated nets after the last round
     - 1 (``spare_grid_105_tie_low``)
     - 0 (10 tie cells added in round 1)
   * - SRAM read-output load, worst
     - 84.6 fF
     - 20 fF; no slew, load or fanout violator after round 2
   * - Hold
     - +0.032 ns
     - +0.033 ns

Two of the fixes work: no net is left partly annotated, and no SRAM pin
exceeds its limits. Locking the unchanged cells cut the nets routed again
from 3,215 to 669, but the loss stayed: each round's repair came back more
than 0.7 ns worse once its nets were routed and extracted. So the
neighbours' displacement is not the main cause. The resized cells' own nets
come back longer, and pin swaps and resizes time against wires that routing
then changes. Setup must therefore be met before detailed routing, with a
margin at the repair after global routing that covers the 1.2 to 1.5 ns
between that estimate and the extracted result. The capture clocks again
run 0.28 ns ahead of launch on the worst paths (186 of 200).

Sign-off's first checks
-----------------------

The sign-off command's early groups had finished when this record was
written::

    FAIL  grid         6 of 7 items passed
            pins: 20 supply pins are on no net of their kind: spare_grid_116_tie_low_split_0/VDD, ...
    OPEN  parasitics   4 of 93318 loaded nets have no or partial parasitics: spare_grid_116_tie_low_split_0_net, _2_net, _4_net, _6_net
    FAIL  electrical   nothing fails under the pending row cfe:electrical:capacitance/*: remove the row
    OPEN  slack        setup -1.1966 ns, 240 endpoints

So sign-off confirms that no SRAM pin is over its load limit. The tie split
itself had two faults, which these lines show. Its ten tie cells were held
from change before ``global_connect`` ran, so their supply pins stayed
unconnected. They were also made before the incremental global route was
opened, so that route laid none of their nets, and four of them stayed
without wires. ``flow/eco.tcl`` now splits inside the incremental route and
holds the new cells only after ``global_connect``; this has not been run yet.
