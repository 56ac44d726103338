Manosque-CFE reference model
============================

The reference model computes every soft value and report bit of a burst
exactly as the block does, from the section *Numerical definition* of the
Manosque-CFE specification. It is written in Python 3 with numpy, on integers
only. The RTL unit tests and the top-level testbench compare against it.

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
                                              lanes=LANES, a1=False)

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
       ``c`` and ``e`` for lags -1 to 5, ``E`` and ``G`` for windows -1 to 1, ``window`` (the equalizer's
       window *d*), ``Y``, ``residual`` (*ρ*, in 1/16 of the units of *Y*)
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
The fitted window *f*, on which the residual is taken, is not written out.
You find it from ``E``: it starts as 0, and -1 and then 1 replace it only
with strictly more energy.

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

It writes the same files every time, in about 40 s. ``tests/cases/README.txt``
gives the file format, and each case's ``bursts.txt`` describes its bursts
with the model's winner, window, rounds and last update. After a rerun,
``git diff --stat tests/cases`` must show no change unless you changed the
model or the generator on purpose.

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
     - one GMSK burst whose round-1 \|\ *U*\| (770) is equal to, one below and one above ``THRESHOLD``
   * - ``equal_residuals``
     - 2
     - all-zero samples (every word 0, lane 4 wins), and a burst whose lanes 1 and 2 tie at the lowest
       residual (3914), so lane 2 wins by the tie order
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

An exact tie of two residuals is rare, and the tie in ``equal_residuals`` is
found after 26,337 draws. The generator screens the draws with its own
vectorized copy of the lanes' fit (``lane_residuals``) and confirms the tie
with the model. It stops with an error if the screen and the model disagree
at every 64th draw or on the tie itself. If you change the lanes' fit in the
model, change ``lane_residuals`` with it.

Self-test
---------

Run ``python3 model/test_model.py`` (or ``python3 -m pytest model`` where
pytest is installed). It checks that every training kernel has a periodic
autocorrelation of 16 at lag 0 and 0 at lags 1 to 6, with the code's cyclic
head and tail, and that the 129-entry sine table matches its formula. A
noise-free burst at zero offset must leave lane 4 a residual of at most 64
and below 1/16 of every other lane's, at four carrier phases, and must be
detected without error in all three rounds. A strong early path (GMSK, 0.70
at delay 0 and 0.75 at delay 2) must stay inside the equalizer's window. A
loud guard must leave the outputs unchanged, and the compare must follow the
tie order and the A1 margin. The test also runs the equalizer, the traceback
and the soft values of four bursts through direct loops written from the
specification's formulas and requires equal results, and captures a burst
from a stimulus with a restart and extra samples.

Results
-------

All figures below come from one run of::

    python3 model/evaluate.py --out build/eval12/evaluation.json

with its defaults (seed 2024, 30 bursts a point), on the model of commit
1780487 (``model/cfe_model.py`` and ``model/burst.py`` with ``LANES`` = 6)
and the ``model/evaluate.py`` committed with this text, whose winner sweep
takes the nearest of the six lanes. ``--out`` names the JSON file
(``build/model/evaluation.json`` when it is left out). The run prints every
table, writes the figures and the winner, offset error, rounds and
detected-bit errors of every burst to that file, and took 31 s, 48 ms a
burst for the 480 bursts that it runs through the search and the rounds.
Unless stated otherwise the bursts use ``CONTROL`` = 0, ``THRESHOLD`` =
0x800 (the reset value), an RMS level of 450 and a silent guard, and the
offset is drawn uniformly from -1200 to +900 Hz.
Bits are counted over the 116 (GMSK) or 348 (8PSK) data bits of each burst,
with each 8PSK symbol's bits by the GSM/EDGE symbol mapping.
A soft value's sign counts as a 1 bit when it is negative.

The six lanes lie at -1000 to +250 Hz in steps of 250 Hz. A burst above
about +375 Hz therefore starts the rounds from lane 5, up to 650 Hz from its
true offset at +900 Hz, while no burst at the bottom of the range starts
more than 200 Hz from lane 0.

Bit errors
~~~~~~~~~~

Random five-tap Rayleigh channels with a decaying profile, timing -1 to +1:

==========  ========  ======  ============  =============  ===========
Modulation  SNR (dB)  Bursts  Round 1 bits  Detected bits  Soft signs
==========  ========  ======  ============  =============  ===========
GMSK        12        30      9.20e-03      0 (of 3480)    0 (of 3480)
GMSK        18        30      1.72e-03      0 (of 3480)    0 (of 3480)
GMSK        24        30      4.02e-03      0 (of 3480)    0 (of 3480)
GMSK        30        30      2.87e-04      0 (of 3480)    0 (of 3480)
8PSK        12        30      1.75e-01      1.68e-01       1.66e-01
8PSK        18        30      6.99e-02      5.19e-02       5.11e-02
8PSK        24        30      8.25e-02      7.54e-02       7.59e-02
8PSK        30        30      7.36e-02      6.53e-02       6.49e-02
==========  ========  ======  ============  =============  ===========

