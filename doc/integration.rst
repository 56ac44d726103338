Manosque-CFE integration notes
==============================

``cfe`` is the frequency-offset and channel estimator of the modem receive
spine, delivered as a hard block in IHP SG13G2. It takes bursts from the
channel filter, and hands their soft bits to the channel decoder and a report
of each burst to AFC. It runs on two asynchronous clocks and holds ten
256 x 32 single-port SRAMs and about 97,000 placed cells (run r34) in an
outline of about 2215 x 1244 um, which the LEF abstract gives exactly. You
reach its registers over the register ring. The block is one node of the
ring, addressed by its position, and passes every byte on after one
``ring_clk`` cycle, in a ring reset too.

Port meanings are in *Manosque-CFE interface*. The sign-off state of the
block is given in the README.

Pins
----

Signal pins sit on the south, west and east edges, and the north edge has
none. Every wide bus is on the south edge in the order of the receive
spine, and the register ring enters on the west edge and leaves on the east
edge. Each pin is 0.2 um wide and reaches 1 um into the die. Signals inside
the block use Metal1 to Metal5.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Spacing
   * - South
     - Metal2
     - 128, west to east
     - spread evenly over the core width from 20 um inside each end, about 17 um apart
   * - West
     - Metal3
     - 11, south to north
     - 10 um apart from 20 um above the south edge of the core
   * - East
     - Metal3
     - 9, south to north
     - as on the west edge

The order is frozen. It is kept in ``flow/pin_order.txt``, which
``make pin-order`` writes with ``flow/pin_order.py`` from the ports of the
synthesized netlist, and which is regenerated only on request. The floorplan
places the pins from that file and stops if a port is missing from it, and
the floorplan check fails on any pin that is off its edge or out of order.
Each bus runs from bit 0 at its west end (south end on the ring edges).

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Position
     - Pins
   * - 1, 2
     - ``scan_en``, ``test_mode``
   * - 3 to 11
     - ``scan_in[0]`` to ``scan_in[8]``
   * - 12, 13
     - ``smp_valid``, ``smp_ready``
   * - 14 to 25
     - ``smp_i[0]`` to ``smp_i[11]``
   * - 26 to 37
     - ``smp_q[0]`` to ``smp_q[11]``
   * - 38, 39
     - ``smp_first``, ``smp_mod``
   * - 40 to 42
     - ``smp_tsc[0]`` to ``smp_tsc[2]``
   * - 43 to 48
     - ``smp_id[0]`` to ``smp_id[5]``
   * - 49, 50
     - ``core_rst_n``, ``core_clk``
   * - 51
     - ``rpt_valid``
   * - 52 to 83
     - ``rpt_data[0]`` to ``rpt_data[31]``
   * - 84, 85
     - ``sb_valid``, ``sb_ready``
   * - 86 to 117
     - ``sb_data[0]`` to ``sb_data[31]``
   * - 118, 119
     - ``sb_first``, ``sb_last``
   * - 120 to 128
     - ``scan_out[0]`` to ``scan_out[8]``

.. list-table:: West and east edges, south to north
   :header-rows: 1

   * - Position
     - West
     - East
   * - 1 to 8
     - ``ring_in_data[0]`` to ``ring_in_data[7]``
     - ``ring_out_data[0]`` to ``ring_out_data[7]``
   * - 9
     - ``ring_in_frame``
     - ``ring_out_frame``
   * - 10
     - ``ring_clk``
     -
   * - 11
     - ``ring_rst_n``
     -

Power
-----

The supply pins are the TopMetal1 straps of the block, which run north to
south over the whole height of the core. They are 2.2 um wide and repeat
every 50.4 um for each net, with ``VDD`` and ``VSS`` alternating 25.2 um
apart and ``VSS`` at both ends (43 ``VDD`` and 44 ``VSS`` straps in run
r14). The array supply of the SRAMs is joined to ``VDD`` inside the block,
so ``VDD`` and ``VSS`` are the only supply nets.

TopMetal2 belongs to the chip, and the block draws nothing on it. Run your
TopMetal2 straps east to west across the block and drop each one with
TopVia2 onto every TopMetal1 strap of its own net that it crosses. A 2.2 um
strap takes one column of TopVia2 (TV2.a and TV2.c). Over the block you can
use TopMetal2 alone, because Metal1 to TopMetal1 carry the wiring, straps
and fill of the block.

