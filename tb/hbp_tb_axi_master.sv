// AXI4-Lite master

`timescale 1ns/1ps

module hbp_tb_axi_master (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import hbp_tb_settings::*;
  import hbp_tb_scoreboard::fail;

  localparam int TIMEOUT_EDGES = 300;

  bit write_open;
  bit read_open;
  bit response_held;
  logic [1:0] held_bresp;
  bit data_held;
  logic [33:0] held_read;

  function automatic void idle_outputs();
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  endfunction

  initial begin
    write_open = 0;
    read_open = 0;
    response_held = 0;
    held_bresp = '0;
    data_held = 0;
    held_read = '0;
    idle_outputs();
  end

  // Drive a quarter of an axi_clk period after its rising edge
  task automatic drive_point();
    @(negedge clk);
    while (axi_clk !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output int request_cycle,
                       output int response_cycle, output int valid_cycle, output bit aborted);
    bit address_done;
    bit data_done;
    int edges;
    int data_delay;

    response = 2'bxx;
    request_cycle = -1;
    response_cycle = -1;
    valid_cycle = -1;
    aborted = 0;
    address_done = 0;
    data_done = 0;
    edges = 0;
    data_delay = stream_range(RANDOM_AXI, 0, axi_delay_max);
    @(negedge clk);
    if (!axi_rst_n) begin
      aborted = 1;
      return;
    end
    write_open = 1;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = data_delay == 0;

    // Address and data
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        aborted = 1;
        return;
      end
      if (valid_cycle < 0) begin
        valid_cycle = cycle;
      end
      if (awvalid && awready === 1'b1) begin
        address_done = 1;
      end
      if (wvalid && wready === 1'b1) begin
        data_done = 1;
      end
      if (address_done && data_done) begin
        request_cycle = cycle;
      end
      edges++;
      if (edges > TIMEOUT_EDGES) begin
        fail($sformatf("AXI write to %h not accepted in %0d axi_clk cycles", address, edges));
      end
      drive_point();
      if (!axi_rst_n) begin
        aborted = 1;
        return;
      end
      if (address_done) begin
        awvalid = 1'b0;
      end
      if (data_done) begin
        wvalid = 1'b0;
      end else if (edges >= data_delay) begin
        wvalid = 1'b1;
      end
    end

    // Response
    bready = !axi_hold_write_response && (axi_delay_max == 0 || stream_percent(RANDOM_AXI, 60));
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        aborted = 1;
        return;
      end
      if (bvalid === 1'b1 && bready) begin
        response = bresp;
        response_cycle = cycle;
        break;
      end
      edges++;
      if (edges > TIMEOUT_EDGES) begin
        fail($sformatf("AXI write to %h got no response in %0d axi_clk cycles", address, edges));
      end
      drive_point();
      if (!axi_rst_n) begin
        aborted = 1;
        return;
      end
      bready = !axi_hold_write_response && (axi_delay_max == 0 || stream_percent(RANDOM_AXI, 60));
    end
    drive_point();
    bready = 1'b0;
    write_open = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response, output int request_cycle,
                      output int response_cycle, output int valid_cycle, output bit aborted);
    int edges;

    data = 'x;
    response = 2'bxx;
    request_cycle = -1;
    response_cycle = -1;
    valid_cycle = -1;
    aborted = 0;
    edges = 0;
    @(negedge clk);
    if (!axi_rst_n) begin
      aborted = 1;
      return;
    end
    read_open = 1;
    araddr = address;
    arvalid = 1'b1;

    // Address
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        aborted = 1;
        return;
      end
      if (valid_cycle < 0) begin
        valid_cycle = cycle;
      end
      edges++;
      if (arready === 1'b1) begin
        request_cycle = cycle;
        break;
      end
      if (edges > TIMEOUT_EDGES) begin
        fail($sformatf("AXI read of %h not accepted in %0d axi_clk cycles", address, edges));
      end
    end
    drive_point();
    if (!axi_rst_n) begin
      aborted = 1;
      return;
    end
    arvalid = 1'b0;

    // Data
    rready = !axi_hold_read_data && (axi_delay_max == 0 || stream_percent(RANDOM_AXI, 60));
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        aborted = 1;
        return;
      end
      if (rvalid === 1'b1 && rready) begin
        data = rdata;
        response = rresp;
        response_cycle = cycle;
        break;
      end
      edges++;
      if (edges > TIMEOUT_EDGES) begin
        fail($sformatf("AXI read of %h got no data in %0d axi_clk cycles", address, edges));
      end
      drive_point();
      if (!axi_rst_n) begin
        aborted = 1;
        return;
      end
      rready = !axi_hold_read_data && (axi_delay_max == 0 || stream_percent(RANDOM_AXI, 60));
    end
    drive_point();
    rready = 1'b0;
    read_open = 0;
  endtask

  // Responses only for open transactions, held until taken
  always @(posedge axi_clk) begin
    if (axi_rst_n) begin
      if (response_held && (bvalid !== 1'b1 || bresp !== held_bresp)) begin
        fail("s_axi_bvalid or bresp changed before bready");
      end
      if (data_held && (rvalid !== 1'b1 || {rresp, rdata} !== held_read)) begin
        fail("s_axi_rvalid, rresp or rdata changed before rready");
      end
      if (bvalid === 1'b1 && !write_open) begin
        fail("s_axi_bvalid with no write in progress");
      end
      if (rvalid === 1'b1 && !read_open) begin
        fail("s_axi_rvalid with no read in progress");
      end
      response_held = bvalid === 1'b1 && !bready;
      held_bresp = bresp;
      data_held = rvalid === 1'b1 && !rready;
      held_read = {rresp, rdata};
    end
  end

  // The master resets with axi_rst_n and drops its transaction
  always @(negedge axi_rst_n) begin
    idle_outputs();
    write_open = 0;
    read_open = 0;
    response_held = 0;
    data_held = 0;
  end

endmodule
