// West ingress register and skid

module hbp_ingress #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // West pins
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_bytes,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_queue,

  // Registered configuration
  input  logic         enable,
  input  logic         flush,
  output logic         event_in_segment,

  // Issue to the packer
  output logic         head_valid,
  output logic [DEPTH-1:0] head_index,
  output logic [5:0]   head_queue,
  output logic [3:0]   head_bytes,
  output logic         head_sop,
  output logic         head_eop,
  input  logic         issue,
  input  logic         retire,
  input  logic         squash,
  input  logic [DEPTH-1:0] data_index,
  output logic [127:0] data,

  // Flush ordering
  output logic         flush_ready,
  input  logic         flush_apply
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  input_valid;
  logic                  input_ready_seen;
  logic [127:0]          input_data;
  logic [3:0]            input_bytes;
  logic                  input_sop;
  logic                  input_eop;
  logic [5:0]            input_queue;
  logic                  accepted;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      issue_select;
  logic [DEPTH-1:0]      retire_select;
  logic [DEPTH-1:0]      advance_select;
  logic [5:0]            head_entry;
  logic [5:0]            stay_queue;
  logic [5:0]            advance_queue;
  logic [5:0]            rewind_queue;
  logic                  arriving_stay;
  logic                  arriving_advance;
  logic                  arriving_rewind;
  logic [127:0]          read_entry;
  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] unissued;
  logic                  armed;
  logic [DEPTH-1:0]      barrier;
  logic                  flush_ready_empty;
  logic                  flush_ready_head;
  logic                  head_waiting;
  logic [139:0]          entry [DEPTH];

  // Register the west pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready_seen <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_ready_seen <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
    input_bytes <= in_bytes;
    input_sop <= in_sop;
    input_eop <= in_eop;
    input_queue <= in_queue;
  end

  assign accepted = input_valid && input_ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_in_segment <= 1'b0;
    end else begin
      event_in_segment <= accepted;
    end
  end

  // Store accepted segments under per-entry clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clock;
    logic [139:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (accepted && write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= {input_queue, input_eop, input_sop, input_bytes, input_data};
    end

    assign entry[i] = value;
  end

  // Keep entries until the packer commits them; a squash rewinds the issue pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      issue_select <= DEPTH'(1);
      retire_select <= DEPTH'(1);
      occupancy <= '0;
      unissued <= '0;
    end else begin
      if (accepted) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (retire) begin
        retire_select <= {retire_select[DEPTH-2:0], retire_select[DEPTH-1]};
      end
      if (squash) begin
        issue_select <= retire_select;
        unissued <= occupancy + COUNT_BITS'(accepted);
      end else if (issue) begin
        issue_select <= {issue_select[DEPTH-2:0], issue_select[DEPTH-1]};
        unissued <= unissued + COUNT_BITS'(accepted) - 1'b1;
      end else begin
        unissued <= unissued + COUNT_BITS'(accepted);
      end
      if (retire) begin
        occupancy <= occupancy + COUNT_BITS'(accepted) - 1'b1;
      end else begin
        occupancy <= occupancy + COUNT_BITS'(accepted);
      end
    end
  end

  // Raise ready only with room for every segment that can still arrive. Entries
  // stay until the packer commits them, so five cover the two in the packer's
  // first stages and the three that a registered ready still lets in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable && 32'(occupancy) + 32'(accepted) + 32'(in_ready) < DEPTH;
    end
  end

  // Present the oldest unissued segment
  always_comb begin
    head_entry = '0;
    read_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | ({6{issue_select[i]}} & entry[i][133:128]);
      read_entry = read_entry | ({128{data_index[i]}} & entry[i][127:0]);
    end
  end

  // Register the queue of the next head for the table read; the late issue
  // and squash only pick one of three prepared values. Every entry is read
  // through a one-hot select of its own width, so no read index is computed.
  assign advance_select = {issue_select[DEPTH-2:0], issue_select[DEPTH-1]};

  always_comb begin
    stay_queue = '0;
    advance_queue = '0;
    rewind_queue = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stay_queue = stay_queue | ({6{issue_select[i]}} & entry[i][139:134]);
      advance_queue = advance_queue | ({6{advance_select[i]}} & entry[i][139:134]);
      rewind_queue = rewind_queue | ({6{retire_select[i]}} & entry[i][139:134]);
    end
  end

  // Take the queue being written this cycle when the next head is that entry
  assign arriving_stay = accepted && issue_select == write_select;
  assign arriving_advance = accepted && advance_select == write_select;
  assign arriving_rewind = accepted && retire_select == write_select;

  always_ff @(posedge clk) begin
    if (squash) begin
      head_queue <= arriving_rewind ? input_queue : rewind_queue;
    end else if (issue) begin
      head_queue <= arriving_advance ? input_queue : advance_queue;
    end else begin
      head_queue <= arriving_stay ? input_queue : stay_queue;
    end
  end

  assign head_index = issue_select;
  assign head_waiting = unissued != '0;
  assign head_valid = head_waiting && (barrier & issue_select) == '0;
  assign head_bytes = head_entry[3:0];
  assign head_sop = head_entry[4];
  assign head_eop = head_entry[5];
  assign data = read_entry;

  // Mark the first segment taken after a flush
  assign flush_ready_empty = armed && occupancy == '0 && !accepted;
  assign flush_ready_head = unissued != '0 && unissued == occupancy && (barrier & issue_select) != '0;
  assign flush_ready = flush_ready_empty || flush_ready_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= flush || (armed && !accepted && !(flush_apply && flush_ready_empty));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_barrier
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        barrier[i] <= 1'b0;
      end else if (accepted && write_select[i]) begin
        barrier[i] <= armed;
      end else if (flush_apply && flush_ready_head && issue_select[i]) begin
        barrier[i] <= 1'b0;
      end
    end
  end

endmodule
