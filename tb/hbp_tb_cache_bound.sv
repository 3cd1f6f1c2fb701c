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

  // Count addresses taken for each list since the last reset
  // No segment has entered, so no bundle can have used an address, and a
  // list that takes a seventeenth would have to keep more than it caches.
  always @(posedge clk) begin
    if (!rst_n) begin
      taken = '{default: 0};
      segments_since_reset = 0;
      full_wait = 0;
    end else begin
      segments_since_reset += $countones(in_valid & in_ready);
      if (free_valid === 1'b1 && free_ready === 1'b1) begin
        taken[int'(free_address[22:19])]++;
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

  // Fill each list alone past its 16 words, with steady offers and with gaps
  task automatic fill_each_list(int percent);
    int start;
    int cases_made;
    cases_made = 0;
    for (int list = 0; list < 16; list++) begin
      free_percent = 0;
      free_list_limit = 2 * LIST_WORDS;
      for (int index = 0; index < 4; index++) begin
        free_channel_allowed[index] = index == list / 4;
        free_group_allowed[index] = index == list % 4;
      end
      hbp_tb.pulse_clk_reset(8, 1);
      free_percent = percent;
      start = cycle;
      while (full_wait < FULL_WAIT_CYCLES && cycle - start < 400) begin
        @(posedge clk);
      end
      if (full_wait >= FULL_WAIT_CYCLES) begin
        cases_made++;
      end
    end
    free_percent = 0;
    hbp_tb.note($sformatf("cache bound: %0d of 16 lists filled alone to 16 addresses with a 17th offered (%0d%% offers)",
                          cases_made, percent));
    if (cases_made < 16) begin
      fail("cache bound: a list did not fill to 16 addresses with the next one waiting; the case was not made");
    end
  endtask

  // Check every list against its bound, then restore the traffic settings
  // Gaps in the offers move the cycle at which a list reaches 15 against the
  // registered ready, so several rounds with random gaps follow the steady one.
  task automatic check_lists();
    hbp_tb.stop_ingress();
    hbp_tb.wait_reads_idle(4000, "cache bound");
    fill_each_list(100);
    for (int round = 0; round < 4; round++) begin
      fill_each_list(60);
      fill_each_list(40);
    end
    hbp_tb.configure_defaults();
    hbp_tb.pulse_clk_reset(8, 1);
    hbp_tb.wait_cycles(8);
  endtask

endmodule
