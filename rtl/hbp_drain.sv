// Bundle drain to the east port

module hbp_drain (
  input  logic         clk,
  input  logic         rst_n,

  // Registered grant
  input  logic         grant_valid,
  input  logic [5:0]   grant_slot,
  input  logic [1:0]   grant_pc,

  // Staging bank reads
  output logic [3:0]   bank_read,
  output logic [7:0]   read_address,
  input  logic [127:0] bank_data [4],

  // East port
  output logic         drain_valid,
  output logic [255:0] drain_data,
  output logic         drain_last,
  output logic [1:0]   drain_pc,

  // Slot release after the last read
  output logic         free_valid,
  output logic [5:0]   free_slot
);

  logic         active;
  logic [5:0]   slot;
  logic [2:0]   beat;
  logic [1:0]   pc;
  logic [1:0]   low_bank;
  logic [1:0]   high_bank;
  logic         next_active;
  logic [1:0]   next_low_bank;
  logic         select_valid;
  logic         select_last;
  logic [1:0]   select_pc;
  logic [3:0]   select_low;
  logic [3:0]   select_high;
  logic [127:0] low_row;
  logic [127:0] high_row;
  logic         mux_valid;
  logic         mux_last;
  logic [1:0]   mux_pc;
  logic [255:0] mux_data;

  // Step through the eight beats of a granted slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat <= 3'd0;
    end else if (grant_valid) begin
      active <= 1'b1;
      beat <= 3'd0;
    end else if (active) begin
      active <= beat != 3'd7;
      beat <= beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      slot <= grant_slot;
      pc <= grant_pc;
    end
  end

  // Read rows 2k and 2k+1 from their banks
  assign low_bank = slot[1:0] + {beat[0], 1'b0};
  assign high_bank = low_bank + 2'd1;
  assign read_address = {slot, beat[2:1]};

  // Register the banks that the next beat reads, since the notice reads and
  // packer writes of the banks are decided behind them
  assign next_active = grant_valid || (active && beat != 3'd7);
  assign next_low_bank = grant_valid ? grant_slot[1:0] : slot[1:0] + {!beat[0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_read[b] <= next_active && (next_low_bank == 2'(b) || next_low_bank + 2'd1 == 2'(b));
      end
    end
  end

  // Remember the bank of each half for the cycle the data returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    select_last <= beat == 3'd7;
    select_pc <= pc;
    for (int b = 0; b < 4; b++) begin
      select_low[b] <= low_bank == 2'(b);
      select_high[b] <= high_bank == 2'(b);
    end
  end

  // Select the two rows right after the banks
  always_comb begin
    low_row = '0;
    high_row = '0;
    for (int b = 0; b < 4; b++) begin
      low_row = low_row | ({128{select_low[b]}} & bank_data[b]);
      high_row = high_row | ({128{select_high[b]}} & bank_data[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mux_valid <= 1'b0;
    end else begin
      mux_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    mux_data <= {high_row, low_row};
    mux_last <= select_last;
    mux_pc <= select_pc;
  end

  // Register the beat again at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
      drain_pc <= 2'd0;
    end else begin
      drain_valid <= mux_valid;
      drain_last <= mux_valid && mux_last;
      drain_pc <= mux_valid ? mux_pc : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    drain_data <= mux_data;
  end

  // Free the slot once its last beat is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= active && beat == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= slot;
  end

endmodule
