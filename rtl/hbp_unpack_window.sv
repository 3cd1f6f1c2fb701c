// Return beat window

module hbp_unpack_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Segment stage
  input  logic         current_free,
  input  logic         next_drop,
  input  logic         ends_in_next,
  output logic         current_valid,
  output logic         next_valid,
  output logic [255:0] current_beat,
  output logic [127:0] next_low,
  output logic         current_load,
  output logic [108:0] header,

  // Return buffer
  input  logic [255:0] return_data,
  input  logic [255:0] read_data,
  input  logic [2:0]   fetch_final,
  input  logic         fetch_stored,
  input  logic         fetch_arriving,
  input  logic         fetch_blocked,
  output logic [3:0]   fetch_buffer,
  output logic [2:0]   fetch_beat,
  output logic         read_enable
);

  // Hold three beats
  // The cutter works on the first two, and the third takes a read issued while they are in use.
  localparam int DEPTH = 3;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0][255:0] beat;
  logic [DEPTH-1:0][255:0] source;
  logic             read_pending;
  logic             bypass;
  logic             landing;
  logic             fetch_ends_bundle;
  logic [255:0]     landing_data;

  // Issue a read only into room that is sure to be free when it lands
  // A read lands in the next cycle, so it counts the beats held now and the one
  // landing now, less the beat that the segment stage frees now. That free term
  // puts the packet end compares on the SRAM enables. A read waits for a return
  // write only when the return buffer has no entry left to park it.
  assign read_enable = (!valid[DEPTH-2] || (!valid[DEPTH-1] && !read_pending) || current_free) && fetch_stored && !fetch_blocked;

  // Take an arriving beat straight from the input when there is room
  assign bypass = !read_pending && (!valid[DEPTH-1] || current_free) && fetch_arriving;
  assign landing = read_pending || bypass;
  assign landing_data = read_pending ? read_data : return_data;

  // Step the fetch to the next beat in buffer order, skipping beats past the last row
  assign fetch_ends_bundle = fetch_beat == fetch_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_buffer <= 4'd0;
      fetch_beat <= 3'd0;
      read_pending <= 1'b0;
    end else begin
      if (read_enable || bypass) begin
        fetch_buffer <= fetch_buffer + 4'(fetch_ends_bundle);
        fetch_beat <= fetch_ends_bundle ? 3'd0 : fetch_beat + 3'd1;
      end
      read_pending <= read_enable;
    end
  end

  // Shift the window by the beats that the segment stage frees, and queue the landing beat behind
  // The source selects fan out to 256 bits, so they are taken from registers and the segment
  // stage's bundle end alone. The loads decide whether a beat moves.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         one_ahead;
    logic         two_ahead;
    logic [255:0] one_ahead_beat;
    logic [255:0] two_ahead_beat;
    logic         behind;
    logic         shifted;
    logic         entry_clock;

    // Look one and two beats ahead, past the end of the window as empty
    if (i + 1 < DEPTH) begin : g_one
      assign one_ahead = valid[i + 1];
      assign one_ahead_beat = beat[i + 1];
    end else begin : g_one_past
      assign one_ahead = 1'b0;
      assign one_ahead_beat = '0;
    end

    if (i + 2 < DEPTH) begin : g_two
      assign two_ahead = valid[i + 2];
      assign two_ahead_beat = beat[i + 2];
    end else begin : g_two_past
      assign two_ahead = 1'b0;
      assign two_ahead_beat = '0;
    end

    if (i == 0) begin : g_first
      assign behind = 1'b1;
    end else begin : g_later
      assign behind = kept[i - 1];
    end

    // Keep, shift or land
    assign kept[i] = next_drop ? two_ahead : (current_free ? one_ahead : valid[i]);
    assign valid_next[i] = kept[i] || (behind && landing);
    assign load[i] = valid_next[i] && (current_free || !valid[i]);
    assign shifted = ends_in_next ? two_ahead : one_ahead;
    assign source[i] = !shifted ? landing_data : (ends_in_next ? two_ahead_beat : one_ahead_beat);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      beat[i] <= source[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  assign current_valid = valid[0];
  assign next_valid = valid[1];
  assign current_beat = beat[0];
  assign next_low = beat[1][127:0];
  assign current_load = load[0];
  assign header = source[0][122:14];

endmodule
