Release 1.3 ECO trials: the entry sweep in metal
================================================

These are the trials of the metal-only ECO for design review V4 on the
release 1.2 final database (commit ed25e3f, ``runs/release_7.rst``), made
before the release 1.3 run, which has not been made. The first trials below
ended with the routing step one net over the antenna limit and the trial
sign-off failing setup; the second trials (at the end) register the sweep,
patch the enables with one MUX2 each and give the one rerouted release net
its own wire back.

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
     - 0, 0

The worst setup path shows the cause: the sweep's decode runs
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

Second trials: the sweep register, MUX2 enables and kept routes
----------------------------------------------------------------

Each trial below ran the netlist step on the release 1.2 final database, the
routing step with 12 threads, and the final-database and GDS scripts, in
folders of their own under the build cache.

Function. The RTL patch now registers the sweep: ``sweep_q`` is set from the
scheduler's cycle 35 and lock on the free clock and is high in cycle 0, as the
combinational sweep was, except after a load of the count in cycle 35 (a
relock), where it gives one extra sweep. The ECO configuration's function
checks on the new patch (``--only lock,design,bench,mutants,coverage``):
12 of 12 bench runs, mutants 26 of 30 and 16 of 20 (one proved equivalent),
lines 99.343%, branches 98.952%. The patch changed the mutant draw; every
survivor of this draw is one that release 1.2's README already lists, and the
read-enable-during-clear survivor of the first patch is no longer drawn.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 7
     - the sweep in a spare flop beside the FIFO enables, its next state
       decoded (cycle 35, locked) by three NAND2 and three NOR2 beside the
       scheduler; a NAND2 or NOR2 and an inverter at each enable
     - antenna: ``expected_pos[4]`` at 204 against 200 on Metal3, at the
       INV that inverts it 480 um from its flop; slack (``--only slack``)
       -0.063 ns at slow, on the request compare's path from
       ``cpri_tx_framer.req_pos[14]`` through the two new stages (1.07 ns) to
       ``enable_gate_82_leaf4/GATE``; 5 endpoints
   * - 8
     - an inverted W bit at the end of a wire over 100 um takes a NAND2 or
       NOR2 with both inputs joined
     - ``net10765`` over the limit again
   * - 9
     - every other net held as special wiring while the new nets route
     - the release's guides of the held nets stopped the router (DRT-0218);
       with them cleared, 15 to 17 Metal2 shorts and spacing errors at the
       new nets' pins after 64 iterations; stopped
   * - 10
     - as 9, but nets with a shape within 2 um of a cell that a new net
       reaches left free (1,421 of them)
     - 3,192 violations at first, 106 after 8 iterations; stopped
   * - 11
     - one MUX2 for each enable (the nets share out the nearest MUX2s by
       detour over the driver's strength); a kept copy of every other net's
       wire, and a release net that breaks the antenna rule after routing
       gets its own wire back and is held while the router routes again
     - ``net10765`` held, 0 DRC markers, 0 nets over the antenna limit; a
       trial sign-off then found a Metal2 short between ``net10765`` and
       the new net at ``spare_2_5_5/Y``, an output pin that the held wire
       ran along (87% of the pin's Metal1 area under it), which the router
       had not seen
   * - 12
     - spares whose output pin is more than half under another net's Metal2
       are left out (102 of 588 free cells); after a held net is released,
       the router runs once more and the antenna rule is judged on that
     - 0 DRC markers and 0 nets over the antenna limit in the first round;
       no net had to be held
   * - 11, again
     - trial 11's netlist through trial 12's routing step
     - ``net10765`` held and released as in trial 11; the last detailed
       route then mended the short by moving ``net10765`` again, which
       broke the antenna rule again, and the stage stopped with the
       database kept: holding a net is no cure where a new pin lies under
       it, which is why trial 12 leaves such spares out

Trial 11's sign-off (``signoff run signoff/bonobo_iwf_eco1.toml`` with the
release 1.2 build) passed ``slack``, ``antenna``, ``frozen`` (12 of 12),
``equiv``, ``drc``, ``power``, ``ir`` and ``gatesim`` (24 of 24); ``lvs`` and
``routing`` failed on that one short, and it was stopped before ``rtl``.

Trial 12's netlist step::

    15 nets to patch: 12 address nets, 3 enable nets, 17 pins
    sweep register spare_2_5_10: reset from net9518
    enable _08944_: forced 1 through spare_2_6_9, 1 pins
    enable _08969_: forced 0 through spare_2_5_9, 1 pins
    enable _09124_: forced 1 through spare_1_4_9, 1 pins
    5 clock gate copies of the downlink path enabled for good
    u_core.u_dl_frame_builder.expected_pos[14]: clkbuf_level_14/A moved to the clock leaf u_core.dl_path_clk_leaf44
    sweep register spare_2_5_10 at (957, 1684) um clocked from the leaf clknet_level_219 of core_clk_in, driven at (955, 1695) um
    tie net spare_4_5_low0 holds spare_4_5_7/A1
    24 spare cells from 7 groups: 1 sg13g2_a21oi_1, 1 sg13g2_dfrbp_1, 4 sg13g2_inv_1, 3 sg13g2_mux2_1, 7 sg13g2_nand2_1, 8 sg13g2_nor2_1
    80 nets touched; the longest spans 917 um (half perimeter)

and its routing step::

    route_eco: 80 nets to route, 56 old wires removed
    route_eco: 56270 other wires kept
    route_eco: antenna round 1, 0 nets over the limit

.. image:: eco_routes.png

The picture (``runs/eco_routes.png``, made by ``eco/eco_shapes.py`` and
``eco/eco_picture.py`` from trial 12's final database and GDS) shows the new
routes in red, the used spare cells in blue and their groups outlined in
black, over the cells and the top metals.

Trial 12's sign-off
~~~~~~~~~~~~~~~~~~~

A whole ``signoff run signoff/bonobo_iwf_eco1.toml -D build=<release 1.2
build> -D eco=<trial 12>`` (8 jobs, beside other work)::

    PASS  antenna      1 of 1 items passed, 74 s
    PASS  slack        39 of 39 items passed, 155 s
    PASS  frozen       12 of 12 items passed, 176 s
    OPEN  routing      5 of 6 items passed, 319 s
    PASS  lvs          25 of 25 items passed, 908 s
    PASS  drc          3 of 3 items passed, 1000 s
    PASS  equiv        6 of 6 items passed, 1146 s
    PASS  gatesim      24 of 24 items passed, 1660 s
    PASS  mutants      3 of 3 items passed, 1736 s
    PASS  rtl          7 of 7 items passed, 3206 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/cells_removed: nothing fails under the pending row bonobo_iwf_eco1:goals:cells_removed: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bonobo_iwf_eco1: run once with --record, and commit it
    SIGNOFF FAIL bonobo_iwf_eco1 (not signed off): 28 passed; failed: goals, record; open: routing; not applicable: rebuilt, levels, faults

Every check but two passed, and ``routing`` is open only on its
``top_layer`` tool row. ``goals`` failed only on the pending row of the first
trials, which is now removed (``cells_removed`` is 0), and ``record`` only
because ``runs/signoff.csv`` has no ECO row until the release run writes it
with ``--record``. The frozen check's figures: ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 92; base layers, placement, ports, pins, pin order,
outline, the clock tree and the top metals unchanged, with the two excepted
names each matching a change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``runs/release_7.rst``)
     - Trial 12
   * - setup, slow, func
     - +0.386 ns
     - +0.194 ns (``req_pos[4]`` to ``enable_gate_62_leaf1/GATE``,
       through the MUX2 of ``_09124_``)
   * - setup, typical and fast, func
     - met
     - +2.900 ns, +3.352 ns
   * - setup, shift, slow
     - met
     - +20.273 ns (outputs +2.274 ns)
   * - hold, fast (func and shift)
     - +0.033 ns
     - +0.035 ns
   * - transmit output hold, fast
     - at least 0.15 ns planned
     - +0.161 ns
   * - power (typical, workload)
     - 83.07 mW
     - 83.56 mW
   * - IR drop, VDD and VSS
     - 0.363%
     - 0.366%, 0.250%
   * - DRC, LVS, antenna
     - clean
     - clean
   * - cells added, removed, moved
     - 
     - 0, 0, 0

Setup at slow comes out 0.19 ns under release 1.2's, where the ECO aimed to
stay within a few picoseconds. The three read enables ran with 0.736, 1.278
and 0.426 ns of slack in release 1.2 (the same paths, read with
``eco/eco_paths.tcl``'s method on release 1.2's sign-off parasitics), and
with 0.355, 0.700 and 0.194 ns through their MUX2s: the nearest free MUX2s lie
80 to 210 um from the enables' drivers, and the detour and the gate cost 0.23
to 0.58 ns. The first two designs of the patch missed by 1.862 and 0.063 ns
(trials 1 to 6 and 7 above); no MUX2 lies nearer to ``_09124_``, whose path
had the least slack.

The changed nets' timing (``make eco1-paths``, ``eco/eco_paths.tcl`` on the
trial sign-off's own layout and parasitics): the worst setup and hold slack of
the paths through each used spare cell's output and the moved clock branch,
in ns.

.. list-table::
   :header-rows: 1

   * - Cell, net
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - ``spare_1_5_0``, ``eco_expected_pos4_n``
     - +3.526 / +1.755
     - +4.989 / +0.966
     - +5.789 / +0.534
     - +45.009 / +1.755
     - +46.472 / +0.966
     - +47.272 / +0.534
   * - ``spare_1_5_3``, ``eco__08897__receiver_n``
     - +4.279 / +1.990
     - +5.427 / +1.140
     - +6.039 / +0.670
     - +45.762 / +1.990
     - +46.910 / +1.140
     - +47.522 / +0.670
   * - ``spare_1_5_5``, ``eco__08897__receiver``
     - +4.279 / +1.990
     - +5.427 / +1.140
     - +6.039 / +0.670
     - +45.762 / +1.990
     - +46.910 / +1.140
     - +47.522 / +0.670
   * - ``spare_1_5_2``, ``eco_expected_pos6_n``
     - +2.533 / +2.488
     - +4.425 / +1.334
     - +5.482 / +0.753
     - +44.017 / +2.488
     - +45.909 / +1.334
     - +46.965 / +0.753
   * - ``spare_2_5_0``, ``eco__08938__receiver_n``
     - +3.448 / +2.660
     - +4.943 / +1.509
     - +5.762 / +0.894
     - +44.931 / +2.660
     - +46.426 / +1.509
     - +47.245 / +0.894
   * - ``spare_2_5_4``, ``eco__08938__receiver``
     - +3.448 / +2.660
     - +4.943 / +1.509
     - +5.762 / +0.894
     - +44.931 / +2.660
     - +46.426 / +1.509
     - +47.245 / +0.894
   * - ``spare_2_5_3``, ``eco_u_core.cpri_tx_req_pos[2]_receiver_n``
     - +2.555 / +2.404
     - +4.372 / +1.370
     - +5.382 / +0.822
     - +44.038 / +2.404
     - +45.855 / +1.370
     - +46.865 / +0.822
   * - ``spare_2_5_7``, ``eco_u_core.cpri_tx_req_pos[2]_receiver``
     - +2.555 / +2.404
     - +4.372 / +1.370
     - +5.382 / +0.822
     - +44.038 / +2.404
     - +45.855 / +1.370
     - +46.865 / +0.822
   * - ``spare_3_5_0``, ``eco_u_core.cpri_tx_req_pos[3]_receiver_n``
     - +1.990 / +2.817
     - +4.088 / +1.584
     - +5.236 / +0.929
     - +43.473 / +2.817
     - +45.572 / +1.584
     - +46.719 / +0.929
   * - ``spare_3_5_4``, ``eco_u_core.cpri_tx_req_pos[3]_receiver``
     - +1.990 / +2.817
     - +4.088 / +1.584
     - +5.236 / +0.929
     - +43.473 / +2.817
     - +45.572 / +1.584
     - +46.719 / +0.929
   * - ``spare_1_6_3``, ``eco_u_core.cpri_tx_req_pos[7]_receiver_n``
     - +2.584 / +2.514
     - +4.425 / +1.425
     - +5.432 / +0.839
     - +44.068 / +2.514
     - +45.908 / +1.425
     - +46.915 / +0.839
   * - ``spare_1_6_4``, ``eco_u_core.cpri_tx_req_pos[7]_receiver``
     - +2.584 / +2.514
     - +4.425 / +1.425
     - +5.432 / +0.839
     - +44.068 / +2.514
     - +45.908 / +1.425
     - +46.915 / +0.839
   * - ``spare_2_5_1``, ``eco_expected_pos0_n``
     - +4.754 / +1.351
     - +5.719 / +0.749
     - +6.203 / +0.411
     - +46.237 / +1.351
     - +47.202 / +0.749
     - +47.686 / +0.411
   * - ``spare_2_6_3``, ``eco_expected_pos1_n``
     - +4.611 / +1.399
     - +5.599 / +0.801
     - +6.126 / +0.470
     - +46.094 / +1.399
     - +47.082 / +0.801
     - +47.609 / +0.470
   * - ``spare_2_6_9``, ``eco__08944__sweep``
     - +0.355 / +2.180
     - +3.035 / +1.241
     - +4.538 / +0.743
     - +41.957 / +1.455
     - +44.534 / +0.854
     - +45.962 / +0.520
   * - ``spare_2_5_9``, ``eco__08969__sweep``
     - +0.700 / +1.904
     - +3.311 / +1.080
     - +4.722 / +0.625
     - +42.238 / +1.298
     - +44.751 / +0.735
     - +46.125 / +0.417
   * - ``spare_1_4_9``, ``eco__09124__sweep``
     - +0.194 / +1.782
     - +2.956 / +0.996
     - +4.493 / +0.582
     - +41.665 / +1.365
     - +44.358 / +0.803
     - +45.856 / +0.463
   * - ``spare_4_5_0``, ``eco_sweep_not_51``
     - +4.085 / +1.605
     - +5.285 / +0.962
     - +5.917 / +0.608
     - +45.569 / +1.604
     - +46.768 / +0.962
     - +47.400 / +0.608
   * - ``spare_4_5_2``, ``eco_sweep_low43``
     - +4.140 / +1.638
     - +5.324 / +0.988
     - +5.941 / +0.622
     - +45.623 / +1.638
     - +46.807 / +0.988
     - +47.424 / +0.622
   * - ``spare_4_5_3``, ``eco_sweep_high51_low2``
     - +4.085 / +1.605
     - +5.285 / +0.962
     - +5.917 / +0.608
     - +45.569 / +1.604
     - +46.768 / +0.962
     - +47.400 / +0.608
   * - ``spare_4_5_1``, ``eco_sweep_not_high``
     - +4.085 / +1.605
     - +5.285 / +0.962
     - +5.917 / +0.608
     - +45.569 / +1.604
     - +46.768 / +0.962
     - +47.400 / +0.608
   * - ``spare_3_5_1``, ``eco_sweep_not_ready``
     - +5.004 / +1.003
     - +5.804 / +0.609
     - +6.228 / +0.392
     - +46.488 / +1.002
     - +47.288 / +0.609
     - +47.711 / +0.392
   * - ``spare_3_5_2``, ``eco_sweep_next``
     - +4.085 / +1.003
     - +5.285 / +0.609
     - +5.917 / +0.392
     - +45.569 / +1.002
     - +46.768 / +0.609
     - +47.400 / +0.392
   * - ``spare_2_5_10``, ``eco_sweep``
     - +1.992 / +1.782
     - +4.017 / +0.996
     - +5.158 / +0.582
     - +43.475 / +1.782
     - +45.500 / +0.996
     - +46.641 / +0.582
   * - ``clkbuf_level_14``, ``clknet_level_14``
     - +0.652 / +0.849
     - +3.193 / +0.502
     - +4.613 / +0.306
     - +42.135 / +0.850
     - +44.676 / +0.502
     - +46.096 / +0.306

Each entry is setup / hold. Hold at the changed nets is at least +0.306 ns at
fast; setup is least at the three MUX2s (above). In shift mode the core clock
is the slow scan clock, so setup is wide.

The own checks on trial 12's database, each pointed at it as ``make signoff``
points them (``ECO_CHECK_VARIABLES`` in ``eco/eco.mk``): the clock report
(all limits met; it first stopped on the spare flop's cell, which it now
takes as a flop), the control-word read (+8.80 ns), the hold share (3.70%,
under 8%), the current density, the signal layers, the lockup list (16, no
mismatch), the scan shift simulation (8 of 8 chains, 11,007 flops), the
floorplan check and the hold-share and hold-report cases pass. The floorplan
check first failed on the spare whose input now holds a tie net, which the
netlist step had left without its ``dont_touch`` mark; the step now gives the
mark back to that spare and to every tie net, and its netlist is otherwise
the same (the same report and touched nets). The hold-report cases now name
the release 1.2 routed database, as the hold share does, since an ECO
database has none of its own.

``make handoff-views`` pointed at trial 12's database and sign-off built every
view (GDS, LEF, both netlists, the six timing models, both modes' SDC, the
three SPEF files, the pad map and the hold report, whose output hold at fast
is 0.161 ns); its view check then stopped, as it should, on the working tree
having uncommitted changes at the time. The release 1.3 run makes the views
from a clean commit.
