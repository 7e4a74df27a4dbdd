// Reference model of the encapsulator

package lanier_fec_tb_pkg;

  localparam int CHANNELS = 4;
  localparam int SLOTS = 8;
  localparam int MAX_PAYLOAD = 1472;
  localparam int HEADER_BYTES = 12;
  localparam int SYMBOL_BYTES = 1488;
  localparam int REPAIR_BYTES = HEADER_BYTES + 8 + SYMBOL_BYTES;

  // Bench random numbers
  // An own generator keeps the stimulus equal in every simulator and independent of $urandom seeding.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int below(int count);
      if (count <= 1) return 0;
      return int'(next() % count);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
  function automatic byte unsigned gf_multiply(byte unsigned a, byte unsigned b);
    byte unsigned product = 0;
    byte unsigned term = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) product ^= term;
      term = term[7] ? byte'((term << 1) ^ 8'h1D) : byte'(term << 1);
    end
    return product;
  endfunction

  byte unsigned gf_table [256][256];
  bit gf_ready = 0;

  function automatic void gf_build();
    for (int a = 0; a < 256; a++)
      for (int b = 0; b < 256; b++)
        gf_table[a][b] = gf_multiply(byte'(a), byte'(b));
    gf_ready = 1;
  endfunction

  // TinyMT32 of RFC 8682 with the parameters that RFC 8681 uses
  class tinymt32;
    int unsigned status [4];
    localparam int unsigned MAT1 = 32'h8f70_11ee;
    localparam int unsigned MAT2 = 32'hfc78_ff1f;
    localparam int unsigned TMAT = 32'h3793_fdff;

    function void init(int unsigned seed);
      status[0] = seed;
      status[1] = MAT1;
      status[2] = MAT2;
      status[3] = TMAT;
      for (int i = 1; i < 8; i++) begin
        int unsigned previous = status[(i - 1) & 3];
        status[i & 3] ^= i + 32'd1812433253 * (previous ^ (previous >> 30));
      end
      if ((status[0] & 32'h7fff_ffff) == 0 && status[1] == 0 && status[2] == 0 && status[3] == 0) begin
        status[0] = 32'h54;
        status[1] = 32'h49;
        status[2] = 32'h4e;
        status[3] = 32'h59;
      end
      for (int i = 0; i < 8; i++) next_state();
    endfunction

    function void next_state();
      int unsigned x;
      int unsigned y;
      y = status[3];
      x = (status[0] & 32'h7fff_ffff) ^ status[1] ^ status[2];
      x ^= x << 1;
      y ^= (y >> 1) ^ x;
      status[0] = status[1];
      status[1] = status[2];
      status[2] = x ^ (y << 10);
      status[3] = y;
      if (y[0]) begin
        status[1] ^= MAT1;
        status[2] ^= MAT2;
      end
    endfunction

    function int unsigned temper();
      int unsigned t0;
      int unsigned t1;
      t0 = status[3];
      t1 = status[0] + (status[2] >> 8);
      t0 ^= t1;
      if (t1[0]) t0 ^= TMAT;
      return t0;
    endfunction

    function int unsigned generate_word();
      next_state();
      return temper();
    endfunction
  endclass

  // Coding coefficients of RFC 8681, Section 3.6, with m = 8
  function automatic void coding_coefficients(int unsigned repair_key, int unsigned dt, int count,
                                              output byte unsigned coefficients [SLOTS]);
    tinymt32 generator = new();
    generator.init(repair_key & 32'hffff);
    for (int i = 0; i < SLOTS; i++) coefficients[i] = 0;
    for (int i = 0; i < count; i++) begin
      if (dt == 15 || (generator.generate_word() & 32'hf) <= dt) begin
        do begin
          coefficients[i] = byte'(generator.generate_word() & 32'hff);
        end while (coefficients[i] == 0);
      end else begin
        coefficients[i] = 0;
      end
    end
  endfunction

  // One mapper packet and what the ingress framer is expected to make of it
  localparam int FATE_NORMAL = 0;
  localparam int FATE_TRUNCATED = 1;
  localparam int FATE_STALLED = 2;
  localparam int FATE_SWALLOWED = 3;

  typedef class expected_packet;

  class mapper_packet;
    byte unsigned payload [];
    int start_delay;
    int stall_beat = -1;
    int stall_cycles;
    bit omit_tlast;
    int fate = FATE_NORMAL;
    int model_length;
    bit model_error;
    bit timed;
    longint first_cycle;
    expected_packet made;

    function int beats();
      return (payload.size() + 7) / 8;
    endfunction

    function int beat_bytes(int beat);
      int left = payload.size() - 8 * beat;
      return left > 8 ? 8 : left;
    endfunction
  endclass

  // One packet expected on the egress stream
  class expected_packet;
    byte unsigned data [];
    bit repair;
    bit error;
    int channel;
    int unsigned esi;
    int number;
    longint ingress_cycle;
    longint ingress_last_cycle = -1;
    bit timed;
    int repair_pt [$];
    int unsigned repair_ssrc [$];

    // Repair header fields are taken when the repair leaves, so a change in flight allows either value
    function void allow_repair_fields(int pt, int unsigned ssrc);
      if (!repair) return;
      foreach (repair_pt[i]) if (repair_pt[i] == pt && repair_ssrc[i] == ssrc) return;
      repair_pt.push_back(pt);
      repair_ssrc.push_back(ssrc);
    endfunction

    function bit agrees(const ref byte unsigned received [], input bit received_error);
      int size = data.size();
      if (received.size() != size || received_error != error) return 0;
      for (int i = 0; i < size; i++) begin
        if (received[i] != data[i] && !(repair && (i == 1 || (i >= 8 && i < 12)))) return 0;
      end
      if (!repair) return 1;
      foreach (repair_pt[i]) begin
        if (received[1] == byte'(repair_pt[i])
            && {received[8], received[9], received[10], received[11]} == repair_ssrc[i]) return 1;
      end
      return 0;
    endfunction

    function bit same_stream(const ref byte unsigned received []);
      logic [31:0] ssrc;
      if (received.size() < 12) return 0;
      ssrc = {received[8], received[9], received[10], received[11]};
      if (!repair) return ssrc == {data[8], data[9], data[10], data[11]};
      foreach (repair_ssrc[i]) if (ssrc == repair_ssrc[i]) return 1;
      return 0;
    endfunction
  endclass

  // One channel: configuration as the core holds it, counters, window and the packets still to come
  class channel_model;
    int index;

    int ratio = 2;
    int dt = 15;
    int flow = 0;
    int source_pt = 96;
    int repair_pt = 97;
    int unsigned ssrc = 0;
    int unsigned repair_ssrc = 0;
    int unsigned ts_step = 0;

    int unsigned esi;
    int unsigned timestamp;
    int unsigned source_sequence;
    int unsigned repair_sequence;
    int unsigned repair_key;
    int group_count;
    int group_ratio;
    int group_dt;
    int group_flow;
    int stored;
    bit clear_due;
    int unsigned last_timestamp;
    byte unsigned slot_adu [SLOTS][];
    int slot_flow [SLOTS];

    expected_packet queue [$];
    int source_made;
    int repair_made;
    int error_made;

    function new(int channel_index);
      index = channel_index;
      reset_state();
    endfunction

    function void reset_state();
      esi = 0;
      timestamp = 0;
      source_sequence = 0;
      repair_sequence = 0;
      repair_key = 0;
      group_count = 0;
      stored = 0;
      clear_due = 0;
      queue.delete();
      for (int s = 0; s < SLOTS; s++) begin
        slot_adu[s] = new[0];
        slot_flow[s] = 0;
      end
    endfunction

    // A clear takes effect at the next packet boundary and drops the group in progress
    function void clear_window();
      clear_due = 1;
    endfunction

    function void allow_repair_fields();
      foreach (queue[i]) queue[i].allow_repair_fields(repair_pt, repair_ssrc);
    endfunction

    function int clamped_ratio();
      if (ratio < 2) return 2;
      if (ratio > 10) return 10;
      return ratio;
    endfunction

    // Add a source packet of payload bytes; error marks a packet ended early
    function expected_packet add_source(const ref byte unsigned payload [], input int length, input bit error,
                                        input longint cycle);
      expected_packet packet = new();
      int adu_length = HEADER_BYTES + length;
      int slot = int'(esi % SLOTS);

      if (clear_due) begin
        stored = 0;
        group_count = 0;
        clear_due = 0;
      end
      if (group_count == 0) begin
        group_ratio = clamped_ratio();
        group_dt = dt;
        group_flow = flow;
      end

      packet.channel = index;
      packet.repair = 0;
      packet.error = error;
      packet.esi = esi;
      packet.number = source_made + repair_made;
      packet.ingress_cycle = cycle;
      packet.data = new[adu_length + 4];
      packet.data[0] = 8'h80;
      packet.data[1] = byte'(source_pt & 8'h7f);
      packet.data[2] = byte'(source_sequence >> 8);
      packet.data[3] = byte'(source_sequence);
      for (int i = 0; i < 4; i++) packet.data[4 + i] = byte'(timestamp >> (24 - 8 * i));
      for (int i = 0; i < 4; i++) packet.data[8 + i] = byte'(ssrc >> (24 - 8 * i));
      for (int i = 0; i < length; i++) packet.data[HEADER_BYTES + i] = payload[i];
      for (int i = 0; i < 4; i++) packet.data[adu_length + i] = byte'(esi >> (24 - 8 * i));
      queue.push_back(packet);
      source_made++;
      if (error) error_made++;

      // store in the window
      slot_adu[slot] = new[adu_length];
      for (int i = 0; i < adu_length; i++) slot_adu[slot][i] = packet.data[i];
      slot_flow[slot] = group_flow;
      if (stored < SLOTS) stored++;

      last_timestamp = timestamp;
      timestamp += ts_step;
      source_sequence = (source_sequence + 1) & 16'hffff;
      esi++;
      group_count++;

      if (group_count >= group_ratio) begin
        add_repair(cycle);
        group_count = 0;
      end
      return packet;
    endfunction

    function byte unsigned adui_byte(int slot, int position);
      int length = slot_adu[slot].size();
      if (position == 0) return byte'(slot_flow[slot]);
      if (position == 1) return byte'(length >> 8);
      if (position == 2) return byte'(length);
      if (position < 3 + length) return slot_adu[slot][position - 3];
      return 0;
    endfunction

    function void add_repair(longint cycle);
      expected_packet packet = new();
      byte unsigned coefficients [SLOTS];
      int unsigned last_esi = esi - 1;
      int nss = stored;
      int unsigned first_esi = last_esi - nss + 1;

      coding_coefficients(repair_key, group_dt, nss, coefficients);

      packet.channel = index;
      packet.repair = 1;
      packet.error = 0;
      packet.esi = first_esi;
      packet.number = source_made + repair_made;
      packet.ingress_cycle = cycle;
      packet.data = new[REPAIR_BYTES];
      packet.data[0] = 8'h80;
      packet.data[1] = byte'(repair_pt & 8'h7f);
      packet.data[2] = byte'(repair_sequence >> 8);
      packet.data[3] = byte'(repair_sequence);
      for (int i = 0; i < 4; i++) packet.data[4 + i] = byte'(last_timestamp >> (24 - 8 * i));
      for (int i = 0; i < 4; i++) packet.data[8 + i] = byte'(repair_ssrc >> (24 - 8 * i));
      packet.data[12] = byte'(repair_key >> 8);
      packet.data[13] = byte'(repair_key);
      packet.data[14] = byte'(((group_dt & 15) << 4) | ((nss >> 8) & 15));
      packet.data[15] = byte'(nss);
      for (int i = 0; i < 4; i++) packet.data[16 + i] = byte'(first_esi >> (24 - 8 * i));

      // combine the window
      for (int j = 0; j < SYMBOL_BYTES; j++) packet.data[20 + j] = 0;
      for (int i = 0; i < nss; i++) begin
        int slot = int'((first_esi + i) % SLOTS);
        byte unsigned coefficient = coefficients[i];
        if (coefficient != 0) begin
          for (int j = 0; j < SYMBOL_BYTES; j++) begin
            byte unsigned value = adui_byte(slot, j);
            if (value != 0) packet.data[20 + j] ^= gf_table[coefficient][value];
          end
        end
      end

      packet.allow_repair_fields(repair_pt, repair_ssrc);
      queue.push_back(packet);
      repair_made++;
      repair_key = (repair_key + 1) & 16'hffff;
      repair_sequence = (repair_sequence + 1) & 16'hffff;
    endfunction
  endclass

endpackage
