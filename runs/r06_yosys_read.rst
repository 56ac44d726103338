Run r06: the mutant check's baseline on the RTL as Yosys reads it
=================================================================

``signoff run signoff/cfe.toml --only mutants`` at commit ``3a286ab`` stopped
before drawing any mutant::

    error run: with no mutant on, run test=workload of cfe_tb does not pass on the
    RTL as Yosys reads it: BENCH FAIL t=103910.510 ns: report of workload burst 0
    (id 0): 0xc456c030, expected 0xb91d8030

The RTL passed every run under Verilator, and so did a gate-level
(techmapped) Yosys copy. Writing the Yosys copy word-level reproduced the
failure, and mapping only the ``$shiftx`` cells of ``cfe_equalizer.sv`` cured
it. The indexed writes with a variable base (``tap_i[16 * load_count +: 16]
<= ...``) become a select with a negative base wider than its operand, such
as ``d[$signed(b) +: 80]`` with a 16-bit ``d``. The standard reads the
out-of-range bits as x and shifts the rest, as Icarus does; Verilator 5.046
returns the operand unshifted, so the written field was wrong.

Fix (commit after ``8d98dad``): every variable-base part-select in the RTL
is a loop over constant indices with an equality test, so no ``$shiftx`` is
left. Cells stay within 2% in every touched unit.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Word-level Yosys copy, bench run ``workload``
     - BENCH FAIL
     - BENCH PASS
   * - Mutant check's no-mutant runs
     - fail
     - pass
   * - Bench on the RTL, ``bench_burst_cycles``
     - 11,169
     - 11,169

The word-level writing belongs to the sign-off command, but the construct is
avoided in the RTL, so no pending row is needed. The mutant draw itself is
recorded in run r07.
