// Candidate eligibility, one cycle ahead

module hbp_sched_eligible (
  input  logic        clk,
  input  logic        rst_n,

  // Head read of each lane
  input  logic [3:0]  read_valid,
  input  logic [1:0]  read_channel [4],
  input  logic [3:0]  read_bank [4],

  // Head write of each pseudo-channel
  input  logic [3:0]  write_valid,
  input  logic [3:0]  write_bank [4],
  input  logic [1:0]  write_lane [4],

  // Timers and credits
  input  logic [3:0]  channel_open,
  input  logic [15:0] bank_open [4],
  input  logic [3:0]  turnaround_open,
  input  logic [3:0]  port_open,
  input  logic [3:0]  drain_open,
  input  logic [3:0]  buffer_open,
  input  logic        completion_room,

  // Grant of this cycle
  input  logic [3:0]  channel_grant,
  input  logic [3:0]  choose_write,
  input  logic [3:0]  read_grant,

  // Registered drain grant of each lane
  input  logic [3:0]  drain_grant_valid,
  input  logic [7:0]  drain_grant_pc,

  // Registered grant of the previous cycle
  input  logic        last_valid,
  input  logic        last_write,
  input  logic [1:0]  last_channel,

  // Registered eligibility, reads in 3:0 and writes in 7:4
  output logic [7:0]  eligible,
  output logic [3:0]  prefer_write
);

  logic [3:0] prefer_write_next;
  (* keep *) logic [3:0] prefer_write_load;
  logic [3:0] write_grant;
  logic [3:0] lane_write_grant;
  logic [3:0] read_passing;
  logic [3:0] write_passing;
  logic [3:0] read_passed;
  logic [3:0] write_passed;
  logic [3:0] read_urgent;
  logic [3:0] write_urgent;
  logic [3:0] urgent_on;
  logic [3:0] urgent_lane;
  logic [3:0] owner_valid;
  logic [3:0] owner_write;
  logic [1:0] owner_lane [4];
  logic [3:0] owner_keeps;
  logic [3:0] owner_granted;
  logic [1:0] turn [4];
  logic [3:0] skipped;
  logic [3:0] bank_free;
  logic [3:0] contender [4];
  logic [3:0] turn_first [4];
  logic [3:0] free_first [4];
  logic [3:0] skip;
  logic [3:0] claim_select [4];
  logic [3:0] claim_valid;
  logic [3:0] claim_write;
  logic [1:0] claim_lane [4];
  logic [3:0] claiming;
  logic [3:0] read_open;
  logic [3:0] read_ready;
  logic [1:0] drain_turn [4];
  logic [3:0] drain_request [4];
  logic [3:0] drain_first [4];
  logic [3:0] drain_in_turn;
  logic [3:0] hold;
  logic [3:0] write_ready;

  // Take the first request at or after the start, in rotation
  function automatic logic [3:0] rotate_first(input logic [3:0] request, input logic [1:0] start);
    logic [3:0] result;
    logic [1:0] index;
    result = '0;
    for (int k = 3; k >= 0; k--) begin
      index = start + 2'(k);
      if (request[index]) begin
        result = 4'd1 << index;
      end
    end
    return result;
  endfunction

  // Load the preference with the kind opposite to the last grant there
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (last_valid && last_channel == 2'(p)) begin
        prefer_write_next[p] = !last_write;
      end else begin
        prefer_write_next[p] = prefer_write[p];
      end
    end
  end

  // Pass the preference into its flop through a kept net
  // A1 rewires this net, the flop's D input, and finds it by this name. The
  // reset is applied on the net, so that synthesis builds no other net between
  // it and the pin. The write's claim and the turnaround hold below read the
  // alternation before it.
  assign prefer_write_load = rst_n ? prefer_write_next : '0;

  always_ff @(posedge clk) begin
    prefer_write <= prefer_write_load;
  end

  // Mark a candidate passed by a grant to another candidate of its pseudo-channel,
  // or a write passed by another write of its lane, which took the lane's drain
  // Only a pass while the candidate had its return buffer or completion entry
  // counts. Without the lane term, two pseudo-channels whose head writes share a
  // lane can lose every contention for that drain to the channel rotation.
  assign write_grant = channel_grant & choose_write;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_write_grant[l] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        lane_write_grant[l] = lane_write_grant[l] || (write_grant[p] && write_lane[p] == 2'(l));
      end
    end
    for (int l = 0; l < 4; l++) begin
      read_passing[l] = channel_grant[read_channel[l]] && buffer_open[l];
    end
    for (int p = 0; p < 4; p++) begin
      write_passing[p] = (channel_grant[p] || lane_write_grant[write_lane[p]]) && completion_room;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_passed <= '0;
      write_passed <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!read_valid[l] || read_grant[l]) begin
          read_passed[l] <= 1'b0;
        end else if (read_passing[l]) begin
          read_passed[l] <= 1'b1;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (!write_valid[p] || write_grant[p]) begin
          write_passed[p] <= 1'b0;
        end else if (write_passing[p]) begin
          write_passed[p] <= 1'b1;
        end
      end
    end
  end

  // Find the urgent candidates of each pseudo-channel
  assign read_urgent = read_valid & read_passed & buffer_open;
  assign write_urgent = write_valid & write_passed & {4{completion_room}};

  // Keep an owner until it is granted or loses its buffer or entry
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (owner_write[p]) begin
        owner_keeps[p] = write_urgent[p] && !write_grant[p];
      end else begin
        owner_keeps[p] = read_urgent[owner_lane[p]] && read_channel[owner_lane[p]] == 2'(p) &&
                         !read_grant[owner_lane[p]];
      end
      owner_granted[p] = owner_valid[p] && !owner_write[p] && read_grant[owner_lane[p]];
    end
  end

  // Claim a free pseudo-channel for the urgent read whose turn it is
  // The read whose turn it is gives way once to an urgent read of an open
  // bank when its own bank is closed, because an owner blocks every other
  // candidate until its bank opens. The turn moves on only when a read claimed
  // in turn is granted, so every lane gets its claim within one round.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      bank_free[l] = bank_open[read_channel[l]][read_bank[l]];
    end
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 4; l++) begin
        contender[p][l] = read_urgent[l] && read_channel[l] == 2'(p);
      end
      turn_first[p] = rotate_first(contender[p], turn[p]);
      free_first[p] = rotate_first(contender[p] & bank_free, turn[p]);
      skip[p] = !skipped[p] && !(|(turn_first[p] & bank_free)) && |free_first[p];
      claim_select[p] = skip[p] ? free_first[p] : turn_first[p];
      claim_lane[p] = '0;
      for (int l = 0; l < 4; l++) begin
        if (claim_select[p][l]) begin
          claim_lane[p] = 2'(l);
        end
      end
    end
  end

  // Let an urgent write claim first after a read grant
  // The claim reads the alternation before the preference flop, since the
  // flop takes the owner's grant a cycle too late, and A1 rewires only the
  // flop's input. A stream of urgent reads of several lanes would otherwise
  // hold a write back for thousands of cycles.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      claim_valid[p] = write_urgent[p] || |contender[p];
      claim_write[p] = write_urgent[p] && (prefer_write_next[p] || !(|contender[p]));
    end
  end

  // Register the owner, the turn and the skip
  // A claim is taken in the cycle after its owner's release, from registered
  // state alone, so the pick's grant does not reach the claim. tRRD keeps the
  // pseudo-channel closed meanwhile. The skip flag tells whether the last read
  // owner claimed out of turn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= '0;
      owner_write <= '0;
      skipped <= '0;
      for (int p = 0; p < 4; p++) begin
        turn[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (owner_valid[p]) begin
          owner_valid[p] <= owner_keeps[p];
        end else begin
          owner_valid[p] <= claim_valid[p];
          owner_write[p] <= claim_write[p];
          owner_lane[p] <= claim_lane[p];
          if (claim_valid[p] && !claim_write[p]) begin
            skipped[p] <= skip[p];
          end
        end
        if (owner_granted[p] && !skipped[p]) begin
          turn[p] <= owner_lane[p] + 2'd1;
        end
      end
    end
  end

  assign urgent_on = owner_valid;

  // Close a pseudo-channel in the cycle of its claim
  // After an owner's release without a grant no tRRD closes it, and the
  // eligibility of that cycle does not yet know the new owner.
  assign claiming = ~owner_valid & claim_valid;

  // Give each lane's drain to its write owners in turn over the pseudo-channels
  // Without the turn, a lane's owners of other pseudo-channels can take every
  // drain ahead of one owner for good. The turn follows the registered drain
  // grant, which keeps it off the pick's own flops, since the drain stays
  // closed for several cycles after a grant.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int p = 0; p < 4; p++) begin
        drain_request[l][p] = owner_valid[p] && owner_write[p] && write_lane[p] == 2'(l);
      end
      drain_first[l] = rotate_first(drain_request[l], drain_turn[l]);
    end
    for (int p = 0; p < 4; p++) begin
      drain_in_turn[p] = drain_first[0][p] || drain_first[1][p] || drain_first[2][p] || drain_first[3][p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        drain_turn[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (drain_grant_valid[l]) begin
          drain_turn[l] <= drain_grant_pc[2*l +: 2] + 2'd1;
        end
      end
    end
  end

  // Find the lanes with an urgent write
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      urgent_lane[l] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        urgent_lane[l] = urgent_lane[l] || (write_urgent[p] && write_lane[p] == 2'(l));
      end
    end
  end

  // Check reads, setting aside the write-to-read turnaround
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      read_open[l] = read_valid[l] && buffer_open[l] && channel_open[read_channel[l]] &&
                     bank_open[read_channel[l]][read_bank[l]] &&
                     !(urgent_on[read_channel[l]] &&
                       (owner_write[read_channel[l]] || owner_lane[read_channel[l]] != 2'(l)));
      read_ready[l] = read_open[l] && turnaround_open[read_channel[l]] && !claiming[read_channel[l]];
    end
  end

  // Hold the writes of a pseudo-channel whose read waits only for the turnaround
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hold[p] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        hold[p] = hold[p] || (read_open[l] && read_channel[l] == 2'(p) && !turnaround_open[p]);
      end
    end
  end

  // Check writes
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_ready[p] = write_valid[p] && completion_room && port_open[p] && drain_open[write_lane[p]] &&
                       channel_open[p] && bank_open[p][write_bank[p]] && !claiming[p] &&
                       (urgent_on[p] ? owner_write[p] && drain_in_turn[p] : !urgent_lane[write_lane[p]]) &&
                       !(hold[p] && !prefer_write_next[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= {write_ready, read_ready};
    end
  end

endmodule
