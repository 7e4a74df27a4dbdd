// Memory BIST through the TAP

`timescale 1ns/1ps

module bist_tap_tb;

  // TAP instructions
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_6FFF;

  // Registers used for the traffic
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL = 12'h014;
  localparam int CH_SSRC = 'h04;
  localparam int CH_REPAIR_SSRC = 'h08;
  localparam int CH_TS_STEP = 'h0C;
  localparam int CH_SOURCE_COUNT = 'h14;
  localparam int CH_REPAIR_COUNT = 'h18;

  // Clocks of the specification
  localparam realtime CORE_PERIOD = 8.51ns;
  localparam realtime APB_PERIOD = 20ns;
  localparam realtime TAP_PERIOD = 100ns;
  localparam int CORE_RESET_CYCLES = 60;

  // Longest run after the drain, and the allowance for the request and status synchronizers
  localparam int BIST_PORT_CYCLES = 5200;
  localparam int BOTH_PASSES_CYCLES = 10400;
  localparam int CROSSING_CYCLES = 100;

  localparam int CHANNELS = 4;
  localparam int MEMORIES = 20;
  localparam int PACKETS = 4;
  localparam int RATIO = 2;
  localparam int TS_STEP = 1000;

  // Clocks
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #1.37ns;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #3.07ns;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #11.9ns;
    forever #(TAP_PERIOD / 2) tck = ~tck;
  end

  // Ports
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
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
  wire tdo;
  wire [8:0] scan_out;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      ing_tdata[c] = '0;
      ing_tkeep[c] = '0;
    end
  end

  lanier_fec dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tck         (tck),
    .trst_n      (trst_n),
    .ing0_tdata  (ing_tdata[0]),
    .ing0_tkeep  (ing_tkeep[0]),
    .ing0_tlast  (ing_tlast[0]),
    .ing0_tvalid (ing_tvalid[0]),
    .ing0_tready (ing_tready[0]),
    .ing1_tdata  (ing_tdata[1]),
    .ing1_tkeep  (ing_tkeep[1]),
    .ing1_tlast  (ing_tlast[1]),
    .ing1_tvalid (ing_tvalid[1]),
    .ing1_tready (ing_tready[1]),
    .ing2_tdata  (ing_tdata[2]),
    .ing2_tkeep  (ing_tkeep[2]),
    .ing2_tlast  (ing_tlast[2]),
    .ing2_tvalid (ing_tvalid[2]),
    .ing2_tready (ing_tready[2]),
    .ing3_tdata  (ing_tdata[3]),
    .ing3_tkeep  (ing_tkeep[3]),
    .ing3_tlast  (ing_tlast[3]),
    .ing3_tvalid (ing_tvalid[3]),
    .ing3_tready (ing_tready[3]),
    .eg_tdata    (eg_tdata),
    .eg_tkeep    (eg_tkeep),
    .eg_tlast    (eg_tlast),
    .eg_tuser    (eg_tuser),
    .eg_tvalid   (eg_tvalid),
    .eg_tready   (1'b1),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // Run state
  int errors = 0;
  longint cycle = 0;
  logic [MEMORIES-1:0] expected_fail [1:2] = '{default: '0};

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void note(string text);
    $display("[%10.1f ns] bist_tap: %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("[%10.1f ns] bist_tap: ERROR %s", $realtime, text);
  endfunction

  function automatic string memory_name(int memory);
    if (memory < 16) return $sformatf("channel %0d bank %0d", memory / 4, memory % 4);
    return $sformatf("FIFO slice %0d", memory - 16);
  endfunction

  // JTAG master, TDI and TMS set at the falling edge and TDO read at the rising edge
  longint capture_cycle;
  longint update_cycle;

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

  // Shift a register from Run-Test/Idle back to Run-Test/Idle, through Update
  task automatic tap_scan(bit instruction, int length, logic [63:0] value, output logic [63:0] captured);
    captured = '0;
    tap_move(1'b1);
    if (instruction) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      bit out_bit;
      tap_cycle(i == length - 1, value[i], out_bit);
      captured[i] = out_bit;
    end
    tap_move(1'b1);
    update_cycle = cycle;
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1, 4, 64'(code), captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("IR capture is %04b, expected 0001", captured[3:0]));
  endtask

  // APB master, driven 1 ns after the rising edge and sampled at the falling edge
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    logic ready;
    logic error;
    @(posedge pclk);
    #1ns;
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : '0;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(posedge pclk);
    #1ns apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      ready = apb_pready;
      error = apb_pslverr;
      read_data = apb_prdata;
      @(posedge pclk);
      waited++;
    end while (ready !== 1'b1 && waited < 100);
    if (ready !== 1'b1) fail($sformatf("APB access to %03h never completed", address));
    else if (error !== 1'b0) fail($sformatf("APB %s of %03h ended with pslverr", write ? "write" : "read", address));
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1, address, data, unused);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access(0, address, '0, data);
  endtask

  function automatic logic [11:0] channel_register(int c, int offset);
    return 12'(12'h100 + 32 * c + offset);
  endfunction

  // Resets, all three at once and held past the longest minimum, with every clock running
  task automatic reset_all();
    #0.2ns;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #2.3ns presetn = 1'b1;
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b1;
    @(posedge core_clk);
    #1.9ns core_rst_n = 1'b1;
  endtask

  // BIST run through the TAP
  task automatic run_bist(int number, bit functional);
    string name = functional ? "BIST port and functional port passes" : "BIST port pass";
    int limit = functional ? BOTH_PASSES_CYCLES : BIST_PORT_CYCLES;
    logic [63:0] captured;
    logic [22:0] status;
    longint start;
    longint last_busy = 0;
    bit busy_seen = 0;
    int scans = 0;

    note($sformatf("run %0d, %s: MBIST_CTRL %02b", number, name, {functional, 1'b1}));
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(0, 2, {62'b0, functional, 1'b1}, captured);
    if (captured[1:0] !== 2'b00) fail($sformatf("MBIST_CTRL captured %02b, expected 00", captured[1:0]));
    start = update_cycle;

    tap_instruction(IR_MBIST_STATUS);
    do begin
      tap_scan(0, 23, '0, captured);
      status = captured[22:0];
      scans++;
      if ($isunknown(status)) fail($sformatf("MBIST_STATUS has unknown bits: %b", status));
      if (!status[21]) last_busy = capture_cycle - start;
      if (status[20]) busy_seen = 1;
    end while (status[21] !== 1'b1 && cycle - start < limit + 4000);

    if (status[21] !== 1'b1) begin
      fail($sformatf("run %0d never showed done, MBIST_STATUS %06h", number, status));
      return;
    end
    note($sformatf("run %0d, %s: done between %0d and %0d cycles after Update-DR, %0d status scans, MBIST_STATUS %06h",
                   number, name, last_busy, capture_cycle - start, scans, status));
    if (!busy_seen) fail($sformatf("run %0d never showed busy", number));
    if (last_busy > limit + CROSSING_CYCLES)
      fail($sformatf("run %0d still busy %0d cycles after the start, the limit is %0d", number, last_busy, limit));
    if (status[20] !== 1'b0) fail($sformatf("run %0d shows busy and done together", number));

    note($sformatf("run %0d, %s: pass bit %b, failing SRAMs %05h", number, name, status[22], status[19:0]));
    if (status[22] !== (expected_fail[number] == '0))
      fail($sformatf("run %0d pass bit is %b, expected %b", number, status[22], expected_fail[number] == '0));
    for (int memory = 0; memory < MEMORIES; memory++) begin
      string verdict = status[memory] ? "FAIL" : "ok";
      string mismatch = status[memory] !== expected_fail[number][memory] ? ", NOT AS EXPECTED" : "";
      string label = memory_name(memory);
      while (label.len() < 18) label = {label, " "};
      note($sformatf("run %0d   flag %2d  %s %s%s", number, memory, label, verdict, mismatch));
      if (mismatch != "") fail($sformatf("run %0d: %s flag is %b, expected %b", number, memory_name(memory),
                                          status[memory], expected_fail[number][memory]));
    end
  endtask

  // Traffic
  function automatic int payload_length(int c, int p);
    return 40 + 173 * p + 31 * c;
  endfunction

  function automatic logic [7:0] payload_byte(int c, int p, int k);
    return 8'((k * 7 + c * 67 + p * 29 + (k >> 3) * 13) ^ (k >> 8));
  endfunction

  task automatic send_packet(int c, int p);
    int length = payload_length(c, p);
    for (int beat = 0; beat * 8 < length; beat++) begin
      @(posedge core_clk);
      #1ns;
      ing_tvalid[c] = 1'b1;
      ing_tlast[c] = (beat + 1) * 8 >= length;
      for (int lane = 0; lane < 8; lane++) begin
        int k = beat * 8 + lane;
        ing_tdata[c][8 * lane +: 8] = k < length ? payload_byte(c, p, k) : 8'h00;
        ing_tkeep[c][lane] = k < length;
      end
      // tready comes from a flop, so its value at the falling edge holds at the next rising edge
      forever begin
        @(negedge core_clk);
        if (ing_tready[c] === 1'b1) break;
        @(posedge core_clk);
        #1ns;
      end
    end
    @(posedge core_clk);
    #1ns;
    ing_tvalid[c] = 1'b0;
    ing_tlast[c] = 1'b0;
  endtask

  int sources_seen [CHANNELS];
  int repairs_seen [CHANNELS];
  int egress_packets = 0;
  bit [7:0] packet [$];

  function automatic int unsigned field(int first, int bytes);
    int unsigned value = 0;
    for (int i = 0; i < bytes; i++) value = (value << 8) | packet[first + i];
    return value;
  endfunction

  function automatic int channel_of(int unsigned ssrc, int unsigned base);
    for (int c = 0; c < CHANNELS; c++) if (ssrc == base + c) return c;
    return -1;
  endfunction

  function automatic void check_source(int c, bit user);
    int p = sources_seen[c];
    int length = payload_length(c, p);
    int bad = 0;
    if (p >= PACKETS) begin
      fail($sformatf("channel %0d sent source packet %0d, only %0d were offered", c, p, PACKETS));
      return;
    end
    if (packet.size() != 12 + length + 4)
      fail($sformatf("channel %0d source %0d is %0d bytes, expected %0d", c, p, packet.size(), 12 + length + 4));
    else begin
      if (packet[0] != 8'h80) fail($sformatf("channel %0d source %0d byte 0 is %02h", c, p, packet[0]));
      if (field(2, 2) != p) fail($sformatf("channel %0d source %0d sequence number %0d", c, p, field(2, 2)));
      if (field(4, 4) != p * TS_STEP) fail($sformatf("channel %0d source %0d timestamp %0d", c, p, field(4, 4)));
      for (int k = 0; k < length; k++) if (packet[12 + k] != payload_byte(c, p, k)) bad++;
      if (bad) fail($sformatf("channel %0d source %0d has %0d wrong payload bytes", c, p, bad));
      if (field(12 + length, 4) != p) fail($sformatf("channel %0d source %0d ESI %0d", c, p, field(12 + length, 4)));
    end
    if (user) fail($sformatf("channel %0d source %0d ended with eg_tuser", c, p));
    note($sformatf("egress: channel %0d source %0d, %0d bytes, sequence %0d, ESI %0d, %0d payload bytes wrong",
                   c, p, packet.size(), field(2, 2), packet.size() >= 4 ? field(packet.size() - 4, 4) : -1, bad));
    sources_seen[c]++;
  endfunction

  // Repair r of a channel follows source 2r + 1 and covers ESI 0 up to it with repair key r (ratio 2, DT 15)
  function automatic void check_repair(int c);
    int r = repairs_seen[c];
    int last = RATIO * r + RATIO - 1;
    if (sources_seen[c] != last + 1)
      fail($sformatf("channel %0d repair %0d after %0d source packets", c, r, sources_seen[c]));
    if (packet.size() != 1508) fail($sformatf("channel %0d repair is %0d bytes, expected 1508", c, packet.size()));
    else if (packet[0] != 8'h80 || field(2, 2) != r || field(4, 4) != last * TS_STEP || field(12, 2) != r
             || packet[14] != 8'hF0 || packet[15] != last + 1 || field(16, 4) != 0)
      fail($sformatf("channel %0d repair %0d header %p", c, r, packet[0:19]));
    note($sformatf("egress: channel %0d repair %0d, %0d bytes, NSS %0d, FSS_ESI %0d", c, r, packet.size(), packet[15],
                   field(16, 4)));
    repairs_seen[c]++;
  endfunction

  // Egress sink, always ready, so every beat valid at a falling edge transfers at the next rising edge
  always @(negedge core_clk) begin
    if (eg_tvalid === 1'b1) begin
      for (int lane = 0; lane < 16; lane++) if (eg_tkeep[lane]) packet.push_back(eg_tdata[8 * lane +: 8]);
      if (eg_tlast) begin
        int source_channel;
        int repair_channel;
        egress_packets++;
        source_channel = packet.size() >= 20 && packet[1] == 8'd96 ? channel_of(field(8, 4), 32'h5500_0000) : -1;
        repair_channel = packet.size() >= 20 && packet[1] == 8'd97 ? channel_of(field(8, 4), 32'h5A00_0000) : -1;
        if (source_channel >= 0) check_source(source_channel, eg_tuser);
        else if (repair_channel >= 0) check_repair(repair_channel);
        else fail($sformatf("egress packet of %0d bytes with header %p", packet.size(), packet[0:11]));
        packet.delete();
      end
    end else if (eg_tvalid !== 1'b0 && core_rst_n === 1'b1 && cycle > 200) begin
      fail($sformatf("eg_tvalid is %b", eg_tvalid));
    end
  end

  task automatic run_traffic();
    logic [31:0] data;
    int waited = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      apb_write(channel_register(c, CH_SSRC), 32'h5500_0000 + c);
      apb_write(channel_register(c, CH_REPAIR_SSRC), 32'h5A00_0000 + c);
      apb_write(channel_register(c, CH_TS_STEP), TS_STEP);
    end
    apb_write(REG_CTRL, 32'hf);
    do apb_read(REG_STATUS, data); while (data[1] && ++waited < 50);
    if (data[1]) fail($sformatf("configuration still in transfer, STATUS %08h", data));

    note($sformatf("traffic: %0d packets on each channel, ratio %0d", PACKETS, RATIO));
    for (int c = 0; c < CHANNELS; c++) begin
      fork
        automatic int channel = c;
        for (int p = 0; p < PACKETS; p++) send_packet(channel, p);
      join_none
    end
    wait fork;

    waited = 0;
    while (waited < 30000) begin
      bit complete = 1;
      for (int c = 0; c < CHANNELS; c++) if (sources_seen[c] < PACKETS || repairs_seen[c] < PACKETS / RATIO) complete = 0;
      if (complete) break;
      @(posedge core_clk);
      waited++;
    end
    repeat (200) @(posedge core_clk);
    for (int c = 0; c < CHANNELS; c++) begin
      if (sources_seen[c] != PACKETS || repairs_seen[c] != PACKETS / RATIO)
        fail($sformatf("channel %0d: %0d source and %0d repair packets left, expected %0d and %0d", c, sources_seen[c],
                       repairs_seen[c], PACKETS, PACKETS / RATIO));
      apb_read(channel_register(c, CH_SOURCE_COUNT), data);
      if (data !== PACKETS) fail($sformatf("CH_SOURCE_COUNT of channel %0d is %0d", c, data));
      apb_read(channel_register(c, CH_REPAIR_COUNT), data);
      if (data !== PACKETS / RATIO) fail($sformatf("CH_REPAIR_COUNT of channel %0d is %0d", c, data));
    end
    note($sformatf("traffic: %0d packets left on eg_*", egress_packets));

    // The flags of the last run stay until the next start
    apb_read(REG_BIST_FAIL, data);
    note($sformatf("BIST_FAIL read through APB: %05h", data[19:0]));
    if (data !== 32'(expected_fail[2]))
      fail($sformatf("BIST_FAIL is %08h, expected %08h", data, 32'(expected_fail[2])));
  endtask

`ifdef STUCK_MEMORY
  // Stuck-at-0 read data bit of one SRAM, for the fault runs only
  typedef enum {STUCK, FREE, BIST_PORT_DONE} fault_action_t;

  `define STUCK_CASE(number, macro, dout, bist_enable) \
    number: case (action) \
      STUCK: force macro .dout[`STUCK_BIT] = 1'b0; \
      FREE: release macro .dout[`STUCK_BIT]; \
      BIST_PORT_DONE: begin \
        wait (macro .bist_enable === 1'b1); \
        wait (macro .bist_enable === 1'b0); \
      end \
    endcase

  task automatic fault(fault_action_t action);
    case (`STUCK_MEMORY)
      `STUCK_CASE(0, dut.u_channel0.\g_bank[0].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(1, dut.u_channel0.\g_bank[1].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(2, dut.u_channel0.\g_bank[2].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(3, dut.u_channel0.\g_bank[3].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(4, dut.u_channel1.\g_bank[0].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(5, dut.u_channel1.\g_bank[1].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(6, dut.u_channel1.\g_bank[2].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(7, dut.u_channel1.\g_bank[3].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(8, dut.u_channel2.\g_bank[0].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(9, dut.u_channel2.\g_bank[1].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(10, dut.u_channel2.\g_bank[2].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(11, dut.u_channel2.\g_bank[3].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(12, dut.u_channel3.\g_bank[0].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(13, dut.u_channel3.\g_bank[1].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(14, dut.u_channel3.\g_bank[2].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(15, dut.u_channel3.\g_bank[3].u_bank.u_macro , A_DOUT, A_BIST_EN)
      `STUCK_CASE(16, dut.\u_egress_fifo.g_slice[0].u_ram.u_macro , B_DOUT, B_BIST_EN)
      `STUCK_CASE(17, dut.\u_egress_fifo.g_slice[1].u_ram.u_macro , B_DOUT, B_BIST_EN)
      `STUCK_CASE(18, dut.\u_egress_fifo.g_slice[2].u_ram.u_macro , B_DOUT, B_BIST_EN)
      `STUCK_CASE(19, dut.\u_egress_fifo.g_slice[3].u_ram.u_macro , B_DOUT, B_BIST_EN)
      default: fail($sformatf("no SRAM number %0d", `STUCK_MEMORY));
    endcase
  endtask
`endif

  // Sequence
  initial begin
    logic [63:0] captured;
    int expect_memory;

    expect_memory = -1;
`ifdef STUCK_MEMORY
    expect_memory = `STUCK_MEMORY;
`endif
    // A plusarg names the SRAM that must fail, in place of the one the run holds stuck
    void'($value$plusargs("expect_memory=%d", expect_memory));
    if (expect_memory >= 0) begin
      expected_fail[2][expect_memory] = 1'b1;
`ifndef STUCK_FUNCTIONAL_PASS
      expected_fail[1][expect_memory] = 1'b1;
`endif
    end
    for (int c = 0; c < CHANNELS; c++) begin
      sources_seen[c] = 0;
      repairs_seen[c] = 0;
    end

    note($sformatf("core clock %0.2f ns, pclk %0.1f ns, tck %0.1f ns, APB idle until the runs have ended",
                   CORE_PERIOD, APB_PERIOD, TAP_PERIOD));
    note($sformatf("expected failing SRAMs: run 1 %05h, run 2 %05h", expected_fail[1], expected_fail[2]));
`ifdef STUCK_MEMORY
`ifdef STUCK_FUNCTIONAL_PASS
    // Hold the bit only from the end of the second run's BIST port pass, so that only the functional pass sees it
    note($sformatf("fault: %s, read data bit %0d stuck at 0 in the functional-port pass of run 2",
                   memory_name(`STUCK_MEMORY), `STUCK_BIT));
`else
    note($sformatf("fault: %s, read data bit %0d stuck at 0", memory_name(`STUCK_MEMORY), `STUCK_BIT));
    fault(STUCK);
`endif
`endif

    reset_all();
    note("resets released");

    // Test-Logic-Reset selects IDCODE, and TMS low moves to Run-Test/Idle
    tap_move(1'b0);
    tap_scan(0, 32, '0, captured);
    note($sformatf("IDCODE %08h", captured[31:0]));
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE is %08h, expected %08h", captured[31:0], IDCODE_VALUE));

    // CTRL is 0 after presetn, so every channel is disabled and the core takes the start
    tap_instruction(IR_MBIST_STATUS);
    tap_scan(0, 23, '0, captured);
    note($sformatf("MBIST_STATUS before the first run %06h", captured[22:0]));
    if (captured[22:0] !== 23'h0) fail($sformatf("MBIST_STATUS is %06h before any run", captured[22:0]));

    run_bist(1, 1'b0);
`ifdef STUCK_FUNCTIONAL_PASS
    fork
      begin
        fault(BIST_PORT_DONE);
        fault(STUCK);
        note("fault: BIST port pass of run 2 over, bit now stuck");
      end
    join_none
`endif
    run_bist(2, 1'b1);

`ifdef STUCK_MEMORY
    // Release the fault so that the traffic shows only whether the runs left the block working.
    // With +keep_fault the traffic meets the stuck bit, which the packet checks must see.
    if (!$test$plusargs("keep_fault")) begin
      fault(FREE);
      note("fault released");
    end
`endif
    run_traffic();

    if (errors == 0) note("PASS");
    else begin
      note($sformatf("FAIL, %0d errors", errors));
      $error("bist_tap failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog: the test did not end within 2 ms");
    note($sformatf("FAIL, %0d errors", errors));
    $error("bist_tap failed");
    $finish;
  end

endmodule
