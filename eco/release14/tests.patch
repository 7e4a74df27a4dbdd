Release 1.4 tests: the disable, crossings and bist_status runs of the top's bench, optional crossing probes, and the mbist run's check of STATUS after a start.

--- a/design.json
+++ b/design.json
@@ -88,7 +88,8 @@
       "test=config": "+test=config",
       "test=resets": "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
       "test=apb": "+test=apb",
-      "test=mbist": "+test=mbist"
+      "test=mbist": "+test=mbist",
+      "test=disable,crossings,bist_status": "+test=disable,crossings,bist_status"
     },
     "timescale": "1ns/1ps"
   },
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,11 +5,13 @@
 The testbench ``lanier_fec_tb`` (``tb/lanier_fec_tb.sv``) drives the top level
 ``lanier_fec`` through its ports only: four mappers on ``ing0_`` to ``ing3_``,
 a MAC on ``eg_*``, an APB master and a JTAG master. It was written from
-Lanier-FEC interfaces and does not look inside the
-design. The reference model in ``tb/lanier_fec_tb_pkg.sv`` predicts every
-egress byte of every channel: RTP headers, ESIs, groups, windows, the
-coefficients of RFC 8681, Section 3.6, drawn with TinyMT32 (RFC 8682), and the
-repair symbols over GF(2^8).
+Lanier-FEC interfaces and does not look inside the design. The crossing
+probes of ``tb/lanier_fec_tb_probes.sv``, which do, are built in by the
+project's own check, not by the sign-off command (see `Crossing probes`_).
+The reference model in ``tb/lanier_fec_tb_pkg.sv``
+predicts every egress byte of every channel: RTP headers, ESIs, groups,
+windows, the coefficients of RFC 8681, Section 3.6, drawn with TinyMT32
+(RFC 8682), and the repair symbols over GF(2^8).
 
 Clocks run asynchronously to each other: ``core_clk`` at ``+period_ns``
 (8.51 ns by default), ``pclk`` at 20 ns and ``tck`` at 100 ns, each with its
@@ -43,7 +45,8 @@
    * - Plusarg
      - Effect
    * - ``+test=NAME``
-     - Selects the run (default ``workload``).
+     - Selects the run (default ``workload``). Several names with commas
+       between them run one after another in one simulation.
    * - ``+seed=N``
      - Seeds the bench's own random sources (default 1). The bench draws
        from its own generators, so every simulator sees the same stimulus.
@@ -225,6 +228,57 @@
        ``tdo`` must give the right data and ``tdo_oe`` stay 0, followed by
        a core reset and traffic. The run fails unless ``tdo_oe`` was
        checked in all 16 TAP states.
+   * - ``disable``
+     - A channel stopped while its mapper is inside a packet that the
+       partition has not begun. Channels 1, 2 and 3 in turn, with
+       ``eg_tready`` held at 0, receive the fourth packet of a group of
+       k = 4 into a full window, a 13-byte packet and a 1,400-byte packet,
+       whose ADU then waits at the partition behind the repair that the full
+       egress keeps back, with the mapper at beat 2 and ``ing*_tready`` at 0.
+       Channel 1 is then stopped by clearing its bit of ``CTRL``, channel 2
+       by ``presetn`` and channel 3 by ``CTRL`` = 0 and a BIST start. Once
+       the sink runs again the channel must take the rest of the packet and
+       send everything it accepted, the BIST run must start and end with done
+       and pass, and ``ing*_tready`` must stay 0 until the channel is enabled
+       again. Then, twice over, a ``CTRL`` write clearing one channel's bit
+       completes at each offset from 13 cycles before to 4 cycles after the
+       first beat of a packet of 24 to 1,472 bytes. The packet must be taken
+       whole and sent, or not begun until the channel is enabled again, and
+       both outcomes must occur.
+   * - ``crossings``
+     - Resets that meet held data as the other clock takes it.
+       ``core_rst_n`` at 54 points of a read of a non-zero source counter,
+       which must end with ``pslverr`` or return the count from before or
+       after the reset. ``presetn`` at 42 points of a counter read, after
+       which the counter reads right. ``presetn`` at 42 points from 0.5 to
+       95 ns after a ``CH_SSRC`` write completes, held for 4 us each time,
+       while channel 0 streams packets of 300 to 500 bytes at k = 10: the
+       channel must go on taking packets through ``presetn`` (one or more
+       in its last 3 us), and each packet must carry the held settings or
+       the new SSRC whole, never the held SSRC after the new one.
+       ``trst_n`` at 11 points from 47 to 72 ns after the falling edge of
+       ``tck`` in Update-DR that asks for a BIST with both passes: a run
+       that starts must still be busy 6,000 cycles later, when one without
+       the functional-port pass has ended.
+   * - ``bist_status``
+     - A first run through the TAP, then four runs started in turn through
+       APB (``CTRL`` = 0, then ``BIST_CTRL``) and through the TAP, while
+       ``STATUS`` is read back to back and MBIST_STATUS is captured through
+       the TAP before, during and after each run. A ``STATUS`` read is one
+       snapshot taken after the ``pclk`` edge that starts its access and
+       before the one that raises ``pready``. Two reads less than 400 ns
+       (four ``tck`` periods) apart from the first one's start to the second
+       one's answer may not show both done and pass changed, and each change
+       of done must fall between two such reads. Every MBIST_STATUS capture
+       that shows done must show pass and no failing SRAM.
+
+``design.json`` runs ``disable``, ``crossings`` and ``bist_status`` as one
+entry, ``+test=disable,crossings,bist_status``, because the sign-off command
+takes at most twelve runs of a bench. Together they cover about 1.7 ms of
+simulated time. The ``presetn`` steps of ``crossings`` accept either SSRC
+for each packet, so the reference model takes the one a packet carried
+into its window slot and adds the change, times the packet's coefficient,
+to every repair already made over it.
 
 The ``resets`` run starts from random flop and memory contents
 (``+verilator+rand+reset+2``). In the sign-off command's Verilator build of
@@ -239,6 +293,45 @@
 old or the new value depending on the simulator's event order, and the
 coverage build of Verilator showed the new one.
 
