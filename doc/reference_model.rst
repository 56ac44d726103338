Reference model
===============

The reference model computes every soft value and report bit of a burst
exactly as the block does, from the section *Numerical definition* of the
specification. It is written in Python 3 with numpy, on integers only, and
takes about 0.1 s a burst with three rounds. The RTL unit tests and the
top-level testbench compare against it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/cfe_model.py``
     - derotation, lane fit, winner compare, DFSE, traceback, re-estimator, soft values, rounds, report
   * - ``model/burst.py``
     - GMSK and 8PSK normal bursts through a five-tap channel, with offset, noise and guard energy
   * - ``model/gen_cases.py``
     - the testbench cases in ``tests/cases``
   * - ``model/evaluate.py``
     - the figures of this document
   * - ``model/test_model.py``
     - the self-test

Running the model
-----------------

From Python you call one function per burst::

    soft_words, report, trace = process_burst(samples, mod, tsc, burst_id,
                                              force_rounds, threshold,
                                              lanes=8, a1=False)

``samples`` holds the 156 captured (I, Q) pairs as 12-bit signed integers.
``force_rounds`` is the ``FORCE_ROUNDS`` bit, ``threshold`` the 16-bit
``THRESHOLD``, ``lanes`` is ``LANES`` (6 to 9), and ``a1`` applies the
Respin A1 margin to lane 4's compare word. The soft words are those of the
last round, packed as on the soft-bit port, and the report is the 32-bit
report word.

To compare a unit's intermediates, write the trace of one burst of a case
as JSON::

    python3 model/cfe_model.py --trace tests/cases/psk_125hz --burst 1 --out psk.json

The burst index counts bursts in stimulus order from 0. The model reads
``CONTROL``, ``THRESHOLD`` and ``LANES`` from the case's ``case.hex`` and
captures the bursts from ``stimulus.hex`` as the sample port does, so extra
samples without ``smp_first`` are dropped. Add ``--a1`` for the A1 compare.

.. list-table:: Trace fields
   :header-rows: 1

   * - Field
     - Contents
   * - ``lane[k]``
     - ``frequency_word``, ``start_phase`` (*P*\ :sub:`0`), ``copy`` (words 0 to 155), ``copy_taps`` (words 160 to 166),
       ``c`` and ``e`` for lags -1 to 5, ``E`` and ``G`` for windows -1 to 1, ``window``, ``Y``, ``residual``
   * - ``words``, ``winner``, ``window``
     - compare word of each lane, the winning lane and its window *d*
   * - ``rounds[r]``
     - ``frequency_word``, ``copy``, ``taps`` used by the round, ``decisions`` (one traceback word a symbol,
       state *q* in bits 3\ *q* + 2 to 3\ *q*), ``final_metrics``, ``detected`` (symbol index 0 to 7, GMSK
       bit *b* as 4\ *b*), ``h1``, ``h2``, ``Pi``, ``U``, ``above``, ``refitted``, ``soft``, ``correction`` (*C*
       after the update, 24 bits)
   * - ``offset``, ``report``, ``soft_words``
     - reported offset, report word, packed soft words
   * - ``samples``
     - the captured samples

Complex values are ``[I, Q]`` pairs, and SRAM words are unsigned integers.

Bursts and test cases
---------------------

``model/burst.py`` modulates GMSK in its linearized form (*a* = 1 - 2\ *b*
turned by pi/2 a symbol) and 8PSK turned by 3 pi/8 a symbol, with the tails
and training code in place and silence outside symbols 0 to 147. The burst
then passes a five-tap complex channel with a timing offset of -1, 0 or +1
symbol, is turned by the carrier offset, scaled to a complex RMS level, and
receives white Gaussian noise at the chosen SNR (signal power to noise
power a sample). The eight guard samples are silent or hold noise at a
chosen level against the burst. The samples are then rounded and saturated
to 12 bits. Every draw comes from a seeded numpy generator, so a burst is
reproduced exactly from its seed and settings.

You regenerate the cases with::

    python3 model/gen_cases.py