The static drop inside the block was analysed with a strap of each net every
150 um, the first ``VDD`` strap 37.5 um above the south edge of the core and
each ``VSS`` strap 75 um above a ``VDD`` one. That gives 344 ``VDD`` and
352 ``VSS`` feed points, which ``make power-sources`` writes into
``signoff/cfe_power.toml`` from the final database with
``scripts/power_sources.py``.

.. list-table:: Static drop with chip straps every 150 um, sign-off's ir check of run r34
   :header-rows: 1

   * - Rail
     - Feed points
     - Drop
     - Limit
   * - ``VDD``
     - 344
     - 0.063% (0.75 mV)
     - 3%
   * - ``VSS``
     - 352
     - 0.065% (0.78 mV)
     - 3%

If your straps lie farther apart than 150 um, the drop must be analysed
again with your own feed points.

The block draws 33.13 mW on the bench's workload (functional mode,
typical corner, sign-off's power of run r34), 10.52 mW of it in the clock
tree and gates; budget your supply for that figure. Release 1.1 drew
33.24 mW (run r29) and release 1.0 61.04 mW (run r25) on the same workload.
The clock gates close for the phases of a burst in which their registers
hold, so the draw follows the burst's phases more than release 1.0's did;
the figure above is the mean over the bench's workload.

Keep the kit rule TM2.bR between your TopMetal2 lines over the block.
Where a line is wider than 5.0 um and runs beside another for more than
50 um, the two must be at least 5.0 um apart. The TopMetal2 check of the
block (``scripts/tm2_check.py``, run by ``make tm2-check`` on the final GDS)
finds no shape of the block on TopMetal2 and measures TM2.bR as the deck of
the kit does, so the rule concerns your shapes alone.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Drives
   * - ``core_clk``
     - 7.211 ns
     - modem PLL, 512 x the symbol rate
     - every core register, the ten SRAMs and the port registers of the sample, soft-bit and report ports
   * - ``ring_clk``
     - 38.46 ns
     - 26 MHz reference oscillator
     - the ring node and ring registers only

The two clocks are asynchronous, and every path between them goes through
one of the block's own synchronizers, so you need no timing between them at
the chip level. In scan shift both clocks run at 25 MHz.

Insertion delay
~~~~~~~~~~~~~~~

Your clock tree must allow for the insertion delay inside the block, so that
its registers are clocked together with the chip flops that talk to them.
Give the tree builder the figures below as the insertion delay of the two
clock pins. The Liberty views already hold this delay in their arcs, so
chip-level timing needs nothing from the table.

.. list-table:: Insertion delay to the register clock pins in ns, run r34
   :header-rows: 1

   * - Corner
     - Clock
     - Min
     - Mean
     - Max
     - Mean, sign-off run
   * - slow_1p08V_125C
     - ``core_clk``
     - 2.853
     - 3.333
     - 3.528
     - 3.333
   * - slow_1p08V_125C
     - ``ring_clk``
     - 0.663
     - 0.674
     - 0.681
     - 0.674
   * - typ_1p20V_25C
     - ``core_clk``
     - 1.781
     - 2.073
     - 2.191
     - 2.073
   * - typ_1p20V_25C
     - ``ring_clk``
     - 0.406
     - 0.414
     - 0.418
     - 0.414
   * - fast_1p32V_m40C
     - ``core_clk``
     - 1.188
     - 1.369
     - 1.459
     - 1.368
   * - fast_1p32V_m40C
     - ``ring_clk``
     - 0.257
     - 0.263
     - 0.266
     - 0.263

