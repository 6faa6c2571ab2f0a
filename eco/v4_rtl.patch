diff -ru a/rtl/dl_frame_builder.sv b/rtl/dl_frame_builder.sv
--- a/rtl/dl_frame_builder.sv
+++ b/rtl/dl_frame_builder.sv
@@ -5,16 +5,21 @@
 // frames ahead of the scheduler's own position, rounds the samples to 15 bits and writes
 // one word to the transmit crossing FIFO. Every request gives a word with the same fixed
 // latency. Where nothing was read the word has zero I/Q and a tag that names no position.
+// In the last cycle of each basic frame's read window the builder also sweeps the entry of
+// that window, read or not, so that no sample outlives its basic frame.
 module dl_frame_builder (
   input  logic         clk,
+  input  logic         free_clk,
   input  logic         rst_n,
   input  logic         req_toggle,
   input  logic [15:0]  req_pos,
   input  logic [15:0]  sched_dl_pos,
+  input  logic [5:0]   sched_dl_cycle,
   input  logic         sched_dl_locked,
   input  logic [3:0]   cfg_carrier_enable,
   output logic         fifo_rd_en,
   output logic [7:0]   fifo_rd_addr,
+  output logic         fifo_sweep,
   input  logic [3:0]   fifo_rd_valid,
   input  logic [127:0] fifo_rd_data,
   output logic         tx_wr_en,
@@ -64,11 +69,12 @@
   // expected request
   // The scheduler position plus two is registered, so the compare in the strobe cycle is a
   // plain equality. Requests land near the middle of a basic frame, so the one cycle of
-  // lag at the frame boundary never matters.
+  // lag at the frame boundary never matters. These registers run on the free clock, because
+  // the sweep follows the scheduler while DL_ENABLE is low too.
   logic [15:0] expected_pos;
   logic        locked;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge free_clk or negedge rst_n) begin
     if (!rst_n) begin
       expected_pos <= 16'd0;
       locked <= 1'b0;
@@ -86,8 +92,27 @@
   // sample FIFO read, cycle 0
   // req_pos is held by the transmitter from four of its cycles before the toggle, so it is
   // taken here in the strobe cycle without a register of its own.
+  // A read names the same entry through either, since its tag equals expected_pos.
   assign fifo_rd_en = strobe && locked && (req_pos == expected_pos);
