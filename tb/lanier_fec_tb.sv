// Top-level testbench

`timescale 1ns/1ps

module lanier_fec_tb;
  import lanier_fec_tb_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CLEAR = 12'h00C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL = 12'h014;
  localparam int CH_CFG = 'h00;
  localparam int CH_SSRC = 'h04;
  localparam int CH_REPAIR_SSRC = 'h08;
  localparam int CH_TS_STEP = 'h0C;
  localparam int CH_STALL_LIMIT = 'h10;
  localparam int CH_SOURCE_COUNT = 'h14;
  localparam int CH_REPAIR_COUNT = 'h18;
  localparam int CH_ERROR_COUNT = 'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4C46_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_6FFF;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // Minimum reset lengths
  localparam real CORE_RESET_NS = 400.0;
  localparam real APB_RESET_NS = 40.0;
  localparam real TAP_RESET_NS = 200.0;
  localparam int CORE_RESET_CYCLES = 47;

  // Ingress pacing and egress sink modes
  localparam int PACE_FULL = 0;
  localparam int PACE_RATE = 1;
  localparam int PACE_GAPS = 2;
  localparam int SINK_READY = 0;
  localparam int SINK_LINE = 1;
  localparam int SINK_RANDOM = 2;

  // Rates at the run's clock
  localparam real MAPPER_BYTES_PER_NS = 1500.0e6 / 8.0 / 1.0e9;
  localparam real LINE_BYTES_PER_NS = 10.0e9 / 8.0 / 1.0e9;
  localparam int LINE_OVERHEAD_BYTES = 66;

  // Clocks
  real core_period = 8.51;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.37;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.07;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    #11.9;
    forever #50.0 tck = ~tck;
  end

  // Resets
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  // Design ports
  logic [63:0] ing_tdata [CHANNELS];
  logic [7:0] ing_tkeep [CHANNELS];
  logic [CHANNELS-1:0] ing_tlast = '0;
  logic [CHANNELS-1:0] ing_tvalid = '0;
  wire [CHANNELS-1:0] ing_tready;
  wire [127:0] eg_tdata;
  wire [15:0] eg_tkeep;
  wire eg_tlast;
  wire eg_tuser;
  wire eg_tvalid;
  logic eg_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic test_mode = 1'b0;
  wire tdo;
  wire [8:0] scan_out;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      ing_tdata[c] = '0;
      ing_tkeep[c] = '0;
    end
  end

  lanier_fec dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .tck          (tck),
    .trst_n       (trst_n),
    .ing0_tdata   (ing_tdata[0]),
    .ing0_tkeep   (ing_tkeep[0]),
    .ing0_tlast   (ing_tlast[0]),
    .ing0_tvalid  (ing_tvalid[0]),
    .ing0_tready  (ing_tready[0]),
    .ing1_tdata   (ing_tdata[1]),
    .ing1_tkeep   (ing_tkeep[1]),
    .ing1_tlast   (ing_tlast[1]),
    .ing1_tvalid  (ing_tvalid[1]),
    .ing1_tready  (ing_tready[1]),
    .ing2_tdata   (ing_tdata[2]),
    .ing2_tkeep   (ing_tkeep[2]),
    .ing2_tlast   (ing_tlast[2]),
    .ing2_tvalid  (ing_tvalid[2]),
    .ing2_tready  (ing_tready[2]),
    .ing3_tdata   (ing_tdata[3]),
    .ing3_tkeep   (ing_tkeep[3]),
    .ing3_tlast   (ing_tlast[3]),
    .ing3_tvalid  (ing_tvalid[3]),
    .ing3_tready  (ing_tready[3]),
    .eg_tdata     (eg_tdata),
    .eg_tkeep     (eg_tkeep),
    .eg_tlast     (eg_tlast),
    .eg_tuser     (eg_tuser),
    .eg_tvalid    (eg_tvalid),
    .eg_tready    (eg_tready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  // One random source per process, so that every simulator draws the same values
  bench_random driver_random;
  bench_random sink_random;
  bench_random sequence_random;
  bench_random channel_random [CHANNELS];
  channel_model model [CHANNELS];
  bit finishing = 0;
  bit checking = 0;
  bit verbose = 0;
  int stall_limit_of [CHANNELS];
  logic [31:0] cfg_word [CHANNELS];
  logic [3:0] enabled = '0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      stall_limit_of[c] = 0;
      cfg_word[c] = 32'h6160_00F2;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void note(string text);
    $display("[%9.1f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%9.1f ns, cycle %0d] %s", $realtime, cycle, text);
    if (errors >= 25 && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL: %0d errors", errors);
      $error("the bench stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    finishing = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("the bench found %0d errors", errors);
    end
    $finish;
  endtask

  // Mapper drivers

  mapper_packet pending [CHANNELS][$];
  mapper_packet current [CHANNELS];
  int beat_index [CHANNELS];
  int wait_left [CHANNELS];
  bit stall_taken [CHANNELS];
  int pace [CHANNELS];
  real credit [CHANNELS];
  real credit_step [CHANNELS];
  int gap_percent [CHANNELS];
  bit generating [CHANNELS];
  int generate_shortest [CHANNELS];
  int generate_longest [CHANNELS];
  bit hold_start [CHANNELS];
  longint accepted_bytes [CHANNELS];
  longint start_cycles [CHANNELS][$];
  longint start_bytes [CHANNELS][$];
  int started [CHANNELS];
  int finished [CHANNELS];
  bit refuse_start [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      current[c] = null;
      beat_index[c] = 0;
      wait_left[c] = 0;
      stall_taken[c] = 0;
      pace[c] = PACE_FULL;
      credit[c] = 0.0;
      credit_step[c] = 0.0;
      gap_percent[c] = 0;
      generating[c] = 0;
      generate_shortest[c] = 1400;
      generate_longest[c] = MAX_PAYLOAD;
      hold_start[c] = 0;
      accepted_bytes[c] = 0;
      started[c] = 0;
      finished[c] = 0;
      refuse_start[c] = 0;
    end
  end

  function automatic mapper_packet random_packet(bench_random source, int shortest, int longest);
    mapper_packet packet = new();
    int length = source.range(shortest, longest);
    packet.payload = new[length];
    for (int i = 0; i < length; i += 4) begin
      int unsigned word = source.next();
      for (int j = 0; j < 4 && i + j < length; j++) packet.payload[i + j] = byte'(word >> (8 * j));
    end
    return packet;
  endfunction

  // Decide what the framer makes of a packet, from the channel's stall limit
  function automatic void plan_packet(mapper_packet packet, int stall_limit);
    packet.model_length = packet.payload.size();
    packet.model_error = 0;
    if (packet.fate == FATE_SWALLOWED) return;
    packet.fate = FATE_NORMAL;
    if (packet.payload.size() > MAX_PAYLOAD) begin
      packet.fate = FATE_TRUNCATED;
      packet.model_length = MAX_PAYLOAD;
      packet.model_error = 1;
    end else if (stall_limit != 0 && packet.stall_beat > 0 && packet.stall_cycles > stall_limit) begin
      packet.fate = FATE_STALLED;
      packet.model_length = 8 * packet.stall_beat;
      packet.model_error = 1;
    end else if (stall_limit != 0 && packet.omit_tlast) begin
      packet.fate = FATE_STALLED;
      packet.model_error = 1;
    end
  endfunction

  function automatic logic [63:0] beat_data(mapper_packet packet, int beat);
    logic [63:0] data = '0;
    for (int i = 0; i < packet.beat_bytes(beat); i++) data[8 * i +: 8] = packet.payload[8 * beat + i];
    return data;
  endfunction

  always @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!core_rst_n) begin
        // Abandon the packet in progress, as the mapper must on a core reset
        if (checking && ing_tready[c] !== 1'b0) fail($sformatf("ing%0d_tready is %b during core reset", c, ing_tready[c]));
        current[c] = null;
        ing_tvalid[c] <= 1'b0;
        ing_tlast[c] <= 1'b0;
        credit[c] = 0.0;
        continue;
      end

      if (pace[c] == PACE_RATE) credit[c] += credit_step[c];

      // Take the handshake
      if (ing_tvalid[c] && ing_tready[c] && current[c] != null) begin
        mapper_packet packet;
        int bytes;
        packet = current[c];
        bytes = packet.beat_bytes(beat_index[c]);
        if (beat_index[c] == 0) begin
          if (refuse_start[c]) fail($sformatf("ingress %0d started a packet while the channel is disabled", c));
          packet.first_cycle = cycle;
          started[c]++;
          start_cycles[c].push_back(cycle);
          start_bytes[c].push_back(accepted_bytes[c]);
          if (packet.fate != FATE_SWALLOWED) begin
            expected_packet made;
            made = model[c].add_source(packet.payload, packet.model_length, packet.model_error, cycle);
            made.timed = packet.timed;
            packet.made = made;
            if (verbose) note($sformatf("ingress %0d: ESI %0d, %0d bytes, group %0d of %0d", c, made.esi, packet.payload.size(),
                                        model[c].group_count, model[c].group_ratio));
          end
        end
        accepted_bytes[c] += bytes;
        if (pace[c] == PACE_RATE) credit[c] -= bytes;
        beat_index[c]++;
        if (beat_index[c] == packet.beats()) begin
          if (packet.made != null && packet.fate == FATE_NORMAL) packet.made.ingress_last_cycle = cycle;
          current[c] = null;
          finished[c]++;
        end
      end

      // Keep a beat that waits
      if (ing_tvalid[c] && !ing_tready[c] && current[c] != null) continue;

      // Pick up the next packet
      if (current[c] == null) begin
        if (pending[c].size() == 0 && generating[c]) begin
          pending[c].push_back(random_packet(driver_random, generate_shortest[c], generate_longest[c]));
          plan_packet(pending[c][$], stall_limit_of[c]);
        end
        if (pending[c].size() > 0 && !hold_start[c]) begin
          current[c] = pending[c].pop_front();
          beat_index[c] = 0;
          stall_taken[c] = 0;
          wait_left[c] = current[c].start_delay;
        end else if (pace[c] == PACE_RATE && credit[c] > 0.0) begin
          credit[c] = 0.0;
        end
      end

      // Present a beat
      begin
        bit present;
        present = 0;
        if (current[c] != null) begin
          mapper_packet packet;
          int bytes;
          packet = current[c];
          bytes = packet.beat_bytes(beat_index[c]);
          if (!stall_taken[c] && beat_index[c] == packet.stall_beat && beat_index[c] > 0) begin
            stall_taken[c] = 1;
            wait_left[c] = packet.stall_cycles;
          end
          if (wait_left[c] > 0) begin
            wait_left[c]--;
          end else if (pace[c] == PACE_RATE) begin
            present = credit[c] >= real'(bytes);
          end else if (pace[c] == PACE_GAPS) begin
            present = !driver_random.chance(gap_percent[c]);
          end else begin
            present = 1;
          end
          if (present) begin
            ing_tdata[c] <= beat_data(packet, beat_index[c]);
            ing_tkeep[c] <= 8'((16'd1 << bytes) - 1);
            ing_tlast[c] <= (beat_index[c] == packet.beats() - 1) && !packet.omit_tlast;
          end
        end
        ing_tvalid[c] <= present;
      end
    end
  end

  // Egress sink and checker

  int sink_mode = SINK_READY;
  int sink_percent = 100;
  bit sink_hold = 0;
  real sink_credit = 0.0;
  byte unsigned egress_bytes [];
  bit egress_open = 0;
  longint egress_first_cycle = 0;
  int egress_gaps = 0;
  bit egress_line_only = 0;
  bit egress_was_waiting = 0;
  logic [127:0] waiting_data;
  logic [15:0] waiting_keep;
  logic waiting_last;
  logic waiting_user;
  int received_source [CHANNELS];
  int received_repair [CHANNELS];
  int received_error [CHANNELS];
  longint latency_most = -1;
  int latency_count = 0;
  longint egress_beats = 0;
  longint egress_packets = 0;
  int repairs_with_gaps = 0;

  // Start of each egress packet, for the merge's rule on packets that are not yet stored.
  // A channel counts as busy once its next packet has been accepted for IDLE_LAG cycles, which covers
  // the framer and partition pipelines that bring it to out_idle and the merge's grant ahead of eg_tvalid.
  localparam int IDLE_LAG = 48;
  bit egress_shown = 0;
  longint egress_shown_cycle = 0;
  bit [CHANNELS-1:0] busy_at_start = '0;
  int early_starts = 0;
  int early_busy = 0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      received_source[c] = 0;
      received_repair[c] = 0;
      received_error[c] = 0;
    end
  end

  function automatic string describe(expected_packet packet);
    string kind = "source ESI";
    if (packet == null) return "no packet";
    if (packet.repair) kind = "repair FSS_ESI";
    return $sformatf("channel %0d %s %0d (packet %0d, %0d bytes)", packet.channel, kind, packet.esi, packet.number,
                     packet.data.size());
  endfunction

  function automatic string header_text(byte unsigned data []);
    string text;
    if (data.size() < 12) return "short";
    text = $sformatf("PT %0d, sequence %0d, timestamp %0d", data[1] & 8'h7f, {data[2], data[3]},
                     {data[4], data[5], data[6], data[7]});
    if (data.size() == REPAIR_BYTES)
      text = {text, $sformatf(", key %0d, DT %0d, NSS %0d, FSS_ESI %0d", {data[12], data[13]}, data[14] >> 4,
                              {data[14][3:0], data[15]}, {data[16], data[17], data[18], data[19]})};
    else if (data.size() >= 16)
      text = {text, $sformatf(", ESI %0d", {data[data.size() - 4], data[data.size() - 3], data[data.size() - 2],
                                           data[data.size() - 1]})};
    return text;
  endfunction

  function automatic bit channel_busy(int c);
    return model[c].queue.size() > 0 && model[c].queue[0].ingress_cycle + IDLE_LAG <= cycle;
  endfunction

  // A source packet that appears before its ADU is in may only go under the idle rule
  function automatic void check_start(expected_packet packet, int channel);
    if (packet.repair || packet.ingress_last_cycle < 0 || egress_shown_cycle > packet.ingress_last_cycle) return;
    early_starts++;
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != channel && busy_at_start[c]) begin
        early_busy++;
        fail($sformatf("%s appeared on eg_* in cycle %0d, before its last mapper beat in cycle %0d, while channel %0d was busy",
                       describe(packet), egress_shown_cycle, packet.ingress_last_cycle, c));
        break;
      end
    end
  endfunction

  // Match a whole egress packet against the next packet of every channel
  function automatic void check_packet(bit error);
    int found = -1;
    expected_packet packet;
    egress_packets++;
    for (int c = 0; c < CHANNELS && found < 0; c++) begin
      if (model[c].queue.size() > 0 && model[c].queue[0].agrees(egress_bytes, error)) found = c;
    end

    // Explain a packet that matches nothing
    if (found < 0) begin
      string heads = "";
      for (int c = 0; c < CHANNELS && found < 0; c++) begin
        if (model[c].queue.size() > 0 && model[c].queue[0].same_stream(egress_bytes)) found = c;
      end
      if (found < 0) begin
        logic [31:0] ssrc = 0;
        if (egress_bytes.size() >= 12) ssrc = {egress_bytes[8], egress_bytes[9], egress_bytes[10], egress_bytes[11]};
        for (int c = 0; c < CHANNELS; c++) begin
          if (model[c].queue.size() > 0) heads = {heads, $sformatf("; next of channel %0d: %s", c, describe(model[c].queue[0]))};
          else heads = {heads, $sformatf("; channel %0d expects nothing", c)};
        end
        fail($sformatf("egress packet of %0d bytes with SSRC %08h (%s) is no channel's next packet%s", egress_bytes.size(),
                       ssrc, header_text(egress_bytes), heads));
        return;
      end
      packet = model[found].queue[0];
      if (egress_bytes.size() != packet.data.size()) begin
        fail($sformatf("%s: %0d bytes received (%s)", describe(packet), egress_bytes.size(), header_text(egress_bytes)));
      end else if (error != packet.error) begin
        fail($sformatf("%s: eg_tuser is %0b on the last beat, expected %0b", describe(packet), error, packet.error));
      end else begin
        for (int i = 0; i < egress_bytes.size(); i++) begin
          if (egress_bytes[i] != packet.data[i]) begin
            fail($sformatf("%s: byte %0d is %02h, expected %02h; received %s, expected %s", describe(packet), i,
                       egress_bytes[i], packet.data[i], header_text(egress_bytes), header_text(packet.data)));
            break;
          end
        end
      end
    end

    packet = model[found].queue.pop_front();
    if (verbose) note($sformatf("egress: %s", describe(packet)));
    check_start(packet, found);
    if (packet.repair) begin
      received_repair[found]++;
      if (egress_line_only && egress_gaps > 0) repairs_with_gaps++;
    end else begin
      received_source[found]++;
      if (packet.error) received_error[found]++;
    end
    if (packet.timed) begin
      longint latency = egress_first_cycle - packet.ingress_cycle;
      latency_count++;
      if (latency > latency_most) latency_most = latency;
    end
  endfunction

  // Check the stream rules of one beat and collect its bytes
  function automatic void take_beat(logic [127:0] data, logic [15:0] keep, logic last, logic user);
    int count = $countones(keep);
    int size;
    egress_beats++;
    if (!egress_open) begin
      egress_open = 1;
      egress_first_cycle = cycle;
      egress_gaps = 0;
      egress_line_only = sink_mode == SINK_LINE && !sink_hold;
      egress_bytes = new[0];
    end
    if (!last && keep != 16'hffff) fail($sformatf("eg_tkeep is %04h on a beat that is not the last", keep));
    if (last && (keep == 16'h0 || keep != 16'((32'd1 << count) - 1))) fail($sformatf("eg_tkeep is %04h on a last beat", keep));
    if (!last && user) fail("eg_tuser is 1 on a beat that is not the last");
    for (int i = 0; i < 16; i++) begin
      if (!keep[i] && data[8 * i +: 8] != 8'h00) begin
        fail($sformatf("eg_tdata lane %0d is %02h with its tkeep low", i, data[8 * i +: 8]));
        break;
      end
    end
    size = egress_bytes.size();
    egress_bytes = new[size + count](egress_bytes);
    for (int i = 0; i < count; i++) egress_bytes[size + i] = data[8 * i +: 8];
    if (egress_bytes.size() > REPAIR_BYTES) begin
      fail($sformatf("egress packet longer than %0d bytes without tlast", REPAIR_BYTES));
      last = 1;
    end
    if (last) begin
      egress_open = 0;
      check_packet(user);
      egress_shown = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!checking) begin
      egress_open = 0;
      egress_shown = 0;
      egress_was_waiting = 0;
    end else if (!core_rst_n) begin
      // The MAC drops a packet cut off by the reset
      if (eg_tvalid !== 1'b0) fail("eg_tvalid is not 0 during core reset");
      if (eg_tdata !== '0 || eg_tkeep !== '0 || eg_tlast !== 1'b0 || eg_tuser !== 1'b0)
        fail("egress outputs are not 0 during core reset");
      egress_open = 0;
      egress_shown = 0;
      egress_was_waiting = 0;
      sink_credit = 0.0;
    end else begin
      // Hold a waiting beat steady
      if (egress_was_waiting) begin
        if (eg_tvalid !== 1'b1) begin
          fail("eg_tvalid fell while a beat was waiting");
        end else if (eg_tdata !== waiting_data || eg_tkeep !== waiting_keep || eg_tlast !== waiting_last
                     || eg_tuser !== waiting_user) begin
          fail("egress beat changed while it was waiting");
        end
      end
      if ($isunknown(eg_tvalid) || (eg_tvalid && ($isunknown(eg_tlast) || $isunknown(eg_tkeep) || $isunknown(eg_tuser)))) begin
        fail("egress control is unknown");
      end
      egress_was_waiting = eg_tvalid && !eg_tready;
      waiting_data = eg_tdata;
      waiting_keep = eg_tkeep;
      waiting_last = eg_tlast;
      waiting_user = eg_tuser;

      // Note the cycle in which a packet appears, and which other channels were busy then
      if (eg_tvalid === 1'b1 && !egress_shown) begin
        egress_shown = 1;
        egress_shown_cycle = cycle;
        for (int c = 0; c < CHANNELS; c++) busy_at_start[c] = channel_busy(c);
      end

      if (egress_open && !eg_tvalid) egress_gaps++;
      if (egress_open && (sink_mode != SINK_LINE || sink_hold)) egress_line_only = 0;
      if (eg_tvalid && eg_tready) begin
        take_beat(eg_tdata, eg_tkeep, eg_tlast, eg_tuser);
        sink_credit -= $countones(eg_tkeep);
        if (eg_tlast) sink_credit -= LINE_OVERHEAD_BYTES;
      end
    end

    // Draw the next tready
    sink_credit += LINE_BYTES_PER_NS * core_period;
    if (sink_credit > 16.0) sink_credit = 16.0;
    case (sink_mode)
      SINK_LINE: eg_tready <= !sink_hold && sink_credit > 0.0;
      SINK_RANDOM: eg_tready <= !sink_hold && sink_random.chance(sink_percent);
      default: eg_tready <= !sink_hold;
    endcase
  end

  // APB master

  bit apb_busy = 0;
  int apb_wait_states = 0;
  longint pclk_count = 0;
  longint config_write_pclk = 0;

  always @(posedge pclk) pclk_count <= pclk_count + 1;

  // APB outputs stay 0 while presetn is asserted
  always @(posedge pclk) begin
    if (checking && !presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
      fail("APB outputs are not 0 during presetn");
  end

  function automatic bit is_config_register(logic [11:0] address);
    if (address[11:2] == REG_CTRL[11:2] || address[11:2] == REG_CLEAR[11:2] || address[11:2] == REG_BIST_CTRL[11:2]) return 1;
    return address >= 12'h100 && address < 12'h180 && address[4:2] <= 3'd4;
  endfunction

  // Drive 1 ns after the rising edge and sample at the falling edge, so that no simulator's event order
  // decides whether the bench sees an output before or after the edge that changes it
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [31:0] read_data, output bit error);
    int waited = 0;
    bit aborted = 0;
    logic ready;
    logic slave_error;
    logic [31:0] slave_data;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
    @(posedge pclk);
    #1.0 apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      ready = apb_pready;
      slave_error = apb_pslverr;
      slave_data = apb_prdata;
      @(posedge pclk);
      waited++;
      // The master abandons its access when presetn is asserted
      if (!presetn) aborted = 1;
    end while (ready !== 1'b1 && waited < 1000 && !aborted);
    apb_wait_states = waited - 1;
    if (aborted) begin
      read_data = 32'h0;
      error = 1;
    end else begin
      if (waited >= 1000) fail($sformatf("APB access to %03h never completed", address));
      read_data = slave_data;
      error = slave_error;
      if ($isunknown(slave_error) || (!write && !slave_error && $isunknown(slave_data)))
        fail($sformatf("APB %s of %03h returned unknown bits", write ? "write" : "read", address));
      if ((write || error) && slave_data !== 32'h0)
        fail($sformatf("apb_prdata is %08h on a %s of %03h", slave_data, error ? "failed access" : "write", address));
      if (write && !error && is_config_register(address)) config_write_pclk = pclk_count;
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, strobe, unused, error);
    if (error) fail($sformatf("APB write of %08h to %03h ended with pslverr", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 32'h0, 4'h0, data, error);
    if (error) fail($sformatf("APB read of %03h ended with pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  function automatic logic [11:0] channel_register(int c, int offset);
    return 12'(12'h100 + 32 * c + offset);
  endfunction

  // JTAG master

  task automatic tap_cycle(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(bit tms_value);
    bit unused;
    tap_cycle(tms_value, 1'b0, unused);
  endtask

  task automatic tap_reset();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift a register from Run-Test/Idle and come back there
  task automatic tap_shift(bit instruction, int length, logic [63:0] value, output logic [63:0] captured);
    captured = '0;
    tap_move(1'b1);
    if (instruction) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      bit out_bit;
      tap_cycle(i == length - 1, value[i], out_bit);
      captured[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift a register with a pause after pause_at bits, through Exit1, Pause and Exit2
  task automatic tap_shift_paused(bit instruction, int length, int pause_at, logic [63:0] value,
                                  output logic [63:0] captured);
    captured = '0;
    tap_move(1'b1);
    if (instruction) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      bit out_bit;
      tap_cycle(i == pause_at - 1 || i == length - 1, value[i], out_bit);
      captured[i] = out_bit;
      if (i == pause_at - 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1, 4, 64'(code), captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("IR capture is %04b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_data(int length, logic [63:0] value, output logic [63:0] captured);
    tap_shift(0, length, value, captured);
  endtask

  // Release trst_n at a falling edge of tck with TMS at 0, so that the first rising edge moves to Run-Test/Idle
  task automatic tap_release();
    @(negedge tck);
    tms = 1'b0;
    trst_n = 1'b1;
    @(posedge tck);
  endtask

  // TAP controller states of IEEE 1149.1, followed from TMS
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms_value);
    case (state)
      TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // Check tdo at every rising edge: 0 outside Shift-IR and Shift-DR and during trst_n
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (checking && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(posedge tck) if (checking && !trst_n && tdo !== 1'b0) fail("tdo is not 0 during trst_n");

  // tdo changes on the falling edge of tck only
  always @(tdo) if (checking && trst_n === 1'b1 && tck === 1'b1) fail("tdo changed while tck was high");

  // Configuration

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until the configuration has reached the core, at most 16 pclk cycles after the last write
  task automatic wait_transfer();
    logic [31:0] status;
    int polls = 0;
    bit late = 0;
    repeat (2) @(posedge pclk);
    do begin
      longint since;
      apb_read(REG_STATUS, status);
      since = pclk_count - config_write_pclk;
      polls++;
      if (status[1] && !status[0] && since > 17 && !late) begin
        fail($sformatf("STATUS[1] still 1 %0d pclk cycles after the last configuration write", since));
        late = 1;
      end
    end while (status[1] && polls < 300);
    if (status[1]) fail("configuration transfer never finished");
    wait_cycles(4);
  endtask

  function automatic logic [31:0] make_cfg(int ratio, int dt, int flow, int source_pt, int repair_pt);
    return {1'b0, 7'(repair_pt), 1'b0, 7'(source_pt), 8'(flow), 4'(dt), 4'(ratio)};
  endfunction

  // Apply the settings in the model once the core holds them
  function automatic void take_cfg(int c, logic [31:0] word);
    model[c].ratio = int'(word[3:0]);
    model[c].dt = int'(word[7:4]);
    model[c].flow = int'(word[15:8]);
    model[c].source_pt = int'(word[22:16]);
    model[c].repair_pt = int'(word[30:24]);
    model[c].allow_repair_fields();
  endfunction

  // A repair already made may leave with the repair fields being written
  function automatic void allow_repair_change(int c, int pt, int unsigned ssrc);
    foreach (model[c].queue[i]) model[c].queue[i].allow_repair_fields(pt, ssrc);
  endfunction

  task automatic configure(int c, int ratio, int dt, int flow, int unsigned ssrc, int unsigned repair_ssrc,
                           int unsigned ts_step, int stall_limit, int source_pt = 96, int repair_pt = 97);
    cfg_word[c] = make_cfg(ratio, dt, flow, source_pt, repair_pt);
    allow_repair_change(c, repair_pt, model[c].repair_ssrc);
    allow_repair_change(c, repair_pt, repair_ssrc);
    apb_write(channel_register(c, CH_CFG), cfg_word[c]);
    apb_write(channel_register(c, CH_SSRC), ssrc);
    apb_write(channel_register(c, CH_REPAIR_SSRC), repair_ssrc);
    apb_write(channel_register(c, CH_TS_STEP), ts_step);
    apb_write(channel_register(c, CH_STALL_LIMIT), 32'(stall_limit));
    wait_transfer();
    model[c].ssrc = ssrc;
    model[c].repair_ssrc = repair_ssrc;
    model[c].ts_step = ts_step;
    take_cfg(c, cfg_word[c]);
    stall_limit_of[c] = stall_limit;
  endtask

  // Group settings alone, written while traffic runs
  task automatic set_group(int c, int ratio, int dt, int flow);
    cfg_word[c] = make_cfg(ratio, dt, flow, model[c].source_pt, model[c].repair_pt);
    apb_write(channel_register(c, CH_CFG), cfg_word[c]);
    wait_transfer();
    take_cfg(c, cfg_word[c]);
  endtask

  task automatic enable(logic [3:0] mask);
    enabled = mask;
    apb_write(REG_CTRL, 32'(mask));
    wait_transfer();
  endtask

  // Source SSRCs start with 5C and repair SSRCs with 6C for channel C, the other bits are random
  function automatic int unsigned channel_ssrc(int c, bit repair = 0);
    return {repair ? 4'h6 : 4'h5, 4'(c), 24'(sequence_random.next())};
  endfunction

  // Program every channel with distinct SSRCs
  task automatic configure_all(int ratio, int dt, int stall_limit);
    for (int c = 0; c < CHANNELS; c++) begin
      int unsigned ssrc = channel_ssrc(c);
      int flow = sequence_random.below(256);
      int unsigned ts_step = sequence_random.range(1, 4000);
      configure(c, ratio, dt, flow, ssrc, channel_ssrc(c, 1), ts_step, stall_limit);
    end
  endtask

  // Traffic helpers

  function automatic void queue_packet(int c, mapper_packet packet);
    plan_packet(packet, stall_limit_of[c]);
    pending[c].push_back(packet);
  endfunction

  function automatic mapper_packet sized_packet(int length);
    return random_packet(sequence_random, length, length);
  endfunction

  function automatic bit channel_quiet(int c);
    return pending[c].size() == 0 && current[c] == null && model[c].queue.size() == 0 && !generating[c];
  endfunction

  function automatic bit all_quiet();
    for (int c = 0; c < CHANNELS; c++) if (!channel_quiet(c)) return 0;
    return !egress_open;
  endfunction

  function automatic string channel_state(int c);
    return $sformatf("channel %0d: %0d queued, %0d started, %0d expected on egress, %0d source and %0d repair received",
                     c, pending[c].size(), started[c], model[c].queue.size(), received_source[c], received_repair[c]);
  endfunction

  task automatic wait_quiet(int c, int limit);
    int waited = 0;
    while (!channel_quiet(c) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!channel_quiet(c)) fail($sformatf("not drained after %0d cycles; %s", limit, channel_state(c)));
  endtask

  task automatic wait_all_quiet(int limit);
    int waited = 0;
    while (!all_quiet() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!all_quiet()) begin
      for (int c = 0; c < CHANNELS; c++) fail($sformatf("not drained after %0d cycles; %s", limit, channel_state(c)));
    end
  endtask

  task automatic set_line_rate(int c);
    pace[c] = PACE_RATE;
    credit_step[c] = MAPPER_BYTES_PER_NS * core_period;
    credit[c] = 0.0;
  endtask

  // Accepted mapper payload rate of each channel over a window, in Mb/s
  // The rate is taken between the first and the last packet that start inside the window, so that a packet
  // half taken at either end does not count.
  task automatic measure_rates(longint window, output real rate [CHANNELS]);
    longint first_cycle = cycle;
    longint last_cycle;
    for (longint done = 0; done < window; done += 10000) begin
      wait_cycles(int'(window - done < 10000 ? window - done : 10000));
      note($sformatf("  cycle %0d: source packets received %0d %0d %0d %0d, backlog %0.0f %0.0f %0.0f %0.0f bytes",
                     cycle, received_source[0], received_source[1], received_source[2], received_source[3],
                     credit[0], credit[1], credit[2], credit[3]));
    end
    last_cycle = cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      int first = -1;
      int last = -1;
      for (int i = 0; i < start_cycles[c].size(); i++) begin
        if (start_cycles[c][i] >= first_cycle && first < 0) first = i;
        if (start_cycles[c][i] <= last_cycle) last = i;
      end
      if (first < 0 || last - first < 2) begin
        rate[c] = 0.0;
      end else begin
        rate[c] = real'(start_bytes[c][last] - start_bytes[c][first]) * 8.0 * 1000.0
                  / (real'(start_cycles[c][last] - start_cycles[c][first]) * core_period);
      end
    end
  endtask

  task automatic check_counters();
    for (int c = 0; c < CHANNELS; c++) begin
      apb_expect(channel_register(c, CH_SOURCE_COUNT), 32'(received_source[c]));
      apb_expect(channel_register(c, CH_REPAIR_COUNT), 32'(received_repair[c]));
      apb_expect(channel_register(c, CH_ERROR_COUNT), 32'(received_error[c]));
    end
    note($sformatf("counters agree: sources %0d %0d %0d %0d, repairs %0d %0d %0d %0d, errors %0d %0d %0d %0d",
                   received_source[0], received_source[1], received_source[2], received_source[3],
                   received_repair[0], received_repair[1], received_repair[2], received_repair[3],
                   received_error[0], received_error[1], received_error[2], received_error[3]));
  endtask

  // Forget what the core loses in a core reset
  function automatic void core_reset_models();
    for (int c = 0; c < CHANNELS; c++) begin
      model[c].reset_state();
      received_source[c] = 0;
      received_repair[c] = 0;
      received_error[c] = 0;
    end
  endfunction

  // Cross-check of the reference model against the model's vectors

  int vector_count = 0;

  task automatic read_vectors(string path, ref logic [127:0] values [$]);
    int file;
    string line;
    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      logic [127:0] value;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) == 1) values.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic cross_check_model();
    logic [127:0] values [$];
    int checked = 0;

    // TinyMT32 outputs for three seeds
    read_vectors("tests/cases/tinymt32.hex", values);
    if (values.size() != 48) fail($sformatf("tinymt32.hex holds %0d values, expected 48", values.size()));
    for (int s = 0; s < 3 && values.size() == 48; s++) begin
      tinymt32 generator = new();
      int unsigned seeds [3] = '{1, 0, 32'h1234};
      generator.init(seeds[s]);
      for (int i = 0; i < 16; i++) begin
        int unsigned word = generator.generate_word();
        if (word !== values[16 * s + i][31:0])
          fail($sformatf("TinyMT32 seed %0h output %0d is %08h, the model's %08h", seeds[s], i, word, values[16 * s + i][31:0]));
        checked++;
      end
    end

    // GF(2^8) products
    read_vectors("tests/cases/gf_mul.hex", values);
    if (values.size() < 256) fail($sformatf("gf_mul.hex holds %0d values", values.size()));
    foreach (values[i]) begin
      byte unsigned a = values[i][23:16];
      byte unsigned b = values[i][15:8];
      if (gf_table[a][b] !== values[i][7:0])
        fail($sformatf("GF product %02h * %02h is %02h, the model's %02h", a, b, gf_table[a][b], values[i][7:0]));
      checked++;
    end

    // Coefficients for keys and DT values
    read_vectors("tests/cases/coefficients.hex", values);
    if (values.size() < 100) fail($sformatf("coefficients.hex holds %0d values", values.size()));
    foreach (values[i]) begin
      byte unsigned coefficients [SLOTS];
      int unsigned key = values[i][87:72];
      int unsigned dt = values[i][67:64];
      coding_coefficients(key, dt, SLOTS, coefficients);
      for (int j = 0; j < SLOTS; j++) begin
        if (coefficients[j] !== values[i][63 - 8 * j -: 8])
          fail($sformatf("coefficient %0d for key %0d DT %0d is %02h, the model's %02h", j, key, dt, coefficients[j],
                         values[i][63 - 8 * j -: 8]));
      end
      checked++;
    end
    // Last repair of the model's example: k = 2, DT 15, one flow ID per group
    read_vectors("tests/cases/repair_example.hex", values);
    if (values.size() != 187) begin
      fail($sformatf("repair_example.hex holds %0d words, expected 187", values.size()));
    end else begin
      channel_model example = new(0);
      int lengths [8] = '{1472, 1, 5, 8, 9, 1471, 1472, 300};
      int flows [4] = '{8'h11, 8'h22, 8'h33, 8'h44};
      expected_packet repair;
      example.ratio = 2;
      example.dt = 15;
      example.ssrc = 32'h1001;
      example.repair_ssrc = 32'h1002;
      example.ts_step = 3000;
      for (int number = 0; number < 8; number++) begin
        byte unsigned payload [];
        expected_packet unused;
        payload = new[lengths[number]];
        foreach (payload[i]) payload[i] = byte'(number * 37 + i * 11);
        example.flow = flows[number / 2];
        unused = example.add_source(payload, lengths[number], 0, 0);
      end
      repair = example.queue[$];
      for (int word = 0; word < 187; word++) begin
        for (int b = 0; b < 8; b++) begin
          if (repair.data[12 + 8 * word + b] !== values[word][8 * b +: 8]) begin
            fail($sformatf("repair example byte %0d is %02h, the model's %02h", 12 + 8 * word + b,
                           repair.data[12 + 8 * word + b], values[word][8 * b +: 8]));
            break;
          end
        end
      end
      checked += 187;
    end
    note($sformatf("reference model agrees with %0d vectors of the Python model", checked));
  endtask

  // Start of every run

  // Assert the resets just after time 0, so that their falling edges reach the asynchronous resets
  task automatic release_resets();
    // Keep the design's assertions off until a clock edge has applied the reset. From an unknown
    // start a reset derived inside the design may already be low, and then no falling edge reaches it.
    $assertoff;
    #0.2;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;

    // Judge the outputs only once a clock edge has applied the reset, since an unknown start may miss the first edge
    repeat (2) @(posedge core_clk);
    repeat (2) @(posedge pclk);
    #0.5 checking = 1;
    $asserton;
    repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
    #2.3 presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    @(posedge core_clk);
    #1.9 core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while ((status[0] || status[1]) && polls < 100);
    if (status[0] || status[1]) fail($sformatf("core still in reset or transfer after release, STATUS %08h", status));
  endtask

  // Run: workload

  task automatic run_workload();
    real rate [CHANNELS];
    real lowest;
    note("workload: four channels offered 1500 Mb/s each, k = 2, egress sink at 10 Gb/s");
    configure_all(2, 15, 4000);
    enable(4'hf);
    sink_mode = SINK_LINE;
    for (int c = 0; c < CHANNELS; c++) begin
      set_line_rate(c);
      generate_shortest[c] = 1457;
      generate_longest[c] = MAX_PAYLOAD;
    end

    // Start the mappers apart
    begin
      int gaps [CHANNELS];
      foreach (gaps[c]) gaps[c] = sequence_random.range(100, 400);
      fork
        for (int c = 0; c < CHANNELS; c++) begin
          generating[c] = 1;
          wait_cycles(gaps[c]);
        end
      join_none
    end

    note("workload: warming up for 12000 cycles");
    wait_cycles(6000);
    note($sformatf("  cycle %0d: source packets received %0d %0d %0d %0d", cycle, received_source[0], received_source[1],
                   received_source[2], received_source[3]));
    wait_cycles(6000);
    note("workload: measuring over 100000 cycles");
    $display("FIGURE sustained_start_ns %0d", longint'($realtime));
    measure_rates(100000, rate);
    $display("FIGURE sustained_end_ns %0d", longint'($realtime));
    lowest = rate[0];
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("workload: channel %0d accepted %0.1f Mb/s", c, rate[c]));
      if (rate[c] < lowest) lowest = rate[c];
    end
    $display("FIGURE channel_mbps %0.1f", lowest);
    if (lowest < 1485.0) fail($sformatf("a channel accepted %0.1f Mb/s, below 1485 Mb/s", lowest));
    note($sformatf("workload: %0d repairs had eg_tvalid gaps with the sink at 10 Gb/s", repairs_with_gaps));

    for (int c = 0; c < CHANNELS; c++) generating[c] = 0;
    note("workload: draining");
    wait_all_quiet(30000);
    check_counters();
  endtask

  // Run: latency

  task automatic run_latency();
    int lengths [6] = '{1, 8, 9, 100, 1472, 0};
    note("latency: one channel at a time, the others idle, sink always ready");
    configure_all(10, 15, 0);
    enable(4'hf);
    sink_mode = SINK_READY;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < 6; i++) begin
          mapper_packet packet = sized_packet(lengths[i] == 0 ? sequence_random.range(10, 1400) : lengths[i]);
          packet.timed = 1;
          pace[c] = p == 0 ? PACE_FULL : p == 1 ? PACE_RATE : PACE_GAPS;
          credit_step[c] = MAPPER_BYTES_PER_NS * core_period;
          credit[c] = 0.0;
          gap_percent[c] = 30;
          wait_cycles(sequence_random.range(30, 60));
          queue_packet(c, packet);
          wait_quiet(c, 5000);
        end
      end
      note($sformatf("latency: channel %0d done, %0d packets timed, most %0d cycles", c, latency_count, latency_most));
    end
    $display("FIGURE first_word_cycles %0d", latency_most);
    if (latency_count != 4 * 3 * 6) fail($sformatf("%0d packets timed, expected %0d", latency_count, 4 * 3 * 6));
    if (latency_most > 12) fail($sformatf("first egress beat %0d cycles after the first ingress beat, the limit is 12",
                                          latency_most));
    check_counters();
  endtask

  // Run: ratios

  task automatic ratio_channel(int c);
    int dt_order [16] = '{0, 15, 7, 3, 11, 1, 14, 5, 9, 2, 13, 8, 4, 12, 6, 10};
    int turn = c * 2;
    for (int ratio = 2; ratio <= 10; ratio++) begin
      for (int group = 0; group < 2; group++) begin
        int dt = dt_order[turn % 16];
        turn += 5;
        wait_quiet(c, 20000);
        if ((c == 3 && group == 0) || (c == 2 && group == 1)) begin
          apb_write(REG_CLEAR, 32'(1 << c));
          wait_transfer();
          model[c].clear_window();
        end
        set_group(c, ratio, dt, channel_random[c].below(256));
        for (int p = 0; p < ratio; p++) begin
          int length = channel_random[c].chance(25) ? channel_random[c].range(1300, MAX_PAYLOAD) : channel_random[c].range(1, 300);
          queue_packet(c, random_packet(channel_random[c], length, length));
        end
      end
      if (c == 0) note($sformatf("ratios: k = %0d done on channel 0", ratio));
    end
    wait_quiet(c, 20000);
  endtask

  task automatic run_ratios();
    note("ratios: k from 2 to 10 with several DT values on every channel");
    configure_all(2, 15, 0);
    enable(4'hf);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    fork
      ratio_channel(0);
      ratio_channel(1);
      ratio_channel(2);
      ratio_channel(3);
    join

    // Ratios outside 2..10 are clamped
    note("ratios: register values 0, 1, 11 and 15");
    for (int c = 0; c < CHANNELS; c++) begin
      int values [4] = '{0, 1, 11, 15};
      set_group(c, values[c], 15, 8'h5A);
      for (int p = 0; p < 2 * model[c].clamped_ratio(); p++) queue_packet(c, sized_packet(sequence_random.range(1, 200)));
    end
    wait_all_quiet(30000);
    check_counters();
  endtask

  // Run: lengths

  task automatic run_lengths();
    note("lengths: every short length, the longest ones, short after long in one slot");
    configure(0, 2, 15, 8'h11, 32'h7100_0001, 32'h7100_0002, 1, 0);
    configure(1, 3, 15, 8'h22, 32'h7200_0001, 32'h7200_0002, 90, 0);
    configure(2, 2, 15, 8'h33, 32'h7300_0001, 32'h7300_0002, 3003, 0);
    configure(3, 8, 15, 8'h44, 32'h7400_0001, 32'h7400_0002, 1500, 0);
    enable(4'hf);
    sink_mode = SINK_RANDOM;
    sink_percent = 75;

    for (int length = 1; length <= 40; length++) queue_packet(0, sized_packet(length));
    for (int length = MAX_PAYLOAD; length >= 1448; length--) queue_packet(1, sized_packet(length));
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 8; p++) queue_packet(2, sized_packet(MAX_PAYLOAD - sequence_random.below(3)));
      for (int p = 0; p < 8; p++) queue_packet(2, sized_packet(sequence_random.range(1, 16)));
    end
    pace[3] = PACE_GAPS;
    gap_percent[3] = 20;
    for (int p = 0; p < 40; p++) queue_packet(3, sized_packet(sequence_random.range(1, MAX_PAYLOAD)));
    for (int i = 0; i < 6; i++) begin
      wait_cycles(5000);
      note($sformatf("lengths: cycle %0d, %0d %0d %0d %0d source packets received", cycle, received_source[0],
                     received_source[1], received_source[2], received_source[3]));
    end
    wait_all_quiet(40000);

    // Long and short packets mixed on every channel
    note("lengths: mixed lengths on all channels");
    sink_mode = SINK_READY;
    for (int c = 0; c < CHANNELS; c++) begin
      pace[c] = PACE_FULL;
      for (int p = 0; p < 12; p++) begin
        int length = sequence_random.chance(50) ? sequence_random.range(1, 64) : sequence_random.range(1400, MAX_PAYLOAD);
        queue_packet(c, sized_packet(length));
      end
    end
    wait_all_quiet(40000);
    check_counters();
  endtask

  // Run: errors

  task automatic run_errors();
    real rate [CHANNELS];
    mapper_packet packet;
    note("errors: an over-long and a stalled packet on channel 1 while the others run at line rate");
    configure_all(2, 15, 4000);
    configure(1, 2, 15, 8'h21, 32'h6100_0010, 32'h6100_0020, 2000, 300);
    enable(4'hf);
    sink_mode = SINK_LINE;
    for (int c = 0; c < CHANNELS; c++) begin
      set_line_rate(c);
      generate_shortest[c] = 1457;
      generate_longest[c] = MAX_PAYLOAD;
      generating[c] = c != 1;
    end
    wait_cycles(8000);

    fork
      measure_rates(60000, rate);
      begin
        // Over-long packets are cut at 1472 bytes
        queue_packet(1, sized_packet(1400));
        queue_packet(1, sized_packet(2100));
        queue_packet(1, sized_packet(1473));
        queue_packet(1, sized_packet(MAX_PAYLOAD));

        // A stall past the limit ends the packet and drops the rest
        packet = sized_packet(1200);
        packet.stall_beat = 50;
        packet.stall_cycles = 1000;
        queue_packet(1, packet);
        queue_packet(1, sized_packet(800));

        // A stall within the limit is waited out
        packet = sized_packet(1000);
        packet.stall_beat = 30;
        packet.stall_cycles = 120;
        queue_packet(1, packet);

        // A missing tlast ends the packet at the limit and the next packet is dropped with its tail
        packet = sized_packet(640);
        packet.omit_tlast = 1;
        queue_packet(1, packet);
        packet = sized_packet(500);
        packet.start_delay = 900;
        packet.fate = FATE_SWALLOWED;
        queue_packet(1, packet);
        packet = sized_packet(900);
        packet.start_delay = 50;
        queue_packet(1, packet);
        wait (pending[1].size() == 0 && current[1] == null);
        note("errors: channel 1 script sent, back to line-rate traffic");
        generating[1] = 1;
      end
    join
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("errors: channel %0d accepted %0.1f Mb/s during the errors", c, rate[c]));
      if (c != 1 && rate[c] < 1485.0) fail($sformatf("channel %0d lost throughput: %0.1f Mb/s", c, rate[c]));
      if (c != 1 && credit[c] > real'(MAX_PAYLOAD))
        fail($sformatf("channel %0d ends the errors with a backlog of %0.0f bytes", c, credit[c]));
    end
    for (int c = 0; c < CHANNELS; c++) generating[c] = 0;
    wait_all_quiet(30000);
    if (model[1].error_made != 4) fail($sformatf("the script should end 4 packets early, the model has %0d",
                                                  model[1].error_made));
    check_counters();

    // Without a limit a long stall is waited out
    note("errors: stall limit 0 waits out a 1500-cycle stall");
    configure(2, 2, 15, 8'h44, 32'h6200_0010, 32'h6200_0020, 100, 0);
    packet = sized_packet(1472);
    packet.stall_beat = 90;
    packet.stall_cycles = 1500;
    queue_packet(2, packet);
    queue_packet(2, sized_packet(64));
    wait_all_quiet(10000);
    check_counters();
  endtask

  // Run: contention

  task automatic run_contention();
    real rate [CHANNELS];
    mapper_packet packet;
    note("contention: two long packets trickling in on two channels at once");
    configure_all(2, 15, 0);
    enable(4'hf);
    sink_mode = SINK_READY;
    for (int c = 0; c < CHANNELS; c++) set_line_rate(c);
    hold_start = '{1, 1, 1, 1};
    queue_packet(0, sized_packet(MAX_PAYLOAD));
    queue_packet(1, sized_packet(MAX_PAYLOAD));
    wait_cycles(2);
    hold_start[0] = 0;
    hold_start[1] = 0;
    wait_cycles(300);
    queue_packet(2, sized_packet(MAX_PAYLOAD));
    hold_start[2] = 0;
    wait_cycles(200);
    queue_packet(3, sized_packet(MAX_PAYLOAD));
    hold_start[3] = 0;
    wait_all_quiet(6000);

    note("contention: cut-through packet, then the other channels start at full rate");
    queue_packet(0, sized_packet(MAX_PAYLOAD));
    wait (started[0] == 2);
    wait_cycles(40);
    for (int c = 1; c < CHANNELS; c++) begin
      pace[c] = PACE_FULL;
      for (int p = 0; p < 3; p++) queue_packet(c, sized_packet(MAX_PAYLOAD));
    end
    wait_all_quiet(10000);

    // Repairs fall due while other channels hold the egress
    note("contention: channel 0 at line rate, the others backlogged, sink at 10 Gb/s with long holds");
    sink_mode = SINK_LINE;
    set_line_rate(0);
    generate_shortest = '{1000, 1400, 1400, 1400};
    generate_longest = '{MAX_PAYLOAD, MAX_PAYLOAD, MAX_PAYLOAD, MAX_PAYLOAD};
    for (int c = 0; c < CHANNELS; c++) generating[c] = 1;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(1500);
      sink_hold = 1;
      wait_cycles(sequence_random.range(200, 500));
      sink_hold = 0;
    end
    note($sformatf("contention: %0d %0d %0d %0d source packets received", received_source[0], received_source[1],
                   received_source[2], received_source[3]));

    // Backlogged mappers must still be served faster than their line rate
    note("contention: all four channels backlogged, sink at 10 Gb/s");
    pace[0] = PACE_FULL;
    for (int c = 0; c < CHANNELS; c++) generate_shortest[c] = 1457;
    wait_cycles(6000);
    measure_rates(60000, rate);
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("contention: backlogged channel %0d accepted %0.1f Mb/s", c, rate[c]));
      if (rate[c] < 1485.0) fail($sformatf("backlogged channel %0d is served at %0.1f Mb/s, below 1485 Mb/s", c, rate[c]));
    end
    for (int c = 0; c < CHANNELS; c++) generating[c] = 0;
    wait_all_quiet(40000);
    check_counters();
  endtask

  // Run: short groups

  task automatic run_short_groups();
    int dts [4] = '{15, 0, 5, 10};
    note("short_groups: groups of one-beat packets at k = 2");
    for (int c = 0; c < CHANNELS; c++) begin
      int unsigned ssrc = channel_ssrc(c);
      configure(c, 2, dts[c], 8'h80 + c, ssrc, channel_ssrc(c, 1), 7, 0);
    end
    enable(4'hf);
    sink_mode = SINK_READY;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < 48; p++) queue_packet(c, sized_packet(sequence_random.range(1, 8)));
    end
    wait_all_quiet(60000);
    note("short_groups: one-beat last packets after long first packets, random sink");
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < 6; g++) begin
        queue_packet(c, sized_packet(sequence_random.range(1000, MAX_PAYLOAD)));
        queue_packet(c, sized_packet(sequence_random.range(1, 8)));
      end
    end
    wait_all_quiet(60000);
    check_counters();
  endtask

  // Run: config

  task automatic run_config();
    mapper_packet packet;
    note("config: group settings changed mid-group take effect at the next group");
    configure_all(4, 15, 0);
    enable(4'hf);
    sink_mode = SINK_RANDOM;
    sink_percent = 85;
    for (int c = 1; c < CHANNELS; c++) begin
      set_line_rate(c);
      generate_shortest[c] = 200;
      generate_longest[c] = MAX_PAYLOAD;
      generating[c] = 1;
    end

    // Channel 0: k = 4, then k = 3 DT 5 flow 33 from the next group
    for (int round = 0; round < 3; round++) begin
      int new_ratio = round == 0 ? 3 : round == 1 ? 6 : 2;
      int new_dt = round == 0 ? 5 : round == 1 ? 0 : 12;
      wait_quiet(0, 20000);
      queue_packet(0, sized_packet(700));
      packet = sized_packet(1472);
      pace[0] = PACE_RATE;
      set_line_rate(0);
      queue_packet(0, packet);
      wait (started[0] > 0 && current[0] == packet);
      set_group(0, new_ratio, new_dt, 8'h33 + round);
      pace[0] = PACE_FULL;
      for (int p = 2; p < model[0].group_ratio + 2 * new_ratio; p++) queue_packet(0, sized_packet(sequence_random.range(1, 900)));
      note($sformatf("config: round %0d, k %0d to %0d", round, model[0].group_ratio, new_ratio));
    end
    wait_quiet(0, 20000);

    // A group's first packet that waits behind a repair still takes the settings of its first beat
    note("config: settings changed while a group's first packet waits for the repair before it");
    set_group(0, 2, 15, 8'h61);
    pace[0] = PACE_FULL;
    for (int p = 0; p < 8; p++) queue_packet(0, sized_packet(sequence_random.range(100, 600)));
    wait_quiet(0, 20000);
    for (int c = 1; c < CHANNELS; c++) generating[c] = 0;
    wait_all_quiet(30000);
    sink_hold = 1;
    queue_packet(0, sized_packet(1472));
    queue_packet(0, sized_packet(1472));
    packet = sized_packet(1472);
    queue_packet(0, packet);
    wait (current[0] == packet && beat_index[0] > 0);
    wait_cycles(20);
    set_group(0, 5, 3, 8'h62);
    sink_hold = 0;
    for (int p = 0; p < 1 + 5; p++) queue_packet(0, sized_packet(sequence_random.range(1, 900)));
    wait_quiet(0, 20000);
    for (int c = 1; c < CHANNELS; c++) generating[c] = 1;

    // Window clear at a group boundary
    note("config: window clear");
    apb_write(REG_CLEAR, 32'h1);
    wait_transfer();
    model[0].clear_window();
    for (int p = 0; p < 3 * model[0].clamped_ratio(); p++) queue_packet(0, sized_packet(sequence_random.range(1, 1472)));
    wait_quiet(0, 20000);

    // Window clear in mid-group: the group in progress is dropped without a repair and NSS counts from 1 again
    note("config: window clear between two packets of a group");
    set_group(0, 4, 15, 8'h71);
    apb_write(REG_CLEAR, 32'h1);
    wait_transfer();
    model[0].clear_window();
    for (int p = 0; p < 2; p++) queue_packet(0, sized_packet(sequence_random.range(1, 1472)));
    wait_quiet(0, 20000);
    apb_write(REG_CLEAR, 32'h1);
    wait_transfer();
    model[0].clear_window();
    for (int p = 0; p < 5; p++) queue_packet(0, sized_packet(sequence_random.range(1, 1472)));
    wait_quiet(0, 20000);

    // A clear written while a packet streams in takes effect after that packet
    note("config: window clear while a packet streams in");
    packet = sized_packet(1472);
    set_line_rate(0);
    queue_packet(0, packet);
    wait (current[0] == packet && beat_index[0] > 10);
    apb_write(REG_CLEAR, 32'h1);
    wait_transfer();
    if (current[0] != packet) fail("the clear took longer than the rest of the packet, so it was not tested mid-packet");
    model[0].clear_window();
    wait (current[0] != packet);
    pace[0] = PACE_FULL;
    for (int p = 0; p < 8; p++) queue_packet(0, sized_packet(sequence_random.range(1, 1472)));
    wait_quiet(0, 20000);

    // A repair already due keeps its window
    note("config: window clear while a repair is due");
    sink_hold = 1;
    for (int p = 0; p < 4; p++) queue_packet(0, sized_packet(sequence_random.range(1, 200)));
    wait (pending[0].size() == 0 && current[0] == null);
    wait_cycles(50);
    apb_write(REG_CLEAR, 32'h1);
    wait_transfer();
    model[0].clear_window();
    sink_hold = 0;
    for (int p = 0; p < 8; p++) queue_packet(0, sized_packet(sequence_random.range(1, 1472)));
    wait_quiet(0, 20000);

    // Header fields changed between packets
    note("config: SSRC, payload types and timestamp step changed between groups");
    configure(0, 2, 9, 8'hC3, 32'h0BAD_F00D, 32'h0BAD_F00E, 32'hFFFF_FF00, 0, 33, 127);
    for (int p = 0; p < 6; p++) queue_packet(0, sized_packet(sequence_random.range(1, 1472)));
    wait_quiet(0, 20000);

    // Disable in mid-packet: the packet ends, nothing more starts until enabled
    note("config: channel 0 disabled in mid-packet");
    set_line_rate(0);
    packet = sized_packet(1472);
    queue_packet(0, packet);
    wait (current[0] == packet && beat_index[0] > 20);
    hold_start[0] = 1;
    queue_packet(0, sized_packet(300));
    enabled = 4'he;
    apb_write(REG_CTRL, 32'(enabled));
    wait_transfer();
    if (current[0] != packet) fail("the disable took longer than the rest of the packet, so it was not tested mid-packet");
    refuse_start[0] = 1;
    hold_start[0] = 0;
    wait_cycles(3000);
    if (pending[0].size() != 0 || current[0] == null) fail("the packet after the disable was not offered");
    refuse_start[0] = 0;
    enable(4'hf);
    wait_quiet(0, 20000);

    for (int c = 1; c < CHANNELS; c++) generating[c] = 0;
    wait_all_quiet(30000);
    check_counters();
  endtask

  // Run: resets

  task automatic tap_bist_status(output logic [22:0] status);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(23, 64'h0, captured);
    status = captured[22:0];
  endtask


  // Pulse core_rst_n away from the clock edges, which makes the mappers and the MAC abandon their packets
  task automatic pulse_core_reset(real offset = 0.7);
    @(negedge core_clk);
    #(offset) core_rst_n = 1'b0;
    core_reset_models();
    #(CORE_RESET_NS);
    @(posedge core_clk);
    #1.1 core_rst_n = 1'b1;
    config_write_pclk = pclk_count + 16;
  endtask

  // The registers are sent again after presetn, which counts as a configuration write
  task automatic pulse_apb_reset();
    @(negedge pclk);
    #1.3 presetn = 1'b0;
    #(APB_RESET_NS);
    @(posedge pclk);
    #2.1 presetn = 1'b1;
    config_write_pclk = pclk_count;
  endtask

  // The registers return to their reset values and those reach the core after presetn
  function automatic void apb_reset_models();
    enabled = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_word[c] = 32'h6160_00F2;
      allow_repair_change(c, 97, 0);
    end
  endfunction

  task automatic apb_defaults_reached();
    wait_transfer();
    for (int c = 0; c < CHANNELS; c++) begin
      model[c].ssrc = 0;
      model[c].repair_ssrc = 0;
      model[c].ts_step = 0;
      stall_limit_of[c] = 0;
      take_cfg(c, cfg_word[c]);
    end
  endtask

  // STATUS[0] falls by the 4th pclk edge after core_rst_n rises, so an access set up after the 4th edge completes
  task automatic wait_core_back();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    repeat (3) @(posedge pclk);
    apb_access(0, channel_register(1, CH_TS_STEP), 32'h0, 4'h0, data, error);
    if (error) fail("core-side read after the 4th pclk edge of the core reset's release ended with pslverr");
    apb_access(0, REG_STATUS, 32'h0, 4'h0, status, error);
    if (error || status[0]) fail($sformatf("STATUS is %08h, error %0b, after the core reset ended", status, error));
  endtask

  // Count the edges after the release until each enabled channel takes its waiting beat
  task automatic watch_ingress_release();
    int first_ready [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) first_ready[c] = -1;
    for (int edge_number = 1; edge_number <= 40; edge_number++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int c = 0; c < CHANNELS; c++) begin
        if (first_ready[c] < 0 && ing_tready[c]) begin
          first_ready[c] = edge_number;
          if (edge_number < 3) fail($sformatf("ing%0d_tready was 1 at edge %0d after the core reset", c, edge_number));
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (enabled[c] && (first_ready[c] < 0 || first_ready[c] > 16))
        fail($sformatf("ing%0d_tready rose at edge %0d after the core reset, the limit is 16", c, first_ready[c]));
    end
    note($sformatf("resets: ing_tready rose at edges %0d %0d %0d %0d after the release", first_ready[0], first_ready[1],
                   first_ready[2], first_ready[3]));
  endtask

  // The TAP reached Run-Test/Idle at the first rising edge after tap_release, with IDCODE selected
  task automatic expect_idcode_after_tap_reset();
    logic [63:0] captured;
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n is %08h", captured[31:0]));
  endtask

  task automatic start_traffic(int ratio);
    configure_all(ratio, 15, 0);
    enable(4'hf);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    for (int c = 0; c < CHANNELS; c++) begin
      pace[c] = c % 2 ? PACE_GAPS : PACE_FULL;
      gap_percent[c] = 40;
      generate_shortest[c] = 1;
      generate_longest[c] = MAX_PAYLOAD;
      generating[c] = 1;
    end
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < CHANNELS; c++) generating[c] = 0;
    wait_all_quiet(40000);
  endtask

  // Start a BIST run through APB and wait until the core has taken it
  task automatic start_bist_apb(bit functional);
    logic [31:0] status;
    int polls = 0;
    apb_write(REG_CTRL, 32'h0);
    enabled = '0;
    apb_write(REG_BIST_CTRL, functional ? 32'h3 : 32'h1);
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (!status[2] && polls < 100);
    if (!status[2]) fail($sformatf("BIST start not taken, STATUS %08h", status));
  endtask

  task automatic wait_bist_done(int limit_cycles, output logic [31:0] status);
    longint first = cycle;
    do begin
      wait_cycles(200);
      apb_read(REG_STATUS, status);
    end while (!status[3] && cycle - first < limit_cycles + 2000);
    if (!status[3]) fail($sformatf("BIST not done after %0d cycles", cycle - first));
    for (int c = 0; c < CHANNELS; c++) model[c].clear_window();
  endtask

  task automatic run_resets();
    real skew [6];
    logic [31:0] data;
    logic [31:0] status;
    logic [22:0] bist_status;
    bit error;

    // Core reset alone in mid-traffic
    note("resets: core_rst_n alone in mid-traffic");
    start_traffic(3);
    wait_cycles(4000);
    fork
      pulse_core_reset(0.1 + 0.1 * sequence_random.below(80));
      begin
        // STATUS[0] rises by the 3rd pclk edge, so an access set up there ends with pslverr
        wait (!core_rst_n);
        repeat (2) @(posedge pclk);
        apb_access(0, channel_register(0, CH_SSRC), 32'h0, 4'h0, data, error);
        if (!error) fail("CH_SSRC read during core reset did not end with pslverr");
        apb_access(1, channel_register(0, CH_TS_STEP), 32'h1234, 4'hf, data, error);
        if (!error) fail("CH_TS_STEP write during core reset did not end with pslverr");
        apb_expect(REG_ID, ID_VALUE);
        apb_expect(REG_STATUS, 32'h1, 32'h1);
      end
    join
    fork
      watch_ingress_release();
      wait_core_back();
    join
    apb_expect(channel_register(0, CH_TS_STEP), model[0].ts_step);
    wait_cycles(4000);
    note($sformatf("resets: %0d %0d %0d %0d source packets since the core reset", received_source[0], received_source[1],
                   received_source[2], received_source[3]));

    // APB reset alone in mid-traffic: the reset CTRL stops every channel at a packet boundary
    note("resets: presetn alone in mid-traffic");
    fork
      pulse_apb_reset();
      apb_reset_models();
    join
    apb_access(0, REG_ID, 32'h0, 4'h0, data, error);
    if (error || data !== ID_VALUE) fail($sformatf("first APB read after presetn gave %08h, error %0b", data, error));
    if (apb_wait_states > 6) fail($sformatf("first APB access after presetn waited %0d cycles", apb_wait_states));
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(channel_register(2, CH_CFG), 32'h6160_00F2);
    apb_expect(channel_register(2, CH_SSRC), 32'h0);
    apb_defaults_reached();
    for (int c = 0; c < CHANNELS; c++) begin
      generating[c] = 0;
      refuse_start[c] = 1;
    end
    wait_cycles(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      if (current[c] != null && beat_index[c] != 0) fail($sformatf("channel %0d still inside a packet while disabled", c));
      refuse_start[c] = 0;
    end
    start_traffic(2);
    wait_cycles(3000);

    // TAP reset alone in mid-traffic
    note("resets: trst_n alone in mid-traffic");
    tap_reset();
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    #7.0 trst_n = 1'b0;
    #(TAP_RESET_NS);
    tap_release();
    expect_idcode_after_tap_reset();
    wait_cycles(2000);

    // All three together, released in a random order
    note("resets: all three together in mid-traffic");
    for (int i = 0; i < 6; i++) skew[i] = 0.1 * sequence_random.below(i < 3 ? 50 : 300);
    fork
      begin
        #(skew[0]) core_rst_n = 1'b0;
        core_reset_models();
      end
      begin
        #(skew[1]) presetn = 1'b0;
        apb_reset_models();
      end
      #(skew[2]) trst_n = 1'b0;
    join
    #(CORE_RESET_NS + 10.0);
    fork
      #(skew[3]) core_rst_n = 1'b1;
      begin
        #(skew[4]) presetn = 1'b1;
        config_write_pclk = pclk_count + 16;
      end
      begin
        #(skew[5]);
        tap_release();
      end
    join
    fork
      expect_idcode_after_tap_reset();
      begin
        for (int c = 0; c < CHANNELS; c++) generating[c] = 0;
        wait_core_ready();
        apb_defaults_reached();
        apb_expect(REG_CTRL, 32'h0);
      end
    join
    start_traffic(4);
    wait_cycles(3000);
    stop_traffic();

    // A core reset in each cycle of a configuration transfer
    note("resets: core_rst_n in each cycle of a configuration transfer");
    sink_mode = SINK_READY;
    for (int delay = 0; delay < 24; delay++) begin
      int unsigned ssrc = 32'h3C00_0000 + 32'(delay << 8);
      apb_write(channel_register(0, CH_SSRC), ssrc);
      wait_cycles(delay);
      pulse_core_reset(0.3 + 0.3 * (delay % 24));
      wait_core_back();
      wait_transfer();
      apb_expect(channel_register(0, CH_SSRC), ssrc);
      model[0].ssrc = ssrc;
      queue_packet(0, sized_packet(sequence_random.range(1, 40)));
      wait_quiet(0, 3000);
    end

    // An APB reset in each cycle of a configuration transfer
    note("resets: presetn in each cycle of a configuration transfer");
    for (int delay = 0; delay < 14; delay++) begin
      int unsigned ssrc = 32'h3D00_0000 + 32'(delay << 8);
      apb_write(channel_register(0, CH_SSRC), ssrc);
      wait_cycles(delay);
      pulse_apb_reset();
      apb_reset_models();
      apb_defaults_reached();
      apb_expect(channel_register(0, CH_SSRC), 32'h0);
      configure(0, 2, 15, 8'h42, ssrc, ssrc + 1, 10, 0);
      enable(4'h1);
      queue_packet(0, sized_packet(sequence_random.range(1, 40)));
      wait_quiet(0, 3000);
    end

    // A core reset in each cycle of a counter read
    note("resets: core_rst_n in each cycle of a counter read");
    for (int delay = 0; delay < 16; delay++) begin
      int count_before = received_source[0];
      fork
        begin
          // A waiting read ends with pslverr or with the value read after the reset
          case (delay % 4)
            1: begin
              apb_access(0, REG_BIST_FAIL, 32'h0, 4'h0, data, error);
              if (!error && data != 0) fail($sformatf("BIST_FAIL read across a core reset gave %08h", data));
            end
            3: apb_access(0, REG_STATUS, 32'h0, 4'h0, data, error);
            default: begin
              apb_access(0, channel_register(0, CH_SOURCE_COUNT), 32'h0, 4'h0, data, error);
              if (!error && data != 0 && data != count_before)
                fail($sformatf("counter read across a core reset gave %0d, expected %0d or 0", data, count_before));
            end
          endcase
        end
        begin
          @(posedge pclk);
          wait_cycles(delay);
          pulse_core_reset(0.2 + 0.5 * (delay % 16));
        end
      join
      wait_core_back();
      apb_expect(channel_register(0, CH_SOURCE_COUNT), 32'h0);
      queue_packet(0, sized_packet(sequence_random.range(1, 40)));
      wait_quiet(0, 3000);
    end

    // An APB reset in each cycle of a counter read
    note("resets: presetn in each cycle of a counter read");
    for (int delay = 0; delay < 16; delay++) begin
      fork
        apb_access(0, channel_register(0, CH_SOURCE_COUNT), 32'h0, 4'h0, data, error);
        begin
          @(posedge pclk);
          wait_cycles(delay);
          pulse_apb_reset();
          apb_reset_models();
        end
      join
      apb_defaults_reached();
      apb_expect(channel_register(0, CH_SOURCE_COUNT), 32'(received_source[0]));
    end

    // BIST requests from the TAP and resets in each cycle of their crossing
    note("resets: core_rst_n and trst_n in each cycle of a BIST request from the TAP");
    apb_write(REG_CTRL, 32'h0);
    enabled = '0;
    wait_transfer();
    for (int step = 0; step < 24; step++) begin
      bit started_run;
      bit unused;
      tap_reset();
      tap_instruction(IR_MBIST_CTRL);

      // Shift 01 and enter Update-DR
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_cycle(1'b0, 1'b1, unused);
      tap_cycle(1'b1, 1'b0, unused);
      tap_move(1'b1);

      // Reset every third core cycle or every half tck period over the request and its acknowledge
      if (step < 16) begin
        fork
          tap_move(1'b0);
          begin
            repeat (3 * step) @(posedge core_clk);
            #0.9 core_rst_n = 1'b0;
            core_reset_models();
          end
        join
        wait (!core_rst_n);
        wait_cycles(CORE_RESET_CYCLES);
        #1.1 core_rst_n = 1'b1;
        config_write_pclk = pclk_count + 16;
        wait_core_back();
      end else begin
        fork
          tap_move(1'b0);
          begin
            #(50.0 * (step - 16) + 13.0) trst_n = 1'b0;
            #(TAP_RESET_NS);
            tap_release();
          end
        join
        expect_idcode_after_tap_reset();
      end
      wait_cycles(40);
      apb_read(REG_STATUS, status);
      started_run = status[2];
      if (started_run) begin
        // Abandon the run by a core reset, which clears the BIST state
        pulse_core_reset(2.5);
        wait_core_back();
        wait_cycles(200);
        apb_expect(REG_STATUS, 32'h0, 32'h1f);
        tap_bist_status(bist_status);
        if (bist_status !== 23'h0) fail($sformatf("MBIST_STATUS %06h after the core reset", bist_status));
      end
      note($sformatf("resets: BIST request with a %s at step %0d %s", step < 16 ? "core reset" : "TAP reset", step,
                     started_run ? "started a run" : "started nothing"));
    end

    // Traffic after everything
    note("resets: traffic after the resets");
    start_traffic(2);
    wait_cycles(3000);
    stop_traffic();
    check_counters();
  endtask

  // Run: apb

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    bit error;
    apb_access(write, address, value, 4'hf, data, error);
    if (!error) fail($sformatf("%s of %03h did not end with pslverr", what, address));
  endtask

  task automatic check_read_write(logic [11:0] address, logic [31:0] mask, logic [31:0] reset_value);
    logic [31:0] value = reset_value;
    apb_expect(address, reset_value);
    for (int i = 0; i < 6; i++) begin
      logic [31:0] written = i == 0 ? 32'hffff_ffff : i == 1 ? 32'h0 : sequence_random.next();
      logic [3:0] strobe = i < 2 ? 4'hf : 4'(sequence_random.below(16));
      for (int lane = 0; lane < 4; lane++) if (strobe[lane]) value[8 * lane +: 8] = written[8 * lane +: 8] & mask[8 * lane +: 8];
      apb_write(address, written, strobe);
      apb_expect(address, value);
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] written = sequence_random.next();
      value[8 * lane +: 8] = written[8 * lane +: 8] & mask[8 * lane +: 8];
      apb_write(address, written, 4'(1 << lane));
      apb_expect(address, value);
    end

    // Unaligned addresses end with pslverr, and a write there has no effect
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(0, address | 12'(offset), 32'h0, "unaligned read");
      expect_error(1, address | 12'(offset), ~value, "unaligned write");
      apb_expect(address, value);
    end
    apb_write(address, reset_value);
    apb_expect(address, reset_value);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h180, 12'h184, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    logic [11:0] unaligned [8] = '{12'h001, 12'h00A, 12'h00D, 12'h011, 12'h017, 12'h135, 12'h17A, 12'h19F};

    note("apb: reset values and every read-write register with each strobe lane");
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_CLEAR, 32'h0);
    apb_expect(REG_BIST_FAIL, 32'h0);
    check_read_write(REG_CTRL, 32'hf, 32'h0);
    for (int c = 0; c < CHANNELS; c++) begin
      check_read_write(channel_register(c, CH_CFG), 32'h7f7f_ffff, 32'h6160_00f2);
      check_read_write(channel_register(c, CH_SSRC), 32'hffff_ffff, 32'h0);
      check_read_write(channel_register(c, CH_REPAIR_SSRC), 32'hffff_ffff, 32'h0);
      check_read_write(channel_register(c, CH_TS_STEP), 32'hffff_ffff, 32'h0);
      check_read_write(channel_register(c, CH_STALL_LIMIT), 32'h0000_ffff, 32'h0);
      for (int offset = CH_SOURCE_COUNT; offset <= CH_ERROR_COUNT; offset += 4) apb_expect(channel_register(c, offset), 32'h0);
    end

    note("apb: BIST_CTRL keeps bit 1 and reads bit 0 as 0");
    apb_write(REG_BIST_CTRL, 32'hffff_fffe);
    apb_expect(REG_BIST_CTRL, 32'h2);
    apb_write(REG_BIST_CTRL, 32'h0);
    apb_expect(REG_BIST_CTRL, 32'h0);
    apb_write(REG_BIST_CTRL, 32'h3, 4'he);
    apb_write(REG_CLEAR, 32'hf, 4'he);
    wait_transfer();
    wait_cycles(40);
    apb_expect(REG_BIST_CTRL, 32'h0);
    apb_expect(REG_STATUS, 32'h0, 32'h1c);

    note("apb: wait states");
    apb_read(channel_register(3, CH_CFG), data);
    if (apb_wait_states != 0) fail($sformatf("configuration read took %0d wait states", apb_wait_states));
    apb_read(REG_ID, data);
    if (apb_wait_states != 0) fail($sformatf("ID read took %0d wait states", apb_wait_states));
    apb_read(REG_CTRL, data);
    if (apb_wait_states != 0) fail($sformatf("CTRL read took %0d wait states", apb_wait_states));
    apb_read(REG_STATUS, data);
    if (apb_wait_states > 12) fail($sformatf("STATUS read took %0d wait states", apb_wait_states));
    apb_write(channel_register(1, CH_SSRC), 32'h1);
    if (apb_wait_states != 0) fail($sformatf("configuration write took %0d wait states", apb_wait_states));
    apb_write(channel_register(1, CH_SSRC), 32'h0);
    for (int c = 0; c < CHANNELS; c++) begin
      apb_read(channel_register(c, CH_REPAIR_COUNT), data);
      if (apb_wait_states > 12) fail($sformatf("counter read took %0d wait states", apb_wait_states));
    end
    apb_read(REG_BIST_FAIL, data);
    if (apb_wait_states > 12) fail($sformatf("BIST_FAIL read took %0d wait states", apb_wait_states));

    note("apb: writes to read-only registers have no effect and no error");
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hffff_ffff);
    apb_write(REG_BIST_FAIL, 32'hffff_ffff);
    for (int c = 0; c < CHANNELS; c++)
      for (int offset = CH_SOURCE_COUNT; offset <= CH_ERROR_COUNT; offset += 4)
        apb_write(channel_register(c, offset), 32'h1234_5678 + 32'(offset));
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_BIST_FAIL, 32'h0);

    note("apb: unmapped and unaligned addresses answer pslverr");
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], 32'h0, "read");
      expect_error(1, unmapped[i], 32'hffff_ffff, "write");
    end
    foreach (unaligned[i]) begin
      expect_error(0, unaligned[i], 32'h0, "unaligned read");
      expect_error(1, unaligned[i], 32'hffff_ffff, "unaligned write");
    end
    wait_cycles(40);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_BIST_CTRL, 32'h0);
    apb_expect(channel_register(0, CH_CFG), 32'h6160_00f2);
    for (int c = 0; c < CHANNELS; c++)
      for (int offset = CH_SOURCE_COUNT; offset <= CH_ERROR_COUNT; offset += 4) apb_expect(channel_register(c, offset), 32'h0);

    note("apb: BIST start dropped without an error while a channel is enabled");
    apb_write(REG_CTRL, 32'h4);
    wait_transfer();
    apb_write(REG_BIST_CTRL, 32'h1);
    wait_transfer();
    wait_cycles(40);
    apb_expect(REG_STATUS, 32'h0, 32'h1c);
    apb_expect(REG_BIST_CTRL, 32'h0);
    apb_write(REG_CTRL, 32'h0);
    wait_transfer();
    wait_cycles(100);
    apb_expect(REG_STATUS, 32'h0, 32'h1c);

    note("apb: counters after traffic with packets ended early");
    configure_all(3, 15, 200);
    enable(4'hf);
    for (int c = 0; c < CHANNELS; c++) begin
      mapper_packet packet;
      for (int p = 0; p < 4 + c; p++) queue_packet(c, sized_packet(sequence_random.range(1, MAX_PAYLOAD)));
      queue_packet(c, sized_packet(1500 + 50 * c));
      packet = sized_packet(600);
      packet.stall_beat = 20;
      packet.stall_cycles = 500;
      queue_packet(c, packet);
      queue_packet(c, sized_packet(100));
    end
    fork
      // Reads while the counters move return a value between those before and after the access
      for (int i = 0; i < 40; i++) begin
        int c = i % 4;
        int kind = i % 3;
        int lowest = kind == 0 ? received_source[c] : kind == 1 ? received_repair[c] : received_error[c];
        int highest;
        apb_read(channel_register(c, CH_SOURCE_COUNT + 4 * kind), data);
        highest = kind == 0 ? received_source[c] : kind == 1 ? received_repair[c] : received_error[c];
        if (apb_wait_states > 12) fail($sformatf("counter read took %0d wait states", apb_wait_states));
        if (int'(data) < lowest || int'(data) > highest)
          fail($sformatf("counter %03h read %0d while it went from %0d to %0d", channel_register(c, CH_SOURCE_COUNT + 4 * kind),
                         data, lowest, highest));
        wait_cycles(sequence_random.range(20, 200));
      end
      wait_all_quiet(40000);
    join
    wait_all_quiet(40000);
    check_counters();

    // A write to a read-only register that waits for the core must not answer the read after it
    note("apb: writes to the counters and BIST_FAIL, each followed by a read of another register");
    for (int c = 0; c < CHANNELS; c++) begin
      apb_write(channel_register(c, CH_SOURCE_COUNT), 32'hffff_ffff);
      apb_expect(channel_register(c, CH_ERROR_COUNT), 32'(received_error[c]));
      apb_write(channel_register(c, CH_ERROR_COUNT), 32'h0);
      apb_expect(channel_register(c, CH_SOURCE_COUNT), 32'(received_source[c]));
      apb_write(channel_register(c, CH_REPAIR_COUNT), 32'h0);
      apb_expect(channel_register(c, CH_SOURCE_COUNT), 32'(received_source[c]));
      apb_write(REG_BIST_FAIL, 32'hffff_ffff);
      apb_expect(channel_register(c, CH_SOURCE_COUNT), 32'(received_source[c]));
    end
    check_counters();

    note("apb: core-side registers answer pslverr in core reset, configuration kept");
    fork
      pulse_core_reset();
      begin
        wait (!core_rst_n);
        repeat (2) @(posedge pclk);
        expect_error(0, REG_CTRL, 32'h0, "read in core reset");
        expect_error(1, channel_register(3, CH_SSRC), 32'hdead_beef, "write in core reset");
        expect_error(0, channel_register(3, CH_ERROR_COUNT), 32'h0, "counter read in core reset");
        expect_error(0, REG_CLEAR, 32'h0, "CLEAR read in core reset");
        apb_expect(REG_ID, ID_VALUE);
        apb_expect(REG_STATUS, 32'h1, 32'h1);
        apb_write(REG_STATUS, 32'hffff_ffff);
        apb_write(REG_ID, 32'hffff_ffff);
      end
    join
    wait_core_back();
    apb_expect(channel_register(3, CH_SSRC), model[3].ssrc);
    apb_expect(REG_CTRL, 32'hf);
    for (int c = 0; c < CHANNELS; c++) queue_packet(c, sized_packet(sequence_random.range(1, 300)));
    wait_all_quiet(10000);
    check_counters();

    // Scan capture: test_mode at 1 with scan_en at 0 leaves the registers and the configuration path working
    note("apb: registers and configuration transfer with test_mode at 1");
    enable(4'h0);
    test_mode = 1'b1;
    wait_cycles(8);
    apb_write(channel_register(2, CH_TS_STEP), 32'h0000_55AA);
    wait_transfer();
    apb_expect(channel_register(2, CH_TS_STEP), 32'h0000_55AA);
    apb_expect(REG_STATUS, 32'h0, 32'h1f);
    pulse_core_reset();
    wait_core_back();
    apb_expect(REG_STATUS, 32'h0, 32'h1f);

    // Leave scan_out unchecked. It is 0 only in the RTL, and once the chains are stitched it
    // carries the last flop of each chain, which holds functional data while scan_en is 0.
    test_mode = 1'b0;
    wait_cycles(8);
    pulse_core_reset();
    wait_core_back();
    model[2].ts_step = 32'h0000_55AA;
    enable(4'hf);
    for (int c = 0; c < CHANNELS; c++)
      for (int p = 0; p < 2; p++) queue_packet(c, sized_packet(sequence_random.range(1, 300)));
    wait_all_quiet(10000);
    check_counters();
  endtask

  // Run: mbist

  task automatic some_traffic(int packets);
    for (int c = 0; c < CHANNELS; c++)
      for (int p = 0; p < packets; p++) queue_packet(c, sized_packet(sequence_random.range(1, MAX_PAYLOAD)));
    wait_all_quiet(40000);
  endtask

  task automatic run_mbist();
    logic [63:0] captured;
    logic [22:0] bist_status;
    logic [31:0] status;
    longint first;
    bit busy_seen;

    note("mbist: IDCODE, BYPASS and the instruction register");
    tap_reset();
    if (tdo !== 1'b0) fail("tdo is not 0 in Run-Test/Idle");
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after reset is %08h", captured[31:0]));
    tap_instruction(IR_BYPASS);
    tap_data(16, 64'hA5C3, captured);
    if (captured[15:0] !== 16'h4B86) fail($sformatf("BYPASS shifted out %04h, expected 4B86", captured[15:0]));
    tap_instruction(4'b0110);
    tap_data(9, 64'h1FF, captured);
    if (captured[8:0] !== 9'h1FE) fail($sformatf("unused code 0110 shifted out %03h, expected BYPASS", captured[8:0]));
    tap_instruction(IR_IDCODE);
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE is %08h", captured[31:0]));

    // Pauses in both scans, and a Capture-IR straight to Update-IR, which makes 0001 (IDCODE) current
    note("mbist: scans with pauses and an empty instruction scan");
    tap_shift_paused(1, 4, 2, 64'(IR_BYPASS), captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("IR capture is %04b, expected 0001", captured[3:0]));
    tap_shift_paused(0, 12, 5, 64'hC35, captured);
    if (captured[11:0] !== 12'h86A) fail($sformatf("BYPASS with a pause shifted out %03h, expected 86A", captured[11:0]));
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_shift_paused(0, 32, 17, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after an empty IR scan is %08h", captured[31:0]));
    tap_bist_status(bist_status);
    if (bist_status !== 23'h0) fail($sformatf("MBIST_STATUS is %06h before any run", bist_status));

    note("mbist: traffic before the run");
    configure_all(2, 15, 0);
    enable(4'hf);
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    some_traffic(4);

    note("mbist: start refused through the TAP while a channel is enabled");
    tap_instruction(IR_MBIST_CTRL);
    tap_data(2, 64'h1, captured);
    wait_cycles(200);
    apb_expect(REG_STATUS, 32'h0, 32'h1c);

    note("mbist: both passes through the TAP");
    apb_write(REG_CTRL, 32'h0);
    enabled = '0;
    wait_transfer();
    tap_instruction(IR_MBIST_CTRL);
    tap_data(2, 64'h3, captured);
    if (captured[1:0] !== 2'b00) fail($sformatf("MBIST_CTRL captured %02b", captured[1:0]));
    first = cycle;
    busy_seen = 0;
    do begin
      tap_bist_status(bist_status);
      if (bist_status[20]) busy_seen = 1;
      for (int c = 0; c < CHANNELS; c++) if (ing_tready[c]) fail($sformatf("ing%0d_tready high during BIST", c));
    end while (!bist_status[21] && cycle - first < 14000);
    note($sformatf("mbist: run ended after %0d cycles, MBIST_STATUS %06h", cycle - first, bist_status));
    if (!busy_seen) fail("MBIST_STATUS never showed busy");
    if (bist_status !== 23'h60_0000) fail($sformatf("MBIST_STATUS %06h after both passes, expected done and pass", bist_status));
    if (cycle - first > 10400 + 600) fail($sformatf("both passes took %0d cycles", cycle - first));
    apb_expect(REG_STATUS, 32'h18, 32'h1c);
    apb_expect(REG_BIST_FAIL, 32'h0);
    for (int c = 0; c < CHANNELS; c++) model[c].clear_window();

    note("mbist: traffic after the run");
    enable(4'hf);
    some_traffic(10);

    // A start taken while packets wait on the egress is held until they have left whole
    note("mbist: start while packets wait behind a held sink");
    sink_hold = 1;
    for (int c = 0; c < CHANNELS; c++)
      for (int p = 0; p < 2; p++) queue_packet(c, sized_packet(sequence_random.range(200, MAX_PAYLOAD)));
    for (int c = 0; c < CHANNELS; c++) wait (pending[c].size() == 0 && current[c] == null);
    apb_write(REG_CTRL, 32'h0);
    enabled = '0;
    wait_transfer();
    apb_write(REG_BIST_CTRL, 32'h1);
    wait_transfer();
    wait_cycles(300);
    apb_expect(REG_STATUS, 32'h4, 32'h1c);
    sink_hold = 0;
    wait_all_quiet(20000);
    wait_bist_done(5200, status);
    if (status[4:2] !== 3'b110) fail($sformatf("STATUS %08h after the run that waited for the drain", status));
    enable(4'hf);
    some_traffic(2);

    note("mbist: BIST port pass through APB");
    start_bist_apb(0);
    first = cycle;
    apb_expect(REG_STATUS, 32'h4, 32'h1c);

    // Starts while busy are dropped without an error, from either port
    note("mbist: starts while busy are dropped, CTRL written during the run is kept");
    apb_write(REG_BIST_CTRL, 32'h3);
    tap_instruction(IR_MBIST_CTRL);
    tap_data(2, 64'h3, captured);
    apb_write(REG_CTRL, 32'hf);
    enabled = 4'hf;
    wait_transfer();
    apb_expect(REG_CTRL, 32'hf);
    apb_expect(REG_STATUS, 32'h4, 32'h1c);

    // The channels stay disabled until the run ends
    while (cycle - first < 5000) begin
      @(posedge core_clk);
      for (int c = 0; c < CHANNELS; c++) if (ing_tready[c] !== 1'b0) fail($sformatf("ing%0d_tready high during BIST", c));
    end
    wait_bist_done(5200, status);
    note($sformatf("mbist: run ended within %0d cycles, STATUS %08h", cycle - first, status));
    if (cycle - first > 5200 + 600) fail($sformatf("the BIST port pass took %0d cycles, a second start was taken", cycle - first));
    if (status[4:2] !== 3'b110) fail($sformatf("STATUS %08h after the BIST port pass", status));
    wait_cycles(400);
    apb_expect(REG_STATUS, 32'h18, 32'h1c);
    apb_write(REG_STATUS, 32'hffff_ffff);
    apb_expect(REG_STATUS, 32'h18, 32'h1c);
    apb_expect(REG_BIST_FAIL, 32'h0);
    apb_expect(REG_BIST_CTRL, 32'h2);
    tap_bist_status(bist_status);
    if (bist_status !== 23'h60_0000) fail($sformatf("MBIST_STATUS %06h after the APB run", bist_status));
    for (int c = 0; c < CHANNELS; c++) if (ing_tready[c] !== 1'b1) fail($sformatf("ing%0d_tready low after the run", c));

    note("mbist: traffic after the second run");
    some_traffic(10);
    check_counters();

    // A core reset clears MBIST_STATUS by the 3rd tck edge, so a capture at the 4th edge reads 0
    note("mbist: MBIST_STATUS during a core reset");
    tap_bist_status(bist_status);
    if (bist_status !== 23'h60_0000) fail($sformatf("MBIST_STATUS %06h before the core reset", bist_status));
    @(negedge tck);
    core_rst_n = 1'b0;
    core_reset_models();
    tap_move(1'b0);
    tap_data(23, 64'h0, captured);
    if (captured[22:0] !== 23'h0) fail($sformatf("MBIST_STATUS %06h captured during a core reset", captured[22:0]));
    @(posedge core_clk);
    #1.1 core_rst_n = 1'b1;
    wait_core_back();
    apb_expect(REG_STATUS, 32'h0, 32'h1f);
    some_traffic(2);
    check_counters();
  endtask

  // Sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    driver_random = new(64'(seed) * 64'd7919 + 64'd17);
    sink_random = new(64'(seed) * 64'd104729 + 64'd3);
    sequence_random = new(64'(seed) * 64'd15485863 + 64'd5);
    for (int c = 0; c < CHANNELS; c++) channel_random[c] = new(64'(seed) * 64'd32452843 + 64'(c));
    for (int c = 0; c < CHANNELS; c++) model[c] = new(c);
    gf_build();
    note($sformatf("run %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period));
    cross_check_model();

    release_resets();
    note("resets released, core ready");

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "ratios": run_ratios();
      "lengths": run_lengths();
      "errors": run_errors();
      "contention": run_contention();
      "short_groups": run_short_groups();
      "config": run_config();
      "resets": run_resets();
      "apb": run_apb();
      "mbist": run_mbist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (egress_beats == 0 && test_name != "apb" && test_name != "mbist") fail("no egress beat was seen");
    note($sformatf("egress starts: %0d source packets appeared before their ADU was in, %0d of them while another channel was busy",
                   early_starts, early_busy));
    finish_run();
  end

  // Watchdog
  longint limit_cycles = 400000;

  initial begin
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    wait (cycle >= limit_cycles);
    fail($sformatf("watchdog: the run did not end within %0d core cycles", limit_cycles));
    for (int c = 0; c < CHANNELS; c++) $display("  %s", channel_state(c));
    finish_run();
  end

endmodule
