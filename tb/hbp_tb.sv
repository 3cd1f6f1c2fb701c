// Slice testbench

`timescale 1ns/1ps

module hbp_tb;

  import hbp_tb_settings::*;
  import hbp_tb_reference::*;
  import hbp_tb_scoreboard::*;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] FLUSH_ADDRESS = 12'h008;
  localparam logic [11:0] IDLE_TIMEOUT_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] IN_SEGMENTS_ADDRESS = 12'h020;
  localparam logic [11:0] OUT_SEGMENTS_ADDRESS = 12'h030;
  localparam logic [11:0] WRITES_ADDRESS = 12'h040;
  localparam logic [11:0] READS_ADDRESS = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h4842_5001;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_001F;
  localparam logic [31:0] IDLE_TIMEOUT_RESET = 32'h0000_0400;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Limits from the specification
  localparam int RATE_LIMIT = 990;
  localparam int FIRST_TRANSFER_CYCLES = 6;

  // The plan's return path stages put the first segment at the west pin 7 cycles after the first beat
  localparam int RETURN_PATH_CYCLES = 7;

  // Commands already granted when sched_enable falls may still reach the pins
  localparam int COMMAND_PIPELINE = 4;

  // HBM timing and the completion queue, from the specification
  localparam int RRD_CYCLES = 4;
  localparam int BANK_CYCLES = 24;
  localparam int BURST_CYCLES = 8;
  localparam int COMPLETIONS_WAITING = 8;

  // A write granted before the eighth completion waits reaches the pins within this many cycles
  localparam int COMPLETION_STOP_CYCLES = 4;

  // A read reaches the pins 9 cycles after its request at the earliest (case P1), so one that has
  // waited that long could have taken the place of a later write
  localparam int READ_SETUP_CYCLES = 9;

  // A read of another lane is eligible for a read grant on its pseudo-channel whose command comes 15
  // cycles or more after the start of its wait, with its bank free and fewer than 12 return buffers
  // in use (pick rules of the specification)
  localparam int TURN_SETUP_CYCLES = 15;
  localparam int TURN_BUFFERS_IN_USE = 12;

  // Clocks and resets
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  bit started = 0;
  string test_name = "";
  string then_name = "";
  int unsigned seed = 1;
  int watchdog_cycles = 200000;

  // West ports
  wire [3:0]   in_valid;
  wire [3:0]   in_ready;
  wire [127:0] in_data [4];
  wire [3:0]   in_bytes [4];
  wire [3:0]   in_sop;
  wire [3:0]   in_eop;
  wire [5:0]   in_queue [4];
  wire [3:0]   out_valid;
  wire [3:0]   out_ready;
  wire [127:0] out_data [4];
  wire [3:0]   out_bytes [4];
  wire [3:0]   out_sop;
  wire [3:0]   out_eop;
  wire [5:0]   out_queue [4];
  wire [3:0]   read_valid;
  wire [3:0]   read_ready;
  wire [22:0]  read_address [4];
  wire [5:0]   read_queue [4];
  wire         free_valid;
  wire         free_ready;
  wire [22:0]  free_address;
  wire         wdone_valid;
  wire         wdone_ready;
  wire [22:0]  wdone_address;
  wire [1:0]   wdone_lane;
  wire [5:0]   wdone_queue;
  wire [7:0]   wdone_sequence;

  // East ports
  wire [3:0]   cmd_valid;
  wire [3:0]   cmd_write;
  wire [20:0]  cmd_addr [4];
  wire [5:0]   cmd_tag [4];
  wire [3:0]   cmd_credit;
  wire [3:0]   wvalid;
  wire [255:0] wdata [4];
  wire [3:0]   wlast;
  wire [3:0]   rvalid;
  wire [3:0]   rready;
  wire [255:0] rdata [4];
  wire [3:0]   rlast;
  wire [5:0]   rtag [4];

  // Registers and scan
  wire [11:0]  axi_awaddr;
  wire         axi_awvalid;
  wire         axi_awready;
  wire [31:0]  axi_wdata;
  wire [3:0]   axi_wstrb;
  wire         axi_wvalid;
  wire         axi_wready;
  wire [1:0]   axi_bresp;
  wire         axi_bvalid;
  wire         axi_bready;
  wire [11:0]  axi_araddr;
  wire         axi_arvalid;
  wire         axi_arready;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rvalid;
  wire         axi_rready;
  wire [24:0]  scan_out;

  hbp_slice dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (25'd0),
    .scan_out     (scan_out),

    .w_in0_valid      (in_valid[0]),
    .w_in0_ready      (in_ready[0]),
    .w_in0_data       (in_data[0]),
    .w_in0_bytes      (in_bytes[0]),
    .w_in0_sop        (in_sop[0]),
    .w_in0_eop        (in_eop[0]),
    .w_in0_queue      (in_queue[0]),

    .w_in1_valid      (in_valid[1]),
    .w_in1_ready      (in_ready[1]),
    .w_in1_data       (in_data[1]),
    .w_in1_bytes      (in_bytes[1]),
    .w_in1_sop        (in_sop[1]),
    .w_in1_eop        (in_eop[1]),
    .w_in1_queue      (in_queue[1]),

    .w_in2_valid      (in_valid[2]),
    .w_in2_ready      (in_ready[2]),
    .w_in2_data       (in_data[2]),
    .w_in2_bytes      (in_bytes[2]),
    .w_in2_sop        (in_sop[2]),
    .w_in2_eop        (in_eop[2]),
    .w_in2_queue      (in_queue[2]),

    .w_in3_valid      (in_valid[3]),
    .w_in3_ready      (in_ready[3]),
    .w_in3_data       (in_data[3]),
    .w_in3_bytes      (in_bytes[3]),
    .w_in3_sop        (in_sop[3]),
    .w_in3_eop        (in_eop[3]),
    .w_in3_queue      (in_queue[3]),

    .w_out0_valid     (out_valid[0]),
    .w_out0_ready     (out_ready[0]),
    .w_out0_data      (out_data[0]),
    .w_out0_bytes     (out_bytes[0]),
    .w_out0_sop       (out_sop[0]),
    .w_out0_eop       (out_eop[0]),
    .w_out0_queue     (out_queue[0]),

    .w_out1_valid     (out_valid[1]),
    .w_out1_ready     (out_ready[1]),
    .w_out1_data      (out_data[1]),
    .w_out1_bytes     (out_bytes[1]),
    .w_out1_sop       (out_sop[1]),
    .w_out1_eop       (out_eop[1]),
    .w_out1_queue     (out_queue[1]),

    .w_out2_valid     (out_valid[2]),
    .w_out2_ready     (out_ready[2]),
    .w_out2_data      (out_data[2]),
    .w_out2_bytes     (out_bytes[2]),
    .w_out2_sop       (out_sop[2]),
    .w_out2_eop       (out_eop[2]),
    .w_out2_queue     (out_queue[2]),

    .w_out3_valid     (out_valid[3]),
    .w_out3_ready     (out_ready[3]),
    .w_out3_data      (out_data[3]),
    .w_out3_bytes     (out_bytes[3]),
    .w_out3_sop       (out_sop[3]),
    .w_out3_eop       (out_eop[3]),
    .w_out3_queue     (out_queue[3]),

    .w_rd0_valid      (read_valid[0]),
    .w_rd0_ready      (read_ready[0]),
    .w_rd0_addr       (read_address[0]),
    .w_rd0_queue      (read_queue[0]),

    .w_rd1_valid      (read_valid[1]),
    .w_rd1_ready      (read_ready[1]),
    .w_rd1_addr       (read_address[1]),
    .w_rd1_queue      (read_queue[1]),

    .w_rd2_valid      (read_valid[2]),
    .w_rd2_ready      (read_ready[2]),
    .w_rd2_addr       (read_address[2]),
    .w_rd2_queue      (read_queue[2]),

    .w_rd3_valid      (read_valid[3]),
    .w_rd3_ready      (read_ready[3]),
    .w_rd3_addr       (read_address[3]),
    .w_rd3_queue      (read_queue[3]),

    .w_free_valid     (free_valid),
    .w_free_ready     (free_ready),
    .w_free_addr      (free_address),

    .w_wdone_valid    (wdone_valid),
    .w_wdone_ready    (wdone_ready),
    .w_wdone_addr     (wdone_address),
    .w_wdone_lane     (wdone_lane),
    .w_wdone_queue    (wdone_queue),
    .w_wdone_seq      (wdone_sequence),

    .e_pc0_cmd_valid  (cmd_valid[0]),
    .e_pc0_cmd_write  (cmd_write[0]),
    .e_pc0_cmd_addr   (cmd_addr[0]),
    .e_pc0_cmd_tag    (cmd_tag[0]),
    .e_pc0_cmd_credit (cmd_credit[0]),
    .e_pc0_wvalid     (wvalid[0]),
    .e_pc0_wdata      (wdata[0]),
    .e_pc0_wlast      (wlast[0]),
    .e_pc0_rvalid     (rvalid[0]),
    .e_pc0_rready     (rready[0]),
    .e_pc0_rdata      (rdata[0]),
    .e_pc0_rlast      (rlast[0]),
    .e_pc0_rtag       (rtag[0]),

    .e_pc1_cmd_valid  (cmd_valid[1]),
    .e_pc1_cmd_write  (cmd_write[1]),
    .e_pc1_cmd_addr   (cmd_addr[1]),
    .e_pc1_cmd_tag    (cmd_tag[1]),
    .e_pc1_cmd_credit (cmd_credit[1]),
    .e_pc1_wvalid     (wvalid[1]),
    .e_pc1_wdata      (wdata[1]),
    .e_pc1_wlast      (wlast[1]),
    .e_pc1_rvalid     (rvalid[1]),
    .e_pc1_rready     (rready[1]),
    .e_pc1_rdata      (rdata[1]),
    .e_pc1_rlast      (rlast[1]),
    .e_pc1_rtag       (rtag[1]),

    .e_pc2_cmd_valid  (cmd_valid[2]),
    .e_pc2_cmd_write  (cmd_write[2]),
    .e_pc2_cmd_addr   (cmd_addr[2]),
    .e_pc2_cmd_tag    (cmd_tag[2]),
    .e_pc2_cmd_credit (cmd_credit[2]),
    .e_pc2_wvalid     (wvalid[2]),
    .e_pc2_wdata      (wdata[2]),
    .e_pc2_wlast      (wlast[2]),
    .e_pc2_rvalid     (rvalid[2]),
    .e_pc2_rready     (rready[2]),
    .e_pc2_rdata      (rdata[2]),
    .e_pc2_rlast      (rlast[2]),
    .e_pc2_rtag       (rtag[2]),

    .e_pc3_cmd_valid  (cmd_valid[3]),
    .e_pc3_cmd_write  (cmd_write[3]),
    .e_pc3_cmd_addr   (cmd_addr[3]),
    .e_pc3_cmd_tag    (cmd_tag[3]),
    .e_pc3_cmd_credit (cmd_credit[3]),
    .e_pc3_wvalid     (wvalid[3]),
    .e_pc3_wdata      (wdata[3]),
    .e_pc3_wlast      (wlast[3]),
    .e_pc3_rvalid     (rvalid[3]),
    .e_pc3_rready     (rready[3]),
    .e_pc3_rdata      (rdata[3]),
    .e_pc3_rlast      (rlast[3]),
    .e_pc3_rtag       (rtag[3]),

    .s_axi_awaddr     (axi_awaddr),
    .s_axi_awvalid    (axi_awvalid),
    .s_axi_awready    (axi_awready),
    .s_axi_wdata      (axi_wdata),
    .s_axi_wstrb      (axi_wstrb),
    .s_axi_wvalid     (axi_wvalid),
    .s_axi_wready     (axi_wready),
    .s_axi_bresp      (axi_bresp),
    .s_axi_bvalid     (axi_bvalid),
    .s_axi_bready     (axi_bready),
    .s_axi_araddr     (axi_araddr),
    .s_axi_arvalid    (axi_arvalid),
    .s_axi_arready    (axi_arready),
    .s_axi_rdata      (axi_rdata),
    .s_axi_rresp      (axi_rresp),
    .s_axi_rvalid     (axi_rvalid),
    .s_axi_rready     (axi_rready)
  );

  hbp_tb_queue_manager u_queue_manager (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_bytes      (in_bytes),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_queue      (in_queue),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_bytes     (out_bytes),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_queue     (out_queue),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_address  (read_address),
    .read_queue    (read_queue),
    .free_valid    (free_valid),
    .free_ready    (free_ready),
    .free_address  (free_address),
    .wdone_valid   (wdone_valid),
    .wdone_ready   (wdone_ready),
    .wdone_address (wdone_address),
    .wdone_lane    (wdone_lane),
    .wdone_queue   (wdone_queue),
    .wdone_sequence(wdone_sequence)
  );

  hbp_tb_cache_bound u_cache_bound (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .free_valid  (free_valid),
    .free_ready  (free_ready),
    .free_address(free_address)
  );

  hbp_tb_controller u_controller0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .port      (2'd0),
    .cmd_valid (cmd_valid[0]),
    .cmd_write (cmd_write[0]),
    .cmd_addr  (cmd_addr[0]),
    .cmd_tag   (cmd_tag[0]),
    .cmd_credit(cmd_credit[0]),
    .wvalid    (wvalid[0]),
    .wdata     (wdata[0]),
    .wlast     (wlast[0]),
    .rvalid    (rvalid[0]),
    .rready    (rready[0]),
    .rdata     (rdata[0]),
    .rlast     (rlast[0]),
    .rtag      (rtag[0])
  );

  hbp_tb_controller u_controller1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .port      (2'd1),
    .cmd_valid (cmd_valid[1]),
    .cmd_write (cmd_write[1]),
    .cmd_addr  (cmd_addr[1]),
    .cmd_tag   (cmd_tag[1]),
    .cmd_credit(cmd_credit[1]),
    .wvalid    (wvalid[1]),
    .wdata     (wdata[1]),
    .wlast     (wlast[1]),
    .rvalid    (rvalid[1]),
    .rready    (rready[1]),
    .rdata     (rdata[1]),
    .rlast     (rlast[1]),
    .rtag      (rtag[1])
  );

  hbp_tb_controller u_controller2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .port      (2'd2),
    .cmd_valid (cmd_valid[2]),
    .cmd_write (cmd_write[2]),
    .cmd_addr  (cmd_addr[2]),
    .cmd_tag   (cmd_tag[2]),
    .cmd_credit(cmd_credit[2]),
    .wvalid    (wvalid[2]),
    .wdata     (wdata[2]),
    .wlast     (wlast[2]),
    .rvalid    (rvalid[2]),
    .rready    (rready[2]),
    .rdata     (rdata[2]),
    .rlast     (rlast[2]),
    .rtag      (rtag[2])
  );

  hbp_tb_controller u_controller3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .port      (2'd3),
    .cmd_valid (cmd_valid[3]),
    .cmd_write (cmd_write[3]),
    .cmd_addr  (cmd_addr[3]),
    .cmd_tag   (cmd_tag[3]),
    .cmd_credit(cmd_credit[3]),
    .wvalid    (wvalid[3]),
    .wdata     (wdata[3]),
    .wlast     (wlast[3]),
    .rvalid    (rvalid[3]),
    .rready    (rready[3]),
    .rdata     (rdata[3]),
    .rlast     (rlast[3]),
    .rtag      (rtag[3])
  );

  hbp_tb_axi_master u_axi (
    .clk      (clk),
    .axi_clk  (axi_clk),
    .axi_rst_n(axi_rst_n),
    .awaddr   (axi_awaddr),
    .awvalid  (axi_awvalid),
    .awready  (axi_awready),
    .wdata    (axi_wdata),
    .wstrb    (axi_wstrb),
    .wvalid   (axi_wvalid),
    .wready   (axi_wready),
    .bresp    (axi_bresp),
    .bvalid   (axi_bvalid),
    .bready   (axi_bready),
    .araddr   (axi_araddr),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .rdata    (axi_rdata),
    .rresp    (axi_rresp),
    .rvalid   (axi_rvalid),
    .rready   (axi_rready)
  );

  // Read wait bound at the pins
  hbp_tb_read_wait u_read_wait (.*);

  // Raise axi_clk with every second rise of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Register model
  logic [31:0] control_value = CONTROL_RESET;
  logic [31:0] idle_timeout_value = IDLE_TIMEOUT_RESET;
  int command_stop_from = -1;
  int last_response_cycle = 0;

  // Pin events
  int clk_low_edges = 0;
  int clk_high_edges = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  int clk_rise_cycle = 0;
  int axi_rise_cycle = 0;
  int last_ar_cycle = -1;
  int last_aw_cycle = -1;
  int last_command_cycle = -1;
  int return_beat_pin [4] = '{0, 0, 0, 0};
  int simultaneous_starts = 0;
  int crowded_starts = 0;
  int simultaneous_edges = 0;
  int return_stalls = 0;

  // Edge of the latest first return beat taken for each lane
  int first_beat_edge [4] = '{-1, -1, -1, -1};

  // Commands by port, for the spacing figures and the alternation of reads and writes
  int last_command_edge [4] = '{-100, -100, -100, -100};
  bit last_command_write [4] = '{0, 0, 0, 0};
  int last_write_edge [4] = '{-100, -100, -100, -100};
  int last_write_any = -100;
  int last_write_port = 0;
  int rrd_tight [4] = '{0, 0, 0, 0};
  int burst_tight [4] = '{0, 0, 0, 0};
  int writes_paired = 0;
  bit alternation_check = 0;
  int alternations = 0;
  int lane_write_edge [4][4] = '{'{-100, -100, -100, -100}, '{-100, -100, -100, -100}, '{-100, -100, -100, -100}, '{-100, -100, -100, -100}};
  int lane_read_edge [4] = '{-100, -100, -100, -100};
  int fresh_read_after [4] = '{-1, -1, -1, -1};
  int fresh_alternations = 0;

  // Turns of two lanes' reads on one pseudo-channel
  bit turn_check = 0;
  int turn_contests [4] = '{0, 0, 0, 0};
  int fresh_turn_contests [4] = '{0, 0, 0, 0};
  int last_read_lane [4] = '{0, 0, 0, 0};
  int bank_edge [4][16];

  // Reads of each lane taken and not yet commanded
  localparam int READ_LIST_DEPTH = 64;
  int waiting_max [4] = '{0, 0, 0, 0};
  int last_read_accept = 0;
  int lane_read_accept [4] = '{default: -1};

  // Completions waiting in the slice, counted from the write bursts at the pins
  int bursts_done = 0;
  int writes_since_reset = 0;
  int completions_full_from = -1;
  int outstanding_max = 0;

  always @(negedge rst_n) begin
    clk_low_edges = 0;
    bursts_done = 0;
    writes_since_reset = 0;
    completions_full_from = -1;
    for (int p = 0; p < 4; p++) begin
      last_command_edge[p] = -100;
      last_write_edge[p] = -100;
      for (int l = 0; l < 4; l++) begin
        lane_write_edge[l][p] = -100;
      end
      lane_read_edge[p] = -100;
      fresh_read_after[p] = -1;
      for (int bank = 0; bank < 16; bank++) begin
        bank_edge[p][bank] = -100;
      end
    end
    control_value = CONTROL_RESET;
    idle_timeout_value = IDLE_TIMEOUT_RESET;
    command_stop_from = -1;
    for (int p = 0; p < 4; p++) begin
      return_beat_pin[p] = 0;
    end
    note_clk_reset();
  end

  always @(posedge rst_n) begin
    clk_high_edges = 0;
  end

  always @(negedge axi_rst_n) begin
    axi_low_edges = 0;
  end

  always @(posedge axi_rst_n) begin
    axi_high_edges = 0;
  end

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // Ports behind a reset accept nothing and offer nothing
  function automatic void check_clk_ports_idle();
    string list;
    list = "";
    if (in_ready !== 4'b0) begin
      list = {list, $sformatf(" w_in_ready=%b", in_ready)};
    end
    if (read_ready !== 4'b0) begin
      list = {list, $sformatf(" w_rd_ready=%b", read_ready)};
    end
    if (free_ready !== 1'b0) begin
      list = {list, $sformatf(" w_free_ready=%b", free_ready)};
    end
    if (rready !== 4'b0) begin
      list = {list, $sformatf(" e_pc_rready=%b", rready)};
    end
    if (out_valid !== 4'b0) begin
      list = {list, $sformatf(" w_out_valid=%b", out_valid)};
    end
    if (wdone_valid !== 1'b0) begin
      list = {list, $sformatf(" w_wdone_valid=%b", wdone_valid)};
    end
    if (cmd_valid !== 4'b0) begin
      list = {list, $sformatf(" e_pc_cmd_valid=%b", cmd_valid)};
    end
    if (wvalid !== 4'b0) begin
      list = {list, $sformatf(" e_pc_wvalid=%b", wvalid)};
    end
    if (list != "") begin
      fail($sformatf("clk reset: ports not idle at edge %0d (rst_n %s, %0d edges):%s", cycle,
                     rst_n ? string'("high") : string'("low"), rst_n ? clk_high_edges : clk_low_edges, list));
    end
  endfunction

  function automatic void check_reset_windows();
    bit clk_window;
    bit clk_axi_window;
    bit axi_window;

    // The clk reset holds from 3 edges after the fall, and the outputs' registers clear one edge later
    clk_window = (!rst_n && clk_low_edges >= 5) || (rst_n && clk_high_edges <= 3);
    if (clk_window) begin
      check_clk_ports_idle();
    end else if (started && $isunknown({in_ready, read_ready, free_ready, rready, out_valid,
                                        wdone_valid, cmd_valid, wvalid})) begin
      fail("a valid or ready output of the clk domain is unknown after reset");
    end
    if (axi_clk !== 1'b1) begin
      return;
    end

    // AXI4-Lite ready outputs, on axi_clk edges, with one more edge for the crossing
    clk_axi_window = (!rst_n && clk_low_edges >= 6) || (rst_n && clk_high_edges <= 3);
    if (clk_axi_window && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
      fail($sformatf("s_axi ready high while the clk domain is in reset: awready %b wready %b arready %b",
                     axi_awready, axi_wready, axi_arready));
    end
    axi_window = (!axi_rst_n && axi_low_edges >= 4) || (axi_rst_n && axi_high_edges <= 2);
    if (axi_window && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
      fail($sformatf("axi reset: awready %b wready %b arready %b bvalid %b rvalid %b at edge %0d",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, cycle));
    end
    if (!axi_window && started && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid,
                                              axi_rvalid})) begin
      fail("an s_axi valid or ready output is unknown after reset");
    end
    if (axi_arvalid && axi_arready === 1'b1) begin
      last_ar_cycle = cycle;
    end
    if (axi_awvalid && axi_awready === 1'b1) begin
      last_aw_cycle = cycle;
    end
  endfunction

  // Count returns that meet at one lane
  function automatic void watch_returns();
    int starts [4];
    int valids [4];
    int lane;
    for (int l = 0; l < 4; l++) begin
      starts[l] = 0;
      valids[l] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      if (rvalid[p] === 1'b1) begin
        lane = int'(rtag[p][5:4]);
        valids[lane]++;
        if (return_beat_pin[p] == 0) begin
          starts[lane]++;
        end
        if (rready[p] === 1'b1) begin
          if (return_beat_pin[p] == 0) begin
            first_beat_edge[lane] = cycle;
          end
          return_beat_pin[p] = (return_beat_pin[p] + 1) % 8;
        end else begin
          return_stalls++;
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (valids[l] >= 2) begin
        simultaneous_edges++;
      end
      if (starts[l] >= 2) begin
        simultaneous_starts++;
      end
      if (starts[l] >= 3) begin
        crowded_starts++;
      end
    end
  endfunction

  // Find the oldest read at the head of a lane's list that waits for this port
  function automatic int head_read_since(int port);
    int since;
    int address;
    int head;
    since = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (uncommanded[lane].size() > 0) begin
        address = uncommanded[lane][0];
        head = request_cycle_of[address] > last_read_command[lane] ? request_cycle_of[address] :
            last_read_command[lane];
        if (address >> 21 == port && (since < 0 || head < since)) begin
          since = head;
        end
      end
    end
    return since;
  endfunction

  // Stop writes once eight completions wait; the wait counts from the edge after each last beat
  function automatic void watch_completions();
    int waiting;
    waiting = bursts_done - write_count;
    if (waiting >= COMPLETIONS_WAITING) begin
      if (completions_full_from < 0) begin
        completions_full_from = cycle;
      end
    end else begin
      completions_full_from = -1;
    end
    for (int p = 0; p < 4; p++) begin
      if (wvalid[p] === 1'b1 && wlast[p] === 1'b1) begin
        bursts_done++;
      end
    end
  endfunction

  // Hold the fair pick's bound at the pins: a read of another lane that waited here since before the
  // previous read, with its bank and a return buffer free, goes before that lane's next read
  function automatic void check_turn(int port, int lane);
    int address;
    int head;
    for (int other = 0; other < 4; other++) begin
      if (other != last_read_lane[port] && uncommanded[other].size() > 0) begin
        address = uncommanded[other][0];
        head = request_cycle_of[address] > last_read_command[other] ? request_cycle_of[address] :
            last_read_command[other];
        if (address >> 21 == port && head < last_command_edge[port] && head <= cycle - TURN_SETUP_CYCLES &&
            cycle - bank_edge[port][(address >> 17) % 16] >= BANK_CYCLES &&
            reads_commanded[other] - bundles_out[other] < TURN_BUFFERS_IN_USE) begin
          turn_contests[port]++;
          if (head > last_command_edge[port] - READ_SETUP_CYCLES) begin
            fresh_turn_contests[port]++;
          end
          if (lane == last_read_lane[port]) begin
            fail($sformatf("pc%0d granted reads of lane %0d at edges %0d and %0d while a read of lane %0d waited at the head of its lane from edge %0d",
                           port, lane, last_command_edge[port], cycle, other, head));
          end
        end
      end
    end
  endfunction

  function automatic void watch_commands();
    int since;
    int lane;
    int address;
    bit drained_elsewhere;
    bit own_drain;
    bit other_drain;
    if (cmd_valid === 4'b0) begin
      return;
    end
    last_command_cycle = cycle;
    if (command_stop_from >= 0 && cycle > command_stop_from) begin
      fail($sformatf("command at the east pins at edge %0d, after CONTROL.sched_enable went low (edge %0d)",
                     cycle, command_stop_from));
    end
    for (int p = 0; p < 4; p++) begin
      if (cmd_valid[p] === 1'b1) begin
        if (cycle - last_command_edge[p] == RRD_CYCLES) begin
          rrd_tight[p]++;
        end
        if (cmd_write[p] === 1'b1) begin
          if (completions_full_from >= 0 && cycle > completions_full_from + COMPLETION_STOP_CYCLES) begin
            fail($sformatf("pc%0d write command at edge %0d while eight completions wait since edge %0d",
                           p, cycle, completions_full_from));
          end
          if (cycle - last_write_edge[p] == BURST_CYCLES) begin
            burst_tight[p]++;
          end
          if (cycle - last_write_any == 1 && last_write_port != p) begin
            writes_paired++;
          end

          // After a write, a read that waits at the head of its lane goes before the next write. A
          // write whose lane has drained to another pseudo-channel since the write before it here
          // may have waited for that drain, so it is not judged.
          since = head_read_since(p);
          lane = int'(cmd_tag[p][5:4]);
          drained_elsewhere = 0;
          for (int q = 0; q < 4; q++) begin
            if (q != p && lane_write_edge[lane][q] > last_command_edge[p]) begin
              drained_elsewhere = 1;
            end
          end
          if (alternation_check && last_command_write[p] && since >= 0 &&
              since <= cycle - READ_SETUP_CYCLES && !drained_elsewhere) begin
            fail($sformatf("pc%0d granted writes at edges %0d and %0d while a read waited at the head of its lane from edge %0d",
                           p, last_command_edge[p], cycle, since));
          end
          // Count reads that reached their head after a write here and went before the next write,
          // while another lane than the next write's drained to another pseudo-channel
          if (fresh_read_after[p] >= 0) begin
            own_drain = 0;
            other_drain = 0;
            for (int l = 0; l < 4; l++) begin
              for (int q = 0; q < 4; q++) begin
                if (q != p && lane_write_edge[l][q] > fresh_read_after[p]) begin
                  own_drain |= l == lane;
                  other_drain |= l != lane;
                end
              end
            end
            if (other_drain && !own_drain) begin
              fresh_alternations++;
            end
          end
          fresh_read_after[p] = -1;
          lane_write_edge[lane][p] = cycle;
          last_write_edge[p] = cycle;
          last_write_any = cycle;
          last_write_port = p;
          writes_since_reset++;
        end else begin
          lane = int'(cmd_tag[p][5:4]);
          if (turn_check && !last_command_write[p] && last_command_edge[p] >= 0) begin
            check_turn(p, lane);
          end
          last_read_lane[p] = lane;
          if (last_command_write[p]) begin
            alternations++;
            address = p * (1 << 21) + int'(cmd_addr[p]);
            if ((request_cycle_of.exists(address) && request_cycle_of[address] > last_command_edge[p]) ||
                lane_read_edge[lane] > last_command_edge[p]) begin
              fresh_read_after[p] = last_command_edge[p];
            end
          end
          lane_read_edge[lane] = cycle;
        end
        last_command_edge[p] = cycle;
        last_command_write[p] = cmd_write[p] === 1'b1;
        bank_edge[p][int'(cmd_addr[p][20:17])] = cycle;
      end
    end
    if (writes_since_reset - write_count > outstanding_max) begin
      outstanding_max = writes_since_reset - write_count;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_low_edges++;
    end else begin
      clk_high_edges++;
    end
    if (axi_clk === 1'b1) begin
      if (!axi_rst_n) begin
        axi_low_edges++;
      end else begin
        axi_high_edges++;
      end
    end
    check_reset_windows();
    if (rst_n) begin
      watch_returns();
      watch_completions();
      watch_commands();
      for (int lane = 0; lane < 4; lane++) begin
        if (read_valid[lane] && read_ready[lane] === 1'b1) begin
          last_read_accept = cycle;
          lane_read_accept[lane] = cycle;
        end
        if (request_count[lane] - reads_commanded[lane] > waiting_max[lane]) begin
          waiting_max[lane] = request_count[lane] - reads_commanded[lane];
        end
      end
    end
  end

  always @(negedge clk) begin
    record_history();
  end

  // Progress
  always @(posedge clk) begin
    if (started && cycle % 2000 == 0) begin
      note($sformatf("segments in %0d/%0d/%0d/%0d out %0d/%0d/%0d/%0d, bundles checked %0d, writes %0d, reads %0d, w_out idle with a segment available %0d/%0d/%0d/%0d",
                     in_count[0], in_count[1], in_count[2], in_count[3], out_count[0],
                     out_count[1], out_count[2], out_count[3], bundles_checked, write_count,
                     read_count, egress_idle[0], egress_idle[1], egress_idle[2], egress_idle[3]));
    end
  end

  function automatic int write_commands_total();
    return u_controller0.write_commands + u_controller1.write_commands +
           u_controller2.write_commands + u_controller3.write_commands;
  endfunction

  function automatic int first_axi_edge_after(int edge_cycle);
    return edge_cycle % 2 == 0 ? edge_cycle + 1 : edge_cycle + 2;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(int edge_cycle);
    while (cycle < edge_cycle) begin
      @(posedge clk);
    end
  endtask

  // Register access with the bench's register model
  function automatic bit address_mapped(logic [11:0] address);
    if (address == ID_ADDRESS || address == CONTROL_ADDRESS || address == FLUSH_ADDRESS ||
        address == IDLE_TIMEOUT_ADDRESS || address == STATUS_ADDRESS || address == WRITES_ADDRESS ||
        address == READS_ADDRESS) begin
      return 1;
    end
    return address >= IN_SEGMENTS_ADDRESS && address <= OUT_SEGMENTS_ADDRESS + 12 &&
           address[1:0] == 2'b00;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data,
                                        logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        value[8 * b +: 8] = data[8 * b +: 8];
      end
    end
    return value;
  endfunction

  function automatic int counter_slot(logic [11:0] address);
    if (address >= IN_SEGMENTS_ADDRESS && address < IN_SEGMENTS_ADDRESS + 16) begin
      return int'(address - IN_SEGMENTS_ADDRESS) / 4;
    end
    if (address >= OUT_SEGMENTS_ADDRESS && address < OUT_SEGMENTS_ADDRESS + 16) begin
      return 4 + int'(address - OUT_SEGMENTS_ADDRESS) / 4;
    end
    if (address == WRITES_ADDRESS) begin
      return 8;
    end
    if (address == READS_ADDRESS) begin
      return 9;
    end
    return -1;
  endfunction

  function automatic logic [11:0] counter_address(int slot);
    if (slot < 4) begin
      return IN_SEGMENTS_ADDRESS + 12'(4 * slot);
    end
    if (slot < 8) begin
      return OUT_SEGMENTS_ADDRESS + 12'(4 * (slot - 4));
    end
    return slot == 8 ? WRITES_ADDRESS : READS_ADDRESS;
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [1:0] expected;
    logic [31:0] new_control;
    logic [31:0] new_timeout;
    int request_cycle;
    int response_cycle;
    int valid_cycle;
    int timeout_index;
    int flush_index;
    bit aborted;

    expected = address_mapped(address) ? OKAY : SLVERR;
    new_control = merge(control_value, data, strobe) & CONTROL_RESET;
    new_timeout = merge(idle_timeout_value, data, strobe) & 32'hFFFF;
    timeout_index = -1;
    flush_index = -1;

    // Allow the effects that may act as soon as the write arrives
    if (address == CONTROL_ADDRESS) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (new_control[lane] && !control_value[lane]) begin
          blocked_from[lane] = -1;
        end
      end
      if (new_control[4] && !control_value[4]) begin
        command_stop_from = -1;
      end
    end
    if (address == IDLE_TIMEOUT_ADDRESS) begin
      timeout_index = timeout_begin(int'(new_timeout), cycle);
    end
    if (address == FLUSH_ADDRESS && strobe[0]) begin
      flush_index = flush_begin(int'(data[3:0]), cycle);
    end

    u_axi.write(address, data, strobe, response, request_cycle, response_cycle, valid_cycle,
                aborted);
    if (aborted) begin
      fail($sformatf("AXI write to %h was cut by axi_rst_n", address));
    end
    if (response !== expected) begin
      fail($sformatf("AXI write to %h answered %b, expected %b", address, response, expected));
    end
    last_response_cycle = response_cycle;

    // Register effects, each within eight clk cycles of the response
    if (address == CONTROL_ADDRESS) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!new_control[lane] && control_value[lane]) begin
          blocked_from[lane] = response_cycle + REGISTER_EFFECT_CYCLES;
        end
      end
      if (!new_control[4] && control_value[4]) begin
        command_stop_from = response_cycle + REGISTER_EFFECT_CYCLES + COMMAND_PIPELINE;
      end
      control_value = new_control;
    end
    if (address == IDLE_TIMEOUT_ADDRESS) begin
      timeout_end(timeout_index, response_cycle);
      idle_timeout_value = new_timeout;
    end
    if (flush_index >= 0) begin
      flush_end(flush_index, response_cycle);
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    logic [31:0] expected;
    int request_cycle;
    int response_cycle;
    int valid_cycle;
    int slot;
    bit aborted;

    u_axi.read(address, data, response, request_cycle, response_cycle, valid_cycle, aborted);
    if (aborted) begin
      fail($sformatf("AXI read of %h was cut by axi_rst_n", address));
    end
    if (!address_mapped(address)) begin
      if (response !== SLVERR || data !== 32'd0) begin
        fail($sformatf("read of unmapped %h gave %h with response %b; expected zero with SLVERR",
                       address, data, response));
      end
      return;
    end
    if (response !== OKAY) begin
      fail($sformatf("AXI read of %h answered %b", address, response));
    end
    slot = counter_slot(address);
    if (slot >= 0) begin
      check_counter(slot, int'(data), request_cycle, response_cycle,
                    $sformatf("register %h", address));
      return;
    end
    expected = 32'd0;
    if (address == ID_ADDRESS) begin
      expected = ID_VALUE;
    end
    if (address == CONTROL_ADDRESS) begin
      expected = control_value;
    end
    if (address == IDLE_TIMEOUT_ADDRESS) begin
      expected = idle_timeout_value;
    end
    if (address == STATUS_ADDRESS) begin
      if (data[3:0] !== 4'd0 || data[31:9] !== 23'd0 || $isunknown(data)) begin
        fail($sformatf("STATUS reads %h; bits 3:0 and 31:9 must be zero in A0", data));
      end
      resolve_forced_close(data);
      return;
    end
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  // Counters against the bench's counts, once traffic has stopped
  task automatic check_counters_exact();
    logic [31:0] data;
    for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
      register_read(counter_address(slot), data);
      if (int'(data) != counter_value(slot)) begin
        fail($sformatf("counter %h reads %0d, the bench counted %0d", counter_address(slot), data,
                       counter_value(slot)));
      end
    end
    note($sformatf("counters match: in %0d/%0d/%0d/%0d out %0d/%0d/%0d/%0d writes %0d reads %0d",
                   in_count[0], in_count[1], in_count[2], in_count[3], out_count[0], out_count[1],
                   out_count[2], out_count[3], write_count, read_count));
  endtask

  // Resets
  task automatic initial_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    while (axi_clk !== 1'b1) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    clk_rise_cycle = cycle;
    axi_rise_cycle = cycle;
    wait_cycles(8);
  endtask

  // Pull rst_n low between edges, and release it after an axi_clk edge if asked
  task automatic pulse_clk_reset(int low_cycles, bit align);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    note($sformatf("rst_n low for %0d cycles", low_cycles));
    repeat (low_cycles) @(posedge clk);
    while (align && axi_clk !== 1'b1) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
    rst_n = 1'b1;
    clk_rise_cycle = cycle;
  endtask

  task automatic pulse_axi_reset(int low_cycles);
    @(posedge axi_clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b0;
    note($sformatf("axi_rst_n low for %0d axi_clk cycles", low_cycles));
    repeat (low_cycles) @(posedge axi_clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
    axi_rise_cycle = cycle;
  endtask

  // Traffic settings
  function automatic void configure_defaults();
    for (int lane = 0; lane < 4; lane++) begin
      ingress_mode[lane] = INGRESS_OFF;
      ingress_percent[lane] = 100;
      ingress_queues[lane] = 64;
      ingress_queue_base[lane] = 0;
      egress_ready_percent[lane] = 100;
      read_percent[lane] = 0;
      read_limit[lane] = 64;
      read_channel_allowed[lane] = 1;
      read_group_allowed[lane] = 1;
      read_bank_only[lane] = -1;
      read_bank_avoid[lane] = -1;
      read_script[lane].delete();
      read_channel_only[lane] = -1;
      free_channel_allowed[lane] = 1;
      free_group_allowed[lane] = 1;
      free_bank_allowed[lane] = 1;
      script_queue[lane].delete();
      script_count[lane].delete();
      script_eop[lane].delete();
      script_edge[lane].delete();
    end
    ingress_round_robin = 1;
    read_any_lane = 0;
    read_again = 0;
    free_recycle = 0;
    ingress_packet_min = 16;
    ingress_packet_max = 128;
    ingress_packet_unit = 16;
    ingress_full_segments = 1;
    ingress_end_percent = -1;
    read_policy = READ_STREAM_ORDER;
    read_rotation = 0;
    read_queue_xor = 0;
    free_percent = 100;
    free_list_limit = 16;
    wdone_ready_percent = 100;
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = 4;
      latency_max[p] = 16;
      gap_percent[p] = 0;
      credit_delay_max[p] = 0;
      return_aligned[p] = 0;
      return_release[p] = -1;
    end
    axi_delay_max = 0;
    axi_hold_read_data = 0;
    axi_hold_write_response = 0;
  endfunction

  function automatic void generate_on_all_lanes(int percent, int queues);
    for (int lane = 0; lane < 4; lane++) begin
      ingress_mode[lane] = INGRESS_GENERATED;
      ingress_percent[lane] = percent;
      ingress_queues[lane] = queues;
    end
  endfunction

  // Scripted segment as one sortable word: earliest edge, queue, byte count and end of packet
  function automatic longint script_entry(int edge_cycle, int queue, int count, bit eop);
    return {32'(edge_cycle), 16'(queue), 8'(count), 7'd0, eop};
  endfunction

  function automatic void script_sorted(int lane, longint entries [$]);
    entries.sort();
    foreach (entries[i]) begin
      script_edge[lane].push_back(int'(entries[i][63:32]));
      script_queue[lane].push_back(int'(entries[i][31:16]));
      script_count[lane].push_back(int'(entries[i][15:8]));
      script_eop[lane].push_back(entries[i][0]);
    end
    ingress_mode[lane] = INGRESS_SCRIPTED;
  endfunction

  task automatic wait_scripts_sent(int limit, string reason);
    int start;
    start = cycle;
    while (script_queue[0].size() + script_queue[1].size() + script_queue[2].size() +
           script_queue[3].size() > 0 || in_valid !== 4'b0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: scripted segments not taken after %0d cycles", reason, limit));
      end
      @(posedge clk);
    end
  endtask

  function automatic void read_on_all_lanes(int percent, int policy);
    read_policy = policy;
    for (int lane = 0; lane < 4; lane++) begin
      read_percent[lane] = percent;
      read_limit[lane] = 64;
    end
  endfunction

  function automatic int lowest_rate(int first [4], int last [4], int cycles, string label);
    int lowest;
    int rate;
    string text;
    lowest = 1 << 30;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      rate = (last[lane] - first[lane]) * 1000 / cycles;
      text = {text, $sformatf(" %0d", rate)};
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    note($sformatf("%s segments per 1,000 cycles by lane:%s", label, text));
    return lowest;
  endfunction

  // Waits that fail with what is missing
  task automatic stop_ingress();
    int start;
    for (int lane = 0; lane < 4; lane++) begin
      ingress_mode[lane] = INGRESS_OFF;
    end
    start = cycle;
    while (in_valid !== 4'b0) begin
      if (cycle - start > 3000) begin
        fail($sformatf("w_in ports did not take their held segments in 3000 cycles (valid %b)",
                       in_valid));
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_lane_stopped(int lane);
    int start;
    start = cycle;
    while (in_valid[lane] !== 1'b0) begin
      if (cycle - start > 3000) begin
        fail($sformatf("w_in%0d did not take its held segment in 3000 cycles", lane));
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_all_written(int limit, string reason);
    int start;
    start = cycle;
    while (ingress_bytes_left() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: not every taken byte was written in %0d cycles: %s", reason, limit,
                       ingress_left_text()));
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_lane_written(int lane, int limit, string reason);
    int start;
    start = cycle;
    while (lane_bytes_left(lane) > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: lane %0d still has %0d bytes in no written bundle after %0d cycles", reason,
                       lane, lane_bytes_left(lane), limit));
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_completions(int limit);
    int start;
    start = cycle;
    while (completions_missing() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d written bundles got no completion in %0d cycles", completions_missing(),
                       limit));
      end
      @(posedge clk);
    end
  endtask

  function automatic bit reads_idle();
    if (read_valid !== 4'b0 || egress_left() > 0) begin
      return 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (reads_outstanding[lane] > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_reads_idle(int limit, string reason);
    int start;
    start = cycle;
    while (!reads_idle()) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: reads not finished after %0d cycles; segments expected per lane %0d/%0d/%0d/%0d",
                       reason, limit, expected[0].size(), expected[1].size(), expected[2].size(),
                       expected[3].size()));
      end
      @(posedge clk);
    end
  endtask

  task automatic read_everything(int limit);
    int start;
    read_on_all_lanes(100, READ_ANY_ORDER);
    for (int lane = 0; lane < 4; lane++) begin
      read_channel_allowed[lane] = 1;
      egress_ready_percent[lane] = 100;
    end
    start = cycle;
    while (u_queue_manager.unread_count() > 0 || !reads_idle()) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d bundles unread and %0d segments not sent after %0d cycles",
                       u_queue_manager.unread_count(), egress_left(), limit));
      end
      @(posedge clk);
    end
    read_on_all_lanes(0, READ_STREAM_ORDER);
  endtask

  // Close, write and read back everything, then compare the counters
  task automatic final_drain(bit read_back = 1);
    logic [31:0] data;
    note(read_back ? string'("final drain: flush, write, read back") : string'("final drain: flush, write"));
    axi_delay_max = 0;
    axi_hold_read_data = 0;
    axi_hold_write_response = 0;
    if (control_value != CONTROL_RESET) begin
      register_write(CONTROL_ADDRESS, CONTROL_RESET);
    end
    for (int index = 0; index < 4; index++) begin
      free_channel_allowed[index] = 1;
      free_group_allowed[index] = 1;
      free_bank_allowed[index] = 1;
      return_aligned[index] = 0;
      latency_min[index] = 4;
      latency_max[index] = 16;
      credit_delay_max[index] = 0;
    end
    free_percent = 100;
    wdone_ready_percent = 100;
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "final flush");
    wait_completions(3000);
    if (read_back) begin
      read_everything(40000);
    end else begin
      read_on_all_lanes(0, READ_STREAM_ORDER);
      wait_reads_idle(20000, "final drain");
    end
    if (requested_lane.size() != 0) begin
      fail($sformatf("%0d read requests never became read commands", requested_lane.size()));
    end
    wait_cycles(COUNTER_LAG_LIMIT + 8);
    check_counters_exact();
    register_read(STATUS_ADDRESS, data);
    check_unexplained();
    note($sformatf("%0d bundles checked against the ingress streams, %0d reads checked segment by segment",
                   bundles_checked, read_count));
  endtask

  // Egress idle while a segment is available, over the whole run
  function automatic void check_egress_idle();
    int total;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      end_egress_idle(lane);
      total += egress_idle[lane];
    end
    note($sformatf("w_out idle with ready high and a segment available: %0d/%0d/%0d/%0d cycles of %0d/%0d/%0d/%0d with one available; of the idle ones %0d/%0d/%0d/%0d at a bundle's first segment and %0d/%0d/%0d/%0d made available by an earlier bundle's eighth beat; longest run %0d/%0d/%0d/%0d",
                   egress_idle[0], egress_idle[1], egress_idle[2], egress_idle[3], egress_available[0],
                   egress_available[1], egress_available[2], egress_available[3], egress_idle_first[0],
                   egress_idle_first[1], egress_idle_first[2], egress_idle_first[3],
                   egress_idle_earlier[0], egress_idle_earlier[1], egress_idle_earlier[2],
                   egress_idle_earlier[3], egress_idle_longest[0], egress_idle_longest[1],
                   egress_idle_longest[2], egress_idle_longest[3]));
    if (total > 0) begin
      fail($sformatf("w_out idle in %0d/%0d/%0d/%0d cycles by lane with ready high and a segment available; w_out must then be valid",
                     egress_idle[0], egress_idle[1], egress_idle[2], egress_idle[3]));
    end
  endfunction

  // Require a window's edges with ready high and a segment available, so that its egress idle count
  // means something
  localparam int AVAILABLE_PERCENT = 80;

  function automatic void check_window_available(int available_first [4], int idle_first [4],
                                                 int cycles, string label);
    int available [4];
    int idle [4];
    for (int lane = 0; lane < 4; lane++) begin
      available[lane] = egress_available[lane] - available_first[lane];
      idle[lane] = egress_idle[lane] - idle_first[lane];
    end
    note($sformatf("%s: w_out idle with ready high and a segment available %0d/%0d/%0d/%0d of %0d/%0d/%0d/%0d cycles with one available",
                   label, idle[0], idle[1], idle[2], idle[3], available[0], available[1],
                   available[2], available[3]));
    for (int lane = 0; lane < 4; lane++) begin
      if (available[lane] * 100 < cycles * AVAILABLE_PERCENT) begin
        fail($sformatf("%s: lane %0d had a segment available with ready high in only %0d of %0d cycles; the egress idle case was not made",
                       label, lane, available[lane], cycles));
      end
    end
  endfunction

  // Sustained workload with the figures
  task automatic test_workload();
    logic [31:0] data;
    int first [4];
    int last [4];
    int available_first [4];
    int idle_first [4];
    int lowest;
    int rate;
    int start;
    int judged_start;

    // Fill queue q with q * 15 / 64 segments first, since 64 queues that start empty together close in waves
    note("prologue: stagger the fill of 64 queues per lane");
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = 8;
      latency_max[p] = 24;
      credit_delay_max[p] = 2;
    end
    for (int lane = 0; lane < 4; lane++) begin
      ingress_mode[lane] = INGRESS_SCRIPTED;
      for (int round = 0; round < 14; round++) begin
        for (int q = 0; q < 64; q++) begin
          if (q * 15 / 64 > round) begin
            script_queue[lane].push_back(q);
            script_count[lane].push_back(16);
            script_eop[lane].push_back(0);
            script_edge[lane].push_back(0);
          end
        end
      end
    end
    while (script_queue[0].size() + script_queue[1].size() + script_queue[2].size() +
           script_queue[3].size() > 0) begin
      @(posedge clk);
    end

    note("write-only window: 64 queues per lane in round robin, full 16-byte segments");
    generate_on_all_lanes(100, 64);
    ingress_packet_min = 32;
    ingress_packet_max = 128;
    wait_cycles(600);
    first = in_count;
    wait_cycles(2000);
    last = in_count;
    lowest = lowest_rate(first, last, 2000, "ingress");
    note($sformatf("cycles with w_in valid and not ready %0d/%0d/%0d/%0d; writes per pseudo-channel %0d/%0d/%0d/%0d; free address stalls %0d",
                   u_queue_manager.in_stalls[0], u_queue_manager.in_stalls[1],
                   u_queue_manager.in_stalls[2], u_queue_manager.in_stalls[3],
                   u_controller0.write_commands, u_controller1.write_commands,
                   u_controller2.write_commands, u_controller3.write_commands,
                   u_queue_manager.free_stalls));
    register_read(STATUS_ADDRESS, data);
    note($sformatf("%0d bundles of %0d bytes on average written so far, STATUS %h", bundles_checked,
                   bundles_checked > 0 ? bytes_checked / bundles_checked : 0, data));
    $display("FIGURE ingress_segments_per_kcycle %0d", lowest);
    if (lowest < RATE_LIMIT) begin
      fail($sformatf("ingress takes %0d segments per 1,000 cycles on its slowest lane; one per cycle is specified",
                     lowest));
    end

    // Queues that fill in phase from empty bundles, once the flushed ones are written
    note("16 queues per lane in phase after a flush");
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "flush before the in-phase window");
    for (int lane = 0; lane < 4; lane++) begin
      u_queue_manager.round_robin[lane] = 0;
    end
    generate_on_all_lanes(100, 16);
    wait_cycles(240);
    first = in_count;
    wait_cycles(1000);
    last = in_count;
    rate = lowest_rate(first, last, 1000, "in-phase ingress");
    if (rate < RATE_LIMIT) begin
      fail($sformatf("ingress with queues in phase takes %0d segments per 1,000 cycles", rate));
    end

    // Read-only window
    note("read-only window: all lanes read their own queues in sequence order");
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "flush before the read window");
    wait_completions(3000);
    read_on_all_lanes(100, READ_STREAM_ORDER);
    wait_cycles(300);
    first = out_count;
    available_first = egress_available;
    idle_first = egress_idle;
    wait_cycles(1500);
    last = out_count;
    check_window_available(available_first, idle_first, 1500, "read window");
    for (int lane = 0; lane < 4; lane++) begin
      if (u_queue_manager.unread_for_lane(lane) == 0) begin
        fail($sformatf("bench fault: lane %0d ran out of bundles inside the read window", lane));
      end
    end
    lowest = lowest_rate(first, last, 1500, "egress");
    $display("FIGURE egress_segments_per_kcycle %0d", lowest);
    if (lowest < RATE_LIMIT) begin
      fail($sformatf("egress sends %0d segments per 1,000 cycles on its slowest lane; one per cycle is specified",
                     lowest));
    end

    // Read one bundle at a time, lane by lane and pseudo-channel by pseudo-channel
    note("return latency without contention");
    read_on_all_lanes(0, READ_ANY_ORDER);
    wait_reads_idle(20000, "end of the read window");

    // Return each credit soon after its command from here on, so that the read wait check judges the
    // reads of this phase and of the final drain. The windows above keep the slower credits.
    for (int p = 0; p < 4; p++) begin
      credit_at_command[p] = 1;
    end
    judged_start = u_read_wait.judged;
    return_latency_enable = 1;
    read_any_lane = 1;
    for (int lane = 0; lane < 4; lane++) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          read_channel_allowed[c] = c == p;
        end
        read_limit[lane] = 1;
        start = bundles_out[lane];
        read_percent[lane] = 100;
        wait_cycles(8);
        while (bundles_out[lane] < start + 2 && (reads_outstanding[lane] > 0 || read_valid[lane])) begin
          @(posedge clk);
        end
        read_percent[lane] = 0;
        wait_reads_idle(2000, "latency phase");
        wait_cycles(4);
      end
    end
    return_latency_enable = 0;
    read_any_lane = 0;
    for (int c = 0; c < 4; c++) begin
      read_channel_allowed[c] = 1;
    end
    if (return_latency_samples < 8) begin
      fail($sformatf("only %0d return latency samples", return_latency_samples));
    end
    note($sformatf("%0d return latency samples", return_latency_samples));
    $display("FIGURE return_latency_cycles %0d", return_latency_max);
    if (return_latency_max > LATENCY_LIMIT) begin
      fail($sformatf("return latency %0d cycles; at most %0d is specified", return_latency_max,
                     LATENCY_LIMIT));
    end
    if (return_latency_min != RETURN_PATH_CYCLES || return_latency_max != RETURN_PATH_CYCLES) begin
      fail($sformatf("return latency %0d to %0d cycles; the return path stages give exactly %0d",
                     return_latency_min, return_latency_max, RETURN_PATH_CYCLES));
    end
    final_drain();
    note($sformatf("latency phase and final drain: %0d reads judged by the read wait check",
                   u_read_wait.judged - judged_start));
    if (u_read_wait.judged - judged_start < 200) begin
      fail("latency phase and final drain: fewer than 200 reads judged by the read wait check; the case was not made");
    end
  endtask

  // Random register activity beside traffic
  bit traffic_done = 0;

  task automatic register_activity(bit lane_toggles_only);
    logic [31:0] data;
    int choice;
    int lane;
    logic [11:0] unmapped [6];
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h048, 12'h100, 12'hFFC};
    while (!traffic_done) begin
      wait_cycles(random_range(lane_toggles_only ? 10 : 80, lane_toggles_only ? 40 : 400));
      choice = lane_toggles_only ? 2 : random_range(0, 8);
      case (choice)
        0: begin
          register_write(IDLE_TIMEOUT_ADDRESS, random_percent(25) ? 32'd0 : 32'(random_range(20, 600)));
        end
        1: begin
          register_write(FLUSH_ADDRESS, 32'(random_range(1, 15)));
        end
        2: begin
          lane = random_range(0, 3);
          register_write(CONTROL_ADDRESS, control_value & ~(32'd1 << lane));
          wait_cycles(random_range(lane_toggles_only ? 10 : 50, lane_toggles_only ? 60 : 300));
          register_write(CONTROL_ADDRESS, control_value | (32'd1 << lane));
        end
        3: begin
          register_read(counter_address(random_range(0, COUNTER_SLOTS - 1)), data);
        end
        4: begin
          register_read(unmapped[random_range(0, 5)], data);
        end
        5: begin
          register_write(unmapped[random_range(0, 5)], 32'hFFFF_FFFF);
        end
        6: begin
          register_read(STATUS_ADDRESS, data);
        end
        7: begin
          register_read(ID_ADDRESS, data);
        end
        default: begin
          register_read(random_percent(50) ? CONTROL_ADDRESS : IDLE_TIMEOUT_ADDRESS, data);
        end
      endcase
    end
  endtask

  // Random mixed traffic with back-pressure on every handshake
  task automatic test_random();
    read_rotation = random_range(0, 3);
    read_queue_xor = random_range(0, 63);
    ingress_round_robin = random_percent(50);
    ingress_full_segments = random_percent(30);
    ingress_packet_min = random_range(1, 64);
    ingress_packet_max = ingress_packet_min + random_range(0, 400);
    ingress_packet_unit = 1;
    for (int lane = 0; lane < 4; lane++) begin
      ingress_mode[lane] = INGRESS_GENERATED;
      ingress_percent[lane] = random_range(30, 100);
      ingress_queues[lane] = random_range(1, 64);
      ingress_queue_base[lane] = random_range(0, 63);
      egress_ready_percent[lane] = random_range(30, 100);
      read_percent[lane] = random_range(20, 100);
      read_limit[lane] = random_range(1, 64);
    end
    free_percent = random_range(30, 100);
    wdone_ready_percent = random_range(30, 100);
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = random_range(2, 10);
      latency_max[p] = latency_min[p] + random_range(0, 60);
      gap_percent[p] = random_range(0, 30);
      credit_delay_max[p] = random_range(0, 20);
    end
    axi_delay_max = random_range(0, 3);
    note($sformatf("rotation %0d queue xor %0d, queues %0d/%0d/%0d/%0d, packets %0d..%0d bytes, full segments %0d",
                   read_rotation, read_queue_xor, ingress_queues[0], ingress_queues[1],
                   ingress_queues[2], ingress_queues[3], ingress_packet_min, ingress_packet_max,
                   ingress_full_segments));
    traffic_done = 0;
    fork
      begin
        wait_cycles(6000);
        traffic_done = 1;
      end
      register_activity(0);
    join
    note($sformatf("%0d return stalls and %0d edges with two returns to one lane seen", return_stalls,
                   simultaneous_edges));
    final_drain();
  endtask

  // Offers made in the first cycle after rst_n rises must be taken within six cycles
  task automatic check_first_transfers(int rise, string label);
    int first_edge;
    int offered_reads;
    first_edge = rise + 1;
    wait_until_cycle(first_edge + FIRST_TRANSFER_CYCLES + 1);
    for (int lane = 0; lane < 4; lane++) begin
      if (u_queue_manager.first_in_offer[lane] != first_edge) begin
        fail($sformatf("%s: bench did not offer a segment on w_in%0d at edge %0d", label, lane,
                       first_edge));
      end
      if (u_queue_manager.first_in_transfer[lane] < 0 ||
          u_queue_manager.first_in_transfer[lane] > first_edge + FIRST_TRANSFER_CYCLES) begin
        fail($sformatf("%s: w_in%0d offered at edge %0d, taken at edge %0d", label, lane, first_edge,
                       u_queue_manager.first_in_transfer[lane]));
      end
    end
    offered_reads = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (u_queue_manager.first_read_offer[lane] == first_edge) begin
        offered_reads++;
        if (u_queue_manager.first_read_transfer[lane] < 0 ||
            u_queue_manager.first_read_transfer[lane] > first_edge + FIRST_TRANSFER_CYCLES) begin
          fail($sformatf("%s: w_rd%0d offered at edge %0d, taken at edge %0d", label, lane,
                         first_edge, u_queue_manager.first_read_transfer[lane]));
        end
      end
    end
    if (offered_reads == 0) begin
      fail($sformatf("%s: bench offered no read request at edge %0d", label, first_edge));
    end
    if (u_queue_manager.first_free_offer != first_edge) begin
      fail($sformatf("%s: bench did not offer a free address at edge %0d", label, first_edge));
    end
    if (u_queue_manager.first_free_transfer < 0 ||
        u_queue_manager.first_free_transfer > first_edge + FIRST_TRANSFER_CYCLES) begin
      fail($sformatf("%s: w_free_ offered at edge %0d, taken at edge %0d", label, first_edge,
                     u_queue_manager.first_free_transfer));
    end
    note($sformatf("%s: first segment, read request and free address offered at edge %0d were taken",
                   label, first_edge));
  endtask

  // An AXI4-Lite read offered in the first axi_clk cycle after a reset pin rises
  task automatic first_register_read(int rise, logic [11:0] address, logic [31:0] expected,
                                     string label);
    logic [31:0] data;
    logic [1:0] response;
    int request_cycle;
    int response_cycle;
    int valid_cycle;
    bit aborted;
    u_axi.read(address, data, response, request_cycle, response_cycle, valid_cycle, aborted);
    if (aborted || response !== OKAY || data !== expected) begin
      fail($sformatf("%s: read of %h gave %h response %b, expected %h", label, address, data,
                     response, expected));
    end
    if (valid_cycle != first_axi_edge_after(rise)) begin
      fail($sformatf("%s: bench offered its AXI read at edge %0d, not at edge %0d", label,
                     valid_cycle, first_axi_edge_after(rise)));
    end
    if (request_cycle > valid_cycle + 2 * FIRST_TRANSFER_CYCLES) begin
      fail($sformatf("%s: AXI read offered at edge %0d was taken at edge %0d, more than six axi_clk cycles later",
                     label, valid_cycle, request_cycle));
    end
    note($sformatf("%s: AXI read offered at edge %0d taken at edge %0d", label, valid_cycle,
                   request_cycle));
  endtask

  // rst_n alone in mid-traffic, with a read in flight on the AXI4-Lite port
  int axi_first_reads = 0;

  task automatic clk_reset_in_traffic(bit during_return, string label);
    logic [31:0] data;
    logic [1:0] response;
    int request_cycle;
    int response_cycle;
    int valid_cycle;
    int start;
    bit aborted;
    bit waiting;
    bit read_done;
    logic [31:0] value_before;
    int saved_ingress [4];
    int saved_read [4];

    // Wait for a completed bundle to read after the reset, then for a return or a write burst in progress
    start = cycle;
    while (u_queue_manager.leftover.size() == 0 && cycle - start < 2000) begin
      @(posedge clk);
    end
    start = cycle;
    waiting = 1;
    while (waiting && cycle - start < 800) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++) begin
        if (during_return && rvalid[p] === 1'b1 && return_beat_pin[p] >= 2 &&
            return_beat_pin[p] <= 5) begin
          waiting = 0;
        end
        if (!during_return && wvalid[p] === 1'b1 && wlast[p] === 1'b0) begin
          waiting = 0;
        end
      end
    end
    if (waiting) begin
      note($sformatf("%s: no transfer of the awaited kind in progress", label));
    end else if (during_return) begin
      note($sformatf("%s: reset in the middle of a return", label));
    end else begin
      note($sformatf("%s: reset in the middle of a write burst", label));
    end
    saved_ingress = ingress_percent;
    saved_read = read_percent;

    // Hold back new reads until the reset, so that a completed bundle is left to read after it
    for (int lane = 0; lane < 4; lane++) begin
      read_percent[lane] = 0;
    end
    value_before = idle_timeout_value;
    read_done = 0;
    axi_hold_read_data = 1;
    fork
      begin
        u_axi.read(IDLE_TIMEOUT_ADDRESS, data, response, request_cycle, response_cycle, valid_cycle,
                   aborted);
        if (aborted || $isunknown(response)) begin
          fail($sformatf("%s: AXI read accepted before the reset got no response", label));
        end
        if (data !== value_before && data !== IDLE_TIMEOUT_RESET) begin
          fail($sformatf("%s: AXI read in flight at the reset gave %h", label, data));
        end
        read_done = 1;
      end
      begin
        start = last_ar_cycle;
        while (last_ar_cycle == start) begin
          @(posedge clk);
        end
        fork
          pulse_clk_reset(10, 1);
          begin
            wait_cycles(3);
            axi_hold_read_data = 0;
          end
        join

        // Offer everything in the first cycle after the pin rises
        if (u_queue_manager.leftover.size() == 0) begin
          fail($sformatf("%s: bench fault: no completed bundle left to read after the reset", label));
        end
        for (int lane = 0; lane < 4; lane++) begin
          ingress_percent[lane] = 100;
          read_percent[lane] = 100;
        end
        free_percent = 100;
        fork
          check_first_transfers(clk_rise_cycle, label);
          begin
            if (read_done) begin
              first_register_read(clk_rise_cycle, CONTROL_ADDRESS, CONTROL_RESET, label);
              axi_first_reads++;
            end else begin
              note($sformatf("%s: the AXI read of before the reset is still open at the rise", label));
            end
          end
        join
      end
    join
    ingress_percent = saved_ingress;
    read_percent = saved_read;
    register_read(IDLE_TIMEOUT_ADDRESS, data);
    register_read(ID_ADDRESS, data);
    for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
      register_read(counter_address(slot), data);
    end
  endtask

  // Pull rst_n while every lane takes read requests as fast as it can, so that requests are on their
  // way into the read lists when the reset takes hold. None of them may be issued after it.
  task automatic reset_in_read_burst(int extra, string label);
    int start;
    bit burst;
    read_on_all_lanes(0, READ_ANY_ORDER);
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_cycles(250);
    read_again = 1;
    read_any_lane = 1;
    read_on_all_lanes(100, READ_ANY_ORDER);
    wait_cycles(8);
    start = cycle;
    burst = 0;
    while (!burst) begin
      if (cycle - start > 200) begin
        fail($sformatf("%s: the lanes did not all take read requests within 4 edges; the case was not made", label));
      end
      @(posedge clk);
      burst = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_read_accept[lane] < cycle - 4) begin
          burst = 0;
        end
      end
    end
    wait_cycles(extra);
    pulse_clk_reset(8, 1);
    note($sformatf("%s: every lane took read requests up to the reset, last at edges %0d/%0d/%0d/%0d",
                   label, lane_read_accept[0], lane_read_accept[1], lane_read_accept[2], lane_read_accept[3]));
    wait_cycles(100);
    read_on_all_lanes(0, READ_ANY_ORDER);
    wait_reads_idle(6000, label);
    read_again = 0;
    read_any_lane = 0;
  endtask

  // Reads before and after one reset of the history case, by lane, and the commands after the reset
  // as their edge after the rise of rst_n times four plus their lane, in order
  localparam int HISTORY_ROUNDS = 16;

  int history_bundle [4][16];
  int history_before [4][$];
  int history_after [4][$];
  int history_schedule [$];
  int history_reference [$];

  // Offer the reads before, reset as soon as they have left as commands, and offer the reads after
  // while rst_n is low, so that they are there in the first cycle after it
  task automatic history_round(int round, int depth, string label);
    int start;
    int count;
    bit done;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < history_before[lane].size(); i++) begin
        read_script[lane].push_back(history_before[lane][i]);
      end
      count += history_after[lane].size();
    end
    start = cycle;
    done = 0;
    while (!done) begin
      if (cycle - start > 300) begin
        fail($sformatf("reset history, %s: round %0d, the reads before the reset got no command in 300 cycles",
                       label, round));
      end
      done = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (read_script[lane].size() > 0 || read_valid[lane] !== 1'b0 || uncommanded[lane].size() > 0) begin
          done = 0;
        end
      end
      if (!done) begin
        @(posedge clk);
      end
    end
    fork
      pulse_clk_reset(8, 1);
      begin
        @(negedge rst_n);
        for (int lane = 0; lane < 4; lane++) begin
          for (int i = 0; i < history_after[lane].size(); i++) begin
            read_script[lane].push_back(history_after[lane][i]);
          end
        end
      end
    join
    command_log.delete();
    command_log_enable = 1;
    start = cycle;
    while (command_log.size() < count) begin
      if (cycle - start > 300) begin
        fail($sformatf("reset history, %s: round %0d, %0d of the %0d reads after the reset got a command in 300 cycles",
                       label, round, command_log.size(), count));
      end
      @(posedge clk);
    end
    command_log_enable = 0;
    history_schedule.delete();
    foreach (command_log[i]) begin
      history_schedule.push_back((command_log[i] / 16 - clk_rise_cycle) * 4 + command_log[i] % 4);
    end
    history_schedule.sort();
    if (round < 0) begin
      history_reference = history_schedule;
    end else begin
      for (int i = 0; i < count; i++) begin
        if (history_schedule[i] != history_reference[i]) begin
          fail($sformatf("reset history, %s: round %0d, after %0d reads per pseudo-channel just before the reset, the read of lane %0d left %0d edges after rst_n rose; after an idle reset the read of lane %0d left at %0d",
                         label, round, depth, history_schedule[i] % 4, history_schedule[i] / 4,
                         history_reference[i] % 4, history_reference[i] / 4));
        end
      end
    end
    wait_cycles(40);
  endtask

  // The reset clears every timer and credit of the slice and of the controllers, so reads after a reset
  // leave exactly as after a reset that followed a long idle time, whatever banks and tFAW window
  // slots the commands just before it took. Round -1 of each part has no reads before its reset and
  // gives the reference.
  task automatic reset_history();
    int depth;
    int channel;
    int address;

    note("reset history: reads of the same banks and pseudo-channels just before and just after rst_n");
    stop_ingress();
    read_on_all_lanes(0, READ_STREAM_ORDER);
    wait_reads_idle(20000, "before the reset history");
    for (int p = 0; p < 4; p++) begin
      for (int bank = 0; bank < 16; bank++) begin
        history_bundle[p][bank] = -1;
      end
    end
    foreach (written[key]) begin
      if (written[key].completed && history_bundle[key >> 21][(key >> 17) % 16] < 0) begin
        history_bundle[key >> 21][(key >> 17) % 16] = key;
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (history_bundle[p][bank] < 0) begin
          fail($sformatf("reset history: bench fault: no completed bundle in bank %0d of pc%0d", bank, p));
        end
      end
    end
    wait_cycles(40);

    // Lane N reads from pseudo-channel N, and the bank read last before the reset is read first after it
    for (int round = -1; round < HISTORY_ROUNDS; round++) begin
      depth = round < 0 ? 0 : round % 4 + 1;
      for (int lane = 0; lane < 4; lane++) begin
        history_before[lane].delete();
        history_after[lane].delete();
        for (int i = depth - 1; i >= 0; i--) begin
          history_before[lane].push_back(history_bundle[lane][(round + 4 * i) % 16]);
        end
        for (int i = 0; i < 4; i++) begin
          history_after[lane].push_back(history_bundle[lane][(round + 4 * i + 16) % 16]);
        end
      end
      history_round(round, depth, "banks");
    end
    note($sformatf("reset history: %0d rounds of every bank, reads at edges %0d to %0d after rst_n rose, as after an idle reset",
                   HISTORY_ROUNDS, history_reference[0] / 4, history_reference[15] / 4));

    // Every lane reads one pseudo-channel at once after the reset, so that four commands meet its tFAW window
    for (int round = -1; round < HISTORY_ROUNDS; round++) begin
      channel = round < 0 ? 0 : round % 4;
      depth = round < 0 ? 0 : round / 4 + 1;
      for (int lane = 0; lane < 4; lane++) begin
        history_before[lane].delete();
        history_after[lane].delete();
        if (lane < depth) begin
          history_before[lane].push_back(history_bundle[channel][(4 * lane + round + 16) % 16]);
        end
        history_after[lane].push_back(history_bundle[channel][(4 * lane + round + 18) % 16]);
      end
      history_round(round, depth, "tFAW");
    end
    note($sformatf("reset history: %0d rounds of the tFAW window, reads at edges %0d to %0d after rst_n rose, as after an idle reset",
                   HISTORY_ROUNDS, history_reference[0] / 4, history_reference[3] / 4));

    // Leave these bundles out of the final read-back, since resets left some of them behind several times
    for (int i = u_queue_manager.leftover.size() - 1; i >= 0; i--) begin
      address = u_queue_manager.leftover[i];
      if (history_bundle[address >> 21][(address >> 17) % 16] == address) begin
        u_queue_manager.leftover.delete(i);
      end
    end
  endtask

  // Commands that a controller took since its last reset
  function automatic int controller_commands(int port);
    case (port)
      0: return u_controller0.commands_since_reset;
      1: return u_controller1.commands_since_reset;
      2: return u_controller2.commands_since_reset;
      default: return u_controller3.commands_since_reset;
    endcase
  endfunction

  // Late credits: every controller still pulses cmd_credit at the first four edges that sample rst_n
  // low, edges 0 to 3, as long as the slice's own outputs may still be active, as a controller whose
  // slice-side logic takes rst_n as the slice does sends the credits already on their way. The slice
  // drops them and starts again with four command credits a port (Fornacite-HBP interfaces, sections
  // Clocks and resets and Pseudo-channel ports), so every register of the credit path must take its
  // reset. Lane N then reads six bundles of pseudo-channel N of the reset history while every
  // controller keeps its credits, so each port must take exactly four commands: a fifth fails the
  // controller's credit check, and fewer than four within the wait mean a credit lost.
  localparam int LATE_CREDIT_EDGES = 4;
  localparam int LATE_CREDIT_READS = 6;
  localparam int LATE_CREDIT_FILL_CYCLES = 300;
  localparam int LATE_CREDIT_HOLD_CYCLES = 200;

  task automatic reset_with_late_credits(string label);
    int start;
    bit filled;
    string counts;
    for (int p = 0; p < 4; p++) begin
      reset_credit_edges[p] = LATE_CREDIT_EDGES;
    end
    fork
      pulse_clk_reset(8, 1);
      begin
        @(negedge rst_n);
        for (int lane = 0; lane < 4; lane++) begin
          for (int bank = 0; bank < LATE_CREDIT_READS; bank++) begin
            read_script[lane].push_back(history_bundle[lane][bank]);
          end
        end
      end
    join
    for (int p = 0; p < 4; p++) begin
      reset_credit_edges[p] = 0;
      credit_hold[p] = 1;
    end
    note($sformatf("%s: the controllers pulsed cmd_credit at the first %0d edges of the reset and keep their credits from the rise",
                   label, LATE_CREDIT_EDGES));

    // Wait for four commands on every port, then give a fifth time to come
    start = cycle;
    filled = 0;
    while (!filled && cycle - start < LATE_CREDIT_FILL_CYCLES) begin
      @(posedge clk);
      filled = 1;
      for (int p = 0; p < 4; p++) begin
        if (controller_commands(p) < 4) begin
          filled = 0;
        end
      end
    end
    wait_cycles(LATE_CREDIT_HOLD_CYCLES);
    counts = "";
    for (int p = 0; p < 4; p++) begin
      counts = {counts, $sformatf(" e_pc%0d %0d", p, controller_commands(p))};
      if (controller_commands(p) != 4) begin
        fail($sformatf("%s: e_pc%0d took %0d commands with its credits kept after the reset; the slice starts with four",
                       label, p, controller_commands(p)));
      end
    end
    note($sformatf("%s: commands with the credits kept, edge %0d to %0d:%s", label, start, cycle, counts));
    for (int p = 0; p < 4; p++) begin
      credit_hold[p] = 0;
    end
    wait_reads_idle(2000, label);
  endtask

  task automatic test_reset_clk();
    generate_on_all_lanes(80, 24);
    ingress_round_robin = 0;
    ingress_full_segments = 0;
    ingress_packet_min = 16;
    ingress_packet_max = 300;
    ingress_packet_unit = 1;
    read_on_all_lanes(100, READ_STREAM_ORDER);
    for (int lane = 0; lane < 4; lane++) begin
      egress_ready_percent[lane] = 80;
    end
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = 6;
      latency_max[p] = 30;
      gap_percent[p] = 10;
      credit_delay_max[p] = 6;
    end
    wait_cycles(1500);
    register_write(IDLE_TIMEOUT_ADDRESS, 32'd200);
    clk_reset_in_traffic(1, "first rst_n");
    wait_cycles(1500);
    clk_reset_in_traffic(0, "second rst_n");
    if (axi_first_reads == 0) begin
      fail("no AXI read could be offered in the first cycle after rst_n rose");
    end
    wait_cycles(1000);
    reset_in_read_burst(0, "third rst_n, in a burst of read requests");
    reset_in_read_burst(1, "fourth rst_n, in a burst of read requests");
    reset_history();
    reset_with_late_credits("late credits");
    final_drain();
  endtask

  // Drop the transaction in flight at axi_rst_n, while registers and traffic go on
  task automatic axi_reset_in_traffic(bit hold_write, string label);
    logic [31:0] data;
    logic [1:0] response;
    int request_cycle;
    int response_cycle;
    int valid_cycle;
    int start;
    int taken_before;
    int taken_after;
    bit aborted;

    if (hold_write) begin
      axi_hold_write_response = 1;
    end else begin
      axi_hold_read_data = 1;
    end
    taken_before = 0;
    taken_after = 0;
    fork
      begin
        if (hold_write) begin
          u_axi.write(IDLE_TIMEOUT_ADDRESS, idle_timeout_value, 4'hF, response, request_cycle,
                      response_cycle, valid_cycle, aborted);
        end else begin
          u_axi.read(ID_ADDRESS, data, response, request_cycle, response_cycle, valid_cycle,
                     aborted);
        end
        if (!aborted) begin
          fail($sformatf("%s: transaction held over axi_rst_n still completed", label));
        end
      end
      begin
        start = hold_write ? last_aw_cycle : last_ar_cycle;
        while ((hold_write ? last_aw_cycle : last_ar_cycle) == start) begin
          @(posedge clk);
        end
        wait_cycles(6);
        taken_before = in_count[0] + in_count[1] + in_count[2] + in_count[3];
        pulse_axi_reset(10);
        taken_after = in_count[0] + in_count[1] + in_count[2] + in_count[3];
      end
    join
    axi_hold_read_data = 0;
    axi_hold_write_response = 0;
    if (taken_after == taken_before) begin
      fail($sformatf("%s: no segment was taken while axi_rst_n was low", label));
    end
    note($sformatf("%s: %0d segments taken while axi_rst_n was low", label,
                   taken_after - taken_before));
    first_register_read(axi_rise_cycle, IDLE_TIMEOUT_ADDRESS, idle_timeout_value, label);
    register_read(CONTROL_ADDRESS, data);
    for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
      register_read(counter_address(slot), data);
    end
  endtask

  task automatic test_reset_axi();
    generate_on_all_lanes(80, 24);
    ingress_round_robin = 0;
    ingress_full_segments = 0;
    ingress_packet_unit = 1;
    ingress_packet_min = 8;
    ingress_packet_max = 200;
    read_on_all_lanes(60, READ_STREAM_ORDER);
    wait_cycles(800);
    register_write(IDLE_TIMEOUT_ADDRESS, 32'h123);
    register_write(CONTROL_ADDRESS, CONTROL_RESET);
    axi_reset_in_traffic(0, "axi_rst_n with a read response held");
    wait_cycles(500);
    axi_reset_in_traffic(1, "axi_rst_n with a write response held");
    wait_cycles(300);
    pulse_axi_reset(8);
    first_register_read(axi_rise_cycle, IDLE_TIMEOUT_ADDRESS, idle_timeout_value,
                        "axi_rst_n while idle");
    wait_cycles(500);
    final_drain();
  endtask

  // Back-to-back candidates on one pseudo-channel and one lane
  task automatic test_one_channel();
    localparam int READ_GRANT_LIMIT = 128;
    int start;

    note("writes of all lanes to pc1 only, one bank per bank group, slow credits");
    for (int index = 0; index < 4; index++) begin
      free_channel_allowed[index] = index == 1;
      free_bank_allowed[index] = index == 0;
    end
    credit_delay_max[1] = 30;
    latency_min[1] = 10;
    latency_max[1] = 30;
    generate_on_all_lanes(100, 16);
    wait_cycles(1200);
    if (u_controller1.write_commands < 40) begin
      fail($sformatf("only %0d writes reached pc1 in 1200 cycles", u_controller1.write_commands));
    end
    note($sformatf("%0d writes on pc1", u_controller1.write_commands));

    note("one read at a time on lane 0 to pc1 while all lanes write to pc1");
    credit_delay_max[1] = 0;
    read_policy = READ_ANY_ORDER;
    for (int index = 0; index < 4; index++) begin
      read_channel_allowed[index] = index == 1;
    end
    read_limit[0] = 1;
    read_percent[0] = 100;
    read_wait_enable = 1;
    start = cycle;
    while (read_wait_samples < 30 && cycle - start < 8000) begin
      @(posedge clk);
    end
    read_wait_enable = 0;
    if (read_wait_samples < 10) begin
      fail($sformatf("only %0d reads reached pc1 while writes streamed to it", read_wait_samples));
    end
    note($sformatf("%0d reads, longest wait from request to command %0d cycles", read_wait_samples,
                   read_wait_max));
    if (read_wait_max > READ_GRANT_LIMIT) begin
      fail($sformatf("a read waited %0d cycles for its command while writes streamed to its pseudo-channel",
                     read_wait_max));
    end

    note("lane 0 alone: writes and a queue of reads, all on pc1");
    for (int lane = 1; lane < 4; lane++) begin
      ingress_mode[lane] = INGRESS_OFF;
    end
    read_limit[0] = 64;
    credit_delay_max[1] = 30;
    wait_cycles(1000);
    read_percent[0] = 0;
    credit_delay_max[1] = 0;

    // Reading every bundle back through pc1 alone would take most of the run's time
    final_drain(0);
  endtask

  // Case C4: returns held at every port and let go port by port, so that consecutive return buffers
  // fill in reverse order, then a full bundle and the next return arriving back to back while the
  // egress restarts. The case expects the lane's read count modulo 16 to pick the return buffer of
  // each read, and checks the tags for it.
  int reorder_lane = 1;
  localparam int REORDER_PORT = 3;
  localparam int REORDER_TIMEOUT = 4;
  localparam int REORDER_FIRST_BUFFER = 8;
  localparam int REORDER_READS = 15;
  localparam int REORDER_FULL = 4;
  localparam int REORDER_NEXT = 6;
  localparam int REORDER_BETWEEN = 5;
  localparam int REORDER_EARLIEST = -6;
  localparam int REORDER_LATEST = 2;
  localparam int REORDER_GAP_MOST = 2;

  // Full bundles on pc3, and one-segment bundles by pseudo-channel
  int reorder_full [$];
  int reorder_single [4][$];

  // The lane's read commands as port * 16 + buffer, its returns and its egress
  bit reorder_log = 0;
  int reorder_commands [$];
  int reorder_returns [$];
  int reorder_first_beat [16];
  int reorder_last_beat [16];
  int reorder_port_returns [4] = '{0, 0, 0, 0};
  bit reorder_in_return [4] = '{0, 0, 0, 0};
  int reorder_ready_edge = -1;
  int reorder_sent [$];

  // Failing trials
  int reorder_failing = 0;
  string reorder_failures = "";

  // Log the case's lane (lane 1 but in case C7) at the pins
  always @(posedge clk) begin
    if (rst_n && reorder_log) begin
      for (int p = 0; p < 4; p++) begin
        if (cmd_valid[p] === 1'b1 && cmd_write[p] === 1'b0 && int'(cmd_tag[p][5:4]) == reorder_lane) begin
          reorder_commands.push_back(p * 16 + int'(cmd_tag[p][3:0]));
        end
        if (rvalid[p] === 1'b1 && rready[p] === 1'b1 && int'(rtag[p][5:4]) == reorder_lane) begin
          if (!reorder_in_return[p]) begin
            reorder_returns.push_back(int'(rtag[p][3:0]));
            reorder_first_beat[rtag[p][3:0]] = cycle;
            reorder_in_return[p] = 1;
          end
          if (rlast[p] === 1'b1) begin
            reorder_last_beat[rtag[p][3:0]] = cycle;
            reorder_port_returns[p]++;
            reorder_in_return[p] = 0;
          end
        end
      end
      if (out_ready[reorder_lane] === 1'b1 && reorder_ready_edge < 0) begin
        reorder_ready_edge = cycle;
      end
      if (out_valid[reorder_lane] === 1'b1 && out_ready[reorder_lane] === 1'b1) begin
        reorder_sent.push_back(cycle);
      end
    end
  end

  // Write one 16-byte packet on three queues in four of every lane and a 240-byte one on the fourth
  task automatic reorder_fill();
    longint entries [$];
    bit earlier [int];
    int edge_cycle;
    int port;
    header_t header;

    foreach (written[address]) begin
      earlier[address] = 1;
    end
    register_write(IDLE_TIMEOUT_ADDRESS, 32'(REORDER_TIMEOUT));
    for (int lane = 0; lane < 4; lane++) begin
      entries.delete();
      edge_cycle = cycle + 2;
      for (int q = 0; q < 64; q++) begin
        if (q % 4 == 3) begin
          for (int i = 0; i < 15; i++) begin
            entries.push_back(script_entry(edge_cycle, q, 16, i == 14));
            edge_cycle++;
          end
        end else begin
          entries.push_back(script_entry(edge_cycle, q, 16, 1));
          edge_cycle++;
        end
      end
      script_sorted(lane, entries);
    end
    wait_scripts_sent(3000, "case C4 fill");
    wait_all_written(3000, "case C4 fill");
    wait_completions(3000);

    // Sort the new bundles by length and pseudo-channel
    reorder_full.delete();
    for (int p = 0; p < 4; p++) begin
      reorder_single[p].delete();
    end
    foreach (written[address]) begin
      if (!earlier.exists(address)) begin
        port = address >> 21;
        header = header_decode(written[address].bundle[127:0]);
        if (header.length == PAYLOAD_LIMIT && port == REORDER_PORT) begin
          reorder_full.push_back(address);
        end
        if (header.length == 16) begin
          reorder_single[port].push_back(address);
        end
      end
    end
    note($sformatf("case C4: %0d bundles of 240 bytes on pc%0d, one-segment bundles on pc0 to pc3 %0d/%0d/%0d/%0d",
                   reorder_full.size(), REORDER_PORT, reorder_single[0].size(), reorder_single[1].size(),
                   reorder_single[2].size(), reorder_single[3].size()));
    if (reorder_full.size() < 2 || reorder_single[0].size() < 9 || reorder_single[1].size() < 2 ||
        reorder_single[2].size() < 1 || reorder_single[3].size() < 1) begin
      fail("case C4: bench fault: the fill left too few bundles on some pseudo-channel");
    end
  endtask

  // Read 240-byte bundles on pc3 until every return buffer last held one and the next read takes
  // buffer 8. Each is returned one cycle after its command, and an address is asked for again
  // only once its earlier read has left w_out1.
  task automatic reorder_prime();
    int reads;
    int start;
    reads = RETURN_BUFFERS + (REORDER_FIRST_BUFFER - request_count[reorder_lane] % RETURN_BUFFERS +
                              RETURN_BUFFERS) % RETURN_BUFFERS;
    for (int p = 0; p < 4; p++) begin
      return_release[p] = -1;
      latency_min[p] = 1;
      latency_max[p] = 1;
      credit_at_command[p] = 1;
    end
    egress_ready_percent[reorder_lane] = 100;
    for (int i = 0; i < reads; i++) begin
      start = cycle;
      while (read_script[reorder_lane].size() > 0 || read_valid[reorder_lane] !== 1'b0 ||
             reads_outstanding[reorder_lane] >= reorder_full.size()) begin
        if (cycle - start > 2000) begin
          fail("case C4: a priming read waited 2000 cycles");
        end
        @(posedge clk);
      end
      read_script[reorder_lane].push_back(reorder_full[i % reorder_full.size()]);
    end
    wait_reads_idle(4000, "case C4 priming");
  endtask

  // Hold every return of 15 reads, let each port go in the given order of buffers 0 to 3, then let
  // pc3 return the full bundle P (buffer 4) and, gap cycles after it, M (buffer 6). w_out1_ready
  // rises offset cycles from the edge of P's eighth beat, and buffer 5 comes back last.
  task automatic reorder_trial(int channel_of [4], int release_order [4], int offset, int gap);
    int port_of [16];
    int address_of [16];
    int order [$];
    int plan [$];
    int next_single [4];
    int held [4][$];
    int count;
    int start;
    int release_edge;
    int last_predicted;
    int ready_target;
    bit ready_set;
    bit next_set;
    int idle_first;
    int idle;
    int port;
    bit made;
    string text;

    reorder_prime();
    idle_first = egress_idle[reorder_lane];

    // Requests in order: buffers 8 to 15 on pc0, 0 to 3 on their ports, P, one more on pc1, and M
    next_single = '{0, 0, 0, 0};
    for (int b = 8; b < 16; b++) begin
      order.push_back(b);
      port_of[b] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      order.push_back(b);
      port_of[b] = channel_of[b];
    end
    order.push_back(REORDER_FULL);
    port_of[REORDER_FULL] = REORDER_PORT;
    order.push_back(REORDER_BETWEEN);
    port_of[REORDER_BETWEEN] = 1;
    order.push_back(REORDER_NEXT);
    port_of[REORDER_NEXT] = REORDER_PORT;
    foreach (order[i]) begin
      port = port_of[order[i]];
      if (order[i] == REORDER_FULL) begin
        address_of[order[i]] = reorder_full[0];
      end else if (order[i] == REORDER_NEXT) begin
        address_of[order[i]] = reorder_full[1];
      end else begin
        address_of[order[i]] = reorder_single[port][next_single[port]];
        next_single[port]++;
        if (order[i] != REORDER_BETWEEN) begin
          held[port].push_back(order[i]);
        end
      end
    end

    // Hold w_out1 and every return, and request
    egress_ready_percent[reorder_lane] = 0;
    for (int p = 0; p < 4; p++) begin
      return_release[p] = 0;
    end
    wait_cycles(2);
    reorder_commands.delete();
    reorder_returns.delete();
    reorder_sent.delete();
    reorder_ready_edge = -1;
    reorder_port_returns = '{0, 0, 0, 0};
    reorder_in_return = '{0, 0, 0, 0};
    reorder_log = 1;
    foreach (order[i]) begin
      read_script[reorder_lane].push_back(address_of[order[i]]);
    end
    start = cycle;
    while (reorder_commands.size() < REORDER_READS) begin
      if (cycle - start > 2000) begin
        fail($sformatf("case C4: %0d of %0d reads commanded in 2000 cycles", reorder_commands.size(),
                       REORDER_READS));
      end
      @(posedge clk);
    end
    foreach (order[i]) begin
      if (reorder_commands[i] != port_of[order[i]] * 16 + order[i]) begin
        fail($sformatf("case C4: read %0d went to pc%0d buffer %0d, not pc%0d buffer %0d; the case was not made",
                       i, reorder_commands[i] / 16, reorder_commands[i] % 16, port_of[order[i]], order[i]));
      end
    end

    // Let each port return what it holds before P, one port at a time
    for (int k = 0; k < 4; k++) begin
      port = channel_of[release_order[k]];
      count = reorder_port_returns[port] + held[port].size();
      return_release[port] = held[port].size();
      foreach (held[port][i]) begin
        plan.push_back(held[port][i]);
      end
      start = cycle;
      while (reorder_port_returns[port] < count) begin
        if (cycle - start > 200) begin
          fail($sformatf("case C4: pc%0d did not return its %0d reads in 200 cycles", port,
                         held[port].size()));
        end
        @(posedge clk);
      end
      wait_cycles(4);
    end

    // Let P go, raise ready and let M go, each at its edge. P's first beat is taken two edges after
    // its release and its eighth seven edges later, since no other port returns to the lane then.
    plan.push_back(REORDER_FULL);
    plan.push_back(REORDER_NEXT);
    @(posedge clk);
    #(period_ns / 4.0);
    release_edge = cycle;
    last_predicted = release_edge + 9;
    ready_target = last_predicted + offset;
    return_release[REORDER_PORT] = gap == 0 ? 2 : 1;
    ready_set = 0;
    next_set = gap == 0;
    while (!ready_set || !next_set) begin
      if (!ready_set && cycle >= ready_target - 1) begin
        egress_ready_percent[reorder_lane] = 100;
        ready_set = 1;
      end
      if (!next_set && cycle >= last_predicted + gap - 1) begin
        return_release[REORDER_PORT] = 1;
        next_set = 1;
      end
      @(posedge clk);
      #(period_ns / 4.0);
    end

    // Return buffer 5 last
    start = cycle;
    while (reorder_port_returns[REORDER_PORT] < 2 + held[REORDER_PORT].size()) begin
      if (cycle - start > 200) begin
        fail("case C4: pc3 did not return P and M in 200 cycles");
      end
      @(posedge clk);
    end
    plan.push_back(REORDER_BETWEEN);
    return_release[port_of[REORDER_BETWEEN]] = 1;
    wait_reads_idle(2000, "case C4");
    reorder_log = 0;
    for (int p = 0; p < 4; p++) begin
      return_release[p] = -1;
    end

    // Check that the trial made the case
    text = "";
    made = reorder_returns.size() == plan.size();
    foreach (reorder_returns[i]) begin
      text = {text, $sformatf(" %0d", reorder_returns[i])};
      made &= i < plan.size() && reorder_returns[i] == plan[i];
    end
    if (!made) begin
      fail($sformatf("case C4: lane 1's return buffers came back in the order%s; the case was not made", text));
    end
    if (reorder_ready_edge - reorder_last_beat[REORDER_FULL] != offset ||
        reorder_first_beat[REORDER_NEXT] - reorder_last_beat[REORDER_FULL] - 1 != gap) begin
      fail($sformatf("case C4: w_out1_ready rose %0d cycles after P's eighth beat and M followed it after %0d cycles, not %0d and %0d; the case was not made",
                     reorder_ready_edge - reorder_last_beat[REORDER_FULL],
                     reorder_first_beat[REORDER_NEXT] - reorder_last_beat[REORDER_FULL] - 1, offset, gap));
    end
    idle = egress_idle[reorder_lane] - idle_first;
    note($sformatf("case C4: buffers 0 to 3 on pc%0d/%0d/%0d/%0d, releases %0d %0d %0d %0d, returns%s, P's beats at edges %0d to %0d, M's from %0d, ready from %0d (offset %0d), P's first two segments taken at edges %0d and %0d; w_out1 idle with a segment available in %0d cycles",
                   channel_of[0], channel_of[1], channel_of[2], channel_of[3], release_order[0],
                   release_order[1], release_order[2], release_order[3], text,
                   reorder_first_beat[REORDER_FULL], reorder_last_beat[REORDER_FULL],
                   reorder_first_beat[REORDER_NEXT], reorder_ready_edge, offset, reorder_sent[12],
                   reorder_sent[13], idle));
    if (idle > 0) begin
      reorder_failing++;
      reorder_failures = {reorder_failures, reorder_failing > 1 ? string'(";") : string'(""),
                          $sformatf(" pc%0d/%0d/%0d/%0d, releases %0d %0d %0d %0d, offset %0d, gap %0d",
                                    channel_of[0], channel_of[1], channel_of[2], channel_of[3],
                                    release_order[0], release_order[1], release_order[2],
                                    release_order[3], offset, gap)};
    end
  endtask

  task automatic reorder_case();
    int releases [2][4] = '{'{2, 3, 1, 0}, '{3, 1, 2, 0}};
    int channels [3][4] = '{'{3, 2, 1, 0}, '{0, 1, 2, 3}, '{2, 0, 3, 1}};

    note("case C4: returns held and let go so that lane 1's return buffers fill in reverse order, then a full bundle and the next return back to back while w_out1 restarts");
    for (int index = 0; index < 4; index++) begin
      return_aligned[index] = 0;
      egress_ready_percent[index] = 100;
    end
    reorder_fill();
    reorder_failing = 0;
    reorder_failures = "";

    // Sweep the edge at which ready rises and the gap between P and M
    for (int offset = REORDER_EARLIEST; offset <= REORDER_LATEST; offset++) begin
      for (int gap = 0; gap <= REORDER_GAP_MOST; gap++) begin
        reorder_trial('{3, 1, 2, 0}, '{3, 2, 1, 0}, offset, gap);
      end
    end

    // Let the ports go in other orders, and move buffers 0 to 3 to other pseudo-channels
    for (int offset = REORDER_EARLIEST + 2; offset <= REORDER_LATEST - 1; offset++) begin
      foreach (releases[i]) begin
        reorder_trial('{3, 1, 2, 0}, releases[i], offset, 0);
      end
      foreach (channels[i]) begin
        reorder_trial(channels[i], '{3, 2, 1, 0}, offset, 0);
      end
    end
    note($sformatf("case C4: w_out1 idle with a segment available in %0d trials%s%s", reorder_failing,
                   reorder_failing > 0 ? string'(":") : string'(""), reorder_failures));
    for (int p = 0; p < 4; p++) begin
      credit_at_command[p] = 0;
    end
  endtask

  // Case C5: two-beat bundles on pseudo-channel B fill lane 1's odd return buffers 1 to 13 with
  // neither neighbour there, one-beat bundles on C then fill the even buffers 2 to 12 after both,
  // and A returns buffer 0 and the full bundles of buffers 14 and 15 while the lane sends the short
  // ones. This is the return order of item N7 of *Fornacite-HBP design review*. The case expects
  // the lane's read count modulo 16 to pick the return buffer of each read, and checks the tags.
  localparam int INTERLEAVE_TIMEOUT = 4;
  localparam int INTERLEAVE_READS = 16;
  localparam int INTERLEAVE_FIRST_FULL = 14;
  localparam int INTERLEAVE_GAP_MOST = 3;

  // Rises of w_out1_ready, counted from buffer 0's first beat, up to five cycles after its first
  // segment can be at the pin
  localparam int INTERLEAVE_DELAY_MOST = RETURN_PATH_CYCLES + 5;
  localparam int INTERLEAVE_DELAY_STEP = 2;

  // Bundle lengths of the fill, by queue modulo 4, and the index of each in the lists below
  localparam int INTERLEAVE_LENGTHS [4] = '{16, 32, 48, 240};
  localparam int INTERLEAVE_ONE_BEAT = 0;
  localparam int INTERLEAVE_TWO_BEATS = 1;
  localparam int INTERLEAVE_FULL = 3;

  // Reads of the case on B and C
  localparam int INTERLEAVE_ODD_READS = 7;
  localparam int INTERLEAVE_EVEN_READS = 6;

  // A trial makes the case only with this many edges with w_out1_ready high and a segment
  // available, one for each segment of buffers 14 and 15
  localparam int INTERLEAVE_AVAILABLE_LEAST = 30;

  // New bundles by length and pseudo-channel
  int interleave_bundles [4][4][$];

  // Trials, failing trials and the first of them
  int interleave_trials = 0;
  int interleave_failing = 0;
  string interleave_first_failure = "";

  // Write one packet of 16, 32, 48 or 240 bytes on every queue of every lane
  task automatic interleave_fill();
    longint entries [$];
    bit earlier [int];
    int edge_cycle;
    int segments;
    int port;
    header_t header;

    foreach (written[address]) begin
      earlier[address] = 1;
    end
    register_write(IDLE_TIMEOUT_ADDRESS, 32'(INTERLEAVE_TIMEOUT));
    for (int lane = 0; lane < 4; lane++) begin
      entries.delete();
      edge_cycle = cycle + 2;
      for (int q = 0; q < 64; q++) begin
        segments = INTERLEAVE_LENGTHS[q % 4] / 16;
        for (int i = 0; i < segments; i++) begin
          entries.push_back(script_entry(edge_cycle, q, 16, i == segments - 1));
          edge_cycle++;
        end
      end
      script_sorted(lane, entries);
    end
    wait_scripts_sent(3000, "case C5 fill");
    wait_all_written(3000, "case C5 fill");
    wait_completions(3000);

    // Sort the new bundles by length and pseudo-channel
    for (int size = 0; size < 4; size++) begin
      for (int p = 0; p < 4; p++) begin
        interleave_bundles[size][p].delete();
      end
    end
    foreach (written[address]) begin
      if (!earlier.exists(address)) begin
        port = address >> 21;
        header = header_decode(written[address].bundle[127:0]);
        for (int size = 0; size < 4; size++) begin
          if (header.length == INTERLEAVE_LENGTHS[size]) begin
            interleave_bundles[size][port].push_back(address);
          end
        end
      end
    end
    for (int size = 0; size < 4; size++) begin
      note($sformatf("case C5: bundles of %0d bytes on pc0 to pc3 %0d/%0d/%0d/%0d", INTERLEAVE_LENGTHS[size],
                     interleave_bundles[size][0].size(), interleave_bundles[size][1].size(),
                     interleave_bundles[size][2].size(), interleave_bundles[size][3].size()));
    end
    for (int p = 0; p < 4; p++) begin
      if (interleave_bundles[INTERLEAVE_ONE_BEAT][p].size() < INTERLEAVE_EVEN_READS ||
          interleave_bundles[INTERLEAVE_TWO_BEATS][p].size() < INTERLEAVE_ODD_READS ||
          interleave_bundles[INTERLEAVE_FULL][p].size() < 2) begin
        fail($sformatf("case C5: bench fault: the fill left too few bundles on pc%0d", p));
      end
    end
  endtask

  // Read full bundles of pseudo-channel A until the next read takes buffer 0, then 16 more, so that
  // every return buffer last held one. Each is returned one cycle after its command, and an
  // address is asked for again only once its earlier read has left w_out1.
  task automatic interleave_prime(int channel);
    int full [$];
    int reads;
    int start;
    full = interleave_bundles[INTERLEAVE_FULL][channel];
    reads = RETURN_BUFFERS + (RETURN_BUFFERS - request_count[reorder_lane] % RETURN_BUFFERS) % RETURN_BUFFERS;
    for (int p = 0; p < 4; p++) begin
      return_release[p] = -1;
      latency_min[p] = 1;
      latency_max[p] = 1;
      credit_at_command[p] = 1;
    end
    egress_ready_percent[reorder_lane] = 100;
    for (int i = 0; i < reads; i++) begin
      start = cycle;
      while (read_script[reorder_lane].size() > 0 || read_valid[reorder_lane] !== 1'b0 ||
             reads_outstanding[reorder_lane] >= full.size()) begin
        if (cycle - start > 2000) begin
          fail("case C5: a priming read waited 2000 cycles");
        end
        @(posedge clk);
      end
      read_script[reorder_lane].push_back(full[i % full.size()]);
    end
    wait_reads_idle(4000, "case C5 priming");
  endtask

  // Let one port return this many reads, and wait for them
  task automatic interleave_release(int port, int count);
    int target;
    int start;
    target = reorder_port_returns[port] + count;
    return_release[port] = count;
    start = cycle;
    while (reorder_port_returns[port] < target) begin
      if (cycle - start > 200) begin
        fail($sformatf("case C5: pc%0d did not return its reads in 200 cycles", port));
      end
      @(posedge clk);
    end
  endtask

  // Hold w_out1 and every return, request buffers 0 to 15, and let B return its seven and C its
  // six. Then A returns buffer 0, and buffers 14 and 15 back to back gap cycles after buffer 0's
  // eighth beat, while w_out1_ready rises delay cycles after buffer 0's first beat.
  task automatic interleave_trial(int channel_a, int channel_b, int channel_c, int gap, int delay);
    int port_of [16];
    int address_of [16];
    int plan [$];
    int start;
    int release_edge;
    int first_predicted;
    int last_predicted;
    bit ready_set;
    bit full_set;
    int idle_first;
    int available_first;
    int idle;
    int available;
    bit made;
    string text;
    string name;

    name = $sformatf("A pc%0d, B pc%0d, C pc%0d, gap %0d, ready %0d cycles after buffer 0's first beat",
                     channel_a, channel_b, channel_c, gap, delay);
    interleave_prime(channel_a);

    // Buffer 0 and the full buffers on A, odd buffers on B and even ones on C
    for (int b = 0; b < INTERLEAVE_READS; b++) begin
      if (b == 0) begin
        port_of[b] = channel_a;
        address_of[b] = interleave_bundles[INTERLEAVE_TWO_BEATS][channel_a][0];
      end else if (b >= INTERLEAVE_FIRST_FULL) begin
        port_of[b] = channel_a;
        address_of[b] = interleave_bundles[INTERLEAVE_FULL][channel_a][b - INTERLEAVE_FIRST_FULL];
      end else if (b % 2 == 1) begin
        port_of[b] = channel_b;
        address_of[b] = interleave_bundles[INTERLEAVE_TWO_BEATS][channel_b][b / 2];
      end else begin
        port_of[b] = channel_c;
        address_of[b] = interleave_bundles[INTERLEAVE_ONE_BEAT][channel_c][b / 2 - 1];
      end
    end

    // Hold w_out1 and every return, and request
    egress_ready_percent[reorder_lane] = 0;
    for (int p = 0; p < 4; p++) begin
      return_release[p] = 0;
    end
    wait_cycles(2);
    reorder_commands.delete();
    reorder_returns.delete();
    reorder_sent.delete();
    reorder_ready_edge = -1;
    reorder_port_returns = '{0, 0, 0, 0};
    reorder_in_return = '{0, 0, 0, 0};
    reorder_log = 1;
    for (int b = 0; b < INTERLEAVE_READS; b++) begin
      read_script[reorder_lane].push_back(address_of[b]);
    end
    start = cycle;
    while (reorder_commands.size() < INTERLEAVE_READS) begin
      if (cycle - start > 2000) begin
        fail($sformatf("case C5: %0d of %0d reads commanded in 2000 cycles", reorder_commands.size(),
                       INTERLEAVE_READS));
      end
      @(posedge clk);
    end
    for (int b = 0; b < INTERLEAVE_READS; b++) begin
      if (reorder_commands[b] != port_of[b] * 16 + b) begin
        fail($sformatf("case C5: read %0d went to pc%0d buffer %0d, not pc%0d buffer %0d; the case was not made",
                       b, reorder_commands[b] / 16, reorder_commands[b] % 16, port_of[b], b));
      end
    end

    // Let B and then C return everything
    idle_first = egress_idle[reorder_lane];
    available_first = egress_available[reorder_lane];
    interleave_release(channel_b, INTERLEAVE_ODD_READS);
    interleave_release(channel_c, INTERLEAVE_EVEN_READS);
    wait_cycles(4);

    // Let A go, raise ready and let buffers 14 and 15 go, each at its edge. Buffer 0's first beat
    // is taken two edges after its release and its eighth seven edges later, since no other port
    // returns to the lane then.
    @(posedge clk);
    #(period_ns / 4.0);
    release_edge = cycle;
    first_predicted = release_edge + 2;
    last_predicted = release_edge + 9;
    return_release[channel_a] = gap == 0 ? 3 : 1;
    ready_set = 0;
    full_set = gap == 0;
    while (!ready_set || !full_set) begin
      if (!ready_set && cycle >= first_predicted + delay - 1) begin
        egress_ready_percent[reorder_lane] = 100;
        ready_set = 1;
      end
      if (!full_set && cycle >= last_predicted + gap - 1) begin
        return_release[channel_a] = 2;
        full_set = 1;
      end
      @(posedge clk);
      #(period_ns / 4.0);
    end
    start = cycle;
    while (reorder_port_returns[channel_a] < 3) begin
      if (cycle - start > 200) begin
        fail($sformatf("case C5: pc%0d did not return buffers 0, 14 and 15 in 200 cycles", channel_a));
      end
      @(posedge clk);
    end
    wait_reads_idle(2000, "case C5");
    reorder_log = 0;
    for (int p = 0; p < 4; p++) begin
      return_release[p] = -1;
    end

    // Check that the trial made the case
    for (int b = 1; b < INTERLEAVE_FIRST_FULL; b += 2) begin
      plan.push_back(b);
    end
    for (int b = 2; b < INTERLEAVE_FIRST_FULL; b += 2) begin
      plan.push_back(b);
    end
    plan.push_back(0);
    plan.push_back(INTERLEAVE_FIRST_FULL);
    plan.push_back(INTERLEAVE_FIRST_FULL + 1);
    text = "";
    made = reorder_returns.size() == plan.size();
    foreach (reorder_returns[i]) begin
      text = {text, $sformatf(" %0d", reorder_returns[i])};
      made &= i < plan.size() && reorder_returns[i] == plan[i];
    end
    if (!made) begin
      fail($sformatf("case C5: lane 1's return buffers came back in the order%s; the case was not made", text));
    end
    if (reorder_ready_edge - reorder_first_beat[0] != delay ||
        reorder_first_beat[INTERLEAVE_FIRST_FULL] - reorder_last_beat[0] - 1 != gap ||
        reorder_first_beat[INTERLEAVE_FIRST_FULL + 1] - reorder_last_beat[INTERLEAVE_FIRST_FULL] != 1) begin
      fail($sformatf("case C5: buffer 0's beats at edges %0d to %0d, buffer 14's from %0d to %0d, buffer 15's from %0d, ready from %0d; trial %s was not made",
                     reorder_first_beat[0], reorder_last_beat[0], reorder_first_beat[INTERLEAVE_FIRST_FULL],
                     reorder_last_beat[INTERLEAVE_FIRST_FULL], reorder_first_beat[INTERLEAVE_FIRST_FULL + 1],
                     reorder_ready_edge, name));
    end
    idle = egress_idle[reorder_lane] - idle_first;
    available = egress_available[reorder_lane] - available_first;
    note($sformatf("case C5: %s: returns%s, buffer 0's beats at edges %0d to %0d, buffer 14's from %0d, ready from %0d, segments taken from %0d to %0d; w_out1 idle with a segment available in %0d of %0d cycles",
                   name, text, reorder_first_beat[0], reorder_last_beat[0],
                   reorder_first_beat[INTERLEAVE_FIRST_FULL], reorder_ready_edge, reorder_sent[0],
                   reorder_sent[reorder_sent.size() - 1], idle, available));
    if (available < INTERLEAVE_AVAILABLE_LEAST) begin
      fail($sformatf("case C5: w_out1 had a segment available with ready high in only %0d cycles of trial %s; the case was not made",
                     available, name));
    end
    interleave_trials++;
    if (idle > 0) begin
      if (interleave_failing == 0) begin
        interleave_first_failure = name;
      end
      interleave_failing++;
    end
  endtask

  task automatic interleave_case();
    int channels [4][3] = '{'{1, 2, 3}, '{0, 3, 2}, '{2, 1, 0}, '{3, 0, 1}};

    note("case C5: two-beat returns into lane 1's odd buffers, one-beat returns into its even ones, then buffer 0 and two full bundles back to back while w_out1 restarts");
    for (int index = 0; index < 4; index++) begin
      return_aligned[index] = 0;
      egress_ready_percent[index] = 100;
    end
    interleave_fill();
    interleave_trials = 0;
    interleave_failing = 0;
    interleave_first_failure = "";

    // Sweep the pseudo-channels, the gap before buffer 14 and the edge at which ready rises
    foreach (channels[i]) begin
      for (int gap = 0; gap <= INTERLEAVE_GAP_MOST; gap++) begin
        for (int delay = 0; delay <= INTERLEAVE_DELAY_MOST; delay += INTERLEAVE_DELAY_STEP) begin
          interleave_trial(channels[i][0], channels[i][1], channels[i][2], gap, delay);
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      credit_at_command[p] = 0;
    end
    note($sformatf("case C5: w_out1 idle with ready high and a segment available in %0d of %0d trials",
                   interleave_failing, interleave_trials));
    if (interleave_failing > 0) begin
      fail($sformatf("case C5: w_out1 idle with ready high and a segment available in %0d of %0d trials, the first with %s",
                     interleave_failing, interleave_trials, interleave_first_failure));
    end
  endtask

  // Case C6: pseudo-channel B returns short bundles and then a three-beat bundle L into lane 1's
  // buffers while w_out1 is held, and C returns a full bundle X and a two-beat bundle Y back to back
  // as w_out1 restarts. The short bundles take one read a cycle on alternating macros, and X's
  // beats wait in the holding buffer when they meet those reads. Seven of the short bundles' beats
  // bypass the macros, so the reads run one macro off the lane's tables, and the first read of L
  // takes the macro of the read before it. Where X's eighth beat arrives one cycle before that
  // read, the read keeps X's last beat waiting and parks one copy of Y's first beat for the same
  // macro. Y's second beat then parks both its copies in one cycle, in the first and the third
  // entry, while the second entry waits behind the first. The case expects the lane's read count
  // modulo 16 to pick the return buffer of each read, and checks the tags.
  localparam int DOUBLE_PARK_TIMEOUT = 4;
  localparam int DOUBLE_PARK_LENGTHS [4] = '{16, 32, 64, 240};
  localparam int DOUBLE_PARK_ONE_BEAT = 0;
  localparam int DOUBLE_PARK_TWO_BEATS = 1;
  localparam int DOUBLE_PARK_THREE_BEATS = 2;
  localparam int DOUBLE_PARK_FULL = 3;

  // Queues of each lane that the fill writes, and the fewest bundles of each length that a
  // pseudo-channel must hold for the trials of cases C6 and C7
  localparam int DOUBLE_PARK_QUEUES = 32;
  localparam int DOUBLE_PARK_NEEDED [4] = '{5, 5, 1, 6};

  // Edges from the start of a trial to the release of X and Y, so that ready can rise before it
  localparam int DOUBLE_PARK_LEAD = 8;

  // Rises of w_out1_ready, counted from X's first beat
  localparam int DOUBLE_PARK_DELAY_FIRST = 4;
  localparam int DOUBLE_PARK_DELAY_LAST = 8;

  // New bundles by length and pseudo-channel
  int double_park_bundles [4][4][$];

  // Trials
  int double_park_trials = 0;

  // Write one packet of 16, 32, 64 or 240 bytes on each of the first 32 queues of every lane
  task automatic double_park_fill();
    longint entries [$];
    bit earlier [int];
    int edge_cycle;
    int segments;
    int port;
    header_t header;

    foreach (written[address]) begin
      earlier[address] = 1;
    end
    register_write(IDLE_TIMEOUT_ADDRESS, 32'(DOUBLE_PARK_TIMEOUT));
    for (int lane = 0; lane < 4; lane++) begin
      entries.delete();
      edge_cycle = cycle + 2;
      for (int q = 0; q < DOUBLE_PARK_QUEUES; q++) begin
        segments = DOUBLE_PARK_LENGTHS[q % 4] / 16;
        for (int i = 0; i < segments; i++) begin
          entries.push_back(script_entry(edge_cycle, q, 16, i == segments - 1));
          edge_cycle++;
        end
      end
      script_sorted(lane, entries);
    end
    wait_scripts_sent(3000, "case C6 fill");
    wait_all_written(3000, "case C6 fill");
    wait_completions(3000);

    // Sort the new bundles by length and pseudo-channel
    for (int size = 0; size < 4; size++) begin
      for (int p = 0; p < 4; p++) begin
        double_park_bundles[size][p].delete();
      end
    end
    foreach (written[address]) begin
      if (!earlier.exists(address)) begin
        port = address >> 21;
        header = header_decode(written[address].bundle[127:0]);
        for (int size = 0; size < 4; size++) begin
          if (header.length == DOUBLE_PARK_LENGTHS[size]) begin
            double_park_bundles[size][port].push_back(address);
          end
        end
      end
    end
    for (int size = 0; size < 4; size++) begin
      note($sformatf("case C6: bundles of %0d bytes on pc0 to pc3 %0d/%0d/%0d/%0d", DOUBLE_PARK_LENGTHS[size],
                     double_park_bundles[size][0].size(), double_park_bundles[size][1].size(),
                     double_park_bundles[size][2].size(), double_park_bundles[size][3].size()));
      for (int p = 0; p < 4; p++) begin
        if (double_park_bundles[size][p].size() < DOUBLE_PARK_NEEDED[size]) begin
          fail($sformatf("case C6: bench fault: the fill left too few bundles of %0d bytes on pc%0d",
                         DOUBLE_PARK_LENGTHS[size], p));
        end
      end
    end
  endtask

  // Read 16 full bundles of pseudo-channel A, so that every return buffer last held one. Each is
  // returned one cycle after its command, and an address is asked for again only once its earlier
  // read has left w_out1.
  task automatic double_park_prime(int channel);
    int full [$];
    int start;
    full = double_park_bundles[DOUBLE_PARK_FULL][channel];
    for (int p = 0; p < 4; p++) begin
      return_release[p] = -1;
      latency_min[p] = 1;
      latency_max[p] = 1;
      credit_at_command[p] = 1;
    end
    egress_ready_percent[reorder_lane] = 100;
    for (int i = 0; i < RETURN_BUFFERS; i++) begin
      start = cycle;
      while (read_script[reorder_lane].size() > 0 || read_valid[reorder_lane] !== 1'b0 ||
             reads_outstanding[reorder_lane] >= full.size()) begin
        if (cycle - start > 2000) begin
          fail("case C6: a priming read waited 2000 cycles");
        end
        @(posedge clk);
      end
      read_script[reorder_lane].push_back(full[i % full.size()]);
    end
    wait_reads_idle(4000, "case C6 priming");
  endtask

  // Hold w_out1 and every return, request the short bundles, L, X, with spacer a one-beat bundle,
  // and Y, and let B return its bundles. Then C returns X and Y back to back while w_out1_ready
  // rises delay cycles after X's first beat. The third entry takes the copy of Y's second beat for
  // macro 1, which w_out1 shows only where that beat is read from macro 1. Which macro it is read
  // from follows the first macros that earlier traffic left in the lane's tables, and the spacer
  // turns the read to the other macro, so each delay runs with and without it.
  task automatic double_park_trial(int channel_a, int channel_b, int channel_c, int shorts [$], bit spacer,
                                   int delay);
    int port_of [$];
    int address_of [$];
    int size_of [$];
    int next [4];
    int plan [$];
    int size;
    int first_buffer;
    int full_read;
    int last_read;
    int segments;
    int start;
    int release_edge;
    int ready_target;
    bit ready_set;
    bit release_set;
    int full_buffer;
    int last_buffer;
    bit made;
    string text;
    string name;

    text = "";
    foreach (shorts[i]) begin
      text = {text, $sformatf(" %0d", shorts[i])};
    end
    name = $sformatf("A pc%0d, B pc%0d, C pc%0d, short bundles of%s bytes, %s, ready %0d cycles after X's first beat",
                     channel_a, channel_b, channel_c, text,
                     spacer ? string'("a one-beat bundle between X and Y") : string'("Y right after X"), delay);
    double_park_prime(channel_a);

    // Short bundles, L and the spacer on B, X and Y on C
    foreach (shorts[i]) begin
      for (int index = 0; index < 4; index++) begin
        if (DOUBLE_PARK_LENGTHS[index] == shorts[i]) begin
          size_of.push_back(index);
          port_of.push_back(channel_b);
        end
      end
    end
    size_of.push_back(DOUBLE_PARK_THREE_BEATS);
    port_of.push_back(channel_b);
    full_read = port_of.size();
    size_of.push_back(DOUBLE_PARK_FULL);
    port_of.push_back(channel_c);
    if (spacer) begin
      size_of.push_back(DOUBLE_PARK_ONE_BEAT);
      port_of.push_back(channel_b);
    end
    last_read = port_of.size();
    size_of.push_back(DOUBLE_PARK_TWO_BEATS);
    port_of.push_back(channel_c);
    if (size_of.size() != last_read + 1 || full_read != shorts.size() + 1) begin
      fail("case C6: bench fault: a short bundle has a length that the fill does not write");
    end
    next = '{0, 0, 0, 0};
    segments = 0;
    foreach (size_of[i]) begin
      size = size_of[i];
      address_of.push_back(double_park_bundles[size][port_of[i]][next[size]]);
      next[size]++;
      segments += DOUBLE_PARK_LENGTHS[size] / 16;
    end

    // Hold w_out1 and every return, and request
    egress_ready_percent[reorder_lane] = 0;
    for (int p = 0; p < 4; p++) begin
      return_release[p] = 0;
    end
    wait_cycles(2);
    first_buffer = request_count[reorder_lane] % RETURN_BUFFERS;
    full_buffer = (first_buffer + full_read) % RETURN_BUFFERS;
    last_buffer = (first_buffer + last_read) % RETURN_BUFFERS;
    reorder_commands.delete();
    reorder_returns.delete();
    reorder_sent.delete();
    reorder_ready_edge = -1;
    reorder_port_returns = '{0, 0, 0, 0};
    reorder_in_return = '{0, 0, 0, 0};
    reorder_log = 1;
    foreach (address_of[i]) begin
      read_script[reorder_lane].push_back(address_of[i]);
    end
    start = cycle;
    while (reorder_commands.size() < address_of.size()) begin
      if (cycle - start > 2000) begin
        fail($sformatf("case C6: %0d of %0d reads commanded in 2000 cycles", reorder_commands.size(),
                       address_of.size()));
      end
      @(posedge clk);
    end
    foreach (port_of[i]) begin
      if (reorder_commands[i] != port_of[i] * 16 + (first_buffer + i) % RETURN_BUFFERS) begin
        fail($sformatf("case C6: read %0d went to pc%0d buffer %0d, not pc%0d buffer %0d; the case was not made",
                       i, reorder_commands[i] / 16, reorder_commands[i] % 16, port_of[i],
                       (first_buffer + i) % RETURN_BUFFERS));
      end
    end

    // Let B return everything
    return_release[channel_b] = port_of.size() - 2;
    start = cycle;
    while (reorder_port_returns[channel_b] < port_of.size() - 2) begin
      if (cycle - start > 200) begin
        fail($sformatf("case C6: pc%0d did not return its reads in 200 cycles", channel_b));
      end
      @(posedge clk);
    end
    wait_cycles(4);

    // Let C go and raise ready, each at its edge. X's first beat is taken two edges after the
    // release, since no other port returns to the lane then.
    @(posedge clk);
    #(period_ns / 4.0);
    release_edge = cycle + DOUBLE_PARK_LEAD;
    ready_target = release_edge + 2 + delay;
    ready_set = 0;
    release_set = 0;
    while (!ready_set || !release_set) begin
      if (!ready_set && cycle >= ready_target - 1) begin
        egress_ready_percent[reorder_lane] = 100;
        ready_set = 1;
      end
      if (!release_set && cycle >= release_edge) begin
        return_release[channel_c] = 2;
        release_set = 1;
      end
      @(posedge clk);
      #(period_ns / 4.0);
    end
    start = cycle;
    while (reorder_port_returns[channel_c] < 2) begin
      if (cycle - start > 200) begin
        fail($sformatf("case C6: pc%0d did not return X and Y in 200 cycles", channel_c));
      end
      @(posedge clk);
    end
    wait_reads_idle(2000, "case C6");
    reorder_log = 0;
    for (int p = 0; p < 4; p++) begin
      return_release[p] = -1;
    end

    // Check that the trial made the case
    foreach (port_of[i]) begin
      if (port_of[i] == channel_b) begin
        plan.push_back((first_buffer + i) % RETURN_BUFFERS);
      end
    end
    plan.push_back(full_buffer);
    plan.push_back(last_buffer);
    text = "";
    made = reorder_returns.size() == plan.size();
    foreach (reorder_returns[i]) begin
      text = {text, $sformatf(" %0d", reorder_returns[i])};
      made &= i < plan.size() && reorder_returns[i] == plan[i];
    end
    if (!made) begin
      fail($sformatf("case C6: lane 1's return buffers came back in the order%s; the case was not made", text));
    end
    if (reorder_ready_edge - reorder_first_beat[full_buffer] != delay ||
        reorder_first_beat[last_buffer] - reorder_last_beat[full_buffer] != 1) begin
      fail($sformatf("case C6: X's beats at edges %0d to %0d, Y's from %0d, ready from %0d; trial %s was not made",
                     reorder_first_beat[full_buffer], reorder_last_beat[full_buffer],
                     reorder_first_beat[last_buffer], reorder_ready_edge, name));
    end

    // Check that w_out1 took a segment at every edge from ready's rise, so that the short bundles
    // were read at one a cycle
    if (reorder_sent.size() != segments || reorder_sent[0] != reorder_ready_edge ||
        reorder_sent[segments - 1] - reorder_sent[0] != segments - 1) begin
      fail($sformatf("case C6: w_out1 took %0d of %0d segments, at edges %0d to %0d, with ready from %0d; trial %s was not made",
                     reorder_sent.size(), segments, reorder_sent.size() > 0 ? reorder_sent[0] : -1,
                     reorder_sent.size() > 0 ? reorder_sent[reorder_sent.size() - 1] : -1, reorder_ready_edge,
                     name));
    end
    note($sformatf("case C6: %s: returns%s, X's beats at edges %0d to %0d, Y's from %0d, ready from %0d, %0d segments taken from %0d to %0d",
                   name, text, reorder_first_beat[full_buffer], reorder_last_beat[full_buffer],
                   reorder_first_beat[last_buffer], reorder_ready_edge, segments, reorder_sent[0],
                   reorder_sent[segments - 1]));
    double_park_trials++;
  endtask

  task automatic double_park_case();
    int shorts [2][$] = '{'{32, 32, 16, 32, 32}, '{32, 16, 32, 32, 32, 32}};

    note("case C6: short returns into lane 1's buffers while w_out1 is held, then a full bundle and a two-beat bundle back to back while w_out1 restarts");
    for (int index = 0; index < 4; index++) begin
      return_aligned[index] = 0;
      egress_ready_percent[index] = 100;
    end
    double_park_fill();
    double_park_trials = 0;

    // Sweep the short bundles and the edge at which ready rises, each with and without the spacer
    foreach (shorts[i]) begin
      for (int delay = DOUBLE_PARK_DELAY_FIRST; delay <= DOUBLE_PARK_DELAY_LAST; delay++) begin
        for (int spacer = 0; spacer < 2; spacer++) begin
          double_park_trial(1, 2, 3, shorts[i], spacer, delay);
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      credit_at_command[p] = 0;
    end
    note($sformatf("case C6: %0d trials, each segment checked against its bundle", double_park_trials));
  endtask

  // Case C7: a lane reads a run of one- and two-beat bundles that have all arrived and then a full
  // bundle X that arrives as the reads reach it. X's first beat is written while the macro that its
  // layout names is read for the run's last beat, so it waits in the first holding entry, and the
  // read of it in the next cycle takes it from that entry; so does X's third beat. With ready low the
  // unpacker holds about seven beats of the run, so the run has ten bundles, and X is released
  // around the edge at which the reads reach it. Whether the run's last read and X's first beat
  // meet on one macro follows the lane's tables, so each edge runs with the run's first bundle
  // returned while the egress runs, which puts one beat past the macros, and without. The trials
  // read six full bundles in turn, since a beat's bits show a fault only where they are set: with
  // two, one lane's beats from the entry had the same bit clear in all four reads in one simulator.
  // Every lane runs the case, and the egress check compares each segment with its bundle.
  localparam int ENTRY_READ_RUN = 10;
  localparam int ENTRY_READ_EARLIEST = 2;
  localparam int ENTRY_READ_LATEST = 4;
  localparam int ENTRY_READ_FULL = 6;

  int entry_read_trials = 0;

  task automatic entry_read_trial(int lane, int channel_b, int channel_c, int run, bit bypass_first, int full,
                                  int offset);
    int address_of [$];
    int port_of [$];
    int start;
    int ready_edge;
    int release_edge;
    bit ready_set;
    bit release_set;
    int first_buffer;
    int full_buffer;

    for (int i = 0; i < run; i++) begin
      address_of.push_back(double_park_bundles[i % 2 == 0 ? DOUBLE_PARK_ONE_BEAT : DOUBLE_PARK_TWO_BEATS][channel_b][i / 2]);
      port_of.push_back(channel_b);
    end
    address_of.push_back(double_park_bundles[DOUBLE_PARK_FULL][channel_c][full]);
    port_of.push_back(channel_c);

    // Hold the lane's egress and every return, and request the run and X
    reorder_lane = lane;
    egress_ready_percent[lane] = 0;
    for (int p = 0; p < 4; p++) begin
      return_release[p] = 0;
      latency_min[p] = 1;
      latency_max[p] = 1;
      credit_at_command[p] = 1;
    end
    wait_cycles(2);
    first_buffer = request_count[lane] % RETURN_BUFFERS;
    full_buffer = (first_buffer + run) % RETURN_BUFFERS;
    reorder_commands.delete();
    reorder_returns.delete();
    reorder_sent.delete();
    reorder_ready_edge = -1;
    reorder_port_returns = '{0, 0, 0, 0};
    reorder_in_return = '{0, 0, 0, 0};
    reorder_log = 1;
    foreach (address_of[i]) begin
      read_script[lane].push_back(address_of[i]);
    end
    start = cycle;
    while (reorder_commands.size() < address_of.size()) begin
      if (cycle - start > 2000) begin
        fail($sformatf("case C7: lane %0d: %0d of %0d reads commanded in 2000 cycles", lane,
                       reorder_commands.size(), address_of.size()));
      end
      @(posedge clk);
    end
    foreach (port_of[i]) begin
      if (reorder_commands[i] != port_of[i] * 16 + (first_buffer + i) % RETURN_BUFFERS) begin
        fail($sformatf("case C7: lane %0d: read %0d went to pc%0d buffer %0d, not pc%0d buffer %0d; the case was not made",
                       lane, i, reorder_commands[i] / 16, reorder_commands[i] % 16, port_of[i],
                       (first_buffer + i) % RETURN_BUFFERS));
      end
    end

    // Let B return the run, the first bundle with the egress running if asked, then raise ready and
    // let C go, each at its edge
    if (bypass_first) begin
      egress_ready_percent[lane] = 100;
      return_release[channel_b] = 1;
      start = cycle;
      while (reorder_sent.size() < 1) begin
        if (cycle - start > 200) begin
          fail($sformatf("case C7: lane %0d: the run's first bundle did not leave in 200 cycles", lane));
        end
        @(posedge clk);
      end
      egress_ready_percent[lane] = 0;
      wait_cycles(2);
      reorder_ready_edge = -1;
      return_release[channel_b] = run - 1;
    end else begin
      return_release[channel_b] = run;
    end
    start = cycle;
    while (reorder_port_returns[channel_b] < run) begin
      if (cycle - start > 200) begin
        fail($sformatf("case C7: lane %0d: pc%0d did not return the run in 200 cycles", lane, channel_b));
      end
      @(posedge clk);
    end
    wait_cycles(4);
    @(posedge clk);
    #(period_ns / 4.0);
    ready_edge = cycle + 2 - (offset < 0 ? offset : 0);
    release_edge = ready_edge + offset;
    ready_set = 0;
    release_set = 0;
    while (!ready_set || !release_set) begin
      if (!ready_set && cycle >= ready_edge - 1) begin
        egress_ready_percent[lane] = 100;
        ready_set = 1;
      end
      if (!release_set && cycle >= release_edge) begin
        return_release[channel_c] = 1;
        release_set = 1;
      end
      @(posedge clk);
      #(period_ns / 4.0);
    end
    wait_reads_idle(2000, "case C7");
    reorder_log = 0;
    for (int p = 0; p < 4; p++) begin
      return_release[p] = -1;
    end

    // Check that the trial made the case: the run returned before X, and X's first beat was taken
    // two edges after its release
    if (reorder_returns.size() != run + 1 || reorder_returns[run] != full_buffer) begin
      fail($sformatf("case C7: lane %0d: %0d returns, the last to buffer %0d, not %0d; the case was not made",
                     lane, reorder_returns.size(), reorder_returns.size() > 0 ? reorder_returns[reorder_returns.size() - 1] : -1,
                     full_buffer));
    end
    if (reorder_first_beat[full_buffer] - reorder_ready_edge != offset + 2) begin
      fail($sformatf("case C7: lane %0d: X's first beat at edge %0d, ready from %0d, not %0d edges apart; the case was not made",
                     lane, reorder_first_beat[full_buffer], reorder_ready_edge, offset + 2));
    end
    note($sformatf("case C7: lane %0d, B pc%0d, C pc%0d, a run of %0d%s, X released %0d edges after ready: ready from %0d, X's beats at edges %0d to %0d, %0d segments taken from %0d to %0d",
                   lane, channel_b, channel_c, run, bypass_first ? string'(" with the first sent as it arrived") : string'(""),
                   offset, reorder_ready_edge, reorder_first_beat[full_buffer],
                   reorder_last_beat[full_buffer], reorder_sent.size(), reorder_sent.size() > 0 ? reorder_sent[0] : -1,
                   reorder_sent.size() > 0 ? reorder_sent[reorder_sent.size() - 1] : -1));
    entry_read_trials++;
  endtask

  task automatic entry_read_case();
    note("case C7: one- and two-beat bundles read at one a cycle into a full bundle that arrives as the reads reach it, on every lane");
    entry_read_trials = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int full = 0; full < ENTRY_READ_FULL; full++) begin
        for (int bypass_first = 0; bypass_first < 2; bypass_first++) begin
          for (int offset = ENTRY_READ_EARLIEST; offset <= ENTRY_READ_LATEST; offset++) begin
            entry_read_trial(lane, (lane + 1) % 4, (lane + 2) % 4, ENTRY_READ_RUN, bit'(bypass_first), full, offset);
          end
        end
      end
      egress_ready_percent[lane] = 100;
    end
    reorder_lane = 1;
    for (int p = 0; p < 4; p++) begin
      credit_at_command[p] = 0;
    end
    note($sformatf("case C7: %0d trials, each segment checked against its bundle", entry_read_trials));
  endtask

  // Returns reordered across pseudo-channels, returns meeting at one lane, held returns let go in
  // reverse buffer order, held returns that fill alternate buffers from two pseudo-channels, and
  // short returns read while a full bundle and a two-beat bundle arrive, and on every lane short
  // returns read into a full bundle that arrives as the reads reach it
  task automatic test_returns();
    int start;
    int start_cycle;
    int first_inversions;

    note("fill, with lane enables toggled so that ingress stalls with valid held");
    generate_on_all_lanes(100, 16);
    ingress_full_segments = 0;
    ingress_packet_unit = 1;
    ingress_packet_min = 64;
    ingress_packet_max = 256;
    traffic_done = 0;
    fork
      begin
        wait_cycles(1500);
        traffic_done = 1;
      end
      register_activity(1);
    join
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "fill");
    wait_completions(3000);

    // Lane 1 asks for bundles of every lane, since the pseudo-channel of a bundle is the slice's choice
    note("case C3: lane 1 reads alternate pc0 (slow) and pc2 (fast), so later reads return first");
    read_any_lane = 1;
    latency_min[0] = 120;
    latency_max[0] = 160;
    latency_min[2] = 2;
    latency_max[2] = 4;
    read_policy = READ_ALTERNATE_CHANNELS;
    for (int index = 0; index < 4; index++) begin
      read_channel_allowed[index] = index == 0 || index == 2;
    end
    read_limit[1] = 16;
    read_percent[1] = 100;
    start = bundles_out[1];
    start_cycle = cycle;
    first_inversions = return_inversions[1];
    while (bundles_out[1] < start + 40 && cycle - start_cycle < 10000 &&
           (u_queue_manager.unread_allowed(1) > 0 || !reads_idle())) begin
      @(posedge clk);
    end
    if (bundles_out[1] < start + 16) begin
      fail($sformatf("bench fault: only %0d bundles read on lane 1 from pc0 and pc2", bundles_out[1] - start));
    end
    read_percent[1] = 0;
    wait_reads_idle(4000, "reordered returns");
    note($sformatf("case C3: %0d bundles on lane 1, %0d returned ahead of an earlier request",
                   bundles_out[1] - start, return_inversions[1] - first_inversions));
    if (return_inversions[1] - first_inversions < 5) begin
      fail("fewer than 5 returns came back out of request order; the case was not made");
    end

    note("case C1: lane 2 reads from pc0 and pc2 with returns started together");
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = 10;
      latency_max[p] = 10;
    end
    return_aligned[0] = 1;
    return_aligned[2] = 1;
    egress_ready_percent[2] = 70;
    read_limit[2] = 16;
    read_percent[2] = 100;
    start = simultaneous_starts;
    start_cycle = cycle;
    first_inversions = bundles_out[2];
    while (bundles_out[2] < first_inversions + 30 && cycle - start_cycle < 10000 &&
           (u_queue_manager.unread_allowed(2) > 0 || !reads_idle())) begin
      @(posedge clk);
    end
    read_percent[2] = 0;
    wait_reads_idle(4000, "simultaneous returns");
    read_any_lane = 0;
    note($sformatf("case C1: %0d edges with first beats of two returns to one lane, %0d return stalls",
                   simultaneous_starts - start, return_stalls));
    if (simultaneous_starts - start < 5) begin
      fail("fewer than 5 simultaneous returns to one lane; the case was not made");
    end
    reorder_case();
    interleave_case();
    double_park_case();
    entry_read_case();
    final_drain();
  endtask

  // w_out0_ready held low while lanes 1 to 3 run at full rate
  task automatic test_egress_block();
    int start;
    int first [4];
    int last [4];
    int rate_before [4];
    int rate_stopped [4];

    note("fill all lanes");
    generate_on_all_lanes(100, 64);
    ingress_packet_min = 64;
    ingress_packet_max = 192;
    while (in_count[0] < 2400 || in_count[1] < 2400 || in_count[2] < 2400 || in_count[3] < 2400) begin
      if (cycle > 12000) begin
        fail("fill: lanes took fewer than 2400 segments each in 12000 cycles");
      end
      @(posedge clk);
    end
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "fill");
    wait_completions(3000);

    read_on_all_lanes(100, READ_STREAM_ORDER);
    wait_cycles(200);
    first = out_count;
    wait_cycles(600);
    last = out_count;
    for (int lane = 0; lane < 4; lane++) begin
      rate_before[lane] = (last[lane] - first[lane]) * 1000 / 600;
    end

    note("w_out0_ready held low");
    egress_ready_percent[0] = 0;
    wait_cycles(300);
    first = out_count;
    wait_cycles(700);
    last = out_count;
    for (int lane = 1; lane < 4; lane++) begin
      rate_stopped[lane] = (last[lane] - first[lane]) * 1000 / 700;
      note($sformatf("lane %0d: %0d segments per 1,000 cycles before, %0d with lane 0 stopped", lane,
                     rate_before[lane], rate_stopped[lane]));
      if (u_queue_manager.unread_for_lane(lane) == 0) begin
        fail($sformatf("bench fault: lane %0d ran out of bundles", lane));
      end
      if (rate_stopped[lane] * 100 < rate_before[lane] * 97) begin
        fail($sformatf("lane %0d slowed from %0d to %0d segments per 1,000 cycles while w_out0 was stopped",
                       lane, rate_before[lane], rate_stopped[lane]));
      end
    end
    if (last[0] != first[0]) begin
      fail("w_out0 sent segments while its ready was low");
    end
    note($sformatf("lane 0 holds %0d unfinished reads", reads_outstanding[0]));

    // Stop every lane's egress and offer more reads than its return buffers and read list hold
    note("read lists: every w_out stopped, up to 96 reads offered per lane");
    read_any_lane = 1;
    read_on_all_lanes(100, READ_ANY_ORDER);
    for (int lane = 0; lane < 4; lane++) begin
      egress_ready_percent[lane] = 0;
      read_limit[lane] = 96;
      waiting_max[lane] = 0;
    end
    start = cycle;
    while (cycle - last_read_accept < 200) begin
      if (cycle - start > 4000) begin
        fail("read lists: requests were still taken after 4000 cycles");
      end
      @(posedge clk);
    end
    note($sformatf("read lists: %0d/%0d/%0d/%0d reads waited at most, %0d bundles left unread", waiting_max[0],
                   waiting_max[1], waiting_max[2], waiting_max[3], u_queue_manager.unread_count()));
    for (int lane = 0; lane < 4; lane++) begin
      if (read_valid[lane] !== 1'b1) begin
        fail($sformatf("read lists: bench fault: lane %0d had no read left to offer", lane));
      end
      if (waiting_max[lane] != READ_LIST_DEPTH) begin
        fail($sformatf("read lists: at most %0d reads of lane %0d waited for their command; the specification gives 64",
                       waiting_max[lane], lane));
      end
    end
    read_on_all_lanes(0, READ_ANY_ORDER);
    for (int lane = 0; lane < 4; lane++) begin
      egress_ready_percent[lane] = 100;
    end
    wait_reads_idle(20000, "read lists");
    read_any_lane = 0;
    final_drain();
  endtask

  // One-segment bundles held in the return buffers, read back to back
  localparam int HELD_TIMEOUT = 4;
  localparam int HELD_READS = 600;
  localparam int HELD_GAP_PERCENT = 20;
  localparam int HELD_AVAILABLE_LEAST = 8;
  localparam int HELD_MEETS_LEAST = 4;

  // One lane requests a number of bundles back to back. Count the edges at which it has a segment
  // available with ready high, and those of them that come within the return path's 9 cycles after
  // a first return beat of the lane at an east port, whose write into the return buffers may meet
  // the unpacker's reads.
  task automatic held_reads(int lane, inout int available_total, inout int meets_total);
    int requests_first;
    int idle_first;
    int available_first;
    int available;
    int meets;
    int start;
    note($sformatf("lane %0d requests %0d of the bundles back to back", lane, HELD_READS));
    requests_first = request_count[lane];
    idle_first = egress_idle[lane];
    available_first = egress_available[lane];
    available = 0;
    meets = 0;
    start = cycle;
    read_percent[lane] = 100;

    // Look after the edge's samples and the offers made between edges
    while (read_percent[lane] > 0 || !reads_idle()) begin
      @(negedge clk);
      #(period_ns / 4.0);
      if (egress_available[lane] - available_first > available) begin
        available = egress_available[lane] - available_first;
        if (first_beat_edge[lane] >= 0 && cycle - first_beat_edge[lane] <= LATENCY_LIMIT) begin
          meets++;
        end
      end
      if (request_count[lane] - requests_first + int'(read_valid[lane]) >= HELD_READS) begin
        read_percent[lane] = 0;
      end
      if (cycle - start > 20 * HELD_READS) begin
        fail($sformatf("lane %0d requested %0d bundles and sent %0d segments in %0d cycles", lane,
                       request_count[lane] - requests_first, out_count[lane], 20 * HELD_READS));
      end
    end
    note($sformatf("lane %0d: %0d bundles in %0d cycles, %0d edges with a segment available and ready high, %0d of them within 9 cycles of a first return beat of the lane; w_out%0d idle in %0d of them",
                   lane, request_count[lane] - requests_first, cycle - start, available, meets, lane,
                   egress_idle[lane] - idle_first));
    available_total += available;
    meets_total += meets;
  endtask

  task automatic test_egress_held_short();
    longint entries [$];
    int base;
    int available;
    int meets;

    // Write one 16-byte packet of each queue of each lane as a bundle of its own
    note($sformatf("IDLE_TIMEOUT %0d: one 16-byte packet on each queue of each lane", HELD_TIMEOUT));
    register_write(IDLE_TIMEOUT_ADDRESS, 32'(HELD_TIMEOUT));
    base = cycle + 2;
    for (int lane = 0; lane < 4; lane++) begin
      entries.delete();
      for (int q = 0; q < 64; q++) begin
        entries.push_back(script_entry(base + q, q, 16, 1));
      end
      script_sorted(lane, entries);
    end
    wait_scripts_sent(2000, "one-segment bundles");
    wait_all_written(2000, "one-segment bundles");
    wait_completions(3000);
    note($sformatf("%0d one-segment bundles written", write_count));
    if (write_count != 256) begin
      fail($sformatf("%0d bundles written, not 256 of one segment each; the case was not made", write_count));
    end

    // Return every read 1 to 12 cycles after its command, with gaps between some beats, and give each
    // credit back at its command, so that the lane's reads follow each other as closely as the
    // scheduler allows and later bundles come back whole before earlier ones
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = 1;
      latency_max[p] = 12;
      gap_percent[p] = HELD_GAP_PERCENT;
      credit_at_command[p] = 1;
    end
    read_any_lane = 1;
    read_again = 1;
    read_policy = READ_RANDOM_ORDER;

    // Read them back on each lane in turn
    available = 0;
    meets = 0;
    for (int lane = 0; lane < 4; lane++) begin
      held_reads(lane, available, meets);
    end
    note($sformatf("held bundles: %0d edges with a segment available and ready high, %0d of them within 9 cycles of a first return beat; w_out idle in %0d/%0d/%0d/%0d of them",
                   available, meets, egress_idle[0], egress_idle[1], egress_idle[2], egress_idle[3]));
    if (available < HELD_AVAILABLE_LEAST || meets < HELD_MEETS_LEAST) begin
      fail($sformatf("held bundles: fewer than %0d edges with a segment available or %0d of them near a first return beat; the case was not made",
                     HELD_AVAILABLE_LEAST, HELD_MEETS_LEAST));
    end
    read_again = 0;
    read_any_lane = 0;
    final_drain(0);
  endtask

  // Ingress in round robin over 64 queues from an empty start, with one segment in five ending its
  // packet in 1 to 16 bytes
  localparam int ENDS_PERCENT = 20;
  localparam int ENDS_SETTLE_CYCLES = 3000;
  localparam int ENDS_WINDOW_CYCLES = 30000;
  localparam int ENDS_SLIDE_CYCLES = 1000;
  localparam int ENDS_PROGRESS_CYCLES = 5000;

  // Offer a segment on every lane in every cycle after rst_n rises, and count each lane's segments
  // over the window that starts 3,000 cycles after the rise. Return the fewest of any lane.
  task automatic ends_run(int run, output int fewest, output int fewest_lane);
    int taken [4][$];
    int count;
    int least;
    logic [31:0] data;
    string rates;
    string windows;

    note($sformatf("run %0d: every lane offers a segment in every cycle, queues 0 to 63 in turn, %0d%% of them ending their packet",
                   run, ENDS_PERCENT));
    generate_on_all_lanes(100, 64);
    ingress_end_percent = ENDS_PERCENT;
    wait_until_cycle(clk_rise_cycle + ENDS_SETTLE_CYCLES);
    for (int i = 0; i <= ENDS_WINDOW_CYCLES; i++) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        taken[lane].push_back(in_count[lane]);
      end
      if (i > 0 && i % ENDS_PROGRESS_CYCLES == 0) begin
        rates = "";
        for (int lane = 0; lane < 4; lane++) begin
          rates = {rates, $sformatf(" %0.4f", real'(taken[lane][i] - taken[lane][0]) / i)};
        end
        note($sformatf("run %0d: segments per cycle by lane over %0d cycles:%s", run, i, rates));
      end
    end
    stop_ingress();

    // Take each lane's rate over the window and its fewest segments in any 1,000 cycles
    fewest = ENDS_WINDOW_CYCLES + 1;
    fewest_lane = -1;
    rates = "";
    windows = "";
    for (int lane = 0; lane < 4; lane++) begin
      count = taken[lane][ENDS_WINDOW_CYCLES] - taken[lane][0];
      rates = {rates, $sformatf(" %0.4f", real'(count) / ENDS_WINDOW_CYCLES)};
      least = ENDS_SLIDE_CYCLES;
      for (int i = 0; i + ENDS_SLIDE_CYCLES <= ENDS_WINDOW_CYCLES; i++) begin
        if (taken[lane][i + ENDS_SLIDE_CYCLES] - taken[lane][i] < least) begin
          least = taken[lane][i + ENDS_SLIDE_CYCLES] - taken[lane][i];
        end
      end
      windows = {windows, $sformatf(" %0d", least)};
      if (count < fewest) begin
        fewest = count;
        fewest_lane = lane;
      end
    end
    note($sformatf("run %0d: segments per cycle by lane over %0d cycles from edge %0d:%s; fewest in any %0d cycles:%s",
                   run, ENDS_WINDOW_CYCLES, clk_rise_cycle + ENDS_SETTLE_CYCLES, rates, ENDS_SLIDE_CYCLES,
                   windows));

    // Check that no closed bundle waited for a free address
    register_read(STATUS_ADDRESS, data);
    if (data[8]) begin
      fail($sformatf("run %0d: STATUS.free_empty set, so a closed bundle waited for a free address; the case was not made",
                     run));
    end
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, $sformatf("run %0d", run));
    wait_completions(3000);
  endtask

  task automatic test_ingress_round_robin_ends();
    int fewest [2];
    int fewest_lane [2];
    string slow;

    // Give each command credit back 1 to 3 cycles after its command
    for (int p = 0; p < 4; p++) begin
      credit_at_command[p] = 1;
      credit_delay_max[p] = 2;
    end
    ends_run(1, fewest[0], fewest_lane[0]);
    pulse_clk_reset(8, 1);
    ends_run(2, fewest[1], fewest_lane[1]);
    final_drain(0);
    slow = "";
    for (int run = 0; run < 2; run++) begin
      if (fewest[run] * 1000 < RATE_LIMIT * ENDS_WINDOW_CYCLES) begin
        slow = {slow, $sformatf("%s run %0d lane %0d at %0.4f", slow == "" ? "" : ",", run + 1, fewest_lane[run],
                                real'(fewest[run]) / ENDS_WINDOW_CYCLES)};
      end
    end
    if (slow != "") begin
      fail($sformatf("ingress below %0.3f segments per cycle over %0d cycles in round robin over 64 queues:%s",
                     RATE_LIMIT / 1000.0, ENDS_WINDOW_CYCLES, slow));
    end
  endtask

  // Ingress in round robin over fewer queues than 64, one long packet per queue, from an empty
  // start. Each lane takes its own number of queues in a phase, and a reset starts each phase.
  localparam int ROUND_ROBIN_SETTLE_CYCLES = 3000;
  localparam int ROUND_ROBIN_WINDOW_CYCLES = 10000;
  localparam int ROUND_ROBIN_PROGRESS_CYCLES = 2500;

  // Offer a 16-byte segment on every lane in every cycle and count each lane's segments over the
  // window that starts 3,000 cycles after rst_n rises
  task automatic round_robin_phase(int phase, int queues [4], inout string slow);
    int first [4];
    int count;
    logic [31:0] data;
    string rates;

    note($sformatf("phase %0d: every lane offers a 16-byte segment in every cycle without packet ends, lanes 0 to 3 over queues 0 to %0d/%0d/%0d/%0d in turn",
                   phase, queues[0] - 1, queues[1] - 1, queues[2] - 1, queues[3] - 1));
    generate_on_all_lanes(100, 64);
    ingress_queues = queues;
    ingress_end_percent = 0;
    wait_until_cycle(clk_rise_cycle + ROUND_ROBIN_SETTLE_CYCLES);
    @(negedge clk);
    first = in_count;
    for (int i = 1; i <= ROUND_ROBIN_WINDOW_CYCLES; i++) begin
      @(negedge clk);
      if (i % ROUND_ROBIN_PROGRESS_CYCLES == 0) begin
        rates = "";
        for (int lane = 0; lane < 4; lane++) begin
          rates = {rates, $sformatf(" %0.4f", real'(in_count[lane] - first[lane]) / i)};
        end
        note($sformatf("phase %0d: segments per cycle by lane over %0d cycles:%s", phase, i, rates));
      end
    end

    // Judge each lane's count over the window
    rates = "";
    for (int lane = 0; lane < 4; lane++) begin
      count = in_count[lane] - first[lane];
      rates = {rates, $sformatf(" %0d", count)};
      if (count * 1000 < RATE_LIMIT * ROUND_ROBIN_WINDOW_CYCLES) begin
        slow = {slow, slow == "" ? string'("") : string'(","),
                $sformatf(" lane %0d over %0d queues took %0d", lane, queues[lane], count)};
      end
    end
    note($sformatf("phase %0d: segments taken by lane over %0d cycles from edge %0d:%s", phase,
                   ROUND_ROBIN_WINDOW_CYCLES, clk_rise_cycle + ROUND_ROBIN_SETTLE_CYCLES, rates));
    stop_ingress();

    // Check that no closed bundle waited for a free address
    register_read(STATUS_ADDRESS, data);
    if (data[8]) begin
      fail($sformatf("phase %0d: STATUS.free_empty set, so a closed bundle waited for a free address; the case was not made",
                     phase));
    end
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, $sformatf("phase %0d", phase));
    wait_completions(3000);
  endtask

  // With at most five open bundles a lane has at least 59 slots free or closing, and fewer than six
  // bundles can stand at 168 bytes, so no bundle may close early. With idle close off, a bundle of
  // 16-byte segments without packet ends then closes at 240 bytes, or at the FLUSH.
  localparam int FULL_CLOSE_CYCLES = 2000;
  localparam int FULL_CLOSE_MINIMUM = 20;

  // Offer a 16-byte segment on every lane in every cycle, flush, then sort the bundles by their close
  task automatic round_robin_full_closes(int phase, int queues [4]);
    int stream_end [256];
    int full [256];
    int closed_full [4];
    int closed_flush [4];
    int closed_early [4];
    int index;
    int lane;
    int fewest;
    int fewest_index;
    string early_text;

    note($sformatf("phase %0d: IDLE_TIMEOUT 0, every lane offers a 16-byte segment in every cycle without packet ends for %0d cycles, lanes 0 to 3 over queues 0 to %0d/%0d/%0d/%0d in turn",
                   phase, FULL_CLOSE_CYCLES, queues[0] - 1, queues[1] - 1, queues[2] - 1, queues[3] - 1));
    register_write(IDLE_TIMEOUT_ADDRESS, 32'd0);
    close_log.delete();
    close_log_enable = 1;
    generate_on_all_lanes(100, 64);
    ingress_queues = queues;
    ingress_end_percent = 0;
    wait_cycles(FULL_CLOSE_CYCLES);
    stop_ingress();

    // Note where each stream ends, which is in the bundle that the FLUSH closes
    for (int s = 0; s < 256; s++) begin
      stream_end[s] = stream_offset[s] + stream[s].size();
      full[s] = 0;
    end
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, $sformatf("phase %0d", phase));
    wait_completions(3000);
    close_log_enable = 0;

    // Sort the closes. A bundle of 224 bytes or fewer that ends before its stream does closed
    // before the FLUSH, and with idle close off only an early close explains it.
    closed_full = '{0, 0, 0, 0};
    closed_flush = '{0, 0, 0, 0};
    closed_early = '{0, 0, 0, 0};
    early_text = "";
    foreach (close_log[i]) begin
      index = close_log[i].index;
      lane = index / 64;
      if (close_log[i].length > CLOSE_ABOVE) begin
        full[index]++;
        closed_full[lane]++;
      end else if (close_log[i].end_offset == stream_end[index]) begin
        closed_flush[lane]++;
      end else begin
        closed_early[lane]++;
        if (early_text == "") begin
          early_text = $sformatf("%s closed a bundle at %0d bytes, stream bytes %0d to %0d of %0d",
                                 stream_name(index), close_log[i].length,
                                 close_log[i].end_offset - close_log[i].length,
                                 close_log[i].end_offset - 1, stream_end[index]);
        end
      end
    end
    close_log.delete();

    // Find the queue with the fewest full bundles
    fewest = 1 << 30;
    fewest_index = 0;
    for (lane = 0; lane < 4; lane++) begin
      for (int queue = 0; queue < queues[lane]; queue++) begin
        index = lane * 64 + (ingress_queue_base[lane] + queue) % 64;
        if (full[index] < fewest) begin
          fewest = full[index];
          fewest_index = index;
        end
      end
    end
    note($sformatf("phase %0d: bundles by lane closed full %0d/%0d/%0d/%0d (fewest in a queue %0d, %s), closed by the FLUSH %0d/%0d/%0d/%0d, closed early %0d/%0d/%0d/%0d",
                   phase, closed_full[0], closed_full[1], closed_full[2], closed_full[3], fewest,
                   stream_name(fewest_index), closed_flush[0], closed_flush[1], closed_flush[2],
                   closed_flush[3], closed_early[0], closed_early[1], closed_early[2],
                   closed_early[3]));
    if (closed_early[0] + closed_early[1] + closed_early[2] + closed_early[3] > 0) begin
      fail($sformatf("phase %0d: %0d/%0d/%0d/%0d bundles by lane closed early while each lane had at most five open bundles and slots to spare; first: %s",
                     phase, closed_early[0], closed_early[1], closed_early[2], closed_early[3],
                     early_text));
    end
    if (fewest < FULL_CLOSE_MINIMUM) begin
      fail($sformatf("phase %0d: %s closed only %0d full bundles, fewer than %0d; the case was not made",
                     phase, stream_name(fewest_index), fewest, FULL_CLOSE_MINIMUM));
    end
  endtask

  task automatic test_ingress_round_robin();
    string slow;

    // Give each command credit back 1 to 3 cycles after its command
    for (int p = 0; p < 4; p++) begin
      credit_at_command[p] = 1;
      credit_delay_max[p] = 2;
    end
    slow = "";
    round_robin_phase(1, '{32, 40, 48, 56}, slow);
    pulse_clk_reset(8, 1);
    round_robin_phase(2, '{60, 62, 64, 16}, slow);
    pulse_clk_reset(8, 1);
    round_robin_full_closes(3, '{1, 2, 4, 5});
    final_drain(0);
    if (slow != "") begin
      fail($sformatf("ingress below %0.3f segments per cycle over %0d cycles in round robin:%s",
                     RATE_LIMIT / 1000.0, ROUND_ROBIN_WINDOW_CYCLES, slow));
    end
  endtask

  // STATUS.free_empty set at every offset from a clearing write
  localparam int STATUS_SWEEP = 100;
  localparam int STATUS_FIRST_SEGMENT = 22;

  int status_supply_delay = 0;
  int status_clear_edge = 0;

  // Reset, fill a bundle with no free address, close it at the offset, then read STATUS
  task automatic status_trial(int offset, bit clear, bit calibrate, output bit result);
    logic [31:0] data;
    int rise;
    int close_edge;
    int read_edge;
    configure_defaults();
    free_percent = 0;
    ingress_mode[0] = INGRESS_SCRIPTED;
    pulse_clk_reset(8, 1);
    rise = clk_rise_cycle;
    close_edge = rise + STATUS_FIRST_SEGMENT + offset;
    for (int i = 0; i < 15; i++) begin
      script_queue[0].push_back(0);
      script_count[0].push_back(16);
      script_eop[0].push_back(i == 14);
      script_edge[0].push_back(i == 14 ? close_edge : rise + 2);
    end

    // Find how long the event takes to show in STATUS
    if (calibrate) begin
      wait_until_cycle(close_edge);
      data = 32'd0;
      while (!data[8]) begin
        if (cycle - close_edge > 3000) begin
          fail("STATUS.free_empty was not set by a bundle waiting for a free address");
        end
        register_read(STATUS_ADDRESS, data);
      end
      status_supply_delay = cycle - close_edge + 10;
      status_clear_edge = STATUS_FIRST_SEGMENT + STATUS_SWEEP / 2 + cycle - close_edge - 10;
      note($sformatf("STATUS.free_empty shows %0d cycles after the last segment", cycle - close_edge));
    end

    fork
      begin
        wait_until_cycle(rise + status_clear_edge);
        if (clear) begin
          register_write(STATUS_ADDRESS, 32'h100);
        end
      end
      begin
        wait_until_cycle(close_edge + status_supply_delay);
        free_percent = 100;
      end
    join
    read_edge = rise + status_clear_edge + 30;
    if (read_edge < close_edge + status_supply_delay + 30) begin
      read_edge = close_edge + status_supply_delay + 30;
    end
    wait_until_cycle(read_edge);
    register_read(STATUS_ADDRESS, data);
    result = data[8];
    if (u_queue_manager.last_in_transfer[0] < close_edge || in_count[0] != 15) begin
      fail($sformatf("bench fault: trial %0d took %0d segments, last at edge %0d", offset, in_count[0],
                     u_queue_manager.last_in_transfer[0] - rise));
    end
    note($sformatf("trial: last segment %0d edges after the reset, clear at %0d, %s, STATUS.free_empty %0d",
                   u_queue_manager.last_in_transfer[0] - rise, status_clear_edge,
                   clear ? string'("clearing write") : string'("no clearing write"), result));
  endtask

  // Stock the free address cache with one list at a time, one address for each lane, then close one
  // full bundle on every lane at once. Any list may take any bundle, so none waits for an address.
  task automatic lists_alone();
    logic [31:0] data;
    int start;
    configure_defaults();
    free_percent = 0;
    free_list_limit = 4;
    pulse_clk_reset(8, 1);
    wait_cycles(8);
    for (int list = 0; list < 16; list++) begin
      for (int index = 0; index < 4; index++) begin
        free_channel_allowed[index] = index == list / 4;
        free_group_allowed[index] = index == list % 4;
      end
      free_percent = 100;
      start = cycle;
      while (u_queue_manager.list_outstanding[list] < 4) begin
        if (cycle - start > 200) begin
          fail($sformatf("lists alone: w_free_ took %0d addresses of list %0d in 200 cycles",
                         u_queue_manager.list_outstanding[list], list));
        end
        @(posedge clk);
      end
      free_percent = 0;
      wait_cycles(8);
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < 15; i++) begin
          script_queue[lane].push_back(list);
          script_count[lane].push_back(16);
          script_eop[lane].push_back(i == 14);
          script_edge[lane].push_back(cycle + 2);
        end
        ingress_mode[lane] = INGRESS_SCRIPTED;
      end
      wait_scripts_sent(200, "lists alone");
      wait_all_written(1000, "lists alone");
      wait_completions(1000);
      register_read(STATUS_ADDRESS, data);
      if (data[8]) begin
        fail($sformatf("STATUS.free_empty set while list %0d alone held an address for each of the 4 bundles that closed",
                       list));
      end
    end
    note("lists alone: every list served four bundles closed together, STATUS.free_empty stayed clear");
  endtask

  task automatic test_status_clear();
    bit result;
    int low;
    int high;
    int middle;

    note("a closed bundle waits for a free address; STATUS cleared at a fixed time");
    status_trial(0, 0, 1, result);
    status_trial(0, 0, 0, result);
    if (!result) begin
      fail("STATUS.free_empty was not set by a bundle waiting for a free address");
    end
    status_trial(1, 0, 0, result);
    if (!result) begin
      fail("STATUS.free_empty was not set by a bundle waiting for a free address (odd cycle)");
    end
    low = 0;
    high = STATUS_SWEEP;
    status_trial(low, 1, 0, result);
    if (result) begin
      fail("the sweep does not start before the clear; the case was not made");
    end
    status_trial(high, 1, 0, result);
    if (!result) begin
      fail("an event well after the clearing write was lost");
    end

    // Find the first offset that survives the clear
    while (high - low > 1) begin
      middle = (low + high) / 2;
      status_trial(middle, 1, 0, result);
      if (result) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    note($sformatf("events from offset %0d on survive the clear", high));

    // Every offset around it, at both clk phases of the axi_clk cycle
    for (int offset = high - 6; offset <= high + 6; offset++) begin
      if (offset < 0 || offset > STATUS_SWEEP) begin
        continue;
      end
      status_trial(offset, 1, 0, result);
      if (result != (offset >= high)) begin
        fail($sformatf("STATUS.free_empty after an event at offset %0d is %0d; events from offset %0d on survive, so one was lost",
                       offset, result, high));
      end
    end
    lists_alone();
    u_cache_bound.check_lists();
    configure_defaults();
    pulse_clk_reset(8, 1);
    wait_cycles(8);
    generate_on_all_lanes(60, 8);
    read_on_all_lanes(60, READ_STREAM_ORDER);
    wait_cycles(500);
    final_drain();
  endtask

  // Register accesses during traffic
  task automatic test_registers();
    logic [31:0] data;
    int resume_from;
    int writes_before;
    int writes_late;
    int hold_start;

    // Check the idle close bounds first, while the free addresses keep the writes flowing
    idle_close_bounds();

    generate_on_all_lanes(70, 24);
    ingress_round_robin = 0;
    ingress_full_segments = 0;
    ingress_packet_unit = 1;
    ingress_packet_min = 16;
    ingress_packet_max = 256;
    read_on_all_lanes(60, READ_STREAM_ORDER);
    for (int lane = 0; lane < 4; lane++) begin
      egress_ready_percent[lane] = 80;
    end
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = 6;
      latency_max[p] = 30;
    end
    wait_cycles(400);

    note("identification, reset values and unmapped addresses");
    register_read(ID_ADDRESS, data);
    register_read(CONTROL_ADDRESS, data);
    register_read(IDLE_TIMEOUT_ADDRESS, data);
    register_read(FLUSH_ADDRESS, data);
    register_read(STATUS_ADDRESS, data);
    register_read(12'h014, data);
    register_read(12'h018, data);
    register_read(12'h01C, data);
    register_read(12'h048, data);
    register_read(12'h04C, data);
    register_read(12'h100, data);
    register_read(12'h7FC, data);
    register_read(12'hFFC, data);
    register_write(12'h014, 32'hFFFF_FFFF);
    register_write(12'h048, 32'hFFFF_FFFF);
    register_write(12'hFFC, 32'hFFFF_FFFF);

    note("counters during traffic");
    for (int round = 0; round < 3; round++) begin
      for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
        register_read(counter_address(slot), data);
      end
    end

    note("lane 2 disabled with its segment held, then enabled");
    register_write(CONTROL_ADDRESS, 32'h1B);
    wait_cycles(300);
    if (in_valid[2] !== 1'b1) begin
      fail("bench fault: lane 2 holds no segment while disabled");
    end
    resume_from = cycle;
    register_write(CONTROL_ADDRESS, 32'h1F);
    wait_until_cycle(last_response_cycle + REGISTER_EFFECT_CYCLES);
    if (u_queue_manager.last_in_transfer[2] <= resume_from) begin
      fail($sformatf("w_in2 took nothing within 8 cycles of the write response (edge %0d) that enabled it",
                     last_response_cycle));
    end

    note("scheduler disabled, then enabled");
    register_write(CONTROL_ADDRESS, 32'h0F);
    wait_cycles(300);
    resume_from = cycle;
    register_write(CONTROL_ADDRESS, 32'h1F);
    wait_cycles(100);
    if (last_command_cycle <= resume_from) begin
      fail("no command at the east pins within 100 cycles of enabling the scheduler");
    end

    note("FLUSH of lane 1 alone");
    ingress_mode[1] = INGRESS_OFF;
    wait_lane_stopped(1);
    wait_cycles(20);
    register_write(FLUSH_ADDRESS, 32'h2);
    wait_lane_written(1, 800, "FLUSH of lane 1");
    ingress_mode[1] = INGRESS_GENERATED;

    note("IDLE_TIMEOUT of 64 cycles closes lane 3's bundles");
    register_write(IDLE_TIMEOUT_ADDRESS, 32'd64);
    ingress_mode[3] = INGRESS_OFF;
    wait_lane_stopped(3);
    wait_lane_written(3, 64 + 800, "IDLE_TIMEOUT 64");

    note("IDLE_TIMEOUT of 0 keeps lane 3's bundles open");
    register_write(IDLE_TIMEOUT_ADDRESS, 32'd0);
    ingress_mode[3] = INGRESS_GENERATED;
    ingress_percent[3] = 30;
    wait_cycles(200);
    ingress_mode[3] = INGRESS_OFF;
    wait_lane_stopped(3);
    wait_cycles(2000);
    if (lane_bytes_left(3) == 0) begin
      fail("lane 3 closed every bundle with IDLE_TIMEOUT at 0 (or the case was not made)");
    end
    note($sformatf("lane 3 keeps %0d bytes open", lane_bytes_left(3)));
    register_write(FLUSH_ADDRESS, 32'h8);
    wait_lane_written(3, 800, "FLUSH of lane 3");
    register_write(IDLE_TIMEOUT_ADDRESS, IDLE_TIMEOUT_RESET);
    ingress_percent[3] = 70;
    ingress_mode[3] = INGRESS_GENERATED;

    note("byte strobes");
    register_write(IDLE_TIMEOUT_ADDRESS, 32'h0000_1234, 4'b0011);
    register_read(IDLE_TIMEOUT_ADDRESS, data);
    register_write(IDLE_TIMEOUT_ADDRESS, 32'hFFFF_56AB, 4'b0001);
    register_read(IDLE_TIMEOUT_ADDRESS, data);
    register_write(IDLE_TIMEOUT_ADDRESS, 32'h0000_9900, 4'b1110);
    register_read(IDLE_TIMEOUT_ADDRESS, data);
    register_write(IDLE_TIMEOUT_ADDRESS, IDLE_TIMEOUT_RESET);

    register_write(CONTROL_ADDRESS, 32'h0, 4'b0000);
    register_read(CONTROL_ADDRESS, data);
    register_write(FLUSH_ADDRESS, 32'hF, 4'b0000);

    // Keep every free list full, so that only the completions can stop the writes
    note("completions held back");
    free_list_limit = 1000;
    wdone_ready_percent = 0;
    writes_before = write_commands_total();
    hold_start = cycle;
    wait_cycles(500);
    writes_late = write_commands_total();
    wait_cycles(300);
    if (write_commands_total() != writes_late) begin
      fail("writes went on although completions were held back for 500 cycles");
    end
    if (writes_late - writes_before > 8 + 16) begin
      fail($sformatf("%0d writes issued with completions held back", writes_late - writes_before));
    end
    note($sformatf("%0d writes issued after completions were held back at edge %0d",
                   writes_late - writes_before, hold_start));
    wdone_ready_percent = 100;
    free_list_limit = 16;
    wait_cycles(300);
    if (write_commands_total() == writes_late) begin
      fail("writes did not resume once completions were taken");
    end

    note("STATUS clear");
    register_read(STATUS_ADDRESS, data);
    register_write(STATUS_ADDRESS, 32'h1FF);
    register_read(STATUS_ADDRESS, data);
    final_drain();
  endtask

  // Idle closes of every queue against both bounds of the specification
  localparam int IDLE_LONG_TIMEOUT = 400;
  localparam int IDLE_SHORT_TIMEOUT = 64;
  localparam int IDLE_LONG_TICK = IDLE_LONG_TIMEOUT / 4;

  // One pass at IDLE_TIMEOUT 400: every queue of every lane gets a segment at
  // base, one 380 cycles later and its last one 600 cycles after that
  task automatic idle_long_pass(int base, string label);
    longint entries [$];
    idle_upper_margin = 1 << 30;
    for (int lane = 0; lane < 4; lane++) begin
      entries.delete();
      for (int q = 0; q < 64; q++) begin
        entries.push_back(script_entry(base + q, q, 2, 0));
        entries.push_back(script_entry(base + q + 380, q, 2, 0));
        entries.push_back(script_entry(base + q + 380 + 600, q, 2, 1));
      end
      script_sorted(lane, entries);
    end
    wait_scripts_sent(3000, {label, ", scripts"});
    wait_all_written(1200, label);
    note($sformatf("%s: smallest room under the upper bound %0d cycles", label, idle_upper_margin));
  endtask

  task automatic idle_close_bounds();
    longint entries [$];
    int base;
    int edge_cycle;

    // Every queue of every lane: a gap just below the timeout, then one just above the upper bound
    note("idle close bounds: IDLE_TIMEOUT 400, 64 queues per lane, gaps of 380 and 600 cycles");
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "flush before the idle bounds");
    register_write(IDLE_TIMEOUT_ADDRESS, 32'(IDLE_LONG_TIMEOUT));
    base = cycle + 20;
    idle_long_pass(base, "idle closes at 400");

    // The same gaps again, one cycle later against the idle tick
    // At 400 cycles the tick comes every 100, so each queue's segments meet one phase of it in the
    // first pass and the next phase here.
    base += ((cycle + 20 - base) / IDLE_LONG_TICK + 1) * IDLE_LONG_TICK + 1;
    note($sformatf("idle close bounds: the same gaps again from edge %0d, one cycle later against the tick", base));
    idle_long_pass(base, "idle closes at 400, second pass");

    // A segment at each offset around the expiry of a 64-cycle timeout, and another 8 cycles later
    // Take 16 odd queues spread over the range, each of which closes a bundle in about every gap here
    note("idle close bounds: IDLE_TIMEOUT 64, 16 queues per lane, 20 gaps of 65 to 80 cycles each");
    register_write(IDLE_TIMEOUT_ADDRESS, 32'(IDLE_SHORT_TIMEOUT));
    idle_upper_margin = 1 << 30;
    base = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      entries.delete();
      for (int i = 0; i < 16; i++) begin
        edge_cycle = base + 4 * i;
        entries.push_back(script_entry(edge_cycle, (7 + 38 * i) % 64, 2, 0));
        for (int round = 0; round < 20; round++) begin
          edge_cycle += random_range(IDLE_SHORT_TIMEOUT + 1, IDLE_SHORT_TIMEOUT + 16);
          entries.push_back(script_entry(edge_cycle, (7 + 38 * i) % 64, 2, 0));
          edge_cycle += 8;
          entries.push_back(script_entry(edge_cycle, (7 + 38 * i) % 64, 2, round == 19));
        end
      end
      script_sorted(lane, entries);
    end
    wait_scripts_sent(4000, "idle bounds at 64");
    wait_all_written(800, "idle closes at 64");
    note($sformatf("idle closes at 64: smallest room under the upper bound %0d cycles", idle_upper_margin));
    idle_scan_race();
    register_write(IDLE_TIMEOUT_ADDRESS, IDLE_TIMEOUT_RESET);

    // Leave the thousands of small bundles unread, since reading them would crowd out later traffic
    wait_completions(3000);
    u_queue_manager.forget_unread();
  endtask

  // Second segments at every offset against the idle scan, at IDLE_TIMEOUT 64
  localparam int IDLE_RACE_QUEUE = 9;
  localparam int IDLE_RACE_FIRST = 60;
  localparam int IDLE_RACE_OFFSETS = 88;

  // A segment that issues in the cycle in which the scan loads the close of its queue's expired
  // bundle closes that bundle and opens a new one, which must stay open. The race falls at one
  // offset of the sweep, between one timeout and 1.25 timeouts plus one scan after the first
  // segment, set by the phase of the scan and of the idle tick. Every first segment therefore
  // starts on one phase of both, 64 cycles apart.
  task automatic idle_scan_race();
    longint entries [$];
    int base;
    int edge_cycle;
    int queue;
    int offset;
    logic [31:0] data;

    note($sformatf("idle close bounds: IDLE_TIMEOUT 64, second segments %0d to %0d cycles after the first, one queue per lane",
                   IDLE_RACE_FIRST, IDLE_RACE_FIRST + IDLE_RACE_OFFSETS - 1));
    base = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      entries.delete();
      edge_cycle = base;
      queue = IDLE_RACE_QUEUE + 16 * lane;
      for (int trial = 0; trial < IDLE_RACE_OFFSETS; trial++) begin
        offset = IDLE_RACE_FIRST + trial;
        entries.push_back(script_entry(edge_cycle, queue, 2, 0));
        entries.push_back(script_entry(edge_cycle + offset, queue, 2, trial == IDLE_RACE_OFFSETS - 1));

        // Start the next trial on the same phase, at least 8 cycles after the second segment
        edge_cycle += (offset + 8 + IDLE_SCAN_CYCLES - 1) / IDLE_SCAN_CYCLES * IDLE_SCAN_CYCLES;
      end
      script_sorted(lane, entries);
    end
    wait_scripts_sent(edge_cycle - cycle + 200, "idle scan race");
    wait_all_written(800, "idle scan race");

    // Judge the closes of the sweep here, so that a failure points at it
    register_read(STATUS_ADDRESS, data);
    check_unexplained();
  endtask

  // Early closes while most slots hold parked bundles, which leaves four slots spare
  localparam int PARKED_QUEUES = 36;
  localparam int ACTIVE_QUEUES = 24;
  localparam int DUE_STEP_CYCLES = 20;
  localparam int LEADING_STEP = 5;

  task automatic early_close_spacing(int rounds);
    longint entries [$];
    int base;
    int edge_cycle;
    int due_from;
    int due_until;
    int count;

    note($sformatf("early closes: %0d queues per lane parked open, %0d queues filled to 160 bytes and %0d of them to 176",
                   PARKED_QUEUES, ACTIVE_QUEUES, (ACTIVE_QUEUES + LEADING_STEP - 1) / LEADING_STEP));
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "flush before the early closes");
    register_write(IDLE_TIMEOUT_ADDRESS, 32'd0);
    check_early_spacing();
    early_checked = 0;
    early_tightest = 1 << 30;
    early_due_closes = 0;
    base = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      entries.delete();
      edge_cycle = base;

      // Fill the active bundles to 160 bytes and five of them to 176 while slots are plentiful, then
      // park the other queues. Six open bundles of 168 bytes or more would allow early closes in the
      // fill, so the other active bundles stay below that size until their due segment.
      for (int i = 0; i < 10 * ACTIVE_QUEUES; i++) begin
        entries.push_back(script_entry(edge_cycle, PARKED_QUEUES + i % ACTIVE_QUEUES, 16, 0));
        edge_cycle++;
      end
      for (int a = 0; a < ACTIVE_QUEUES; a += LEADING_STEP) begin
        entries.push_back(script_entry(edge_cycle, PARKED_QUEUES + a, 16, 0));
        edge_cycle++;
      end
      for (int q = 0; q < PARKED_QUEUES; q++) begin
        entries.push_back(script_entry(edge_cycle, q, 1, 1));
        edge_cycle++;
      end

      // Give each active queue one segment, 20 cycles apart, that leaves its bundle at 168 bytes or
      // more, so that each must close its bundle early, and a second byte 2 cycles later, which then
      // opens a new bundle at once. The bundles at 176 bytes take one byte and the others 8 or 16,
      // so that the due closes come at 177, 168 and 176 bytes.
      edge_cycle += DUE_STEP_CYCLES;
      due_from = edge_cycle;
      for (int a = 0; a < ACTIVE_QUEUES; a++) begin
        count = a % LEADING_STEP == 0 ? 1 : a % 2 == 1 ? 8 : 16;
        entries.push_back(script_entry(edge_cycle, PARKED_QUEUES + a, count, 0));
        entries.push_back(script_entry(edge_cycle + 2, PARKED_QUEUES + a, 1, 0));
        due_until = edge_cycle;
        edge_cycle += DUE_STEP_CYCLES;
      end

      // Refill, then add single bytes, so that almost every segment may close its bundle early
      for (int round = 0; round < rounds; round++) begin
        for (int i = 0; i < 11 * ACTIVE_QUEUES; i++) begin
          entries.push_back(script_entry(edge_cycle, PARKED_QUEUES + i % ACTIVE_QUEUES, 16, 0));
          edge_cycle++;
        end
        for (int i = 0; i < 13 * ACTIVE_QUEUES; i++) begin
          entries.push_back(script_entry(edge_cycle, PARKED_QUEUES + i % ACTIVE_QUEUES, 1, 0));
          edge_cycle++;
        end
      end
      script_sorted(lane, entries);
    end
    early_due_from = due_from;
    early_due_until = due_until;
    wait_scripts_sent(rounds * 700 + 3000, "early closes");
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(3000, "flush after the early closes");
    check_early_spacing();
    early_due_from = -1;
    early_due_until = -1;
    note($sformatf("%0d early closes checked, tightest spacing %0d cycles over 12 per close, %0d of them due one at a time",
                   early_checked, early_tightest, early_due_closes));
    if (early_checked < 100 || early_due_closes < 4 * ACTIVE_QUEUES) begin
      fail($sformatf("only %0d early closes, %0d of them due one at a time; the case was not made", early_checked,
                     early_due_closes));
    end
    register_write(IDLE_TIMEOUT_ADDRESS, IDLE_TIMEOUT_RESET);
  endtask

  // Slots run out while closed bundles wait for free addresses, then come back one at a time
  task automatic slot_pressure(int trickle_cycles);
    int stalled;
    int start;

    // Reset the slice with no free addresses offered, so that its address cache starts empty
    note("slots run out: 24 queues per lane, no free addresses");
    stop_ingress();
    free_percent = 0;
    pulse_clk_reset(8, 1);
    wait_cycles(8);
    generate_on_all_lanes(100, 24);
    ingress_round_robin = 0;
    ingress_full_segments = 1;
    ingress_packet_unit = 1;
    ingress_packet_min = 20;
    ingress_packet_max = 300;
    stalled = 0;
    start = cycle;
    while (stalled < 40) begin
      stalled = in_ready === 4'b0 && in_valid === 4'hF ? stalled + 1 : 0;
      if (cycle - start > 6000) begin
        fail("slot pressure: the lanes did not run out of slots in 6000 cycles");
      end
      @(posedge clk);
    end
    note($sformatf("every lane stalled %0d cycles after the free addresses stopped", cycle - start));

    // Offer about as many addresses as the lanes need, so that a returning slot often meets a
    // segment that has just asked for its own bundle to close
    note("slots come back one at a time");
    free_percent = 16;
    wait_cycles(trickle_cycles);
    free_percent = 100;
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "flush after the slot pressure");
    wait_completions(3000);
    configure_defaults();
  endtask

  // Every slot holds an open bundle when a segment fills its queue's bundle to 240 bytes and
  // the next segment of that queue needs a slot. With 64 queues and 64 slots only the closed
  // bundle's drain can give it one, and with IDLE_TIMEOUT at 0 nothing else closes a bundle.
  localparam int HELD_QUEUE = 0;
  localparam int HELD_LIMIT = 1000;

  task automatic full_with_slots_held();
    longint entries [$];
    int base;
    int edge_cycle;
    int start;
    int open_queues;
    int waiting;

    note("held slots: queue 0 of each lane at 224 bytes, one byte open on each other queue, IDLE_TIMEOUT 0");
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "flush before the held slots");
    register_write(IDLE_TIMEOUT_ADDRESS, 32'd0);

    // Fill one bundle to 224 bytes while slots are plentiful, then open a bundle on every other queue
    base = cycle + 20;
    for (int lane = 0; lane < 4; lane++) begin
      entries.delete();
      edge_cycle = base;
      for (int i = 0; i < 14; i++) begin
        entries.push_back(script_entry(edge_cycle, HELD_QUEUE, 16, 0));
        edge_cycle++;
      end
      for (int q = 0; q < 64; q++) begin
        if (q != HELD_QUEUE) begin
          entries.push_back(script_entry(edge_cycle, q, 1, 1));
          edge_cycle++;
        end
      end
      script_sorted(lane, entries);
    end
    wait_scripts_sent(2000, "held slots");
    wait_cycles(100);

    // Every queue must still hold its bundle, or a slot is free or closed
    for (int lane = 0; lane < 4; lane++) begin
      open_queues = 0;
      for (int q = 0; q < 64; q++) begin
        if (stream[lane * 64 + q].size() > 0) begin
          open_queues++;
        end
      end
      if (open_queues != 64 || stream[lane * 64 + HELD_QUEUE].size() != 224) begin
        fail($sformatf("held slots: lane %0d holds bytes of %0d queues in no written bundle, and %0d of queue %0d; the case was not made",
                       lane, open_queues, stream[lane * 64 + HELD_QUEUE].size(), HELD_QUEUE));
      end
    end

    // A 16-byte segment fills the bundle and closes it, so the next one must wait for its drain
    note("held slots: two 16-byte segments of queue 0 on each lane, the first filling its bundle");
    base = cycle + 2;
    for (int lane = 0; lane < 4; lane++) begin
      entries.delete();
      entries.push_back(script_entry(base, HELD_QUEUE, 16, 0));
      entries.push_back(script_entry(base + 1, HELD_QUEUE, 16, 1));
      script_sorted(lane, entries);
    end
    wait_scripts_sent(200, "segments after the full bundle");
    start = cycle;
    waiting = 4;
    while (waiting > 0) begin
      waiting = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (stream[lane * 64 + HELD_QUEUE].size() > 16) begin
          waiting++;
        end
      end
      if (cycle - start > HELD_LIMIT) begin
        fail($sformatf("held slots: %0d lanes did not write the full bundle of queue %0d in %0d cycles after the segment behind it was taken, with every other slot held by an open bundle",
                       waiting, HELD_QUEUE, HELD_LIMIT));
      end
      @(posedge clk);
    end
    note($sformatf("held slots: every lane wrote the bundle of queue 0 within %0d cycles", cycle - start));

    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(3000, "flush after the held slots");
    register_write(IDLE_TIMEOUT_ADDRESS, IDLE_TIMEOUT_RESET);
  endtask

  // Sequence numbers carry past 32 on every queue: after a reset, 33 single-byte bundles on each of
  // the 64 queues of every lane, each closed by a FLUSH. A round takes the even or the odd queues
  // and starts once each of its segments finds a free slot, so that the round's FLUSH meets every
  // segment packed while the round before it is written.
  localparam int CARRY_CLOSES = 33;
  localparam int CARRY_QUEUES = 32;
  localparam int CARRY_SLOTS = 64;

  function automatic bit carry_slots_free();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_bytes_left(lane) > CARRY_SLOTS - CARRY_QUEUES) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic sequence_carry();
    longint entries [$];
    int base;
    int start;
    int round_start;
    int fewest;
    int fewest_index;

    note($sformatf("sequence carry: reset, then %0d single-byte bundles on every queue, %0d queues and one FLUSH per round",
                   CARRY_CLOSES, CARRY_QUEUES));
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "flush before the sequence carry");
    wait_completions(3000);
    pulse_clk_reset(8, 1);
    wait_cycles(8);
    start = cycle;
    for (int round = 0; round < CARRY_CLOSES * 64 / CARRY_QUEUES; round++) begin

      // Each bundle here holds one byte, so a lane's bytes not yet written are its slots in use
      round_start = cycle;
      while (!carry_slots_free()) begin
        if (cycle - round_start > 3000) begin
          fail($sformatf("sequence carry: round %0d found no %0d free slots in 3000 cycles", round,
                         CARRY_QUEUES));
        end
        @(posedge clk);
      end
      base = cycle + 2;
      for (int lane = 0; lane < 4; lane++) begin
        entries.delete();
        for (int i = 0; i < CARRY_QUEUES; i++) begin
          entries.push_back(script_entry(base + i, 2 * i + round % 2, 1, 1));
        end
        script_sorted(lane, entries);
      end
      wait_scripts_sent(3000, "sequence carry");
      register_write(FLUSH_ADDRESS, 32'hF);
      wait_cycles(REGISTER_EFFECT_CYCLES);
      if (round % 16 == 15) begin
        note($sformatf("sequence carry: %0d rounds, %0d bundles checked", round + 1, bundles_checked));
      end
    end
    wait_all_written(6000, "sequence carry");

    // Each queue must have had its bundle of sequence 32 checked since the reset
    fewest = 1 << 30;
    fewest_index = 0;
    for (int index = 0; index < 256; index++) begin
      if (stream_sequence[index] < fewest) begin
        fewest = stream_sequence[index];
        fewest_index = index;
      end
    end
    note($sformatf("sequence carry: every queue of every lane closed at least %0d bundles in %0d cycles",
                   fewest, cycle - start));
    if (fewest < CARRY_CLOSES) begin
      fail($sformatf("sequence carry: %s closed only %0d bundles after the reset, %0d needed; the case was not made",
                     stream_name(fewest_index), fewest, CARRY_CLOSES));
    end
  endtask

  // Short bundles that close and drain soon after, so slots come back fast
  task automatic test_slot_reuse();
    logic [31:0] data;
    note("two queues per lane, single-segment packets, flushes");
    generate_on_all_lanes(100, 2);
    ingress_full_segments = 0;
    ingress_packet_unit = 1;
    ingress_packet_min = 1;
    ingress_packet_max = 16;
    read_on_all_lanes(100, READ_STREAM_ORDER);
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = 2;
      latency_max[p] = 6;
    end
    traffic_done = 0;
    fork
      begin
        wait_cycles(2500);
        traffic_done = 1;
      end
      while (!traffic_done) begin
        wait_cycles(random_range(20, 90));
        register_write(FLUSH_ADDRESS, 32'(random_range(1, 15)));
      end
    join
    note("one queue per lane, packets of 1 to 4 bytes");
    for (int lane = 0; lane < 4; lane++) begin
      ingress_queues[lane] = 1;
    end
    ingress_packet_max = 4;
    wait_cycles(1000);
    register_read(STATUS_ADDRESS, data);
    read_on_all_lanes(0, READ_STREAM_ORDER);
    wait_reads_idle(20000, "single-segment packets");
    slot_pressure(2000);
    early_close_spacing(1);
    full_with_slots_held();
    sequence_carry();

    // Reading back thousands of single-byte packets would take most of the run's time
    final_drain(0);
  endtask

  // Bundles on every pseudo-channel, bank group and bank, written and completed
  task automatic fill_bundles(int cycles, int queues);
    generate_on_all_lanes(100, queues);
    ingress_packet_min = 64;
    ingress_packet_max = 256;
    wait_cycles(cycles);
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "fill");
    wait_completions(3000);
    note($sformatf("fill: %0d bundles written", write_count));
  endtask

  // Read until a lane has sent a number of bundles more, then stop its reads and let them finish
  task automatic read_bundles(int lane, int bundles, int limit, string reason);
    int start;
    int start_cycle;
    start = bundles_out[lane];
    start_cycle = cycle;
    read_percent[lane] = 100;
    while (bundles_out[lane] < start + bundles) begin
      if (cycle - start_cycle > limit) begin
        fail($sformatf("%s: lane %0d sent %0d bundles in %0d cycles", reason, lane, bundles_out[lane] - start,
                       limit));
      end
      @(posedge clk);
    end
    read_percent[lane] = 0;
    wait_reads_idle(4000, reason);
  endtask

  // Reset the slice so that its free address cache holds only what the next phase offers
  task automatic restart_with_addresses(bit channels [4], bit groups [4], bit banks [4]);
    stop_ingress();
    wait_reads_idle(4000, "before a reset");
    free_channel_allowed = channels;
    free_group_allowed = groups;
    free_bank_allowed = banks;
    pulse_clk_reset(8, 1);
    wait_cycles(8);
  endtask

  // Counterexamples of the message model, each set up at the pins
  task automatic test_protocol();
    int start;
    int start_stalls;
    int start_reads;
    int most_reads;

    fill_bundles(1000, 16);
    read_any_lane = 1;
    read_policy = READ_ANY_ORDER;

    // Start every return in a cycle that is a multiple of 16, so that returns of several ports meet
    note("case C2: lane 0 reads from all four ports, whose returns start together");
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = 10;
      latency_max[p] = 10;
      return_aligned[p] = 1;
    end
    read_limit[0] = 16;
    read_policy = READ_ALTERNATE_CHANNELS;
    start = crowded_starts;
    start_stalls = return_stalls;

    // Start from an idle lane each time, so that 16 reads are granted at once and their returns meet
    for (int round = 0; round < 4; round++) begin
      read_bundles(0, 16, 3000, "case C2");
    end
    note($sformatf("case C2: %0d edges with first beats of three or four returns to lane 0, %0d return stalls",
                   crowded_starts - start, return_stalls - start_stalls));
    if (crowded_starts - start < 5) begin
      fail("case C2: fewer than 5 edges with three returns starting together; the case was not made");
    end

    // Return a read 2 or 3 cycles after its command, while lane 3 sends slowly
    note("case C4: lane 3 keeps its 16 return buffers in use, so each freed buffer is granted at once");
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = 2;
      latency_max[p] = 3;
      return_aligned[p] = 0;
    end
    read_policy = READ_ANY_ORDER;
    egress_ready_percent[0] = 100;
    egress_ready_percent[3] = 30;
    read_limit[3] = 64;
    clear_waits();
    read_bundles(3, 40, 8000, "case C4");
    note($sformatf("case C4: %0d reads granted while 16 earlier reads of lane 3 had not left w_out3",
                   full_buffer_grants[3]));
    if (full_buffer_grants[3] < 10) begin
      fail("case C4: fewer than 10 reads granted into a buffer freed just before; the case was not made");
    end
    egress_ready_percent[3] = 100;

    // Writes of every lane on pc3 alone, with command credits back at once
    note("case C6: every write goes to pc3, so each burst follows the one before as closely as allowed");
    restart_with_addresses('{0, 0, 0, 1}, '{1, 1, 1, 1}, '{1, 1, 1, 1});
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = 4;
      latency_max[p] = 16;
      credit_delay_max[p] = 0;
    end
    start = u_controller3.write_commands;
    start_stalls = burst_tight[3];
    generate_on_all_lanes(100, 16);
    wait_cycles(1000);
    stop_ingress();
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "case C6");
    wait_completions(3000);
    note($sformatf("case C6: %0d writes on pc3, %0d of them 8 cycles after the write before",
                   u_controller3.write_commands - start, burst_tight[3] - start_stalls));
    if (burst_tight[3] - start_stalls < 20) begin
      fail("case C6: fewer than 20 bursts back to back on pc3; the case was not made");
    end

    // Give every address back as soon as its read has left, so the next write to it follows closely
    note("case C5: the queue manager gives each address back once the last segment of its read has left w_out");
    restart_with_addresses('{1, 1, 1, 1}, '{1, 1, 1, 1}, '{1, 1, 1, 1});
    free_recycle = 1;
    free_list_limit = 1;
    start = rewrites;
    start_reads = rewritten_reads;
    generate_on_all_lanes(60, 16);
    read_on_all_lanes(100, READ_ANY_ORDER);
    read_any_lane = 1;
    wait_cycles(2500);
    note($sformatf("case C5: %0d addresses written again after their read, %0d reads of the new bundles",
                   rewrites - start, rewritten_reads - start_reads));
    if (rewrites - start < 20 || rewritten_reads - start_reads < 10) begin
      fail("case C5: too few addresses written and read again; the case was not made");
    end
    stop_ingress();
    read_on_all_lanes(0, READ_ANY_ORDER);
    // Each read in flight is commanded within the interface's read wait bound
    // for four lanes after the read before it of its lane, and the last one's
    // return leaves within one more such time
    most_reads = 0;
    for (int lane = 0; lane < 4; lane++) begin
      most_reads = reads_outstanding[lane] > most_reads ? reads_outstanding[lane] : most_reads;
    end
    note($sformatf("case C5: at most %0d reads of a lane in flight at the stop", most_reads));
    wait_reads_idle(u_read_wait.wait_bound(4) * (most_reads + 1), "case C5");
    free_recycle = 0;
    free_list_limit = 16;
    final_drain(0);
  endtask

  // Faults that the pick model found, each set up at the pins. A fair pick grants a waiting head
  // before any other candidate of its pseudo-channel comes twice, so the head waits at most eight bank
  // times, a write-to-read turnaround between grants and a tFAW window.
  localparam int HEAD_WAIT_LIMIT = 8 * 24 + 18 + 32;

  // Check the waits of the phase's reads at the head of their lanes, and of its full bundles
  function automatic void check_waits(string name, bit lanes [4], int reads_needed);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      text = {text, $sformatf(" %0d/%0d", head_wait_samples[lane], head_wait_max[lane])};
    end
    if (write_wait_samples > 0) begin
      text = {text, $sformatf("; %0d full bundles, longest wait for the write %0d", write_wait_samples,
                              write_wait_max)};
    end
    note($sformatf("%s: reads and longest head wait by lane:%s", name, text));
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] && head_wait_samples[lane] < reads_needed) begin
        fail($sformatf("%s: lane %0d issued %0d reads, fewer than %0d", name, lane, head_wait_samples[lane],
                       reads_needed));
      end
      if (head_wait_max[lane] > HEAD_WAIT_LIMIT) begin
        fail($sformatf("%s: a read of lane %0d waited %0d cycles at the head of its list", name, lane,
                       head_wait_max[lane]));
      end
    end
    if (write_wait_max > HEAD_WAIT_LIMIT) begin
      fail($sformatf("%s: a full bundle waited %0d cycles for its write", name, write_wait_max));
    end
  endfunction

  // Rounds of case P9 on each pair of pseudo-channels, with the single reads 12 to 19 cycles after
  // the first of the five
  localparam int TURN_ROUNDS = 8;

  function automatic bit turn_requests_made(int first [4]);
    for (int lane = 0; lane < 4; lane++) begin
      if (request_count[lane] - first[lane] < read_limit[lane]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Lanes that read in cases P1, P6 and P7. These cases take two lanes, as the pick model does, and
  // then, with +pick_lanes above two, run again with that many lanes.
  int pick_lanes = 2;

  // Reads of the phase that the read wait check judged, with as many lanes reading the pseudo-channel
  // as the phase sets up
  function automatic void check_judged(string name, int lanes, int first, int needed);
    note($sformatf("%s: %0d reads judged by the read wait check with %0d lanes reading their pseudo-channel",
                   name, u_read_wait.judged_by_lanes[lanes] - first, lanes));
    if (u_read_wait.judged_by_lanes[lanes] - first < needed) begin
      fail($sformatf("%s: fewer than %0d reads judged with %0d lanes reading their pseudo-channel; the case was not made",
                     name, needed, lanes));
    end
  endfunction

  // Case P10 on one pseudo-channel, after a reset. Four slow reads of lane 0 take the port's command
  // credits, and lanes 1 and 2 then ask for reads of one bank and lane 3 for a read of another. The
  // next credit goes to lane 1, the next lane in turn after lane 0, whose read closes lane 2's bank
  // and leaves lanes 2 and 3 urgent. Lane 3 must then go first, whether its turn has come or lane 2's
  // has, since lane 2's bank is closed and no read has given way since the reset.

  // Return latency of the slow reads, long enough for the three reads to reach their heads
  localparam int GIVE_WAY_LATENCY = 120;

  task automatic give_way_round(int channel);
    int bundles [16][$];
    int filler [$];
    int closed_bank;
    int open_bank;
    int offered [4];
    int lanes [$];
    int edges [$];
    int open_edge;
    int start;

    // Sort the completed bundles of the pseudo-channel by bank
    foreach (written[address]) begin
      if (written[address].completed && address >> 21 == channel) begin
        bundles[(address >> 17) % 16].push_back(address);
      end
    end
    closed_bank = -1;
    open_bank = -1;
    for (int bank = 0; bank < 16; bank++) begin
      if (closed_bank < 0 && bundles[bank].size() >= 2) begin
        closed_bank = bank;
      end else if (open_bank < 0 && bundles[bank].size() >= 1) begin
        open_bank = bank;
      end else begin
        foreach (bundles[bank][i]) begin
          filler.push_back(bundles[bank][i]);
        end
      end
    end
    if (closed_bank < 0 || open_bank < 0 || filler.size() < 4) begin
      fail($sformatf("case P10: bench fault: pc%0d has too few completed bundles in distinct banks", channel));
    end

    // Start from a reset, so that no read has given way yet
    restart_with_addresses('{1, 1, 1, 1}, '{1, 1, 1, 1}, '{1, 1, 1, 1});
    credit_at_command[channel] = 0;
    latency_min[channel] = GIVE_WAY_LATENCY;
    latency_max[channel] = GIVE_WAY_LATENCY;
    command_log.delete();
    command_log_enable = 1;

    // Take every command credit with lane 0's reads
    for (int i = 0; i < 4; i++) begin
      read_script[0].push_back(filler[i]);
    end
    start = cycle;
    while (command_log.size() < 4) begin
      if (cycle - start > 300) begin
        fail($sformatf("case P10: lane 0's four reads of pc%0d got no commands in 300 cycles", channel));
      end
      @(posedge clk);
    end

    // Ask for the three reads that wait for the next credit
    open_edge = bank_edge[channel][open_bank];
    offered[1] = bundles[closed_bank][0];
    offered[2] = bundles[closed_bank][1];
    offered[3] = bundles[open_bank][0];
    for (int lane = 1; lane < 4; lane++) begin
      read_script[lane].push_back(offered[lane]);
    end
    start = cycle;
    while (command_log.size() < 7) begin
      if (cycle - start > 1000) begin
        fail($sformatf("case P10: %0d of the reads on pc%0d got a command in 1000 cycles", command_log.size(), channel));
      end
      @(posedge clk);
    end
    command_log_enable = 0;
    for (int i = 4; i < 7; i++) begin
      lanes.push_back(command_log[i] % 4);
      edges.push_back(command_log[i] / 16);
    end
    note($sformatf("case P10 on pc%0d: banks %0d and %0d, reads of lanes 1, 2 and 3 asked for at edges %0d/%0d/%0d, commands of lanes %0d, %0d and %0d at edges %0d, %0d and %0d",
                   channel, closed_bank, open_bank, request_cycle_of[offered[1]], request_cycle_of[offered[2]],
                   request_cycle_of[offered[3]], lanes[0], lanes[1], lanes[2], edges[0], edges[1], edges[2]));

    // Check that the case was made, then the order
    if (lanes[0] != 1) begin
      fail($sformatf("case P10: pc%0d granted lane %0d's read after lane 0's; reads that are not urgent go in turn from the lane after the last one, lane 1",
                     channel, lanes[0]));
    end
    if (request_cycle_of[offered[2]] > edges[0] - TURN_SETUP_CYCLES ||
        request_cycle_of[offered[3]] > edges[0] - TURN_SETUP_CYCLES ||
        edges[0] - open_edge < BANK_CYCLES) begin
      fail($sformatf("case P10: on pc%0d lanes 2 and 3 did not both wait during lane 1's read with lane 3's bank open; the case was not made",
                     channel));
    end
    if (lanes[1] != 3) begin
      fail($sformatf("pc%0d granted lane 2's read of bank %0d at edge %0d, before lane 3's of bank %0d; lane 2's bank had lane 1's read at edge %0d, so lane 2 gives way to lane 3 whose bank is open",
                     channel, closed_bank, edges[1], open_bank, edges[0]));
    end

    // Let the reads finish with the usual controller
    credit_at_command[channel] = 1;
    latency_min[channel] = 4;
    latency_max[channel] = 8;
    wait_reads_idle(2000, "case P10");
  endtask

  task automatic test_pick();
    int start;
    int fresh_start;
    int first_requests [4];
    int lane_counts [$];
    int lanes;
    int judged_start;

    if (!$value$plusargs("pick_lanes=%d", pick_lanes)) begin
      pick_lanes = 2;
    end
    lane_counts = '{2};
    if (pick_lanes > 2) begin
      lane_counts.push_back(pick_lanes);
    end

    // Return each credit soon after its command, so that the read wait check judges the reads
    for (int p = 0; p < 4; p++) begin
      credit_at_command[p] = 1;
    end

    fill_bundles(600, 16);
    read_any_lane = 1;
    read_again = 1;
    read_policy = READ_RANDOM_ORDER;
    for (int p = 0; p < 4; p++) begin
      latency_min[p] = 4;
      latency_max[p] = 8;
    end

    // Heads that follow each other on one pseudo-channel
    foreach (lane_counts[pass]) begin
      lanes = lane_counts[pass];
      note($sformatf("case P1: reads of %0d lanes from pc1 alone, so a new head is eligible right after each grant",
                     lanes));
      for (int index = 0; index < 4; index++) begin
        read_channel_allowed[index] = index == 1;
      end
      clear_waits();
      start = rrd_tight[1];
      judged_start = u_read_wait.judged_by_lanes[lanes];
      for (int lane = 0; lane < lanes; lane++) begin
        read_limit[lane] = 4;
        read_percent[lane] = 100;
      end
      wait_cycles(800);
      read_on_all_lanes(0, READ_RANDOM_ORDER);
      wait_reads_idle(4000, "case P1");
      check_waits("case P1", '{1, 1, lanes > 2, lanes > 3}, 10);
      note($sformatf("case P1: %0d commands on pc1 exactly 4 cycles after the one before", rrd_tight[1] - start));
      if (rrd_tight[1] - start < 20) begin
        fail("case P1: fewer than 20 commands at the tRRD spacing; the case was not made");
      end
      check_judged("case P1", lanes, judged_start, 40);
    end

    // Single reads of lanes 1 and 3 that reach their head while five reads of lanes 0 and 2 run into
    // tFAW, on pc1 and pc3 and then on pc0 and pc2
    note("case P9: lanes 1 and 3 read one bank now and then while lanes 0 and 2 read five other banks of the same pseudo-channel in a row");
    for (int index = 0; index < 4; index++) begin
      read_channel_allowed[index] = 1;
      turn_contests[index] = 0;
      fresh_turn_contests[index] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      read_limit[lane] = lane % 2 == 0 ? 5 : 1;
    end
    clear_waits();
    turn_check = 1;
    for (int round = 0; round < 2 * TURN_ROUNDS; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        read_channel_only[lane] = (lane / 2) * 2 + (round < TURN_ROUNDS);
        read_bank_avoid[lane] = lane % 2 == 0 ? read_channel_only[lane] * 16 : -1;
        read_bank_only[lane] = lane % 2 == 1 ? read_channel_only[lane] * 16 : -1;
        first_requests[lane] = request_count[lane];
      end
      read_percent[0] = 100;
      read_percent[2] = 100;
      for (int step = 0; !turn_requests_made(first_requests); step++) begin
        if (step == round % TURN_ROUNDS + 12) begin
          read_percent[1] = 100;
          read_percent[3] = 100;
        end
        if (step > 200) begin
          fail("case P9: the lanes did not make their reads in 200 cycles");
        end
        @(posedge clk);
        for (int lane = 0; lane < 4; lane++) begin
          if (request_count[lane] - first_requests[lane] >= read_limit[lane]) begin
            read_percent[lane] = 0;
          end
        end
      end
      wait_reads_idle(2000, "case P9");
    end
    turn_check = 0;
    check_waits("case P9", '{1, 1, 1, 1}, 2 * TURN_ROUNDS);
    note($sformatf("case P9: reads that waited at their head while the other lane had the previous read, by pc: %0d %0d %0d %0d, too late to go before it: %0d %0d %0d %0d",
                   turn_contests[0], turn_contests[1], turn_contests[2], turn_contests[3],
                   fresh_turn_contests[0], fresh_turn_contests[1], fresh_turn_contests[2], fresh_turn_contests[3]));
    for (int index = 0; index < 4; index++) begin
      if (fresh_turn_contests[index] < 2) begin
        fail($sformatf("case P9: fewer than 2 reads on pc%0d reached their head too late to go before a read of the other lane and then waited; the case was not made",
                       index));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      read_channel_only[lane] = -1;
      read_bank_avoid[lane] = -1;
      read_bank_only[lane] = -1;
    end
    for (int index = 0; index < 4; index++) begin
      read_channel_allowed[index] = index == 1;
    end
    read_on_all_lanes(0, READ_RANDOM_ORDER);

    // Take a completion only now and then, so the queue fills again and again with writes waiting
    note("case P2: completions taken rarely while every pseudo-channel has writes to grant");
    free_list_limit = 1000;
    wdone_ready_percent = 4;
    outstanding_max = 0;
    start = writes_paired;
    generate_on_all_lanes(100, 16);
    wait_cycles(800);
    stop_ingress();
    note($sformatf("case P2: at most %0d writes without a taken completion, %0d writes of two pseudo-channels on consecutive edges",
                   outstanding_max, writes_paired - start));
    if (outstanding_max < COMPLETIONS_WAITING) begin
      fail("case P2: the completion queue never filled; the case was not made");
    end
    wdone_ready_percent = 100;
    free_list_limit = 16;
    register_write(FLUSH_ADDRESS, 32'hF);
    wait_all_written(6000, "case P2");
    wait_completions(3000);

    // Writes of every lane to bank groups 0 and 1 of pc1, one read at a time from groups 2 and 3
    note("case P3: one read at a time on lane 0 from pc1 while every lane writes to pc1");
    restart_with_addresses('{0, 1, 0, 0}, '{1, 1, 0, 0}, '{1, 1, 1, 1});
    for (int index = 0; index < 4; index++) begin
      read_group_allowed[index] = index >= 2;
    end
    generate_on_all_lanes(100, 16);
    read_limit[0] = 1;
    clear_waits();
    start = alternations;
    alternation_check = 1;
    read_percent[0] = 100;
    wait_cycles(1200);
    read_percent[0] = 0;
    wait_reads_idle(4000, "case P3");
    alternation_check = 0;
    check_waits("case P3", '{1, 0, 0, 0}, 10);
    note($sformatf("case P3: %0d writes on pc1 followed by a read", alternations - start));

    // Reads of two lanes on the pseudo-channel of the writes
    note("case P4: reads of lanes 0 and 1 from pc1 while every lane writes to pc1");
    clear_waits();
    read_limit[0] = 4;
    read_limit[1] = 4;
    read_percent[0] = 100;
    read_percent[1] = 100;
    wait_cycles(1200);
    read_percent[0] = 0;
    read_percent[1] = 0;
    wait_reads_idle(4000, "case P4");
    check_waits("case P4", '{1, 1, 0, 0}, 10);

    // One lane both drains and reads on one pseudo-channel
    note("case P5: lane 0 alone writes to pc1 and reads from pc1");
    for (int lane = 1; lane < 4; lane++) begin
      ingress_mode[lane] = INGRESS_OFF;
    end
    clear_waits();
    read_percent[0] = 100;
    wait_cycles(1200);
    read_percent[0] = 0;
    wait_reads_idle(4000, "case P5");
    check_waits("case P5", '{1, 0, 0, 0}, 10);

    // The same on pc2, where the reads of lane 0 meet the writes of every lane
    note("case P3 on pc2: one read at a time on lane 0 from pc2 while every lane writes to pc2");
    restart_with_addresses('{0, 0, 1, 0}, '{1, 1, 0, 0}, '{1, 1, 1, 1});
    for (int index = 0; index < 4; index++) begin
      read_channel_allowed[index] = 1;
    end
    read_channel_only[0] = 2;
    generate_on_all_lanes(100, 16);
    read_limit[0] = 1;
    clear_waits();
    start = alternations;
    alternation_check = 1;
    read_percent[0] = 100;
    wait_cycles(1200);
    read_percent[0] = 0;
    wait_reads_idle(4000, "case P3 on pc2");
    alternation_check = 0;
    check_waits("case P3 on pc2", '{1, 0, 0, 0}, 10);
    note($sformatf("case P3 on pc2: %0d writes on pc2 followed by a read", alternations - start));
    if (alternations - start < 10) begin
      fail("case P3 on pc2: fewer than 10 writes followed by a read; the case was not made");
    end
    read_channel_only[0] = -1;

    // Writes of lanes 0 and 2 to one bank of pc2 and one of pc3, so that a write waits a bank time
    // after the one before it on its pseudo-channel, and reads of lane 0 from pc3
    note("case P8: one read at a time on lane 0 from pc3 while lanes 0 and 2 write to one bank of pc2 and one of pc3");
    restart_with_addresses('{0, 0, 1, 1}, '{1, 0, 0, 0}, '{1, 0, 0, 0});
    read_channel_only[0] = 3;
    generate_on_all_lanes(100, 16);
    ingress_mode[1] = INGRESS_OFF;
    ingress_mode[3] = INGRESS_OFF;
    read_limit[0] = 1;
    clear_waits();
    start = alternations;
    fresh_start = fresh_alternations;
    alternation_check = 1;
    read_percent[0] = 100;
    wait_cycles(1500);
    read_percent[0] = 0;
    wait_reads_idle(4000, "case P8");
    alternation_check = 0;
    check_waits("case P8", '{1, 0, 0, 0}, 10);
    note($sformatf("case P8: %0d writes on pc3 followed by a read, %0d of them by one that reached its head after the write while another lane drained to pc2",
                   alternations - start, fresh_alternations - fresh_start));
    if (fresh_alternations - fresh_start < 5) begin
      fail("case P8: fewer than 5 reads on pc3 reached their head after a write and went before the next write while another lane drained to pc2; the case was not made");
    end
    read_channel_only[0] = -1;
    for (int index = 0; index < 4; index++) begin
      read_channel_allowed[index] = index == 1;
    end

    // Every write reloads the timer of the bank that lane 0 reads
    foreach (lane_counts[pass]) begin
      lanes = lane_counts[pass];
      note($sformatf("case P6: every write goes to pc1 bank group 0 bank 0, which lane 0 reads, while %0d other lanes read other banks of pc1",
                     lanes - 1));
      restart_with_addresses('{0, 1, 0, 0}, '{1, 0, 0, 0}, '{1, 0, 0, 0});
      for (int index = 0; index < 4; index++) begin
        read_group_allowed[index] = 1;
      end
      read_bank_only[0] = 16;
      read_limit[0] = 1;
      read_percent[0] = 100;
      for (int lane = 1; lane < lanes; lane++) begin
        read_bank_avoid[lane] = 16;
        read_limit[lane] = 4;
        read_percent[lane] = 100;
      end

      // Offer more bundles than the bank can take, so a write always waits for it
      ingress_mode[3] = INGRESS_GENERATED;
      ingress_percent[3] = 100;
      ingress_queues[3] = 4;
      clear_waits();
      start = u_controller1.write_commands;
      judged_start = u_read_wait.judged_by_lanes[lanes];
      wait_cycles(1500);
      read_on_all_lanes(0, READ_RANDOM_ORDER);
      stop_ingress();
      wait_reads_idle(4000, "case P6");
      check_waits("case P6", '{1, 1, lanes > 2, lanes > 3}, 5);
      note($sformatf("case P6: %0d writes to the bank in 1,500 cycles", u_controller1.write_commands - start));
      if (u_controller1.write_commands - start < 20) begin
        fail("case P6: fewer than 20 writes reloaded the bank; the case was not made");
      end
      check_judged("case P6", lanes, judged_start, 30);
    end

    // Slow full bundles of one queue, so that their waits for the write can be measured
    foreach (lane_counts[pass]) begin
      lanes = lane_counts[pass];
      note($sformatf("case P7: writes and the reads of %0d lanes all on pc1 bank group 0 bank 0", lanes));
      restart_with_addresses('{0, 1, 0, 0}, '{1, 0, 0, 0}, '{1, 0, 0, 0});
      for (int lane = 0; lane < 4; lane++) begin
        read_bank_only[lane] = 16;
        read_bank_avoid[lane] = -1;
      end
      ingress_mode[3] = INGRESS_GENERATED;
      ingress_percent[3] = 10;
      ingress_queues[3] = 1;
      ingress_packet_min = 480;
      ingress_packet_max = 480;
      clear_waits();
      write_wait_enable = 1;
      judged_start = u_read_wait.judged_by_lanes[lanes];
      for (int lane = 0; lane < lanes; lane++) begin
        read_limit[lane] = 1;
        read_percent[lane] = 100;
      end
      wait_cycles(1500);
      read_on_all_lanes(0, READ_RANDOM_ORDER);
      stop_ingress();
      wait_reads_idle(4000, "case P7");
      check_waits("case P7", '{1, 1, lanes > 2, lanes > 3}, 5);
      write_wait_enable = 0;
      if (write_wait_samples < 3) begin
        fail("case P7: fewer than 3 full bundles written; the case was not made");
      end
      check_judged("case P7", lanes, judged_start, 10);
    end

    // Urgent reads whose turn meets a closed bank, on every pseudo-channel
    note("case P10: lanes 2 and 3 wait for a command credit while lane 1's read closes lane 2's bank");
    for (int channel = 0; channel < 4; channel++) begin
      give_way_round(channel);
    end
    read_again = 0;
    final_drain(0);
  endtask

  // Test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    initialize();
    configure_defaults();
    $display("[0] hbp_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    initial_reset();
    started = 1;
    run_case();

    // Run a second case after a reset if asked, since the sign-off takes at most twelve runs a level
    // The second case draws the same random streams as it would alone.
    if ($value$plusargs("then=%s", then_name)) begin
      note($sformatf("%s done at edge %0d; resetting for %s", test_name, cycle, then_name));
      test_name = then_name;
      random_seed(seed);
      configure_defaults();
      pulse_clk_reset(8, 1);
      wait_cycles(8);
      run_case();
    end
    note($sformatf("done at edge %0d", cycle));
    u_read_wait.report();
    $display("BENCH PASS");
    $finish;
  end

  // Run the case that test_name names
  task automatic run_case();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "reset_clk": test_reset_clk();
      "reset_axi": test_reset_axi();
      "one_channel": test_one_channel();
      "returns": test_returns();
      "egress_block": test_egress_block();
      "egress_held_short": test_egress_held_short();
      "ingress_round_robin_ends": test_ingress_round_robin_ends();
      "ingress_round_robin": test_ingress_round_robin();
      "status_clear": test_status_clear();
      "registers": test_registers();
      "slot_reuse": test_slot_reuse();
      "protocol": test_protocol();
      "pick": test_pick();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_egress_idle();
  endtask

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) begin
      watchdog_cycles = 200000;
    end
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
  end

endmodule
