// Read wait bound

`timescale 1ns/1ps

module hbp_tb_read_wait (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic [3:0]   read_valid,
  input  logic [3:0]   read_ready,
  input  logic [22:0]  read_address [4],
  input  logic [3:0]   out_valid,
  input  logic [3:0]   out_ready,
  input  logic [3:0]   out_bytes [4],
  input  logic         wdone_ready,
  input  logic [3:0]   cmd_valid,
  input  logic [3:0]   cmd_write,
  input  logic [20:0]  cmd_addr [4],
  input  logic [5:0]   cmd_tag [4],
  input  logic [3:0]   cmd_credit,
  input  logic [3:0]   rvalid,
  input  logic [3:0]   rready,
  input  logic [255:0] rdata [4],
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic         axi_bready
);

  import hbp_tb_settings::*;
  import hbp_tb_scoreboard::fail;

  // Conditions of the bound, from the specification
  localparam int CREDIT_CYCLES = 8;
  localparam int BUFFERS_IN_USE = 12;
  localparam int WRITE_WINDOW = 16;
  localparam int WRITES_PER_WINDOW = 8;
  localparam int REGISTER_EFFECT_CYCLES = 8;
  localparam logic [9:0] CONTROL_WORD = 10'h001;

  // A ready may rise up to six cycles after a reset pin rises
  localparam int RESET_RELEASE_CYCLES = 6;

  // Reasons for not judging a read
  localparam int REASON_RESET = 0;
  localparam int REASON_ENABLE = 1;
  localparam int REASON_CREDIT = 2;
  localparam int REASON_COMPLETION = 3;
  localparam int REASON_BUFFER = 4;
  localparam int REASON_WRITE_RATE = 5;
  localparam int REASON_DRAIN = 6;
  localparam int REASONS = 7;

  string test_name = "";
  int progress_cycles = 2000;

  // Reads of each lane transferred on w_rdN_ and not yet commanded, oldest first
  int request_address [4][$];
  int request_edge [4][$];
  int pending_on [4][4];

  // Wait of the oldest read of each lane
  bit head_new [4];
  int wait_start [4];
  bit wait_from_request [4];
  logic [3:0] wait_lanes [4];
  logic [REASONS-1:0] wait_reasons [4];

  // Commands at the east pins whose credit has not come back, by port
  int credit_owed [4][$];

  // Edges of the recent write commands, over all ports
  int write_edges [$];

  // Read commands by port in command order, and the bundle lengths of each lane's reads
  int return_lane [4][$];
  int return_index [4][$];
  int return_beat [4];
  int commanded [4];
  int bundle_length [4][int];
  int bundles_left [4];
  int bytes_left [4];
  bit lost_track [4];

  // CONTROL.sched_enable as seen from the AXI4-Lite pins
  bit enable_set = 1;
  int enable_from = 0;
  bit write_address_done = 0;
  bit write_data_done = 0;
  bit write_applied = 0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int clk_high_edges = 0;
  int axi_high_edges = 0;

  // Results
  int judged = 0;
  int not_judged = 0;
  int reason_count [REASONS];
  int longest [5];
  int judged_by_lanes [5];
  int shortest [2] = '{-1, -1};
  int reported_judged = -1;

  function automatic int wait_bound(int lanes);
    return lanes >= 2 ? 144 + 270 * lanes : 171;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: read wait: %s", cycle, test_name, text);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int k = 0; k < REASONS; k++) begin
      reason_count[k] = 0;
    end
    for (int m = 0; m < 5; m++) begin
      longest[m] = -1;
      judged_by_lanes[m] = 0;
    end
    clear_traffic();
  end

  // Forget every read and command at a clk reset, which loses them
  function automatic void clear_traffic();
    for (int lane = 0; lane < 4; lane++) begin
      not_judged += request_address[lane].size();
      if (request_address[lane].size() > 0) begin
        reason_count[REASON_RESET] += request_address[lane].size();
      end
      request_address[lane].delete();
      request_edge[lane].delete();
      for (int port = 0; port < 4; port++) begin
        pending_on[lane][port] = 0;
      end
      head_new[lane] = 0;
      commanded[lane] = 0;
      bundle_length[lane].delete();
      bundles_left[lane] = 0;
      bytes_left[lane] = 0;
      lost_track[lane] = 0;
    end
    write_edges.delete();
    for (int port = 0; port < 4; port++) begin
      credit_owed[port].delete();
      return_lane[port].delete();
      return_index[port].delete();
      return_beat[port] = 0;
    end
  endfunction

  // The CONTROL value after a clk reset is its reset value, unless a write of sched_enable low
  // was still open, which may land
  always @(negedge rst_n) begin
    clear_traffic();
    clk_high_edges = 0;
    enable_set = !(write_address_done && write_address[11:2] == CONTROL_WORD && write_data_done &&
                   write_strobe[0] && !write_data[4]);
    enable_from = 0;
  end

  always @(negedge axi_rst_n) begin
    axi_high_edges = 0;
  end

  // Follow writes to CONTROL. Low takes effect no earlier than the write's address and data, and
  // high no later than eight cycles after its response.
  function automatic void watch_control();
    if (!axi_rst_n) begin
      write_address_done = 0;
      write_data_done = 0;
      write_applied = 0;
      return;
    end
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      write_address_done = 1;
      write_address = axi_awaddr;
    end
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      write_data_done = 1;
      write_data = axi_wdata;
      write_strobe = axi_wstrb;
    end
    if (write_address_done && write_data_done && !write_applied) begin
      write_applied = 1;
      if (write_address[11:2] == CONTROL_WORD && write_strobe[0] && !write_data[4]) begin
        enable_set = 0;
      end
    end
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      if (write_applied && write_address[11:2] == CONTROL_WORD && write_strobe[0] && write_data[4] &&
          !enable_set) begin
        enable_set = 1;
        enable_from = cycle + REGISTER_EFFECT_CYCLES + 1;
      end
      write_address_done = 0;
      write_data_done = 0;
      write_applied = 0;
    end
  endfunction

  // Take the bundle lengths from the headers of the returns, and count bundles that have left w_out
  function automatic void watch_returns();
    int lane;
    int length;
    for (int port = 0; port < 4; port++) begin
      if (rvalid[port] === 1'b1 && rready[port] === 1'b1) begin
        // Skip a return that no read command asked for
        if (return_beat[port] == 0 && return_lane[port].size() > 0) begin
          length = int'(rdata[port][21:14]);
          lane = return_lane[port].pop_front();
          if (length < 1 || length > 240) begin
            lost_track[lane] = 1;
          end
          bundle_length[lane][return_index[port].pop_front()] = length;
        end
        return_beat[port] = (return_beat[port] + 1) % 8;
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (out_valid[l] === 1'b1 && out_ready[l] === 1'b1 && !lost_track[l]) begin
        if (!bundle_length[l].exists(bundles_left[l])) begin
          lost_track[l] = 1;
          continue;
        end
        bytes_left[l] += out_bytes[l] == 4'd0 ? 16 : int'(out_bytes[l]);
        if (bytes_left[l] > bundle_length[l][bundles_left[l]]) begin
          lost_track[l] = 1;
        end else if (bytes_left[l] == bundle_length[l][bundles_left[l]]) begin
          bundle_length[l].delete(bundles_left[l]);
          bundles_left[l]++;
          bytes_left[l] = 0;
        end
      end
    end
  endfunction

  // Judge a wait that has ended, or one still open at the end of the run
  function automatic void judge(int lane, int address, int edge_cycle, bit open);
    int lanes;
    int length;
    string verb;
    lanes = $countones(wait_lanes[lane]);
    length = edge_cycle - wait_start[lane];
    if (wait_reasons[lane] != '0) begin
      if (!open) begin
        not_judged++;
        for (int k = 0; k < REASONS; k++) begin
          reason_count[k] += int'(wait_reasons[lane][k]);
        end
      end
      return;
    end
    if (length > wait_bound(lanes)) begin
      verb = "waited";
      if (open) begin
        verb = "still waits after";
      end
      fail($sformatf("a read of lane %0d to %h (pc%0d) %s %0d cycles from edge %0d with %0d lanes reading pc%0d (%b); at most %0d allowed",
                     lane, address, address >> 21, verb, length, wait_start[lane], lanes, address >> 21,
                     wait_lanes[lane], wait_bound(lanes)));
    end
    if (open) begin
      return;
    end
    judged++;
    judged_by_lanes[lanes]++;
    if (length > longest[lanes]) begin
      longest[lanes] = length;
    end
    if (shortest[wait_from_request[lane]] < 0 || length < shortest[wait_from_request[lane]]) begin
      shortest[wait_from_request[lane]] = length;
    end
  endfunction

  // Follow the pins through one edge
  function automatic void sample_edge();
    bit buffer_ok [4];
    bit credit_ok [4];
    logic [REASONS-1:0] common;
    logic [REASONS-1:0] reasons;
    logic [3:0] lanes_on [4];
    int lane;
    int address;
    int ended_address [4];
    bit ended [4];
    logic [3:0] write_ports;

    // Conditions at this edge, with the return buffers in use before its commands
    for (int l = 0; l < 4; l++) begin
      buffer_ok[l] = !lost_track[l] && commanded[l] - bundles_left[l] < BUFFERS_IN_USE;
    end
    for (int port = 0; port < 4; port++) begin
      if (cmd_credit[port] === 1'b1 && credit_owed[port].size() > 0) begin
        void'(credit_owed[port].pop_front());
      end
      credit_ok[port] = credit_owed[port].size() == 0 || cycle - credit_owed[port][0] <= CREDIT_CYCLES;
    end
    common = '0;
    common[REASON_RESET] = !axi_rst_n || clk_high_edges <= RESET_RELEASE_CYCLES ||
                           axi_high_edges <= RESET_RELEASE_CYCLES;
    common[REASON_ENABLE] = !enable_set || cycle < enable_from;
    common[REASON_COMPLETION] = wdone_ready !== 1'b1;
    watch_returns();

    // End the waits of commanded reads
    for (int l = 0; l < 4; l++) begin
      ended[l] = 0;
    end
    write_ports = '0;
    for (int port = 0; port < 4; port++) begin
      if (cmd_valid[port] !== 1'b1) begin
        continue;
      end
      credit_owed[port].push_back(cycle);
      if (cmd_write[port] === 1'b1) begin
        write_edges.push_back(cycle);
        write_ports[port] = 1'b1;
        continue;
      end
      lane = int'(cmd_tag[port][5:4]);
      address = port * (1 << 21) + int'(cmd_addr[port]);
      if (request_address[lane].size() == 0) begin
        fail($sformatf("e_pc%0d read command of lane %0d to %h with no read waiting on w_rd%0d", port, lane,
                       address, lane));
      end
      if (request_address[lane][0] != address) begin
        fail($sformatf("e_pc%0d read command of lane %0d to %h while its oldest read is to %h", port, lane,
                       address, request_address[lane][0]));
      end
      void'(request_address[lane].pop_front());
      void'(request_edge[lane].pop_front());
      pending_on[lane][port]--;
      return_lane[port].push_back(lane);
      return_index[port].push_back(commanded[lane]);
      commanded[lane]++;
      ended[lane] = 1;
      ended_address[lane] = address;
    end

    // Count the writes of the last 16 edges
    while (write_edges.size() > 0 && write_edges[0] <= cycle - WRITE_WINDOW) begin
      void'(write_edges.pop_front());
    end
    common[REASON_WRITE_RATE] = write_edges.size() > WRITES_PER_WINDOW;

    // Add the reads transferred at this edge
    for (int l = 0; l < 4; l++) begin
      if (read_valid[l] === 1'b1 && read_ready[l] === 1'b1) begin
        address = int'(read_address[l]);
        request_address[l].push_back(address);
        request_edge[l].push_back(cycle);
        pending_on[l][address >> 21]++;
        if (request_address[l].size() == 1) begin
          head_new[l] = 1;
        end
      end
    end

    // Lanes with a read for each pseudo-channel, transferred and not commanded at this edge
    for (int port = 0; port < 4; port++) begin
      for (int l = 0; l < 4; l++) begin
        lanes_on[port][l] = pending_on[l][port] > 0;
      end
    end

    // Count this edge into the waits that end here and those that go on
    for (int l = 0; l < 4; l++) begin
      if (ended[l]) begin
        reasons = common;
        reasons[REASON_CREDIT] = !credit_ok[ended_address[l] >> 21];
        reasons[REASON_BUFFER] = !buffer_ok[l];
        reasons[REASON_DRAIN] = |(write_ports & ~(4'b1 << (ended_address[l] >> 21)));
        wait_lanes[l] |= lanes_on[ended_address[l] >> 21] | (4'b1 << l);
        wait_reasons[l] |= reasons;
        judge(l, ended_address[l], cycle, 0);
        head_new[l] = request_address[l].size() > 0;
      end
      if (request_address[l].size() == 0) begin
        continue;
      end
      address = request_address[l][0];
      if (head_new[l]) begin
        head_new[l] = 0;
        wait_start[l] = cycle;
        wait_from_request[l] = request_edge[l][0] == cycle;
        wait_lanes[l] = '0;
        wait_reasons[l] = '0;
      end
      reasons = common;
      reasons[REASON_CREDIT] = !credit_ok[address >> 21];
      reasons[REASON_BUFFER] = !buffer_ok[l];
      reasons[REASON_DRAIN] = |(write_ports & ~(4'b1 << (address >> 21)));
      wait_lanes[l] |= lanes_on[address >> 21] | (4'b1 << l);
      wait_reasons[l] |= reasons;
      if (wait_reasons[l] == '0 && cycle - wait_start[l] > wait_bound(4)) begin
        judge(l, address, cycle, 1);
      end
    end
  endfunction

  // Sample the pins on the rising edge of clk; the bench drives them between edges
  always @(posedge clk) begin
    if (axi_clk === 1'b1) begin
      if (axi_rst_n) begin
        axi_high_edges++;
      end
      watch_control();
    end
    if (rst_n) begin
      clk_high_edges++;
      sample_edge();
    end
    if (cycle % progress_cycles == 0 && judged != reported_judged) begin
      reported_judged = judged;
      note(summary());
    end
  end

  function automatic string summary();
    string text;
    text = $sformatf("%0d reads judged, %0d not judged (reset %0d, sched_enable %0d, credit %0d, w_wdone_ready %0d, write rate %0d, write elsewhere %0d, return buffers %0d); longest wait by lanes reading its pc:",
                     judged, not_judged, reason_count[REASON_RESET], reason_count[REASON_ENABLE],
                     reason_count[REASON_CREDIT], reason_count[REASON_COMPLETION],
                     reason_count[REASON_WRITE_RATE], reason_count[REASON_DRAIN],
                     reason_count[REASON_BUFFER]);
    for (int m = 1; m <= 4; m++) begin
      if (judged_by_lanes[m] > 0) begin
        text = {text, $sformatf(" M=%0d %0d of %0d (%0d reads)", m, longest[m], wait_bound(m), judged_by_lanes[m])};
      end else begin
        text = {text, $sformatf(" M=%0d none", m)};
      end
    end
    text = {text, $sformatf("; shortest from the request %0d, from the lane's previous command %0d", shortest[1],
                            shortest[0])};
    return text;
  endfunction

  // Judge the reads still waiting, and print the run's figures
  function automatic void report();
    int open_reads;
    open_reads = 0;
    for (int l = 0; l < 4; l++) begin
      if (request_address[l].size() > 0) begin
        open_reads += request_address[l].size();
        judge(l, request_address[l][0], cycle, 1);
      end
    end
    note($sformatf("%s; %0d reads still waiting", summary(), open_reads));
  endfunction

endmodule
