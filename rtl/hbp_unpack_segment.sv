// Segment cutter

module hbp_unpack_segment (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beat window
  input  logic         current_valid,
  input  logic         next_valid,
  input  logic [255:0] current_beat,
  input  logic [127:0] next_low,
  input  logic         current_load,
  input  logic [108:0] header,
  output logic         current_free,
  output logic         next_drop,
  output logic         ends_in_next,

  // Bundle order
  input  logic [5:0]   queue,
  output logic [3:0]   head_buffer,

  // Segment to the aligner
  output logic         segment_valid,
  output logic [151:0] segment_data,
  output logic [1:0]   segment_shift,
  output logic [3:0]   segment_bytes,
  output logic         segment_sop,
  output logic         segment_eop,
  output logic [5:0]   segment_queue,
  input  logic         aligned_ready
);

  logic [7:0]   position;
  logic [7:0]   last_byte;
  logic [95:0]  ends;
  logic [3:0]   ends_left;
  logic         start_flag;
  logic         waiting;
  logic [7:0]   header_last;
  logic [7:0]   header_last_byte;
  logic [3:0]   row;
  logic [3:0]   offset;
  logic [3:0]   row_next;
  logic [7:0]   end_offset;
  logic         end_same_row;
  logic         end_near;
  logic         last_same_row;
  logic         last_near;
  logic         cut_at_end;
  logic         bundle_done;
  logic         packet_end;
  logic [3:0]   cut_bytes;
  logic [3:0]   bytes;
  logic         spans_next_beat;
  logic         leaves_row;
  logic         finishing;
  logic         issue;
  logic         segment_ready;
  logic         end_used;
  logic         header_load;
  logic         ends_load;
  logic [383:0] window;
  logic [2:0]   select;
  logic [151:0] window_bytes;
  logic         ends_clock;
  logic         segment_clock;

  // Decode the header row
  // A length above 240 has its last byte moved into row 15, so a bad header cannot ask for a ninth beat.
  assign header_last = header[7:0] - 8'd1;
  assign header_last_byte = {header_last[7:5], header_last[4] & ~(&header_last[7:5]), header_last[3:0]};

  // Find the next packet end and bundle end
  // Payload row r is bundle row r + 1, so an even payload row lies in the high half of a beat.
  assign row = position[7:4];
  assign offset = position[3:0];
  assign row_next = row + 4'd1;
  assign end_offset = ends[7:0];
  assign end_same_row = end_offset[7:4] == row;
  assign end_near = (ends_left != 4'd0) && (end_same_row || ((end_offset[7:4] == row_next) && (end_offset[3:0] < offset)));
  assign last_same_row = last_byte[7:4] == row;
  assign last_near = last_same_row || ((last_byte[7:4] == row_next) && (last_byte[3:0] < offset));

  // Cut the segment
  assign cut_at_end = end_near && (end_offset < last_byte);
  assign bundle_done = last_near && !cut_at_end;
  assign packet_end = cut_at_end || (bundle_done && end_near);
  assign cut_bytes = cut_at_end ? end_offset[3:0] - offset + 4'd1 : last_byte[3:0] - offset + 4'd1;
  assign bytes = (cut_at_end || bundle_done) ? cut_bytes : 4'd0;

  // Issue when its rows are present
  assign segment_ready = !segment_valid || aligned_ready;
  assign spans_next_beat = !position[4] && (offset != 4'd0) && !((ends_left != 4'd0) && end_same_row) && !last_same_row;
  assign issue = current_valid && (next_valid || !spans_next_beat) && segment_ready;

  // Free the beats that the segment leaves
  // A bundle that ends in the low half of the next beat frees both beats at once.
  assign finishing = !position[4] && (last_byte[7:4] == row_next) && (last_byte[3:0] < offset);
  assign leaves_row = !cut_at_end || !end_same_row || (end_offset[3:0] == 4'hf);
  assign ends_in_next = bundle_done && finishing;
  assign current_free = issue && (bundle_done || (!position[4] && leaves_row));
  assign next_drop = issue && ends_in_next;

  // Start the next bundle
  assign header_load = current_load && (waiting || (issue && bundle_done));
  assign end_used = issue && cut_at_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 8'd0;
      last_byte <= 8'd0;
      ends_left <= 4'd0;
      start_flag <= 1'b0;
      waiting <= 1'b1;
      head_buffer <= 4'd0;
    end else begin
      if (header_load) begin
        position <= 8'd0;
        last_byte <= header_last_byte;
        ends_left <= header[12:9];
        start_flag <= header[8];
      end else if (issue) begin
        position <= cut_at_end ? end_offset + 8'd1 : {row_next, offset};
        ends_left <= ends_left - 4'(cut_at_end);
        start_flag <= packet_end;
      end
      waiting <= !header_load && (waiting || (issue && bundle_done));
      head_buffer <= head_buffer + 4'(issue && bundle_done);
    end
  end

  // Load or shift the end offsets
  assign ends_load = header_load || end_used;

  clock_gate u_ends_gate (
    .clk        (clk),
    .enable     (ends_load),
    .test_enable(scan_en),
    .gated_clk  (ends_clock)
  );

  always_ff @(posedge ends_clock) begin
    ends <= header_load ? header[108:13] : {8'hff, ends[95:8]};
  end

  // Rotate in 4-byte steps
  assign window = {next_low, current_beat};
  assign select = {~position[4], position[3:2]};
  assign window_bytes = 152'(window >> {select, 5'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
    end else if (segment_ready) begin
      segment_valid <= issue;
    end
  end

  clock_gate u_segment_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (segment_clock)
  );

  always_ff @(posedge segment_clock) begin
    segment_data <= window_bytes;
    segment_shift <= position[1:0];
    segment_bytes <= bytes;
    segment_sop <= start_flag;
    segment_eop <= packet_end;
    segment_queue <= queue;
  end

endmodule
