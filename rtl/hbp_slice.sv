// Bundle packer slice top

module hbp_slice (
  // Clocks, resets and scan
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [24:0]   scan_in,
  output logic [24:0]   scan_out,

  // West ingress, lane 0
  input  logic          w_in0_valid,
  output logic          w_in0_ready,
  input  logic [127:0]  w_in0_data,
  input  logic [3:0]    w_in0_bytes,
  input  logic          w_in0_sop,
  input  logic          w_in0_eop,
  input  logic [5:0]    w_in0_queue,

  // West ingress, lane 1
  input  logic          w_in1_valid,
  output logic          w_in1_ready,
  input  logic [127:0]  w_in1_data,
  input  logic [3:0]    w_in1_bytes,
  input  logic          w_in1_sop,
  input  logic          w_in1_eop,
  input  logic [5:0]    w_in1_queue,

  // West ingress, lane 2
  input  logic          w_in2_valid,
  output logic          w_in2_ready,
  input  logic [127:0]  w_in2_data,
  input  logic [3:0]    w_in2_bytes,
  input  logic          w_in2_sop,
  input  logic          w_in2_eop,
  input  logic [5:0]    w_in2_queue,

  // West ingress, lane 3
  input  logic          w_in3_valid,
  output logic          w_in3_ready,
  input  logic [127:0]  w_in3_data,
  input  logic [3:0]    w_in3_bytes,
  input  logic          w_in3_sop,
  input  logic          w_in3_eop,
  input  logic [5:0]    w_in3_queue,

  // West egress, lane 0
  output logic          w_out0_valid,
  input  logic          w_out0_ready,
  output logic [127:0]  w_out0_data,
  output logic [3:0]    w_out0_bytes,
  output logic          w_out0_sop,
  output logic          w_out0_eop,
  output logic [5:0]    w_out0_queue,

  // West egress, lane 1
  output logic          w_out1_valid,
  input  logic          w_out1_ready,
  output logic [127:0]  w_out1_data,
  output logic [3:0]    w_out1_bytes,
  output logic          w_out1_sop,
  output logic          w_out1_eop,
  output logic [5:0]    w_out1_queue,

  // West egress, lane 2
  output logic          w_out2_valid,
  input  logic          w_out2_ready,
  output logic [127:0]  w_out2_data,
  output logic [3:0]    w_out2_bytes,
  output logic          w_out2_sop,
  output logic          w_out2_eop,
  output logic [5:0]    w_out2_queue,

  // West egress, lane 3
  output logic          w_out3_valid,
  input  logic          w_out3_ready,
  output logic [127:0]  w_out3_data,
  output logic [3:0]    w_out3_bytes,
  output logic          w_out3_sop,
  output logic          w_out3_eop,
  output logic [5:0]    w_out3_queue,

  // West read requests, lane 0
  input  logic          w_rd0_valid,
  output logic          w_rd0_ready,
  input  logic [22:0]   w_rd0_addr,
  input  logic [5:0]    w_rd0_queue,

  // West read requests, lane 1
  input  logic          w_rd1_valid,
  output logic          w_rd1_ready,
  input  logic [22:0]   w_rd1_addr,
  input  logic [5:0]    w_rd1_queue,

  // West read requests, lane 2
  input  logic          w_rd2_valid,
  output logic          w_rd2_ready,
  input  logic [22:0]   w_rd2_addr,
  input  logic [5:0]    w_rd2_queue,

  // West read requests, lane 3
  input  logic          w_rd3_valid,
  output logic          w_rd3_ready,
  input  logic [22:0]   w_rd3_addr,
  input  logic [5:0]    w_rd3_queue,

  // West free addresses
  input  logic          w_free_valid,
  output logic          w_free_ready,
  input  logic [22:0]   w_free_addr,

  // West write completions
  output logic          w_wdone_valid,
  input  logic          w_wdone_ready,
  output logic [22:0]   w_wdone_addr,
  output logic [1:0]    w_wdone_lane,
  output logic [5:0]    w_wdone_queue,
  output logic [7:0]    w_wdone_seq,

  // East pseudo-channel 0
  output logic          e_pc0_cmd_valid,
  output logic          e_pc0_cmd_write,
  output logic [20:0]   e_pc0_cmd_addr,
  output logic [5:0]    e_pc0_cmd_tag,
  input  logic          e_pc0_cmd_credit,
  output logic          e_pc0_wvalid,
  output logic [255:0]  e_pc0_wdata,
  output logic          e_pc0_wlast,
  input  logic          e_pc0_rvalid,
  output logic          e_pc0_rready,
  input  logic [255:0]  e_pc0_rdata,
  input  logic          e_pc0_rlast,
  input  logic [5:0]    e_pc0_rtag,

  // East pseudo-channel 1
  output logic          e_pc1_cmd_valid,
  output logic          e_pc1_cmd_write,
  output logic [20:0]   e_pc1_cmd_addr,
  output logic [5:0]    e_pc1_cmd_tag,
  input  logic          e_pc1_cmd_credit,
  output logic          e_pc1_wvalid,
  output logic [255:0]  e_pc1_wdata,
  output logic          e_pc1_wlast,
  input  logic          e_pc1_rvalid,
  output logic          e_pc1_rready,
  input  logic [255:0]  e_pc1_rdata,
  input  logic          e_pc1_rlast,
  input  logic [5:0]    e_pc1_rtag,

  // East pseudo-channel 2
  output logic          e_pc2_cmd_valid,
  output logic          e_pc2_cmd_write,
  output logic [20:0]   e_pc2_cmd_addr,
  output logic [5:0]    e_pc2_cmd_tag,
  input  logic          e_pc2_cmd_credit,
  output logic          e_pc2_wvalid,
  output logic [255:0]  e_pc2_wdata,
  output logic          e_pc2_wlast,
  input  logic          e_pc2_rvalid,
  output logic          e_pc2_rready,
  input  logic [255:0]  e_pc2_rdata,
  input  logic          e_pc2_rlast,
  input  logic [5:0]    e_pc2_rtag,

  // East pseudo-channel 3
  output logic          e_pc3_cmd_valid,
  output logic          e_pc3_cmd_write,
  output logic [20:0]   e_pc3_cmd_addr,
  output logic [5:0]    e_pc3_cmd_tag,
  input  logic          e_pc3_cmd_credit,
  output logic          e_pc3_wvalid,
  output logic [255:0]  e_pc3_wdata,
  output logic          e_pc3_wlast,
  input  logic          e_pc3_rvalid,
  output logic          e_pc3_rready,
  input  logic [255:0]  e_pc3_rdata,
  input  logic          e_pc3_rlast,
  input  logic [5:0]    e_pc3_rtag,

  // AXI4-Lite registers
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready
);

  logic clk_reset_n;
  logic axi_reset_n;

  // Lanes and scheduler
  logic [3:0]    notice_valid;
  logic [23:0]   notice_slot;
  logic [23:0]   notice_queue;
  logic [31:0]   notice_seq;
  logic [3:0]    notice_credit;
  logic [3:0]    drain_grant_valid;
  logic [23:0]   drain_grant_slot;
  logic [7:0]    drain_grant_pc;
  logic [3:0]    read_grant_valid;
  logic [23:0]   read_grant_queue;
  logic [3:0]    return_release;

  // Lanes and crossbar
  logic [3:0]    drain_valid;
  logic [1023:0] drain_data;
  logic [3:0]    drain_last;
  logic [7:0]    drain_pc;
  logic [3:0]    return_valid;
  logic [1023:0] return_data;
  logic [3:0]    return_last;
  logic [15:0]   return_buffer;

  // Scheduler and crossbar
  logic [3:0]    cmd_valid;
  logic [3:0]    cmd_write;
  logic [83:0]   cmd_addr;
  logic [23:0]   cmd_tag;
  logic [3:0]    cmd_credit;

  // Crossbar and east pins
  logic [3:0]    port_cmd_valid;
  logic [3:0]    port_cmd_write;
  logic [83:0]   port_cmd_addr;
  logic [23:0]   port_cmd_tag;
  logic [3:0]    port_cmd_credit;
  logic [3:0]    port_wvalid;
  logic [1023:0] port_wdata;
  logic [3:0]    port_wlast;
  logic [3:0]    port_rvalid;
  logic [3:0]    port_rready;
  logic [1023:0] port_rdata;
  logic [3:0]    port_rlast;
  logic [23:0]   port_rtag;

  // Scheduler and west pins
  logic [3:0]    rd_ready;

  // Registers and partitions
  logic [3:0]    event_in_segment;
  logic [3:0]    event_out_segment;
  logic [3:0]    event_forced_close;
  logic          event_write_done;
  logic          event_read_command;
  logic          event_free_empty;
  logic [3:0]    lane_enable;
  logic [3:0]    lane_flush;
  logic [15:0]   idle_cycles;
  logic          sched_enable;

  // Synchronize the resets
  reset_sync u_clk_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out_n(clk_reset_n)
  );

  reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .reset_in_n (axi_rst_n),
    .test_mode  (test_mode),
    .reset_out_n(axi_reset_n)
  );

  // Lanes
  hbp_lane u_lane0 (
    .clk               (clk),
    .rst_n             (clk_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .in_valid          (w_in0_valid),
    .in_ready          (w_in0_ready),
    .in_data           (w_in0_data),
    .in_bytes          (w_in0_bytes),
    .in_sop            (w_in0_sop),
    .in_eop            (w_in0_eop),
    .in_queue          (w_in0_queue),
    .out_valid         (w_out0_valid),
    .out_ready         (w_out0_ready),
    .out_data          (w_out0_data),
    .out_bytes         (w_out0_bytes),
    .out_sop           (w_out0_sop),
    .out_eop           (w_out0_eop),
    .out_queue         (w_out0_queue),
    .cfg_enable        (lane_enable[0]),
    .cfg_flush         (lane_flush[0]),
    .cfg_idle_cycles   (idle_cycles),
    .event_in_segment  (event_in_segment[0]),
    .event_out_segment (event_out_segment[0]),
    .event_forced_close(event_forced_close[0]),
    .notice_valid      (notice_valid[0]),
    .notice_slot       (notice_slot[5:0]),
    .notice_queue      (notice_queue[5:0]),
    .notice_seq        (notice_seq[7:0]),
    .notice_credit     (notice_credit[0]),
    .drain_grant_valid (drain_grant_valid[0]),
    .drain_grant_slot  (drain_grant_slot[5:0]),
    .drain_grant_pc    (drain_grant_pc[1:0]),
    .drain_valid       (drain_valid[0]),
    .drain_data        (drain_data[255:0]),
    .drain_last        (drain_last[0]),
    .drain_pc          (drain_pc[1:0]),
    .read_grant_valid  (read_grant_valid[0]),
    .read_grant_queue  (read_grant_queue[5:0]),
    .return_valid      (return_valid[0]),
    .return_data       (return_data[255:0]),
    .return_last       (return_last[0]),
    .return_buffer     (return_buffer[3:0]),
    .return_release    (return_release[0])
  );

  hbp_lane u_lane1 (
    .clk               (clk),
    .rst_n             (clk_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .in_valid          (w_in1_valid),
    .in_ready          (w_in1_ready),
    .in_data           (w_in1_data),
    .in_bytes          (w_in1_bytes),
    .in_sop            (w_in1_sop),
    .in_eop            (w_in1_eop),
    .in_queue          (w_in1_queue),
    .out_valid         (w_out1_valid),
    .out_ready         (w_out1_ready),
    .out_data          (w_out1_data),
    .out_bytes         (w_out1_bytes),
    .out_sop           (w_out1_sop),
    .out_eop           (w_out1_eop),
    .out_queue         (w_out1_queue),
    .cfg_enable        (lane_enable[1]),
    .cfg_flush         (lane_flush[1]),
    .cfg_idle_cycles   (idle_cycles),
    .event_in_segment  (event_in_segment[1]),
    .event_out_segment (event_out_segment[1]),
    .event_forced_close(event_forced_close[1]),
    .notice_valid      (notice_valid[1]),
    .notice_slot       (notice_slot[11:6]),
    .notice_queue      (notice_queue[11:6]),
    .notice_seq        (notice_seq[15:8]),
    .notice_credit     (notice_credit[1]),
    .drain_grant_valid (drain_grant_valid[1]),
    .drain_grant_slot  (drain_grant_slot[11:6]),
    .drain_grant_pc    (drain_grant_pc[3:2]),
    .drain_valid       (drain_valid[1]),
    .drain_data        (drain_data[511:256]),
    .drain_last        (drain_last[1]),
    .drain_pc          (drain_pc[3:2]),
    .read_grant_valid  (read_grant_valid[1]),
    .read_grant_queue  (read_grant_queue[11:6]),
    .return_valid      (return_valid[1]),
    .return_data       (return_data[511:256]),
    .return_last       (return_last[1]),
    .return_buffer     (return_buffer[7:4]),
    .return_release    (return_release[1])
  );

  hbp_lane u_lane2 (
    .clk               (clk),
    .rst_n             (clk_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .in_valid          (w_in2_valid),
    .in_ready          (w_in2_ready),
    .in_data           (w_in2_data),
    .in_bytes          (w_in2_bytes),
    .in_sop            (w_in2_sop),
    .in_eop            (w_in2_eop),
    .in_queue          (w_in2_queue),
    .out_valid         (w_out2_valid),
    .out_ready         (w_out2_ready),
    .out_data          (w_out2_data),
    .out_bytes         (w_out2_bytes),
    .out_sop           (w_out2_sop),
    .out_eop           (w_out2_eop),
    .out_queue         (w_out2_queue),
    .cfg_enable        (lane_enable[2]),
    .cfg_flush         (lane_flush[2]),
    .cfg_idle_cycles   (idle_cycles),
    .event_in_segment  (event_in_segment[2]),
    .event_out_segment (event_out_segment[2]),
    .event_forced_close(event_forced_close[2]),
    .notice_valid      (notice_valid[2]),
    .notice_slot       (notice_slot[17:12]),
    .notice_queue      (notice_queue[17:12]),
    .notice_seq        (notice_seq[23:16]),
    .notice_credit     (notice_credit[2]),
    .drain_grant_valid (drain_grant_valid[2]),
    .drain_grant_slot  (drain_grant_slot[17:12]),
    .drain_grant_pc    (drain_grant_pc[5:4]),
    .drain_valid       (drain_valid[2]),
    .drain_data        (drain_data[767:512]),
    .drain_last        (drain_last[2]),
    .drain_pc          (drain_pc[5:4]),
    .read_grant_valid  (read_grant_valid[2]),
    .read_grant_queue  (read_grant_queue[17:12]),
    .return_valid      (return_valid[2]),
    .return_data       (return_data[767:512]),
    .return_last       (return_last[2]),
    .return_buffer     (return_buffer[11:8]),
    .return_release    (return_release[2])
  );

  hbp_lane u_lane3 (
    .clk               (clk),
    .rst_n             (clk_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .in_valid          (w_in3_valid),
    .in_ready          (w_in3_ready),
    .in_data           (w_in3_data),
    .in_bytes          (w_in3_bytes),
    .in_sop            (w_in3_sop),
    .in_eop            (w_in3_eop),
    .in_queue          (w_in3_queue),
    .out_valid         (w_out3_valid),
    .out_ready         (w_out3_ready),
    .out_data          (w_out3_data),
    .out_bytes         (w_out3_bytes),
    .out_sop           (w_out3_sop),
    .out_eop           (w_out3_eop),
    .out_queue         (w_out3_queue),
    .cfg_enable        (lane_enable[3]),
    .cfg_flush         (lane_flush[3]),
    .cfg_idle_cycles   (idle_cycles),
    .event_in_segment  (event_in_segment[3]),
    .event_out_segment (event_out_segment[3]),
    .event_forced_close(event_forced_close[3]),
    .notice_valid      (notice_valid[3]),
    .notice_slot       (notice_slot[23:18]),
    .notice_queue      (notice_queue[23:18]),
    .notice_seq        (notice_seq[31:24]),
    .notice_credit     (notice_credit[3]),
    .drain_grant_valid (drain_grant_valid[3]),
    .drain_grant_slot  (drain_grant_slot[23:18]),
    .drain_grant_pc    (drain_grant_pc[7:6]),
    .drain_valid       (drain_valid[3]),
    .drain_data        (drain_data[1023:768]),
    .drain_last        (drain_last[3]),
    .drain_pc          (drain_pc[7:6]),
    .read_grant_valid  (read_grant_valid[3]),
    .read_grant_queue  (read_grant_queue[23:18]),
    .return_valid      (return_valid[3]),
    .return_data       (return_data[1023:768]),
    .return_last       (return_last[3]),
    .return_buffer     (return_buffer[15:12]),
    .return_release    (return_release[3])
  );

  // Scheduler
  hbp_sched u_sched (
    .clk               (clk),
    .rst_n             (clk_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16]),
    .rd_valid          ({w_rd3_valid, w_rd2_valid, w_rd1_valid, w_rd0_valid}),
    .rd_ready          (rd_ready),
    .rd_addr           ({w_rd3_addr, w_rd2_addr, w_rd1_addr, w_rd0_addr}),
    .rd_queue          ({w_rd3_queue, w_rd2_queue, w_rd1_queue, w_rd0_queue}),
    .free_valid        (w_free_valid),
    .free_ready        (w_free_ready),
    .free_addr         (w_free_addr),
    .wdone_valid       (w_wdone_valid),
    .wdone_ready       (w_wdone_ready),
    .wdone_addr        (w_wdone_addr),
    .wdone_lane        (w_wdone_lane),
    .wdone_queue       (w_wdone_queue),
    .wdone_seq         (w_wdone_seq),
    .notice_valid      (notice_valid),
    .notice_slot       (notice_slot),
    .notice_queue      (notice_queue),
    .notice_seq        (notice_seq),
    .notice_credit     (notice_credit),
    .drain_grant_valid (drain_grant_valid),
    .drain_grant_slot  (drain_grant_slot),
    .drain_grant_pc    (drain_grant_pc),
    .read_grant_valid  (read_grant_valid),
    .read_grant_queue  (read_grant_queue),
    .return_release    (return_release),
    .cmd_valid         (cmd_valid),
    .cmd_write         (cmd_write),
    .cmd_addr          (cmd_addr),
    .cmd_tag           (cmd_tag),
    .cmd_credit        (cmd_credit),
    .cfg_enable        (sched_enable),
    .event_write_done  (event_write_done),
    .event_read_command(event_read_command),
    .event_free_empty  (event_free_empty)
  );

  // Read request readies
  assign w_rd0_ready = rd_ready[0];
  assign w_rd1_ready = rd_ready[1];
  assign w_rd2_ready = rd_ready[2];
  assign w_rd3_ready = rd_ready[3];

  // Crossbar
  hbp_xbar u_xbar (
    .clk            (clk),
    .rst_n          (clk_reset_n),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_last     (drain_last),
    .drain_pc       (drain_pc),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .return_last    (return_last),
    .return_buffer  (return_buffer),
    .return_release (return_release),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_tag        (cmd_tag),
    .cmd_credit     (cmd_credit),
    .port_cmd_valid (port_cmd_valid),
    .port_cmd_write (port_cmd_write),
    .port_cmd_addr  (port_cmd_addr),
    .port_cmd_tag   (port_cmd_tag),
    .port_cmd_credit(port_cmd_credit),
    .port_wvalid    (port_wvalid),
    .port_wdata     (port_wdata),
    .port_wlast     (port_wlast),
    .port_rvalid    (port_rvalid),
    .port_rready    (port_rready),
    .port_rdata     (port_rdata),
    .port_rlast     (port_rlast),
    .port_rtag      (port_rtag)
  );

  // East pins
  assign e_pc0_cmd_valid  = port_cmd_valid[0];
  assign e_pc0_cmd_write  = port_cmd_write[0];
  assign e_pc0_cmd_addr   = port_cmd_addr[20:0];
  assign e_pc0_cmd_tag    = port_cmd_tag[5:0];
  assign e_pc0_wvalid     = port_wvalid[0];
  assign e_pc0_wdata      = port_wdata[255:0];
  assign e_pc0_wlast      = port_wlast[0];
  assign e_pc0_rready     = port_rready[0];

  assign e_pc1_cmd_valid  = port_cmd_valid[1];
  assign e_pc1_cmd_write  = port_cmd_write[1];
  assign e_pc1_cmd_addr   = port_cmd_addr[41:21];
  assign e_pc1_cmd_tag    = port_cmd_tag[11:6];
  assign e_pc1_wvalid     = port_wvalid[1];
  assign e_pc1_wdata      = port_wdata[511:256];
  assign e_pc1_wlast      = port_wlast[1];
  assign e_pc1_rready     = port_rready[1];

  assign e_pc2_cmd_valid  = port_cmd_valid[2];
  assign e_pc2_cmd_write  = port_cmd_write[2];
  assign e_pc2_cmd_addr   = port_cmd_addr[62:42];
  assign e_pc2_cmd_tag    = port_cmd_tag[17:12];
  assign e_pc2_wvalid     = port_wvalid[2];
  assign e_pc2_wdata      = port_wdata[767:512];
  assign e_pc2_wlast      = port_wlast[2];
  assign e_pc2_rready     = port_rready[2];

  assign e_pc3_cmd_valid  = port_cmd_valid[3];
  assign e_pc3_cmd_write  = port_cmd_write[3];
  assign e_pc3_cmd_addr   = port_cmd_addr[83:63];
  assign e_pc3_cmd_tag    = port_cmd_tag[23:18];
  assign e_pc3_wvalid     = port_wvalid[3];
  assign e_pc3_wdata      = port_wdata[1023:768];
  assign e_pc3_wlast      = port_wlast[3];
  assign e_pc3_rready     = port_rready[3];

  // East pin inputs
  assign port_cmd_credit = {e_pc3_cmd_credit, e_pc2_cmd_credit, e_pc1_cmd_credit, e_pc0_cmd_credit};
  assign port_rvalid     = {e_pc3_rvalid, e_pc2_rvalid, e_pc1_rvalid, e_pc0_rvalid};
  assign port_rdata      = {e_pc3_rdata, e_pc2_rdata, e_pc1_rdata, e_pc0_rdata};
  assign port_rlast      = {e_pc3_rlast, e_pc2_rlast, e_pc1_rlast, e_pc0_rlast};
  assign port_rtag       = {e_pc3_rtag, e_pc2_rtag, e_pc1_rtag, e_pc0_rtag};

  // Registers
  hbp_regs u_regs (
    .clk               (clk),
    .rst_n             (clk_reset_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_reset_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .event_in_segment  (event_in_segment),
    .event_out_segment (event_out_segment),
    .event_forced_close(event_forced_close),
    .event_write_done  (event_write_done),
    .event_read_command(event_read_command),
    .event_free_empty  (event_free_empty),
    .lane_enable       (lane_enable),
    .lane_flush        (lane_flush),
    .idle_cycles       (idle_cycles),
    .sched_enable      (sched_enable)
  );

  // The top's own scan chains are stitched after placement.
  assign scan_out[24:20] = '0;

endmodule
