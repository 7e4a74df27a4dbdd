Release 1.2 tests: benches, unit benches, four-state and BIST-through-the-TAP runs, and the
model's revision constants, for the TDO output enable and the new revision.

diff --git a/model/README.rst b/model/README.rst
index 5a9746d..9292a4b 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -20,7 +20,7 @@ Run the self-test from the repository root::
     python3 -m model.selftest
 
 You can also run ``python3 model/selftest.py``. Each test prints one line as it
-finishes, and the run ends with a line such as ``27 passed, 0 failed``. The exit
+finishes, and the run ends with a line such as ``30 passed, 0 failed``. The exit
 status is 1 when any test fails or runs longer than 60 s. The whole run takes a
 few seconds.
 
@@ -41,6 +41,7 @@ module                       contents
                              see them
 ``model/channel.py``         ESIs, groups, window, repair key and repair packets
 ``model/decoder.py``         receiver that solves for erased source packets
+``model/revision.py``        IDCODE and ``ID`` register values of each release
 ``model/selftest.py``        self-test
 ``model/gen_vectors.py``     testbench vectors
 ============================ ==============================================================
@@ -72,6 +73,18 @@ eight zero coefficients (60% of the 16-bit keys at DT 0, 260 keys at DT 7). The
 model then sends a symbol of zeros, since the draw of RFC 8681, Section 3.6 has
 no retry for that case.
 
+Revision numbers
+----------------
+
+``model/revision.py`` holds the identification values of every release. The
+IDCODE version field (bits 31:28) counts the RTL revisions: 1 for the RTL of
+releases 1.0 and 1.1, 2 for release 1.2. The ``ID`` register holds the part
+number 0x4C46 in bits 31:16 and the major and minor number of the release
+that introduced the RTL in bits 15:8 and 7:0. Release 1.2 therefore reads
+IDCODE 0x24C4_6FFF and ``ID`` 0x4C46_0102, and releases 1.0 and 1.1 both read
+0x14C4_6FFF and 0x4C46_0100. The self-test checks these values and that the
+RTL carries the current ones.
+
 Testbench vectors
 -----------------
 
diff --git a/model/revision.py b/model/revision.py
new file mode 100644
index 0000000..4601393
--- /dev/null
+++ b/model/revision.py
@@ -0,0 +1,35 @@
+"""Revision numbers of the block."""
+
+PART_NUMBER = 0x4C46
+MANUFACTURER = 0x7FF
+
+# RTL revision (IDCODE version field) of each release, and the release that introduced its RTL
+RELEASES = {
+    (1, 0): (1, (1, 0)),
+    (1, 1): (1, (1, 0)),
+    (1, 2): (2, (1, 2)),
+}
+CURRENT_RELEASE = (1, 2)
+
+
+def idcode(rtl_revision):
+    """IEEE 1149.1 device identification: version, part number, manufacturer, 1."""
+    if not 0 <= rtl_revision <= 0xF:
+        raise ValueError("RTL revision %d does not fit the version field" % rtl_revision)
+    return (rtl_revision << 28) | (PART_NUMBER << 12) | (MANUFACTURER << 1) | 1
+
+
+def id_register(major, minor):
+    """APB ID register: part number, then the release that introduced the RTL."""
+    if not (0 <= major <= 0xFF and 0 <= minor <= 0xFF):
+        raise ValueError("release %d.%d does not fit the ID register" % (major, minor))
+    return (PART_NUMBER << 16) | (major << 8) | minor
+
+
+def release_values(release):
+    """ID register and IDCODE of a release, given as (major, minor)."""
+    rtl_revision, introduced = RELEASES[release]
+    return id_register(*introduced), idcode(rtl_revision)
+
+
+ID_VALUE, IDCODE_VALUE = release_values(CURRENT_RELEASE)
diff --git a/model/selftest.py b/model/selftest.py
index f2b30ab..3d75ded 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -1,6 +1,7 @@
 """Reference model self-test."""
 
 import random
+import re
 import signal
 import sys
 import time
@@ -9,7 +10,7 @@ from pathlib import Path
 if __package__ in (None, ""):
     sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
-from model import gf256
+from model import gf256, revision
 from model.channel import ChannelConfig, FecChannel
 from model.coefficients import coding_coefficients, slot_coefficients, window_coefficients
 from model.datapath import BankWindow, adui_word, repair_words, words_to_bytes
@@ -19,6 +20,8 @@ from model.packets import (MAX_ADU_BYTES, SYMBOL_BYTES, SYMBOL_WORDS, adui, pars
                            source_packet)
 from model.tinymt32 import TinyMT32, needs_certification, seeded_status
 
