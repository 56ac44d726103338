Run r37: trial of the setup rounds with the constraints read after the extraction
==================================================================================

A trial, on run r36's routed database, of the mend of the setup miss at
``sb_ready``. The same change is in main's flow from ``487b882`` on; this
record holds it as a patch on ``d22a097``, so that the trial can be
repeated.

What ran
--------

A clean clone of ``d22a097`` with two changes, into which run r36's
``build/flow`` was copied up to ``5_route`` with its extraction and fill view
(``5_route.odb`` is the database that ``d22a097``'s flow makes; every copied
file was touched so that make takes it as current). Then ``make
build/flow/6_final.gds final-timing`` with the flow's thread counts (8 for
the ECO rounds), ``signoff run signoff/cfe.toml --only slack -j 6 --out
build/signoff/trial_slack`` on the final database, and ``make
fill-coupling``. No other check of sign-off ran, and A1 was not built.

The two changes: ``flow/eco.tcl`` reads the constraints after the
extraction in every round, as it did only in the hold round::

    -if {$hold_round} {
    -    read_sdc constraints/cfe_flow.sdc
    -    set_propagated_clock [all_clocks]
    -}
    +read_sdc constraints/cfe_flow.sdc
    +set_propagated_clock [all_clocks]

and ``flow/report_stage.tcl`` reads ``cfe_func.sdc`` again, with
``set_propagated_clock [all_clocks]``, after it has read the parasitics.

Results
-------

The first ECO round found 15 endpoints under its margin in the fill view
(r36's found 6), the worst ``u_output.sb_data[17]``; its pass ended at
+0.004 ns in the fill view and 36 nets were routed again. The second round's
pass ended at +0.037 ns and routed 4 nets again; the hold round read
+0.036 ns and kept its input. 23:30 to 00:17.

``signoff run signoff/cfe.toml --only slack``::

    PASS  slack        39 of 39 items passed, 95 s
    figures: period_ns=7.211 setup_slack_ns=0.20466 hold_slack_ns=0.035645
    SIGNOFF PARTIAL cfe (not signed off): 1 passed; ...

``make fill-coupling``::

    setup WNS, slow                          0.205     0.078  -0.127     0.028  -0.177
    hold WNS, fast                           0.036     0.033  -0.002     0.031  -0.005
    PASS fill_coupling: every variant extracted and timed, and setup at the slow corner is 0 or more with fill grounded

The worst setup endpoint is now ``g_branch[7].metric[12]`` in every view
(+0.205 ns without fill, +0.028 ns with all fill grounded); the ``sb_data``
endpoints that r36 missed read +0.250 ns (``sb_data[17]``) and +0.296 ns
(``sb_data[20]``) without fill, +0.137 and +0.191 ns with all fill. The flow's own timing of the final database reads
+0.20 ns. The strict antenna check, the clocks check, the other checks of
sign-off and A1 were not run on this trial.
