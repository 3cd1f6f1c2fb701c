// Bundle notices and address assignment

module hbp_sched_notice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Lane notices
  input  logic [3:0]  notice_valid,
  input  logic [23:0] notice_slot,
  input  logic [23:0] notice_queue,
  input  logic [31:0] notice_seq,
  output logic [3:0]  notice_credit,

  // Free address cache
  input  logic [15:0] list_filled,
  input  logic [15:0] list_deep,
  output logic        pop_request,
  output logic [3:0]  pop_list,
  input  logic        pop_accept,
  input  logic [18:0] pop_addr,

  // Write queue fill
  input  logic [2:0]  write_count [4],
  output logic [3:0]  push_valid,
  output logic [20:0] push_addr,
  output logic [1:0]  push_lane,
  output logic [5:0]  push_slot,
  output logic [5:0]  push_queue,
  output logic [7:0]  push_seq,

  output logic        event_free_empty
);

  localparam int QUEUE_DEPTH = 4;

  logic [3:0]  input_valid;
  logic [19:0] input_notice [4];
  logic [19:0] entry [4][QUEUE_DEPTH];
  logic [1:0]  write_pointer [4];
  logic [1:0]  read_pointer [4];
  logic [2:0]  fill [4];
  logic        taken;
  logic [3:0]  waiting;
  logic [15:0] filled;
  logic [3:0]  room;
  logic [15:0] usable;
  logic [3:0]  home_filled;
  logic [3:0]  home_open;
  logic [3:0]  servable;
  logic        choose;
  logic [3:0]  lane_select;
  logic [1:0]  lane;
  logic [1:0]  lane_pointer;
  logic [1:0]  home_group;
  logic [1:0]  group_pointer [4];
  logic [15:0] list_select;
  logic [3:0]  order;
  logic [3:0]  order_pointer;
  logic        rotated;
  logic [1:0]  request_lane;
  logic        assigned;
  logic [1:0]  assigned_pc;
  logic [1:0]  assigned_group;
  logic [1:0]  assigned_lane;
  logic [19:0] assigned_notice;

  // Register the lane notices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= notice_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      input_notice[l] <= {notice_seq[8*l +: 8], notice_queue[6*l +: 6], notice_slot[6*l +: 6]};
    end
  end

  // Queue four notices per lane, as many as the lane has credits
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic popped;

    assign popped = taken && request_lane == 2'(l);

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic        gated_clock;
      logic [19:0] value;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (input_valid[l] && write_pointer[l] == 2'(i)),
        .test_enable(scan_en),
        .gated_clk  (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        value <= input_notice[l];
      end

      assign entry[l][i] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[l] <= '0;
        read_pointer[l] <= '0;
        fill[l] <= '0;
      end else begin
        if (input_valid[l]) begin
          write_pointer[l] <= write_pointer[l] + 2'd1;
        end
        if (popped) begin
          read_pointer[l] <= read_pointer[l] + 2'd1;
        end
        fill[l] <= fill[l] + 3'(input_valid[l]) - 3'(popped);
      end
    end

    // Leave out the notice that the request takes in this cycle
    assign waiting[l] = fill[l] > 3'(popped);
  end

  // Leave out the address that the request takes in this cycle
  assign taken = pop_accept;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      filled[k] = taken && pop_list == 4'(k) ? list_deep[k] : list_filled[k];
    end
  end

  // Count the request and the assignment still on their way into a write queue
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      room[p] = 3'(write_count[p]) + 3'(pop_request && pop_list[3:2] == 2'(p)) +
                3'(assigned && assigned_pc == 2'(p)) < 3'd4;
    end
  end

  // Find the lanes that can be served
  // A lane takes the addresses of its own pseudo-channel, and those of the
  // others only while its own has none. Writes of one lane are spaced by its
  // drain anyway, so a pseudo-channel fed by one lane never holds a write back
  // for another lane's drain.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      usable[k] = filled[{k[1:0], k[3:2]}] && room[k[1:0]];
    end
    for (int l = 0; l < 4; l++) begin
      home_filled[l] = |filled[4*l +: 4];
      home_open[l] = home_filled[l] && room[l];
      servable[l] = waiting[l] && (home_open[l] || (!home_filled[l] && |usable));
    end
  end

  // Choose the next request while none waits for the macro
  assign choose = (!pop_request || taken) && |servable;

  // Take the lanes in turn
  always_comb begin
    lane_select = '0;
    for (int k = 3; k >= 0; k--) begin
      if (servable[2'(lane_pointer + 2'(k))]) begin
        lane_select = 4'd1 << 2'(lane_pointer + 2'(k));
      end
    end
  end

  always_comb begin
    lane = '0;
    for (int l = 0; l < 4; l++) begin
      if (lane_select[l]) begin
        lane = 2'(l);
      end
    end
  end

  // Turn over the bank groups of the lane's own pseudo-channel
  always_comb begin
    home_group = '0;
    for (int k = 3; k >= 0; k--) begin
      if (filled[{lane, 2'(group_pointer[lane] + 2'(k))}]) begin
        home_group = 2'(group_pointer[lane] + 2'(k));
      end
    end
  end

  // Otherwise take the lists in turn, pseudo-channel first
  always_comb begin
    list_select = '0;
    for (int k = 15; k >= 0; k--) begin
      if (usable[4'(order_pointer + 4'(k))]) begin
        list_select = 16'd1 << 4'(order_pointer + 4'(k));
      end
    end
  end

  assign rotated = !home_open[lane];

  always_comb begin
    order = '0;
    for (int k = 0; k < 16; k++) begin
      if (list_select[k]) begin
        order = 4'(k);
      end
    end
    if (home_open[lane]) begin
      order = {home_group, lane};
    end
  end

  // Register the request, so that the macro's address comes from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_request <= 1'b0;
    end else if (choose) begin
      pop_request <= 1'b1;
    end else if (taken) begin
      pop_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      pop_list <= {order[1:0], order[3:2]};
      request_lane <= lane;
    end
  end

  // Advance the turns past a choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pointer <= '0;
      order_pointer <= '0;
      for (int p = 0; p < 4; p++) begin
        group_pointer[p] <= '0;
      end
    end else if (choose) begin
      lane_pointer <= lane + 2'd1;
      if (rotated) begin
        order_pointer <= order + 4'd1;
      end
      group_pointer[order[1:0]] <= order[3:2] + 2'd1;
    end
  end

  // Return a notice credit as the notice leaves its queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_credit <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        notice_credit[l] <= taken && request_lane == 2'(l);
      end
    end
  end

  // Join the popped address to its notice in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assigned <= 1'b0;
    end else begin
      assigned <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      assigned_pc <= pop_list[3:2];
      assigned_group <= pop_list[1:0];
      assigned_lane <= request_lane;
      assigned_notice <= entry[request_lane][read_pointer[request_lane]];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      push_valid[p] = assigned && assigned_pc == 2'(p);
    end
  end

  assign push_addr = {assigned_group, pop_addr};
  assign push_lane = assigned_lane;
  assign push_slot = assigned_notice[5:0];
  assign push_queue = assigned_notice[11:6];
  assign push_seq = assigned_notice[19:12];

  // Flag a notice that waits while every pseudo-channel with room has empty lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_free_empty <= 1'b0;
    end else begin
      event_free_empty <= |waiting && !(|usable) && |room;
    end
  end

endmodule
