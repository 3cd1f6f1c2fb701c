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
  logic [1:0]   bank_pick;
  logic [1:0]   bank_drain;
  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic [255:0] bank_data [2];
  logic [3:0]   arrival_last_row;
  logic [3:0]   arrival_row;
  logic [2:0]   arrival_final;
  logic [15:0][2:0] final_table;
  logic         final_arriving;
  logic         write_needed;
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
  logic [1:0]   hold_valid;
  logic [1:0]   hold_bank;
  logic [1:0][5:0] hold_address;
  logic [1:0][255:0] hold_data;
  logic         hold_older;
  logic [1:0]   hold_drain;
  logic [1:0]   hold_free;
  logic [1:0]   hold_load;
  logic [1:0]   hold_hit;
  logic         park;
  logic [1:0]   land_bank;
  logic [1:0]   land_hold;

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

  // Look up the last beat of the fetched bundle, taking a header that arrives in this cycle
  assign final_arriving = return_valid && (arrive_count == 3'd0) && (return_buffer == fetch_buffer);
  assign fetch_final = final_arriving ? arrival_final : final_table[fetch_buffer];

  // Release whole bundles in order
  // A bundle is released only once it has fully arrived and none of its beats waits in
  // the holding buffer, so a new bundle in its buffer never meets an old parked write.
  assign release_held = (hold_valid[0] && (hold_address[0][5:2] == release_buffer)) || (hold_valid[1] && (hold_address[1][5:2] == release_buffer));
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
  assign fetch_bank = fetch_beat[0] ^ first_bank[fetch_buffer];
  assign write_address = {return_buffer, arrive_count[2:1]};
  assign read_address = {fetch_buffer, fetch_beat[2:1]};

  // Hold the read back only when a return write could find no entry
  // That is a beat arriving for the read's bank while both entries wait for that bank;
  // the read then waits a cycle while the older entry drains.
  assign fetch_blocked = write_needed && (write_bank == fetch_bank) && (&hold_valid) && (hold_bank[0] == fetch_bank) &&
      (hold_bank[1] == fetch_bank);

  // Serve each bank: the read first, then the older parked write, then the arriving write
  // The write data selects come from the entries' registers alone.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0]   held;
    logic         arriving;
    logic [5:0]   address;
    logic [255:0] write_data;

    assign held[0] = hold_valid[0] && (hold_bank[0] == 1'(bank));
    assign held[1] = hold_valid[1] && (hold_bank[1] == 1'(bank));
    assign bank_held[bank] = |held;
    assign bank_pick[bank] = held[1] && (!held[0] || hold_older);
    assign arriving = write_needed && (write_bank == 1'(bank));
    assign bank_read[bank] = read_enable && (fetch_bank == 1'(bank));
    assign bank_drain[bank] = bank_held[bank] && !bank_read[bank];
    assign address = bank_read[bank] ? read_address : (bank_held[bank] ? hold_address[bank_pick[bank]] : write_address);
    assign write_data = bank_held[bank] ? hold_data[bank_pick[bank]] : return_data;

    sram_return u_bank (
      .clk         (clk),
      .chip_enable (bank_read[bank] || bank_held[bank] || arriving),
      .write_enable(!bank_read[bank] && (bank_held[bank] || arriving)),
      .address     (address),
      .write_data  (write_data),
      .read_data   (bank_data[bank])
    );
  end

  // Park an arriving write that finds its bank taken, in an entry that is empty or drains now
  assign park = write_needed && (bank_read[write_bank] || bank_held[write_bank]);

  for (genvar entry = 0; entry < 2; entry++) begin : g_hold
    logic entry_clock;

    assign hold_drain[entry] = hold_valid[entry] && bank_drain[hold_bank[entry]] && (bank_pick[hold_bank[entry]] == 1'(entry));
    assign hold_free[entry] = !hold_valid[entry] || hold_drain[entry];
    assign hold_hit[entry] = hold_valid[entry] && (hold_bank[entry] == fetch_bank) && (hold_address[entry] == read_address);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (hold_load[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      hold_bank[entry] <= write_bank;
      hold_address[entry] <= write_address;
      hold_data[entry] <= return_data;
    end
  end

  assign hold_load[0] = park && hold_free[0];
  assign hold_load[1] = park && !hold_free[0];

  // Track the two entries and which one is older
  // Entries hold different addresses, so the older one goes first only to bound its wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 2'b00;
      hold_older <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & ~hold_drain) | hold_load;
      if (park) begin
        hold_older <= hold_load[0];
      end
    end
  end

  // Note where the read lands: its bank, or an entry that still holds the beat
  // A read takes its bank, so an entry that it hits cannot drain or reload before the beat lands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_bank <= 2'b00;
      land_hold <= 2'b00;
    end else if (read_enable) begin
      land_bank[0] <= !fetch_bank && !(|hold_hit);
      land_bank[1] <= fetch_bank && !(|hold_hit);
      land_hold <= hold_hit;
    end
  end

  // Select the landing beat
  assign read_data = ({256{land_bank[0]}} & bank_data[0]) | ({256{land_bank[1]}} & bank_data[1]) | ({256{land_hold[0]}} & hold_data[0]) | ({256{land_hold[1]}} & hold_data[1]);

endmodule
