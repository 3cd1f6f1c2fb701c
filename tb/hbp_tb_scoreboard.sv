// Scoreboard of the slice

`timescale 1ns/1ps

package hbp_tb_scoreboard;

  import hbp_tb_settings::*;
  import hbp_tb_reference::*;

  typedef struct packed {
    logic [7:0] value;
    logic       packet_end;
    logic       segment_end;
    int         cycle;
  } stream_byte_t;

  typedef struct {
    logic [2047:0] bundle;
    int            address;
    int            lane;
    int            queue;
    int            sequence_number;
    int            command_cycle;
    int            last_beat_cycle;
    int            epoch;
    bit            completed;
    int            generation;
  } bundle_record_t;

  typedef struct {
    int index;
    int end_offset;
    int length;
  } close_entry_t;

  typedef struct packed {
    segment_t    segment;
    logic [22:0] address;
    logic [4:0]  index;
    logic [4:0]  total;
  } expected_segment_t;

  localparam int COUNTER_SLOTS = 10;
  localparam int RETURN_BUFFERS = 16;
  localparam int HISTORY_DEPTH = 128;
  localparam int COUNTER_LAG_LIMIT = 32;
  localparam int REGISTER_EFFECT_CYCLES = 8;

  // The first segment of a bundle is valid at the west pin at most this many cycles after the edge
  // that samples its first beat at the east pin
  localparam int LATENCY_LIMIT = 9;

  // A bundle's segments are available this many cycles after the edge that took its eighth beat,
  // and that of every bundle requested before it on the lane
  localparam int AVAILABLE_CYCLES = 9;
  localparam int LONG_AGO = -1000000;

  // Idle runs of w_out printed per lane, after which they are only counted
  localparam int EGRESS_IDLE_REPORTS = 8;

  // Close rule figures from the specification
  localparam int IDLE_SCAN_CYCLES = 64;
  localparam int EARLY_CLOSE_SPACING = 12;

  // The plan gives the ingress the input register and five skid entries, and an entry stays until
  // the packer commits its segment. A segment is therefore packed before the sixth segment after it
  // is taken.
  localparam int INGRESS_DEPTH = 6;

  // Reset epochs
  int epoch = 0;
  int reset_cycle = 0;

  // Ingress streams, indexed by lane * 64 + queue
  stream_byte_t stream [256][$];
  bit stream_packet_start [256];
  int stream_sequence [256];
  int stream_offset [256];
  bit queue_used [256];
  int queues_used [4];

  // Bundles
  bundle_record_t pending [int];
  bundle_record_t written [int];
  bit given [int];
  bit used [int];
  int bundles_checked = 0;
  int bytes_checked = 0;

  // Reads and egress
  expected_segment_t expected [4][$];
  int requested_lane [int];
  int request_index [int];
  int request_count [4];
  int returned_index_max [4];
  int return_inversions [4];
  int first_beat_cycle [int];
  int reads_outstanding [4];
  int bundles_out [4];
  int request_cycle_of [int];

  // Wait from a read request to its command
  bit read_wait_enable = 0;
  int read_wait_max = -1;
  int read_wait_samples = 0;

  // Reads not yet commanded, in request order, and waits at the head of each lane's list
  int uncommanded [4][$];
  int last_read_command [4];
  int reads_commanded [4];
  int head_wait_max [4];
  int head_wait_samples [4];
  int full_buffer_grants [4];

  // Read commands as edge * 16 + pseudo-channel * 4 + lane, while logged
  bit command_log_enable = 0;
  int command_log [$];

  // Waits of full bundles from their last segment to their write command
  bit write_wait_enable = 0;
  int write_wait_max = -1;
  int write_wait_samples = 0;

  // Addresses written again after the queue manager gave them back
  int rewrites = 0;
  int rewritten_reads = 0;

  // Counts since the last reset, with their recent history
  int in_count [4];
  int out_count [4];
  int write_count = 0;
  int read_count = 0;
  int history [COUNTER_SLOTS][HISTORY_DEPTH];

  // Return latency without contention
  bit return_latency_enable = 0;
  int return_latency_max = -1;
  int return_latency_min = 1 << 30;
  int return_latency_samples = 0;

  // Egress with a segment available: the edge that took each return beat at the east pins, by
  // address * 8 + beat, and the edge that took each bundle's eighth beat, by address. By lane, the
  // latest eighth-beat edge of the bundles that have left since the reset, with its bundle, and the
  // bundles that left before their eighth beat was taken. By lane, the edges with ready high and a
  // segment available, those of them with w_out idle, those at a bundle's first segment, those
  // made available by an earlier bundle's eighth beat, and the idle run in progress.
  int return_beat_cycle [int];
  int return_last_cycle [int];
  int sent_last_cycle [4];
  int sent_last_address [4];
  int sent_before_last [int];
  int sent_before_last_count [4];
  int egress_available [4];
  int egress_idle [4];
  int egress_idle_first [4];
  int egress_idle_earlier [4];
  int egress_idle_longest [4];
  int egress_idle_run [4];
  int egress_idle_from [4];
  string egress_idle_what [4];
  int egress_idle_reports [4];

  // Register effects on bundle closing
  int timeout_value [$];
  int timeout_from [$];
  int timeout_until [$];
  int flush_mask [$];
  int flush_from [$];
  int flush_until [$];
  int unexplained [4];
  string unexplained_text [4];
  int blocked_from [4] = '{-1, -1, -1, -1};

  // Edge of every segment taken, by lane
  int ingress_edges [4][$];

  // Last segments of bundles that only an early close explains
  int early_edge [4][$];
  int early_checked = 0;

  // While the bench keeps a lane short of slots, segments that reach 168 bytes and did not close
  int early_due_from = -1;
  int early_due_until = -1;
  int early_missed [4][$];
  int early_due_closes = 0;
  int early_tightest = 1 << 30;

  // Smallest room left under the idle close bound by a gap inside a bundle
  int idle_upper_margin = 1 << 30;

  // Bundles written while logged: stream, stream offset past the last byte, and length
  bit close_log_enable = 0;
  close_entry_t close_log [$];

  function automatic void fail(string message);
    $display("[%0d] BENCH FAIL: %s", cycle, message);
    $fatal(1, "%s", message);
  endfunction

  function automatic string stream_name(int index);
    return $sformatf("lane %0d queue %0d", index / 64, index % 64);
  endfunction

  // Clear slice state at a clk reset
  function automatic void note_clk_reset();
    check_early_spacing();
    for (int lane = 0; lane < 4; lane++) begin
      if (unexplained[lane] > 0) begin
        fail($sformatf("lane %0d closed a bundle early for no reason the bench can see: %s", lane,
                       unexplained_text[lane]));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      end_egress_idle(lane);
    end
    return_beat_cycle.delete();
    return_last_cycle.delete();
    sent_before_last.delete();
    for (int lane = 0; lane < 4; lane++) begin
      sent_last_cycle[lane] = LONG_AGO;
      sent_last_address[lane] = -1;
      sent_before_last_count[lane] = 0;
    end
    epoch++;
    reset_cycle = cycle;
    for (int s = 0; s < 256; s++) begin
      stream[s].delete();
      stream_packet_start[s] = 1;
      stream_sequence[s] = 0;
      stream_offset[s] = 0;
      queue_used[s] = 0;
    end
    pending.delete();
    given.delete();
    requested_lane.delete();
    request_index.delete();
    first_beat_cycle.delete();
    request_cycle_of.delete();
    for (int lane = 0; lane < 4; lane++) begin
      queues_used[lane] = 0;
      expected[lane].delete();
      request_count[lane] = 0;
      returned_index_max[lane] = -1;
      reads_outstanding[lane] = 0;
      bundles_out[lane] = 0;
      in_count[lane] = 0;
      out_count[lane] = 0;
      unexplained[lane] = 0;
      blocked_from[lane] = -1;
      ingress_edges[lane].delete();
      uncommanded[lane].delete();
      last_read_command[lane] = 0;
      reads_commanded[lane] = 0;
      early_edge[lane].delete();
      early_missed[lane].delete();
    end
    write_count = 0;
    read_count = 0;
    for (int k = 0; k < COUNTER_SLOTS; k++) begin
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        history[k][i] = 0;
      end
    end
    timeout_value.delete();
    timeout_from.delete();
    timeout_until.delete();
    timeout_value.push_back(32'h400);
    timeout_from.push_back(cycle);
    timeout_until.push_back(-1);
    flush_mask.delete();
    flush_from.delete();
    flush_until.delete();
  endfunction

  // Set every variable, since a gate-level run fills the bench's variables at random
  function automatic void initialize();
    for (int lane = 0; lane < 4; lane++) begin
      unexplained[lane] = 0;
      unexplained_text[lane] = "";
      return_inversions[lane] = 0;
      egress_available[lane] = 0;
      egress_idle[lane] = 0;
      egress_idle_first[lane] = 0;
      egress_idle_earlier[lane] = 0;
      egress_idle_longest[lane] = 0;
      egress_idle_run[lane] = 0;
      egress_idle_from[lane] = 0;
      egress_idle_what[lane] = "";
      egress_idle_reports[lane] = 0;
    end
    written.delete();
    used.delete();
    bundles_checked = 0;
    bytes_checked = 0;
    return_latency_enable = 0;
    return_latency_max = -1;
    return_latency_min = 1 << 30;
    return_latency_samples = 0;
    read_wait_enable = 0;
    read_wait_max = -1;
    read_wait_samples = 0;
    command_log_enable = 0;
    command_log.delete();
    early_checked = 0;
    early_tightest = 1 << 30;
    rewrites = 0;
    rewritten_reads = 0;
    clear_waits();
    idle_upper_margin = 1 << 30;
    close_log_enable = 0;
    close_log.delete();
    for (int lane = 0; lane < 4; lane++) begin
      early_edge[lane].delete();
    end
    note_clk_reset();
    epoch = 0;
  endfunction

  // Counters
  function automatic int counter_value(int slot);
    if (slot < 4) begin
      return in_count[slot];
    end
    if (slot < 8) begin
      return out_count[slot - 4];
    end
    if (slot == 8) begin
      return write_count;
    end
    return read_count;
  endfunction

  function automatic void record_history();
    for (int k = 0; k < COUNTER_SLOTS; k++) begin
      history[k][cycle % HISTORY_DEPTH] = counter_value(k);
    end
  endfunction

  // Check a counter read during traffic against the bench's counts
  function automatic void check_counter(int slot, int value, int request_cycle, int data_cycle,
                                        string name);
    int low;
    int high;
    int early;
    early = request_cycle - COUNTER_LAG_LIMIT;
    low = 0;
    if (early > reset_cycle) begin
      low = history[slot][early % HISTORY_DEPTH];
    end
    high = history[slot][data_cycle % HISTORY_DEPTH];
    if (data_cycle == cycle) begin
      high = counter_value(slot);
    end
    if (value < low || value > high) begin
      fail($sformatf("%s reads %0d; the bench counted %0d at edge %0d and %0d at edge %0d", name,
                     value, low, early, high, data_cycle));
    end
  endfunction

  // Ingress
  function automatic void ingress(int lane, segment_t segment, int edge_cycle);
    int index;
    stream_byte_t entry;
    index = lane * 64 + int'(segment.queue);
    if (blocked_from[lane] >= 0 && edge_cycle > blocked_from[lane]) begin
      fail($sformatf("w_in%0d took a segment at edge %0d, after CONTROL.lane_enable[%0d] went low (edge %0d)",
                     lane, edge_cycle, lane, blocked_from[lane]));
    end
    if (!queue_used[index]) begin
      queue_used[index] = 1;
      queues_used[lane]++;
    end
    ingress_edges[lane].push_back(edge_cycle);
    for (int i = 0; i < int'(segment.count); i++) begin
      entry.value = segment.data[8 * i +: 8];
      entry.packet_end = segment.eop && (i == int'(segment.count) - 1);
      entry.segment_end = (i == int'(segment.count) - 1);
      entry.cycle = edge_cycle;
      stream[index].push_back(entry);
    end
    in_count[lane]++;
  endfunction

  // Figures of the pick, cleared at the start of each phase
  function automatic void clear_waits();
    for (int lane = 0; lane < 4; lane++) begin
      head_wait_max[lane] = -1;
      head_wait_samples[lane] = 0;
      full_buffer_grants[lane] = 0;
    end
    write_wait_max = -1;
    write_wait_samples = 0;
  endfunction

  // Free addresses
  function automatic void address_returned(int address);
    used.delete(address);
  endfunction

  function automatic void free_given(int address);
    if (given.exists(address) || used.exists(address)) begin
      fail($sformatf("bench offered address %h twice", address));
    end
    given[address] = 1;
  endfunction

  // Register effects
  // A new IDLE_TIMEOUT may act from the request, and the old one may hold until 8 cycles past the response
  function automatic int timeout_begin(int value, int request_cycle);
    timeout_value.push_back(value);
    timeout_from.push_back(request_cycle);
    timeout_until.push_back(-1);
    return timeout_value.size() - 1;
  endfunction

  function automatic void timeout_end(int index, int response_cycle);
    if (index >= 1 && index < timeout_value.size()) begin
      timeout_until[index - 1] = response_cycle + REGISTER_EFFECT_CYCLES;
    end
  endfunction

  function automatic int flush_begin(int mask, int request_cycle);
    flush_mask.push_back(mask);
    flush_from.push_back(request_cycle);
    flush_until.push_back(32'h7FFF_FFFF);
    return flush_mask.size() - 1;
  endfunction

  function automatic void flush_end(int index, int response_cycle);
    if (index < flush_mask.size()) begin
      flush_until[index] = response_cycle + REGISTER_EFFECT_CYCLES;
    end
  endfunction

  function automatic bit flush_covers(int lane, int last_cycle, int command_cycle);
    int start;
    int stop;
    for (int i = 0; i < flush_mask.size(); i++) begin
      if (flush_mask[i][lane]) begin
        start = flush_from[i] > last_cycle ? flush_from[i] : last_cycle;
        stop = flush_until[i] < command_cycle ? flush_until[i] : command_cycle;
        if (start <= stop) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic bit timeout_covers(int last_cycle, int command_cycle);
    int stop;
    for (int i = 0; i < timeout_value.size(); i++) begin
      stop = timeout_until[i] < 0 ? command_cycle : timeout_until[i];
      if (timeout_value[i] != 0 && timeout_from[i] <= command_cycle && stop >= last_cycle) begin
        if (command_cycle - last_cycle >= timeout_value[i]) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Latest idle close after a segment at first_cycle, or -1 when a timeout of 0 may apply.
  // A write of IDLE_TIMEOUT takes effect within eight cycles of its response, so an idle gap that
  // starts within eight cycles of a change is allowed those eight cycles on top of the bound.
  function automatic int idle_close_limit(int first_cycle, int second_cycle);
    int stop;
    int limit;
    int stale;
    int longest;
    limit = -1;
    longest = 0;
    for (int i = 0; i < timeout_value.size(); i++) begin
      stale = REGISTER_EFFECT_CYCLES;
      if (timeout_until[i] >= 0 && first_cycle < timeout_until[i] + stale && stale > longest) begin
        longest = stale;
      end
    end
    for (int i = 0; i < timeout_value.size(); i++) begin
      stop = timeout_until[i] < 0 ? second_cycle : timeout_until[i];
      if (timeout_from[i] <= second_cycle && stop >= first_cycle) begin
        if (timeout_value[i] == 0) begin
          return -1;
        end
        if ((5 * timeout_value[i] + 3) / 4 + IDLE_SCAN_CYCLES + longest > limit) begin
          limit = (5 * timeout_value[i] + 3) / 4 + IDLE_SCAN_CYCLES + longest;
        end
      end
    end
    return limit;
  endfunction

  // East port commands
  function automatic void write_command(int port, logic [20:0] address_low, logic [5:0] tag,
                                        int edge_cycle);
    int address;
    address = port * (1 << 21) + int'(address_low);
    if (tag[3:0] !== 4'd0) begin
      fail($sformatf("pc%0d write command to %h has tag %h; its low bits must be zero", port,
                     address, tag));
    end
    if (!given.exists(address)) begin
      if (used.exists(address)) begin
        fail($sformatf("pc%0d writes address %h a second time", port, address));
      end
      fail($sformatf("pc%0d writes address %h, which w_free_ never gave since the last reset", port,
                     address));
    end
    given.delete(address);
    used[address] = 1;
    if (written.exists(address)) begin
      rewrites++;
    end
  endfunction

  function automatic void read_command(int port, logic [20:0] address_low, logic [5:0] tag,
                                       int edge_cycle);
    int address;
    int lane;
    int head;
    address = port * (1 << 21) + int'(address_low);
    lane = int'(tag[5:4]);
    if (!requested_lane.exists(address)) begin
      fail($sformatf("pc%0d reads address %h with tag %h, which no lane requested (or was read already)",
                     port, address, tag));
    end
    if (requested_lane[address] != lane) begin
      fail($sformatf("pc%0d reads address %h for lane %0d, but lane %0d requested it", port, address,
                     lane, requested_lane[address]));
    end
    requested_lane.delete(address);
    read_count++;
    if (command_log_enable) begin
      command_log.push_back(edge_cycle * 16 + port * 4 + lane);
    end

    // Measure the wait since the read reached the head of its lane's list
    head = request_cycle_of[address] > last_read_command[lane] ? request_cycle_of[address] :
        last_read_command[lane];
    if (edge_cycle - head > head_wait_max[lane]) begin
      head_wait_max[lane] = edge_cycle - head;
    end
    head_wait_samples[lane]++;
    if (reads_commanded[lane] - bundles_out[lane] >= RETURN_BUFFERS) begin
      full_buffer_grants[lane]++;
    end
    reads_commanded[lane]++;
    last_read_command[lane] = edge_cycle;
    for (int i = 0; i < uncommanded[lane].size(); i++) begin
      if (uncommanded[lane][i] == address) begin
        uncommanded[lane].delete(i);
        break;
      end
    end
    if (read_wait_enable && request_cycle_of.exists(address)) begin
      read_wait_samples++;
      if (edge_cycle - request_cycle_of[address] > read_wait_max) begin
        read_wait_max = edge_cycle - request_cycle_of[address];
      end
    end
  endfunction

  // Edge by which the lane has packed the segment taken at edge_cycle, or -1 while unknown
  function automatic int packed_by(int lane, int edge_cycle);
    int low;
    int high;
    int middle;
    low = 0;
    high = ingress_edges[lane].size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (ingress_edges[lane][middle] <= edge_cycle) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    if (low + INGRESS_DEPTH - 1 < ingress_edges[lane].size()) begin
      return ingress_edges[lane][low + INGRESS_DEPTH - 1];
    end
    return -1;
  endfunction

  // Close reasons that the pins can show
  function automatic void explain_close(int index, header_t header, int command_cycle,
                                        int address);
    int lane;
    int length;
    int last_cycle;
    int close_limit;
    int packed_edge;
    bit full;
    bit early;
    bit flushed;
    bit idle;
    string text;

    lane = index / 64;
    length = header.length;
    last_cycle = stream[index][length - 1].cycle;

    // The close came before the write, and before the next segment of the queue was packed
    close_limit = command_cycle;
    if (stream[index].size() > length && stream[index][length].cycle <= command_cycle) begin
      packed_edge = packed_by(lane, stream[index][length].cycle);
      if (packed_edge >= 0 && packed_edge < close_limit) begin
        close_limit = packed_edge;
      end
    end
    full = length > CLOSE_ABOVE || header.end_count == END_LIMIT;
    early = length >= EARLY_CLOSE_BYTES || header.end_count >= EARLY_CLOSE_ENDS;
    flushed = flush_covers(lane, last_cycle, command_cycle);
    idle = timeout_covers(last_cycle, close_limit);

    // Keep the closes that only the early rule explains, for their spacing
    if (early && !full && !flushed && !timeout_covers(last_cycle, command_cycle)) begin
      early_edge[lane].push_back(last_cycle);
    end

    // Find a segment inside the bundle that brought it to 168 bytes while early closes were due
    for (int i = 0; i < length - 1; i++) begin
      if (stream[index][i].segment_end && i + 1 >= EARLY_CLOSE_BYTES && stream[index][i].cycle >= early_due_from &&
          stream[index][i].cycle <= early_due_until) begin
        early_missed[lane].push_back(stream[index][i].cycle);
        break;
      end
    end
    if (full || early || flushed || idle) begin
      return;
    end

    // A forced close needs more queues than bundle slots, and slots are at least 32
    text = $sformatf("bundle %h of %s (%s) closed at %0d bytes; last segment at edge %0d, next segment or command at edge %0d",
                     address, stream_name(index), header_text(header), length, last_cycle,
                     close_limit);
    if (queues_used[lane] <= 32) begin
      fail({"bundle closed early with no flush, timeout, size or end-list reason: ", text});
    end
    unexplained[lane]++;
    unexplained_text[lane] = text;
  endfunction

  // Check that a bundle took no segment after an idle gap that must have closed it, and none
  // taken after a FLUSH had acted if it also holds a segment taken before that FLUSH was written
  function automatic void check_bundle_span(int index, int length, int address);
    int lane;
    int packed_edge;
    int first_cycle;
    int last_cycle;
    int gap;
    int limit;
    lane = index / 64;
    for (int i = 1; i < length; i++) begin
      packed_edge = packed_by(lane, stream[index][i - 1].cycle);
      if (stream[index][i - 1].segment_end && packed_edge >= 0) begin
        gap = stream[index][i].cycle - packed_edge;
        limit = idle_close_limit(stream[index][i - 1].cycle, stream[index][i].cycle);
        if (limit >= 0 && gap > limit) begin
          fail($sformatf("bundle %h of %s took a segment at edge %0d, %0d cycles after the one before was packed; an idle close must come within %0d",
                         address, stream_name(index), stream[index][i].cycle, gap, limit));
        end
        if (limit >= 0 && limit - gap < idle_upper_margin) begin
          idle_upper_margin = limit - gap;
        end
      end
    end
    first_cycle = stream[index][0].cycle;
    last_cycle = stream[index][length - 1].cycle;
    for (int i = 0; i < flush_mask.size(); i++) begin
      if (flush_mask[i][lane] && first_cycle < flush_from[i] && last_cycle > flush_until[i]) begin
        fail($sformatf("bundle %h of %s holds segments taken at edge %0d and at edge %0d, across a FLUSH written at edge %0d that acted by edge %0d",
                       address, stream_name(index), first_cycle, last_cycle, flush_from[i],
                       flush_until[i]));
      end
    end
  endfunction

  // Early closes of a lane come at least 12 cycles apart, each when its bundle takes its last
  // segment. That segment is packed after its edge and by the edge that packed_by gives, so the
  // edges of k + 1 such closes span at least 12 k cycles from the first edge to the packing bound
  // of the last.
  function automatic void check_early_spacing();
    int edges [$];
    int bound;
    for (int lane = 0; lane < 4; lane++) begin
      edges = early_edge[lane];
      edges.sort();
      for (int j = 1; j < edges.size(); j++) begin
        bound = packed_by(lane, edges[j]);
        if (bound < 0) begin
          continue;
        end
        for (int k = 1; k <= 24 && k <= j; k++) begin
          if (bound - edges[j - k] < EARLY_CLOSE_SPACING * k) begin
            fail($sformatf("lane %0d closed %0d bundles early with last segments at edges %0d to %0d, packed by edge %0d; at most one early close in 12 cycles needs %0d",
                           lane, k + 1, edges[j - k], edges[j], bound, EARLY_CLOSE_SPACING * k));
          end
          if (bound - edges[j - k] - EARLY_CLOSE_SPACING * k < early_tightest) begin
            early_tightest = bound - edges[j - k] - EARLY_CLOSE_SPACING * k;
          end
        end
      end
      early_checked += edges.size();
      foreach (edges[i]) begin
        if (edges[i] >= early_due_from && edges[i] <= early_due_until) begin
          early_due_closes++;
        end
      end

      // A segment that reached 168 bytes at least 12 cycles after the last early close had to close
      for (int m = 0; m < early_missed[lane].size(); m++) begin
        bound = -1;
        foreach (edges[i]) begin
          if (edges[i] < early_missed[lane][m]) begin
            bound = packed_by(lane, edges[i]);
          end
        end
        if (bound < 0 || early_missed[lane][m] - bound >= EARLY_CLOSE_SPACING) begin
          fail($sformatf("lane %0d: a bundle reached 168 bytes with the segment at edge %0d, with few slots spare and the last early close packed by edge %0d, and did not close",
                         lane, early_missed[lane][m], bound));
        end
      end
      early_edge[lane].delete();
      early_missed[lane].delete();
    end
  endfunction

  // Check bundles of one stream in sequence order
  function automatic void verify_stream(int index);
    int key;
    bundle_record_t record;
    header_t header;
    header_t model;
    logic [2047:0] model_bundle;
    logic [7:0] payload [$];
    int length;

    key = index * 256 + stream_sequence[index];
    while (pending.exists(key)) begin
      record = pending[key];
      pending.delete(key);
      header = header_decode(record.bundle[127:0]);
      length = header.length;
      if (stream[index].size() < length) begin
        fail($sformatf("bundle %h of %s holds %0d bytes, but only %0d were received after offset %0d",
                       record.address, stream_name(index), length, stream[index].size(),
                       stream_offset[index]));
      end
      if (!stream[index][length - 1].segment_end) begin
        fail($sformatf("bundle %h of %s ends at byte %0d of the stream, inside a segment (%s)",
                       record.address, stream_name(index), stream_offset[index] + length,
                       header_text(header)));
      end

      // Pack the reference bundle from the stream
      model.queue = index % 64;
      model.sequence_number = stream_sequence[index];
      model.length = length;
      model.sop = stream_packet_start[index];
      model.end_count = 0;
      for (int k = 0; k < END_LIMIT; k++) begin
        model.ends[k] = 0;
      end
      payload.delete();
      for (int i = 0; i < length; i++) begin
        payload.push_back(stream[index][i].value);
        if (stream[index][i].packet_end) begin
          if (model.end_count == END_LIMIT) begin
            fail($sformatf("bundle %h of %s holds more than 12 packet ends", record.address,
                           stream_name(index)));
          end
          model.ends[model.end_count] = i;
          model.end_count++;
        end
      end
      if (model.end_count == END_LIMIT && model.ends[END_LIMIT - 1] != length - 1) begin
        fail($sformatf("bundle %h of %s goes on past its twelfth packet end (%s)", record.address,
                       stream_name(index), header_text(header)));
      end
      model_bundle = pack(model, payload);
      if (record.bundle[127:0] !== model_bundle[127:0]) begin
        fail($sformatf("bundle %h of %s at stream offset %0d: header %h (%s), expected %h (%s)",
                       record.address, stream_name(index), stream_offset[index],
                       record.bundle[127:0], header_text(header), model_bundle[127:0],
                       header_text(model)));
      end

      // Compare the payload up to the length, since bytes beyond it are undefined
      for (int i = 0; i < length; i++) begin
        if (payload_byte(record.bundle, i) !== payload_byte(model_bundle, i)) begin
          fail($sformatf("bundle %h of %s seq %0d: payload byte %0d is %h, expected %h (stream offset %0d)",
                         record.address, stream_name(index), model.sequence_number, i,
                         payload_byte(record.bundle, i), payload_byte(model_bundle, i),
                         stream_offset[index] + i));
        end
      end
      explain_close(index, header, record.command_cycle, record.address);
      check_bundle_span(index, length, record.address);
      if (close_log_enable) begin
        close_log.push_back('{index, stream_offset[index] + length, length});
      end

      // A full bundle closes with its last segment, so its wait for the write starts there
      if (write_wait_enable && (length > CLOSE_ABOVE || model.end_count == END_LIMIT)) begin
        if (record.command_cycle - stream[index][length - 1].cycle > write_wait_max) begin
          write_wait_max = record.command_cycle - stream[index][length - 1].cycle;
        end
        write_wait_samples++;
      end

      // Consume the bundle's bytes
      stream_packet_start[index] = stream[index][length - 1].packet_end;
      for (int i = 0; i < length; i++) begin
        void'(stream[index].pop_front());
      end
      stream_offset[index] += length;
      stream_sequence[index] = (stream_sequence[index] + 1) % 256;
      bundles_checked++;
      bytes_checked += length;
      key = index * 256 + stream_sequence[index];
    end
  endfunction

  function automatic void bundle_written(int port, logic [20:0] address_low, logic [5:0] tag,
                                         logic [2047:0] bundle, int command_cycle,
                                         int last_cycle);
    bundle_record_t record;
    header_t header;
    int index;
    int key;
    int distance;

    header = header_decode(bundle[127:0]);
    record.bundle = bundle;
    record.address = port * (1 << 21) + int'(address_low);
    record.lane = int'(tag[5:4]);
    record.queue = header.queue;
    record.sequence_number = header.sequence_number;
    record.command_cycle = command_cycle;
    record.last_beat_cycle = last_cycle;
    record.epoch = epoch;
    record.completed = 0;
    record.generation = written.exists(record.address) ? written[record.address].generation + 1 : 0;
    if (header.length < 1 || header.length > PAYLOAD_LIMIT || header.end_count > END_LIMIT) begin
      fail($sformatf("pc%0d wrote bundle %h with header %h (%s)", port, record.address,
                     bundle[127:0], header_text(header)));
    end
    index = record.lane * 64 + header.queue;
    distance = (header.sequence_number - stream_sequence[index]) & 255;
    if (distance >= 128) begin
      fail($sformatf("bundle %h of %s has sequence %0d, already checked up to %0d", record.address,
                     stream_name(index), header.sequence_number, stream_sequence[index]));
    end
    key = index * 256 + header.sequence_number;
    if (pending.exists(key)) begin
      fail($sformatf("bundles %h and %h of %s both have sequence %0d", pending[key].address,
                     record.address, stream_name(index), header.sequence_number));
    end
    written[record.address] = record;
    pending[key] = record;
    verify_stream(index);
  endfunction

  // Write completions
  function automatic void completion(int address, int lane, int queue, int sequence_number,
                                     int valid_cycle);
    bundle_record_t record;
    if (!written.exists(address)) begin
      fail($sformatf("w_wdone_ reports address %h, which no port wrote", address));
    end
    record = written[address];
    if (record.completed) begin
      fail($sformatf("w_wdone_ reports address %h a second time", address));
    end
    if (record.epoch != epoch) begin
      fail($sformatf("w_wdone_ reports address %h, written before the last clk reset", address));
    end
    if (valid_cycle <= record.last_beat_cycle) begin
      fail($sformatf("w_wdone_ for %h was valid at edge %0d, not after its last beat at edge %0d",
                     address, valid_cycle, record.last_beat_cycle));
    end
    if (lane != record.lane || queue != record.queue || sequence_number != record.sequence_number) begin
      fail($sformatf("w_wdone_ for %h gives lane %0d queue %0d seq %0d; the bundle has lane %0d queue %0d seq %0d",
                     address, lane, queue, sequence_number, record.lane, record.queue,
                     record.sequence_number));
    end
    written[address].completed = 1;
    write_count++;
  endfunction

  function automatic int completions_missing();
    int missing;
    missing = 0;
    foreach (written[address]) begin
      if (written[address].epoch == epoch && !written[address].completed) begin
        missing++;
      end
    end
    return missing;
  endfunction

  // Read requests
  function automatic void read_requested(int lane, int address, logic [5:0] queue);
    segment_list_t segments;
    expected_segment_t entry;
    if (!written.exists(address) || !written[address].completed) begin
      fail($sformatf("bench fault: read request for %h, which has no completion", address));
    end
    segments = unpack(written[address].bundle, queue);
    for (int i = 0; i < segments.size(); i++) begin
      entry.segment = segments[i];
      entry.address = 23'(address);
      entry.index = 5'(i);
      entry.total = 5'(segments.size());
      expected[lane].push_back(entry);
    end
    requested_lane[address] = lane;
    request_cycle_of[address] = cycle;
    uncommanded[lane].push_back(address);
    if (written[address].generation > 0) begin
      rewritten_reads++;
    end
    request_index[address] = request_count[lane];
    request_count[lane]++;
    reads_outstanding[lane]++;
  endfunction

  function automatic void return_first_beat(int port, logic [5:0] tag, logic [20:0] address_low,
                                            int edge_cycle);
    int address;
    int lane;
    address = port * (1 << 21) + int'(address_low);
    lane = int'(tag[5:4]);
    if (request_index.exists(address)) begin
      if (request_index[address] < returned_index_max[lane]) begin
        return_inversions[lane]++;
      end else begin
        returned_index_max[lane] = request_index[address];
      end
    end
    first_beat_cycle[address] = edge_cycle;
  endfunction

  // Return beats taken at the east pins. The eighth beat (rlast) of a bundle that has already left
  // its lane moves that lane's latest eighth-beat edge.
  function automatic void return_beat_taken(int port, logic [20:0] address_low, int beat, bit last,
                                            int edge_cycle);
    int address;
    int lane;
    address = port * (1 << 21) + int'(address_low);
    return_beat_cycle[address * 8 + beat] = edge_cycle;
    if (!last) begin
      return;
    end
    if (sent_before_last.exists(address)) begin
      lane = sent_before_last[address];
      sent_before_last.delete(address);
      for (int k = 0; k < 8; k++) begin
        return_beat_cycle.delete(address * 8 + k);
      end
      sent_before_last_count[lane]--;
      if (edge_cycle >= sent_last_cycle[lane]) begin
        sent_last_cycle[lane] = edge_cycle;
        sent_last_address[lane] = address;
      end
      return;
    end
    return_last_cycle[address] = edge_cycle;
  endfunction

  // Edges of a bundle's return beats, for the printouts
  function automatic string return_beats_text(int address);
    string text;
    text = "";
    for (int beat = 0; beat < 8; beat++) begin
      if (beat > 0) begin
        text = {text, " "};
      end
      if (return_beat_cycle.exists(address * 8 + beat)) begin
        text = {text, $sformatf("%0d", return_beat_cycle[address * 8 + beat])};
      end else begin
        text = {text, "-"};
      end
    end
    return text;
  endfunction

  // Print an idle run of w_out when it ends, for the first few runs of each lane
  function automatic void end_egress_idle(int lane);
    string span;
    if (egress_idle_run[lane] == 0) begin
      return;
    end
    if (egress_idle_reports[lane] < EGRESS_IDLE_REPORTS) begin
      span = egress_idle_run[lane] == 1 ? "1 cycle" : $sformatf("%0d cycles", egress_idle_run[lane]);
      $display("[%0d] w_out%0d idle for %s from edge %0d with ready high, while %s", cycle, lane, span,
               egress_idle_from[lane], egress_idle_what[lane]);
    end
    egress_idle_reports[lane]++;
    egress_idle_run[lane] = 0;
  endfunction

  // Edge from which the lane's next segment is available, or -1 while it is not. Its bundle is the
  // oldest request with segments still to send, since the entries of earlier requests have all been
  // taken. The edge is AVAILABLE_CYCLES after the later of the edges that took the eighth beat of
  // this bundle and of every bundle that left before it.
  function automatic int egress_available_from(int lane, expected_segment_t entry);
    int address;
    address = int'(entry.address);
    if (!return_last_cycle.exists(address) || sent_before_last_count[lane] > 0) begin
      return -1;
    end
    if (sent_last_cycle[lane] > return_last_cycle[address]) begin
      return sent_last_cycle[lane] + AVAILABLE_CYCLES;
    end
    return return_last_cycle[address] + AVAILABLE_CYCLES;
  endfunction

  // Count the edges at which w_out has ready high and a segment available, and those at which it is
  // idle. The lane must then be valid, so that the segment is taken.
  function automatic void watch_egress(int lane, bit valid, bit ready);
    expected_segment_t entry;
    int address;
    int from;
    from = -1;
    if (ready && expected[lane].size() > 0) begin
      entry = expected[lane][0];
      from = egress_available_from(lane, entry);
    end
    if (from < 0 || cycle < from) begin
      end_egress_idle(lane);
      return;
    end
    egress_available[lane]++;
    if (valid) begin
      end_egress_idle(lane);
      return;
    end

    // Count the idle edge by kind, and describe the run that it starts
    address = int'(entry.address);
    egress_idle[lane]++;
    if (entry.index == 0) begin
      egress_idle_first[lane]++;
    end
    if (sent_last_cycle[lane] > return_last_cycle[address]) begin
      egress_idle_earlier[lane]++;
    end
    if (egress_idle_run[lane] == 0) begin
      egress_idle_from[lane] = cycle;
      egress_idle_what[lane] = $sformatf("segment %0d of %0d of bundle %h was available from edge %0d; its beats were taken at edges %s",
                                         entry.index, entry.total, entry.address, from,
                                         return_beats_text(address));
      if (sent_last_cycle[lane] > return_last_cycle[address]) begin
        egress_idle_what[lane] = {egress_idle_what[lane],
                                  $sformatf(", and the eighth beat of the earlier bundle %h at edge %0d",
                                            23'(sent_last_address[lane]), sent_last_cycle[lane])};
      end
    end
    egress_idle_run[lane]++;
    if (egress_idle_run[lane] > egress_idle_longest[lane]) begin
      egress_idle_longest[lane] = egress_idle_run[lane];
    end
  endfunction

  // Keep the latest eighth-beat edge of the bundles that have left the lane, and note a bundle that
  // left before its eighth beat was taken
  function automatic void note_bundle_sent(int lane, int address);
    for (int beat = 0; beat < 8; beat++) begin
      return_beat_cycle.delete(address * 8 + beat);
    end
    if (!return_last_cycle.exists(address)) begin
      sent_before_last[address] = lane;
      sent_before_last_count[lane]++;
      return;
    end
    if (return_last_cycle[address] >= sent_last_cycle[lane]) begin
      sent_last_cycle[lane] = return_last_cycle[address];
      sent_last_address[lane] = address;
    end
    return_last_cycle.delete(address);
  endfunction

  // Egress
  function automatic void egress(int lane, segment_t segment, int valid_cycle, int edge_cycle);
    expected_segment_t entry;
    int latency;
    if (expected[lane].size() == 0) begin
      fail($sformatf("w_out%0d sent a segment that no read asked for: %s", lane,
                     segment_text(segment)));
    end
    entry = expected[lane].pop_front();
    if (segment.count !== entry.segment.count || segment.sop !== entry.segment.sop ||
        segment.eop !== entry.segment.eop || segment.queue !== entry.segment.queue) begin
      fail($sformatf("w_out%0d segment %0d of %0d of bundle %h: got %s, expected %s", lane,
                     entry.index, entry.total, entry.address, segment_text(segment),
                     segment_text(entry.segment)));
    end
    for (int i = 0; i < int'(entry.segment.count); i++) begin
      if (segment.data[8 * i +: 8] !== entry.segment.data[8 * i +: 8]) begin
        fail($sformatf("w_out%0d segment %0d of %0d of bundle %h: byte %0d got %h, expected %h (%s)",
                       lane, entry.index, entry.total, entry.address, i,
                       segment.data[8 * i +: 8], entry.segment.data[8 * i +: 8],
                       segment_text(entry.segment)));
      end
    end

    // Measure the return latency of the bundle's first segment
    if (entry.index == 0 && first_beat_cycle.exists(int'(entry.address))) begin
      latency = valid_cycle - first_beat_cycle[int'(entry.address)];
      if (return_latency_enable) begin
        $display("[%0d] return latency of bundle %h on lane %0d: %0d cycles", cycle,
                 entry.address, lane, latency);
        return_latency_samples++;
        if (latency > return_latency_max) begin
          return_latency_max = latency;
        end
        if (latency < return_latency_min) begin
          return_latency_min = latency;
        end
      end
      first_beat_cycle.delete(int'(entry.address));
    end
    if (int'(entry.index) == int'(entry.total) - 1) begin
      note_bundle_sent(lane, int'(entry.address));
      reads_outstanding[lane]--;
      bundles_out[lane]++;
    end
    out_count[lane]++;
  endfunction

  // Summaries for the end of a run
  function automatic int ingress_bytes_left();
    int left;
    left = 0;
    for (int s = 0; s < 256; s++) begin
      left += stream[s].size();
    end
    return left + pending.size();
  endfunction

  function automatic int lane_bytes_left(int lane);
    int left;
    left = 0;
    for (int q = 0; q < 64; q++) begin
      left += stream[lane * 64 + q].size();
    end
    return left;
  endfunction

  function automatic string ingress_left_text();
    for (int s = 0; s < 256; s++) begin
      if (stream[s].size() > 0) begin
        return $sformatf("%s has %0d bytes from stream offset %0d (first taken at edge %0d) in no written bundle; next sequence %0d",
                         stream_name(s), stream[s].size(), stream_offset[s], stream[s][0].cycle,
                         stream_sequence[s]);
      end
    end
    foreach (pending[key]) begin
      return $sformatf("bundle %h of %s seq %0d waits for sequence %0d", pending[key].address,
                       stream_name(key / 256), key % 256, stream_sequence[key / 256]);
    end
    return "nothing";
  endfunction

  function automatic int egress_left();
    int left;
    left = 0;
    for (int lane = 0; lane < 4; lane++) begin
      left += expected[lane].size();
    end
    return left;
  endfunction

  function automatic void resolve_forced_close(logic [31:0] status);
    for (int lane = 0; lane < 4; lane++) begin
      if (status[4 + lane]) begin
        unexplained[lane] = 0;
      end
    end
  endfunction

  function automatic void check_unexplained();
    for (int lane = 0; lane < 4; lane++) begin
      if (unexplained[lane] > 0) begin
        fail($sformatf("lane %0d closed %0d bundles early without STATUS.forced_close, last: %s", lane,
                       unexplained[lane], unexplained_text[lane]));
      end
    end
  endfunction

endpackage
