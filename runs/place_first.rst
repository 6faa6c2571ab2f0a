First placement of the full design
==================================

The first run of the flow through detailed placement on the complete RTL at
``LINE_FIFO_DEPTH`` = 6, from commit 4f83567 with ``make place THREADS=4``.
Synthesis took 16 s, floorplan 5 s, the grid 4 s, global placement with the
scan stitch 105 s and repair with detailed placement 27 s.

Floorplan
---------

The die is 2,412 um square and the core 1,671.84 by 1,670.76 um. At the
floorplan the cells take 810,950 um2, the scan swap adds 159,304 um2 and the
SRAMs 510,949 um2, which is 53.0% of the core (54% after repair). This is
larger than the 2,250 um die of the first estimate, because the cells after
scan come to about 970,000 um2 rather than 700,000 um2. About 10,500 tie-high
cells hold the reset pins of flops that have no reset.

The ten SRAMs stand in two columns in back-to-back pairs with 120 um shared
channels and 40 um halos, the downlink column west of the centre with the
downlink control-word buffer at its north end, the uplink column east of it
with the uplink buffer at its south end, and a soft blockage in the 120 um
gap between the columns. ``scripts/check_floorplan.py`` passes: pad sides,
the ``core_clk`` slot next to the southwest corner, halos, channels,
orientation, eight chains of 1,359 to 1,387 flops with 16 lockup latches,
and the routing layers.

.. image:: place_first.png
   :width: 450

Timing
------

Timing is with ideal clocks, the slow corner for setup and the fast corner for
hold, with the scan flops, the clock gates, 5% derates and the 3% setup
uncertainty in place::

    worst max slack of core_clk at slow: 0.571 ns
    worst max slack of rp3_rx_clk at slow: 5.316 ns
    worst max slack of rp3_tx_clk at slow: 4.704 ns
    worst max slack of cpri_rx_clk at slow: 7.111 ns
    worst max slack of cpri_tx_clk at slow: 6.868 ns
    worst max slack of rp3_tx_fwd_clk at slow: -1.802 ns
    worst max slack of cpri_tx_fwd_clk at slow: -0.084 ns
    worst min slack of core_clk at fast: -0.169 ns

Every clock's own setup slack is positive, so placed timing at the slow corner
is within 5% of each period, which was the aim of this stage.

The two forwarded-clock figures are not yet real. With ideal clocks the
forwarded clock reaches its pin at 0 ns, while in the layout it passes the
reference pad and its own 16 mA output pad, about 5.5 ns at slow. The data
path in the report already carries the output pad (4.64 ns), so the report
counts the pad once against the data and never for the clock. They are read
again once the tree is built. The same applies to the hold figures, which
come before any hold repair.

Open
----

- Two SRAM data outputs drive 0.07 pF against a 0.06 pF limit. The flops
  behind them sit outside the channel, which shows that the placer does not
  yet keep the SRAM output flops at the pins.
- The output pads show their Liberty slew and capacitance limits broken by
  the 10 pF board load. These are listed for sign-off under
  ``[[timing.macro_pin]]`` and stay inside the pads' delay tables.
- Setup and hold with a built clock tree, the TX output hold, the hold-buffer
  share and routing were not run in this stage.
