// Bundle packing reference

`timescale 1ns/1ps

package hbp_tb_reference;

  localparam int PAYLOAD_LIMIT = 240;
  localparam int CLOSE_ABOVE = 224;
  localparam int END_LIMIT = 12;
  localparam int EARLY_CLOSE_BYTES = 168;
  localparam int EARLY_CLOSE_ENDS = 9;

  // Segment with its byte count as 1 to 16
  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   count;
    logic         sop;
    logic         eop;
    logic [5:0]   queue;
  } segment_t;

  typedef segment_t segment_list_t [$];

  typedef struct {
    int queue;
    int sequence_number;
    int length;
    bit sop;
    int end_count;
    int ends [12];
  } header_t;

  function automatic logic [127:0] header_encode(header_t header);
    logic [127:0] row;
    row = '0;
    row[5:0] = header.queue[5:0];
    row[13:6] = header.sequence_number[7:0];
    row[21:14] = header.length[7:0];
    row[22] = header.sop;
    row[26:23] = header.end_count[3:0];
    for (int k = 0; k < header.end_count && k < END_LIMIT; k++) begin
      row[27 + 8 * k +: 8] = header.ends[k][7:0];
    end
    return row;
  endfunction

  function automatic header_t header_decode(logic [127:0] row);
    header_t header;
    header.queue = int'(row[5:0]);
    header.sequence_number = int'(row[13:6]);
    header.length = int'(row[21:14]);
    header.sop = row[22];
    header.end_count = int'(row[26:23]);
    for (int k = 0; k < END_LIMIT; k++) begin
      header.ends[k] = int'(row[27 + 8 * k +: 8]);
    end
    return header;
  endfunction

  function automatic string header_text(header_t header);
    string text;
    text = $sformatf("queue %0d seq %0d length %0d sop %0d ends %0d [", header.queue, header.sequence_number,
                     header.length, header.sop, header.end_count);
    for (int k = 0; k < header.end_count && k < END_LIMIT; k++) begin
      text = {text, $sformatf(" %0d", header.ends[k])};
    end
    return {text, " ]"};
  endfunction

  // Payload byte i sits in row 1 + i / 16
  function automatic logic [7:0] payload_byte(logic [2047:0] bundle, int index);
    return bundle[128 + 8 * index +: 8];
  endfunction

  function automatic logic [2047:0] pack(header_t header, logic [7:0] payload [$]);
    logic [2047:0] bundle;
    bundle = '0;
    bundle[127:0] = header_encode(header);
    for (int i = 0; i < payload.size(); i++) begin
      bundle[128 + 8 * i +: 8] = payload[i];
    end
    return bundle;
  endfunction

  // Cut at 16 bytes, at each packet end and at the bundle's end
  function automatic segment_list_t unpack(logic [2047:0] bundle, logic [5:0] queue);
    segment_list_t segments;
    header_t header;
    int start;
    int stop;
    int end_index;
    bit next_sop;
    segment_t segment;

    header = header_decode(bundle[127:0]);
    start = 0;
    end_index = 0;
    next_sop = header.sop;
    while (start < header.length) begin
      stop = start + 16;
      if (stop > header.length) begin
        stop = header.length;
      end
      segment = '0;
      while (end_index < header.end_count && header.ends[end_index] < start) begin
        end_index++;
      end
      if (end_index < header.end_count && header.ends[end_index] < stop) begin
        stop = header.ends[end_index] + 1;
        segment.eop = 1'b1;
      end

      // Copy the segment's bytes
      for (int i = 0; i < stop - start; i++) begin
        segment.data[8 * i +: 8] = payload_byte(bundle, start + i);
      end
      segment.count = 5'(stop - start);
      segment.sop = next_sop;
      segment.queue = queue;
      segments.push_back(segment);

      next_sop = segment.eop;
      start = stop;
    end
    return segments;
  endfunction

  function automatic string segment_text(segment_t segment);
    return $sformatf("bytes %0d sop %0d eop %0d queue %0d data %h", segment.count, segment.sop,
                     segment.eop, segment.queue, segment.data);
  endfunction

endpackage
