// Packet parser
module parser
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic word_valid,
  input  ingress_word_t word,
  input  logic word_closing,
  input  config_t config_next,
  output config_t cfg,
  output logic record_valid,
  output record_word_t record,
  output logic header_valid,
  output packet_header_t header,
  output logic drop_other,
  output logic short_frame
);

  localparam logic [15:0] LONGEST_PAYLOAD = 16'd2032;

  // configuration in force
  logic [15:0] column_port;
  logic [15:0] row_port;

  // frame state
  logic frame_open;
  logic candidate;
  logic header_done;
  logic frame_error;
  logic [2:0] index;
  logic is_fec;
  logic is_row;
  logic [15:0] payload_length;
  logic [15:0] payload_left;
  logic [6:0] record_index;
  logic [127:48] held;

  // captured header fields
  logic marker;
  logic [6:0] payload_type;
  logic [15:0] sequence_number;
  logic [15:0] timestamp_high;
  logic [15:0] snbase;
  logic [15:0] length_recovery;
  logic [6:0] type_recovery;

  // word that waits for the end of its frame, or closes it in the next cycle
  logic parked;
  logic flush_pending;
  logic [127:0] spare_data;
  logic [6:0] spare_index;
  logic spare_err;
  logic spare_is_header;

  // this word
  logic start;
  logic in_frame;
  logic closing;
  logic cut;
  logic [2:0] word_index;
  logic candidate_now;
  logic error_now;
  logic fail;
  logic [15:0] port;
  logic [15:0] udp_length;
  logic port_media;
  logic port_column;
  logic port_row;
  logic [15:0] media_length;
  logic [15:0] fec_length;
  logic [7:0] offset;
  logic [7:0] members;
  logic [2:0] header_index;
  logic at_header;
  logic past_header;
  logic header_short;
  logic payload_short;
  logic length_short;
  logic final_word;
  logic [15:0] payload_left_next;
  logic [15:0] keep;
  logic [15:0] flush_keep;
  logic [127:0] payload_data;
  logic [127:0] record0_data;

  // next state
  logic use_spare;
  logic use_held;
  logic emit;
  record_word_t emit_record;
  logic emit_header;
  logic park;
  logic flush;
  logic [127:0] flush_data;
  logic [6:0] flush_index;
  logic flush_err;
  logic drop_now;
  logic short_now;
  logic frame_open_next;

  function automatic logic [7:0] byte_at(input logic [127:0] data, input int b);
    return data[8*b +: 8];
  endfunction

  // A byte of the eop word is part of the frame below the empty bytes
  function automatic logic present(input logic eop, input logic [3:0] empty, input int b);
    return !eop || ({1'b0, empty} <= 5'(15 - b));
  endfunction

  function automatic logic [15:0] thermometer(input logic [15:0] count);
    logic [15:0] mask;
    for (int b = 0; b < 16; b++) begin
      mask[b] = (count[15:4] != 12'd0) || (count[3:0] > b[3:0]);
    end
    return mask;
  endfunction

  function automatic logic [127:0] byte_mask(input logic [15:0] keep_bytes);
    logic [127:0] mask;
    for (int b = 0; b < 16; b++) begin
      mask[8*b +: 8] = {8{keep_bytes[b]}};
    end
    return mask;
  endfunction

  // Place the word in its frame
  // The FIFO closes a frame that an rx reset or an overflow cut with a word that holds no frame bytes. That word ends
  // the frame as a new start would, and none of its bytes are checked or kept.
  assign start = word_valid && word.sop;
  assign closing = word_valid && word_closing && frame_open;
  assign in_frame = word_valid && (word.sop || frame_open) && !closing;
  assign cut = (start && frame_open) || closing;
  assign word_index = start ? 3'd0 : index;
  assign candidate_now = start || candidate;
  assign error_now = (!start && frame_error) || word.err;
  assign header_index = is_fec ? 3'd4 : 3'd3;
  assign at_header = candidate_now && (word_index == header_index);
  assign past_header = candidate_now && header_done && !start;

  // Read the fields
  assign port = {byte_at(word.data, 4), byte_at(word.data, 5)};
  assign udp_length = {byte_at(word.data, 6), byte_at(word.data, 7)};
  assign port_media = port == cfg.media_port;
  assign port_column = port == column_port;
  assign port_row = port == row_port;
  assign media_length = udp_length - 16'd20;
  assign fec_length = udp_length - 16'd36;
  assign offset = byte_at(word.data, 3);
  assign members = byte_at(word.data, 4);

  // Check the frame layout
  always_comb begin
    fail = 1'b0;
    case (word_index)
      3'd0: begin
        fail = !cfg.enable;
        if (present(word.eop, word.empty, 13) && {byte_at(word.data, 12), byte_at(word.data, 13)} != 16'h0800) begin
          fail = 1'b1;
        end
        if (present(word.eop, word.empty, 14) && byte_at(word.data, 14) != 8'h45) begin
          fail = 1'b1;
        end
      end
      3'd1: begin
        fail = present(word.eop, word.empty, 7) && byte_at(word.data, 7) != 8'd17;
      end
      3'd2: begin
        if (present(word.eop, word.empty, 5) && !port_media && !port_column && !port_row) begin
          fail = 1'b1;
        end
        if (present(word.eop, word.empty, 7) && port_media && udp_length < 16'd20) begin
          fail = 1'b1;
        end
        if (present(word.eop, word.empty, 7) && !port_media && udp_length < 16'd36) begin
          fail = 1'b1;
        end
        if (present(word.eop, word.empty, 10) && word.data[87:86] != 2'd2) begin
          fail = 1'b1;
        end
      end
      3'd4: begin
        if (is_fec && present(word.eop, word.empty, 4)) begin
          if (offset == 8'd0 || offset > 8'd20 || members == 8'd0 || members > 8'd20) begin
            fail = 1'b1;
          end
          if (is_row && offset != 8'd1) begin
            fail = 1'b1;
          end
        end
      end
      default: begin
        fail = 1'b0;
      end
    endcase
  end

  // Find frames that end short of their header or of their UDP length
  assign header_short = word.eop && word.empty > 4'd10;
  assign length_short = (payload_length[15:4] != 12'd0) || (payload_length[3:0] > 4'd10 - word.empty);
  assign payload_short = (payload_left[15:5] != 11'd0) || (payload_left[4:0] > 5'd26 - {1'b0, word.empty});

  // Realign the payload so that payload byte 0 lands in byte 0
  assign final_word = payload_left <= 16'd16;
  assign payload_left_next = final_word ? 16'd0 : payload_left - 16'd16;
  assign keep = thermometer(payload_left);
  assign flush_keep = thermometer(at_header ? payload_length : payload_left_next);
  assign payload_data = {word.data[47:0], held[127:48]} & byte_mask(keep);

  always_comb begin
    record0_data = '0;
    record0_data[55:24] = {timestamp_high, byte_at(word.data, 0), byte_at(word.data, 1)};
    record0_data[23] = marker;
    record0_data[22:16] = is_fec ? type_recovery : payload_type;
    record0_data[15:0] = is_fec ? length_recovery : payload_length;
  end

  // Choose the data of the emitted word
  assign use_spare = flush_pending || (cut && parked) || (past_header && payload_left == 16'd0);
  assign use_held = cut && !parked;

  always_comb begin
    if (use_spare) begin
      emit_record.data = spare_data;
      emit_record.index = spare_index;
    end else if (use_held) begin
      emit_record.data = {48'd0, held[127:48]} & byte_mask(keep);
      emit_record.index = record_index;
    end else if (at_header) begin
      emit_record.data = record0_data;
      emit_record.index = 7'd0;
    end else begin
      emit_record.data = payload_data;
      emit_record.index = record_index;
    end
  end

  assign flush_data = {48'd0, word.data[127:48]} & byte_mask(flush_keep);
  assign flush_index = at_header ? 7'd1 : record_index + 7'd1;
  assign flush_err = error_now || (at_header ? length_short : payload_short);

  // Decide what this word emits
  always_comb begin
    emit = 1'b0;
    emit_header = 1'b0;
    emit_record.last = 1'b0;
    emit_record.err = 1'b0;
    park = 1'b0;
    flush = 1'b0;
    drop_now = 1'b0;
    short_now = 1'b0;

    if (flush_pending) begin
      emit = 1'b1;
      emit_record.last = 1'b1;
      emit_record.err = spare_err;
    end

    if (cut && candidate) begin
      if (parked) begin
        emit = 1'b1;
        emit_header = spare_is_header;
        emit_record.last = 1'b1;
        emit_record.err = 1'b1;
      end else if (header_done && payload_left != 16'd0) begin
        emit = 1'b1;
        emit_record.last = 1'b1;
        emit_record.err = 1'b1;
      end else if (!header_done) begin
        short_now = 1'b1;
      end
    end

    if (in_frame && candidate_now) begin
      if (fail) begin
        drop_now = 1'b1;
      end else if (at_header) begin
        if (header_short) begin
          short_now = 1'b1;
        end else if (payload_length == 16'd0) begin
          emit_record.last = 1'b1;
          emit_record.err = error_now;
          emit = word.eop;
          emit_header = word.eop;
          park = !word.eop;
        end else begin
          emit = 1'b1;
          emit_header = 1'b1;
          flush = word.eop;
        end
      end else if (past_header) begin
        if (payload_left != 16'd0) begin
          if (final_word) begin
            emit_record.last = 1'b1;
            emit_record.err = error_now || (word.eop && payload_short);
            emit = word.eop;
            park = !word.eop;
          end else begin
            emit = 1'b1;
            flush = word.eop;
          end
        end else if (word.eop) begin
          emit = 1'b1;
          emit_header = spare_is_header;
          emit_record.last = 1'b1;
          emit_record.err = error_now;
        end
      end else if (word.eop) begin
        short_now = 1'b1;
      end
    end
  end

  assign frame_open_next = in_frame ? !word.eop : (frame_open && !closing);

  // Sample the configuration between frames
  always_ff @(posedge clk) begin
    if (!frame_open_next) begin
      cfg <= config_next;
      column_port <= config_next.media_port + 16'd2;
      row_port <= config_next.media_port + 16'd4;
    end
  end

  // Track the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      candidate <= 1'b0;
      header_done <= 1'b0;
      frame_error <= 1'b0;
      index <= '0;
      payload_left <= '0;
      record_index <= '0;
    end else if (closing) begin
      frame_open <= 1'b0;
      candidate <= 1'b0;
    end else if (in_frame) begin
      frame_open <= !word.eop;
      candidate <= candidate_now && !fail && !(at_header && header_short);
      frame_error <= error_now;
      if (word_index != 3'd5) begin
        index <= word_index + 3'd1;
      end
      if (at_header) begin
        header_done <= 1'b1;
        payload_left <= payload_length;
        record_index <= 7'd1;
      end else if (start) begin
        header_done <= 1'b0;
      end else if (past_header && payload_left != 16'd0) begin
        payload_left <= payload_left_next;
        record_index <= record_index + 7'd1;
      end
    end
  end

  // Capture the header fields
  always_ff @(posedge clk) begin
    if (in_frame) begin
      held <= word.data[127:48];
      if (word_index == 3'd2) begin
        is_fec <= !port_media;
        is_row <= port_row && !port_media;
        payload_length <= port_media ? media_length : fec_length;
        marker <= word.data[95];
        payload_type <= word.data[94:88];
        sequence_number <= {byte_at(word.data, 12), byte_at(word.data, 13)};
      end
      if (word_index == 3'd2 || (word_index == 3'd3 && is_fec)) begin
        timestamp_high <= {byte_at(word.data, 14), byte_at(word.data, 15)};
      end
      if (word_index == 3'd3) begin
        snbase <= {byte_at(word.data, 6), byte_at(word.data, 7)};
        length_recovery <= {byte_at(word.data, 8), byte_at(word.data, 9)};
        type_recovery <= word.data[86:80];
      end
    end
  end

  // Hold the header for the record's word 0
  always_ff @(posedge clk) begin
    if (in_frame && at_header) begin
      header.kind <= is_fec ? (is_row ? KIND_ROW_FEC : KIND_COL_FEC) : KIND_MEDIA;
      header.seq <= sequence_number;
      header.snbase <= snbase;
      header.offset <= offset;
      header.na <= members;
      header.length <= payload_length;
      header.too_long <= payload_length > LONGEST_PAYLOAD;
    end
  end

  // Keep the spare word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush;
      if (park) begin
        parked <= 1'b1;
      end else if (emit || start) begin
        parked <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      spare_data <= emit_record.data;
      spare_index <= emit_record.index;
      spare_is_header <= at_header;
    end else if (flush) begin
      spare_data <= flush_data;
      spare_index <= flush_index;
      spare_err <= flush_err;
      spare_is_header <= 1'b0;
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      header_valid <= 1'b0;
      drop_other <= 1'b0;
      short_frame <= 1'b0;
    end else begin
      record_valid <= emit;
      header_valid <= emit && emit_header;
      drop_other <= drop_now;
      short_frame <= short_now;
    end
  end

  always_ff @(posedge clk) begin
    record <= emit_record;
  end

endmodule
