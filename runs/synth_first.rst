First synthesis
===============

The first synthesis of the complete RTL ran at the planned ``LINE_FIFO_DEPTH``
of 8, from the working tree on top of commit 02b7bd2 (the top, the core and
the output delay were not yet committed)::

    LINE_FIFO_DEPTH=8 yosys -c flow/synth.tcl
    signoff run signoff/bonobo_iwf.toml --only size

It takes 16 s. The netlist is mapped to the slow Liberty with ABC aimed at
7.0 ns, with clock gates inferred on register enables and no ABC buffers.

Counts
------

The size check counts 34,309 logic cells, which leaves out pads, macros,
ties, buffers and the 90 delay cells of the transmit outputs. The netlist
holds 46,042 standard cells in all. Most of the difference is 10,490 tie-high
cells: every flop of the kit has a reset pin, so each flop without a reset
(FIFO storage, payload registers) gets one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 8
   * - logic cells (size check)
     - 34,309
   * - standard cells, ties included
     - 46,042
   * - flops
     - 12,093
   * - clock gates (10 from the RTL, 290 inferred)
     - 300
   * - standard-cell area, before scan
     - 882,313 um2
   * - of which flops
     - 592,422 um2
   * - of which ties
     - 84,700 um2

Flops are two thirds of the standard-cell area. The scan swap adds 14.5 um2
to each (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1), about 175,000 um2 at depth 8.

Depth
-----

To place 32,000 we synthesized the other depths the same way. A depth step
moves about 590 flops, but the logic count does not follow it evenly because
the read multiplexers map differently at each index width.

.. list-table::
   :header-rows: 1

   * - ``LINE_FIFO_DEPTH``
     - logic cells
     - flops
   * - 4
     - 28,681
     - 9,701
   * - 5
     - 29,618
     - 10,337
   * - 6
     - 32,430
     - 10,925
   * - 7
     - 33,815
     - 11,513
   * - 8
     - 34,309
     - 12,093

Depth 6 comes nearest 32,000 (1.3% over), and the design now uses it. Depth 5
would be 7.4% under. The RTL fixes that followed the first bench runs moved
the count at depth 6 to 32,686 (``signoff run --only size`` on commit
4f83567), 2.1% over. At depth 6 the standard cells take 806,898 um2 before
scan and about 965,000 um2 after it, against the 700,000 um2 that sized the
first floorplan, so the core grows from about 1,510 um to about 1,670 um at
53% utilization.

What was not checked
--------------------

No timing was run on this netlist beyond ``signoff run --early``, which
passes the constraints (sdc, constrained, exceptions) in both modes. Slack
waits for a placed database, because the netlist has no repair and scan_en,
rst_n and the clock nets each drive thousands of pins unbuffered.
