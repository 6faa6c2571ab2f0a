Release 1.3 run on 1f363b3: the ``rtl`` check failed again, and stops the run
==============================================================================

``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` ran once, on a clean clone
of commit 1f363b3 (both configurations at ``patience = 4``) with an empty
build folder, with nothing else running on the machine. Release 1.2's
configuration gave, from ``signoff run signoff/bonobo_iwf.toml --record``::

    SIGNOFF FAIL bonobo_iwf (not signed off): 27 passed; failed: rtl; open: routing; not applicable: frozen, rebuilt, levels, faults, record

With that verdict the run could no longer be the release 1.3 run, so it was
stopped while the metal fix's GDS step ran, before the ECO configuration's
sign-off, and the machine went to the runs that find what the ``rtl`` check's
verdict follows (below). Release 1.2 (commit ed25e3f, ``runs/release_7.rst``)
stays the shipping release.

The flow
--------

The machine ran the flow in 84 minutes (synthesis 37 s, global placement
234 s, placement 53 s, the tree 175 s, global routing 258 s, detailed routing
29 minutes, the ECO stage 35 minutes, the GDS 7 minutes; 108 minutes in the
run on 2d25c74, 59 in release 1.2's). It repeated release 1.2 to the last
figure: global routing +0.067 / +0.022 ns, the ECO stage +0.301 / -0.036 ns
before its repair and +0.386 / +0.033 ns after it, and sign-off's figures
line is release 1.2's, so ``runs/signoff.csv`` did not change::

    figures: bench_core_cycles_per_sample=36 synth_cells=41860 die_area_um2=5.8033e+06 core_area_um2=2.7813e+06 cell_area_um2=1.2004e+06 wire_length_um=3.3715e+06 power_mw=83.073 period_ns=7.2338 setup_slack_ns=0.38579 hold_slack_ns=0.032851 timed_endpoints=52657 exceptions=25 excepted_endpoints=8802 max_delays_ns=88.51

Every check but ``rtl`` passed as in release 1.2 (bench 19 of 19, gatesim 24
of 24, equiv 6 of 6, slack 39 of 39, LVS 25 of 25, DRC 3 of 3, IR 2 of 2,
mutants 3 of 3), and routing is open on its ``top_layer`` tool row alone,
tried again with signoff 1.6d with the same result.

The ``rtl`` check
-----------------

::

    FAIL  rtl          4 of 6 items passed, 5898 s
        fail registers: 66 of 9423 registers' next states differ from the RTL: u_core.dl_cwbuf_wdata, u_core.g_ul_fifo[0].u_ul_fifo.stage_data[112], ... and 61 more
        fail macros: 5 of 1592 macro inputs differ from the RTL: u_core.u_dl_cwbuf.u_macro/A_DIN[5], u_core.g_dl_fifo[3].u_dl_fifo.u_sram.u_macro/A_CLK, ... and 3 more
        note: 42 registers of the RTL have no partner: u_core.dl_cwbuf_wdata[15], u_core.u_rp3_tx_fifo.storage[0][134], ... and 37 more
        note: 12 registers of the final netlist have no partner: u_core.g_carrier_gate[0].u_gate_dl_carrier.u_cell_leaf15, ... and 7 more

These are the lines of the run on 2d25c74 and of the first release 1.2 run on
d777588, to the register, on a database that is release 1.2's. Doubling the
tools' time-outs again (``patience = 4`` for 2) changed only the time, 5,898 s
for 4,739 s: no time-out is reported, so ``patience`` does not reach what
decides this verdict.

What the verdict follows
------------------------

Two runs of ``signoff run signoff/bonobo_iwf.toml -D build=build/flow`` on
this run's own release 1.2 database, side by side in the same clone, each with
its own ``--out``, with nothing else on the machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - ``rtl``
     - ``equiv``
   * - ``diag_d1``, ``-j 4``
     - ``--only rtl,equiv``
     - pass, 7 of 7 items, 3,856 s
     - pass, 92 s
   * - ``diag_d2``, ``-j 8``
     - every check but ``equiv`` (27 of them)
     - pass, 7 of 7 items, 6,119 s
     - not run
   * - the whole run above, ``-j 8``
     - every check
     - fail, 4 of 6 items, 5,898 s
     - pass, 2,514 s

``diag_d1``::

    PASS  rtl          7 of 7 items passed, 3856 s
        note: behind [[retimed]], and never changed in the random cycles: u_core.u_scheduler.ul_cycle_diff[0], ... and 16 more
        note: not a full proof: 39 of 29862 compare points rest on 20000 random cycles (u_core.u_cpri_tx_fifo.rd_gray_q[0], ... and 36 more)
    SIGNOFF PARTIAL bonobo_iwf (not signed off): 2 passed; not run: ...

``diag_d2`` gave the same ``rtl`` lines, and every other check as in the
whole run::

    PASS  rtl          7 of 7 items passed, 6119 s
    SIGNOFF PARTIAL bonobo_iwf (not signed off): 27 passed; open: routing; not run: equiv, frozen, rebuilt, levels, faults, record

So on one database and one RTL the check passes beside every other check
(``diag_d2``, which took longer than the failing run and had ``diag_d1``
beside it) and beside ``equiv`` alone, and fails only when all of them run
together, where ``equiv`` runs for 42 minutes instead of 92 s. Every failing
run so far had a slow ``equiv`` beside it: 2,514 s here, 2,695 s on 2d25c74,
and a second whole run on the machine on d777588; release 1.2's passing run
had the faster machine to itself. The verdict thus follows the order and the
speed of the sign-off command's own checks within one run, not the design or
its time-outs, which ``patience`` does not reach. This is a fault of
the command on this design, to be listed as a ``tool:`` row of the ``rtl``
check in both configurations, with the check's own run beside ``equiv``
(``--only rtl,equiv``) on the same database standing in; the release 1.3
run is then to be made again.

Not done in this run
--------------------

The metal fix's stages had routed (``build/eco1/2_route.odb``) when the run
was stopped; the ECO configuration's sign-off, the own checks on both
databases and ``make handoff`` did not run. The flow inputs are those of
2d25c74, so ``make`` builds the ECO database of ``runs/release_8.rst``.