GMSK is detected without error at every SNR, and the later rounds remove
the round-1 errors at all four SNRs. 8PSK still loses many bits, and its
rate at 24 and 30 dB is higher than at 18 dB. Most of its errors fall in
bursts whose offset the search and the rounds leave more than 100 Hz off
(see below).

Offset error and rounds
~~~~~~~~~~~~~~~~~~~~~~~

The reported offset against the true offset, over the bursts of the table
above:

==========  ======  =========  ===========  ===============  ============  =============  ================
Modulation  Bursts  Mean (Hz)  Spread (Hz)  Median abs (Hz)  Within 50 Hz  Beyond 100 Hz  Rounds 1 / 2 / 3
==========  ======  =========  ===========  ===============  ============  =============  ================
GMSK        120     +0.8       18.5         6.1              98%           0              22 / 73 / 25
8PSK        120     -54.3      235.6        27.4             56%           47             62 / 37 / 21
==========  ======  =========  ===========  ===============  ============  =============  ================

Every GMSK burst ends within 100 Hz, including the 33 that lane 5 wins, and
most converge in round 2. 47 of the 8PSK bursts end more than 100 Hz off
(23 of 30 at 12 dB, 9 at 18 dB, 8 at 24 dB and 7 at 30 dB), and they hold
85% of the 3767 detected-bit errors. 36 of them finish after one round,
because the update measured on their wrongly detected symbols stays within
``THRESHOLD``. The rounds do not pull such a burst in, so an 8PSK burst
depends on the search landing close to its offset.

Lane 5 wins 20 of these 47 bursts, and 17 of them report an offset 147 to
589 Hz below the true one, as a burst above the top lane does. They are 12
of the 15 bursts that end beyond 100 Hz at 24 and 30 dB and hold 486 of the
787 and 480 of the 682 detected-bit errors there, which is why the 8PSK
error rate stops falling above 18 dB.

The GMSK spread of 18.5 Hz is set by the threshold. A second run with
``python3 model/evaluate.py --threshold 0x200 --out build/eval12/t/evaluation.json``
gives GMSK rounds of 5 / 55 / 60 and a GMSK spread of 15.5 Hz, while 46 of
the 8PSK bursts still end beyond 100 Hz. Only 12 of them finish after one
round, so the lower threshold runs more rounds on the others without
pulling them in.

Winner compare and the A1 margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight bursts an offset, GMSK and 8PSK alternately, channel [1, 0.3, 0.1],
25 dB, RMS 1200. The columns count the bursts in which the nearest lane and
lane 4 win, without (A0) and with (A1) the margin. The last two columns
repeat the bursts without noise, drawn from a generator of their own. At
selected offsets:

===========  ============  ==========  ==========  =========  =========  ====================  ===================
Offset (Hz)  Nearest lane  A0 nearest  A1 nearest  A0 lane 4  A1 lane 4  No noise: A0 nearest  No noise: A1 lane 4
===========  ============  ==========  ==========  =========  =========  ====================  ===================
-1200        0             8/8         8/8         0/8        0/8        8/8                   0/8
-1000        0             5/8         5/8         0/8        0/8        8/8                   0/8
-800         1             5/8         5/8         0/8        0/8        8/8                   0/8
-600         2             1/8         1/8         0/8        0/8        8/8                   0/8
-400         2             7/8         7/8         0/8        0/8        8/8                   0/8
-300         3             5/8         2/8         0/8        3/8        8/8                   2/8
-250         3             6/8         1/8         2/8        7/8        8/8                   5/8
-200         3             6/8         1/8         1/8        6/8        8/8                   8/8
-150         3             5/8         1/8         3/8        7/8        8/8                   8/8
-100         4             7/8         8/8         7/8        8/8        8/8                   8/8
-50          4             4/8         7/8         4/8        7/8        8/8                   8/8
+0           4             7/8         8/8         7/8        8/8        8/8                   8/8
+50          4             5/8         6/8         5/8        6/8        8/8                   8/8
+100         4             5/8         7/8         5/8        7/8        8/8                   8/8
+150         5             7/8         3/8         1/8        5/8        8/8                   8/8
+200         5             5/8         2/8         3/8        6/8        8/8                   8/8
+250         5             6/8         5/8         2/8        3/8        8/8                   2/8
+300         5             8/8         6/8         0/8        2/8        8/8                   1/8
+400         5             8/8         5/8         0/8        3/8        8/8                   0/8
+600         5             8/8         8/8         0/8        0/8        8/8                   0/8
+800         5             8/8         8/8         0/8        0/8        8/8                   0/8
===========  ============  ==========  ==========  =========  =========  ====================  ===================

