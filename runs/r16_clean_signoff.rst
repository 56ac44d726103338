Run r16: one make signoff from a clean clone of 33cc2ab
=======================================================

``make signoff`` ran uninterrupted in a clean clone of ``33cc2ab`` with an
empty HOME, from synthesis through both ECO rounds, fill, GDS, the sign-off
command with ``--record`` and the project's own checks. It took 8,361 s on a
machine shared with other runs (routing 1,990 s, ECO rounds 1,866 and 705 s,
sign-off with DRC 1,860 s).

Its layout is run r14's. The ECO rounds' logs match line for line (597 nets
routed again in round 2, the same repair tables), and sign-off printed the
same figures::

    figures: bench_burst_cycles=11127 synth_cells=80179 die_area_um2=2.7549e+06 ... power_mw=61.027
             setup_slack_ns=-0.67288 hold_slack_ns=0.031558 ...
    SIGNOFF FAIL cfe (not signed off): 26 passed; failed: parasitics, slack, electrical
    make signoff: failed: signoff clock-report

``runs/signoff.csv`` as recorded by this run equals r14's. The own checks
gave r14's results: floorplan, spare and scan PASS (spare share 2.45%),
scan shift PASS on 9 chains, four-state PASS, TopMetal2 PASS, the clock
report FAIL on the same three SRAM leads, and the fill coupling measured.
The misses and their causes are those of r14; see that record.
