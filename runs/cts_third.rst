Clock gates at the leaves
=========================

The first tree (see the first clock tree run) missed the core limits by a wide
margin: 4.82 ns of insertion and 3.80 ns of skew at slow. The cause was the
gating. A register behind a carrier or datapath gate and then an enable gate
sat below two gates, each with a subtree of its own that the tree builder does
not balance against the free branches, and a single ``sg13g2_slgcp_1`` drove
up to 183 sinks across the die.

Fix
---

``flow/gate_clone.py`` runs ahead of the tree (commit d6bede0). Every clock
gate is copied until each copy drives at most 8 sinks within 200 um
(half-perimeter), and each copy is placed at the centre of its own loads. Then
every register below a tree root is made to sit the same number of cells down:
where a register has fewer gates above it than the deepest one on its root, an
``sg13g2_buf_2`` stands in for each missing gate. The tree builder then gets
only the five root nets (``-clk_nets``), and its sinks are the gate copies and
the stand-ins. The two SRAMs on a root (the control-word buffers) now hang on a
stand-in, so the old step that took SRAM clock pins off the tree finds none.
The 295 gates became 1,748, with 430 stand-ins.

Attempts
--------

All three start from the same placement and run the same repairs
(``make cts`` with ``THREADS=4``). Figures are at slow with placement
parasitics, insertion / skew in ns over every sink with gate pins included, and
in brackets over the registers alone.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Gates
     - ``core_clk``
     - line clocks, skew
     - hold buffers
   * - first tree (d092202)
     - 295
     - 4.82 / 3.80 (2.59)
     - 0.97 to 1.17
     - 2,182 (3.03%)
   * - copies within 200 um, ``sg13g2_buf_2`` stand-ins
     - 1,748
     - 3.37 / 1.09 (0.86)
     - 0.43 to 0.61
     - 547 (0.83%)
   * - copies within 200 um, ``sg13g2_buf_1`` stand-ins
     - 1,748
     - 3.50 / 1.22 (0.99)
     - 0.43 to 0.64
     - not read
   * - copies within 140 um, ``sg13g2_buf_1`` stand-ins
     - 2,424
     - 3.45 / 1.17 (0.90)
     - 0.41 to 0.68
     - not read

The second row is the flow's setting. Its full table at the three corners:

.. list-table:: Insertion / skew in ns over every sink
   :header-rows: 1

   * - Clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 3.37 / 1.09
     - 2.33 / 0.76
     - 1.72 / 0.56
   * - ``rp3_rx_clk``
     - 1.98 / 0.49
     - 1.37 / 0.34
     - 1.01 / 0.24
   * - ``rp3_tx_clk``
     - 1.62 / 0.43
     - 1.06 / 0.28
     - 0.73 / 0.19
   * - ``cpri_rx_clk``
     - 1.70 / 0.49
     - 1.12 / 0.33
     - 0.79 / 0.23
   * - ``cpri_tx_clk``
     - 2.09 / 0.61
     - 1.50 / 0.50
     - 1.15 / 0.43

Core insertion now meets 3.5 ns at every corner, and three of the four line
trees meet their skew limit. Still missed: core skew (1.09 ns at slow, 0.76 at
typical), ``cpri_tx_clk`` skew at slow and typical, and the fast insertion of
``rp3_rx_clk`` (1.01 ns) and ``cpri_tx_clk`` (1.15 ns) against about 0.85 ns.

What limits it
--------------

A register behind two gates arrives two gate delays after its gate's own
clock pin, so with the gate pins counted the core skew can't fall below about
0.6 ns at slow while two levels of gating stand. Over the registers alone the
spread comes in equal parts from the root tree (gate clock pins from 2.29 to
2.89 ns at slow) and from the gate stage (0.14 to 0.59 ns, set by how far each
copy's loads spread). A slower stand-in or tighter groups made it worse. The
short line trees lose most of their time on two wires: from the clock pad to
the tree's first buffer, which stands at the centre of the sinks, and from the
last tree buffer to stand-ins that lie far apart (0.25 ns and a 0.53 ns slew
at fast on ``cpri_tx_clk``).

The hold repair after the tree fell from 2,182 to 547 buffers, because the
registers' arrivals now agree.
