// Control and status registers

module hbp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Event pulses from the partitions
  input  logic [3:0]  event_in_segment,
  input  logic [3:0]  event_out_segment,
  input  logic [3:0]  event_forced_close,
  input  logic        event_write_done,
  input  logic        event_read_command,
  input  logic        event_free_empty,

  // Retimed configuration
  output logic [3:0]  lane_enable,
  output logic [3:0]  lane_flush,
  output logic [15:0] idle_cycles,
  output logic        sched_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4842_5001;
  localparam logic [3:0]  LANE_ENABLE_RESET = 4'hF;
  localparam logic [15:0] IDLE_TIMEOUT_RESET = 16'h0400;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_FLUSH = 10'h002;
  localparam logic [9:0] ADDRESS_IDLE_TIMEOUT = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [7:0] ADDRESS_IN_SEGMENTS = 8'h02;
  localparam logic [7:0] ADDRESS_OUT_SEGMENTS = 8'h03;
  localparam logic [9:0] ADDRESS_WRITES = 10'h010;
  localparam logic [9:0] ADDRESS_READS = 10'h011;

  function automatic logic address_known(input logic [9:0] address);
    address_known = address <= ADDRESS_STATUS
                 || address[9:2] == ADDRESS_IN_SEGMENTS
                 || address[9:2] == ADDRESS_OUT_SEGMENTS
                 || address == ADDRESS_WRITES
                 || address == ADDRESS_READS;
  endfunction

  logic        reset_n;

  // Access from the AXI4-Lite clock
  logic        write_request;
  logic [9:0]  write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_known;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        read_known;
  logic        write_seen;
  logic        write_pulse;
  logic [8:0]  status_mask;

  // Register storage
  logic [3:0]  control_lane_enable;
  logic        control_sched_enable;
  logic [15:0] idle_timeout;
  logic [3:0]  flush_next;
  logic [8:0]  status_clear;
  logic [3:0]  forced_close;
  logic        free_empty;

  // The A1 stepping clears its sticky bits, STATUS[3:0], with these pulses, which
  // are also high in reset, and gates them into the read data between these two
  // kept nets while STATUS is read.
  (* keep *) logic [3:0] reserved_clear;
  (* keep *) logic       status_read;
  (* keep *) logic [3:0] read_data_low;
  logic [31:0]           read_value;

  // Events and counters
  logic [3:0]        in_segment_seen;
  logic [3:0]        out_segment_seen;
  logic [3:0]        forced_close_seen;
  logic              write_done_seen;
  logic              read_command_seen;
  logic              free_empty_seen;
  logic [3:0][31:0]  in_segments;
  logic [3:0][31:0]  out_segments;
  logic [31:0]       writes;
  logic [31:0]       reads;

  // Register the reset once
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // AXI4-Lite slave on axi_clk
  hbp_regs_axi u_axi (
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .core_ready   (reset_n),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .write_request(write_request),
    .write_address(write_address),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .write_known  (write_known),
    .read_address (read_address),
    .read_data    (read_data),
    .read_known   (read_known)
  );

  // Shorten the write to one core cycle. The request lasts one AXI4-Lite cycle, which is
  // two core cycles, so a clear would otherwise erase an event in its second cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= write_request;
    end
  end

  assign write_pulse = write_request & ~write_seen;
  assign status_mask = {write_strobe[1], {8{write_strobe[0]}}};
  assign write_known = address_known(write_address);

  // Control and timeout
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_lane_enable  <= LANE_ENABLE_RESET;
      control_sched_enable <= 1'b1;
      idle_timeout         <= IDLE_TIMEOUT_RESET;
    end else if (write_pulse) begin
      if (write_address == ADDRESS_CONTROL && write_strobe[0]) begin
        control_lane_enable  <= write_data[3:0];
        control_sched_enable <= write_data[4];
      end
      if (write_address == ADDRESS_IDLE_TIMEOUT && write_strobe[0]) begin
        idle_timeout[7:0] <= write_data[7:0];
      end
      if (write_address == ADDRESS_IDLE_TIMEOUT && write_strobe[1]) begin
        idle_timeout[15:8] <= write_data[15:8];
      end
    end
  end

  // Decode flush and clear pulses
  assign flush_next     = {4{write_pulse && write_address == ADDRESS_FLUSH && write_strobe[0]}} & write_data[3:0];
  assign status_clear   = {9{write_pulse && write_address == ADDRESS_STATUS}} & write_data[8:0] & status_mask;
  assign reserved_clear = status_clear[3:0] | {4{!reset_n}};

  // Register event pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_segment_seen   <= '0;
      out_segment_seen  <= '0;
      forced_close_seen <= '0;
      write_done_seen   <= 1'b0;
      read_command_seen <= 1'b0;
      free_empty_seen   <= 1'b0;
    end else begin
      in_segment_seen   <= event_in_segment;
      out_segment_seen  <= event_out_segment;
      forced_close_seen <= event_forced_close;
      write_done_seen   <= event_write_done;
      read_command_seen <= event_read_command;
      free_empty_seen   <= event_free_empty;
    end
  end

  // Set status bits, an event wins over a clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forced_close <= '0;
      free_empty   <= 1'b0;
    end else begin
      forced_close <= forced_close_seen | (forced_close & ~status_clear[7:4]);
      free_empty   <= free_empty_seen | (free_empty & ~status_clear[8]);
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_segments  <= '0;
      out_segments <= '0;
      writes       <= '0;
      reads        <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        in_segments[lane]  <= in_segments[lane] + {31'd0, in_segment_seen[lane]};
        out_segments[lane] <= out_segments[lane] + {31'd0, out_segment_seen[lane]};
      end
      writes <= writes + {31'd0, write_done_seen};
      reads  <= reads + {31'd0, read_command_seen};
    end
  end

  // Read data, zero for unknown addresses
  always_comb begin
    read_known = address_known(read_address);
    read_value = '0;
    case (read_address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CONTROL: begin
        read_value[4:0] = {control_sched_enable, control_lane_enable};
      end
      ADDRESS_IDLE_TIMEOUT: begin
        read_value[15:0] = idle_timeout;
      end
      ADDRESS_STATUS: begin
        read_value[8:4] = {free_empty, forced_close};
      end
      ADDRESS_WRITES: begin
        read_value = writes;
      end
      ADDRESS_READS: begin
        read_value = reads;
      end
      default: begin
        if (read_address[9:2] == ADDRESS_IN_SEGMENTS) begin
          read_value = in_segments[read_address[1:0]];
        end
        if (read_address[9:2] == ADDRESS_OUT_SEGMENTS) begin
          read_value = out_segments[read_address[1:0]];
        end
      end
    endcase
  end

  // Pass the low read data bits through their kept net
  assign status_read   = read_address == ADDRESS_STATUS;
  assign read_data_low = read_value[3:0];
  assign read_data     = {read_value[31:4], read_data_low};

  // Retime the configuration towards the partitions
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_enable  <= LANE_ENABLE_RESET;
      sched_enable <= 1'b1;
      idle_cycles  <= IDLE_TIMEOUT_RESET;
      lane_flush   <= '0;
    end else begin
      lane_enable  <= control_lane_enable;
      sched_enable <= control_sched_enable;
      idle_cycles  <= idle_timeout;
      lane_flush   <= flush_next;
    end
  end

endmodule