It writes the same files every time, in about 15 s. ``tests/cases/README.txt``
gives the file format, and each case's ``bursts.txt`` describes its bursts
with the model's winner, window, rounds and last update.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Bursts
     - Contents
   * - ``workload``
     - 10
     - GMSK and 8PSK alternately, all eight codes, -1200 to +900 Hz on and between the lanes, random
       channels and timing, 12 to 25 dB, random guard energy, ``CONTROL`` = 1
   * - ``converge``
     - 6
     - two bursts each finishing after one, two and three rounds, ``CONTROL`` = 0, with extra samples around
       some bursts
   * - ``psk_125hz``
     - 2
     - 8PSK at +125 Hz, three rounds
   * - ``guard_silent``, ``guard_loud``
     - 2 each
     - the same GMSK and 8PSK bursts with a silent guard and with guard noise 30 dB above the burst
   * - ``threshold_equal``, ``threshold_below``, ``threshold_above``
     - 1 each
     - one GMSK burst whose round-1 \|\ *U*\| (798) is equal to, one below and one above ``THRESHOLD``
   * - ``equal_residuals``
     - 2
     - all-zero samples (every word 0, lane 4 wins), and a burst whose lanes 0 to 3 tie at residual 0, so
       lane 3 wins by the tie order
   * - ``saturated``
     - 2
     - GMSK and 8PSK at an RMS level of 5000, clipped to full scale
   * - ``psk_flat``, ``psk_two_path``
     - 3 each
     - 8PSK on the channels [0.28, 1, 0.28, 0, 0] and [1, 0.25, 0, 0, 0.85], 25 dB
   * - ``reset_traffic``
     - 12
     - mixed bursts at 20 dB with extra samples around some of them, for the reset and stall runs
   * - ``a1_margin``
     - 264
     - model only: ``winners.txt`` lists the A0 and A1 winners for -400 to +400 Hz in 25 Hz steps

Self-test
---------

Run ``python3 model/test_model.py`` (or ``python3 -m pytest model`` where
pytest is installed). It checks that every training kernel has a periodic
autocorrelation of 16 at lag 0 and 0 at lags 1 to 6, with the code's cyclic
head and tail, that the sine table matches its formula, that a noise-free
burst at zero offset leaves residual 0 in lane 4 and is detected without
error, that a loud guard leaves the outputs unchanged, and that the compare
follows the tie order and the A1 margin. It also runs the equalizer, the
traceback and the soft values of four bursts through direct loops written
from the specification's formulas and requires equal results, and captures
a burst from a stimulus with a restart and extra samples.

Results
-------

All figures below come from::

    python3 model/evaluate.py

with its defaults (seed 2024, 30 bursts a point), in about 30 s. Unless
stated otherwise the bursts use ``CONTROL`` = 0, ``THRESHOLD`` = 0x200, an
RMS level of 450 and a silent guard, and the offset is drawn uniformly from
-1200 to +900 Hz. Bits are counted over the 116 (GMSK) or 348 (8PSK) data
bits of each burst. A soft value's sign counts as a 1 bit when it is
negative.

Bit errors
~~~~~~~~~~

Random five-tap Rayleigh channels with a decaying profile, timing -1 to +1:

==========  ========  ======  ============  =============  ===========
Modulation  SNR (dB)  Bursts  Round 1 bits  Detected bits  Soft signs
==========  ========  ======  ============  =============  ===========
GMSK        12        30      5.55e-02      0 (of 3480)    8.62e-04
GMSK        18        30      4.22e-02      0 (of 3480)    0 (of 3480)
GMSK        24        30      4.66e-02      0 (of 3480)    0 (of 3480)
GMSK        30        30      9.77e-03      0 (of 3480)    0 (of 3480)
8PSK        12        30      2.60e-01      2.40e-01       2.41e-01
8PSK        18        30      1.77e-01      1.68e-01       1.68e-01
8PSK        24        30      1.43e-01      1.31e-01       1.30e-01
8PSK        30        30      1.59e-01      1.61e-01       1.60e-01
==========  ========  ======  ============  =============  ===========

GMSK recovers in the later rounds from a winner that is several lanes away.
8PSK does not, because a burst left more than about 150 Hz off turns by more
than pi/8 at its ends, and the search rarely lands that close (see *Winner
compare*).

Offset error and rounds
~~~~~~~~~~~~~~~~~~~~~~~

The reported offset against the true offset, over the bursts of the table
above:

==========  ======  =========  ===========  ===============  ============  ================
Modulation  Bursts  Mean (Hz)  Spread (Hz)  Median abs (Hz)  Within 50 Hz  Rounds 1 / 2 / 3
==========  ======  =========  ===========  ===============  ============  ================
GMSK        120     +1.0       15.3         6.9              99%           3 / 40 / 77
8PSK        120     +77.5      488.3        193.0            33%           14 / 21 / 85
==========  ======  =========  ===========  ===============  ============  ================

Most bursts run three rounds because the update keeps a noise of about
1,000 units (16 Hz), twice the default threshold. The half-burst fits are
correlations with the detected symbols, so with random data every tap
picks up cross terms of about 1/8 of the main tap.

Winner compare
~~~~~~~~~~~~~~

Eight bursts an offset, GMSK and 8PSK alternately, channel [1, 0.3, 0.1],
25 dB, RMS 1200. The columns count the bursts in which the nearest lane and
lane 4 win, without (A0) and with (A1) the margin, at selected offsets:

