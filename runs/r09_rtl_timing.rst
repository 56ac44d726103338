Run r09: placed timing closed in the RTL
========================================

Placed timing at the slow corner stood at WNS -1.16 ns (run r05c), against
-0.36 ns for the trial netlist. The worst paths were the equalizer's
cancellation into ``residual_q``, the branch lanes' square and sum into the
metric, the soft unit's minimum and the lane multiplier. Three rounds of RTL
changes, each judged by ``make place`` with 4 threads on its own build
folder, brought it to -0.09 ns. The third round is the RTL of commit
``33800e8``.

.. list-table:: Rounds, slow corner, ideal clocks, after legalization
   :header-rows: 1

   * - Round
     - WNS (ns)
     - TNS (ns)
     - Cells
     - Worst paths left
   * - r05c, commit ``5258b93``
     - -1.16
     - -160.8
     - 71,089 (with ABC's buffers removed at the floorplan)
     - cancellation to ``residual_q``, branch square and sum, soft minimum, lane multiplier
   * - 1
     - -0.27
     - -1.59
     - 79,325
     - cancellation to lane 7's held register, add-compare-select to the cancel select
   * - 2
     - -0.15
     - -1.46
     - 80,360
     - re-estimator tap conversion to the traceback write data, add-compare-select to the cancellation
   * - 3 (``33800e8``)
     - -0.09
     - -1.66
     - 80,751
     - high-fanout controls: the soft unit's mode into the residual and metric, the fit start into the re-estimator

The cell counts are the synthesis totals with ABC's buffers. What changed:

* Round 1 decodes the cancellation's symbols into one-hot rotation selects
  ahead of their registers, with a balanced carry-save tree behind them
  (the change of ``a58317e``, reverted earlier for its mutant draw). The soft
  unit's minimum is split over its existing register, the multiplier's
  partial products are balanced, and a negative branch error is folded to
  its ones' complement with a correction row, so no increment comes before
  the square.
* Round 2 lets the add-compare-select compare all four cross pairs beside the
  first level, keeps candidate compares in carry-save form, gives the
  cancellation error its own three-level tree, turns the taps forward
  directly and registers the operand state and the lane's sine index a
  cycle ahead.
* Round 3 writes the survivor pick as gates, since Yosys's ``opt_share``
  merged the parallel compares back behind a mux. It adds a one-hot copy of
  the cycle counter for the stage decodes and a term register in each
  branch lane, and registers the re-estimator's round tap before it is
  converted.

No stage was added, so the schedule and the bench's cycle figure (11,127)
are unchanged. Every unit test passes, and a new test of the branch lane
checks 17.8 million metrics of both clip forms against the definition (it
fails on a corrupted metric). The bench passes (``signoff run --only
design,bench``), and the mutant draw of this RTL catches 28 of 30 and 18 of
20 (``signoff run --only design,bench,mutants -j 4``, 557 s)::

    PASS  mutants      2 of 2 items passed, 557 s
    93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

Two later rounds on the same paths measured -0.09 and -0.13 ns, within the
spread that placement alone gives from one run to the next, so they were not
taken. The paths left sit at the repair's limit: legalization loses 0.03 to
0.12 ns on them, and ``repair_timing`` builds high-fanout trees as series
chains of ``sg13g2_buf_1``. The registered-ahead selects rest on sequencing
arguments that the unit tests and the bench exercise but that nothing proves
formally.
