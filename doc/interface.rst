Manosque-CFE interface
======================

This is what you see at the ports and ring registers of ``cfe``. The
function behind them is given in *Manosque-CFE specification*. Every port is
registered at a flop near its pin, apart from ``sb_ready``, which drives the
load enable of the soft-bit port's flops directly.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 138.67 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 26 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``smp_valid``
     - in
     - 1
     - core
     - sample valid
   * - ``smp_ready``
     - out
     - 1
     - core
     - sample accepted when high with ``smp_valid``
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - core
     - sample, signed
   * - ``smp_first``
     - in
     - 1
     - core
     - first sample of a burst
   * - ``smp_mod``
     - in
     - 1
     - core
     - modulation, 0 GMSK, 1 8PSK, read with ``smp_first``
   * - ``smp_tsc``
     - in
     - 3
     - core
     - training code, read with ``smp_first``
   * - ``smp_id``
     - in
     - 6
     - core
     - burst id, read with ``smp_first``
   * - ``sb_valid``
     - out
     - 1
     - core
     - soft-bit word valid
   * - ``sb_ready``
     - in
     - 1
     - core
     - word taken when high with ``sb_valid``
   * - ``sb_data``
     - out
     - 32
     - core
     - four soft values, the first in bits 31:24
   * - ``sb_first``
     - out
     - 1
     - core
     - first word of a burst
   * - ``sb_last``
     - out
     - 1
     - core
     - last word of a burst
   * - ``rpt_valid``
     - out
     - 1
     - core
     - one-cycle pulse with each burst report
   * - ``rpt_data``
     - out
     - 32
     - core
     - burst report
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ring
     - high during a packet
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ring
     - high during a packet
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     -
     - chain inputs, 0 to 7 core, 8 ring
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs, 0 to 7 core, 8 ring

Sample port
-----------

A sample moves when ``smp_valid`` and ``smp_ready`` are both high at a rising
edge of ``core_clk``. ``smp_ready`` comes from a flop, and a two-entry skid
buffer takes the samples that arrive in the cycle after it falls. The sample
with ``smp_first`` starts a burst and is stored as sample 0 of a free capture
bank, with its tags. The next 155 samples complete the burst. Then the bank
is full and waits for processing.

Requests that meet on a bank have these outcomes:

* A sample with ``smp_first`` before the current burst is complete restarts
  the burst in the same bank, and the partial burst is discarded.
* Samples after the 156th and before the next ``smp_first`` are accepted and
  discarded.
* While both banks are full, or one is full and the other is being processed,
  ``smp_ready`` is low. A burst is processed from one bank while the other
  fills, and the bank is released only at the burst's finish.
* After a core reset ``smp_ready`` stays low until the configuration has been
  applied, and samples before the first ``smp_first`` are discarded.

``smp_ready`` rises within 16 ``core_clk`` cycles after a bank is released,
and, after a core reset, within 16 ``ring_clk`` cycles after the later of the
two resets ends.

Soft-bit port
-------------

A word moves when ``sb_valid`` and ``sb_ready`` are both high. ``sb_ready``
may fall in any cycle, and the word on the port then stays until it is taken.
A finished burst's words are sent in order, ``sb_first`` on the first and
``sb_last`` on the last (29 words for GMSK, 87 for 8PSK). Bursts are sent in
the order they finish. After a core reset the next word sent is a first word,
so a decoder that sees ``sb_first`` drops any unfinished burst.

Each soft value is a signed byte, and a negative value favours a 1 bit. The
values follow the data symbols in order, one for each GMSK symbol and three
for each 8PSK symbol, d\ :sub:`3i` first, with the bits of the GSM/EDGE
8-PSK symbol mapping (*Manosque-CFE specification*, section *Soft values*).

The output bank has one port, shared by the equalizer's writes and the
port's reads. A write takes the cycle, and a read waits for the next free
cycle. A burst's slot is not written again until all of its words have been
taken. Bursts take the two slots in turn, so a long ``sb_ready`` stall holds
the start of the second burst after the stalled one.

Burst report
------------

``rpt_valid`` is high for one cycle at each burst's finish, in the cycle in
which the burst's slot is committed to the soft-bit port, and ``rpt_data``
holds the report word, given in *Manosque-CFE specification*, section *Burst report
and status snapshot*. There is no back pressure.

Register ring
-------------

The ring is a daisy chain of nodes clocked by ``ring_clk``. Each node passes
every byte from ``ring_in`` to ``ring_out`` with one cycle of delay, and
changes it only as below. A packet is six bytes with ``ring_in_frame`` high,
and starts where the frame rises.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - bit 7 read (1) or write (0), bit 6 done, bits 5:4 zero, bits 3:0 hop count
   * - 1
     - register address
   * - 2 to 5
     - data, most significant byte first

A node takes a packet whose done bit is 0 and whose hop count is 0. It sets
the done bit in byte 0 as it passes. A read replaces bytes 2 to 5 with the
register's value. A write passes the bytes unchanged and writes the register
once byte 5 has arrived, and a frame that falls before byte 5 writes nothing.
A read takes the register's value at the ``ring_clk`` edge at which byte 1
arrives, and a write acts at the edge at which byte 5 arrives.
A packet with done 0 and a hop count above 0 leaves with its count one lower.
A packet with done 1 passes unchanged. Bytes after byte 5 while the frame
stays high pass unchanged, and so do bytes while the frame is low.