-  assign fifo_rd_addr = req_pos[7:0];
+  assign fifo_rd_addr = expected_pos[7:0];
+
+  // entry sweep
+  // The window of entry W + 2 ends in cycle 0 of basic frame W + 1, the last cycle in which
+  // expected_pos still holds W + 2. The sweep zeroes it there like a read whose data nobody uses.
+  // It is registered from cycle 35 of the basic frame before, so that its long wires to the
+  // FIFOs start at a flop; the count runs 34, 35, 0 after a load, so only a load in cycle 35
+  // gives a sweep in a cycle other than 0, of the entry that expected_pos then names.
+  logic sweep_q;
+
+  always_ff @(posedge free_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sweep_q <= 1'b0;
+    end else begin
+      sweep_q <= sched_dl_locked && sched_dl_cycle == 6'd35;
+    end
+  end
+
+  assign fifo_sweep = sweep_q;
 
   // pipeline control, cycles 1 to 4
   // A request that is not served gets NO_POSITION (HFN 255) as its tag, so the transmitter
@@ -106,8 +131,10 @@
     end else begin
       stage_valid <= {stage_valid[3:1], strobe};
       stage_read <= {stage_read[2:1], fifo_rd_en};
+      // W comes from expected_pos, like the FIFO address: a served tag equals it, and an unserved
+      // one is replaced in cycle 1 before it is written.
       if (strobe) begin
-        word_pos <= req_pos;
+        word_pos <= {req_pos[15:8], expected_pos[7:0]};
       end else if (stage_valid[1] && !stage_read[1]) begin
         word_pos <= NO_POSITION;
       end
diff -ru a/rtl/iwf_core.sv b/rtl/iwf_core.sv
--- a/rtl/iwf_core.sv
+++ b/rtl/iwf_core.sv
@@ -314,6 +314,7 @@
 
   logic         dl_rd_en;
   logic [7:0]   dl_rd_addr;
+  logic         dl_sweep;
   logic [3:0]   dl_rd_valid;
   logic [127:0] dl_rd_data;
   logic [3:0]   dl_clear_done;
@@ -326,6 +327,7 @@
       .clear     (carrier_clear[c]),
       .clear_done(dl_clear_done[c]),
       .rd_en     (dl_rd_en & cfg_dl_enable & cfg_carrier_enable[c]),
+      .sweep     (dl_sweep & cfg_carrier_enable[c]),
       .rd_addr   (dl_rd_addr),
       .rd_valid  (dl_rd_valid[c]),
       .rd_data   (dl_rd_data[32*c +: 32]),
@@ -347,14 +349,17 @@
 
   dl_frame_builder u_dl_frame_builder (
     .clk               (dl_path_clk),
+    .free_clk          (core_clk),
     .rst_n             (core_path_rst_n),
     .req_toggle        (cpri_tx_req_toggle),
     .req_pos           (cpri_tx_req_pos),
     .sched_dl_pos      (dl_pos),
+    .sched_dl_cycle    (dl_cycle),
     .sched_dl_locked   (dl_locked),
     .cfg_carrier_enable(cfg_carrier_enable[3:0]),
     .fifo_rd_en        (dl_rd_en),
     .fifo_rd_addr      (dl_rd_addr),
+    .fifo_sweep        (dl_sweep),
     .fifo_rd_valid     (dl_rd_valid),
     .fifo_rd_data      (dl_rd_data),
     .tx_wr_en          (builder_wr_en),
@@ -531,6 +536,7 @@
       .clear     (carrier_clear[4+c]),
       .clear_done(ul_clear_done[c]),
       .rd_en     (ul_rd_en[c] & cfg_ul_enable & cfg_carrier_enable[4+c]),
+      .sweep     (1'b0),
       .rd_addr   (ul_rd_addr),
       .rd_valid  (ul_rd_valid[c]),
       .rd_data   (ul_rd_data[32*c +: 32]),
diff -ru a/rtl/sample_fifo.sv b/rtl/sample_fifo.sv
--- a/rtl/sample_fifo.sv
+++ b/rtl/sample_fifo.sv
@@ -2,8 +2,9 @@
 
 // Sample store of one carrier and direction: a 256x32 SRAM addressed by the sample's
 // position in the hyperframe. A read takes the SRAM at once and returns its word three
-// cycles later; the entry read is then zeroed. Sample writes and these zero writes wait
-// in a staging queue of six and drain in order whenever no read holds the SRAM.
+// cycles later; the entry read is then zeroed. A sweep zeroes the entry in the same way, and
+// nobody uses what it reads. Sample writes and these zero writes wait in a staging queue of six
+// and drain in order whenever no read holds the SRAM.
 // After reset, and on each clear pulse, all 256 entries are zeroed first.
 
 module sample_fifo (
@@ -12,6 +13,7 @@
   input  logic        clear,
   output logic        clear_done,
   input  logic        rd_en,
+  input  logic        sweep,
   input  logic [7:0]  rd_addr,
   output logic        rd_valid,
   output logic [31:0] rd_data,
@@ -30,6 +32,7 @@
   logic [7:0]  clear_addr_q;
   logic        clear_done_q;
   logic        clear_active;
+  logic        access;
 
   logic [STAGES-1:0][7:0]  stage_addr;
   logic [STAGES-1:0][31:0] stage_data;
@@ -82,9 +85,10 @@
   assign clear_done = clear_done_q;
 
   // Staging queue
-  assign push_zero = rd_en && !clear_active;
+  assign access = rd_en || sweep;
+  assign push_zero = access && !clear_active;
   assign push_sample = wr_en && !clear_active;
-  assign pop = !clear_active && !rd_en && (count_q != 3'd0);
+  assign pop = !clear_active && !access && (count_q != 3'd0);
   assign second_slot = next_slot(tail_q);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -142,9 +146,9 @@
       sram_write_q <= 1'b0;
       sram_read_q <= 1'b0;
     end else begin
-      sram_enable_q <= !clear && (clearing_q || rd_en || pop);
+      sram_enable_q <= !clear && (clearing_q || access || pop);
       sram_write_q <= !clear && (clearing_q || pop);
-      sram_read_q <= !clear_active && rd_en;
+      sram_read_q <= !clear_active && access;
     end
   end
 
@@ -153,7 +157,7 @@
       sram_addr_q <= clear_addr_q;
       sram_wdata_q <= 32'd0;
     end else begin
-      sram_addr_q <= rd_en ? rd_addr : head_addr;
+      sram_addr_q <= access ? rd_addr : head_addr;
       sram_wdata_q <= head_data;
     end
   end
@@ -178,7 +182,7 @@
       rd_valid_q <= 1'b0;
       read_keep_q <= 1'b0;
     end else begin
-      read_valid1_q <= rd_en;
+      read_valid1_q <= access;
       read_zero1_q <= clear_active;
       read_valid2_q <= read_valid1_q;
       read_zero2_q <= read_zero1_q;
