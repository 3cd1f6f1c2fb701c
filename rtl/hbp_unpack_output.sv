// Segment aligner and west output

module hbp_unpack_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Segment from the cutter
  input  logic         segment_valid,
  input  logic [151:0] segment_data,
  input  logic [1:0]   segment_shift,
  input  logic [3:0]   segment_bytes,
  input  logic         segment_sop,
  input  logic         segment_eop,
  input  logic [5:0]   segment_queue,
  output logic         aligned_ready,

  // West egress pins
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_bytes,
  output logic         out_sop,
  output logic         out_eop,
  output logic [5:0]   out_queue,
  input  logic         out_ready,
  output logic         event_out_segment
);

  logic         aligned_valid;
  logic [139:0] aligned_word;
  logic [127:0] aligned_data;
  logic         aligned_load;
  logic         skid_valid;
  logic [139:0] skid_word;
  logic [139:0] out_word;
  logic         take;
  logic         accept;
  logic         out_load;
  logic         skid_load;
  logic         aligned_clock;
  logic         out_clock;
  logic         skid_clock;

  // Rotate in byte steps
  // The stage loads when it is empty or moving on, so stops do not hold bubbles.
  assign aligned_data = 128'(segment_data >> {segment_shift, 3'd0});
  assign aligned_ready = !aligned_valid || !skid_valid;
  assign aligned_load = aligned_ready && segment_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else if (aligned_ready) begin
      aligned_valid <= segment_valid;
    end
  end

  clock_gate u_aligned_gate (
    .clk        (clk),
    .enable     (aligned_load),
    .test_enable(scan_en),
    .gated_clk  (aligned_clock)
  );

  always_ff @(posedge aligned_clock) begin
    aligned_word <= {segment_queue, segment_eop, segment_sop, segment_bytes, aligned_data};
  end

  // Load the output or skid entry
  // Only this stage sees the raw ready. The stages before it stop on the registered skid flag.
  assign take = !out_valid || out_ready;
  assign accept = aligned_valid && !skid_valid;
  assign out_load = take && (skid_valid || accept);
  assign skid_load = !take && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      event_out_segment <= 1'b0;
    end else begin
      out_valid <= !take || skid_valid || accept;
      skid_valid <= !take && (skid_valid || accept);
      event_out_segment <= out_valid && out_ready;
    end
  end

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_word <= skid_valid ? skid_word : aligned_word;
  end

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word <= aligned_word;
  end

  assign out_data = out_word[127:0];
  assign out_bytes = out_word[131:128];
  assign out_sop = out_word[132];
  assign out_eop = out_word[133];
  assign out_queue = out_word[139:134];

endmodule
