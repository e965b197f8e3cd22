// NACK builder
module nack_builder
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic expiry_valid,
  output logic expiry_ready,
  input  expiry_t expiry,
  input  logic queue_room,
  input  logic queue_room_pair,
  input  logic hold,
  input  logic loss_ready,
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
  output logic nack_valid,
  output nack_req_t nack,
  output logic [2:0] lose_pending
);

  // Two NACKs are built at once. The scanner marks first requests of expired entries as it reads them, and the
  // builder marks the others in the table on the mark path, one place for each bank. Each result comes back with the
  // tag of its NACK and bit.
  typedef struct packed {
    logic slot;
    logic mask;
    logic [3:0] index;
  } tag_t;

  logic [1:0] busy;
  logic [15:0] pid [2];
  logic [15:0] to_issue [2];
  logic [15:0] awaiting [2];
  logic [15:0] changed [2];
  logic [1:0] pid_issued;
  logic [1:0] pid_known;
  logic [1:0] pid_done;
  logic [15:0] issuable [2];
  logic [3:0] issue_bit [2];
  logic older;
  logic losing;
  logic [15:0] lose_seq;

  logic [3:0] room;
  logic [1:0] wants_pid;
  logic [1:0] wants_mask;
  logic chosen;
  logic push;
  logic [15:0] push_seq;
  tag_t push_tag;
  tag_t answered;

  logic idle;
  logic accept;
  logic target;
  logic lose_accept;
  logic lose_answered;
  logic complete;
  logic [3:0] first_marked;

  // Leave out the bank of the mark pushed last cycle, which the table's room does not show yet
  assign room = mark_room & ~(mark_valid ? (4'b0001 << mark.seq[1:0]) : 4'b0000);

  // Pick the lowest bit still to issue in each NACK whose bank has room
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      issue_bit[slot] = '0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        issuable[slot][bit_index] = to_issue[slot][bit_index] && room[2'(pid[slot][1:0] + 2'd1 + 2'(bit_index))];
      end
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (issuable[slot][bit_index]) begin
          issue_bit[slot] = 4'(bit_index);
        end
      end
    end
  end

  assign lose_accept = expiry_valid && expiry_ready && expiry.lose;
  assign lose_answered = result_valid && (result.op == OP_LOSE) && (lose_pending != 3'd0);

  // Take an expiry when idle, or a second NACK's beside one in progress
  // A recovery that can start goes first, so an entry that a group can rebuild is not requested. The queue's room
  // does not yet count a NACK pushed in this cycle, so the next expiry waits a cycle. A second NACK is taken only
  // while the queue has room for both. An expiry taken while the queue is full sends nothing, unless the scanner has
  // already marked some of its entries requested, in which case it waits for room.
  assign idle = (busy == 2'b00) && !losing;
  assign expiry_ready = !hold && !nack_valid
                        && (idle ? (expiry.lose ? loss_ready
                                                : (queue_room || (!expiry.pid_marked && (expiry.marked == 16'd0))))
                                 : (!losing && (busy != 2'b11) && !expiry.lose && queue_room_pair));
  assign accept = expiry_valid && expiry_ready && !expiry.lose;
  assign target = idle ? older : !older;

  // Count lose operations in flight
  // The loss reporter counts them as queued, so that its reserve holds while their results are in the table's pipeline.
  // A result that arrives after a reset of the builder alone leaves the count at zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lose_pending <= '0;
    end else begin
      lose_pending <= lose_pending + 3'(lose_accept) - 3'(lose_answered);
    end
  end

  // Send a lose to the table's operation path
  assign op_valid = losing;
  always_comb begin
    op = '0;
    op.op = OP_LOSE;
    op.seq = lose_seq;
  end

  // Choose the next mark: the older NACK's, then the newer one's
  // A NACK marks its expired entry first, and the entries named in its mask once that entry's result is known.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      wants_pid[slot] = busy[slot] && !pid_issued[slot] && room[pid[slot][1:0]];
      wants_mask[slot] = busy[slot] && pid_issued[slot] && pid_known[slot] && pid_done[slot]
                         && (issuable[slot] != 16'd0);
    end
    chosen = (wants_pid[older] || wants_mask[older]) ? older : !older;
    push = wants_pid[chosen] || wants_mask[chosen];
    push_seq = wants_pid[chosen] ? pid[chosen] : pid[chosen] + 16'd1 + 16'(issue_bit[chosen]);
    push_tag.slot = chosen;
    push_tag.mask = !wants_pid[chosen];
    push_tag.index = issue_bit[chosen];
  end

  assign answered = mark_result.tag;

  // Find the first entry that the scanner marked, which leads the NACK when its expired entry is no longer missing
  always_comb begin
    first_marked = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (changed[older][bit_index]) begin
        first_marked = 4'(bit_index);
      end
    end
  end

  // The older NACK is done once its expired entry has no NACK to send or every named entry has answered
  // A pid that is no longer missing sends nothing and changes no other entry.
  assign complete = busy[older] && pid_known[older]
                    && (!pid_done[older] || ((to_issue[older] == 16'd0) && (awaiting[older] == 16'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      pid_issued <= '0;
      pid_known <= '0;
      pid_done <= '0;
      older <= 1'b0;
      losing <= 1'b0;
      mark_valid <= 1'b0;
      nack_valid <= 1'b0;
      nack <= '0;
      for (int slot = 0; slot < 2; slot++) begin
        to_issue[slot] <= '0;
        awaiting[slot] <= '0;
        changed[slot] <= '0;
      end
    end else begin
      nack_valid <= 1'b0;

      // load the expiry into each free slot in every cycle, since only its acceptance, which comes late, takes it
      for (int slot = 0; slot < 2; slot++) begin
        if (!busy[slot]) begin
          pid[slot] <= expiry.seq;
          to_issue[slot] <= expiry.mask & ~expiry.marked;
          awaiting[slot] <= '0;
          changed[slot] <= expiry.mask & expiry.marked;
          pid_issued[slot] <= expiry.pid_marked;
          pid_known[slot] <= expiry.pid_marked;
          pid_done[slot] <= expiry.pid_marked;
        end
      end
      if (accept) begin
        busy[target] <= !idle || queue_room;
      end

      // the table's lose result goes straight to the loss reporter
      if (idle) begin
        lose_seq <= expiry.seq;
      end
      if (expiry_valid && expiry_ready && expiry.lose) begin
        losing <= 1'b1;
      end else if (losing && op_ready) begin
        losing <= 1'b0;
      end

      // push one mark a cycle
      mark_valid <= push;
      if (push) begin
        mark.seq <= push_seq;
        mark.named <= push_tag.mask;
        mark.tag <= push_tag;
        if (push_tag.mask) begin
          to_issue[push_tag.slot][push_tag.index] <= 1'b0;
          awaiting[push_tag.slot][push_tag.index] <= 1'b1;
        end else begin
          pid_issued[push_tag.slot] <= 1'b1;
        end
      end

      // collect each result by its tag
      if (mark_result_valid) begin
        if (answered.mask) begin
          awaiting[answered.slot][answered.index] <= 1'b0;
          changed[answered.slot][answered.index] <= mark_result.done;
        end else begin
          pid_known[answered.slot] <= 1'b1;
          pid_done[answered.slot] <= mark_result.done;
        end
      end

      // send the older NACK and hand its place to the newer one
      if (complete) begin
        busy[older] <= 1'b0;
        older <= !older;
        if (pid_done[older]) begin
          nack_valid <= 1'b1;
          nack.pid <= pid[older];
          nack.blp <= changed[older];
        end else if (changed[older] != 16'd0) begin
          nack_valid <= 1'b1;
          nack.pid <= pid[older] + 16'd1 + 16'(first_marked);
          nack.blp <= changed[older] >> (5'(first_marked) + 5'd1);
        end
      end
    end
  end

endmodule
