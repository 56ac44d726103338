Run r23: a tighter stop on the SRAM tap search (trial to the clock trees)
=========================================================================

Why
---

In run r21 capture bank 0's clock leads its port flops by 0.706 ns after
routing, against 0.4 to 0.7 ns. The trees' stage (``cts_taps.tcl``) measures
up to eight tree nets for each SRAM, each alone and through a tap buffer,
and stops after the third once its best lead lies within 0.12 ns of the aim
(0.58 ns in late arrivals). For bank 0 it stopped at 0.677 ns.

What ran
--------

The flow of ``1e8789d`` with that stop at 0.07 ns (not committed), from run
r20's tree (``4_1_tree.odb``) through the taps stage; stopped before global
routing. Both variants below ran the taps stage alone, with 4 threads.

Result
------

The search then went through all eight nets for bank 0. Those with a clean
edge at ``A_CLK`` gave 0.677, 0.443, 0.381, 0.298, 0.805, 0.293, 0.311 and
0.264 ns; the rest had slews of 0.25 to 0.47 ns. It took 0.677 ns again, and
once the later SRAMs were hung, bank 0's lead read 0.702 ns, outside the
window already at the trees. The branch offers nothing between 0.443 and
0.677 ns with a clean edge, so a wider search cannot place bank 0 nearer
its aim; a tap of intermediate delay (a smaller tap buffer, or two) would.
The change is not adopted.

A second variant of the stage (also not committed), with the search's stop
as in r21, measured each net a third time through a tap buffer placed
beside the net's driver, so that the buffer drives the long wire. For bank
0's three nets (793 to 941 um away) that gave 0.560, 0.352 and 0.336 ns,
each with a slow edge (slews of 0.29 to 0.40 ns), and for the output SRAM
0.379 to 0.466 ns, also with slow edges. The stage took 0.677 ns for bank 0
again, which read 0.702 ns once the later SRAMs were hung. A buffer at
either end of a wire of 800 um or more does not give bank 0 a clean edge
between those points; a shorter tap, from a tree net nearer the SRAM or a
branch of its own, is the next thing to try.
