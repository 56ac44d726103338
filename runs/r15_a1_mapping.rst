Run r15: Respin A1 mapped onto the final database of run r14
============================================================

``make a1-final a1-gates a1-spare-note`` ran on r14's final A0 database
(flow and ECO scripts of ``e18c68d``, A1 patches of ``998908b``). The A0
stages were given to make as done (``-o``), so that nothing of A0 was built
again. A1 synthesis took 47 s.

The mapping found every connection by query::

    a1: margin: lane 4 word u_winner.compare_bus[64] to u_winner.compare_bus[79], 16 compare loads, 2 inverters shared with the hold path
    a1: flag: status_address is _067519_ (2 equal nets, 0 inverted)
    a1: flag: snap_load is the inverse of net9651, through a spare inverter
    a1: flag: ring reset ring_reset_n, 15 leaf nets
    a1: 148 pins reconnected, 78 nets touched
    a1: 1266 clock nets held as 41776 special shapes

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Gates of the margin (``spare_compare``)
     - 29: 16 mux2, 4 xor2, 3 nor2, 3 nand2, 3 inv (limit 30)
   * - Gates of the flag (``spare_ring``)
     - 14 and 2 flops: 4 nand2, 4 inv, 3 mux2, 2 a21oi, 1 nor2
   * - Routing of the touched nets (4 threads)
     - 764 s, no marker, no antenna violation
   * - Nets whose wires changed
     - 57 of A0's (22 of them untouched by the change) and 43 new; 0 of 1,266 clock nets
   * - GDS against A0's (``scripts/gds_compare.py``)
     - PASS: 41 layer/datatypes, 13 metal or via ones changed, 0 base layers changed
   * - Spare cells used
     - 45 of 2,060 (``doc/spare_note.rst``)

Not run on this database: sign-off on ``cfe_a1`` (equiv, rtl, frozen,
timing and the rest), ``make a1-prove`` and the A1 scan shift. The timing of
the margin's path was not measured here; on r12's layout its placement
estimate kept +0.43 ns of the 1.5 ns that the specification plans.
