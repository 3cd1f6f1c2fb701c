// Free address cache

module hbp_sched_free (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // West pins
  input  logic        free_valid,
  output logic        free_ready,
  input  logic [22:0] free_addr,

  // Lists that hold one address, and two, by pseudo-channel and bank group
  output logic [15:0] list_filled,
  output logic [15:0] list_deep,

  // Registered address pop for a notice
  input  logic        pop_request,
  input  logic [3:0]  pop_list,
  output logic        pop_accept,
  output logic [18:0] pop_addr
);

  localparam int PENDING = 2;

  logic        input_valid;
  logic        input_ready_seen;
  logic [22:0] input_addr;
  logic        accepted;
  logic [22:0] pending_addr [PENDING];
  logic [0:0]  pending_write;
  logic [0:0]  pending_read;
  logic [1:0]  pending_count;
  logic [1:0]  pending_next;
  logic [22:0] store_addr;
  logic [3:0]  store_list;
  logic        store_wanted;
  logic [2:0]  coming [16];
  logic [15:0] one_free;
  logic [15:0] two_free;
  logic        offer_known;
  logic        offer_fits;
  logic        store;
  logic        pop_turn;
  logic [3:0]  head [16];
  logic [3:0]  tail [16];
  logic [4:0]  count [16];
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [12:0] unused_bits;

  // Register the west pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready_seen <= 1'b0;
    end else begin
      input_valid <= free_valid;
      input_ready_seen <= free_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_addr <= free_addr;
  end

  assign accepted = input_valid && input_ready_seen;

  // Hold accepted addresses until their list takes them
  for (genvar i = 0; i < PENDING; i++) begin : g_pending
    logic        gated_clock;
    logic [22:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (accepted && pending_write == 1'(i)),
      .test_enable(scan_en),
      .gated_clk  (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= input_addr;
    end

    assign pending_addr[i] = value;
  end

  assign store_addr = pending_addr[pending_read];
  assign store_list = store_addr[22:19];
  assign store_wanted = pending_count != 2'd0;

  // Share the single port, alternating when both wait
  assign pop_accept = pop_request && !(store_wanted && !pop_turn);
  assign store = store_wanted && !pop_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_turn <= 1'b1;
    end else if (pop_request && store_wanted) begin
      pop_turn <= !pop_accept;
    end
  end

  // Count the pending entries
  assign pending_next = pending_count + 2'(accepted) - 2'(store);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_read <= '0;
      pending_count <= '0;
    end else begin
      if (accepted) begin
        pending_write <= pending_write + 1'b1;
      end
      if (store) begin
        pending_read <= pending_read + 1'b1;
      end
      pending_count <= pending_next;
    end
  end

  // Count the words each list can still take, after its pending addresses
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      coming[l] = 3'(accepted && input_addr[22:19] == 4'(l));
      for (int i = 0; i < PENDING; i++) begin
        coming[l] = coming[l] + 3'(2'(i) < pending_count && pending_addr[1'(pending_read + 1'(i))][22:19] == 4'(l));
      end
      one_free[l] = 6'(count[l]) + 6'(coming[l]) < 6'd16;
      two_free[l] = 6'(count[l]) + 6'(coming[l]) < 6'd15;
    end
  end

  // Know the offered address while no transfer can have changed it
  assign offer_known = input_valid && !accepted && !free_ready;
  assign offer_fits = offer_known && one_free[input_addr[22:19]];

  // Raise ready only when every address that can arrive has a word in its list
  // Ready is registered, so it cannot wait for the offered address. It rises
  // while every list has room for whatever comes, and otherwise only for a
  // known offer whose list has room, so that an address for a full list never
  // holds back one for another list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ready <= 1'b0;
    end else begin
      free_ready <= 3'(pending_next) + 3'(free_ready) < 3'(PENDING) &&
                    ((free_ready ? &two_free : &one_free) || offer_fits);
    end
  end

  // Keep head, tail and count of each list
  for (genvar l = 0; l < 16; l++) begin : g_list
    logic pushed;
    logic popped;

    assign pushed = store && store_list == 4'(l);
    assign popped = pop_accept && pop_list == 4'(l);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[l] <= '0;
        tail[l] <= '0;
        count[l] <= '0;
      end else begin
        if (pushed) begin
          tail[l] <= tail[l] + 4'd1;
        end
        if (popped) begin
          head[l] <= head[l] + 4'd1;
        end
        count[l] <= count[l] + 5'(pushed) - 5'(popped);
      end
    end

    assign list_filled[l] = count[l] != 5'd0;
    assign list_deep[l] = count[l] > 5'd1;
  end

  // Address the lists in the macro, sixteen words each
  assign chip_enable = store || pop_accept;
  assign write_enable = store;
  assign address = store ? {store_list, tail[store_list]} : {pop_list, head[pop_list]};

  sram_sched u_cache (
    .clk         (clk),
    .chip_enable (chip_enable),
    .write_enable(write_enable),
    .address     (address),
    .write_data  ({13'd0, store_addr[18:0]}),
    .read_data   ({unused_bits, pop_addr})
  );

endmodule
