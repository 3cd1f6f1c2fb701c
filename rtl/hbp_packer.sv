// Segment packer pipeline

module hbp_packer (
  input  logic         clk,
  input  logic         rst_n,

  // Ingress skid
  input  logic         head_valid,
  input  logic [4:0]   head_index,
  input  logic [5:0]   head_queue,
  input  logic [3:0]   head_bytes,
  input  logic         head_sop,
  input  logic         head_eop,
  output logic         issue,
  output logic         retire,
  output logic         squash,
  output logic [4:0]   data_index,
  input  logic [127:0] data,
  input  logic         flush_ready,
  output logic         flush_apply,

  // Close requests
  input  logic         request_valid,
  input  logic [5:0]   request_queue,
  input  logic         request_check_flags,
  input  logic         request_check_slot,
  input  logic [5:0]   request_slot,
  input  logic         request_forced,
  output logic         request_take,

  // Queue table
  output logic [5:0]   table_read_queue,
  input  logic         table_open,
  input  logic         table_must,
  input  logic [5:0]   table_slot,
  input  logic [7:0]   table_length,
  input  logic [7:0]   table_sequence,
  input  logic [3:0]   table_ends,
  input  logic         table_start,
  output logic [5:0]   list_queue,
  output logic [63:0]  list_select,
  input  logic [87:0]  list,
  input  logic         table_busy,
  output logic         commit_valid,
  output logic [5:0]   commit_queue,
  output logic         commit_open,
  output logic [5:0]   commit_slot,
  output logic [7:0]   commit_length,
  output logic [7:0]   commit_sequence,
  output logic [3:0]   commit_ends,
  output logic         commit_start,
  output logic         commit_push,
  output logic [3:0]   commit_end_index,
  output logic [7:0]   commit_end,

  // Slot manager
  input  logic         slot_ready,
  input  logic [5:0]   slot_number,
  input  logic         slots_exhausted,
  output logic         slot_take,
  output logic         steer_valid,
  output logic [1:0]   steer_class,
  output logic         close_commit,
  output logic         forced_commit,
  input  logic         early_allowed,
  output logic         self_close_valid,
  output logic [5:0]   self_close_queue,
  output logic [5:0]   self_close_slot,
  output logic         forced_need,

  // Staging reservations
  input  logic [3:0]   row_room,
  input  logic         header_room,
  output logic         reserve_row,
  output logic [1:0]   reserve_bank,
  output logic         reserve_second,
  output logic         reserve_header,

  // Staging writes, one row port for even banks and one for odd banks
  output logic [1:0]   next_row_valid,
  output logic [1:0]   next_row_high,
  output logic [1:0]   row_valid,
  output logic [1:0]   row_high,
  output logic [7:0]   row_address [2],
  output logic [127:0] row_data [2],
  output logic         header_valid,
  output logic [5:0]   header_slot,
  output logic [122:0] header_data
);

  // Issue stage
  logic         close_first;
  logic         take_close;
  logic         take_segment;
  logic [5:0]   issue_queue;
  logic [4:0]   issue_size;

  // Table stage registers
  logic         p1_valid;
  logic         p1_segment;
  logic         p1_check_flags;
  logic         p1_check_slot;
  logic [5:0]   p1_request_slot;
  logic         slot_match;
  logic         p1_forced;
  logic [5:0]   p1_queue;
  logic [4:0]   p1_index;
  logic [3:0]   p1_bytes;
  logic         p1_sop;
  logic         p1_eop;
  logic         p1_same;
  logic [63:0]  p1_select;
  logic         p1_table_open;
  logic         p1_table_must;
  logic [5:0]   p1_table_slot;
  logic [7:0]   p1_table_length;
  logic [7:0]   p1_table_sequence;
  logic [3:0]   p1_table_ends;
  logic         p1_table_start;
  logic         p1_table_complete;
  logic         p1_table_reach;

  // State after the last table-stage operation
  logic         forward_open;
  logic         forward_must;
  logic [5:0]   forward_slot;
  logic [7:0]   forward_length;
  logic [7:0]   forward_sequence;
  logic [3:0]   forward_ends;
  logic         forward_start;
  logic         forward_opening;
  logic         forward_complete;
  logic         forward_reach;

  // Table stage decisions
  logic [4:0]   size;
  logic         state_open;
  logic         state_must;
  logic [5:0]   state_slot;
  logic [7:0]   state_length;
  logic [7:0]   state_sequence;
  logic [3:0]   state_ends;
  logic         state_start;
  logic [3:0]   low;
  logic         opening;
  logic         complete;
  logic         reach;
  logic         early;
  logic         close_after;
  logic         append_write;
  logic         close_now;
  logic         closing;
  logic         row_write;
  logic         second_write;
  logic [1:0]   row_group;
  logic [1:0]   next_group;
  logic [1:0]   forward_bank;
  logic [1:0]   forward_next_bank;
  logic [1:0]   table_bank;
  logic [1:0]   table_next_bank;
  logic [1:0]   bank;
  logic         second_high;
  logic         bank_room;
  logic         second_room;
  logic [7:0]   sum;
  logic [7:0]   last_byte;
  logic [3:0]   end_sum;
  logic         new_open;
  logic         new_must;
  logic [5:0]   new_slot;
  logic [7:0]   new_length;
  logic [7:0]   new_sequence;
  logic [3:0]   new_ends;
  logic         new_start;
  logic         push;
  logic         squash_slot;
  logic         go;
  logic [3:0]   rotate_amount;
  logic [15:0]  below_low;
  logic [15:0]  mask;
  logic [15:0]  mask_keep;
  logic [1:0]   port_write;
  logic [1:0]   port_high;
  logic [15:0]  port_mask [2];
  logic [1:0]   port_group [2];
  logic [127:0] stage1;
  logic         append_header;
  logic [7:0]   header_length;
  logic [3:0]   header_ends;
  logic [3:0]   kept_ends;
  logic [10:0]  kept_mask;
  logic [87:0]  end_offsets;
  logic [7:0]   last_end;

  // Merge stage registers
  logic         p2_valid;
  logic         p2_write_residue;
  logic [1:0]   p2_write_row;
  logic [1:0]   p2_high;
  logic         p2_header_valid;
  logic [5:0]   p2_queue;
  logic [127:0] p2_data;
  logic [1:0]   p2_rotate;
  logic [15:0]  p2_mask [2];
  logic [15:0]  p2_mask_keep;
  logic         p2_bypass;
  logic [7:0]   p2_address [2];
  logic [122:0] p2_header;
  logic [5:0]   p2_slot;

  // Merge stage
  logic [127:0] stage2;
  logic [127:0] residue_read;
  logic [127:0] residue;
  logic [127:0] merged_row [2];
  logic [127:0] merged_residue;
  logic [127:0] bypass_data;

  // The segment brings the bundle above 224 bytes, where a 16-byte segment may no
  // longer fit, or to 12 packet ends; the length is compared with a bound that the
  // segment alone sets, so no sum follows the table read
  function automatic logic completes(input logic [7:0] length, input logic [3:0] ends, input logic [4:0] bytes,
                                     input logic eop);
    return length >= 8'd225 - 8'(bytes) || ends == (eop ? 4'd11 : 4'd12);
  endfunction

  // The segment brings the bundle to 168 bytes or nine packet ends, enough for an early close
  function automatic logic reaches(input logic [7:0] length, input logic [3:0] ends, input logic [4:0] bytes,
                                   input logic eop);
    return length >= 8'd168 - 8'(bytes) || ends >= (eop ? 4'd8 : 4'd9);
  endfunction

  // The residue overflows into a row; a count of 16 is held as a length of 16k
  function automatic logic overflows(input logic [3:0] low_bytes, input logic [4:0] bytes);
    return low_bytes == 4'd0 || 5'(low_bytes) + bytes > 5'd16;
  endfunction

  // Bank of the row that the next write goes to
  function automatic logic [1:0] bank_of(input logic [5:0] length, input logic [1:0] slot);
    return length[5:4] + 2'(length[3:0] != 4'd0) + slot;
  endfunction

  // Rotate bytes towards higher lanes by 0 to 3 places
  function automatic logic [127:0] rotate_fine(input logic [127:0] value, input logic [1:0] amount);
    case (amount)
      2'd0: return value;
      2'd1: return {value[119:0], value[127:120]};
      2'd2: return {value[111:0], value[127:112]};
      default: return {value[103:0], value[127:104]};
    endcase
  endfunction

  // Rotate bytes towards higher lanes by 0, 4, 8 or 12 places
  function automatic logic [127:0] rotate_coarse(input logic [127:0] value, input logic [1:0] amount);
    case (amount)
      2'd0: return value;
      2'd1: return {value[95:0], value[127:96]};
      2'd2: return {value[63:0], value[127:64]};
      default: return {value[31:0], value[127:32]};
    endcase
  endfunction

  // Choose the next operation; close requests go first
  assign close_first = request_valid;
  assign take_close = close_first && !flush_ready;
  assign take_segment = head_valid && !flush_ready && !close_first;
  assign issue_queue = close_first ? request_queue : head_queue;
  assign issue_size = {head_bytes == 4'd0, head_bytes};
  assign table_read_queue = issue_queue;
  assign issue = take_segment && !squash;
  assign request_take = take_close && !squash;

  // Hold a flush until the segments before it are committed
  assign flush_apply = flush_ready && !p1_valid && !table_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= (take_close || take_segment) && !squash;
    end
  end

  always_ff @(posedge clk) begin
    p1_segment <= take_segment;
    p1_check_flags <= request_check_flags;
    p1_check_slot <= request_check_slot;
    p1_request_slot <= request_slot;
    p1_forced <= request_forced;
    p1_queue <= issue_queue;
    p1_index <= head_index;
    p1_bytes <= head_bytes;
    p1_sop <= head_sop;
    p1_eop <= head_eop;
    p1_same <= p1_valid && p1_queue == issue_queue;
    p1_select <= 64'd1 << issue_queue;
    p1_table_open <= table_open;
    p1_table_must <= table_must;
    p1_table_slot <= table_slot;
    p1_table_length <= table_length;
    p1_table_sequence <= table_sequence;
    p1_table_ends <= table_ends;
    p1_table_start <= table_start;
    p1_table_complete <= completes(table_length, table_ends, issue_size, head_eop);
    p1_table_reach <= reaches(table_length, table_ends, issue_size, head_eop);
  end

  // Take the state of the operation just before when it was on the same queue
  assign size = {p1_bytes == 4'd0, p1_bytes};
  assign state_open = p1_same ? forward_open : p1_table_open;
  assign state_must = p1_same ? forward_must : p1_table_must;
  assign state_slot = p1_same ? forward_slot : p1_table_slot;
  assign state_length = p1_same ? forward_length : p1_table_length;
  assign state_sequence = p1_same ? forward_sequence : p1_table_sequence;
  assign state_ends = p1_same ? forward_ends : p1_table_ends;
  assign state_start = p1_same ? forward_start : p1_table_start;
  assign low = state_length[3:0];

  // Decide whether the segment opens a new bundle; every segment fits an open
  // bundle, so only a bundle marked for closing is closed first
  assign opening = p1_segment && (p1_same ? forward_opening : !p1_table_open || p1_table_must);
  assign slot_match = p1_same ? forward_slot == p1_request_slot : p1_table_slot == p1_request_slot;
  assign close_now = !p1_segment && state_open && (!p1_check_flags || state_must) && (!p1_check_slot || slot_match);

  // Close the bundle with the segment that fills it, or early while few slots are left
  assign complete = p1_same ? forward_complete : p1_table_complete;
  assign reach = p1_same ? forward_reach : p1_table_reach;
  assign early = !complete && reach && early_allowed;
  assign close_after = p1_segment && !opening && (complete || early);
  assign closing = (opening && state_open) || close_now || close_after;

  // Write a row when the residue overflows, and the last row at a close; a
  // segment that overflows and closes writes both rows, into adjacent banks
  assign append_write = p1_same ? overflows(forward_length[3:0], size) : overflows(p1_table_length[3:0], size);
  assign row_write = p1_segment ? (opening ? state_open : append_write || close_after) : close_now;
  assign second_write = close_after && append_write;
  assign forward_bank = bank_of(forward_length[5:0], forward_slot[1:0]);
  assign forward_next_bank = forward_bank + 2'd1;
  assign table_bank = bank_of(p1_table_length[5:0], p1_table_slot[1:0]);
  assign table_next_bank = table_bank + 2'd1;
  assign bank = p1_same ? forward_bank : table_bank;
  assign second_high = p1_same ? forward_next_bank[1] : table_next_bank[1];
  assign bank_room = p1_same ? row_room[forward_bank] : row_room[table_bank];
  assign second_room = p1_same ? row_room[forward_next_bank] : row_room[table_next_bank];
  assign row_group = 2'((9'(state_length) + 9'd15) >> 6);
  assign next_group = 2'((9'(state_length) + 9'd31) >> 6);

  // Compute the queue state after the operation
  assign sum = state_length + 8'(size);
  assign last_byte = sum - 8'd1;
  assign end_sum = state_ends + 4'(p1_eop);

  always_comb begin
    if (p1_segment) begin
      new_open = !close_after;
      new_must = 1'b0;
      new_length = opening ? 8'(size) : sum;
      new_ends = opening ? 4'(p1_eop) : end_sum;
      new_slot = opening ? slot_number : state_slot;
      new_start = opening ? p1_sop : state_start;
    end else begin
      new_open = state_open && !close_now;
      new_must = state_must && !close_now;
      new_length = state_length;
      new_ends = state_ends;
      new_slot = state_slot;
      new_start = state_start;
    end
  end

  assign new_sequence = state_sequence + 8'(closing);

  // Store every end but a twelfth, which is always the last payload byte;
  // stale entries of an earlier bundle are masked when the header is built
  assign push = p1_segment && p1_eop && (opening || state_ends != 4'd11);

  always_ff @(posedge clk) begin
    forward_open <= new_open;
    forward_must <= new_must;
    forward_slot <= new_slot;
    forward_length <= new_length;
    forward_sequence <= new_sequence;
    forward_ends <= new_ends;
    forward_start <= new_start;
    forward_opening <= !new_open || new_must;
    forward_complete <= completes(new_length, new_ends, issue_size, head_eop);
    forward_reach <= reaches(new_length, new_ends, issue_size, head_eop);
  end

  // Retry the operation when a slot, bank buffer or header entry is missing
  assign squash_slot = opening && !slot_ready;
  assign squash = p1_valid && (squash_slot || (row_write && !bank_room) || (second_write && !second_room) ||
      (closing && !header_room));
  assign go = p1_valid && !squash;

  // Report the commit
  assign retire = go && p1_segment;
  assign commit_valid = go && (p1_segment || close_now);
  assign commit_queue = p1_queue;
  assign commit_open = new_open;
  assign commit_slot = new_slot;
  assign commit_length = new_length;
  assign commit_sequence = new_sequence;
  assign commit_ends = new_ends;
  assign commit_start = new_start;
  assign commit_push = push;
  assign commit_end_index = opening ? 4'd0 : state_ends;
  assign commit_end = new_length - 8'd1;
  assign slot_take = go && opening;
  assign close_commit = go && closing;
  assign forced_commit = go && close_now && p1_forced;
  assign reserve_row = go && row_write;
  assign reserve_bank = bank;
  assign reserve_second = go && second_write;
  assign reserve_header = go && closing;

  // Steer the next new bundle to the class of the bank that this segment's
  // queue writes at its next turn, whose own first row then lands one bank
  // later, so that queues next to each other in round robin keep to different
  // banks; a squashed segment steers the same way again
  assign steer_valid = p1_valid && p1_segment;
  assign steer_class = (opening ? slot_number[1:0] : bank) + 2'd1;

  // Ask to close the queue's own bundle, or the fullest one when no slot can come back.
  // The own close names the bundle's slot, since the segment may find a slot and
  // close that bundle itself before the request comes round.
  assign self_close_valid = p1_valid && squash_slot && state_open;
  assign self_close_queue = p1_queue;
  assign self_close_slot = state_slot;
  assign forced_need = p1_valid && squash_slot && !state_open && slots_exhausted;

  // Read the residue one stage ahead of the merge
  assign data_index = p1_index;
  assign rotate_amount = p1_segment && !opening ? low : 4'd0;
  assign stage1 = rotate_fine(data, rotate_amount[1:0]);

  // Select residue bytes below the residue count
  assign below_low = low == 4'd0 ? 16'hFFFF : (16'd1 << low) - 16'd1;
  assign mask = !p1_segment ? 16'hFFFF : (opening ? {16{state_open}} : below_low);
  assign mask_keep = p1_segment && !opening && !append_write ? below_low : 16'd0;

  // Send the first row to the port of its bank's parity and the second, which
  // is the rotated segment alone, to the other port
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic first_here;

    assign first_here = bank[0] == 1'(p);
    assign port_write[p] = first_here ? row_write : second_write;
    assign port_high[p] = first_here ? bank[1] : second_high;
    assign port_mask[p] = first_here ? mask : 16'd0;
    assign port_group[p] = first_here ? row_group : next_group;
  end

  // Build the header of a closing bundle; a bundle that its own segment closes
  // includes that segment, whose end is not yet in the list
  assign list_queue = p1_queue;
  assign list_select = p1_select;
  assign append_header = p1_segment && !opening;
  assign header_length = append_header ? sum : state_length;
  assign header_ends = append_header ? end_sum : state_ends;
  assign kept_ends = header_ends > 4'd11 ? 4'd11 : header_ends;
  assign kept_mask = 11'((12'd1 << kept_ends) - 12'd1);

  for (genvar k = 0; k < 11; k++) begin : g_end
    logic own_end;

    assign own_end = append_header && p1_eop && state_ends == 4'(k);
    assign end_offsets[8*k +: 8] = !kept_mask[k] ? 8'd0 : own_end ? last_byte : list[8*k +: 8];
  end

  assign last_end = header_ends == 4'd12 ? header_length - 8'd1 : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= go && (p1_segment || close_now);
    end
  end

  always_ff @(posedge clk) begin
    p2_write_residue <= p1_segment;
    p2_write_row <= port_write;
    p2_high <= port_high;
    p2_header_valid <= closing;
    p2_queue <= p1_queue;
    p2_data <= stage1;
    p2_rotate <= rotate_amount[3:2];
    p2_mask[0] <= port_mask[0];
    p2_mask[1] <= port_mask[1];
    p2_mask_keep <= mask_keep;
    p2_bypass <= p2_valid && p2_write_residue && p2_queue == p1_queue;
    p2_address[0] <= {state_slot, port_group[0]};
    p2_address[1] <= {state_slot, port_group[1]};
    p2_header <= {last_end, end_offsets, header_ends, state_start, header_length, state_sequence, p1_queue};
    p2_slot <= state_slot;
  end

  // Residue halves, read in the table stage and written in the merge stage
  sram_residue u_residue_low (
    .clk          (clk),
    .read_enable  (p1_valid),
    .read_address (p1_queue),
    .read_data    (residue_read[63:0]),
    .write_enable (p2_valid && p2_write_residue),
    .write_address(p2_queue),
    .write_data   (merged_residue[63:0])
  );

  sram_residue u_residue_high (
    .clk          (clk),
    .read_enable  (p1_valid),
    .read_address (p1_queue),
    .read_data    (residue_read[127:64]),
    .write_enable (p2_valid && p2_write_residue),
    .write_address(p2_queue),
    .write_data   (merged_residue[127:64])
  );

  // Merge; the previous residue comes from the bypass when its write is still in flight
  assign stage2 = rotate_coarse(p2_data, p2_rotate);
  assign residue = p2_bypass ? bypass_data : residue_read;

  for (genvar j = 0; j < 16; j++) begin : g_merge
    assign merged_row[0][8*j +: 8] = p2_mask[0][j] ? residue[8*j +: 8] : stage2[8*j +: 8];
    assign merged_row[1][8*j +: 8] = p2_mask[1][j] ? residue[8*j +: 8] : stage2[8*j +: 8];
    assign merged_residue[8*j +: 8] = p2_mask_keep[j] ? residue[8*j +: 8] : stage2[8*j +: 8];
  end

  always_ff @(posedge clk) begin
    bypass_data <= merged_residue;
  end

  // Register the rows for the staging banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 2'b00;
    end else begin
      row_valid <= {2{p2_valid}} & p2_write_row;
    end
  end

  always_ff @(posedge clk) begin
    row_high <= p2_high;
    row_address[0] <= p2_address[0];
    row_address[1] <= p2_address[1];
    row_data[0] <= merged_row[0];
    row_data[1] <= merged_row[1];
  end

  assign next_row_valid = {2{p2_valid}} & p2_write_row;
  assign next_row_high = p2_high;
  assign header_valid = p2_valid && p2_header_valid;
  assign header_slot = p2_slot;
  assign header_data = p2_header;

endmodule
