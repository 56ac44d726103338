Run r08: trial mapping of both A1 changes onto the spare groups
===============================================================

``make a1-trial`` (``scripts/a1_trial_map.sh``) proves a hand mapping of each
Respin A1 change equal to its behaviour with Yosys's equivalence passes,
counts its spare cells by kind, and holds them to the 30-gate limit and to
the contents of the spare group that the placement built (run r05c,
``build/flow/reports/spares.txt``). The mappings are in
``tests/cases/a1_trial``.

.. list-table::
   :header-rows: 1

   * - Change
     - Group
     - MUX2
     - XOR2
     - NOR2
     - NAND2
     - INV
     - AOI21
     - Flops
     - Gates
   * - Lane 4's word less 0x1000, saturating
     - compare (16, 4, 6, 3, 3, 2, 2)
     - 16
     - 3
     - 3
     - 1
     - 2
     - 0
     - 0
     - 25
   * - Sticky flag in ``STATUS`` bit 15
     - ring (4, 2, 4, 4, 4, 2, 2)
     - 0
     - 0
     - 1
     - 3
     - 2
     - 2
     - 1
     - 8

The margin change uses all 16 of the compare group's MUX2, for the twelve
low bits and the four bits of the decremented nibble, so that group has no
multiplexer to spare. The check was seen to fail on a mapping with two
gates changed ("not proved equal to the change") and with a limit of 20
gates ("margin needs 25 gates, over 20"). Not checked here: the routing of
the change and its timing from lane 4's compare register, whose reserve is
3.35 ns at placement (run r05c).
