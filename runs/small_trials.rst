Floorplan trials of the small-outline derivative
================================================

The derivative (specification, Small-outline derivative) was judged at global
placement and global route before any detailed routing, against the level's
global route in the release 1.3 run on 61f26e6 (``runs/release_10.rst``).
Each trial ran ``make CONFIG=small BUILD=build/trial_N ... grt`` on four
threads with the settings of ``flow/small.mk`` at commit 0952735 and the
overrides named below, then ``make grt-shift-report`` and ``make
congestion-map`` on the same database. The synthesis of the patched copy and
the placement of the first trial equal those of ``build/small`` byte for byte,
so the flow is repeatable at these thread counts.

The level's outline scaled down
-------------------------------

A 1,544.64 x 1,542.24 um core on the 2,285 um die, with the level's 50 um gap
to the pads and 40 um halos on every SRAM edge (``IO_CORE_GAP=50
MACRO_SIDE_HALO=40``), starts at 61.7% and leaves 1,474,097 um\ :sup:`2` of
free rows, 65.0% full at the floorplan. It stopped at the power grid::

    [WARNING PSM-0038] Unconnected shape on net VSS at (1122.720um, 1617.620um) - (1162.080um, 1618.060um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The 40 um strip of rows between the columns (x 1,122.72 to 1,162.08 um) caught
none of the TopMetal1 straps at the 75.6 um pitch, so its Metal1 rails had no
way up. On the level the same strip happens to hold a strap. The plan that
followed does not scale the outline but wins the rows back, and every trial's
strip was checked by the grid check.

Trial 1: 40 um gap to the pads, 20 um short-side halos
------------------------------------------------------

``flow/small.mk`` as committed at 0952735: core 1,564.80 x 1,564.92 um, 60.1%
at the floorplan, 1,579,173 um\ :sup:`2` of free rows, ``PLACE_DENSITY`` 0.80.
The placer's movable share of the free area was 74.9% (``[INFO GPL-0019]
Utilization: 74.885 %``, 62.745% on the level), and its timing-driven repair
raised the target to 0.84.

Global route had no overflow. Setup at slow missed by 0.244 ns, where the level
had +0.067 ns at the same stage, and two clock-gating checks missed. The worst
path runs from the CPRI receive FIFO's read index through seven placement
buffers to the uplink unpack, whose D pin also carries four hold cells of the
shift-mode repair::

    Startpoint: u_core.u_cpri_rx_fifo.rd_index_q[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_ul_sample_unpack.sample_wr_data[10]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
       0.36    3.75 ^ place10783/X (sg13g2_buf_4)
       ...
       0.52    6.21 ^ place10773/X (sg13g2_buf_1)
       0.69    7.52 v hold23994/X (sg13g2_dlygate4sd3_1)
              -0.24   slack (VIOLATED)

The level's worst path at global route has the same shape on the RP3 side
(four placement buffers and three hold cells). The cell area per band of rows
at global route showed where the derivative had lost its room:

.. list-table:: Cell area over row area at global route
   :header-rows: 1

   * - Band
     - Level
     - Trial 1
     - Trial 2
   * - Beside the columns, west
     - 68%
     - 79%
     - 78%
   * - Beside the columns, east
     - 72%
     - 82%
     - 82%
   * - Below the columns
     - 62%
     - 74%
     - 71%
   * - Above the columns
     - 63%
     - 76%
     - 73%
   * - Channels and the gap between the columns
     - 31%
     - 25%
     - 33%

The gap between the columns takes only repair buffers, under its soft
blockage, so the next trial gave 20 um of it to each side band.

Trial 2: 80 um between the columns
----------------------------------

Trial 1 with ``COLUMN_GAP=80``, which ``flow/small.mk`` now sets. The side bands
gain 20 um each, 1,613,158 um\ :sup:`2` of free rows, and the 40 um of rows
between the halos (x 1,122.03 to 1,162.72 um) meet the strap at 1,153.8 um.

.. list-table:: Global route of the trials against the level
   :header-rows: 1

   * - Figure
     - Level (release 1.3 run)
     - Trial 1
     - Trial 2
   * - Overflow
     - 0
     - 0
     - 0
   * - Metal2 / Metal3 use
     - 30.35% / 24.27%
     - 32.96% / 26.24%
     - 32.80% / 26.26%
   * - Wire length
     - 4,435,372 um
     - 4,324,341 um
     - 4,276,072 um
   * - Setup at slow, core_clk
     - +0.067 ns
     - -0.244 ns
     - -0.009 ns
   * - Clock-gating checks at slow
     - +0.087 ns
     - -0.096 ns, 2 of 1,898 below zero
     - +0.003 ns
   * - Hold at fast, func, core_clk
     - +0.022 ns
     - +0.092 ns
     - +0.084 ns
   * - Hold at fast, shift, core_clk
     - +0.016 ns
     - +0.019 ns
     - -0.058 ns
   * - Hold cells, share of standard-cell area
     - 2,595, 3.53%
     - 2,532, 3.46%
     - 2,553, 3.50%
   * - Congestion map: bins over their free tracks (upper bound), fullest layer
     - 69 of 7,056, Metal2 117%
     - 186 of 6,400, Metal2 143%
     - 185 of 6,400, Metal4 146%

The shift-mode miss of trial 2 lies on crossings from ``cpri_tx_clk`` into
the core (``u_cpri_tx_framer.req_pos[12]`` to
``u_dl_frame_builder.stage_read[1]``, -0.058 ns, and the Gray pointer
synchronizer of the CPRI transmit FIFO). The last repair on the routed
database judges and repairs hold on the crossings in both modes (specification,
Parasitics in the flow), and the routed run shows whether it does here. The forwarded-clock figures at this stage
carry the two-corner session's mixed latencies (``flow/grt.tcl``), as on the
level. On the estimated wires the clock report of trial 1 read 0.655 ns of
skew on the core tree at slow and 0.897 ns of insertion on ``rp3_rx_clk`` at
fast, against 0.773 and 1.322 ns on the level's global route, which met both
limits at sign-off. The spare groups of trial 1 stood within 228 um of every
row (limit 250 um).

The congestion maps (``flow/congestion_map.py``) rank bins by the wire guides
of their fullest layer against its free tracks. A guide is often wider than its
wire, so the shares are upper bounds, and the router's own overflow stayed at
zero. Trial 2 moved the fullest bins from Metal2 in the side bands to Metal4
along the uplink column's east side and at the south end of the gap.

.. image:: small_trial2_congestion.png
   :width: 320

Trial 2 reads its setup within 0.01 ns of met with no overflow, so the
derivative goes on to detailed routing with it. A detailed route on the first
trial's settings, started in ``build/small`` beside the trials, was stopped
when trial 2 read its global route.
