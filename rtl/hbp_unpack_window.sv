// Return beat window

module hbp_unpack_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Segment stage
  input  logic         stall,
  input  logic         current_free,
  input  logic         next_drop,
  input  logic         finishing,
  input  logic         advancing,
  output logic         current_valid,
  output logic         next_valid,
  output logic [255:0] current_beat,
  output logic [127:0] next_low,
  output logic         current_load,
  output logic [108:0] header,

  // Return buffer
  input  logic [255:0] return_data,
  input  logic [255:0] read_data,
  input  logic         fetch_stored,
  input  logic         fetch_arriving,
  input  logic         fetch_blocked,
  output logic [3:0]   fetch_buffer,
  output logic [2:0]   fetch_beat,
  output logic         read_enable
);

  logic         read_pending;
  logic [3:0]   land_buffer;
  logic [2:0]   land_beat;
  logic [2:0]   land_final;
  logic [3:0]   arrival_last_row;
  logic [3:0]   arrival_row;
  logic [2:0]   arrival_final;
  logic         land_ends_bundle;
  logic         pending_ends_bundle;
  logic         bypass;
  logic         landing;
  logic         room;
  logic         land;
  logic         discard;
  logic         capacity;
  logic         single_beat;
  logic         next_load;
  logic [255:0] landing_data;
  logic [255:0] current_source;
  logic [255:0] next_beat;
  logic         current_clock;
  logic         next_clock;

  // Pick the landing beat
  assign bypass = !read_pending && fetch_arriving;
  assign landing = read_pending || bypass;
  assign landing_data = read_pending ? read_data : return_data;

  // Find the last beat of a landing bundle
  // A length above 240 would need a ninth beat, so its last row is held at 15.
  assign arrival_last_row = 4'((landing_data[21:14] - 8'd1) >> 4);
  assign arrival_row = {arrival_last_row[3:1], arrival_last_row[0] & ~(&arrival_last_row[3:1])};
  assign arrival_final = 3'((5'(arrival_row) + 5'd1) >> 1);

  // Skip beats past the last row
  assign single_beat = (land_beat == 3'd0) && (arrival_final == 3'd0);
  assign land_ends_bundle = (land_beat == 3'd0) ? single_beat : (land_beat == land_final);
  assign pending_ends_bundle = (land_beat != 3'd0) && (land_beat == land_final);

  // Point the fetch past a pending read
  assign fetch_buffer = (read_pending && pending_ends_bundle) ? land_buffer + 4'd1 : land_buffer;
  assign fetch_beat = !read_pending ? land_beat : (pending_ends_bundle ? 3'd0 : land_beat + 3'd1);

  // Issue the next read
  // A read may count on room that the segment stage frees by its landing. One that finds no room
  // is dropped and issued again. Beat 1 is read before the header in beat 0 has landed, and
  // dropped when the bundle has a single beat.
  assign capacity = !current_valid || (!next_valid && !read_pending) || (!stall && advancing && ((next_valid != read_pending) || finishing));
  assign read_enable = capacity && fetch_stored && !fetch_blocked;

  // Land the beat or drop it
  assign room = !current_valid || !next_valid || current_free;
  assign land = landing && room;
  assign discard = read_pending && !room;

  // Shift the window
  // A bundle that ends in the next beat frees both beats.
  // The source select fans out to 256 bits, so it is taken from registers alone.
  assign current_load = (land && (!current_valid || (current_free && (!next_valid || next_drop)))) || (current_free && next_valid && !next_drop);
  assign next_load = land && ((current_valid && !next_valid && !current_free) || (next_valid && current_free && !next_drop));
  assign current_source = (!next_valid || finishing) ? landing_data : next_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      read_pending <= 1'b0;
      land_buffer <= 4'd0;
      land_beat <= 3'd0;
      land_final <= 3'd0;
    end else begin
      current_valid <= current_valid ? (!current_free || (next_valid && !next_drop) || land) : land;
      next_valid <= next_valid ? (!current_free || (land && !next_drop)) : (land && current_valid && !current_free);
      read_pending <= read_enable && !discard && !(land && single_beat);
      if (land) begin
        land_buffer <= land_buffer + 4'(land_ends_bundle);
        land_beat <= land_ends_bundle ? 3'd0 : land_beat + 3'd1;
      end
      if (land && (land_beat == 3'd0)) begin
        land_final <= arrival_final;
      end
    end
  end

  // Load the window beats
  clock_gate u_current_gate (
    .clk        (clk),
    .enable     (current_load),
    .test_enable(scan_en),
    .gated_clk  (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_beat <= current_source;
  end

  clock_gate u_next_gate (
    .clk        (clk),
    .enable     (next_load),
    .test_enable(scan_en),
    .gated_clk  (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_beat <= landing_data;
  end

  assign next_low = next_beat[127:0];
  assign header = current_source[122:14];

endmodule
