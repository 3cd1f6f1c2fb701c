// Testbench settings

`timescale 1ns/1ps

package hbp_tb_settings;

  // Clock edge count, raised just before each rising edge of clk
  int cycle = 0;

  // Random numbers
  // Each part of the bench that draws at a clock edge has a stream of its own.
  // Processes woken by one edge run in an order that the language leaves open,
  // so with one shared stream each simulator build handed the controllers
  // other numbers, and a gate-level run of the protocol test took other
  // return latencies than the RTL run of the same seed.
  localparam int RANDOM_TEST = 0;
  localparam int RANDOM_QUEUE_MANAGER = 1;
  localparam int RANDOM_CONTROLLER = 2;  // 2 to 5, by port
  localparam int RANDOM_AXI = 6;
  localparam int RANDOM_STREAMS = 7;
  int unsigned random_states [RANDOM_STREAMS] = '{RANDOM_STREAMS{32'h2545_F491}};

  function automatic void random_seed(int unsigned seed);
    for (int stream = 0; stream < RANDOM_STREAMS; stream++) begin
      random_states[stream] = (seed * 32'h9E37_79B9 + 32'h6A09_E667) ^ (stream * 32'h85EB_CA6B);
      if (random_states[stream] == 0) begin
        random_states[stream] = 1;
      end
    end
  endfunction

  function automatic int unsigned stream_word(int stream);
    int unsigned state = random_states[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_states[stream] = state;
    return state;
  endfunction

  function automatic int stream_range(int stream, int low, int high);
    int unsigned span;
    if (high <= low) begin
      return low;
    end
    span = unsigned'(high - low + 1);
    return low + int'(stream_word(stream) % span);
  endfunction

  function automatic bit stream_percent(int stream, int percent);
    return int'(stream_word(stream) % 100) < percent;
  endfunction

  // The test's own draws
  function automatic int unsigned random_word();
    return stream_word(RANDOM_TEST);
  endfunction

  function automatic int random_range(int low, int high);
    return stream_range(RANDOM_TEST, low, high);
  endfunction

  function automatic bit random_percent(int percent);
    return stream_percent(RANDOM_TEST, percent);
  endfunction

  // Ingress segments
  localparam int INGRESS_OFF = 0;
  localparam int INGRESS_GENERATED = 1;
  localparam int INGRESS_SCRIPTED = 2;

  int ingress_mode [4] = '{INGRESS_OFF, INGRESS_OFF, INGRESS_OFF, INGRESS_OFF};
  int ingress_percent [4] = '{100, 100, 100, 100};
  int ingress_queues [4] = '{64, 64, 64, 64};
  int ingress_queue_base [4] = '{0, 0, 0, 0};
  bit ingress_round_robin = 1;
  int ingress_packet_min = 16;
  int ingress_packet_max = 128;
  int ingress_packet_unit = 16;
  bit ingress_full_segments = 1;

  // Share of generated segments that end their packet in 1 to 16 bytes, every other one holding 16,
  // or -1 to draw whole packet lengths
  int ingress_end_percent = -1;

  // Scripted segments by queue, byte count, end of packet and earliest edge
  int script_queue [4][$];
  int script_count [4][$];
  bit script_eop [4][$];
  int script_edge [4][$];

  // Egress segments
  int egress_ready_percent [4] = '{100, 100, 100, 100};

  // Read requests
  localparam int READ_STREAM_ORDER = 0;
  localparam int READ_ANY_ORDER = 1;
  localparam int READ_ALTERNATE_CHANNELS = 2;
  localparam int READ_RANDOM_ORDER = 3;

  int read_percent [4] = '{0, 0, 0, 0};
  int read_limit [4] = '{64, 64, 64, 64};
  int read_policy = READ_STREAM_ORDER;
  int read_rotation = 0;
  int read_queue_xor = 0;
  bit read_channel_allowed [4] = '{1, 1, 1, 1};
  bit read_group_allowed [4] = '{1, 1, 1, 1};
  bit read_any_lane = 0;

  // Pseudo-channel of a lane's reads, or -1 for any
  int read_channel_only [4] = '{-1, -1, -1, -1};

  // Addresses that a lane offers next, ahead of its own choice and whatever its read_percent
  int read_script [4][$];

  // Bank of a lane's reads, as pseudo-channel, bank group and bank in one number, or -1 for any
  int read_bank_only [4] = '{-1, -1, -1, -1};
  int read_bank_avoid [4] = '{-1, -1, -1, -1};

  // Read a bundle again, or give its address back on w_free_, once its last segment has left w_out
  bit read_again = 0;
  bit free_recycle = 0;

  // Free addresses
  int free_percent = 100;
  int free_list_limit = 16;
  bit free_channel_allowed [4] = '{1, 1, 1, 1};
  bit free_group_allowed [4] = '{1, 1, 1, 1};
  bit free_bank_allowed [4] = '{1, 1, 1, 1};

  // Offer no free address for free_pause_cycles cycles after the
  // free_pause_after-th taken since the reset (-1: no pause)
  int free_pause_after = -1;
  int free_pause_cycles = 0;

  // Write completions
  int wdone_ready_percent = 100;

  // Controllers
  int latency_min [4] = '{4, 4, 4, 4};
  int latency_max [4] = '{12, 12, 12, 12};
  int gap_percent [4] = '{0, 0, 0, 0};
  int credit_delay_max [4] = '{0, 0, 0, 0};

  // Give each credit back after its command instead of after the command has run, so that the
  // credit condition of the read wait bound holds
  bit credit_at_command [4] = '{0, 0, 0, 0};

  // Keep each command credit that falls due while set, and give them back one a cycle once clear
  bit credit_hold [4] = '{0, 0, 0, 0};

  // Credit pulses that the controller still drives after rst_n falls, at the first edges that sample it
  // low, as a controller whose slice-side logic takes rst_n through a synchronizer of its own does with
  // the credits already on their way; the slice must drop them
  int reset_credit_edges [4] = '{0, 0, 0, 0};
  bit return_aligned [4] = '{0, 0, 0, 0};

  // Reads that each controller may still start to return, or -1 for no limit
  int return_release [4] = '{-1, -1, -1, -1};

  // AXI4-Lite master
  int axi_delay_max = 0;
  bit axi_hold_read_data = 0;
  bit axi_hold_write_response = 0;

endpackage
