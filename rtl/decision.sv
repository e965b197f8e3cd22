// Decision delay line
module decision
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_busy,
  input  logic record_valid,
  input  record_word_t record,
  input  logic header_valid,
  input  packet_header_t header,
  input  logic window_started,
  input  logic [15:0] window_head,
  input  logic [15:0] window_sweep,
  input  logic [15:0] window_recent,
  input  matrix_t matrix,
  output logic decide_reserve,
  output logic [1:0] decide_reserve_bank,
  output logic decide_valid,
  output logic [15:0] decide_seq,
  output logic decide_errored,
  output logic cut_valid,
  output logic [15:0] cut_seq,
  output logic finish_valid,
  output logic [15:0] finish_seq,
  output logic finish_good,
  output logic finish_unlist,
  output logic far_done_valid,
  output logic [15:0] far_done_seq,
  output logic far_done_good,
  output logic far_done_refused,
  input  logic result_valid,
  input  seq_result_t result,
  input  logic inject_valid,
  input  logic [1:0] inject_purpose,
  input  logic [15:0] inject_seq,
  input  logic inject_set,
  output logic inject_ready,
  output logic lookup_valid,
  output group_lookup_t lookup,
  input  group_result_t lookup_result,
  output logic packet_start_valid,
  output packet_start_t packet_start,
  output logic packet_done_valid,
  output logic packet_done_good,
  output logic packet_done_refused,
  output logic media_high_valid,
  output logic [15:0] media_high,
  output logic update_valid,
  output parity_update_t update,
  output logic beat0_valid,
  output egress_beat_t beat0,
  output logic [15:0] count_event
);

  localparam int DELAY = 12;

  // A backward jump needs a run one longer than the numbers that one NACK names, so that the late answer to one
  // request never restarts the window.
  localparam int JUMP_RUN = 18;

  // counter bits
  localparam int COUNT_MEDIA = 0;
  localparam int COUNT_FEC = 1;
  localparam int COUNT_ERROR = 2;
  localparam int COUNT_INIT = 5;
  localparam int COUNT_DUPLICATE = 6;
  localparam int COUNT_OUTSIDE = 7;
  localparam int COUNT_TOO_LONG = 12;

  // packet or lookup travelling beside the delay line
  typedef struct packed {
    logic [1:0] purpose;
    logic init_drop;
    logic [15:0] seq;
    logic [15:0] map_seq;
    logic [4:0] offset;
    logic [4:0] na;
    logic [15:0] length;
    logic too_long;
    logic [7:0] words;
    logic skip_set;
    logic fec_far;
    logic fits;
    logic map_ok;
    logic [1:0] generation;
    logic [2:0] outcome;
    logic stored;
  } packet_info_t;

  // what every word of the packet at the exit does
  typedef struct packed {
    logic forward;
    logic row_xor;
    logic [2:0] row_slot;
    logic col_xor;
    logic [2:0] col_slot;
    logic [15:0] seq;
    logic [15:0] length;
    logic notify;
    logic done_report;
    packet_start_t start;
  } exit_decision_t;

  // delay line
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_start;
  logic [DELAY-1:0] delay_flagged;
  record_word_t delay_word [DELAY];

  // lookup pipeline stages
  logic [11:1] stage_valid;
  packet_info_t stage_1;
  packet_info_t stage_2;
  packet_info_t stage_3;
  packet_info_t stage_4;
  packet_info_t stage_5;
  packet_info_t stage_6;
  packet_info_t stage_7;
  packet_info_t stage_8;
  packet_info_t stage_9;
  packet_info_t stage_10;
  packet_info_t stage_11;
  logic entering_valid;
  logic start;
  packet_info_t entering;
  logic [11:0] distance;
  logic [11:0] distance_3;
  logic [11:0] distance_4;
  logic [11:0] quotient;
  logic [12:0] multiple;
  logic [12:0] remainder;
  logic [8:0] matrix_offset_6;
  logic [8:0] matrix_offset_7;
  logic [8:0] matrix_offset_8;
  logic [4:0] row_7;
  logic [4:0] row_8;
  logic [9:0] row_multiple;
  logic [15:0] before_matrix_row;
  logic [4:0] row_9;
  logic [4:0] column_9;
  logic [15:0] row_base;
  logic [15:0] column_base;
  group_lookup_t lookup_next;
  group_lookup_t lookup_stage;
  lookup_ahead_t lookup_ahead;
  exit_decision_t decision_next;
  exit_decision_t decision_exit;
  exit_decision_t decision_current;
  exit_decision_t decision_word;
  logic leaving_valid;
  logic leaving_start;
  record_word_t leaving_word;
  logic [15:0] count_next;
  logic [15:0] last_keep;
  logic end_error;
  logic answer_due;
  logic answer_kept;
  logic input_last;
  logic decided_ended;
  logic decided_err;
  logic [7:0] decided_position;
  logic waiting_valid;
  logic [15:0] waiting_seq;
  logic waiting_far;
  logic waiting_ahead;
  logic end_valid;
  logic [15:0] end_seq;
  logic end_far;
  logic end_ahead;
  logic end_err;
  logic end_flag;
  logic [DELAY-2:0] flag_marks;
  logic flag_input;
  logic [15:0] sweep_gap;
  logic refused;
  logic candidate_valid;
  logic [15:0] candidate;
  logic [15:0] candidate_gap;
  logic confirm;
  logic [4:0] run_length;
  logic [15:0] candidate_head_gap;
  logic run_complete;
  logic candidate_backward;
  logic [15:0] packet_head_gap;
  logic candidate_recent;
  logic [15:0] candidate_sweep_gap;
  logic jump_refused;
  logic jump_commit;
  logic open_media;
  logic [15:0] open_seq;
  logic [2:0] open_age;

  // Start a packet at its record word 0, or take an injected lookup
  assign start = record_valid && header_valid;
  assign inject_ready = !start;

  assign entering_valid = start || inject_valid;

  always_comb begin
    entering = '0;
    if (start) begin
      entering.purpose = (header.kind == KIND_MEDIA) ? LOOKUP_MEDIA : LOOKUP_FEC;
      entering.init_drop = init_busy;
      entering.seq = header.seq;
      entering.map_seq = (header.kind == KIND_MEDIA) ? header.seq : header.snbase;
      entering.offset = 5'(header.offset);
      entering.na = 5'(header.na);
      entering.length = header.length;
      entering.too_long = header.too_long;
      entering.words = header.too_long ? 8'd128 : 8'(9'd1 + 9'((17'(header.length) + 17'd15) >> 4));
      entering.skip_set = header.kind == KIND_COL_FEC;
    end else if (inject_valid) begin
      entering.purpose = inject_purpose;
      entering.seq = inject_seq;
      entering.map_seq = inject_seq;
      entering.skip_set = inject_set;
    end
  end

  // Reserve the bank that the decision reads three cycles on
  assign decide_reserve = stage_valid[2] && (stage_2.purpose == LOOKUP_MEDIA) && !stage_2.init_drop;
  assign decide_reserve_bank = stage_2.seq[1:0];

  // Delay the record words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_start <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], record_valid};
      delay_start <= {delay_start[DELAY-2:0], start};
    end
    delay_word[0] <= record;
    for (int position = 1; position < DELAY; position++) begin
      delay_word[position] <= delay_word[position - 1];
    end
  end

  // Carry each packet beside its words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:1], entering_valid};
    end

    // stage 1: capture
    stage_1 <= entering;

    // stage 2: check the window and the matrix
    stage_2 <= stage_1;
    stage_2.fec_far <= window_started && ((stage_1.map_seq - window_head) > 16'd64)
                        && (((window_head - stage_1.map_seq) == 16'd0)
                            || ((window_head - stage_1.map_seq) > 16'd1024));
    stage_2.fits <= ((stage_1.purpose == LOOKUP_FEC) && !stage_1.skip_set)
                     ? (stage_1.na == matrix.columns)
                     : ((stage_1.offset == matrix.columns) && (stage_1.na == matrix.rows));
    stage_2.map_ok <= matrix.valid && ((stage_1.map_seq - matrix.base) < 16'd4096)
                       && (matrix.protect_all || ((stage_1.map_seq - matrix.protect_start) < 16'h8000));
    stage_2.generation <= matrix.generation;
    distance <= 12'(stage_1.map_seq - matrix.base);

    // stage 3: estimate the quotient by the matrix size, at most one too small
    stage_3 <= stage_2;
    quotient <= 12'((24'(distance) * 24'(matrix.size_reciprocal)) >> 12);
    distance_3 <= distance;

    // stage 4: multiply back
    stage_4 <= stage_3;
    multiple <= 13'(21'(quotient) * 21'(matrix.size));
    distance_4 <= distance_3;

    // stage 5: remainder, at most one matrix too large
    stage_5 <= stage_4;
    remainder <= 13'(distance_4) - multiple;

    // stage 6: offset in the matrix
    stage_6 <= stage_5;
    matrix_offset_6 <= (remainder >= 13'(matrix.size)) ? 9'(remainder - 13'(matrix.size)) : 9'(remainder);

    // stage 7: row by the column reciprocal
    stage_7 <= stage_6;
    matrix_offset_7 <= matrix_offset_6;
    row_7 <= 5'((23'(matrix_offset_6) * 23'(matrix.column_reciprocal)) >> 13);

    // stage 8: row and its first column
    stage_8 <= stage_7;
    matrix_offset_8 <= matrix_offset_7;
    row_8 <= row_7;
    row_multiple <= 10'(row_7) * 10'(matrix.columns);
    before_matrix_row <= stage_7.map_seq - 16'(matrix_offset_7);

    // stage 9: take the sequence table's answer, then the column and the two group bases
    stage_9 <= stage_8;
    if (result_valid && (result.op == OP_DECIDE)) begin
      stage_9.outcome <= result.outcome;
      stage_9.stored <= result.stored;
    end else begin
      stage_9.outcome <= OUTCOME_NONE;
      stage_9.stored <= 1'b0;
    end
    row_9 <= row_8;
    column_9 <= 5'(10'(matrix_offset_8) - row_multiple);
    row_base <= stage_8.map_seq - 16'(5'(10'(matrix_offset_8) - row_multiple));
    column_base <= before_matrix_row + 16'(5'(10'(matrix_offset_8) - row_multiple));

    // stage 10: lookup register
    stage_10 <= stage_9;
    lookup_stage <= lookup_next;

    // stage 11: lookup result
    stage_11 <= stage_10;
  end

  // Gather the packet's fields for its group lookup
  always_comb begin
    lookup_ahead.valid = stage_valid[9];
    lookup_ahead.purpose = stage_9.purpose;
    lookup_ahead.too_long = stage_9.too_long;
    lookup_ahead.words = stage_9.words;
    lookup_ahead.skip_set = stage_9.skip_set;
    lookup_ahead.map_seq = stage_9.map_seq;
    lookup_ahead.offset = stage_9.offset;
    lookup_ahead.na = stage_9.na;
    lookup_ahead.outcome = stage_9.outcome;
    lookup_ahead.init_drop = stage_9.init_drop;
    lookup_ahead.stored = stage_9.stored;
    lookup_ahead.map_ok = stage_9.map_ok;
    lookup_ahead.generation = stage_9.generation;
    lookup_ahead.fec_far = stage_9.fec_far;
    lookup_ahead.fits = stage_9.fits;
    lookup_ahead.row_base = row_base;
    lookup_ahead.column_base = column_base;
    lookup_ahead.row = row_9;
    lookup_ahead.column = column_9;
  end

  assign lookup_next = lookup_from(lookup_ahead, matrix);

  // Send the packet's fields beside the lookup, so the controller can prepare the next lookup a cycle early
  always_comb begin
    lookup = lookup_stage;
    lookup.ahead = lookup_ahead;
  end

  assign lookup_valid = stage_valid[10];

  // Decide what the packet's words do, and count the packet
  always_comb begin
    decision_next = '0;
    count_next = '0;
    decision_next.seq = stage_11.seq;
    decision_next.length = stage_11.length;
    decision_next.start.seq = stage_11.map_seq;
    decision_next.start.offset = stage_11.offset;
    decision_next.start.na = stage_11.na;
    decision_next.start.row_slot = lookup_result.row_slot;
    decision_next.start.row_member = lookup_result.row_member;
    decision_next.start.col_slot = lookup_result.col_slot;
    decision_next.start.col_member = lookup_result.col_member;
    decision_next.row_slot = lookup_result.row_slot;
    decision_next.col_slot = lookup_result.col_slot;
    if (stage_valid[11] && (stage_11.purpose == LOOKUP_MEDIA)) begin
      if (stage_11.init_drop) begin
        count_next[COUNT_INIT] = 1'b1;
      end else begin
        case (stage_11.outcome)
          OUTCOME_DONE: begin
            count_next[COUNT_MEDIA] = 1'b1;
            count_next[COUNT_TOO_LONG] = stage_11.too_long;
            decision_next.forward = 1'b1;
            decision_next.notify = 1'b1;
            decision_next.row_xor = lookup_result.row_xor;
            decision_next.col_xor = lookup_result.col_xor;
            decision_next.start.kind = PACKET_MEDIA;
            decision_next.start.row_xor = lookup_result.row_xor;
            decision_next.start.col_xor = lookup_result.col_xor;
          end
          OUTCOME_DUPLICATE: begin
            count_next[COUNT_DUPLICATE] = 1'b1;
          end
          OUTCOME_FAR: begin
            count_next[COUNT_OUTSIDE] = 1'b1;
            decision_next.notify = 1'b1;
            decision_next.done_report = 1'b1;
            decision_next.start.kind = PACKET_FAR;
          end
          default: begin
            count_next[COUNT_OUTSIDE] = 1'b1;
          end
        endcase
      end
    end else if (stage_valid[11] && (stage_11.purpose == LOOKUP_FEC)) begin
      if (stage_11.init_drop) begin
        count_next[COUNT_INIT] = 1'b1;
      end else if (stage_11.fec_far) begin
        count_next[COUNT_OUTSIDE] = 1'b1;
      end else begin
        count_next[COUNT_DUPLICATE] = lookup_result.duplicate;
        count_next[COUNT_FEC] = !lookup_result.duplicate;
        decision_next.notify = 1'b1;
        decision_next.done_report = 1'b1;
        decision_next.start.kind = stage_11.skip_set ? PACKET_COL_FEC : PACKET_ROW_FEC;
        decision_next.start.mismatch = matrix.valid && !stage_11.fits
                                       && !(stage_11.skip_set ? lookup_result.col_found : lookup_result.row_found);
        if (stage_11.skip_set) begin
          decision_next.col_xor = lookup_result.col_xor;
          decision_next.start.col_xor = lookup_result.col_xor;
        end else begin
          decision_next.row_xor = lookup_result.row_xor;
          decision_next.start.row_xor = lookup_result.row_xor;
        end
      end
    end
  end

  // Register the decision and the counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_exit <= '0;
      media_high_valid <= 1'b0;
      media_high <= '0;
    end else begin
      decision_exit <= decision_next;
      if (stage_valid[11] && (stage_11.purpose == LOOKUP_MEDIA) && !stage_11.init_drop
          && (stage_11.outcome == OUTCOME_DONE)) begin
        if (!media_high_valid || ((stage_11.seq - media_high) < 16'h8000)) begin
          media_high <= stage_11.seq;
        end
        media_high_valid <= 1'b1;
      end
    end
  end

  // Keep the packet's decision for its later words
  assign leaving_valid = delay_valid[DELAY-1];
  assign leaving_start = delay_start[DELAY-1];
  assign leaving_word = delay_word[DELAY-1];
  assign decision_word = leaving_start ? decision_exit : decision_current;
  assign last_keep = (decision_word.length[3:0] == 4'd0) ? 16'hffff
                     : 16'((17'd1 << decision_word.length[3:0]) - 17'd1);
  assign end_error = leaving_word.last && (leaving_word.err || (decision_word.forward && delay_flagged[DELAY-1]));

  // Find the last word of the packet whose table answer comes in the next cycle. Its word 0 is at delay position 6,
  // and its last word lies between there and the record arriving, before the next word 0.
  always_ff @(posedge clk) begin
    logic open;
    logic ended;
    logic errored;
    logic [7:0] position;
    open = 1'b1;
    ended = 1'b0;
    errored = 1'b0;
    position = '0;
    for (int index = 6; index >= 0; index--) begin
      if ((index < 6) && delay_start[index]) begin
        open = 1'b0;
      end
      if (open && delay_valid[index] && delay_word[index].last) begin
        ended = 1'b1;
        errored = delay_word[index].err;
        position = 8'd1 << (index + 1);
        open = 1'b0;
      end
    end
    if (open && record_valid && !start && record.last) begin
      ended = 1'b1;
      errored = record.err;
      position = 8'd1;
    end
    decided_ended <= ended;
    decided_err <= errored;
    decided_position <= position;
  end

  // Hand each accepted or far media packet's end to the table as soon as its answer and its last word are both in.
  // The answer comes 8 cycles after the header and the next packet's table read at least 10, and a last word comes
  // at least 9 cycles before that read, so the table applies every end before the next packet is placed.
  assign answer_due = stage_valid[8] && (stage_8.purpose == LOOKUP_MEDIA) && !stage_8.init_drop;
  assign answer_kept = result_valid && (result.op == OP_DECIDE)
                       && ((result.outcome == OUTCOME_DONE) || (result.outcome == OUTCOME_FAR));
  assign input_last = record_valid && !start && record.last;

  always_comb begin
    if (answer_due) begin
      end_valid = answer_kept && (decided_ended || input_last);
      end_seq = stage_8.seq;
      end_far = result.outcome == OUTCOME_FAR;
      end_ahead = result.ahead;
      end_err = decided_ended ? decided_err : record.err;
    end else begin
      end_valid = waiting_valid && input_last;
      end_seq = waiting_seq;
      end_far = waiting_far;
      end_ahead = waiting_ahead;
      end_err = record.err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (answer_due && answer_kept && !decided_ended && !input_last) begin
      waiting_valid <= 1'b1;
    end else if (input_last) begin
      waiting_valid <= 1'b0;
    end
    if (answer_due) begin
      waiting_seq <= stage_8.seq;
      waiting_far <= result.outcome == OUTCOME_FAR;
      waiting_ahead <= result.ahead;
    end
  end

  // Refuse the head advance of a packet accepted ahead of the head when its good end would push a number that the
  // sweep has not written out of the window. The sweep pointer only moves on until that end, so a packet not refused
  // as its end is handed never needs it later.
  assign sweep_gap = end_seq - window_sweep;
  assign refused = !end_far && end_ahead && window_started && (sweep_gap >= 16'd1024) && (sweep_gap < 16'h8000);

  // Confirm the candidate by a far packet within 64 on either side and on the candidate's side of the head, and jump
  // to the higher of the two
  assign candidate_gap = end_seq - candidate;
  assign packet_head_gap = end_seq - window_head;
  assign confirm = candidate_valid && ((candidate_gap <= 16'd64) || (candidate_gap >= 16'hffc0))
                   && (packet_head_gap[15] == candidate_backward);

  // Commit a forward candidate less than 16,384 ahead at its first confirmation, and any other only at the end of a
  // run of confirmed far packets. A recent candidate, one that lay inside the window within the table's recent tails,
  // is never committed, because late retransmissions come back as such candidates. Late copies of numbers more than
  // 32,768 behind lie ahead, and the run keeps those 32,769 to 49,152 behind from jumping.
  // The verdicts are registered off the jump's path. Ends are handed at least four cycles apart, so they always hold
  // the present candidate, run and head when the next far packet ends.
  assign candidate_head_gap = candidate - window_head;

  always_ff @(posedge clk) begin
    run_complete <= (candidate_head_gap[15:14] == 2'b00) || (run_length == 5'(JUMP_RUN - 1));
    candidate_backward <= candidate_head_gap[15];
    candidate_recent <= 16'(candidate - window_recent) < 16'(window_head - 16'd1024 - window_recent);
  end

  // Refuse a jump that would push a number that the sweep has not written out of the window, and make the confirming
  // packet the candidate instead. A backward jump lies more than a window below the sweep pointer, so it is refused
  // whenever a number is still unwritten. The table takes every far end that does not commit, refused, recent or
  // short of its run, with its refused bit set, and commits no other, so both copies stay equal.
  assign candidate_sweep_gap = candidate - window_sweep;
  assign jump_refused = (window_sweep != window_head)
                        && ((candidate_gap[15] ? candidate_sweep_gap : sweep_gap) >= 16'd1024);
  assign jump_commit = confirm && run_complete && !candidate_recent && !jump_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
      run_length <= '0;
    end else if (end_valid && !end_far) begin
      if (!end_err && !refused) begin
        candidate_valid <= 1'b0;
      end
    end else if (end_valid) begin
      if (end_err || jump_commit) begin
        candidate_valid <= 1'b0;
      end else begin
        candidate_valid <= 1'b1;
        candidate <= end_seq;
        // lengthen the run, which stays complete when its jump is refused and starts again after a recent candidate
        if (!confirm || candidate_recent) begin
          run_length <= 5'd1;
        end else if (!run_complete) begin
          run_length <= run_length + 5'd1;
        end
      end
    end
  end

  // Hand the end to the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
      far_done_valid <= 1'b0;
    end else begin
      finish_valid <= end_valid && !end_far;
      far_done_valid <= end_valid && end_far;
    end
    finish_seq <= end_seq;
    finish_good <= !(end_err || refused);
    finish_unlist <= !end_err && refused;
    far_done_seq <= end_seq;
    far_done_good <= !end_err;
    far_done_refused <= !jump_commit;
  end

  // Flag the packet's last word for the egress and the controller: err for a refused head advance, the refusal of
  // its jump for a far packet. A last word that came before the answer is marked where it stands in the delay line.
  assign end_flag = end_far ? !jump_commit : refused;
  assign flag_input = end_valid && end_flag && !(answer_due && decided_ended);
  assign flag_marks = (end_valid && end_flag && answer_due && decided_ended) ? (DELAY-1)'(decided_position) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_flagged <= '0;
    end else begin
      delay_flagged <= {delay_flagged[DELAY-2:0] | flag_marks, flag_input};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_current <= '0;
    end else if (leaving_valid && leaving_start) begin
      decision_current <= decision_exit;
    end
  end

  // Send each word to the parity store and the egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      beat0_valid <= 1'b0;
      packet_start_valid <= 1'b0;
      packet_done_valid <= 1'b0;
      packet_done_good <= 1'b0;
      packet_done_refused <= 1'b0;
      count_event <= '0;
    end else begin
      update_valid <= leaving_valid && (decision_word.row_xor || decision_word.col_xor);
      beat0_valid <= leaving_valid && decision_word.forward;
      packet_start_valid <= leaving_valid && leaving_start && decision_word.notify;
      packet_done_valid <= leaving_valid && leaving_word.last && decision_word.done_report;
      packet_done_good <= !leaving_word.err;
      packet_done_refused <= leaving_valid && leaving_word.last && decision_word.done_report
                             && (decision_word.start.kind == PACKET_FAR) && delay_flagged[DELAY-1];
      count_event <= count_next;
      count_event[COUNT_ERROR] <= leaving_valid && end_error;
    end
    update.data <= leaving_word.data;
    update.index <= leaving_word.index;
    update.row_en <= decision_word.row_xor;
    update.row_slot <= decision_word.row_slot;
    update.col_en <= decision_word.col_xor;
    update.col_slot <= decision_word.col_slot;
    beat0.data <= leaving_word.data;
    beat0.keep <= (leaving_word.last && !leaving_start && (decision_word.length != 16'd0)) ? last_keep : 16'hffff;
    beat0.last <= leaving_word.last;
    beat0.err <= end_error;
    beat0.lost <= 1'b0;
    beat0.recovered <= 1'b0;
    beat0.seq <= decision_word.seq;
    packet_start <= decision_word.start;
  end

  // Issue the sequence table read five cycles after the header, late enough that the table has applied the end of a
  // short packet that left the parser one header earlier
  assign decide_valid = stage_valid[5] && (stage_5.purpose == LOOKUP_MEDIA) && !stage_5.init_drop;
  assign decide_seq = stage_5.seq;

  // Mark a decision whose packet has already ended in error at the parser. A cycle before the decision, its word 0
  // is at delay position 3, and its last word lies between there and the record arriving, before the next word 0.
  always_ff @(posedge clk) begin
    logic open;
    logic errored;
    open = 1'b1;
    errored = 1'b0;
    for (int position = 3; position >= 0; position--) begin
      if ((position < 3) && delay_start[position]) begin
        open = 1'b0;
      end
      if (open && delay_valid[position] && delay_word[position].last) begin
        errored = delay_word[position].err;
        open = 1'b0;
      end
    end
    if (open && record_valid && !start && record.last) begin
      errored = record.err;
    end
    decide_errored <= errored;
  end

  // Report an error at the parser of a media packet whose decision has been issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_media <= 1'b0;
      open_age <= '0;
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= record_valid && record.last && record.err && !start && open_media && (open_age >= 3'd5);
      if (start) begin
        open_media <= (header.kind == KIND_MEDIA) && !init_busy;
        open_age <= 3'd1;
      end else if (open_age != 3'd7) begin
        open_age <= open_age + 3'd1;
      end
    end
    if (start) begin
      open_seq <= header.seq;
    end
    cut_seq <= open_seq;
  end

`ifndef SYNTHESIS
  // Check that every earlier end has been handed when a packet's table read is issued
  // A later end would reach the head after the read, so the packet would be placed against an old head.
  logic answer_pending;

  assign answer_pending = (stage_valid[6] && (stage_6.purpose == LOOKUP_MEDIA) && !stage_6.init_drop)
                          || (stage_valid[7] && (stage_7.purpose == LOOKUP_MEDIA) && !stage_7.init_drop)
                          || answer_due;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(decide_valid && (waiting_valid || end_valid || answer_pending)))
        else $error("%m: end handed after a later read at %t", $time);
    end
  end
`endif

endmodule
