Run r03: first sign-off bench run on the whole RTL
==================================================

``signoff run signoff/cfe.toml --only lock,design,bench`` at the working
tree of commit ``bd77782`` passed seven of the eight runs. The ring reset run
failed::

    fail run/test=reset_ring,seed=11: BENCH FAIL t=99214.987 ns: ring_out_data 0x40,
    expected 0x00 for input 0x00 (frame high outside a packet start),
    after: t=98.8 us ring reset during processing

Diagnosis: the ring node's byte counter was reset with the node, so a frame
that was already high when the ring reset ended was taken for a packet
start at its third byte. The node set the done bit there and wrote
``CONTROL`` from the data bytes, and the following bursts then ran three
rounds and mismatched the model.

Fix (commit ``d1f9534``): the counter has no reset and keeps following the
frame through a ring reset, so only a rise after the reset starts a packet.
The interface now states this. After the fix all eight runs pass
(``bench_burst_cycles`` 10,644), and the ring unit test passes on Verilator
and Icarus with both synchronizer models.
