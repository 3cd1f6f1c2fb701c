// Crossbar between lanes and pseudo-channel ports

module hbp_xbar (
  input  logic          clk,
  input  logic          rst_n,

  // Lane drain beats
  input  logic [3:0]    drain_valid,
  input  logic [1023:0] drain_data,
  input  logic [3:0]    drain_last,
  input  logic [7:0]    drain_pc,

  // Lane return beats
  output logic [3:0]    return_valid,
  output logic [1023:0] return_data,
  output logic [3:0]    return_last,
  output logic [15:0]   return_buffer,
  input  logic [3:0]    return_release,

  // Scheduler commands
  input  logic [3:0]    cmd_valid,
  input  logic [3:0]    cmd_write,
  input  logic [83:0]   cmd_addr,
  input  logic [23:0]   cmd_tag,
  output logic [3:0]    cmd_credit,

  // Pseudo-channel ports
  output logic [3:0]    port_cmd_valid,
  output logic [3:0]    port_cmd_write,
  output logic [83:0]   port_cmd_addr,
  output logic [23:0]   port_cmd_tag,
  input  logic [3:0]    port_cmd_credit,
  output logic [3:0]    port_wvalid,
  output logic [1023:0] port_wdata,
  output logic [3:0]    port_wlast,
  input  logic [3:0]    port_rvalid,
  output logic [3:0]    port_rready,
  input  logic [1023:0] port_rdata,
  input  logic [3:0]    port_rlast,
  input  logic [23:0]   port_rtag
);

  localparam int LANES = 4;
  localparam int PORTS = 4;
  localparam int BEAT_BITS = 256;
  localparam logic [4:0] RETURN_BUFFERS = 5'd16;

  // Encode a one-hot port, bit 0 gives index 0
  function automatic logic [1:0] port_index(input logic [3:1] one_hot);
    port_index = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  logic reset_n;

  // Command path
  logic [3:0]  column_cmd_valid;
  logic [3:0]  column_cmd_write;
  logic [83:0] column_cmd_addr;
  logic [23:0] column_cmd_tag;
  logic [3:0]  port_credit;

  // Drain path, routes indexed [lane][port]
  logic [LANES-1:0][BEAT_BITS-1:0] column_drain_data;
  logic [LANES-1:0]                column_drain_last;
  logic [LANES-1:0][PORTS-1:0]     drain_route;
  logic [PORTS-1:0]                write_valid_next;
  logic [PORTS-1:0]                write_last_next;
  logic [PORTS-1:0][BEAT_BITS-1:0] write_data_next;

  // Return port register and skid entry, used in turn, indexed [port][entry]
  logic [PORTS-1:0][1:0]                entry_valid;
  logic [PORTS-1:0][1:0][BEAT_BITS-1:0] entry_data;
  logic [PORTS-1:0][1:0]                entry_last;
  logic [PORTS-1:0][1:0][5:0]           entry_tag;
  logic [PORTS-1:0][1:0]                entry_valid_next;
  logic [PORTS-1:0]                     write_entry;
  logic [PORTS-1:0]                     read_entry;
  logic [PORTS-1:0]                     arrive;

  // Oldest beat of each port
  logic [PORTS-1:0]                head_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0] head_data;
  logic [PORTS-1:0]                head_last;
  logic [PORTS-1:0][5:0]           head_tag;
  logic [PORTS-1:0]                head_first;

  // Lane selection, indexed [lane][port]
  logic [LANES-1:0][PORTS-1:0]     owner;
  logic [PORTS-1:0]                dropping;
  logic [LANES-1:0][1:0]           turn;
  logic [LANES-1:0]                lane_busy;
  logic [LANES-1:0][PORTS-1:0]     lane_match;
  logic [LANES-1:0][PORTS-1:0]     request;
  logic [LANES-1:0][PORTS-1:0]     request_in_turn;
  logic [LANES-1:0][PORTS-1:0]     grant;
  logic [LANES-1:0][PORTS-1:0]     forward;
  logic [PORTS-1:0]                drop_start;
  logic [PORTS-1:0]                pop;

  // Return buffer credits
  logic [LANES-1:0][4:0]           credit;
  logic [LANES-1:0]                credit_available;
  logic [LANES-1:0]                release_seen;
  logic [LANES-1:0][4:0]           credit_kept;
  logic [LANES-1:0][4:0]           credit_taken;

  // The A1 stepping taps this per-lane drop event for its sticky status bits.
  (* keep *) logic [LANES-1:0]     no_credit_return;

  // Lane return registers
  logic [LANES-1:0]                return_valid_next;
  logic [LANES-1:0]                return_last_next;
  logic [LANES-1:0][BEAT_BITS-1:0] return_data_next;
  logic [LANES-1:0][3:0]           return_buffer_next;

  // Register the reset once
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Command valids, column then port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_cmd_valid <= '0;
      port_cmd_valid   <= '0;
    end else begin
      column_cmd_valid <= cmd_valid;
      port_cmd_valid   <= column_cmd_valid;
    end
  end

  // Command fields
  always_ff @(posedge clk) begin
    column_cmd_write <= cmd_write;
    column_cmd_addr  <= cmd_addr;
    column_cmd_tag   <= cmd_tag;
    port_cmd_write   <= column_cmd_write;
    port_cmd_addr    <= column_cmd_addr;
    port_cmd_tag     <= column_cmd_tag;
  end

  // Command credits, port then column
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_credit <= '0;
      cmd_credit  <= '0;
    end else begin
      port_credit <= port_cmd_credit;
      cmd_credit  <= port_credit;
    end
  end

  // Decode the port of each drain beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_route <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int port = 0; port < PORTS; port++) begin
          drain_route[lane][port] <= drain_valid[lane] && drain_pc[2*lane +: 2] == 2'(port);
        end
      end
    end
  end

  // Drain beats on the lane side
  always_ff @(posedge clk) begin
    column_drain_data <= drain_data;
    column_drain_last <= drain_last;
  end

  // Select the draining lane of each port
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      write_valid_next[port] = 1'b0;
      write_last_next[port]  = 1'b0;
      write_data_next[port]  = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        write_valid_next[port] = write_valid_next[port] | drain_route[lane][port];
        write_last_next[port]  = write_last_next[port] | (drain_route[lane][port] & column_drain_last[lane]);
        write_data_next[port]  = write_data_next[port] | (column_drain_data[lane] & {BEAT_BITS{drain_route[lane][port]}});
      end
    end
  end

  // Port write valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_wvalid <= '0;
    end else begin
      port_wvalid <= write_valid_next;
    end
  end

  // Port write beat
  always_ff @(posedge clk) begin
    port_wdata <= write_data_next;
    port_wlast <= write_last_next;
  end

  // Read the older entry
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      head_valid[port] = entry_valid[port][read_entry[port]];
      head_data[port]  = entry_data[port][read_entry[port]];
      head_last[port]  = entry_last[port][read_entry[port]];
      head_tag[port]   = entry_tag[port][read_entry[port]];
    end
  end

  // Find bundle starts
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      head_first[port] = head_valid[port] & ~dropping[port];
      for (int lane = 0; lane < LANES; lane++) begin
        head_first[port] = head_first[port] & ~owner[lane][port];
      end
    end
  end

  // Check lane state
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_available[lane] = credit[lane] != 5'd0;
      lane_busy[lane]        = |owner[lane];
    end
  end

  // Decode the lane of each head beat
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < PORTS; port++) begin
        lane_match[lane][port] = head_tag[port][5:4] == 2'(lane);
      end
    end
  end

  // Drop a bundle whose lane has no credit
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      drop_start[port] = head_first[port] & ~credit_available[head_tag[port][5:4]];
    end
  end

  // Detect drops per lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      no_credit_return[lane] = |(drop_start & lane_match[lane]);
    end
  end

  // Request free lanes with credit
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[lane] = head_first & lane_match[lane] & {PORTS{credit_available[lane] & ~lane_busy[lane]}};
    end
  end

  // Grant in turn from the port after the last one
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_in_turn[lane] = request[lane] & ~((4'b0001 << turn[lane]) - 4'b0001);
      if (request_in_turn[lane] != 4'b0000) begin
        grant[lane] = request_in_turn[lane] & (~request_in_turn[lane] + 4'b0001);
      end else begin
        grant[lane] = request[lane] & (~request[lane] + 4'b0001);
      end
    end
  end

  // Forward owned and granted beats
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      pop[port] = head_valid[port] & (dropping[port] | drop_start[port]);
      for (int lane = 0; lane < LANES; lane++) begin
        forward[lane][port] = grant[lane][port] | (owner[lane][port] & head_valid[port]);
        pop[port]           = pop[port] | forward[lane][port];
      end
    end
  end

  // Hold each lane until the bundle's last beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owner    <= '0;
      dropping <= '0;
      turn     <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int port = 0; port < PORTS; port++) begin
          owner[lane][port] <= (owner[lane][port] & ~(pop[port] & head_last[port])) | (grant[lane][port] & ~head_last[port]);
        end
        if (grant[lane] != 4'b0000) begin
          turn[lane] <= port_index(grant[lane][3:1]) + 2'd1;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        dropping[port] <= (dropping[port] & ~(pop[port] & head_last[port])) | (drop_start[port] & ~head_last[port]);
      end
    end
  end

  // Prepare both credit counts, since the grant comes late in the cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_kept[lane]  = credit[lane] + {4'd0, release_seen[lane]};
      credit_taken[lane] = credit[lane] - {4'd0, ~release_seen[lane]};
    end
  end

  // Count return buffer credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_seen <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= RETURN_BUFFERS;
      end
    end else begin
      release_seen <= return_release;
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= (grant[lane] != 4'b0000) ? credit_taken[lane] : credit_kept[lane];
      end
    end
  end

  // Fill and empty the entries in turn
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      arrive[port] = port_rvalid[port] & port_rready[port];
      for (int entry = 0; entry < 2; entry++) begin
        entry_valid_next[port][entry] = entry_valid[port][entry];
        if (arrive[port] && write_entry[port] == 1'(entry)) begin
          entry_valid_next[port][entry] = 1'b1;
        end
        if (pop[port] && read_entry[port] == 1'(entry)) begin
          entry_valid_next[port][entry] = 1'b0;
        end
      end
    end
  end

  // Stop a port only when both entries will be full. rready is registered, so the second
  // entry takes the beat that arrives in the cycle after the first one stalls.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      write_entry <= '0;
      read_entry  <= '0;
      port_rready <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      write_entry <= write_entry ^ arrive;
      read_entry  <= read_entry ^ pop;
      for (int port = 0; port < PORTS; port++) begin
        port_rready[port] <= ~&entry_valid_next[port];
      end
    end
  end

  // Port registers at the die edge. The write entry is free whenever one entry is empty,
  // which rready also shows outside reset; the enable comes from the entries so that the
  // rready flop drives only its pin.
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (write_entry[port] == 1'(entry) && !(&entry_valid[port])) begin
          entry_data[port][entry] <= port_rdata[BEAT_BITS*port +: BEAT_BITS];
          entry_last[port][entry] <= port_rlast[port];
          entry_tag[port][entry]  <= port_rtag[6*port +: 6];
        end
      end
    end
  end

  // Select the forwarded port of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      return_valid_next[lane]  = 1'b0;
      return_last_next[lane]   = 1'b0;
      return_data_next[lane]   = '0;
      return_buffer_next[lane] = '0;
      for (int port = 0; port < PORTS; port++) begin
        return_valid_next[lane]  = return_valid_next[lane] | forward[lane][port];
        return_last_next[lane]   = return_last_next[lane] | (forward[lane][port] & head_last[port]);
        return_data_next[lane]   = return_data_next[lane] | (head_data[port] & {BEAT_BITS{forward[lane][port]}});
        return_buffer_next[lane] = return_buffer_next[lane] | (head_tag[port][3:0] & {4{forward[lane][port]}});
      end
    end
  end

  // Lane return valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= return_valid_next;
    end
  end

  // Lane return beat
  always_ff @(posedge clk) begin
    return_data   <= return_data_next;
    return_last   <= return_last_next;
    return_buffer <= return_buffer_next;
  end

endmodule
