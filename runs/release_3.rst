Release 1.1 run
===============

Verdict: ``SIGNOFF OPEN bonobo_iwf (not signed off): 28 passed; open:
routing; not applicable: frozen, rebuilt, levels, faults, record``. The one
open item of the command is the routing check's ``top_layer``, the tool row in
``signoff/pending``, tried again in this run. Of the project's own checks that
``make signoff`` runs after it, every one passed except the clock report, which
found three line-tree misses of 5 to 18 ps (below), so ``make signoff`` ended
with exit status 2.

``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` ran once, on a clean clone
of commit 78b8df5 with an empty build folder, and was not restarted. It took 79
minutes on this machine: 17 s for synthesis, 99 s for global placement, 36 s
for detailed placement, 99 s for the tree, 115 s for global routing, 19
minutes for detailed routing with its antenna rounds (54 nets, then 2, then 0),
49 s for the ECO stage and 4 minutes for the GDS
(``build/flow/reports/stage_times.txt``); sign-off took 45 minutes and the own
checks the rest. ``make handoff BUILD=build/flow`` followed on the same
database and built every view.

What changed since release 1.0
------------------------------

Only the functional change of this release, with its bench:

- The RP3 transmitter starts a new timing epoch at every reload and sends it
  with each request; the message builder writes it back into the tag, and the
  transmitter pops an entry of the other epoch unread (design review V8). The
  transmit crossing FIFO is one bit wider (169).
- The toggles that the line domains send into the core take a chip-only reset
  from a second synchronizer per line domain, so a soft reset is never an
  extra event (design review V7, V9, V10).
- ``+test=offsets`` now makes the realignment moves of ``realign_back`` and
  ``realign_back_ul``, and ``+test=reset_cpri_rx`` reads the L1 registers
  across four ``CPRI_RX`` resets. Both fail on the release 1.0 RTL.

No constraint, floorplan, pad ring or flow setting changed. The release 1.0
figures for synthesis to global routing below come from commit 2fc67cb built
again to global routing on this machine; they equal the release 1.0 record
to the last digit.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Release 1.0 (2fc67cb)
     - Release 1.1 (78b8df5)
   * - synthesis
     - cells in Yosys's count; sign-off's ``synth_cells``
     - 29,489; 41,790
     - 29,523; 41,713
   * - placement (ideal clocks)
     - core setup at slow, hold at fast; gating checks at slow
     - +0.548, -0.196 ns; +1.441 ns
     - +0.175, -0.182 ns; +0.523 ns
   * - clock tree
     - core setup, hold; gating checks at slow; hold buffers
     - -0.020, +0.027 ns; +0.130 ns; 3.81%
     - -0.063, +0.023 ns; +0.078 ns; 3.64%
   * - global route
     - core setup, hold; gating checks at slow; hold buffers
     - +0.032, +0.100 ns; +0.044 ns; 4.03%
     - -0.012, +0.097 ns; -0.012 ns on 3 of 1,950; 4.13%
   * - routed, on sign-off's extraction (ECO stage's reading)
     - setup, hold, shift hold
     - +0.036, +0.072, -0.019 ns
     - +0.300, +0.038, +0.030 ns
   * - ECO stage
     - cells added
     - 5 delay cells
     - none: nothing failed on the extracted routes, and the routed database
       stands unchanged
   * - sign-off
     - worst setup (slow, func); worst hold
     - +0.052 ns; +0.039 ns (fast, shift)
     - +0.300 ns; +0.0295 ns (fast, shift)
   * - final clock trees
     - core insertion / skew at slow, typical, fast
     - 2.964 / 0.519, 1.876 / 0.345, 1.259 / 0.236 ns
     - 2.891 / 0.502, 1.821 / 0.333, 1.214 / 0.230 ns
   * - final clock trees
     - line trees
     - every limit met
     - three misses (below)
   * - hold cells
     - share of cell area, cells
     - 4.15%, 3,043
     - 4.25%, 3,117
   * - sign-off
     - cells; power; IR drop VDD / VSS; wire
     - 31,304; 83.79 mW; 0.289 / 0.239%; 3,319 mm
     - 31,214; 83.55 mW; 0.281 / 0.249%; 3,343 mm

The three gating checks that read -0.012 ns at global routing (enable
``carrier_enable_q[5]`` to ``enable_gate_163_leaf3``, behind a ``buf_1`` of
0.93 ns) met on the routed database. The repair at global routing spends its
passes on the transmit pins, which read 1.5 ns short in that two-corner session
against the forwarded clocks; a trial that left them out of the repair reached
+0.058 ns there but the same -0.012 ns after the SRAM hold repair and the
antenna jumpers, so it was not kept.

Hold by class (``scripts/hold_share.py``; the hold report is
``runs/hold_report_release.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - paths inside one clock domain
     - 0.07%
     - 0.21%
   * - SRAM inputs
     - 0.60%
     - 0.78%
   * - scan D pins in shift
     - 0.19%
     - 0.30%
   * - paths between domains in shift
     - 3.17%
     - 2.84%
   * - transmit delay chains
     - 0.12%
     - 0.12%
   * - ECO stage
     - 0.01%
     - 0.00%
   * - all
     - 4.15% (3,043 cells)
     - 4.25% (3,117 cells)

Sign-off
--------

``signoff run --record`` (``runs/signoff.csv`` written by it)::

    figures: bench_core_cycles_per_sample=36 synth_cells=41713 die_area_um2=5.8033e+06 core_area_um2=2.7813e+06 cell_area_um2=1.1984e+06 wire_length_um=3.3428e+06 power_mw=83.55 period_ns=7.2338 setup_slack_ns=0.30023 hold_slack_ns=0.029519 timed_endpoints=52600 exceptions=25 excepted_endpoints=8690 max_delays_ns=88.51
    SIGNOFF OPEN bonobo_iwf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, crossings, parasitics,
       corners, exceptions, constrained, clocks, sdc, grid, macros, goals
     - pass (31,214 cells, buffers and ties aside)
   * - bench, coverage, gatesim, mutants, equiv, rtl
     - pass (19 of 19; lines 99.3%, branches 98.0%; 24 of 24; 26 of 30 and
       16 of 20; 6 of 6; 7 of 7)
   * - slack
     - pass, 39 of 39 items. Worst setup +0.300 ns at slow in the functional
       mode (clock-gating check of ``enable_gate_233_leaf11`` from
       ``u_reg_file.control_q[0]``), +2.973 ns at typical, +3.476 ns at
       fast; shift +1.776 ns at slow. Worst hold +0.0295 ns at fast in shift
       (``u_rp3_rx_fifo.storage[5][142]`` to
       ``u_rp3_msg_parser.word_message[142]``), +0.038 ns at fast in the
       functional mode (a downlink FIFO SRAM data input), +0.073 ns at typical,
       +0.131 ns at slow
   * - electrical, antenna, LVS
     - pass (19 of 19, every SRAM pin included; 1 of 1; 25 of 25)
   * - drc
     - pass, 3 of 3 items: 591 KLayout rules and density, 0 markers counted
       (the kit's extra rules left out, as a release run does above 10,000
       cells)
   * - power, IR
     - pass: 83.55 mW on the workload at typical; IR drop 0.281% on VDD,
       0.249% on VSS
   * - routing
     - open, 5 of 6 items: ``top_layer`` counts the 51 signal ports'
       bond-pad pins on TopMetal2 (the tool row); no open, short or rule
       violation

The mutant draw changed with the RTL. Its new survivor inverts the four-slot
limit of the transmitter's wait for an early answer; with the timing epoch no
answer of the current epoch reaches the head of the FIFO before its lookup has
ended, so no bench run can show it at the pins. ``tests/rp3_tx_framer`` kills
it, and ``signoff/pending`` lists the count of 26 against release 1.0's 27.

Own checks on the final database
--------------------------------

- ``scripts/clock_report.py`` (whole report in ``runs/clock_report_release.txt``):
  **three misses**::

      cpri_rx_clk    1238   1075    158      1       4     2.123    1.610  0.513  3.5 / 0.5  MISS skew over 0.5
          latest u_core.u_cpri_rx_fifo.storage[0][19]$_DFF_P_/CLK 2.123, earliest u_core.u_cpri_rx_framer.pad_data[4]$_DFF_PN0_/CLK 1.610
      rp3_rx_clk     1351   1183    164      0       4     0.868    0.658  0.209  0.85 / 0.5  MISS insertion over 0.85
          latest u_core.u_rp3_rx_fifo.storage[5][4]$_DFF_P_/CLK 0.868, earliest u_core.u_rp3_rx_framer.message[145]$_DFF_P_/CLK 0.658
      cpri_rx_clk    1238   1075    158      1       4     0.855    0.655  0.200  0.85 / 0.5  MISS insertion over 0.85
      clock_report: 3 misses: cpri_rx_clk at slow: skew over 0.5; rp3_rx_clk at fast: insertion over 0.85; cpri_rx_clk at fast: insertion over 0.85

  The other trees and corners met (core above; rp3_tx 1.520 / 0.153 ns and
  cpri_tx 1.755 / 0.229 ns at slow).
- ``scripts/cw_read_slack.tcl``: +8.611 ns at slow.
- ``scripts/hold_share.py``: pass, 4.25% (table above).
- ``scripts/current_density.py``: pass, highest use 26.2% (Metal1, VDD).
- ``scripts/signal_layers.py``: pass, 56,657 of 56,709 signal nets routed,
  on Metal1 to Metal5; it failed as it must with Metal5 taken away.
- ``scripts/list_lockups.py``: 16 latches, 0 mismatches.
- ``scripts/scan_shift_sim.py``: 8 of 8 chains, 10,993 flops, 16 lockups,
  2,836 shift cycles.
- ``scripts/check_floorplan.py``: 52.8% at the floorplan against 53 +- 2%,
  all targets met.
- The bad cases of the hold-share and hold-report scripts failed as they must.

The line-tree misses
--------------------

The latest sinks of both receive trees are storage flops of the receive
crossing FIFOs. The capture flops at the pads get their clock at 0.655 to
0.748 ns at fast (hold report), inside the 0.85 ns that the specification
derives for them, and every receive pin meets hold (+0.667 ns at fast), but
the script holds every sink of a line tree to the limit, as the specification
states it. The placer puts the write side of each receive FIFO towards its
readers in the core. The RP3 receive FIFO's 948 storage flops lie 440 to 940
um north of the clock pad and up to 1,180 um east of it (up to 860 um in the
release 1.0 placement); the CPRI receive FIFO's spread along the east edge
from 380 um south to 750 um north of its pad. The release 1.0 trees met with a margin that the record
does not give, on the same spread.

One fix was tried on this placement: the receive framer and FIFO write-side
flops mapped into a region of 400 um by about 700 um beside each clock pad
after global placement and legalized there, since the placer takes no
region. The release 1.0 floorplan keeps downlink FIFO logic along those
edges, so the legalizer moved 10% of all cells by more than 121 um, and core
setup at placement fell from +0.175 ns to -6.475 ns (a held incremental pass
around the moved flops gave the same). It was dropped. A second fix, the
same flops held on a grid in such boxes during global placement, was run as a
whole release run on bb38f05 and stopped in the ECO stage
(``runs/release_4.rst``). The misses stay in ``signoff/pending`` with their
figures.
