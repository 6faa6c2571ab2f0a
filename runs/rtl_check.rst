Netlist against RTL: the uplink FIFOs and the scheduler
=======================================================

Three runs of ``signoff run --only rtl`` on the floorplan netlist (after the
scan swap), each with its own ``--out``: ``rtlq`` on the RTL of commit 0bc26cc,
``rtlfix`` on the sample FIFO change of commit 92dae17, and ``rtlfix2`` with the
``[[retimed]]`` entry of commit bf45ee3. Each took about 16 minutes.

Cause
-----

The first whole run and ``rtlq`` gave the same lines::

    fail registers: 886 of 9426 registers' next states differ from the RTL:
      u_core.g_ul_fifo[0].u_ul_fifo.sram_wdata_q[10], ... and 881 more
    fail macros: 4 of 1592 macro inputs differ from the RTL:
      u_core.g_ul_fifo[3].u_ul_fifo.u_sram.u_macro/A_DIN[0], ...

The check's list of points (``rtl/points.txt``) held bits 1 to 31 of all six
``stage_data`` entries and bits 1 to 30 of ``sram_wdata_q`` in each uplink FIFO,
and nothing in the downlink FIFOs. In the netlist each uplink ``stage_data``
entry had 31 registers, named ``[0]`` to ``[30]``. Yosys reads the six-entry
stage as a memory, and its ``opt_mem`` pass logs ``removing const-0 lane 0``:
on the uplink, bit 0 of every sample is the zero below Q that
``ul_sample_unpack`` adds, and the zero writes of a read are zero as well.
The lanes above it were renumbered, so each netlist name held the RTL's next
bit up. The pointer values 6 and 7, the earlier suspect, play no part.

Fix
---

The stage became a packed array, written and read slot by slot, so that it
stays plain registers and a constant bit is dropped without renaming the rest.
The unit test passes. ``rtlfix`` then gave::

    fail registers: 22 of 9426 registers' next states differ from the RTL:
      u_core.u_scheduler.ul_cycle[0], u_core.u_scheduler.ul_cycle_diff[0], ...
    note: 5 registers of the RTL have no partner: u_core.u_scheduler.ul_cycle_diff[11],
      u_core.u_scheduler.ul_load_sum[0], u_core.u_scheduler.ul_expect_cycle[1],
      u_core.u_scheduler.ul_expect_cycle[0], u_core.u_scheduler.ul_load_cycle[0]
    note: every difference comes through those registers

The expected cycle is 36 times the division remainder plus a constant, so its
two low bits are constant once loaded, and so are bit 0 of the reload sum and
of the reload cycle. Bit 11 of the cycle difference always equals bit 10.
None of these registers has a reset, and each is loaded before it is read, so
synthesis folds them. They are listed under ``[[retimed]]`` with that reason.
``rtlfix2`` passed every item; the only failure left was the stale pending
row, which was removed.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers differing
     - Macro inputs differing
   * - ``rtlq`` (0bc26cc)
     - 886 of 9,426
     - 4 of 1,592
   * - ``rtlfix`` (92dae17)
     - 22 of 9,426
     - 0
   * - ``rtlfix2`` (bf45ee3)
     - 0
     - 0

Not checked
-----------

The check notes that the 21 registers fed by the folded bits never changed in
its random cycles, because the uplink phase arithmetic runs only at a CPRI sync
event. They rest on the bench alone. Forty compare points in the transmit
FIFOs' read pointers and the transmit framers rest on 20,000 random cycles
rather than a proof.
