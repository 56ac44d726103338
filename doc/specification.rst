Manosque-CFE specification
==========================

The block estimates the carrier frequency offset and the channel of each GSM or
EDGE normal burst, equalizes the burst, and hands its soft bits to the channel
decoder. It sits in the receive spine between the channel filter and the
decoder. It is one flat level, ``cfe``, in IHP SG13G2 at 138.67 MHz, with
``LANES`` + 4 single-port SRAMs of 256 words of 32 bits
(``RM_IHPSG13_1P_256x32_c2_bm_bist``). ``LANES`` may be 6 to 9 and is 6, which
covers offsets from -1000 Hz to +250 Hz on the grid (section *Sizes*).

The ports and ring registers are given in *Manosque-CFE interface*. This
document gives the function, exactly enough for the reference model
(``model/cfe_model.py``) to compute every soft value and report bit for bit,
and then the schedule, clocks, resets, floorplan and margins.

Data flow
---------

A burst is 156 complex samples, one a symbol. The filter delivers them over
the sample port, and they are written into one bank of the ping-pong capture
buffer. While the next burst fills the other bank, the burst is processed in
a search and up to three rounds, one burst at a time.

Symbols 0 to 147 are equalized. Samples 148 to 155 are the guard period. They
are stored but are never read.

.. list-table:: Normal burst
   :header-rows: 1

   * - Symbols
     - Contents
   * - 0 to 2
     - tail, known
   * - 3 to 60
     - data (58 symbols)
   * - 61 to 86
     - training sequence, known
   * - 87 to 144
     - data (58 symbols)
   * - 145 to 147
     - tail, known
   * - 148 to 155
     - guard period, not used

1. **Search.** The capture bank is read once and broadcast to every lane.
   Lane *k* derotates each sample by the modulation's symbol rotation and by
   its hypothesis offset, writes the result to its own copy SRAM, and fits a
   five-tap channel on the training sequence. The winner compare picks the
   lane whose fit leaves the lowest residual.
2. **Round.** The equalizer, an 8-state decision-feedback sequence estimator
   (DFSE), runs over symbols 0 to 147 of the winning copy and writes its
   survivor decisions to the traceback SRAM. The traceback yields the detected
   symbols. The re-estimator refits the taps and measures the remaining
   offset over the detected symbols as the traceback delivers them. Soft
   values are then computed from the copy with the detected neighbours
   cancelled, and are written to the burst's slot of the output bank. Each
   round overwrites the slot.
3. **Convergence.** A round converges when the magnitude of its offset update
   is at most the convergence threshold (ring register ``THRESHOLD``). The
   control bit ``FORCE_ROUNDS`` makes every burst run three rounds. A
   converged burst, or a burst whose third round has ended, is finished.
   Otherwise the winning lane derotates the capture bank again into its copy
   SRAM with its offset corrected, and the next round starts with the
   refitted taps.
4. **Finish.** The output slot is committed to the soft-bit port, the burst
   report is sent, the status snapshot goes to the ring, and the capture bank
   is released.

The winning lane reuses its own derotator for the second derotation, so only
a frequency word travels back from the hub to the lanes.

Numerical definition
--------------------

This section is the reference for the model and the RTL. All arithmetic is
on integers. ``x >>> s`` is an arithmetic right shift (floor division by
2\ :sup:`s`). ``sat_N(x)`` clamps *x* to the signed *N*-bit range. Complex
values are pairs (I, Q). A product of two complex values is the usual one.

Symbols
~~~~~~~

A GMSK symbol is a bit *b* with the value *a* = 1 - 2\ *b*. An 8PSK symbol is
an index *s* from 0 to 7 with the point x(*s*) = exp(j pi *s* / 4), which is
the symbol *l* = *s* of the GSM/EDGE 8-PSK modulation (3GPP TS 45.004,
*Symbol mapping*). It carries the bits (d\ :sub:`3i`, d\ :sub:`3i+1`,
d\ :sub:`3i+2`) that the mapping gives it: 111, 011, 010, 000, 001, 101, 100
and 110 for *s* = 0 to 7. The tail symbols are *b* = 0 (GMSK) and *s* = 0
(8PSK).

The training sequence ``smp_tsc`` selects one of the eight standard 26-bit
GSM training codes. A code bit *c* gives the training symbol *b* = *c*
(GMSK) or *s* = 4\ *c* (8PSK), so either way the training symbol value is
*t* = 1 - 2\ *c* (+1 or -1). Bits 5 to 20 of the code are the 16-bit kernel
*k*\ [0..15], and bits 0 to 4 and 21 to 25 repeat it cyclically. The kernel's
periodic autocorrelation is 16 at lag 0 and 0 at lags 1 to 6, for every code.

.. list-table:: Training codes (bit 0 first)
   :header-rows: 1

   * - TSC
     - Bits 0 to 25
   * - 0
     - 00100101110000100010010111
   * - 1
     - 00101101110111100010110111
   * - 2
     - 01000011101110100100001110
   * - 3
     - 01000111101101000100011110
   * - 4
     - 00011010111001000001101011
   * - 5
     - 01001110101100000100111010
   * - 6
     - 10100111110110001010011111
   * - 7
     - 11101111000100101110111100

Rotation by x(*s*) is free for even *s* (quarter turns). For odd *s* the
value is first turned by pi/4 with the constant 181/256:

* turn(*v*) = (((*v*\ :sub:`I` - *v*\ :sub:`Q`) * 181 + 128) >>> 8,
  ((*v*\ :sub:`I` + *v*\ :sub:`Q`) * 181 + 128) >>> 8), for *v* * x(1)
* unturn(*v*) = (((*v*\ :sub:`I` + *v*\ :sub:`Q`) * 181 + 128) >>> 8,
  ((*v*\ :sub:`Q` - *v*\ :sub:`I`) * 181 + 128) >>> 8), for *v* * conj(x(1))

