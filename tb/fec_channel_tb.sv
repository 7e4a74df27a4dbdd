// Channel partition testbench

`timescale 1ns/1ps

module fec_channel_tb;
  import lanier_fec_tb_pkg::bench_random;
  import fec_channel_tb_pkg::*;

  localparam int CORE_RESET_CYCLES = 47;
  localparam int MAX_ERRORS = 25;

  // Ingress pacing and out_tready modes
  localparam int PACE_FULL = 0;
  localparam int PACE_RATE = 1;
  localparam int PACE_GAPS = 2;
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALLS = 2;
  localparam int SINK_MERGE = 3;

  // Rates at the run's clock
  localparam real MAPPER_BYTES_PER_NS = 1500.0e6 / 8.0 / 1.0e9;
  localparam real LINE_BYTES_PER_NS = 10.0e9 / 8.0 / 1.0e9;
  localparam int LINE_OVERHEAD_BYTES = 66;
  localparam int QUEUE_BYTES = 64 * 16;

  // Clock
  real period_ns = 8.51;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.37;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Ports
  logic        core_rst_n = 1'b0;
  logic [63:0] in_tdata = '0;
  logic [7:0]  in_tkeep = '0;
  logic        in_tlast = 1'b0;
  logic [17:0] in_tuser = '0;
  logic        in_tvalid = 1'b0;
  wire         in_tready;
  wire  [63:0] out_tdata;
  wire  [7:0]  out_tkeep;
  wire         out_tlast;
  wire  [65:0] out_tuser;
  wire         out_tvalid;
  logic        out_tready = 1'b0;
  wire         out_stored;
  wire  [10:0] out_bytes;
  wire         out_idle;
  logic        cfg_enable = 1'b1;
  logic        mbist_en = 1'b0;
  logic        mbist_valid = 1'b0;
  logic        mbist_write = 1'b0;
  logic [8:0]  mbist_addr = '0;
  logic        mbist_data = 1'b0;
  logic        mbist_port = 1'b0;
  logic        mbist_fail_clear = 1'b0;
  wire  [3:0]  mbist_fail;
  logic        test_mode = 1'b0;
  wire  [3:0]  scan_out;

  fec_channel dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tlast         (in_tlast),
    .in_tuser         (in_tuser),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .out_tdata        (out_tdata),
    .out_tkeep        (out_tkeep),
    .out_tlast        (out_tlast),
    .out_tuser        (out_tuser),
    .out_tvalid       (out_tvalid),
    .out_tready       (out_tready),
    .out_stored       (out_stored),
    .out_bytes        (out_bytes),
    .out_idle         (out_idle),
    .cfg_enable       (cfg_enable),
    .mbist_en         (mbist_en),
    .mbist_valid      (mbist_valid),
    .mbist_write      (mbist_write),
    .mbist_addr       (mbist_addr),
    .mbist_data       (mbist_data),
    .mbist_port       (mbist_port),
    .mbist_fail_clear (mbist_fail_clear),
    .mbist_fail       (mbist_fail),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .test_mode        (test_mode),
    .scan_out         (scan_out)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit verbose = 1'b0;
  bit finishing = 1'b0;
  longint cycle = 0;
  longint limit_cycles = 600000;
  bench_random stimulus_random;
  bench_random driver_random;
  bench_random sink_random;
  channel_model model;

  function automatic void note(string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%10.1f ns, cycle %0d] %s", $realtime, cycle, text);
    if (errors >= MAX_ERRORS && !finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL: %0d errors", errors);
      $error("the bench stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("the bench found %0d errors", errors);
    end
    $finish;
  endtask

  // Ingress driver settings
  bit generating = 1'b0;
  adu_packet send_queue [$];
  adu_packet sending = null;
  int send_beat = 0;
  int pace = PACE_FULL;
  real pace_credit = 0.0;
  int gap_percent = 0;
  int start_gap_max = 0;
  int start_wait = 0;
  bit hold_bus = 1'b0;

  // out_tready settings
  int sink_mode = SINK_READY;
  int sink_percent = 100;
  int stall_left = 0;
  bit sink_hold = 1'b0;

  // Monitor state
  int reset_edges = 0;
  int check_from = 2;
  int after_release = 0;
  int ready_at = 4;
  bit in_open = 1'b0;
  out_packet current = null;
  int out_beat = 0;
  bit stored_seen = 1'b0;
  logic [65:0] last_user = RESET_USER;
  output_queue queue = new();
  longint source_closed = 0;
  bit idle_expected = 1'b1;
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b0;
  logic [63:0] prev_data = '0;
  logic [7:0] prev_keep = '0;
  bit prev_last = 1'b0;
  logic [65:0] prev_user = '0;
  bit prev_idle = 1'b0;
  bit prev_enable = 1'b1;
  bit prev_bist = 1'b0;
  bit prev_open = 1'b0;
  bit prev_in_ready_ok = 1'b0;
  bit prev_stored = 1'b0;
  logic [10:0] prev_bytes = '0;
  bit prev_in_ready = 1'b0;
  logic [7:0] prev_in_keep = '0;
  bit prev2_in_ready = 1'b0;
  logic [7:0] prev2_in_keep = '0;
  int idle_keep = 0;
  int newest_beats [2] = '{0, 0};
  int newest_beats_seen = 0;
  int previous_beats = 0;
  longint sources_out = 0;
  longint repairs_out = 0;
  longint early_out = 0;
  longint beats_in = 0;

  // First-beat latency of packets that find the partition idle
  bit latency_armed = 1'b0;
  longint latency_start = 0;
  int latency_most = -1;
  int latency_least = 1000000;
  int latency_count = 0;

  // Gaps between repair beats past word 125 while out_tready stays 1
  longint repair_beat_cycle = 0;
  bit repair_ready_held = 1'b0;
  int repair_gap_most = 0;
  int repair_gap_words = 0;

  // Memory test sequence
  bit bist_abort = 1'b0;

  // Rate measurement
  longint start_cycles [$];
  longint start_bytes [$];
  longint payload_accepted = 0;

  // Memory test model: expected bank contents, all four banks alike
  bit memory_value [512];
  bit memory_known [512];
  longint fail_at [$];
  longint clear_at = -1;
  bit fail_expected = 1'b0;
  bit fail_unknown = 1'b0;
  longint bist_reads = 0;
  longint bist_ignored = 0;
  bit bist_wanted = 1'b0;
  longint bist_change = -100;
  longint banks_free = 0;
  bit bist_port_held = 1'b0;
  longint bist_writes = 0;

  // Egress merge share
  int queue_bytes = 0;
  int merge_owner = -1;
  int merge_last = 3;
  int other_left = 0;
  real line_credit = 0.0;
  int head_sent = 0;
  longint merge_grants = 0;
  bit measuring = 1'b0;
  longint measured_cycles = 0;
  longint held_cycles = 0;
  longint merge_skips = 0;
  egress_entry egress [$];

  // Handle tests stay in functions of their own: the simulator got a test
  // of a handle wrong when it shared an expression with other terms
  function automatic bit presenting();
    return current != null;
  endfunction

  function automatic bit repair_past(int beat);
    if (current == null) return 1'b0;
    return current.repair && out_beat > beat;
  endfunction

  function automatic bit offering();
    return sending != null;
  endfunction

  // Check the outputs that a reset fixes until traffic moves them
  function automatic void check_reset_outputs(string where);
    if (in_tready !== 1'b0) fail($sformatf("in_tready %b %s", in_tready, where));
    if (out_tvalid !== 1'b0) fail($sformatf("out_tvalid %b %s", out_tvalid, where));
    if (out_tdata !== '0 || out_tkeep !== '0 || out_tlast !== 1'b0) fail($sformatf("out_tdata %h, out_tkeep %h, out_tlast %b %s", out_tdata, out_tkeep, out_tlast, where));
    if (out_tuser !== RESET_USER) fail($sformatf("out_tuser %h %s", out_tuser, where));
    if (out_stored !== 1'b0 || out_bytes !== '0) fail($sformatf("out_stored %b, out_bytes %0d %s", out_stored, out_bytes, where));
    if (out_idle !== 1'b0) fail($sformatf("out_idle %b %s", out_idle, where));
    if (mbist_fail !== 4'd0) fail($sformatf("mbist_fail %b %s", mbist_fail, where));
  endfunction

  // Forget everything the partition held
  function automatic void model_reset();
    model.reset();
    current = null;
    out_beat = 0;
    stored_seen = 1'b0;
    last_user = RESET_USER;
    queue = new();
    in_open = 1'b0;
    idle_keep = 0;
    newest_beats_seen = 0;
    previous_beats = 0;
    fail_at.delete();
    clear_at = -1;
    fail_expected = 1'b0;
    fail_unknown = 1'b0;
    foreach (memory_known[a]) memory_known[a] = 1'b0;
    bist_wanted = 1'b0;
    bist_change = -100;
    banks_free = 0;
    queue_bytes = 0;
    egress.delete();
    merge_owner = -1;
    head_sent = 0;
    latency_armed = 1'b0;
  endfunction

  // A beat waits in the output queue unless it goes straight to the stream
  // register, which only a source beat presented two cycles after its
  // handshake on in_* can do. While out_tvalid is 0, out_* shows the queue
  // entry next in line.
  function automatic void check_idle_beat();
    logic [72:0] shown = {out_tlast, out_tkeep, out_tdata};
    logic [72:0] expected = queue.shown();
    if (shown !== expected) begin
      fail($sformatf("out_tdata %h, out_tkeep %h, out_tlast %b while out_tvalid is 0, expected %h, %h, %b", out_tdata, out_tkeep, out_tlast,
                     expected[63:0], expected[71:64], expected[72]));
    end
  endfunction

  // Check the beat presented on out_* in this cycle
  function automatic void check_beat(bit fresh);
    logic [63:0] word = current.word(out_beat);
    logic [7:0] keep = current.keep(out_beat);
    bit last = current.last(out_beat);
    logic [65:0] user = current.user(out_beat);
    if (out_tdata !== word || out_tkeep !== keep || out_tlast !== last) begin
      fail($sformatf("%s beat %0d: out_tdata %h, out_tkeep %h, out_tlast %b, expected %h, %h, %b", current.name(), out_beat,
                     out_tdata, out_tkeep, out_tlast, word, keep, last));
    end
    if (out_tuser !== user) fail($sformatf("%s beat %0d: out_tuser %h, expected %h", current.name(), out_beat, out_tuser, user));
    if (!fresh) return;

    if (current.repair) begin
      if (out_beat > 125 && repair_ready_held && int'(cycle - repair_beat_cycle) > repair_gap_most) repair_gap_most = int'(cycle - repair_beat_cycle);
      if (out_beat > 125 && repair_ready_held) repair_gap_words++;
      if (out_beat > 125 && repair_ready_held && cycle > repair_beat_cycle + 2) fail($sformatf("%s beat %0d came %0d cycles after the one before, with out_tready at 1", current.name(), out_beat, cycle - repair_beat_cycle));
      repair_beat_cycle = cycle;
      repair_ready_held = 1'b1;
    end
    if (current.repair || prev_valid) begin
      queue.push({out_tlast, out_tkeep, out_tdata});
    end else begin
      longint accepted = current.source.beat_cycle[out_beat];
      longint written = (accepted + 1 > banks_free) ? accepted + 1 : banks_free;
      if (accepted < 0 || cycle < written + 1) begin
        fail($sformatf("%s beat %0d presented in cycle %0d, accepted on in_ in cycle %0d", current.name(), out_beat, cycle, accepted));
      end else if (cycle > written + 1) begin
        queue.push({out_tlast, out_tkeep, out_tdata});
      end
    end
  endfunction

  // Memory test expectations, from the mbist_* inputs of this cycle
  function automatic void model_bist();
    bit wanted = mbist_en && !mbist_port;
    // The collars hold the banks until the cycle after mbist_en falls, and
    // four cycles longer when they leave the BIST port
    if (mbist_en) begin
      banks_free = cycle + 1000000;
      bist_port_held = mbist_port;
    end else if (prev_bist) begin
      banks_free = cycle + (bist_port_held ? 2 : 6);
    end
    if (wanted != bist_wanted) begin
      bist_wanted = wanted;
      bist_change = cycle;
    end
    if (mbist_en && mbist_valid && cycle <= bist_change + 4) begin
      bist_ignored++;
    end else if (mbist_en && mbist_valid) begin
      if (mbist_write) begin
        memory_value[mbist_addr] = mbist_data;
        memory_known[mbist_addr] = 1'b1;
        bist_writes++;
      end else begin
        bist_reads++;
        if (!memory_known[mbist_addr]) begin
          fail_unknown = 1'b1;
        end else if (memory_value[mbist_addr] != mbist_data) begin
          fail_at.push_back(cycle + (mbist_port ? 6 : 5));
        end
      end
    end
    if (mbist_fail_clear) clear_at = cycle + 2;
  endfunction

  function automatic void check_bist();
    while (fail_at.size() > 0 && fail_at[0] <= cycle) begin
      void'(fail_at.pop_front());
      fail_expected = 1'b1;
    end
    if (clear_at == cycle) begin
      fail_expected = 1'b0;
      fail_unknown = 1'b0;
    end
    if (!fail_unknown && mbist_fail !== {4{fail_expected}}) begin
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, {4{fail_expected}}));
    end
  endfunction

  // Egress merge: this channel and three others that always have a packet
  function automatic bit merge_eligible();
    egress_entry head;
    int words;
    if (egress.size() == 0) return 1'b0;
    head = egress[0];
    if (head.repair) return head.complete || queue_bytes >= QUEUE_BYTES - 8;
    words = (head.total + 15) / 16;
    return head.stored && (head.complete || head.queued >= 16 * ((words + 1) / 2));
  endfunction

  function automatic void merge_step();
    line_credit += LINE_BYTES_PER_NS * period_ns;
    if (line_credit > 16.0) line_credit = 16.0;
    if (merge_owner < 0) begin
      for (int step = 1; step <= 4 && merge_owner < 0; step++) begin
        int channel = (merge_last + step) % 4;
        if (channel != 0) begin
          merge_owner = channel;
          other_left = LINE_OVERHEAD_BYTES + (sink_random.chance(33) ? 1508 : sink_random.range(1473, 1488));
        end else if (merge_eligible()) begin
          merge_owner = 0;
          head_sent = 0;
          merge_grants++;
        end else begin
          merge_skips++;
        end
      end
    end
    if (merge_owner > 0) begin
      int take = int'(line_credit);
      if (take > 0) begin
        if (take > other_left) take = other_left;
        other_left -= take;
        line_credit -= real'(take);
        if (other_left == 0) begin
          merge_last = merge_owner;
          merge_owner = -1;
        end
      end
    end else if (merge_owner == 0 && line_credit > 0.0) begin
      egress_entry head = egress[0];
      int ready_bytes = head.queued - head_sent;
      int take = ready_bytes > 16 ? 16 : ready_bytes;
      if (take == 16 || (head.complete && take > 0)) begin
        head_sent += take;
        queue_bytes -= take;
        line_credit -= real'(take);
        if (head.complete && head_sent == head.total) begin
          line_credit -= real'(LINE_OVERHEAD_BYTES);
          void'(egress.pop_front());
          merge_last = 0;
          merge_owner = -1;
        end
      end
    end
  endfunction

  // A beat left out_* toward the egress framer
  function automatic void merge_take(bit first, bit last, int bytes);
    egress_entry entry;
    if (first) begin
      entry = new();
      entry.repair = current.repair;
      entry.total = current.repair ? 1508 : current.length() + 4;
      entry.queued = current.repair ? 20 : 0;
      entry.stored = current.repair;
      entry.complete = 1'b0;
      queue_bytes += entry.queued;
      egress.push_back(entry);
    end
    entry = egress[$];
    entry.queued += bytes;
    queue_bytes += bytes;
    if (last) begin
      if (!entry.repair) begin
        entry.queued += 4;
        queue_bytes += 4;
      end
      entry.complete = 1'b1;
    end
  endfunction

  // Take the next expected packet when its first beat shows on out_*
  function automatic void start_packet();
    int waited;
    if (model.expected.size() == 0) begin
      fail($sformatf("packet on out_* with none expected, out_tuser %h", out_tuser));
      return;
    end
    current = model.expected.pop_front();
    out_beat = 0;
    stored_seen = 1'b0;
    if (current.repair) model.build_symbol(current);
    if (verbose) note($sformatf("out_: %s", current.name()));
    if (latency_armed) begin
      if (!current.repair) begin
        waited = int'(cycle - latency_start);
        if (waited > latency_most) latency_most = waited;
        if (waited < latency_least) latency_least = waited;
        latency_count++;
      end
      latency_armed = 1'b0;
    end
  endfunction

  // Every cycle: check the outputs of the cycle that ends, then drive the next
  always @(posedge core_clk) begin
    monitor();
    drive_ingress();
    drive_sink();
  end

  task automatic monitor();
    bit fresh;
    bit transfer;
    bit accepted;
    bit ready_ok;
    bit expect_idle;
    cycle++;

    if (cycle > limit_cycles && !finishing) begin
      fail($sformatf("watchdog: %0d cycles, %0d packets expected, in_ valid %b ready %b, out_ valid %b ready %b, out_idle %b",
                     cycle, model.expected.size(), in_tvalid, in_tready, out_tvalid, out_tready, out_idle));
      finish_run();
    end

    // Reset and release
    if (!core_rst_n) begin
      reset_edges++;
      after_release = 0;
      if (reset_edges == 1) model_reset();
      if (reset_edges >= check_from) check_reset_outputs("in reset");
      ready_at = test_mode ? 2 : 4;
    end else begin
      reset_edges = 0;
      if (after_release < 1000000) after_release++;
    end
    ready_ok = core_rst_n && after_release >= ready_at;

    if (!ready_ok) idle_expected = 1'b1;
    if (core_rst_n && !ready_ok) begin
      check_reset_outputs($sformatf("at edge %0d after the reset release", after_release));
    end else if (ready_ok) begin
      if (after_release == ready_at && in_tready !== (prev_enable && !prev_bist)) begin
        fail($sformatf("in_tready %b at edge %0d after the reset release", in_tready, after_release));
      end

      // in_tready rules
      if (in_tready && prev_bist) fail("in_tready high in the cycle after mbist_en");
      if (in_tready && !prev_enable && !prev_open) fail("in_tready high with cfg_enable 0 at a packet boundary");
      if (prev_in_ready_ok && prev_idle && !prev_bist && (prev_enable || prev_open) && !in_tready) fail("in_tready low after an idle cycle");

      // Ingress handshake
      accepted = in_tvalid && in_tready;
      if (accepted) begin
        beats_in++;
        if (!offering()) begin
          fail("in_ handshake with no beat offered");
        end else begin
          sending.beat_cycle[send_beat] = cycle;
          if (send_beat == 0) begin
            previous_beats = newest_beats_seen;
            model.accept(sending);
            start_cycles.push_back(cycle);
            start_bytes.push_back(payload_accepted);
            if (out_idle && !latency_armed && !presenting() && model.expected.size() <= 2) begin
              latency_armed = 1'b1;
              latency_start = cycle;
            end
            if (verbose) note($sformatf("in_: ESI %0d, %0d bytes, ratio %0d DT %0d flow %0d%s%s", sending.esi, sending.length(), sending.ratio, sending.dt,
                                        sending.flow, sending.clear ? ", window clear" : "", sending.early ? ", ended early" : ""));
          end
          newest_beats_seen = send_beat + 1;
          payload_accepted += (send_beat == 0) ? sending.beat_bytes(0) - RTP_BYTES : sending.beat_bytes(send_beat);
          if (send_beat == sending.beats() - 1) begin
            in_open = 1'b0;
            sending = null;
          end else begin
            in_open = 1'b1;
            send_beat++;
          end
        end
      end

      // out_* beats
      if (prev_valid && !prev_ready) begin
        if (out_tvalid !== 1'b1 || out_tdata !== prev_data || out_tkeep !== prev_keep || out_tlast !== prev_last || out_tuser !== prev_user) begin
          fail("out_* changed while a beat waited");
        end
      end
      fresh = out_tvalid && !(prev_valid && !prev_ready);
      if (fresh && !presenting()) start_packet();
      if (out_tvalid === 1'b1 && presenting()) begin
        check_beat(fresh);
      end else if (out_tvalid !== 1'b1) begin
        check_idle_beat();
        if (out_tuser !== last_user) fail($sformatf("out_tuser %h while out_tvalid is 0, expected %h", out_tuser, last_user));
      end

      // The input register takes in_tkeep whenever in_tready is 1 and it is
      // empty, which out_idle shows a cycle later
      if (prev2_in_ready) idle_keep = prev_idle ? $countones(prev2_in_keep) : -1;

      // out_bytes while out_stored is 0: the last stored length for a cycle
      // after its tlast, the idle input's in_tkeep, or the length written so far
      if (out_stored === 1'b0) begin
        if (prev_stored && !fresh) begin
          if (out_bytes !== prev_bytes) fail($sformatf("out_bytes %0d in the cycle after a stored packet, expected %0d", out_bytes, prev_bytes));
        end else if (prev_idle) begin
          if (idle_keep >= 0 && out_bytes !== 11'(idle_keep)) fail($sformatf("out_bytes %0d while idle, expected %0d", out_bytes, idle_keep));
        end else if (int'(out_bytes) > 8 * (newest_beats[1] > previous_beats ? newest_beats[1] : previous_beats) + 8) begin
          fail($sformatf("out_bytes %0d while out_stored is 0, more than the ADU written so far", out_bytes));
        end
      end

      // Sideband of the current packet
      if (!presenting()) begin
        if (out_stored !== 1'b0) fail("out_stored high with no current packet");
      end else if (current.repair) begin
        if (out_stored !== 1'b1 || out_bytes !== 11'(SYMBOL_BYTES)) fail($sformatf("out_stored %b, out_bytes %0d on a repair", out_stored, out_bytes));
      end else begin
        adu_packet source = current.source;
        longint stored_cycle = source.beat_cycle[source.beats() - 1];
        if (out_stored === 1'b1) begin
          if (stored_cycle < 0 || cycle < stored_cycle + 2) fail($sformatf("out_stored for ESI %0d before its tlast was written", source.esi));
          if (out_bytes !== 11'(source.length())) fail($sformatf("out_bytes %0d for ESI %0d of %0d bytes", out_bytes, source.esi, source.length()));
          stored_seen = 1'b1;
          // Test the queue apart from its tail, since the simulator may read both terms
          if (egress.size() > 0) begin
            if (!egress[$].complete) egress[$].stored = 1'b1;
          end
        end else begin
          if (stored_seen) fail($sformatf("out_stored fell inside ESI %0d", source.esi));
          if (out_tvalid === 1'b1 && out_tlast === 1'b1) fail($sformatf("out_stored low on the last beat of ESI %0d", source.esi));
        end
      end

      if (!out_tready) repair_ready_held = 1'b0;
      if (out_tvalid === 1'b1 && (mbist_en || prev_bist)) fail("out_tvalid high while mbist_en is 1");

      // Transfers
      transfer = out_tvalid === 1'b1 && out_tready && presenting();
      if (transfer) begin
        if (sink_mode == SINK_MERGE) merge_take(out_beat == 0, out_tlast === 1'b1, $countones(out_tkeep));
        last_user = out_tuser;
        out_beat++;
        if (out_tlast === 1'b1) begin
          if (current.repair) begin
            repairs_out++;
          end else begin
            sources_out++;
            if (current.source.early) early_out++;
            source_closed = cycle;
          end
          current = null;
        end
      end else if (out_tvalid === 1'b1) begin
        last_user = out_tuser;
      end

      // out_idle follows a source packet's tlast by two cycles and a repair's by one
      expect_idle = model.expected.size() == 0 && !presenting() && cycle > source_closed;
      if (out_idle !== idle_expected) begin
        fail($sformatf("out_idle %b, expected %b", out_idle, idle_expected));
      end
      idle_expected = expect_idle;

      // Memory test
      check_bist();
      model_bist();
    end

    prev_valid = core_rst_n && out_tvalid === 1'b1;
    prev_ready = out_tready;
    prev_data = out_tdata;
    prev_keep = out_tkeep;
    prev_last = out_tlast;
    prev_user = out_tuser;
    prev_idle = out_idle === 1'b1;
    prev_enable = cfg_enable;
    prev_bist = mbist_en;
    prev_open = in_open;
    prev_in_ready_ok = ready_ok;
    prev_stored = out_stored === 1'b1;
    prev_bytes = out_bytes;
    prev2_in_ready = prev_in_ready;
    prev2_in_keep = prev_in_keep;
    prev_in_ready = in_tready === 1'b1;
    prev_in_keep = in_tkeep;
    newest_beats[1] = newest_beats[0];
    newest_beats[0] = newest_beats_seen;
  endtask

  // Offer the next beat on in_*
  task automatic drive_ingress();
    bit present;
    if (!core_rst_n) begin
      // The framer abandons its packet on a core reset
      sending = null;
      in_tvalid <= 1'b0;
      pace_credit = 0.0;
      return;
    end
    if (pace == PACE_RATE) begin
      pace_credit += MAPPER_BYTES_PER_NS * period_ns;
    end
    if (in_tvalid && !in_tready && offering()) return;
    if (!offering() && send_queue.size() > 0) begin
      if (start_wait > 0) begin
        start_wait--;
      end else begin
        sending = send_queue.pop_front();
        send_beat = 0;
        start_wait = start_gap_max > 0 ? driver_random.range(0, start_gap_max) : 0;
      end
    end
    present = 1'b0;
    if (offering()) begin
      case (pace)
        PACE_RATE: present = pace_credit >= real'(send_beat == 0 ? sending.beat_bytes(0) - RTP_BYTES : sending.beat_bytes(send_beat));
        PACE_GAPS: present = send_beat == 0 || !driver_random.chance(gap_percent);
        default: present = 1'b1;
      endcase
    end else if (pace == PACE_RATE && pace_credit > 0.0) begin
      // No backlog builds up while the mapper has nothing to send
      pace_credit = 0.0;
    end
    if (present) begin
      if (pace == PACE_RATE) pace_credit -= real'(send_beat == 0 ? sending.beat_bytes(0) - RTP_BYTES : sending.beat_bytes(send_beat));
      in_tdata <= sending.word(send_beat);
      in_tkeep <= sending.keep(send_beat);
      in_tlast <= send_beat == sending.beats() - 1;
      in_tuser <= sending.user(send_beat);
    end else if (!hold_bus) begin
      in_tdata <= '0;
      in_tkeep <= '0;
      in_tlast <= 1'b0;
      in_tuser <= '0;
    end
    in_tvalid <= present;
  endtask

  // Drive out_tready for the next cycle
  task automatic drive_sink();
    bit ready;
    case (sink_mode)
      SINK_RANDOM: ready = sink_random.chance(sink_percent);
      SINK_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          ready = 1'b0;
        end else if (sink_random.chance(1)) begin
          stall_left = sink_random.range(20, 900);
          ready = 1'b0;
        end else begin
          ready = sink_random.chance(sink_percent);
        end
      end
      SINK_MERGE: begin
        merge_step();
        ready = queue_bytes + 8 <= QUEUE_BYTES;
      end
      default: ready = 1'b1;
    endcase
    out_tready <= ready && !sink_hold;
    if (measuring) begin
      measured_cycles++;
      if (!(ready && !sink_hold)) held_cycles++;
    end
  endtask

  // Sequence steps, at falling edges

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic adu_packet make_adu(int length, logic [3:0] ratio, logic [3:0] dt, logic [7:0] flow);
    adu_packet packet = new(length);
    for (int i = 0; i < length; i += 4) begin
      int unsigned value = stimulus_random.next();
      for (int j = 0; j < 4 && i + j < length; j++) packet.data[i + j] = byte'(value >> (8 * j));
    end
    foreach (packet.beat_cycle[b]) packet.beat_cycle[b] = -1;
    packet.ratio = ratio;
    packet.dt = dt;
    packet.flow = flow;
    packet.clear = 1'b0;
    packet.early = 1'b0;
    return packet;
  endfunction

  function automatic int random_length();
    case (stimulus_random.below(6))
      0: return stimulus_random.range(MIN_ADU, 40);
      1: return stimulus_random.range(1440, MAX_ADU);
      2: return stimulus_random.range(41, 200);
      default: return stimulus_random.range(MIN_ADU, MAX_ADU);
    endcase
  endfunction

  task automatic send(adu_packet packet);
    send_queue.push_back(packet);
  endtask

  function automatic bit all_quiet();
    return send_queue.size() == 0 && !offering() && model.expected.size() == 0 && !presenting() && out_idle === 1'b1;
  endfunction

  // Wait until everything sent has left out_*
  task automatic drain(int limit, string where);
    int waited = 0;
    while (!all_quiet() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!all_quiet()) begin
      fail($sformatf("%s: not drained after %0d cycles, %0d to send, %0d packets expected, out_idle %b", where, limit,
                     send_queue.size() + (offering()), model.expected.size() + (presenting()), out_idle));
    end
  endtask

  task automatic wait_ready();
    while (!(core_rst_n && after_release >= ready_at)) @(negedge core_clk);
    @(negedge core_clk);
  endtask

  function automatic string port_name(bit port);
    if (port) return "functional";
    return "BIST";
  endfunction

  // One March C- element over every address
  task automatic march_element(bit down, bit read_first, bit read_value, bit write_after, bit write_value);
    for (int step = 0; step < 512 && !bist_abort; step++) begin
      int address = down ? 511 - step : step;
      if (read_first && !bist_abort) begin
        mbist_valid = 1'b1;
        mbist_write = 1'b0;
        mbist_addr = 9'(address);
        mbist_data = read_value;
        @(negedge core_clk);
      end
      if (write_after && !bist_abort) begin
        mbist_valid = 1'b1;
        mbist_write = 1'b1;
        mbist_addr = 9'(address);
        mbist_data = write_value;
        @(negedge core_clk);
      end
    end
    mbist_valid = 1'b0;
  endtask

  // March C- through one port: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  task automatic march(bit port);
    note($sformatf("mbist: March C- through the %s port", port_name(port)));
    mbist_port = port;
    wait_cycles(5);
    march_element(0, 0, 0, 1, 0);
    march_element(0, 1, 0, 1, 1);
    march_element(0, 1, 1, 1, 0);
    march_element(1, 1, 0, 1, 1);
    march_element(1, 1, 1, 1, 0);
    march_element(1, 1, 0, 0, 0);
    wait_cycles(8);
  endtask

  // Reads that must fail on every bank, then a clear of the flags
  task automatic bist_wrong_reads(bit port, int count);
    note($sformatf("mbist: %0d reads with the wrong background through the %s port", count, port_name(port)));
    mbist_port = port;
    wait_cycles(4);
    for (int i = 0; i < count; i++) begin
      int address = stimulus_random.range(0, 511);
      mbist_valid = 1'b1;
      mbist_write = 1'b0;
      mbist_addr = 9'(address);
      mbist_data = !memory_value[address];
      @(negedge core_clk);
      mbist_valid = 1'b0;
      wait_cycles(stimulus_random.range(0, 3));
    end
    mbist_valid = 1'b0;
    wait_cycles(10);
    if (mbist_fail !== 4'hF) fail($sformatf("mbist_fail %b after wrong reads", mbist_fail));
    mbist_fail_clear = 1'b1;
    @(negedge core_clk);
    mbist_fail_clear = 1'b0;
    wait_cycles(4);
  endtask

  task automatic bist_enter(bit port);
    mbist_en = 1'b1;
    mbist_port = port;
    wait_cycles(5);
  endtask

  task automatic bist_leave();
    wait_cycles(4);
    mbist_en = 1'b0;
    mbist_port = 1'b0;
    wait_cycles(4);
  endtask

  // Runs

  task automatic run_workload();
    longint first_cycle;
    longint last_cycle;
    int first;
    int last;
    real rate;
    note("workload: 1500 Mb/s of payload offered on in_, k = 2, DT 15, out_tready as the egress merge gives it with four busy channels");
    pace = PACE_RATE;
    sink_mode = SINK_MERGE;
    generating = 1'b1;
    fork
      while (generating) begin
        adu_packet packet = make_adu(stimulus_random.range(1457, 1472) + RTP_BYTES, 4'd2, 4'd15, 8'h5A);
        while (send_queue.size() > 1) @(negedge core_clk);
        if (generating) send(packet);
      end
    join_none
    note("workload: warming up for 12000 cycles");
    wait_cycles(12000);
    first_cycle = cycle;
    $display("FIGURE sustained_start_ns %0d", longint'($realtime));
    measuring = 1'b1;
    note("workload: measuring over 100000 cycles");
    for (int step = 0; step < 10; step++) begin
      wait_cycles(10000);
      note($sformatf("  cycle %0d: %0d source and %0d repair packets out, %0d merge grants, %0d turns passed", cycle, sources_out, repairs_out, merge_grants, merge_skips));
    end
    last_cycle = cycle;
    measuring = 1'b0;
    $display("FIGURE sustained_end_ns %0d", longint'($realtime));
    note($sformatf("workload: out_tready was 0 in %0.1f%% of the cycles, the merge granted %0d packets and passed the channel over %0d times",
                   100.0 * real'(held_cycles) / real'(measured_cycles), merge_grants, merge_skips));
    first = -1;
    last = -1;
    foreach (start_cycles[i]) begin
      if (start_cycles[i] >= first_cycle && first < 0) first = i;
      if (start_cycles[i] <= last_cycle) last = i;
    end
    rate = 0.0;
    if (first >= 0 && last - first >= 2) begin
      rate = real'(start_bytes[last] - start_bytes[first]) * 8.0 * 1000.0 / (real'(start_cycles[last] - start_cycles[first]) * period_ns);
    end
    $display("FIGURE channel_mbps %0.1f", rate);
    if (rate < 1485.0) fail($sformatf("the channel accepted %0.1f Mb/s, below 1485 Mb/s", rate));
    generating = 1'b0;
    send_queue.delete();
    note("workload: draining");
    drain(40000, "workload");
  endtask

  task automatic run_latency();
    int lengths [] = '{13, 14, 16, 17, 24, 25, 100, 1481, 1484, 0};
    note("latency: one packet at a time into an idle partition, out_tready at 1");
    sink_mode = SINK_READY;
    for (int mode = 0; mode < 3; mode++) begin
      pace = mode == 0 ? PACE_FULL : (mode == 1 ? PACE_RATE : PACE_GAPS);
      gap_percent = 40;
      foreach (lengths[i]) begin
        int length = lengths[i] == 0 ? random_length() : lengths[i];
        send(make_adu(length, 4'(stimulus_random.range(2, 4)), 4'(stimulus_random.range(0, 15)), 8'(stimulus_random.next())));
        drain(20000, "latency");
        wait_cycles(stimulus_random.range(0, 5));
      end
    end
    $display("FIGURE first_word_cycles %0d", latency_most);
    note($sformatf("latency: %0d packets found the partition idle, first beat after %0d to %0d cycles", latency_count, latency_least, latency_most));
    if (latency_count == 0 || latency_most != 2 || latency_least != 2) fail("the first beat of a packet into an idle partition did not follow its handshake by two cycles");
  endtask

  // Stream of random packets with the run's settings
  task automatic stream(int count, int ratio_low, int ratio_high, int clear_percent, int early_percent);
    for (int i = 0; i < count; i++) begin
      adu_packet packet = make_adu(random_length(), 4'(stimulus_random.range(ratio_low, ratio_high)), 4'(stimulus_random.range(0, 15)),
                                   8'(stimulus_random.next()));
      packet.clear = stimulus_random.chance(clear_percent);
      packet.early = stimulus_random.chance(early_percent);
      while (send_queue.size() > 3) @(negedge core_clk);
      send(packet);
    end
  endtask

  task automatic run_ratios();
    note("ratios: every k from 0 to 15 (clamped to 2 to 10), every DT, window clears so that NSS runs from 1 to 8");
    sink_mode = SINK_RANDOM;
    sink_percent = 85;
    pace = PACE_GAPS;
    gap_percent = 10;
    for (int ratio = 0; ratio < 16; ratio++) begin
      for (int group = 0; group < 3; group++) begin
        for (int i = 0; i < channel_model::clamp_ratio(ratio); i++) begin
          adu_packet packet = make_adu(random_length(), 4'(ratio), 4'((ratio + group * 5 + i) % 16), 8'(stimulus_random.next()));
          packet.clear = (group == 0 && i == 0);
          while (send_queue.size() > 3) @(negedge core_clk);
          send(packet);
        end
      end
    end
    drain(60000, "ratios");
  endtask

  task automatic run_lengths();
    note("lengths: every ADU length from 13 to 48 and from 1440 to 1484, long packets followed by short ones in the same slots");
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    pace = PACE_GAPS;
    gap_percent = 20;
    for (int length = MIN_ADU; length <= 48; length++) begin
      while (send_queue.size() > 3) @(negedge core_clk);
      send(make_adu(length, 4'(stimulus_random.range(2, 10)), 4'(stimulus_random.range(0, 15)), 8'(stimulus_random.next())));
    end
    pace = PACE_FULL;
    sink_percent = 90;
    for (int length = 1440; length <= MAX_ADU; length++) begin
      while (send_queue.size() > 3) @(negedge core_clk);
      send(make_adu(length, 4'(stimulus_random.range(2, 10)), 4'(stimulus_random.range(0, 15)), 8'(stimulus_random.next())));
    end
    drain(60000, "lengths");
    sink_mode = SINK_STALLS;
    sink_percent = 60;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) send(make_adu(stimulus_random.range(1400, MAX_ADU), 4'd4, 4'd15, 8'(i)));
      for (int i = 0; i < 8; i++) send(make_adu(stimulus_random.range(MIN_ADU, 30), 4'd4, 4'd7, 8'(i)));
    end
    drain(200000, "lengths");
  endtask

  task automatic run_clears();
    note("clears: window clears on the first packet, at group boundaries, inside groups, on every packet and while a repair is due");
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    pace = PACE_FULL;
    for (int round = 0; round < 12; round++) begin
      int ratio = stimulus_random.range(2, 5);
      int clear_at = stimulus_random.range(0, ratio + 1);
      for (int i = 0; i < 2 * ratio; i++) begin
        adu_packet packet = make_adu(random_length(), 4'(ratio), 4'(stimulus_random.range(0, 15)), 8'(stimulus_random.next()));
        packet.clear = (i == clear_at) || (round == 0 && i == 0);
        while (send_queue.size() > 2) @(negedge core_clk);
        send(packet);
      end
    end
    drain(60000, "clears");

    note("clears: a clear on every packet, so that no group completes");
    for (int i = 0; i < 12; i++) begin
      adu_packet packet = make_adu(stimulus_random.range(MIN_ADU, 60), 4'd2, 4'd15, 8'(i));
      packet.clear = 1'b1;
      send(packet);
    end
    drain(20000, "clears");

    note("clears: a clear while a repair is due and held back by out_tready");
    for (int round = 0; round < 6; round++) begin
      int ratio = stimulus_random.range(2, 4);
      sink_hold = 1'b1;
      for (int i = 0; i < ratio; i++) send(make_adu(random_length(), 4'(ratio), 4'(round), 8'(round)));
      for (int i = 0; i < 2; i++) begin
        adu_packet packet = make_adu(stimulus_random.range(MIN_ADU, 200), 4'd3, 4'd9, 8'(round + 100));
        packet.clear = (i == 0);
        send(packet);
      end
      wait_cycles(stimulus_random.range(300, 700));
      sink_hold = 1'b0;
      drain(30000, "clears");
    end

    note("clears: short groups with clears in between, at full rate");
    sink_mode = SINK_READY;
    stream_short(200, 30);
    drain(30000, "clears");
  endtask

  // Groups of two-beat ADUs at k = 2, the hardest case for the coefficient draws
  task automatic stream_short(int count, int clear_percent);
    logic [3:0] dt_values [4] = '{4'd15, 4'd0, 4'd5, 4'd10};
    for (int i = 0; i < count; i++) begin
      adu_packet packet = make_adu(stimulus_random.range(MIN_ADU, 16), 4'd2, dt_values[(i / 16) % 4], 8'(stimulus_random.next()));
      packet.clear = stimulus_random.chance(clear_percent);
      while (send_queue.size() > 3) @(negedge core_clk);
      send(packet);
    end
  endtask

  task automatic run_short_groups();
    note("short_groups: two-beat ADUs at k = 2 with DT 15, 0, 5 and 10, out_tready at 1 and then random");
    pace = PACE_FULL;
    sink_mode = SINK_READY;
    stream_short(240, 0);
    drain(30000, "short_groups");
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    stream_short(240, 5);
    drain(30000, "short_groups");
    note("short_groups: a long ADU and a two-beat ADU in each group, random out_tready");
    for (int i = 0; i < 40; i++) begin
      send(make_adu(stimulus_random.range(1300, MAX_ADU), 4'd2, 4'(i % 16), 8'(i)));
      send(make_adu(stimulus_random.range(MIN_ADU, 16), 4'd2, 4'(i % 16), 8'(i)));
      while (send_queue.size() > 4) @(negedge core_clk);
    end
    drain(60000, "short_groups");
  endtask

  int finished_disabled = 0;

  task automatic run_enable();
    bit toggling = 1'b1;
    note("enable: cfg_enable cleared inside packets, between packets and for long spells, with a packet waiting");
    pace = PACE_GAPS;
    gap_percent = 20;
    start_gap_max = 20;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    fork
      while (toggling) begin
        adu_packet open_packet;
        int spell;
        wait_cycles(stimulus_random.range(0, 500));
        cfg_enable = 1'b0;
        open_packet = in_open ? sending : null;
        spell = stimulus_random.chance(25) ? stimulus_random.range(1500, 3000) : stimulus_random.range(1, 80);
        wait_cycles(spell);
        // A long spell gives the packet in progress time to finish
        if (spell >= 1500 && open_packet != null) begin
          if (open_packet.beat_cycle[open_packet.beats() - 1] < 0) fail("the packet in progress did not finish while cfg_enable was 0");
          finished_disabled++;
        end
        cfg_enable = 1'b1;
      end
    join_none
    stream(220, 2, 8, 3, 5);
    note($sformatf("enable: %0d packets finished during a long spell with cfg_enable at 0", finished_disabled));
    if (finished_disabled == 0) fail("no packet was in progress when cfg_enable fell for a long spell");
    toggling = 1'b0;
    wait_cycles(3200);
    cfg_enable = 1'b1;
    drain(60000, "enable");
  endtask

  task automatic run_stalls();
    note("stalls: long ADUs at full rate while out_tready stalls for up to 900 cycles");
    pace = PACE_FULL;
    sink_mode = SINK_STALLS;
    sink_percent = 40;
    for (int i = 0; i < 120; i++) begin
      adu_packet packet = make_adu(stimulus_random.range(1200, MAX_ADU), 4'(stimulus_random.range(2, 8)), 4'(stimulus_random.range(0, 15)),
                                   8'(stimulus_random.next()));
      packet.clear = stimulus_random.chance(3);
      packet.early = stimulus_random.chance(5);
      while (send_queue.size() > 3) @(negedge core_clk);
      send(packet);
    end
    drain(100000, "stalls");
    note("stalls: repairs against ADUs at full rate with out_tready at 1");
    sink_mode = SINK_READY;
    for (int i = 0; i < 60; i++) begin
      while (send_queue.size() > 3) @(negedge core_clk);
      send(make_adu(MAX_ADU - stimulus_random.range(0, 20), 4'd2, 4'd15, 8'(i)));
    end
    drain(60000, "stalls");
    note($sformatf("stalls: %0d repair beats past word 125 with out_tready held at 1, longest gap %0d cycles", repair_gap_words, repair_gap_most));
  endtask

  // Memory test through both ports, with reads that must fail
  task automatic run_mbist();
    adu_packet waiting;
    note("mbist: traffic, then the memory test with a packet offered on in_");
    pace = PACE_FULL;
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    stream(30, 2, 4, 0, 0);
    drain(60000, "mbist");
    bist_enter(1'b0);
    waiting = make_adu(100, 4'd2, 4'd15, 8'h77);
    waiting.clear = 1'b1;
    send(waiting);
    march(1'b0);
    bist_wrong_reads(1'b0, 6);
    mbist_port = 1'b1;
    wait_cycles(4);
    march(1'b1);
    bist_wrong_reads(1'b1, 6);

    note("mbist: ones written through the functional port and read through the BIST port, then the reverse");
    bist_sweep(1'b1, 1'b1, 1'b1);
    bist_sweep(1'b0, 1'b0, 1'b1);
    bist_sweep(1'b0, 1'b1, 1'b0);
    bist_sweep(1'b1, 1'b0, 1'b0);
    if (mbist_fail !== 4'd0) fail($sformatf("mbist_fail %b after the sweeps", mbist_fail));

    note("mbist: a failure left set through traffic, cleared later");
    bist_wrong_reads_kept(1'b0, 3);
    if (waiting.beat_cycle[0] >= 0) fail("in_ took a beat during the memory test");
    bist_leave();
    drain(20000, "mbist");
    stream(30, 2, 4, 0, 0);
    wait_cycles(2000);
    mbist_fail_clear = 1'b1;
    @(negedge core_clk);
    mbist_fail_clear = 1'b0;
    drain(60000, "mbist");

    note("mbist: commands with mbist_en at 0 are ignored");
    for (int i = 0; i < 20; i++) begin
      mbist_valid = 1'b1;
      mbist_write = i[0];
      mbist_addr = 9'(i);
      mbist_data = 1'b1;
      @(negedge core_clk);
    end
    mbist_valid = 1'b0;
    stream(20, 2, 4, 0, 0);
    drain(60000, "mbist");
    note($sformatf("mbist: %0d reads and %0d writes, %0d commands ignored while the collars switched", bist_reads, bist_writes, bist_ignored));
  endtask

  // Write or read every address through one port
  task automatic bist_sweep(bit port, bit write, bit value);
    mbist_port = port;
    wait_cycles(4);
    for (int address = 0; address < 512; address++) begin
      mbist_valid = 1'b1;
      mbist_write = write;
      mbist_addr = 9'(address);
      mbist_data = value;
      @(negedge core_clk);
    end
    mbist_valid = 1'b0;
    wait_cycles(8);
  endtask

  task automatic bist_wrong_reads_kept(bit port, int count);
    mbist_port = port;
    wait_cycles(4);
    for (int i = 0; i < count; i++) begin
      mbist_valid = 1'b1;
      mbist_write = 1'b0;
      mbist_addr = 9'(i);
      mbist_data = !memory_value[i];
      @(negedge core_clk);
    end
    mbist_valid = 1'b0;
    wait_cycles(8);
  endtask

  task automatic run_resets();
    note("resets: core_rst_n for its minimum length in mid-traffic, inside packets on both sides, during a repair and during the memory test");
    pace = PACE_GAPS;
    gap_percent = 10;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    for (int round = 0; round < 16; round++) begin
      stream(stimulus_random.range(3, 12), 2, 5, 5, 10);
      wait_point(round % 4, stimulus_random.range(0, 150));
      send_queue.delete();
      core_reset_minimum();
      if (round % 5 == 3) core_reset_minimum();
      wait_ready();
    end
    stream(20, 2, 5, 5, 10);
    drain(60000, "resets");

    note("resets: during the memory test");
    bist_enter(1'b0);
    fork
      march(1'b0);
      begin
        wait_cycles(stimulus_random.range(100, 2000));
        bist_abort = 1'b1;
        core_reset_minimum();
      end
    join
    bist_abort = 1'b0;
    mbist_en = 1'b0;
    mbist_port = 1'b0;
    wait_ready();
    stream(20, 2, 5, 5, 10);
    drain(60000, "resets");

    note("resets: with test_mode at 1, which bypasses the reset synchronizer");
    test_mode = 1'b1;
    wait_cycles(2);
    core_reset_minimum();
    wait_ready();
    sink_mode = SINK_READY;
    send(make_adu(40, 4'd2, 4'd15, 8'h42));
    drain(2000, "resets");
    test_mode = 1'b0;
    wait_cycles(2);
    core_reset_minimum();
    wait_ready();
    sink_mode = SINK_RANDOM;
    stream(20, 2, 5, 5, 10);
    drain(60000, "resets");
  endtask

  // Wait for a point to reset at: inside a packet on in_*, inside one on
  // out_*, inside a repair, or anywhere. Give up when the traffic has ended.
  task automatic wait_point(int point, int beat);
    int waited = 0;
    bit reached = 1'b0;
    while (!reached && waited < 20000 && !all_quiet()) begin
      case (point)
        0: reached = in_open;
        1: reached = presenting() && out_beat > 0;
        2: reached = repair_past(beat);
        default: reached = waited >= beat;
      endcase
      if (!reached) @(negedge core_clk);
      waited++;
    end
    note($sformatf("resets: core_rst_n asserted %s", reached ? point_name(point) : "after the traffic"));
  endtask

  function automatic string point_name(int point);
    case (point)
      0: return "inside a packet on in_";
      1: return "inside a packet on out_";
      2: return "inside a repair on out_";
      default: return "at a random cycle";
    endcase
  endfunction

  // Hold core_rst_n for the specification's minimum of 400 ns from a random
  // point of a cycle, and release it after the next rising edge
  task automatic core_reset_minimum();
    // Keep clear of the rising edge, half a period after this falling one
    #(period_ns * real'(stimulus_random.chance(50) ? stimulus_random.range(5, 45) : stimulus_random.range(55, 95)) / 100.0);
    check_from = 1;
    core_rst_n = 1'b0;
    mbist_en = 1'b0;
    mbist_valid = 1'b0;
    mbist_port = 1'b0;
    mbist_fail_clear = 1'b0;
    #400.0;
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic run_random();
    note("random: random lengths, settings, clears, early ends, ingress gaps and out_tready");
    pace = PACE_GAPS;
    gap_percent = 15;
    start_gap_max = 6;
    sink_mode = SINK_STALLS;
    sink_percent = 75;
    hold_bus = stimulus_random.chance(50);
    stream(250, 0, 15, 5, 8);
    drain(80000, "random");
  endtask

  // Stimulus
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    verbose = $test$plusargs("verbose");
    stimulus_random = new(64'(seed) * 64'd7919 + 64'd1);
    driver_random = new(64'(seed) * 64'd104723 + 64'd2);
    sink_random = new(64'(seed) * 64'd104729 + 64'd3);
    model = new();
    foreach (memory_known[a]) memory_known[a] = 1'b0;
    $display("fec_channel_tb: test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);

    // Hold the reset from time 0, longer than its minimum. The design's
    // assertions wait for two edges in reset: from a random start the
    // synchronized reset may already be high at time 0.
    $assertoff;
    check_from = 2;
    repeat (2) @(posedge core_clk);
    #0.1 $asserton;
    repeat (CORE_RESET_CYCLES + 1) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    wait_ready();
    note("reset released");

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "ratios": run_ratios();
      "lengths": run_lengths();
      "random": run_random();
      "clears": run_clears();
      "short_groups": run_short_groups();
      "enable": run_enable();
      "stalls": run_stalls();
      "mbist": run_mbist();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d source and %0d repair packets out (%0d ended early), %0d beats in, %0d clears, %0d groups dropped",
                   sources_out, repairs_out, early_out, beats_in, model.clears, model.drops));
    finish_run();
  end

endmodule
