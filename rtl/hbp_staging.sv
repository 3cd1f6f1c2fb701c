// Staging banks and their write side

module hbp_staging #(
  // Sixteen queues filling in phase, and 64 queues in round robin whose rows
  // fall on one bank for a few turns while a drain reads it every other cycle,
  // keep one segment per cycle at these depths
  parameter int WRITE_DEPTH = 5,
  parameter int HEADER_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Reservations made at the packer commit; a second row goes to the next bank
  input  logic         reserve_row,
  input  logic [1:0]   reserve_bank,
  input  logic         reserve_second,
  input  logic         reserve_header,
  output logic [3:0]   row_room,
  output logic         header_room,

  // Rows and headers from the packer, one row port for even banks and one for odd banks
  input  logic [1:0]   next_row_valid,
  input  logic [1:0]   next_row_high,
  input  logic [1:0]   row_valid,
  input  logic [1:0]   row_high,
  input  logic [7:0]   row_address [2],
  input  logic [127:0] row_data [2],
  input  logic         header_valid,
  input  logic [5:0]   header_slot,
  input  logic [122:0] header_data,

  // Written bundles and the header read for their notice
  output logic         header_written,
  output logic [5:0]   header_written_slot,
  input  logic         notice_read,
  input  logic [5:0]   notice_read_slot,
  output logic         notice_read_grant,

  // Drain reads
  input  logic [3:0]   bank_read,
  input  logic [7:0]   read_address,
  output logic [127:0] bank_data [4]
);

  localparam int WRITE_BITS = $clog2(WRITE_DEPTH + 1);
  localparam int HEADER_BITS = $clog2(HEADER_DEPTH);
  localparam int AHEAD_BITS = $clog2(WRITE_DEPTH + 2);

  logic [WRITE_BITS-1:0]   reserved [4];
  logic [HEADER_BITS:0]    header_reserved;
  logic [3:0]              buffer_valid;
  logic [7:0]              buffer_address [4];
  logic [127:0]            buffer_data [4];
  logic [WRITE_BITS-1:0]   buffer_count [4];
  logic [3:0]              row_here;
  logic [3:0]              read_notice;
  logic [3:0]              header_here;
  logic [3:0]              write_header;
  logic [3:0]              write_buffer;
  logic [3:0]              write_row;
  logic [3:0]              push;
  logic [3:0]              row_written;
  logic [HEADER_DEPTH-1:0] header_head;
  logic [128:0]            head_entry;
  logic [HEADER_BITS-1:0]  header_tail;
  logic [HEADER_BITS:0]    header_count;
  logic [128:0]            header_entry [HEADER_DEPTH];
  logic [4*AHEAD_BITS-1:0] ahead [HEADER_DEPTH];
  logic [4*AHEAD_BITS-1:0] ahead_start;
  logic [4*AHEAD_BITS-1:0] head_ahead;
  logic                    head_ready;
  logic [3:0]              head_clear;
  logic [3:0]              bank_busy;
  logic [5:0]              head_slot;
  logic [122:0]            head_data;

  // Reserve a buffer entry for every committed row and header; the late
  // reservation only selects between the counts prepared for it
  for (genvar b = 0; b < 4; b++) begin : g_reserve
    logic add;

    assign add = (reserve_row && reserve_bank == 2'(b)) || (reserve_second && reserve_bank == 2'(b + 3));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[b] <= '0;
      end else begin
        reserved[b] <= reserved[b] + WRITE_BITS'(add) - WRITE_BITS'(row_written[b]);
      end
    end

    assign row_room[b] = reserved[b] < WRITE_BITS'(WRITE_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_reserved <= '0;
    end else if (reserve_header && !header_written) begin
      header_reserved <= header_reserved + 1'b1;
    end else if (!reserve_header && header_written) begin
      header_reserved <= header_reserved - 1'b1;
    end
  end

  assign header_room = header_reserved < (HEADER_BITS+1)'(HEADER_DEPTH);

  // Give each bank the drain does not read to a notice read, a ready header,
  // the oldest buffered row or the new row, in that order
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int PORT = b % 2;

    logic [7:0]   address;
    logic [127:0] write_data;
    logic         busy;

    assign read_notice[b] = !bank_read[b] && notice_read && notice_read_slot[1:0] == 2'(b);
    assign busy = bank_read[b] || read_notice[b];
    assign bank_busy[b] = busy;
    assign row_here[b] = row_valid[PORT] && row_high[PORT] == 1'(b / 2);
    assign header_here[b] = head_ready && head_slot[1:0] == 2'(b);
    assign write_header[b] = !busy && header_here[b];
    assign write_buffer[b] = !busy && !header_here[b] && buffer_valid[b];
    assign write_row[b] = !busy && !header_here[b] && !buffer_valid[b] && row_here[b];
    assign push[b] = row_here[b] && !write_row[b];
    assign row_written[b] = write_buffer[b] || write_row[b];

    hbp_write_buffer #(
      .DEPTH(WRITE_DEPTH)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (push[b]),
      .push_address(row_address[PORT]),
      .push_data   (row_data[PORT]),
      .pop         (write_buffer[b]),
      .head_valid  (buffer_valid[b]),
      .head_address(buffer_address[b]),
      .head_data   (buffer_data[b]),
      .count       (buffer_count[b])
    );

    assign address = bank_read[b] ? read_address :
        read_notice[b] ? {notice_read_slot, 2'b00} :
        ({8{write_header[b]}} & {head_slot, 2'b00}) |
        ({8{write_buffer[b]}} & buffer_address[b]) |
        ({8{write_row[b]}} & row_address[PORT]);
    assign write_data = ({128{write_header[b]}} & {5'd0, head_data}) |
        ({128{write_buffer[b]}} & buffer_data[b]) |
        ({128{write_row[b]}} & row_data[PORT]);

    sram_staging u_bank (
      .clk         (clk),
      .chip_enable (busy || write_header[b] || row_written[b]),
      .write_enable(!busy),
      .address     (address),
      .write_data  (write_data),
      .read_data   (bank_data[b])
    );
  end

  // Count, for each new header, the rows ahead of it in every bank
  for (genvar b = 0; b < 4; b++) begin : g_ahead
    assign ahead_start[AHEAD_BITS*b +: AHEAD_BITS] = AHEAD_BITS'(buffer_count[b]) + AHEAD_BITS'(push[b]) -
        AHEAD_BITS'(write_buffer[b]) + AHEAD_BITS'(next_row_valid[b % 2] && next_row_high[b % 2] == 1'(b / 2));
  end

  // Hold headers until their rows are written
  for (genvar e = 0; e < HEADER_DEPTH; e++) begin : g_header
    logic         gated_clock;
    logic [128:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (header_valid && header_tail == HEADER_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk  (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= {header_slot, header_data};
    end

    assign header_entry[e] = value;

    for (genvar b = 0; b < 4; b++) begin : g_count
      logic [AHEAD_BITS-1:0] counter;

      always_ff @(posedge clk) begin
        if (header_valid && header_tail == HEADER_BITS'(e)) begin
          counter <= ahead_start[AHEAD_BITS*b +: AHEAD_BITS];
        end else if (row_written[b] && counter != '0) begin
          counter <= counter - 1'b1;
        end
      end

      assign ahead[e][AHEAD_BITS*b +: AHEAD_BITS] = counter;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_head <= HEADER_DEPTH'(1);
      header_tail <= '0;
      header_count <= '0;
    end else begin
      header_tail <= header_tail + HEADER_BITS'(header_valid);
      if (header_written) begin
        header_head <= {header_head[HEADER_DEPTH-2:0], header_head[HEADER_DEPTH-1]};
      end
      header_count <= header_count + (HEADER_BITS+1)'(header_valid) - (HEADER_BITS+1)'(header_written);
    end
  end

  // Select the oldest header with a one-hot pointer, since it feeds the bank write data
  always_comb begin
    head_entry = '0;
    head_ahead = '0;
    for (int e = 0; e < HEADER_DEPTH; e++) begin
      head_entry = head_entry | ({129{header_head[e]}} & header_entry[e]);
      head_ahead = head_ahead | ({4*AHEAD_BITS{header_head[e]}} & ahead[e]);
    end
  end

  assign head_slot = head_entry[128:123];
  assign head_data = head_entry[122:0];

  // A header may go in the cycle its last row goes directly into another bank
  for (genvar b = 0; b < 4; b++) begin : g_clear
    logic [AHEAD_BITS-1:0] rows_ahead;

    assign rows_ahead = head_ahead[AHEAD_BITS*b +: AHEAD_BITS];
    assign head_clear[b] = rows_ahead == '0 || (rows_ahead == AHEAD_BITS'(1) && row_here[b] && !buffer_valid[b] &&
        !bank_busy[b] && head_slot[1:0] != 2'(b));
  end

  assign head_ready = header_count != '0 && &head_clear;

  // Report the written bundle for its notice
  assign header_written = |write_header;
  assign header_written_slot = head_slot;
  assign notice_read_grant = |read_notice;

endmodule
