// Recover-or-request controller
module recovery_ctrl
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_in_n,
  input  logic init_busy,
  input  logic window_started,
  input  logic [15:0] window_head,
  input  logic media_high_valid,
  input  logic [15:0] media_high,
  output matrix_t matrix,
  output logic matrix_known,
  output logic [4:0] matrix_columns,
  output logic [4:0] matrix_rows,
  output logic inject_valid,
  output logic [1:0] inject_purpose,
  output logic [15:0] inject_seq,
  output logic inject_set,
  input  logic inject_ready,
  input  logic lookup_valid,
  input  group_lookup_t lookup,
  output group_result_t lookup_result,
  input  logic packet_start_valid,
  input  packet_start_t packet_start,
  input  logic packet_done_valid,
  input  logic packet_done_good,
  input  logic packet_done_refused,
  input  logic end_valid,
  input  egress_end_t end_report,
  output logic op_valid,
  output seq_op_t op,
  input  logic op_ready,
  input  logic result_valid,
  input  seq_result_t result,
  output logic mark_valid,
  output mark_op_t mark,
  input  logic [3:0] mark_room,
  input  logic mark_result_valid,
  input  mark_result_t mark_result,
  output logic mark_hold,
  input  logic sweep_lost_valid,
  input  logic [15:0] sweep_lost_seq,
  input  logic expiry_valid,
  output logic expiry_ready,
  input  expiry_t expiry,
  input  logic skipped_valid,
  output logic skipped_ready,
  input  loss_marker_t skipped,
  output logic loss_ready,
  output logic readout_valid,
  input  logic readout_ready,
  output readout_cmd_t readout,
  output logic clear_valid,
  input  logic clear_ready,
  output clear_cmd_t clear,
  input  logic clear_done,
  input  logic clear_done_set,
  input  logic [2:0] clear_done_slot,
  output logic marker_valid,
  input  logic marker_ready,
  output loss_marker_t marker,
  output logic nack_valid,
  input  logic nack_ready,
  input  logic nack_room_pair,
  output nack_req_t nack,
  output logic [15:0] count_event
);

  // slot states
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_OPEN = 3'd1;
  localparam logic [2:0] STATE_UNRECOVERABLE = 3'd2;
  localparam logic [2:0] STATE_RECOVERING = 3'd3;
  localparam logic [2:0] STATE_RELEASED = 3'd4;
  localparam logic [2:0] STATE_CLEARING = 3'd5;

  // counter bits
  localparam int COUNT_RECOVERED = 8;
  localparam int COUNT_LOST = 10;
  localparam int COUNT_UNRECOVERABLE = 13;
  localparam int COUNT_REFUSED = 15;

  localparam int PACKETS = 8;
  localparam int OPS = 4;

  typedef enum logic [3:0] {
    RECOVER_IDLE,
    RECOVER_HOLE,
    RECOVER_SEQ,
    RECOVER_OP,
    RECOVER_RESULT,
    RECOVER_MAP,
    RECOVER_LOOKUP,
    RECOVER_READ,
    RECOVER_BUSY,
    RECOVER_END
  } recover_state_t;

  // fields of the recovering slot that its hole depends on
  typedef struct packed {
    logic [MEMBERS-1:0] present;
    logic [4:0] size;
    logic [15:0] base;
    logic [4:0] stride;
  } hole_fields_t;

  // packet waiting for its end
  typedef struct packed {
    packet_start_t start;
    logic done;
    logic good;
    logic delivered;
  } packet_entry_t;

  // group table
  logic [2:0] slot_state [SLOTS];
  logic [15:0] slot_base [SLOTS];
  logic [4:0] slot_stride [SLOTS];
  logic [4:0] slot_size [SLOTS];
  logic [MEMBERS-1:0] slot_present [SLOTS];
  logic [MEMBERS-1:0] slot_arriving [SLOTS];
  logic [4:0] slot_holes [SLOTS];
  logic [SLOTS-1:0] slot_parity;
  logic [SLOTS-1:0] slot_parity_arriving;
  logic [7:0] slot_longest [SLOTS];
  logic [SLOTS-1:0] slot_wait;
  logic [SLOTS-1:0] slot_stale;
  logic [SLOTS-1:0] slot_listed;
  logic [SLOTS-1:0] release_condition;
  logic [SLOTS-1:0] release_pending;
  logic [SLOTS-1:0] recover_ready;
  logic [SLOTS-1:0] matchable;

  // lookup effects on the table
  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] first_free;
  logic [SLOTS-1:0] member_free;
  group_lookup_t lookup_early;
  logic [1:0] key_on;
  logic [1:0] media_fits;
  logic [1:0] media_too_long;
  logic [1:0] fec_open;
  logic [1:0] fec_xor;
  logic [1:0] fec_spoils;
  logic [1:0] recovery_on;
  logic [1:0] member_opens;
  logic [1:0] member_fits;
  logic [1:0] lost_on;
  logic [SLOTS-1:0] tag_hit;
  logic [1:0] tag_found;
  logic [7:0] lookup_words;
  logic [25:0] ahead_tag [2];
  logic [MEMBERS-1:0] ahead_member_bit [2];
  logic [1:0] ahead_same;
  logic [1:0] ahead_base_same;
  logic [SLOTS-1:0] tag_match;
  logic [MEMBERS-1:0] member_bit [2];
  logic [1:0] found;
  logic [2:0] found_slot [2];
  logic [1:0] any_free;
  logic [2:0] free_slot [2];
  logic [1:0] later_arrived;
  logic [1:0] latest_valid;
  logic [15:0] latest_base [2];
  localparam int REFUSED = 4;
  logic [REFUSED-1:0] refused_valid [2];
  logic [15:0] refused_base [2] [REFUSED];
  logic [1:0] refused_next [2];
  logic [1:0] refused_match;
  logic [REFUSED-1:0] refused_same [2];
  logic [1:0] latest_write;
  logic [SLOTS-1:0] list_pick;
  logic [1:0] list_write;
  logic [15:0] list_base [2];
  logic [15:0] latest_base_next [2];
  logic [1:0] latest_behind;
  logic [SLOTS-1:0] lookup_allocate;
  logic [SLOTS-1:0] lookup_unrecoverable;
  logic [SLOTS-1:0] lookup_arriving;
  logic [SLOTS-1:0] hit_arriving;
  logic [SLOTS-1:0] lookup_parity_arriving;
  logic [SLOTS-1:0] lookup_doom;
  logic [SLOTS-1:0] lookup_complete;
  logic [1:0] lookup_member_xor;
  logic [1:0] lookup_refused;
  logic [1:0] lookup_new_unrecoverable;
  logic [1:0] lookup_latest;
  logic [1:0] lookup_duplicate;
  logic lookup_result_valid;
  logic [1:0] history_generation;

  // event effects on the table
  logic event_recovery;
  logic event_packet;
  logic [SLOTS-1:0] event_member_done;
  logic [SLOTS-1:0] event_member_bad;
  logic [MEMBERS-1:0] event_member_bit [2];
  logic [SLOTS-1:0] event_parity_done;
  logic [SLOTS-1:0] event_parity_bad;
  logic [SLOTS-1:0] event_release;
  logic [2:0] event_new_unrecoverable;

  // packet queue and egress reports
  packet_start_t packet_starts [PACKETS];
  logic [PACKETS-1:0] packet_done;
  logic [PACKETS-1:0] packet_good;
  // a far packet's delivered bit holds the decision's refusal of its jump
  logic [PACKETS-1:0] packet_delivered;
  packet_start_t report_start;
  egress_end_t report_head;
  logic [3:0] packet_read;
  logic [3:0] packet_after;
  logic [3:0] packet_count;
  logic [3:0] packet_count_next;
  logic [3:0] packet_write;
  logic [3:0] packet_report;
  packet_entry_t head_entry;
  logic head_valid_next;
  packet_entry_t head_entry_next;
  logic [SLOTS-1:0] head_members;
  logic [SLOTS-1:0] head_parities;
  logic [SLOTS-1:0] head_members_next;
  logic [SLOTS-1:0] head_parities_next;
  logic head_fec;
  logic head_fec_next;
  logic event_packet_next;
  logic ops_room_next;
  logic head_done_next;
  logic [2:0] notice_index;
  egress_end_t reports [4];
  logic [1:0] report_read;
  logic [1:0] report_write;
  logic [2:0] report_count;
  logic report_match;
  logic report_skip;
  logic packet_pop;

  // operations for the sequence table
  seq_op_t ops [OPS];
  logic [1:0] ops_read;
  logic [1:0] ops_write;
  logic [2:0] ops_count;
  logic ops_push;
  seq_op_t ops_entry;
  logic ops_grant;
  logic op_load;
  logic recover_op_valid;
  logic recover_grant;
  logic builder_op_valid;
  seq_op_t builder_op;
  logic builder_grant;
  logic [2:0] lose_pending;

  // recovery engine
  recover_state_t recover_state;
  recover_state_t recover_state_next;
  logic recover_idle;
  logic recover_ending;
  logic recover_checking;
  logic recover_mapping;
  logic [3:0] recover_slot;
  logic [SLOTS-1:0] recover_group;
  logic [SLOTS-1:0] recover_group_next;
  logic feedback_valid_next;
  logic [SLOTS-1:0] feedback_groups_next;
  logic [4:0] feedback_member_next;
  logic [SLOTS-1:0] member_done_next;
  logic [SLOTS-1:0] member_bad_next;
  logic [SLOTS-1:0] parity_done_next;
  logic [SLOTS-1:0] parity_bad_next;
  logic [SLOTS-1:0] release_next;
  logic [MEMBERS-1:0] member_bit_next [2];
  logic [SLOTS-1:0] recovering_here;
  logic recover_set;
  logic recover_quiet;
  logic recovery_pending;
  logic [15:0] head_seen;
  logic [5:0] tick_count;
  logic [15:0] recover_seq;
  logic feedback_valid;
  logic [2:0] feedback_slot;
  logic [SLOTS-1:0] feedback_groups;
  logic [4:0] feedback_member;
  logic [SLOTS-1:0] recover_start;
  logic [SLOTS-1:0] recover_wait;
  logic [SLOTS-1:0] recover_resolved;
  logic [3:0] group_number;
  logic [SLOTS-1:0] ready_first;
  hole_fields_t set_fields [2];
  hole_fields_t hole_fields [2];
  logic [4:0] set_member [2];
  logic [15:0] hole_base;
  logic [15:0] hole_offset;
  logic [15:0] hole_seq;
  logic hole_recovering;
  logic [7:0] recover_longest;
  logic recovered_pulse;

  // clearing
  logic [SLOTS-1:0] clear_pick;
  logic [SLOTS-1:0] clear_skip;
  logic [SLOTS-1:0] clear_finished;
  logic [3:0] released_pick;
  logic [7:0] released_longest;
  logic released_any;
  logic [3:0] stale_index;
  logic [15:0] stale_base;
  logic stale_free;
  logic [15:0] stale_key;
  logic [15:0] stale_slot_base;

  // counters
  logic [4:0] unrecoverable_flags;
  logic [1:0] refused_flags;
  logic [2:0] unrecoverable_pending;
  logic [2:0] refused_pending;
  logic lost_pulse;

  // loss lookups
  logic lost_valid;
  logic [15:0] lost_seq;
  logic lost_taken;

  // learning
  logic learn_valid;

  // reset copies
  logic rst_n;
  logic lookup_reset_n;
  logic engine_reset_n;
  logic queue_reset_n;
  logic learner_reset_n;
  logic builder_reset_n;
  logic loss_reset_n;

  // Stage the synchronized core reset once for each group of registers that sits together, so that no reset net
  // crosses the die in one cycle. The flow keeps the stages apart; rst_n serves the group table.
  reset_stage u_table_reset (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_n(rst_n)
  );

  reset_stage u_lookup_reset (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_n(lookup_reset_n)
  );

  reset_stage u_engine_reset (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_n(engine_reset_n)
  );

  reset_stage u_queue_reset (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_n(queue_reset_n)
  );

  reset_stage u_learner_reset (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_n(learner_reset_n)
  );

  reset_stage u_builder_reset (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_n(builder_reset_n)
  );

  reset_stage u_loss_reset (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_n(loss_reset_n)
  );

  // Learn the matrix from FEC packets that end well
  matrix_learner u_learner (
    .clk(clk),
    .rst_n(learner_reset_n),
    .learn_valid(learn_valid),
    .learn_column(head_entry.start.kind == PACKET_COL_FEC),
    .learn_base(head_entry.start.seq),
    .learn_offset(head_entry.start.offset),
    .learn_na(head_entry.start.na),
    .learn_mismatch(head_entry.start.mismatch),
    .window_started(window_started),
    .window_head(window_head),
    .media_high_valid(media_high_valid),
    .media_high(media_high),
    .matrix(matrix),
    .matrix_known(matrix_known),
    .known_columns(matrix_columns),
    .known_rows(matrix_rows)
  );

  // Build NACKs and loss declarations from expired entries
  nack_builder u_builder (
    .clk(clk),
    .rst_n(builder_reset_n),
    .expiry_valid(expiry_valid),
    .expiry_ready(expiry_ready),
    .expiry(expiry),
    .queue_room(nack_ready),
    .queue_room_pair(nack_room_pair),
    .hold(recovery_pending),
    .loss_ready(loss_ready),
    .op_valid(builder_op_valid),
    .op(builder_op),
    .op_ready(builder_grant),
    .result_valid(result_valid),
    .result(result),
    .mark_valid(mark_valid),
    .mark(mark),
    .mark_room(mark_room),
    .mark_result_valid(mark_result_valid),
    .mark_result(mark_result),
    .nack_valid(nack_valid),
    .nack(nack),
    .lose_pending(lose_pending)
  );

  // Report lost numbers by markers
  loss_reporter u_losses (
    .clk(clk),
    .rst_n(loss_reset_n),
    .result_valid(result_valid),
    .result(result),
    .sweep_lost_valid(sweep_lost_valid),
    .sweep_lost_seq(sweep_lost_seq),
    .skipped_valid(skipped_valid),
    .skipped_ready(skipped_ready),
    .skipped(skipped),
    .lose_pending(lose_pending),
    .loss_ready(loss_ready),
    .marker_valid(marker_valid),
    .marker_ready(marker_ready),
    .marker(marker),
    .lost_valid(lost_valid),
    .lost_seq(lost_seq),
    .lost_taken(lost_taken),
    .lost_pulse(lost_pulse)
  );

  // Find each slot's members and whether it is done with
  always_comb begin
    for (int g = 0; g < SLOTS; g++) begin
      logic [MEMBERS-1:0] pending_arrival;
      logic idle;
      pending_arrival = slot_arriving[g] & ~slot_present[g];
      idle = (slot_arriving[g] == '0) && !slot_parity_arriving[g];
      release_condition[g] = idle && !recovering_here[g]
                             && (((slot_state[g] == STATE_OPEN) && (((slot_holes[g] == 5'd0) && slot_parity[g])
                                                                     || slot_stale[g]))
                                 || ((slot_state[g] == STATE_UNRECOVERABLE) && slot_listed[g]));
      // A slot that could recover has one hole, so of the release conditions only staleness applies to it.
      recover_ready[g] = (slot_state[g] == STATE_OPEN) && (slot_holes[g] == 5'd1) && slot_parity[g]
                         && !slot_parity_arriving[g] && !slot_wait[g] && (pending_arrival == '0)
                         && !(idle && slot_stale[g] && !recovering_here[g]) && !release_pending[g];
      matchable[g] = ((slot_state[g] == STATE_OPEN) || (slot_state[g] == STATE_UNRECOVERABLE)
                      || (slot_state[g] == STATE_RECOVERING)) && !release_pending[g];
    end
  end

  // Form the next cycle's lookup from its packet, as the decision will register it
  assign lookup_early = lookup_from(lookup.ahead, matrix);

  always_comb begin
    ahead_tag[0] = {lookup_early.row.base, lookup_early.row.stride, lookup_early.row.size};
    ahead_tag[1] = {lookup_early.col.base, lookup_early.col.stride, lookup_early.col.size};
    ahead_member_bit[0] = MEMBERS'(1) << lookup_early.row.member;
    ahead_member_bit[1] = MEMBERS'(1) << lookup_early.col.member;
    ahead_same[0] = ahead_tag[0] == {lookup.row.base, lookup.row.stride, lookup.row.size};
    ahead_same[1] = ahead_tag[1] == {lookup.col.base, lookup.col.stride, lookup.col.size};
    ahead_base_same[0] = lookup_early.row.base == lookup.row.base;
    ahead_base_same[1] = lookup_early.col.base == lookup.col.base;
  end

  // Keep the lookup's controls beside the group table, decoded for each set
  always_ff @(posedge clk) begin
    if (!lookup_reset_n) begin
      key_on <= '0;
      media_fits <= '0;
      media_too_long <= '0;
      fec_open <= '0;
      fec_xor <= '0;
      fec_spoils <= '0;
      recovery_on <= '0;
      member_opens <= '0;
      member_fits <= '0;
      lost_on <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        logic on;
        logic fed;
        on = lookup.ahead.valid && ((set == 1) ? lookup_early.col.valid : lookup_early.row.valid);
        fed = on && (lookup_early.purpose == LOOKUP_RECOVERY) && (lookup_early.skip_set != 1'(set));
        key_on[set] <= on;
        media_fits[set] <= on && (lookup_early.purpose == LOOKUP_MEDIA) && !lookup_early.too_long;
        media_too_long[set] <= on && (lookup_early.purpose == LOOKUP_MEDIA) && lookup_early.too_long;
        fec_open[set] <= on && (lookup_early.purpose == LOOKUP_FEC) && lookup_early.may_open && lookup_early.may_xor;
        fec_xor[set] <= on && (lookup_early.purpose == LOOKUP_FEC) && lookup_early.may_xor;
        fec_spoils[set] <= on && (lookup_early.purpose == LOOKUP_FEC) && !lookup_early.may_xor;
        recovery_on[set] <= fed;
        // A recovered packet opens its other group's slot as an arriving member would.
        member_opens[set] <= (on && (lookup_early.purpose == LOOKUP_MEDIA)) || fed;
        member_fits[set] <= (on && (lookup_early.purpose == LOOKUP_MEDIA) && !lookup_early.too_long) || fed;
        lost_on[set] <= on && (lookup_early.purpose == LOOKUP_LOST);
      end
    end
    // Give a recovered packet's lookup the recovering group's length, which bounds the words that its feedback writes,
    // so that the group it is fed into is cleared far enough.
    lookup_words <= (lookup_early.purpose == LOOKUP_RECOVERY) ? recover_longest : lookup_early.words;
  end

  // Compare the next lookup's keys with the slots' tags and the refused bases as they will stand
  always_ff @(posedge clk) begin
    for (int g = 0; g < SLOTS; g++) begin
      if (slot_state[g] == STATE_FREE) begin
        tag_match[g] <= ahead_same[(g >= SET_SLOTS) ? 1 : 0];
      end else begin
        tag_match[g] <= ahead_tag[(g >= SET_SLOTS) ? 1 : 0] == {slot_base[g], slot_stride[g], slot_size[g]};
      end
    end
    for (int set = 0; set < 2; set++) begin
      for (int entry = 0; entry < REFUSED; entry++) begin
        if (lookup_reset_n && lookup_refused[set] && (refused_next[set] == 2'(entry))) begin
          refused_same[set][entry] <= ahead_base_same[set];
        end else begin
          refused_same[set][entry] <= ahead_tag[set][25:10] == refused_base[set][entry];
        end
      end
      latest_behind[set] <= (ahead_tag[set][25:10] - latest_base_next[set]) >= 16'h8000;
      member_bit[set] <= ahead_member_bit[set];
    end
  end

  // Find the lookup's slot in each set, and the first free slot
  always_comb begin
    logic [SET_SLOTS-1:0] free;
    for (int set = 0; set < 2; set++) begin
      found_slot[set] = '0;
      free_slot[set] = '0;
      for (int slot = SET_SLOTS - 1; slot >= 0; slot--) begin
        logic [3:0] g;
        g = 4'(set * SET_SLOTS + slot);
        tag_hit[g] = matchable[g] && tag_match[g];
        hit[g] = key_on[set] && tag_hit[g];
        member_free[g] = ((slot_present[g] | slot_arriving[g]) & member_bit[set]) == '0;
        if (hit[g]) begin
          found_slot[set] = 3'(slot);
        end
        if (slot_state[g] == STATE_FREE) begin
          free_slot[set] = 3'(slot);
        end
      end
      found[set] = 1'b0;
      tag_found[set] = 1'b0;
      for (int slot = 0; slot < SET_SLOTS; slot++) begin
        free[slot] = slot_state[set * SET_SLOTS + slot] == STATE_FREE;
        found[set] = found[set] || hit[set * SET_SLOTS + slot];
        tag_found[set] = tag_found[set] || tag_hit[set * SET_SLOTS + slot];
      end
      // first free slot, each against all lower ones at once
      any_free[set] = free != '0;
      for (int slot = 0; slot < SET_SLOTS; slot++) begin
        first_free[set * SET_SLOTS + slot] = free[slot] && ((free & ((SET_SLOTS'(1) << slot) - SET_SLOTS'(1))) == '0);
      end
      refused_match[set] = (refused_valid[set] & refused_same[set]) != '0;
      later_arrived[set] = latest_valid[set] && latest_behind[set];
    end
  end

  // Decide what the lookup does to each slot
  always_comb begin
    lookup_allocate = '0;
    lookup_unrecoverable = '0;
    lookup_arriving = '0;
    lookup_parity_arriving = '0;
    lookup_doom = '0;
    lookup_complete = '0;
    lookup_member_xor = '0;
    lookup_refused = '0;
    lookup_new_unrecoverable = '0;
    lookup_latest = '0;
    lookup_duplicate = '0;
    for (int set = 0; set < 2; set++) begin
      logic media_on;
      logic may_allocate;
      media_on = media_fits[set] || media_too_long[set];
      may_allocate = (member_opens[set] || (fec_open[set] && !later_arrived[set])) && !tag_found[set] && !init_busy
                     && !refused_match[set];
      lookup_latest[set] = media_on;
      lookup_refused[set] = may_allocate && !any_free[set];
      for (int slot = 0; slot < SET_SLOTS; slot++) begin
        logic [3:0] g;
        logic open;
        g = 4'(set * SET_SLOTS + slot);
        open = slot_state[g] == STATE_OPEN;

        // media member
        hit_arriving[g] = 1'b0;
        if (media_too_long[set] && tag_hit[g] && open) begin
          lookup_unrecoverable[g] = 1'b1;
          lookup_new_unrecoverable[set] = 1'b1;
        end
        if (media_fits[set] && tag_hit[g] && (open || (slot_state[g] == STATE_RECOVERING)) && member_free[g]) begin
          lookup_arriving[g] = 1'b1;
          hit_arriving[g] = 1'b1;
          lookup_member_xor[set] = 1'b1;
        end

        // FEC packet
        if ((fec_xor[set] || fec_spoils[set]) && tag_hit[g] && (slot_parity[g] || slot_parity_arriving[g])) begin
          lookup_duplicate[set] = 1'b1;
        end else if (fec_xor[set] && tag_hit[g] && open) begin
          lookup_parity_arriving[g] = 1'b1;
          hit_arriving[g] = 1'b1;
          lookup_member_xor[set] = 1'b1;
        end else if (fec_spoils[set] && tag_hit[g] && open) begin
          lookup_unrecoverable[g] = 1'b1;
          lookup_new_unrecoverable[set] = 1'b1;
        end

        // new slot for either
        if (first_free[g] && may_allocate) begin
          lookup_allocate[g] = 1'b1;
          lookup_unrecoverable[g] = media_too_long[set];
          lookup_new_unrecoverable[set] = lookup_new_unrecoverable[set] || media_too_long[set];
          lookup_arriving[g] = member_fits[set];
          lookup_parity_arriving[g] = fec_open[set];
          lookup_member_xor[set] = lookup_member_xor[set] || !media_too_long[set];
        end

        // A group whose only hole is the recovered packet is complete without its words, so it takes no feedback.
        if (recovery_on[set] && tag_hit[g] && open && member_free[g]) begin
          if (slot_holes[g] == 5'd1) begin
            lookup_complete[g] = 1'b1;
          end else begin
            lookup_arriving[g] = 1'b1;
            hit_arriving[g] = 1'b1;
            lookup_member_xor[set] = 1'b1;
          end
        end

        // lost member
        if (lost_on[set] && tag_hit[g] && open) begin
          lookup_doom[g] = 1'b1;
        end
      end
    end
  end

  // List one unrecoverable slot's base a set and cycle with the refused bases, so that the group's later members and
  // FEC packet open no slot once it is released. Its release waits for the listing. Listing only in a cycle without a
  // lookup in the set keeps it off the lookup's path and leaves a refusal the list's one write.
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      logic [SET_SLOTS-1:0] waiting;
      for (int slot = 0; slot < SET_SLOTS; slot++) begin
        waiting[slot] = (slot_state[set * SET_SLOTS + slot] == STATE_UNRECOVERABLE)
                        && !slot_listed[set * SET_SLOTS + slot];
      end
      list_write[set] = (waiting != '0) && !key_on[set];
      list_base[set] = '0;
      for (int slot = 0; slot < SET_SLOTS; slot++) begin
        list_pick[set * SET_SLOTS + slot] = list_write[set] && waiting[slot]
                                            && ((waiting & ((SET_SLOTS'(1) << slot) - SET_SLOTS'(1))) == '0);
        if (list_pick[set * SET_SLOTS + slot]) begin
          list_base[set] = list_base[set] | slot_base[set * SET_SLOTS + slot];
        end
      end
    end
  end

  // Take the lookup's base as the latest of its set
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      latest_write[set] = lookup_latest[set] && (!latest_valid[set] || !later_arrived[set]);
      latest_base_next[set] = latest_base[set];
      if (!lookup_reset_n) begin
        latest_base_next[set] = '0;
      end else if (latest_write[set]) begin
        latest_base_next[set] = (set == 1) ? lookup.col.base : lookup.row.base;
      end
    end
  end

  // Register the lookup result and the per-set history
  always_ff @(posedge clk) begin
    if (!lookup_reset_n) begin
      lookup_result_valid <= 1'b0;
      lookup_result <= '0;
      latest_valid <= '0;
      history_generation <= '0;
      for (int set = 0; set < 2; set++) begin
        latest_base[set] <= '0;
        refused_valid[set] <= '0;
        refused_next[set] <= '0;
      end
    end else begin
      lookup_result_valid <= lookup_valid;
      lookup_result.purpose <= lookup.purpose;
      lookup_result.row_found <= found[0];
      lookup_result.row_xor <= lookup_member_xor[0];
      lookup_result.row_slot <= found[0] ? found_slot[0] : free_slot[0];
      lookup_result.row_member <= lookup.row.member;
      lookup_result.col_found <= found[1];
      lookup_result.col_xor <= lookup_member_xor[1];
      lookup_result.col_slot <= found[1] ? found_slot[1] : free_slot[1];
      lookup_result.col_member <= lookup.col.member;
      lookup_result.duplicate <= lookup_duplicate != 2'b00;
      for (int set = 0; set < 2; set++) begin
        if (latest_write[set]) begin
          latest_valid[set] <= 1'b1;
        end
        latest_base[set] <= latest_base_next[set];
        if (lookup_refused[set]) begin
          refused_valid[set][refused_next[set]] <= 1'b1;
          refused_base[set][refused_next[set]] <= (set == 1) ? lookup.col.base : lookup.row.base;
          refused_next[set] <= refused_next[set] + 2'd1;
        end else if (list_write[set]) begin
          refused_valid[set][refused_next[set]] <= 1'b1;
          refused_base[set][refused_next[set]] <= list_base[set];
          refused_next[set] <= refused_next[set] + 2'd1;
        end
      end
      history_generation <= matrix.generation;
      if (history_generation != matrix.generation) begin
        latest_valid <= '0;
        refused_valid[0] <= '0;
        refused_valid[1] <= '0;
      end
    end
  end

  // Take the next event: the oldest packet's end, else the end of a recovery
  assign event_recovery = recover_ending && !event_packet;
  assign packet_pop = event_packet;
  assign learn_valid = event_packet && head_entry.good && head_fec;

  // Count a group spoiled by a packet's end in error
  always_comb begin
    logic [SLOTS-1:0] open;
    event_new_unrecoverable = '0;
    for (int g = 0; g < SLOTS; g++) begin
      open[g] = slot_state[g] == STATE_OPEN;
    end
    if (event_packet && !head_entry.good) begin
      event_new_unrecoverable[0] = (head_members[SET_SLOTS-1:0] & open[SET_SLOTS-1:0]) != '0;
      event_new_unrecoverable[1] = (head_members[SLOTS-1:SET_SLOTS] & open[SLOTS-1:SET_SLOTS]) != '0;
      event_new_unrecoverable[2] = (head_parities & open) != '0;
    end
  end

  // Queue the sequence table write of each media packet end. The table takes a far packet's end from the decision.
  always_comb begin
    ops_push = 1'b0;
    ops_entry = '0;
    ops_entry.seq = head_entry.start.seq;
    ops_entry.good = head_entry.good;
    ops_entry.delivered = head_entry.delivered;
    if (event_packet && (head_entry.start.kind == PACKET_MEDIA)) begin
      ops_push = 1'b1;
      ops_entry.op = OP_END;
    end
  end

  // Hold the oldest packet in flops, as the queue entry that the read pointer will point at with this cycle's
  // writes: the same entry if it stays, else the next, chosen last because the event decides it late
  always_comb begin
    packet_entry_t candidate [2];
    logic [2:0] index [2];
    index[0] = packet_read[2:0];
    index[1] = packet_after[2:0];
    candidate[0] = head_entry;
    candidate[1].start = packet_starts[index[1]];
    candidate[1].done = packet_done[index[1]];
    candidate[1].good = packet_good[index[1]];
    candidate[1].delivered = packet_delivered[index[1]];
    for (int next = 0; next < 2; next++) begin
      if (packet_start_valid && (packet_write[2:0] == index[next])) begin
        candidate[next].start = packet_start;
        candidate[next].done = packet_done_valid;
        candidate[next].good = packet_done_good;
        candidate[next].delivered = packet_done_refused;
      end
      if (packet_done_valid && !packet_start_valid && (notice_index == index[next])) begin
        candidate[next].done = 1'b1;
        candidate[next].good = packet_done_good;
        candidate[next].delivered = packet_done_refused;
      end
      if (report_match && (packet_report[2:0] == index[next])) begin
        candidate[next].done = 1'b1;
        candidate[next].good = report_head.good;
        candidate[next].delivered = report_head.delivered;
      end
    end
    head_entry_next = packet_pop ? candidate[1] : candidate[0];
    packet_count_next = packet_count + 4'(packet_start_valid) - 4'(packet_pop);
    head_valid_next = packet_count_next != 4'd0;

    // decode the groups that the packet's end acts on
    head_members_next = '0;
    head_parities_next = '0;
    case (head_entry_next.start.kind)
      PACKET_MEDIA: begin
        head_members_next[4'(head_entry_next.start.row_slot)] = head_entry_next.start.row_xor;
        head_members_next[SET_SLOTS + 32'(head_entry_next.start.col_slot)] = head_entry_next.start.col_xor;
      end
      PACKET_ROW_FEC: begin
        head_parities_next[4'(head_entry_next.start.row_slot)] = head_entry_next.start.row_xor;
      end
      PACKET_COL_FEC: begin
        head_parities_next[SET_SLOTS + 32'(head_entry_next.start.col_slot)] = head_entry_next.start.col_xor;
      end
      default: begin
        head_members_next = '0;
      end
    endcase
  end

  // Decide the next cycle's packet event from the state that this cycle leaves, so that it comes from a flop
  always_comb begin
    head_fec_next = (head_entry_next.start.kind == PACKET_ROW_FEC) || (head_entry_next.start.kind == PACKET_COL_FEC);
    // compare the count with each of its next values, then choose by the push and the grant
    if (ops_push) begin
      ops_room_next = ops_grant ? (ops_count != 3'(OPS)) : (ops_count != 3'(OPS - 1));
    end else begin
      ops_room_next = ops_grant ? (ops_count != 3'(OPS + 1)) : (ops_count != 3'(OPS));
    end
    head_done_next = head_valid_next && head_entry_next.done;
    event_packet_next = head_done_next && (head_fec_next || ops_room_next);
  end

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      event_packet <= 1'b0;
    end else begin
      event_packet <= event_packet_next;
    end
    head_entry <= head_entry_next;
    head_members <= head_members_next;
    head_parities <= head_parities_next;
    head_fec <= head_fec_next;
  end

  // Match egress reports to media packets in order
  assign report_start = packet_starts[packet_report[2:0]];
  assign report_head = reports[report_read];
  assign report_skip = (packet_report != packet_write) && (report_start.kind != PACKET_MEDIA);
  assign report_match = (packet_report != packet_write) && (report_start.kind == PACKET_MEDIA)
                        && (report_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      packet_read <= '0;
      packet_after <= 4'd1;
      packet_count <= '0;
      packet_write <= '0;
      packet_report <= '0;
      notice_index <= '0;
      report_read <= '0;
      report_write <= '0;
      report_count <= '0;
    end else begin
      if (packet_start_valid) begin
        packet_write <= packet_write + 4'd1;
        if (packet_start.kind != PACKET_MEDIA) begin
          notice_index <= packet_write[2:0];
        end
      end
      packet_count <= packet_count_next;
      if (packet_pop) begin
        packet_read <= packet_read + 4'd1;
        packet_after <= packet_after + 4'd1;
      end
      report_count <= report_count + 3'(end_valid) - 3'(report_match);
      if (end_valid) begin
        report_write <= report_write + 2'd1;
      end
      if (report_match) begin
        report_read <= report_read + 2'd1;
      end
      // a packet taken before its report pointer reached it moves the pointer on
      if (report_match || report_skip || (packet_pop && (packet_report == packet_read))) begin
        packet_report <= packet_report + 4'd1;
      end
    end
    if (end_valid) begin
      reports[report_write] <= end_report;
    end
    if (packet_start_valid) begin
      packet_starts[packet_write[2:0]] <= packet_start;
      packet_done[packet_write[2:0]] <= packet_done_valid;
      packet_good[packet_write[2:0]] <= packet_done_good;
      packet_delivered[packet_write[2:0]] <= packet_done_refused;
    end
    if (packet_done_valid && !packet_start_valid) begin
      packet_done[notice_index] <= 1'b1;
      packet_good[notice_index] <= packet_done_good;
      packet_delivered[notice_index] <= packet_done_refused;
    end
    if (report_match) begin
      packet_done[packet_report[2:0]] <= 1'b1;
      packet_good[packet_report[2:0]] <= report_head.good;
      packet_delivered[packet_report[2:0]] <= report_head.delivered;
    end
  end

  // Queue packet-end operations, and grant the sequence table to one requester
  always_ff @(posedge clk) begin
    if (!queue_reset_n) begin
      ops_read <= '0;
      ops_write <= '0;
      ops_count <= '0;
    end else begin
      ops_count <= ops_count + 3'(ops_push) - 3'(ops_grant);
      if (ops_push) begin
        ops_write <= ops_write + 2'd1;
      end
      if (ops_grant) begin
        ops_read <= ops_read + 2'd1;
      end
    end
    if (ops_push) begin
      ops[ops_write] <= ops_entry;
    end
  end

  // The NACK builder takes no expiry while a group can recover, so only a packet's end keeps a recovery from starting.
  assign recover_quiet = !event_packet;
  assign recovery_pending = (recover_ready != '0) || recover_checking;
  assign mark_hold = recovery_pending || !nack_ready;

  // Hold one operation for the sequence table: packet ends first, then the recovery, then the NACK builder
  assign op_load = !op_valid || op_ready;
  assign ops_grant = op_load && (ops_count != 3'd0);
  assign recover_grant = op_load && (ops_count == 3'd0) && recover_op_valid;
  assign builder_grant = op_load && (ops_count == 3'd0) && !recover_op_valid && builder_op_valid;

  always_ff @(posedge clk) begin
    if (!queue_reset_n) begin
      op_valid <= 1'b0;
      op <= '0;
    end else if (op_load) begin
      op_valid <= ops_grant || recover_grant || builder_grant;
      if (ops_grant) begin
        op <= ops[ops_read];
      end else if (recover_grant) begin
        op <= '0;
        op.op <= OP_RECOVER;
        op.seq <= hole_seq;
      end else begin
        op <= builder_op;
      end
    end
  end

  // Pick a group that can recover, and number the one picked
  always_comb begin
    group_number = '0;
    for (int g = 0; g < SLOTS; g++) begin
      if (recover_group[g]) begin
        group_number = group_number | 4'(g);
      end
    end
    for (int g = 0; g < SLOTS; g++) begin
      ready_first[g] = recover_ready[g] && ((recover_ready & ((SLOTS'(1) << g) - SLOTS'(1))) == '0);
    end
  end

  // Select the recovering slot's fields by its one-hot flag, each set apart
  always_comb begin
    hole_recovering = 1'b0;
    recover_longest = '0;
    for (int set = 0; set < 2; set++) begin
      set_fields[set] = '0;
      for (int slot = 0; slot < SET_SLOTS; slot++) begin
        if (recover_group[set * SET_SLOTS + slot]) begin
          set_fields[set].present = set_fields[set].present | slot_present[set * SET_SLOTS + slot];
          set_fields[set].size = set_fields[set].size | slot_size[set * SET_SLOTS + slot];
          set_fields[set].base = set_fields[set].base | slot_base[set * SET_SLOTS + slot];
          set_fields[set].stride = set_fields[set].stride | slot_stride[set * SET_SLOTS + slot];
        end
      end
    end
    for (int g = 0; g < SLOTS; g++) begin
      if (recover_group[g]) begin
        hole_recovering = hole_recovering || (slot_state[g] == STATE_RECOVERING);
        recover_longest = recover_longest | slot_longest[g];
      end
    end
  end

  // Find the hole in each set's fields taken one cycle before, and its sequence number's parts
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      set_member[set] = '0;
      for (int member = MEMBERS - 1; member >= 0; member--) begin
        if (!hole_fields[set].present[member] && (5'(member) < hole_fields[set].size)) begin
          set_member[set] = 5'(member);
        end
      end
    end
  end

  // Add the parts in the next cycle: the operation takes the sum as it is formed, and the readout and the injected
  // lookup take it from a register later
  assign hole_seq = hole_base + hole_offset;

  // Inject the recovered packet's lookup first, then lost numbers
  always_comb begin
    inject_valid = 1'b0;
    inject_purpose = LOOKUP_RECOVERY;
    inject_seq = recover_seq;
    inject_set = recover_set;
    lost_taken = 1'b0;
    if (recover_mapping) begin
      inject_valid = 1'b1;
    end else if (lost_valid) begin
      inject_valid = 1'b1;
      inject_purpose = LOOKUP_LOST;
      inject_seq = lost_seq;
      lost_taken = inject_ready;
    end
  end

  // Step the recovery engine
  always_comb begin
    recover_state_next = recover_state;
    case (recover_state)
      RECOVER_IDLE: begin
        if (recover_quiet && (recover_ready != '0)) begin
          recover_state_next = RECOVER_HOLE;
        end
      end
      RECOVER_HOLE: begin
        recover_state_next = hole_recovering ? RECOVER_SEQ : RECOVER_IDLE;
      end
      RECOVER_SEQ: begin
        recover_state_next = RECOVER_OP;
      end
      RECOVER_OP: begin
        if (recover_grant) begin
          recover_state_next = RECOVER_RESULT;
        end
      end
      RECOVER_RESULT: begin
        if (result_valid && (result.op == OP_RECOVER)) begin
          recover_state_next = (result.outcome == OUTCOME_DONE) ? RECOVER_MAP : RECOVER_IDLE;
        end
      end
      RECOVER_MAP: begin
        if (inject_ready) begin
          recover_state_next = RECOVER_LOOKUP;
        end
      end
      RECOVER_LOOKUP: begin
        if (lookup_result_valid && (lookup_result.purpose == LOOKUP_RECOVERY)) begin
          recover_state_next = RECOVER_READ;
        end
      end
      RECOVER_READ: begin
        if (readout_valid && readout_ready) begin
          recover_state_next = RECOVER_BUSY;
        end
      end
      RECOVER_BUSY: begin
        if (readout_ready) begin
          recover_state_next = RECOVER_END;
        end
      end
      RECOVER_END: begin
        if (event_recovery) begin
          recover_state_next = RECOVER_IDLE;
        end
      end
      default: begin
        recover_state_next = RECOVER_IDLE;
      end
    endcase
  end

  // Take the recovering group and the feedback's group and member
  always_comb begin
    recover_group_next = recover_group;
    feedback_valid_next = feedback_valid;
    feedback_groups_next = feedback_groups;
    feedback_member_next = feedback_member;
    if ((recover_state == RECOVER_IDLE) && recover_quiet && (recover_ready != '0)) begin
      recover_group_next = ready_first;
    end
    if ((recover_state == RECOVER_LOOKUP) && lookup_result_valid && (lookup_result.purpose == LOOKUP_RECOVERY)) begin
      feedback_groups_next = '0;
      if (recover_set) begin
        feedback_valid_next = lookup_result.row_xor;
        feedback_groups_next[4'(lookup_result.row_slot)] = 1'b1;
        feedback_member_next = lookup_result.row_member;
      end else begin
        feedback_valid_next = lookup_result.col_xor;
        feedback_groups_next[SET_SLOTS + 32'(lookup_result.col_slot)] = 1'b1;
        feedback_member_next = lookup_result.col_member;
      end
    end
    if ((recover_state == RECOVER_END) && event_recovery) begin
      feedback_valid_next = 1'b0;
    end
  end

  // Decide the next cycle's effects of events on each slot, so that each slot's come from flops of its own
  always_comb begin
    logic recovery_next;
    recovery_next = (recover_state_next == RECOVER_END) && !event_packet_next;
    for (int g = 0; g < SLOTS; g++) begin
      // a media packet's end waits for room in the operation queue, and an FEC packet's does not
      member_done_next[g] = (head_done_next && ops_room_next && head_entry_next.good && head_members_next[g])
                            || (recovery_next && feedback_valid_next && feedback_groups_next[g]);
      member_bad_next[g] = head_done_next && ops_room_next && !head_entry_next.good && head_members_next[g];
      parity_done_next[g] = head_done_next && head_entry_next.good && head_parities_next[g];
      parity_bad_next[g] = head_done_next && !head_entry_next.good && head_parities_next[g];
      release_next[g] = recovery_next && recover_group_next[g];
    end
    member_bit_next[0] = recovery_next ? (MEMBERS'(1) << feedback_member_next)
                                       : (MEMBERS'(1) << head_entry_next.start.row_member);
    member_bit_next[1] = recovery_next ? (MEMBERS'(1) << feedback_member_next)
                                       : (MEMBERS'(1) << head_entry_next.start.col_member);
  end

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      recover_group <= SLOTS'(1);
      recover_set <= 1'b0;
      feedback_valid <= 1'b0;
      feedback_groups <= '0;
      feedback_member <= '0;
      event_member_done <= '0;
      event_member_bad <= '0;
      event_parity_done <= '0;
      event_parity_bad <= '0;
      event_release <= '0;
      recovering_here <= '0;
    end else begin
      recover_group <= recover_group_next;
      recover_set <= recover_group_next[SLOTS-1:SET_SLOTS] != '0;
      feedback_valid <= feedback_valid_next;
      feedback_groups <= feedback_groups_next;
      feedback_member <= feedback_member_next;
      event_member_done <= member_done_next;
      event_member_bad <= member_bad_next;
      event_parity_done <= parity_done_next;
      event_parity_bad <= parity_bad_next;
      event_release <= release_next;
      recovering_here <= (recover_state_next != RECOVER_IDLE) ? recover_group_next : '0;
    end
    event_member_bit <= member_bit_next;
  end

  // Keep the state with the decodes that many slots use, taken from the next state so that they come from flops
  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      recover_state <= RECOVER_IDLE;
      recover_idle <= 1'b1;
      recover_ending <= 1'b0;
      recover_checking <= 1'b0;
      recover_op_valid <= 1'b0;
      recover_mapping <= 1'b0;
    end else begin
      recover_state <= recover_state_next;
      recover_idle <= recover_state_next == RECOVER_IDLE;
      recover_ending <= recover_state_next == RECOVER_END;
      recover_checking <= (recover_state_next == RECOVER_HOLE) || (recover_state_next == RECOVER_SEQ)
                          || (recover_state_next == RECOVER_OP) || (recover_state_next == RECOVER_RESULT);
      recover_op_valid <= recover_state_next == RECOVER_OP;
      recover_mapping <= recover_state_next == RECOVER_MAP;
    end
  end

  // Take the recovery's slot, fields, sequence number, feedback and readout as the engine steps
  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      recover_slot <= '0;
      recover_seq <= '0;
      feedback_slot <= '0;
      readout_valid <= 1'b0;
      readout <= '0;
      recovered_pulse <= 1'b0;
    end else begin
      recovered_pulse <= 1'b0;
      case (recover_state)
        // The slot's members and tag stay as they are while the engine works on it, so its hole can be found from
        // fields taken in this state. Its number is needed only from the next state on.
        RECOVER_HOLE: begin
          hole_fields <= set_fields;
          recover_slot <= group_number;
        end

        RECOVER_SEQ: begin
          hole_base <= recover_set ? hole_fields[1].base : hole_fields[0].base;
          hole_offset <= recover_set ? 16'(set_member[1] * hole_fields[1].stride)
                                     : 16'(set_member[0] * hole_fields[0].stride);
        end

        RECOVER_OP: begin
          recover_seq <= hole_seq;
        end

        RECOVER_RESULT: begin
          recovered_pulse <= result_valid && (result.op == OP_RECOVER) && (result.outcome == OUTCOME_DONE);
        end

        RECOVER_LOOKUP: begin
          if (lookup_result_valid && (lookup_result.purpose == LOOKUP_RECOVERY)) begin
            feedback_slot <= recover_set ? lookup_result.row_slot : lookup_result.col_slot;
          end
        end

        RECOVER_READ: begin
          if (!readout_valid) begin
            readout_valid <= 1'b1;
            readout.set <= recover_set;
            readout.slot <= recover_set ? 3'(recover_slot - 4'(SET_SLOTS)) : 3'(recover_slot);
            readout.words <= recover_longest;
            readout.seq <= recover_seq;
            readout.feedback_en <= feedback_valid;
            readout.feedback_slot <= feedback_slot;
          end else if (readout_ready) begin
            readout_valid <= 1'b0;
          end
        end

        default: begin
          recovered_pulse <= 1'b0;
        end
      endcase
    end
  end

  // Turn the recovery engine's steps into slot changes
  always_comb begin
    recover_start = '0;
    recover_wait = '0;
    recover_resolved = '0;
    if (recover_idle && recover_quiet) begin
      recover_start = ready_first;
    end
    if ((recover_state == RECOVER_RESULT) && result_valid && (result.op == OP_RECOVER)
        && (result.outcome != OUTCOME_DONE)) begin
      recover_wait = recover_group & {SLOTS{result.outcome == OUTCOME_WAIT}};
      recover_resolved = recover_group & {SLOTS{result.outcome != OUTCOME_WAIT}};
    end
  end

  // Pick the lowest released slot to clear, each against all lower ones at once
  always_comb begin
    logic [SLOTS-1:0] released;
    logic [SLOTS-1:0] released_first;
    for (int g = 0; g < SLOTS; g++) begin
      released[g] = slot_state[g] == STATE_RELEASED;
    end
    released_any = released != '0;
    released_pick = '0;
    released_longest = '0;
    for (int g = 0; g < SLOTS; g++) begin
      released_first[g] = released[g] && ((released & ((SLOTS'(1) << g) - SLOTS'(1))) == '0);
      if (released_first[g]) begin
        released_pick = released_pick | 4'(g);
        released_longest = released_longest | slot_longest[g];
      end
    end
    // Skip or clear the picked slot by its own length, so that the slots' next states wait for no wide select
    clear_finished = '0;
    for (int g = 0; g < SLOTS; g++) begin
      clear_skip[g] = released_first[g] && !clear_valid && (slot_longest[g] == 8'd0);
      clear_pick[g] = released_first[g] && !clear_valid && (slot_longest[g] != 8'd0);
    end
    if (clear_done) begin
      clear_finished[clear_done_set ? (4'(SET_SLOTS) + 4'(clear_done_slot)) : 4'(clear_done_slot)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      clear_valid <= 1'b0;
      clear <= '0;
    end else begin
      if (clear_valid && clear_ready) begin
        clear_valid <= 1'b0;
      end
      if (released_any && !clear_valid && (released_longest != 8'd0)) begin
        clear_valid <= 1'b1;
        clear.set <= released_pick >= 4'(SET_SLOTS);
        clear.slot <= (released_pick >= 4'(SET_SLOTS)) ? 3'(released_pick - 4'(SET_SLOTS)) : 3'(released_pick);
        clear.words <= released_longest;
      end
    end
  end

  // Update every slot: lookups, events, recovery, release and clearing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < SLOTS; g++) begin
        slot_state[g] <= STATE_FREE;
        slot_present[g] <= '0;
        slot_arriving[g] <= '0;
        slot_holes[g] <= '0;
      end
      slot_parity <= '0;
      slot_parity_arriving <= '0;
      slot_wait <= '0;
      slot_stale <= '0;
      slot_listed <= '0;
      release_pending <= '0;
      stale_index <= '0;
      tick_count <= '0;
    end else begin
      for (int g = 0; g < SLOTS; g++) begin
        logic [4:0] key_size;
        logic [MEMBERS-1:0] lookup_bit;
        logic [MEMBERS-1:0] event_bit;
        logic touched;
        key_size = (g >= SET_SLOTS) ? lookup.col.size : lookup.row.size;
        lookup_bit = member_bit[(g >= SET_SLOTS) ? 1 : 0];
        event_bit = event_member_bit[(g >= SET_SLOTS) ? 1 : 0];
        touched = lookup_arriving[g] || lookup_parity_arriving[g] || lookup_complete[g] || event_member_done[g]
                  || event_member_bad[g]
                  || event_parity_done[g] || event_parity_bad[g];

        // release one cycle after the slot was seen idle and untouched
        release_pending[g] <= release_condition[g] && !touched && !lookup_allocate[g] && !lookup_unrecoverable[g]
                              && !lookup_doom[g] && !recover_start[g] && !event_release[g];

        // lookup
        if (list_pick[g]) begin
          slot_listed[g] <= 1'b1;
        end
        if (lookup_allocate[g]) begin
          slot_listed[g] <= 1'b0;
          slot_state[g] <= lookup_unrecoverable[g] ? STATE_UNRECOVERABLE : STATE_OPEN;
          slot_present[g] <= '0;
          slot_arriving[g] <= lookup_arriving[g] ? lookup_bit : '0;
          slot_parity[g] <= 1'b0;
          slot_parity_arriving[g] <= lookup_parity_arriving[g];
          slot_wait[g] <= 1'b0;
          slot_stale[g] <= 1'b0;
        end else begin
          if (lookup_unrecoverable[g] || lookup_doom[g]) begin
            slot_state[g] <= STATE_UNRECOVERABLE;
          end
          if (hit_arriving[g] && (lookup_words > slot_longest[g])) begin
            slot_longest[g] <= lookup_words;
          end

          // arriving and present members
          slot_arriving[g] <= (slot_arriving[g] & ~((event_member_done[g] || event_member_bad[g]) ? event_bit : '0))
                              | (lookup_arriving[g] ? lookup_bit : '0);
          if (event_member_done[g] && ((slot_present[g] & event_bit) == '0)) begin
            slot_present[g] <= slot_present[g] | event_bit;
            slot_holes[g] <= slot_holes[g] - 5'd1;
          end
          if (lookup_complete[g]) begin
            slot_present[g] <= slot_present[g] | lookup_bit;
            slot_holes[g] <= 5'd0;
          end
          if (lookup_parity_arriving[g]) begin
            slot_parity_arriving[g] <= 1'b1;
          end
          if (event_parity_done[g] || event_parity_bad[g]) begin
            slot_parity_arriving[g] <= 1'b0;
          end
          if (event_parity_done[g]) begin
            slot_parity[g] <= 1'b1;
          end
          if (touched || (head_seen != window_head) || (tick_count == 6'd0)) begin
            slot_wait[g] <= 1'b0;
          end

          // recovery engine
          if (recover_start[g] && !lookup_unrecoverable[g] && !lookup_doom[g]) begin
            slot_state[g] <= STATE_RECOVERING;
          end
          if (recover_wait[g] && (slot_state[g] == STATE_RECOVERING)) begin
            slot_state[g] <= STATE_OPEN;
            slot_wait[g] <= !touched;
          end
          if (recover_resolved[g] && (slot_state[g] == STATE_RECOVERING)) begin
            slot_state[g] <= STATE_UNRECOVERABLE;
          end

          // a member or parity that ended in error spoils the slot
          if ((event_member_bad[g] || event_parity_bad[g])
              && ((slot_state[g] == STATE_OPEN) || (slot_state[g] == STATE_RECOVERING))) begin
            slot_state[g] <= STATE_UNRECOVERABLE;
          end
          if (event_release[g]) begin
            slot_state[g] <= STATE_RELEASED;
          end

          // release and clearing
          if (release_pending[g] && ((slot_state[g] == STATE_OPEN) || (slot_state[g] == STATE_UNRECOVERABLE))) begin
            slot_state[g] <= STATE_RELEASED;
          end
          if (clear_pick[g]) begin
            slot_state[g] <= STATE_CLEARING;
          end
          if (clear_skip[g] || (clear_finished[g] && (slot_state[g] == STATE_CLEARING))) begin
            slot_state[g] <= STATE_FREE;
          end
        end

        // A free slot takes the lookup's size and length in every cycle, so that its allocation needs no late enable
        // on them. Nothing reads them while the slot is free.
        if (slot_state[g] == STATE_FREE) begin
          slot_holes[g] <= key_size;
          slot_longest[g] <= media_too_long[(g >= SET_SLOTS) ? 1 : 0] ? 8'd0 : lookup_words;
        end
      end

      // let waiting groups try again when the head moves, and once a tick
      tick_count <= tick_count + 6'd1;

      // check one slot a cycle for a first member that has left the window
      stale_index <= stale_index + 4'd1;
      if (!lookup_allocate[stale_index]) begin
        slot_stale[stale_index] <= window_started && ((window_head - stale_base) > 16'd1024)
                                   && ((window_head - stale_base) < 16'h8000);
      end
    end
  end

  // Take the lookup's tag into every free slot, in reset too, so that the tags need no reset on their enable
  always_ff @(posedge clk) begin
    for (int g = 0; g < SLOTS; g++) begin
      if (slot_state[g] == STATE_FREE) begin
        slot_base[g] <= (g >= SET_SLOTS) ? lookup.col.base : lookup.row.base;
        slot_stride[g] <= (g >= SET_SLOTS) ? lookup.col.stride : lookup.row.stride;
        slot_size[g] <= (g >= SET_SLOTS) ? lookup.col.size : lookup.row.size;
      end
    end
    head_seen <= window_head;
  end

  // Read the base of the slot that the staleness check takes next, as it will stand then: a free slot takes the
  // lookup's base in this cycle. Keep both bases and choose in the next cycle, to keep the slot's state off the
  // wide select.
  always_ff @(posedge clk) begin
    logic [3:0] next_index;
    next_index = rst_n ? (stale_index + 4'd1) : '0;
    stale_free <= slot_state[next_index] == STATE_FREE;
    stale_key <= (next_index >= 4'(SET_SLOTS)) ? lookup.col.base : lookup.row.base;
    stale_slot_base <= slot_base[next_index];
  end

  assign stale_base = stale_free ? stale_key : stale_slot_base;

  // Count recoveries, losses, unrecoverable groups and refusals; take the flags one cycle late
  always_ff @(posedge clk) begin
    if (!queue_reset_n) begin
      unrecoverable_pending <= '0;
      refused_pending <= '0;
      count_event <= '0;
    end else begin
      unrecoverable_pending <= unrecoverable_pending + 3'(unrecoverable_flags[0]) + 3'(unrecoverable_flags[1])
                               + 3'(unrecoverable_flags[2]) + 3'(unrecoverable_flags[3]) + 3'(unrecoverable_flags[4])
                               - 3'(unrecoverable_pending != 3'd0);
      refused_pending <= refused_pending + 3'(refused_flags[0]) + 3'(refused_flags[1]) - 3'(refused_pending != 3'd0);
      count_event <= '0;
      count_event[COUNT_RECOVERED] <= recovered_pulse;
      count_event[COUNT_LOST] <= lost_pulse;
      count_event[COUNT_UNRECOVERABLE] <= unrecoverable_pending != 3'd0;
      count_event[COUNT_REFUSED] <= refused_pending != 3'd0;
    end
    // The flags need no reset of their own, because their sources are reset.
    unrecoverable_flags <= {lookup_new_unrecoverable, event_new_unrecoverable};
    refused_flags <= lookup_refused;
  end

endmodule
