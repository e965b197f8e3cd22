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
  output logic nack_valid,
  output nack_req_t nack,
  output logic [2:0] lose_pending
);

  // Two NACKs are built at once. The newer one's operations go to the table while the older one waits for its
  // results, and each result is matched to its operation by a tag kept in issue order.
  localparam int TAGS = 8;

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
  logic [3:0] issue_bit [2];
  logic older;
  logic losing;
  logic [15:0] lose_seq;

  tag_t tags [TAGS];
  logic [2:0] tag_write;
  logic [2:0] tag_read;
  logic [3:0] tag_count;
  tag_t tag_issued;
  tag_t tag_answered;
  logic tag_push;
  logic tag_pop;

  logic idle;
  logic accept;
  logic target;
  logic builder_result;
  logic lose_accept;
  logic lose_answered;
  logic complete;

  // Pick the lowest bit still to issue in each NACK
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      issue_bit[slot] = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (to_issue[slot][bit_index]) begin
          issue_bit[slot] = 4'(bit_index);
        end
      end
    end
  end

  // Collect only NACK results. A lose is not waited for, so its result can arrive while a later NACK waits for its own.
  assign builder_result = result_valid && (result.op == OP_NACK);
  assign lose_accept = expiry_valid && expiry_ready && expiry.lose;
  assign lose_answered = result_valid && (result.op == OP_LOSE) && (lose_pending != 3'd0);

  // Take an expiry when idle, or a second NACK's beside one in progress
  // A recovery that can start goes first, so an entry that a group can rebuild is not requested. The queue's room
  // does not yet count a NACK pushed in this cycle, so the next expiry waits a cycle. A second NACK is taken only
  // while the queue has room for both.
  assign idle = (busy == 2'b00) && !losing;
  assign expiry_ready = !hold && !nack_valid
                        && (idle ? (!expiry.lose || loss_ready)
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

  // Request the next operation: a lose, then the older NACK's, then the newer one's
  // A NACK marks its expired entry first, and the entries named in its mask once that entry's result is known.
  always_comb begin
    logic [1:0] wants_pid;
    logic [1:0] wants_mask;
    logic chosen;
    for (int slot = 0; slot < 2; slot++) begin
      wants_pid[slot] = busy[slot] && !pid_issued[slot];
      wants_mask[slot] = busy[slot] && pid_issued[slot] && pid_known[slot] && pid_done[slot]
                         && (to_issue[slot] != 16'd0);
    end
    chosen = (wants_pid[older] || wants_mask[older]) ? older : !older;
    op_valid = 1'b0;
    op = '0;
    tag_issued = '0;
    if (losing) begin
      op_valid = 1'b1;
      op.op = OP_LOSE;
      op.seq = lose_seq;
    end else if (tag_count != 4'(TAGS)) begin
      op_valid = wants_pid[chosen] || wants_mask[chosen];
      op.op = OP_NACK;
      op.seq = wants_pid[chosen] ? pid[chosen] : pid[chosen] + 16'd1 + 16'(issue_bit[chosen]);
      op.named = !wants_pid[chosen];
      tag_issued.slot = chosen;
      tag_issued.mask = !wants_pid[chosen];
      tag_issued.index = issue_bit[chosen];
    end
  end

  assign tag_push = op_ready && !losing;
  assign tag_pop = builder_result && (tag_count != 4'd0);
  assign tag_answered = tags[tag_read];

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
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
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
          to_issue[slot] <= expiry.mask;
          awaiting[slot] <= '0;
          changed[slot] <= '0;
          pid_issued[slot] <= 1'b0;
          pid_known[slot] <= 1'b0;
          pid_done[slot] <= 1'b0;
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

      // mark each operation issued
      if (tag_push) begin
        tags[tag_write] <= tag_issued;
        tag_write <= tag_write + 3'd1;
        if (tag_issued.mask) begin
          to_issue[tag_issued.slot][tag_issued.index] <= 1'b0;
          awaiting[tag_issued.slot][tag_issued.index] <= 1'b1;
        end else begin
          pid_issued[tag_issued.slot] <= 1'b1;
        end
      end

      // collect each result in issue order
      if (tag_pop) begin
        tag_read <= tag_read + 3'd1;
        if (tag_answered.mask) begin
          awaiting[tag_answered.slot][tag_answered.index] <= 1'b0;
          changed[tag_answered.slot][tag_answered.index] <= result.outcome == OUTCOME_DONE;
        end else begin
          pid_known[tag_answered.slot] <= 1'b1;
          pid_done[tag_answered.slot] <= result.outcome == OUTCOME_DONE;
        end
      end
      tag_count <= tag_count + 4'(tag_push) - 4'(tag_pop);

      // send the older NACK and hand its place to the newer one
      if (complete) begin
        busy[older] <= 1'b0;
        older <= !older;
        if (pid_done[older]) begin
          nack_valid <= 1'b1;
          nack.pid <= pid[older];
          nack.blp <= changed[older];
        end
      end
    end
  end

endmodule
