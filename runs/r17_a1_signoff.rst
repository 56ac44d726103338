Run r17: sign-off on Respin A1 (run r15's database)
===================================================

``signoff run signoff/cfe_a1.toml -j 6`` ran on run r15's A1 database, with
r14's final database as the ``[frozen]`` start and the patched sources of
``make a1-source`` (commit ``fbd21ca``). It was run without ``--record``, so
the record check had no A1 row to compare with::

    PASS  frozen       11 of 11 items passed
    PASS  lvs, drc, routing, antenna, placement, clocks, crossings, rtl, bench (16 runs), coverage, mutants, gatesim, power, ir, goals (6 of 6)
    ERROR equiv        5 of 6 items passed
            registers: 8 of 6700 registers' next states are undecided: u_equalizer.g_branch[7].u_branch.metric[10] ... and 3 more
    FAIL  parasitics   spare_grid_105_tie_low, as in A0
    FAIL  electrical   the output SRAM's two read loads, as in A0; fanout9291/X 10 and fanout9693/X 9, against 8
    FAIL  slack        setup -1.274 ns, u_winner.compare_bus[77] to u_winner.best_word[0]; 282 of 13990 endpoints miss
    ERROR record       runs/signoff.csv has no row for cfe_a1
    SIGNOFF FAIL cfe_a1 (not signed off): 26 passed; failed: equiv, parasitics, slack, electrical, record

The frozen check passes: no cell added, removed, resized or moved, and the
ports, pins, outline, placement, clock tree and base layers are A0's. The rtl
check proves the A1 layout against the patched RTL. Equiv against the A1
synthesized netlist leaves eight branch-metric registers undecided. Those
registers lie outside both changes, and the same check decided them on A0,
whose synthesized netlist is structured differently.

Three misses are A1's own. The margin's path ends at ``best_word`` 1.274 ns
late. The mapping takes lane 4's word from the registers to the compare
group about 230 um away and back, and its subtract and select add about
ten gates. The placement estimate on r12's layout had shown +0.43 ns. The
mapping also hangs spare inputs on two existing fanout buffers that already
drive 8 loads, which breaks the fanout limit. Not run: ``make a1-prove``
and the A1 scan shift simulation.
