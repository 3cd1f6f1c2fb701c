// Bundle packer lane

module hbp_lane #(
  parameter int BUNDLE_SLOTS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // West ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_bytes,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_queue,

  // West egress
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [3:0]   out_bytes,
  output logic         out_sop,
  output logic         out_eop,
  output logic [5:0]   out_queue,

  // Configuration and events
  input  logic         cfg_enable,
  input  logic         cfg_flush,
  input  logic [15:0]  cfg_idle_cycles,
  output logic         event_in_segment,
  output logic         event_out_segment,
  output logic         event_forced_close,

  // Notices to the scheduler
  output logic         notice_valid,
  output logic [5:0]   notice_slot,
  output logic [5:0]   notice_queue,
  output logic [7:0]   notice_seq,
  input  logic         notice_credit,

  // Drain
  input  logic         drain_grant_valid,
  input  logic [5:0]   drain_grant_slot,
  input  logic [1:0]   drain_grant_pc,
  output logic         drain_valid,
  output logic [255:0] drain_data,
  output logic         drain_last,
  output logic [1:0]   drain_pc,

  // Read return
  input  logic         read_grant_valid,
  input  logic [5:0]   read_grant_queue,
  input  logic         return_valid,
  input  logic [255:0] return_data,
  input  logic         return_last,
  input  logic [3:0]   return_buffer,
  output logic         return_release
);

  // Registered inputs
  logic         lane_rst_n;
  logic         enable;
  logic         flush;
  logic [15:0]  idle_cycles;
  logic         credit;
  logic         grant_valid;
  logic [5:0]   grant_slot;
  logic [1:0]   grant_pc;
  logic         read_valid;
  logic [5:0]   read_queue;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [3:0]   beat_buffer;

  // Ingress to packer
  logic         head_valid;
  logic [4:0]   head_index;
  logic [5:0]   head_queue;
  logic [3:0]   head_bytes;
  logic         head_sop;
  logic         head_eop;
  logic         issue;
  logic         retire;
  logic         squash;
  logic [4:0]   data_index;
  logic [127:0] segment_data;
  logic         flush_ready;
  logic         flush_apply;

  // Packer to queue table
  logic [5:0]   table_read_queue;
  logic         table_open;
  logic         table_must;
  logic [5:0]   table_slot;
  logic [7:0]   table_length;
  logic [7:0]   table_sequence;
  logic [3:0]   table_ends;
  logic         table_start;
  logic [5:0]   list_queue;
  logic [63:0]  list_select;
  logic [87:0]  end_list;
  logic         table_busy;
  logic         commit_valid;
  logic [5:0]   commit_queue;
  logic         commit_open;
  logic [5:0]   commit_slot;
  logic [7:0]   commit_length;
  logic [7:0]   commit_sequence;
  logic [3:0]   commit_ends;
  logic         commit_start;
  logic         commit_push;
  logic [3:0]   commit_end_index;
  logic [7:0]   commit_end;
  logic [63:0]  open_flags;
  logic [63:0]  must_flags;
  logic [511:0] lengths;
  logic [255:0] end_counts;

  // Packer to slot manager
  logic         slot_ready;
  logic [5:0]   slot_number;
  logic         slots_exhausted;
  logic         slot_take;
  logic         steer_valid;
  logic [1:0]   steer_class;
  logic         close_commit;
  logic         forced_commit;
  logic         early_allowed;
  logic         self_close_valid;
  logic [5:0]   self_close_queue;
  logic [5:0]   self_close_slot;
  logic         forced_need;
  logic         request_valid;
  logic [5:0]   request_queue;
  logic         request_check_flags;
  logic         request_check_slot;
  logic [5:0]   request_slot;
  logic         request_forced;
  logic         request_take;

  // Packer to staging
  logic [3:0]   row_room;
  logic         header_room;
  logic         reserve_row;
  logic [1:0]   reserve_bank;
  logic         reserve_second;
  logic         reserve_header;
  logic [1:0]   next_row_valid;
  logic [1:0]   next_row_high;
  logic [1:0]   row_valid;
  logic [1:0]   row_high;
  logic [7:0]   row_address [2];
  logic [127:0] row_data [2];
  logic         header_valid;
  logic [5:0]   header_slot;
  logic [122:0] header_data;

  // Staging, drain and notices
  logic         header_written;
  logic [5:0]   header_written_slot;
  logic         notice_read;
  logic [5:0]   notice_read_slot;
  logic         notice_read_grant;
  logic [13:0]  header_fields [4];
  logic [3:0]   bank_read;
  logic [7:0]   read_address;
  logic [127:0] bank_data [4];
  logic         free_valid;
  logic [5:0]   free_slot;

  // Register the reset once and fan it out from that flop
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // Register configuration, credits and grants
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      flush <= 1'b0;
      credit <= 1'b0;
      grant_valid <= 1'b0;
      read_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      flush <= cfg_flush;
      credit <= notice_credit;
      grant_valid <= drain_grant_valid;
      read_valid <= read_grant_valid;
      beat_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    enable <= cfg_enable;
    idle_cycles <= cfg_idle_cycles;
    grant_slot <= drain_grant_slot;
    grant_pc <= drain_grant_pc;
    read_queue <= read_grant_queue;
  end

  // Hold return beats in the east input register
  always_ff @(posedge clk) begin
    beat_data <= return_data;
    beat_last <= return_last;
    beat_buffer <= return_buffer;
  end

  // Take queue and sequence of a header row read back for its notice
  for (genvar b = 0; b < 4; b++) begin : g_header_fields
    assign header_fields[b] = bank_data[b][13:0];
  end

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  hbp_ingress u_ingress (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_bytes        (in_bytes),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_queue        (in_queue),
    .enable          (enable),
    .flush           (flush),
    .event_in_segment(event_in_segment),
    .head_valid      (head_valid),
    .head_index      (head_index),
    .head_queue      (head_queue),
    .head_bytes      (head_bytes),
    .head_sop        (head_sop),
    .head_eop        (head_eop),
    .issue           (issue),
    .retire          (retire),
    .squash          (squash),
    .data_index      (data_index),
    .data            (segment_data),
    .flush_ready     (flush_ready),
    .flush_apply     (flush_apply)
  );

  hbp_packer u_packer (
    .clk                 (clk),
    .rst_n               (lane_rst_n),
    .head_valid          (head_valid),
    .head_index          (head_index),
    .head_queue          (head_queue),
    .head_bytes          (head_bytes),
    .head_sop            (head_sop),
    .head_eop            (head_eop),
    .issue               (issue),
    .retire              (retire),
    .squash              (squash),
    .data_index          (data_index),
    .data                (segment_data),
    .flush_ready         (flush_ready),
    .flush_apply         (flush_apply),
    .request_valid       (request_valid),
    .request_queue       (request_queue),
    .request_check_flags (request_check_flags),
    .request_check_slot  (request_check_slot),
    .request_slot        (request_slot),
    .request_forced      (request_forced),
    .request_take        (request_take),
    .table_read_queue    (table_read_queue),
    .table_open          (table_open),
    .table_must          (table_must),
    .table_slot          (table_slot),
    .table_length        (table_length),
    .table_sequence      (table_sequence),
    .table_ends          (table_ends),
    .table_start         (table_start),
    .list_queue          (list_queue),
    .list_select         (list_select),
    .list                (end_list),
    .table_busy          (table_busy),
    .commit_valid        (commit_valid),
    .commit_queue        (commit_queue),
    .commit_open         (commit_open),
    .commit_slot         (commit_slot),
    .commit_length       (commit_length),
    .commit_sequence     (commit_sequence),
    .commit_ends         (commit_ends),
    .commit_start        (commit_start),
    .commit_push         (commit_push),
    .commit_end_index    (commit_end_index),
    .commit_end          (commit_end),
    .slot_ready          (slot_ready),
    .slot_number         (slot_number),
    .slots_exhausted     (slots_exhausted),
    .slot_take           (slot_take),
    .steer_valid         (steer_valid),
    .steer_class         (steer_class),
    .close_commit        (close_commit),
    .forced_commit       (forced_commit),
    .early_allowed       (early_allowed),
    .self_close_valid    (self_close_valid),
    .self_close_queue    (self_close_queue),
    .self_close_slot     (self_close_slot),
    .forced_need         (forced_need),
    .row_room            (row_room),
    .header_room         (header_room),
    .reserve_row         (reserve_row),
    .reserve_bank        (reserve_bank),
    .reserve_second      (reserve_second),
    .reserve_header      (reserve_header),
    .next_row_valid      (next_row_valid),
    .next_row_high       (next_row_high),
    .row_valid           (row_valid),
    .row_high            (row_high),
    .row_address         (row_address),
    .row_data            (row_data),
    .header_valid        (header_valid),
    .header_slot         (header_slot),
    .header_data         (header_data)
  );

  hbp_queue_table u_table (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .read_queue      (table_read_queue),
    .read_open       (table_open),
    .read_must       (table_must),
    .read_slot       (table_slot),
    .read_length     (table_length),
    .read_sequence   (table_sequence),
    .read_ends       (table_ends),
    .read_start      (table_start),
    .list_queue      (list_queue),
    .list_select     (list_select),
    .list            (end_list),
    .commit_valid    (commit_valid),
    .commit_queue    (commit_queue),
    .commit_open     (commit_open),
    .commit_slot     (commit_slot),
    .commit_length   (commit_length),
    .commit_sequence (commit_sequence),
    .commit_ends     (commit_ends),
    .commit_start    (commit_start),
    .commit_push     (commit_push),
    .commit_end_index(commit_end_index),
    .commit_end      (commit_end),
    .busy            (table_busy),
    .flush_apply     (flush_apply),
    .idle_cycles     (idle_cycles),
    .open_flags      (open_flags),
    .must_flags      (must_flags),
    .lengths         (lengths),
    .end_counts      (end_counts)
  );

  hbp_slots #(
    .BUNDLE_SLOTS(BUNDLE_SLOTS)
  ) u_slots (
    .clk                 (clk),
    .rst_n               (lane_rst_n),
    .slot_ready          (slot_ready),
    .slot_number         (slot_number),
    .slots_exhausted     (slots_exhausted),
    .slot_take           (slot_take),
    .steer_valid         (steer_valid),
    .steer_class         (steer_class),
    .close_commit        (close_commit),
    .forced_commit       (forced_commit),
    .early_allowed       (early_allowed),
    .self_close_valid    (self_close_valid),
    .self_close_queue    (self_close_queue),
    .self_close_slot     (self_close_slot),
    .forced_need         (forced_need),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .open_flags          (open_flags),
    .must_flags          (must_flags),
    .lengths             (lengths),
    .end_counts          (end_counts),
    .request_valid       (request_valid),
    .request_queue       (request_queue),
    .request_check_flags (request_check_flags),
    .request_check_slot  (request_check_slot),
    .request_slot        (request_slot),
    .request_forced      (request_forced),
    .request_take        (request_take),
    .header_written      (header_written),
    .header_written_slot (header_written_slot),
    .notice_read         (notice_read),
    .notice_read_slot    (notice_read_slot),
    .notice_read_grant   (notice_read_grant),
    .header_fields       (header_fields),
    .notice_credit       (credit),
    .notice_valid        (notice_valid),
    .notice_slot         (notice_slot),
    .notice_queue        (notice_queue),
    .notice_seq          (notice_seq),
    .event_forced_close  (event_forced_close)
  );

  hbp_staging u_staging (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .scan_en            (scan_en),
    .reserve_row        (reserve_row),
    .reserve_bank       (reserve_bank),
    .reserve_second     (reserve_second),
    .reserve_header     (reserve_header),
    .row_room           (row_room),
    .header_room        (header_room),
    .next_row_valid     (next_row_valid),
    .next_row_high      (next_row_high),
    .row_valid          (row_valid),
    .row_high           (row_high),
    .row_address        (row_address),
    .row_data           (row_data),
    .header_valid       (header_valid),
    .header_slot        (header_slot),
    .header_data        (header_data),
    .header_written     (header_written),
    .header_written_slot(header_written_slot),
    .notice_read        (notice_read),
    .notice_read_slot   (notice_read_slot),
    .notice_read_grant  (notice_read_grant),
    .bank_read          (bank_read),
    .read_address       (read_address),
    .bank_data          (bank_data)
  );

  hbp_drain u_drain (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .grant_valid (grant_valid),
    .grant_slot  (grant_slot),
    .grant_pc    (grant_pc),
    .bank_read   (bank_read),
    .read_address(read_address),
    .bank_data   (bank_data),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .drain_pc    (drain_pc),
    .free_valid  (free_valid),
    .free_slot   (free_slot)
  );

  hbp_unpack u_unpack (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .read_grant_valid (read_valid),
    .read_grant_queue (read_queue),
    .return_valid     (beat_valid),
    .return_data      (beat_data),
    .return_last      (beat_last),
    .return_buffer    (beat_buffer),
    .return_release   (return_release),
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
