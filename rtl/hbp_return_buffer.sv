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
  assign fetch_blocked = return_valid && (arrive_count[0] == fetch_beat[0]);

  // Alternate beats between banks
  assign write_address = {return_buffer, arrive_count[2:1]};
  assign read_address = {fetch_buffer, fetch_beat[2:1]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [5:0] address;

    assign bank_write[bank] = return_valid && (arrive_count[0] == 1'(bank));
    assign bank_read[bank] = read_enable && (fetch_beat[0] == 1'(bank));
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
      read_bank <= fetch_beat[0];
    end
  end

  assign read_data = read_bank ? bank_data[1] : bank_data[0];

endmodule
