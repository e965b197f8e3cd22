// Loss marker reporting
module loss_reporter
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic result_valid,
  input  seq_result_t result,
  input  logic sweep_lost_valid,
  input  logic [15:0] sweep_lost_seq,
  input  logic skipped_valid,
  output logic skipped_ready,
  input  loss_marker_t skipped,
  input  logic [2:0] lose_pending,
  output logic loss_ready,
  output logic marker_valid,
  input  logic marker_ready,
  output loss_marker_t marker,
  output logic lost_valid,
  output logic [15:0] lost_seq,
  input  logic lost_taken,
  output logic lost_pulse
);

  localparam int DEPTH = 16;
  // Sources that can wait see room up to READY_LEVEL entries, counting the NACK builder's lose operations that are still
  // on their way as held. Up to nine of their declarations can still arrive after the last cycle with room (pushes in
  // that cycle and in the three cycles of the table's pipeline, and the lose operation accepted in that cycle), which
  // leaves three entries for declarations that cannot wait.
  localparam int READY_LEVEL = 4;
  localparam logic [2:0] HOLD_CYCLES = 3'd7;
  // Send a run once its first number has waited 256 cycles (4 ticks), about 128 declarations at the builder's rate of
  // one every 2 cycles. The two markers ahead of it and its own can each wait behind a recovered packet of 128 beats,
  // about 171 cycles at three beats in four free cycles, so a marker leaves within about 3 x 171 + 256 = 769 cycles
  // (12 ticks) of its first declaration, inside the 16 ticks allowed.
  localparam int AGE_BITS = 9;

  // declarations waiting for the coalescer
  loss_marker_t queue [DEPTH];
  loss_marker_t queue_entry;
  loss_marker_t queue_second;
  logic [4:0] queue_count;
  logic [3:0] queue_read;
  logic [3:0] queue_write;
  logic [3:0] queue_next;
  logic push_result;
  logic push_sweep;
  logic push_skipped;
  logic push_any;
  logic push_two;
  logic pop;
  loss_marker_t head;
  loss_marker_t head_stay;
  loss_marker_t head_advance;

  // run being coalesced
  logic run_valid;
  loss_marker_t run;
  logic [2:0] run_idle;
  logic [AGE_BITS-1:0] run_age;
  logic run_aged;
  // first number after the run, and the count that it can still take, kept so that no sum is on the pop path
  logic [15:0] run_end;
  logic [11:0] run_room;
  logic fits;
  logic sendable;
  logic extend;
  logic flush;

  // numbers still to count
  logic [16:0] lost_pending;

  // Queue each declaration, the table's result first and the sweep's second
  assign push_result = result_valid && result.lost;
  assign push_sweep = sweep_lost_valid;
  assign loss_ready = (queue_count + 5'(lose_pending)) <= 5'(READY_LEVEL);
  assign skipped_ready = !push_result && !push_sweep && loss_ready;
  assign push_skipped = skipped_valid && skipped_ready;
  assign push_any = push_result || push_sweep || push_skipped;
  assign push_two = push_result && push_sweep;
  assign queue_next = queue_write + 4'd1;

  always_comb begin
    queue_entry.seq = skipped.seq;
    queue_entry.count = skipped.count;
    if (push_result) begin
      queue_entry.seq = result.lost_seq;
      queue_entry.count = 11'd1;
    end else if (push_sweep) begin
      queue_entry.seq = sweep_lost_seq;
      queue_entry.count = 11'd1;
    end
    queue_second.seq = sweep_lost_seq;
    queue_second.count = 11'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      queue_count <= queue_count + 5'(push_any) + 5'(push_two) - 5'(pop);
      queue_write <= queue_write + 4'(push_any) + 4'(push_two);
      if (pop) begin
        queue_read <= queue_read + 4'd1;
      end
    end
    if (push_any) begin
      queue[queue_write] <= queue_entry;
    end
    if (push_two) begin
      queue[queue_next] <= queue_second;
    end
  end

  // Hold the oldest declaration in flops, as the queue entry that the read pointer will point at with this cycle's
  // write: the same entry if it stays, else the next, chosen last because the pop comes late
  always_comb begin
    logic [3:0] after;
    after = queue_read + 4'd1;
    head_stay = head;
    head_advance = queue[after];
    if (push_any && (queue_write == queue_read)) begin
      head_stay = queue_entry;
    end
    if (push_any && (queue_write == after)) begin
      head_advance = queue_entry;
    end
    if (push_two && (queue_next == after)) begin
      head_advance = queue_second;
    end
  end

  always_ff @(posedge clk) begin
    head <= pop ? head_advance : head_stay;
  end

`ifndef SYNTHESIS
  // Check that the queue never overflows, since a lost entry would leave its numbers unnamed
  always @(posedge clk) begin
    if (rst_n) begin
      assert (32'(queue_count) + 32'(push_any) + 32'(push_two) - 32'(pop) <= DEPTH)
        else $error("%m: loss queue overflow at %t", $time);
    end
  end
`endif

  // Send the run as a marker once it is old enough or the next declaration does not follow it, else extend it
  assign fits = (queue_count != 5'd0) && (head.seq == run_end) && (12'(head.count) <= run_room);
  assign sendable = !marker_valid || marker_ready;
  assign run_aged = run_age[AGE_BITS-1];
  assign flush = run_valid && sendable
                 && (run_aged || (!fits && ((queue_count != 5'd0) || (run_idle == HOLD_CYCLES))));
  assign extend = run_valid && fits && !flush;
  assign pop = (queue_count != 5'd0) && (extend || !run_valid || flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run <= '0;
      run_end <= '0;
      run_room <= 12'd2047;
      run_idle <= '0;
      run_age <= '0;
      marker_valid <= 1'b0;
      marker <= '0;
    end else begin
      if (marker_valid && marker_ready) begin
        marker_valid <= 1'b0;
      end
      if (flush) begin
        marker_valid <= 1'b1;
        marker <= run;
        run_valid <= 1'b0;
      end
      if (pop) begin
        run_valid <= 1'b1;
        run_idle <= '0;
        run_end <= head.seq + 16'(head.count);
        if (extend) begin
          run.count <= run.count + head.count;
          run_room <= run_room - 12'(head.count);
        end else begin
          run <= head;
          run_room <= 12'd2047 - 12'(head.count);
        end
      end else if (run_valid && (run_idle != HOLD_CYCLES)) begin
        run_idle <= run_idle + 3'd1;
      end
      if (pop && !extend) begin
        run_age <= '0;
      end else if (!run_aged) begin
        run_age <= run_age + AGE_BITS'(1);
      end
    end
  end

  // Count every lost number, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_pending <= '0;
      lost_pulse <= 1'b0;
    end else begin
      lost_pending <= lost_pending + 17'(push_result) + 17'(push_sweep) + (push_skipped ? 17'(skipped.count) : 17'd0)
                      - 17'(lost_pending != 17'd0);
      lost_pulse <= lost_pending != 17'd0;
    end
  end

  // Offer single lost numbers for their groups to be released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
      lost_seq <= '0;
    end else begin
      if (lost_taken) begin
        lost_valid <= 1'b0;
      end
      if ((push_result || push_sweep) && (!lost_valid || lost_taken)) begin
        lost_valid <= 1'b1;
        lost_seq <= push_result ? result.lost_seq : sweep_lost_seq;
      end
    end
  end

endmodule
