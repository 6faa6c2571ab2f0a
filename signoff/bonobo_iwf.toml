include = "signoff/bonobo_iwf.limits.toml"
design = "design.json"

# The kit's extra rules are left out, as a release run leaves them out above 10,000 cells. On this
# 5.8 mm2 die with its front-end fill, their first deck ran flat on one thread and had not finished
# after 180 minutes in the first release run, while the other five extra decks finished with no marker.
# The main rules and the density rules still run on every whole run.
decks.extra_rules = false

# Every tool's time-out four times its default. The release 1.2 run on d777588 failed the rtl check
# after 3,015 s, with 66 registers behind 42 RTL registers that it did not pair, while a second whole run
# shared the machine; the same check on the same final database passed alone in 1,080 s
# (runs/rtl_check.rst). At patience = 2 it passed in the release 1.2 run (3,351 s), and failed again the
# same way in the release 1.3 run on 2d25c74, on a machine about 1.8 times slower (4,739 s); on that run's
# own release 1.2 database, with the metal fix's sign-off beside it, it passed at patience = 4 (3,874 s,
# runs/release_8.rst). At patience = 4 it failed the same way in the whole run on 1f363b3 (5,898 s), and
# passed on that run's database with --only rtl,equiv (3,856 s, runs/release_9.rst).
patience = 4

# the flow's build folder, which a trial run in another folder can override with -D build=...
[vars]
build = "build/flow"

[files]
synth = "build/flow/synth/bonobo_iwf.synth.v"
odb = "$build/final/bonobo_iwf.odb"
gds = "$build/final/bonobo_iwf.gds"

# pad cells are timed and simulated from the kit's I/O library
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# board drivers and loads that the limits leave open
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_miso"
load_ff = 10000

[[timing.port]]
name = "irq"
load_ff = 10000

# scan shift: the tester meets the line pins with the functional budgets
[[timing.port]]
name = "rp3_rx_data*"
modes = ["shift"]
input_ns = [1.0, 5.2]

[[timing.port]]
name = "rp3_rx_k"
modes = ["shift"]
input_ns = [1.0, 5.2]

[[timing.port]]
name = "cpri_rx_data*"
modes = ["shift"]
input_ns = [1.0, 6.5]

[[timing.port]]
name = "cpri_rx_k"
modes = ["shift"]
input_ns = [1.0, 6.5]

[[timing.port]]
name = "rp3_tx_data*"
modes = ["shift"]
output_ns = [-1.0, 5.9]

[[timing.port]]
name = "rp3_tx_k"
modes = ["shift"]
output_ns = [-1.0, 5.9]

[[timing.port]]
name = "cpri_tx_data*"
modes = ["shift"]
output_ns = [-1.0, 7.3]

[[timing.port]]
name = "cpri_tx_k"
modes = ["shift"]
output_ns = [-1.0, 7.3]

# output pads drive the 10 pF board load, above their Liberty limit but inside their tables
[[timing.macro_pin]]
name = ["*u_pad_rp3_tx_*/pad", "*u_pad_cpri_tx_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the kit's output pads carry a max_capacitance of 0.7 to 2.6 pF, below any board load, while their delay tables reach 10 pF (4 mA) and 15 pF (16 mA)"

# scan is inserted on the placed database
[[inserted]]
hold = { scan_en = 0 }
ports = ["rp3_tx_data[0]", "rp3_tx_data[1]", "rp3_tx_data[2]", "rp3_tx_data[3]",
         "cpri_tx_data[0]", "cpri_tx_data[1]", "cpri_tx_data[2]", "cpri_tx_data[3]"]
stage = "layout"
reason = "scan flops, lockup latches and the chain ends at the test-mode muxes are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[mutants.keep]]
module = "output_delay"
reason = "its delay cells are its function"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins, oversampled by the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rp3_rx_fifo.wr_gray_q", "u_core.u_rp3_rx_fifo.rd_gray_q",
        "u_core.u_cpri_tx_fifo.wr_gray_q", "u_core.u_cpri_tx_fifo.rd_gray_q",
        "u_core.u_cpri_rx_fifo.wr_gray_q", "u_core.u_cpri_rx_fifo.rd_gray_q",
        "u_core.u_rp3_tx_fifo.wr_gray_q", "u_core.u_rp3_tx_fifo.rd_gray_q"]
