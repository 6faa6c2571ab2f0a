Release 1.3 ECO, first trials: the entry sweep in metal
=======================================================

These are the trials of the metal-only ECO for design review V4 on the
release 1.2 final database (commit ed25e3f, ``runs/release_7.rst``), made in
one session before the release 1.3 run. That run has not been made. The
netlist step and the equivalence proof are done; the routing step ends with
no DRC marker but one net over the antenna limit, so the ECO does not yet
reach a database that ``make signoff`` accepts.

Function
--------

The RTL patch (``eco/v4_rtl.patch``) and the bench patch
(``eco/v4_bench.patch``) were run through the ECO configuration's function
checks (``signoff run signoff/bonobo_iwf_eco1.toml --only
lock,design,bench,mutants,coverage``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Patched RTL and bench
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - mutants, all
     - 26 of 30
     - 26 of 30
   * - mutants, control
     - 16 of 20
     - 16 of 20
   * - lines
     - 99.3%
     - 99.341%
   * - branches
     - 98.9%
     - 98.949%

The first mutant run on the patched RTL with the V4 check alone caught 15 of
20 control mutants: the patch moved the draw onto two new points in the
sample FIFO's clear. One of them (the staging queue's head pointer not reset
by a carrier's clear) is now caught by three more carrier-off cycles in
``+test=registers``. The other raises the SRAM's read enable during the clear;
the kit's model still writes in that cycle and the read register only feeds
data that the FIFO zeroes, so a side-by-side simulation of the mutated and
the true FIFO over all twelve runs found no difference in any output. It is
listed as a survivor.

The V4 check on the release 1.2 RTL with the patched bench fails as it
should, in both runs that make it::

    CHECK FAILED at 1438675.6 ns [registers]: CPRI transmit HFN 19 W 89 carrier 0: I/Q 00007004, the sample left in its entry, one hyperframe after its basic frame passed with DL_ENABLE low and its next sample message was lost, expected zero I/Q because an entry is cleared at the end of its basic frame, read or not (Enables)
    CHECK FAILED at 816622.4 ns [reset_cpri_tx]: CPRI transmit HFN 9 W 228 carrier 0: I/Q 0c6dec8c, the sample left in its entry, one hyperframe after its basic frame passed with the CPRI transmitter in soft reset and its next sample message was lost, expected zero I/Q because an entry is cleared at the end of its basic frame, read or not (Resets)

The strict pause model of the same bench adds four more failures in
``registers`` on release 1.2 (positions W 88 to 91 of HFN 19, sent with
their old samples). On the patched RTL every run passes.

Netlist step
------------

``eco/sweep_eco.py`` found 248 nets that depend on the builder's request
inputs alone and 237 cells that take them into the FIFOs, and patched 15 nets
(12 address nets, 3 read enable nets). The first trial failed the
equivalence check on 1,011 FIFO registers: the strobe reaches the FIFOs also
through a copy that synthesis built from its registers, not only through the
net named ``strobe``. Taking the registers behind the strobe and
``DL_ENABLE`` as the inputs fixed it::

    u_core.u_dl_frame_builder.strobe is set by u_core.u_dl_frame_builder.request_seen=0, u_core.u_dl_frame_builder.request_sync=1, u_core.u_dl_frame_builder.settle_count[0]=1, u_core.u_dl_frame_builder.settle_count[1]=1
    15 nets to patch: 12 address nets, 3 enable nets
    5 clock gate copies of the downlink path enabled for good
    u_core.u_dl_frame_builder.expected_pos[14] moved to the clock leaf u_core.dl_path_clk_leaf44
    27 spare cells from 7 groups: 1 sg13g2_a21oi_1, 9 sg13g2_inv_1, 8 sg13g2_nand2_1, 9 sg13g2_nor2_1

The equivalence check then passed against the patched RTL's synthesis
(``PASS equiv 6 of 6 items passed``).

Routing step
------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - incremental global route of the 71 touched nets
     - the new long nets crossed the downlink SRAMs on Metal4; 60 to 150
       shorts with the SRAMs' supply pins, not converging in 64 iterations
   * - 2
     - Metal2 to Metal4 adjusted to zero capacity over the SRAMs
     - no change: the incremental route does not take them
   * - 3
     - Metal4 obstructions over the SRAMs during the ECO
     - the detailed router stayed in its guides and ran through them
   * - 4
     - a whole global route, keeping every existing wire
     - 0 DRC markers after 5 iterations; 4 nets over the antenna limit
   * - 5
     - W-bit buffers take ``expected_pos`` and keep their long wires;
       receivers at far delay cells
     - 0 DRC markers; 2, then (with the receivers beside their pins) 1 net
       over the antenna limit
   * - 6
     - layer jumpers on the nets over the limit (``repair_antennas
       -jumper_only``)
     - the global route sees no violation and adds none; ``net10765``, a
       net that the fix does not touch but the detailed router routed
       again, stays at 274 against 200

The antenna failure on ``net10765`` is open. It is a FIFO address net of
release 1.2 that the router took up as a neighbour of the changed nets (its
wire grew from 447 to 491 units of length and 211 to 229 segments), and the
global route's own antenna estimate sees nothing to mend on it.

Trial sign-off
--------------

The routing step keeps the database that fails only the antenna rule as
``build/eco1/2_route_antenna.odb``. It went through the final-database and GDS
scripts and a whole ``signoff run signoff/bonobo_iwf_eco1.toml`` (with
``-D build=`` the release 1.2 build), to see what else the ECO still misses::

    FAIL  antenna      0 of 1 items passed, 110 s
            fail nets: 1 nets break an antenna rule: net10765 on Metal3 at _39947_/A2 (ratio 273.74, at most 200.00)
    FAIL  slack        38 of 39 items passed, 146 s
            fail setup/func/slow_1p08V_125C: -1.862 ns (at least 0), u_core.u_scheduler.dl_cycle[4]$_DFF_PN0_/Q to enable_gate_82_leaf4/GATE; 1137 of 24153 endpoints miss, by 1348 ns in all
    PASS  equiv        6 of 6 items passed, 1249 s
    PASS  drc          3 of 3 items passed, 1264 s
    PASS  lvs          25 of 25 items passed, 1284 s
    PASS  gatesim      24 of 24 items passed, 1443 s

The run ended ``SIGNOFF FAIL bonobo_iwf_eco1 (not signed off): 25 passed;
failed: frozen, antenna, slack, goals, record; open: routing``. Bench,
coverage, mutants, structure, crossings, placement, macros, grid, power, IR
drop, parasitics, electrical, clocks and the constraint checks passed as
well, and ``rtl`` passed in 3,196 s. ``record`` failed only because
``runs/signoff.csv`` has no row for the ECO configuration yet; the release run
writes it with ``--record``. Against release 1.2 (``runs/release_7.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO trial
   * - setup, slow (func)
     - +0.386 ns
     - -1.862 ns (the sweep decode)
   * - setup, typical and fast (func)
     - met
     - +1.823 ns, +3.352 ns
   * - hold, fast
     - +0.033 ns
     - +0.035 ns (func and shift)
   * - setup, shift, slow
     - met
     - +2.274 ns
   * - power
     - 83.07 mW
     - 83.55 mW
   * - IR drop
     - 0.363%
     - 0.366%
   * - DRC, LVS
     - clean
     - clean
   * - antenna
     - clean
     - 1 net (274 against 200)
   * - cells added, moved
     - 
     - 0, 0 The worst setup path shows the cause: the sweep's decode runs
through four x1 spare gates with long wires, 4.9 ns from ``dl_cycle[4]`` to
the enable patch (1.35 ns in the inverter that drives the 1,000 um
complement alone), ahead of release 1.2's own 2.8 ns of FIFO enable logic and
its clock gate. A sweep register beside the FIFO enables (a spare flop on the
nearest core clock leaf, set in cycle 35 as the first plan had it) would
start that path at a flop, and is the next change.

``frozen`` first failed on every metal layer, because the check holds the
layers that ``layers`` names; the configuration now names the top metals,
which the fix leaves alone, and ``frozen`` passes (``--only frozen,goals``:
base layers, placement, ports, pins, outline and the clock tree unchanged,
with ``expected_pos[14]`` and the two buffers of its old branch excepted;
``nets_rerouted`` 94). The goal ``cells_removed`` reads 3: the two tie cells
whose inputs the fix all took, and the old branch's last buffer, lose their
output nets, and the check counts a cell without connections as removed. The
cells stay in place.

Open, in order: the sweep register, the antenna net, the disconnected cells,
then the release 1.3 run.