+Crossing probes
+===============
+
+A simulation without delays takes a held word whole even when a reset
+changes it at the capture edge, where real paths may take some bits old and
+some new. The ports of ``crossings`` and ``bist_status`` show only what such
+a change does to whole words, so ``tb/lanier_fec_tb_probes.sv`` binds
+checkers into ``cfg_sync``, ``jtag_tap`` and ``mbist_sequencer``. It is not
+in ``design.json``, because the sign-off command runs the bench on the
+netlists as well and refuses a bench that reaches inside the design.
+``make crossing-probes`` gives the simulator the file after the two bench
+files and runs ``+test=disable,crossings,bist_status``. The probes' errors
+then count in the run's verdict, and ``crossings`` prints how many probes
+checked how many capture edges; the check passes only with all five probes,
+some capture edges and no violation. ``make crossing-probes-fails`` puts back
+one reset at a time, of the read snapshot and of the counter select
+(``tests/cases/probes_*.patch``), and asks that the probe named in the
+patch report it.
+
+Each held-data probe asks that its data keep their value over the whole
+period of the capture clock before each capture edge, resets included:
+
+* the configuration bundle (``hold_*``), at each ``core_clk`` edge at which
+  the core takes it;
+* the counter select ``hold_select``, at each ``core_clk`` edge at which the
+  core takes its snapshot for a read;
+* the snapshot ``core_hold_counter`` and ``core_hold_bist``, at each
+  ``pclk`` edge at which a read takes it;
+* the pass choice ``start_functional`` of a TAP start, at each ``core_clk``
+  edge at which the core takes the request.
+
+The status probe asks that pass and the failure flags of the sequencer's
+``status`` never change within 400 ns of a change of done, outside a core
+reset.
+
+Without the probes, a core reset that clears the read snapshot as ``pclk``
+takes it gives a whole 0 at the ports, which the rules allow as the value
+after the reset, so only the probes see that hazard.
+
 Partition testbench
 ===================
 
--- a/tb/lanier_fec_tb.sv
+++ b/tb/lanier_fec_tb.sv
@@ -35,6 +35,9 @@
   localparam real TAP_RESET_NS = 200.0;
   localparam int CORE_RESET_CYCLES = 47;
 
+  // Least time between a change of BIST done and one of pass, four tck periods
+  localparam real STATUS_GUARD_NS = 400.0;
+
   // Ingress pacing and egress sink modes
   localparam int PACE_FULL = 0;
   localparam int PACE_RATE = 1;
@@ -210,6 +213,7 @@
 
   task automatic finish_run();
     finishing = 1;
+    errors += probe_errors;
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -240,6 +244,8 @@
   int started [CHANNELS];
   int finished [CHANNELS];
   bit refuse_start [CHANNELS];
+  header_choice_t header_choices [CHANNELS][$];
+  expected_packet choice_packets [CHANNELS][$];
 
   initial begin
     for (int c = 0; c < CHANNELS; c++) begin
@@ -330,6 +336,12 @@
             made = model[c].add_source(packet.payload, packet.model_length, packet.model_error, cycle);
             made.timed = packet.timed;
             packet.made = made;
+            if (header_choices[c].size() > 0) begin
+              made.choices = header_choices[c];
+              choice_packets[c].push_back(made);
+              for (int i = 0; i < header_choices[c].size(); i++)
+                allow_repair_change(c, header_choices[c][i].repair_pt, header_choices[c][i].repair_ssrc);
+            end
             if (verbose) note($sformatf("ingress %0d: ESI %0d, %0d bytes, group %0d of %0d", c, made.esi, packet.payload.size(),
                                         model[c].group_count, model[c].group_ratio));
           end
@@ -522,6 +534,7 @@
     end
 
     packet = model[found].queue.pop_front();
+    if (!packet.repair && packet.choices.size() > 0) model[found].adopt_header(packet, egress_bytes);
     if (verbose) note($sformatf("egress: %s", describe(packet)));
     check_start(packet, found);
     if (packet.repair) begin
@@ -636,6 +649,8 @@
 
   bit apb_busy = 0;
   int apb_wait_states = 0;
+  realtime apb_started_at = 0.0;
+  realtime apb_answered_at = 0.0;
   longint pclk_count = 0;
   longint config_write_pclk = 0;
 
@@ -661,6 +676,7 @@
     logic ready;
     logic slave_error;
     logic [31:0] slave_data;
+    realtime edge_at;
     while (apb_busy) @(posedge pclk);
     apb_busy = 1;
     @(posedge pclk);
@@ -672,13 +688,17 @@
     apb_pwdata = write ? data : 32'h0;
     apb_pstrb = write ? strobe : 4'h0;
     @(posedge pclk);
+    apb_started_at = $realtime;
+    edge_at = $realtime;
     #1.0 apb_penable = 1'b1;
     do begin
       @(negedge pclk);
       ready = apb_pready;
       slave_error = apb_pslverr;
       slave_data = apb_prdata;
+      apb_answered_at = edge_at;
       @(posedge pclk);
+      edge_at = $realtime;
       waited++;
       // The master abandons its access when presetn is asserted
       if (!presetn) aborted = 1;
@@ -1231,6 +1251,7 @@
     repeat (2) @(posedge core_clk);
     repeat (2) @(posedge pclk);
     #0.5 checking = 1;
+    probes_armed = 1;
     $asserton;
     repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
     #2.3 presetn = 1'b1;
@@ -2567,7 +2588,9 @@
     note("mbist: BIST port pass through APB");
     start_bist_apb(0);
     first = cycle;
-    apb_expect(REG_STATUS, 32'h4, 32'h1c);
+
+    // Check busy and done alone: pass is valid only with done, and keeps the last run's value a while after a start
+    apb_expect(REG_STATUS, 32'h4, 32'h0c);
 
     // Starts while busy are dropped without an error, from either port
     note("mbist: starts while busy are dropped, CTRL written during the run is kept");
@@ -2716,8 +2739,613 @@
     end
   endtask
 