+ROOT = Path(__file__).resolve().parent.parent
+
 # First outputs of generate_uint32 for seed 1, from "TinyMT32 Pseudorandom
 # Number Generator (PRNG)", RFC 8682, Section 2.3
 SEED_1_OUTPUTS = (
@@ -410,6 +413,33 @@ def decode_declines_two_erasures_from_one_repair():
     check(recovered == {}, "recovered %s from one equation in two unknowns" % sorted(recovered))
 
 
+# Revision numbers
+
+@test
+def revision_coding():
+    check(revision.release_values((1, 0)) == (0x4C46_0100, 0x14C4_6FFF), "release 1.0 values")
+    check(revision.release_values((1, 1)) == (0x4C46_0100, 0x14C4_6FFF), "release 1.1 values")
+    check(revision.release_values((1, 2)) == (0x4C46_0102, 0x24C4_6FFF), "release 1.2 values")
+    check((revision.ID_VALUE, revision.IDCODE_VALUE) == (0x4C46_0102, 0x24C4_6FFF),
+          "current values %08x %08x" % (revision.ID_VALUE, revision.IDCODE_VALUE))
+
+
+def rtl_constant(path, name):
+    text = (ROOT / path).read_text()
+    found = re.findall(r"\b%s\s*=\s*32'h([0-9A-Fa-f_]+)" % name, text)
+    check(len(found) == 1, "%s: %d definitions of %s" % (path, len(found), name))
+    return int(found[0].replace("_", ""), 16)
+
+
+@test
+def revision_matches_rtl():
+    for path, name, value in (("rtl/apb_regs.sv", "ID_VALUE", revision.ID_VALUE),
+                              ("rtl/jtag_tap.sv", "IDCODE", revision.IDCODE_VALUE),
+                              ("rtl/lanier_fec.sv", "IDCODE", revision.IDCODE_VALUE)):
+        found = rtl_constant(path, name)
+        check(found == value, "%s has %s = %08x, the model %08x" % (path, name, found, value))
+
+
 # Generated vectors
 
 @test
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -79,6 +79,13 @@
 * that ``tdo`` changes only on a falling edge of ``tck`` and is 0 during
   ``trst_n`` and in every TAP state but Shift-IR and Shift-DR, which the
   bench follows from TMS;
+* ``tdo_oe`` 1 ns after every falling edge of ``tck``: 1 when the edge came
+  in Shift-IR or Shift-DR with ``test_mode`` at 0, and 0 otherwise. It must
+  not change while ``tck`` is high unless ``trst_n`` or ``test_mode`` moves,
+  must be 0 during ``trst_n``, and must be 0 together with ``tdo`` 1 ps after
+  ``trst_n`` falls. The run ends with a line that gives the falling edges
+  checked, the TAP states they fell in and how many had the enable on or
+  held off by ``test_mode``;
 * the three counters of every channel against the packets received, at the
   end of most runs;
 * that a source packet which starts on ``eg_*`` before its last mapper beat
@@ -178,8 +185,14 @@
        configuration transfer and of a read that waits for the core (a
        counter, ``BIST_FAIL`` or ``STATUS``), ``presetn`` in each cycle of a
        configuration transfer and of a counter read, and ``core_rst_n`` and
-       ``trst_n`` at each step of a BIST request from the TAP. The mappers
-       and the MAC abandon their packet when ``core_rst_n`` is asserted.
+       ``trst_n`` at each step of a BIST request from the TAP. Two
+       ``CH_CFG`` writes also go back to back while ``core_rst_n`` catches
+       the first one's transfer, at twelve points 2 to 46 ns after it, with
+       a packet waiting. That packet must come out with the payload type of
+       one of the two words, and the repair of its group must carry the
+       flow ID of the same word, since a register reaches the core whole.
+       The mappers and the MAC abandon their packet when ``core_rst_n`` is
+       asserted.
    * - ``apb``
      - Reset values, every read-write register with each byte strobe, wait
        states, ``pslverr`` for unmapped and unaligned addresses (a write
@@ -201,7 +214,17 @@
        waits until they have left), one pass through APB with starts from
        both ports dropped while it is busy and ``CTRL`` written during the
        run (the channels stay disabled until it ends), traffic after each
-       run, and MBIST_STATUS captured during a core reset.
+       run, and MBIST_STATUS captured during a core reset. Then ``trst_n``
+       in Run-Test/Idle, Shift-DR (with ``tck`` high and low), Exit1-DR,
+       Pause-DR, Shift-IR (high and low) and Update-IR, where ``tdo_oe``
+       must be 0 1 ps later without a ``tck`` edge, and ``test_mode``
+       raised and dropped in Shift-DR in both phases of ``tck``, which must
+       clear and restore ``tdo_oe`` at once. Last come IDCODE, IR and
+       BYPASS scans with pauses in scan shift (``test_mode`` and
+       ``scan_en`` at 1) and in scan capture (``scan_en`` at 0), where
+       ``tdo`` must give the right data and ``tdo_oe`` stay 0, followed by
+       a core reset and traffic. The run fails unless ``tdo_oe`` was
+       checked in all 16 TAP states.
 
 The ``resets`` run starts from random flop and memory contents
 (``+verilator+rand+reset+2``). In the sign-off command's Verilator build of
diff --git a/tb/lanier_fec_tb.sv b/tb/lanier_fec_tb.sv
index 1fad7ac..da68ac9 100644
--- a/tb/lanier_fec_tb.sv	2026-12-26 03:02:12.194350657 +0000
+++ b/tb/lanier_fec_tb.sv	2026-12-26 03:02:12.196259736 +0000
@@ -20,8 +20,8 @@
   localparam int CH_SOURCE_COUNT = 'h14;
   localparam int CH_REPAIR_COUNT = 'h18;
   localparam int CH_ERROR_COUNT = 'h1C;
-  localparam logic [31:0] ID_VALUE = 32'h4C46_0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_6FFF;
+  localparam logic [31:0] ID_VALUE = 32'h4C46_0102;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24C4_6FFF;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -54,15 +54,18 @@
   logic pclk = 1'b0;
   logic tck = 1'b0;
 
+  // Hold core_clk and pclk where they are while clocks_held is 1
+  logic clocks_held = 1'b0;
+
   initial begin
     void'($value$plusargs("period_ns=%f", core_period));
     #1.37;
-    forever #(core_period / 2.0) core_clk = ~core_clk;
+    forever #(core_period / 2.0) core_clk = clocks_held ? core_clk : ~core_clk;
   end
 
   initial begin
     #3.07;
-    forever #10.0 pclk = ~pclk;
+    forever #10.0 pclk = clocks_held ? pclk : ~pclk;
   end
 
   initial begin
@@ -99,7 +102,9 @@
   logic tms = 1'b1;
   logic tdi = 1'b0;
   logic test_mode = 1'b0;
+  logic scan_en = 1'b0;
   wire tdo;
+  wire tdo_oe;
   wire [8:0] scan_out;
 
   initial begin
@@ -154,7 +159,8 @@
     .tms          (tms),
     .tdi          (tdi),
     .tdo          (tdo),
-    .scan_en      (1'b0),
+    .tdo_oe       (tdo_oe),
+    .scan_en      (scan_en),
     .test_mode    (test_mode),
     .scan_in      (9'd0),
     .scan_out     (scan_out)
@@ -844,6 +850,74 @@
   // tdo changes on the falling edge of tck only
   always @(tdo) if (checking && trst_n === 1'b1 && tck === 1'b1) fail("tdo changed while tck was high");
 
+  // tdo_oe 1 ns after every falling edge: 1 when the edge came in Shift-IR or Shift-DR, 0 under test_mode
+  int oe_checks [16];
+  int oe_enabled = 0;
+  int oe_masked = 0;
+
+  always @(negedge tck) begin : check_tdo_oe
+    tap_state_t state;
+    logic expected;
+    state = tap_state;
+    #1.0;
+    if (checking) begin
+      expected = trst_n === 1'b1 && (state == TAP_SHIFT_DR || state == TAP_SHIFT_IR) && test_mode === 1'b0;
+      if (tdo_oe !== expected)
+        fail($sformatf("tdo_oe is %b after a falling edge of tck in TAP state %s with test_mode %b, expected %b",
+                       tdo_oe, state.name(), test_mode, expected));
+      oe_checks[int'(state)]++;
+      if (expected) oe_enabled++;
+      if (test_mode === 1'b1 && trst_n === 1'b1 && (state == TAP_SHIFT_DR || state == TAP_SHIFT_IR)) oe_masked++;
+    end
+  end
+
+  // tdo_oe changes on the falling edge of tck, at trst_n or with test_mode only. The bench notes
+  // the time of each change of test_mode before it makes it, so that no event order can hide one.
+  realtime test_mode_changed_at = -1.0;
+
+  task automatic set_test_mode(logic value);
+    test_mode_changed_at = $realtime;
+    test_mode = value;
+  endtask
+
+  always @(posedge tck) if (checking && !trst_n && tdo_oe !== 1'b0) fail("tdo_oe is not 0 during trst_n");
+  always @(tdo_oe) begin
+    if (checking && trst_n === 1'b1 && tck === 1'b1 && $realtime != test_mode_changed_at)
+      fail($sformatf("tdo_oe changed to %b while tck was high", tdo_oe));
+    if (checking && test_mode === 1'b1 && tdo_oe !== 1'b0) fail($sformatf("tdo_oe is %b with test_mode at 1", tdo_oe));
+  end
+
+  // trst_n clears tdo and tdo_oe at once, before any edge of tck
+  int tck_edges = 0;
+
+  always @(tck) tck_edges++;
+
+  always @(negedge trst_n) begin : check_trst
+    tap_state_t state;
+    logic enable_before;
+    int edges;
+    state = tap_state;
+    enable_before = tdo_oe;
+    edges = tck_edges;
+    #0.001;
+    if (checking && tck_edges == edges) begin
+      if (tdo_oe !== 1'b0 || tdo !== 1'b0)
+        fail($sformatf("tdo_oe %b and tdo %b 1 ps after trst_n fell in TAP state %s", tdo_oe, tdo, state.name()));
+      if (verbose) note($sformatf("trst_n in TAP state %s, tdo_oe %b before", state.name(), enable_before));
+    end
+  end
+
+  function automatic void tdo_oe_summary();
+    int states = 0;
+    int checks = 0;
+    for (int s = 0; s < 16; s++) begin
+      checks += oe_checks[s];
+      if (oe_checks[s] > 0) states++;
+    end
+    note($sformatf("tdo_oe: %0d falling edges of tck checked in %0d of 16 TAP states, %0d with the enable on, %0d held off by test_mode",
+                   checks, states, oe_enabled, oe_masked));
+  endfunction
+
   // Configuration
 
   task automatic wait_cycles(int count);
@@ -1920,6 +1994,71 @@
       wait_quiet(0, 3000);
     end
 
+    // Write CH_CFG twice back to back, and let a core reset catch the first write's transfer before the
+    // core takes it. The first packet after the reset must carry one of the two words whole.
+    note("resets: CH_CFG written twice as a core reset begins");
+    for (int step = 0; step < 12; step++) begin
+      logic [31:0] first_word;
+      logic [31:0] second_word;
+      logic [31:0] unused;
+      bit refused;
+      mapper_packet packet;
+      longint waited;
+      string second_fate;
+      string word_used;
+
+      first_word = make_cfg(2, 15, 8'h10 + 2 * step, 40 + step, model[0].repair_pt);
+      second_word = make_cfg(2, 15, 8'h11 + 2 * step, 64 + step, model[0].repair_pt);
+
+      // Reset the core 2 to 46 ns after the pclk edge that follows the first write
+      fork
+        begin
+          apb_write(channel_register(0, CH_CFG), first_word);
+          apb_access(1, channel_register(0, CH_CFG), second_word, 4'hf, unused, refused);
+        end
+        begin
+          @(posedge pclk iff (apb_psel && apb_penable && apb_pwrite && apb_pwdata == first_word));
+          @(posedge pclk);
+          #(2.0 + 4.0 * step) core_rst_n = 1'b0;
+          core_reset_models();
+        end
+      join
+      cfg_word[0] = refused ? first_word : second_word;
+      take_cfg(0, first_word);
+
+      // Release the reset with a packet waiting
+      packet = sized_packet(sequence_random.range(1, 40));
+      queue_packet(0, packet);
+      #(CORE_RESET_NS);
+      @(posedge core_clk);
+      #1.1 core_rst_n = 1'b1;
+      config_write_pclk = pclk_count + 16;
+
+      // Accept either payload type on it, then take the group's flow ID from the one it shows
+      waited = cycle;
+      while (packet.made == null && cycle - waited < 200) @(posedge core_clk);
+      if (packet.made == null) begin
+        fail($sformatf("the packet waiting at the core reset was not taken (step %0d)", step));
+        continue;
+      end
+      if (!refused) packet.made.second_source_pt = int'(second_word[22:16]);
+      while (received_source[0] == 0 && cycle - waited < 2000) @(posedge core_clk);
+      second_fate = refused ? "refused" : "taken";
+      word_used = "first";
+      if (packet.made.received_pt == int'(second_word[22:16])) begin
+        word_used = "second";
+        model[0].regroup_flow(int'(second_word[15:8]));
+      end
+      note($sformatf("resets: core reset %0.1f ns after the first write, second write %s, first packet with the %s word",
+                     2.0 + 4.0 * step, second_fate, word_used));
+
+      // Send the group's second packet, whose repair symbol holds the flow ID
+      wait_transfer();
+      take_cfg(0, cfg_word[0]);
+      queue_packet(0, sized_packet(sequence_random.range(1, 40)));
+      wait_quiet(0, 3000);
+    end
+
     // An APB reset in each cycle of a configuration transfer
     note("resets: presetn in each cycle of a configuration transfer");
     for (int delay = 0; delay < 14; delay++) begin
@@ -2256,7 +2395,7 @@
     // Scan capture: test_mode at 1 with scan_en at 0 leaves the registers and the configuration path working
     note("apb: registers and configuration transfer with test_mode at 1");
     enable(4'h0);
-    test_mode = 1'b1;
+    set_test_mode(1'b1);
     wait_cycles(8);
     apb_write(channel_register(2, CH_TS_STEP), 32'h0000_55AA);
     wait_transfer();
@@ -2268,7 +2407,7 @@
 
     // Leave scan_out unchecked. It is 0 only in the RTL, and once the chains are stitched it
     // carries the last flop of each chain, which holds functional data while scan_en is 0.
-    test_mode = 1'b0;
+    set_test_mode(1'b0);
     wait_cycles(8);
     pulse_core_reset();
     wait_core_back();
@@ -2288,6 +2427,40 @@
     wait_all_quiet(40000);
   endtask
 
+  // Assert trst_n a given time after the rising edge that entered the current state; tdo and
+  // tdo_oe must fall before the next edge of tck
+  task automatic trst_in_state(tap_state_t state, real delay, logic enable_before);
+    int edges;
+    #(delay);
+    if (tap_state != state) fail($sformatf("TAP in state %s, expected %s", tap_state.name(), state.name()));
+    if (tdo_oe !== enable_before)
+      fail($sformatf("tdo_oe is %b in %s with tck %b, expected %b", tdo_oe, state.name(), tck, enable_before));
+    edges = tck_edges;
+    trst_n = 1'b0;
+    #0.001;
+    if (tdo_oe !== 1'b0 || tdo !== 1'b0) fail($sformatf("tdo_oe %b and tdo %b 1 ps after trst_n in %s", tdo_oe, tdo, state.name()));
+    if (tck_edges != edges) fail("tck moved within 1 ps of trst_n");
+    note($sformatf("mbist: trst_n in %s with tck %b: tdo_oe %b, then 0 at once", state.name(), tck, enable_before));
+    #(TAP_RESET_NS);
+    tap_release();
+    expect_idcode_after_tap_reset();
+  endtask
+
+  // Scan IDCODE and BYPASS through pauses while test_mode holds tdo_oe at 0
+  task automatic tap_scans_held_off(string mode);
+    logic [63:0] captured;
+    int masked = oe_masked;
+    tap_reset();
+    tap_data(32, 64'h0, captured);
+    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE in %s is %08h", mode, captured[31:0]));
+    tap_shift_paused(1, 4, 2, 64'(IR_BYPASS), captured);
+    if (captured[3:0] !== 4'b0001) fail($sformatf("IR capture in %s is %04b", mode, captured[3:0]));
+    tap_shift_paused(0, 12, 5, 64'hC35, captured);
+    if (captured[11:0] !== 12'h86A) fail($sformatf("BYPASS in %s shifted out %03h, expected 86A", mode, captured[11:0]));
+    note($sformatf("mbist: %s, %0d falling edges in Shift-IR and Shift-DR with tdo_oe held at 0", mode, oe_masked - masked));
+    if (oe_masked - masked < 40) fail($sformatf("only %0d shift edges checked in %s", oe_masked - masked, mode));
+  endtask
+
   task automatic run_mbist();
     logic [63:0] captured;
     logic [22:0] bist_status;
@@ -2446,6 +2619,101 @@
     apb_expect(REG_STATUS, 32'h0, 32'h1f);
     some_traffic(2);
     check_counters();
+
+    // tdo_oe is 1 from the falling edge in Shift-DR to the falling edge in Exit1-DR, so trst_n
+    // early in Exit1-DR must clear it too
+    note("mbist: trst_n in several TAP states");
+    tap_reset();
+    trst_in_state(TAP_IDLE, 70.0, 1'b0);
+    tap_move(1'b1);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    trst_in_state(TAP_SHIFT_DR, 20.0, 1'b1);
+    tap_move(1'b1);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    trst_in_state(TAP_SHIFT_DR, 70.0, 1'b1);
+    tap_move(1'b1);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    tap_move(1'b1);
+    trst_in_state(TAP_EXIT1_DR, 20.0, 1'b1);
+    tap_move(1'b1);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    tap_move(1'b1);
+    tap_move(1'b0);
+    trst_in_state(TAP_PAUSE_DR, 70.0, 1'b0);
+    tap_move(1'b1);
+    tap_move(1'b1);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    trst_in_state(TAP_SHIFT_IR, 20.0, 1'b1);
+    tap_move(1'b1);
+    tap_move(1'b1);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    trst_in_state(TAP_SHIFT_IR, 70.0, 1'b1);
+    tap_move(1'b1);
+    tap_move(1'b1);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    tap_move(1'b1);
+    tap_move(1'b1);
+    trst_in_state(TAP_UPDATE_IR, 70.0, 1'b0);
+
+    // test_mode gates the enable at once, in either phase of tck
+    note("mbist: test_mode in Shift-DR");
+    tap_move(1'b1);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    for (int phase = 0; phase < 2; phase++) begin
+      #(phase == 0 ? 20.0 : 70.0);
+      if (tdo_oe !== 1'b1) fail($sformatf("tdo_oe is %b in Shift-DR", tdo_oe));
+      set_test_mode(1'b1);
+      #0.001;
+      if (tdo_oe !== 1'b0) fail($sformatf("tdo_oe is %b 1 ps after test_mode rose in Shift-DR", tdo_oe));
+      #5.0;
+      set_test_mode(1'b0);
+      #0.001;
+      if (tdo_oe !== 1'b1) fail($sformatf("tdo_oe is %b 1 ps after test_mode fell in Shift-DR", tdo_oe));
+      @(posedge tck);
+    end
+    tap_reset();
+
+    // Scan shift and scan capture never enable the TDO pad, whatever the TAP does.
+    // The core and APB clocks stop meanwhile: in a netlist with scan they would shift the
+    // chains and feed the partitions words that no mapper sends, and the TAP runs on tck alone.
+    note("mbist: TAP scans in scan shift and scan capture");
+    enable(4'h0);
+    @(negedge core_clk);
+    clocks_held = 1'b1;
+    set_test_mode(1'b1);
+    scan_en = 1'b1;
+    tap_scans_held_off("scan shift");
+    scan_en = 1'b0;
+    tap_scans_held_off("scan capture");
+    set_test_mode(1'b0);
+    clocks_held = 1'b0;
+    wait_cycles(8);
+    pulse_core_reset();
+    wait_core_back();
+    tap_reset();
+    tap_data(32, 64'h0, captured);
+    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after the scan modes is %08h", captured[31:0]));
+    enable(4'hf);
+    some_traffic(2);
+    check_counters();
+
+    for (int s = 0; s < 16; s++) begin
+      tap_state_t state = tap_state_t'(s);
+      if (oe_checks[s] == 0) fail($sformatf("tdo_oe never checked in TAP state %s", state.name()));
+    end
   endtask
 
   // Sequence
@@ -2483,6 +2751,7 @@
     if (egress_beats == 0 && test_name != "apb" && test_name != "mbist") fail("no egress beat was seen");
     note($sformatf("egress starts: %0d source packets appeared before their ADU was in, %0d of them while another channel was busy",
                    early_starts, early_busy));
+    tdo_oe_summary();
     finish_run();
   end
 
diff --git a/tb/lanier_fec_tb_pkg.sv b/tb/lanier_fec_tb_pkg.sv
index f5efb55..7f08852 100644
--- a/tb/lanier_fec_tb_pkg.sv
+++ b/tb/lanier_fec_tb_pkg.sv
@@ -180,6 +180,8 @@
     bit timed;
     int repair_pt [$];
     int unsigned repair_ssrc [$];
+    int second_source_pt = -1;
+    int received_pt = -1;
 
     // Repair header fields are taken when the repair leaves, so a change in flight allows either value
     function void allow_repair_fields(int pt, int unsigned ssrc);
@@ -193,9 +195,13 @@
       int size = data.size();
       if (received.size() != size || received_error != error) return 0;
       for (int i = 0; i < size; i++) begin
-        if (received[i] != data[i] && !(repair && (i == 1 || (i >= 8 && i < 12)))) return 0;
+        if (received[i] != data[i] && !(repair && (i == 1 || (i >= 8 && i < 12)))
+            && !(!repair && i == 1 && second_source_pt >= 0 && received[i] == byte'(second_source_pt))) return 0;
+      end
+      if (!repair) begin
+        received_pt = received[1];
+        return 1;
       end
-      if (!repair) return 1;
       foreach (repair_pt[i]) begin
         if (received[1] == byte'(repair_pt[i])
             && {received[8], received[9], received[10], received[11]} == repair_ssrc[i]) return 1;
@@ -276,6 +282,12 @@
       foreach (queue[i]) queue[i].allow_repair_fields(repair_pt, repair_ssrc);
     endfunction
 
+    // Give the group in progress another flow ID, once the core is seen to have used it
+    function void regroup_flow(int group_flow_id);
+      group_flow = group_flow_id;
+      for (int i = 1; i <= group_count; i++) slot_flow[int'((esi - i) % SLOTS)] = group_flow_id;
+    endfunction
+
     function int clamped_ratio();
       if (ratio < 2) return 2;
       if (ratio > 10) return 10;
diff --git a/tb/unit/README.rst b/tb/unit/README.rst
index 9081d2f..2243659 100644
--- a/tb/unit/README.rst
+++ b/tb/unit/README.rst
@@ -1,9 +1,10 @@
-Datapath unit testbenches
-=========================
+Unit testbenches
+================
 
 These testbenches check the repair datapath of the channel partition unit by
 unit: the TinyMT32 generator, the coefficient generator and the
-multiply-accumulate array with its symbol alignment. Each one is
+multiply-accumulate array with its symbol alignment. Two more check the JTAG
+TAP and the APB register block with its configuration transfer. Each one is
 self-checking, prints its progress, and ends with a ``PASS`` or ``FAIL`` line.
 They complement the top-level testbench, which checks whole repair packets.
 
@@ -17,7 +18,8 @@ You run all of them from the repository root with Verilator::
 ``BUILD_DIR`` defaults to ``build/unit`` and ``CASES_DIR`` to ``tests/cases``.
 The script builds each bench in its own folder under ``BUILD_DIR``, keeps the
 build and run logs there, and exits with status 1 when any bench fails to
-build, fails a check, or cannot read its vector file. The multiply-accumulate
+build, fails a check, or cannot read its vector file. The whole run takes
+about a minute, most of it in building. The multiply-accumulate
 bench is built twice, at ``LANES`` 32 and 16.
 
 A single bench can be run again from its build folder, for example
@@ -57,6 +59,21 @@ Benches
        packets after long ones, random windows with bank steals; word order,
        index and latency; cycles per symbol
      - ``gf_mul.hex``
+   * - ``jtag_tap_tb``
+     - ``jtag_tap``, ``sync_2ff``
+     - IDCODE 0x24C4_6FFF, BYPASS and every unused code, MBIST_CTRL and
+       MBIST_STATUS, a random walk against the state table, ``trst_n``,
+       requests caught by a core reset; ``tdo_oe`` 1 ns after every
+       falling edge of ``tck`` against the bench's own copy of the
+       controller, ``trst_n`` in both phases of ``tck`` in Shift-DR and
+       Shift-IR, and ``test_mode`` held and toggled in Shift-DR
+     - none
+   * - ``apb_regs_tb``
+     - ``apb_regs``, ``cfg_sync``, ``reset_sync``, ``sync_2ff``
+     - ``ID`` 0x4C46_0102, reset values, byte strobes, unmapped and
+       read-only registers, counters, wait states, the configuration
+       transfer and both resets in each cycle of it
+     - none
 
 The bench model of ``mac_array_tb`` builds each ADUI as RFC 8681 defines it
 (flow ID, big-endian length, ADU, zero padding to 1,488 bytes) and multiplies
@@ -88,8 +105,17 @@ The last run of ``tb/unit/run.sh`` with the model's vectors gave:
    * - ``mac_array_tb`` at 16 lanes
      - PASS
      - 1,280 products, 26 symbols, 744 read cycles a symbol, latency 3
-
-Each bench was also seen to fail on a vector file with one changed entry, on
-a missing vector file, and on altered RTL (field polynomial, length mask,
-ADUI header order, slot tails, accumulator clear, draw order, multiplier
-terms and warm-up count).
+   * - ``jtag_tap_tb``
+     - PASS
+     - ``tdo_oe`` checked at 6,354 falling edges, 1,607 with the enable on
+   * - ``apb_regs_tb``
+     - PASS
+     - at most 7 wait states, configuration used 10 ``pclk`` cycles after
+       the write
+
+Each datapath bench was also seen to fail on a vector file with one changed
+entry, on a missing vector file, and on altered RTL (field polynomial, length
+mask, ADUI header order, slot tails, accumulator clear, draw order,
+multiplier terms and warm-up count). ``jtag_tap_tb`` was seen to fail on a
+TAP whose ``tdo_oe`` leaves out Shift-IR, and ``apb_regs_tb`` on the ``ID``
+value of release 1.1.
diff --git a/tb/unit/apb_regs_tb.sv b/tb/unit/apb_regs_tb.sv
index 8773c6d..35ad9d8 100644
--- a/tb/unit/apb_regs_tb.sv
+++ b/tb/unit/apb_regs_tb.sv
@@ -10,6 +10,7 @@ module apb_regs_tb;
   localparam logic [11:0] REG_CLEAR     = 12'h00C;
   localparam logic [11:0] REG_BIST_CTRL = 12'h010;
   localparam logic [11:0] REG_BIST_FAIL = 12'h014;
+  localparam logic [31:0] ID_VALUE      = 32'h4C46_0102;
 
   logic pclk;
   logic presetn;
@@ -440,7 +441,7 @@ module apb_regs_tb;
     core_rst_n = 1'b1;
 
     $display("test 1: reset values");
-    expect_read(REG_ID, 32'h4C46_0100);
+    expect_read(REG_ID, ID_VALUE);
     wait_transfer();
     check_readback("after reset");
     check_core("after reset");
@@ -467,7 +468,7 @@ module apb_regs_tb;
     apb_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b0);
     apb_write(REG_BIST_FAIL, 32'hFFFF_FFFF, 4'hF, 1'b0);
     apb_write(channel_address(2, 6), 32'hFFFF_FFFF, 4'hF, 1'b0);
-    expect_read(REG_ID, 32'h4C46_0100);
+    expect_read(REG_ID, ID_VALUE);
     check_readback("after unmapped writes");
 
     $display("test 4: counters, fetched from the core");
@@ -530,7 +531,7 @@ module apb_regs_tb;
     apb_read(channel_address(0, 0), value, 1'b1);
     apb_access(1'b0, REG_STATUS, 32'd0, 4'd0, value, error, waits);
     check(!error && value[0] && waits == 0, $sformatf("STATUS in core reset: %08h, waited %0d", value, waits));
-    expect_read(REG_ID, 32'h4C46_0100);
+    expect_read(REG_ID, ID_VALUE);
     for (int c = 0; c < 4; c++) begin
       for (int i = 0; i < 8; i++) begin
         apb_read(channel_address(c, i), value, 1'b1);
@@ -673,7 +674,7 @@ module apb_regs_tb;
       end
       begin
         apb_access(1'b0, REG_ID, 32'd0, 4'd0, value, error, waits);
-        check(!error && value == 32'h4C46_0100 && waits > 0 && waits < 5,
+        check(!error && value == ID_VALUE && waits > 0 && waits < 5,
               $sformatf("ID read across the release: %08h after %0d wait states", value, waits));
       end
     join
diff --git a/tb/unit/jtag_tap_tb.sv b/tb/unit/jtag_tap_tb.sv
index 1461e37..13def71 100644
--- a/tb/unit/jtag_tap_tb.sv
+++ b/tb/unit/jtag_tap_tb.sv
@@ -4,7 +4,7 @@
 
 module jtag_tap_tb;
 
-  localparam logic [31:0] IDCODE = 32'h14C4_6FFF;
+  localparam logic [31:0] IDCODE = 32'h24C4_6FFF;
 
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
   localparam logic [3:0] IR_BYPASS       = 4'b1111;
@@ -16,6 +16,8 @@ module jtag_tap_tb;
   logic tms;
   logic tdi;
   logic tdo;
+  logic tdo_oe;
+  logic test_mode;
   logic core_clk;
   logic core_rst_n;
   logic core_bist_start;
@@ -48,6 +50,8 @@ module jtag_tap_tb;
     .tms                  (tms),
     .tdi                  (tdi),
     .tdo                  (tdo),
+    .tdo_oe               (tdo_oe),
+    .test_mode            (test_mode),
     .core_clk             (core_clk),
     .core_rst_n           (core_rst_n),
     .core_bist_start      (core_bist_start),
@@ -63,6 +67,51 @@ module jtag_tap_tb;
     end
   end
 
+  // Follow the controller from TMS, and check tdo_oe 1 ns after every falling edge of tck
+  typedef enum int {
+    S_RESET, S_IDLE, S_SELECT_DR, S_CAPTURE_DR, S_SHIFT_DR, S_EXIT1_DR, S_PAUSE_DR, S_EXIT2_DR,
+    S_UPDATE_DR, S_SELECT_IR, S_CAPTURE_IR, S_SHIFT_IR, S_EXIT1_IR, S_PAUSE_IR, S_EXIT2_IR, S_UPDATE_IR
+  } model_state_t;
+
+  model_state_t tracked;
+  int           oe_checks;
+  int           oe_on;
+  realtime      test_mode_changed;
+
+  task automatic set_test_mode(input logic value);
+    test_mode_changed = $realtime;
+    test_mode = value;
+  endtask
+
+  always @(posedge tck or negedge trst_n) begin
+    if (!trst_n) tracked <= S_RESET;
+    else tracked <= model_next(tracked, tms);
+  end
+
+  always @(negedge tck) begin : check_tdo_oe
+    model_state_t state;
+    logic         expected;
+    state = tracked;
+    #1;
+    if (tck_running && trst_n === 1'b1) begin
+      expected = (state == S_SHIFT_DR || state == S_SHIFT_IR) && !test_mode;
+      oe_checks++;
+      if (expected) oe_on++;
+      if (tdo_oe !== expected) begin
+        $error("tdo_oe is %b in %s with test_mode %b, expected %b", tdo_oe, model_name(state), test_mode, expected);
+        errors++;
+      end
+    end
+  end
+
+  // tdo_oe moves only on a falling edge of tck, at trst_n or with test_mode
+  always @(tdo_oe) begin
+    if (trst_n && tck_running && tck !== 1'b0 && $realtime != test_mode_changed) begin
+      $error("tdo_oe changed while tck is high");
+      errors++;
+    end
+  end
+
   // Count BIST starts in the core domain
   int   starts;
   logic last_functional;
@@ -143,12 +192,7 @@ module jtag_tap_tb;
     step(1'b0);
   endtask
 
-  // State table of the standard, for a random walk
-  typedef enum int {
-    S_RESET, S_IDLE, S_SELECT_DR, S_CAPTURE_DR, S_SHIFT_DR, S_EXIT1_DR, S_PAUSE_DR, S_EXIT2_DR,
-    S_UPDATE_DR, S_SELECT_IR, S_CAPTURE_IR, S_SHIFT_IR, S_EXIT1_IR, S_PAUSE_IR, S_EXIT2_IR, S_UPDATE_IR
-  } model_state_t;
-
+  // State table of the standard
   function automatic model_state_t model_next(model_state_t state, logic tms_value);
     case (state)
       S_RESET:      return tms_value ? S_RESET : S_IDLE;
@@ -204,6 +248,8 @@ module jtag_tap_tb;
     tms              = 1'b1;
     tdi              = 1'b0;
     trst_n           = 1'b0;
+    test_mode        = 1'b0;
+    test_mode_changed = -1;
     core_rst_n       = 1'b0;
     core_bist_status = '0;
     repeat (3) @(posedge tck);
@@ -306,8 +352,11 @@ module jtag_tap_tb;
     step(1'b0);
     step(1'b0);
     repeat (3) step(1'b0);
+    check(tdo_oe === 1'b1, "tdo_oe is 1 in Shift-DR");
     @(negedge tck);
     trst_n = 1'b0;
+    #0.001;
+    check(tdo_oe === 1'b0 && tdo === 1'b0, "trst_n clears tdo and tdo_oe at once");
     #30;
     check(u_tap.state.name() == "TEST_LOGIC_RESET" && tdo == 1'b0, "trst_n resets at once");
     @(negedge tck);
@@ -346,6 +395,48 @@ module jtag_tap_tb;
       check(starts >= starts_before + 1, $sformatf("offset %0d: the start after the reset works", offset));
     end
 
+    $display("test 12: trst_n clears tdo_oe in either phase of tck");
+    go_idle();
+    for (int phase = 0; phase < 4; phase++) begin
+      step(1'b1);
+      if (phase >= 2) step(1'b1);
+      step(1'b0);
+      step(1'b0);
+      step(1'b0);
+      #(phase % 2 == 1 ? 60 : 10);
+      check(tdo_oe === 1'b1, $sformatf("tdo_oe is %b in %s", tdo_oe, model_name(tracked)));
+      trst_n = 1'b0;
+      #0.001;
+      check(tdo_oe === 1'b0, $sformatf("tdo_oe is %b 1 ps after trst_n with tck %b", tdo_oe, tck));
+      repeat (2) @(negedge tck);
+      trst_n = 1'b1;
+      step(1'b0);
+    end
+
+    $display("test 13: test_mode holds tdo_oe at 0, tdo still shifts");
+    set_test_mode(1'b1);
+    shift_dr(32, 64'd0, data_out, 7);
+    check(data_out[31:0] == IDCODE, $sformatf("IDCODE under test_mode %08h", data_out[31:0]));
+    shift_ir(IR_BYPASS, captured);
+    check(captured == 4'b0001, $sformatf("IR captured %b under test_mode", captured));
+    set_test_mode(1'b0);
+    step(1'b1);
+    step(1'b0);
+    step(1'b0);
+    step(1'b0);
+    #10;
+    check(tdo_oe === 1'b1, "tdo_oe is 1 in Shift-DR");
+    set_test_mode(1'b1);
+    #0.001;
+    check(tdo_oe === 1'b0, "test_mode clears tdo_oe at once");
+    #5;
+    set_test_mode(1'b0);
+    #0.001;
+    check(tdo_oe === 1'b1, "tdo_oe returns when test_mode falls");
+    go_idle();
+    $display("tdo_oe checked at %0d falling edges of tck, %0d with the enable on", oe_checks, oe_on);
+    check(oe_on > 100, "too few checks with the enable on");
+
     if (errors == 0) begin
       $display("PASS jtag_tap_tb");
     end else begin
diff --git a/tb/unit/run.sh b/tb/unit/run.sh
index 2a0ce23..d9577e3 100755
--- a/tb/unit/run.sh
+++ b/tb/unit/run.sh
@@ -1,5 +1,5 @@
 #!/bin/bash
-# Build and run the datapath unit testbenches with Verilator
+# Build and run the unit testbenches with Verilator
 set -u -o pipefail
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
@@ -57,8 +57,14 @@ for lanes in 32 16; do
     "$rtl/fec_pkg.sv" "$rtl/symbol_align.sv" "$rtl/mac_array.sv" "$bench/mac_array_tb.sv"
 done
 
+run_bench jtag_tap jtag_tap_tb -- \
+  "$rtl/sync_2ff.sv" "$rtl/jtag_tap.sv" "$bench/jtag_tap_tb.sv"
+
+run_bench apb_regs apb_regs_tb -- \
+  "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/apb_regs.sv" "$rtl/cfg_sync.sv" "$bench/apb_regs_tb.sv"
+
 if [ ${#failures[@]} -ne 0 ]; then
   echo "FAILED: ${failures[*]}"
   exit 1
 fi
-echo "all datapath unit benches passed"
+echo "all unit benches passed"
diff --git a/tests/bist_tap/README.rst b/tests/bist_tap/README.rst
index 8bb9fab..d6c9f41 100644
--- a/tests/bist_tap/README.rst
+++ b/tests/bist_tap/README.rst
@@ -28,6 +28,11 @@ The testbench ``bist_tap_tb.sv`` runs the clocks at their specified rates
 #. Checks every packet on ``eg_*`` and reads the packet counters and
    ``BIST_FAIL`` over APB.
 
+At every rising edge of ``tck`` at which the testbench reads ``tdo``, it
+also checks ``tdo_oe``: 1 when the edge reads a bit shifted out in Shift-IR
+or Shift-DR, and 0 at every other TAP step. The run ends with the number of
+edges checked.
+
 The APB port stays idle from reset until both runs have ended. After the
 runs it is needed anyway, since only ``CTRL`` can enable the channels.
 
diff --git a/tests/bist_tap/bist_tap_tb.sv b/tests/bist_tap/bist_tap_tb.sv
index 567380d..d1bdf3e 100644
--- a/tests/bist_tap/bist_tap_tb.sv
+++ b/tests/bist_tap/bist_tap_tb.sv
@@ -7,7 +7,7 @@ module bist_tap_tb;
   // TAP instructions
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_6FFF;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24C4_6FFF;
 
   // Registers used for the traffic
   localparam logic [11:0] REG_CTRL = 12'h004;
@@ -82,6 +82,7 @@ module bist_tap_tb;
   logic tms = 1'b1;
   logic tdi = 1'b0;
   wire tdo;
+  wire tdo_oe;
   wire [8:0] scan_out;
 
   initial begin
@@ -136,6 +137,7 @@ module bist_tap_tb;
     .tms         (tms),
     .tdi         (tdi),
     .tdo         (tdo),
+    .tdo_oe      (tdo_oe),
     .scan_en     (1'b0),
     .test_mode   (1'b0),
     .scan_in     (9'd0),
@@ -163,9 +165,13 @@ module bist_tap_tb;
     return $sformatf("FIFO slice %0d", memory - 16);
   endfunction
 
-  // JTAG master, TDI and TMS set at the falling edge and TDO read at the rising edge
+  // JTAG master, TDI and TMS set at the falling edge and TDO read at the rising edge.
+  // tdo_oe must be 1 exactly at the rising edges that read a shifted bit.
   longint capture_cycle;
   longint update_cycle;
+  bit shifting_out = 0;
+  int oe_samples = 0;
+  int oe_errors = 0;
 
   task automatic tap_cycle(bit tms_value, bit tdi_value, output bit tdo_value);
     @(negedge tck);
@@ -173,6 +179,12 @@ module bist_tap_tb;
     tdi = tdi_value;
     @(posedge tck);
     tdo_value = tdo;
+    oe_samples++;
+    if (tdo_oe !== shifting_out) begin
+      oe_errors++;
+      if (oe_errors <= 10)
+        fail($sformatf("tdo_oe is %b at a rising edge of tck that %s", tdo_oe, shifting_out ? "reads a shifted bit" : "reads no bit"));
+    end
   endtask
 
   task automatic tap_move(bit tms_value);
@@ -188,11 +200,13 @@ module bist_tap_tb;
     tap_move(1'b0);
     tap_move(1'b0);
     capture_cycle = cycle;
+    shifting_out = 1;
     for (int i = 0; i < length; i++) begin
       bit out_bit;
       tap_cycle(i == length - 1, value[i], out_bit);
       captured[i] = out_bit;
     end
+    shifting_out = 0;
     tap_move(1'b1);
     update_cycle = cycle;
     tap_move(1'b0);
@@ -585,6 +599,7 @@ module bist_tap_tb;
     end
 `endif
     run_traffic();
+    note($sformatf("tdo_oe checked at %0d rising edges of tck, %0d wrong", oe_samples, oe_errors));
 
     if (errors == 0) note("PASS");
     else begin
diff --git a/tests/xprop/reset_xprop_tb.sv b/tests/xprop/reset_xprop_tb.sv
index 7367e6f..b89af14 100644
--- a/tests/xprop/reset_xprop_tb.sv
+++ b/tests/xprop/reset_xprop_tb.sv
@@ -8,8 +8,8 @@ module reset_xprop_tb;
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CTRL = 12'h004;
   localparam logic [11:0] REG_STATUS = 12'h008;
-  localparam logic [31:0] ID_VALUE = 32'h4C46_0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_6FFF;
+  localparam logic [31:0] ID_VALUE = 32'h4C46_0102;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24C4_6FFF;
 
   // Minimum reset lengths of the specification
   localparam realtime CORE_RESET = 400ns;
@@ -72,6 +72,7 @@ module reset_xprop_tb;
   logic tms = 1'b1;
   logic tdi = 1'b0;
   logic tdo;
+  logic tdo_oe;
   logic [8:0] scan_out;
 
   initial begin
@@ -128,6 +129,7 @@ module reset_xprop_tb;
     .tms(tms),
     .tdi(tdi),
     .tdo(tdo),
+    .tdo_oe(tdo_oe),
     .scan_en(1'b0),
     .test_mode(1'b0),
     .scan_in(9'b0),
@@ -135,14 +137,14 @@ module reset_xprop_tb;
   );
 
   // Control outputs, checked from the end of the first reset on
-  localparam int CONTROLS = 19;
+  localparam int CONTROLS = 20;
   localparam string NAMES [CONTROLS] = '{
     "ing0_tready", "ing1_tready", "ing2_tready", "ing3_tready",
-    "eg_tvalid", "eg_tlast", "eg_tuser", "apb_pready", "apb_pslverr", "tdo",
+    "eg_tvalid", "eg_tlast", "eg_tuser", "apb_pready", "apb_pslverr", "tdo", "tdo_oe",
     "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
     "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]"
   };
-  wire [CONTROLS-1:0] controls = {scan_out, tdo, apb_pslverr, apb_pready, eg_tuser, eg_tlast, eg_tvalid,
+  wire [CONTROLS-1:0] controls = {scan_out, tdo_oe, tdo, apb_pslverr, apb_pready, eg_tuser, eg_tlast, eg_tvalid,
                                   ing_tready[3], ing_tready[2], ing_tready[1], ing_tready[0]};
 
   bit checking = 0;
