// Egress
module egress
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic beat0_valid,
  input  egress_beat_t beat0,
  input  logic beat1_valid,
  output logic beat1_ready,
  input  egress_beat_t beat1,
  input  logic marker_valid,
  output logic marker_ready,
  input  loss_marker_t marker,
  output logic end_valid,
  output egress_end_t end_report,
  output logic truncated_event,
  output logic [127:0] m_axis_tdata,
  output logic [15:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tid,
  output logic [18:0] m_axis_tuser,
  output logic m_axis_tvalid,
  input  logic m_axis_tready
);

  localparam int SKID_DEPTH = 8;

  // tid 0 skid buffer entry
  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
    logic err;
    logic lost;
    logic recovered;
    logic [15:0] seq;
  } skid_entry_t;

  // tid 0 skid buffer
  skid_entry_t skid_entry [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_clock;
  logic [3:0] skid_write;
  logic [3:0] skid_read;
  logic [3:0] skid_count;
  logic skid_room;
  logic skid_push;
  logic skid_pop;
  skid_entry_t push_entry;
  skid_entry_t skid_head;

  // tid 0 packet state
  logic in_packet;
  logic dropping;
  logic close_pending;
  logic [15:0] close_seq;
  logic beat0_first;
  logic beat0_allowed;
  logic beat0_accept;
  logic close_push;
  logic truncate_now;

  // recovered beats
  egress_beat_t recovered_entry [2];
  logic [1:0] recovered_clock;
  logic [1:0] recovered_write;
  logic [1:0] recovered_read;
  logic [1:0] recovered_count;
  logic [1:0] recovered_count_next;
  logic recovered_push;
  logic recovered_pop;
  egress_beat_t recovered_head;

  // loss markers
  logic marker_full;
  loss_marker_t marker_held;
  logic marker_push;
  logic marker_pop;

  // output selection
  logic [1:0] reset_close;
  logic tid1_in_packet;
  logic output_load;
  logic send_reset0;
  logic send_reset1;
  logic send_tid0;
  logic send_direct;
  logic beat0_direct;
  logic send_marker;
  logic send_recovered;
  logic send_any;
  logic output_clock;

  // Accept a tid 0 beat while it fits, after any closing beat that is owed
  assign skid_room = (skid_count != 4'(SKID_DEPTH)) || skid_pop;
  assign beat0_first = !in_packet;
  assign beat0_allowed = beat0_valid && !close_pending && (beat0_first || !dropping);
  assign close_push = close_pending && skid_room;
  assign beat0_accept = beat0_allowed && (skid_room || send_direct);
  assign truncate_now = beat0_valid && !beat0_first && !dropping && !beat0_accept;
  assign skid_push = (beat0_accept && !send_direct) || close_push;

  always_comb begin
    if (close_pending) begin
      push_entry.data = '0;
      push_entry.keep = '0;
      push_entry.last = 1'b1;
      push_entry.err = 1'b1;
      push_entry.lost = 1'b0;
      push_entry.recovered = 1'b0;
      push_entry.seq = close_seq;
    end else begin
      push_entry.data = beat0.data;
      push_entry.keep = beat0.keep;
      push_entry.last = beat0.last;
      push_entry.err = beat0.err;
      push_entry.lost = beat0.lost;
      push_entry.recovered = beat0.recovered;
      push_entry.seq = beat0.seq;
    end
  end

  // Drop the rest of a packet that did not fit, and owe a closing beat if part of it went out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (beat0_valid) begin
        in_packet <= !beat0.last;
        dropping <= !beat0.last && !beat0_accept;
      end
      if (truncate_now) begin
        close_pending <= 1'b1;
      end else if (close_push) begin
        close_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (truncate_now) begin
      close_seq <= beat0.seq;
    end
  end

  // Report every tid 0 packet at its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      truncated_event <= 1'b0;
    end else begin
      end_valid <= beat0_valid && beat0.last;
      truncated_event <= beat0_valid && beat0.last && !beat0_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_valid && beat0.last) begin
      end_report.seq <= beat0.seq;
      end_report.good <= !beat0.err;
      end_report.delivered <= beat0_accept;
    end
  end

  // Store tid 0 beats
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    skid_entry_t entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(skid_push && (skid_write[2:0] == 3'(i))),
      .scan_en(scan_en),
      .gated_clk(skid_clock[i])
    );

    always_ff @(posedge skid_clock[i]) begin
      entry <= push_entry;
    end

    assign skid_entry[i] = entry;
  end

  assign skid_head = skid_entry[skid_read[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      skid_count <= skid_count + 4'(skid_push) - 4'(skid_pop);
      if (skid_push) begin
        skid_write <= skid_write + 4'd1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 4'd1;
      end
    end
  end

  // Buffer recovered beats behind a registered ready
  assign recovered_push = beat1_valid && beat1_ready;
  assign recovered_count = recovered_write - recovered_read;
  assign recovered_count_next = recovered_count + 2'(recovered_push) - 2'(recovered_pop);
  assign recovered_head = recovered_entry[recovered_read[0]];

  for (genvar i = 0; i < 2; i++) begin : g_recovered
    egress_beat_t entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(recovered_push && (recovered_write[0] == 1'(i))),
      .scan_en(scan_en),
      .gated_clk(recovered_clock[i])
    );

    always_ff @(posedge recovered_clock[i]) begin
      entry <= beat1;
    end

    assign recovered_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recovered_write <= '0;
      recovered_read <= '0;
      beat1_ready <= 1'b0;
    end else begin
      if (recovered_push) begin
        recovered_write <= recovered_write + 2'd1;
      end
      if (recovered_pop) begin
        recovered_read <= recovered_read + 2'd1;
      end
      beat1_ready <= recovered_count_next != 2'd2;
    end
  end

  // Hold one loss marker
  assign marker_push = marker_valid && marker_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_full <= 1'b0;
      marker_ready <= 1'b0;
    end else begin
      marker_full <= marker_push || (marker_full && !marker_pop);
      marker_ready <= !marker_push && (!marker_full || marker_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (marker_push) begin
      marker_held <= marker;
    end
  end

  // Choose the next beat, closing beats after reset first, then tid 0, then tid 1
  assign output_load = !m_axis_tvalid || m_axis_tready;
  assign send_reset0 = reset_close[0];
  assign send_reset1 = !reset_close[0] && reset_close[1];
  assign send_tid0 = (reset_close == 2'b00) && (skid_count != 4'd0);

  // Pass a tid 0 beat straight to the port register while the buffer is empty, so that a stall finds all eight
  // entries free
  assign beat0_direct = (reset_close == 2'b00) && (skid_count == 4'd0) && beat0_allowed;
  assign send_direct = output_load && beat0_direct;
  assign send_marker = (reset_close == 2'b00) && (skid_count == 4'd0) && !beat0_allowed && marker_full
                       && !tid1_in_packet;
  assign send_recovered = (reset_close == 2'b00) && (skid_count == 4'd0) && !beat0_allowed && !send_marker
                          && (recovered_count != 2'd0);
  assign send_any = send_reset0 || send_reset1 || send_tid0 || send_direct || send_marker || send_recovered;
  assign skid_pop = output_load && send_tid0;
  assign marker_pop = output_load && send_marker;
  assign recovered_pop = output_load && send_recovered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_close <= 2'b11;
      tid1_in_packet <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else if (output_load) begin
      if (send_reset0) begin
        reset_close[0] <= 1'b0;
      end
      if (send_reset1) begin
        reset_close[1] <= 1'b0;
      end
      if (send_recovered) begin
        tid1_in_packet <= !recovered_head.last;
      end
      m_axis_tvalid <= send_any;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load && send_any),
    .scan_en(scan_en),
    .gated_clk(output_clock)
  );

  // Select the beat without the port's ready, which reaches these flops only through their clock gate
  always_ff @(posedge output_clock) begin
    if (send_tid0) begin
      m_axis_tdata <= skid_head.data;
      m_axis_tkeep <= skid_head.keep;
      m_axis_tlast <= skid_head.last;
      m_axis_tid <= 1'b0;
      m_axis_tuser <= {skid_head.err, skid_head.lost, skid_head.recovered, skid_head.seq};
    end else if (beat0_direct) begin
      m_axis_tdata <= beat0.data;
      m_axis_tkeep <= beat0.keep;
      m_axis_tlast <= beat0.last;
      m_axis_tid <= 1'b0;
      m_axis_tuser <= {beat0.err, beat0.lost, beat0.recovered, beat0.seq};
    end else if (send_marker) begin
      m_axis_tdata <= {117'd0, marker_held.count};
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b1;
      m_axis_tid <= 1'b1;
      m_axis_tuser <= {2'b01, 1'b0, marker_held.seq};
    end else if (send_recovered) begin
      m_axis_tdata <= recovered_head.data;
      m_axis_tkeep <= recovered_head.keep;
      m_axis_tlast <= recovered_head.last;
      m_axis_tid <= 1'b1;
      // The recovered buffer holds only recovered beats, so its lost and recovered flags are constants. Taking the
      // constants here leaves no constant flag flop for synthesis to remove under the output flops.
      m_axis_tuser <= {recovered_head.err, 2'b01, recovered_head.seq};
    end else begin
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b1;
      m_axis_tid <= send_reset1;
      m_axis_tuser <= {1'b1, 18'd0};
    end
  end

endmodule