and then turned by (*s* >> 1) quarter turns, (I, Q) to (-Q, I) for each
forward turn and (I, Q) to (Q, -I) for each backward one. So *v* * x(*s*) is
*v* turned forward (*s* >> 1) times if *s* is even, and turn(*v*) turned
forward (*s* >> 1) times if *s* is odd. A GMSK symbol multiplies by +1 or -1.

Squared errors
~~~~~~~~~~~~~~

Three squared magnitudes are used:

* sq12(*v*) = sat_12((*v*\ :sub:`I` + 8) >>> 4)\ :sup:`2` + sat_12((*v*\ :sub:`Q` + 8) >>> 4)\ :sup:`2`, for energies in the lanes
* sqe(*v*) = sat_12((*v*\ :sub:`I` + 2) >>> 2)\ :sup:`2` + sat_12((*v*\ :sub:`Q` + 2) >>> 2)\ :sup:`2`, for the lanes' residual
* sq10(*v*) = sat_10(*v*\ :sub:`I` >>> 6)\ :sup:`2` + sat_10(*v*\ :sub:`Q` >>> 6)\ :sup:`2`, in the equalizer and for soft values

The lanes round before squaring, because a floor's bias of half a step is
larger than the residual differences that the winner compare must resolve.

Capture
~~~~~~~

Samples are 12-bit signed I and Q. Sample *n* of a burst (0 to 155) is the
*n*-th accepted sample from the one marked ``smp_first``. The burst takes
``smp_mod`` (0 GMSK, 1 8PSK), ``smp_tsc`` and ``smp_id`` from that sample.

Derotation
~~~~~~~~~~

Phases are 24-bit words, 2\ :sup:`24` to a turn. The symbol rotation *R* is
2\ :sup:`22` (pi/2) for GMSK and 3 * 2\ :sup:`20` (3 pi/8) for 8PSK. Lane *k*
has the hypothesis word *F*\ :sub:`k` = (*k* - 4) * 15487, about
(-1000 + 250 *k*) Hz, since one unit is 270833.33 / 2\ :sup:`24` = 0.016143 Hz.
The lane's frequency word is *W* = (*R* + *F*\ :sub:`k` + *C*) mod 2\ :sup:`24`,
where the correction *C* is 0 in the search and the accumulated offset
update in later rounds.

The phase is referred to the middle of the burst, between symbols 73 and 74,
so that a correction leaves the phase there unchanged:

* *P*\ :sub:`0` = ((-147 *W*) mod 2\ :sup:`25`) >> 1
* *P*\ (*n*) = (*P*\ :sub:`0` + *n* *W*) mod 2\ :sup:`24`
* *p* = ((*P*\ (*n*) + 2\ :sup:`14`) >> 15) mod 512, the phase rounded to 9 bits
* quadrant *q* = *p* >> 7, index *i* = *p* mod 128

The sine table is *T*\ [*i*] = round(2047 sin(2 pi *i* / 512)) for *i* from 0
to 128 (round half away from zero). The phase is rounded, not truncated,
because a frequency word that is a multiple of 2\ :sup:`15` (lane 4 with no
correction) would otherwise put every sample on a bin edge, where a tiny
correction moves half the burst by a whole bin. Sine *σ* and cosine *κ* of
the phase are:

.. list-table::
   :header-rows: 1

   * - *q*
     - *σ*
     - *κ*
   * - 0
     - *T*\ [*i*]
     - *T*\ [128 - *i*]
   * - 1
     - *T*\ [128 - *i*]
     - -*T*\ [*i*]
   * - 2
     - -*T*\ [*i*]
     - -*T*\ [128 - *i*]
   * - 3
     - -*T*\ [128 - *i*]
     - *T*\ [*i*]

The copy sample is *y*\ [*n*] = (((*I* *κ* + *Q* *σ*) + 128) >>> 8,
((*Q* *κ* - *I* *σ*) + 128) >>> 8), 16 bits each. Its magnitude never
exceeds 23,150, so no saturation is needed.

Fit in each lane
~~~~~~~~~~~~~~~~

Every correlation uses the same 16 samples, *y*\ [68] to *y*\ [83], so that
the fit is one least-squares problem. For each lag *m* from -1 to 5:

* *c*\ [*m*] = (Σ\ :sub:`i=0..15` *t*\ [(*i* + 2 - *m*) mod 16] *y*\ [68 + *i*] + 8) >>> 4, per component,
  with *t*\ [*i*] = 1 - 2 *k*\ [*i*] the kernel's training values
* *e*\ [*m*] = sq12(*c*\ [*m*])

Because the kernel's periodic autocorrelation is zero at lags 1 to 6, *c*\ [*m*]
is the least-squares tap at delay *m*. For each window *d* from -1 to 1, the
captured energy is *E*\ :sub:`d` = Σ\ :sub:`j=0..4` *e*\ [*d* + *j*] and the energy of
its first two taps is *G*\ :sub:`d` = *e*\ [*d*] + *e*\ [*d* + 1].

*Fitted window.* The fitted window *f* holds the most energy. It starts as
0 and is replaced by -1 and then by 1 only where that window's energy is
strictly larger. The residual is that of the fitted window, so every lane is
judged by its own best fit.

*Equalizer's window.* The window *d* that the equalizer uses starts as *f*.
Each other window *c*, in the order -1, 0, 1, whose energy is at least
*E*\ :sub:`f` - (*E*\ :sub:`f` >> 4) replaces *d* where *G*\ :sub:`c` > *G*\ :sub:`d`.
So the energy of the first two taps, which the 8PSK trellis covers, decides
only between nearly equal windows, and a strong early path is never pushed
out of the fit.

The lane's taps are *h*\ :sub:`j` = *c*\ [*d* + *j*] for *j* from 0 to 4, and the
equalizer models *y*\ [*n* + *d*] as Σ\ :sub:`j` *h*\ :sub:`j` x(*a*\ [*n* - *j*]).

*Residual.* With *τ*\ [*x*] the training value of burst symbol *x* (61 to 86),

