// HARQ receiver
module harq_rx
  import harq_pkg::*;
(
  input  logic core_clk,
  input  logic ctrl_clk,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,
  input  logic rx_fclk,
  input  logic rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic [15:0] rx_side,
  output logic [127:0] m_axis_tdata,
  output logic [15:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tid,
  output logic [18:0] m_axis_tuser,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [63:0] nack_data,
  output logic nack_valid,
  input  logic nack_ready,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  input  logic [271:0] ft_in,
  output logic [271:0] ft_out,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int COUNT_ERROR = 2;
  localparam int COUNT_OVERFLOW = 3;
  localparam int COUNT_DROPPED_OTHER = 4;
  localparam int COUNT_TRUNCATED = 11;
  localparam int COUNT_RESET_CUT = 14;

  // resets
  logic core_reset_n;
  logic fifo_reset_n;
  logic parser_reset_n;
  logic decision_reset_n;
  logic seq_table_reset_n;
  logic estimator_reset_n;
  logic parity_reset_n;
  logic egress_reset_n;
  logic nack_reset_n;
  logic axil_reset_n;
  logic status_reset_n;
  logic rx_reset_n;
  logic ctrl_reset_n;

  // ingress
  logic capture_valid;
  ingress_word_t capture_word;
  logic fifo_valid;
  ingress_word_t fifo_word;
  logic fifo_closing;
  logic overflow_event;
  logic reset_cut_event;

  // parser
  config_t config_next;
  config_t cfg;
  logic record_valid;
  record_word_t record;
  logic header_valid;
  packet_header_t header;
  logic drop_other;
  logic short_frame;

  // decision
  logic decide_reserve;
  logic [1:0] decide_reserve_bank;
  logic decide_valid;
  logic [15:0] decide_seq;
  logic decide_errored;
  logic cut_valid;
  logic [15:0] cut_seq;
  logic finish_valid;
  logic [15:0] finish_seq;
  logic finish_good;
  logic finish_unlist;
  logic far_done_valid;
  logic [15:0] far_done_seq;
  logic far_done_good;
  logic far_done_refused;
  logic inject_valid;
  logic [1:0] inject_purpose;
  logic [15:0] inject_seq;
  logic inject_set;
  logic inject_ready;
  logic lookup_valid;
  group_lookup_t lookup;
  group_result_t lookup_result;
  logic packet_start_valid;
  packet_start_t packet_start;
  logic packet_done_valid;
  logic packet_done_good;
  logic packet_done_refused;
  logic media_high_valid;
  logic [15:0] media_high;
  logic update_valid;
  parity_update_t update;
  logic beat0_valid;
  egress_beat_t beat0;
  logic [15:0] decision_events;

  // sequence table
  logic op_valid;
  seq_op_t op;
  logic op_ready;
  logic loss_ready;
  logic result_valid;
  seq_result_t result;
  logic sweep_lost_valid;
  logic [15:0] sweep_lost_seq;
  logic expiry_valid;
  logic expiry_ready;
  expiry_t expiry;
  logic mark_valid;
  mark_op_t mark;
  logic [3:0] mark_room;
  logic mark_result_valid;
  mark_result_t mark_result;
  logic mark_hold;
  logic skipped_valid;
  logic skipped_ready;
  loss_marker_t skipped;
  logic window_started;
  logic [15:0] window_head;
  logic [15:0] window_sweep;
  logic [15:0] window_recent;
  logic rtt_sample_valid;
  logic [19:0] rtt_sample;
  logic held_valid;
  logic [19:0] held_interval;
  logic advance_valid;
  logic [15:0] advance_passed;
  logic [15:0] advance_missed;
  logic table_init_busy;

  // controller
  matrix_t matrix;
  logic matrix_known;
  logic [4:0] matrix_columns;
  logic [4:0] matrix_rows;
  logic end_valid;
  egress_end_t end_report;
  logic readout_valid;
  logic readout_ready;
  readout_cmd_t readout;
  logic clear_valid;
  logic clear_ready;
  clear_cmd_t clear;
  logic clear_done;
  logic clear_done_set;
  logic [2:0] clear_done_slot;
  logic marker_valid;
  logic marker_ready;
  loss_marker_t marker;
  logic request_valid;
  logic request_ready;
  logic request_room_pair;
  nack_req_t request;
  logic [15:0] controller_events;

  // estimator
  logic restart_estimator;
  logic [19:0] deadline_interval;
  logic status_matrix_known;
  logic [7:0] status_columns;
  logic [7:0] status_rows;
  logic [15:0] status_requested;
  logic [19:0] status_rtt;
  logic [15:0] status_loss;
  logic [15:0] status_head;

  // parity store and egress
  logic beat1_valid;
  logic beat1_ready;
  egress_beat_t beat1;
  logic parity_init_busy;
  logic init_busy;
  logic truncated_event;
  logic [15:0] nack_events;

  // registers
  logic [1:0] command_toggle;
  logic [4:0][31:0] status_word;
  logic [15:0][31:0] counter_word;
  logic [15:0] count_event;
  logic [15:0] count_event_second;

  // scan
  logic [15:0] scan_in_unused;

  // Synchronize the reset pins
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  reset_sync u_rx_reset (
    .clk(rx_fclk),
    .rst_pin_n(rx_rst_n),
    .rst_n(rx_reset_n)
  );

  reset_sync u_ctrl_reset (
    .clk(ctrl_clk),
    .rst_pin_n(ctrl_rst_n),
    .rst_n(ctrl_reset_n)
  );

  // Give each unit its own copy of the core reset, one stage after the synchronizer, so the
  // reset reaches every register in one cycle across the die. The flow keeps these stages apart.
  reset_stage u_fifo_reset_stage (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_n(fifo_reset_n)
  );

  reset_stage u_parser_reset_stage (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_n(parser_reset_n)
  );

  reset_stage u_decision_reset_stage (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_n(decision_reset_n)
  );

  reset_stage u_seq_table_reset_stage (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_n(seq_table_reset_n)
  );

  reset_stage u_estimator_reset_stage (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_n(estimator_reset_n)
  );

  reset_stage u_parity_reset_stage (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_n(parity_reset_n)
  );

  reset_stage u_egress_reset_stage (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_n(egress_reset_n)
  );

  reset_stage u_nack_reset_stage (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_n(nack_reset_n)
  );

  reset_stage u_axil_reset_stage (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_n(axil_reset_n)
  );

  reset_stage u_status_reset_stage (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .rst_n(status_reset_n)
  );

  // Ingress
  rx_capture u_capture (
    .clk(rx_fclk),
    .rst_n(rx_reset_n),
    .rx_data(rx_data),
    .rx_side(rx_side),
    .word_valid(capture_valid),
    .word(capture_word)
  );

  ingress_fifo u_fifo (
    .write_clk(rx_fclk),
    .write_rst_n(rx_reset_n),
    .in_valid(capture_valid),
    .in_word(capture_word),
    .read_clk(core_clk),
    .read_rst_n(fifo_reset_n),
    .scan_en(scan_en),
    .word_valid(fifo_valid),
    .word(fifo_word),
    .word_closing(fifo_closing),
    .overflow_event(overflow_event),
    .reset_cut_event(reset_cut_event)
  );

  parser u_parser (
    .clk(core_clk),
    .rst_n(parser_reset_n),
    .word_valid(fifo_valid),
    .word(fifo_word),
    .word_closing(fifo_closing),
    .config_next(config_next),
    .cfg(cfg),
    .record_valid(record_valid),
    .record(record),
    .header_valid(header_valid),
    .header(header),
    .drop_other(drop_other),
    .short_frame(short_frame)
  );

  // Decision, window and groups
  decision u_decision (
    .clk(core_clk),
    .rst_n(decision_reset_n),
    .init_busy(init_busy),
    .record_valid(record_valid),
    .record(record),
    .header_valid(header_valid),
    .header(header),
    .window_started(window_started),
    .window_head(window_head),
    .window_sweep(window_sweep),
    .window_recent(window_recent),
    .matrix(matrix),
    .decide_reserve(decide_reserve),
    .decide_reserve_bank(decide_reserve_bank),
    .decide_valid(decide_valid),
    .decide_seq(decide_seq),
    .decide_errored(decide_errored),
    .cut_valid(cut_valid),
    .cut_seq(cut_seq),
    .finish_valid(finish_valid),
    .finish_seq(finish_seq),
    .finish_good(finish_good),
    .finish_unlist(finish_unlist),
    .far_done_valid(far_done_valid),
    .far_done_seq(far_done_seq),
    .far_done_good(far_done_good),
    .far_done_refused(far_done_refused),
    .result_valid(result_valid),
    .result(result),
    .inject_valid(inject_valid),
    .inject_purpose(inject_purpose),
    .inject_seq(inject_seq),
    .inject_set(inject_set),
    .inject_ready(inject_ready),
    .lookup_valid(lookup_valid),
    .lookup(lookup),
    .lookup_result(lookup_result),
    .packet_start_valid(packet_start_valid),
    .packet_start(packet_start),
    .packet_done_valid(packet_done_valid),
    .packet_done_good(packet_done_good),
    .packet_done_refused(packet_done_refused),
    .media_high_valid(media_high_valid),
    .media_high(media_high),
    .update_valid(update_valid),
    .update(update),
    .beat0_valid(beat0_valid),
    .beat0(beat0),
    .count_event(decision_events)
  );

  seq_table u_seq_table (
    .clk(core_clk),
    .rst_n(seq_table_reset_n),
    .cfg(cfg),
    .deadline_interval(deadline_interval),
    .decide_reserve(decide_reserve),
    .decide_reserve_bank(decide_reserve_bank),
    .decide_valid(decide_valid),
    .decide_seq(decide_seq),
    .decide_errored(decide_errored),
    .cut_valid(cut_valid),
    .cut_seq(cut_seq),
    .finish_valid(finish_valid),
    .finish_seq(finish_seq),
    .finish_good(finish_good),
    .finish_unlist(finish_unlist),
    .far_done_valid(far_done_valid),
    .far_done_seq(far_done_seq),
    .far_done_good(far_done_good),
    .far_done_refused(far_done_refused),
    .op_valid(op_valid),
    .op(op),
    .op_ready(op_ready),
    .loss_ready(loss_ready),
    .result_valid(result_valid),
    .result(result),
    .mark_valid(mark_valid),
    .mark(mark),
    .mark_room(mark_room),
    .mark_result_valid(mark_result_valid),
    .mark_result(mark_result),
    .mark_hold(mark_hold),
    .sweep_lost_valid(sweep_lost_valid),
    .sweep_lost_seq(sweep_lost_seq),
    .expiry_valid(expiry_valid),
    .expiry_ready(expiry_ready),
    .expiry(expiry),
    .skipped_valid(skipped_valid),
    .skipped_ready(skipped_ready),
    .skipped(skipped),
    .window_started(window_started),
    .window_head(window_head),
    .window_sweep(window_sweep),
    .window_recent(window_recent),
    .rtt_sample_valid(rtt_sample_valid),
    .rtt_sample(rtt_sample),
    .held_valid(held_valid),
    .held_interval(held_interval),
    .advance_valid(advance_valid),
    .advance_passed(advance_passed),
    .advance_missed(advance_missed),
    .init_busy(table_init_busy)
  );

  // The controller stages its own copies of the core reset, one for each of its register groups
  recovery_ctrl u_controller (
    .clk(core_clk),
    .rst_in_n(core_reset_n),
    .init_busy(init_busy),
    .window_started(window_started),
    .window_head(window_head),
    .media_high_valid(media_high_valid),
    .media_high(media_high),
    .matrix(matrix),
    .matrix_known(matrix_known),
    .matrix_columns(matrix_columns),
    .matrix_rows(matrix_rows),
    .inject_valid(inject_valid),
    .inject_purpose(inject_purpose),
    .inject_seq(inject_seq),
    .inject_set(inject_set),
    .inject_ready(inject_ready),
    .lookup_valid(lookup_valid),
    .lookup(lookup),
    .lookup_result(lookup_result),
    .packet_start_valid(packet_start_valid),
    .packet_start(packet_start),
    .packet_done_valid(packet_done_valid),
    .packet_done_good(packet_done_good),
    .packet_done_refused(packet_done_refused),
    .end_valid(end_valid),
    .end_report(end_report),
    .op_valid(op_valid),
    .op(op),
    .op_ready(op_ready),
    .result_valid(result_valid),
    .result(result),
    .mark_valid(mark_valid),
    .mark(mark),
    .mark_room(mark_room),
    .mark_result_valid(mark_result_valid),
    .mark_result(mark_result),
    .mark_hold(mark_hold),
    .sweep_lost_valid(sweep_lost_valid),
    .sweep_lost_seq(sweep_lost_seq),
    .expiry_valid(expiry_valid),
    .expiry_ready(expiry_ready),
    .expiry(expiry),
    .skipped_valid(skipped_valid),
    .skipped_ready(skipped_ready),
    .skipped(skipped),
    .loss_ready(loss_ready),
    .readout_valid(readout_valid),
    .readout_ready(readout_ready),
    .readout(readout),
    .clear_valid(clear_valid),
    .clear_ready(clear_ready),
    .clear(clear),
    .clear_done(clear_done),
    .clear_done_set(clear_done_set),
    .clear_done_slot(clear_done_slot),
    .marker_valid(marker_valid),
    .marker_ready(marker_ready),
    .marker(marker),
    .nack_valid(request_valid),
    .nack_ready(request_ready),
    .nack_room_pair(request_room_pair),
    .nack(request),
    .count_event(controller_events)
  );

  estimator u_estimator (
    .clk(core_clk),
    .rst_n(estimator_reset_n),
    .cfg(cfg),
    .restart(restart_estimator),
    .rtt_sample_valid(rtt_sample_valid),
    .rtt_sample(rtt_sample),
    .held_valid(held_valid),
    .held_interval(held_interval),
    .advance_valid(advance_valid),
    .advance_passed(advance_passed),
    .advance_missed(advance_missed),
    .matrix_known(matrix_known),
    .matrix_columns(matrix_columns),
    .matrix_rows(matrix_rows),
    .window_head(window_head),
    .deadline_interval(deadline_interval),
    .status_matrix_known(status_matrix_known),
    .status_columns(status_columns),
    .status_rows(status_rows),
    .status_requested(status_requested),
    .status_rtt(status_rtt),
    .status_loss(status_loss),
    .status_head(status_head)
  );

  // Parity slots
  parity_store u_parity (
    .clk(core_clk),
    .rst_n(parity_reset_n),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update(update),
    .readout_valid(readout_valid),
    .readout_ready(readout_ready),
    .readout(readout),
    .clear_valid(clear_valid),
    .clear_ready(clear_ready),
    .clear(clear),
    .clear_done(clear_done),
    .clear_done_set(clear_done_set),
    .clear_done_slot(clear_done_slot),
    .beat1_valid(beat1_valid),
    .beat1_ready(beat1_ready),
    .beat1(beat1),
    .init_busy(parity_init_busy)
  );

  assign init_busy = parity_init_busy | table_init_busy;

  // Egress and NACK ports
  egress u_egress (
    .clk(core_clk),
    .rst_n(egress_reset_n),
    .scan_en(scan_en),
    .beat0_valid(beat0_valid),
    .beat0(beat0),
    .beat1_valid(beat1_valid),
    .beat1_ready(beat1_ready),
    .beat1(beat1),
    .marker_valid(marker_valid),
    .marker_ready(marker_ready),
    .marker(marker),
    .end_valid(end_valid),
    .end_report(end_report),
    .truncated_event(truncated_event),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  nack_queue u_nack (
    .clk(core_clk),
    .rst_n(nack_reset_n),
    .cfg(cfg),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_room_pair(request_room_pair),
    .request(request),
    .nack_data(nack_data),
    .nack_valid(nack_valid),
    .nack_ready(nack_ready),
    .count_event(nack_events)
  );

  // Gather the counter events
  // The parser's short frames are errors too, and may coincide with the decision's.
  always_comb begin
    count_event = decision_events | controller_events | nack_events;
    count_event[COUNT_OVERFLOW] = overflow_event;
    count_event[COUNT_DROPPED_OTHER] = drop_other;
    count_event[COUNT_TRUNCATED] = truncated_event;
    count_event[COUNT_RESET_CUT] = reset_cut_event;
    count_event_second = '0;
    count_event_second[COUNT_ERROR] = short_frame;
  end

  // Registers
  axil_slave u_axil (
    .clk(ctrl_clk),
    .rst_n(ctrl_reset_n),
    .core_rst_n(axil_reset_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .config_next(config_next),
    .command_toggle(command_toggle),
    .status_word(status_word),
    .counter_word(counter_word)
  );

  core_status u_status (
    .clk(core_clk),
    .rst_n(status_reset_n),
    .ctrl_rst_n(ctrl_reset_n),
    .scan_en(scan_en),
    .count_event(count_event),
    .count_event_second(count_event_second),
    .command_toggle(command_toggle),
    .restart_estimator(restart_estimator),
    .initializing(init_busy),
    .matrix_known(status_matrix_known),
    .matrix_l(status_columns),
    .matrix_d(status_rows),
    .requested_l(status_requested[7:0]),
    .requested_d(status_requested[15:8]),
    .rtt_estimate(status_rtt),
    .loss_estimate(status_loss),
    .window_head(status_head),
    .status_word(status_word),
    .counter_word(counter_word)
  );

  // Packetizer feedthrough
  feedthrough u_feedthrough (
    .clk(core_clk),
    .ft_in(ft_in),
    .ft_out(ft_out)
  );

  // Leave the scan ports idle until the chains are stitched
  assign scan_out = '0;
  assign scan_in_unused = scan_in;

endmodule
