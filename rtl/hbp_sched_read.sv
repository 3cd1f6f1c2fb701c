// Read request lists

module hbp_sched_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // West pins, one request interface per lane
  input  logic [3:0]  rd_valid,
  output logic [3:0]  rd_ready,
  input  logic [91:0] rd_addr,
  input  logic [23:0] rd_queue,

  // Read grant of each lane
  input  logic [3:0]  pop,

  // Oldest request of each lane
  output logic [3:0]  head_valid,
  output logic [22:0] head_addr [4],
  output logic [5:0]  head_queue [4]
);

  localparam int STAGE = 2;
  localparam int LIST = 64;

  logic [3:0]  input_valid;
  logic [3:0]  input_ready_seen;
  logic [28:0] input_request [4];
  logic [3:0]  accepted;
  logic [28:0] stage [4][STAGE];
  logic [0:0]  stage_write [4];
  logic [0:0]  stage_read [4];
  logic [1:0]  stage_count [4];
  logic [1:0]  stage_next [4];
  logic [5:0]  list_write [4];
  logic [5:0]  list_read [4];
  logic [6:0]  list_count [4];
  logic [6:0]  total [4];
  logic [6:0]  total_next [4];
  logic [3:0]  granted;
  logic [3:0]  refill_wanted;
  logic [3:0]  store_wanted;
  logic [3:0]  refill_select;
  logic [3:0]  store_select;
  logic [1:0]  store_pointer;
  logic        refill;
  logic        store;
  logic [1:0]  lane;
  logic        fill_valid;
  logic [1:0]  fill_lane;
  logic [3:0]  arriving;
  logic [3:0]  next_valid;
  logic        chip_enable;
  logic [7:0]  address;
  logic [28:0] read_data;
  logic [2:0]  unused_bits;

  // Register the west pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
      input_ready_seen <= '0;
      granted <= '0;
    end else begin
      input_valid <= rd_valid;
      input_ready_seen <= rd_ready;
      granted <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      input_request[l] <= {rd_queue[6*l +: 6], rd_addr[23*l +: 23]};
    end
  end

  assign accepted = input_valid & input_ready_seen;

  // Choose one access of the macro: a refill of head or next first, else a store in turn
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      refill_wanted[l] = 2'(head_valid[l]) + 2'(next_valid[l]) + 2'(arriving[l]) < 2'd2 && list_count[l] != 7'd0;
      store_wanted[l] = stage_count[l] != 2'd0;
    end
  end

  always_comb begin
    refill_select = '0;
    for (int l = 3; l >= 0; l--) begin
      if (refill_wanted[l]) begin
        refill_select = 4'd1 << l;
      end
    end
  end

  always_comb begin
    store_select = '0;
    for (int k = 3; k >= 0; k--) begin
      if (store_wanted[2'(store_pointer + 2'(k))]) begin
        store_select = 4'd1 << 2'(store_pointer + 2'(k));
      end
    end
  end

  assign refill = |refill_wanted;
  assign store = !refill && |store_wanted;

  always_comb begin
    lane = '0;
    for (int l = 0; l < 4; l++) begin
      if (refill ? refill_select[l] : store_select[l]) begin
        lane = 2'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_pointer <= '0;
    end else if (store) begin
      store_pointer <= lane + 2'd1;
    end
  end

  // Keep each lane's stage, list and total
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        stored;
    logic        refilled;
    logic        next_clock;
    logic [28:0] next_value;
    logic [28:0] head_value;
    logic        head_load;

    assign stored = store && lane == 2'(l);
    assign refilled = refill && lane == 2'(l);

    for (genvar i = 0; i < STAGE; i++) begin : g_stage
      logic        gated_clock;
      logic [28:0] value;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (accepted[l] && stage_write[l] == 1'(i)),
        .test_enable(scan_en),
        .gated_clk  (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        value <= input_request[l];
      end

      assign stage[l][i] = value;
    end

    assign stage_next[l] = stage_count[l] + 2'(accepted[l]) - 2'(stored);
    assign total_next[l] = total[l] + 7'(accepted[l]) - 7'(granted[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_write[l] <= '0;
        stage_read[l] <= '0;
        stage_count[l] <= '0;
        list_write[l] <= '0;
        list_read[l] <= '0;
        list_count[l] <= '0;
        total[l] <= '0;
      end else begin
        if (accepted[l]) begin
          stage_write[l] <= stage_write[l] + 1'b1;
        end
        if (stored) begin
          stage_read[l] <= stage_read[l] + 1'b1;
          list_write[l] <= list_write[l] + 6'd1;
        end
        if (refilled) begin
          list_read[l] <= list_read[l] + 6'd1;
        end
        stage_count[l] <= stage_next[l];
        list_count[l] <= list_count[l] + 7'(stored) - 7'(refilled);
        total[l] <= total_next[l];
      end
    end

    // Raise ready only with room for the request in the input register and the next one
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_ready[l] <= 1'b0;
      end else begin
        rd_ready[l] <= 3'(stage_next[l]) + 3'(rd_ready[l]) < 3'(STAGE) && 8'(total_next[l]) + 8'(rd_ready[l]) < 8'(LIST);
      end
    end

    // Fill the head, and the next request behind it, from the macro
    // The next request moves up in the cycle of the head's grant, so the
    // lane's following read can be granted two cycles after it.
    assign arriving[l] = fill_valid && fill_lane == 2'(l);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[l] <= 1'b0;
        next_valid[l] <= 1'b0;
      end else if (pop[l]) begin
        head_valid[l] <= next_valid[l] || arriving[l];
        next_valid[l] <= next_valid[l] && arriving[l];
      end else begin
        head_valid[l] <= head_valid[l] || arriving[l];
        next_valid[l] <= next_valid[l] || (head_valid[l] && arriving[l]);
      end
    end

    clock_gate u_next_gate (
      .clk        (clk),
      .enable     (arriving[l] && head_valid[l]),
      .test_enable(scan_en),
      .gated_clk  (next_clock)
    );

    always_ff @(posedge next_clock) begin
      next_value <= read_data;
    end

    // Select the head's source early; only the load waits for the grant
    assign head_load = pop[l] ? next_valid[l] || arriving[l] : !head_valid[l] && arriving[l];

    always_ff @(posedge clk) begin
      if (head_load) begin
        head_value <= next_valid[l] ? next_value : read_data;
      end
    end

    assign head_addr[l] = head_value[22:0];
    assign head_queue[l] = head_value[28:23];
  end

  // Track the refill read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= refill;
    end
  end

  always_ff @(posedge clk) begin
    fill_lane <= lane;
  end

  // Address each lane's list of 64 in the macro
  assign chip_enable = refill || store;
  assign address = store ? {lane, list_write[lane]} : {lane, list_read[lane]};

  sram_sched u_lists (
    .clk         (clk),
    .chip_enable (chip_enable),
    .write_enable(store),
    .address     (address),
    .write_data  ({3'd0, stage[lane][stage_read[lane]]}),
    .read_data   ({unused_bits, read_data})
  );

endmodule
