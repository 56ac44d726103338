Manosque-CFE integration notes
==============================

``cfe`` is a hard block for the receive spine of the modem. You place it
between the channel filter and the channel decoder, feed it two clocks, and
reach its registers over the daisy-chained register ring. This page lists
what the chip needs to provide and what the block promises at its boundary.
Port meanings are in *Manosque-CFE interface*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Notes
   * - ``core_clk``
     - 7.211 ns
     - modem PLL, 512 x the symbol rate
     - drives every core register, the ten SRAMs (``LANES`` + 4) and the port registers of the sample, soft-bit and report ports
   * - ``ring_clk``
     - 38.46 ns
     - 26 MHz reference oscillator
     - drives the ring node and ring registers only

The two clocks are asynchronous, and every path between them goes through
one of the block's own synchronizers, so you need no timing between them at
the chip level. In scan shift both clocks run at 25 MHz.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through two-flop synchronizers. Hold each one low for at least four
``ring_clk`` cycles (154 ns), and keep ``core_clk`` and ``ring_clk`` running
during reset so that both synchronizers and both crossing handshakes clear.
Either reset may be applied alone. A core reset empties the block and
closes the sample port until the configuration has been applied again. A
ring reset resets the registers while bursts go on.

Port timing
-----------

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's port registers, at the slow corner (1.08 V, 125 C).

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
     - Edge
   * - Sample input, from the filter
     - ``core_clk``
     - 2.9 ns
     - south
   * - Soft bits, to the decoder across the spine
     - ``core_clk``
     - 3.6 ns, 20 fF load
     - south
   * - Burst report, to AFC
     - ``core_clk``
     - 3.2 ns
     - south
   * - Ring in, ring out
     - ``ring_clk``
     - 15 ns
     - west, east

Inputs are assumed to be driven by ``sg13g2_buf_2`` and outputs to load
10 fF unless listed. ``sb_ready`` is the one input that goes straight to
logic (the load enable of the soft-bit port's flops), so keep the decoder's
ready path within its budget.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south.
TopMetal2 is left empty for the chip's own straps, which should cross the
TopMetal1 pins and drop onto them with vias. The static drop inside the
block is held within its own share of the 3% limit per rail.

Scan
----

There are nine chains: chains 0 to 7 on ``core_clk`` and chain 8 on
``ring_clk``. Raise ``test_mode`` and ``scan_en`` to shift. ``test_mode``
also bypasses the reset synchronizers, so that the resets are controlled
directly during test.

Register ring
-------------

The block is one node of the ring, addressed by its position (hop count 0
reaches the first node). Packets pass through it with one ``ring_clk`` cycle
of delay. After either reset the block needs the configuration written
again only if you want values other than the reset values.