===========  ============  ==========  ==========  =========  =========
Offset (Hz)  Nearest lane  A0 nearest  A1 nearest  A0 lane 4  A1 lane 4
===========  ============  ==========  ==========  =========  =========
-1200        0             4/8         4/8         1/8        1/8
-1000        0             4/8         4/8         1/8        1/8
-800         1             0/8         0/8         1/8        1/8
-600         2             2/8         2/8         2/8        2/8
-400         2             0/8         0/8         4/8        4/8
-250         3             2/8         2/8         2/8        2/8
-200         3             2/8         2/8         4/8        4/8
-150         3             0/8         0/8         3/8        4/8
-100         4             2/8         3/8         2/8        3/8
-50          4             4/8         4/8         4/8        4/8
+0           4             4/8         4/8         4/8        4/8
+50          4             5/8         5/8         5/8        5/8
+100         4             2/8         3/8         2/8        3/8
+150         5             0/8         0/8         1/8        2/8
+200         5             2/8         2/8         2/8        3/8
+250         5             1/8         1/8         5/8        5/8
+400         6             1/8         1/8         3/8        3/8
+600         6             2/8         2/8         5/8        5/8
+800         7             4/8         4/8         2/8        2/8
===========  ============  ==========  ==========  =========  =========

The A1 margin moves lane 4 wins up between 100 and 200 Hz, as the
specification intends, but the A0 compare is far from its intended
behaviour. Two properties of the lane fit dominate it:

* Each lag *m* is correlated over its own samples 66 + *m* to 81 + *m*,
  while *Y* sums samples 68 to 83. With any offset error,
  *Y* - 16 *E*\ :sub:`d` is then no least-squares residual and is often
  negative, so the clamp to 0 makes several lanes tie and the tie order
  decides.
* sq12 floors each component after the shift by 4, which rounds positive and
  negative values differently. At an RMS level of 400 that is about 0.5% of
  *Y*, against 0.07% for an offset error of 250 Hz.

Because of the second, a noise-free burst leaves exactly 0 in lane 4 only at
some carrier phases. The self-test uses such phases.

8PSK on the flat and the two-path channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Through the whole chain, at -100 to +100 Hz:

========  ========  ======  ============  =============  ==========
Channel   SNR (dB)  Bursts  Round 1 bits  Detected bits  Soft signs
========  ========  ======  ============  =============  ==========
flat      20        30      1.61e-01      1.45e-01       1.45e-01
flat      25        30      1.22e-01      1.03e-01       1.03e-01
flat      30        30      7.76e-02      6.48e-02       6.43e-02
two-path  20        30      1.18e-01      1.14e-01       1.14e-01
two-path  25        30      1.01e-01      7.88e-02       7.86e-02
two-path  30        30      5.24e-02      4.61e-02       4.61e-02
========  ========  ======  ============  =============  ==========

Here the search hides the trellis. To see the trellis alone, the same
channels at 0 Hz are equalized from lane 4's copy with lane 4's own fit:

========  ========  ======  =============
Channel   SNR (dB)  Bursts  Detected bits
========  ========  ======  =============
flat      20        30      2.59e-03
flat      25        30      1.15e-03
flat      30        30      9.58e-05
two-path  20        30      4.12e-03
two-path  25        30      4.89e-03
two-path  30        30      3.93e-03
========  ========  ======  =============

With the late echo left to decision feedback, the two-path channel stays
near 4e-3 as the SNR rises, while the flat channel falls to 1e-4 at 30 dB.
That is the known weakness of the 8-state trellis.

8PSK at +125 Hz
~~~~~~~~~~~~~~~

Twenty bursts on the channel [1, 0.35, 0.1] at 25 dB with three rounds. The
tap turn is the angle between the round-1 and the round-2 taps. The misfit
is the part of the taps' energy that no complex multiple of the true channel
explains. The branch error is the mean sq10 error of the copy against the
round's taps and detected symbols over symbols 0 to 147. The first six
bursts:

=====  ======  =========  ==============  =============  =============  ==============  ==============
Burst  Winner  Round-1 U  Tap turn (deg)  Misfit 1 (dB)  Misfit 2 (dB)  Branch error 1  Branch error 2
=====  ======  =========  ==============  =============  =============  ==============  ==============
0      7       -1023      -0.7            -24.2          -19.5          208             240
1      2       +2664      +0.3            -23.8          -19.6          271             259
2      3       +998       +2.2            -27.5          -19.0          228             251
3      1       +1328      +0.5            -26.1          -14.0          295             323
4      7       -1564      -0.1            -23.9          -14.2          311             358
5      7       +1669      -1.1            -25.1          -15.8          296             333
=====  ======  =========  ==============  =============  =============  ==============  ==============

Over the 20 bursts the round-2 taps turn by +0.1 degrees on average, so the
shared mid-burst reference holds, where separate references would turn them
by about 13 degrees. The misfit grows from -28.6 dB to -15.9 dB, and the
branch error from 170 to 213, below round 1's in only 2 of 20 bursts. The
refit's cross terms cost more than the corrected offset gains.

Guard energy
~~~~~~~~~~~~

Twenty bursts, GMSK and 8PSK, each run with a silent guard and with guard
noise 30 dB above the burst, give equal soft words and reports in all 20.
The model reads no guard sample, so this holds for every burst.