* *ρ* = Σ\ :sub:`u=68..83` sqe(*y*\ [*u*] - Σ\ :sub:`j=0..4` *c*\ [*f* + *j*] *τ*\ [*u* - *f* - *j*])
* *Y* = Σ\ :sub:`u=68..83` sq12(*y*\ [*u*]), the training energy

The residual is computed sample by sample, not as *Y* less the captured
energy, because that difference loses the 0.02% of the energy by which
neighbouring lanes differ. *ρ* is in units of 1/16 of *Y*'s.

The lane writes *c*\ [-1] to *c*\ [5] to words 160 to 166 of its copy SRAM
(I in bits 31:16, Q in 15:0), so the winner's taps are read from there.

Winner compare
~~~~~~~~~~~~~~

The compare word of lane *k* is its residual above the lowest, scaled by the
training energy *Y*\ :sub:`4` of lane 4:

* Δ\ :sub:`k` = *ρ*\ :sub:`k` - min\ :sub:`j` *ρ*\ :sub:`j`
* *w*\ :sub:`k` = min(65535, floor(Δ\ :sub:`k` 2\ :sup:`19` / *Y*\ :sub:`4`)) if *Y*\ :sub:`4` > 0,
  otherwise 0 if Δ\ :sub:`k` = 0 and 65535 if not

