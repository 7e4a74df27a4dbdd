// Lanier-FEC top level

module lanier_fec #(
  parameter logic [31:0] IDCODE = 32'h14C4_6FFF
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n,

  // ingress
  input  logic [63:0]  ing0_tdata,
  input  logic [7:0]   ing0_tkeep,
  input  logic         ing0_tlast,
  input  logic         ing0_tvalid,
  output logic         ing0_tready,
  input  logic [63:0]  ing1_tdata,
  input  logic [7:0]   ing1_tkeep,
  input  logic         ing1_tlast,
  input  logic         ing1_tvalid,
  output logic         ing1_tready,
  input  logic [63:0]  ing2_tdata,
  input  logic [7:0]   ing2_tkeep,
  input  logic         ing2_tlast,
  input  logic         ing2_tvalid,
  output logic         ing2_tready,
  input  logic [63:0]  ing3_tdata,
  input  logic [7:0]   ing3_tkeep,
  input  logic         ing3_tlast,
  input  logic         ing3_tvalid,
  output logic         ing3_tready,

  // egress
  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic         eg_tlast,
  output logic         eg_tuser,
  output logic         eg_tvalid,
  input  logic         eg_tready,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // JTAG
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int CHANNELS = 4;

  // resets
  logic       core_reset_n;
  logic       apb_reset_n;
  logic [3:0] ingress_stage;
  logic [3:0] partition_stage;
  logic       egress_stage;
  logic       fifo_stage;
  logic       control_stage;
  logic [3:0] ingress_reset_n;
  logic [3:0] partition_reset_n;
  logic       egress_reset_n;
  logic       fifo_reset_n;
  logic       control_reset_n;

  // ingress pins as arrays
  logic [CHANNELS-1:0][63:0] ing_tdata;
  logic [CHANNELS-1:0][7:0]  ing_tkeep;
  logic [CHANNELS-1:0]       ing_tlast;
  logic [CHANNELS-1:0]       ing_tvalid;
  logic [CHANNELS-1:0]       ing_tready;

  // ingress framer to partition
  logic [CHANNELS-1:0][63:0] in_tdata;
  logic [CHANNELS-1:0][7:0]  in_tkeep;
  logic [CHANNELS-1:0]       in_tlast;
  logic [CHANNELS-1:0][17:0] in_tuser;
  logic [CHANNELS-1:0]       in_tvalid;
  logic [CHANNELS-1:0]       in_tready;

  // partition to egress framer
  logic [CHANNELS-1:0][63:0] out_tdata;
  logic [CHANNELS-1:0][7:0]  out_tkeep;
  logic [CHANNELS-1:0]       out_tlast;
  logic [CHANNELS-1:0][65:0] out_tuser;
  logic [CHANNELS-1:0]       out_tvalid;
  logic [CHANNELS-1:0]       out_tready;
  logic [CHANNELS-1:0]       out_stored;
  logic [CHANNELS-1:0][10:0] out_bytes;
  logic [CHANNELS-1:0]       out_idle;

  // egress framer to FIFO and merge
  logic [CHANNELS-1:0][127:0] word_data;
  logic [CHANNELS-1:0][3:0]   word_end;
  logic [CHANNELS-1:0]        word_last;
  logic [CHANNELS-1:0]        word_error;
  logic [CHANNELS-1:0]        word_valid;
  logic [CHANNELS-1:0]        word_ready;
  logic [CHANNELS-1:0]        bypass_take;
  logic [CHANNELS-1:0]        packet_active;
  logic [CHANNELS-1:0]        packet_repair;
  logic [CHANNELS-1:0]        packet_stored;
  logic [CHANNELS-1:0][6:0]   packet_words;
  logic [CHANNELS-1:0]        channel_idle;

  // FIFO to merge
  logic [CHANNELS-1:0][6:0]  queue_count;
  logic [CHANNELS-1:0]       queue_complete;
  logic [CHANNELS-1:0]       queue_complete_repair;
  logic [CHANNELS-1:0]       queue_head_last;
  logic                      priority_valid;
  logic [1:0]                priority_queue;
  logic                      read_request;
  logic [1:0]                read_queue;
  logic                      read_valid;
  logic [127:0]              read_data;
  logic                      read_last;
  logic [3:0]                read_end;
  logic                      read_error;

  // counters
  logic [CHANNELS-1:0][31:0] source_count;
  logic [CHANNELS-1:0][31:0] repair_count;
  logic [CHANNELS-1:0][31:0] error_count;

  // registers in the pclk domain
  logic [3:0]       reg_enable;
  logic [3:0][3:0]  reg_ratio;
  logic [3:0][3:0]  reg_dt;
  logic [3:0][7:0]  reg_flow_id;
  logic [3:0][6:0]  reg_source_pt;
  logic [3:0][6:0]  reg_repair_pt;
  logic [3:0][31:0] reg_source_ssrc;
  logic [3:0][31:0] reg_repair_ssrc;
  logic [3:0][31:0] reg_ts_step;
  logic [3:0][15:0] reg_stall_limit;
  logic             config_write;
  logic [3:0]       clear_request;
  logic             bist_request;
  logic             bist_functional;
  logic             status_request;
  logic [3:0]       status_select;
  logic             status_valid;
  logic             status_aborted;
  logic             status_config;
  logic [31:0]      status_counter;
  logic [22:0]      status_bist;
  logic             core_in_reset;
  logic             config_in_flight;
  logic             bist_in_flight;

  // configuration in the core domain
  logic [3:0]       cfg_enable;
  logic [3:0][3:0]  cfg_ratio;
  logic [3:0][3:0]  cfg_dt;
  logic [3:0][7:0]  cfg_flow_id;
  logic [3:0][6:0]  cfg_source_pt;
  logic [3:0][6:0]  cfg_repair_pt;
  logic [3:0][31:0] cfg_source_ssrc;
  logic [3:0][31:0] cfg_repair_ssrc;
  logic [3:0][31:0] cfg_ts_step;
  logic [3:0][15:0] cfg_stall_limit;
  logic [3:0]       cfg_clear;
  logic [3:0]       channel_enable;
  logic [3:0]       window_clear;

  // memory BIST
  logic             apb_bist_start;
  logic             apb_bist_functional;
  logic             tap_bist_start;
  logic             tap_bist_functional;
  logic             bist_start;
  logic             bist_functional_pass;
  logic             bist_busy;
  logic             bist_clear;
  logic [22:0]      bist_status;
  logic [4:0]       controller_busy;
  logic [4:0]       controller_done;
  logic [19:0]      memory_fail;
  logic             drained;
  logic             drained_now;
  logic [3:0]       drained_cycles;

  logic             bank_bist_busy;
  logic             bank_bist_done;
  logic             bank_mbist_en;
  logic             bank_mbist_valid;
  logic             bank_mbist_write;
  logic [8:0]       bank_mbist_addr;
  logic             bank_mbist_data;
  logic             bank_mbist_port;
  logic             bank_mbist_fail_clear;

  logic [CHANNELS-1:0]       mbist_en;
  logic [CHANNELS-1:0]       mbist_valid;
  logic [CHANNELS-1:0]       mbist_write;
  logic [CHANNELS-1:0][8:0]  mbist_addr;
  logic [CHANNELS-1:0]       mbist_data;
  logic [CHANNELS-1:0]       mbist_port;
  logic [CHANNELS-1:0]       mbist_fail_clear;
  logic [CHANNELS-1:0][3:0]  mbist_fail;

  // partition chains, two at the head of each top chain
  logic [CHANNELS-1:0][3:0]  partition_scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHANNELS-1:0][3:0]  partition_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic             fifo_mbist_en;
  logic             fifo_mbist_valid;
  logic             fifo_mbist_write;
  logic [7:0]       fifo_mbist_addr;
  logic             fifo_mbist_data;
  logic             fifo_mbist_port;
  logic             fifo_mbist_fail_clear;
  logic [3:0]       fifo_mbist_fail;

  // Release the core and APB resets on their own clocks. The TAP takes
  // trst_n directly, as IEEE 1149.1 describes, and trst_n is timed to tck.
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // Retime the synchronized core reset once for each region of the floorplan.
  // The stages release together, one cycle after the synchronizer, so every
  // region leaves reset in the same cycle, and each stage drives a short tree
  // in its own region instead of one tree across the die.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ingress_stage   <= '0;
      partition_stage <= '0;
      egress_stage    <= 1'b0;
      fifo_stage      <= 1'b0;
      control_stage   <= 1'b0;
    end else begin
      ingress_stage   <= '1;
      partition_stage <= '1;
      egress_stage    <= 1'b1;
      fifo_stage      <= 1'b1;
      control_stage   <= 1'b1;
    end
  end

  // Gate each stage with the synchronizer's output as well, so that an assertion of
  // the reset reaches every region at once, whatever state the stages power up in.
  assign ingress_reset_n   = test_mode ? {CHANNELS{core_reset_n}} : ingress_stage & {CHANNELS{core_reset_n}};
  assign partition_reset_n = test_mode ? {CHANNELS{core_reset_n}} : partition_stage & {CHANNELS{core_reset_n}};
  assign egress_reset_n    = test_mode ? core_reset_n : egress_stage & core_reset_n;
  assign fifo_reset_n      = test_mode ? core_reset_n : fifo_stage & core_reset_n;
  assign control_reset_n   = test_mode ? core_reset_n : control_stage & core_reset_n;

  // Gather the ingress pins
  assign ing_tdata  = {ing3_tdata, ing2_tdata, ing1_tdata, ing0_tdata};
  assign ing_tkeep  = {ing3_tkeep, ing2_tkeep, ing1_tkeep, ing0_tkeep};
  assign ing_tlast  = {ing3_tlast, ing2_tlast, ing1_tlast, ing0_tlast};
  assign ing_tvalid = {ing3_tvalid, ing2_tvalid, ing1_tvalid, ing0_tvalid};

  assign ing0_tready = ing_tready[0];
  assign ing1_tready = ing_tready[1];
  assign ing2_tready = ing_tready[2];
  assign ing3_tready = ing_tready[3];

  // Keep every channel disabled while BIST owns the memories
  assign channel_enable = cfg_enable & {CHANNELS{~bist_busy}};
  assign window_clear   = cfg_clear | {CHANNELS{bist_clear}};

  // Channels
  genvar channel;
  generate
    for (channel = 0; channel < CHANNELS; channel++) begin : g_channel
      ingress_framer u_ingress_framer (
        .clk             (core_clk),
        .rst_n           (ingress_reset_n[channel]),
        .cfg_enable      (channel_enable[channel]),
        .cfg_ratio       (cfg_ratio[channel]),
        .cfg_dt          (cfg_dt[channel]),
        .cfg_flow_id     (cfg_flow_id[channel]),
        .cfg_clear       (window_clear[channel]),
        .cfg_source_pt   (cfg_source_pt[channel]),
        .cfg_source_ssrc (cfg_source_ssrc[channel]),
        .cfg_ts_step     (cfg_ts_step[channel]),
        .cfg_stall_limit (cfg_stall_limit[channel]),
        .ing_tdata       (ing_tdata[channel]),
        .ing_tkeep       (ing_tkeep[channel]),
        .ing_tlast       (ing_tlast[channel]),
        .ing_tvalid      (ing_tvalid[channel]),
        .ing_tready      (ing_tready[channel]),
        .in_tdata        (in_tdata[channel]),
        .in_tkeep        (in_tkeep[channel]),
        .in_tlast        (in_tlast[channel]),
        .in_tuser        (in_tuser[channel]),
        .in_tvalid       (in_tvalid[channel]),
        .in_tready       (in_tready[channel])
      );

      egress_framer u_egress_framer (
        .clk             (core_clk),
        .rst_n           (egress_reset_n),
        .cfg_repair_pt   (cfg_repair_pt[channel]),
        .cfg_repair_ssrc (cfg_repair_ssrc[channel]),
        .out_tdata       (out_tdata[channel]),
        .out_tkeep       (out_tkeep[channel]),
        .out_tlast       (out_tlast[channel]),
        .out_tuser       (out_tuser[channel]),
        .out_tvalid      (out_tvalid[channel]),
        .out_tready      (out_tready[channel]),
        .out_stored      (out_stored[channel]),
        .out_bytes       (out_bytes[channel]),
        .out_idle        (out_idle[channel]),
        .word_data       (word_data[channel]),
        .word_end        (word_end[channel]),
        .word_last       (word_last[channel]),
        .word_error      (word_error[channel]),
        .word_valid      (word_valid[channel]),
        .word_ready      (word_ready[channel]),
        .packet_active   (packet_active[channel]),
        .packet_repair   (packet_repair[channel]),
        .packet_stored   (packet_stored[channel]),
        .packet_words    (packet_words[channel]),
        .channel_idle    (channel_idle[channel])
      );
    end
  endgenerate

  // Partitions, named for the floorplan.
  // Each partition synchronizes its reset again. It gets the top's retimed
  // reset rather than the raw port, so it always leaves reset a fixed two
  // cycles after the framers, the configuration and the BIST controller that
  // drive its inputs, never a cycle before them.
  fec_channel u_channel0 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[0]),
    .in_tdata         (in_tdata[0]),
    .in_tkeep         (in_tkeep[0]),
    .in_tlast         (in_tlast[0]),
    .in_tuser         (in_tuser[0]),
    .in_tvalid        (in_tvalid[0]),
    .in_tready        (in_tready[0]),
    .out_tdata        (out_tdata[0]),
    .out_tkeep        (out_tkeep[0]),
    .out_tlast        (out_tlast[0]),
    .out_tuser        (out_tuser[0]),
    .out_tvalid       (out_tvalid[0]),
    .out_tready       (out_tready[0]),
    .out_stored       (out_stored[0]),
    .out_bytes        (out_bytes[0]),
    .out_idle         (out_idle[0]),
    .cfg_enable       (channel_enable[0]),
    .mbist_en         (mbist_en[0]),
    .mbist_valid      (mbist_valid[0]),
    .mbist_write      (mbist_write[0]),
    .mbist_addr       (mbist_addr[0]),
    .mbist_data       (mbist_data[0]),
    .mbist_port       (mbist_port[0]),
    .mbist_fail_clear (mbist_fail_clear[0]),
    .mbist_fail       (mbist_fail[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (partition_scan_in[0]),
    .scan_out         (partition_scan_out[0])
  );

  fec_channel u_channel1 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[1]),
    .in_tdata         (in_tdata[1]),
    .in_tkeep         (in_tkeep[1]),
    .in_tlast         (in_tlast[1]),
    .in_tuser         (in_tuser[1]),
    .in_tvalid        (in_tvalid[1]),
    .in_tready        (in_tready[1]),
    .out_tdata        (out_tdata[1]),
    .out_tkeep        (out_tkeep[1]),
    .out_tlast        (out_tlast[1]),
    .out_tuser        (out_tuser[1]),
    .out_tvalid       (out_tvalid[1]),
    .out_tready       (out_tready[1]),
    .out_stored       (out_stored[1]),
    .out_bytes        (out_bytes[1]),
    .out_idle         (out_idle[1]),
    .cfg_enable       (channel_enable[1]),
    .mbist_en         (mbist_en[1]),
    .mbist_valid      (mbist_valid[1]),
    .mbist_write      (mbist_write[1]),
    .mbist_addr       (mbist_addr[1]),
    .mbist_data       (mbist_data[1]),
    .mbist_port       (mbist_port[1]),
    .mbist_fail_clear (mbist_fail_clear[1]),
    .mbist_fail       (mbist_fail[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (partition_scan_in[1]),
    .scan_out         (partition_scan_out[1])
  );

  fec_channel u_channel2 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[2]),
    .in_tdata         (in_tdata[2]),
    .in_tkeep         (in_tkeep[2]),
    .in_tlast         (in_tlast[2]),
    .in_tuser         (in_tuser[2]),
    .in_tvalid        (in_tvalid[2]),
    .in_tready        (in_tready[2]),
    .out_tdata        (out_tdata[2]),
    .out_tkeep        (out_tkeep[2]),
    .out_tlast        (out_tlast[2]),
    .out_tuser        (out_tuser[2]),
    .out_tvalid       (out_tvalid[2]),
    .out_tready       (out_tready[2]),
    .out_stored       (out_stored[2]),
    .out_bytes        (out_bytes[2]),
    .out_idle         (out_idle[2]),
    .cfg_enable       (channel_enable[2]),
    .mbist_en         (mbist_en[2]),
    .mbist_valid      (mbist_valid[2]),
    .mbist_write      (mbist_write[2]),
    .mbist_addr       (mbist_addr[2]),
    .mbist_data       (mbist_data[2]),
    .mbist_port       (mbist_port[2]),
    .mbist_fail_clear (mbist_fail_clear[2]),
    .mbist_fail       (mbist_fail[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (partition_scan_in[2]),
    .scan_out         (partition_scan_out[2])
  );

  fec_channel u_channel3 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n[3]),
    .in_tdata         (in_tdata[3]),
    .in_tkeep         (in_tkeep[3]),
    .in_tlast         (in_tlast[3]),
    .in_tuser         (in_tuser[3]),
    .in_tvalid        (in_tvalid[3]),
    .in_tready        (in_tready[3]),
    .out_tdata        (out_tdata[3]),
    .out_tkeep        (out_tkeep[3]),
    .out_tlast        (out_tlast[3]),
    .out_tuser        (out_tuser[3]),
    .out_tvalid       (out_tvalid[3]),
    .out_tready       (out_tready[3]),
    .out_stored       (out_stored[3]),
    .out_bytes        (out_bytes[3]),
    .out_idle         (out_idle[3]),
    .cfg_enable       (channel_enable[3]),
    .mbist_en         (mbist_en[3]),
    .mbist_valid      (mbist_valid[3]),
    .mbist_write      (mbist_write[3]),
    .mbist_addr       (mbist_addr[3]),
    .mbist_data       (mbist_data[3]),
    .mbist_port       (mbist_port[3]),
    .mbist_fail_clear (mbist_fail_clear[3]),
    .mbist_fail       (mbist_fail[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (partition_scan_in[3]),
    .scan_out         (partition_scan_out[3])
  );

  // Egress queues and merge; a framer's packet type marks its queued words
  egress_fifo u_egress_fifo (
    .clk                   (core_clk),
    .rst_n                 (fifo_reset_n),
    .test_mode             (test_mode),
    .queue_clear           (bist_clear),
    .word_data             (word_data),
    .word_end              (word_end),
    .word_last             (word_last),
    .word_error            (word_error),
    .word_repair           (packet_repair),
    .word_valid            (word_valid),
    .word_ready            (word_ready),
    .bypass_take           (bypass_take),
    .queue_count           (queue_count),
    .queue_complete        (queue_complete),
    .queue_complete_repair (queue_complete_repair),
    .queue_head_last       (queue_head_last),
    .priority_valid        (priority_valid),
    .priority_queue        (priority_queue),
    .read_request          (read_request),
    .read_queue            (read_queue),
    .read_valid            (read_valid),
    .read_data             (read_data),
    .read_last             (read_last),
    .read_end              (read_end),
    .read_error            (read_error),
    .fifo_mbist_en         (fifo_mbist_en),
    .fifo_mbist_valid      (fifo_mbist_valid),
    .fifo_mbist_write      (fifo_mbist_write),
    .fifo_mbist_addr       (fifo_mbist_addr),
    .fifo_mbist_data       (fifo_mbist_data),
    .fifo_mbist_port       (fifo_mbist_port),
    .fifo_mbist_fail_clear (fifo_mbist_fail_clear),
    .fifo_mbist_fail       (fifo_mbist_fail)
  );

  egress_merge u_egress_merge (
    .clk                   (core_clk),
    .rst_n                 (egress_reset_n),
    .word_data             (word_data),
    .word_end              (word_end),
    .word_last             (word_last),
    .word_error            (word_error),
    .word_valid            (word_valid),
    .bypass_take           (bypass_take),
    .packet_active         (packet_active),
    .packet_repair         (packet_repair),
    .packet_stored         (packet_stored),
    .packet_words          (packet_words),
    .channel_idle          (channel_idle),
    .queue_count           (queue_count),
    .queue_complete        (queue_complete),
    .queue_complete_repair (queue_complete_repair),
    .queue_head_last       (queue_head_last),
    .priority_valid        (priority_valid),
    .priority_queue        (priority_queue),
    .read_request          (read_request),
    .read_queue            (read_queue),
    .read_valid            (read_valid),
    .read_data             (read_data),
    .read_last             (read_last),
    .read_end              (read_end),
    .read_error            (read_error),
    .eg_tdata              (eg_tdata),
    .eg_tkeep              (eg_tkeep),
    .eg_tlast              (eg_tlast),
    .eg_tuser              (eg_tuser),
    .eg_tvalid             (eg_tvalid),
    .eg_tready             (eg_tready),
    .source_count          (source_count),
    .repair_count          (repair_count),
    .error_count           (error_count)
  );

  // Registers and their transfer to the core
  apb_regs u_apb_regs (
    .pclk             (pclk),
    .presetn          (apb_reset_n),
    .paddr            (apb_paddr),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .pwdata           (apb_pwdata),
    .pstrb            (apb_pstrb),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .reg_enable       (reg_enable),
    .reg_ratio        (reg_ratio),
    .reg_dt           (reg_dt),
    .reg_flow_id      (reg_flow_id),
    .reg_source_pt    (reg_source_pt),
    .reg_repair_pt    (reg_repair_pt),
    .reg_source_ssrc  (reg_source_ssrc),
    .reg_repair_ssrc  (reg_repair_ssrc),
    .reg_ts_step      (reg_ts_step),
    .reg_stall_limit  (reg_stall_limit),
    .config_write     (config_write),
    .clear_request    (clear_request),
    .bist_request     (bist_request),
    .bist_functional  (bist_functional),
    .status_request   (status_request),
    .status_select    (status_select),
    .status_valid     (status_valid),
    .status_aborted   (status_aborted),
    .status_config    (status_config),
    .status_counter   (status_counter),
    .status_bist      (status_bist),
    .core_in_reset    (core_in_reset),
    .config_in_flight (config_in_flight),
    .bist_in_flight   (bist_in_flight)
  );

  cfg_sync u_cfg_sync (
    .pclk                 (pclk),
    .presetn              (apb_reset_n),
    .reg_enable           (reg_enable),
    .reg_ratio            (reg_ratio),
    .reg_dt               (reg_dt),
    .reg_flow_id          (reg_flow_id),
    .reg_source_pt        (reg_source_pt),
    .reg_repair_pt        (reg_repair_pt),
    .reg_source_ssrc      (reg_source_ssrc),
    .reg_repair_ssrc      (reg_repair_ssrc),
    .reg_ts_step          (reg_ts_step),
    .reg_stall_limit      (reg_stall_limit),
    .config_write         (config_write),
    .clear_request        (clear_request),
    .bist_request         (bist_request),
    .bist_functional      (bist_functional),
    .status_request       (status_request),
    .status_select        (status_select),
    .status_valid         (status_valid),
    .status_aborted       (status_aborted),
    .status_config        (status_config),
    .status_counter       (status_counter),
    .status_bist          (status_bist),
    .core_in_reset        (core_in_reset),
    .config_in_flight     (config_in_flight),
    .bist_in_flight       (bist_in_flight),
    .core_clk             (core_clk),
    .core_rst_n           (control_reset_n),
    .core_enable          (cfg_enable),
    .core_ratio           (cfg_ratio),
    .core_dt              (cfg_dt),
    .core_flow_id         (cfg_flow_id),
    .core_source_pt       (cfg_source_pt),
    .core_repair_pt       (cfg_repair_pt),
    .core_source_ssrc     (cfg_source_ssrc),
    .core_repair_ssrc     (cfg_repair_ssrc),
    .core_ts_step         (cfg_ts_step),
    .core_stall_limit     (cfg_stall_limit),
    .core_clear           (cfg_clear),
    .core_bist_start      (apb_bist_start),
    .core_bist_functional (apb_bist_functional),
    .core_source_count    (source_count),
    .core_repair_count    (repair_count),
    .core_error_count     (error_count),
    .core_bist_status     (bist_status)
  );

  // Test access port
  jtag_tap #(
    .IDCODE (IDCODE)
  ) u_jtag_tap (
    .tck                  (tck),
    .trst_n               (trst_n),
    .tms                  (tms),
    .tdi                  (tdi),
    .tdo                  (tdo),
    .core_clk             (core_clk),
    .core_rst_n           (control_reset_n),
    .core_bist_start      (tap_bist_start),
    .core_bist_functional (tap_bist_functional),
    .core_bist_status     (bist_status)
  );

  // Call the egress drained once nothing has moved for fifteen cycles,
  // which covers the merge's read pipeline and output registers
  assign drained_now = (&channel_idle) & ~(|in_tvalid) & ~(|packet_active) & ~eg_tvalid
                     & (queue_count == '0);

  always_ff @(posedge core_clk or negedge control_reset_n) begin
    if (!control_reset_n) begin
      drained_cycles <= '0;
    end else if (!drained_now) begin
      drained_cycles <= '0;
    end else if (drained_cycles != 4'd15) begin
      drained_cycles <= drained_cycles + 4'd1;
    end
  end

  assign drained = (drained_cycles == 4'd15);

  // Memory BIST
  mbist_sequencer u_mbist_sequencer (
    .clk              (core_clk),
    .rst_n            (control_reset_n),
    .apb_start        (apb_bist_start),
    .apb_functional   (apb_bist_functional),
    .tap_start        (tap_bist_start),
    .tap_functional   (tap_bist_functional),
    .channels_enabled (|cfg_enable),
    .drained          (drained),
    .start            (bist_start),
    .functional_pass  (bist_functional_pass),
    .controller_busy  (controller_busy),
    .controller_done  (controller_done),
    .fail             (memory_fail),
    .busy             (bist_busy),
    .clear            (bist_clear),
    .status           (bist_status)
  );

  // Run the banks of all four partitions from one controller, since they
  // take the same March sequence in the same cycles
  mbist_ctrl #(
    .ADDR_WIDTH (9),
    .LATENCY    (8)
  ) u_bank_mbist_ctrl (
    .clk              (core_clk),
    .rst_n            (control_reset_n),
    .start            (bist_start),
    .functional_pass  (bist_functional_pass),
    .busy             (bank_bist_busy),
    .done             (bank_bist_done),
    .mbist_en         (bank_mbist_en),
    .mbist_valid      (bank_mbist_valid),
    .mbist_write      (bank_mbist_write),
    .mbist_addr       (bank_mbist_addr),
    .mbist_data       (bank_mbist_data),
    .mbist_port       (bank_mbist_port),
    .mbist_fail_clear (bank_mbist_fail_clear)
  );

  assign controller_busy[3:0] = {CHANNELS{bank_bist_busy}};
  assign controller_done[3:0] = {CHANNELS{bank_bist_done}};
  assign mbist_en             = {CHANNELS{bank_mbist_en}};
  assign mbist_valid          = {CHANNELS{bank_mbist_valid}};
  assign mbist_write          = {CHANNELS{bank_mbist_write}};
  assign mbist_addr           = {CHANNELS{bank_mbist_addr}};
  assign mbist_data           = {CHANNELS{bank_mbist_data}};
  assign mbist_port           = {CHANNELS{bank_mbist_port}};
  assign mbist_fail_clear     = {CHANNELS{bank_mbist_fail_clear}};
  assign memory_fail[15:0]    = mbist_fail;

  mbist_ctrl #(
    .ADDR_WIDTH (8),
    .LATENCY    (8)
  ) u_fifo_mbist_ctrl (
    .clk              (core_clk),
    .rst_n            (fifo_reset_n),
    .start            (bist_start),
    .functional_pass  (bist_functional_pass),
    .busy             (controller_busy[4]),
    .done             (controller_done[4]),
    .mbist_en         (fifo_mbist_en),
    .mbist_valid      (fifo_mbist_valid),
    .mbist_write      (fifo_mbist_write),
    .mbist_addr       (fifo_mbist_addr),
    .mbist_data       (fifo_mbist_data),
    .mbist_port       (fifo_mbist_port),
    .mbist_fail_clear (fifo_mbist_fail_clear)
  );

  assign memory_fail[19:16] = fifo_mbist_fail;

  // Join the partition chains
  // Top chain k starts with chains 2(k mod 2) and 2(k mod 2)+1 of partition u_channel(k/2). The flow
  // stitches the top's own flops after them, so the partition pins are fixed here.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_partition_chain
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign partition_scan_in[channel][2 * half] = scan_in[2 * channel + half];
      assign partition_scan_in[channel][2 * half + 1] = partition_scan_out[channel][2 * half];
    end
  end

  // Scan chains end in the top's flops, stitched by the flow
  assign scan_out = '0;

endmodule
