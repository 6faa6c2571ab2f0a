Closure trial: enable trees, SRAM pin drivers and the guarded ECO
================================================================

A trial build in ``build/base`` ran the flow of commit 3b5c7cc (the RTL of
0bc26cc) from synthesis to the ECO stage, to judge the closure changes at
global route and on the extracted routes before the release build. A second
global route, in the release build folder after the sample FIFO change of
92dae17, found a hold miss that the trial had not shown.

Clock-gating checks and SRAM pins
---------------------------------

With a buffer tree on each enable of the gate copies (420 to 443 buffers on
295 enable nets) and a driver beside every SRAM pin (397 inputs, 272 read
outputs), the flow's own reports gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run, before its ECO
     - Trial, global route
     - Trial, routed and extracted
   * - Core setup at slow
     - -0.089 ns (7 gating checks)
     - +0.056 ns
     - +0.174 ns
   * - Clock-gating checks, setup at slow / hold at fast
     - -0.089 ns
     - +0.093 / +0.150 ns, none below zero
     - +0.174 / +0.131 ns, none below zero
   * - Core hold at fast
     - met
     - +0.099 ns
     - +0.038 ns
   * - Slew and load violators other than the output pads
     - 1 and 3 (SRAM pins)
     - 0 and 0
     - 0 and 0
   * - Hold buffers (flow's count of ``hold*``)
     - 4.28%
     - 4.15%
     -

SRAM input hold behind dont_touch nets
--------------------------------------

The release build's first global route (RTL of 92dae17) read core hold at fast
of -0.148 ns, on the data and address inputs of ``g_dl_fifo[3]``::

    -0.152 u_core.g_dl_fifo[3].u_dl_fifo.sram_wdata_q[5]$_SDFF_PP0_/Q -> u_core.g_dl_fifo[3].u_dl_fifo.u_sram.u_macro/A_DIN[5]
       1.56 clock network delay (launch), 2.00 (SRAM clock pin)

Its SRAM clock pin arrived 0.44 ns after the launching flops, and the hold
repair could not reach the pin, because the short net from the pin driver is
dont_touch. The repair now frees those nets, and afterwards moves any delay
cell that it put between a driver and its pin ahead of the driver
(``flow/sram_hold.tcl``). At the tree stage it moved 7 cells, and the next
global route read core hold at +0.085 ns with setup at +0.056 ns.

ECO stage
---------

On the trial's routed database the ECO stage found no timing miss and six
fanout violators, repaired them with 12 cells, routed again and compared::

    before the repair: setup 0.174 ns (TNS 0.000), hold 0.038 ns (TNS 0.000), 0 slew, 0 capacitance and 6 fanout violators
    after the repair: setup 0.165 ns (TNS 0.000), hold 0.034 ns (TNS 0.000), 0 slew, 0 capacitance and 3 fanout violators

Both slacks stayed positive, so the stage wrote its database. A slack that
moves but stays met does not count as worse in its comparison. Three fanout
violators are left after its repair_design.

Not checked
-----------

The trial was not streamed and sign-off was not run on it; its figures are
the flow's own, on OpenRCX extraction at one nominal corner.
