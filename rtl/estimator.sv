// Loss and round-trip estimator
module estimator
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  config_t cfg,
  input  logic restart,
  input  logic rtt_sample_valid,
  input  logic [19:0] rtt_sample,
  input  logic held_valid,
  input  logic [19:0] held_interval,
  input  logic advance_valid,
  input  logic [15:0] advance_passed,
  input  logic [15:0] advance_missed,
  input  logic matrix_known,
  input  logic [4:0] matrix_columns,
  input  logic [4:0] matrix_rows,
  input  logic [15:0] window_head,
  output logic [19:0] deadline_interval,
  output logic status_matrix_known,
  output logic [7:0] status_columns,
  output logic [7:0] status_rows,
  output logic [15:0] status_requested,
  output logic [19:0] status_rtt,
  output logic [15:0] status_loss,
  output logic [15:0] status_head
);

  localparam logic [19:0] INTERVAL_LIMIT = 20'hfffff;

  // estimates
  logic [19:0] rtt_estimate;
  logic [15:0] loss_estimate;
  logic [19:0] held;
  logic [16:0] passed_count;
  logic [16:0] missed_count;

  // registered inputs and filter steps
  logic sample_valid;
  logic tracking;
  logic [19:0] sample_limited;
  logic signed [20:0] rtt_difference;
  logic window_due;
  logic window_valid;
  logic [15:0] window_missed;
  logic signed [16:0] loss_difference;
  logic loss_valid;
  logic [23:0] scaled_rtt;
  logic [19:0] scaled_limited;
  logic [19:0] interval;


  // Raise a sample below the floor to the floor
  assign sample_limited = (rtt_sample < cfg.rtt_floor) ? cfg.rtt_floor : rtt_sample;

  // Take the difference of each sample to its estimate
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      sample_valid <= 1'b0;
      loss_valid <= 1'b0;
    end else begin
      sample_valid <= rtt_sample_valid;
      loss_valid <= window_valid;
    end
    rtt_difference <= $signed(21'(sample_limited) - 21'(rtt_estimate));
    loss_difference <= $signed(17'(window_missed) - 17'(loss_estimate));
  end

  // Move each estimate an eighth of the way to its sample, rounding down. Until the head first moves after a
  // reset, the estimate follows RTT_INITIAL, so that a value written before any traffic applies from the start.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      tracking <= !rst_n;
      rtt_estimate <= cfg.rtt_initial;
      loss_estimate <= '0;
      held <= '0;
    end else begin
      if (advance_valid || sample_valid) begin
        tracking <= 1'b0;
      end
      if (sample_valid) begin
        held <= '0;
        rtt_estimate <= 20'($signed(21'(rtt_estimate)) + (rtt_difference >>> 3));
      end else begin
        if (tracking) begin
          rtt_estimate <= cfg.rtt_initial;
        end
        if (held_valid && (held_interval > held)) begin
          held <= held_interval;
        end
      end
      if (loss_valid) begin
        loss_estimate <= 16'($signed(17'(loss_estimate)) + (loss_difference >>> 3));
      end
    end
  end

  // Count numbers passed and missed, and close a window once enough have passed
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      passed_count <= '0;
      missed_count <= '0;
      window_due <= 1'b0;
      window_valid <= 1'b0;
      window_missed <= '0;
    end else begin
      logic [16:0] passed_next;
      logic [16:0] missed_next;
      passed_next = passed_count;
      missed_next = missed_count;
      window_valid <= 1'b0;
      if (window_due) begin
        window_valid <= 1'b1;
        window_missed <= (missed_count > 17'hffff) ? 16'hffff : 16'(missed_count);
        passed_next = (passed_count >= 17'(2 * 32'(cfg.loss_window))) ? 17'd0 : (passed_count - 17'(cfg.loss_window));
        missed_next = '0;
      end
      if (advance_valid) begin
        passed_next = ((passed_next + 17'(advance_passed)) > 17'hffff) ? 17'hffff : (passed_next + 17'(advance_passed));
        missed_next = ((missed_next + 17'(advance_missed)) > 17'hffff) ? 17'hffff : (missed_next + 17'(advance_missed));
      end
      passed_count <= passed_next;
      missed_count <= missed_next;
      window_due <= !window_due && (cfg.loss_window != 16'd0) && (passed_count >= 17'(cfg.loss_window));
    end
  end

  // Deadline interval: the largest of the floor, the scaled estimate and the held interval
  always_ff @(posedge clk) begin
    scaled_rtt <= 24'(rtt_estimate) * 24'(cfg.rtt_factor);
  end

  assign scaled_limited = (scaled_rtt > 24'(INTERVAL_LIMIT)) ? INTERVAL_LIMIT : 20'(scaled_rtt);

  always_comb begin
    interval = cfg.rtt_floor;
    if (scaled_limited > interval) begin
      interval = scaled_limited;
    end
    if (held > interval) begin
      interval = held;
    end
  end

  // Register the interval and the status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deadline_interval <= cfg.rtt_floor;
      status_matrix_known <= 1'b0;
      status_columns <= '0;
      status_rows <= '0;
      status_requested <= cfg.matrix_level_0;
      status_rtt <= cfg.rtt_initial;
      status_loss <= '0;
      status_head <= '0;
    end else begin
      deadline_interval <= interval;
      status_matrix_known <= matrix_known;
      status_columns <= 8'(matrix_columns);
      status_rows <= 8'(matrix_rows);
      status_rtt <= rtt_estimate;
      status_loss <= loss_estimate;
      status_head <= window_head;
      if (loss_estimate >= cfg.loss_threshold_3) begin
        status_requested <= cfg.matrix_level_3;
      end else if (loss_estimate >= cfg.loss_threshold_2) begin
        status_requested <= cfg.matrix_level_2;
      end else if (loss_estimate >= cfg.loss_threshold_1) begin
        status_requested <= cfg.matrix_level_1;
      end else begin
        status_requested <= cfg.matrix_level_0;
      end
    end
  end

endmodule
