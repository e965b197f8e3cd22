// Sequence table
module seq_table
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  config_t cfg,
  input  logic [19:0] deadline_interval,
  input  logic decide_reserve,
  input  logic [1:0] decide_reserve_bank,
  input  logic decide_valid,
  input  logic [15:0] decide_seq,
  input  logic decide_errored,
  input  logic cut_valid,
  input  logic [15:0] cut_seq,
  input  logic finish_valid,
  input  logic [15:0] finish_seq,
  input  logic finish_good,
  input  logic finish_unlist,
  input  logic far_done_valid,
  input  logic [15:0] far_done_seq,
  input  logic far_done_good,
  input  logic far_done_refused,
  input  logic op_valid,
  input  seq_op_t op,
  output logic op_ready,
  input  logic loss_ready,
  output logic result_valid,
  output seq_result_t result,
  input  logic mark_valid,
  input  mark_op_t mark,
  output logic [3:0] mark_room,
  output logic mark_result_valid,
  output mark_result_t mark_result,
  input  logic mark_hold,
  output logic sweep_lost_valid,
  output logic [15:0] sweep_lost_seq,
  output logic expiry_valid,
  input  logic expiry_ready,
  output expiry_t expiry,
  output logic skipped_valid,
  input  logic skipped_ready,
  output loss_marker_t skipped,
  output logic window_started,
  output logic [15:0] window_head,
  output logic [15:0] window_sweep,
  output logic [15:0] window_recent,
  output logic rtt_sample_valid,
  output logic [19:0] rtt_sample,
  output logic held_valid,
  output logic [19:0] held_interval,
  output logic advance_valid,
  output logic [15:0] advance_passed,
  output logic [15:0] advance_missed,
  output logic init_busy
);

  typedef struct packed {
    logic valid;
    logic [5:0] tag;
    logic arriving;
    logic received;
    logic recovered;
    logic lost;
    logic owed;
    logic requested;
    logic stored;
    logic [3:0] retry;
    logic [21:0] deadline;
    logic [21:0] request_time;
    logic [1:0] spare;
  } entry_t;

  // window position of a number, relative to the head
  typedef struct packed {
    logic ahead;
    logic at_head;
    logic in_window;
    logic distant;
    logic behind;
    logic before_floor;
    logic leading;
  } position_t;

  // operation in the read, capture and modify stages
  typedef struct packed {
    logic [2:0] op;
    logic [15:0] seq;
    logic good;
    logic delivered;
    logic named;
    logic conflict;
    position_t position;
    logic errored;
    logic in_flight;
    logic listed;
    logic flight_full;
    logic [15:0] flush_head;
  } stage_op_t;

  // operation chosen for the banks in one cycle
  typedef struct packed {
    logic valid;
    logic controller;
    logic flush;
    stage_op_t op;
  } issue_choice_t;

  // A pass reads one row more than the window, because the window need not start on a row.
  // Five buffered rows hold an expired entry and the 16 entries that its mask can name.
  localparam int SCAN_ROWS = 257;
  localparam int LANE_DEPTH = 4;
  localparam int BUFFER_ROWS = 5;

  // time in ticks
  logic [5:0] cycle_count;
  logic [21:0] now;

  // waits after 0 to 15 requests, as absolute deadlines
  logic [3:0] wait_index;
  logic [35:0] wait_shifted;
  logic [19:0] wait_interval;
  logic [3:0] wait_summed;
  logic [3:0] wait_written;
  logic [11:0] wait_low;
  logic [10:0] wait_high_time;
  logic [10:0] wait_high_interval;
  logic [21:0] wait_deadline [16];

  // window state
  logic started;
  logic [15:0] head;
  logic [15:0] floor_seq;
  logic floor_active;
  logic [15:0] sweep_pointer;
  logic flush_active;
  logic [9:0] flush_index;
  logic [15:0] flush_head;
  logic candidate_valid;
  logic [15:0] candidate;
  logic [15:0] skip_seq;
  logic [15:0] skip_end;
  logic [15:0] skip_remaining;
  localparam int FLIGHT = 8;
  logic [FLIGHT-1:0] flight_valid;
  logic [FLIGHT-1:0] flight_dead;
  logic [15:0] flight_seq [FLIGHT];
  logic [2:0] flight_free;
  logic recent_valid;
  logic [2:0] recent_index;
  logic read_in_flight;
  logic read_listed;
  logic capture_cut;
  logic finish_apply;
  logic [15:0] finish_gap;
  logic sweep_hold;
  logic skip_advance;
  position_t read_position;
  logic [15:0] far_gap;
  logic [15:0] far_sweep_gap;
  logic [15:0] far_candidate_gap;
  logic [15:0] read_sweep_gap;
  logic [15:0] pending_span;
  logic [15:0] candidate_head_gap;
  logic [15:0] candidate_sweep_gap;
  logic confirm;
  logic confirm_by_candidate;
  logic [15:0] jump_seq;
  logic [15:0] jump_gap;
  logic [15:0] jump_sweep_gap;
  logic restart_commit;
  logic forward_commit;
  logic jump_moves_sweep;
  logic [1:0] jump_count;
  logic jump_reached;

  // head at the end of each of the last ticks, newest first
  // The head moves at most about 3,200 numbers in 32 ticks between jumps, since the sweep writes at most one entry a
  // cycle and refusals keep the numbers waiting for it within a window, so 14 bits tell the order.
  localparam int PASSES = 32;
  logic [13:0] pass_head [PASSES];
  logic [PASSES-1:0] pass_after;
  logic pass_found;
  logic [5:0] pass_ticks_back;
  logic [15:0] jump_top [2];
  logic [21:0] jump_deadline [2];

  // window tails of the recent past
  localparam int RECENT = 4;
  logic recent_clear;
  logic [15:0] recent_tail [RECENT];

  // reset sweep
  logic [8:0] init_row;

  // banks
  logic [3:0] bank_ce;
  logic [3:0] bank_we;
  logic [7:0] bank_address [4];
  logic [63:0] bank_wdata [4];
  logic [63:0] bank_rdata [4];

  // issue
  logic issue_valid;
  stage_op_t issue_op;
  logic [3:0] bank_writing;
  issue_choice_t choice [2];
  logic [3:0] choice_lane_read [2];
  logic [3:0] choice_ce [2];
  logic [7:0] choice_address [2] [4];
  logic [3:0] lane_ready;
  logic sweep_pending;
  logic issue_controller;
  logic pick_controller;
  logic pick_flush;
  logic pick_valid;
  stage_op_t pick_op;
  logic issue_flush;
  logic issue_sweep;
  logic decide_conflict;

  // read, capture and modify stages
  logic read_valid;
  stage_op_t read_op;
  logic capture_valid;
  stage_op_t capture_op;
  logic capture_unswept;
  logic capture_window_unswept;
  entry_t capture_entry;
  entry_t current;
  logic current_expired;
  logic match_write;
  logic match_last;
  entry_t updated;
  logic write_needed;
  seq_result_t modify_result;
  logic modify_rtt_valid;
  logic modify_held_valid;
  logic timing_rtt_valid;
  logic timing_held_valid;
  logic [21:0] timing_request;
  logic [21:0] timing_deadline;
  logic [21:0] timing_now;
  logic [21:0] timing_waited;

  // write and last-written registers for forwarding
  logic write_valid;
  logic [9:0] write_index;
  entry_t write_entry;
  logic last_valid;
  entry_t last_entry;
  logic match_sweep_write;
  logic match_sweep_last;

  // sweep path, beside the operation path in the banks that it leaves free
  logic [1:0] sweep_bank;
  logic [1:0] sweep_take;
  logic sweep_read_valid;
  logic sweep_read_jumped;
  logic sweep_capture_jumped;
  logic sweep_read_passed;
  logic sweep_capture_passed;
  logic [21:0] sweep_read_pass_tick;
  logic [21:0] sweep_capture_pass_deadline;
  logic [21:0] sweep_read_deadline;
  logic [21:0] sweep_capture_deadline;
  logic [15:0] sweep_read_seq;
  logic sweep_capture_valid;
  logic [15:0] sweep_capture_seq;
  entry_t sweep_capture_entry;
  logic sweep_in_flight;
  entry_t sweep_current;
  entry_t sweep_updated;
  logic sweep_write_needed;
  logic sweep_lost;
  logic [15:0] sweep_lost_number;
  logic sweep_write_valid;
  logic [9:0] sweep_write_index;
  entry_t sweep_write_entry;
  logic sweep_last_valid;
  entry_t sweep_last_entry;
  logic sweep_match_write;
  logic sweep_match_last;
  logic sweep_match_own_write;
  logic sweep_match_own_last;

  // request marks, one waiting in each bank, on a path of their own in the banks that the operation and the sweep
  // leave free
  mark_op_t mark_slot [4];
  logic [3:0] mark_slot_valid;
  logic [1:0] mark_bank;
  logic [3:0] mark_take [2];
  logic [3:0] issue_mark;
  mark_op_t mark_issue_op;
  logic mark_read_valid;
  mark_op_t mark_read_op;
  logic mark_capture_valid;
  mark_op_t mark_capture_op;
  position_t mark_capture_position;
  entry_t mark_capture_entry;
  entry_t mark_current;
  entry_t mark_updated;
  logic mark_done;
  logic mark_write_valid;
  logic [9:0] mark_write_index;
  entry_t mark_write_entry;
  logic mark_last_valid;
  entry_t mark_last_entry;
  logic mark_match_write;
  logic mark_match_last;
  logic mark_match_sweep_write;
  logic mark_match_sweep_last;
  logic mark_match_own_write;
  logic mark_match_own_last;
  logic match_mark_write;
  logic match_mark_last;
  logic sweep_match_mark_write;
  logic sweep_match_mark_last;
  logic mark_timing_held_valid;
  logic [21:0] mark_timing_request;
  logic [21:0] mark_timing_deadline;
  logic [21:0] mark_timing_waited;

  // scanner lanes
  logic scan_active;
  logic scan_start;
  logic [15:0] lane_seq [4];
  logic [8:0] lane_rows_left [4];
  logic [3:0] lane_read;
  logic [3:0] lane_capture_valid;
  logic [15:0] lane_capture_seq [4];
  logic [3:0] lane_classify_valid;
  logic [15:0] lane_classify_seq [4];
  logic [63:0] lane_classify_data [4];
  logic [2:0] lane_in_flight [4];
  logic [3:0] lane_fifo [4] [LANE_DEPTH];
  logic [2:0] lane_count [4];
  logic [3:0] lane_class [4];
  logic [3:0] forward_last;
  logic [3:0] forward_write;
  logic [3:0] forward_sweep_last;
  logic [3:0] forward_sweep_write;
  logic [3:0] forward_mark_last;
  logic [3:0] forward_mark_write;
  logic [3:0] forward_lane_last;
  logic [3:0] forward_lane_write;
  logic [3:0] lane_mark;
  entry_t lane_updated [4];

  // first requests marked by the lanes, each written back to its own bank
  logic [3:0] lane_write_valid;
  logic [9:0] lane_write_index [4];
  entry_t lane_write_entry [4];
  logic [3:0] lane_last_valid;
  entry_t lane_last_entry [4];
  logic match_lane_write;
  logic match_lane_last;
  logic sweep_match_lane_write;
  logic sweep_match_lane_last;
  logic mark_match_lane_write;
  logic mark_match_lane_last;
  logic [3:0] lane_push;
  logic row_ready;
  logic row_pop;

  // early end of a pass whose read entries fall due
  logic [3:0] lane_pending;
  logic [21:0] lane_pending_deadline [4];
  logic [3:0] pending_seen;
  logic [21:0] pending_seen_deadline [4];
  logic [1:0] pending_pair;
  logic [21:0] pending_pair_deadline [2];
  logic pass_pending;
  logic [21:0] pass_pending_deadline;
  logic cut_request;
  logic cut_apply;
  logic jump_committed;
  logic sweep_reached;
  logic scan_cut;
  logic [8:0] lanes_left_min;

  // expiry buffer, oldest row first
  logic [2:0] buffer_rows;
  logic [BUFFER_ROWS*4-1:0] buffer_pid;
  logic [BUFFER_ROWS*4-1:0] buffer_named;
  logic [BUFFER_ROWS*4-1:0] buffer_lose;
  logic [BUFFER_ROWS*4-1:0] buffer_covered;
  logic [BUFFER_ROWS*4-1:0] buffer_marked;
  logic [15:0] buffer_seq;
  logic [8:0] rows_to_buffer;
  logic [3:0] row_pending;
  logic [3:0] row_lose;
  logic [3:0] row_pid;
  logic [1:0] pending_lane;
  logic buffer_full;
  logic buffer_shift;
  logic expiry_load;

  // window position of a number
  function automatic position_t position_of(input logic [15:0] seq, input logic [15:0] head_now,
                                            input logic started_now, input logic [15:0] floor_now,
                                            input logic floor_on);
    logic [15:0] ahead_by;
    logic [15:0] behind_by;
    position_t position;
    ahead_by = seq - head_now;
    behind_by = head_now - seq;
    position.ahead = !started_now || (ahead_by <= 16'd64);
    position.at_head = started_now && (ahead_by == 16'd0);
    position.in_window = started_now && (behind_by >= 16'd1) && (behind_by <= 16'd1024);
    position.distant = started_now && !position.ahead && !position.in_window;
    position.behind = started_now && (behind_by > 16'd1024) && !behind_by[15];
    position.before_floor = started_now && floor_on && (seq - floor_now) >= 16'h8000;
    position.leading = started_now && (ahead_by <= 16'd64);
    return position;
  endfunction

  // interval in 20 bits, with a negative one counted as 0
  function automatic logic [19:0] waited_limited(input logic [21:0] waited);
    if (waited[21]) begin
      return '0;
    end else if (waited > 22'hfffff) begin
      return 20'hfffff;
    end
    return 20'(waited);
  endfunction

  // deadline passed
  function automatic logic expired(input logic [21:0] deadline, input logic [21:0] time_now);
    return $signed(time_now - deadline) >= 0;
  endfunction

  // still wanted: neither received, recovered nor lost
  function automatic logic missing(input logic valid, input logic received, input logic recovered, input logic lost);
    return valid && !received && !recovered && !lost;
  endfunction

  // fresh entry for a number that the head passes
  function automatic entry_t fresh(input logic [5:0] tag, input logic [21:0] deadline);
    entry_t entry;
    entry = '0;
    entry.valid = 1'b1;
    entry.tag = tag;
    entry.deadline = deadline;
    return entry;
  endfunction

  // Count ticks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      now <= '0;
    end else begin
      cycle_count <= cycle_count + 6'd1;
      if (cycle_count == 6'd63) begin
        now <= now + 22'd1;
      end
    end
  end

  // Refresh one deadline of the wait table a cycle: shift and limit the interval, then add the time in two halves
  assign wait_shifted = {16'b0, deadline_interval} << wait_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_index <= '0;
    end else begin
      wait_index <= wait_index + 4'd1;
    end
    wait_interval <= (wait_shifted[35:20] != 16'b0) ? 20'hfffff : wait_shifted[19:0];
    wait_summed <= wait_index;
    wait_low <= {1'b0, now[10:0]} + {1'b0, wait_interval[10:0]};
    wait_high_time <= now[21:11];
    wait_high_interval <= {2'b0, wait_interval[19:11]};
    wait_written <= wait_summed;
    wait_deadline[wait_written] <= {wait_high_time + wait_high_interval + 11'(wait_low[11]), wait_low[10:0]};
  end

  // SRAM banks, interleaved by the two low sequence bits
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x64 u_bank (
      .clk(clk),
      .ce(bank_ce[bank]),
      .we(bank_we[bank]),
      .addr(bank_address[bank]),
      .wdata(bank_wdata[bank]),
      .rdata(bank_rdata[bank])
    );
  end

  // Sweep every entry to zero after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_busy <= 1'b1;
    end else begin
      if (init_busy) begin
        init_row <= init_row + 9'd1;
      end
      if (init_row == 9'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Block a bank that is written this cycle
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_writing[bank] = (write_valid && (write_index[1:0] == 2'(bank)))
                           || (sweep_write_valid && (sweep_write_index[1:0] == 2'(bank)))
                           || (mark_write_valid && (mark_write_index[1:0] == 2'(bank)))
                           || lane_write_valid[bank];
    end
  end

  assign sweep_pending = started && (head != sweep_pointer) && !sweep_hold && !flush_active && loss_ready
                         && !far_done_valid;
  assign sweep_bank = sweep_pointer[1:0];
  assign decide_conflict = bank_writing[decide_seq[1:0]];

  // Choose one operation a cycle: decision, controller, then flush
  // A decision also reserves the bank that it reads three cycles on. The choice, the sweep, the scanner's reads and the
  // bank pins are formed for both values of the reservation and taken last. The sweep takes its bank only when the
  // operation leaves it free, and it writes the bank back three cycles on, as an operation would.
  always_comb begin
    for (int reserve = 0; reserve < 2; reserve++) begin
      logic [3:0] reserved;
      for (int bank = 0; bank < 4; bank++) begin
        reserved[bank] = bank_writing[bank] || ((reserve == 1) && (decide_reserve_bank == 2'(bank)));
      end
      choice[reserve] = '0;
      if (decide_valid) begin
        choice[reserve].valid = 1'b1;
        choice[reserve].op.op = OP_DECIDE;
        choice[reserve].op.seq = decide_seq;
        choice[reserve].op.conflict = decide_conflict;
        choice[reserve].op.errored = decide_errored;
      end else if (op_valid && !reserved[op.seq[1:0]]) begin
        choice[reserve].controller = 1'b1;
        choice[reserve].valid = 1'b1;
        choice[reserve].op.op = op.op;
        choice[reserve].op.seq = op.seq;
        choice[reserve].op.good = op.good;
        choice[reserve].op.delivered = op.delivered;
        choice[reserve].op.named = op.named;
      end else if (flush_active && !reserved[flush_index[1:0]] && loss_ready) begin
        choice[reserve].flush = 1'b1;
        choice[reserve].valid = 1'b1;
        choice[reserve].op.op = OP_FLUSH;
        choice[reserve].op.seq = {6'b0, flush_index};
        choice[reserve].op.flush_head = flush_head;
      end

      // sweep in a bank that is neither chosen, written nor reserved
      sweep_take[reserve] = sweep_pending && !reserved[sweep_bank]
                            && !(choice[reserve].valid && (choice[reserve].op.seq[1:0] == sweep_bank));

      // one request mark, in the bank whose turn it is, when the bank is left free
      // The turn is chosen a cycle ahead, which keeps the banks' choice off the bank pins' path.
      mark_take[reserve] = '0;
      if (mark_slot_valid[mark_bank] && !reserved[mark_bank]
          && !(choice[reserve].valid && (choice[reserve].op.seq[1:0] == mark_bank))
          && !(sweep_take[reserve] && (sweep_bank == mark_bank))) begin
        mark_take[reserve] = 4'b0001 << mark_bank;
      end

      // bank pins: reset sweep, write-backs, operation read, sweep read, mark read, scanner reads
      // The reset sweep's branch comes first, so the operation's branch can take the choice before its reset gating.
      for (int bank = 0; bank < 4; bank++) begin
        logic chosen;
        logic swept;
        logic marked;
        chosen = choice[reserve].valid && (choice[reserve].op.seq[1:0] == 2'(bank));
        swept = sweep_take[reserve] && (sweep_bank == 2'(bank));
        marked = mark_take[reserve][bank];
        choice_lane_read[reserve][bank] = lane_ready[bank] && !reserved[bank] && !chosen && !swept && !marked;
        choice_ce[reserve][bank] = 1'b0;
        choice_address[reserve][bank] = lane_seq[bank][9:2];
        if (init_busy) begin
          choice_ce[reserve][bank] = 1'b1;
          choice_address[reserve][bank] = init_row[7:0];
        end else if (write_valid && (write_index[1:0] == 2'(bank))) begin
          choice_ce[reserve][bank] = 1'b1;
          choice_address[reserve][bank] = write_index[9:2];
        end else if (sweep_write_valid && (sweep_write_index[1:0] == 2'(bank))) begin
          choice_ce[reserve][bank] = 1'b1;
          choice_address[reserve][bank] = sweep_write_index[9:2];
        end else if (mark_write_valid && (mark_write_index[1:0] == 2'(bank))) begin
          choice_ce[reserve][bank] = 1'b1;
          choice_address[reserve][bank] = mark_write_index[9:2];
        end else if (lane_write_valid[bank]) begin
          choice_ce[reserve][bank] = 1'b1;
          choice_address[reserve][bank] = lane_write_index[bank][9:2];
        end else if (chosen) begin
          choice_ce[reserve][bank] = 1'b1;
          choice_address[reserve][bank] = choice[reserve].op.seq[9:2];
        end else if (swept) begin
          choice_ce[reserve][bank] = 1'b1;
          choice_address[reserve][bank] = sweep_pointer[9:2];
        end else if (marked) begin
          choice_ce[reserve][bank] = 1'b1;
          choice_address[reserve][bank] = mark_slot[bank].seq[9:2];
        end else if (choice_lane_read[reserve][bank]) begin
          choice_ce[reserve][bank] = 1'b1;
        end
      end
    end
  end

  assign pick_valid = decide_reserve ? choice[1].valid : choice[0].valid;
  assign pick_controller = decide_reserve ? choice[1].controller : choice[0].controller;
  assign pick_flush = decide_reserve ? choice[1].flush : choice[0].flush;
  assign pick_op = decide_reserve ? choice[1].op : choice[0].op;
  assign lane_read = decide_reserve ? choice_lane_read[1] : choice_lane_read[0];

  // Issue nothing during the reset sweep
  assign issue_controller = pick_controller && !init_busy;
  assign issue_flush = pick_flush && !init_busy;
  assign issue_sweep = (decide_reserve ? sweep_take[1] : sweep_take[0]) && !init_busy;
  assign issue_mark = (decide_reserve ? mark_take[1] : mark_take[0]) & {4{!init_busy}};
  assign issue_valid = pick_valid && !init_busy;
  assign issue_op = init_busy ? '0 : pick_op;
  assign op_ready = issue_controller;

  // Place the operation in the window once it has been read. The decision hands every packet's end over before the
  // next packet's read, so a decision's place includes every earlier end.
  assign read_position = position_of(read_op.seq, head, started, floor_seq, floor_active);
  assign far_gap = far_done_seq - head;
  assign far_sweep_gap = far_done_seq - sweep_pointer;
  assign far_candidate_gap = far_done_seq - candidate;
  assign read_sweep_gap = read_op.seq - sweep_pointer;
  assign pending_span = head - sweep_pointer;
  assign candidate_head_gap = candidate - head;
  assign candidate_sweep_gap = candidate - sweep_pointer;

  // A jump is confirmed by a packet within 64 of the candidate on either side and on the candidate's side of the head,
  // and goes to the higher, so the candidate alone gives the jump's side
  assign confirm = candidate_valid && started && ((far_candidate_gap <= 16'd64) || (far_candidate_gap >= 16'hffc0))
                   && (far_gap[15] == candidate_head_gap[15]);
  assign confirm_by_candidate = far_candidate_gap >= 16'h8000;
  assign jump_seq = confirm_by_candidate ? candidate : far_done_seq;
  assign jump_gap = confirm_by_candidate ? candidate_head_gap : far_gap;
  assign jump_sweep_gap = confirm_by_candidate ? candidate_sweep_gap : far_sweep_gap;

  // Packets accepted ahead of the head and not yet ended. An entry of a packet that ends in error is marked dead as
  // soon as the error is known, so that a later copy is accepted, and stays until the table applies that end.
  always_comb begin
    read_in_flight = 1'b0;
    read_listed = 1'b0;
    for (int entry = 0; entry < FLIGHT; entry++) begin
      if (flight_valid[entry] && (flight_seq[entry] == read_op.seq)) begin
        read_in_flight = read_in_flight || !flight_dead[entry];
        read_listed = 1'b1;
      end
    end
    flight_free = '0;
    for (int entry = FLIGHT - 1; entry >= 0; entry--) begin
      if (!flight_valid[entry]) begin
        flight_free = 3'(entry);
      end
    end
  end

  // An error at the parser reaches the table after the packet's decision has been issued, and the decision is the
  // last one issued, so it is in the read or capture stage or made the last entry.
  assign capture_cut = capture_op.errored || (cut_valid && (cut_seq == capture_op.seq));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_dead <= '0;
      recent_valid <= 1'b0;
      recent_index <= '0;
    end else begin
      for (int entry = 0; entry < FLIGHT; entry++) begin
        // remove at the end's table write: a good end's live entry, an errored end's dead one
        if (capture_valid && (capture_op.op == OP_END) && (flight_seq[entry] == capture_op.seq)
            && (flight_dead[entry] != capture_op.good)) begin
          flight_valid[entry] <= 1'b0;
        end
        // mark dead at an error found as the packet leaves the decision
        if (finish_valid && finish_unlist && (flight_seq[entry] == finish_seq)) begin
          flight_dead[entry] <= 1'b1;
        end
      end
      if (cut_valid && recent_valid && (flight_seq[recent_index] == cut_seq)
          && !(read_valid && (read_op.op == OP_DECIDE)) && !(capture_valid && (capture_op.op == OP_DECIDE))) begin
        flight_dead[recent_index] <= 1'b1;
      end
      if (capture_valid && (capture_op.op == OP_DECIDE)) begin
        recent_valid <= 1'b0;
        if ((modify_result.outcome == OUTCOME_DONE) && capture_op.position.ahead) begin
          flight_valid[flight_free] <= 1'b1;
          flight_dead[flight_free] <= capture_cut;
          recent_valid <= 1'b1;
          recent_index <= flight_free;
        end
      end
    end
    if (capture_valid && (capture_op.op == OP_DECIDE) && capture_op.position.ahead) begin
      flight_seq[flight_free] <= capture_op.seq;
    end
  end

  // Good and far ends come from the decision in packet order, at least four cycles apart, so each applies as it comes
  assign finish_apply = finish_valid && finish_good;
  assign finish_gap = finish_seq - head;

  // Move the head, the candidate and the sweep at each packet end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      head <= '0;
      floor_seq <= '0;
      floor_active <= 1'b0;
      sweep_pointer <= '0;
      sweep_hold <= 1'b0;
      flush_active <= 1'b0;
      flush_index <= '0;
      flush_head <= '0;
      candidate_valid <= 1'b0;
      candidate <= '0;
      skip_seq <= '0;
      skip_end <= '0;
      advance_valid <= 1'b0;
      advance_passed <= '0;
      advance_missed <= '0;
    end else begin
      logic skip_add;
      logic [15:0] skip_to;
      skip_add = 1'b0;
      skip_to = '0;
      advance_valid <= 1'b0;
      sweep_hold <= 1'b0;

      // numbers that never enter the table
      if (skip_advance) begin
        skip_seq <= skip_seq + 16'(skipped.count);
      end

      if (issue_sweep) begin
        sweep_pointer <= sweep_pointer + 16'd1;
      end

      if (issue_flush) begin
        flush_index <= flush_index + 10'd1;
        if (flush_index == 10'd1023) begin
          flush_active <= 1'b0;
        end
      end

      if (floor_active && ((head - floor_seq) > 16'd1024)) begin
        floor_active <= 1'b0;
      end

      // good end of an accepted packet
      if (finish_apply) begin
        candidate_valid <= 1'b0;
        if (!started) begin
          started <= 1'b1;
          head <= finish_seq + 16'd1;
          floor_seq <= finish_seq;
          floor_active <= 1'b1;
          sweep_pointer <= finish_seq + 16'd1;
        end else if (finish_gap <= 16'd64) begin
          head <= finish_seq + 16'd1;
          advance_valid <= 1'b1;
          advance_passed <= finish_gap + 16'd1;
          advance_missed <= finish_gap;
        end
      end

      // End of a packet that was far from the head. Its refused bit carries the decision's refusal of its jump, or a
      // backward run that is not yet complete, which leaves the confirming packet as the candidate.
      if (far_done_valid) begin
        if (!far_done_good) begin
          candidate_valid <= 1'b0;
        end else if (confirm && !far_done_refused) begin
          candidate_valid <= 1'b0;
          head <= jump_seq + 16'd1;
          sweep_hold <= 1'b1;
          if (jump_gap < 16'h8000) begin
            advance_valid <= 1'b1;
            advance_passed <= jump_gap + 16'd1;
            advance_missed <= jump_gap + 16'd1;
            if ((jump_sweep_gap >= 16'd1024) && (jump_sweep_gap < 16'h8000)) begin
              sweep_pointer <= jump_seq - 16'd1023;
              skip_add = 1'b1;
              skip_to = jump_seq - 16'd1023;
            end
          end else begin
            floor_seq <= jump_seq + 16'd1;
            floor_active <= 1'b1;
            sweep_pointer <= jump_seq + 16'd1;
            flush_active <= 1'b1;
            flush_index <= '0;
            flush_head <= head;
            skip_add = head != sweep_pointer;
            skip_to = head;
          end
        end else begin
          candidate_valid <= 1'b1;
          candidate <= far_done_seq;
        end
      end

      // A second range joins one that is still being reported.
      if (skip_add) begin
        skip_end <= skip_to;
        if (skip_seq == skip_end) begin
          skip_seq <= sweep_pointer;
        end
      end
    end
  end

  // Hand skipped numbers to the controller in runs of at most 2047
  assign skip_remaining = skip_end - skip_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped_valid <= 1'b0;
      skipped <= '0;
      skip_advance <= 1'b0;
    end else begin
      skip_advance <= 1'b0;
      if (skipped_valid && skipped_ready) begin
        skipped_valid <= 1'b0;
      end
      if (!skipped_valid && !skip_advance && (skip_remaining != 16'd0)) begin
        skipped_valid <= 1'b1;
        skipped.seq <= skip_seq;
        skipped.count <= (skip_remaining > 16'd2047) ? 11'd2047 : 11'(skip_remaining);
        skip_advance <= 1'b1;
      end
    end
  end

  // Keep the first deadline of the numbers that a forward jump passes, T after its commit, for the two oldest jumps
  // that the sweep has not finished. A third jump replaces the second, so the second's numbers get the later deadline.
  assign forward_commit = far_done_valid && far_done_good && confirm && !far_done_refused && !jump_gap[15];
  assign jump_moves_sweep = (jump_sweep_gap >= 16'd1024) && (jump_sweep_gap < 16'h8000);
  assign jump_reached = (jump_count != 2'd0) && (sweep_pointer == jump_top[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jump_count <= '0;
    end else begin
      logic [1:0] count;
      count = jump_count;
      if (jump_reached) begin
        count = count - 2'd1;
      end
      if (restart_commit) begin
        count = 2'd0;
      end
      if (forward_commit && (jump_moves_sweep || (count == 2'd0))) begin
        count = 2'd1;
      end else if (forward_commit) begin
        count = 2'd2;
      end
      jump_count <= count;
    end
    if (jump_reached) begin
      jump_top[0] <= jump_top[1];
      jump_deadline[0] <= jump_deadline[1];
    end
    if (forward_commit && (jump_moves_sweep || (jump_count == 2'd0) || (jump_reached && (jump_count == 2'd1)))) begin
      jump_top[0] <= jump_seq + 16'd1;
      jump_deadline[0] <= wait_deadline[0];
    end else if (forward_commit) begin
      jump_top[1] <= jump_seq + 16'd1;
      jump_deadline[1] <= wait_deadline[0];
    end
  end

  // Keep the head at the end of each of the last 32 ticks, so the sweep can tell when the head passed a number
  // A number lies below every kept head from the tick in which the head passed it on, and the count of such heads gives
  // that tick. Every jump starts the list again at its new head, since the jump's deadline applies below it. A number
  // passed more than 32 ticks before the sweep writes it counts from the oldest kept tick.
  always_ff @(posedge clk) begin
    if (!rst_n || !started || (far_done_valid && far_done_good && confirm && !far_done_refused)) begin
      for (int index = 0; index < PASSES; index++) begin
        pass_head[index] <= started ? jump_seq[13:0] + 14'd1 : head[13:0];
      end
    end else if (cycle_count == 6'd63) begin
      pass_head[0] <= head[13:0];
      for (int index = 1; index < PASSES; index++) begin
        pass_head[index] <= pass_head[index - 1];
      end
    end
  end

  always_comb begin
    pass_ticks_back = '0;
    for (int index = 0; index < PASSES; index++) begin
      logic [13:0] distance;
      distance = sweep_pointer[13:0] - pass_head[index];
      pass_after[index] = distance[13];
      pass_ticks_back = pass_ticks_back + 6'(pass_after[index]);
    end
    pass_found = pass_after[0];
  end

  // Sample the window's tail every 1,024 ticks and keep the last four, so the decision can tell a late copy of a
  // number that was inside the window from a restart of the stream. A window that starts, after a reset or at a
  // backward jump, has no recent past.
  assign restart_commit = far_done_valid && far_done_good && confirm && !far_done_refused && jump_gap[15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_clear <= 1'b1;
    end else begin
      recent_clear <= !started || restart_commit;
    end
    if (recent_clear) begin
      for (int index = 0; index < RECENT; index++) begin
        recent_tail[index] <= head - 16'd1024;
      end
    end else if ((cycle_count == 6'd63) && (now[9:0] == 10'h3ff)) begin
      recent_tail[0] <= head - 16'd1024;
      for (int index = 1; index < RECENT; index++) begin
        recent_tail[index] <= recent_tail[index - 1];
      end
    end
  end

  assign window_started = started;
  assign window_head = head;
  assign window_sweep = sweep_pointer;
  assign window_recent = recent_tail[RECENT-1];

  // Drive the bank pins
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank] = decide_reserve ? choice_ce[1][bank] : choice_ce[0][bank];
      bank_address[bank] = decide_reserve ? choice_address[1][bank] : choice_address[0][bank];
      bank_we[bank] = init_busy || bank_writing[bank];
      bank_wdata[bank] = init_busy ? '0 : write_entry;
      if (sweep_write_valid && (sweep_write_index[1:0] == 2'(bank))) begin
        bank_wdata[bank] = init_busy ? '0 : sweep_write_entry;
      end
      if (mark_write_valid && (mark_write_index[1:0] == 2'(bank))) begin
        bank_wdata[bank] = init_busy ? '0 : mark_write_entry;
      end
      if (lane_write_valid[bank]) begin
        bank_wdata[bank] = init_busy ? '0 : lane_write_entry[bank];
      end
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      capture_valid <= read_valid;
    end
    read_op <= issue_op;
    capture_op <= read_op;
    capture_op.position <= read_position;
    capture_op.errored <= read_op.errored || (cut_valid && (cut_seq == read_op.seq));
    capture_op.in_flight <= read_in_flight;
    capture_op.listed <= read_listed;
    capture_op.flight_full <= flight_valid == '1;
    capture_unswept <= read_sweep_gap < pending_span;
    capture_window_unswept <= (read_sweep_gap + 16'd1024) < pending_span;
    capture_entry <= bank_rdata[read_op.seq[1:0]];
  end

  // Compare the read with the writes it will miss one cycle early, the sweep's among them
  always_ff @(posedge clk) begin
    match_write <= capture_op.seq[9:0] == read_op.seq[9:0];
    match_last <= write_index == read_op.seq[9:0];
    match_sweep_write <= sweep_capture_seq[9:0] == read_op.seq[9:0];
    match_sweep_last <= sweep_write_index == read_op.seq[9:0];
    match_mark_write <= mark_capture_op.seq[9:0] == read_op.seq[9:0];
    match_mark_last <= mark_write_index == read_op.seq[9:0];
    match_lane_write <= lane_classify_seq[read_op.seq[1:0]][9:0] == read_op.seq[9:0];
    match_lane_last <= lane_write_index[read_op.seq[1:0]] == read_op.seq[9:0];
  end

  // Forward the writes that the read missed, and test the deadline of each candidate in parallel
  // The operation and the sweep never write one bank in the same cycle, so at most one write of each age matches.
  always_comb begin
    current = capture_entry;
    current_expired = expired(capture_entry.deadline, now);
    if (last_valid && match_last) begin
      current = last_entry;
      current_expired = expired(last_entry.deadline, now);
    end
    if (sweep_last_valid && match_sweep_last) begin
      current = sweep_last_entry;
      current_expired = expired(sweep_last_entry.deadline, now);
    end
    if (mark_last_valid && match_mark_last) begin
      current = mark_last_entry;
      current_expired = expired(mark_last_entry.deadline, now);
    end
    if (lane_last_valid[capture_op.seq[1:0]] && match_lane_last) begin
      current = lane_last_entry[capture_op.seq[1:0]];
      current_expired = expired(lane_last_entry[capture_op.seq[1:0]].deadline, now);
    end
    if (write_valid && match_write) begin
      current = write_entry;
      current_expired = expired(write_entry.deadline, now);
    end
    if (sweep_write_valid && match_sweep_write) begin
      current = sweep_write_entry;
      current_expired = expired(sweep_write_entry.deadline, now);
    end
    if (mark_write_valid && match_mark_write) begin
      current = mark_write_entry;
      current_expired = expired(mark_write_entry.deadline, now);
    end
    if (lane_write_valid[capture_op.seq[1:0]] && match_lane_write) begin
      current = lane_write_entry[capture_op.seq[1:0]];
      current_expired = expired(lane_write_entry[capture_op.seq[1:0]].deadline, now);
    end
  end

  // Modify the entry
  always_comb begin
    logic match;
    logic waiting;
    logic unresolved;
    logic limit_reached;
    logic [15:0] entry_seq;
    logic [15:0] flush_behind;
    logic [15:0] owed_seq;
    logic replace_keep;
    logic replace_lost;
    logic [15:0] replace_lost_seq;
    logic successor;
    updated = current;
    write_needed = 1'b0;
    modify_result = '0;
    modify_result.op = capture_op.op;
    modify_result.seq = capture_op.seq;
    modify_result.outcome = OUTCOME_NONE;
    modify_result.stored = current.stored;
    modify_result.ahead = capture_op.position.leading;
    modify_rtt_valid = 1'b0;
    modify_held_valid = 1'b0;
    match = current.valid && (current.tag == capture_op.seq[15:10]);
    waiting = match && missing(current.valid, current.received, current.recovered, current.lost) && !current.arriving;
    unresolved = missing(current.valid, current.received, current.recovered, current.lost) && !current.arriving;
    limit_reached = current.retry >= cfg.retry_limit;
    entry_seq = {current.tag, capture_op.seq[9:0]};
    flush_behind = capture_op.flush_head - entry_seq;
    owed_seq = {current.tag - 6'd1, capture_op.seq[9:0]};

    // A fresh write over an open number a window below leaves its declaration to the sweep, which will still pass
    // the new number, so that only the sweep, which waits for room in the loss queue, declares it.
    replace_keep = unresolved && (capture_unswept || capture_op.position.ahead)
                   && (current.tag == (capture_op.seq[15:10] - 6'd1));
    replace_lost = current.owed || (unresolved && !replace_keep);
    replace_lost_seq = current.owed ? owed_seq : entry_seq;
    successor = current.valid && (current.tag == (capture_op.seq[15:10] + 6'd1));
    case (capture_op.op)
      // A packet ahead of the head is only listed in flight, because its entry may still hold an open number
      // inside the window. A listed number is a duplicate wherever it lies, since the head can pass it before its
      // end is applied. Inside the window, a free, missing or stored entry takes the packet.
      OP_DECIDE: begin
        if (capture_op.position.distant) begin
          modify_result.outcome = OUTCOME_FAR;
        end else if (capture_op.conflict) begin
          modify_result.outcome = OUTCOME_OUTSIDE;
        end else if (capture_op.in_flight) begin
          modify_result.outcome = OUTCOME_DUPLICATE;
        end else if (capture_op.position.ahead) begin
          if (capture_op.flight_full) begin
            modify_result.outcome = OUTCOME_OUTSIDE;
          end else begin
            modify_result.outcome = OUTCOME_DONE;
            modify_result.stored = 1'b0;
          end
        end else if (match) begin
          if (current.arriving || current.received || current.recovered) begin
            modify_result.outcome = OUTCOME_DUPLICATE;
          end else if (current.lost) begin
            modify_result.outcome = OUTCOME_OUTSIDE;
          end else begin
            modify_result.outcome = OUTCOME_DONE;
            updated.arriving = 1'b1;
            write_needed = 1'b1;
          end
        end else if (replace_lost && !loss_ready) begin
          // The entry holds an open number that this write would declare at once. While the loss queue has no room
          // the packet is dropped instead, and the sweep writes its number and declares the old one later.
          modify_result.outcome = OUTCOME_OUTSIDE;
        end else begin
          modify_result.outcome = OUTCOME_DONE;
          modify_result.stored = 1'b0;
          modify_result.lost = replace_lost;
          modify_result.lost_seq = replace_lost_seq;
          updated = fresh(capture_op.seq[15:10], wait_deadline[0]);
          updated.arriving = 1'b1;
          updated.owed = replace_keep;
          write_needed = 1'b1;
        end
      end
      // An end in error leaves the entry to another accepted copy that is on its way.
      OP_END: begin
        if (!capture_op.good && capture_op.in_flight) begin
          modify_result.outcome = OUTCOME_NONE;
        end else if (match) begin
          modify_result.outcome = OUTCOME_DONE;
          updated.arriving = 1'b0;
          write_needed = 1'b1;
          if (capture_op.good && capture_op.delivered) begin
            updated.received = 1'b1;
            if (current.retry == 4'd1) begin
              modify_rtt_valid = 1'b1;
            end
          end else if (capture_op.good) begin
            updated.stored = 1'b1;
            updated.deadline = now;
          end else if (capture_op.position.in_window || (capture_op.position.behind && !capture_op.listed)) begin
            // left behind, the number stays missing until a sweep replaces its entry and declares it
            updated.deadline = now;
          end else begin
            updated = '0;
            updated.tag = current.tag;
            updated.owed = current.owed;
          end
          if (!capture_op.good && capture_op.position.before_floor && !current.stored) begin
            updated = '0;
            updated.tag = current.tag;
            updated.owed = current.owed;
          end
        end else if (capture_op.position.behind && !(capture_op.good && capture_op.delivered)
                     && !capture_op.listed) begin
          // A packet accepted ahead of the head that a jump left behind was declared lost by the jump's marker. One
          // accepted inside the window is owed by the entry of the next number when the sweep has yet to pass it.
          modify_result.outcome = OUTCOME_DONE;
          if (successor && !current.owed && capture_window_unswept) begin
            updated.owed = 1'b1;
            write_needed = 1'b1;
          end else begin
            modify_result.lost = 1'b1;
            modify_result.lost_seq = capture_op.seq;
          end
        end else if (capture_op.good && (capture_op.position.ahead || capture_op.position.in_window)) begin
          modify_result.outcome = OUTCOME_DONE;
          modify_result.lost = replace_lost;
          modify_result.lost_seq = replace_lost_seq;
          updated = fresh(capture_op.seq[15:10], now);
          updated.received = capture_op.delivered;
          updated.stored = !capture_op.delivered;
          updated.owed = replace_keep;
          write_needed = 1'b1;
        end
      end
      // Recover only a number inside the window whose entry is swept, missing and not on its way.
      OP_RECOVER: begin
        if (capture_op.position.behind) begin
          modify_result.outcome = OUTCOME_RESOLVED;
        end else if (!capture_op.position.in_window || !match) begin
          modify_result.outcome = OUTCOME_WAIT;
        end else if (current.received || current.lost) begin
          modify_result.outcome = OUTCOME_RESOLVED;
        end else if (current.recovered || current.arriving) begin
          modify_result.outcome = OUTCOME_WAIT;
        end else begin
          modify_result.outcome = OUTCOME_DONE;
          updated.recovered = 1'b1;
          write_needed = 1'b1;
        end
      end
      OP_LOSE: begin
        if (waiting && capture_op.position.in_window && (!capture_op.position.before_floor || current.stored)
            && limit_reached
            && current_expired) begin
          modify_result.outcome = OUTCOME_DONE;
          modify_result.lost = 1'b1;
          modify_result.lost_seq = capture_op.seq;
          modify_held_valid = (current.retry != 4'd0);
          updated.lost = 1'b1;
          write_needed = 1'b1;
        end
      end
      OP_FLUSH: begin
        if (current.valid && !current.arriving && (flush_behind >= 16'd1) && (flush_behind <= 16'd1024)) begin
          modify_result.outcome = OUTCOME_DONE;
          modify_result.lost = unresolved || current.owed;
          modify_result.lost_seq = unresolved ? entry_seq : owed_seq;
          updated = '0;
          write_needed = 1'b1;
        end
      end
      default: begin
        modify_result.outcome = OUTCOME_NONE;
      end
    endcase
  end

  // Register the write-back and the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      last_valid <= 1'b0;
      result_valid <= 1'b0;
      timing_rtt_valid <= 1'b0;
      timing_held_valid <= 1'b0;
      rtt_sample_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      write_valid <= capture_valid && write_needed;
      last_valid <= write_valid;
      result_valid <= capture_valid;
      timing_rtt_valid <= capture_valid && modify_rtt_valid;
      timing_held_valid <= capture_valid && modify_held_valid;
      rtt_sample_valid <= timing_rtt_valid;
      held_valid <= timing_held_valid || mark_timing_held_valid;
    end
    write_index <= capture_op.seq[9:0];
    write_entry <= updated;
    last_entry <= write_entry;
    result <= modify_result;
    timing_request <= current.request_time;
    timing_deadline <= current.deadline;
    timing_now <= now;

    // round trip of a packet requested once, and the interval that an expired request waited
    // A deadline from the wait table can lie a tick before its request, because the table adds the interval to a
    // time up to 16 cycles old, so a negative wait counts as 0.
    rtt_sample <= ((timing_now - timing_request) > 22'hfffff) ? 20'hfffff : 20'(timing_now - timing_request);

    // A mark and a lose can both give a held interval in one cycle, and the estimator keeps the larger.
    if (timing_held_valid && mark_timing_held_valid) begin
      held_interval <= (waited_limited(mark_timing_waited) > waited_limited(timing_waited))
                       ? waited_limited(mark_timing_waited) : waited_limited(timing_waited);
    end else if (mark_timing_held_valid) begin
      held_interval <= waited_limited(mark_timing_waited);
    end else begin
      held_interval <= waited_limited(timing_waited);
    end
  end

  assign timing_waited = timing_deadline - timing_request;
  assign mark_timing_waited = mark_timing_deadline - mark_timing_request;

  // Read, capture, modify and write one passed number a cycle on the sweep path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_read_valid <= 1'b0;
      sweep_capture_valid <= 1'b0;
      sweep_write_valid <= 1'b0;
      sweep_last_valid <= 1'b0;
      sweep_lost_valid <= 1'b0;
    end else begin
      sweep_read_valid <= issue_sweep;
      sweep_capture_valid <= sweep_read_valid;
      sweep_write_valid <= sweep_capture_valid && sweep_write_needed;
      sweep_last_valid <= sweep_write_valid;
      sweep_lost_valid <= sweep_capture_valid && sweep_lost;
    end
    sweep_read_seq <= sweep_pointer;
    sweep_read_jumped <= (jump_count != 2'd0) && !(jump_reached && (jump_count == 2'd1));
    sweep_read_deadline <= jump_reached ? jump_deadline[1] : jump_deadline[0];
    sweep_capture_jumped <= sweep_read_jumped;
    sweep_capture_deadline <= sweep_read_deadline;
    sweep_read_passed <= pass_found;
    sweep_read_pass_tick <= now - 22'(pass_ticks_back);
    sweep_capture_passed <= sweep_read_passed;
    sweep_capture_pass_deadline <= sweep_read_pass_tick + 22'(deadline_interval);
    sweep_capture_seq <= sweep_read_seq;
    sweep_capture_entry <= bank_rdata[sweep_read_seq[1:0]];
    sweep_write_index <= sweep_capture_seq[9:0];
    sweep_write_entry <= sweep_updated;
    sweep_last_entry <= sweep_write_entry;
    sweep_lost_seq <= sweep_lost_number;
  end

  // compare the sweep's read with the writes it will miss, one cycle early
  always_ff @(posedge clk) begin
    sweep_match_write <= capture_op.seq[9:0] == sweep_read_seq[9:0];
    sweep_match_last <= write_index == sweep_read_seq[9:0];
    sweep_match_own_write <= sweep_capture_seq[9:0] == sweep_read_seq[9:0];
    sweep_match_own_last <= sweep_write_index == sweep_read_seq[9:0];
    sweep_match_mark_write <= mark_capture_op.seq[9:0] == sweep_read_seq[9:0];
    sweep_match_mark_last <= mark_write_index == sweep_read_seq[9:0];
    sweep_match_lane_write <= lane_classify_seq[sweep_read_seq[1:0]][9:0] == sweep_read_seq[9:0];
    sweep_match_lane_last <= lane_write_index[sweep_read_seq[1:0]] == sweep_read_seq[9:0];
  end

  // The list is checked as the entry is modified, so an end that leaves the list in the same cycle is of another
  // number, because the end and the sweep were issued to different banks.
  always_comb begin
    sweep_in_flight = 1'b0;
    for (int entry = 0; entry < FLIGHT; entry++) begin
      if (flight_valid[entry] && !flight_dead[entry] && (flight_seq[entry] == sweep_capture_seq)) begin
        sweep_in_flight = 1'b1;
      end
    end
  end

  // forward the missed writes
  always_comb begin
    sweep_current = sweep_capture_entry;
    if (last_valid && sweep_match_last) begin
      sweep_current = last_entry;
    end
    if (sweep_last_valid && sweep_match_own_last) begin
      sweep_current = sweep_last_entry;
    end
    if (mark_last_valid && sweep_match_mark_last) begin
      sweep_current = mark_last_entry;
    end
    if (lane_last_valid[sweep_capture_seq[1:0]] && sweep_match_lane_last) begin
      sweep_current = lane_last_entry[sweep_capture_seq[1:0]];
    end
    if (write_valid && sweep_match_write) begin
      sweep_current = write_entry;
    end
    if (sweep_write_valid && sweep_match_own_write) begin
      sweep_current = sweep_write_entry;
    end
    if (mark_write_valid && sweep_match_mark_write) begin
      sweep_current = mark_write_entry;
    end
    if (lane_write_valid[sweep_capture_seq[1:0]] && sweep_match_lane_write) begin
      sweep_current = lane_write_entry[sweep_capture_seq[1:0]];
    end
  end

  // An entry that a decision or an end has already written keeps its state, and only its owed number is declared.
  // A number listed in flight is written arriving, so that neither a second copy nor a recovery takes it while its
  // packet is on its way.
  always_comb begin
    logic match;
    logic unresolved;
    match = sweep_current.valid && (sweep_current.tag == sweep_capture_seq[15:10]);
    unresolved = missing(sweep_current.valid, sweep_current.received, sweep_current.recovered, sweep_current.lost)
                 && !sweep_current.arriving;
    sweep_updated = sweep_current;
    sweep_updated.owed = 1'b0;
    sweep_write_needed = sweep_current.owed;
    sweep_lost = sweep_current.owed;
    sweep_lost_number = {sweep_current.tag - 6'd1, sweep_capture_seq[9:0]};

    // Replace an older number. When it is open and still owes the number below it, declare that one and let the
    // fresh entry owe the older number in turn, so that each entry declares at most one number a pass.
    if (!match) begin
      sweep_updated = fresh(sweep_capture_seq[15:10],
                            sweep_capture_jumped ? sweep_capture_deadline
                                                 : (sweep_capture_passed ? sweep_capture_pass_deadline
                                                                         : wait_deadline[0]));
      sweep_updated.arriving = sweep_in_flight;
      sweep_updated.owed = unresolved && sweep_current.owed
                           && (sweep_current.tag == (sweep_capture_seq[15:10] - 6'd1));
      sweep_write_needed = 1'b1;
      if (!sweep_current.owed) begin
        sweep_lost = unresolved;
        sweep_lost_number = {sweep_current.tag, sweep_capture_seq[9:0]};
      end
    end
  end

  // Hold one request mark for each bank until the bank is free
  // The builder pushes a mark only into an empty place, so a place is never filled and issued in one cycle.
  assign mark_room = ~mark_slot_valid;

  assign mark_issue_op = mark_slot[mark_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_slot_valid <= '0;
      mark_bank <= 2'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (issue_mark[bank]) begin
          mark_slot_valid[bank] <= 1'b0;
        end
        if (mark_valid && (mark.seq[1:0] == 2'(bank))) begin
          mark_slot_valid[bank] <= 1'b1;
        end
      end

      // pass the turn to the next waiting mark after this one
      for (int turn = 3; turn >= 1; turn--) begin
        if (mark_slot_valid[2'(mark_bank + 2'(turn))]) begin
          mark_bank <= mark_bank + 2'(turn);
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (mark_valid && (mark.seq[1:0] == 2'(bank))) begin
        mark_slot[bank] <= mark;
      end
    end
  end

  // Read, capture, modify and write one mark a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_read_valid <= 1'b0;
      mark_capture_valid <= 1'b0;
      mark_write_valid <= 1'b0;
      mark_last_valid <= 1'b0;
      mark_result_valid <= 1'b0;
      mark_timing_held_valid <= 1'b0;
    end else begin
      mark_read_valid <= issue_mark != 4'd0;
      mark_capture_valid <= mark_read_valid;
      mark_write_valid <= mark_capture_valid && mark_done;
      mark_last_valid <= mark_write_valid;
      mark_result_valid <= mark_capture_valid;
      mark_timing_held_valid <= mark_capture_valid && mark_done && (mark_current.retry != 4'd0);
    end
    mark_read_op <= mark_issue_op;
    mark_capture_op <= mark_read_op;
    mark_capture_position <= position_of(mark_read_op.seq, head, started, floor_seq, floor_active);
    mark_capture_entry <= bank_rdata[mark_read_op.seq[1:0]];
    mark_write_index <= mark_capture_op.seq[9:0];
    mark_write_entry <= mark_updated;
    mark_last_entry <= mark_write_entry;
    mark_result.tag <= mark_capture_op.tag;
    mark_result.done <= mark_done;
    mark_timing_request <= mark_current.request_time;
    mark_timing_deadline <= mark_current.deadline;
  end

  // compare the mark's read with the writes it will miss, one cycle early
  always_ff @(posedge clk) begin
    mark_match_write <= capture_op.seq[9:0] == mark_read_op.seq[9:0];
    mark_match_last <= write_index == mark_read_op.seq[9:0];
    mark_match_sweep_write <= sweep_capture_seq[9:0] == mark_read_op.seq[9:0];
    mark_match_sweep_last <= sweep_write_index == mark_read_op.seq[9:0];
    mark_match_own_write <= mark_capture_op.seq[9:0] == mark_read_op.seq[9:0];
    mark_match_own_last <= mark_write_index == mark_read_op.seq[9:0];
    mark_match_lane_write <= lane_classify_seq[mark_read_op.seq[1:0]][9:0] == mark_read_op.seq[9:0];
    mark_match_lane_last <= lane_write_index[mark_read_op.seq[1:0]] == mark_read_op.seq[9:0];
  end

  // forward the missed writes
  always_comb begin
    mark_current = mark_capture_entry;
    if (last_valid && mark_match_last) begin
      mark_current = last_entry;
    end
    if (sweep_last_valid && mark_match_sweep_last) begin
      mark_current = sweep_last_entry;
    end
    if (mark_last_valid && mark_match_own_last) begin
      mark_current = mark_last_entry;
    end
    if (lane_last_valid[mark_capture_op.seq[1:0]] && mark_match_lane_last) begin
      mark_current = lane_last_entry[mark_capture_op.seq[1:0]];
    end
    if (write_valid && mark_match_write) begin
      mark_current = write_entry;
    end
    if (sweep_write_valid && mark_match_sweep_write) begin
      mark_current = sweep_write_entry;
    end
    if (mark_write_valid && mark_match_own_write) begin
      mark_current = mark_write_entry;
    end
    if (lane_write_valid[mark_capture_op.seq[1:0]] && mark_match_lane_write) begin
      mark_current = lane_write_entry[mark_capture_op.seq[1:0]];
    end
  end

  // Mark the entry requested
  // The expired entry must still be past its deadline, and a named one may also be waiting for its first request.
  always_comb begin
    logic waiting;
    waiting = mark_current.valid && (mark_current.tag == mark_capture_op.seq[15:10])
              && missing(mark_current.valid, mark_current.received, mark_current.recovered, mark_current.lost)
              && !mark_current.arriving;
    mark_done = waiting && mark_capture_position.in_window
                && (!mark_capture_position.before_floor || mark_current.stored)
                && (mark_current.retry < cfg.retry_limit)
                && (expired(mark_current.deadline, now) || (mark_capture_op.named && (mark_current.retry == 4'd0)));
    mark_updated = mark_current;
    mark_updated.requested = 1'b1;
    mark_updated.retry = mark_current.retry + 4'd1;
    mark_updated.deadline = wait_deadline[mark_current.retry + 4'd1];
    mark_updated.request_time = now;
  end

  function automatic logic earlier(input logic [21:0] first, input logic [21:0] second);
    return $signed(first - second) < 0;
  endfunction

  // Start a scanner pass over the window, oldest row first
  assign scan_start = !scan_active && started && !init_busy && (rows_to_buffer == 9'd0) && (buffer_rows == 3'd0);
  assign row_ready = (lane_count[0] != 3'd0) && (lane_count[1] != 3'd0) && (lane_count[2] != 3'd0)
                     && (lane_count[3] != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
    end else begin
      if (scan_start) begin
        scan_active <= 1'b1;
      end else if (scan_active && (lane_rows_left[0] == 9'd0) && (lane_rows_left[1] == 9'd0) && (lane_rows_left[2] == 9'd0)
                   && (lane_rows_left[3] == 9'd0) && (rows_to_buffer == 9'd0) && (buffer_rows == 3'd0)) begin
        scan_active <= 1'b0;
      end
    end
  end

  // Read each lane in cycles that leave its bank free
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic bank_free;
    logic fifo_room;

    assign bank_free = !init_busy && !bank_writing[lane];
    assign fifo_room = (3'(lane_count[lane]) + lane_in_flight[lane]) < 3'(LANE_DEPTH);
    assign lane_ready[lane] = scan_active && !cut_request && (lane_rows_left[lane] != 9'd0) && bank_free && fifo_room;
    assign lane_in_flight[lane] = 3'(lane_capture_valid[lane]) + 3'(lane_classify_valid[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_rows_left[lane] <= '0;
        lane_capture_valid[lane] <= 1'b0;
        lane_classify_valid[lane] <= 1'b0;
      end else begin
        if (scan_start) begin
          lane_rows_left[lane] <= 9'(SCAN_ROWS);
        end else if (lane_read[lane]) begin
          lane_rows_left[lane] <= lane_rows_left[lane] - 9'd1;
        end else if (cut_apply) begin
          lane_rows_left[lane] <= lane_rows_left[lane] - lanes_left_min;
        end
        lane_capture_valid[lane] <= lane_read[lane];
        lane_classify_valid[lane] <= lane_capture_valid[lane];
      end
      if (!scan_active) begin
        lane_seq[lane] <= {head[15:2] - 14'd256, 2'(lane)};
      end else if (lane_read[lane]) begin
        lane_seq[lane] <= lane_seq[lane] + 16'd4;
      end
      lane_capture_seq[lane] <= lane_seq[lane];
      lane_classify_seq[lane] <= lane_capture_seq[lane];
      lane_classify_data[lane] <= bank_rdata[lane];
    end

    // Compare the entry's index with the writes that it will meet in the classify stage, a cycle early
    always_ff @(posedge clk) begin
      forward_last[lane] <= write_index == lane_capture_seq[lane][9:0];
      forward_write[lane] <= capture_op.seq[9:0] == lane_capture_seq[lane][9:0];
      forward_sweep_last[lane] <= sweep_write_index == lane_capture_seq[lane][9:0];
      forward_sweep_write[lane] <= sweep_capture_seq[9:0] == lane_capture_seq[lane][9:0];
      forward_mark_last[lane] <= mark_write_index == lane_capture_seq[lane][9:0];
      forward_mark_write[lane] <= mark_capture_op.seq[9:0] == lane_capture_seq[lane][9:0];
      forward_lane_last[lane] <= lane_write_index[lane] == lane_capture_seq[lane][9:0];
      forward_lane_write[lane] <= lane_classify_seq[lane][9:0] == lane_capture_seq[lane][9:0];
    end

    // Classify the entry: request it, name it in a mask, or declare it lost
    // The entry being written in this cycle is classified beside the read one and chosen last, because the write
    // is known late.
    always_comb begin
      entry_t entry [2];
      logic [2:0] entry_class [2];
      logic entry_first [2];
      logic entry_pending [2];
      logic [15:0] behind_by;
      logic placed;
      logic before_floor;
      entry[0] = lane_classify_data[lane];
      if (last_valid && forward_last[lane]) begin
        entry[0] = last_entry;
      end
      if (sweep_last_valid && forward_sweep_last[lane]) begin
        entry[0] = sweep_last_entry;
      end
      if (mark_last_valid && forward_mark_last[lane]) begin
        entry[0] = mark_last_entry;
      end
      if (lane_last_valid[lane] && forward_lane_last[lane]) begin
        entry[0] = lane_last_entry[lane];
      end
      entry[1] = write_entry;
      if (sweep_write_valid && forward_sweep_write[lane]) begin
        entry[1] = sweep_write_entry;
      end
      if (mark_write_valid && forward_mark_write[lane]) begin
        entry[1] = mark_write_entry;
      end
      if (lane_write_valid[lane] && forward_lane_write[lane]) begin
        entry[1] = lane_write_entry[lane];
      end
      behind_by = head - lane_classify_seq[lane];
      placed = started && (behind_by >= 16'd1) && (behind_by <= 16'd1024);
      // behind the first head, only a stored entry is requested
      before_floor = floor_active && ((lane_classify_seq[lane] - floor_seq) >= 16'h8000);
      for (int source = 0; source < 2; source++) begin
        logic usable;
        usable = placed && (!before_floor || entry[source].stored) && entry[source].valid
                 && (entry[source].tag == lane_classify_seq[lane][15:10])
                 && missing(entry[source].valid, entry[source].received, entry[source].recovered, entry[source].lost)
                 && !entry[source].arriving;
        entry_class[source][0] = usable && (entry[source].retry < cfg.retry_limit)
                                 && expired(entry[source].deadline, now);
        entry_class[source][1] = usable && (entry[source].retry < cfg.retry_limit)
                                 && ((entry[source].retry == 4'd0) || expired(entry[source].deadline, now));
        entry_class[source][2] = usable && (entry[source].retry >= cfg.retry_limit)
                                 && expired(entry[source].deadline, now);
        entry_first[source] = entry_class[source][0] && (entry[source].retry == 4'd0);
        entry_pending[source] = usable && (entry[source].retry < cfg.retry_limit)
                                && !expired(entry[source].deadline, now) && (behind_by >= 16'd512);
      end
      if ((write_valid && forward_write[lane]) || (sweep_write_valid && forward_sweep_write[lane])
          || (mark_write_valid && forward_mark_write[lane]) || (lane_write_valid[lane] && forward_lane_write[lane])) begin
        lane_class[lane] = {entry_first[1], entry_class[1]};
        lane_pending[lane] = entry_pending[1];
        lane_pending_deadline[lane] = entry[1].deadline;
        lane_updated[lane] = entry[1];
      end else begin
        lane_class[lane] = {entry_first[0], entry_class[0]};
        lane_pending[lane] = entry_pending[0];
        lane_pending_deadline[lane] = entry[0].deadline;
        lane_updated[lane] = entry[0];
      end

      // Mark an expired entry's first request here, unless a recovery may still take it or the NACK queue is full
      lane_mark[lane] = lane_classify_valid[lane] && lane_class[lane][3] && !mark_hold;
      lane_class[lane][3] = lane_mark[lane];
      lane_updated[lane].requested = 1'b1;
      lane_updated[lane].retry = 4'd1;
      lane_updated[lane].deadline = wait_deadline[1];
      lane_updated[lane].request_time = now;
    end

    // Write the marked entry back three cycles after its read, as the other paths do
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_write_valid[lane] <= 1'b0;
        lane_last_valid[lane] <= 1'b0;
      end else begin
        lane_write_valid[lane] <= lane_mark[lane];
        lane_last_valid[lane] <= lane_write_valid[lane];
      end
      lane_write_index[lane] <= lane_classify_seq[lane][9:0];
      lane_write_entry[lane] <= lane_updated[lane];
      lane_last_entry[lane] <= lane_write_entry[lane];
    end

    // Queue the lane's results
    assign lane_push[lane] = lane_classify_valid[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_count[lane] <= '0;
      end else begin
        lane_count[lane] <= lane_count[lane] + 3'(lane_push[lane]) - 3'(row_pop);
      end
      if (row_pop) begin
        for (int position = 0; position < LANE_DEPTH - 1; position++) begin
          lane_fifo[lane][position] <= lane_fifo[lane][position + 1];
        end
      end
      if (lane_push[lane]) begin
        lane_fifo[lane][2'(lane_count[lane] - 3'(row_pop))] <= lane_class[lane];
      end
    end
  end

  // End a pass early once an entry of the window's older half that it has read with requests left falls due, or a
  // jump moves the window
  // The pass then drains the rows that it has read and the next one starts again from the oldest row, so that a
  // window falling due at once is requested from the numbers that the head moves out first. Entries of the newer half
  // do not end a pass, so that they are not held behind the older half's losses. The earliest deadline among the
  // pass's waiting entries is kept three cycles behind the reads. A pass also ends where the sweep has yet to write
  // the entries, which it would skip, so that the next pass finds the entries that the sweep writes meanwhile
  // without reading the rest of the window first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_seen <= '0;
      pending_pair <= '0;
      pass_pending <= 1'b0;
      cut_request <= 1'b0;
      jump_committed <= 1'b0;
      sweep_reached <= 1'b0;
      scan_cut <= 1'b0;
    end else begin
      logic candidate_valid_pending;
      logic [21:0] candidate_deadline;
      for (int lane = 0; lane < 4; lane++) begin
        pending_seen[lane] <= lane_classify_valid[lane] && lane_pending[lane] && scan_active && !scan_cut;
      end
      for (int pair = 0; pair < 2; pair++) begin
        pending_pair[pair] <= (pending_seen[2 * pair] || pending_seen[2 * pair + 1]) && !scan_cut && !scan_start;
      end

      // earliest waiting deadline of the pass
      candidate_valid_pending = pending_pair[0] || pending_pair[1];
      candidate_deadline = (pending_pair[0] && (!pending_pair[1]
                            || earlier(pending_pair_deadline[0], pending_pair_deadline[1])))
                           ? pending_pair_deadline[0] : pending_pair_deadline[1];
      if (scan_start) begin
        pass_pending <= 1'b0;
      end else if (candidate_valid_pending && !scan_cut
                   && (!pass_pending || earlier(candidate_deadline, pass_pending_deadline))) begin
        pass_pending <= 1'b1;
        pass_pending_deadline <= candidate_deadline;
      end

      jump_committed <= far_done_valid && far_done_good && confirm && !far_done_refused;

      // a lane has reached the numbers that the sweep has yet to write
      sweep_reached <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (scan_active && (head != sweep_pointer) && ((lane_seq[lane] - sweep_pointer) < 16'd1024)) begin
          sweep_reached <= 1'b1;
        end
      end

      cut_request <= scan_active && !scan_cut && !cut_request
                     && ((pass_pending && expired(pass_pending_deadline, now)) || jump_committed || sweep_reached);
      if (scan_start) begin
        scan_cut <= 1'b0;
      end else if (cut_apply) begin
        scan_cut <= 1'b1;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      pending_seen_deadline[lane] <= lane_pending_deadline[lane];
    end
    for (int pair = 0; pair < 2; pair++) begin
      pending_pair_deadline[pair] <= (pending_seen[2 * pair] && (!pending_seen[2 * pair + 1]
                                      || earlier(pending_seen_deadline[2 * pair], pending_seen_deadline[2 * pair + 1])))
                                     ? pending_seen_deadline[2 * pair] : pending_seen_deadline[2 * pair + 1];
    end
  end

  // Stop every lane at the row that the furthest one has read
  assign cut_apply = cut_request && scan_active;
  always_comb begin
    lanes_left_min = lane_rows_left[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_rows_left[lane] < lanes_left_min) begin
        lanes_left_min = lane_rows_left[lane];
      end
    end
  end

  // Move complete rows into the expiry buffer
  assign buffer_full = buffer_rows == 3'(BUFFER_ROWS);
  assign row_pop = row_ready && (!buffer_full || buffer_shift);

  // Find the first lane of the oldest row that still needs an expiry
  always_comb begin
    row_pid = buffer_pid[3:0] & ~buffer_covered[3:0];
    row_lose = buffer_lose[3:0];
    row_pending = row_pid | row_lose;
    pending_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (row_pending[lane]) begin
        pending_lane = 2'(lane);
      end
    end
  end

  assign expiry_load = (buffer_full || ((rows_to_buffer == 9'd0) && (buffer_rows != 3'd0)))
                       && (row_pending != 4'd0) && (!expiry_valid || expiry_ready);
  assign buffer_shift = (buffer_full || ((rows_to_buffer == 9'd0) && (buffer_rows != 3'd0)))
                        && (row_pending == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_rows <= '0;
      buffer_pid <= '0;
      buffer_named <= '0;
      buffer_lose <= '0;
      buffer_covered <= '0;
      buffer_marked <= '0;
      buffer_seq <= '0;
      rows_to_buffer <= '0;
      expiry_valid <= 1'b0;
    end else begin
      logic [BUFFER_ROWS*4-1:0] pid_next;
      logic [BUFFER_ROWS*4-1:0] named_next;
      logic [BUFFER_ROWS*4-1:0] lose_next;
      logic [BUFFER_ROWS*4-1:0] covered_next;
      logic [BUFFER_ROWS*4-1:0] marked_next;
      logic [2:0] rows_next;
      pid_next = buffer_pid;
      named_next = buffer_named;
      lose_next = buffer_lose;
      covered_next = buffer_covered;
      marked_next = buffer_marked;
      rows_next = buffer_rows;

      // Clear the covered marks at a pass start. The last expiry of a pass marks the positions after it, which the
      // shifts then leave on the first positions of the next pass.
      if (scan_start) begin
        rows_to_buffer <= 9'(SCAN_ROWS);
        buffer_seq <= {head[15:2] - 14'd256, 2'b00};
        covered_next = '0;
      end else begin
        rows_to_buffer <= rows_to_buffer - 9'(row_pop) - (cut_apply ? lanes_left_min : 9'd0);
      end

      if (expiry_valid && expiry_ready) begin
        expiry_valid <= 1'b0;
      end

      // hand one expiry to the controller
      if (expiry_load) begin
        expiry_valid <= 1'b1;
      end

      // shift the oldest row out
      if (buffer_shift) begin
        pid_next = pid_next >> 4;
        named_next = named_next >> 4;
        lose_next = lose_next >> 4;
        covered_next = covered_next >> 4;
        marked_next = marked_next >> 4;
        rows_next = rows_next - 3'd1;
        buffer_seq <= buffer_seq + 16'd4;
      end

      // append a complete row
      if (row_pop) begin
        for (int lane = 0; lane < 4; lane++) begin
          pid_next[4 * 32'(rows_next) + lane] = lane_fifo[lane][0][0];
          named_next[4 * 32'(rows_next) + lane] = lane_fifo[lane][0][1];
          lose_next[4 * 32'(rows_next) + lane] = lane_fifo[lane][0][2];
          marked_next[4 * 32'(rows_next) + lane] = lane_fifo[lane][0][3];
        end
        rows_next = rows_next + 3'd1;
      end

      // Apply the expiry's own changes last, because its acceptance comes late. They touch only the oldest row and
      // the covered marks, which the row's shift and append leave alone in a cycle that loads an expiry.
      if (expiry_load) begin
        if (row_lose[pending_lane]) begin
          lose_next[5'(pending_lane)] = 1'b0;
        end else begin
          pid_next[5'(pending_lane)] = 1'b0;
          covered_next = covered_next | ((BUFFER_ROWS*4)'(16'hffff) << (5'(pending_lane) + 5'd1));
        end
      end

      buffer_pid <= pid_next;
      buffer_named <= named_next;
      buffer_lose <= lose_next;
      buffer_covered <= covered_next;
      buffer_marked <= marked_next;
      buffer_rows <= rows_next;
    end
  end

  // Load the expiry's fields whenever the output register is free, valid or not, so that the controller's late
  // acceptance enables them without the buffer's conditions
  always_ff @(posedge clk) begin
    if (!expiry_valid || expiry_ready) begin
      expiry.seq <= buffer_seq + 16'(pending_lane);
      expiry.lose <= row_lose[pending_lane];
      expiry.mask <= row_lose[pending_lane] ? '0 : 16'(buffer_named >> (5'(pending_lane) + 5'd1));
      expiry.pid_marked <= !row_lose[pending_lane] && buffer_marked[5'(pending_lane)];
      expiry.marked <= row_lose[pending_lane] ? '0 : 16'(buffer_marked >> (5'(pending_lane) + 5'd1));
    end
  end

endmodule