The minimum, mean and maximum come from the clock report of run r34
(``make clock-report`` with ``CLOCK_SPEF`` naming the sign-off run's SPEF of
each corner) over 6,724 ``core_clk`` and 155 ``ring_clk`` registers, and are
the same in both modes. The last column is the mean arrival that the sign-off
run itself reports for each corner. The SRAMs are clocked 0.4 to 0.7 ns ahead
of their port flops by design and are not counted here; in run r34 one of the
ten leads lies outside that window after routing (the output bank's SRAM at
0.393 ns at the slow corner). At the slow corner ``core_clk``'s registers
spread over 0.675 ns, and the port registers lie within 0.480 ns of the mean.
In release 1.0 (run r21's tree) the mean was 2.659 ns at the slow corner:
the gated tree is deeper, so allow 0.67 ns more at the slow corner, 0.39 ns at typical and 0.23 ns at
the fast corner.

Port timing
~~~~~~~~~~~

The budgets are the delays outside the block, counted from the mean clock
arrival at the port registers (the mean above), at the slow corner.
Each has a minimum of 0 ns for hold.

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

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through two-flop synchronizers, so the chip needs no reset timing to
either clock. Either reset may be applied alone. Keep ``core_clk`` and
``ring_clk`` running during reset, so that both synchronizers and both
crossing handshakes clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low
     - Effect
   * - ``core_rst_n``
     - 154 ns (four ``ring_clk`` cycles)
     - aborts the burst in progress, empties the capture and output banks, drops ``sb_valid`` and holds ``smp_ready`` low until the configuration has been applied again
   * - ``ring_rst_n``
     - 154 ns (four ``ring_clk`` cycles)
     - returns the ring registers to their reset values and clears the status, while bursts go on with the configuration last applied and the ring's bytes pass through unchanged

A core reset keeps the ring registers. After a ring reset, write
``CONTROL`` and ``THRESHOLD`` again if you use values other than their reset
values. The full effects are in *Manosque-CFE specification*, section
*Clocks, resets and modes*.

Scan and test mode
------------------

Every flop is a scan flop on one of nine chains, stitched by placement. No
chain crosses from one clock domain to the other or ends on a synchronizer's
first stage. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, without
inversion.

.. list-table:: Scan chains, lengths from run r34
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0, 2, 4, 6
     - ``core_clk``
     - 840 each
   * - 1, 3, 5, 7
     - ``core_clk``
     - 841 each
   * - 8
     - ``ring_clk``
     - 155

To shift, raise ``test_mode`` and ``scan_en``, hold both resets high, and
clock the chains on the rising edge at up to 25 MHz (40 ns) on both clocks.
``scan_en`` selects the scan inputs and opens every clock gate through its
test enable. ``test_mode`` bypasses the reset synchronizers, so in test the
reset pins reach every flop directly. In functional use both must be held
low, since sign-off times the functional mode with both at 0.

.. list-table:: Scan port budgets, outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - Shift mode
     - Functional mode
   * - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - ``core_clk``
     - 12 ns
     - 2.163 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 12 ns
     - 11.54 ns
   * - ``scan_en``
     - both
     - 12 ns
     - held at 0
   * - ``test_mode``
     - both
     - held at 1
     - held at 0

Each budget is 30% of the chain clock's period. Shift mode leaves
``scan_en`` live, so its paths to the scan muxes and to the clock gates'
test enables are timed at 25 MHz at the slow and fast corners, and so is
capture, with ``scan_en`` low, through the functional paths. In run r34 the
budget left setup +21.348 ns at the slow corner and hold +0.281 ns at the
fast corner, over 6,897 endpoints (``make scan-enable-report``). ``test_mode``
is held constant in both modes, so no path from it is timed. Set it before
the first shift and hold it until the test ends, with both clocks stopped
while it changes. The block comes without test patterns.
``make scan-shift`` (``scripts/scan_shift.py``) traces every chain in the
final netlist and shifts a pattern through it in simulation, with every
clock gate opened by its test enable. It passed on the layouts of runs r14,
r19, r21, r29, r32 and r34, the last with the lengths above.

Timing views
------------

``make views`` builds the views of the block from its final database into
the build folder. They are built, not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the filled layout, with nothing on TopMetal2
   * - LEF abstract
     - outline, signal pins, the TopMetal1 supply pins and obstructions
   * - Liberty
     - one file at each corner below
   * - Verilog
     - the final gate-level netlist
   * - SPEF
     - extracted parasitics at each corner below
   * - SDC
     - one file for each mode, functional (``scan_en`` and ``test_mode`` at 0) and shift (``test_mode`` at 1, ``scan_en`` live, both clocks at 40 ns)

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - SRAM view
     - RC
     - Signed off for
   * - slow_1p08V_125C
     - 1.08 V, 125 C
     - slow_1p08V_125C
     - max
     - setup and hold
   * - typ_1p20V_25C
     - 1.20 V, 25 C
     - typ_1p20V_25C
     - nominal
     - power, IR drop and clock slew
   * - fast_1p32V_m40C
     - 1.32 V, -40 C
     - fast_1p32V_m55C
     - min
     - hold

Note that the kit characterizes the fast SRAM view at -55 C, so the fast
view of the block combines cells at -40 C with SRAMs at -55 C.

Each Liberty view is written in a session of its own. With several corners
loaded, the fast view would take the slow corner's clock-to-output, which
hides hold misses at the chip level. The views are written from an SDC
without ``set_driving_cell``, so their arcs include no input driver, and your
own drivers and wires are timed at the chip level.

The SPEF is extracted from the final database. The density fill added to the
GDS (see below) stands 1.0 um from drawn shapes on Metal4 and Metal5 and
0.42 um on the layers below, and is not in that database, so its coupling is
in neither the SPEF nor the Liberty views. ``make fill-coupling`` measured
it on run r34 with the fill grounded, which bounds it from above: the GDS
fill adds 4.8% of wire capacitance and takes the worst setup slack at the
slow corner from +0.182 to +0.035 ns; with the database's own fill grounded
as well, 6.9% and +0.000 ns (0.46 ps), on ``g_branch[7].metric[11]`` inside
the block. The flow's setup rounds time that corner with the fill grounded.
On paths through the ports the fill costs at most 0.216 ns, from
``core_rst_n`` to its synchronizer (a recovery check), and 0.097 ns on an
output (``scan_out[6]``). Allow about 0.22 ns of margin on paths through the
block's ports.

Density rules left to the chip
------------------------------

The kit's density rules are not run on the block by sign-off. TM2.c asks for
at least 25% TopMetal2, and TopMetal2 is the chip's layer, so that rule can
only be met at the chip. Run the density rules on the chip's GDS, with your
TopMetal2 straps and fill over the block counted.

The block keeps its own fill. The flow's final stage fills Metal1 to
TopMetal1 in the database, and ``scripts/gds_fill.py`` then fills Activ
and Metal1 to Metal5 in the GDS to the densities of the kit. Run r12 was the
last in which the kit's density rules ran on the block, and every rule but
TM2.c was met there.

.. list-table:: Global density of the block GDS after fill, measured by scripts/gds_fill.py, run r14
   :header-rows: 1

   * - Layer
     - Rules
     - Range
     - Density
   * - Activ
     - AFil.g, AFil.g1
     - 35 to 55%
     - 38.14%
   * - GatPoly
     - GFil.g
     - 15% or more
     - 18.31%
   * - Metal1
     - M1.j, M1.k
     - 35 to 60%
     - 45.50%
   * - Metal2
     - M2.j, M2.k
     - 35 to 60%
     - 38.04%
   * - Metal3
     - M3.j, M3.k
     - 35 to 60%
     - 38.19%
   * - Metal4
     - M4.j, M4.k
     - 35 to 60%
     - 47.13%
   * - Metal5
     - M5.j, M5.k
     - 35 to 60%
     - 49.11%
   * - TopMetal1
     - TM1.c, TM1.d
     - 25 to 70%
     - 38.17%
   * - TopMetal2
     - TM2.c, TM2.d
     - 25 to 70%
     - 0%, left to the chip

The fill script measures these densities itself, in 800 um windows as well
(every window in range in run r14); the kit's deck did not run on them.

Spare cells
-----------

Groups of spare cells with tied inputs are spread over the core for
metal-only changes. Two of them serve Respin A1, ``spare_compare`` beside
the winner compare and ``spare_ring`` beside the ring node. The table below
gives the spare cells that A1 uses and those left over, by group and kind.
It is generated from A1's database by ``scripts/spare_note.py``, so
regenerate it rather than edit it. The table below comes from run r34's
A1 database (``make a1-spare-note``).

.. include:: spare_note.rst

Respin A1
---------

Respin A1 is a metal-only ECO on A0's final database. It makes two changes,
which *Manosque-CFE specification*, section *Respin A1*, defines:

* a margin for the zero-offset lane, which takes 0x1000 from lane 4's
  compare word, saturating at 0, before the winner compare
* a sticky flag in ``STATUS`` bit 15, set by a snapshot with three rounds
  run and the last update above the threshold, and cleared by writing 1 to
  it

Both changes are built from spare cells already placed in A0, each within
30 gates. A1 adds, moves or removes no cell and changes only metal and via
layers, so its outline, pins and supply straps are A0's.

A0 ships without A1. The margin waits for the handset maker's approval after
drive tests, and the flag was requested after the RTL freeze. Both must pass
sign-off all the same. In run r34 (release 1.2) both A0 and A1 ended
SIGNOFF PASS, and so did their release runs, as in runs r29 (release 1.1)
and r25 (release 1.0). Equiv proves A1's layout equal to the netlist of the
patched RTL, and A1's GDS differs from A0's only on metal and via layers. In
A1 the margin is subtracted as lane 4's compare register loads, so that
register holds the reduced word.

On A0, ``STATUS`` bit 15 reads 0, and writing 1 to it changes nothing,
because ``STATUS`` is read-only there. Software that clears the flag
therefore runs unchanged on both.
