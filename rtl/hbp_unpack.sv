// Lane return path

module hbp_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Read grants
  input  logic         read_grant_valid,
  input  logic [5:0]   read_grant_queue,

  // Return beats
  input  logic         return_valid,
  input  logic [255:0] return_data,
  input  logic         return_last,
  input  logic [3:0]   return_buffer,
  output logic         return_release,

  // West egress
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_bytes,
  output logic         out_sop,
  output logic         out_eop,
  output logic [5:0]   out_queue,
  input  logic         out_ready,
  output logic         event_out_segment
);

  logic [3:0]   grant_buffer;
  logic [5:0]   grant_queue [16];
  logic [3:0]   head_buffer;
  logic [2:0]   fetch_final;
  logic         fetch_stored;
  logic         fetch_arriving;
  logic         fetch_blocked;
  logic [3:0]   fetch_buffer;
  logic [2:0]   fetch_beat;
  logic         read_enable;
  logic [255:0] read_data;
  logic         aligned_ready;
  logic         current_valid;
  logic         next_valid;
  logic [255:0] current_beat;
  logic [127:0] next_low;
  logic         current_load;
  logic [108:0] header;
  logic         current_free;
  logic         next_drop;
  logic         ends_in_next;
  logic         segment_valid;
  logic [151:0] segment_data;
  logic [1:0]   segment_shift;
  logic [3:0]   segment_bytes;
  logic         segment_sop;
  logic         segment_eop;
  logic [5:0]   segment_queue;

  // Record the queue of each grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_buffer <= 4'd0;
    end else begin
      grant_buffer <= grant_buffer + 4'(read_grant_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant_valid) begin
      grant_queue[grant_buffer] <= read_grant_queue;
    end
  end

  // Store returned beats
  hbp_return_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .return_last   (return_last),
    .return_buffer (return_buffer),
    .fetch_buffer  (fetch_buffer),
    .fetch_beat    (fetch_beat),
    .read_enable   (read_enable),
    .fetch_final   (fetch_final),
    .fetch_stored  (fetch_stored),
    .fetch_arriving(fetch_arriving),
    .fetch_blocked (fetch_blocked),
    .read_data     (read_data),
    .head_buffer   (head_buffer),
    .return_release(return_release)
  );

  // Fetch beats in buffer order
  hbp_unpack_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .current_free  (current_free),
    .next_drop     (next_drop),
    .ends_in_next  (ends_in_next),
    .current_valid (current_valid),
    .next_valid    (next_valid),
    .current_beat  (current_beat),
    .next_low      (next_low),
    .current_load  (current_load),
    .header        (header),
    .return_data   (return_data),
    .read_data     (read_data),
    .fetch_final   (fetch_final),
    .fetch_stored  (fetch_stored),
    .fetch_arriving(fetch_arriving),
    .fetch_blocked (fetch_blocked),
    .fetch_buffer  (fetch_buffer),
    .fetch_beat    (fetch_beat),
    .read_enable   (read_enable)
  );

  // Cut segments
  hbp_unpack_segment u_segment (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .current_valid(current_valid),
    .next_valid   (next_valid),
    .current_beat (current_beat),
    .next_low     (next_low),
    .current_load (current_load),
    .header       (header),
    .current_free (current_free),
    .next_drop    (next_drop),
    .ends_in_next (ends_in_next),
    .queue        (grant_queue[head_buffer]),
    .head_buffer  (head_buffer),
    .segment_valid(segment_valid),
    .segment_data (segment_data),
    .segment_shift(segment_shift),
    .segment_bytes(segment_bytes),
    .segment_sop  (segment_sop),
    .segment_eop  (segment_eop),
    .segment_queue(segment_queue),
    .aligned_ready(aligned_ready)
  );

  // Align and send segments
  hbp_unpack_output u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .segment_valid    (segment_valid),
    .segment_data     (segment_data),
    .segment_shift    (segment_shift),
    .segment_bytes    (segment_bytes),
    .segment_sop      (segment_sop),
    .segment_eop      (segment_eop),
    .segment_queue    (segment_queue),
    .aligned_ready    (aligned_ready),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_bytes        (out_bytes),
    .out_sop          (out_sop),
    .out_eop          (out_eop),
    .out_queue        (out_queue),
    .out_ready        (out_ready),
    .event_out_segment(event_out_segment)
  );

endmodule
