Placement with the test inputs buffered
=======================================

A rerun of placement and the clock tree (``make place cts THREADS=8``) on
commit 40969bd, which lets the placement repair buffer ``scan_en`` and
``test_mode``. The RTL also carries the RP3 transmitter's message-register
reset from the four-state run, so synthesis and global placement were redone
before it.

Before, ``scan_en`` drove 11,271 pins unbuffered with a 189 ns slew, because
``repair_design`` passes over nets that case analysis holds. The repair
inserted 2,083 buffers in 95 nets. After the tree the only slew violators left
are the 24 output pad pins with their 10 pF board loads, which sign-off takes
under ``[[timing.macro_pin]]``.

Setup at slow, ideal clocks after placement and propagated after the tree and
its repair::

    core_clk      placed +0.069 ns   tree +0.060 ns   hold at fast +0.015 ns
    rp3_rx_clk    placed +5.094      tree +5.609      hold +0.017
    rp3_tx_clk    placed +6.882      tree +6.291      hold +0.034
    cpri_rx_clk   placed +7.120      tree +7.632      hold +0.021
    cpri_tx_clk   placed +7.673      tree +7.922      hold +0.031
    hold buffers: 2182 cells, 35622 um2, 3.03% of 1173931 um2 of standard cells

The placed core slack is 0.5 ns lower than in the first placement. The worst
path now runs from the frame builder's expected position through the position
compare and the read enable, which leaves the builder without a flop, into a
sample FIFO's staging register (about 15 gates and three placement buffers).
It is still within 5% of the period. The forwarded-clock groups show the
two-corner artifact described in ``runs/cts_grt_first.rst``.
