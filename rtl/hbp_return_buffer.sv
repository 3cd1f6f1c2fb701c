// Return buffer

module hbp_return_buffer (
  input  logic         clk,
  input  logic         rst_n,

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
  logic         release_now;
  logic         read_bank;
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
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
  logic [3:0]   previous_buffer;
  logic         arrival_bank;
  logic         write_first_bank;
  logic         write_bank;
  logic         fetch_bank;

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

  // Put each bundle's first beat in the bank after the last beat of the bundle before
  // Reads in buffer order then alternate banks across bundles, and so do the writes
  // of whole bundles that arrive in order, so a read meets a write on its bank
  // only where either sequence pauses.
  assign previous_buffer = return_buffer - 4'd1;
  assign arrival_bank = ~(first_bank[previous_buffer] ^ final_table[previous_buffer][0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bank <= 16'd0;
      final_table <= '0;
    end else if (return_valid && (arrive_count == 3'd0)) begin
      first_bank[return_buffer] <= arrival_bank;
      final_table[return_buffer] <= arrival_final;
    end
  end

  // Write only the beats up to the last row
  // Beats past it carry nothing, and leaving them out frees their bank for reads.
  assign write_needed = return_valid && ((arrive_count == 3'd0) || (arrive_count <= final_table[return_buffer]));

  // Look up the last beat of the fetched bundle, taking a header that arrives in this cycle
  assign final_arriving = return_valid && (arrive_count == 3'd0) && (return_buffer == fetch_buffer);
  assign fetch_final = final_arriving ? arrival_final : final_table[fetch_buffer];

  // Release whole bundles in order
  // A bundle is released only once it has fully arrived, even if the unpacker passed it earlier.
  assign release_now = (release_buffer != head_buffer) && complete[release_buffer];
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
  assign fetch_stored = complete[fetch_buffer] || ((arrive_count != 3'd0) && (arrive_buffer == fetch_buffer) && (arrive_count > fetch_beat));
  assign fetch_arriving = return_valid && (return_buffer == fetch_buffer) && (arrive_count == fetch_beat);
  assign fetch_blocked = write_needed && (write_bank == fetch_bank);

  // Alternate beats between banks from each bundle's first bank
  assign write_first_bank = (arrive_count == 3'd0) ? arrival_bank : first_bank[return_buffer];
  assign write_bank = arrive_count[0] ^ write_first_bank;
  assign fetch_bank = fetch_beat[0] ^ first_bank[fetch_buffer];
  assign write_address = {return_buffer, arrive_count[2:1]};
  assign read_address = {fetch_buffer, fetch_beat[2:1]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [5:0] address;

    assign bank_write[bank] = write_needed && (write_bank == 1'(bank));
    assign bank_read[bank] = read_enable && (fetch_bank == 1'(bank));
    assign address = bank_write[bank] ? write_address : read_address;

    sram_return u_bank (
      .clk         (clk),
      .chip_enable (bank_write[bank] || bank_read[bank]),
      .write_enable(bank_write[bank]),
      .address     (address),
      .write_data  (return_data),
      .read_data   (bank_data[bank])
    );
  end

  // Select the bank read last cycle
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= fetch_bank;
    end
  end

  assign read_data = read_bank ? bank_data[1] : bank_data[0];

endmodule