Without noise the A0 compare picks the nearest lane in every burst at every
offset of the grid. At 25 dB the noise in the 16-sample residual often
decides between neighbouring lanes near the middle between them (1 of 8 at
-600 Hz), and sometimes even close to a lane (4 of 8 at -50 Hz). Lane 5 has
no neighbour above it, so A0 picks it in every burst from +300 to +900 Hz.

Without noise A1 makes lane 4 win every burst from -200 to +200 Hz. It
still wins 5 and 2 of 8 at -250 and +250 Hz, where lane 3 or lane 5 matches
the offset exactly, and 2 and 1 of 8 at -300 and +300 Hz. The crossover
therefore lies near 250 Hz, where the specification expects about 210 Hz.
At 25 dB lane 4 wins 5 to 7 of 8 bursts from
150 to 200 Hz either side. The evaluation runs the rounds with A0 only, so
the bit errors of 8PSK bursts that A1 hands to lane 4 from 150 to 250 Hz off
are not measured. ``tests/cases/a1_margin/winners.txt`` gives the same sweep
in 25 Hz steps.

8PSK on the flat and the two-path channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Through the whole chain, at -100 to +100 Hz:

========  ========  ======  ============  =============  ==========
Channel   SNR (dB)  Bursts  Round 1 bits  Detected bits  Soft signs
========  ========  ======  ============  =============  ==========
flat      20        30      3.42e-02      8.91e-03       8.91e-03
flat      25        30      1.17e-02      3.54e-03       3.54e-03
flat      30        30      1.05e-03      2.87e-04       2.87e-04
two-path  20        30      5.97e-02      4.43e-02       4.43e-02
two-path  25        30      2.21e-02      9.00e-03       9.00e-03
two-path  30        30      6.03e-03      6.61e-03       6.61e-03
========  ========  ======  ============  =============  ==========

To see the trellis alone, the same channels at 0 Hz are equalized from lane
4's copy with lane 4's own fit:

========  ========  ======  =============
Channel   SNR (dB)  Bursts  Detected bits
========  ========  ======  =============
flat      20        30      2.87e-03
flat      25        30      9.58e-05
flat      30        30      9.58e-05
two-path  20        30      4.12e-03
two-path  25        30      4.98e-03
two-path  30        30      3.93e-03
========  ========  ======  =============

At 30 dB the flat channel falls to 2.87e-04 through the chain and to
9.58e-05 (1 bit of 10,440) from lane 4 alone. The two-path channel stays
near 4e-03 from lane 4 alone at every SNR and ends at 6.61e-03 through the
chain, because its late echo is left to decision feedback. That is the known
weakness of the 8-state trellis.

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
0      4       +7852      -1.4            -33.1          -35.4          60              17
1      5       -7182      +0.2            -29.0          -35.0          63              14
2      4       +8285      -0.9            -28.8          -33.4          75              15
3      4       +8138      -0.4            -28.8          -33.8          69              14
4      4       +6893      +0.2            -34.7          -34.8          68              16
5      4       +7994      +0.7            -30.1          -33.6          73              16
=====  ======  =========  ==============  =============  =============  ==============  ==============

Over the 20 bursts the round-2 taps turn by -0.2 degrees on average, so the
mid-burst reference holds. The misfit improves from -30.9 dB to -34.5 dB,
and the branch error falls from 64 to 14, below round 1's in 20 of 20
bursts.

Guard energy
~~~~~~~~~~~~

Twenty bursts, GMSK and 8PSK, each run with a silent guard and with guard
noise 30 dB above the burst, give equal soft words and reports in all 20.
The model reads no guard sample, so this holds for every burst.

Before the correction
~~~~~~~~~~~~~~~~~~~~~

The same evaluation on the model of commit ee8f789 (eight lanes, with its
own ``evaluate.py`` and ``burst.py``, ``THRESHOLD`` 0x200) showed a winner
compare close to random (the nearest lane won 0 to 5 of 8 bursts) and
round-2 taps with a misfit of -15.9 dB against round 1's -28.6 dB. The lane
residual is now taken sample by sample on one fixed window, the phase is
rounded onto a 129-entry table, and the refit corrects the round's taps with
the remaining error. 8PSK on the flat channel at 30 dB went from 6.48e-02 to
2.87e-04 detected-bit error rate, and round 2's branch error at +125 Hz from
below round 1's in 2 of 20 bursts to 20 of 20. At the same ``THRESHOLD`` of
0x200 the GMSK offset spread is 15.5 Hz against 15.3 Hz then. It is 18.5 Hz
in the main run, because ``THRESHOLD`` now resets to 0x800.
