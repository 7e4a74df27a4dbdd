Release 1.2 RTL and constraints: TDO output enable, IDCODE version 2, ID 0x4C46_0102.

diff --git a/constraints/lanier_fec.sdc b/constraints/lanier_fec.sdc
index b84e0eb..dbbd94f 100644
--- a/constraints/lanier_fec.sdc
+++ b/constraints/lanier_fec.sdc
@@ -136,7 +136,7 @@ if {$mode eq "shift"} {
 
 # JTAG, the same in every mode
 budget_inputs $jtag_outside {tms tdi} 45.0
-budget_outputs $jtag_outside {tdo} 45.0
+budget_outputs $jtag_outside {tdo tdo_oe} 45.0
 
 # Scan.
 # Chains 0 to 7 shift on core_clk, chain 8 on pclk. Outside shift the scan ports carry nothing,
diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index cd5e352..12be729 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -45,7 +45,7 @@ module apb_regs (
   input  logic             bist_in_flight
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C46_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C46_0102;
 
   typedef enum logic [2:0] {
     KIND_NONE,
diff --git a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
index 5b74311..99fd8d0 100644
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -1,13 +1,15 @@
 // IEEE 1149.1 test access port
 
 module jtag_tap #(
-  parameter logic [31:0] IDCODE = 32'h14C4_6FFF
+  parameter logic [31:0] IDCODE = 32'h24C4_6FFF
 ) (
   input  logic        tck,
   input  logic        trst_n,
   input  logic        tms,
   input  logic        tdi,
   output logic        tdo,
+  output logic        tdo_oe,
+  input  logic        test_mode,
 
   // memory BIST in the core domain
   input  logic        core_clk,
@@ -49,6 +51,7 @@ module jtag_tap #(
   logic        select_control;
   logic        select_status;
   logic        dr_out;
+  logic        tdo_shifting;
 
   logic        start_toggle;
   logic        start_seen;
@@ -160,6 +163,18 @@ module jtag_tap #(
     end
   end
 
+  // Enable the TDO pad in Shift-IR and Shift-DR, on the same falling edge as tdo
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      tdo_shifting <= 1'b0;
+    end else begin
+      tdo_shifting <= (state == SHIFT_IR) || (state == SHIFT_DR);
+    end
+  end
+
+  // Hold the pad off under test_mode, so that scan test never drives the board
+  assign tdo_oe = tdo_shifting & ~test_mode;
+
   // MBIST_CTRL update: a start bit flips the toggle on the falling edge
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
diff --git a/rtl/lanier_fec.sv b/rtl/lanier_fec.sv
index 6997e91..61cca5b 100644
--- a/rtl/lanier_fec.sv
+++ b/rtl/lanier_fec.sv
@@ -1,7 +1,7 @@
 // Lanier-FEC top level
 
 module lanier_fec #(
-  parameter logic [31:0] IDCODE = 32'h14C4_6FFF
+  parameter logic [31:0] IDCODE = 32'h24C4_6FFF
 ) (
   input  logic         core_clk,
   input  logic         core_rst_n,
@@ -55,6 +55,7 @@ module lanier_fec #(
   input  logic         tms,
   input  logic         tdi,
   output logic         tdo,
+  output logic         tdo_oe,
 
   // scan
   input  logic         scan_en,
@@ -658,6 +659,8 @@ module lanier_fec #(
     .tms                  (tms),
     .tdi                  (tdi),
     .tdo                  (tdo),
+    .tdo_oe               (tdo_oe),
+    .test_mode            (test_mode),
     .core_clk             (core_clk),
     .core_rst_n           (control_reset_n),
     .core_bist_start      (tap_bist_start),
