// Free address cache bound

`timescale 1ns/1ps

module hbp_tb_cache_bound (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  in_valid,
  input  logic [3:0]  in_ready,
  input  logic        free_valid,
  input  logic        free_ready,
  input  logic [22:0] free_address
);

  import hbp_tb_settings::*;
  import hbp_tb_scoreboard::*;

  localparam int LIST_WORDS = 16;

  // An offer that waits this long beside a full list shows that the list is full
  localparam int FULL_WAIT_CYCLES = 24;

  int taken [16];
  int segments_since_reset = 0;
  int full_wait = 0;

  // Edges at which the 14th, 15th and 16th addresses of each list were taken
  int take_edge [16][14:16];

  // Fills of each list that met each offer timing near 16 addresses
  int pair_fills [16];
  int single_fills [16];

  // Note the offer timing near 16 addresses of each fill, once the 16th is in
  // and a 17th is offered on the next edge. Pair: the 14th and 15th taken on
  // consecutive edges and the 16th two edges later, so ready rose again while
  // the 15th was still on its way into the list. Single: the 15th taken three
  // or more edges after the 14th, with nothing else on its way, and the 16th
  // on the next edge.
  function automatic void note_timing();
    for (int list = 0; list < 16; list++) begin
      if (segments_since_reset == 0 && taken[list] == 16 && cycle == take_edge[list][16] + 1 &&
          free_valid === 1'b1) begin
        if (take_edge[list][15] == take_edge[list][14] + 1 && take_edge[list][16] == take_edge[list][15] + 2) begin
          pair_fills[list]++;
        end
        if (take_edge[list][15] >= take_edge[list][14] + 3 && take_edge[list][16] == take_edge[list][15] + 1) begin
          single_fills[list]++;
        end
      end
    end
  endfunction

  // Count addresses taken for each list since the last reset
  // No segment has entered, so no bundle can have used an address, and a
  // list that takes a seventeenth would have to keep more than it caches.
  always @(posedge clk) begin
    if (!rst_n) begin
      taken = '{default: 0};
      take_edge = '{default: '{default: -100}};
      segments_since_reset = 0;
      full_wait = 0;
    end else begin
      segments_since_reset += $countones(in_valid & in_ready);
      note_timing();
      if (free_valid === 1'b1 && free_ready === 1'b1) begin
        taken[int'(free_address[22:19])]++;
        if (taken[int'(free_address[22:19])] inside {[14:16]}) begin
          take_edge[int'(free_address[22:19])][taken[int'(free_address[22:19])]] = cycle;
        end
        if (segments_since_reset == 0 && taken[int'(free_address[22:19])] > LIST_WORDS) begin
          fail($sformatf("w_free_ took address %h, the %0d-th of pc%0d bank group %0d, although no segment has entered since the reset and the cache holds %0d for each pair",
                         free_address, taken[int'(free_address[22:19])], free_address[22:21],
                         free_address[20:19], LIST_WORDS));
        end
      end
      if (free_valid === 1'b1 && free_ready !== 1'b1 && taken[int'(free_address[22:19])] == LIST_WORDS) begin
        full_wait++;
      end else begin
        full_wait = 0;
      end
    end
  end

  // Fill each list alone past its 16 words, with steady offers that pause after one address
  task automatic fill_each_list(int pause_after, int pause_cycles);
    int start;
    int cases_made;
    cases_made = 0;
    for (int list = 0; list < 16; list++) begin
      free_percent = 0;
      free_list_limit = 2 * LIST_WORDS;
      free_pause_after = pause_after;
      free_pause_cycles = pause_cycles;
      for (int index = 0; index < 4; index++) begin
        free_channel_allowed[index] = index == list / 4;
        free_group_allowed[index] = index == list % 4;
      end
      hbp_tb.pulse_clk_reset(8, 1);
      free_percent = 100;
      start = cycle;
      while (full_wait < FULL_WAIT_CYCLES && cycle - start < 400) begin
        @(posedge clk);
      end
      if (full_wait >= FULL_WAIT_CYCLES) begin
        cases_made++;
      end
    end
    free_percent = 0;
    free_pause_after = -1;
    if (pause_after < 0) begin
      hbp_tb.note($sformatf("cache bound: %0d of 16 lists filled alone to 16 addresses with a 17th offered (steady offers)",
                            cases_made));
    end else begin
      hbp_tb.note($sformatf("cache bound: %0d of 16 lists filled alone to 16 addresses with a 17th offered (offers paused %0d cycles after address %0d)",
                            cases_made, pause_cycles, pause_after));
    end
    if (cases_made < 16) begin
      fail("cache bound: a list did not fill to 16 addresses with the next one waiting; the case was not made");
    end
  endtask

  // Check every list against its bound, then restore the traffic settings
  // Ready is registered and falls for a cycle after two transfers, so steady
  // offers fill a list in pairs and its 15th address always opens a pair.
  // Pauses of one to three cycles after each of the 12th to 16th addresses
  // move the pairs, so that every list meets both timings of note_timing.
  task automatic check_lists();
    string pairs;
    string singles;
    hbp_tb.stop_ingress();
    hbp_tb.wait_reads_idle(4000, "cache bound");
    pair_fills = '{default: 0};
    single_fills = '{default: 0};
    fill_each_list(-1, 0);
    for (int pause_after = 12; pause_after <= 16; pause_after++) begin
      for (int pause_cycles = 1; pause_cycles <= 3; pause_cycles++) begin
        fill_each_list(pause_after, pause_cycles);
      end
    end
    pairs = "";
    singles = "";
    for (int list = 0; list < 16; list++) begin
      pairs = $sformatf("%s %0d", pairs, pair_fills[list]);
      singles = $sformatf("%s %0d", singles, single_fills[list]);
    end
    hbp_tb.note($sformatf("cache bound: fills of each list with the 14th and 15th addresses paired:%s; with the 15th alone:%s",
                          pairs, singles));
    for (int list = 0; list < 16; list++) begin
      if (pair_fills[list] == 0 || single_fills[list] == 0) begin
        fail($sformatf("cache bound: pc%0d bank group %0d met %0d fills with its 14th and 15th addresses paired and %0d with its 15th alone, and needs one of each; the case was not made",
                       list / 4, list % 4, pair_fills[list], single_fills[list]));
      end
    end
    hbp_tb.configure_defaults();
    hbp_tb.pulse_clk_reset(8, 1);
    hbp_tb.wait_cycles(8);
  endtask

endmodule
