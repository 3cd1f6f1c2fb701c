// Write completion queue

module hbp_sched_completion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Write grant of this cycle, for the count
  input  logic        write_grant,

  // Registered granted write
  input  logic        done_valid,
  input  logic [22:0] done_addr,
  input  logic [1:0]  done_lane,
  input  logic [5:0]  done_queue,
  input  logic [7:0]  done_seq,

  // West pins
  output logic        wdone_valid,
  input  logic        wdone_ready,
  output logic [22:0] wdone_addr,
  output logic [1:0]  wdone_lane,
  output logic [5:0]  wdone_queue,
  output logic [7:0]  wdone_seq,

  output logic        event_write_done,
  output logic        completion_room
);

  localparam int DEPTH = 8;

  // An entry matures this many cycles after its registered grant, so the
  // completion can leave 15 cycles after the command, one after its last beat.
  localparam int MATURE_DELAY = 13;

  logic [38:0]             entry [DEPTH];
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [MATURE_DELAY-1:0] age;
  logic [3:0]              mature;
  logic [3:0]              mature_kept;
  logic [3:0]              mature_taken;
  logic [3:0]              outstanding;
  logic                    transfer;
  logic [3:0]              prepared [4];
  logic [3:0]              room_after;
  logic                    take;
  logic                    load;

  // Store granted writes under per-entry clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gated_clock;
    logic [38:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (done_valid && write_pointer == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= {done_seq, done_queue, done_lane, done_addr};
    end

    assign entry[i] = value;
  end

  // Age each entry until its burst has left the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      age <= {age[MATURE_DELAY-2:0], done_valid};
    end
  end

  // Move the oldest mature entry to the pins
  // The raw ready reaches only this stage and the count below, as the handshake requires.
  assign transfer = wdone_valid && wdone_ready;
  assign take = !wdone_valid || wdone_ready;
  assign load = take && mature != 4'd0;
  assign mature_kept = mature + 4'(age[MATURE_DELAY-1]);
  assign mature_taken = mature_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      mature <= '0;
      wdone_valid <= 1'b0;
    end else begin
      if (done_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      mature <= load ? mature_taken : mature_kept;
      if (take) begin
        wdone_valid <= load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {wdone_seq, wdone_queue, wdone_lane, wdone_addr} <= entry[read_pointer];
    end
  end

  // Register each transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write_done <= 1'b0;
    end else begin
      event_write_done <= transfer;
    end
  end

  // Count writes from grant to transfer; writes stop at eight
  // A completion takes 16 cycles from its grant to its earliest transfer, so
  // the count drops in the cycle of the transfer itself, or eight could not
  // carry a write on every pseudo-channel every 8 cycles. The grant and the
  // transfer both arrive late and only select among prepared compares.
  always_comb begin
    for (int change = 0; change < 4; change++) begin
      prepared[change] = outstanding + 4'(change[0]) - 4'(change[1]);
      room_after[change] = prepared[change] < 4'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      completion_room <= 1'b1;
    end else begin
      outstanding <= prepared[{transfer, write_grant}];
      completion_room <= room_after[{transfer, write_grant}];
    end
  end

endmodule