+  // Run: disable
+
+  // Wait until channel c rests at a packet boundary; a packet left inside the mapper is stranded
+  task automatic wait_boundary(int c, int limit, string what);
+    int waited = 0;
+    while (current[c] != null && beat_index[c] != 0 && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (current[c] != null && beat_index[c] != 0)
+      fail($sformatf("%s: ing%0d_tready held at 0 for %0d cycles with the mapper at beat %0d of %0d", what, c, limit,
+                     beat_index[c], current[c].beats()));
+  endtask
+
+  // Wait until every packet that channel c accepted has left on eg_*
+  task automatic wait_sent(int c, int limit, string what);
+    int waited = 0;
+    while (model[c].queue.size() > 0 && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (model[c].queue.size() > 0)
+      fail($sformatf("%s: accepted packets not sent after %0d cycles; %s", what, limit, channel_state(c)));
+  endtask
+
+  // Check that a disabled channel keeps ing_tready at 0 while the mapper offers its next packet
+  task automatic expect_held(int c, int cycles, string what);
+    refuse_start[c] = 1;
+    repeat (cycles) begin
+      @(posedge core_clk);
+      if (ing_tready[c] !== 1'b0) begin
+        fail($sformatf("%s: ing%0d_tready is %b while channel %0d is disabled", what, c, ing_tready[c], c));
+        break;
+      end
+    end
+    refuse_start[c] = 0;
+  endtask
+
+  // Clear bit c of CTRL so that the write completes offset cycles before the packet's first beat would be taken
+  task automatic disable_at_start(int c, int offset, ref int taken, ref int held);
+    mapper_packet packet;
+    longint written_cycle;
+    string what;
+
+    // Offer a packet held back, with a short one behind it
+    packet = sized_packet(sequence_random.range(24, MAX_PAYLOAD));
+    hold_start[c] = 1;
+    queue_packet(c, packet);
+    queue_packet(c, sized_packet(sequence_random.range(1, 64)));
+
+    // Write CTRL from the fifth pclk edge, which completes it at the seventh, and release the mapper around it
+    @(posedge pclk);
+    fork
+      begin
+        repeat (4) @(posedge pclk);
+        enabled[c] = 1'b0;
+        apb_write(REG_CTRL, 32'(enabled));
+        written_cycle = cycle;
+      end
+      begin
+        #(140.0 + real'(offset - 2) * core_period);
+        hold_start[c] = 0;
+      end
+    join
+    wait_transfer();
+    wait_cycles(8);
+
+    // Finish the packet in progress and send everything, then hold the ingress
+    what = $sformatf("disable: channel %0d, CTRL written %0d cycles %s the first beat", c, offset < 0 ? -offset : offset,
+                     offset < 0 ? "after" : "before");
+    wait_boundary(c, 2000, what);
+    wait_sent(c, 4000, what);
+    expect_held(c, 100, what);
+    if (packet.made != null) begin
+      taken++;
+      if (verbose) note($sformatf("%s: %0d-byte packet taken whole, first beat %0d cycles after the write", what,
+                                  packet.payload.size(), packet.first_cycle - written_cycle));
+    end else begin
+      held++;
+    end
+
+    // Enable again and let the waiting packets through
+    enable(4'hf);
+    wait_quiet(c, 6000);
+  endtask
+
+  // Hold a packet at the partition's input behind a repair that the held egress keeps back, then stop the channel
+  task automatic disable_held_packet(int c, int variant);
+    string ways [3] = '{"clearing its CTRL bit", "presetn", "a BIST start"};
+    string what;
+    mapper_packet held;
+    logic [31:0] status;
+    int low_cycles = 0;
+    int waited = 0;
+    int errors_before = errors;
+
+    // Start a window of k = 4 and fill it, then send three packets of the next group
+    what = $sformatf("disable: channel %0d stopped by %s", c, ways[variant]);
+    note($sformatf("%s while a packet waits at the partition", what));
+    configure(c, 4, 15, 8'h60 + c, channel_ssrc(c), channel_ssrc(c, 1), 1000 + c, 0);
+    enable(4'hf);
+    apb_write(REG_CLEAR, 32'(1 << c));
+    wait_transfer();
+    model[c].clear_window();
+    for (int p = 0; p < 11; p++) queue_packet(c, sized_packet(sequence_random.range(60, 200)));
+    wait_quiet(c, 20000);
+    if (model[c].group_count != 3 || model[c].stored != SLOTS)
+      fail($sformatf("%s: group holds %0d packets and the window %0d, expected 3 and 8", what, model[c].group_count,
+                     model[c].stored));
+
+    // Hold the sink, then send the group's last packet, a short one and a long one
+    sink_hold = 1;
+    queue_packet(c, sized_packet(MAX_PAYLOAD));
+    queue_packet(c, sized_packet(13));
+    held = sized_packet(1400);
+    queue_packet(c, held);
+
+    // Wait until the mapper is inside the long packet with ing_tready held at 0
+    while (low_cycles < 200 && waited < 5000) begin
+      @(posedge core_clk);
+      waited++;
+      low_cycles = current[c] == held && beat_index[c] > 0 && ing_tready[c] === 1'b0 ? low_cycles + 1 : 0;
+    end
+    if (low_cycles < 200) begin
+      fail($sformatf("%s: the 1400-byte packet is not held inside the mapper packet (%s)", what, channel_state(c)));
+    end else begin
+      note($sformatf("%s: mapper held at beat %0d of %0d, egress full", what, beat_index[c], held.beats()));
+    end
+
+    // Stop the channel
+    case (variant)
+      0: begin
+        enabled[c] = 1'b0;
+        apb_write(REG_CTRL, 32'(enabled));
+        wait_transfer();
+      end
+      1: begin
+        fork
+          pulse_apb_reset();
+          apb_reset_models();
+        join
+        apb_defaults_reached();
+      end
+      default: begin
+        apb_write(REG_CTRL, 32'h0);
+        enabled = '0;
+        apb_write(REG_BIST_CTRL, 32'h1);
+        wait_transfer();
+      end
+    endcase
+    wait_cycles(200);
+
+    // Release the sink: the rest of the packet must be taken and everything sent
+    sink_hold = 0;
+    wait_boundary(c, 3000, what);
+    wait_sent(c, 6000, what);
+    if (variant == 2) begin
+      wait_bist_done(10400, status);
+      note($sformatf("%s: BIST ended, STATUS %08h", what, status));
+      if (status[4:2] !== 3'b110) fail($sformatf("%s: STATUS %08h after the run, expected done and pass", what, status));
+    end
+    if (errors == errors_before) note($sformatf("%s: packet taken whole and sent", what));
+
+    // Hold the ingress until enabled again, then complete the group
+    queue_packet(c, sized_packet(sequence_random.range(1, 300)));
+    expect_held(c, 300, what);
+    if (variant == 1) configure(c, 4, 15, 8'h60 + c, channel_ssrc(c), channel_ssrc(c, 1), 1000 + c, 0);
+    enable(4'hf);
+    for (int p = 0; p < 5; p++) queue_packet(c, sized_packet(sequence_random.range(1, MAX_PAYLOAD)));
+    wait_quiet(c, 20000);
+  endtask
+
+  task automatic run_disable();
+    int taken = 0;
+    int held = 0;
+    configure_all(2, 15, 0);
+    enable(4'hf);
+    sink_mode = SINK_READY;
+    disable_held_packet(1, 0);
+    disable_held_packet(2, 1);
+    disable_held_packet(3, 2);
+
+    // Sweep the write across the packet start twice, each offset on two channels
+    note("disable: CTRL bit cleared from 13 cycles before to 4 cycles after a packet's first beat");
+    for (int round = 0; round < 2; round++) begin
+      for (int offset = -4; offset <= 13; offset++) disable_at_start((offset + 4 + 2 * round) % CHANNELS, offset, taken, held);
+      note($sformatf("disable: sweep %0d done, %0d packets taken whole across the disable, %0d held back until enabled",
+                     round + 1, taken, held));
+    end
+    if (taken == 0 || held == 0) fail("disable: the sweep did not reach both sides of the packet start");
+    wait_all_quiet(20000);
+    check_counters();
+  endtask
+
+  // Run: crossings
+
+  function automatic header_choice_t held_choice(int c);
+    header_choice_t choice;
+    choice.source_pt = model[c].source_pt;
+    choice.ssrc = model[c].ssrc;
+    choice.repair_pt = model[c].repair_pt;
+    choice.repair_ssrc = model[c].repair_ssrc;
+    choice.ts_step = model[c].ts_step;
+    return choice;
+  endfunction
+
+  // Stream packets on channel 0 with settings unlike the reset values, ten to a group so that repairs never hold it long
+  task automatic crossing_traffic();
+    configure(0, 10, 15, 0, channel_ssrc(0), channel_ssrc(0, 1), 32'(sequence_random.range(1, 4000)), 0, 44, 45);
+    enable(4'h1);
+    pace[0] = PACE_FULL;
+    generate_shortest[0] = 300;
+    generate_longest[0] = 500;
+    generating[0] = 1;
+    hold_start[0] = 0;
+  endtask
+
+  // Assert presetn delay ns after the pclk edge that completes a CH_SSRC write, while packets stream in
+  task automatic presetn_in_transfer(real delay, ref int seen [2], ref int fewest);
+    int unsigned new_ssrc = ~model[0].ssrc;
+    header_choice_t choice;
+    int starts;
+    int last;
+
+    // Accept the held settings or the new SSRC, whole
+    wait_cycles(60);
+    header_choices[0].delete();
+    choice_packets[0].delete();
+    choice = held_choice(0);
+    header_choices[0].push_back(choice);
+    choice.ssrc = new_ssrc;
+    header_choices[0].push_back(choice);
+
+    // Write CH_SSRC and hold presetn from the given point for 4 us
+    @(posedge pclk);
+    fork
+      apb_write(channel_register(0, CH_SSRC), new_ssrc);
+      #(60.0 + delay) presetn = 1'b0;
+    join
+    #1000.0;
+    starts = started[0];
+    #3000.0;
+    if (started[0] == starts)
+      fail($sformatf("crossings: channel 0 took no packet in the last 3 us of presetn asserted %0.1f ns after the write", delay));
+    if (started[0] - starts < fewest) fewest = started[0] - starts;
+
+    // Offer no new packet once presetn ends, so that none meets the resent reset values
+    @(posedge pclk);
+    hold_start[0] = 1;
+    generating[0] = 0;
+    #2.1 presetn = 1'b1;
+    config_write_pclk = pclk_count;
+    apb_reset_models();
+    apb_defaults_reached();
+
+    // Drain, then check that the packets moved from the held SSRC to the new one only
+    wait_boundary(0, 2000, "crossings: presetn in a transfer");
+    wait_sent(0, 6000, "crossings: presetn in a transfer");
+    last = 0;
+    for (int i = 0; i < choice_packets[0].size(); i++) begin
+      int used = choice_packets[0][i].received_choice;
+      if (used < 0) continue;
+      if (used < last) fail($sformatf("crossings: a packet after presetn at %0.1f ns went back to the held SSRC", delay));
+      last = used;
+      seen[used]++;
+    end
+    header_choices[0].delete();
+    choice_packets[0].delete();
+    crossing_traffic();
+  endtask
+
+  // Assert core_rst_n delay ns after the pclk edge before a read of channel 2's source counter
+  task automatic core_reset_in_read(real delay, ref int aborted, ref int before_reset, ref int after_reset);
+    int c = 2;
+    int count;
+    logic [31:0] data;
+    bit error;
+
+    // Give the counter a value other than its reset value
+    for (int p = 0; p < 3; p++) queue_packet(c, sized_packet(sequence_random.range(1, 40)));
+    wait_quiet(c, 3000);
+    count = received_source[c];
+
+    // Read it with a core reset landing at the given point
+    @(posedge pclk);
+    fork
+      apb_access(0, channel_register(c, CH_SOURCE_COUNT), 32'h0, 4'h0, data, error);
+      begin
+        #(delay) core_rst_n = 1'b0;
+        core_reset_models();
+      end
+    join
+    if (error) begin
+      aborted++;
+    end else if (data == 32'(count)) begin
+      before_reset++;
+    end else if (data == 32'h0) begin
+      after_reset++;
+    end else begin
+      fail($sformatf("crossings: counter read across a core reset %0.1f ns in gave %08h, expected %0d or 0", delay, data, count));
+    end
+
+    // End the reset
+    wait (!core_rst_n);
+    #(CORE_RESET_NS);
+    @(posedge core_clk);
+    #1.1 core_rst_n = 1'b1;
+    config_write_pclk = pclk_count + 16;
+    wait_core_back();
+  endtask
+
+  // Assert presetn delay ns after the pclk edge before a counter read, which the master then abandons
+  task automatic presetn_in_read(real delay, ref int completed);
+    int c = 2;
+    logic [31:0] data;
+    bit error;
+    @(posedge pclk);
+    fork
+      apb_access(0, channel_register(c, CH_SOURCE_COUNT), 32'h0, 4'h0, data, error);
+      #(delay) presetn = 1'b0;
+    join
+    if (!error) begin
+      completed++;
+      if (data !== 32'(received_source[c]))
+        fail($sformatf("crossings: source counter read %0d, expected %0d", data, received_source[c]));
+    end
+    #(APB_RESET_NS);
+    @(posedge pclk);
+    #2.1 presetn = 1'b1;
+    config_write_pclk = pclk_count;
+    apb_reset_models();
+    apb_defaults_reached();
+    apb_expect(channel_register(c, CH_SOURCE_COUNT), 32'(received_source[c]));
+  endtask
+
+  // Assert trst_n delay ns after the falling edge of tck in Update-DR that asks for a BIST with both passes
+  task automatic trst_in_start(real delay, ref int runs);
+    logic [31:0] status;
+    longint reset_cycle;
+    bit unused;
+    tap_reset();
+    tap_instruction(IR_MBIST_CTRL);
+
+    // Shift 11 and enter Update-DR
+    tap_move(1'b1);
+    tap_move(1'b0);
+    tap_move(1'b0);
+    tap_cycle(1'b0, 1'b1, unused);
+    tap_cycle(1'b1, 1'b1, unused);
+    tap_move(1'b1);
+
+    // Reset the TAP as the request crosses
+    fork
+      tap_move(1'b0);
+      begin
+        @(negedge tck);
+        #(delay) trst_n = 1'b0;
+        reset_cycle = cycle;
+      end
+    join
+    #(TAP_RESET_NS);
+    tap_release();
+    expect_idcode_after_tap_reset();
+
+    // A run that started must still be busy after the BIST port pass, since it has the functional pass too
+    wait_cycles(40);
+    apb_read(REG_STATUS, status);
+    if (status[2]) begin
+      runs++;
+      while (cycle - reset_cycle < 6000) @(posedge core_clk);
+      apb_read(REG_STATUS, status);
+      if (status[2] !== 1'b1 || status[3] !== 1'b0)
+        fail($sformatf("crossings: BIST asked for with both passes ended after one, STATUS %08h, trst_n %0.1f ns after Update-DR",
+                       status, delay));
+
+      // Abandon the run by a core reset
+      pulse_core_reset(2.5);
+      wait_core_back();
+    end
+  endtask
+
+  task automatic run_crossings();
+    int seen [2] = '{0, 0};
+    int fewest = 1000;
+    int aborted = 0;
+    int before_reset = 0;
+    int after_reset = 0;
+    int completed = 0;
+    int runs = 0;
+    int captures = probe_captures;
+    int failures = probe_errors;
+
+    note("crossings: core_rst_n at 54 points of a counter read");
+    configure(2, 10, 15, 8'h22, channel_ssrc(2), channel_ssrc(2, 1), 100, 0);
+    enable(4'h4);
+    for (int step = 0; step < 54; step++) core_reset_in_read(60.0 + 3.0 * step, aborted, before_reset, after_reset);
+    note($sformatf("crossings: %0d reads ended with pslverr, %0d gave the count before the reset, %0d the count after",
+                   aborted, before_reset, after_reset));
+    if (aborted == 0 || before_reset == 0) fail("crossings: the core resets did not reach both sides of the read");
+
+    note("crossings: presetn at 42 points of a counter read");
+    for (int p = 0; p < 4; p++) queue_packet(2, sized_packet(sequence_random.range(1, 40)));
+    wait_quiet(2, 3000);
+    for (int step = 0; step < 42; step++) presetn_in_read(60.0 + 1.7 * step, completed);
+    note($sformatf("crossings: %0d reads abandoned at presetn, %0d completed before it", 42 - completed, completed));
+
+    note("crossings: presetn at 42 points of a CH_SSRC transfer, with packets streaming on channel 0");
+    for (int c = 1; c < CHANNELS; c++) configure(c, 2, 15, 8'h20 + c, channel_ssrc(c), channel_ssrc(c, 1), 100, 0);
+    sink_mode = SINK_READY;
+    crossing_traffic();
+    for (int step = 0; step < 42; step++) presetn_in_transfer(0.5 + 2.3 * step, seen, fewest);
+    generating[0] = 0;
+    wait_quiet(0, 3000);
+    note($sformatf("crossings: %0d packets with the held SSRC, %0d with the new one, at least %0d taken late in each presetn",
+                   seen[0], seen[1], fewest));
+    if (seen[0] == 0 || seen[1] == 0) fail("crossings: the presetn steps never showed both the held and the new SSRC");
+
+    // Disable every channel, so that the core takes a BIST start
+    note("crossings: trst_n at 11 points of a BIST request with both passes");
+    enable(4'h0);
+    for (int step = 0; step < 11; step++) trst_in_start(47.0 + 2.5 * step, runs);
+    note($sformatf("crossings: %0d requests started a run", runs));
+    if (runs == 0) fail("crossings: no BIST request reached the core");
+
+    // Report what the probes saw, where the build has them
+    if (probe_instances == 0) begin
+      note("crossings: no probes in this build, held data checked at the ports only");
+    end else begin
+      note($sformatf("crossings: %0d probes checked %0d capture edges, %0d violations", probe_instances,
+                     probe_captures - captures, probe_errors - failures));
+    end
+
+    note("crossings: traffic after the resets");
+    start_traffic(2);
+    wait_cycles(3000);
+    stop_traffic();
+    check_counters();
+  endtask
+
+  // Run: bist_status
+
+  // STATUS samples, each taken at one core_clk edge after the pclk edge that starts its access
+  // and before the one that raises pready
+  realtime sample_first [$];
+  realtime sample_last [$];
+  logic [2:0] sample_bits [$];
+  bit tap_watch_stop = 0;
+  bit tap_watch_ready = 0;
+  int tap_watch_done = 0;
+
+  // Read STATUS back to back until a run has been busy and is done again
+  task automatic poll_bist_run(longint limit);
+    longint first_cycle = cycle;
+    bit busy_seen = 0;
+    bit done_again = 0;
+    while (!done_again && cycle - first_cycle < limit) begin
+      logic [31:0] status;
+      apb_read(REG_STATUS, status);
+      sample_first.push_back(apb_started_at);
+      sample_last.push_back(apb_answered_at);
+      sample_bits.push_back(status[4:2]);
+      if (status[2]) busy_seen = 1;
+      if (busy_seen && status[3]) done_again = 1;
+    end
+    if (!done_again) fail($sformatf("bist_status: no run seen busy and then done within %0d cycles", limit));
+  endtask
+
+  // Check that done and pass, which cross to tck apart, change four tck periods apart or more
+  function automatic void check_bist_order(string what);
+    int bracketed = 0;
+    realtime widest = 0.0;
+    for (int i = 0; i + 1 < sample_bits.size(); i++) begin
+      bit done_moved = sample_bits[i][1] != sample_bits[i + 1][1];
+      bit pass_moved = sample_bits[i][2] != sample_bits[i + 1][2];
+      realtime span = sample_last[i + 1] - sample_first[i];
+      if (done_moved && span < STATUS_GUARD_NS) bracketed++;
+      if (done_moved && span > widest) widest = span;
+      if (done_moved && pass_moved && span < STATUS_GUARD_NS)
+        fail($sformatf("%s: STATUS went from %03b to %03b (pass, done, busy) within %0.1f ns, done and pass changed together",
+                       what, sample_bits[i], sample_bits[i + 1], span));
+    end
+    if (bracketed < 2)
+      fail($sformatf("%s: %0d changes of done fell between STATUS reads less than %0.0f ns apart, expected 2", what, bracketed,
+                     STATUS_GUARD_NS));
+    note($sformatf("%s: %0d STATUS reads, done changed twice between reads at most %0.0f ns apart, pass steady",
+                   what, sample_bits.size(), widest));
+  endfunction
+
+  // Capture MBIST_STATUS once; a capture that shows done shows the pass of the last run
+  task automatic capture_mbist_status(string what, output bit done);
+    logic [63:0] captured;
+    tap_data(23, 64'h0, captured);
+    done = captured[21];
+    if (done) tap_watch_done++;
+    if (done && captured[22:0] !== 23'h60_0000)
+      fail($sformatf("%s: MBIST_STATUS %06h shows done without the last run's pass", what, captured[22:0]));
+  endtask
+
+  // Start a run from one port while STATUS is read back to back and MBIST_STATUS captured
+  task automatic bist_status_run(bit from_tap);
+    string what = from_tap ? "bist_status: start through the TAP" : "bist_status: start through APB";
+    logic [63:0] captured;
+    logic [31:0] status;
+    longint first = cycle;
+    bit done;
+    sample_first.delete();
+    sample_last.delete();
+    sample_bits.delete();
+    tap_watch_stop = 0;
+    tap_watch_done = 0;
+    tap_watch_ready = 0;
+    fork
+      // Read STATUS throughout; an APB start follows two captures of the last run's result
+      begin
+        if (!from_tap) begin
+          wait (tap_watch_ready);
+          apb_read(REG_STATUS, status);
+          sample_first.push_back(apb_started_at);
+          sample_last.push_back(apb_answered_at);
+          sample_bits.push_back(status[4:2]);
+          apb_write(REG_CTRL, 32'h0);
+          apb_write(REG_BIST_CTRL, 32'h1);
+        end
+        poll_bist_run(5200 + 2000);
+        tap_watch_stop = 1;
+      end
+
+      // Capture MBIST_STATUS before the start, through the run and until it shows the run done
+      begin
+        tap_instruction(IR_MBIST_STATUS);
+        repeat (2) capture_mbist_status(what, done);
+        tap_watch_ready = 1;
+        if (from_tap) begin
+          tap_instruction(IR_MBIST_CTRL);
+          tap_data(2, 64'h1, captured);
+          tap_instruction(IR_MBIST_STATUS);
+        end
+        do begin
+          capture_mbist_status(what, done);
+        end while (!(tap_watch_stop && done) && cycle - first < 5200 + 4000);
+        if (!done) fail($sformatf("%s: no MBIST_STATUS capture showed the run done", what));
+      end
+    join
+    check_bist_order(what);
+    note($sformatf("%s: %0d MBIST_STATUS captures showed done, each with pass", what, tap_watch_done));
+    if (tap_watch_done < 3)
+      fail($sformatf("%s: %0d captures showed done, expected the last run's and this one's", what, tap_watch_done));
+    for (int c = 0; c < CHANNELS; c++) model[c].clear_window();
+  endtask
+
+  task automatic run_bist_status();
+    logic [22:0] bist_status;
+    logic [63:0] captured;
+    longint first;
+    note("bist_status: a first run through the TAP");
+    tap_reset();
+    apb_write(REG_CTRL, 32'h0);
+    enabled = '0;
+    wait_transfer();
+    tap_instruction(IR_MBIST_CTRL);
+    tap_data(2, 64'h1, captured);
+    first = cycle;
+    do begin
+      tap_bist_status(bist_status);
+    end while (!bist_status[21] && cycle - first < 5200 + 2000);
+    if (bist_status !== 23'h60_0000) fail($sformatf("bist_status: MBIST_STATUS %06h after the first run", bist_status));
+    for (int c = 0; c < CHANNELS; c++) model[c].clear_window();
+
+    note("bist_status: runs from both ports while STATUS and MBIST_STATUS are read");
+    bist_status_run(0);
+    bist_status_run(1);
+    bist_status_run(0);
+    bist_status_run(1);
+    apb_expect(REG_STATUS, 32'h18, 32'h1c);
+    apb_expect(REG_BIST_FAIL, 32'h0);
+
+    note("bist_status: traffic after the runs");
+    configure_all(2, 15, 0);
+    enable(4'hf);
+    sink_mode = SINK_RANDOM;
+    sink_percent = 70;
+    some_traffic(3);
+    check_counters();
+  endtask
+
   // Sequence
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": run_workload();
+      "latency": run_latency();
+      "ratios": run_ratios();
+      "lengths": run_lengths();
+      "errors": run_errors();
+      "contention": run_contention();
+      "short_groups": run_short_groups();
+      "config": run_config();
+      "resets": run_resets();
+      "apb": run_apb();
+      "mbist": run_mbist();
+      "disable": run_disable();
+      "crossings": run_crossings();
+      "bist_status": run_bist_status();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -2734,20 +3362,19 @@
     release_resets();
     note("resets released, core ready");
 
-    case (test_name)
-      "workload": run_workload();
-      "latency": run_latency();
-      "ratios": run_ratios();
-      "lengths": run_lengths();
-      "errors": run_errors();
-      "contention": run_contention();
-      "short_groups": run_short_groups();
-      "config": run_config();
-      "resets": run_resets();
-      "apb": run_apb();
-      "mbist": run_mbist();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Run each test that the plusarg names, in turn
+    begin
+      string names [$];
+      int from;
+      from = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
+      foreach (names[i]) run_test(names[i]);
+    end
     if (egress_beats == 0 && test_name != "apb" && test_name != "mbist") fail("no egress beat was seen");
     note($sformatf("egress starts: %0d source packets appeared before their ADU was in, %0d of them while another channel was busy",
                    early_starts, early_busy));
--- a/tb/lanier_fec_tb_pkg.sv
+++ b/tb/lanier_fec_tb_pkg.sv
@@ -136,6 +136,21 @@
     end
   endfunction
 
+  // Header settings that a packet may carry while a change of them is in flight
+  typedef struct {
+    int source_pt;
+    int unsigned ssrc;
+    int repair_pt;
+    int unsigned repair_ssrc;
+    int unsigned ts_step;
+  } header_choice_t;
+
+  // Counts of the probes bound inside the design, in builds that include them
+  int probe_instances = 0;
+  int probe_captures = 0;
+  int probe_errors = 0;
+  bit probes_armed = 0;
+
   // One mapper packet and what the ingress framer is expected to make of it
   localparam int FATE_NORMAL = 0;
   localparam int FATE_TRUNCATED = 1;
@@ -182,6 +197,8 @@
     int unsigned repair_ssrc [$];
     int second_source_pt = -1;
     int received_pt = -1;
+    header_choice_t choices [$];
+    int received_choice = -1;
 
     // Repair header fields are taken when the repair leaves, so a change in flight allows either value
     function void allow_repair_fields(int pt, int unsigned ssrc);
@@ -195,9 +212,20 @@
       int size = data.size();
       if (received.size() != size || received_error != error) return 0;
       for (int i = 0; i < size; i++) begin
-        if (received[i] != data[i] && !(repair && (i == 1 || (i >= 8 && i < 12)))
+        if (received[i] != data[i] && !((repair || choices.size() > 0) && (i == 1 || (i >= 8 && i < 12)))
             && !(!repair && i == 1 && second_source_pt >= 0 && received[i] == byte'(second_source_pt))) return 0;
       end
+      if (!repair && choices.size() > 0) begin
+        foreach (choices[i]) begin
+          if (received[1] == byte'(choices[i].source_pt & 8'h7f)
+              && {received[8], received[9], received[10], received[11]} == choices[i].ssrc) begin
+            received_pt = received[1];
+            received_choice = i;
+            return 1;
+          end
+        end
+        return 0;
+      end
       if (!repair) begin
         received_pt = received[1];
         return 1;
@@ -213,6 +241,7 @@
       logic [31:0] ssrc;
       if (received.size() < 12) return 0;
       ssrc = {received[8], received[9], received[10], received[11]};
+      foreach (choices[i]) if (ssrc == choices[i].ssrc) return 1;
       if (!repair) return ssrc == {data[8], data[9], data[10], data[11]};
       foreach (repair_ssrc[i]) if (ssrc == repair_ssrc[i]) return 1;
       return 0;
@@ -246,6 +275,7 @@
     int unsigned last_timestamp;
     byte unsigned slot_adu [SLOTS][];
     int slot_flow [SLOTS];
+    int unsigned slot_esi [SLOTS];
 
     expected_packet queue [$];
     int source_made;
@@ -335,6 +365,7 @@
       slot_adu[slot] = new[adu_length];
       for (int i = 0; i < adu_length; i++) slot_adu[slot][i] = packet.data[i];
       slot_flow[slot] = group_flow;
+      slot_esi[slot] = esi;
       if (stored < SLOTS) stored++;
 
       last_timestamp = timestamp;
@@ -350,6 +381,35 @@
       return packet;
     endfunction
 
+    // Take the PT and SSRC that a source packet carried, where settings in flight left a choice.
+    // Its slot and every repair already made over it then hold the ADU as sent; a repair
+    // symbol is linear in each ADU, so a changed byte adds its coefficient times the change.
+    function void adopt_header(expected_packet packet, const ref byte unsigned received []);
+      int positions [5] = '{1, 8, 9, 10, 11};
+      int slot = int'(packet.esi % SLOTS);
+      foreach (positions[k]) begin
+        int at = positions[k];
+        byte unsigned change = packet.data[at] ^ received[at];
+        if (change == 0) continue;
+        if (slot_esi[slot] == packet.esi && slot_adu[slot].size() > at) slot_adu[slot][at] = received[at];
+        foreach (queue[i]) begin
+          expected_packet repair = queue[i];
+          byte unsigned coefficients [SLOTS];
+          int unsigned first_esi;
+          int unsigned offset;
+          int nss;
+          if (!repair.repair) continue;
+          first_esi = {repair.data[16], repair.data[17], repair.data[18], repair.data[19]};
+          nss = int'({repair.data[14][3:0], repair.data[15]});
+          offset = packet.esi - first_esi;
+          if (offset >= nss) continue;
+          coding_coefficients({repair.data[12], repair.data[13]}, repair.data[14] >> 4, nss, coefficients);
+          if (coefficients[offset] != 0) repair.data[20 + 3 + at] ^= gf_table[coefficients[offset]][change];
+        end
+        packet.data[at] = received[at];
+      end
+    endfunction
+
     function byte unsigned adui_byte(int slot, int position);
       int length = slot_adu[slot].size();
       if (position == 0) return byte'(slot_flow[slot]);
--- /dev/null
+++ b/tb/lanier_fec_tb_probes.sv
@@ -0,0 +1,149 @@
+// Crossing probes of the top-level testbench
+
+`timescale 1ns/1ps
+
+// Held data of one crossing. A zero-delay simulation captures it whole even when it changes
+// just before the capture edge, while real paths may take some bits old and some new, so the
+// probe asks that it keep its value over the whole period of the capture clock before each
+// capture edge, resets included.
+module held_data_probe #(
+  parameter int WIDTH = 1,
+  parameter string NAME = "held data"
+) (
+  input logic             capture_clk,
+  input logic             capture,
+  input logic [WIDTH-1:0] held
+);
+  import lanier_fec_tb_pkg::*;
+
+  realtime changed_at = -1.0e9;
+  realtime previous_edge = -1.0e9;
+  realtime captured_at = -1.0e9;
+  int reported = 0;
+  string path;
+
+  initial begin
+    path = $sformatf("%m");
+    probe_instances++;
+  end
+
+  function automatic void report(string text);
+    probe_errors++;
+    reported++;
+    if (reported <= 10) $display("ERROR [%9.1f ns] probe %s: %s %s", $realtime, path, NAME, text);
+  endfunction
+
+  // Note each change; one in the timestep of a capture edge, after the edge was checked, counts too
+  always @(held) begin
+    changed_at = $realtime;
+    if (probes_armed && $realtime == captured_at) report("changed at its capture edge");
+  end
+
+  always @(posedge capture_clk) begin
+    if (probes_armed && capture === 1'b1) begin
+      probe_captures++;
+      captured_at = $realtime;
+      if (changed_at > previous_edge)
+        report($sformatf("changed %0.2f ns before its capture edge, within the %0.2f ns period before it",
+                         $realtime - changed_at, $realtime - previous_edge));
+    end
+    previous_edge = $realtime;
+  end
+endmodule
+
+// BIST status, which crosses to tck bit by bit: pass and the failure flags may not change
+// within four tck periods of a change of done, before or after it
+module status_order_probe #(
+  parameter real GUARD_NS = 400.0
+) (
+  input logic        rst_n,
+  input logic [22:0] status
+);
+  import lanier_fec_tb_pkg::*;
+
+  realtime done_changed_at = -1.0e9;
+  realtime result_changed_at = -1.0e9;
+  logic [22:0] previous = '0;
+  int reported = 0;
+  string path;
+
+  initial begin
+    path = $sformatf("%m");
+    probe_instances++;
+  end
+
+  function automatic void report(string text);
+    probe_errors++;
+    reported++;
+    if (reported <= 10) $display("ERROR [%9.1f ns] probe %s: %s", $realtime, path, text);
+  endfunction
+
+  // Skip the changes of a core reset, which clears every bit at once
+  always @(status) begin
+    if (!probes_armed || rst_n !== 1'b1) begin
+      done_changed_at = -1.0e9;
+      result_changed_at = -1.0e9;
+    end else begin
+      if (status[21] !== previous[21]) begin
+        probe_captures++;
+        if ($realtime - result_changed_at < GUARD_NS)
+          report($sformatf("done changed to %b %0.1f ns after pass or a failure flag", status[21],
+                           $realtime - result_changed_at));
+        done_changed_at = $realtime;
+      end
+      if ({status[22], status[19:0]} !== {previous[22], previous[19:0]}) begin
+        if ($realtime - done_changed_at < GUARD_NS)
+          report($sformatf("pass or a failure flag changed to %b/%05h %0.1f ns after done", status[22], status[19:0],
+                           $realtime - done_changed_at));
+        result_changed_at = $realtime;
+      end
+    end
+    previous = status;
+  end
+endmodule
+
+// Configuration bundle, taken by the core
+bind cfg_sync held_data_probe #(
+  .WIDTH (578),
+  .NAME  ("configuration bundle hold_*")
+) u_bundle_probe (
+  .capture_clk (core_clk),
+  .capture     (core_capture),
+  .held        ({hold_enable, hold_ratio, hold_dt, hold_flow_id, hold_source_pt, hold_repair_pt, hold_source_ssrc,
+                 hold_repair_ssrc, hold_ts_step, hold_stall_limit, hold_clear, hold_bist, hold_functional})
+);
+
+// Counter select, which the core uses for its snapshot
+bind cfg_sync held_data_probe #(
+  .WIDTH (4),
+  .NAME  ("read select hold_select")
+) u_select_probe (
+  .capture_clk (core_clk),
+  .capture     (core_read_request & ~core_read_ack),
+  .held        (hold_select)
+);
+
+// Counter and BIST snapshot, taken by pclk
+bind cfg_sync held_data_probe #(
+  .WIDTH (55),
+  .NAME  ("read snapshot core_hold_counter, core_hold_bist")
+) u_snapshot_probe (
+  .capture_clk (pclk),
+  .capture     (read_request & read_ack_seen & ~read_abort),
+  .held        ({core_hold_counter, core_hold_bist})
+);
+
+// Pass choice of a TAP start, taken by the core
+bind jtag_tap held_data_probe #(
+  .WIDTH (1),
+  .NAME  ("TAP pass choice start_functional")
+) u_functional_probe (
+  .capture_clk (core_clk),
+  .capture     (core_request & ~core_ack),
+  .held        (start_functional)
+);
+
+bind mbist_sequencer status_order_probe u_status_probe (
+  .rst_n  (rst_n),
+  .status (status)
+);
