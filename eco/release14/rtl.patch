Release 1.4 RTL: the framer alone applies a channel's enable, the registers held across clocks have no reset, and a BIST start drops done before pass and the flags change.

--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -191,25 +191,12 @@
     end
   end
 
-  // Hold the bundle while the core may sample it. It resets to the
-  // registers' reset values, so that a capture that meets presetn takes
-  // the same bundle that is sent after it.
-  always_ff @(posedge pclk or negedge presetn) begin
-    if (!presetn) begin
-      hold_enable      <= '0;
-      hold_ratio       <= {4{4'd2}};
-      hold_dt          <= {4{4'd15}};
-      hold_flow_id     <= '0;
-      hold_source_pt   <= {4{7'd96}};
-      hold_repair_pt   <= {4{7'd97}};
-      hold_source_ssrc <= '0;
-      hold_repair_ssrc <= '0;
-      hold_ts_step     <= '0;
-      hold_stall_limit <= '0;
-      hold_clear       <= '0;
-      hold_bist        <= 1'b0;
-      hold_functional  <= 1'b0;
-    end else if (launch) begin
+  // Hold the bundle while the core may sample it. It has no reset: presetn
+  // may fall while the core captures it, and a bundle that the reset changed
+  // bit by bit would be torn. It is loaded at every launch, and the first
+  // launch after presetn comes before any capture of its own.
+  always_ff @(posedge pclk) begin
+    if (launch) begin
       hold_enable      <= reg_enable;
       hold_ratio       <= reg_ratio;
       hold_dt          <= reg_dt;
@@ -291,7 +278,6 @@
     if (!presetn) begin
       read_state     <= IDLE;
       read_request   <= 1'b0;
-      hold_select    <= '0;
       read_config    <= 1'b0;
       status_valid   <= 1'b0;
       status_aborted <= 1'b0;
@@ -314,7 +300,6 @@
           IDLE: begin
             if (read_launch) begin
               read_request <= 1'b1;
-              hold_select  <= pending_select;
               read_config  <= config_in_flight;
               read_state   <= WAIT_ACK;
             end
@@ -347,6 +332,14 @@
     end
   end
 
+  // Hold the counter select for the core, without a reset for the same
+  // reason as the bundle
+  always_ff @(posedge pclk) begin
+    if (read_launch) begin
+      hold_select <= pending_select;
+    end
+  end
+
   // Core side: take the held bundle when the synchronized request rises
   sync_2ff #(
     .WIDTH       (1),
@@ -429,15 +422,18 @@
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      core_read_ack     <= 1'b0;
-      core_hold_counter <= '0;
-      core_hold_bist    <= '0;
+      core_read_ack <= 1'b0;
     end else begin
       core_read_ack <= core_read_request;
-      if (core_read_request && !core_read_ack) begin
-        core_hold_counter <= selected_counter;
-        core_hold_bist    <= core_bist_status;
-      end
+    end
+  end
+
+  // Hold the snapshot for pclk without a reset, so that a core reset as
+  // pclk takes it cannot tear it
+  always_ff @(posedge core_clk) begin
+    if (core_read_request && !core_read_ack) begin
+      core_hold_counter <= selected_counter;
+      core_hold_bist    <= core_bist_status;
     end
   end
 
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -53,6 +53,7 @@
   logic        dr_out;
   logic        tdo_shifting;
 
+  logic        start_update;
   logic        start_toggle;
   logic        start_seen;
   logic        start_request;
@@ -176,12 +177,20 @@
   assign tdo_oe = tdo_shifting & ~test_mode;
 
   // MBIST_CTRL update: a start bit flips the toggle on the falling edge
+  assign start_update = (state == UPDATE_DR) && select_control && dr_shift[0] && !start_request && !start_ack;
+
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
-      start_toggle     <= 1'b0;
-      start_functional <= 1'b0;
-    end else if (state == UPDATE_DR && select_control && dr_shift[0] && !start_request && !start_ack) begin
-      start_toggle     <= ~start_toggle;
+      start_toggle <= 1'b0;
+    end else if (start_update) begin
+      start_toggle <= ~start_toggle;
+    end
+  end
+
+  // Hold the pass choice for the core without a reset, so that trst_n as
+  // the core takes it cannot change it
+  always_ff @(negedge tck) begin
+    if (start_update) begin
       start_functional <= dr_shift[1];
     end
   end
@@ -241,9 +250,9 @@
     end
   end
 
-  // Status bits cross one by one. The core changes pass well before done,
-  // and the failure bits are final by then, so a capture that shows done
-  // shows the final pass and failure bits.
+  // Status bits cross one by one. The core changes pass and the failure
+  // bits well before done rises and well after it falls, so a capture that
+  // shows done shows the pass and failure bits of the run that set it.
   sync_2ff #(
     .WIDTH       (23),
     .RESET_VALUE ('0)
--- a/rtl/lanier_fec.sv
+++ b/rtl/lanier_fec.sv
@@ -356,6 +356,10 @@
   // reset rather than the raw port, so it always leaves reset a fixed two
   // cycles after the framers, the configuration and the BIST controller that
   // drive its inputs, never a cycle before them.
+  //
+  // The framer alone applies a channel's enable, at the mapper's packet boundary.
+  // The partition takes every ADU that the framer has begun, since its own ADU
+  // boundary lags the mapper's and a disable between the two would strand a packet.
   fec_channel u_channel0 (
     .core_clk         (core_clk),
     .core_rst_n       (partition_reset_n[0]),
@@ -374,7 +378,7 @@
     .out_stored       (out_stored[0]),
     .out_bytes        (out_bytes[0]),
     .out_idle         (out_idle[0]),
-    .cfg_enable       (channel_enable[0]),
+    .cfg_enable       (1'b1),
     .mbist_en         (mbist_en[0]),
     .mbist_valid      (mbist_valid[0]),
     .mbist_write      (mbist_write[0]),
@@ -407,7 +411,7 @@
     .out_stored       (out_stored[1]),
     .out_bytes        (out_bytes[1]),
     .out_idle         (out_idle[1]),
-    .cfg_enable       (channel_enable[1]),
+    .cfg_enable       (1'b1),
     .mbist_en         (mbist_en[1]),
     .mbist_valid      (mbist_valid[1]),
     .mbist_write      (mbist_write[1]),
@@ -440,7 +444,7 @@
     .out_stored       (out_stored[2]),
     .out_bytes        (out_bytes[2]),
     .out_idle         (out_idle[2]),
-    .cfg_enable       (channel_enable[2]),
+    .cfg_enable       (1'b1),
     .mbist_en         (mbist_en[2]),
     .mbist_valid      (mbist_valid[2]),
     .mbist_write      (mbist_write[2]),
@@ -473,7 +477,7 @@
     .out_stored       (out_stored[3]),
     .out_bytes        (out_bytes[3]),
     .out_idle         (out_idle[3]),
-    .cfg_enable       (channel_enable[3]),
+    .cfg_enable       (1'b1),
     .mbist_en         (mbist_en[3]),
     .mbist_valid      (mbist_valid[3]),
     .mbist_write      (mbist_write[3]),
--- a/rtl/mbist_sequencer.sv
+++ b/rtl/mbist_sequencer.sv
@@ -45,6 +45,8 @@
   logic       pass;
   logic       fail_visible;
   logic [5:0] wait_count;
+  logic       accept;
+  logic [5:0] result_hold;
 
   // Starts from both sides in one cycle make one run, with the
   // functional-port pass when either side asked for it. A start while a run
@@ -72,7 +74,7 @@
 
       case (state)
         IDLE: begin
-          if (request && !channels_enabled) begin
+          if (accept) begin
             functional_pass <= request_functional;
             busy            <= 1'b1;
             done            <= 1'b0;
@@ -124,12 +126,27 @@
     end
   end
 
-  // Register the status, since it crosses to tck bit by bit
+  // Register the status, since it crosses to tck bit by bit. An accepted
+  // start drops done at once and keeps the last run's pass and flags for
+  // PASS_TO_DONE cycles more, so that a capture that shows done shows the
+  // result of the run that set it.
+  assign accept = (state == IDLE) & request & ~channels_enabled;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status <= '0;
+      status      <= '0;
+      result_hold <= '0;
     end else begin
-      status <= {pass, done, busy, fail & {20{fail_visible}}};
+      status[21:20] <= {done, busy};
+      if (accept) begin
+        result_hold <= 6'(PASS_TO_DONE);
+      end else if (result_hold != '0) begin
+        result_hold <= result_hold - 1'b1;
+      end
+      if (!accept && result_hold == '0) begin
+        status[22]   <= pass;
+        status[19:0] <= fail & {20{fail_visible}};
+      end
     end
   end
 