reason = "line FIFO pointers, registered Gray code that changes one bit a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rp3_rx_framer.group_toggle", "u_core.u_cpri_rx_framer.hf_toggle",
        "u_core.u_cpri_tx_framer.req_toggle", "u_core.u_rp3_tx_framer.req_toggle",
        "u_core.u_scheduler.dl_mark_toggle", "u_core.u_scheduler.ul_mark_toggle"]
reason = "toggles that announce a held value on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rp3_rx_framer.aligned", "u_core.u_cpri_rx_framer.sync", "u_core.u_cpri_rx_framer.lof",
        "u_core.u_cpri_tx_framer.aligned", "u_core.u_rp3_tx_framer.aligned",
        "u_core.u_reset_ctrl.line_released_q", "u_core.u_reg_file.l1_reset_q", "u_core.u_reg_file.l1_sdi_q"]
reason = "status and control levels that change seldom and are used one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rp3_rx_framer.error_count_gray", "u_core.u_cpri_rx_framer.error_count_gray"]
reason = "line error counts in Gray code, read as a whole only for a change"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reg_file.soft_reset_q", "u_core.u_reset_ctrl.core_soft_held", "u_core.u_reset_ctrl.line_soft_held"]
modes = ["func"]
reason = "chip reset and the soft resets, released through each domain's reset synchronizer; a receive domain's bit and the CORE bit on a transmit FIFO's line side enter that synchronizer's data input, so they are asserted at a line clock edge, or at once by the bit and its eight-cycle delayed copy when that clock is stopped; every other bit is asserted at once"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes every domain's reset straight from rst_n, which the tester holds high while it shifts"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rp3_rx_fifo.storage", "u_core.u_cpri_tx_fifo.storage",
        "u_core.u_cpri_rx_fifo.storage", "u_core.u_rp3_tx_fifo.storage"]
reason = "line FIFO words, read only at entries that the synchronized write pointer shows as filled"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rp3_rx_framer.group_number", "u_core.u_cpri_rx_framer.hf_hfn",
        "u_core.u_cpri_rx_framer.rx_l1_version", "u_core.u_cpri_rx_framer.rx_l1_startup",
        "u_core.u_cpri_rx_framer.rx_l1_control", "u_core.u_cpri_rx_framer.rx_l1_pointer",
        "u_core.u_cpri_tx_framer.req_pos", "u_core.u_rp3_tx_framer.req_group", "u_core.u_rp3_tx_framer.req_slot",
        "u_core.u_rp3_tx_framer.req_epoch",
        "u_core.u_scheduler.dl_mark_hfn", "u_core.u_scheduler.dl_mark_bfn", "u_core.u_scheduler.ul_mark_group"]
reason = "values beside a toggle that change only with it (group_number) or at least 4 source cycles before it and then hold for at least 4 source cycles after it, the scheduler's marks for at least 16 core cycles; only rst_n clears them, never a soft reset; the reader takes them when its synchronized toggle changes, group_number and hf_hfn two cycles later, and the scheduler and register file take the receivers' values only while the status synchronized with the toggle is high"

[[crossing]]
scheme = "static"
from = ["u_core.u_reg_file.cw_pointer_q", "u_core.u_reg_file.l1_version_startup_q"]
reason = "CW_POINTER and L1_TX_VERSION_STARTUP are written only while the CPRI transmitter is in soft reset (interface, Registers)"

# Synthesis folds these bits: ul_expect_cycle is 36 times the remainder plus a constant, so its two
# low bits, ul_load_sum[0] and ul_load_cycle[0] are constants once loaded, and ul_cycle_diff[11]
# always equals bit 10. None of them has a reset, and each is loaded before it is read.
[[retimed]]
registers = ["u_core.u_scheduler.ul_expect_cycle[0]", "u_core.u_scheduler.ul_expect_cycle[1]",
             "u_core.u_scheduler.ul_load_sum[0]", "u_core.u_scheduler.ul_load_cycle[0]",
             "u_core.u_scheduler.ul_cycle_diff[11]"]
reason = "synthesis folds constant and duplicate bits of the uplink phase arithmetic, which has no reset and is loaded before use"

# Bits 0 and 4 of the RP3 message type are equal in every type that the builder writes (0x00, 0x02,
# 0x0E and the empty 0x1F), so synthesis merges next_message[134] into next_message[138].
[[retimed]]
registers = ["u_core.u_rp3_tx_framer.next_message[134]"]
reason = "synthesis merges type bit 0 of the transmit framer's next message with type bit 4, which always equals it"