While ``ring_rst_n`` is low the node passes every byte on unchanged, and
takes no packet. A ring reset ends at the second ``ring_clk`` edge after
``ring_rst_n`` rises, so a frame whose first byte arrives at or before that
edge is passed unchanged to its end, and one whose first byte arrives at the
third edge or later starts a packet.

Reading an unlisted address gives 0, and writing it, or writing a read-only
register, changes nothing, but the node still sets the done bit.

Ring registers
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - read
     - 0xCFE000\ *LL*
     - *LL* = ``LANES``
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0
     - 0 ``FORCE_ROUNDS``: every burst runs three rounds; 31:1 read 0
   * - 0x02
     - ``THRESHOLD``
     - read, write
     - 0x00000800
     - 15:0 convergence threshold in frequency-word units (0.016143 Hz); 31:16 read 0
   * - 0x03
     - ``STATUS``
     - read
     - 0
     - 3:0 winner, 5:4 rounds, 6 above threshold, 7 modulation, 13:8 burst id, 14 ``NEW``, 15 reserved (0), 31:16 read 0
   * - 0x04
     - ``OFFSET``
     - read
     - 0
     - 17:0 offset of the last snapshot, sign-extended to 31
   * - 0x05
     - ``DROPS``
     - read, write
     - 0
     - 15:0 snapshots that replaced an unread one, saturating; any write clears it

``STATUS`` and ``OFFSET`` are loaded together from each snapshot. ``NEW`` is
set by the load and cleared by a read of ``STATUS``. A read clears ``NEW`` at
its address byte, even if its frame then falls before byte 5. A snapshot
loads within six ``ring_clk`` cycles after its burst's ``rpt_valid``, unless a
ring reset drops it. A write to ``CONTROL`` or ``THRESHOLD`` reaches the core
within ten ``ring_clk`` cycles after its byte 5.

Requests that meet on a register have these outcomes:

* A snapshot that loads in the same cycle as a read of ``STATUS`` or
  ``OFFSET``: the read returns the values from before the load, and ``NEW``
  stays set.
* A snapshot that loads while ``NEW`` is set replaces the values and adds 1
  to ``DROPS``, unless ``STATUS`` is read in the same cycle, since the read
  takes the old snapshot. A write to ``DROPS`` in that cycle clears it, and the count
  of that load is lost.
* A write to ``CONTROL`` or ``THRESHOLD`` while a configuration transfer is
  in flight is sent in the next transfer. The core uses the last value
  written, applied at the first gap between bursts after it arrives.
* ``STATUS`` and ``OFFSET`` are two reads, and a snapshot can load between
  them. Read ``STATUS`` again after ``OFFSET`` and compare the burst id if
  both must come from one burst.

Resets
------

Each reset must be held low for at least four ``ring_clk`` cycles. The effect
of each is given in *Manosque-CFE specification*, section *Clocks, resets and
modes*. In short, a core reset empties the block and closes the sample port
until the configuration has been applied again, and a ring reset resets the
registers while bursts go on and the ring's bytes pass through.

Scan
----

With ``test_mode`` and ``scan_en`` high, each of the nine chains shifts from
``scan_in[i]`` to ``scan_out[i]`` on the rising edge of its clock, chains 0
to 7 on ``core_clk`` and chain 8 on ``ring_clk``, at up to 25 MHz.
``scan_out`` is 0 in the RTL, and the chains are stitched during
implementation.

Respin A1
---------

Respin A1 is a metal-only ECO of A0 with two changes, which *Manosque-CFE
specification*, section *Respin A1*, defines. A0 ships without A1, because
the margin on lane 4's compare word waits for the handset maker's drive-test
approval and the sticky flag was requested after the RTL freeze. The margin
changes only which lane wins some bursts, so the ports are those of A0. The
flag changes ``STATUS``:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x03
     - ``STATUS``
     - read, write of bit 15
     - 0
     - 3:0 winner, 5:4 rounds, 6 above threshold, 7 modulation, 13:8 burst id, 14 ``NEW``, 15 sticky flag, 31:16 read 0

The sticky flag is set when a snapshot loads with rounds = 3 and bit 6 set,
and stays set until you write ``STATUS`` with bit 15 = 1. A write changes
only the flag, and a write with bit 15 = 0 changes nothing. A read leaves the
flag as it is, unlike ``NEW``. In A0 the bit reads 0 and a write of
``STATUS`` changes nothing.

Requests that meet on the flag have these outcomes:

* A set and a clearing write in the same ``ring_clk`` cycle leave the flag
  set, so that no event is lost. Read ``STATUS`` after the clear if you need
  to know whether a later burst set it again.
* A read of ``STATUS`` in the cycle in which a snapshot sets the flag
  returns the value from before the load, flag included, as for ``NEW``.
* A ring reset alone clears the flag, like the other ring registers.
* A core reset alone leaves the flag unchanged.
