Release 1.7 run on 486848b: the level rebuilt with the core ring's rails 5 um apart
=====================================================================================

The core ring's VDD and VSS rails, 10 um wide, stood 4 um apart in release
1.6. Their south and north sides are TopMetal2 lines that run side by side
for 1,702 um, and the kit's rule TM2.bR wants 5 um beside a TopMetal2 line
wider than 5 um over a parallel run of more than 50 um, so the release 1.6
GDS broke it twice, at (1204.32, 354.44) and (1204.32, 2053.42), the middles
of the two gaps. Sign-off's drc runs that rule and passed. On e1a4366
``PDN_RING_SPACING`` goes from 4 to 5 um, which moves the VDD rail 1 um out
on every side; the core, the rows and the pads stay where they were. The
level was laid out again from synthesis with the release flow, constraints
and limits (``make gds BUILD=build/flow`` on e1a4366), and ``make signoff
BUILD=build/flow SIGNOFF_THREADS=8`` followed in the same folder on 486848b,
which adds the own check below and changes no stage's inputs.

Why sign-off passed the old ring
--------------------------------

The kit's deck forms TopMetal2's lines wider than 5 um by sizing down and up,
and measures TopMetal2 against them with KLayout's separation check. That
check shields by default: an edge of the first layer that lies between the
two edges of a pair hides the pair. Where both lines are wide, the
neighbour's own TopMetal2 edge lies on its wide edge and hides it, so the
rule marks a wide line beside a narrow one but never two wide lines. On the
release 1.7 GDS with the release 1.6 ring's VDD sides drawn back in (1 um
nearer the core), the kit's TopMetal2 table (``run_drc.py --table=topmetal2``,
flat, 6.5 minutes) reported no marker.

``scripts/topmetal2_wide_space.py`` measures the same rule with shielding off
and takes its values (5.0 um space, 5.0 um width, 50.0 um run) from the kit's
rule file. On that probe it gave::

    topmetal2_wide_space: bonobo_iwf, 147 TopMetal2 shapes wider than 5.0 um, 2 spaces under 5.0 um over a run above 50.0 um
      TM2.bR at (1204.32, 354.44): 4.00 um over 1702.48 um
      TM2.bR at (1204.32, 2053.42): 4.00 um over 1702.48 um
    topmetal2_wide_space: FAIL: 2 TM2.bR markers

and on the release 1.7 GDS, as one of the own checks of this run::

    topmetal2_wide_space: bonobo_iwf, 147 TopMetal2 shapes wider than 5.0 um, 0 spaces under 5.0 um over a run above 50.0 um
    topmetal2_wide_space: PASS

Its six cases (``tests/cases/topmetal2_space``) run in ``make
test-scripts``, and each bad one fails with its own reason.

Verdict of the whole run::

    SIGNOFF OPEN bonobo_iwf (not signed off): 27 passed; open: rtl, routing;
    not applicable: frozen, rebuilt, levels, faults, record

Routing is open on its ``top_layer`` tool row alone, as in every release: the
item counts the 51 bond-pad pins on TopMetal2, and ``scripts/signal_layers.py``
finds no signal wire above Metal5. The ``rtl`` check failed inside the whole
run on its ``registers`` and ``macros`` items (63 of 9,501 registers and 10 of
1,592 macro inputs, 8,193 s), both ``tool:`` rows, as on the release 1.2 and
1.3 databases; in releases 1.4 to 1.6 it had passed there. Its stand-in,
``--only rtl,equiv`` on the same database beside the whole run, passed 7 of 7
in 3,988 s. Every other check passed, among them ``drc`` (591 rules, 0
markers), ``design``, ``bench`` (19 of 19), ``coverage`` (99.79% of lines,
99.30% of branches), ``mutants`` (26 of 30 and 16 of 20, the same eight
survivors), ``gatesim`` (24 of 24) and ``equiv``.

