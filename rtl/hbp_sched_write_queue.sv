// Pseudo-channel write queue

module hbp_sched_write_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Fill from the address assignment
  input  logic        push_valid,
  input  logic [20:0] push_addr,
  input  logic [1:0]  push_lane,
  input  logic [5:0]  push_slot,
  input  logic [5:0]  push_queue,
  input  logic [7:0]  push_seq,

  // Write grant of the pseudo-channel
  input  logic        pop,

  // Oldest write
  output logic [2:0]  count,
  output logic        head_valid,
  output logic [20:0] head_addr,
  output logic [1:0]  head_lane,
  output logic [5:0]  head_slot,
  output logic [5:0]  head_queue,
  output logic [7:0]  head_seq
);

  localparam int DEPTH = 4;

  logic [42:0] entry [DEPTH];
  logic [42:0] head;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count_kept;
  logic [2:0]  count_popped;
  (* keep *) logic [2:0] count_low;

  // Store entries under per-entry clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gated_clock;
    logic [42:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push_valid && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= {push_seq, push_queue, push_slot, push_lane, push_addr};
    end

    assign entry[i] = value;
  end

  // Keep the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // Count on the free-running clock, selecting a prepared sum by the grant
  // The A1 stepping compares this count against three for the read and write
  // preference, so the count stays beside those flops and never behind a gate.
  assign count_kept = count + 3'(push_valid);
  assign count_popped = count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= pop ? count_popped : count_kept;
    end
  end

  // Name the count flops' inverted outputs, which A1 compares against three
  assign count_low = ~count;

  // Present the oldest entry
  assign head = entry[read_pointer];
  assign head_valid = count != 3'd0;
  assign head_addr = head[20:0];
  assign head_lane = head[22:21];
  assign head_slot = head[28:23];
  assign head_queue = head[34:29];
  assign head_seq = head[42:35];

endmodule