The lane with the lowest word wins. Ties go to the lane nearest zero offset,
in the order 4, 3, 5, 2, 6, 1, 7, 0, 8 (lanes that exist): the scan starts
with lane 4 and a lane replaces the best only with a strictly lower word. One
unit of the word is 2\ :sup:`-23` of the training energy (*ρ*'s units are 16
times finer than *Y*'s), so 0x1000 is 0.049%. A lane
that is 1 kHz off leaves about 1.1% (a phase slope of 0.0232 rad a symbol
over the window), so its word saturates.

Respin A1 subtracts 0x1000 from *w*\ :sub:`4`, after the clamp and saturating
at 0, before the compare. With the residual growing as the square of the
offset error, a lane 250 Hz away then wins only when the burst is well past
the midpoint between the two lanes, in place of 125 Hz. A first estimate
puts the new boundary near 210 Hz. The reference model's noise-free sweep
puts it near 250 Hz (*Manosque-CFE reference model*, section *Winner compare and the A1 margin*). That is
the margin. A0 has no subtraction.

Equalizer
~~~~~~~~~

The equalizer works with the winner's taps *h*\ :sub:`0..4` (16-bit complex) and
window *d*. The observation for symbol *n* is *v*\ [*n*] = *y*\ [*n* + *d*] when
0 <= *n* + *d* <= 147. Outside that range there is no observation and every
branch metric of that symbol is 0, so the guard period is never read.

*States.* For 8PSK a state is the last symbol *s*\ [*n*] (8 states), and each
of its eight predecessors is a state *p* = *s*\ [*n* - 1]. For GMSK a state is
the last three bits (bit 2 = *b*\ [*n*], bit 1 = *b*\ [*n* - 1], bit 0 =
*b*\ [*n* - 2]), and its predecessors are *p* = ((*q* mod 4) << 1) + *x* for
*x* = 0, 1. Each state *p* keeps a survivor of its last four decisions,
*S*\ :sub:`p`\ [0] = newest (the state's own symbol) to *S*\ :sub:`p`\ [3].

*Branch.* For the transition from *p* to the new state *q* at symbol *n*, the
model is

* 8PSK: *z* = *h*\ :sub:`0` x(*q*) + *h*\ :sub:`1` x(*p*) + *h*\ :sub:`2` x(*S*\ :sub:`p`\ [1]) + *h*\ :sub:`3` x(*S*\ :sub:`p`\ [2]) + *h*\ :sub:`4` x(*S*\ :sub:`p`\ [3])
* GMSK: *z* = *h*\ :sub:`0` *a*\ (*q*\ :sub:`2`) + *h*\ :sub:`1` *a*\ (*p*\ :sub:`2`) + *h*\ :sub:`2` *a*\ (*p*\ :sub:`1`) + *h*\ :sub:`3` *a*\ (*p*\ :sub:`0`) + *h*\ :sub:`4` *a*\ (*S*\ :sub:`p`\ [3])

where *q*\ :sub:`2` is bit 2 of *q* and so on. So taps 2 to 4 (8PSK) or tap 4
(GMSK) are cancelled with each survivor's own decisions. The branch metric
is sq10(*v*\ [*n*] - *z*), or 0 without an observation.

*Add, compare, select.* Path metrics are 24-bit words taken modulo
2\ :sup:`24`, and *a* is smaller than *b* when (*a* - *b*) mod 2\ :sup:`24` >=
2\ :sup:`23`. The new metric of *q* is the smallest of *M*\ :sub:`p` + branch
over its predecessors, ties to the lowest *p*, and that *p* is recorded as
the decision of *q* at symbol *n*. The survivor of *q* is its own symbol
followed by *S*\ :sub:`p`\ [0..2].

*Known symbols.* At symbols 0 to 2, 61 to 86 and 145 to 147 the symbol is
known. Every new state whose own symbol differs from it gets 2\ :sup:`21` added to
its metric. Before symbol 0 the tail state (0) has metric 0 and the others
2\ :sup:`21`, and every survivor holds tail symbols apart from the state's own
bits.

*Traceback.* After symbol 147 the traceback starts from the tail state and
follows the recorded decisions back to symbol 0. The detected symbol
*â*\ [*n*] is the newest symbol of the state reached at *n*. Symbols before
0 are tail symbols wherever a formula reaches them.

*Order of operations.* These details fix the result bit for bit:

* The predecessors are scanned from the lowest *p*, and a candidate replaces
  the best only when it is strictly smaller in the modular sense.
* The known-symbol penalty is added after the selection, modulo 2\ :sup:`24`.
* Initial survivors are [*p*\ :sub:`2`, *p*\ :sub:`1`, *p*\ :sub:`0`, tail]
  for GMSK and [*p*, tail, tail, tail] for 8PSK. For GMSK, survivor entries 0
  to 2 always equal the state's own bits.
* A symbol without an observation has every branch metric 0, so each state's
  decision is the predecessor with the smallest path metric, ties to the
  lowest *p*.
* *v* conj(x(*s*)) for odd *s* is unturn(*v*) followed by (*s* >> 1)
  backward quarter turns.
* Every round uses the window *d* chosen in the search.

Re-estimator
~~~~~~~~~~~~

The taps are refitted on each half of the detected burst, symbols 10 to 73
and 74 to 137 (64 each, centred 64 symbols apart on either side of the
middle). Each half corrects the round's taps *h* by the correlation of the
remaining error with each tap's symbol, so the other taps' symbols do not
leak into the estimate:

* *ε*\ [*n*] = *y*\ [*n* + *d*] - Σ\ :sub:`j=0..4` *h*\ :sub:`j` x(*â*\ [*n* - *j*])
* *A*\ :sub:`H,j` = Σ\ :sub:`n in H` *ε*\ [*n*] conj(x(*â*\ [*n* - *j*])), with unturn for odd symbols
* *h*\ :sub:`H,j` = sat_16(*h*\ :sub:`j` + ((*A*\ :sub:`H,j` + 32) >>> 6)), per component

The phase turned between the halves is measured on the tap products, with
*u* = sat_12(*h* >>> 4) per component:

* *Π* = Σ\ :sub:`j` *u*\ :sub:`2,j` conj(*u*\ :sub:`1,j`)
* if *Π*\ :sub:`I` > 0, the update is *U* = sat_16(sign(*Π*\ :sub:`Q`) floor(\|*Π*\ :sub:`Q`\| 41722 / *Π*\ :sub:`I`))
* otherwise *U* is 0 if *Π*\ :sub:`Q` = 0, +32767 if *Π*\ :sub:`Q` > 0 and -32768 if *Π*\ :sub:`Q` < 0

41722 is 2\ :sup:`24` / (2 pi 64), so *U* is the remaining offset in
frequency-word units. A silent burst (*Π* = 0) gets no update. The refitted
taps are (*h*\ :sub:`1,j` + *h*\ :sub:`2,j` + 1) >>> 1, per component. They are
referred to the middle of the burst, as the next derotation is.

The round converges when the magnitude of *U* is at most ``THRESHOLD``. The accumulated correction
*C* (24-bit, modulo 2\ :sup:`24`) gains *U* after every round. The reported
offset is sat_18(*F*\ :sub:`w` + *C*) with *C* taken as signed, after the last
round's update.

Soft values
~~~~~~~~~~~

For each data symbol *n* (3 to 60 and 87 to 144), with the taps that the
round equalized with (not the refitted ones) and its detected symbols:

* *g*\ :sub:`0` = *y*\ [*n* + *d*] - Σ\ :sub:`j=1..4` *h*\ :sub:`j` x(*â*\ [*n* - *j*])
* *g*\ :sub:`1` = *y*\ [*n* + 1 + *d*] - *h*\ :sub:`0` x(*â*\ [*n* + 1]) - Σ\ :sub:`j=2..4` *h*\ :sub:`j` x(*â*\ [*n* + 1 - *j*])
* for each candidate symbol *σ*: *M*\ :sub:`σ` = sq10(*g*\ :sub:`0` - *h*\ :sub:`0` x(*σ*)) + sq10(*g*\ :sub:`1` - *h*\ :sub:`1` x(*σ*))

For GMSK the value is *L* = *M*\ (*b* = 1) - *M*\ (*b* = 0). For 8PSK each of
the three bits of *Symbols*, d\ :sub:`3i` first, has *L* = min *M* over the
symbols whose bit is 1 minus min *M* over those whose bit is 0. The soft
value is sat_8(*L* >>> 5), so a positive value favours a 0 bit. Sample
indices stay within 2 to 146, so no guard sample is used.

Values are packed four to a 32-bit word, the first in bits 31:24, in symbol
order. A GMSK burst gives 116 values in 29 words and an 8PSK burst 348 values
in 87 words.

Burst report and status snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report word and the snapshot carry the same 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:14
     - offset, sat_18(*F*\ :sub:`w` + *C*), frequency-word units
   * - 13:8
     - burst id (``smp_id``)
   * - 7
     - modulation (0 GMSK, 1 8PSK)
   * - 6
     - the last round's update was above the threshold (\|*U*\| > ``THRESHOLD``)
   * - 5:4
     - rounds run, 1 to 3
   * - 3:0
     - winning lane

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Hypothesis lanes
     - ``cfe_lane`` (x ``LANES``)
     - derotator, copy SRAM, fit and residual
   * - Winner compare
     - ``cfe_winner``
     - compare words, normalizing divider, tie-ordered scan
   * - Bank mux
     - ``cfe_bank_mux``
     - the winning copy's read stream to the hub
   * - Equalizer and traceback
     - ``cfe_equalizer``
     - taps, DFSE, traceback SRAM, soft values
   * - Re-estimator
     - ``cfe_reestimator``
     - half-burst tap fits, offset update, refitted taps
   * - Sequencer
     - ``cfe_sequencer``
     - burst schedule, rounds, applied configuration, report port
   * - Capture
     - ``cfe_capture``
     - sample port, skid buffer, two capture SRAMs, broadcast
   * - Output bank
     - ``cfe_output``
     - output SRAM, two slots, soft-bit port
   * - Ring node
     - ``cfe_ring``
     - ring protocol, ring registers, ring side of both crossings
   * - Ring link
     - ``cfe_ring_link``
     - core side of both crossings

SRAMs, clock gates and synchronizers stand behind the wrappers ``cfe_sram``,
``cfe_clock_gate``, ``cfe_sync`` and ``cfe_reset_sync``. The SRAM wrapper
ties ``A_DLY`` high, ties the BIST inputs inactive, ties ``A_BM`` high
because every write is a whole word, and registers ``A_DOUT``, so a read
returns its word two cycles after the address. A lane reads its frequency
word once at the start of a derotation and then relies on ``A_DOUT`` holding
it through the derotation's writes, which the macro's datasheet gives as a
plain write (read enable low), as distinct from a write-through.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Words
     - Use
   * - Capture A, B
     - 0 to 155: I in 23:12, Q in 11:0
     - one burst each
   * - Copy 0 to ``LANES`` - 1
     - 0 to 155: *y*\ [*n*], I in 31:16, Q in 15:0; 160 to 166: *c*\ [-1] to *c*\ [5]; 167: *W* during a derotation; 168 to 173: window sums
     - derotated burst and fit of one lane
   * - Traceback
     - 0 to 147: 8 predecessors of 3 bits; the rest at the unit's choice
     - decisions of one round
   * - Output bank
     - slot 0 at 0 to 127, slot 1 at 128 to 255
     - packed soft values of two bursts

Unit boundaries
---------------

The top level ``rtl/cfe.sv`` connects the units. The signals between them are
listed here so that each unit can be built and tested alone. Every signal is
registered at its source unless noted. All are in the core domain apart from
the ring node's.

Capture to lanes and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``bank_full[1:0]``
     - capture
     - bank holds a whole burst that is not yet released
   * - ``bank_next``
     - capture
     - the full bank captured first (valid when any bank is full)
   * - ``bank_mod[1:0]``, ``bank_tsc[5:0]``, ``bank_id[11:0]``
     - capture
     - tags of each bank, bank 1 in the upper bits
   * - ``bc_start``, ``bc_bank``
     - sequencer
     - pulse: broadcast the named bank once
   * - ``bc_valid``, ``bc_index[7:0]``, ``bc_sample[23:0]``
     - capture
     - broadcast stream, one sample every fourth cycle, index 0 to 155
   * - ``bc_done``
     - capture
     - pulse after the last sample of a broadcast has left
   * - ``bank_release``, ``release_bank``
     - sequencer
     - pulse: the named bank is free again

Sequencer to lanes and winner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``lane_clock_enable[LANES-1:0]``
     - sequencer
     - enable of each lane's clock gate
   * - ``lane_mod``
     - sequencer
     - modulation of the burst in process
   * - ``lane_tsc[2:0]``
     - sequencer
     - training code of the burst in process
   * - ``lane_correction[23:0]``
     - sequencer
     - accumulated correction *C* (0 in the search)
   * - ``derotate_start``
     - sequencer
     - pulse at least 7 cycles before a broadcast's first sample: latch *W*, compute *P*\ :sub:`0`, write the coming samples
   * - ``fit_start``
     - sequencer
     - pulse: run the fit on the copy
   * - ``fit_done[LANES-1:0]``
     - lanes
     - level from the end of the fit until the next ``fit_start``
   * - ``lane_residual[LANES*28-1:0]``, ``lane_energy[LANES*28-1:0]``, ``lane_window[LANES*2-1:0]``
     - lanes
     - *ρ*, *Y* and *d* + 1 of each lane, valid with ``fit_done``
   * - ``winner_start``
     - sequencer
     - pulse: compare the lanes
   * - ``winner_done``, ``winner_lane[3:0]``, ``winner_window[1:0]``
     - winner
     - level until the next ``winner_start``: the winner and its *d* + 1

Hub read port
~~~~~~~~~~~~~

The equalizer reads the winning copy through the lanes' read port. The
address goes to every lane, and the bank mux returns the winner's word.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``copy_read``, ``copy_address[7:0]``
     - equalizer
     - read request
   * - ``copy_valid``, ``copy_data[31:0]``
     - bank mux
     - the word, exactly 6 cycles after its request
   * - ``bank_select[3:0]``
     - sequencer
     - the winning lane

A lane serves the read port only while its own derotation is not writing.
The sequencer never issues both at once.

Sequencer to hub and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``hub_clock_enable``
     - sequencer
     - enable of the equalizer's and re-estimator's clock gate
   * - ``round_start``, ``round_first``
     - sequencer
     - pulse: run one round; ``round_first`` loads taps from the copy
   * - ``round_mod``, ``round_tsc[2:0]``, ``round_window[1:0]``, ``round_slot``
     - sequencer
     - burst parameters, held during the round
   * - ``round_done``, ``round_update[15:0]``
     - equalizer
     - pulse at the end of a round, with *U*
   * - ``out_write``, ``out_address[7:0]``, ``out_data[31:0]``
     - equalizer
     - soft word write into the output bank
   * - ``slot_busy[1:0]``
     - output
     - slot holds words that are committed and not yet all taken
   * - ``commit``, ``commit_slot``, ``commit_words[6:0]``
     - sequencer
     - pulse: send the slot's first ``commit_words`` words

The re-estimator is connected to the equalizer alone. The two units share
the traceback decisions, the copy stream and the taps.

Schedule
--------

.. list-table::
   :header-rows: 1

   * - Phase
     - Core cycles
   * - Search: broadcast and derotation, 4 cycles a sample
     - 640
   * - Search: fit, training energy, 7 correlation passes, window sums and decisions, residual
     - 450
   * - Search: winner compare, one division of 17 cycles a lane and the scan (173 measured)
     - 180
   * - Round: equalize, 148 symbols of 11 cycles
     - 1,630
   * - Round: tap load and turn, traceback
     - 200
   * - Round: soft values with the re-estimator fed alongside, symbols 3 to 144 of 5 cycles
     - 720
   * - Round: offset update (serial tap products) and refitted taps
     - 300
   * - Round: second derotation (not after the last round)
     - 640
   * - Total, search and three rounds
     - 11,100

Each lane has one multiplier for the four products of a sample, so the
broadcast gives one sample every four cycles. The fit keeps its window sums in
the copy SRAM (words 168 to 173) and takes 444 cycles from ``fit_start`` to
``fit_done``. The equalizer's round takes about 2,870 cycles, because its
soft pass shares the branch-metric lanes at five cycles a symbol and its tap
products use one serial multiplier. The measured figures are those of the
lane, winner and equalizer unit testbenches at ``LANES`` = 8, the count at which they were first run. The bench's
sustained workload measures the whole burst (``burst_cycles``).

The equalizer evaluates all predecessors of one new state in a cycle, so
eight states take eight cycles. A state's new path metric must reach the
next symbol's first state within three cycles, which sets the symbol at 11
cycles. Each round needs the previous round's decisions and offset, so rounds
never overlap.

The throughput figure ``burst_cycles`` is the number of core cycles from the
later of the capture of a burst's last sample and the previous burst's
report to its burst report, with three rounds run.
The limit is 12,000. The bench's sustained workload prints
``FIGURE burst_cycles N`` with the largest value over its bursts.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Scan shift
   * - ``core_clk``
     - 7.211 ns (138.67 MHz, 512 x the symbol rate)
     - 40 ns
   * - ``ring_clk``
     - 38.46 ns (26 MHz reference)
     - 40 ns

The clocks are asynchronous to each other. In mode ``func``, ``scan_en`` and
``test_mode`` are 0. In mode ``shift``, ``test_mode`` is 1 and ``scan_en`` is a
live input, 1 to shift and 0 to capture. Uncertainty is 0.22 ns
for setup and 50 ps for hold in both modes, with 5% on-chip variation. Setup
is signed off at the slow corner (1.08 V, 125 C) and hold at slow and fast.

Each domain has an active-low reset (``core_rst_n``, ``ring_rst_n``),
asserted asynchronously and released through a two-flop ``cfe_reset_sync``.
In test mode the synchronizer is bypassed. Each reset must be held low for
at least four ``ring_clk`` cycles (154 ns). That covers the two-flop reset
synchronizers of both domains and the level synchronizer that tells the
other domain of the reset.

*Core reset* aborts the burst in progress, empties both capture banks and
the output bank, drops ``sb_valid``, and holds ``smp_ready`` low until the
core has applied a configuration. The core's applied configuration returns
to its reset value. After the reset the sample port accepts and discards
samples until one with ``smp_first``. The ring registers keep their values,
and the ring sends its whole configuration again.

*Ring reset* returns the ring registers to their reset values, clears the
status, and drops any snapshot waiting to cross. The snapshot of a burst
that finishes while ``ring_rst_n`` is low is dropped, and so may be one that
finishes up to three ``ring_clk`` cycles after it rises. While in reset the
ring node passes every byte on unchanged and takes no packet. The core goes
on with the configuration that it last applied. Once the reset ends, the
ring sends its (reset) configuration again, and the core applies it at the
next gap between bursts. The sample port stays open.

Crossings
---------

Traffic between the domains uses two toggle handshakes. Each sender holds
its bundle in flops without reset, toggles a request, and waits for the
acknowledge toggle to come back. The receiver synchronizes the request in a
``cfe_sync`` with one extra stage, loads the bundle when the request differs
from its last-seen copy, and toggles its acknowledge.

* *Configuration*, ring to core: ``FORCE_ROUNDS`` and ``THRESHOLD``. Any
  write to either register marks the configuration pending. When no transfer
  is in flight, a pending configuration is copied to the held bundle and sent.
  A write during a transfer is sent in the next one, so the last write takes
  effect. The core keeps the received bundle and applies it only when no
  burst is in process.
* *Status snapshot*, core to ring: the report word of each finished burst.
  The core holds at most one snapshot waiting, and a newer one replaces it. A
  snapshot that reaches the ring before the previous one was read replaces
  it, and ``DROPS`` counts it.

Each side's handshake flops are reset by its own domain's reset. The other
domain's reset is brought in as a level through a two-flop ``cfe_sync`` from
the other domain's synchronized reset. While that level is high, the side
clears its handshake flops synchronously and loads nothing. The request and
acknowledge toggles pass three stages, one more than the level, so a toggle
cleared by a far reset arrives after the level that blocks it.

Clock gating
------------

Clock gates (``sg13g2_slgcp_1`` in ``cfe_clock_gate``) stop each group of
registers for the phases of a burst in which it holds. Their test enable is
``scan_en``, so every gate is open in scan shift. Every gate is open while the
core reset is asserted, because a unit behind a closed gate would see no
clock edge and could keep its power-up state when the reset is released
without a falling edge of its own.

A gate changes no register's value. The registers behind it keep their own
load conditions, the gate's enable is true in every cycle in which one of them
can load, and a register that loads in every cycle is read only while its
gate is open or after the gate has refilled it. Port registers, synchronizers,
handshake toggles, SRAM write strobes and the sequencer's state machine stay
on the free ``core_clk``. No gate sits behind more than one other, and each
enable comes from flops of its own unit or from registered signals of a
neighbour, a few gate levels deep, because a gate sees its clock early in
the tree.

.. list-table:: Clock gates of ``core_clk``
   :header-rows: 1

   * - Gate
     - Registers
     - Enable (or reset)
     - Why they hold while it is closed
   * - ``g_lane[k].u_clock_gate``
     - lane *k* and its copy SRAM
     - ``lane_clock_enable[k]`` from the sequencer
     - The sequencer closes every lane but the winner for the rounds, after the winner's copy is written and read out.
   * - ``u_hub_clock_gate``
     - equalizer, re-estimator and traceback SRAM
     - ``hub_clock_enable`` from the sequencer
     - The hub is idle during the search.
   * - ``u_winner_clock_gate``
     - winner compare
     - ``winner_start``, or a flag set by it and cleared by ``winner_done``
     - The compare runs only from its start to its done, and its outputs are registers that hold.
   * - ``u_capture.u_clock_gate``
     - fill state and bank tags, broadcast counters, read strobes, SRAM address and data, both capture SRAMs, the flight and spine stages and the broadcast outputs
     - ``bc_start``, ``read_active``, ``flight_valid[2]``, ``capture_valid``, ``spine_valid``, ``bc_valid``, ``bc_done``, a nonzero ``skid_count`` or ``sram_write``
     - The fill registers load only on a pop, which needs a skid entry. The broadcast registers move only from ``bc_start`` until ``bc_done`` has fallen. The first two stages of the last read are covered by the sample before it, four cycles ahead in the spine.
   * - ``u_output.u_clock_gate``
     - commit queue, read word, ``pending``, read strobe, SRAM address and data, the output SRAM, the flight stages and flags, and the word buffer apart from ``word_popped``, which ``sb_ready`` reaches from its pin
     - ``commit``, ``out_write``, ``sram_write``, a nonzero ``job_count`` or ``pending``
     - The queue and read registers move only on a commit or while a job is queued. ``pending`` counts a read from its issue until its word leaves the buffer.
   * - ``u_bank_mux.u_pipeline_clock_gate``
     - the read pipeline apart from ``lane_read``
     - ``copy_read``, any ``lane_read_valid``, any ``valid_stage``, ``copy_valid``
     - The gate is open for a request and for the three edges that carry its word from the lanes to ``copy_valid``. The lanes use ``lane_read_address`` only in the cycle after a request.
   * - ``u_ring_link.u_config_clock_gate``
     - received and applied configuration
     - ``cfg_load``, ``apply``
     - The registers load only on ``cfg_load`` or ``apply``.
   * - ``u_ring_link.u_snapshot_clock_gate``
     - waiting and sent snapshot words
     - ``snap_send``, ``snap_waiting``
     - The waiting word loads only on ``snap_send``, and the bundle only when a waiting snapshot starts.
   * - ``u_sequencer.u_burst_data_clock_gate``
     - burst tags, winner, frequency, correction, update, threshold compare, offset, commit words, and the lane and bank copies
     - the burst start in ``IDLE``, the winner in ``WINNER``, ``round_done`` in ``ROUND``, or the states ``ENABLE``, ``ROUND_SETUP``, ``UPDATE``, ``DECIDE``, ``REPORT`` and ``FINISH``
     - Each register loads only in one of these states. The copies follow their sources in the next state, which is also open.
   * - ``u_equalizer.u_tap_clock_gate``
     - taps and turned taps
     - ``round_start``, or the phases LOAD and TURN
     - They load only at a round's start, in LOAD and in TURN, and are read without a clock for the rest of the round.
   * - ``u_equalizer.u_trellis_clock_gate``
     - rotation unit, branch lanes and their terms, pair compare, cancellation selects, samples, residuals, path metrics and survivors, decisions, symbol window, traceback write data
     - the phases TURN, FORWARD, TRACE and SOFT
     - The held registers load only in these phases. The pipeline registers that load in every cycle are read only in FORWARD and SOFT, and TURN refills them first.
   * - ``u_equalizer.u_soft_clock_gate``
     - soft unit and its command stages
     - the phase SOFT
     - SOFT ends only after the last soft word is written, so the soft unit is idle and the command stages hold zeros.
   * - ``u_equalizer.u_fit_clock_gate``
     - re-estimator
     - the phases SOFT and FINISH
     - It starts in the first SOFT cycle and waits in its ready state from the end of FINISH, with its refitted taps held for the next round.

The lane gates and the hub gate are driven from ``core_clk``, and the four
gates of the equalizer from the hub's gated clock. Between rounds, while the
winning lane derotates the burst again, the equalizer's four gates are all
closed and only its state machine and SRAM ports are clocked.

Sizes
-----

The first synthesis of the full design at ``LANES`` = 8 gave about 125,000
cells with the first lane and equalizer, and after the lane's and the
equalizer's area cuts a lane is about 3,200 cells and the equalizer with the
re-estimator about 23,000, with 7,700 for the rest (area-mapped synthesis of
each unit). Every permitted ``LANES`` then lies well above the planned
33,000 cells: about 49,000 at 6 and 56,000 at 8. ``LANES`` is set to 6, the
value nearest the plan. Lane 4 stays the zero-offset lane, so the grid runs
from -1000 Hz to +250 Hz, and a burst more than about 375 Hz above zero is
searched 125 Hz or more off and left to the rounds. The synthesis at the
chosen ``LANES`` is recorded in the runs table.

Floorplan
---------

The outline follows from a starting utilization of 53%, counted as
standard-cell area plus SRAM area over core area on the synthesized netlist,
with a core of 1.8:1. The floorplan script derives the outline from the
synthesized area and the SRAM slots from ``LANES``.

.. list-table:: Outline at the frozen ``LANES`` = 6 (RTL of commit ``33800e8``, flow of commit ``a5f8541``)
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells, ABC's buffers removed
     - 75,586 cells, 925,614 um2
   * - SRAMs
     - 10, 494,885 um2
   * - Core
     - 2196.00 x 1220.94 um, 2,681,184 um2, 1.799:1
   * - Die, with 9.6 um east and west and 11.34 um north and south for the pins
     - 2215.20 x 1243.62 um, 2,754,867 um2
   * - Starting utilization
     - 52.98%

.. list-table:: SRAM rows, from the north
   :header-rows: 1

   * - Row
     - Contents
     - Orientation
   * - A, against the north edge
     - the first half of the copies, the odd one included (0 to 2 at ``LANES`` = 6)
     - R0, pins south
   * - Lane band
     - lane logic, winner compare, bank mux
     -
   * - B
     - the other copies, split each side of the spine (3 to 5 at ``LANES`` = 6)
     - MX, pins north
   * - C, back to back with B
     - capture A, capture B, traceback, output
     - R0, pins south
   * - Hub band, down to the south edge
     - sequencer, equalizer, re-estimator, capture and output logic, port registers
     -

Each lane's logic faces its SRAM's pin edge across the lane band. Rows B and
C are split two and two around a central spine of about 200 um, through which
the broadcast, the bank-mux stream and the control cross between the bands,
with one pipeline register at least every 600 um. Capture A and B stand at the
west end of row C near the sample pins, the output bank at the east end near
the soft-bit pins, and the traceback SRAM beside the spine. No SRAM comes
within 150 um of the south edge. SRAMs keep a 40 um halo where their pins
face logic and 20 um elsewhere.

Pins
----

Every wide bus is on the south edge, in the receive spine's order from west
to east: scan inputs, sample input, ``core_rst_n`` and ``core_clk``, burst
report, soft bits, scan outputs. The ring input, ``ring_clk`` and
``ring_rst_n`` are on the west edge and the ring output on the east edge.
Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and
TopMetal2 is left to the chip.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps run east to west and TopMetal1
straps run north to south as the block's supply pins. The SRAMs' Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are crossed by Metal5 straps
in a macro grid. The static drop is within 3% on each rail.

SRAM timing
-----------

At the slow corner the SRAM's clock-to-output is 5.26 ns against a 7.211 ns
period, so every read is registered before any logic and every SRAM input
comes from a flop. The address and data inputs need up to 0.89 ns of hold.
The clock tree taps each SRAM's ``A_CLK`` one or two buffer levels above its
port flops' leaves, so that the SRAM is clocked 0.4 to 0.7 ns early. The port
flops are the flops that drive the SRAM's inputs and take its read data, and
the lead is measured against the mean of their clock arrivals at the slow
corner. Where no net of the SRAM's own branch comes within the window, the
tap goes through one buffer beside the SRAM.

Scan and spare cells
--------------------

Every flop is a scan flop. There are eight chains in the core domain and one
in the ring domain, stitched by placement. No chain crosses domains or ends
on a synchronizer's first stage. Shift runs at 25 MHz on both clocks.

Spare cells take 2.5% of the cell area, in groups of flops, NAND2, NOR2,
inverters, XOR2, MUX2 and AOI gates with tied inputs, spread on a grid. The
group beside the winner compare holds at least 16 MUX2, 4 XOR2, 6 NOR2,
3 NAND2, 3 inverters and 2 core flops. The group beside the ring registers
holds at least 2 ring-clock flops and 20 gates. Spare flops hang on existing
clock leaves of both clocks and sit on the scan chains.

Respin A1
---------

Respin A1 is a metal-only ECO on A0's final database. It makes two changes,
each within 30 gates, from the spare cells placed beside the units that they
touch. A0 ships without A1, because the margin waits for the handset maker's
drive-test approval and the flag was requested after the RTL freeze. Both
respins must pass sign-off all the same.

.. list-table::
   :header-rows: 1

   * - Change
     - Unit
     - Spare group
   * - Margin on lane 4's compare word
     - ``cfe_winner``
     - ``spare_compare``
   * - Sticky flag in ``STATUS`` bit 15
     - ``cfe_ring``
     - ``spare_ring``

Margin
~~~~~~

The margin is the subtraction of section *Winner compare*, made on lane 4's
16-bit word *w* after the clamp, as its compare register loads it:

* reduced *w*\ :sub:`4` = 0 if *w*\ :sub:`4`\ [15:12] = 0, otherwise
  {*w*\ :sub:`4`\ [15:12] - 1, *w*\ :sub:`4`\ [11:0]}

In A1 the register holds the reduced word, and the scan mux reads it as in A0.
A0 keeps at least 1.5 ns of setup slack on the register's output path for the
subtraction, but the spare gates of ``spare_compare`` lie about 400 um from
the upper bits of lane 4's register, and on that path they took 2.1 ns (run
r21). The load path, from the quotient and clamp registers to the compare
register, had 4.18 ns in the same run. The other lanes' words are unchanged. The lane with the lowest residual
always has the word 0, so lane 4 wins exactly when its reduced word is 0, by
the tie order where another lane also has 0. That is the case for every A0
word up to 0x1000, and 0x1001 leaves the win to the lowest lane.

Sticky flag
~~~~~~~~~~~

``STATUS`` bit 15, reserved in A0, holds a flag that records a burst that
ran three rounds and still ended above the threshold. It is set when a
snapshot loads into ``STATUS`` and ``OFFSET`` with rounds = 3 and bit 6 set,
and cleared by a ring write to ``STATUS`` with bit 15 = 1. The snapshot
already carries both facts, so the change lies in the ring domain alone. The
flag is a ring register, reset by the ring domain's synchronized reset. Its
flop is a ring-clock spare flop of ``spare_ring``, on the ring's scan chain.
It loads under the snapshot's load, so it is part of the snapshot crossing.
The outcomes at the ports are given in *Manosque-CFE interface*, section
*Respin A1*.

Note that bit 6 can be set only after the third round, because rounds stop
early only when the update is not above the threshold. The rounds term of
the set condition therefore never decides the flag on its own.

Verification
~~~~~~~~~~~~

A0's RTL, bench and flow stay as they are. A1's changes to the RTL and the
bench are patches in ``eco/``, and ``make a1-source`` applies them to a copy
in ``build/a1``, stopping if a patch does not apply. The bench then runs as
for A0, with A1's expectations where the margin changes an outcome, and with
two runs of its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``a1_margin``
     - lane 4 words of 0x0FFF, 0x1000 and 0x1001 against a lowest lane's 0,
       a tie at 0x1000 against lane 3, and the saturating ties of
       ``psk_flat``
   * - ``a1_flag``
     - third-round updates one below, equal to and one above ``THRESHOLD``,
       bursts of one and two rounds, writes with bit 15 low and high, a core
       reset and a ring reset with a read in the first cycle after each, and
       a clear one ring cycle before, in the same cycle as and one cycle
       after a set

``make a1-test`` runs the sign-off command on the copy (bench, mutants and
coverage), as ``make test`` does for A0.

Known weaknesses
----------------

The 8-state trellis covers only the first two taps for 8PSK. A channel with a
strong late echo leaves much of its energy to decision feedback, and the
block has no minimum-phase prefilter. The reference model measures the loss
on a flat and a two-path channel.

The fit's window moves by one symbol at most each way. A channel whose first
strong path lies more than one symbol from the nominal timing is fitted with
part of its energy outside the taps.
