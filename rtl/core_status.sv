// Counters and status
module core_status
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ctrl_rst_n,
  input  logic scan_en,
  input  logic [15:0] count_event,
  input  logic [15:0] count_event_second,
  input  logic [1:0] command_toggle,
  output logic restart_estimator,
  input  logic initializing,
  input  logic matrix_known,
  input  logic [7:0] matrix_l,
  input  logic [7:0] matrix_d,
  input  logic [7:0] requested_l,
  input  logic [7:0] requested_d,
  input  logic [19:0] rtt_estimate,
  input  logic [15:0] loss_estimate,
  input  logic [15:0] window_head,
  output logic [4:0][31:0] status_word,
  output logic [15:0][31:0] counter_word
);

  logic [1:0] command_copy;
  logic clear_counters;
  logic [15:0] counter_enable;
  logic [15:0] counter_clk;

  // Detect command toggles
  // The copy is reset by either domain's reset, together with the toggle, so that a
  // reset of one side alone neither repeats nor loses a command.
  always_ff @(posedge clk) begin
    if (!rst_n || !ctrl_rst_n) begin
      command_copy <= '0;
      clear_counters <= 1'b0;
      restart_estimator <= 1'b0;
    end else begin
      command_copy <= command_toggle;
      clear_counters <= command_toggle[0] ^ command_copy[0];
      restart_estimator <= command_toggle[1] ^ command_copy[1];
    end
  end

  // Count events behind one clock gate per counter
  // Two units can report the same event in one cycle, so a counter adds up to two.
  assign counter_enable = count_event | count_event_second | {16{clear_counters || !rst_n}};

  for (genvar i = 0; i < 16; i++) begin : g_counter
    logic [31:0] count;

    clock_gate u_counter_gate (
      .clk(clk),
      .enable(counter_enable[i]),
      .scan_en(scan_en),
      .gated_clk(counter_clk[i])
    );

    always_ff @(posedge counter_clk[i]) begin
      if (!rst_n || clear_counters) begin
        count <= '0;
      end else begin
        count <= count + {30'd0, count_event[i] & count_event_second[i], count_event[i] ^ count_event_second[i]};
      end
    end

    assign counter_word[i] = count;
  end

  // Register the status words, reading 0 while the core initializes
  always_ff @(posedge clk) begin
    status_word[0] <= {8'd0, matrix_d, matrix_l, 6'd0, matrix_known, 1'b0};
    status_word[1] <= {16'd0, requested_d, requested_l};
    status_word[2] <= {12'd0, rtt_estimate};
    status_word[3] <= {16'd0, loss_estimate};
    status_word[4] <= {16'd0, window_head};
    if (initializing) begin
      status_word[0] <= 32'd1;
      status_word[1] <= '0;
      status_word[3] <= '0;
      status_word[4] <= '0;
    end
  end

endmodule
