// Bundle command scheduler

module hbp_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Read requests
  input  logic [3:0]  rd_valid,
  output logic [3:0]  rd_ready,
  input  logic [91:0] rd_addr,
  input  logic [23:0] rd_queue,

  // Free addresses
  input  logic        free_valid,
  output logic        free_ready,
  input  logic [22:0] free_addr,

  // Write completions
  output logic        wdone_valid,
  input  logic        wdone_ready,
  output logic [22:0] wdone_addr,
  output logic [1:0]  wdone_lane,
  output logic [5:0]  wdone_queue,
  output logic [7:0]  wdone_seq,

  // Lanes
  input  logic [3:0]  notice_valid,
  input  logic [23:0] notice_slot,
  input  logic [23:0] notice_queue,
  input  logic [31:0] notice_seq,
  output logic [3:0]  notice_credit,
  output logic [3:0]  drain_grant_valid,
  output logic [23:0] drain_grant_slot,
  output logic [7:0]  drain_grant_pc,
  output logic [3:0]  read_grant_valid,
  output logic [23:0] read_grant_queue,
  input  logic [3:0]  return_release,

  // Pseudo-channel commands
  output logic [3:0]  cmd_valid,
  output logic [3:0]  cmd_write,
  output logic [83:0] cmd_addr,
  output logic [23:0] cmd_tag,
  input  logic [3:0]  cmd_credit,

  input  logic        cfg_enable,
  output logic        event_write_done,
  output logic        event_read_command,
  output logic        event_free_empty
);

  logic        reset_n;
  logic        enable;
  logic [3:0]  command_return;
  logic [3:0]  buffer_return;
  logic [15:0] list_filled;
  logic [15:0] list_deep;
  logic        pop_request;
  logic [3:0]  pop_list;
  logic        pop_accept;
  logic [18:0] pop_addr;
  logic [3:0]  push_valid;
  logic [20:0] push_addr;
  logic [1:0]  push_lane;
  logic [5:0]  push_slot;
  logic [5:0]  push_queue;
  logic [7:0]  push_seq;
  logic [2:0]  write_count [4];
  logic [3:0]  write_valid;
  logic [20:0] write_addr [4];
  logic [1:0]  write_lane [4];
  logic [5:0]  write_slot [4];
  logic [5:0]  write_queue [4];
  logic [7:0]  write_seq [4];
  logic [3:0]  write_bank [4];
  logic [3:0]  read_valid;
  logic [22:0] read_addr [4];
  logic [5:0]  read_queue [4];
  logic [1:0]  read_channel [4];
  logic [3:0]  read_bank [4];
  logic [3:0]  channel_open;
  logic [15:0] bank_open [4];
  logic [3:0]  turnaround_open;
  logic [3:0]  port_open;
  logic [3:0]  drain_open;
  logic [3:0]  buffer_open;
  logic        completion_room;
  logic [7:0]  eligible;
  logic [3:0]  prefer_write;
  logic [3:0]  channel_grant;
  logic [3:0]  choose_write;
  logic [3:0]  read_select [4];
  logic [3:0]  read_grant;
  logic        last_valid;
  logic        last_write;
  logic [1:0]  last_channel;
  logic        done_valid;
  logic [22:0] done_addr;
  logic [1:0]  done_lane;
  logic [5:0]  done_queue;
  logic [7:0]  done_seq;

  // Register the reset and the inputs from the slice
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      command_return <= '0;
      buffer_return <= '0;
    end else begin
      enable <= cfg_enable;
      command_return <= cmd_credit;
      buffer_return <= return_release;
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // Free address cache
  hbp_sched_free u_free (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .free_valid   (free_valid),
    .free_ready   (free_ready),
    .free_addr    (free_addr),
    .list_filled  (list_filled),
    .list_deep    (list_deep),
    .pop_request  (pop_request),
    .pop_list     (pop_list),
    .pop_accept   (pop_accept),
    .pop_addr     (pop_addr)
  );

  // Notices and address assignment
  hbp_sched_notice u_notice (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .notice_valid    (notice_valid),
    .notice_slot     (notice_slot),
    .notice_queue    (notice_queue),
    .notice_seq      (notice_seq),
    .notice_credit   (notice_credit),
    .list_filled     (list_filled),
    .list_deep       (list_deep),
    .pop_request     (pop_request),
    .pop_list        (pop_list),
    .pop_accept      (pop_accept),
    .pop_addr        (pop_addr),
    .write_count     (write_count),
    .push_valid      (push_valid),
    .push_addr       (push_addr),
    .push_lane       (push_lane),
    .push_slot       (push_slot),
    .push_queue      (push_queue),
    .push_seq        (push_seq),
    .event_free_empty(event_free_empty)
  );

  // Write queue of each pseudo-channel
  for (genvar p = 0; p < 4; p++) begin : g_write
    hbp_sched_write_queue u_queue (
      .clk       (clk),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .push_valid(push_valid[p]),
      .push_addr (push_addr),
      .push_lane (push_lane),
      .push_slot (push_slot),
      .push_queue(push_queue),
      .push_seq  (push_seq),
      .pop       (channel_grant[p] && choose_write[p]),
      .count     (write_count[p]),
      .head_valid(write_valid[p]),
      .head_addr (write_addr[p]),
      .head_lane (write_lane[p]),
      .head_slot (write_slot[p]),
      .head_queue(write_queue[p]),
      .head_seq  (write_seq[p])
    );

    assign write_bank[p] = write_addr[p][20:17];
  end

  // Read lists
  hbp_sched_read u_read (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_addr   (rd_addr),
    .rd_queue  (rd_queue),
    .pop       (read_grant),
    .head_valid(read_valid),
    .head_addr (read_addr),
    .head_queue(read_queue)
  );

  for (genvar l = 0; l < 4; l++) begin : g_read
    assign read_channel[l] = read_addr[l][22:21];
    assign read_bank[l] = read_addr[l][20:17];
  end

  // Timers and credits
  hbp_sched_timers u_timers (
    .clk            (clk),
    .rst_n          (reset_n),
    .channel_grant  (channel_grant),
    .choose_write   (choose_write),
    .read_select    (read_select),
    .read_grant     (read_grant),
    .read_bank      (read_bank),
    .write_bank     (write_bank),
    .write_lane     (write_lane),
    .command_return (command_return),
    .buffer_return  (buffer_return),
    .channel_open   (channel_open),
    .bank_open      (bank_open),
    .turnaround_open(turnaround_open),
    .port_open      (port_open),
    .drain_open     (drain_open),
    .buffer_open    (buffer_open)
  );

  // Eligibility
  hbp_sched_eligible u_eligible (
    .clk            (clk),
    .rst_n          (reset_n),
    .read_valid     (read_valid),
    .read_channel   (read_channel),
    .read_bank      (read_bank),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_lane     (write_lane),
    .channel_open   (channel_open),
    .bank_open      (bank_open),
    .turnaround_open(turnaround_open),
    .port_open      (port_open),
    .drain_open     (drain_open),
    .buffer_open    (buffer_open),
    .completion_room(completion_room),
    .channel_grant  (channel_grant),
    .choose_write   (choose_write),
    .read_grant     (read_grant),
    .drain_grant_valid(drain_grant_valid),
    .drain_grant_pc (drain_grant_pc),
    .last_valid     (last_valid),
    .last_write     (last_write),
    .last_channel   (last_channel),
    .eligible       (eligible),
    .prefer_write   (prefer_write)
  );

  // Pick
  hbp_sched_pick u_pick (
    .clk            (clk),
    .rst_n          (reset_n),
    .eligible       (eligible),
    .enable         (enable),
    .completion_room(completion_room),
    .prefer_write   (prefer_write),
    .read_channel   (read_channel),
    .write_lane     (write_lane),
    .channel_grant  (channel_grant),
    .choose_write   (choose_write),
    .read_select    (read_select),
    .read_grant     (read_grant),
    .last_valid     (last_valid),
    .last_write     (last_write),
    .last_channel   (last_channel)
  );

  // Commands and lane grants
  hbp_sched_command u_command (
    .clk               (clk),
    .rst_n             (reset_n),
    .channel_grant     (channel_grant),
    .choose_write      (choose_write),
    .read_select       (read_select),
    .read_grant        (read_grant),
    .read_addr         (read_addr),
    .read_queue        (read_queue),
    .write_addr        (write_addr),
    .write_lane        (write_lane),
    .write_slot        (write_slot),
    .write_queue       (write_queue),
    .write_seq         (write_seq),
    .cmd_valid         (cmd_valid),
    .cmd_write         (cmd_write),
    .cmd_addr          (cmd_addr),
    .cmd_tag           (cmd_tag),
    .drain_grant_valid (drain_grant_valid),
    .drain_grant_slot  (drain_grant_slot),
    .drain_grant_pc    (drain_grant_pc),
    .read_grant_valid  (read_grant_valid),
    .read_grant_queue  (read_grant_queue),
    .event_read_command(event_read_command),
    .done_valid        (done_valid),
    .done_addr         (done_addr),
    .done_lane         (done_lane),
    .done_queue        (done_queue),
    .done_seq          (done_seq)
  );

  // Write completions
  hbp_sched_completion u_completion (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .write_grant     (|(channel_grant & choose_write)),
    .done_valid      (done_valid),
    .done_addr       (done_addr),
    .done_lane       (done_lane),
    .done_queue      (done_queue),
    .done_seq        (done_seq),
    .wdone_valid     (wdone_valid),
    .wdone_ready     (wdone_ready),
    .wdone_addr      (wdone_addr),
    .wdone_lane      (wdone_lane),
    .wdone_queue     (wdone_queue),
    .wdone_seq       (wdone_seq),
    .event_write_done(event_write_done),
    .completion_room (completion_room)
  );

endmodule
