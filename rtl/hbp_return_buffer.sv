// Return buffer

module hbp_return_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Return beats
  input  logic         return_valid,
  input  logic [255:0] return_data,
  input  logic         return_last,
  input  logic [3:0]   return_buffer,

  // Fetch port of the beat window
  input  logic [3:0]   fetch_buffer,
  input  logic [2:0]   fetch_beat,
  input  logic         read_enable,
  output logic [2:0]   fetch_final,
  output logic         fetch_stored,
  output logic         fetch_arriving,
  output logic         fetch_blocked,
  output logic [255:0] read_data,

  // Buffer release
  input  logic [3:0]   head_buffer,
  output logic         return_release
);

  // Holding entries for return writes that find their bank taken
  localparam int ENTRIES = 3;

  logic [2:0]   arrive_count;
  logic [3:0]   arrive_buffer;
  logic [15:0]  complete;
  logic [15:0]  complete_set;
  logic [15:0]  complete_clear;
  logic [3:0]   release_buffer;
  logic         release_held;
  logic         release_now;
  logic [1:0]   bank_read;
  logic [1:0]   bank_held;
  logic [1:0]   bank_drain;
  logic [1:0][ENTRIES-1:0] bank_pick;
  logic [1:0][5:0] bank_write_address;
  logic [1:0]   arriving;
  logic [1:0]   park;
  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic [255:0] bank_data [2];
  logic [3:0]   arrival_last_row;
  logic [3:0]   arrival_row;
  logic [2:0]   arrival_final;
  logic [15:0][2:0] final_table;
  logic         final_arriving;
  logic         write_needed;
  logic [2:0]   write_final;
  logic         write_dual;
  logic         fetch_dual;
  logic         last_bank;
  logic [15:0]  first_bank;
  logic [15:0]  arrived;
  logic [3:0]   previous_buffer;
  logic [3:0]   next_buffer;
  logic         after_previous;
  logic         before_next;
  logic         arrival_bank;
  logic         write_first_bank;
  logic         write_bank;
  logic         fetch_bank;
  logic [ENTRIES-1:0] hold_valid;
  logic [ENTRIES-1:0] hold_bank;
  logic [ENTRIES-1:0][5:0] hold_address;
  logic [ENTRIES-1:0][255:0] hold_data;
  logic [ENTRIES-1:0][ENTRIES-1:0] hold_older;
  logic [ENTRIES-1:0] hold_drain;
  logic [ENTRIES-1:0] hold_free;
  logic [ENTRIES-1:0] hold_load;
  logic [ENTRIES-1:0] hold_load_bank;
  logic [ENTRIES-1:0] hold_load_second;
  logic [ENTRIES-1:0] hold_hit;
  logic [1:0]   park_if_read;
  logic [1:0]   drain_if_read;
  logic [1:0]   park_count;
  logic [1:0]   free_count;
  logic [1:0]   land_bank;
  logic [ENTRIES-1:0] land_hold;

  // Count beats of the arriving bundle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_count <= 3'd0;
      arrive_buffer <= 4'd0;
    end else if (return_valid) begin
      arrive_count <= return_last ? 3'd0 : arrive_count + 3'd1;
      arrive_buffer <= return_buffer;
    end
  end

  // Note the last beat of each bundle from its header
  // A length above 240 would need a ninth beat, so its last row is held at 15.
  assign arrival_last_row = 4'((return_data[21:14] - 8'd1) >> 4);
  assign arrival_row = {arrival_last_row[3:1], arrival_last_row[0] & ~(&arrival_last_row[3:1])};
  assign arrival_final = 3'((5'(arrival_row) + 5'd1) >> 1);

  // Choose each bundle's first bank from the neighbour that has already arrived
  // A bundle whose buffer before has arrived starts in the bank after that buffer's last
  // beat. Otherwise, if the buffer after has arrived, the bundle ends in the bank before
  // that buffer's first beat. The read order then has the same bank twice in a row only
  // between a bundle and the buffer after it where the bundle arrived after both its
  // neighbours, and never at two neighbouring boundaries, so no bank is read three times
  // in a row. A neighbour counts only while it holds the same round of reads: the buffer
  // before has moved on to its next use once the release stands at this buffer, and the
  // buffer after still holds its previous use while the release stands at it.
  assign previous_buffer = return_buffer - 4'd1;
  assign next_buffer = return_buffer + 4'd1;
  assign after_previous = arrived[previous_buffer] && (return_buffer != release_buffer);
  assign before_next = arrived[next_buffer] && (next_buffer != release_buffer);
  assign arrival_bank = (after_previous || !before_next) ?
      ~(first_bank[previous_buffer] ^ final_table[previous_buffer][0]) :
      ~first_bank[next_buffer] ^ arrival_final[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bank <= 16'd0;
      final_table <= '0;
    end else if (return_valid && (arrive_count == 3'd0)) begin
      first_bank[return_buffer] <= arrival_bank;
      final_table[return_buffer] <= arrival_final;
    end
  end

  // Mark each buffer from its bundle's first beat until its release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 16'd0;
    end else begin
      arrived <= (arrived & ~complete_clear) | ((return_valid && (arrive_count == 3'd0)) ? 16'd1 << return_buffer : 16'd0);
    end
  end

  // Write only the beats up to the last row
  // Beats past it carry nothing, and leaving them out frees their bank for reads.
  assign write_needed = return_valid && ((arrive_count == 3'd0) || (arrive_count <= final_table[return_buffer]));

  // Write a bundle of one or two beats to both banks
  // Beat k lies in bank b at row b ^ k of its buffer, so the unpacker can read each of its
  // beats from either bank. Longer bundles alternate between the banks from their first bank.
  assign write_final = (arrive_count == 3'd0) ? arrival_final : final_table[return_buffer];
  assign write_dual = write_final[2:1] == 2'd0;

  // Look up the last beat of the fetched bundle, taking a header that arrives in this cycle
  assign final_arriving = return_valid && (arrive_count == 3'd0) && (return_buffer == fetch_buffer);
  assign fetch_final = final_arriving ? arrival_final : final_table[fetch_buffer];

  // Release whole bundles in order
  // A bundle is released only once it has fully arrived and none of its beats waits in
  // the holding buffer, so a new bundle in its buffer never meets an old parked write.
  always_comb begin
    release_held = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      release_held = release_held || (hold_valid[entry] && (hold_address[entry][5:2] == release_buffer));
    end
  end
  assign release_now = (release_buffer != head_buffer) && complete[release_buffer] && !release_held;
  assign complete_set = (return_valid && return_last) ? 16'd1 << return_buffer : 16'd0;
  assign complete_clear = release_now ? 16'd1 << release_buffer : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 16'd0;
      release_buffer <= 4'd0;
      return_release <= 1'b0;
    end else begin
      complete <= (complete & ~complete_clear) | complete_set;
      release_buffer <= release_buffer + 4'(release_now);
      return_release <= release_now;
    end
  end

  // Check the fetched beat
  // A beat counts as stored once it has arrived, in its bank or in the holding buffer.
  assign fetch_stored = complete[fetch_buffer] || ((arrive_count != 3'd0) && (arrive_buffer == fetch_buffer) && (arrive_count > fetch_beat));
  assign fetch_arriving = return_valid && (return_buffer == fetch_buffer) && (arrive_count == fetch_beat);

  // Alternate beats between banks from each bundle's first bank
  assign write_first_bank = (arrive_count == 3'd0) ? arrival_bank : first_bank[return_buffer];
  assign write_bank = arrive_count[0] ^ write_first_bank;
  assign write_address = {return_buffer, arrive_count[2:1]};

  // Read a beat of a one- or two-beat bundle from the bank that the last read did not take
  // Reads of such bundles then alternate between the banks, and only the first beat of a
  // longer bundle can take the bank of the read before it.
  assign fetch_dual = final_table[fetch_buffer][2:1] == 2'd0;
  assign fetch_bank = fetch_dual ? ~last_bank : (fetch_beat[0] ^ first_bank[fetch_buffer]);
  assign read_address = fetch_dual ? {fetch_buffer, 1'b0, ~last_bank ^ fetch_beat[0]} : {fetch_buffer, fetch_beat[2:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 1'b0;
    end else if (read_enable) begin
      last_bank <= fetch_bank;
    end
  end

  // Hold the read back only when a return write would find no entry
  // A write parks when its bank is read or has an entry waiting, and an entry frees when
  // its bank is not read and it is the oldest for that bank. While one- and two-beat
  // bundles are read, no read is held back, whatever arrives.
  for (genvar bank = 0; bank < 2; bank++) begin : g_count
    assign park_if_read[bank] = arriving[bank] && ((fetch_bank == 1'(bank)) || bank_held[bank]);
    assign drain_if_read[bank] = bank_held[bank] && (fetch_bank != 1'(bank));
  end

  assign park_count = 2'(park_if_read[0]) + 2'(park_if_read[1]);
  assign free_count = 2'($countones(~hold_valid)) + 2'(drain_if_read[0]) + 2'(drain_if_read[1]);
  assign fetch_blocked = park_count > free_count;

  // Serve each bank: the read first, then its oldest parked write, then the arriving write
  // The write data selects come from the entries' registers alone.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [ENTRIES-1:0] held;
    logic [5:0]   held_address;
    logic [5:0]   address;
    logic [255:0] write_data;

    assign arriving[bank] = write_needed && (write_dual || (write_bank == 1'(bank)));
    assign bank_write_address[bank] = write_dual ? {return_buffer, 1'b0, 1'(bank) ^ arrive_count[0]} : write_address;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_pick
      logic [ENTRIES-1:0] ahead;

      assign held[entry] = hold_valid[entry] && (hold_bank[entry] == 1'(bank));
      for (genvar other = 0; other < ENTRIES; other++) begin : g_other
        assign ahead[other] = (other != entry) && held[other] && hold_older[other][entry];
      end
      assign bank_pick[bank][entry] = held[entry] && !(|ahead);
    end

    assign bank_held[bank] = |held;
    assign bank_read[bank] = read_enable && (fetch_bank == 1'(bank));
    assign bank_drain[bank] = bank_held[bank] && !bank_read[bank];
    assign park[bank] = arriving[bank] && (bank_read[bank] || bank_held[bank]);

    always_comb begin
      held_address = bank_write_address[bank];
      write_data = return_data;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (bank_pick[bank][entry]) begin
          held_address = hold_address[entry];
          write_data = hold_data[entry];
        end
      end
    end

    assign address = bank_read[bank] ? read_address : held_address;

    sram_return u_bank (
      .clk         (clk),
      .chip_enable (bank_read[bank] || bank_held[bank] || arriving[bank]),
      .write_enable(!bank_read[bank] && (bank_held[bank] || arriving[bank])),
      .address     (address),
      .write_data  (write_data),
      .read_data   (bank_data[bank])
    );
  end

  // Park each write that finds its bank taken, in an entry that is empty or drains now
  // A write to bank 0 takes the first such entry and a write to bank 1 the next one.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_hold
    logic entry_clock;
    logic [ENTRIES-1:0] free_lower;

    assign hold_drain[entry] = hold_valid[entry] && bank_drain[hold_bank[entry]] && bank_pick[hold_bank[entry]][entry];
    assign hold_free[entry] = !hold_valid[entry] || hold_drain[entry];
    assign hold_hit[entry] = hold_valid[entry] && (hold_bank[entry] == fetch_bank) && (hold_address[entry] == read_address);

    for (genvar other = 0; other < ENTRIES; other++) begin : g_free
      if (other < entry) begin : g_lower
        assign free_lower[other] = hold_free[other];
      end else begin : g_higher
        assign free_lower[other] = 1'b0;
      end
    end

    // The first free entry takes bank 0's write if there is one, else bank 1's; the second takes bank 1's
    assign hold_load_second[entry] = hold_free[entry] && ($countones(free_lower) == 1);
    assign hold_load[entry] = hold_free[entry] && ((!(|free_lower) && (park[0] || park[1])) ||
        (hold_load_second[entry] && park[0] && park[1]));
    assign hold_load_bank[entry] = !(|free_lower) ? !park[0] : 1'b1;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (hold_load[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      hold_bank[entry] <= hold_load_bank[entry];
      hold_address[entry] <= bank_write_address[hold_load_bank[entry]];
      hold_data[entry] <= return_data;
    end
  end

  // Track the entries and which of each pair is older
  // A loaded entry is younger than every other; of two loaded together, bank 0's is older.
  // Entries hold different addresses, so the oldest goes first only to bound its wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_older <= '0;
    end else begin
      hold_valid <= (hold_valid & ~hold_drain) | hold_load;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int other = 0; other < ENTRIES; other++) begin
          if (hold_load[entry] && (other != entry)) begin
            hold_older[other][entry] <= !hold_load[other] || (hold_load_bank[other] < hold_load_bank[entry]);
            hold_older[entry][other] <= hold_load[other] && (hold_load_bank[entry] < hold_load_bank[other]);
          end
        end
      end
    end
  end

  // Note where the read lands: its bank, or an entry that still holds the beat
  // A read takes its bank, so an entry that it hits cannot drain or reload before the beat lands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_bank <= 2'b00;
      land_hold <= '0;
    end else if (read_enable) begin
      land_bank[0] <= !fetch_bank && !(|hold_hit);
      land_bank[1] <= fetch_bank && !(|hold_hit);
      land_hold <= hold_hit;
    end
  end

  // Select the landing beat
  always_comb begin
    read_data = ({256{land_bank[0]}} & bank_data[0]) | ({256{land_bank[1]}} & bank_data[1]);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_data = read_data | ({256{land_hold[entry]}} & hold_data[entry]);
    end
  end

endmodule
