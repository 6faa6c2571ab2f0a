First sign-off of the small-outline derivative (commit 63dbf9c)
===============================================================

``make CONFIG=small signoff SIGNOFF_THREADS=8`` on commit 63dbf9c, in
``build/small`` from the second trial's settings (``runs/small_trials.rst``),
with nothing else running but the own checks' early pass. Verdict::

    SIGNOFF FAIL bonobo_iwf_small (not signed off): 26 passed; failed: rtl, routing, drc; not applicable: frozen, rebuilt, levels, faults, record

Three checks failed, and each is followed below.

- ``routing``: only ``top_layer``, which counts the bond pads' pins on
  TopMetal2 as on the level. Its tool row ``bonobo_iwf_small:routing:top_layer``
  was added to ``signoff/pending`` while the run went on, so this run did not
  read it. ``scripts/signal_layers.py`` found no signal wire or via above
  Metal5 and failed, as it must, when Metal5 is taken away.
- ``drc``: one marker, ``GFil.g: Min. global GatPoly density [%]: 15.00``.
  The front-end fill left GatPoly at 14.91% of the die, where the level has
  15.85%, because the smaller die has 994,990 um\ :sup:`2` free of cells
  against 1,202,191. The GDS stage's own density map had reported the same
  miss (``density_map: FAIL, 1 rule missed``). The fill's first two passes now
  draw their GatPoly column 5.5 um wide on the derivative and 5 um on the level
  (``FILL_GATPOLY_WIDTH``), which narrows Activ's column by as much. On this
  run's DEF that gives GatPoly 15.52% and Activ 35.92% (AFil.g asks 35%), and
  the density map passes, and ``signoff run --only drc`` on that GDS with
  the same database passed, 3 of 3 items in 1,287 s (``PASS  drc  3 of 3 items
  passed``), with the 755 markers where a bond pad meets its I/O cell inside
  the kit's black boxes as on the level.
