// Command and grant outputs

module hbp_sched_command (
  input  logic        clk,
  input  logic        rst_n,

  // Grant of this cycle
  input  logic [3:0]  channel_grant,
  input  logic [3:0]  choose_write,
  input  logic [3:0]  read_select [4],
  input  logic [3:0]  read_grant,

  // Head reads by lane
  input  logic [22:0] read_addr [4],
  input  logic [5:0]  read_queue [4],

  // Head writes by pseudo-channel
  input  logic [20:0] write_addr [4],
  input  logic [1:0]  write_lane [4],
  input  logic [5:0]  write_slot [4],
  input  logic [5:0]  write_queue [4],
  input  logic [7:0]  write_seq [4],

  // Pseudo-channel commands
  output logic [3:0]  cmd_valid,
  output logic [3:0]  cmd_write,
  output logic [83:0] cmd_addr,
  output logic [23:0] cmd_tag,

  // Lane grants
  output logic [3:0]  drain_grant_valid,
  output logic [23:0] drain_grant_slot,
  output logic [7:0]  drain_grant_pc,
  output logic [3:0]  read_grant_valid,
  output logic [23:0] read_grant_queue,
  output logic        event_read_command,

  // Granted write for its completion
  output logic        done_valid,
  output logic [22:0] done_addr,
  output logic [1:0]  done_lane,
  output logic [5:0]  done_queue,
  output logic [7:0]  done_seq
);

  logic [3:0]  write_grant;
  logic [3:0]  read_count [4];
  logic [20:0] chosen_addr [4];
  logic [5:0]  chosen_tag [4];
  logic [3:0]  drain_grant;
  logic [5:0]  drain_slot [4];
  logic [1:0]  drain_pc [4];
  logic [22:0] written_addr;
  logic [1:0]  written_lane;
  logic [5:0]  written_queue;
  logic [7:0]  written_seq;

  assign write_grant = channel_grant & choose_write;

  // Count the read grants of each lane, which name its return buffers in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        read_count[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (read_grant[l]) begin
          read_count[l] <= read_count[l] + 4'd1;
        end
      end
    end
  end

  // Select each pseudo-channel's command from its write or chosen read
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      chosen_addr[p] = write_addr[p];
      chosen_tag[p] = {write_lane[p], 4'd0};
      if (!choose_write[p]) begin
        chosen_addr[p] = '0;
        chosen_tag[p] = '0;
        for (int l = 0; l < 4; l++) begin
          if (read_select[p][l]) begin
            chosen_addr[p] = chosen_addr[p] | read_addr[l][20:0];
            chosen_tag[p] = chosen_tag[p] | {2'(l), read_count[l]};
          end
        end
      end
    end
  end

  // Register the commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_write <= '0;
    end else begin
      cmd_valid <= channel_grant;
      cmd_write <= write_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (channel_grant[p]) begin
        cmd_addr[21*p +: 21] <= chosen_addr[p];
        cmd_tag[6*p +: 6] <= chosen_tag[p];
      end
    end
  end

  // Send each drain grant to the lane of the granted write
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      drain_grant[l] = 1'b0;
      drain_slot[l] = '0;
      drain_pc[l] = '0;
      for (int p = 0; p < 4; p++) begin
        if (write_grant[p] && write_lane[p] == 2'(l)) begin
          drain_grant[l] = 1'b1;
          drain_slot[l] = write_slot[p];
          drain_pc[l] = 2'(p);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_grant_valid <= '0;
      read_grant_valid <= '0;
      event_read_command <= 1'b0;
    end else begin
      drain_grant_valid <= drain_grant;
      read_grant_valid <= read_grant;
      event_read_command <= |read_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (drain_grant[l]) begin
        drain_grant_slot[6*l +: 6] <= drain_slot[l];
        drain_grant_pc[2*l +: 2] <= drain_pc[l];
      end
      if (read_grant[l]) begin
        read_grant_queue[6*l +: 6] <= read_queue[l];
      end
    end
  end

  // Keep the granted write's completion fields
  always_comb begin
    written_addr = '0;
    written_lane = '0;
    written_queue = '0;
    written_seq = '0;
    for (int p = 0; p < 4; p++) begin
      if (write_grant[p]) begin
        written_addr = {2'(p), write_addr[p]};
        written_lane = write_lane[p];
        written_queue = write_queue[p];
        written_seq = write_seq[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= |write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|write_grant) begin
      done_addr <= written_addr;
      done_lane <= written_lane;
      done_queue <= written_queue;
      done_seq <= written_seq;
    end
  end

endmodule
