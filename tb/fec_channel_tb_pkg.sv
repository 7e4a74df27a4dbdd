// Channel partition reference model

package fec_channel_tb_pkg;
  import lanier_fec_tb_pkg::bench_random;
  import lanier_fec_tb_pkg::gf_table;
  import lanier_fec_tb_pkg::gf_ready;
  import lanier_fec_tb_pkg::gf_build;
  import lanier_fec_tb_pkg::coding_coefficients;

  localparam int MIN_ADU = 13;
  localparam int MAX_ADU = 1484;
  localparam int RTP_BYTES = 12;
  localparam int SYMBOL_BYTES = 1488;
  localparam int SYMBOL_WORDS = 186;
  localparam int WINDOW_SLOTS = 8;

  // out_tuser after a reset: ESI field all ones
  localparam logic [65:0] RESET_USER = {32'd0, 32'hFFFF_FFFF, 2'b00};

  // One ADU on in_*, with the settings its first beat carries
  class adu_packet;
    byte unsigned data [];
    bit early;
    logic [3:0] ratio = 4'd2;
    logic [3:0] dt = 4'd15;
    logic [7:0] flow;
    bit clear;
    int unsigned esi;
    int group_flow;
    longint beat_cycle [];

    function new(int length);
      data = new[length];
      beat_cycle = new[(length + 7) / 8];
    endfunction

    function int length();
      return data.size();
    endfunction

    function int beats();
      return (data.size() + 7) / 8;
    endfunction

    function int beat_bytes(int beat);
      int left = data.size() - 8 * beat;
      return left > 8 ? 8 : left;
    endfunction

    function logic [63:0] word(int beat);
      logic [63:0] value = '0;
      for (int i = 0; i < beat_bytes(beat); i++) value[8 * i +: 8] = data[8 * beat + i];
      return value;
    endfunction

    function logic [7:0] keep(int beat);
      return 8'((16'd1 << beat_bytes(beat)) - 1);
    endfunction

    // in_tuser of one beat
    function logic [17:0] user(int beat);
      logic [17:0] value = '0;
      if (beat == 0) value[17:1] = {clear, flow, dt, ratio};
      if (beat == beats() - 1) value[0] = early;
      return value;
    endfunction
  endclass

  // One packet expected on out_*
  class out_packet;
    bit repair;
    adu_packet source;
    int unsigned fss;
    int unsigned key;
    int dt;
    int nss;
    logic [63:0] symbol [];

    function int beats();
      return repair ? SYMBOL_WORDS : source.beats();
    endfunction

    function int length();
      return repair ? SYMBOL_BYTES : source.length();
    endfunction

    function logic [63:0] word(int beat);
      return repair ? symbol[beat] : source.word(beat);
    endfunction

    function logic [7:0] keep(int beat);
      return repair ? 8'hFF : source.keep(beat);
    endfunction

    function bit last(int beat);
      return beat == beats() - 1;
    endfunction

    function logic [65:0] user(int beat);
      logic [65:0] value = '0;
      if (repair) begin
        value[0] = 1'b1;
        value[33:2] = fss;
        value[49:34] = 16'(key);
        value[53:50] = 4'(dt);
        value[65:54] = 12'(nss);
      end else begin
        value[1] = source.early && last(beat);
        value[33:2] = source.esi;
      end
      return value;
    endfunction

    function string name();
      return repair ? $sformatf("repair FSS %0d NSS %0d key %0d", fss, nss, key) : $sformatf("source ESI %0d (%0d bytes)", source.esi, source.length());
    endfunction
  endclass

  // ESIs, groups, window and repairs of one partition since its reset
  class channel_model;
    int unsigned esi;
    int unsigned next_key;
    int group_count;
    int group_size;
    int group_dt;
    int group_flow;
    int stored;
    adu_packet by_esi [int unsigned];
    out_packet expected [$];
    int sources;
    int repairs;
    int clears;
    int drops;

    function new();
      reset();
    endfunction

    function void reset();
      esi = 0;
      next_key = 0;
      group_count = 0;
      group_size = 2;
      group_dt = 15;
      group_flow = 0;
      stored = 0;
      by_esi.delete();
      expected.delete();
    endfunction

    static function int clamp_ratio(int ratio);
      if (ratio < 2) return 2;
      if (ratio > 10) return 10;
      return ratio;
    endfunction

    // Take an ADU at its first handshake
    function void accept(adu_packet packet);
      out_packet source = new();
      if (packet.clear) begin
        stored = 0;
        clears++;
        if (group_count != 0) drops++;
        group_count = 0;
      end
      if (group_count == 0) begin
        group_size = clamp_ratio(int'(packet.ratio));
        group_dt = int'(packet.dt);
        group_flow = int'(packet.flow);
      end
      packet.esi = esi;
      packet.group_flow = group_flow;
      by_esi[esi] = packet;
      if (by_esi.exists(esi - 32)) by_esi.delete(esi - 32);
      source.repair = 0;
      source.source = packet;
      expected.push_back(source);
      sources++;
      if (stored < WINDOW_SLOTS) stored++;
      group_count++;
      if (group_count == group_size) begin
        out_packet repair = new();
        repair.repair = 1;
        repair.key = next_key;
        repair.dt = group_dt;
        repair.nss = stored;
        repair.fss = esi - stored + 1;
        expected.push_back(repair);
        repairs++;
        next_key = (next_key + 1) & 16'hFFFF;
        group_count = 0;
      end
      esi++;
    endfunction

    // ADUI byte: flow ID, length, ADU, padding
    function byte unsigned adui_byte(adu_packet packet, int position);
      int length = packet.length();
      if (position == 0) return byte'(packet.group_flow);
      if (position == 1) return byte'(length >> 8);
      if (position == 2) return byte'(length);
      if (position < 3 + length) return packet.data[position - 3];
      return 0;
    endfunction

    // Repair symbol over its window, when the repair reaches out_*
    function void build_symbol(out_packet repair);
      byte unsigned coefficients [WINDOW_SLOTS];
      byte unsigned symbol [SYMBOL_BYTES];
      if (!gf_ready) gf_build();
      coding_coefficients(repair.key, repair.dt, repair.nss, coefficients);
      foreach (symbol[j]) symbol[j] = 0;
      for (int i = 0; i < repair.nss; i++) begin
        adu_packet packet = by_esi[repair.fss + i];
        if (coefficients[i] != 0) begin
          for (int j = 0; j < 3 + packet.length(); j++) symbol[j] ^= gf_table[coefficients[i]][adui_byte(packet, j)];
        end
      end
      repair.symbol = new[SYMBOL_WORDS];
      for (int w = 0; w < SYMBOL_WORDS; w++) begin
        for (int b = 0; b < 8; b++) repair.symbol[w][8 * b +: 8] = symbol[8 * w + b];
      end
    endfunction
  endclass

  // The eight entries of the output queue. The entry next in line shows on
  // out_* while out_tvalid is 0.
  class output_queue;
    logic [72:0] entry [8];
    int head;

    function new();
      foreach (entry[i]) entry[i] = '0;
      head = 0;
    endfunction

    function logic [72:0] shown();
      return entry[head];
    endfunction

    function void push(logic [72:0] beat);
      entry[head] = beat;
      head = (head + 1) % 8;
    endfunction
  endclass

  // One packet of this channel in its egress queue
  class egress_entry;
    int total;
    int queued;
    bit stored;
    bit repair;
    bit complete;
  endclass

endpackage
