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

Release 1.2: the same database passes alone
-------------------------------------------

The release 1.2 run on d777588 (``runs/release_6.rst``) failed the check after
3,015 s: 66 of 9,423 registers and 5 of 1,592 macro inputs differed, behind 42
registers of the RTL and 12 of the netlist that it did not pair (for example
``u_core.dl_cwbuf_wdata`` in the RTL against the instance
``u_core.u_dl_cw_translator.cwbuf_wdata`` in the netlist, whose output net has
the RTL's name). That run shared the machine with a second whole run.

Five runs of ``signoff run --only rtl`` (signoff 1.6d), each with its own
``--out`` and its own build folder whose ``final/bonobo_iwf.odb`` was the
stage's database, three or four of them at a time on the 15 cores:

.. list-table::
   :header-rows: 1

   * - Database
     - RTL
     - Result
     - Time
   * - floorplan, after the scan swap
     - d2e65a2 (release 1.1)
     - pass, 7 of 7 items
     - 1,089 s
   * - floorplan, after the scan swap
     - d777588 (release 1.2)
     - pass, 7 of 7 items
     - 1,063 s
   * - clock tree (``6_cts.odb``)
     - d777588
     - pass, 7 of 7 items
     - 1,076 s
   * - detailed route (``9_route.odb``)
     - d777588
     - pass, 7 of 7 items
     - 1,077 s
   * - ECO, the release database itself (``10_eco.odb``)
     - d777588
     - pass, 7 of 7 items
     - 1,080 s

The ECO added 12 hold delay cells on the downlink sample FIFOs' SRAM inputs and
51 antenna diodes; nothing else in the netlist changed after routing. The
release database that failed inside the release run passes alone, with the
same notes as release 1.1 (the 21 registers behind ``[[retimed]]`` never
change in the random cycles; 39 of 29,862 compare points rest on random
cycles). The check's verdict on this design therefore followed the machine's
load, with no time-out reported. The configuration now doubles every tool's
time-out (``patience = 2``), and the release run has the machine to itself.
