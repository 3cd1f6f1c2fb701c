// Per-queue bundle state

module hbp_queue_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Issue-stage read
  input  logic [5:0]   read_queue,
  output logic         read_open,
  output logic         read_must,
  output logic [5:0]   read_slot,
  output logic [7:0]   read_length,
  output logic [7:0]   read_sequence,
  output logic [3:0]   read_ends,
  output logic         read_start,

  // End list read for the header, selected one-hot
  input  logic [5:0]   list_queue,
  input  logic [63:0]  list_select,
  output logic [87:0]  list,

  // Committed updates
  input  logic         commit_valid,
  input  logic [5:0]   commit_queue,
  input  logic         commit_open,
  input  logic [5:0]   commit_slot,
  input  logic [7:0]   commit_length,
  input  logic [7:0]   commit_sequence,
  input  logic [3:0]   commit_ends,
  input  logic         commit_start,
  input  logic         commit_push,
  input  logic [3:0]   commit_end_index,
  input  logic [7:0]   commit_end,
  output logic         busy,

  // Flush and idle timeout
  input  logic         flush_apply,
  input  logic [15:0]  idle_cycles,

  // Flags for the close scheduler
  output logic [63:0]  open_flags,
  output logic [63:0]  must_flags,
  output logic [511:0] lengths,
  output logic [255:0] end_counts
);

  logic         write_valid;
  logic [5:0]   write_queue;
  logic         write_open;
  logic [5:0]   write_slot;
  logic [7:0]   write_length;
  logic [7:0]   write_sequence;
  logic [3:0]   write_ends;
  logic         write_start;
  logic         write_push;
  logic [3:0]   write_end_index;
  logic [10:0]  write_entry;
  logic [7:0]   write_end;
  logic [63:0]  write_hit;
  logic [14:0]  tick_period;
  logic [14:0]  tick_count;
  logic         tick_enable;
  logic         tick;
  logic [383:0] slots;
  logic [511:0] sequences;
  logic [255:0] ends;
  logic [63:0]  starts;
  logic [87:0]  lists [64];
  logic [87:0]  list_stored;

  // Hold each commit for one cycle before it reaches the table, which keeps the
  // late commit decision off the clock-gate enables; reads take it from here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_queue <= commit_queue;
    write_open <= commit_open;
    write_slot <= commit_slot;
    write_length <= commit_length;
    write_sequence <= commit_sequence;
    write_ends <= commit_ends;
    write_start <= commit_start;
    write_push <= commit_push;
    write_end_index <= commit_end_index;
    write_end <= commit_end;
  end

  assign busy = write_valid;

  for (genvar q = 0; q < 64; q++) begin : g_hit
    assign write_hit[q] = write_valid && write_queue == 6'(q);
  end

  for (genvar k = 0; k < 11; k++) begin : g_entry
    assign write_entry[k] = write_push && write_end_index == 4'(k);
  end

  // Tick the idle ages four times per timeout, so a bundle expires between one
  // and one and a quarter timeouts after its last segment
  always_ff @(posedge clk) begin
    tick_period <= 15'((17'(idle_cycles) + 17'd3) >> 2);
    tick_enable <= idle_cycles != 16'd0;
  end

  assign tick = tick_enable && tick_count == 15'd0;

  // Restart the count at once when the timeout is cleared or shortened
  // Without this the count first finishes a period of the old value, and a
  // value of 0 left it to wrap to 32,767.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 15'd0;
    end else if (!tick_enable) begin
      tick_count <= 15'd0;
    end else if (tick_count == 15'd0 || tick_count >= tick_period) begin
      tick_count <= tick_period - 15'd1;
    end else begin
      tick_count <= tick_count - 15'd1;
    end
  end

  // Keep each queue's state
  for (genvar q = 0; q < 64; q++) begin : g_queue
    logic       state_clock;
    logic       open;
    logic [5:0] slot;
    logic [7:0] length;
    logic [7:0] sequence_number;
    logic [3:0] end_count;
    logic       start;
    logic [87:0] end_list;
    logic [2:0] age;
    logic       must;
    logic       expire;

    // Write the state fields only on a commit to this queue
    clock_gate u_state_gate (
      .clk        (clk),
      .enable     (write_hit[q] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (state_clock)
    );

    always_ff @(posedge state_clock) begin
      open <= rst_n && write_open;
      sequence_number <= rst_n ? write_sequence : 8'd0;
      slot <= write_slot;
      length <= write_length;
      end_count <= write_ends;
      start <= write_start;
    end

    // Write each packet end once, into the entry of its place in the list. The
    // entry gates hang under the queue's state gate, so that every queue shares
    // their enables. A write while in reset lands in a closed queue's list,
    // whose entries stay masked until they are written again.
    for (genvar k = 0; k < 11; k++) begin : g_end
      logic       end_clock;
      logic [7:0] offset;

      clock_gate u_end_gate (
        .clk        (state_clock),
        .enable     (write_entry[k]),
        .test_enable(scan_en),
        .gated_clk  (end_clock)
      );

      always_ff @(posedge end_clock) begin
        offset <= write_end;
      end

      assign end_list[8*k +: 8] = offset;
    end

    // Count idle ticks; the fifth tick after the last segment expires the bundle
    assign expire = tick && open && age == 3'd4 && !write_hit[q];

    always_ff @(posedge clk) begin
      if (write_hit[q]) begin
        age <= 3'd0;
      end else if (tick && open && !must && age != 3'd4) begin
        age <= age + 3'd1;
      end
    end

    // Flush or expiry marks the bundle for closing
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        must <= 1'b0;
      end else begin
        must <= (flush_apply && open) || expire || (must && !write_hit[q]);
      end
    end

    assign open_flags[q] = open;
    assign must_flags[q] = must;
    assign slots[6*q +: 6] = slot;
    assign lengths[8*q +: 8] = length;
    assign sequences[8*q +: 8] = sequence_number;
    assign ends[4*q +: 4] = end_count;
    assign end_counts[4*q +: 4] = end_count;
    assign starts[q] = start;
    assign lists[q] = end_list;
  end

  // Read the issue-stage fields, taking a write still in flight
  always_comb begin
    if (write_valid && write_queue == read_queue) begin
      read_open = write_open;
      read_must = 1'b0;
      read_slot = write_slot;
      read_length = write_length;
      read_sequence = write_sequence;
      read_ends = write_ends;
      read_start = write_start;
    end else begin
      read_open = open_flags[read_queue];
      read_must = must_flags[read_queue];
      read_slot = slots[6*read_queue +: 6];
      read_length = lengths[8*read_queue +: 8];
      read_sequence = sequences[8*read_queue +: 8];
      read_ends = ends[4*read_queue +: 4];
      read_start = starts[read_queue];
    end
  end

  // Read the end list, taking a push still in flight
  always_comb begin
    list_stored = '0;
    for (int q = 0; q < 64; q++) begin
      list_stored = list_stored | ({88{list_select[q]}} & lists[q]);
    end
  end

  for (genvar k = 0; k < 11; k++) begin : g_list
    assign list[8*k +: 8] = write_valid && write_entry[k] && write_queue == list_queue ? write_end : list_stored[8*k +: 8];
  end

endmodule
