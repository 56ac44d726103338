Run r01: reference model evaluation of the first numerical definition
=====================================================================

The reference model was written from the first numerical definition and run
with ``python3 model/evaluate.py`` at commit ``ee8f789``. 8PSK came out near a
bit error rate of 0.1 at every SNR, while the same equalizer fed with lane 4's
own fit at 0 Hz reached 1e-4. The search, not the equalizer, was at fault.

Lines from the run::

    8PSK        30        30      1.59e-01      1.61e-01       1.60e-01
    flat      30        30      7.76e-02      6.48e-02       6.43e-02
    over 20 bursts: ... branch error 170 then 213, round 2 below round 1 in 2 of 20

Diagnosis, from per-lane residuals of noise-free bursts:

* Each lag was correlated over its own 16 samples, while the training energy
  used samples 68 to 83, so the residual was not a least-squares residual. It
  was clamped at 0 in many lanes, and the tie order picked the winner.
* The residual was formed as the training energy less 16 times the captured
  energy, with taps rounded to 1/16 before squaring. That difference loses
  the 0.02% of the energy by which neighbouring lanes differ.
* A lane could choose a window with up to 1/16 less energy for the trellis's
  sake, and its residual then rose by far more than an offset error adds, so
  lanes were compared on different fits.
* The half-burst refit correlated the samples, not the error, so each tap
  picked up the others at about -18 dB, and round 2 was worse than round 1.
* The truncated phase put a zero-offset lane on the sine table's bin edges,
  where a tiny correction moved half the burst by a bin.

Fix (commit ``9d5a749``, specification sections Derotation, Fit in each lane,
Winner compare and Re-estimator): one window for every lag; a residual
computed sample by sample on the fitted window, with the equalizer's window
chosen separately; rounded squares; a rounded phase onto a 129-entry table;
a refit that corrects the round's taps with the remaining error.

.. list-table::
   :header-rows: 1

   * - Figure (``model/evaluate.py``)
     - ``ee8f789``
     - ``9d5a749``
   * - 8PSK flat channel, 30 dB, detected-bit error rate
     - 6.48e-2
     - 2.87e-4
   * - +125 Hz bursts with round 2's branch error below round 1's
     - 2 of 20
     - 20 of 20
   * - GMSK detected-bit errors, 12 to 30 dB
     - 0
     - 0

Not measured: the effect on random five-tap channels beyond the table in the
reference model document, where 8PSK still ends more than 100 Hz off in 38
of 120 bursts (the known weakness).
