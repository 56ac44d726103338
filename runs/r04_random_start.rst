Run r04: bench from random start states
=======================================

Sign-off's mutant check builds the RTL with random initial values
(``--x-initial unique``), and its gate-level runs start from random and
all-ones states. Built that way the bench failed 13 of 48 runs (8 runs x
seeds 1 to 6, ``+verilator+rand+reset+2``) at commit ``110ca5a``, always in
the first burst after reset::

    BENCH FAIL t=83193.307 ns: report of workload burst 0 (id 0): 0xd14c0031, expected 0xb91d8030
    BENCH FAIL t=0.000 ns: core in reset but smp_ready 1 sb_valid 1 rpt_valid 1

Two faults were found.

* Design: the sequencer reset the lane and hub clock-gate enables to 0.
  When the random start left the reset synchronizer's output low, no flop
  saw a falling reset edge, and a lane behind a closed gate then saw no
  clock edge during the whole reset either. It kept its power-up fit state,
  read its copy SRAM over the frequency word, and derotated the first burst
  with a wrong word. The enables now reset to 1 and close two cycles after
  reset (commit ``3a286ab``), and the specification says so.
* Bench: it drove both resets low at time zero, which is no edge from a
  random start, and it judged the ports at a clock's first fall at time zero.
  The resets now start high and fall at 50 ps, and nothing is judged at time
  zero (commits ``3a286ab`` and the one before it).

.. list-table::
   :header-rows: 1

   * - Runs passing (8 runs x seeds)
     - Before
     - After
   * - Random start, seeds 1 to 6
     - 35 of 48 (bench fault masked)
     - 48 of 48
   * - All ones
     - 8 of 8
     - 8 of 8
   * - Zero start
     - 8 of 8
     - 8 of 8

Still failing after these fixes: the mutant check's baseline, which reads
the RTL through Yosys and writes it back as word-level Verilog (run r06).
