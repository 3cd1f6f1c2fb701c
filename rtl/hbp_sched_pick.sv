// Eight-way command pick

module hbp_sched_pick (
  input  logic       clk,
  input  logic       rst_n,

  // Registered eligibility and state
  input  logic [7:0] eligible,
  input  logic       enable,
  input  logic       completion_room,
  input  logic [3:0] prefer_write,

  // Candidates' pseudo-channels and lanes
  input  logic [1:0] read_channel [4],
  input  logic [1:0] write_lane [4],

  // Grant of this cycle
  output logic [3:0] channel_grant,
  output logic [3:0] choose_write,
  output logic [3:0] read_select [4],
  output logic [3:0] read_grant,

  // Grant of the previous cycle
  output logic       last_valid,
  output logic       last_write,
  output logic [1:0] last_channel
);

  logic [3:0] read_live;
  logic [3:0] write_live;
  logic [3:0] read_on [4];
  logic [3:0] any_read;
  logic [3:0] offered;
  logic [1:0] channel_pointer;
  logic [1:0] read_pointer [4];
  logic [1:0] grant_channel;
  logic [1:0] grant_lane;
  logic [1:0] read_lane [4];
  logic [1:0] last_lane;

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

  // Mask what shares a pseudo-channel with the last grant, or its lane and kind
  // The eligibility register was computed before that grant, so these
  // candidates may still show a credit, timer or drain that the grant took.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      read_live[l] = eligible[l] && enable &&
                     !(last_valid && (last_channel == read_channel[l] || (!last_write && last_lane == 2'(l))));
    end
    for (int p = 0; p < 4; p++) begin
      write_live[p] = eligible[4 + p] && enable && completion_room &&
                      !(last_valid && (last_channel == 2'(p) || (last_write && last_lane == write_lane[p])));
    end
  end

  // Alternate reads and writes of each pseudo-channel by its preference
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 4; l++) begin
        read_on[p][l] = read_live[l] && read_channel[l] == 2'(p);
      end
      any_read[p] = |read_on[p];
      choose_write[p] = write_live[p] && (prefer_write[p] || !any_read[p]);
      offered[p] = write_live[p] || any_read[p];
      read_select[p] = rotate_first(read_on[p], read_pointer[p]);
    end
  end

  // Rotate over the pseudo-channels
  assign channel_grant = rotate_first(offered, channel_pointer);

  always_comb begin
    read_grant = '0;
    for (int p = 0; p < 4; p++) begin
      read_grant = read_grant | ({4{channel_grant[p] && !choose_write[p]}} & read_select[p]);
    end
  end

  // Encode the grant
  always_comb begin
    grant_channel = '0;
    grant_lane = '0;
    for (int p = 0; p < 4; p++) begin
      read_lane[p] = '0;
      for (int l = 0; l < 4; l++) begin
        if (read_select[p][l]) begin
          read_lane[p] = 2'(l);
        end
      end
      if (channel_grant[p]) begin
        grant_channel = 2'(p);
        grant_lane = choose_write[p] ? write_lane[p] : read_lane[p];
      end
    end
  end

  // Register the grant and advance the turns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_write <= 1'b0;
      last_channel <= '0;
      last_lane <= '0;
      channel_pointer <= '0;
      for (int p = 0; p < 4; p++) begin
        read_pointer[p] <= '0;
      end
    end else begin
      last_valid <= |channel_grant;
      last_write <= |(channel_grant & choose_write);
      last_channel <= grant_channel;
      last_lane <= grant_lane;
      if (|channel_grant) begin
        channel_pointer <= grant_channel + 2'd1;
      end
      for (int p = 0; p < 4; p++) begin
        if (channel_grant[p] && !choose_write[p]) begin
          read_pointer[p] <= read_lane[p] + 2'd1;
        end
      end
    end
  end

endmodule
