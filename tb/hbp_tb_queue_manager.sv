// Queue manager model

`timescale 1ns/1ps

module hbp_tb_queue_manager (
  input  logic         clk,
  input  logic         rst_n,
  output logic [3:0]   in_valid,
  input  logic [3:0]   in_ready,
  output logic [127:0] in_data [4],
  output logic [3:0]   in_bytes [4],
  output logic [3:0]   in_sop,
  output logic [3:0]   in_eop,
  output logic [5:0]   in_queue [4],
  input  logic [3:0]   out_valid,
  output logic [3:0]   out_ready,
  input  logic [127:0] out_data [4],
  input  logic [3:0]   out_bytes [4],
  input  logic [3:0]   out_sop,
  input  logic [3:0]   out_eop,
  input  logic [5:0]   out_queue [4],
  output logic [3:0]   read_valid,
  input  logic [3:0]   read_ready,
  output logic [22:0]  read_address [4],
  output logic [5:0]   read_queue [4],
  output logic         free_valid,
  input  logic         free_ready,
  output logic [22:0]  free_address,
  input  logic         wdone_valid,
  output logic         wdone_ready,
  input  logic [22:0]  wdone_address,
  input  logic [1:0]   wdone_lane,
  input  logic [5:0]   wdone_queue,
  input  logic [7:0]   wdone_sequence
);

  import hbp_tb_settings::*;
  import hbp_tb_reference::*;
  import hbp_tb_scoreboard::*;

  localparam int FREE_WAIT_LIMIT = 200;
  localparam int READ_WAIT_LIMIT = 200;

  // Ingress
  segment_t offer [4];
  bit in_taken [4];
  int packet_left [256];
  bit packet_open [256];
  int round_robin [4];
  int first_in_offer [4];
  int first_in_transfer [4];
  int last_in_transfer [4];
  int in_stalls [4];

  // Egress
  bit out_pending [4];
  int out_valid_since [4];
  segment_t out_previous [4];

  // Completed bundles not yet requested
  bit pool [int];
  int pool_by_sequence [int];
  int address_stream [int];
  int address_sequence [int];
  int next_read_sequence [256];
  int leftover [$];
  int stream_pointer [4];
  int last_channel [4];

  // Read requests
  bit read_taken [4];
  int requested [4][$];
  int finished_seen [4];
  int read_wait [4];
  int first_read_offer [4];
  int first_read_transfer [4];

  // Free addresses, one list per pseudo-channel and bank group
  int recycled [$];
  bit free_from_recycled;
  int list_outstanding [16];
  int list_counter [16];
  int free_list;
  bit free_taken;
  int free_wait;
  int free_stalls;
  int first_free_offer;
  int first_free_transfer;
  int free_count;
  int free_pause_left;

  // Completions
  bit wdone_pending;
  int wdone_since;
  logic [40:0] wdone_previous;

  function automatic void clear_slice_side();
    int address;
    for (int lane = 0; lane < 4; lane++) begin
      offer[lane] = '0;
      in_taken[lane] = 0;
      round_robin[lane] = 0;
      first_in_offer[lane] = -1;
      first_in_transfer[lane] = -1;
      last_in_transfer[lane] = -1;
      in_stalls[lane] = 0;
      out_pending[lane] = 0;
      out_valid_since[lane] = 0;
      out_previous[lane] = '0;
      read_taken[lane] = 0;
      finished_seen[lane] = 0;
      read_wait[lane] = 0;
      first_read_offer[lane] = -1;
      first_read_transfer[lane] = -1;
      stream_pointer[lane] = 0;
      last_channel[lane] = 0;

      // Ask again for bundles whose reads were lost
      while (requested[lane].size() > 0) begin
        leftover.push_back(requested[lane].pop_front());
      end
    end
    for (int s = 0; s < 256; s++) begin
      packet_left[s] = 0;
      packet_open[s] = 0;
      next_read_sequence[s] = 0;
    end

    // Bundles in memory stay readable, outside sequence order
    foreach (pool[key]) begin
      leftover.push_back(key);
    end
    pool.delete();
    pool_by_sequence.delete();
    for (int list = 0; list < 16; list++) begin
      list_outstanding[list] = 0;
    end
    free_list = 0;
    free_from_recycled = 0;
    free_taken = 0;
    free_wait = 0;
    free_stalls = 0;
    first_free_offer = -1;
    first_free_transfer = -1;
    free_count = 0;
    free_pause_left = 0;
    wdone_pending = 0;
    wdone_since = 0;
    wdone_previous = '0;
  endfunction

  function automatic void idle_outputs();
    for (int lane = 0; lane < 4; lane++) begin
      in_valid[lane] = 1'b0;
      in_data[lane] = '0;
      in_bytes[lane] = '0;
      in_sop[lane] = 1'b0;
      in_eop[lane] = 1'b0;
      in_queue[lane] = '0;
      out_ready[lane] = 1'b0;
      read_valid[lane] = 1'b0;
      read_address[lane] = '0;
      read_queue[lane] = '0;
    end
    free_valid = 1'b0;
    free_address = '0;
    wdone_ready = 1'b0;
  endfunction

  initial begin
    leftover.delete();
    recycled.delete();
    address_stream.delete();
    address_sequence.delete();
    for (int lane = 0; lane < 4; lane++) begin
      requested[lane].delete();
    end
    for (int list = 0; list < 16; list++) begin
      list_counter[list] = 0;
    end
    clear_slice_side();
    idle_outputs();
  end

  function automatic int unread_count();
    return pool.size() + leftover.size();
  endfunction

  function automatic int unread_for_lane(int lane);
    int count;
    count = 0;
    foreach (pool[key]) begin
      if (out_lane(address_stream[key]) == lane) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unread_allowed(int lane);
    int count;
    count = 0;
    foreach (pool[key]) begin
      if ((read_any_lane || out_lane(address_stream[key]) == lane) && channel_allowed(lane, key)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Leave every completed bundle unread, and go on reading each stream after them
  function automatic void forget_unread();
    foreach (pool[address]) begin
      next_read_sequence[address_stream[address]] = (next_read_sequence[address_stream[address]] + 1) % 256;
    end
    pool.delete();
    pool_by_sequence.delete();
  endfunction

  function automatic int out_lane(int stream_index);
    return (stream_index / 64 + read_rotation) % 4;
  endfunction

  // Ingress segment choice
  function automatic bit next_segment(int lane, output segment_t segment);
    int queue;
    int index;
    int limit;
    int length;
    int count;
    bit eop;

    segment = '0;
    if (ingress_mode[lane] == INGRESS_GENERATED) begin
      if (!stream_percent(RANDOM_QUEUE_MANAGER, ingress_percent[lane])) begin
        return 0;
      end
      if (ingress_round_robin) begin
        queue = round_robin[lane];
        round_robin[lane] = (round_robin[lane] + 1) % ingress_queues[lane];
      end else begin
        queue = stream_range(RANDOM_QUEUE_MANAGER, 0, ingress_queues[lane] - 1);
      end
      queue = (ingress_queue_base[lane] + queue) % 64;
      index = lane * 64 + queue;
      if (ingress_end_percent >= 0) begin
        eop = stream_percent(RANDOM_QUEUE_MANAGER, ingress_end_percent);
        count = eop ? stream_range(RANDOM_QUEUE_MANAGER, 1, 16) : 16;
      end else begin
        if (packet_left[index] == 0) begin
          length = stream_range(RANDOM_QUEUE_MANAGER, ingress_packet_min, ingress_packet_max);
          length = (length + ingress_packet_unit - 1) / ingress_packet_unit * ingress_packet_unit;
          packet_left[index] = length;
        end
        limit = packet_left[index] < 16 ? packet_left[index] : 16;
        count = ingress_full_segments ? limit : stream_range(RANDOM_QUEUE_MANAGER, 1, limit);
        packet_left[index] -= count;
        eop = packet_left[index] == 0;
      end
    end else if (ingress_mode[lane] == INGRESS_SCRIPTED) begin
      if (script_queue[lane].size() == 0 || script_edge[lane][0] > cycle + 1) begin
        return 0;
      end
      void'(script_edge[lane].pop_front());
      queue = script_queue[lane].pop_front();
      count = script_count[lane].pop_front();
      eop = script_eop[lane].pop_front();
      index = lane * 64 + queue;
    end else begin
      return 0;
    end

    // Fill every byte, so that bytes beyond the count carry noise
    for (int word = 0; word < 4; word++) begin
      segment.data[32 * word +: 32] = stream_word(RANDOM_QUEUE_MANAGER);
    end
    segment.count = 5'(count);
    segment.sop = !packet_open[index];
    segment.eop = eop;
    segment.queue = 6'(queue);
    packet_open[index] = !eop;
    return 1;
  endfunction

  // Read choice
  function automatic bit channel_allowed(int lane, int address);
    int bank;
    bank = address >> 17;
    if (read_bank_only[lane] >= 0 && bank != read_bank_only[lane]) begin
      return 0;
    end
    if (bank == read_bank_avoid[lane]) begin
      return 0;
    end
    if (read_channel_only[lane] >= 0 && address >> 21 != read_channel_only[lane]) begin
      return 0;
    end
    return read_channel_allowed[address / (1 << 21)] && read_group_allowed[(address >> 19) % 4];
  endfunction

  function automatic void take_from_pool(int address);
    int key;
    key = address_stream[address] * 256 + address_sequence[address];
    pool.delete(address);
    if (pool_by_sequence.exists(key) && pool_by_sequence[key] == address) begin
      pool_by_sequence.delete(key);
    end
  endfunction

  function automatic int choose_read(int lane);
    int index;
    int key;
    int address;
    int chosen;
    int nearest;
    int distance;
    int count;
    int pick;
    int in_lane;

    // Bundles left from before a reset come first
    for (int i = 0; i < leftover.size(); i++) begin
      address = leftover[i];
      if ((read_any_lane || out_lane(address_stream[address]) == lane) && channel_allowed(lane, address)) begin
        leftover.delete(i);
        return address;
      end
    end

    if (read_policy == READ_STREAM_ORDER) begin
      in_lane = (lane + 4 - read_rotation) % 4;
      for (int step = 0; step < 64; step++) begin
        index = in_lane * 64 + (stream_pointer[lane] + step) % 64;
        key = index * 256 + next_read_sequence[index];
        if (pool_by_sequence.exists(key) && channel_allowed(lane, pool_by_sequence[key])) begin
          address = pool_by_sequence[key];
          take_from_pool(address);
          next_read_sequence[index] = (next_read_sequence[index] + 1) % 256;
          stream_pointer[lane] = (index % 64 + 1) % 64;
          return address;
        end
      end
      return -1;
    end

    // Any order, at random, or the next pseudo-channel after the last one that has a candidate
    chosen = -1;
    nearest = 4;
    count = 0;
    foreach (pool[candidate]) begin
      if ((read_any_lane || out_lane(address_stream[candidate]) == lane) && channel_allowed(lane, candidate)) begin
        count++;
        distance = (candidate / (1 << 21) + 3 - last_channel[lane]) % 4;
        if (read_policy == READ_ANY_ORDER || (read_policy == READ_ALTERNATE_CHANNELS && distance < nearest)) begin
          chosen = candidate;
          nearest = distance;
        end
        if (read_policy == READ_ANY_ORDER) begin
          break;
        end
      end
    end
    if (read_policy == READ_RANDOM_ORDER && count > 0) begin
      pick = stream_range(RANDOM_QUEUE_MANAGER, 0, count - 1);
      foreach (pool[candidate]) begin
        if ((read_any_lane || out_lane(address_stream[candidate]) == lane) && channel_allowed(lane, candidate)) begin
          if (pick == 0) begin
            chosen = candidate;
            break;
          end
          pick--;
        end
      end
    end
    if (chosen >= 0) begin
      take_from_pool(chosen);
      last_channel[lane] = chosen / (1 << 21);
    end
    return chosen;
  endfunction

  // Offer to the list with the fewest addresses out
  function automatic int choose_list();
    int best;
    int start;
    int list;
    best = -1;
    start = stream_range(RANDOM_QUEUE_MANAGER, 0, 15);
    for (int step = 0; step < 16; step++) begin
      list = (start + step) % 16;
      if (free_channel_allowed[list / 4] && free_group_allowed[list % 4] &&
          list_outstanding[list] < free_list_limit) begin
        if (best < 0 || list_outstanding[list] < list_outstanding[best]) begin
          best = list;
        end
      end
    end
    return best;
  endfunction

  function automatic int make_address(int list);
    int banks [$];
    int number;
    int bank;
    for (int b = 0; b < 4; b++) begin
      if (free_bank_allowed[b]) begin
        banks.push_back(b);
      end
    end
    if (banks.size() == 0) begin
      banks.push_back(0);
    end
    number = list_counter[list];
    list_counter[list]++;
    bank = banks[number % banks.size()];

    // Build column, row, bank, bank group and pseudo-channel from bit 0
    return (list << 19) | (bank << 17) | ((number % 32768) << 2) | stream_range(RANDOM_QUEUE_MANAGER, 0, 3);
  endfunction

  // Sample on the rising edge
  function automatic void sample_ingress(int lane);
    if (!in_valid[lane]) begin
      return;
    end
    if (in_ready[lane] !== 1'b0 && in_ready[lane] !== 1'b1) begin
      fail($sformatf("w_in%0d_ready is unknown", lane));
    end
    if (in_ready[lane]) begin
      ingress(lane, offer[lane], cycle);
      in_taken[lane] = 1;
      if (first_in_transfer[lane] < 0) begin
        first_in_transfer[lane] = cycle;
      end
      last_in_transfer[lane] = cycle;
    end else begin
      in_stalls[lane]++;
    end
  endfunction

  function automatic void sample_egress(int lane);
    segment_t current;
    watch_egress(lane, out_valid[lane] === 1'b1, out_ready[lane] === 1'b1);
    if (out_valid[lane] !== 1'b1) begin
      if (out_pending[lane]) begin
        fail($sformatf("w_out%0d_valid fell before its segment was taken", lane));
      end
      return;
    end
    current.data = out_data[lane];
    current.count = out_bytes[lane] == 4'd0 ? 5'd16 : {1'b0, out_bytes[lane]};
    current.sop = out_sop[lane];
    current.eop = out_eop[lane];
    current.queue = out_queue[lane];
    if (out_pending[lane]) begin
      if (current.count !== out_previous[lane].count || current.sop !== out_previous[lane].sop ||
          current.eop !== out_previous[lane].eop || current.queue !== out_previous[lane].queue) begin
        fail($sformatf("w_out%0d changed its segment while waiting for ready: %s, then %s", lane,
                       segment_text(out_previous[lane]), segment_text(current)));
      end
      for (int i = 0; i < int'(current.count); i++) begin
        if (current.data[8 * i +: 8] !== out_previous[lane].data[8 * i +: 8]) begin
          fail($sformatf("w_out%0d changed byte %0d while waiting for ready", lane, i));
        end
      end
    end else begin
      out_valid_since[lane] = cycle;
    end
    if (out_ready[lane]) begin
      egress(lane, current, out_valid_since[lane], cycle);
      out_pending[lane] = 0;
    end else begin
      out_pending[lane] = 1;
      out_previous[lane] = current;
    end
  endfunction

  function automatic void sample_read(int lane);
    int address;
    if (read_valid[lane]) begin
      if (read_ready[lane] !== 1'b0 && read_ready[lane] !== 1'b1) begin
        fail($sformatf("w_rd%0d_ready is unknown", lane));
      end
      if (read_ready[lane]) begin
        read_requested(lane, int'(read_address[lane]), read_queue[lane]);
        requested[lane].push_back(int'(read_address[lane]));
        read_taken[lane] = 1;
        read_wait[lane] = 0;
        if (first_read_transfer[lane] < 0) begin
          first_read_transfer[lane] = cycle;
        end
      end else begin
        read_wait[lane]++;
        if (read_wait[lane] > READ_WAIT_LIMIT && reads_outstanding[lane] < 48) begin
          fail($sformatf("w_rd%0d_ready low for %0d cycles with %0d reads of the lane unfinished",
                         lane, read_wait[lane], reads_outstanding[lane]));
        end
      end
    end

    // Drop requests whose segments have all gone out, and read the bundle again or give its address back
    while (finished_seen[lane] < bundles_out[lane]) begin
      address = requested[lane].pop_front();
      finished_seen[lane]++;
      if (free_recycle) begin
        address_returned(address);
        recycled.push_back(address);
      end else if (read_again) begin
        pool[address] = 1;
      end
    end
  endfunction

  function automatic void sample_free();
    if (!free_valid) begin
      return;
    end
    if (free_ready !== 1'b0 && free_ready !== 1'b1) begin
      fail("w_free_ready is unknown");
    end
    if (free_ready) begin
      free_given(int'(free_address));
      list_outstanding[free_list]++;
      if (free_from_recycled) begin
        void'(recycled.pop_front());
      end
      free_taken = 1;
      free_wait = 0;
      free_count++;
      if (free_count == free_pause_after) begin
        free_pause_left = free_pause_cycles;
      end
      if (first_free_transfer < 0) begin
        first_free_transfer = cycle;
      end
    end else begin
      free_stalls++;

      // Count only cycles in which the offered list cannot be full
      free_wait = list_outstanding[free_list] < 16 ? free_wait + 1 : 0;
      if (free_wait > FREE_WAIT_LIMIT) begin
        fail($sformatf("w_free_ready low for %0d cycles although list %0d has %0d of 16 addresses out",
                       free_wait, free_list, list_outstanding[free_list]));
      end
    end
  endfunction

  function automatic void sample_completion();
    logic [40:0] payload;
    int address;
    int index;
    if (wdone_valid !== 1'b1) begin
      if (wdone_pending) begin
        fail("w_wdone_valid fell before the completion was taken");
      end
      return;
    end
    payload = {wdone_address, wdone_lane, wdone_queue, wdone_sequence};
    if (wdone_pending) begin
      if (payload !== wdone_previous) begin
        fail("w_wdone_ changed its completion while waiting for ready");
      end
    end else begin
      wdone_since = cycle;
    end
    if (!wdone_ready) begin
      wdone_pending = 1;
      wdone_previous = payload;
      return;
    end
    wdone_pending = 0;
    address = int'(wdone_address);
    completion(address, int'(wdone_lane), int'(wdone_queue), int'(wdone_sequence), wdone_since);
    list_outstanding[address >> 19]--;

    // Make the bundle readable
    index = int'(wdone_lane) * 64 + int'(wdone_queue);
    address_stream[address] = index;
    address_sequence[address] = int'(wdone_sequence);
    pool[address] = 1;
    pool_by_sequence[index * 256 + int'(wdone_sequence)] = address;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        sample_ingress(lane);
        sample_egress(lane);
        sample_read(lane);
      end
      sample_free();
      sample_completion();
    end
  end

  // Drive between edges
  function automatic void drive_ingress(int lane);
    segment_t segment;
    if (in_taken[lane]) begin
      in_valid[lane] = 1'b0;
      in_taken[lane] = 0;
    end
    if (in_valid[lane]) begin
      return;
    end
    if (next_segment(lane, segment)) begin
      offer[lane] = segment;
      in_valid[lane] = 1'b1;
      in_data[lane] = segment.data;
      in_bytes[lane] = segment.count[3:0];
      in_sop[lane] = segment.sop;
      in_eop[lane] = segment.eop;
      in_queue[lane] = segment.queue;
      if (first_in_offer[lane] < 0) begin
        first_in_offer[lane] = cycle + 1;
      end
    end
  endfunction

  function automatic void drive_read(int lane);
    int address;
    int queue;
    if (read_taken[lane]) begin
      read_valid[lane] = 1'b0;
      read_taken[lane] = 0;
    end
    if (read_valid[lane]) begin
      return;
    end
    if (read_script[lane].size() > 0) begin
      address = read_script[lane].pop_front();
    end else begin
      if (read_percent[lane] == 0 || reads_outstanding[lane] >= read_limit[lane] ||
          !stream_percent(RANDOM_QUEUE_MANAGER, read_percent[lane])) begin
        return;
      end
      address = choose_read(lane);
      if (address < 0) begin
        return;
      end
    end
    queue = (address_stream[address] % 64) ^ read_queue_xor;
    read_valid[lane] = 1'b1;
    read_address[lane] = 23'(address);
    read_queue[lane] = 6'(queue);
    if (first_read_offer[lane] < 0) begin
      first_read_offer[lane] = cycle + 1;
    end
  endfunction

  function automatic void drive_free();
    int list;
    if (free_taken) begin
      free_valid = 1'b0;
      free_taken = 0;
    end
    if (!free_valid && free_pause_left > 0) begin
      free_pause_left--;
      return;
    end
    if (free_valid || !stream_percent(RANDOM_QUEUE_MANAGER, free_percent)) begin
      return;
    end

    // Offer only given-back addresses while they are recycled, the oldest first
    if (free_recycle) begin
      if (recycled.size() == 0 || list_outstanding[recycled[0] >> 19] >= free_list_limit) begin
        return;
      end
      free_list = recycled[0] >> 19;
      free_from_recycled = 1;
      free_valid = 1'b1;
      free_address = 23'(recycled[0]);
      if (first_free_offer < 0) begin
        first_free_offer = cycle + 1;
      end
      return;
    end
    list = choose_list();
    if (list < 0) begin
      return;
    end
    free_list = list;
    free_from_recycled = 0;
    free_valid = 1'b1;
    free_address = 23'(make_address(list));
    if (first_free_offer < 0) begin
      first_free_offer = cycle + 1;
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        drive_ingress(lane);
        drive_read(lane);
        out_ready[lane] = stream_percent(RANDOM_QUEUE_MANAGER, egress_ready_percent[lane]);
      end
      drive_free();
      wdone_ready = stream_percent(RANDOM_QUEUE_MANAGER, wdone_ready_percent);
    end
  end

  // The queue manager's slice-side logic resets with rst_n
  always @(negedge rst_n) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (read_valid[lane] && !read_taken[lane]) begin
        leftover.push_back(int'(read_address[lane]));
      end
    end
    clear_slice_side();
    idle_outputs();
  end

endmodule
