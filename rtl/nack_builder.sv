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

  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_LOSE,
    BUILD_PID,
    BUILD_PID_WAIT,
    BUILD_MASK,
    BUILD_MASK_WAIT
  } build_state_t;

  build_state_t state;
  logic [15:0] pid;
  logic [15:0] to_issue;
  logic [15:0] awaiting;
  logic [15:0] changed;
  logic [3:0] issue_bit;
  logic [3:0] await_bit;
  logic builder_result;
  logic lose_accept;
  logic lose_answered;

  // Pick the lowest bit still to issue and the lowest result awaited
  always_comb begin
    issue_bit = '0;
    await_bit = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (to_issue[bit_index]) begin
        issue_bit = 4'(bit_index);
      end
      if (awaiting[bit_index]) begin
        await_bit = 4'(bit_index);
      end
    end
  end

  // Collect only NACK results. A lose is not waited for, so its result can arrive while a later NACK waits for its own.
  assign builder_result = result_valid && (result.op == OP_NACK);
  assign lose_accept = expiry_valid && expiry_ready && expiry.lose;
  assign lose_answered = result_valid && (result.op == OP_LOSE) && (lose_pending != 3'd0);
  // A recovery that can start goes first, so an entry that a group can rebuild is not requested.
  // The queue's room does not yet count a NACK pushed in this cycle, so the next expiry waits a cycle. The room seen
  // then can only grow until that expiry's own NACK is pushed.
  assign expiry_ready = (state == BUILD_IDLE) && !hold && (!expiry.lose || loss_ready) && !nack_valid;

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

  // Request the operation of the current step
  always_comb begin
    op_valid = 1'b0;
    op = '0;
    case (state)
      BUILD_LOSE: begin
        op_valid = 1'b1;
        op.op = OP_LOSE;
        op.seq = pid;
      end
      BUILD_PID: begin
        op_valid = 1'b1;
        op.op = OP_NACK;
        op.seq = pid;
      end
      BUILD_MASK: begin
        op_valid = to_issue != 16'd0;
        op.op = OP_NACK;
        op.seq = pid + 16'd1 + 16'(issue_bit);
        op.named = 1'b1;
      end
      default: begin
        op_valid = 1'b0;
      end
    endcase
  end

  // Mark the expired entry first, then the entries named in its mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BUILD_IDLE;
      pid <= '0;
      to_issue <= '0;
      awaiting <= '0;
      changed <= '0;
      nack_valid <= 1'b0;
      nack <= '0;
    end else begin
      nack_valid <= 1'b0;
      case (state)
        // load the expiry in every idle cycle, since only its acceptance, which comes late, leaves idle
        BUILD_IDLE: begin
          pid <= expiry.seq;
          to_issue <= expiry.mask;
          awaiting <= '0;
          changed <= '0;
          if (expiry_valid && expiry_ready) begin
            if (expiry.lose) begin
              state <= BUILD_LOSE;
            end else if (queue_room) begin
              state <= BUILD_PID;
            end
          end
        end

        // the table's lose result goes straight to the loss reporter
        BUILD_LOSE: begin
          if (op_ready) begin
            state <= BUILD_IDLE;
          end
        end

        BUILD_PID: begin
          if (op_ready) begin
            state <= BUILD_PID_WAIT;
          end
        end

        // a pid that is no longer missing sends nothing and changes no other entry
        BUILD_PID_WAIT: begin
          if (builder_result) begin
            if (result.outcome != OUTCOME_DONE) begin
              state <= BUILD_IDLE;
            end else if (to_issue == 16'd0) begin
              nack_valid <= 1'b1;
              nack.pid <= pid;
              nack.blp <= '0;
              state <= BUILD_IDLE;
            end else begin
              state <= BUILD_MASK;
            end
          end
        end

        BUILD_MASK: begin
          if (op_ready) begin
            to_issue[issue_bit] <= 1'b0;
            awaiting[issue_bit] <= 1'b1;
            if (to_issue == (16'd1 << issue_bit)) begin
              state <= BUILD_MASK_WAIT;
            end
          end
        end

        BUILD_MASK_WAIT: begin
          if (awaiting == 16'd0) begin
            nack_valid <= 1'b1;
            nack.pid <= pid;
            nack.blp <= changed;
            state <= BUILD_IDLE;
          end
        end

        default: begin
          state <= BUILD_IDLE;
        end
      endcase

      // collect the mask results in issue order
      if (builder_result && ((state == BUILD_MASK) || (state == BUILD_MASK_WAIT)) && (awaiting != 16'd0)) begin
        awaiting[await_bit] <= 1'b0;
        changed[await_bit] <= result.outcome == OUTCOME_DONE;
      end
    end
  end

endmodule
