// Bundle slot manager

module hbp_slots #(
  parameter int BUNDLE_SLOTS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // Allocation
  output logic         slot_ready,
  output logic [5:0]   slot_number,
  output logic         slots_exhausted,
  input  logic         slot_take,
  input  logic         steer_valid,
  input  logic [1:0]   steer_class,
  input  logic         close_commit,
  input  logic         forced_commit,
  output logic         early_allowed,
  input  logic         self_close_valid,
  input  logic [5:0]   self_close_queue,
  input  logic [5:0]   self_close_slot,
  input  logic         forced_need,

  // Release after the drain
  input  logic         free_valid,
  input  logic [5:0]   free_slot,

  // Queue flags
  input  logic [63:0]  open_flags,
  input  logic [63:0]  must_flags,
  input  logic [511:0] lengths,
  input  logic [255:0] end_counts,

  // Close requests
  output logic         request_valid,
  output logic [5:0]   request_queue,
  output logic         request_check_flags,
  output logic         request_check_slot,
  output logic [5:0]   request_slot,
  output logic         request_forced,
  input  logic         request_take,

  // Notices, with queue and sequence read back from the header row
  input  logic         header_written,
  input  logic [5:0]   header_written_slot,
  output logic         notice_read,
  output logic [5:0]   notice_read_slot,
  input  logic         notice_read_grant,
  input  logic [13:0]  header_fields [4],
  input  logic         notice_credit,
  output logic         notice_valid,
  output logic [5:0]   notice_slot,
  output logic [5:0]   notice_queue,
  output logic [7:0]   notice_seq,
  output logic         event_forced_close
);

  localparam logic [63:0] SLOT_MASK = BUNDLE_SLOTS >= 64 ? {64{1'b1}} : (64'd1 << BUNDLE_SLOTS) - 64'd1;

  typedef struct packed {
    logic       valid;
    logic [5:0] slot;
  } pick_t;

  logic [63:0]  free_map;
  logic [63:0]  released;
  logic [63:0]  available;
  logic [1:0]   alloc_class;
  logic [1:0]   wanted_class;
  pick_t        pick_stay;
  pick_t        pick_after_take;
  logic [6:0]   spare_count;
  logic [6:0]   spare_next;
  logic         short_next;
  logic         exhausted_next;
  logic         early_short;
  logic [3:0]   early_timer;
  logic [63:0]  past_flags;
  logic [7:0][3:0] past_groups;
  logic [6:0]   past_total;
  logic         early_phase;
  logic         self_pending;
  logic [5:0]   self_queue;
  logic [5:0]   self_slot;
  logic         forced_pending;
  logic [5:0]   scan_pointer;
  logic         scan_must;
  logic         search_active;
  logic         search_finish;
  logic [7:0]   search_select;
  logic [7:0]   next_select;
  logic [63:0]  candidates;
  logic [63:0]  length_bits;
  logic [63:0]  hits;
  logic [63:0]  narrowed;
  logic         result_valid;
  logic [5:0]   result_queue;
  logic [1:0]   held_priority;
  logic         load_self;
  logic         load_result;
  logic         drop_result;
  logic         load_scan;
  logic [63:0]  written;
  logic         written_valid;
  logic [5:0]   written_slot;
  logic [63:0]  written_next;
  logic [63:0]  above;
  logic [5:0]   notice_pointer;
  logic         notice_pending;
  logic [5:0]   notice_pending_slot;
  logic [2:0]   credits;
  logic         capture;
  logic [5:0]   capture_slot;

  // Pick the lowest free slot of the preferred class, or of the classes after
  // it. Each class is searched on its own, so the preferred class only steers
  // the last selection.
  function automatic pick_t pick(input logic [63:0] map, input logic [1:0] preferred);
    pick_t result;
    logic [1:0] slot_class;
    logic [3:0] found;
    logic [3:0] lowest [4];
    for (int c = 0; c < 4; c++) begin
      found[c] = 1'b0;
      lowest[c] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (map[4*i + c]) begin
          found[c] = 1'b1;
          lowest[c] = 4'(i);
        end
      end
    end
    result = '0;
    for (int step = 3; step >= 0; step--) begin
      slot_class = preferred + 2'(step);
      if (found[slot_class]) begin
        result.valid = 1'b1;
        result.slot = {lowest[slot_class], slot_class};
      end
    end
    return result;
  endfunction

  // Keep the free map; a slot returns after its drain
  assign released = free_valid ? 64'd1 << free_slot : 64'd0;
  assign available = free_map | released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= SLOT_MASK;
    end else begin
      free_map <= available & ~(slot_take ? 64'd1 << slot_number : 64'd0);
    end
  end

  // Register the next slot, with and without a take this cycle
  assign wanted_class = steer_valid ? steer_class : alloc_class;
  assign pick_stay = pick(available, wanted_class);
  assign pick_after_take = pick(available & ~(64'd1 << slot_number), wanted_class);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= 1'b0;
      slot_number <= 6'd0;
      alloc_class <= 2'd0;
    end else begin
      alloc_class <= wanted_class;
      if (slot_take) begin
        slot_ready <= pick_after_take.valid;
        slot_number <= pick_after_take.slot;
      end else begin
        slot_ready <= pick_stay.valid;
        slot_number <= pick_stay.slot;
      end
    end
  end

  // Count the slots that are free or closed and not yet drained, which are
  // the slots that no open bundle holds
  assign spare_next = spare_count + 7'(close_commit) - 7'(slot_take);

  // Compare before the late commit signals pick the result. The counts include
  // this cycle's commit, since the next segment of a queue whose bundle has just
  // closed must not see the slots as exhausted.
  always_comb begin
    case ({close_commit, slot_take})
      2'b10: begin
        short_next = spare_count < 7'd5;
        exhausted_next = 1'b0;
      end
      2'b01: begin
        short_next = spare_count < 7'd7;
        exhausted_next = spare_count == 7'd1;
      end
      default: begin
        short_next = spare_count < 7'd6;
        exhausted_next = spare_count == 7'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= 7'(BUNDLE_SLOTS);
      slots_exhausted <= 1'b0;
      early_short <= 1'b0;
    end else begin
      spare_count <= spare_next;
      slots_exhausted <= exhausted_next;
      early_short <= short_next;
    end
  end

  // Count the open bundles that could close early, in three registered steps
  // Queues that fill in phase reach 168 bytes or nine ends together, rounds before
  // they all close at once, whether or not slots are short at that time. Bundles
  // marked by a flush or an idle expiry close anyway and are left out.
  localparam logic [7:0] EARLY_BYTES = 8'd168;
  localparam logic [3:0] EARLY_ENDS = 4'd9;

  for (genvar q = 0; q < 64; q++) begin : g_past
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        past_flags[q] <= 1'b0;
      end else begin
        past_flags[q] <= open_flags[q] && !must_flags[q] &&
            ((lengths[8*q +: 8] >= EARLY_BYTES) || (end_counts[4*q +: 4] >= EARLY_ENDS));
      end
    end
  end

  function automatic logic [3:0] count_group(input logic [7:0] flags);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(flags[i]);
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      past_groups <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        past_groups[g] <= count_group(past_flags[8*g +: 8]);
      end
    end
  end

  always_comb begin
    past_total = 7'd0;
    for (int g = 0; g < 8; g++) begin
      past_total = past_total + 7'(past_groups[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_phase <= 1'b0;
    end else begin
      early_phase <= past_total >= 7'd6;
    end
  end

  // Allow an early close while fewer than six slots are spare or at least six open
  // bundles could close early, and not within 12 cycles of any close, so that early
  // closes never add to a burst of closes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_timer <= 4'd0;
    end else if (close_commit) begin
      early_timer <= 4'd11;
    end else if (early_timer != 4'd0) begin
      early_timer <= early_timer - 4'd1;
    end
  end

  assign early_allowed = (early_short || early_phase) && early_timer == 4'd0;

  // Remember a segment that waits on its own bundle or on a forced close
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      self_pending <= 1'b0;
      forced_pending <= 1'b0;
    end else begin
      self_pending <= self_close_valid || (self_pending && !load_self);
      forced_pending <= forced_need || (forced_pending && !load_result && !drop_result);
    end
  end

  always_ff @(posedge clk) begin
    if (self_close_valid) begin
      self_queue <= self_close_queue;
      self_slot <= self_close_slot;
    end
  end

  // Search the fullest open bundle one length bit per cycle, from the top bit.
  // Each bit is taken from the lengths a cycle ahead of its test, which is
  // exact because no segment commits while a segment waits for this close.
  assign next_select = search_active ? search_select >> 1 : 8'h80;

  for (genvar q = 0; q < 64; q++) begin : g_search
    always_ff @(posedge clk) begin
      length_bits[q] <= |(lengths[8*q +: 8] & next_select);
    end
  end

  assign hits = candidates & length_bits;
  assign narrowed = hits != 64'd0 ? hits : candidates;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_active <= 1'b0;
      search_finish <= 1'b0;
      search_select <= 8'h80;
      result_valid <= 1'b0;
    end else if (search_active) begin
      search_select <= search_select >> 1;
      if (search_select[0]) begin
        search_active <= 1'b0;
        search_finish <= 1'b1;
      end
    end else if (search_finish) begin
      search_finish <= 1'b0;
      result_valid <= candidates != 64'd0;
    end else begin
      if (load_result || drop_result) begin
        result_valid <= 1'b0;
      end
      if (!result_valid && forced_pending && slots_exhausted) begin
        search_active <= 1'b1;
        search_select <= 8'h80;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidates <= search_active ? narrowed : open_flags;
  end

  always_ff @(posedge clk) begin
    if (search_finish) begin
      result_queue <= 6'd0;
      for (int q = 63; q >= 0; q--) begin
        if (candidates[q]) begin
          result_queue <= 6'(q);
        end
      end
    end
  end

  // Scan one queue per cycle for bundles that must close
  assign scan_must = open_flags[scan_pointer] && must_flags[scan_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= 6'd0;
    end else if (!scan_must || load_scan) begin
      scan_pointer <= scan_pointer + 6'd1;
    end
  end

  // Load the most urgent request: the own bundle of a waiting segment, then a forced close, then the scan
  assign held_priority = !request_valid || request_take ? 2'd0 :
      request_forced ? 2'd2 : request_check_flags ? 2'd1 : 2'd3;
  assign load_self = self_pending && held_priority < 2'd3;
  assign load_result = !load_self && result_valid && slots_exhausted && held_priority < 2'd2;
  assign drop_result = result_valid && !slots_exhausted;
  assign load_scan = !load_self && !load_result && scan_must && held_priority == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= load_self || load_result || load_scan || held_priority != 2'd0;
    end
  end

  // Mark the kind of the loaded request; at most one load is high
  always_ff @(posedge clk) begin
    if (load_self || load_result || load_scan) begin
      request_queue <= load_self ? self_queue : load_result ? result_queue : scan_pointer;
      request_slot <= self_slot;
      request_check_flags <= load_scan;
      request_check_slot <= load_self;
      request_forced <= load_result;
    end
  end

  // Mark written bundles and pick the next one after the last noticed slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= header_written;
    end
  end

  always_ff @(posedge clk) begin
    written_slot <= header_written_slot;
  end

  assign written_next = (written & ~(notice_read_grant ? 64'd1 << notice_read_slot : 64'd0)) |
      (written_valid ? 64'd1 << written_slot : 64'd0);
  assign above = written_next & ~((64'd1 << notice_pointer) - 64'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 64'd0;
      notice_pending <= 1'b0;
      notice_pointer <= 6'd0;
    end else begin
      written <= written_next;
      notice_pending <= written_next != 64'd0;
      if (notice_read_grant) begin
        notice_pointer <= notice_read_slot + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    notice_pending_slot <= 6'd0;
    for (int s = 63; s >= 0; s--) begin
      if (above != 64'd0 ? above[s] : written_next[s]) begin
        notice_pending_slot <= 6'(s);
      end
    end
  end

  // Read the header row when a credit is free, and send the notice the cycle after
  assign notice_read = notice_pending && credits != 3'd0;
  assign notice_read_slot = notice_pending_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
      capture <= 1'b0;
      notice_valid <= 1'b0;
      event_forced_close <= 1'b0;
    end else begin
      credits <= credits + 3'(notice_credit) - 3'(notice_read_grant);
      capture <= notice_read_grant;
      notice_valid <= capture;
      event_forced_close <= forced_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (notice_read_grant) begin
      capture_slot <= notice_read_slot;
    end
    if (capture) begin
      notice_slot <= capture_slot;
      notice_queue <= header_fields[capture_slot[1:0]][5:0];
      notice_seq <= header_fields[capture_slot[1:0]][13:6];
    end
  end

endmodule
