Run r02: first synthesis of the whole block
===========================================

The first synthesis of the full RTL at ``LANES`` = 8 (``make synth``, flow
synthesis with ABC mapped for delay, commit ``fd32c3f`` with the first lane)
gave 125,000 cells, of which a lane took 8,700 and the equalizer 49,000,
against a plan of 33,000 in all. Synthesized alone with an area-mapped ABC
the lane was 5,325 cells and 587 flops, and the equalizer 25,575 cells and
3,257 flops.

Diagnosis: the lane held its seven taps, energies and a carry-save
derotator in flops, and used two multipliers where the schedule allows one.
The equalizer's control held state in flops that is read once a symbol or a
round.

Fix for the lane (commit ``d1f9534``): one multiplier used four times a
sample, the broadcast slowed to one sample every four cycles, and the fit's
window sums and frequency word kept in the copy SRAM.

.. list-table::
   :header-rows: 1

   * - Lane, synthesized alone (area-mapped ABC)
     - ``bd77782``
     - ``d1f9534``
   * - Cells
     - 5,325
     - 3,174
   * - Flops
     - 587
     - 315
   * - Area (um2, without the SRAM)
     - 75,198
     - 43,489
   * - Worst setup slack at 7.211 ns, unplaced
     - +0.69 ns
     - +0.20 ns

The search grows from about 650 to 1,270 cycles, and the bench's
``burst_cycles`` from 9,525 to 10,644, under the limit of 12,000. The
equalizer's reduction is the next change.
