// Staging bank write buffer

module hbp_write_buffer #(
  parameter int DEPTH = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Rows that found the bank busy
  input  logic                       push,
  input  logic [7:0]                 push_address,
  input  logic [127:0]               push_data,

  // Oldest row
  input  logic                       pop,
  output logic                       head_valid,
  output logic [7:0]                 head_address,
  output logic [127:0]               head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [135:0]     entry [DEPTH];
  logic [135:0]     head;

  // Store rows under per-entry clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clock;
    logic [135:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= {push_address, push_data};
    end

    assign entry[i] = value;
  end

  // Advance one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Present the oldest row
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({136{read_select[i]}} & entry[i]);
    end
  end

  assign head_valid = count != '0;
  assign head_address = head[135:128];
  assign head_data = head[127:0];

endmodule