The flow took 70 minutes to the GDS: synthesis 43 s, global placement 242 s,
placement 57 s, the tree 189 s, global routing 416 s, detailed routing 2,569 s
on 12 threads, the ECO stage 85 s and the GDS 594 s. CI ran on a clean clone
of e1a4366 beside it, which slowed detailed routing to twice release 1.6's
time. Global routing had no overflow, with setup at slow +0.013 ns and hold at
fast +0.086 ns, as in release 1.6. The ECO stage read setup +0.282 ns, hold
+0.079 ns and shift hold +0.058 ns on the extracted routes and had nothing to
repair. The sign-off and the own checks took 148 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run (486848b)
     - Release 1.6 run (916ca5b)
   * - core ring, VDD to VSS space
     - 5 um
     - 4 um
   * - TM2.bR markers (``scripts/topmetal2_wide_space.py``)
     - 0
     - 2 (on the probe above)
   * - cells, synthesis, counted by ``size``
     - 41,945 (31,405 logic)
     - 41,945 (31,405 logic)
   * - utilization at the floorplan
     - 53.0%
     - 53.0%
   * - setup at slow, func
     - +0.282 ns
     - +0.277 ns
   * - setup at typical and fast, shift at slow
     - +2.868, +3.389 ns, shift +2.452 ns
     - +2.867, +3.391 ns, shift +2.453 ns
   * - hold at slow, typical, fast (both modes)
     - +0.168, +0.097, +0.058 ns
     - +0.167, +0.096, +0.057 ns
   * - transmit output hold at fast (``scripts/clock_report.py``)
     - +0.381 ns (``rp3_tx_data[4]``), CPRI +0.253 ns
     - +0.381 ns (``rp3_tx_data[4]``), CPRI +0.253 ns
   * - transmit setup at slow (``scripts/clock_report.py``)
     - +1.061 ns (``rp3_tx_data[0]``), CPRI +2.818 ns
     - +1.061 ns, CPRI +2.815 ns
   * - hold cells (``scripts/hold_share.py``)
     - 4.17%
     - 4.17%
   * - control-word buffer read at slow
     - +8.78 ns
     - +8.62 ns
   * - ``core_clk`` tree at slow, insertion / skew
     - 2.413 / 0.442 ns
     - 2.411 / 0.441 ns
   * - receive trees at fast (rp3, cpri), insertion
     - 0.743 / 0.646 ns
     - 0.743 / 0.644 ns
   * - static IR drop, VDD / VSS
     - 0.291% / 0.227%
     - 0.290% / 0.227%
   * - power on the workload at typical
     - 83.84 mW
     - 83.84 mW
   * - scan shift
     - 8 of 8 chains, 11,085 flops, 16 lockups
     - 8 of 8 chains, 11,085 flops, 16 lockups
   * - spares' reach
     - 784 cells, farthest row 242 um
     - 784 cells, farthest row 242 um

The netlist and placement are those of release 1.6, since the ring lies
outside the core. The routes differ a little (3,270,796 um of wire against
about 3,270,880 um), which moves the slacks by a few picoseconds.

Own checks
----------

Every own check passed on the final database, and every bad case failed as it
must: ``scripts/clock_report.py`` (all limits met), ``scripts/cw_read_slack.tcl``
(+8.78 ns), ``scripts/hold_share.py`` (4.17%), ``scripts/current_density.py``,
``scripts/signal_layers.py``, ``scripts/topmetal2_wide_space.py`` (0
markers), ``scripts/list_lockups.py`` (16 latches, 0 mismatches),
``scripts/scan_shift_sim.py`` (2,854 shift cycles) and
``scripts/check_floorplan.py``.

Hand-off
--------

``make handoff BUILD=build/flow`` on edb50b6, which changes only documents
after 486848b, built every view from the final database and the run's
parasitics into ``build/flow/handoff/``, and its view check passed
(``handoff: every view is in build/flow/handoff``) in 395 s. The pad map
(``doc/pad_map.rst``) was written again from the final DEF; only the commit it
names changed.

CI on a clean clone of 431d770, the commit that records this run, with an
empty HOME passed in 1,985 s with nothing else running, above the 20-minute
aim; CI on e1a4366 had passed beside the flow.

Left unchecked
--------------

The kit's extra rules stay out of the whole run (``decks.extra_rules =
false``), as in every release since the first. No other rule of the kit's
deck was searched for the same blind spot, and the derivative, whose last
layout has the 4 um ring space, was not rebuilt.
