Run r31: a hold round on run r30's database
===========================================

What ran
--------

Run r30's sign-off missed hold by 0.012 ns at the fast corner, from
``scan_in[6]`` to the scan input of ``g_lane[3].u_lane.phase[6]``, the first
flop of chain 6. The first ECO round's setup changes left the path there
once extracted. The second round found no setup gain and kept its input
database, and that branch skips hold repair. Both rounds also read the path
at +0.033 ns: ``eco.tcl`` read the constraints before the SPEF, so
``at_mean_arrival`` took its reference register on estimated wires, and the
port budgets counted from a register 0.045 ns off the extracted mean. A
session that reads the flow's own extraction of ``5_3_eco`` first and the
constraints after it reads -0.01 ns on the path, with either the flow's or
the functional constraints, as sign-off does.

This run tried the hold round of ``3be83be`` (``5_5_hold``: ``eco.tcl`` with
``ECO_SETUP=0``, the fast corner alone, the constraints read after the SPEF)
on a copy of r30's ``5_4_eco.odb`` and its SPEF, by the stage's commands
run one by one (not by make, which would have rebuilt the setup rounds
because ``eco.tcl`` changed): the hold round, ``final.tcl``, ``gds.sh``,
then ``signoff run signoff/cfe.toml -D flow=... -j 8`` from the working tree
of ``3be83be`` with the records of this run. The first try of the round
loaded both corners and read the constraints first, and read +0.033 ns; a
second, with the fast corner alone, read the same, which put the cause on
the order of reading.

The round, as committed::

    eco: hold round, worst hold slack -0.012 ns
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 6 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

It took 15 minutes, the fill 25 s and the GDS 11 minutes (every density
rule but TM2.c met).

A0
--

``signoff run signoff/cfe.toml -D flow=... -j 8 --out build/signoff/r31``::

    SIGNOFF FAIL cfe (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the layout, timing and function passed, crossings with the
entry of ``962e195``. The run had no ``--record``, so the record check
compared its figures with release 1.1's in ``runs/signoff.csv``, and three
of them differ by the shift mode change, which times ``scan_en`` and with
it the functional paths in shift mode::

    fail excepted_endpoints: 16578, recorded as 2780 (within 0.02)
    fail exceptions: 9, recorded as 10 (within 0.02)
    fail timed_endpoints: 37579, recorded as 30697 (within 614)

.. list-table:: Figures, run r30 against this run
   :header-rows: 1

   * - Figure
     - r30
     - r31
   * - hold slack, fast corner
     - -0.012 ns (``scan_in[6]``)
     - +0.034 ns (``g_lane[4].u_lane.read_valid`` to ``u_bank_mux.lane_read``)
   * - hold slack, typical and slow corners
     - +0.039 ns, +0.127 ns
     - +0.075 ns, +0.135 ns
   * - setup slack, slow corner
     - +0.159 ns
     - +0.159 ns
   * - port registers against the mean, slow corner
     - 0.480 ns
     - 0.480 ns
   * - power
     - 33.13 mW
     - 33.13 mW (10.52 mW clock)
   * - placed cells
     - 96,623
     - 96,626
   * - IR drop, DRC, LVS, antennas, routing
     - 0.065%, clean
     - 0.065%, clean


Respin A1 was not mapped onto this database, and the project's own layout
checks were not run on it. Both belong to the next ``make signoff``, which
runs the hold round as a stage of the flow.