- ``rtl``: failed in the whole run with the level's signature, 66 of 9,424
  registers and 9 of 1,592 macro inputs, behind 42 RTL registers that it did
  not pair, in 6,087 s, while ``equiv`` passed 6 of 6 items in 1,924 s. The
  command's ``rtl`` and ``equiv`` checks alone on the same database
  (``scripts/rtl_standin.sh``, four threads, its layout export byte-equal to
  the whole run's database) passed both, ``PASS  rtl  7 of 7 items passed,
  3844 s`` and ``PASS  equiv  6 of 6 items passed, 83 s``. That is what the
  level's runs showed, so the derivative's ``rtl:registers`` and
  ``rtl:macros`` items are now ``tool:`` rows in ``signoff/pending``, and its
  stand-in runs beside its whole run (``make CONFIG=small rtl-standin``).

The first attempt of this sign-off, on commit 1f9988b, was stopped after 21
minutes: the detailed route had left one net over the antenna limit (a Metal4
ratio of 345 against 200 at ``u_reset_ctrl.g_line[0].u_chip_sync``'s
``RESET_B``), and the ECO stage copies a routed database that needs no timing
repair unchanged, so it never reached its own antenna rounds. ``flow/eco_antenna.tcl``
now repairs antennas on such a database. Here it put in one diode and left no
net over the limit (608 s).

The flow took 12 s to the floorplan, 174 s for global placement, 63 s for
placement, 219 s for the tree, 212 s for global routing, 60 minutes for
detailed routing on eight threads, 10 minutes for the ECO stage and 7 for the
GDS. The sign-off took 102 minutes on eight threads. Every own check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_report.py``
     - every tree within its limits (table below)
   * - ``scripts/cw_read_slack.tcl``
     - +8.96 ns
   * - ``scripts/hold_share.py``
     - 3.65%, under 8%
   * - ``scripts/current_density.py``
     - every segment within its limit, 26.1% at worst (Metal1, VSS)
   * - ``scripts/signal_layers.py``
     - pass; fails without Metal5
   * - ``scripts/list_lockups.py``
     - 16 lockup latches, 0 mismatches
   * - ``scripts/scan_shift_sim.py``
     - 8 of 8 chains, 11,008 flops, 16 lockup latches, 2,832 shift cycles
   * - ``scripts/check_floorplan.py --outline small``
     - all targets met, 60.0% at the floorplan, spare reach 229 um; fails at
       200 um
   * - hold-share and hold-report bad cases
     - each failed with its own reason

Transmit output hold at fast is +0.137 ns on ``rp3_tx_k``, under the 0.15 ns
that the specification plans (TX output hold), where the level has +0.161 ns.
Sign-off's own bar (the -1.0 ns budget) passes. It is listed as
``small_tx_output_hold`` in ``signoff/pending`` (design review S12).

Against release 1.3
-------------------

Release 1.3 is the ECO database of the release 1.3 run on 61f26e6
(``runs/release_10.rst``), on the level's die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Derivative
   * - Die
     - 2,409 um, 5,803,281 um\ :sup:`2`
     - 2,285 um, 5,221,225 um\ :sup:`2`
   * - Core
     - 1,668.48 x 1,666.98 um
     - 1,564.80 x 1,564.92 um
   * - Utilization at the floorplan (floorplan check)
     - 52.8%
     - 60.0%
   * - Utilization at the end, cells and SRAMs over the core (sign-off)
     - 61.5%
     - 69.5%
   * - Global-route overflow, wire length
     - 0, 4,435,372 um
     - 0, 4,276,072 um
   * - Routed wire length, vias
     - 3,377,322 um, 391,660
     - 3,214,069 um, 397,375
   * - Logic cells (size check), placed cells, cell area
     - 31,253, 58,764, 1,200,402 um\ :sup:`2`
     - 31,253, 58,280, 1,191,898 um\ :sup:`2`
   * - Hold cells: in one domain, SRAM inputs, scan D pins, between domains,
       transmit chains, ECO stage
     - 169, 535, 264, 1,627, 90, 12 (2,697, 3.70%)
     - 29, 436, 155, 1,933, 90, 0 (2,643, 3.65%)
   * - Setup at slow, typical, fast (func)
     - +0.194, +2.900, +3.352 ns
     - +0.212, +2.886, +3.401 ns
   * - Setup at slow, typical, fast (shift)
     - +2.274, +7.049, +9.587 ns
     - +2.289, +7.075, +9.632 ns
   * - Hold at slow, typical, fast (both modes)
     - +0.141, +0.070, +0.035 ns
     - +0.187, +0.122, +0.056 ns
   * - Transmit output hold at fast, RP3 / CPRI
     - +0.161 / +0.255 ns
     - +0.137 / +0.257 ns
   * - ``core_clk`` insertion and skew at slow
     - 2.546 / 0.559 ns
     - 2.385 / 0.539 ns
   * - Line trees at slow, insertion / skew (``rp3_rx``, ``cpri_rx``,
       ``rp3_tx``, ``cpri_tx``)
     - 1.820 / 0.396, 1.647 / 0.282, 1.349 / 0.171, 1.644 / 0.292 ns
     - 1.467 / 0.181, 1.474 / 0.217, 1.328 / 0.163, 1.647 / 0.329 ns
   * - Receive trees at fast (limit 0.85 ns)
     - 0.796, 0.732 ns
     - 0.616, 0.611 ns
   * - Power at typical on the workload
     - 83.56 mW
     - 82.30 mW
   * - of it clock, sequential, combinational, SRAM, pads
     - 25.02, 12.87, 1.44, 0.52, 43.71 mW
     - 23.86, 12.86, 1.35, 0.52, 43.71 mW
   * - Static IR drop, VDD / VSS
     - 0.366% / 0.250%
     - 0.248% / 0.207%
   * - Grid current density, worst segment
     - 31.3% (Metal1, VSS)
     - 26.1% (Metal1, VSS)
   * - DRC, LVS, antenna
     - 0 markers, clean, clean
     - 1 marker (GFil.g, fixed above), clean, clean
   * - Flow, sign-off
     - 80 min on twelve route threads; 101 min on eight
     - 89 min on eight route threads; 102 min on eight

The derivative is 10% smaller and meets every sign-off timing bar with a
little more room than release 1.3. The core tree is 0.16 ns shorter at slow,
the receive trees reach their storage in 0.61 ns at fast instead of 0.73 to
0.80 ns, the routed wire is 5% shorter, and the clock network takes 1.2 mW
less. The static drop fell by a third rather than staying near the level's,
as the plan expected (design review S15). The shift-mode repair between
domains takes 306 more cells, while the repair inside one domain and at the
SRAM inputs takes 239 fewer.

.. image:: small_layout.png
   :width: 320
