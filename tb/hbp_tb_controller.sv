// Pseudo-channel controller model

`timescale 1ns/1ps

module hbp_tb_controller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   port,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [20:0]  cmd_addr,
  input  logic [5:0]   cmd_tag,
  output logic         cmd_credit,
  input  logic         wvalid,
  input  logic [255:0] wdata,
  input  logic         wlast,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic         rlast,
  output logic [5:0]   rtag
);

  import hbp_tb_settings::*;
  import hbp_tb_scoreboard::*;

  localparam int CREDITS = 4;
  localparam int RRD_CYCLES = 4;
  localparam int FAW_CYCLES = 32;
  localparam int BANK_CYCLES = 24;
  localparam int WRITE_TO_READ_CYCLES = 6;
  localparam int BURST_WINDOW = 16;
  localparam int LONG_AGO = -100000;

  typedef struct {
    bit          write;
    logic [20:0] address;
    logic [5:0]  tag;
    int          cycle;
    int          id;
    bit          credited;
  } command_t;

  // Commands in execution order
  command_t commands [$];
  int next_id;
  int head_ready_cycle;
  int credits;
  int credit_due [$];

  // Write data, by command
  int awaiting_id [$];
  int awaiting_cycle [$];
  logic [20:0] awaiting_address [$];
  logic [5:0] awaiting_tag [$];
  bit burst_active;
  int burst_beat;
  int burst_id;
  int burst_command_cycle;
  logic [20:0] burst_address;
  logic [5:0] burst_tag;
  logic [2047:0] burst_data;
  logic [2047:0] write_data [int];

  // Timing history
  int recent [$];
  int last_command;
  int bank_last [16];
  int last_write_end;

  // Read return
  bit returning;
  int return_beat;
  int hold_until;
  logic [2047:0] return_bundle;
  logic [5:0] return_tag;
  logic [20:0] return_address;

  // Keep bundles by address through a reset, as a DRAM does
  logic [2047:0] memory [int];

  // Credit pulses still to drive after rst_n falls
  int late_credits;

  // Statistics
  int write_commands;
  int read_commands;
  int commands_since_reset;

  function automatic void clear();
    commands.delete();
    next_id = 0;
    head_ready_cycle = -1;
    credits = CREDITS;
    credit_due.delete();
    commands_since_reset = 0;
    awaiting_id.delete();
    awaiting_cycle.delete();
    awaiting_address.delete();
    awaiting_tag.delete();
    burst_active = 0;
    burst_beat = 0;
    burst_id = 0;
    burst_command_cycle = 0;
    burst_address = '0;
    burst_tag = '0;
    burst_data = '0;
    write_data.delete();
    recent.delete();
    last_command = LONG_AGO;
    for (int bank = 0; bank < 16; bank++) begin
      bank_last[bank] = LONG_AGO;
    end
    last_write_end = LONG_AGO;
    returning = 0;
    return_beat = 0;
    hold_until = 0;
    return_bundle = '0;
    return_tag = '0;
    return_address = '0;
  endfunction

  function automatic void idle_outputs();
    cmd_credit = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rlast = 1'b0;
    rtag = '0;
  endfunction

  initial begin
    memory.delete();
    write_commands = 0;
    read_commands = 0;
    late_credits = 0;
    clear();
    idle_outputs();
  end

  // Give a slot back after a random delay, one pulse per cycle
  function automatic void free_slot();
    int due;
    due = cycle + 1 + stream_range(RANDOM_CONTROLLER + port, 0, credit_delay_max[port]);
    if (credit_due.size() > 0 && credit_due[credit_due.size() - 1] > due) begin
      due = credit_due[credit_due.size() - 1];
    end
    credit_due.push_back(due);
  endfunction

  // Read beats
  function automatic void sample_return();
    if (!returning || !rvalid) begin
      return;
    end
    if (rready !== 1'b0 && rready !== 1'b1) begin
      fail($sformatf("e_pc%0d_rready is unknown while rvalid is high", port));
    end
    if (rready) begin
      if (return_beat == 0) begin
        return_first_beat(port, return_tag, return_address, cycle);
      end
      return_beat_taken(port, return_address, return_beat, rlast, cycle);
      return_beat++;
      if (return_beat == 8) begin
        returning = 0;
        if (!commands[0].credited) begin
          free_slot();
        end
        void'(commands.pop_front());
        head_ready_cycle = -1;
      end else if (stream_percent(RANDOM_CONTROLLER + port, gap_percent[port])) begin
        hold_until = cycle + 1 + stream_range(RANDOM_CONTROLLER + port, 1, 3);
      end
    end
  endfunction

  // Check write bursts of 8 beats, each 1 to 16 cycles after its command
  function automatic void sample_write();
    if (wvalid !== 1'b0 && wvalid !== 1'b1) begin
      fail($sformatf("e_pc%0d_wvalid is unknown", port));
    end
    if (wvalid) begin
      if (!burst_active) begin
        if (awaiting_id.size() == 0) begin
          fail($sformatf("e_pc%0d write beat with no write command waiting for data", port));
        end
        if (cycle - awaiting_cycle[0] < 1 || cycle - awaiting_cycle[0] > BURST_WINDOW) begin
          fail($sformatf("e_pc%0d write burst starts %0d cycles after its command (edge %0d); 1 to 16 allowed",
                         port, cycle - awaiting_cycle[0], awaiting_cycle[0]));
        end
        burst_active = 1;
        burst_beat = 0;
        burst_id = awaiting_id.pop_front();
        burst_command_cycle = awaiting_cycle.pop_front();
        burst_address = awaiting_address.pop_front();
        burst_tag = awaiting_tag.pop_front();
      end
      if (wlast !== (burst_beat == 7)) begin
        fail($sformatf("e_pc%0d_wlast is %b on beat %0d of the burst to %h", port, wlast, burst_beat,
                       burst_address));
      end
      burst_data[256 * burst_beat +: 256] = wdata;
      burst_beat++;
      if (burst_beat == 8) begin
        burst_active = 0;
        write_data[burst_id] = burst_data;
        last_write_end = cycle;
        bundle_written(port, burst_address, burst_tag, burst_data, burst_command_cycle, cycle);
      end
    end else begin
      if (burst_active) begin
        fail($sformatf("e_pc%0d write burst to %h stops after %0d beats", port, burst_address,
                       burst_beat));
      end
      if (awaiting_id.size() > 0 && cycle - awaiting_cycle[0] >= BURST_WINDOW) begin
        fail($sformatf("e_pc%0d write command of edge %0d gets no burst within 16 cycles", port,
                       awaiting_cycle[0]));
      end
    end
  endfunction

  // Check credits and spacing of commands
  function automatic void sample_command();
    command_t command;
    int bank;
    if (cmd_valid !== 1'b0 && cmd_valid !== 1'b1) begin
      fail($sformatf("e_pc%0d_cmd_valid is unknown", port));
    end
    if (!cmd_valid) begin
      return;
    end
    if ($isunknown({cmd_write, cmd_addr, cmd_tag})) begin
      fail($sformatf("e_pc%0d command with unknown bits: write %b address %h tag %h", port, cmd_write,
                     cmd_addr, cmd_tag));
    end
    if (credits <= 0) begin
      fail($sformatf("e_pc%0d command to %h without a command credit", port, cmd_addr));
    end
    credits--;
    commands_since_reset++;

    // Check the spacing rules
    if (cycle - last_command < RRD_CYCLES) begin
      fail($sformatf("e_pc%0d tRRD: commands at edges %0d and %0d", port, last_command, cycle));
    end
    if (recent.size() == 4 && cycle - recent[0] < FAW_CYCLES) begin
      fail($sformatf("e_pc%0d tFAW: five commands from edge %0d to edge %0d", port, recent[0],
                     cycle));
    end
    bank = int'(cmd_addr[20:17]);
    if (cycle - bank_last[bank] < BANK_CYCLES) begin
      fail($sformatf("e_pc%0d bank group %0d bank %0d: commands at edges %0d and %0d", port,
                     bank / 4, bank % 4, bank_last[bank], cycle));
    end
    recent.push_back(cycle);
    if (recent.size() > 4) begin
      void'(recent.pop_front());
    end
    bank_last[bank] = cycle;
    last_command = cycle;

    command.write = cmd_write;
    command.address = cmd_addr;
    command.tag = cmd_tag;
    command.cycle = cycle;
    command.id = next_id;
    command.credited = credit_at_command[port];
    next_id++;
    if (command.credited) begin
      free_slot();
    end
    if (cmd_write) begin
      write_command(port, cmd_addr, cmd_tag, cycle);
      awaiting_id.push_back(command.id);
      awaiting_cycle.push_back(cycle);
      awaiting_address.push_back(cmd_addr);
      awaiting_tag.push_back(cmd_tag);
      write_commands++;
    end else begin
      if (awaiting_id.size() > 0 || burst_active) begin
        fail($sformatf("e_pc%0d read of %h at edge %0d before the data of an earlier write", port,
                       cmd_addr, cycle));
      end
      if (cycle - last_write_end < WRITE_TO_READ_CYCLES) begin
        fail($sformatf("e_pc%0d write-to-read: wlast at edge %0d, read at edge %0d", port,
                       last_write_end, cycle));
      end
      read_command(port, cmd_addr, cmd_tag, cycle);
      read_commands++;
    end
    commands.push_back(command);
  endfunction

  // Execute the oldest command
  function automatic void execute();
    command_t head;
    if (commands.size() == 0) begin
      return;
    end
    head = commands[0];
    if (head.write) begin
      if (write_data.exists(head.id)) begin
        memory[int'(head.address)] = write_data[head.id];
        write_data.delete(head.id);
        void'(commands.pop_front());
        if (!head.credited) begin
          free_slot();
        end
      end
      return;
    end
    if (returning) begin
      return;
    end
    if (head_ready_cycle < 0) begin
      head_ready_cycle = head.cycle + stream_range(RANDOM_CONTROLLER + port, latency_min[port], latency_max[port]);
      if (head_ready_cycle < cycle + 1) begin
        head_ready_cycle = cycle + 1;
      end
    end
    if (cycle + 1 >= head_ready_cycle && (!return_aligned[port] || (cycle + 1) % 16 == 0) &&
        return_release[port] != 0) begin
      if (return_release[port] > 0) begin
        return_release[port]--;
      end
      returning = 1;
      return_beat = 0;
      hold_until = cycle + 1;
      return_tag = head.tag;
      return_address = head.address;
      if (memory.exists(int'(head.address))) begin
        return_bundle = memory[int'(head.address)];
      end else begin
        return_bundle = {64{32'hDEAD_BEEF}};
      end
    end
  endfunction

  // Sample on the rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (cmd_credit) begin
        credits++;
      end
      sample_return();
      sample_write();
      sample_command();
      execute();
    end else if (late_credits > 0) begin
      late_credits--;
    end
  end

  // Drive between edges
  always @(negedge clk) begin
    if (!rst_n) begin
      idle_outputs();
      cmd_credit = late_credits > 0;
    end else begin
      rvalid = returning && cycle + 1 >= hold_until;
      if (returning) begin
        rdata = return_bundle[256 * return_beat +: 256];
        rlast = return_beat == 7;
        rtag = return_tag;
      end
      cmd_credit = 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle + 1 && !credit_hold[port]) begin
        cmd_credit = 1'b1;
        void'(credit_due.pop_front());
      end
    end
  end

  // Writes whose data has arrived still reach the DRAM, in order, when the slice-side logic resets
  function automatic void commit_received_writes();
    foreach (commands[i]) begin
      if (commands[i].write && write_data.exists(commands[i].id)) begin
        memory[int'(commands[i].address)] = write_data[commands[i].id];
      end
    end
  endfunction

  // The controller's slice-side logic resets with rst_n
  // Credit pulses may go on for reset_credit_edges edges, which the slice must drop
  always @(negedge rst_n) begin
    commit_received_writes();
    clear();
    idle_outputs();
    late_credits = reset_credit_edges[port];
    cmd_credit = late_credits > 0;
  end

endmodule
