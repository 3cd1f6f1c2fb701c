// Command timers and credits

module hbp_sched_timers (
  input  logic        clk,
  input  logic        rst_n,

  // Grant of this cycle, by pseudo-channel
  input  logic [3:0]  channel_grant,
  input  logic [3:0]  choose_write,
  input  logic [3:0]  read_select [4],
  input  logic [3:0]  read_grant,

  // Banks and lanes of the candidates
  input  logic [3:0]  read_bank [4],
  input  logic [3:0]  write_bank [4],
  input  logic [1:0]  write_lane [4],

  // Registered credit returns
  input  logic [3:0]  command_return,
  input  logic [3:0]  buffer_return,

  // Terms of the eligibility
  output logic [3:0]  channel_open,
  output logic [15:0] bank_open [4],
  output logic [3:0]  turnaround_open,
  output logic [3:0]  port_open,
  output logic [3:0]  drain_open,
  output logic [3:0]  buffer_open
);

  // Load each timer with its spacing less two: the eligibility register adds
  // one cycle and the grant mask covers the next.
  localparam logic [1:0] RRD_LOAD = 2'd2;
  localparam logic [4:0] FAW_LOAD = 5'd30;
  localparam logic [4:0] BANK_LOAD = 5'd22;
  localparam logic [4:0] TURNAROUND_LOAD = 5'd16;
  localparam logic [2:0] PORT_LOAD = 3'd6;
  localparam logic [2:0] DRAIN_LOAD = 3'd6;
  localparam logic [2:0] COMMAND_CREDITS = 3'd4;
  localparam logic [4:0] RETURN_CREDITS = 5'd16;

  logic [3:0]  write_grant;
  logic [3:0]  drain_grant;
  logic [1:0]  rrd [4];
  logic [4:0]  faw [4][4];
  logic [4:0]  bank [4][16];
  logic [4:0]  turnaround [4];
  logic [2:0]  port [4];
  logic [2:0]  drain [4];
  logic [2:0]  command_credit [4];
  logic [4:0]  return_credit [4];

  // Decode the granted writes and their lanes
  assign write_grant = channel_grant & choose_write;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      drain_grant[l] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        drain_grant[l] = drain_grant[l] || (write_grant[p] && write_lane[p] == 2'(l));
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_channel
    logic [15:0] write_target;
    logic [15:0] read_target;
    logic [15:0] bank_grant;
    logic [3:0]  faw_idle;
    logic [3:0]  faw_load;
    logic [2:0]  credit_kept;
    logic [2:0]  credit_spent;

    // Select the granted bank of the channel
    always_comb begin
      write_target = 16'd1 << write_bank[p];
      read_target = '0;
      for (int l = 0; l < 4; l++) begin
        read_target = read_target | ({16{read_select[p][l]}} & (16'd1 << read_bank[l]));
      end
      bank_grant = {16{channel_grant[p]}} & (choose_write[p] ? write_target : read_target);
    end

    // Count down the bank timers
    for (genvar b = 0; b < 16; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bank[p][b] <= '0;
        end else if (bank_grant[b]) begin
          bank[p][b] <= BANK_LOAD;
        end else if (bank[p][b] != 5'd0) begin
          bank[p][b] <= bank[p][b] - 5'd1;
        end
      end

      assign bank_open[p][b] = bank[p][b] == 5'd0;
    end

    // Count down tRRD
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rrd[p] <= '0;
      end else if (channel_grant[p]) begin
        rrd[p] <= RRD_LOAD;
      end else if (rrd[p] != 2'd0) begin
        rrd[p] <= rrd[p] - 2'd1;
      end
    end

    // Load the first idle window slot at each command
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        faw_idle[i] = faw[p][i] == 5'd0;
      end
      faw_load = '0;
      for (int i = 3; i >= 0; i--) begin
        if (faw_idle[i]) begin
          faw_load = 4'd1 << i;
        end
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_window
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          faw[p][i] <= '0;
        end else if (channel_grant[p] && faw_load[i]) begin
          faw[p][i] <= FAW_LOAD;
        end else if (faw[p][i] != 5'd0) begin
          faw[p][i] <= faw[p][i] - 5'd1;
        end
      end
    end

    // Count down write-to-read and the port's write data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turnaround[p] <= '0;
        port[p] <= '0;
      end else if (write_grant[p]) begin
        turnaround[p] <= TURNAROUND_LOAD;
        port[p] <= PORT_LOAD;
      end else begin
        if (turnaround[p] != 5'd0) begin
          turnaround[p] <= turnaround[p] - 5'd1;
        end
        if (port[p] != 3'd0) begin
          port[p] <= port[p] - 3'd1;
        end
      end
    end

    // Spend and return command credits
    // Both sums are formed before the grant arrives, which only selects one.
    assign credit_kept = command_credit[p] + 3'(command_return[p]);
    assign credit_spent = credit_kept - 3'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_credit[p] <= COMMAND_CREDITS;
      end else begin
        command_credit[p] <= channel_grant[p] ? credit_spent : credit_kept;
      end
    end

    assign channel_open[p] = command_credit[p] != 3'd0 && rrd[p] == 2'd0 && |faw_idle;
    assign turnaround_open[p] = turnaround[p] == 5'd0;
    assign port_open[p] = port[p] == 3'd0;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [4:0] buffers_kept;
    logic [4:0] buffers_spent;

    // Count down the lane's drain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain[l] <= '0;
      end else if (drain_grant[l]) begin
        drain[l] <= DRAIN_LOAD;
      end else if (drain[l] != 3'd0) begin
        drain[l] <= drain[l] - 3'd1;
      end
    end

    // Spend and return buffer credits, selecting a prepared sum by the grant
    assign buffers_kept = return_credit[l] + 5'(buffer_return[l]);
    assign buffers_spent = buffers_kept - 5'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_credit[l] <= RETURN_CREDITS;
      end else begin
        return_credit[l] <= read_grant[l] ? buffers_spent : buffers_kept;
      end
    end

    assign drain_open[l] = drain[l] == 3'd0;
    assign buffer_open[l] = return_credit[l] != 5'd0;
  end

endmodule
