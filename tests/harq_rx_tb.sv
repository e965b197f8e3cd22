// HARQ receiver testbench
module harq_rx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // case sizes
  localparam int FRAME_WORDS = 1 << 18;
  localparam int FRAMES = 1 << 16;
  localparam int STEPS = 1 << 16;
  localparam int EXPECT_WORDS = 1 << 18;
  localparam int EXPECTS = 1 << 16;
  localparam int NACK_LIST = 1 << 10;
  localparam int ANSWERS = 1 << 12;

  // schedule operations
  localparam int OP_SEND = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_AT = 3;
  localparam int OP_MARK = 4;
  localparam int OP_HOLD = 5;
  localparam int OP_ANSWER = 6;
  localparam int OP_STALL = 7;
  localparam int OP_RESET = 8;
  localparam int OP_WRITE = 9;
  localparam int OP_READ = 10;
  localparam int OP_READ_MIN = 11;
  localparam int OP_QUIET = 12;
  localparam int OP_RESOLVED = 13;
  localparam int OP_NACK_READY = 14;
  localparam int OP_REQUESTED = 15;

  // send flags
  localparam int FLAG_PARITY = 8'h01;
  localparam int FLAG_ERR = 8'h02;
  localparam int FLAG_FAST = 8'h04;
  localparam int FLAG_RX_RESET = 8'h08;
  localparam int FLAG_CORE_RESET = 8'h10;
  localparam int FLAG_SHORT = 8'h20;
  localparam int FLAG_NO_EOP = 8'h40;

  // outcome classes
  localparam int MAY_RECEIVE = 8'h01;
  localparam int MAY_RECOVER = 8'h02;
  localparam int MAY_LOSE = 8'h04;
  localparam int MUST_RESOLVE = 8'h08;
  localparam int MAY_REQUEST = 8'h10;
  localparam int MUST_REQUEST = 8'h20;
  localparam int MAY_ERROR = 8'h40;
  localparam int MAY_REPEAT = 8'h80;

  // run parameters
  localparam int P_FRAMES = 0;
  localparam int P_STEPS = 1;
  localparam int P_EXPECTS = 2;
  localparam int P_NACKS = 3;
  localparam int P_ANSWER_NS = 4;
  localparam int P_WATCHDOG_US = 5;
  localparam int P_WRITES = 6;
  localparam int P_COUNTER_CHECKS = 7;
  localparam int P_SSRC = 8;
  localparam int P_DEADLINE_TICKS = 9;
  localparam int P_STALL_MAX = 10;
  localparam int P_STALL_SPACING = 11;
  localparam int P_ANSWER_ORDER = 12;
  localparam int P_NACK_RANDOM = 13;
  localparam int P_QUIET_NS = 14;
  localparam int P_RETRY_LIMIT = 15;
  localparam int P_FLAGS = 16;
  localparam int P_FAST_HALF_PS = 17;
  localparam int P_RESET_PS = 18;
  localparam int P_RX_PHASE_PS = 19;

  // register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_MEDIA_PORT = 12'h008;
  localparam logic [11:0] REG_MEDIA_SSRC = 12'h00C;
  localparam logic [11:0] REG_RETRY = 12'h010;
  localparam logic [11:0] REG_RTT_INITIAL = 12'h014;
  localparam logic [11:0] REG_RTT_FLOOR = 12'h018;
  localparam logic [11:0] REG_COMMAND = 12'h040;
  localparam logic [11:0] REG_STATUS = 12'h080;
  localparam logic [11:0] REG_RTT_ESTIMATE = 12'h088;
  localparam logic [11:0] REG_WINDOW_HEAD = 12'h090;
  localparam logic [11:0] REG_COUNTER = 12'h100;

  localparam real RX_HALF_NS = 0.64;
  localparam int TICK_CYCLES = 64;

  // ports
  logic core_clk;
  logic ctrl_clk;
  logic rx_fclk;
  logic core_rst_n;
  logic ctrl_rst_n;
  logic rx_rst_n;
  logic [127:0] rx_data;
  logic [15:0] rx_side;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tid;
  logic [18:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] nack_data;
  logic nack_valid;
  logic nack_ready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [271:0] ft_in;
  logic [271:0] ft_out;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  harq_rx dut (
    .core_clk(core_clk),
    .ctrl_clk(ctrl_clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .rx_fclk(rx_fclk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_side(rx_side),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .nack_data(nack_data),
    .nack_valid(nack_valid),
    .nack_ready(nack_ready),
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
    .ft_in(ft_in),
    .ft_out(ft_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [127:0] frame_words [FRAME_WORDS];
  logic [63:0] frame_table [FRAMES];
  logic [63:0] schedule [STEPS];
  logic [127:0] expect_words [EXPECT_WORDS];
  logic [63:0] expect_table [EXPECTS];
  logic [31:0] nack_list [NACK_LIST];
  logic [63:0] config_writes [256];
  logic [63:0] counter_checks [32];
  logic [31:0] params [32] = '{default: '0};

  // sequence number bookkeeping
  int expect_of [65536];
  int media_frame_of [65536];
  byte delivered [65536];
  byte lost [65536];
  byte errored [65536];
  byte requests [65536];
  byte drop_answers [65536];
  realtime pass_time [65536];
  realtime last_request [65536];
  realtime first_word_time [65536];
  realtime delivered_time [65536];
  bit sent_good [65536];
  bit nack_used [NACK_LIST];

  // run state
  string test;
  int seed;
  real period_ns;
  real core_half_ns = 0.0;
  real rx_half_ns = 0.0;
  int rx_phase_ps;
  int errors;
  int frame_count;
  int step_count;
  int expect_count;
  int nack_count;
  int retry_limit;
  int deadline_ticks;
  realtime answer_delay_ns;
  int answer_order;
  int answer_count;
  logic [31:0] ssrc_now;
  logic [31:0] ssrc_before;
  realtime ssrc_changed;
  int mark;
  int release_step;
  bit driver_done;
  int closing_expected;
  realtime last_activity;
  realtime last_stall;
  realtime core_rise_time;
  realtime ctrl_rise_time;
  int core_low_edges;
  int ctrl_low_edges;
  int ctrl_reset_edges;
  bit axil_busy;
  bit axil_timing_check;
  bit head_started;
  int bench_head;
  realtime traffic_start;
  int beats_seen;
  int nacks_seen;
  int unresolved;
  bit case_loaded = 1'b0;
  logic held_valid;
  bit core_reset_acted;
  logic [164:0] held_beat;

  // figures
  longint accepted_media_bytes;
  longint fec_bytes_sent;
  int fec_frames_sent;
  int send_cycles;
  int frames_sent;

  // retransmissions waiting for their time
  realtime answer_due [ANSWERS];
  int answer_frame [ANSWERS];
  int answer_head;
  int answer_tail;

  // egress packets being assembled, one per tid
  logic [127:0] packet_data [2][256];
  logic [15:0] packet_keep [2][256];
  int packet_beats [2];
  logic [15:0] packet_seq [2];
  bit packet_open [2];
  int stall_left;
  int stall_gap;
  int stall_request;
  int nack_stall;
  int nack_mode;

  // report
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many failures, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // Toggle ctrl_clk at each core_clk rise, which keeps their rising edges aligned
  initial begin
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    wait (core_half_ns > 0.0);
    forever begin
      #(core_half_ns);
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(core_half_ns);
      core_clk = 1'b0;
    end
  end

  // Start rx_fclk at a random phase unless +rx_phase_ps or the case fixes one
  initial begin
    rx_fclk = 1'b0;
    wait (rx_half_ns > 0.0);
    if (!$value$plusargs("rx_phase_ps=%d", rx_phase_ps)) begin
      rx_phase_ps = params[P_RX_PHASE_PS] != 0 ? params[P_RX_PHASE_PS] : $urandom_range(1279);
    end
    note($sformatf("rx_fclk phase %0d ps (+rx_phase_ps)", rx_phase_ps));
    #(rx_phase_ps / 1000.0);
    forever begin
      #(rx_half_ns);
      rx_fclk = ~rx_fclk;
    end
  end

  // case files
  function automatic string case_file(string name);
    return $sformatf("tests/cases/%s/%s", test, name);
  endfunction

  task automatic load_case();
    foreach (params[i]) params[i] = '0;
    foreach (nack_list[i]) nack_list[i] = '0;
    // build the marker_queue_stall, jump_in_stall, jump_sweep_requests, sweep_full_rate, wrap_stream, far_full_rate,
    // mass_expiry and request burst cases in memory
    if (test == "marker_queue_stall") begin
      queue_stall_case();
    end else if (test == "jump_in_stall") begin
      jump_in_stall_case();
    end else if (test == "jump_sweep_requests") begin
      jump_sweep_case();
    end else if (test == "sweep_full_rate") begin
      full_rate_case();
    end else if (test == "wrap_stream") begin
      wrap_case();
    end else if (test == "far_full_rate") begin
      far_case();
    end else if (test == "mass_expiry") begin
      mass_case();
    end else if (request_burst_test(test)) begin
      request_case();
    end else begin
      $readmemh(case_file("params.hex"), params);
      $readmemh(case_file("frames.hex"), frame_words);
      $readmemh(case_file("frame_table.hex"), frame_table);
      $readmemh(case_file("schedule.hex"), schedule);
      $readmemh(case_file("expect.hex"), expect_words);
      $readmemh(case_file("expect_table.hex"), expect_table);
      $readmemh(case_file("nacks.hex"), nack_list);
      $readmemh(case_file("config.hex"), config_writes);
      $readmemh(case_file("counters.hex"), counter_checks);
    end
    frame_count = params[P_FRAMES];
    step_count = params[P_STEPS];
    expect_count = params[P_EXPECTS];
    nack_count = params[P_NACKS];
    if (frame_count == 0 && step_count == 0 && expect_count == 0) begin
      fail($sformatf("case %s has no content (files missing or empty)", test));
      $finish;
    end
    retry_limit = params[P_RETRY_LIMIT];
    nack_mode = params[P_NACK_RANDOM];
    deadline_ticks = params[P_DEADLINE_TICKS];
    answer_delay_ns = params[P_ANSWER_NS];
    answer_order = params[P_ANSWER_ORDER];
    ssrc_now = params[P_SSRC];
    ssrc_before = params[P_SSRC];

    // index the numbers
    for (int n = 0; n < 65536; n++) begin
      expect_of[n] = -1;
      media_frame_of[n] = -1;
      delivered[n] = 0;
      lost[n] = 0;
      errored[n] = 0;
      requests[n] = 0;
      drop_answers[n] = 0;
      sent_good[n] = 1'b0;
      pass_time[n] = 0;
      last_request[n] = 0;
      first_word_time[n] = 0;
      delivered_time[n] = 0;
    end
    unresolved = 0;
    for (int i = 0; i < expect_count; i++) begin
      if ((expect_table[i][19:12] & MUST_RESOLVE) != 0) unresolved++;
      expect_of[expect_table[i][63:48]] = i;
      drop_answers[expect_table[i][63:48]] = byte'(expect_table[i][7:4]);
    end
    for (int i = 0; i < frame_count; i++) begin
      if (frame_table[i][23:20] == 0 && frame_table[i][16]) media_frame_of[frame_table[i][15:0]] = i;
    end
    foreach (nack_used[i]) nack_used[i] = 1'b0;
    note($sformatf("case %s: %0d frames, %0d steps, %0d numbers, %0d NACKs listed", test, frame_count, step_count,
                   expect_count, nack_count));
    case_loaded = 1'b1;
  endtask

  // expectation fields
  function automatic real reset_length_ns();
    if (params[P_RESET_PS] != 0) return params[P_RESET_PS] / 1000.0;
    return 16 * 2.0 * period_ns;
  endfunction

  function automatic int classes_of(int number);
    if (expect_of[number] < 0) return 0;
    return int'(expect_table[expect_of[number]][19:12]);
  endfunction

  function automatic int max_requests_of(int number);
    if (expect_of[number] < 0) return 0;
    return int'(expect_table[expect_of[number]][11:8]);
  endfunction

  // feedthrough check
  logic [271:0] ft_history [3];
  int ft_cycles;

  always @(posedge core_clk) begin
    logic [271:0] value;
    for (int i = 0; i < 272; i += 32) value[i +: 32] = $urandom;
    if (ft_cycles >= 3 && ft_out !== ft_history[2]) begin
      fail($sformatf("ft_out %h differs from ft_in of two cycles before %h", ft_out[63:0], ft_history[2][63:0]));
    end
    ft_history[2] <= ft_history[1];
    ft_history[1] <= ft_history[0];
    ft_history[0] <= value;
    ft_in <= value;
    ft_cycles <= ft_cycles + 1;
  end

  // outputs during resets
  always @(posedge core_clk) begin
    if (!core_rst_n && core_low_edges >= 4) core_reset_acted = 1'b1;
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      if (core_low_edges >= 4 && (m_axis_tvalid || nack_valid)) begin
        fail($sformatf("m_axis_tvalid %b nack_valid %b during core reset", m_axis_tvalid, nack_valid));
      end
    end else begin
      core_low_edges <= 0;
    end
  end

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n || core_low_edges >= 8) begin
      ctrl_low_edges <= ctrl_low_edges + 1;
      if (ctrl_low_edges >= 4 && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail("AXI4-Lite slave shows ready during a reset");
      end
    end else begin
      ctrl_low_edges <= 0;
    end

    // Only a ctrl reset withdraws a response, because one taken before a core reset alone stays valid until its
    // handshake
    if (!ctrl_rst_n) begin
      ctrl_reset_edges <= ctrl_reset_edges + 1;
      if (ctrl_reset_edges >= 4 && (s_axil_bvalid || s_axil_rvalid)) begin
        fail("AXI4-Lite slave shows a response during a ctrl reset");
      end
    end else begin
      ctrl_reset_edges <= 0;
    end
  end

  always @(posedge core_rst_n) core_rise_time = $realtime;

  // MEDIA_SSRC through ctrl resets
  always @(negedge ctrl_rst_n) begin
    ssrc_before = ssrc_now;
    ssrc_now = '0;
    ssrc_changed = $realtime;
  end
  always @(posedge ctrl_rst_n) ctrl_rise_time = $realtime;

  // Drop open packets and pending answers at a core reset, and expect its closing beats
  always @(negedge core_rst_n) answer_head = answer_tail;

  always @(posedge core_rst_n) begin
    packet_open[0] = 1'b0;
    packet_open[1] = 1'b0;
    answer_head = answer_tail;
    closing_expected = 2;
  end

  // egress sink
  always @(posedge core_clk) begin
    logic [15:0] number;
    bit err;
    bit lost_flag;
    bit recovered_flag;
    int tid;
    number = m_axis_tuser[15:0];
    err = m_axis_tuser[18];
    lost_flag = m_axis_tuser[17];
    recovered_flag = m_axis_tuser[16];
    tid = int'(m_axis_tid);

    // hold rule
    if (core_reset_acted && core_rst_n && core_low_edges == 0 && held_valid && !m_axis_tvalid) begin
      fail("m_axis_tvalid fell before tready");
    end
    if (core_reset_acted && core_rst_n && core_low_edges == 0 && held_valid && m_axis_tvalid &&
        {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser} !== held_beat) begin
      fail("m_axis beat changed while waiting for tready");
    end
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser};

    // Ignore outputs until the first core reset has acted, because a random start state may show anything
    if (m_axis_tvalid && m_axis_tready && core_reset_acted) begin
      last_activity = $realtime;
      beats_seen++;
      if (!core_rst_n && core_low_edges >= 4) fail("m_axis transfer during core reset");
      if (err && !m_axis_tlast) fail($sformatf("err on a beat without tlast, seq %0d", number));

      // closing beats after a core reset
      if (closing_expected > 0) begin
        if (tid != 2 - closing_expected || !m_axis_tlast || !err || m_axis_tkeep != 0 || m_axis_tdata != 0 ||
            number != 0 || lost_flag || recovered_flag) begin
          fail($sformatf("expected the closing beat on tid %0d, got tid %0d seq %0d keep %h last %b err %b",
                         2 - closing_expected, tid, number, m_axis_tkeep, m_axis_tlast, err));
        end
        closing_expected--;
      end else if (tid == 1 && lost_flag) begin
        loss_marker(number);
      end else begin
        egress_beat(tid, number, err, lost_flag, recovered_flag);
      end
    end
  end

  task automatic loss_marker(logic [15:0] first);
    int count;
    count = int'(m_axis_tdata[10:0]);
    if (packet_open[1]) fail($sformatf("loss marker at %0d splits recovered packet %0d", first, packet_seq[1]));
    if (!m_axis_tlast || m_axis_tkeep != 0 || m_axis_tuser[18] || m_axis_tuser[16] || m_axis_tdata[127:11] != 0 ||
        count == 0) begin
      fail($sformatf("malformed loss marker seq %0d count %0d keep %h", first, count, m_axis_tkeep));
    end
    note($sformatf("loss marker %0d count %0d", first, count));
    for (int i = 0; i < count; i++) begin
      int number;
      number = (int'(first) + i) & 16'hFFFF;
      if (delivered[number] == 0 && lost[number] == 0 && (classes_of(number) & MUST_RESOLVE) != 0) unresolved--;
      lost[number]++;
      if ((classes_of(number) & MAY_LOSE) == 0) fail($sformatf("%0d declared lost", number));
      if (lost[number] > 1 && (classes_of(number) & MAY_REPEAT) == 0) begin
        fail($sformatf("%0d declared lost twice", number));
      end
      if (delivered[number] > 0 && (classes_of(number) & MAY_REPEAT) == 0) begin
        fail($sformatf("%0d declared lost after its delivery", number));
      end
    end
  endtask

  task automatic egress_beat(int tid, logic [15:0] number, bit err, bit lost_flag, bit recovered_flag);
    if (lost_flag) fail($sformatf("lost flag on tid %0d seq %0d", tid, number));
    if (recovered_flag != (tid == 1)) begin
      fail($sformatf("recovered flag %b on tid %0d seq %0d", recovered_flag, tid, number));
    end
    if (!packet_open[tid]) begin
      packet_open[tid] = 1'b1;
      packet_beats[tid] = 0;
      packet_seq[tid] = number;
      if (tid == 0 && (params[P_FLAGS] & 1) != 0 && first_word_time[number] > 0 &&
          last_stall < first_word_time[number] &&
          $realtime - first_word_time[number] > 64.5 * period_ns && !err) begin
        fail($sformatf("first beat of %0d left %0.1f ns after its first word", number,
                       $realtime - first_word_time[number]));
      end
    end else if (packet_seq[tid] != number) begin
      fail($sformatf("seq changed inside a tid %0d packet: %0d then %0d", tid, packet_seq[tid], number));
    end
    if (packet_beats[tid] < 256) begin
      packet_data[tid][packet_beats[tid]] = m_axis_tdata;
      packet_keep[tid][packet_beats[tid]] = m_axis_tkeep;
    end
    packet_beats[tid]++;
    if (m_axis_tlast) begin
      packet_open[tid] = 1'b0;
      packet_end(tid, number, err);
    end
  endtask

  task automatic packet_end(int tid, logic [15:0] number, bit err);
    int index;
    int start;
    int beats;
    int length;
    logic [15:0] last_keep;
    index = expect_of[number];

    // A packet recovered from malformed FEC is cut at its group's longest packet, which the case gives as its beats
    if (err && tid == 1 && index >= 0 && expect_table[index][1]) begin
      errored[number]++;
      beats = int'(expect_table[index][27:20]);
      if (packet_beats[tid] != beats) begin
        fail($sformatf("%0d recovered from malformed FEC in %0d beats, expected %0d", number, packet_beats[tid], beats));
      end
      count_delivery(tid, number);
      return;
    end

    // errored, truncated or cut copies carry no content
    if (err) begin
      errored[number]++;
      if (tid != 0) fail($sformatf("err on recovered packet %0d", number));
      if (index >= 0 && (classes_of(number) & MAY_ERROR) == 0) fail($sformatf("errored copy of %0d", number));
      if (index < 0) fail($sformatf("errored copy of unknown number %0d", number));
      return;
    end
    if (index >= 0 && expect_table[index][1]) fail($sformatf("%0d left without err, expected a cut recovery", number));
    if (index < 0) begin
      fail($sformatf("tid %0d packet with unknown seq %0d", tid, number));
      return;
    end

    // compare with the expected packet
    start = int'(expect_table[index][47:28]);
    beats = int'(expect_table[index][27:20]);
    length = int'(expect_words[start][15:0]);
    last_keep = (length % 16 == 0) ? 16'hFFFF : 16'((1 << (length % 16)) - 1);
    if (packet_beats[tid] != beats) begin
      fail($sformatf("tid %0d packet %0d has %0d beats, expected %0d", tid, number, packet_beats[tid], beats));
    end else begin
      for (int beat = 0; beat < beats; beat++) begin
        logic [15:0] keep;
        keep = (beat == beats - 1 && beat > 0) ? last_keep : 16'hFFFF;
        if (packet_data[tid][beat] !== expect_words[start + beat] || packet_keep[tid][beat] !== keep) begin
          fail($sformatf("tid %0d packet %0d beat %0d: data %h keep %h, expected %h keep %h", tid, number, beat,
                         packet_data[tid][beat], packet_keep[tid][beat], expect_words[start + beat], keep));
          break;
        end
      end
    end

    count_delivery(tid, number);
  endtask

  task automatic count_delivery(int tid, logic [15:0] number);
    if (delivered[number] == 0 && lost[number] == 0 && (classes_of(number) & MUST_RESOLVE) != 0) unresolved--;
    delivered[number]++;
    delivered_time[number] = $realtime;
    if (tid == 0) accepted_media_bytes += frame_bytes(media_frame_of[number]);
    if (tid == 0 && (classes_of(number) & MAY_RECEIVE) == 0) begin
      fail($sformatf("%0d received, expected otherwise", number));
    end
    if (tid == 1 && (classes_of(number) & MAY_RECOVER) == 0) begin
      fail($sformatf("%0d recovered, expected otherwise", number));
    end
    if ((delivered[number] > 1 || lost[number] > 0) && (classes_of(number) & MAY_REPEAT) == 0) begin
      fail($sformatf("%0d delivered %0d times and declared lost %0d times", number, delivered[number], lost[number]));
    end
  endtask

  function automatic int frame_bytes(int frame);
    if (frame < 0) return 0;
    return int'(frame_table[frame][39:28]) * 16 - int'(frame_table[frame][27:24]);
  endfunction

  // Recovered packet rate: beats of a long tid 1 packet against the cycles between its first and last beat that tid 0
  // left free with tready high
  int readout_beats = 0;
  int readout_free = 0;

  always @(posedge core_clk) begin
    real rate;
    if (core_reset_acted && core_rst_n && (params[P_FLAGS] & 8) != 0 && (readout_beats > 0 || (m_axis_tvalid &&
        m_axis_tready && m_axis_tid && !m_axis_tuser[17]))) begin
      if (m_axis_tready && !(m_axis_tvalid && !m_axis_tid)) readout_free++;
      if (m_axis_tvalid && m_axis_tready && m_axis_tid) begin
        readout_beats++;
        if (m_axis_tlast) begin
          rate = real'(readout_beats) / readout_free;
          if (readout_beats >= 64) begin
            $display("FIGURE recovered_beats_per_free_cycle %0.3f", rate);
            note($sformatf("recovered %0d in %0d beats over %0d free cycles", m_axis_tuser[15:0], readout_beats,
                           readout_free));
            if (rate < 0.75) fail($sformatf("recovered packet left at %0.3f beats per free cycle, under 0.75", rate));
          end
          readout_beats = 0;
          readout_free = 0;
        end
      end
    end
  end

  // NACK sink and the sender's answers
  always @(posedge core_clk) begin
    if (nack_valid && nack_ready && core_reset_acted) begin
      last_activity = $realtime;
      nacks_seen++;
      if (!core_rst_n && core_low_edges >= 4) fail("NACK transfer during core reset");
      nack_received(nack_data);
    end
  end

  task automatic nack_received(logic [63:0] data);
    logic [15:0] pid;
    logic [15:0] blp;
    int named [17];
    int count;
    bit listed;
    pid = data[31:16];
    blp = data[15:0];
    note($sformatf("NACK pid %0d blp %h", pid, blp));
    if (data[63:32] != ssrc_now && !(data[63:32] == ssrc_before && $realtime - ssrc_changed < 2000.0)) begin
      fail($sformatf("NACK SSRC %h, expected %h", data[63:32], ssrc_now));
    end

    // match the listed requests in any order
    if (nack_count > 0) begin
      listed = 1'b0;
      for (int i = 0; i < nack_count; i++) begin
        if (!nack_used[i] && nack_list[i] == {pid, blp}) begin
          nack_used[i] = 1'b1;
          listed = 1'b1;
          break;
        end
      end
      if (!listed) fail($sformatf("NACK pid %0d blp %h is not among the expected requests", pid, blp));
    end

    // check every number named
    count = 0;
    named[count++] = int'(pid);
    for (int i = 0; i < 16; i++) if (blp[i]) named[count++] = (int'(pid) + 1 + i) & 16'hFFFF;
    for (int i = 0; i < count; i++) nack_names(named[i], i == 0);

    // answer after the sender's delay
    answer_count++;
    for (int i = 0; i < count; i++) begin
      int number;
      if (answer_order == 1 || (answer_order == 2 && answer_count % 2 == 0)) begin
        number = named[count - 1 - i];
      end else begin
        number = named[i];
      end
      if (drop_answers[number] > 0) begin
        drop_answers[number]--;
      end else if (media_frame_of[number] >= 0 && answer_tail - answer_head < ANSWERS) begin
        answer_due[answer_tail % ANSWERS] = $realtime + answer_delay_ns;
        answer_frame[answer_tail % ANSWERS] = media_frame_of[number];
        answer_tail++;
      end
    end
  endtask

  task automatic nack_names(int number, bit is_pid);
    int classes;
    realtime expected;
    realtime tick_ns;
    classes = classes_of(number);
    requests[number]++;
    tick_ns = TICK_CYCLES * period_ns;
    if ((classes & MAY_REQUEST) == 0) fail($sformatf("NACK names %0d, which must not be requested", number));
    if (int'(requests[number]) > max_requests_of(number) && (classes & MAY_REQUEST) != 0) begin
      fail($sformatf("%0d requested %0d times, at most %0d expected", number, requests[number],
                     max_requests_of(number)));
    end
    if (int'(requests[number]) > retry_limit && (classes & MAY_REPEAT) == 0) begin
      fail($sformatf("%0d requested %0d times with retry_limit %0d", number, requests[number], retry_limit));
    end
    if (delivered[number] > 0 && $realtime - delivered_time[number] > 300.0 && nack_mode == 0 &&
        (classes & MAY_REPEAT) == 0) begin
      fail($sformatf("NACK names %0d, delivered %0.1f ns before", number, $realtime - delivered_time[number]));
    end

    // deadline window for numbers whose interval the case fixes
    if (deadline_ticks > 0 && expect_of[number] >= 0 && expect_table[expect_of[number]][3] &&
        pass_time[number] > 0) begin
      if (requests[number] == 1) expected = pass_time[number] + deadline_ticks * tick_ns;
      else expected = last_request[number] + (1 << (requests[number] - 1)) * deadline_ticks * tick_ns;
      if ($realtime > expected + 18 * tick_ns) begin
        fail($sformatf("%0d requested %0.0f ns after its deadline", number, $realtime - expected));
      end
      if (is_pid && $realtime < expected - 2 * tick_ns) begin
        fail($sformatf("%0d requested %0.0f ns before its deadline", number, expected - $realtime));
      end
    end
    last_request[number] = $realtime;
  endtask

  // sink readiness
  always @(posedge core_clk) begin
    if (stall_request > 0) begin
      m_axis_tready <= 1'b0;
      last_stall = $realtime;
      stall_left <= stall_request - 1;
      stall_request = 0;
    nack_stall = 0;
      note("long tready stall starts");
    end else if (stall_left > 0) begin
      m_axis_tready <= 1'b0;
      last_stall = $realtime;
      stall_left <= stall_left - 1;
    end else if (params[P_STALL_MAX] > 0 && stall_gap >= params[P_STALL_SPACING] && $urandom_range(15) == 0) begin
      m_axis_tready <= 1'b0;
      last_stall = $realtime;
      stall_left <= $urandom_range(params[P_STALL_MAX] - 1);
      stall_gap <= 0;
    end else begin
      m_axis_tready <= 1'b1;
      stall_gap <= stall_gap + 1;
    end
    if (nack_stall > 0) begin
      nack_ready <= 1'b0;
      nack_stall <= nack_stall - 1;
    end else if (nack_mode == 1 && $urandom_range(15) == 0) begin
      nack_ready <= 1'b0;
      nack_stall <= $urandom_range(40);
    end else if (nack_mode == 2 && $urandom_range(11) != 0) begin
      nack_ready <= 1'b0;
    end else begin
      nack_ready <= 1'b1;
    end
  end

  // The master drives and samples at the falling edge of ctrl_clk, because Verilator resumes a task after the
  // rising edge's updates. A transfer is the rising edge after a falling edge that sees valid and ready.
  task automatic axil_take();
    while (axil_busy) @(negedge ctrl_clk);
    axil_busy = 1'b1;
  endtask

  task automatic axil_give();
    axil_busy = 1'b0;
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    int cycles;
    axil_take();
    @(negedge ctrl_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    cycles = 0;
    do begin
      @(negedge ctrl_clk);
      cycles++;
      if (s_axil_awready != s_axil_wready) fail("awready and wready differ");
    end while (!(s_axil_awready && s_axil_wready) && cycles < 1000);
    @(negedge ctrl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid && cycles < 1000) begin
      @(negedge ctrl_clk);
      cycles++;
    end
    response = s_axil_bresp;
    @(negedge ctrl_clk);
    s_axil_bready = 1'b0;
    if (cycles >= 1000) fail($sformatf("write to %h never completed", address));
    if (axil_timing_check && cycles > 8) fail($sformatf("write to %h took %0d cycles", address, cycles));
    if (address[11:2] == REG_MEDIA_SSRC[11:2] && response == 0) begin
      ssrc_before = ssrc_now;
      ssrc_changed = $realtime;
      for (int i = 0; i < 4; i++) if (strobe[i]) ssrc_now[8 * i +: 8] = data[8 * i +: 8];
    end
    axil_give();
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    axil_take();
    @(negedge ctrl_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    cycles = 0;
    do begin
      @(negedge ctrl_clk);
      cycles++;
    end while (!s_axil_arready && cycles < 1000);
    @(negedge ctrl_clk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid && cycles < 1000) begin
      @(negedge ctrl_clk);
      cycles++;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge ctrl_clk);
    s_axil_rready = 1'b0;
    if (cycles >= 1000) fail($sformatf("read of %h never completed", address));
    if (axil_timing_check && cycles > 8) fail($sformatf("read of %h took %0d cycles", address, cycles));
    axil_give();
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response != 2'b00) fail($sformatf("write of %h to %h answered %0d", data, address, response));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != 2'b00) fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // resets
  task automatic pulse_reset(int mask, realtime length_ns);
    if ((mask & 1) != 0) core_rst_n = 1'b0;
    if ((mask & 2) != 0) rx_rst_n = 1'b0;
    if ((mask & 4) != 0) ctrl_rst_n = 1'b0;
    note($sformatf("reset %s%s%s for %0.2f ns", ((mask & 1) != 0) ? "core " : "", ((mask & 2) != 0) ? "rx " : "",
                   ((mask & 4) != 0) ? "ctrl " : "", length_ns));
    #(length_ns);
    if ((mask & 1) != 0) core_rst_n = 1'b1;
    if ((mask & 2) != 0) rx_rst_n = 1'b1;
    if ((mask & 4) != 0) ctrl_rst_n = 1'b1;
  endtask

  // a register access held valid through a reset and served after it
  task automatic reset_with_access(int mask, realtime length_ns);
    logic [31:0] data;
    logic [1:0] response;
    int cycles;
    realtime rise;
    axil_take();
    @(negedge ctrl_clk);
    fork
      pulse_reset(mask, length_ns);
    join_none
    #(0.01);
    s_axil_araddr = ((mask & 1) != 0) ? REG_STATUS : REG_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    cycles = 0;
    do begin
      @(negedge ctrl_clk);
      cycles++;
    end while (!(s_axil_arready && core_rst_n && ctrl_rst_n) && cycles < 2000);
    rise = core_rise_time > ctrl_rise_time ? core_rise_time : ctrl_rise_time;
    if ((mask & 5) != 0 && $realtime - rise > 5 * 2 * period_ns) begin
      fail($sformatf("slave took the read %0.1f ns after reset", $realtime - rise));
    end
    @(negedge ctrl_clk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid && cycles < 2000) begin
      @(negedge ctrl_clk);
      cycles++;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge ctrl_clk);
    s_axil_rready = 1'b0;
    if (cycles >= 2000) fail("read held through a reset never completed");
    if (response != 0) fail($sformatf("read held through a reset answered %0d", response));
    if (((mask & 1) != 0) && data != 32'h00000001) begin
      fail($sformatf("STATUS right after core reset reads %h, expected 1", data));
    end
    if (!((mask & 1) != 0) && data != 32'h48520100) fail($sformatf("ID right after reset reads %h", data));
    axil_give();
  endtask

  // MAC lanes
  function automatic logic [7:0] parity_of(logic [127:0] data);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) parity[i] = ^data[16 * i +: 16];
    return parity;
  endfunction

  task automatic rx_idle();
    rx_data <= {$urandom, $urandom, $urandom, $urandom};
    rx_side <= {15'($urandom), 1'b0};
  endtask

  // A parity half of 0 flips a random half's bit, and 1 to 8 flips that of half 0 to 7
  task automatic rx_word(logic [127:0] data, bit sop, bit eop, bit err, logic [3:0] empty, bit bad_parity,
                         int parity_half);
    logic [7:0] parity;
    int flipped;
    parity = parity_of(data);
    flipped = parity_half > 0 ? parity_half - 1 : $urandom_range(7);
    if (bad_parity) parity[flipped] = ~parity[flipped];
    rx_data <= data;
    rx_side <= {parity, eop ? empty : 4'($urandom), err, eop, sop, 1'b1};
  endtask

  task automatic send_frame(int frame, int flags, int error_word, int parity_half);
    int start;
    int words;
    int empty;
    int kind;
    int number;
    bit good;
    start = int'(frame_table[frame][63:40]);
    words = int'(frame_table[frame][39:28]);
    empty = int'(frame_table[frame][27:24]);
    kind = int'(frame_table[frame][23:20]);
    number = int'(frame_table[frame][15:0]);
    good = (flags & (FLAG_PARITY | FLAG_ERR | FLAG_FAST | FLAG_RX_RESET | FLAG_SHORT | FLAG_NO_EOP)) == 0;
    frames_sent++;
    if (kind == 1 || kind == 2) begin
      fec_frames_sent++;
      fec_bytes_sent += words * 16 - empty;
    end
    if (kind == 0) first_word_time[number] = $realtime;
    if ((flags & FLAG_FAST) != 0) rx_half_ns = params[P_FAST_HALF_PS] / 1000.0;
    for (int word = 0; word < words; word++) begin
      bit last;
      last = word == words - 1 || (((flags & FLAG_SHORT) != 0) && word == error_word);
      if (((flags & FLAG_NO_EOP) != 0) && word > error_word) break;
      if (((flags & FLAG_RX_RESET) != 0) && word == error_word) begin
        fork
          pulse_reset(2, reset_length_ns());
        join_none
      end
      if (((flags & FLAG_CORE_RESET) != 0) && word == error_word) begin
        fork
          reset_with_access(1, reset_length_ns());
        join_none
      end
      rx_word(frame_words[start + word], word == 0, last, ((flags & FLAG_ERR) != 0) && word == error_word,
              last ? (((flags & FLAG_SHORT) != 0) ? 4'd0 : 4'(empty)) : 4'd0,
              ((flags & FLAG_PARITY) != 0) && word == error_word, parity_half);
      @(posedge rx_fclk);
      send_cycles++;
      if (last) break;
    end
    if ((flags & FLAG_FAST) != 0) rx_half_ns = RX_HALF_NS;

    // the head passes the numbers before a good packet
    if (kind == 0 && good) begin
      if (head_started && ((number - bench_head) & 16'hFFFF) < 1000) begin
        for (int n = bench_head; n != number; n = (n + 1) & 16'hFFFF) begin
          if (!sent_good[n]) pass_time[n] = $realtime;
        end
        bench_head = (number + 1) & 16'hFFFF;
      end else if (!head_started) begin
        head_started = 1'b1;
        bench_head = (number + 1) & 16'hFFFF;
      end
      sent_good[number] = 1'b1;
    end
  endtask

  // send the retransmissions that are due
  task automatic send_answers();
    while (answer_head != answer_tail) begin
      int due_index;
      due_index = -1;
      for (int i = answer_head; i != answer_tail; i++) begin
        if (answer_due[i % ANSWERS] <= $realtime) begin
          due_index = i;
          break;
        end
      end
      if (due_index < 0) break;
      begin
        int frame;
        frame = answer_frame[due_index % ANSWERS];
        for (int i = due_index; i != answer_head; i--) begin
          answer_due[i % ANSWERS] = answer_due[(i - 1) % ANSWERS];
          answer_frame[i % ANSWERS] = answer_frame[(i - 1) % ANSWERS];
        end
        answer_head++;
        send_frame(frame, 0, 0, 0);
      end
    end
  endtask

  task automatic idle_until(realtime end_time);
    while ($realtime < end_time) begin
      send_answers();
      if ($realtime >= end_time) break;
      rx_idle();
      @(posedge rx_fclk);
    end
    rx_idle();
  endtask

  task automatic run_schedule();
    @(posedge rx_fclk);
    traffic_start = $realtime;
    for (int step = 0; step < step_count; step++) begin
      int code;
      int a;
      int b;
      logic [31:0] data;
      code = int'(schedule[step][63:56]);
      a = int'(schedule[step][55:32]);
      b = int'(schedule[step][31:0]);
      case (code)
        OP_SEND: begin
          send_answers();
          for (int gap = 0; gap < (b & 12'hFFF); gap++) begin
            rx_idle();
            @(posedge rx_fclk);
            send_cycles++;
          end
          send_frame(a & 20'hFFFFF, b >> 24, (b >> 12) & 12'hFFF, a >> 20);
          rx_idle();
        end
        OP_IDLE: idle_until($realtime + b * 2.0 * RX_HALF_NS);
        OP_AT: idle_until(traffic_start + b);
        OP_MARK: mark = a;
        OP_HOLD: begin
          while (release_step < a) begin
            send_answers();
            rx_idle();
            @(posedge rx_fclk);
          end
        end
        OP_ANSWER: begin
          answer_delay_ns = b;
          answer_order = a;
        end
        OP_STALL: stall_request = b;
        OP_RESET: begin
          if ((a & 5) != 0) begin
            fork
              reset_with_access(a, b / 1000.0);
            join_none
          end else begin
            fork
              pulse_reset(a, b / 1000.0);
            join_none
          end
        end
        OP_WRITE: begin
          write_register(12'(a), b);
          if (a == REG_RETRY) retry_limit = b & 15;
        end
        OP_READ: begin
          expect_register(12'(a), b);
          note($sformatf("register %h checked, %0d", a, b));
        end
        OP_READ_MIN: begin
          read_register(12'(a), data);
          note($sformatf("register %h reads %0d, at least %0d expected", a, data, b));
          if (data < b) fail($sformatf("register %h reads %0d, expected at least %0d", a, data, b));
        end
        OP_QUIET: idle_until($realtime + b);
        OP_NACK_READY: begin
          nack_mode = a;
          note($sformatf("nack_ready mode %0d", a));
        end
        OP_RESOLVED: begin
          if (delivered[a] == 0 && lost[a] == 0) fail($sformatf("%0d is not resolved by its last deadline", a));
          else note($sformatf("%0d resolved in time", a));
        end
        OP_REQUESTED: begin
          if (requests[a] == 0) fail($sformatf("%0d is not requested before the window passes it", a));
          else note($sformatf("%0d requested before the window passes it", a));
        end
        default: fail($sformatf("unknown schedule step %0d code %0d", step, code));
      endcase

      // register steps end on ctrl_clk, so return to the lanes' clock
      if (code == OP_WRITE || code == OP_READ || code == OP_READ_MIN) @(posedge rx_fclk);
    end
    driver_done = 1'b1;
  endtask

  // wait until every number has left and nothing moves
  task automatic wait_quiet(realtime quiet_ns);
    last_activity = $realtime;
    while ($realtime - last_activity < quiet_ns || answer_head != answer_tail ||
           (unresolved > 0 && $realtime - last_activity < 30000.0)) begin
      send_answers();
      rx_idle();
      @(posedge rx_fclk);
    end
  endtask

  // power-up and initialization
  task automatic start_block();
    logic [31:0] data;
    realtime rise;
    int polls;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #(reset_length_ns());
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    rise = $realtime;
    polls = 0;
    do begin
      read_register(REG_STATUS, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0]) fail("initializing never fell after reset");
    if ($realtime - rise > 320 * period_ns + 40 * period_ns) begin
      fail($sformatf("sweep took %0.1f ns", $realtime - rise));
    end
    note($sformatf("initialized after %0.1f ns", $realtime - rise));
  endtask

  task automatic apply_config();
    for (int i = 0; i < params[P_WRITES]; i++) begin
      write_register(12'(config_writes[i][43:32]), config_writes[i][31:0]);
      if (config_writes[i][43:32] == REG_RETRY) retry_limit = config_writes[i][3:0];
    end
  endtask

  // final checks
  task automatic check_counters();
    logic [31:0] data;
    string line;
    line = "counters:";
    for (int i = 0; i < 16; i++) begin
      read_register(REG_COUNTER + 12'(4 * i), data);
      line = {line, $sformatf(" %0d", data)};
    end
    note(line);
    for (int i = 0; i < params[P_COUNTER_CHECKS]; i++) begin
      int index;
      int mode;
      logic [31:0] value;
      index = int'(counter_checks[i][63:56]);
      mode = int'(counter_checks[i][55:48]);
      value = counter_checks[i][31:0];
      read_register(REG_COUNTER + 12'(4 * index), data);
      if (mode == 1 && data != value) fail($sformatf("counter %0d reads %0d, expected %0d", index, data, value));
      if (mode == 2 && data < value) begin
        fail($sformatf("counter %0d reads %0d, expected at least %0d", index, data, value));
      end
      if (mode == 3 && data > value) fail($sformatf("counter %0d reads %0d, expected at most %0d", index, data, value));
    end
  endtask

  task automatic check_outcomes();
    int missing;
    int resolved;
    missing = 0;
    resolved = 0;
    for (int i = 0; i < expect_count; i++) begin
      int number;
      int classes;
      number = int'(expect_table[i][63:48]);
      classes = int'(expect_table[i][19:12]);
      if (delivered[number] > 0 || lost[number] > 0) resolved++;
      if ((classes & MUST_RESOLVE) != 0 && delivered[number] == 0 && lost[number] == 0) begin
        missing++;
        if (missing <= 10) fail($sformatf("%0d never left the block", number));
      end
      if ((classes & MUST_REQUEST) != 0 && requests[number] == 0) fail($sformatf("%0d was never requested", number));
      if (expect_table[i][2] && errored[number] == 0) fail($sformatf("%0d never left with err", number));
    end
    for (int i = 0; i < nack_count; i++) begin
      if (!nack_used[i]) begin
        fail($sformatf("expected NACK pid %0d blp %h never came", nack_list[i][31:16], nack_list[i][15:0]));
      end
    end
    if (packet_open[0] || packet_open[1]) fail("an egress packet is still open at the end");
    note($sformatf("%0d of %0d numbers resolved, %0d missing", resolved, expect_count, missing));
  endtask

  task automatic figures();
    logic [31:0] fec_packets;
    real sending_ns;
    real bits;
    read_register(REG_COUNTER + 12'(4 * 1), fec_packets);
    sending_ns = send_cycles * 2.0 * RX_HALF_NS;
    bits = 8.0 * accepted_media_bytes;
    if (fec_frames_sent > 0) bits += 8.0 * fec_packets * (real'(fec_bytes_sent) / fec_frames_sent);
    if (sending_ns > 0 && (params[P_FLAGS] & 2) != 0) begin
      $display("FIGURE ingress_gbps %0.3f", bits / sending_ns);
      if (bits / sending_ns < 100.0) fail($sformatf("ingress rate %0.3f Gb/s is under 100", bits / sending_ns));
    end
    if (sending_ns > 0 && (params[P_FLAGS] & 4) != 0) begin
      $display("FIGURE min_frame_mpps %0.1f", 1000.0 * frames_sent / sending_ns);
    end
  endtask

  // traffic run
  task automatic traffic_run();
    start_block();
    apply_config();
    axil_timing_check = 1'b1;
    run_schedule();
    wait_quiet(params[P_QUIET_NS]);
    check_counters();
    check_outcomes();
    figures();
  endtask

  // progress
  initial begin
    wait (case_loaded);
    forever begin
      #(10000.0);
      note($sformatf("progress: %0d frames sent, %0d beats and %0d NACKs out, %0d numbers unresolved", frames_sent,
                     beats_seen, nacks_seen, unresolved));
    end
  end

  // watchdog
  initial begin
    wait (case_loaded);
    #((params[P_WATCHDOG_US] != 0 ? params[P_WATCHDOG_US] : 100) * 1000.0);
    fail($sformatf("watchdog expired: %0d frames sent, schedule %s, %0d numbers unresolved, %0d answers waiting",
                   frames_sent, driver_done ? "done" : "running", unresolved, answer_tail - answer_head));
    check_outcomes();
    $finish;
  end

  initial begin
    errors = 0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    rx_data = '0;
    rx_side = '0;
    m_axis_tready = 1'b0;
    nack_ready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ft_in = '0;
    ft_cycles = 0;
    axil_busy = 1'b0;
    axil_timing_check = 1'b0;
    closing_expected = 0;
    packet_open[0] = 1'b0;
    packet_open[1] = 1'b0;
    answer_head = 0;
    answer_tail = 0;
    answer_count = 0;
    stall_left = 0;
    stall_gap = 0;
    stall_request = 0;
    last_stall = 0;
    held_valid = 1'b0;
    core_reset_acted = 1'b0;
    core_low_edges = 0;
    ctrl_low_edges = 0;
    ctrl_reset_edges = 0;
    head_started = 1'b0;
    bench_head = 0;
    accepted_media_bytes = 0;
    fec_bytes_sent = 0;
    fec_frames_sent = 0;
    send_cycles = 0;
    frames_sent = 0;
    driver_done = 1'b0;
    beats_seen = 0;
    nacks_seen = 0;
    release_step = 0;
    mark = 0;

    // plusargs
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.17647;
    void'($urandom(seed));
    core_half_ns = period_ns / 2.0;
    rx_half_ns = RX_HALF_NS;
    note($sformatf("run %s, seed %0d, core_clk period %0.5f ns", test, seed, period_ns));
    load_case();

    case (test)
      "marker_delay": marker_delay_run();
      "read_after_write": read_after_write_run();
      "response_hold": response_hold_run();
      "cut_frame_start": cut_frame_start_run();
      "overflow_cut": overflow_cut_run();
      "marker_queue_stall": marker_queue_stall_run();
      "jump_in_stall": jump_in_stall_run();
      "jump_sweep_requests": jump_sweep_requests_run();
      "sweep_full_rate": sweep_full_rate_run();
      "wrap_stream": wrap_stream_run();
      "far_full_rate": far_full_rate_run();
      "mass_expiry": mass_expiry_run();
      "request_burst_jump", "request_burst_spread", "request_burst_holes", "request_burst_holes_phase",
      "request_burst_dense", "request_burst_dense_phase2", "request_burst_dense_phase3", "request_burst_dense_phase4":
        request_burst_run();
      "registers": registers_run();
      "reset_lengths": reset_lengths_run();
      default: traffic_run();
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  end

  // registers run
  task automatic expect_response(logic [11:0] address, bit write, logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    if (write) axil_write(address, 32'h5A5A5A5A, 4'hF, response);
    else axil_read(address, data, response);
    if (response != expected) begin
      fail($sformatf("%s of %h answered %0d, expected %0d", write ? "write" : "read", address, response, expected));
    end
  endtask

  task automatic wait_mark(int number);
    while (mark < number) @(negedge ctrl_clk);
    last_activity = $realtime;
    while ($realtime - last_activity < params[P_QUIET_NS]) @(negedge ctrl_clk);
  endtask

  // write and read in one cycle
  task automatic write_read_same_cycle(logic [11:0] address, logic [31:0] data);
    int cycles;
    int write_done;
    int read_done;
    bit write_taken;
    bit read_taken;
    axil_take();
    @(negedge ctrl_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    write_done = 0;
    read_done = 0;
    write_taken = 1'b0;
    read_taken = 1'b0;
    for (cycles = 1; cycles <= 30 && read_done == 0; cycles++) begin
      @(negedge ctrl_clk);
      if (write_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (read_taken) s_axil_arvalid = 1'b0;
      if (s_axil_awready && s_axil_awvalid) write_taken = 1'b1;
      if (s_axil_arready && s_axil_arvalid) read_taken = 1'b1;
      if (s_axil_bvalid && write_done == 0) begin
        write_done = cycles;
        if (s_axil_bresp != 0) fail("write of the same-cycle pair answered an error");
      end
      if (s_axil_rvalid && read_done == 0) begin
        read_done = cycles;
        if (s_axil_rdata != data) fail($sformatf("read beside a write returned %h, expected %h", s_axil_rdata, data));
      end
    end
    @(negedge ctrl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (write_done == 0 || read_done == 0) fail("write and read in the same cycle did not both complete");
    else if (read_done <= write_done) fail("the read beside a write was answered before the write");
    axil_give();
  endtask

  // split write and held responses
  task automatic write_split(logic [11:0] address, logic [31:0] data, bit address_first);
    axil_take();
    @(negedge ctrl_clk);
    if (address_first) begin
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
    end else begin
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
    end
    repeat (6) begin
      @(negedge ctrl_clk);
      if (s_axil_awready || s_axil_wready) fail("slave took half a write");
    end
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    do @(negedge ctrl_clk); while (!(s_axil_awready && s_axil_wready));
    @(negedge ctrl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid) @(negedge ctrl_clk);
    repeat (4) begin
      @(negedge ctrl_clk);
      if (!s_axil_bvalid) fail("bvalid fell before bready");
    end
    s_axil_bready = 1'b1;
    @(negedge ctrl_clk);
    s_axil_bready = 1'b0;
    @(negedge ctrl_clk);
    if (s_axil_bvalid) fail("bvalid stayed after its transfer");

    // a read answered into a held rready
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(negedge ctrl_clk); while (!s_axil_arready);
    @(negedge ctrl_clk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) @(negedge ctrl_clk);
    repeat (4) begin
      @(negedge ctrl_clk);
      if (!s_axil_rvalid || s_axil_rdata != data) fail("read data did not hold before rready");
    end
    s_axil_rready = 1'b1;
    @(negedge ctrl_clk);
    s_axil_rready = 1'b0;
    axil_give();
  endtask

  task automatic registers_run();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] rw_address [15];
    logic [31:0] rw_mask [15];
    logic [31:0] rw_reset [15];
    rw_address = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
                   12'h030, 12'h034, 12'h038, 12'h03C, 12'h004};
    rw_mask = '{32'h1, 32'hFFFF, 32'hFFFFFFFF, 32'h0F0F, 32'hFFFFF, 32'hFFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'h1};
    rw_reset = '{32'h1, 32'h138C, 32'h0, 32'h203, 32'h200, 32'hD, 32'h400, 32'h4, 32'h10, 32'h40, 32'h0404, 32'h0A04,
                 32'h0F04, 32'h1404, 32'h1};

    // status while the sweep runs
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #(reset_length_ns());
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    expect_register(REG_STATUS, 32'h1);
    expect_register(REG_RTT_ESTIMATE, 32'h200);
    expect_register(12'h084, 32'h0);
    expect_register(REG_WINDOW_HEAD, 32'h0);
    do read_register(REG_STATUS, data); while (data[0]);
    note("sweep done");
    axil_timing_check = 1'b1;

    // reset values
    expect_register(REG_ID, 32'h48520100);
    for (int i = 0; i < 14; i++) expect_register(rw_address[i], rw_reset[i]);
    expect_register(REG_COMMAND, 32'h0);
    expect_register(REG_STATUS, 32'h0);
    expect_register(12'h084, 32'h0404);
    expect_register(REG_RTT_ESTIMATE, 32'h200);
    expect_register(12'h08C, 32'h0);
    expect_register(REG_WINDOW_HEAD, 32'h0);
    for (int i = 0; i < 16; i++) expect_register(REG_COUNTER + 12'(4 * i), 32'h0);
    note("reset values checked");

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      expect_response(unmapped[i], 1'b0, 2'b10);
      expect_response(unmapped[i], 1'b1, 2'b10);
    end
    foreach (read_only[i]) expect_response(read_only[i], 1'b1, 2'b10);
    expect_register(REG_ID, 32'h48520100);
    expect_register(REG_RTT_ESTIMATE, 32'h200);
    expect_register(12'h084, 32'h0404);
    for (int i = 0; i < 14; i++) expect_register(rw_address[i], rw_reset[i]);
    note("error responses checked");

    // every writable bit, then the reset value again
    for (int i = 0; i < 14; i++) begin
      write_register(rw_address[i], 32'hFFFFFFFF);
      expect_register(rw_address[i], rw_mask[i]);
      write_register(rw_address[i], 32'h0);
      expect_register(rw_address[i], 32'h0);
      write_register(rw_address[i], 32'hA5C3_5A3C ^ (i * 32'h01010101));
      expect_register(rw_address[i], (32'hA5C3_5A3C ^ (i * 32'h01010101)) & rw_mask[i]);
      write_register(rw_address[i], rw_reset[i]);
      expect_register(rw_address[i], rw_reset[i]);
    end
    note("read and write checked");

    // low address bits, byte strobes, and a write and read in one cycle
    expect_register(12'h003, 32'h48520100);
    expect_register(12'h102, 32'h0);
    write_register(12'h00F, 32'hFFFFFFFF);
    expect_register(REG_MEDIA_SSRC, 32'hFFFFFFFF);
    axil_write(REG_MEDIA_SSRC, 32'h11223344, 4'b0101, response);
    expect_register(REG_MEDIA_SSRC, 32'hFF22FF44);
    axil_write(REG_MEDIA_SSRC, 32'h00000000, 4'b0000, response);
    expect_register(REG_MEDIA_SSRC, 32'hFF22FF44);
    axil_write(REG_MEDIA_SSRC, 32'h99AABBCC, 4'b1010, response);
    expect_register(REG_MEDIA_SSRC, 32'h9922BB44);
    write_read_same_cycle(REG_MEDIA_SSRC, 32'h0BADF00D);
    write_read_same_cycle(REG_RTT_FLOOR, 32'h00000017);
    write_split(REG_MEDIA_SSRC, 32'h13572468, 1'b1);
    write_split(REG_MEDIA_SSRC, 32'h24681357, 1'b0);
    write_register(REG_RTT_FLOOR, 32'hD);
    write_register(REG_MEDIA_SSRC, params[P_SSRC]);
    note("strobes, address bits and transfer orders checked");

    // counters and commands with traffic on the default port
    fork
      run_schedule();
    join_none
    release_step = 1;
    wait_mark(2);
    expect_register(REG_COUNTER, 32'd12);
    expect_register(REG_WINDOW_HEAD, 32'd33012);
    axil_write(REG_COMMAND, 32'h1, 4'b1110, response);
    write_register(REG_COMMAND, 32'h0);
    expect_register(REG_COUNTER, 32'd12);
    write_register(REG_COMMAND, 32'h1);
    expect_register(REG_COUNTER, 32'd0);
    write_register(REG_RTT_INITIAL, 32'h123);
    expect_register(REG_RTT_ESTIMATE, 32'h200);
    write_register(REG_COMMAND, 32'h2);
    expect_register(REG_RTT_ESTIMATE, 32'h123);
    expect_register(REG_COMMAND, 32'h0);
    note("commands checked");

    // enable low drops everything
    write_register(REG_CONTROL, 32'h0);
    #(40 * period_ns);
    release_step = 2;
    wait_mark(3);
    expect_register(REG_COUNTER + 12'(4 * 4), 32'd5);
    expect_register(REG_COUNTER, 32'd0);

    // another media port
    write_register(REG_CONTROL, 32'h1);
    write_register(REG_MEDIA_PORT, 32'd6000);
    #(40 * period_ns);
    release_step = 3;
    wait_mark(4);
    expect_register(REG_COUNTER, 32'd6);
    expect_register(REG_COUNTER + 12'(4 * 4), 32'd8);
    expect_register(REG_WINDOW_HEAD, 32'd33023);
    write_register(REG_MEDIA_PORT, 32'h138C);
    write_register(REG_RTT_INITIAL, 32'h200);
    write_register(REG_COMMAND, 32'h2);
    expect_register(REG_RTT_ESTIMATE, 32'h200);
    release_step = 4;
    while (!driver_done) @(negedge ctrl_clk);
    check_outcomes();
  endtask

  logic [11:0] unmapped [8] = '{12'h02C, 12'h044, 12'h07C, 12'h094, 12'h0FC, 12'h140, 12'h400, 12'hFFC};
  logic [11:0] read_only [8] = '{12'h000, 12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h100, 12'h13C};

  // reset lengths run
  task automatic reset_lengths_run();
    logic [31:0] count;
    logic [31:0] count_after;
    start_block();
    apply_config();
    axil_timing_check = 1'b1;
    fork
      run_schedule();
    join_none
    count_after = 0;
    for (int step = 0; step < 20; step++) begin
      bit answered;
      int offset;
      offset = step < 12 ? step : step - 12;
      wait_mark(10 + step);
      read_register(REG_COUNTER, count);
      if (step > 0 && count != count_after + 3) begin
        fail($sformatf("media_packets reads %0d after a reset %0d cycles into a clear, expected %0d", count, offset,
                       count_after + 3));
      end

      // Clear the counters with a reset at an offset into the write. A ctrl reset resets the master with the
      // slave, and a core reset alone lets the write complete.
      axil_take();
      @(negedge ctrl_clk);
      s_axil_awaddr = REG_COMMAND;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = 32'h1;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      answered = 1'b0;
      for (int cycle = 0; cycle < 200; cycle++) begin
        bit taken;
        taken = s_axil_awvalid && s_axil_awready;
        if (s_axil_bvalid && s_axil_bready) begin
          answered = 1'b1;
          @(negedge ctrl_clk);
          s_axil_bready = 1'b0;
          break;
        end
        if (cycle == offset) begin
          fork
            pulse_reset(step < 12 ? 4 : 1, reset_length_ns());
          join_none
          #(0.1);
          if (step < 12) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            s_axil_bready = 1'b0;
            break;
          end
        end
        @(negedge ctrl_clk);
        if (taken) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
      end
      if (step >= 12 && !answered) begin
        fail($sformatf("write held through a core reset %0d cycles in never completed", offset));
      end
      while (!ctrl_rst_n || !core_rst_n) @(negedge ctrl_clk);
      repeat (8) @(negedge ctrl_clk);
      axil_give();
      if (step >= 12) repeat (200) @(negedge ctrl_clk);
      read_register(REG_COUNTER, count_after);
      if (answered && count_after != 0) fail($sformatf("clear answered, but media_packets reads %0d", count_after));
      if (count_after != 0 && count_after != count) begin
        fail($sformatf("reset %0d cycles into a clear: media_packets %0d, expected 0 or %0d", offset, count_after,
                       count));
      end
      apply_config();
      release_step = 10 + step;
    end
    wait_mark(30);
    read_register(REG_COUNTER, count);
    if (count != count_after + 3) fail($sformatf("media_packets reads %0d at the end, expected %0d", count,
                                                 count_after + 3));
    note("resets across counter clears checked");
    wait_quiet(params[P_QUIET_NS]);
    check_counters();
    check_outcomes();
  endtask

  // Loss markers against the lost counter. A counter read ends after the count that it returns was reached, so every
  // number counted by then must be in a marker 16 ticks later.
  realtime lost_read_time [$];
  int lost_read_count [$];
  int reported_lost = 0;
  bit lost_polling = 1'b0;
  bit marker_late = 1'b0;
  realtime marker_delay_worst = 0;

  always @(posedge core_clk) begin
    realtime bound_ns;
    bound_ns = 16 * TICK_CYCLES * period_ns;
    if (core_reset_acted && m_axis_tvalid && m_axis_tready && m_axis_tid && m_axis_tuser[17]) begin
      reported_lost += int'(m_axis_tdata[10:0]);
    end
    while (lost_read_count.size() > 0 && reported_lost >= lost_read_count[0]) begin
      if ($realtime - lost_read_time[0] > marker_delay_worst) marker_delay_worst = $realtime - lost_read_time[0];
      void'(lost_read_count.pop_front());
      void'(lost_read_time.pop_front());
    end
    if (lost_read_count.size() == 0) marker_late = 1'b0;
    if (lost_read_count.size() > 0 && $realtime > lost_read_time[0] + bound_ns && !marker_late) begin
      marker_late = 1'b1;
      fail($sformatf("lost read %0d at %0.1f ns, but loss markers named only %0d numbers 16 ticks later",
                     lost_read_count[0], lost_read_time[0], reported_lost));
    end
  end

  task automatic poll_lost();
    logic [31:0] count;
    int last_count;
    last_count = 0;
    while (lost_polling) begin
      read_register(REG_COUNTER + 12'(4 * 10), count);
      if (int'(count) > last_count) begin
        last_count = int'(count);
        lost_read_time.push_back($realtime);
        lost_read_count.push_back(last_count);
      end

      // leave the bus free for the schedule's writes
      repeat (4) @(negedge ctrl_clk);
    end
  endtask

  // marker delay run
  task automatic marker_delay_run();
    start_block();
    apply_config();
    axil_timing_check = 1'b1;
    lost_polling = 1'b1;
    fork
      run_schedule();
      poll_lost();
    join_none
    wait (driver_done);
    wait_quiet(params[P_QUIET_NS]);
    lost_polling = 1'b0;
    note($sformatf("loss markers named %0d numbers, the last at most %0.1f ticks after the lost counter showed it",
                   reported_lost, marker_delay_worst / (TICK_CYCLES * period_ns)));
    check_counters();
    check_outcomes();
  endtask

  // cycles from a read's valid to its response when it waits for one write (interface.rst, Register transfers)
  localparam int READ_AFTER_WRITE_CYCLES = 8;

  // A read presented with a write, while the master presents its next write in the cycle after each write response
  task automatic read_among_writes(int writes, int bound);
    logic [31:0] values [8];
    int written;
    int read_done;
    bit write_taken;
    bit read_taken;
    bit write_pending;
    axil_take();
    for (int i = 0; i < writes; i++) values[i] = 32'h5EED0000 + 32'(i * 32'h01010101);
    @(negedge ctrl_clk);
    s_axil_awaddr = REG_MEDIA_SSRC;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = values[0];
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = REG_MEDIA_SSRC;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    written = 0;
    read_done = 0;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_pending = 1'b0;
    for (int cycles = 1; cycles <= 200 && (written < writes || read_done == 0); cycles++) begin
      @(negedge ctrl_clk);

      // next write in the cycle after a write response
      if (write_pending) begin
        s_axil_awvalid = 1'b1;
        s_axil_wdata = values[written];
        s_axil_wvalid = 1'b1;
        write_pending = 1'b0;
      end
      if (write_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        write_taken = 1'b0;
      end
      if (read_taken) begin
        s_axil_arvalid = 1'b0;
        read_taken = 1'b0;
      end
      if (s_axil_awready && s_axil_awvalid) write_taken = 1'b1;
      if (s_axil_arready && s_axil_arvalid) read_taken = 1'b1;
      if (s_axil_bvalid) begin
        if (s_axil_bresp != 0) fail($sformatf("write %0d of the run answered %0d", written, s_axil_bresp));
        written++;
        note($sformatf("write %0d answered %0d cycles after the read's valid", written, cycles));
        if (written < writes) write_pending = 1'b1;
      end
      if (s_axil_rvalid && read_done == 0) begin
        read_done = cycles;
        note($sformatf("read answered %0d cycles after its valid, after %0d of %0d writes, data %h", cycles,
                       written, writes, s_axil_rdata));
        if (s_axil_rresp != 0) fail($sformatf("read among writes answered %0d", s_axil_rresp));
        if (s_axil_rdata != values[0]) begin
          fail($sformatf("read among writes returned %h, expected %h of the write that it met", s_axil_rdata,
                         values[0]));
        end
      end
    end
    @(negedge ctrl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (read_done == 0) fail($sformatf("read among %0d writes never completed", writes));
    else if (read_done > bound) begin
      fail($sformatf("read among %0d writes completed %0d cycles after its valid, more than %0d", writes, read_done,
                     bound));
    end
    if (written < writes) fail($sformatf("%0d of %0d writes completed", written, writes));
    axil_give();
    expect_register(REG_MEDIA_SSRC, values[writes - 1]);
  endtask

  // read after write run
  task automatic read_after_write_run();
    start_block();
    apply_config();
    axil_timing_check = 1'b1;
    read_among_writes(6, READ_AFTER_WRITE_CYCLES);
    write_register(REG_MEDIA_SSRC, params[P_SSRC]);
    run_schedule();
    wait_quiet(params[P_QUIET_NS]);
    check_counters();
    check_outcomes();
  endtask

  // A write or read response waits 40 cycles for its ready, with a core reset alone during the wait
  task automatic response_through_core_reset(bit write, logic [31:0] value);
    string name;
    int cycles;
    bit fell;
    logic [31:0] data;
    logic [1:0] response;
    name = write ? "bvalid" : "rvalid";
    axil_take();
    @(negedge ctrl_clk);
    if (write) begin
      s_axil_awaddr = REG_MEDIA_SSRC;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = value;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b0;
    end else begin
      s_axil_araddr = REG_MEDIA_SSRC;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b0;
    end
    cycles = 0;
    do begin
      @(negedge ctrl_clk);
      cycles++;
    end while (!(write ? s_axil_awready && s_axil_wready : s_axil_arready) && cycles < 100);
    @(negedge ctrl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    while (!(write ? s_axil_bvalid : s_axil_rvalid) && cycles < 100) begin
      @(negedge ctrl_clk);
      cycles++;
    end
    if (cycles >= 100) fail($sformatf("%s never rose", name));
    data = s_axil_rdata;
    response = write ? s_axil_bresp : s_axil_rresp;
    note($sformatf("%s high, ready held low for 40 cycles with a core reset from cycle 4", name));

    // hold the ready low for 40 cycles, with core_rst_n low for 16 of them
    fell = 1'b0;
    for (int cycle = 1; cycle <= 40; cycle++) begin
      if (cycle == 4) begin
        fork
          pulse_reset(1, reset_length_ns());
        join_none
      end
      @(negedge ctrl_clk);
      if (!(write ? s_axil_bvalid : s_axil_rvalid) && !fell) begin
        fell = 1'b1;
        fail($sformatf("%s fell %0d cycles after it rose, with core_rst_n %b, before its handshake", name, cycle,
                       core_rst_n));
      end
      if ((write ? s_axil_bvalid : s_axil_rvalid) && !fell &&
          (write ? s_axil_bresp : s_axil_rresp) !== response) begin
        fail($sformatf("%s response changed from %0d while waiting for its ready", name, response));
      end
      if (!write && s_axil_rvalid && !fell && s_axil_rdata !== data) begin
        fail($sformatf("rdata changed from %h to %h while waiting for rready", data, s_axil_rdata));
      end
    end

    // handshake
    if (write) s_axil_bready = 1'b1;
    else s_axil_rready = 1'b1;
    cycles = 0;
    while (!(write ? s_axil_bvalid : s_axil_rvalid) && cycles < 200) begin
      @(negedge ctrl_clk);
      cycles++;
    end
    data = s_axil_rdata;
    response = write ? s_axil_bresp : s_axil_rresp;
    @(negedge ctrl_clk);
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (cycles >= 200) fail($sformatf("%s never came back for its handshake", name));
    if (response != 0) fail($sformatf("%s held through a core reset answered %0d", name, response));
    if (!write && data != value) begin
      fail($sformatf("read held through a core reset returned %h, expected %h", data, value));
    end
    @(negedge ctrl_clk);
    if (write ? s_axil_bvalid : s_axil_rvalid) fail($sformatf("%s stayed high after its handshake", name));
    note($sformatf("%s handshake done, %0d cycles after the ready rose", name, cycles));
    axil_give();
  endtask

  task automatic wait_initialized();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0]) fail("initializing never fell after the core reset");
  endtask

  // response hold run
  task automatic response_hold_run();
    start_block();
    apply_config();
    axil_timing_check = 1'b1;
    response_through_core_reset(1'b1, 32'h600DCAFE);
    wait_initialized();
    response_through_core_reset(1'b0, 32'h600DCAFE);
    wait_initialized();
    write_register(REG_MEDIA_SSRC, params[P_SSRC]);
    run_schedule();
    wait_quiet(params[P_QUIET_NS]);
    check_counters();
    check_outcomes();
  endtask

  // cut frame start run
  task automatic cut_frame_start_run();
    logic [31:0] count;
    int counters [3] = '{2, 4, 14};
    int expected [3] = '{1, 0, 1};
    string names [3] = '{"error_packets", "dropped_other", "rx_reset_cuts"};
    int change [3];
    start_block();
    apply_config();
    axil_timing_check = 1'b1;
    fork
      run_schedule();
    join_none
    for (int words = 1; words <= 12; words++) begin
      wait_mark(words);
      for (int i = 0; i < 3; i++) begin
        read_register(REG_COUNTER + 12'(4 * counters[i]), count);
        change[i] = -int'(count);
      end
      release_step = words;
      wait_mark(words + 1);
      for (int i = 0; i < 3; i++) begin
        read_register(REG_COUNTER + 12'(4 * counters[i]), count);
        change[i] += int'(count);
      end
      note($sformatf("frame cut after %0d words: error_packets +%0d, dropped_other +%0d, rx_reset_cuts +%0d", words,
                     change[0], change[1], change[2]));
      for (int i = 0; i < 3; i++) begin
        if (change[i] != expected[i]) begin
          fail($sformatf("frame cut after %0d words: %s +%0d, expected +%0d", words, names[i], change[i],
                         expected[i]));
        end
      end
    end
    wait (driver_done);
    wait_quiet(params[P_QUIET_NS]);
    check_counters();
    check_outcomes();
  endtask

  // overflow cut run
  // Frame bytes up to the end of a media packet's header (interface.rst, Streams)
  localparam int MEDIA_HEADER_BYTES = 54;

  task automatic overflow_cut_run();
    logic [31:0] count;
    int counters [4] = '{0, 2, 3, 4};
    string names [4] = '{"media_packets", "error_packets", "fifo_overflows", "dropped_other"};
    int change [4];
    int least [4];
    int most [4];
    string description;
    string expected;
    start_block();
    apply_config();
    axil_timing_check = 1'b1;
    fork
      run_schedule();
    join_none
    for (int cut = 1; cut <= 12; cut++) begin
      bit closed_by_next;
      int words;
      closed_by_next = cut > 6;
      words = (cut - 1) % 6 + 1;
      if (closed_by_next) description = "stopped without eop, closed by the next frame";
      else description = "closed by its own next word";
      if (words == 1) description = {"1 word, ", description};
      else description = {$sformatf("%0d words, ", words), description};

      // Count the filler, the four frames after the cut, and the cut packet once its header is complete
      // A frame that stops without eop ends at the next frame's first word, which finds the FIFO full and drops that
      // frame whole. The dropped frame counts in fifo_overflows alone, and the cut frame in both (interface.rst, Rate).
      least = '{5, 1, 1, 0};
      most = '{5, 1, 1, 0};
      if (words * 16 >= MEDIA_HEADER_BYTES) begin
        least[0]++;
        most[0]++;
      end
      if (closed_by_next) begin
        least[2] = 2;
        most[2] = 2;
      end

      // count across the cut and the frames after it
      wait_mark(cut);
      for (int i = 0; i < 4; i++) begin
        read_register(REG_COUNTER + 12'(4 * counters[i]), count);
        change[i] = -int'(count);
      end
      release_step = cut;
      wait_mark(cut + 1);
      for (int i = 0; i < 4; i++) begin
        read_register(REG_COUNTER + 12'(4 * counters[i]), count);
        change[i] += int'(count);
      end
      note({$sformatf("frame cut by an overflow after %s: ", description),
            $sformatf("media_packets +%0d, error_packets +%0d, fifo_overflows +%0d, dropped_other +%0d", change[0],
                      change[1], change[2], change[3])});
      for (int i = 0; i < 4; i++) begin
        if (change[i] < least[i] || change[i] > most[i]) begin
          if (most[i] > least[i]) expected = $sformatf("+%0d to +%0d", least[i], most[i]);
          else expected = $sformatf("+%0d", least[i]);
          fail($sformatf("frame cut by an overflow after %s: %s +%0d, expected %s", description, names[i], change[i],
                         expected));
        end
      end
    end
    wait (driver_done);
    wait_quiet(params[P_QUIET_NS]);
    check_counters();
    check_outcomes();
  endtask

  // marker queue stall run
  // Every lost number is named by exactly one loss marker, however long the markers wait (interface.rst, Losses).
  // T of 80 ticks is longer than the head takes to move 1,024 numbers, so each hole is declared lost when the head
  // moves that far past it, one declaration every few cycles, and the stalls hold all of them.
  localparam int QUEUE_FIRST = 2000;
  localparam int QUEUE_HOLE_SPACING = 3;
  localparam int QUEUE_GAP = 1;
  localparam int QUEUE_RTT_TICKS = 40;
  localparam int QUEUE_LEAD = 1200;
  localparam int QUEUE_STALL_CYCLES = 1000;
  localparam int QUEUE_TAIL = 300;
  localparam int QUEUE_QUIET_NS = 15000;
  localparam int QUEUE_MARGIN = 48;
  localparam int QUEUE_JUMP_LEAD = 150;
  localparam int QUEUE_JUMP_STALL_CYCLES = 3000;
  localparam int QUEUE_JUMP_BEFORE = 30;
  localparam int QUEUE_JUMP = 25000;
  localparam int QUEUE_JUMP_RUN = 18;
  localparam int QUEUE_JUMP_AFTER = 20;
  localparam int QUEUE_PAYLOAD_BYTES = 6;
  localparam int QUEUE_FRAME_BYTES = 60;
  localparam int QUEUE_HEADER_BYTES = 54;
  localparam int QUEUE_SSRC = 32'h5EC00030;
  localparam int QUEUE_LOST_COUNTER = 10;

  int queue_words;
  int queue_expect_words;
  int queue_payload_bytes = QUEUE_PAYLOAD_BYTES;
  int queue_phase_first [2];
  int queue_phase_end [2];

  // Add a media number with its outcomes, and its frame and egress packet when it is sent
  task automatic queue_number(int number, int classes, bit sent, int gap);
    logic [7:0] frame [QUEUE_HEADER_BYTES + 16];
    logic [7:0] payload [16];
    logic [31:0] timestamp;
    logic marker;
    logic [6:0] payload_type;
    int udp_length;
    int frame_bytes;
    int words;
    logic [127:0] word;

    // fill the fields that the parser reads, zero elsewhere
    timestamp = $urandom;
    marker = 1'($urandom);
    payload_type = 7'(96 + $urandom_range(31));
    udp_length = 8 + 12 + queue_payload_bytes;
    frame_bytes = QUEUE_HEADER_BYTES + queue_payload_bytes;
    foreach (frame[i]) frame[i] = 8'h00;
    foreach (payload[i]) payload[i] = 8'h00;
    frame[12] = 8'h08;
    frame[14] = 8'h45;
    frame[17] = 8'(20 + udp_length);
    frame[23] = 8'd17;
    frame[36] = 8'(5004 >> 8);
    frame[37] = 8'(5004 & 255);
    frame[39] = 8'(udp_length);
    frame[42] = 8'h80;
    frame[43] = {marker, payload_type};
    frame[44] = 8'(number >> 8);
    frame[45] = 8'(number & 255);
    for (int i = 0; i < 4; i++) frame[46 + i] = timestamp[31 - 8 * i -: 8];
    for (int i = 0; i < 4; i++) frame[50 + i] = QUEUE_SSRC[31 - 8 * i -: 8];
    for (int i = 0; i < queue_payload_bytes; i++) begin
      payload[i] = 8'($urandom);
      frame[QUEUE_HEADER_BYTES + i] = payload[i];
    end

    // pack byte 16n + b into bits 8b+7:8b of word n
    if (sent) begin
      words = (frame_bytes + 15) / 16;
      for (int n = 0; n < words; n++) begin
        word = '0;
        for (int b = 0; b < 16; b++) if (16 * n + b < frame_bytes) word[8 * b +: 8] = frame[16 * n + b];
        frame_words[queue_words + n] = word;
      end
      frame_table[frame_count] = {24'(queue_words), 12'(words), 4'(16 * words - frame_bytes), 4'd0, 3'd0, 1'b1,
                                  16'(number)};
      queue_words += words;
    end

    // expect the recovery fields, then the payload
    expect_words[queue_expect_words] = {72'b0, timestamp, marker, payload_type, 16'(queue_payload_bytes)};
    word = '0;
    for (int i = 0; i < queue_payload_bytes; i++) word[8 * i +: 8] = payload[i];
    expect_words[queue_expect_words + 1] = word;
    expect_table[expect_count] = {16'(number), 20'(queue_expect_words), 8'd2, 8'(classes), 12'd0};
    queue_expect_words += 2;
    expect_count++;

    if (sent) begin
      schedule[step_count] = {8'(OP_SEND), 24'(frame_count), 32'(gap)};
      step_count++;
      frame_count++;
    end
  endtask

  task automatic queue_step(int code, int a, int b);
    schedule[step_count] = {8'(code), 24'(a), 32'(b)};
    step_count++;
  endtask

  // Add numbers with one hole in every QUEUE_HOLE_SPACING, and send the last
  task automatic queue_stream(ref int number, input int count, input int classes);
    for (int i = 0; i < count; i++) begin
      bit hole;
      hole = ((number - QUEUE_FIRST) % QUEUE_HOLE_SPACING == QUEUE_HOLE_SPACING - 1) && i != count - 1;
      if (hole) queue_number(number, MAY_LOSE | MUST_RESOLVE | MAY_REPEAT, 1'b0, 0);
      else queue_number(number, classes, 1'b1, QUEUE_GAP);
      number++;
    end
  endtask

  // numbers that the stream passes in a number of core_clk cycles
  function automatic int queue_numbers_in(int cycles);
    real frame_ns;
    frame_ns = ((QUEUE_FRAME_BYTES + 15) / 16 + QUEUE_GAP) * 2.0 * RX_HALF_NS;
    return int'(cycles * period_ns / frame_ns) * QUEUE_HOLE_SPACING / (QUEUE_HOLE_SPACING - 1);
  endfunction

  // Build the run's case in memory
  task automatic queue_stall_case();
    int number;
    int received;
    int stalled;
    int jump_to;
    frame_count = 0;
    step_count = 0;
    expect_count = 0;
    queue_words = 0;
    queue_expect_words = 0;

    // Numbers named twice are counted at the end of each phase, so the scoreboard lets them pass as they come
    received = MAY_RECEIVE | MUST_RESOLVE | MAY_REPEAT;
    stalled = MAY_RECEIVE | MAY_ERROR | MAY_LOSE | MUST_RESOLVE | MAY_REPEAT;

    // retry_limit 0, rtt_factor 2 and T of 80 ticks
    config_writes[0] = {20'd0, REG_MEDIA_SSRC, 32'(QUEUE_SSRC)};
    config_writes[1] = {20'd0, REG_RETRY, 32'h00000200};
    config_writes[2] = {20'd0, REG_RTT_INITIAL, 32'(QUEUE_RTT_TICKS)};

    // Stall the egress for 1,000 cycles while the head passes holes, which may truncate the packets near the stall
    number = QUEUE_FIRST;
    queue_phase_first[0] = number;
    queue_stream(number, QUEUE_LEAD - QUEUE_MARGIN, received);
    queue_stream(number, QUEUE_MARGIN, stalled);
    queue_step(OP_STALL, 0, QUEUE_STALL_CYCLES);
    queue_stream(number, queue_numbers_in(QUEUE_STALL_CYCLES) + QUEUE_MARGIN, stalled);
    queue_stream(number, QUEUE_TAIL, received);
    queue_phase_end[0] = number;
    queue_step(OP_QUIET, 0, QUEUE_QUIET_NS);
    queue_step(OP_MARK, 1, 0);
    queue_step(OP_HOLD, 1, 0);

    // Commit a forward jump of 25,000 by a run of 18 inside a stall of 3,000 cycles
    queue_phase_first[1] = number;
    queue_stream(number, QUEUE_JUMP_LEAD - QUEUE_MARGIN, received);
    queue_stream(number, QUEUE_MARGIN, stalled);
    queue_step(OP_STALL, 0, QUEUE_JUMP_STALL_CYCLES);
    queue_stream(number, QUEUE_JUMP_BEFORE, stalled);
    jump_to = number + QUEUE_JUMP;
    while (number < jump_to) begin
      queue_number(number, MAY_LOSE | MUST_RESOLVE | MAY_REPEAT, 1'b0, 0);
      number++;
    end
    for (int i = 0; i < QUEUE_JUMP_RUN; i++) begin
      queue_number(number, stalled, 1'b1, QUEUE_GAP);
      number++;
    end

    // Send the next packet 8 words after the committing packet, because one that comes fewer than 7 cycles after it
    // is placed against the older head
    queue_number(number, stalled, 1'b1, 8);
    number++;

    // Keep the packets after the jump within 64 numbers until the stall ends. The window's new entries wait for room
    // in the loss queue meanwhile, and a packet that would move the head past them is refused.
    queue_stream(number, QUEUE_JUMP_AFTER, stalled);
    queue_step(OP_IDLE, 0, int'(QUEUE_JUMP_STALL_CYCLES * period_ns / (2.0 * RX_HALF_NS)));
    queue_stream(number, QUEUE_TAIL, received);
    queue_phase_end[1] = number;

    // set the run parameters
    params[P_FRAMES] = frame_count;
    params[P_STEPS] = step_count;
    params[P_EXPECTS] = expect_count;
    params[P_NACKS] = 0;
    params[P_WATCHDOG_US] = 400;
    params[P_WRITES] = 3;
    params[P_COUNTER_CHECKS] = 0;
    params[P_SSRC] = QUEUE_SSRC;
    params[P_QUIET_NS] = QUEUE_QUIET_NS;
    params[P_RETRY_LIMIT] = 0;
    params[P_FLAGS] = 0;
  endtask

  // Wait for the lost counter to settle, since it adds a skipped run one number a cycle
  task automatic queue_read_lost(output int count);
    logic [31:0] data;
    logic [31:0] previous;
    read_register(REG_COUNTER + 12'(4 * QUEUE_LOST_COUNTER), data);
    do begin
      previous = data;
      #(2000.0);
      read_register(REG_COUNTER + 12'(4 * QUEUE_LOST_COUNTER), data);
    end while (data != previous);
    count = int'(data);
  endtask

  // Every number of the phase that was not delivered must be named by exactly one loss marker
  task automatic queue_phase_check(int phase, int counted);
    int missed;
    int named;
    int never;
    int twice;
    int both;
    int repeated;
    string never_list;
    string twice_list;
    missed = 0;
    named = 0;
    never = 0;
    twice = 0;
    both = 0;
    repeated = 0;
    never_list = "";
    twice_list = "";
    for (int number = queue_phase_first[phase]; number < queue_phase_end[phase]; number++) begin
      if (delivered[number] == 0) missed++;
      if (lost[number] > 0) named++;
      if (delivered[number] == 0 && lost[number] == 0) begin
        never++;
        if (never <= 8) never_list = {never_list, $sformatf(" %0d", number)};
      end
      if (lost[number] > 1) begin
        twice++;
        if (twice <= 8) twice_list = {twice_list, $sformatf(" %0d", number)};
      end
      if (delivered[number] > 0 && lost[number] > 0) both++;
      if (delivered[number] > 1) repeated++;
    end
    note($sformatf("phase %0d: numbers %0d to %0d, %0d not delivered, lost counts %0d, loss markers name %0d",
                   phase + 1, queue_phase_first[phase], queue_phase_end[phase] - 1, missed, counted, named));
    $display("FIGURE marker_queue_phase%0d_lost_counter %0d", phase + 1, counted);
    $display("FIGURE marker_queue_phase%0d_named %0d", phase + 1, named);
    $display("FIGURE marker_queue_phase%0d_never_named %0d", phase + 1, never);
    $display("FIGURE marker_queue_phase%0d_named_twice %0d", phase + 1, twice);

    // check against interface.rst, Losses and Delivery
    if (never > 0) begin
      fail($sformatf("phase %0d: %0d numbers declared lost are never named by a loss marker (first:%s)", phase + 1,
                     never, never_list));
    end
    if (twice > 0) begin
      fail($sformatf("phase %0d: %0d lost numbers are named by more than one loss marker (first:%s)", phase + 1,
                     twice, twice_list));
    end
    if (both > 0) fail($sformatf("phase %0d: %0d delivered numbers are also named by a loss marker", phase + 1, both));
    if (repeated > 0) fail($sformatf("phase %0d: %0d numbers are delivered twice", phase + 1, repeated));
    if (counted != missed) begin
      fail($sformatf("phase %0d: lost counts %0d numbers, but %0d numbers were not delivered", phase + 1, counted,
                     missed));
    end
  endtask

  task automatic marker_queue_stall_run();
    int counted;
    int earlier;
    start_block();
    apply_config();
    axil_timing_check = 1'b1;
    fork
      run_schedule();
    join_none

    // check phase 1 once it has drained, then release the jump
    wait_mark(1);
    queue_read_lost(counted);
    queue_phase_check(0, counted);
    earlier = counted;
    release_step = 1;

    wait (driver_done);
    wait_quiet(params[P_QUIET_NS]);
    queue_read_lost(counted);
    queue_phase_check(1, counted - earlier);
    check_counters();
    check_outcomes();
  endtask

  // jump in stall run
  // A forward jump committed inside an egress stall leaves its entries waiting for room in the loss queue, so the far
  // packets of the stall are refused as jumps and become candidates. Once the entries are written the next far packet
  // commits (interface.rst, Jumps and outages), so the head moves on, every packet sent after the stall is delivered
  // or dropped and counted, and every number that the window passes leaves exactly once (interface.rst, Delivery).
  localparam int STALL_JUMP_FIRST = 2000;
  localparam int STALL_JUMP_LEAD = 150;
  localparam int STALL_JUMP_STALL_CYCLES = 3000;
  localparam int STALL_JUMP_BEFORE = 30;
  localparam int STALL_JUMP_DISTANCE = 25000;
  localparam int STALL_JUMP_RUN = 18;
  localparam int STALL_JUMP_SKIP = 100;
  localparam int STALL_JUMP_TAIL = 1500;
  localparam int STALL_JUMP_READ_CYCLES = 100;
  localparam int STALL_JUMP_ERROR_COUNTER = 2;
  localparam int STALL_JUMP_OUTSIDE_COUNTER = 7;
  localparam int STALL_JUMP_TRUNCATED_COUNTER = 11;

  int stall_jump_end;

  // Build the run's case in memory
  task automatic jump_in_stall_case();
    int number;
    int received;
    int stalled;
    int skipped;
    int jump_to;
    frame_count = 0;
    step_count = 0;
    expect_count = 0;
    queue_words = 0;
    queue_expect_words = 0;

    // Numbers named twice are counted at the end, so the scoreboard lets them pass as they come
    received = MAY_RECEIVE | MUST_RESOLVE | MAY_REPEAT;
    stalled = MAY_RECEIVE | MAY_ERROR | MAY_LOSE | MUST_RESOLVE | MAY_REPEAT;
    skipped = MAY_LOSE | MUST_RESOLVE | MAY_REPEAT;

    // retry_limit 0, rtt_factor 2 and T of 80 ticks
    config_writes[0] = {20'd0, REG_MEDIA_SSRC, 32'(QUEUE_SSRC)};
    config_writes[1] = {20'd0, REG_RETRY, 32'h00000200};
    config_writes[2] = {20'd0, REG_RTT_INITIAL, 32'(QUEUE_RTT_TICKS)};

    // start the window, then stall the egress for 3,000 cycles
    number = STALL_JUMP_FIRST;
    queue_stream(number, STALL_JUMP_LEAD - QUEUE_MARGIN, received);
    queue_stream(number, QUEUE_MARGIN, stalled);
    queue_step(OP_STALL, 0, STALL_JUMP_STALL_CYCLES);
    queue_stream(number, STALL_JUMP_BEFORE, stalled);

    // commit a forward jump of 25,000 by a run of 18
    jump_to = number + STALL_JUMP_DISTANCE;
    while (number < jump_to) begin
      queue_number(number, skipped, 1'b0, 0);
      number++;
    end
    for (int i = 0; i < STALL_JUMP_RUN; i++) begin
      queue_number(number, stalled, 1'b1, QUEUE_GAP);
      number++;
    end

    // Go on 100 numbers later, so that every packet of the stall lies far ahead. A packet that ended on an entry that
    // the jump has written while the markers wait would overflow the loss queue, which marker_queue_stall covers.
    for (int i = 0; i < STALL_JUMP_SKIP; i++) begin
      queue_number(number, skipped, 1'b0, 0);
      number++;
    end

    // send for the rest of the stall and a little past it, then go on with the stream
    queue_number(number, stalled, 1'b1, 8);
    number++;
    queue_stream(number, queue_numbers_in(STALL_JUMP_STALL_CYCLES) + QUEUE_MARGIN, stalled);
    queue_stream(number, STALL_JUMP_TAIL, stalled);
    stall_jump_end = number;

    // set the run parameters
    params[P_FRAMES] = frame_count;
    params[P_STEPS] = step_count;
    params[P_EXPECTS] = expect_count;
    params[P_NACKS] = 0;
    params[P_WATCHDOG_US] = 400;
    params[P_WRITES] = 3;
    params[P_COUNTER_CHECKS] = 0;
    params[P_SSRC] = QUEUE_SSRC;
    params[P_QUIET_NS] = QUEUE_QUIET_NS;
    params[P_RETRY_LIMIT] = 0;
    params[P_FLAGS] = 0;
  endtask

  task automatic read_counter(int index, output int count);
    logic [31:0] data;
    read_register(REG_COUNTER + 12'(4 * index), data);
    count = int'(data);
  endtask

  task automatic jump_in_stall_run();
    logic [31:0] data;
    realtime stall_end;
    realtime resumed;
    int head_after_stall;
    int head_end;
    int resume_cycles;
    int error_before;
    int outside_before;
    int error_count;
    int outside;
    int truncated;
    int counted;
    int sent_after;
    int delivered_after;
    int not_delivered_after;
    int sent_before_resume;
    int unresolved_after;
    int passed;
    int missed;
    int never;
    int twice;
    int both;
    int repeated;
    string never_list;
    string twice_list;
    start_block();
    apply_config();
    axil_timing_check = 1'b1;
    fork
      run_schedule();
    join_none

    // Read the drop counters shortly before the stall ends, so that they hold no packet sent after it, then the head
    wait (stall_left > 0);
    wait (stall_left == STALL_JUMP_READ_CYCLES);
    read_counter(STALL_JUMP_ERROR_COUNTER, error_before);
    read_counter(STALL_JUMP_OUTSIDE_COUNTER, outside_before);
    wait (stall_left == 0);
    stall_end = $realtime;
    read_register(REG_WINDOW_HEAD, data);
    head_after_stall = int'(data[15:0]);
    note($sformatf("stall ended, WINDOW_HEAD %0d, %0d frames sent", head_after_stall, frames_sent));

    // wait for the head to move on
    resumed = 0;
    while (resumed == 0 && !driver_done) begin
      read_register(REG_WINDOW_HEAD, data);
      if (int'(data[15:0]) != head_after_stall) begin
        resumed = $realtime;
        note($sformatf("WINDOW_HEAD moves on to %0d", data[15:0]));
      end
    end
    resume_cycles = resumed > 0 ? int'((resumed - stall_end) / period_ns) : -1;

    wait (driver_done);
    wait_quiet(params[P_QUIET_NS]);
    queue_read_lost(counted);
    read_register(REG_WINDOW_HEAD, data);
    head_end = int'(data[15:0]);
    read_counter(STALL_JUMP_ERROR_COUNTER, error_count);
    read_counter(STALL_JUMP_OUTSIDE_COUNTER, outside);
    read_counter(STALL_JUMP_TRUNCATED_COUNTER, truncated);

    // count the packets sent after the stall
    sent_after = 0;
    delivered_after = 0;
    not_delivered_after = 0;
    sent_before_resume = 0;
    unresolved_after = 0;
    for (int number = STALL_JUMP_FIRST; number < stall_jump_end; number++) begin
      if (first_word_time[number] > stall_end) begin
        sent_after++;
        if (delivered[number] > 0) delivered_after++;
        else not_delivered_after++;
        if (resumed == 0 || first_word_time[number] < resumed) sent_before_resume++;
        if (delivered[number] == 0 && lost[number] == 0) unresolved_after++;
      end
    end

    // check every number that the window passed or that was sent
    passed = (head_end - STALL_JUMP_FIRST) & 16'hFFFF;
    missed = 0;
    never = 0;
    twice = 0;
    both = 0;
    repeated = 0;
    never_list = "";
    twice_list = "";
    for (int number = STALL_JUMP_FIRST; number < stall_jump_end; number++) begin
      if (number - STALL_JUMP_FIRST < passed && delivered[number] == 0) missed++;
      if ((number - STALL_JUMP_FIRST < passed || first_word_time[number] > 0) && delivered[number] == 0 &&
          lost[number] == 0) begin
        never++;
        if (never <= 8) never_list = {never_list, $sformatf(" %0d", number)};
      end
      if (lost[number] > 1) begin
        twice++;
        if (twice <= 8) twice_list = {twice_list, $sformatf(" %0d", number)};
      end
      if (delivered[number] > 0 && lost[number] > 0) both++;
      if (delivered[number] > 1) repeated++;
    end
    note($sformatf("numbers %0d to %0d, %0d packets sent after the stall, %0d of them before the head moved on",
                   STALL_JUMP_FIRST, stall_jump_end - 1, sent_after, sent_before_resume));
    $display("FIGURE jump_in_stall_head_after_stall %0d", head_after_stall);
    $display("FIGURE jump_in_stall_head_end %0d", head_end);
    $display("FIGURE jump_in_stall_resume_cycles %0d", resume_cycles);
    $display("FIGURE jump_in_stall_sent_after_stall %0d", sent_after);
    $display("FIGURE jump_in_stall_sent_before_resume %0d", sent_before_resume);
    $display("FIGURE jump_in_stall_delivered_after_stall %0d", delivered_after);
    $display("FIGURE jump_in_stall_not_delivered_after_stall %0d", not_delivered_after);
    $display("FIGURE jump_in_stall_never_delivered_nor_lost %0d", never);
    $display("FIGURE jump_in_stall_named_twice %0d", twice);
    $display("FIGURE jump_in_stall_out_of_window_after_stall %0d", outside - outside_before);
    $display("FIGURE jump_in_stall_error_packets_after_stall %0d", error_count - error_before);
    $display("FIGURE jump_in_stall_not_delivered %0d", missed);
    $display("FIGURE jump_in_stall_lost_counter %0d", counted);
    $display("FIGURE jump_in_stall_truncated %0d", truncated);

    // check against interface.rst, Sequence window, Jumps and outages, Losses and Delivery
    if (head_end != stall_jump_end) begin
      fail($sformatf("WINDOW_HEAD reads %0d at the end (%0d as the stall ended), expected %0d after the last packet",
                     head_end, head_after_stall, stall_jump_end));
    end
    if (unresolved_after > 0) begin
      fail($sformatf("%0d of %0d packets sent after the stall are never delivered nor declared lost",
                     unresolved_after, sent_after));
    end
    if (not_delivered_after > (outside - outside_before) + (error_count - error_before)) begin
      fail($sformatf("%0d packets sent after the stall are not delivered, but out_of_window and error_packets add %0d",
                     not_delivered_after, (outside - outside_before) + (error_count - error_before)));
    end
    if (never > 0) fail($sformatf("%0d numbers are never delivered nor declared lost (first:%s)", never, never_list));
    if (twice > 0) begin
      fail($sformatf("%0d lost numbers are named by more than one loss marker (first:%s)", twice, twice_list));
    end
    if (both > 0) fail($sformatf("%0d delivered numbers are also named by a loss marker", both));
    if (repeated > 0) fail($sformatf("%0d numbers are delivered twice", repeated));
    if (counted != missed) begin
      fail($sformatf("lost counts %0d numbers, but %0d numbers that the window passed were not delivered", counted,
                     missed));
    end
    check_counters();
    check_outcomes();
  endtask

  // jump sweep requests run
  // After a forward jump the numbers of the new window become missing with their first deadlines and are requested as
  // usual, and so are the numbers that the head passes while the jump's entries are written (interface.rst, Jumps and
  // outages). The sender answers no NACK. At full rate a hole leaves the window 58 ticks after the head passes it, so
  // with T of 25 ticks an ordinary hole is requested by 41 ticks, and the deadline of its one request (3T) falls after
  // it has left. No deadline of a requested entry then passes inside the window, so the held interval stays 0 and T
  // stays 25 ticks while the stream runs.
  localparam int SWEEP_FIRST = 2000;
  localparam int SWEEP_HOLE_SPACING = 3;
  localparam int SWEEP_GAP = 1;
  localparam int SWEEP_AFTER_JUMP_GAP = 8;
  localparam int SWEEP_BEFORE_PACKETS = 1400;
  localparam int SWEEP_JUMP = 25000;
  localparam int SWEEP_JUMP_RUN = 18;
  localparam int SWEEP_AFTER_PACKETS = 2000;
  localparam int SWEEP_RETRY_LIMIT = 1;
  localparam int SWEEP_DEADLINE_TICKS = 25;
  localparam int SWEEP_REQUEST_TICKS = 16;
  localparam int SWEEP_MARGIN_TICKS = 2;
  localparam int SWEEP_WINDOW = 1024;
  localparam int SWEEP_FRAME_WORDS = 4;
  localparam int SWEEP_QUIET_NS = 15000;
  localparam int SWEEP_ERROR_COUNTER = 2;
  localparam int SWEEP_OUTSIDE_COUNTER = 7;
  localparam int SWEEP_NACK_COUNTER = 9;

  // hole classes
  localparam int SWEEP_NONE = 0;
  localparam int SWEEP_BEFORE = 1;
  localparam int SWEEP_JUMP_WINDOW = 2;
  localparam int SWEEP_AFTER = 3;

  byte sweep_class [65536];
  realtime sweep_first_request [65536];
  realtime sweep_lost_time [65536];
  int sweep_next_delivered [65536];
  int sweep_next_sent [65536];
  int sweep_jump_head;
  int sweep_end;
  bit sweep_watch = 1'b0;

  initial begin
    wait (case_loaded);
    sweep_watch = test == "jump_sweep_requests" || test == "sweep_full_rate" || test == "wrap_stream" ||
                  test == "mass_expiry";
  end

  // first request and first loss marker of each number
  always @(posedge core_clk) begin
    logic [16:0] names;
    if (sweep_watch && core_reset_acted && core_rst_n) begin
      if (nack_valid && nack_ready) begin
        names = {nack_data[15:0], 1'b1};
        for (int i = 0; i < 17; i++) begin
          int number;
          number = (int'(nack_data[31:16]) + i) & 16'hFFFF;
          if (names[i] && sweep_first_request[number] == 0) sweep_first_request[number] = $realtime;
        end
      end
      if (m_axis_tvalid && m_axis_tready && m_axis_tid && m_axis_tuser[17]) begin
        for (int i = 0; i < int'(m_axis_tdata[10:0]); i++) begin
          int number;
          number = (int'(m_axis_tuser[15:0]) + i) & 16'hFFFF;
          if (sweep_lost_time[number] == 0) sweep_lost_time[number] = $realtime;
        end
      end
    end
  end

  // Add a number whose requests are bounded by retry_limit and never answered
  task automatic sweep_number(int number, int classes, bit sent, int gap, int hole_class);
    queue_number(number, classes, sent, gap);
    expect_table[expect_count - 1][11:8] = 4'(SWEEP_RETRY_LIMIT);
    expect_table[expect_count - 1][7:4] = 4'hF;
    sweep_class[number] = byte'(hole_class);
  endtask

  // Send packets with a hole at every third number
  task automatic sweep_stream(ref int number, input int packets, input int classes, input int sent_class,
                              input int first_gap, input int hole_class);
    int sent;
    sent = 0;
    while (sent < packets) begin
      if ((number - SWEEP_FIRST) % SWEEP_HOLE_SPACING == SWEEP_HOLE_SPACING - 1) begin
        sweep_number(number, MAY_REQUEST | MAY_LOSE | MUST_RESOLVE, 1'b0, 0, hole_class);
      end else begin
        sweep_number(number, classes, 1'b1, sent == 0 ? first_gap : SWEEP_GAP, sent_class);
        sent++;
      end
      number++;
    end
  endtask

  // numbers that a stream of packets spans
  function automatic int sweep_span(int first, int packets);
    int number;
    int sent;
    number = first;
    sent = 0;
    while (sent < packets) begin
      if ((number - SWEEP_FIRST) % SWEEP_HOLE_SPACING != SWEEP_HOLE_SPACING - 1) sent++;
      number++;
    end
    return number - first;
  endfunction

  // Build the run's case in memory
  task automatic jump_sweep_case();
    int number;
    int hole;
    int jump_to;
    frame_count = 0;
    step_count = 0;
    expect_count = 0;
    queue_words = 0;
    queue_expect_words = 0;
    foreach (sweep_class[n]) begin
      sweep_class[n] = byte'(SWEEP_NONE);
      sweep_first_request[n] = 0;
      sweep_lost_time[n] = 0;
    end
    hole = MAY_REQUEST | MAY_LOSE | MUST_RESOLVE;

    // retry_limit 1, rtt_factor 1, and T of 25 ticks from the estimate and the floor
    config_writes[0] = {20'd0, REG_MEDIA_SSRC, 32'(QUEUE_SSRC)};
    config_writes[1] = {20'd0, REG_RETRY, 32'(256 + SWEEP_RETRY_LIMIT)};
    config_writes[2] = {20'd0, REG_RTT_INITIAL, 32'(SWEEP_DEADLINE_TICKS)};
    config_writes[3] = {20'd0, REG_RTT_FLOOR, 32'(SWEEP_DEADLINE_TICKS)};

    // start the window and send at full rate
    number = SWEEP_FIRST;
    sweep_stream(number, SWEEP_BEFORE_PACKETS, MAY_RECEIVE | MUST_RESOLVE, SWEEP_NONE, SWEEP_GAP, SWEEP_BEFORE);

    // skip 25,000 numbers, the last of which lie inside the jump's window
    jump_to = number + SWEEP_JUMP;
    sweep_jump_head = jump_to + sweep_span(jump_to, SWEEP_JUMP_RUN);
    while (number < jump_to) begin
      if (sweep_jump_head - number <= SWEEP_WINDOW) sweep_number(number, hole, 1'b0, 0, SWEEP_JUMP_WINDOW);
      else sweep_number(number, MAY_LOSE | MUST_RESOLVE, 1'b0, 0, SWEEP_NONE);
      number++;
    end

    // Commit the jump by a run of 18 far packets. They are dropped, so their numbers are missing after the jump.
    sweep_stream(number, SWEEP_JUMP_RUN, hole, SWEEP_JUMP_WINDOW, SWEEP_GAP, SWEEP_JUMP_WINDOW);

    // Go on at full rate, starting 8 words after the committing packet, because a packet that comes fewer than 7
    // cycles after it is placed against the older head. A packet refused at the head leaves its number missing.
    sweep_stream(number, SWEEP_AFTER_PACKETS, MAY_RECEIVE | MAY_ERROR | MAY_REQUEST | MAY_LOSE | MUST_RESOLVE,
                 SWEEP_NONE, SWEEP_AFTER_JUMP_GAP, SWEEP_AFTER);
    sweep_end = number;

    // set the run parameters
    params[P_FRAMES] = frame_count;
    params[P_STEPS] = step_count;
    params[P_EXPECTS] = expect_count;
    params[P_NACKS] = 0;
    params[P_WATCHDOG_US] = 400;
    params[P_WRITES] = 4;
    params[P_COUNTER_CHECKS] = 0;
    params[P_SSRC] = QUEUE_SSRC;
    params[P_QUIET_NS] = SWEEP_QUIET_NS;
    params[P_RETRY_LIMIT] = SWEEP_RETRY_LIMIT;
    params[P_FLAGS] = 0;
  endtask

  // Count one class of holes and check that each hole is requested before it is declared lost. A hole is due when the
  // window cannot leave it behind before its first deadline and 16 ticks, judged by the send times of the packets. The
  // margin of 2 ticks covers a deadline anywhere in its tick and the head's move after a packet's last word.
  task automatic sweep_class_check(int hole_class, string name);
    realtime tick_ns;
    realtime frame_ns;
    realtime delay_sum;
    realtime delay_worst;
    int holes;
    int requested;
    int due;
    int due_missed;
    int late;
    string missed_list;
    string late_list;
    tick_ns = TICK_CYCLES * period_ns;
    frame_ns = SWEEP_FRAME_WORDS * 2.0 * RX_HALF_NS;
    delay_sum = 0;
    delay_worst = 0;
    holes = 0;
    requested = 0;
    due = 0;
    due_missed = 0;
    late = 0;
    missed_list = "";
    late_list = "";
    for (int number = SWEEP_FIRST; number < sweep_end; number++) begin
      int passing;
      int leaving;
      realtime passed;
      realtime request_bound;
      realtime leave_bound;
      bit is_due;
      if (sweep_class[number] != byte'(hole_class)) continue;
      holes++;

      // The head passes the hole by the end of the next packet delivered, and leaves it behind the window no earlier
      // than the end of the first packet sent 1,024 or more above it
      passing = sweep_next_delivered[number];
      leaving = (number + SWEEP_WINDOW < sweep_end) ? sweep_next_sent[number + SWEEP_WINDOW] : -1;
      passed = passing >= 0 ? first_word_time[passing] + frame_ns : $realtime;
      request_bound = passed + (SWEEP_DEADLINE_TICKS + SWEEP_REQUEST_TICKS + SWEEP_MARGIN_TICKS) * tick_ns;
      leave_bound = leaving >= 0 ? first_word_time[leaving] + frame_ns : $realtime;
      is_due = passing >= 0 && (leaving < 0 || leave_bound > request_bound);
      if (is_due) due++;

      if (sweep_first_request[number] > 0) begin
        requested++;
        delay_sum += sweep_first_request[number] - passed;
        if (sweep_first_request[number] - passed > delay_worst) delay_worst = sweep_first_request[number] - passed;
        if (sweep_lost_time[number] > 0 && sweep_first_request[number] >= sweep_lost_time[number]) begin
          late++;
          if (late <= 8) late_list = {late_list, $sformatf(" %0d", number)};
        end
      end else if (is_due) begin
        due_missed++;
        if (due_missed <= 8) missed_list = {missed_list, $sformatf(" %0d", number)};
      end
    end
    $display("FIGURE jump_sweep_%s_holes %0d", name, holes);
    $display("FIGURE jump_sweep_%s_requested %0d", name, requested);
    $display("FIGURE jump_sweep_%s_never_requested %0d", name, holes - requested);
    $display("FIGURE jump_sweep_%s_due %0d", name, due);
    $display("FIGURE jump_sweep_%s_due_never_requested %0d", name, due_missed);
    if (requested > 0) begin
      $display("FIGURE jump_sweep_%s_first_request_ticks_mean %0.1f", name, delay_sum / requested / tick_ns);
      $display("FIGURE jump_sweep_%s_first_request_ticks_max %0.1f", name, delay_worst / tick_ns);
    end

    // check against interface.rst, Requests and deadlines, and Jumps and outages
    if (due_missed > 0) begin
      fail($sformatf("%s: %0d of %0d due holes are never requested (first:%s)", name, due_missed, due, missed_list));
    end
    if (late > 0) begin
      fail($sformatf("%s: %0d holes are requested only after their loss marker (first:%s)", name, late, late_list));
    end
  endtask

  task automatic jump_sweep_requests_run();
    logic [31:0] data;
    int head_at_end;
    int error_count;
    int outside;
    int nacks;
    int counted;
    int later_delivered;
    int later_sent;
    start_block();
    apply_config();
    axil_timing_check = 1'b1;
    fork
      run_schedule();
    join_none

    // read the head as the stream ends, then let every hole be requested or declared lost
    wait (driver_done);
    read_register(REG_WINDOW_HEAD, data);
    head_at_end = int'(data[15:0]);
    note($sformatf("stream ended at %0d, WINDOW_HEAD %0d, jump to %0d", sweep_end - 1, head_at_end, sweep_jump_head));
    wait_quiet(params[P_QUIET_NS]);
    queue_read_lost(counted);
    read_counter(SWEEP_ERROR_COUNTER, error_count);
    read_counter(SWEEP_OUTSIDE_COUNTER, outside);
    read_counter(SWEEP_NACK_COUNTER, nacks);

    // next delivered and next sent packet above each number
    later_delivered = -1;
    later_sent = -1;
    for (int number = sweep_end - 1; number >= SWEEP_FIRST; number--) begin
      sweep_next_delivered[number] = later_delivered;
      if (first_word_time[number] > 0) later_sent = number;
      sweep_next_sent[number] = later_sent;
      if (first_word_time[number] > 0 && delivered[number] > 0) later_delivered = number;
    end

    $display("FIGURE jump_sweep_head_at_stream_end %0d", head_at_end);
    $display("FIGURE jump_sweep_head_behind_stream %0d", (sweep_end - head_at_end) & 16'hFFFF);
    $display("FIGURE jump_sweep_error_packets %0d", error_count);
    $display("FIGURE jump_sweep_out_of_window %0d", outside);
    $display("FIGURE jump_sweep_nacks %0d", nacks);
    $display("FIGURE jump_sweep_lost_counter %0d", counted);
    sweep_class_check(SWEEP_BEFORE, "before");
    sweep_class_check(SWEEP_JUMP_WINDOW, "window");
    sweep_class_check(SWEEP_AFTER, "after");
    check_counters();
    check_outcomes();
  endtask

  // sweep full rate run
  // At full rate with 60-byte frames the block takes every packet (interface.rst, Throughput and latency), and every
  // number that the head passes becomes missing and is requested within 16 ticks of its first deadline (interface.rst,
  // Requests and deadlines). The frames follow each other with no idle word and a hole at every second number. A hole
  // then leaves the window 35 ticks after the head passes it, so with T of 15 ticks it is requested by 33 ticks, and
  // the deadline of its one request (3T) falls after it has left. The sender answers no NACK.
  localparam int FULL_RATE_FIRST = 2000;
  localparam int FULL_RATE_HOLE_SPACING = 2;
  localparam int FULL_RATE_GAP = 0;
  localparam int FULL_RATE_PACKETS = 8000;
  localparam int FULL_RATE_DEADLINE_TICKS = 15;
  localparam int FULL_RATE_HOLE = 4;

  int full_rate_end;

  // Build the run's case in memory
  task automatic full_rate_case();
    int number;
    int sent;
    frame_count = 0;
    step_count = 0;
    expect_count = 0;
    queue_words = 0;
    queue_expect_words = 0;
    foreach (sweep_class[n]) begin
      sweep_class[n] = byte'(SWEEP_NONE);
      sweep_first_request[n] = 0;
      sweep_lost_time[n] = 0;
    end

    // retry_limit 1, rtt_factor 1, and T of 15 ticks from the estimate and the floor
    config_writes[0] = {20'd0, REG_MEDIA_SSRC, 32'(QUEUE_SSRC)};
    config_writes[1] = {20'd0, REG_RETRY, 32'(256 + SWEEP_RETRY_LIMIT)};
    config_writes[2] = {20'd0, REG_RTT_INITIAL, 32'(FULL_RATE_DEADLINE_TICKS)};
    config_writes[3] = {20'd0, REG_RTT_FLOOR, 32'(FULL_RATE_DEADLINE_TICKS)};

    // A refused or dropped packet may leave with err, be requested or be declared lost, which the run counts at the end
    number = FULL_RATE_FIRST;
    sent = 0;
    while (sent < FULL_RATE_PACKETS) begin
      if ((number - FULL_RATE_FIRST) % FULL_RATE_HOLE_SPACING == FULL_RATE_HOLE_SPACING - 1) begin
        sweep_number(number, MAY_REQUEST | MAY_LOSE | MUST_RESOLVE, 1'b0, 0, FULL_RATE_HOLE);
      end else begin
        sweep_number(number, MAY_RECEIVE | MAY_ERROR | MAY_REQUEST | MAY_LOSE | MUST_RESOLVE, 1'b1, FULL_RATE_GAP,
                     SWEEP_NONE);
        sent++;
      end
      number++;
    end
    full_rate_end = number;

    // set the run parameters
    params[P_FRAMES] = frame_count;
    params[P_STEPS] = step_count;
    params[P_EXPECTS] = expect_count;
    params[P_NACKS] = 0;
    params[P_WATCHDOG_US] = 300;
    params[P_WRITES] = 4;
    params[P_COUNTER_CHECKS] = 0;
    params[P_SSRC] = QUEUE_SSRC;
    params[P_QUIET_NS] = SWEEP_QUIET_NS;
    params[P_RETRY_LIMIT] = SWEEP_RETRY_LIMIT;
    params[P_FLAGS] = 0;
  endtask

  // Every packet is delivered, and every hole that stays in the window past its first deadline and 16 ticks is
  // requested by then. The head passes a hole by the end of the next packet delivered, and leaves it behind no earlier
  // than the end of the first packet sent 1,024 or more above it. The margin of 2 ticks covers a deadline anywhere in
  // its tick and the head's move after a packet's last word. Holes are judged only when the head passes them before
  // the first packet that is not delivered, because a head that stops lets requested holes expire inside the window,
  // which raises T.
  task automatic sweep_full_rate_run();
    realtime tick_ns;
    realtime frame_ns;
    realtime worst;
    realtime first_failure;
    int error_count;
    int outside;
    int later_delivered;
    int later_sent;
    int sent;
    int refused;
    int not_delivered;
    int holes;
    int due;
    int requested;
    int late;
    int never;
    string late_list;
    string never_list;
    start_block();
    apply_config();
    axil_timing_check = 1'b1;
    fork
      run_schedule();
    join_none
    wait (driver_done);
    wait_quiet(params[P_QUIET_NS]);
    read_counter(SWEEP_ERROR_COUNTER, error_count);
    read_counter(SWEEP_OUTSIDE_COUNTER, outside);

    // next delivered and next sent packet above each number
    later_delivered = -1;
    later_sent = -1;
    for (int number = full_rate_end - 1; number >= FULL_RATE_FIRST; number--) begin
      sweep_next_delivered[number] = later_delivered;
      if (first_word_time[number] > 0) later_sent = number;
      sweep_next_sent[number] = later_sent;
      if (first_word_time[number] > 0 && delivered[number] > 0) later_delivered = number;
    end

    // first packet sent that is not delivered
    first_failure = $realtime;
    for (int number = FULL_RATE_FIRST; number < full_rate_end; number++) begin
      if (first_word_time[number] > 0 && delivered[number] == 0 && first_word_time[number] < first_failure) begin
        first_failure = first_word_time[number];
      end
    end

    // count packets and holes
    tick_ns = TICK_CYCLES * period_ns;
    frame_ns = SWEEP_FRAME_WORDS * 2.0 * RX_HALF_NS;
    worst = 0;
    sent = 0;
    refused = 0;
    not_delivered = 0;
    holes = 0;
    due = 0;
    requested = 0;
    late = 0;
    never = 0;
    late_list = "";
    never_list = "";
    for (int number = FULL_RATE_FIRST; number < full_rate_end; number++) begin
      int passing;
      int leaving;
      realtime passed;
      realtime request_bound;
      realtime leave_bound;
      bit is_due;
      if (sweep_class[number] == byte'(SWEEP_NONE)) begin
        sent++;
        if (errored[number] > 0) refused++;
        if (delivered[number] == 0) not_delivered++;
        continue;
      end
      holes++;
      passing = sweep_next_delivered[number];
      leaving = (number + SWEEP_WINDOW < full_rate_end) ? sweep_next_sent[number + SWEEP_WINDOW] : -1;
      passed = passing >= 0 ? first_word_time[passing] + frame_ns : $realtime;
      request_bound = passed + (FULL_RATE_DEADLINE_TICKS + SWEEP_REQUEST_TICKS + SWEEP_MARGIN_TICKS) * tick_ns;
      leave_bound = leaving >= 0 ? first_word_time[leaving] + frame_ns : $realtime;
      is_due = passing >= 0 && passed < first_failure && (leaving < 0 || leave_bound > request_bound);
      if (is_due) due++;
      if (sweep_first_request[number] > 0) requested++;
      if (sweep_first_request[number] > 0 && passing >= 0 && passed < first_failure) begin
        if (sweep_first_request[number] - passed > worst) worst = sweep_first_request[number] - passed;
        if (sweep_first_request[number] > request_bound) begin
          late++;
          if (late <= 8) late_list = {late_list, $sformatf(" %0d", number)};
        end
      end else if (is_due) begin
        never++;
        if (never <= 8) never_list = {never_list, $sformatf(" %0d", number)};
      end
    end
    $display("FIGURE sweep_full_rate_packets_sent %0d", sent);
    $display("FIGURE sweep_full_rate_first_failure_us %0.1f",
             not_delivered > 0 ? (first_failure - traffic_start) / 1000.0 : -1.0);
    $display("FIGURE sweep_full_rate_refused %0d", refused);
    $display("FIGURE sweep_full_rate_not_delivered %0d", not_delivered);
    $display("FIGURE sweep_full_rate_error_packets %0d", error_count);
    $display("FIGURE sweep_full_rate_out_of_window %0d", outside);
    $display("FIGURE sweep_full_rate_holes %0d", holes);
    $display("FIGURE sweep_full_rate_due %0d", due);
    $display("FIGURE sweep_full_rate_requested %0d", requested);
    $display("FIGURE sweep_full_rate_requested_late %0d", late);
    $display("FIGURE sweep_full_rate_never_requested %0d", never);
    $display("FIGURE sweep_full_rate_first_request_ticks_max %0.1f", worst / tick_ns);

    // check against interface.rst, Throughput and latency, Jumps and outages, and Requests and deadlines
    if (error_count > 0 || outside > 0) begin
      fail($sformatf("error_packets counts %0d and out_of_window %0d of %0d packets sent at full rate", error_count,
                     outside, sent));
    end
    if (refused > 0 || not_delivered > 0) begin
      fail($sformatf("%0d of %0d packets leave with err and %0d are not delivered", refused, sent, not_delivered));
    end
    if (never > 0) fail($sformatf("%0d of %0d due holes are never requested (first:%s)", never, due, never_list));
    if (late > 0) begin
      fail($sformatf("%0d holes are requested more than 16 ticks after their first deadline (first:%s)", late,
                     late_list));
    end
    check_counters();
    check_outcomes();
  endtask

  // wrap stream run
  // Sequence numbers are compared modulo 2^16 (interface.rst, Sequence window), so the window works the same across
  // the wrap from 65,535 to 0. Each phase starts from a core reset and crosses the wrap. Phase 1 is an ordinary stream
  // of 60-byte frames with two idle words and a hole at every eighth number, a density at which the entry sweep keeps
  // up. Phase 2 commits a forward jump of 25,536 from 60,000 to 20,000 by a run of 18, and the stream goes on once the
  // jump's entries are written. Phase 3 sends at full rate with a hole at every third number, which the sweep cannot
  // follow, across the wrap, then slows to one frame every 64 words, at which the sweep keeps up again. Phase 4 does
  // the same for 64,663 numbers from 1,000, so that the stream comes back to the numbers that lay inside the window
  // when it started. Those numbers stay recent (interface.rst, Jumps and outages) until the samples of the tail are
  // renewed, so the head may stop for up to 4,096 ticks after it last moved, and the slow stream must be delivered
  // after that.
  // The sender answers no NACK. A hole of the stream leaves the window 119 ticks after the head passes it. With T of
  // 30 ticks and retry_limit 1 it is requested by 48 ticks. A requested hole whose deadline passes inside the window
  // raises T to 60 ticks at most, so every hole is still requested before it leaves.
  localparam int WRAP_STREAM_FIRST = 64036;
  localparam int WRAP_STREAM_AFTER = 3000;
  localparam int WRAP_JUMP_LEAD = 1500;
  localparam int WRAP_JUMP_FROM = 60000;
  localparam int WRAP_JUMP_TO = 65536 + 20000;
  localparam int WRAP_JUMP_RUN = 18;
  localparam int WRAP_JUMP_IDLE_NS = 5000;
  localparam int WRAP_JUMP_AFTER = 3000;
  localparam int WRAP_FAST_FIRST = 65536 - 5000;
  localparam int WRAP_FAST_NUMBERS = 9000;
  localparam int WRAP_FAST_HOLE_SPACING = 3;
  localparam int WRAP_SLOW_NUMBERS = 1200;
  localparam int WRAP_SLOW_GAP = 60;
  localparam int WRAP_SETTLE_NS = 20000;
  localparam int WRAP_LAP_FIRST = 1000;
  localparam int WRAP_LAP_FAST_NUMBERS = 64663;
  localparam int WRAP_LAP_SLOW_NUMBERS = 872;
  localparam int WRAP_LAP_SLOW_GAP = 436;
  localparam int WRAP_RECENT_TICKS = 4096;
  localparam int WRAP_PHASES = 4;
  localparam int WRAP_HOLE_SPACING = 8;
  localparam int WRAP_GAP = 2;
  localparam int WRAP_DEADLINE_TICKS = 30;
  localparam int WRAP_RETRY_LIMIT = 1;
  localparam int WRAP_HEAD_POLL_NS = 500;
  localparam int WRAP_WATCHDOG_US = 2000;
  localparam int WRAP_CLASSES = MAY_RECEIVE | MAY_ERROR | MAY_REQUEST | MAY_LOSE | MAY_REPEAT | MUST_RESOLVE;

  // number kinds
  localparam int WRAP_NONE = 0;
  localparam int WRAP_PACKET = 1;
  localparam int WRAP_HOLE = 2;
  localparam int WRAP_RUN = 3;
  localparam int WRAP_JUMP_HOLE = 4;
  localparam int WRAP_SKIPPED = 5;
  localparam int WRAP_FAST = 6;
  localparam int WRAP_FAST_HOLE = 7;
  localparam int WRAP_SLOW = 8;
  localparam int WRAP_SLOW_HOLE = 9;

  byte wrap_kind [65536];
  int wrap_phase = 0;
  int wrap_first;
  int wrap_end;
  int wrap_run_last;
  int wrap_slow_first;
  bit wrap_watching;
  bit wrap_sampling;
  int wrap_head_moves;
  int wrap_head_backward;
  int wrap_head_largest_step;
  bit wrap_head_crossed;
  realtime wrap_head_last_move;
  realtime wrap_head_move_times [$];

  // Add a number of the phase, bounded by retry_limit and never answered
  task automatic wrap_number(int number, int kind, bit sent, int gap);
    if (sent && frame_count >= FRAMES) begin
      fail($sformatf("wrap_stream phase %0d needs more than %0d frames", wrap_phase + 1, FRAMES));
      return;
    end
    queue_number(number & 16'hFFFF, WRAP_CLASSES, sent, gap);
    expect_table[expect_count - 1][11:8] = 4'hF;
    expect_table[expect_count - 1][7:4] = 4'hF;
    wrap_kind[number & 16'hFFFF] = byte'(kind);
  endtask

  // Send a stream with a hole at every given number, the last number always sent
  task automatic wrap_stream(ref int number, input int count, input int spacing, input int gap, input int kind,
                             input int hole_kind);
    int first;
    first = number;
    for (int i = 0; i < count; i++) begin
      if ((number - first) % spacing == spacing - 1 && i != count - 1) wrap_number(number, hole_kind, 1'b0, 0);
      else wrap_number(number, kind, 1'b1, gap);
      number++;
    end
  endtask

  // Build the case of the current phase in memory
  task automatic wrap_case();
    int number;
    frame_count = 0;
    step_count = 0;
    expect_count = 0;
    queue_words = 0;
    queue_expect_words = 0;
    foreach (wrap_kind[n]) begin
      wrap_kind[n] = byte'(WRAP_NONE);
      sweep_first_request[n] = 0;
      sweep_lost_time[n] = 0;
    end

    // retry_limit 1, rtt_factor 1, and T of 30 ticks from the estimate and the floor
    config_writes[0] = {20'd0, REG_MEDIA_SSRC, 32'(QUEUE_SSRC)};
    config_writes[1] = {20'd0, REG_RETRY, 32'(256 + WRAP_RETRY_LIMIT)};
    config_writes[2] = {20'd0, REG_RTT_INITIAL, 32'(WRAP_DEADLINE_TICKS)};
    config_writes[3] = {20'd0, REG_RTT_FLOOR, 32'(WRAP_DEADLINE_TICKS)};

    // ordinary stream from 1,500 before the wrap to 3,000 after it
    if (wrap_phase == 0) begin
      number = WRAP_STREAM_FIRST;
      wrap_first = number;
      wrap_stream(number, 65536 + WRAP_STREAM_AFTER - WRAP_STREAM_FIRST, WRAP_HOLE_SPACING, WRAP_GAP, WRAP_PACKET,
                  WRAP_HOLE);
    end

    // stream up to 60,000, then a run of 18 at 20,000
    if (wrap_phase == 1) begin
      number = WRAP_JUMP_FROM - WRAP_JUMP_LEAD;
      wrap_first = number;
      wrap_stream(number, WRAP_JUMP_LEAD, WRAP_HOLE_SPACING, WRAP_GAP, WRAP_PACKET, WRAP_HOLE);
      while (number < WRAP_JUMP_TO) begin
        if (WRAP_JUMP_TO + WRAP_JUMP_RUN - number <= SWEEP_WINDOW) wrap_number(number, WRAP_JUMP_HOLE, 1'b0, 0);
        else wrap_number(number, WRAP_SKIPPED, 1'b0, 0);
        number++;
      end

      // The run's packets are dropped as far, so their numbers are missing after the jump
      for (int i = 0; i < WRAP_JUMP_RUN; i++) begin
        wrap_number(number, WRAP_RUN, 1'b1, WRAP_GAP);
        number++;
      end
      wrap_run_last = number - 1;

      // Wait until the jump's entries are written, because a packet that would push an unwritten number out of the
      // window is refused
      queue_step(OP_IDLE, 0, int'(WRAP_JUMP_IDLE_NS / (2.0 * RX_HALF_NS)));
      wrap_stream(number, WRAP_JUMP_AFTER, WRAP_HOLE_SPACING, WRAP_GAP, WRAP_PACKET, WRAP_HOLE);
    end

    // full rate with a hole at every third number across the wrap, then one frame every 64 words
    if (wrap_phase == 2) begin
      number = WRAP_FAST_FIRST;
      wrap_first = number;
      wrap_stream(number, WRAP_FAST_NUMBERS, WRAP_FAST_HOLE_SPACING, 0, WRAP_FAST, WRAP_FAST_HOLE);
      wrap_slow_first = number;
      wrap_stream(number, WRAP_SLOW_NUMBERS, WRAP_HOLE_SPACING, WRAP_SLOW_GAP, WRAP_SLOW, WRAP_SLOW_HOLE);
    end

    // The same round the whole number space back to the first window, then one frame every 440 words
    if (wrap_phase == 3) begin
      number = WRAP_LAP_FIRST;
      wrap_first = number;
      wrap_stream(number, WRAP_LAP_FAST_NUMBERS, WRAP_FAST_HOLE_SPACING, 0, WRAP_FAST, WRAP_FAST_HOLE);
      wrap_slow_first = number;
      wrap_stream(number, WRAP_LAP_SLOW_NUMBERS, WRAP_HOLE_SPACING, WRAP_LAP_SLOW_GAP, WRAP_SLOW, WRAP_SLOW_HOLE);
    end
    wrap_end = number;

    // set the run parameters
    params[P_FRAMES] = frame_count;
    params[P_STEPS] = step_count;
    params[P_EXPECTS] = expect_count;
    params[P_NACKS] = 0;
    params[P_WATCHDOG_US] = WRAP_WATCHDOG_US;
    params[P_WRITES] = 4;
    params[P_COUNTER_CHECKS] = 0;
    params[P_SSRC] = QUEUE_SSRC;
    params[P_QUIET_NS] = SWEEP_QUIET_NS;
    params[P_RETRY_LIMIT] = WRAP_RETRY_LIMIT;
    params[P_FLAGS] = 0;
  endtask

  // Poll WINDOW_HEAD while the phase runs. It reads 0 until the window has started.
  task automatic wrap_watch_head();
    logic [31:0] data;
    int previous;
    int current;
    int step;
    previous = -1;
    wrap_head_moves = 0;
    wrap_head_backward = 0;
    wrap_head_largest_step = 0;
    wrap_head_crossed = 1'b0;
    wrap_head_last_move = 0;
    wrap_head_move_times.delete();
    while (wrap_watching) begin
      read_register(REG_WINDOW_HEAD, data);
      current = int'(data[15:0]);
      if (previous >= 0 && current != previous) begin
        step = (current - previous) & 16'hFFFF;
        wrap_head_moves++;
        wrap_head_last_move = $realtime;
        wrap_head_move_times.push_back($realtime);
        if (step >= 32768) wrap_head_backward++;
        else if (current < previous) wrap_head_crossed = 1'b1;
        if (step < 32768 && step > wrap_head_largest_step) wrap_head_largest_step = step;
      end
      if (previous >= 0 || current != 0) previous = current;
      #(WRAP_HEAD_POLL_NS);
    end
    wrap_sampling = 1'b0;
  endtask

  // Count the phase's numbers and check them against interface.rst, Sequence window, Requests and deadlines, Jumps
  // and outages, Losses and Delivery
  task automatic wrap_phase_check(int head_end, int error_count, int outside, int counted);
    string name;
    realtime tick_ns;
    realtime frame_ns;
    realtime commit_time;
    realtime slow_start;
    realtime stop_time;
    realtime resume_time;
    realtime jump_worst;
    realtime settle_time;
    realtime worst;
    int next_delivered [];
    int sent_from [];
    int later_delivered;
    int later_sent;
    int span;
    int sent;
    int delivered_count;
    int judged;
    int judged_missed;
    int judged_errored;
    int holes;
    int holes_requested;
    int due;
    int never;
    int late;
    int over_limit;
    int lost_twice;
    int skipped;
    int skipped_never;
    int skipped_requested;
    int not_delivered;
    int unresolved_count;
    int both;
    int repeated;
    string missed_list;
    string never_list;
    string skipped_list;
    string unresolved_list;
    name = $sformatf("wrap_stream_phase%0d", wrap_phase + 1);
    tick_ns = TICK_CYCLES * period_ns;
    frame_ns = SWEEP_FRAME_WORDS * 2.0 * RX_HALF_NS;
    span = wrap_end - wrap_first;

    // next packet delivered above each number, and first packet sent from each number on
    next_delivered = new[span];
    sent_from = new[span];
    later_delivered = -1;
    later_sent = -1;
    for (int number = wrap_end - 1; number >= wrap_first; number--) begin
      int n;
      n = number & 16'hFFFF;
      next_delivered[number - wrap_first] = later_delivered;
      if (first_word_time[n] > 0) later_sent = number;
      if (first_word_time[n] > 0 && delivered[n] > 0) later_delivered = number;
      sent_from[number - wrap_first] = later_sent;
    end
    commit_time = wrap_phase == 1 ? first_word_time[wrap_run_last & 16'hFFFF] + frame_ns : 0;

    // Judge the slow stream after it has settled. In phase 4 the head may stand still until 4,096 ticks after it
    // last moved before the stream slowed.
    slow_start = wrap_phase >= 2 ? first_word_time[wrap_slow_first & 16'hFFFF] : 0;
    stop_time = 0;
    resume_time = 0;
    foreach (wrap_head_move_times[i]) begin
      if (wrap_head_move_times[i] <= slow_start) stop_time = wrap_head_move_times[i];
      else if (resume_time == 0) resume_time = wrap_head_move_times[i];
    end
    settle_time = wrap_phase >= 2 ? slow_start + WRAP_SETTLE_NS : 0;
    if (wrap_phase == 3 && stop_time + WRAP_RECENT_TICKS * tick_ns + WRAP_SETTLE_NS > settle_time) begin
      settle_time = stop_time + WRAP_RECENT_TICKS * tick_ns + WRAP_SETTLE_NS;
    end

    sent = 0;
    delivered_count = 0;
    judged = 0;
    judged_missed = 0;
    judged_errored = 0;
    holes = 0;
    holes_requested = 0;
    due = 0;
    never = 0;
    late = 0;
    over_limit = 0;
    lost_twice = 0;
    skipped = 0;
    skipped_never = 0;
    skipped_requested = 0;
    not_delivered = 0;
    unresolved_count = 0;
    both = 0;
    repeated = 0;
    worst = 0;
    jump_worst = 0;
    unresolved_list = "";
    missed_list = "";
    never_list = "";
    skipped_list = "";
    for (int number = wrap_first; number < wrap_end; number++) begin
      int n;
      int kind;
      int passing;
      int leaving;
      realtime passed;
      realtime leave_bound;
      realtime request_bound;
      bit is_due;
      bit hole_judged;
      n = number & 16'hFFFF;
      kind = int'(wrap_kind[n]);
      if (delivered[n] == 0) not_delivered++;
      if (delivered[n] == 0 && lost[n] == 0 && (number - wrap_first < ((head_end - wrap_first) & 16'hFFFF) ||
                                                first_word_time[n] > 0)) begin
        unresolved_count++;
        if (unresolved_count <= 8) unresolved_list = {unresolved_list, $sformatf(" %0d", n)};
      end
      if (lost[n] > 1) lost_twice++;
      if (delivered[n] > 0 && lost[n] > 0) both++;
      if (delivered[n] > 1) repeated++;
      if (first_word_time[n] > 0) begin
        sent++;
        if (delivered[n] > 0) delivered_count++;
      end

      // packets that must be delivered once
      if (kind == WRAP_PACKET || (kind == WRAP_SLOW && first_word_time[n] >= settle_time)) begin
        judged++;
        if (delivered[n] != 1 || lost[n] > 0) begin
          judged_missed++;
          if (judged_missed <= 8) missed_list = {missed_list, $sformatf(" %0d", n)};
        end
        if (errored[n] > 0) judged_errored++;
      end

      // numbers that a jump skips are declared lost once and never requested
      if (kind == WRAP_SKIPPED) begin
        skipped++;
        if (lost[n] == 0) begin
          skipped_never++;
          if (skipped_never <= 8) skipped_list = {skipped_list, $sformatf(" %0d", n)};
        end
        if (requests[n] > 0) skipped_requested++;
      end

      // Holes are requested before they leave the window. The head passes a hole by the end of the next packet
      // delivered, or at the jump, and leaves it behind no earlier than the end of the first packet sent 1,024 or
      // more above it. T may be doubled by then, and the margin of 2 ticks covers a deadline anywhere in its tick.
      if (kind != WRAP_HOLE && kind != WRAP_RUN && kind != WRAP_JUMP_HOLE && kind != WRAP_SLOW_HOLE) continue;
      passing = next_delivered[number - wrap_first];
      if (kind == WRAP_RUN || kind == WRAP_JUMP_HOLE) passed = commit_time;
      else passed = passing >= 0 ? first_word_time[passing & 16'hFFFF] + frame_ns : 0;
      hole_judged = (passed > 0) && (kind != WRAP_SLOW_HOLE || passed >= settle_time);
      if (!hole_judged) continue;
      holes++;
      leaving = (number + SWEEP_WINDOW < wrap_end) ? sent_from[number + SWEEP_WINDOW - wrap_first] : -1;
      leave_bound = leaving >= 0 ? first_word_time[leaving & 16'hFFFF] + frame_ns : $realtime;
      request_bound = passed + (2 * WRAP_DEADLINE_TICKS + SWEEP_REQUEST_TICKS + SWEEP_MARGIN_TICKS) * tick_ns;
      is_due = leaving < 0 || leave_bound > request_bound;
      if (is_due) due++;
      if (requests[n] > WRAP_RETRY_LIMIT) over_limit++;
      if (sweep_first_request[n] > 0) begin
        holes_requested++;
        if (sweep_first_request[n] - passed > worst) worst = sweep_first_request[n] - passed;
        if (kind != WRAP_HOLE && sweep_first_request[n] - passed > jump_worst) begin
          jump_worst = sweep_first_request[n] - passed;
        end
        if (sweep_lost_time[n] > 0 && sweep_first_request[n] >= sweep_lost_time[n]) late++;
      end else if (is_due) begin
        never++;
        if (never <= 8) never_list = {never_list, $sformatf(" %0d", n)};
      end
    end
    note($sformatf("%s: numbers %0d to %0d, WINDOW_HEAD %0d at the end, %0d head moves seen, largest step %0d",
                   name, wrap_first & 16'hFFFF, (wrap_end - 1) & 16'hFFFF, head_end, wrap_head_moves,
                   wrap_head_largest_step));
    $display("FIGURE %s_packets_sent %0d", name, sent);
    $display("FIGURE %s_delivered %0d", name, delivered_count);
    $display("FIGURE %s_head_end %0d", name, head_end);
    $display("FIGURE %s_head_expected %0d", name, wrap_end & 16'hFFFF);
    $display("FIGURE %s_head_crossed_wrap %0d", name, wrap_head_crossed);
    $display("FIGURE %s_holes %0d", name, holes);
    $display("FIGURE %s_holes_requested %0d", name, holes_requested);
    $display("FIGURE %s_holes_due %0d", name, due);
    $display("FIGURE %s_holes_never_requested %0d", name, never);
    if (holes_requested > 0) $display("FIGURE %s_first_request_ticks_max %0.1f", name, worst / tick_ns);
    if (wrap_phase == 1) $display("FIGURE %s_jump_window_first_request_ticks_max %0.1f", name, jump_worst / tick_ns);
    $display("FIGURE %s_error_packets %0d", name, error_count);
    $display("FIGURE %s_out_of_window %0d", name, outside);
    $display("FIGURE %s_lost_counter %0d", name, counted);
    $display("FIGURE %s_not_delivered %0d", name, not_delivered);
    $display("FIGURE %s_never_delivered_nor_lost %0d", name, unresolved_count);
    if (unresolved_count > 0) note($sformatf("%s: never delivered nor lost:%s", name, unresolved_list));
    if (wrap_phase == 1) begin
      $display("FIGURE %s_skipped %0d", name, skipped);
      $display("FIGURE %s_skipped_never_named %0d", name, skipped_never);
    end
    if (wrap_phase >= 2) begin
      $display("FIGURE %s_slow_start_us %0.1f", name, (slow_start - traffic_start) / 1000.0);
      $display("FIGURE %s_head_move_before_slow_us %0.1f", name, (stop_time - traffic_start) / 1000.0);
      $display("FIGURE %s_head_next_move_us %0.1f", name,
               resume_time > 0 ? (resume_time - traffic_start) / 1000.0 : -1.0);
      $display("FIGURE %s_judged_from_us %0.1f", name, (settle_time - traffic_start) / 1000.0);
      $display("FIGURE %s_slow_packets_judged %0d", name, judged);
      $display("FIGURE %s_slow_packets_not_delivered %0d", name, judged_missed);
      $display("FIGURE %s_head_last_move_us %0.1f", name,
               wrap_head_last_move > 0 ? (wrap_head_last_move - traffic_start) / 1000.0 : -1.0);
      $display("FIGURE %s_stream_end_us %0.1f", name,
               (first_word_time[(wrap_end - 1) & 16'hFFFF] - traffic_start) / 1000.0);
    end

    // the head
    if (head_end != (wrap_end & 16'hFFFF)) begin
      fail($sformatf("%s: WINDOW_HEAD reads %0d at the end, expected %0d after the last packet (last move at %0.1f us)",
                     name, head_end, wrap_end & 16'hFFFF, (wrap_head_last_move - traffic_start) / 1000.0));
    end
    if (!wrap_head_crossed) fail($sformatf("%s: WINDOW_HEAD was never seen moving across the wrap", name));
    if (wrap_head_backward > 0) fail($sformatf("%s: WINDOW_HEAD moved backwards %0d times", name, wrap_head_backward));

    // packets and holes
    if (judged_missed > 0) begin
      fail($sformatf("%s: %0d of %0d packets are not delivered exactly once (first:%s)", name, judged_missed, judged,
                     missed_list));
    end
    if (judged_errored > 0) fail($sformatf("%s: %0d packets also leave with err", name, judged_errored));

    // The held interval that the full-rate stream raises sets T for the slow stream, so only phases 1 and 2 know when
    // a hole is due
    if (never > 0 && wrap_phase < 2) begin
      fail($sformatf("%s: %0d of %0d due holes are never requested (first:%s)", name, never, due, never_list));
    end
    if (late > 0) fail($sformatf("%s: %0d holes are requested only after their loss marker", name, late));
    if (over_limit > 0) fail($sformatf("%s: %0d holes are requested more than retry_limit times", name, over_limit));

    // every number leaves once
    if (wrap_phase < 2) begin
      if (unresolved_count > 0 || lost_twice > 0 || both > 0 || repeated > 0) begin
        fail($sformatf("%s: %0d numbers never delivered nor lost, %0d lost twice, %0d both, %0d delivered twice",
                       name, unresolved_count, lost_twice, both, repeated));
      end
      if (counted != not_delivered) begin
        fail($sformatf("%s: lost counts %0d numbers, but %0d numbers were not delivered", name, counted,
                       not_delivered));
      end
      if (skipped_never > 0 || skipped_requested > 0) begin
        fail($sformatf("%s: %0d of %0d skipped numbers never named by a loss marker (first:%s), %0d requested", name,
                       skipped_never, skipped, skipped_list, skipped_requested));
      end
      if (error_count != 0 || outside != (wrap_phase == 1 ? WRAP_JUMP_RUN : 0)) begin
        fail($sformatf("%s: error_packets %0d and out_of_window %0d, expected 0 and %0d", name, error_count, outside,
                       wrap_phase == 1 ? WRAP_JUMP_RUN : 0));
      end
    end
  endtask

  task automatic wrap_stream_run();
    logic [31:0] data;
    int error_before;
    int outside_before;
    int lost_before;
    int error_count;
    int outside;
    int counted;
    for (int phase = 0; phase < WRAP_PHASES; phase++) begin
      if (phase > 0) begin
        wrap_phase = phase;
        load_case();
        head_started = 1'b0;
        bench_head = 0;
        driver_done = 1'b0;
        axil_timing_check = 1'b0;
      end
      note($sformatf("wrap_stream phase %0d: numbers %0d to %0d", phase + 1, wrap_first & 16'hFFFF,
                     (wrap_end - 1) & 16'hFFFF));
      start_block();
      apply_config();
      axil_timing_check = 1'b1;
      read_counter(SWEEP_ERROR_COUNTER, error_before);
      read_counter(SWEEP_OUTSIDE_COUNTER, outside_before);
      read_counter(QUEUE_LOST_COUNTER, lost_before);
      wrap_watching = 1'b1;
      wrap_sampling = 1'b1;
      fork
        wrap_watch_head();
        run_schedule();
      join_none
      wait (driver_done);
      wait_quiet(params[P_QUIET_NS]);
      wrap_watching = 1'b0;
      wait (!wrap_sampling);
      queue_read_lost(counted);
      read_register(REG_WINDOW_HEAD, data);
      read_counter(SWEEP_ERROR_COUNTER, error_count);
      read_counter(SWEEP_OUTSIDE_COUNTER, outside);
      wrap_phase_check(int'(data[15:0]), error_count - error_before, outside - outside_before, counted - lost_before);
      check_counters();
    end
    if (packet_open[0] || packet_open[1]) fail("an egress packet is still open at the end");
  endtask

  // far full rate run
  // A packet is judged against a head that holds every packet that ended before its header (interface.rst, Sequence
  // window), so at full rate a 60-byte frame up to 64 numbers after the one before it is ahead and accepted. Each
  // phase starts from a core reset. Phases 1 to 3 send 16 or 24 frames 35, 33 or 64 numbers apart with no idle word.
  // Phases 4 to 10 commit a forward jump of about 500 at its second packet and send the new head's number right
  // behind it, and phases 11 to 17 commit a jump of 3,001 and send the old head's number right behind it, with 0 to 6
  // idle words between the frames. The sender answers no NACK.
  localparam int FAR_FIRST = 1000;
  localparam int FAR_PHASE_SPAN = 3600;
  localparam int FAR_JUMP = 499;
  localparam int FAR_REVERSE_JUMP = 2999;
  localparam int FAR_STREAMS = 3;
  localparam int FAR_GAPS = 7;
  localparam int FAR_PHASES = FAR_STREAMS + 2 * FAR_GAPS;
  localparam int FAR_STREAM_QUIET_CYCLES = 300;
  localparam int FAR_JUMP_QUIET_CYCLES = 3000;
  localparam int FAR_HEAD_READ_CYCLES = 200;
  localparam int FAR_SETTLE_TICKS = 50;
  localparam int FAR_DEADLINE_TICKS = 30;
  localparam int FAR_RTT_INITIAL = 4;
  localparam int FAR_RETRY_LIMIT = 3;
  localparam int FAR_CLASSES = MAY_RECEIVE | MAY_ERROR | MAY_REQUEST | MAY_LOSE | MAY_REPEAT;
  localparam int FAR_MEDIA_COUNTER = 0;

  int far_phase;
  int far_phase_count;
  int far_spacing;
  int far_gap;
  int far_head;
  int far_first;
  int far_last;
  int far_candidate;
  int far_frame_first [FAR_PHASES + 1];

  function automatic int far_stream_spacing(int phase);
    return phase == 0 ? 35 : (phase == 1 ? 33 : 64);
  endfunction

  function automatic int far_stream_frames(int phase);
    return phase == 1 ? 24 : 16;
  endfunction

  // Set the numbers of a phase. Phases lie 3,600 numbers apart, and each starts from a core reset.
  function automatic void far_select(int phase);
    far_phase = phase;
    far_head = FAR_FIRST + FAR_PHASE_SPAN * phase;
    far_spacing = phase < FAR_STREAMS ? far_stream_spacing(phase) : 0;
    far_gap = phase < FAR_STREAMS ? 0 : (phase - FAR_STREAMS) % FAR_GAPS;
    far_first = far_head + far_spacing;
    far_last = far_head + far_spacing * far_stream_frames(phase);
    far_candidate = far_head + (phase < FAR_STREAMS + FAR_GAPS ? FAR_JUMP : FAR_REVERSE_JUMP);
  endfunction

  function automatic string far_phase_name();
    if (far_phase < FAR_STREAMS) return $sformatf("far_full_rate_spacing%0d", far_spacing);
    if (far_phase < FAR_STREAMS + FAR_GAPS) return $sformatf("far_full_rate_jump_gap%0d", far_gap);
    return $sformatf("far_full_rate_reverse_gap%0d", far_gap);
  endfunction

  // Add a number of the phase, never answered, whose outcome the phase check judges
  task automatic far_number(int number, bit sent, int gap);
    queue_number(number & 16'hFFFF, FAR_CLASSES, sent, gap);
    expect_table[expect_count - 1][11:8] = 4'hF;
    expect_table[expect_count - 1][7:4] = 4'hF;
  endtask

  // Build every phase in memory
  task automatic far_case();
    int number;
    bit jump;
    frame_count = 0;
    step_count = 0;
    expect_count = 0;
    queue_words = 0;
    queue_expect_words = 0;

    // retry_limit 3, rtt_factor 0, RTT_INITIAL 4 and RTT_FLOOR 30
    config_writes[0] = {20'd0, REG_MEDIA_SSRC, 32'(QUEUE_SSRC)};
    config_writes[1] = {20'd0, REG_RETRY, 32'(FAR_RETRY_LIMIT)};
    config_writes[2] = {20'd0, REG_RTT_INITIAL, 32'(FAR_RTT_INITIAL)};
    config_writes[3] = {20'd0, REG_RTT_FLOOR, 32'(FAR_DEADLINE_TICKS)};

    // Count the phases in a variable, because Verilator unrolls a short loop of constant length and copies the frame
    // builder into every pass, which makes the C++ too large to compile in reasonable time
    far_phase_count = FAR_PHASES;
    for (int phase = 0; phase < far_phase_count; phase++) begin
      far_select(phase);
      far_frame_first[phase] = frame_count;

      // start the window at N, then frames spaced apart with no idle word
      if (phase < FAR_STREAMS) begin
        far_number(far_head, 1'b1, 0);
        for (number = far_head + 1; number <= far_last; number++) begin
          far_number(number, (number - far_head) % far_spacing == 0, 0);
        end
      end

      // Start the window at H, then send F, F + 1 and F + 2 after a jump of about 500, or F, F + 1 and H after a
      // jump of 3,001
      if (phase >= FAR_STREAMS) begin
        jump = phase < FAR_STREAMS + FAR_GAPS;
        far_number(far_head - 1, 1'b1, 0);
        for (number = jump ? far_head : far_head + 1; number < far_candidate; number++) far_number(number, 1'b0, 0);
        far_number(far_candidate, 1'b1, 0);
        far_number(far_candidate + 1, 1'b1, far_gap);
        far_number(jump ? far_candidate + 2 : far_head, 1'b1, far_gap);
      end
    end
    far_frame_first[FAR_PHASES] = frame_count;

    // set the run parameters
    params[P_FRAMES] = frame_count;
    params[P_STEPS] = step_count;
    params[P_EXPECTS] = expect_count;
    params[P_NACKS] = 0;
    params[P_WATCHDOG_US] = 600;
    params[P_WRITES] = 4;
    params[P_COUNTER_CHECKS] = 0;
    params[P_SSRC] = QUEUE_SSRC;
    params[P_QUIET_NS] = SWEEP_QUIET_NS;
    params[P_RETRY_LIMIT] = FAR_RETRY_LIMIT;
    params[P_FLAGS] = 0;
  endtask

  // Send a frame of the case after its idle words
  task automatic far_send(int frame);
    for (int gap = 0; gap < int'(schedule[frame][11:0]); gap++) begin
      rx_idle();
      @(posedge rx_fclk);
      send_cycles++;
    end
    send_frame(frame, 0, 0, 0);
    rx_idle();
  endtask

  // Judge the phase against interface.rst, Sequence window, Forwarding and dropping, and Jumps and outages, and
  // return what it missed
  function automatic string far_phase_check(int head, int media, int outside, int error_count);
    string name;
    string missed;
    int expected_head;
    int good;
    int with_error;
    int requested;
    int forwarded;
    name = far_phase_name();
    missed = "";

    // frames at full rate
    if (far_phase < FAR_STREAMS) begin
      good = 0;
      with_error = 0;
      requested = 0;
      for (int number = far_first; number <= far_last; number += far_spacing) begin
        if (delivered[number] == 1) good++;
        if (errored[number] > 0) with_error++;
        if (requests[number] > 0) requested++;
      end
      expected_head = (far_last + 1) & 16'hFFFF;
      note($sformatf("%s: %0d to %0d, %0d delivered without err, %0d with err, %0d requested", name, far_first,
                     far_last, good, with_error, requested));
      note($sformatf("%s: media_packets +%0d, out_of_window +%0d, WINDOW_HEAD %0d", name, media, outside, head));
      $display("FIGURE %s_delivered %0d", name, good);
      $display("FIGURE %s_requested %0d", name, requested);
      $display("FIGURE %s_head %0d", name, head);
      if (good != far_stream_frames(far_phase) || with_error > 0) begin
        missed = {missed, $sformatf(" %0d of %0d delivered without err;", good, far_stream_frames(far_phase))};
      end
      if (media != far_stream_frames(far_phase)) missed = {missed, $sformatf(" media_packets +%0d;", media)};
      if (outside != 0) missed = {missed, $sformatf(" out_of_window +%0d;", outside)};
      if (requested > 0) missed = {missed, $sformatf(" %0d packets named by NACKs;", requested)};
    end

    // a jump of about 500, then the new head's number
    if (far_phase >= FAR_STREAMS && far_phase < FAR_STREAMS + FAR_GAPS) begin
      good = delivered[far_candidate + 2] == 1 && errored[far_candidate + 2] == 0;
      expected_head = far_candidate + 3;
      note($sformatf("%s: %0d after %0d, delivered %0d, with err %0d", name, far_candidate + 2, far_candidate + 1,
                     delivered[far_candidate + 2], errored[far_candidate + 2]));
      note($sformatf("%s: media_packets +%0d, out_of_window +%0d, WINDOW_HEAD %0d", name, media, outside, head));
      $display("FIGURE %s_delivered %0d", name, good);
      $display("FIGURE %s_head %0d", name, head);
      if (!good) missed = {missed, $sformatf(" %0d not delivered once without err;", far_candidate + 2)};
      if (media != 1) missed = {missed, $sformatf(" media_packets +%0d;", media)};
      if (outside != 2) missed = {missed, $sformatf(" out_of_window +%0d, expected +2;", outside)};
    end

    // a jump of 3,001, then the old head's number
    if (far_phase >= FAR_STREAMS + FAR_GAPS) begin
      forwarded = delivered[far_head] + errored[far_head];
      expected_head = far_candidate + 2;
      note($sformatf("%s: %0d after %0d, forwarded %0d times", name, far_head, far_candidate + 1, forwarded));
      note($sformatf("%s: media_packets +%0d, out_of_window +%0d, error_packets +%0d, WINDOW_HEAD %0d", name, media,
                     outside, error_count, head));
      $display("FIGURE %s_forwarded %0d", name, forwarded);
      $display("FIGURE %s_out_of_window %0d", name, outside);
      if (forwarded > 0) missed = {missed, $sformatf(" %0d forwarded;", far_head)};
      if (outside != 3) missed = {missed, $sformatf(" out_of_window +%0d, expected +3;", outside)};
      if (error_count != 0) missed = {missed, $sformatf(" error_packets +%0d;", error_count)};
      if (media != 0) missed = {missed, $sformatf(" media_packets +%0d;", media)};
    end

    if (head != expected_head) missed = {missed, $sformatf(" WINDOW_HEAD %0d, expected %0d;", head, expected_head)};
    if (missed != "") note($sformatf("%s misses:%s", name, missed));
    return missed;
  endfunction

  task automatic far_full_rate_run();
    logic [31:0] data;
    realtime start;
    realtime last_word;
    int media_before;
    int outside_before;
    int error_before;
    int media;
    int outside;
    int error_count;
    int head;
    string missed;
    string stream_misses;
    string jump_misses;
    string reverse_misses;
    stream_misses = "";
    jump_misses = "";
    reverse_misses = "";
    for (int phase = 0; phase < far_phase_count; phase++) begin
      far_select(phase);
      head_started = 1'b0;
      bench_head = 0;
      axil_timing_check = 1'b0;
      note($sformatf("%s: phase %0d", far_phase_name(), phase + 1));
      start_block();
      apply_config();
      axil_timing_check = 1'b1;

      // start the window and let it settle
      @(posedge rx_fclk);
      far_send(far_frame_first[phase]);
      start = $realtime;
      idle_until(start + FAR_HEAD_READ_CYCLES * period_ns);
      read_counter(FAR_MEDIA_COUNTER, media_before);
      read_counter(SWEEP_OUTSIDE_COUNTER, outside_before);
      read_counter(SWEEP_ERROR_COUNTER, error_before);
      idle_until(start + (phase < FAR_STREAMS ? FAR_STREAM_QUIET_CYCLES : FAR_JUMP_QUIET_CYCLES) * period_ns);

      // send the phase's frames, then read the head and let any request come
      @(posedge rx_fclk);
      for (int frame = far_frame_first[phase] + 1; frame < far_frame_first[phase + 1]; frame++) far_send(frame);
      last_word = $realtime;
      idle_until(last_word + FAR_HEAD_READ_CYCLES * period_ns);
      read_register(REG_WINDOW_HEAD, data);
      head = int'(data[15:0]);
      idle_until(last_word + FAR_SETTLE_TICKS * TICK_CYCLES * period_ns);
      read_counter(FAR_MEDIA_COUNTER, media);
      read_counter(SWEEP_OUTSIDE_COUNTER, outside);
      read_counter(SWEEP_ERROR_COUNTER, error_count);

      missed = far_phase_check(head, media - media_before, outside - outside_before, error_count - error_before);
      if (missed != "" && phase < FAR_STREAMS) stream_misses = {stream_misses, " ", far_phase_name()};
      if (missed != "" && phase >= FAR_STREAMS && phase < FAR_STREAMS + FAR_GAPS) begin
        jump_misses = {jump_misses, " ", far_phase_name()};
      end
      if (missed != "" && phase >= FAR_STREAMS + FAR_GAPS) reverse_misses = {reverse_misses, " ", far_phase_name()};
    end

    // report the missed expectations once every phase has run
    if (stream_misses != "") fail($sformatf("frames at full rate not all accepted as ahead:%s", stream_misses));
    if (jump_misses != "") fail($sformatf("new head's number after a committed jump not accepted:%s", jump_misses));
    if (reverse_misses != "") begin
      fail($sformatf("old head's number after a committed jump not dropped as far:%s", reverse_misses));
    end
    if (packet_open[0] || packet_open[1]) fail("an egress packet is still open at the end");
  endtask

  // mass expiry run
  // Many numbers expire in the same few ticks, and each is declared lost at its first deadline (retry_limit 0) and
  // named by exactly one loss marker (interface.rst, Losses). The run measures each marker's delay after the deadline,
  // T after the tick at which the head passed the number (interface.rst, Requests and deadlines), and the lag of the
  // lost counter behind the markers of a long jump. Phase 1 passes 756 numbers with 12 frames 64 apart in about 1,000
  // cycles, phase 2 passes a whole window with a forward jump of 1,101, and phase 3 skips 18,994 numbers with a jump
  // committed by a run of 18. Each phase starts from a core reset. The delays are reported, not judged.
  localparam int MASS_FIRST = 3000;
  localparam int MASS_SPACING = 64;
  localparam int MASS_FRAMES = 12;
  localparam int MASS_GAP = 72;
  localparam int MASS_WINDOW_FIRST = 40000;
  localparam int MASS_WINDOW_JUMP = 1099;
  localparam int MASS_LAG_FIRST = 2029;
  localparam int MASS_LAG_RUN_FIRST = 22030;
  localparam int MASS_LAG_RUN = 18;
  localparam int MASS_LAG_GAP = 8;
  localparam int MASS_LAG_READ_CYCLES = 3000;
  localparam int MASS_LAG_LIMIT_NS = 80000;
  localparam int MASS_QUIET_CYCLES = 300;
  localparam int MASS_DEADLINE_TICKS = 8;
  localparam int MASS_LAG_DEADLINE_TICKS = 4000;
  localparam int MASS_BOUND_TICKS = 16;
  localparam int MASS_LONG_TICKS = 33;
  localparam int MASS_PHASES = 3;
  localparam int MASS_QUIET_NS = 5000;

  // number kinds
  localparam int MASS_NONE = 0;
  localparam int MASS_PACKET = 1;
  localparam int MASS_EXPIRED = 2;
  localparam int MASS_SKIPPED = 3;
  localparam int MASS_WAITING = 4;

  int mass_phase;
  int mass_phase_count;
  int mass_start;
  int mass_first;
  int mass_end;
  int mass_declared;
  int mass_frame_first [MASS_PHASES + 1];

  function automatic string mass_phase_name();
    if (mass_phase == 0) return "mass_expiry_stream";
    if (mass_phase == 1) return "mass_expiry_window";
    return "mass_expiry_jump";
  endfunction

  // Set the numbers of a phase. Phase 3 covers the numbers of phase 1, and each phase starts from a core reset.
  function automatic void mass_select(int phase);
    mass_phase = phase;
    mass_start = phase == 0 ? MASS_FIRST : (phase == 1 ? MASS_WINDOW_FIRST : MASS_LAG_FIRST);
    mass_first = mass_start + 1;
    if (phase == 0) mass_end = MASS_FIRST + MASS_FRAMES * MASS_SPACING + 1;
    if (phase == 1) mass_end = mass_first + MASS_WINDOW_JUMP + 2;
    if (phase == 2) mass_end = MASS_LAG_RUN_FIRST + MASS_LAG_RUN;
    mass_declared = phase == 0 ? MASS_FRAMES * (MASS_SPACING - 1) :
                    (phase == 1 ? mass_end - mass_first : mass_end - SWEEP_WINDOW - mass_first);
  endfunction

  function automatic int mass_kind_of(int number);
    if (number == mass_start) return MASS_PACKET;
    if (mass_phase == 0) return (number - MASS_FIRST) % MASS_SPACING == 0 ? MASS_PACKET : MASS_EXPIRED;
    if (number < mass_end - SWEEP_WINDOW) return MASS_SKIPPED;
    return mass_phase == 1 ? MASS_EXPIRED : MASS_WAITING;
  endfunction

  function automatic bit mass_sent(int number);
    if (mass_phase == 0) return mass_kind_of(number) == MASS_PACKET;
    if (mass_phase == 1) return number == mass_start || number >= mass_end - 2;
    return number == mass_start || number >= MASS_LAG_RUN_FIRST;
  endfunction

  // Build every phase in memory. Each number is added once, with the classes of every phase that covers it, and the
  // phase check judges its outcome.
  task automatic mass_case();
    int number;
    frame_count = 0;
    step_count = 0;
    expect_count = 0;
    queue_words = 0;
    queue_expect_words = 0;

    // retry_limit 0, rtt_factor 0, RTT_INITIAL 0 and T from RTT_FLOOR, then the restart command
    config_writes[0] = {20'd0, REG_MEDIA_SSRC, 32'(QUEUE_SSRC)};
    config_writes[1] = {20'd0, REG_RETRY, 32'd0};
    config_writes[2] = {20'd0, REG_RTT_INITIAL, 32'd0};
    config_writes[3] = {20'd0, REG_RTT_FLOOR, 32'(MASS_DEADLINE_TICKS)};
    config_writes[4] = {20'd0, REG_COMMAND, 32'h2};

    // count the phases in a variable, as for far_full_rate
    mass_phase_count = MASS_PHASES;
    for (int phase = 0; phase < mass_phase_count; phase++) begin
      mass_select(phase);
      mass_frame_first[phase] = frame_count;
      for (number = mass_start; number < mass_end; number++) begin
        if (phase == 2 && number >= MASS_FIRST && number < MASS_FIRST + MASS_FRAMES * MASS_SPACING + 1) continue;
        queue_number(number, MAY_RECEIVE | MAY_LOSE | MAY_REPEAT, mass_sent(number),
                     number == mass_start ? 0 : (phase == 2 ? MASS_LAG_GAP : MASS_GAP));
        expect_table[expect_count - 1][7:4] = 4'hF;
      end
    end
    mass_frame_first[MASS_PHASES] = frame_count;

    // set the run parameters
    params[P_FRAMES] = frame_count;
    params[P_STEPS] = step_count;
    params[P_EXPECTS] = expect_count;
    params[P_NACKS] = 0;
    params[P_WATCHDOG_US] = 400;
    params[P_WRITES] = 5;
    params[P_COUNTER_CHECKS] = 0;
    params[P_SSRC] = QUEUE_SSRC;
    params[P_QUIET_NS] = MASS_QUIET_NS;
    params[P_RETRY_LIMIT] = 0;
    params[P_FLAGS] = 0;
  endtask

  // Forget the outcomes of numbers that an earlier phase used
  function automatic void mass_clear();
    for (int number = mass_start; number < mass_end; number++) begin
      delivered[number] = 0;
      lost[number] = 0;
      errored[number] = 0;
      requests[number] = 0;
      sent_good[number] = 1'b0;
      sweep_lost_time[number] = 0;
      sweep_first_request[number] = 0;
    end
  endfunction

  // Count how many of the phase's declared numbers loss markers have named so far
  function automatic int mass_named_count();
    int count;
    count = 0;
    for (int number = mass_first; number < mass_end; number++) begin
      if ((mass_kind_of(number) == MASS_EXPIRED || mass_kind_of(number) == MASS_SKIPPED) && lost[number] > 0) count++;
    end
    return count;
  endfunction

  // Measure each marker's delay after its number's deadline, and check that every declared number is named exactly
  // once and counted in lost (interface.rst, Losses and Delivery)
  task automatic mass_phase_check(realtime commit_time, int counted);
    string name;
    realtime tick_ns;
    realtime deadline;
    realtime delay;
    realtime worst;
    realtime total;
    int timed;
    int over_bound;
    int over_long;
    int never;
    int twice;
    int both;
    int repeated;
    int requested;
    real per_number;
    string never_list;
    string twice_list;
    name = mass_phase_name();
    tick_ns = TICK_CYCLES * period_ns;
    worst = 0;
    total = 0;
    timed = 0;
    over_bound = 0;
    over_long = 0;
    never = 0;
    twice = 0;
    both = 0;
    repeated = 0;
    requested = 0;
    never_list = "";
    twice_list = "";
    for (int number = mass_first; number < mass_end; number++) begin
      int kind;
      kind = mass_kind_of(number);
      if (requests[number] > 0) requested++;
      if (delivered[number] > 1) repeated++;
      if (delivered[number] > 0 && lost[number] > 0) both++;
      if (kind != MASS_EXPIRED && kind != MASS_SKIPPED) continue;
      if (lost[number] == 0) begin
        never++;
        if (never <= 8) never_list = {never_list, $sformatf(" %0d", number)};
      end
      if (lost[number] > 1) begin
        twice++;
        if (twice <= 8) twice_list = {twice_list, $sformatf(" %0d", number)};
      end

      // the deadline from the last word of the packet that moved the head past the number
      if (kind == MASS_EXPIRED && sweep_lost_time[number] > 0) begin
        deadline = (commit_time > 0 ? commit_time : pass_time[number]) + MASS_DEADLINE_TICKS * tick_ns;
        delay = sweep_lost_time[number] - deadline;
        timed++;
        total += delay;
        if (delay > worst) worst = delay;
        if (delay > MASS_BOUND_TICKS * tick_ns) over_bound++;
        if (delay > MASS_LONG_TICKS * tick_ns) over_long++;
      end
    end
    per_number = worst > MASS_BOUND_TICKS * tick_ns && timed > 1 ?
                 (worst - MASS_BOUND_TICKS * tick_ns) / period_ns / (timed - 1) : 0.0;
    note($sformatf("%s: numbers %0d to %0d, %0d declared, lost counts %0d, %0d never named, %0d named twice", name,
                   mass_first, mass_end - 1, mass_declared, counted, never, twice));
    $display("FIGURE %s_lost_counter %0d", name, counted);
    $display("FIGURE %s_never_named %0d", name, never);
    $display("FIGURE %s_named_twice %0d", name, twice);
    if (timed > 0) begin
      $display("FIGURE %s_expired %0d", name, timed);
      $display("FIGURE %s_marker_delay_worst_ticks %0.1f", name, worst / tick_ns);
      $display("FIGURE %s_marker_delay_mean_ticks %0.1f", name, total / timed / tick_ns);
      $display("FIGURE %s_marker_delay_over_%0d_ticks %0d", name, MASS_BOUND_TICKS, over_bound);
      $display("FIGURE %s_marker_delay_over_%0d_ticks %0d", name, MASS_LONG_TICKS, over_long);
      $display("FIGURE %s_cycles_per_other_number %0.2f", name, per_number);
    end

    // check against interface.rst, Requests and deadlines, Losses and Delivery
    if (never > 0) begin
      fail($sformatf("%s: %0d numbers declared lost are never named by a loss marker (first:%s)", name, never,
                     never_list));
    end
    if (twice > 0) begin
      fail($sformatf("%s: %0d numbers are named by more than one loss marker (first:%s)", name, twice, twice_list));
    end
    if (both > 0) fail($sformatf("%s: %0d delivered numbers are also named by a loss marker", name, both));
    if (repeated > 0) fail($sformatf("%s: %0d numbers are delivered twice", name, repeated));
    if (requested > 0) fail($sformatf("%s: %0d numbers requested with retry_limit 0", name, requested));
    if (counted != mass_declared) begin
      fail($sformatf("%s: lost counts %0d numbers, expected %0d", name, counted, mass_declared));
    end
  endtask

  // Poll lost after the jump of phase 3 until it holds every skipped number and the markers have named them all
  task automatic mass_lost_lag(realtime commit_time);
    realtime named_time;
    realtime full_time;
    realtime read_time;
    int count;
    int at_read;
    named_time = 0;
    full_time = 0;
    at_read = -1;
    while ((named_time == 0 || full_time == 0 || at_read < 0) && $realtime - commit_time < MASS_LAG_LIMIT_NS) begin
      read_time = $realtime;
      read_counter(QUEUE_LOST_COUNTER, count);
      if (at_read < 0 && read_time >= commit_time + MASS_LAG_READ_CYCLES * period_ns) at_read = count;
      if (full_time == 0 && count >= mass_declared) full_time = $realtime;
      if (named_time == 0 && mass_named_count() == mass_declared) begin
        named_time = commit_time;
        for (int number = mass_first; number < mass_end; number++) begin
          if (mass_kind_of(number) == MASS_SKIPPED && sweep_lost_time[number] > named_time) begin
            named_time = sweep_lost_time[number];
          end
        end
      end
    end
    note($sformatf("mass_expiry_jump: %0d skipped numbers named by %0.0f cycles after the commit, counted by %0.0f",
                   mass_declared, named_time > 0 ? (named_time - commit_time) / period_ns : -1.0,
                   full_time > 0 ? (full_time - commit_time) / period_ns : -1.0));
    $display("FIGURE mass_expiry_jump_markers_named_cycles %0.0f",
             named_time > 0 ? (named_time - commit_time) / period_ns : -1.0);
    $display("FIGURE mass_expiry_jump_lost_full_cycles %0.0f",
             full_time > 0 ? (full_time - commit_time) / period_ns : -1.0);
    $display("FIGURE mass_expiry_jump_lost_lag_cycles %0.0f",
             named_time > 0 && full_time > 0 ? (full_time - named_time) / period_ns : -1.0);
    $display("FIGURE mass_expiry_jump_lost_after_%0d_cycles %0d", MASS_LAG_READ_CYCLES, at_read);
  endtask

  task automatic mass_expiry_run();
    realtime start;
    realtime commit_time;
    int lost_before;
    int counted;
    for (int phase = 0; phase < mass_phase_count; phase++) begin
      mass_select(phase);
      mass_clear();
      head_started = 1'b0;
      bench_head = 0;
      axil_timing_check = 1'b0;
      note($sformatf("%s: phase %0d, numbers %0d to %0d", mass_phase_name(), phase + 1, mass_first, mass_end - 1));
      start_block();
      apply_config();

      // Wait for the jump's skipped numbers to be counted before the window's entries expire
      if (phase == 2) write_register(REG_RTT_FLOOR, MASS_LAG_DEADLINE_TICKS);
      axil_timing_check = 1'b1;
      read_counter(QUEUE_LOST_COUNTER, lost_before);

      // start the window and let it settle
      @(posedge rx_fclk);
      far_send(mass_frame_first[phase]);
      start = $realtime;
      idle_until(start + MASS_QUIET_CYCLES * period_ns);

      // send the phase's frames
      @(posedge rx_fclk);
      for (int frame = mass_frame_first[phase] + 1; frame < mass_frame_first[phase + 1]; frame++) far_send(frame);
      commit_time = phase > 0 ? $realtime : 0;
      if (phase == 2) mass_lost_lag(commit_time);

      wait_quiet(params[P_QUIET_NS]);
      queue_read_lost(counted);
      mass_phase_check(phase == 1 ? commit_time : 0, counted - lost_before);
    end
    if (packet_open[0] || packet_open[1]) fail("an egress packet is still open at the end");
  endtask

  // truncated packets requested in time
  // The first_truncated run allows 16 ticks from a truncated packet's closing beat, and one more tick because the
  // entry's deadline falls anywhere in its tick.
  localparam int TRUNCATION_REQUEST_TICKS = 17;
  bit truncation_watch = 1'b0;
  int truncation_numbers [$];
  realtime truncation_times [$];

  initial begin
    wait (case_loaded);
    truncation_watch = test == "first_truncated";
  end

  always @(posedge core_clk) begin
    int number;
    number = int'(m_axis_tuser[15:0]);
    if (truncation_watch && core_reset_acted && core_rst_n && m_axis_tvalid && m_axis_tready && !m_axis_tid &&
        m_axis_tlast && m_axis_tuser[18] && m_axis_tkeep == 0 && first_word_time[number] > 0) begin
      note($sformatf("%0d closed by a truncation", number));
      truncation_numbers.push_back(number);
      truncation_times.push_back($realtime);
    end
  end

  always @(posedge core_clk) begin
    realtime limit;
    limit = TRUNCATION_REQUEST_TICKS * TICK_CYCLES * period_ns;
    for (int i = truncation_numbers.size() - 1; i >= 0; i--) begin
      int number;
      realtime closed;
      number = truncation_numbers[i];
      closed = truncation_times[i];
      if (last_request[number] >= first_word_time[number]) begin
        note($sformatf("truncated %0d requested %0.1f ns after its closing beat", number,
                       last_request[number] - closed));
        if (last_request[number] - closed > limit) begin
          fail($sformatf("truncated %0d requested %0.1f ns after its closing beat, over %0d ticks", number,
                         last_request[number] - closed, TRUNCATION_REQUEST_TICKS));
        end
        truncation_numbers.delete(i);
        truncation_times.delete(i);
      end else if ($realtime - closed > limit) begin
        fail($sformatf("truncated %0d not requested within %0d ticks of its closing beat", number,
                       TRUNCATION_REQUEST_TICKS));
        truncation_numbers.delete(i);
        truncation_times.delete(i);
      end
    end
  end

  // request burst runs
  // Many numbers reach their first deadlines in the same few ticks, and each must be named by a NACK within 16 ticks
  // of its deadline while it is inside the window and nack_ready is high (interface.rst, Requests and deadlines). The
  // sender answers no NACK and retry_limit is 1. A reference model follows the deadlines. A number that the head
  // passes without a packet is due T after the last word of the packet that moved the head, also while the entries of
  // a jump are written, and one that a jump passes T after the committing packet. T is RTT_FLOOR or the held interval,
  // which an expired request raises to the interval that the entry waited.
  // The block gives a number passed before a jump's commit the jump's deadline when its entry was not yet written, and
  // it keeps the head's position for only 32 ticks that the writing has not reached. The entries are written in order,
  // and a number that a NACK names has been written, so the model takes the numbers up to the highest one named as
  // written. A number passed before a jump and not known to be written, and one passed while the model cannot rule
  // out 31 kept ticks, one less for the tick phase, is left out of checks 1, 3 and 4 and counted as unjudged.
  // The block raises the held interval only when its scanner finds the expired entry, so a NACK pid is judged against
  // the earlier deadline that a raise at the entry's loss marker gives, and only a number still inside the window
  // counts for the raise. A number named late is judged against +request_slack_ticks plus +request_cycles_per_number
  // cycles for each other number that NACKs name or that loss markers name between its deadline and its first naming,
  // that NACK's other numbers included.
  // A due number must also be named before the head moves it out of the window, even when that comes before the bound,
  // unless the head moves it out within +request_reach_cycles of its deadline.
  // The holes runs use two fixed rx_fclk phases, because the numbers that a jump's window loses this way depend on
  // the phase. The dense runs leave out every second number after the jump, so the head moves about one number every
  // 2.2 cycles, and they use four fixed phases spread over the rx_fclk period. Their hole pattern can be changed by
  // +hole_spacing=N (every Nth number left out) or +holes_per_kept=K (K of every K+1 numbers left out).
  localparam int REQUEST_PHASES = 2;
  localparam int REQUEST_RETRY_LIMIT = 1;
  localparam int REQUEST_SLACK_TICKS = 16;
  localparam int REQUEST_CYCLES_PER_NUMBER = 3;
  localparam int REQUEST_EARLY_TICKS = 2;
  localparam int REQUEST_HEAD_READ_CYCLES = 2500;
  localparam int REQUEST_QUIET_NS = 10000;
  localparam int REQUEST_DRAIN_LIMIT_NS = 200000;
  localparam int REQUEST_LIST = 8;
  localparam int REQUEST_EXIT_TICKS = 2;
  localparam int REQUEST_KEPT_TICKS = 32;
  // Numbers of a jump's window left unrequested up to 63 cycles after their deadline over every rx_fclk phase
  localparam int REQUEST_REACH_CYCLES = 80;
  localparam int REQUEST_HOLES_PHASE_PS = 1030;
  localparam int REQUEST_HOLES_OTHER_PHASE_PS = 864;
  localparam int REQUEST_DENSE_RUNS = 4;
  localparam int REQUEST_DENSE_PHASE_PS [REQUEST_DENSE_RUNS] = '{160, 480, 800, 1120};
  localparam int REQUEST_DENSE_SPACING = 2;
  localparam int REQUEST_CLASSES = MAY_RECEIVE | MAY_ERROR | MAY_REQUEST | MAY_LOSE | MAY_REPEAT;

  // model states of a number
  localparam int REQUEST_NONE = 0;
  localparam int REQUEST_HOLE = 1;

  // how a number became missing
  localparam int REQUEST_BY_JUMP = 0;
  localparam int REQUEST_BY_SWEEP = 1;
  localparam int REQUEST_BY_HEAD = 2;
  localparam int REQUEST_KINDS = 3;

  // why a number is not judged
  localparam int REQUEST_JUDGED = 0;
  localparam int REQUEST_BEFORE_JUMP = 1;
  localparam int REQUEST_KEPT_FULL = 2;

  // the phase
  int request_phase;
  int request_phase_count;
  string request_name;
  int request_floor;
  int request_gap;
  int request_payload;
  int request_lead_first;
  int request_lead_frames;
  int request_lead_quiet;
  int request_far_first;
  int request_far_frames;
  int request_far_quiet;
  int request_stream_first;
  int request_stream_end;
  int request_hole_first;
  int request_hole_spacing;
  int request_holes_per_kept;
  bit request_sparse;
  int request_frame_first [REQUEST_PHASES + 1];

  // reference model
  bit request_watch = 1'b0;
  byte request_state [65536];
  realtime request_deadline [65536];
  realtime request_named [65536];
  realtime request_left [65536];
  realtime request_second [65536];
  longint request_mark [65536];
  longint request_leave_mark [65536];
  longint request_others [65536];
  byte request_count [65536];
  byte request_kind [65536];
  byte request_unjudged [65536];
  realtime request_earliest [65536];
  int request_interval [65536];
  bit request_due [65536];
  bit request_early [65536];
  int request_first_queue [$];
  int request_second_queue [$];
  longint request_events;
  int request_held;
  int request_held_shown;
  int request_head;
  bit request_active;
  bit request_following;
  bit request_sweeping;
  int request_sweep_low;
  realtime request_sweep_start;
  int request_written;
  int request_kept_tick [$];
  int request_kept_head [$];
  int request_kept_most;
  real request_slack_ticks;
  real request_cycles_per_number;
  real request_reach_cycles;
  int request_pid_early;
  int request_pid_unjudged;
  int request_named_other;
  int request_noted;
  string request_pid_early_list;

  initial begin
    wait (case_loaded);
    request_watch = request_burst_test(test);
  end

  function automatic bit request_burst_test(string name);
    return name == "request_burst_jump" || name == "request_burst_spread" || name == "request_burst_holes" ||
           name == "request_burst_holes_phase" || request_dense_index(name) >= 0;
  endfunction

  // Index of a dense run, which selects its rx_fclk phase, or -1
  function automatic int request_dense_index(string name);
    if (name == "request_burst_dense") return 0;
    if (name == "request_burst_dense_phase2") return 1;
    if (name == "request_burst_dense_phase3") return 2;
    if (name == "request_burst_dense_phase4") return 3;
    return -1;
  endfunction

  // Set the numbers and timing of a phase. Phases use separate numbers, and each starts from a core reset.
  function automatic void request_select(int phase);
    request_phase = phase;
    request_far_frames = 0;
    request_far_quiet = 0;
    request_sparse = 1'b0;
    request_holes_per_kept = 0;
    request_payload = QUEUE_PAYLOAD_BYTES;
    if (test == "request_burst_jump") begin
      request_floor = 30;
      request_gap = phase == 0 ? 2 : 1;
      request_lead_first = phase == 0 ? 10000 : 40000;
      request_lead_frames = 300;
      request_lead_quiet = 500;
      request_far_first = phase == 0 ? 35836 : 45300;
      request_far_frames = phase == 0 ? 18 : 2;
      request_far_quiet = 5000;
      request_stream_first = request_far_first + request_far_frames;
      request_stream_end = request_stream_first + 4000;
      request_hole_first = request_stream_first + 7;
      request_hole_spacing = 8;
      request_name = phase == 0 ? "request_burst_jump_25536" : "request_burst_jump_5000";
    end else if (test == "request_burst_spread") begin
      request_floor = 8;
      request_gap = 72;
      request_payload = 8;
      request_lead_first = 3000;
      request_lead_frames = 1;
      request_lead_quiet = 300;
      request_stream_first = 3001;
      request_stream_end = 4025;
      request_hole_first = 3000;
      request_hole_spacing = 64;
      request_sparse = 1'b1;
      request_name = "request_burst_spread";
    end else begin
      request_floor = 8;
      request_gap = 0;
      request_lead_first = 20000;
      request_lead_frames = 200;
      request_lead_quiet = 200;
      request_far_first = 25200;
      request_far_frames = 2;
      request_stream_first = 25202;
      request_stream_end = 27200;
      request_hole_first = 25204;
      request_hole_spacing = 4;
      request_name = test;
    end

    // leave out every second number from the stream's first on, unless a plusarg sets another pattern
    if (request_dense_index(test) >= 0) begin
      request_hole_first = request_stream_first;
      if (!$value$plusargs("hole_spacing=%d", request_hole_spacing)) request_hole_spacing = REQUEST_DENSE_SPACING;
      if (!$value$plusargs("holes_per_kept=%d", request_holes_per_kept)) request_holes_per_kept = 0;
    end
  endfunction

  // A sparse stream sends every spacing-th number, any other stream leaves out every spacing-th number or, with
  // holes per kept number, sends only the last of each group of that many plus one
  function automatic bit request_stream_sent(int number);
    bit at_spacing;
    if (request_holes_per_kept > 0) begin
      return number < request_hole_first ||
             (number - request_hole_first) % (request_holes_per_kept + 1) == request_holes_per_kept;
    end
    at_spacing = number >= request_hole_first && (number - request_hole_first) % request_hole_spacing == 0;
    return request_sparse ? at_spacing : !at_spacing;
  endfunction

  // Add a number of the phase, never answered
  task automatic request_number(int number, bit sent, int gap);
    queue_number(number, REQUEST_CLASSES, sent, gap);
    expect_table[expect_count - 1][11:8] = 4'(REQUEST_RETRY_LIMIT);
    expect_table[expect_count - 1][7:4] = 4'hF;
  endtask

  // Build every phase in memory
  task automatic request_case();
    int number;
    frame_count = 0;
    step_count = 0;
    expect_count = 0;
    queue_words = 0;
    queue_expect_words = 0;

    // retry_limit 1, rtt_factor 0, RTT_INITIAL 0 and T from RTT_FLOOR, then the restart command
    request_select(0);
    if (request_hole_spacing < 2 || request_holes_per_kept < 0) begin
      fail($sformatf("%s: hole spacing %0d and %0d holes per kept number leave no stream", test, request_hole_spacing,
                     request_holes_per_kept));
      $finish;
    end
    config_writes[0] = {20'd0, REG_MEDIA_SSRC, 32'(QUEUE_SSRC)};
    config_writes[1] = {20'd0, REG_RETRY, 32'(REQUEST_RETRY_LIMIT)};
    config_writes[2] = {20'd0, REG_RTT_INITIAL, 32'd0};
    config_writes[3] = {20'd0, REG_RTT_FLOOR, 32'(request_floor)};
    config_writes[4] = {20'd0, REG_COMMAND, 32'h2};

    // count the phases in a variable, as for far_full_rate
    request_phase_count = test == "request_burst_jump" ? 2 : 1;
    for (int phase = 0; phase < request_phase_count; phase++) begin
      request_select(phase);
      queue_payload_bytes = request_payload;
      request_frame_first[phase] = frame_count;

      // start the window, skip to the far packets, then the stream
      for (number = request_lead_first; number < request_lead_first + request_lead_frames; number++) begin
        request_number(number, 1'b1, number == request_lead_first ? 0 : request_gap);
      end
      if (request_far_frames > 0) begin
        for (; number < request_far_first; number++) request_number(number, 1'b0, 0);
        for (; number < request_stream_first; number++) request_number(number, 1'b1, request_gap);
      end
      for (; number < request_stream_end; number++) begin
        request_number(number, request_stream_sent(number), request_gap);
      end
    end
    request_frame_first[request_phase_count] = frame_count;
    queue_payload_bytes = QUEUE_PAYLOAD_BYTES;

    // set the run parameters
    params[P_FRAMES] = frame_count;
    params[P_STEPS] = step_count;
    params[P_EXPECTS] = expect_count;
    params[P_NACKS] = 0;
    params[P_WATCHDOG_US] = 2000;
    params[P_WRITES] = 5;
    params[P_COUNTER_CHECKS] = 0;
    params[P_SSRC] = QUEUE_SSRC;
    params[P_QUIET_NS] = REQUEST_QUIET_NS;
    params[P_RETRY_LIMIT] = REQUEST_RETRY_LIMIT;
    params[P_FLAGS] = 0;

    // fix the rx_fclk phase of the holes and dense runs
    if (test == "request_burst_holes") params[P_RX_PHASE_PS] = REQUEST_HOLES_PHASE_PS;
    if (test == "request_burst_holes_phase") params[P_RX_PHASE_PS] = REQUEST_HOLES_OTHER_PHASE_PS;
    if (request_dense_index(test) >= 0) params[P_RX_PHASE_PS] = REQUEST_DENSE_PHASE_PS[request_dense_index(test)];
  endtask

  function automatic int request_interval_now();
    return request_held > request_floor ? request_held : request_floor;
  endfunction

  // Keep each queue in time order. Deadlines come nearly in order, so insert from the back.
  function automatic void request_push(int number, bit second);
    int index;
    if (second) begin
      index = request_second_queue.size();
      while (index > 0 && request_second[request_second_queue[index - 1]] > request_second[number]) index--;
      request_second_queue.insert(index, number);
    end else begin
      index = request_first_queue.size();
      while (index > 0 && request_deadline[request_first_queue[index - 1]] > request_deadline[number]) index--;
      request_first_queue.insert(index, number);
    end
  endfunction

  // Make a number missing with its first deadline T after its entry is written
  function automatic void request_missing(int number, realtime written, int kind);
    int shown;
    shown = request_held_shown > request_floor ? request_held_shown : request_floor;
    request_state[number] = byte'(REQUEST_HOLE);
    request_kind[number] = byte'(kind);
    request_deadline[number] = written + request_interval_now() * TICK_CYCLES * period_ns;
    request_earliest[number] = written + shown * TICK_CYCLES * period_ns;
    request_push(number, 1'b0);
  endfunction

  // The head passes a number, which is due T after that even while the jump's entries are written
  // A number counts as passed during the sweep while a sweep of one entry a cycle, the block's fastest, would not yet
  // have reached the head.
  function automatic void request_pass(int number, bit kept_full);
    int pointer;
    int kind;
    if (sent_good[number]) return;
    kind = REQUEST_BY_HEAD;
    if (request_sweeping) begin
      pointer = (request_sweep_low + int'($floor((pass_time[number] - request_sweep_start) / period_ns))) & 16'hFFFF;
      if (((request_head - pointer) & 16'hFFFF) >= 16'h8000 || pointer == request_head) request_sweeping = 1'b0;
      else kind = REQUEST_BY_SWEEP;
    end
    request_missing(number, pass_time[number], kind);
    if (kept_full) request_unjudged[number] = byte'(REQUEST_KEPT_FULL);
  endfunction

  // Take every number up to a named one as written, and drop the kept ticks whose head the writing has reached
  function automatic void request_proven(int number);
    int behind;
    behind = (request_head - number) & 16'hFFFF;
    if (behind < 1 || behind > SWEEP_WINDOW) return;
    if (((number - request_written) & 16'hFFFF) < 16'h8000) request_written = (number + 1) & 16'hFFFF;
    while (request_kept_head.size() > 0 && ((number - request_kept_head[0]) & 16'hFFFF) < 16'h8000) begin
      void'(request_kept_head.pop_front());
      void'(request_kept_tick.pop_front());
    end
  endfunction

  // A number leaves the window when the head moves more than 1,024 past it
  function automatic void request_leave(int number);
    if (request_state[number] != byte'(REQUEST_HOLE) || request_left[number] > 0) return;
    request_left[number] = $realtime;
    request_leave_mark[number] = request_events;
    if (request_due[number] && request_named[number] == 0 && request_unjudged[number] == byte'(REQUEST_JUDGED) &&
        $realtime - request_deadline[number] > request_slack_ticks * TICK_CYCLES * period_ns) begin
      note($sformatf("%s: %0d leaves the window %0.1f ticks after its deadline without a request", request_name,
                     number, ($realtime - request_deadline[number]) / (TICK_CYCLES * period_ns)));
    end
  endfunction

  // A committed jump moves the head, and the new window's numbers are due T after the commit
  // A number that the head passed before and that is not known to be written takes the jump's deadline if its entry
  // was still waiting, so it is not judged.
  task automatic request_jump(realtime commit_time, int new_head);
    int low;
    for (int i = SWEEP_WINDOW; i > 0; i--) begin
      int number;
      number = (request_head - i) & 16'hFFFF;
      if (((new_head - number) & 16'hFFFF) > SWEEP_WINDOW) request_leave(number);
    end
    for (int i = SWEEP_WINDOW; i > 0; i--) begin
      int number;
      number = (new_head - i) & 16'hFFFF;
      if (((number - request_far_first) & 16'hFFFF) < request_far_frames) sent_good[number] = 1'b0;
      if (sent_good[number]) continue;
      if (request_state[number] == byte'(REQUEST_HOLE)) begin
        if (((number - request_written) & 16'hFFFF) < 16'h8000 &&
            request_unjudged[number] == byte'(REQUEST_JUDGED)) begin
          request_unjudged[number] = byte'(REQUEST_BEFORE_JUMP);
        end
      end else begin
        pass_time[number] = commit_time;
        request_missing(number, commit_time, REQUEST_BY_JUMP);
      end
    end
    low = (new_head - SWEEP_WINDOW) & 16'hFFFF;
    if (((low - request_written) & 16'hFFFF) < 16'h8000) request_written = low;
    request_kept_tick.delete();
    request_kept_head.delete();
    request_sweeping = 1'b1;
    request_sweep_low = low;
    request_sweep_start = commit_time;
    bench_head = new_head;
    request_head = new_head;
  endtask

  // A NACK names its pid and each number of its blp, and every named number counts one request
  function automatic void request_nack(logic [63:0] data);
    int pid;
    int named [17];
    int count;
    realtime tick_ns;
    tick_ns = TICK_CYCLES * period_ns;
    pid = int'(data[31:16]);
    count = 0;
    named[count++] = pid;
    for (int i = 0; i < 16; i++) if (data[i]) named[count++] = (pid + 1 + i) & 16'hFFFF;

    // The pid leaves no earlier than a tick before its deadline, which lies up to a tick before the model's
    if (request_state[pid] == byte'(REQUEST_HOLE) && request_count[pid] == 0) begin
      if ($realtime < request_earliest[pid] - REQUEST_EARLY_TICKS * tick_ns) begin
        request_pid_early++;
        if (request_pid_early <= REQUEST_LIST) begin
          request_pid_early_list = {request_pid_early_list, $sformatf(" %0d", pid)};
        end
        note($sformatf("%s: NACK pid %0d %0.1f ticks before its deadline", request_name, pid,
                       (request_earliest[pid] - $realtime) / tick_ns));
      end
    end else begin
      request_pid_unjudged++;
    end

    request_events += count;
    for (int i = 0; i < count; i++) request_proven(named[i]);
    for (int i = 0; i < count; i++) begin
      int number;
      number = named[i];
      if (request_named[number] == 0) begin
        realtime late;
        request_named[number] = $realtime;
        if (request_due[number] && request_left[number] == 0) begin
          request_others[number] = request_events - request_mark[number] - 1;
          late = $realtime - request_deadline[number];
          if (late > request_slack_ticks * tick_ns +
                     request_cycles_per_number * request_others[number] * period_ns) begin
            request_noted++;
            if (request_noted <= 40) begin
              note($sformatf("%s: %0d first named %0.1f ticks after its deadline, %0d other numbers meanwhile",
                             request_name, number, late / tick_ns, request_others[number]));
            end
          end
        end
      end
      if (request_state[number] != byte'(REQUEST_HOLE)) begin
        request_named_other++;
        continue;
      end

      // its next deadline is 2^k T after the request, T taken now
      request_count[number]++;
      request_interval[number] = (1 << request_count[number]) * request_interval_now();
      request_second[number] = $realtime + request_interval[number] * tick_ns;
      request_push(number, 1'b1);
    end
  endfunction

  // Follow the head, the deadlines and the NACKs
  always @(posedge core_clk) begin
    if (request_watch && request_active && core_reset_acted && core_rst_n) begin
      if (head_started && !request_following) begin
        request_head = bench_head;
        request_written = bench_head;
        request_following = 1'b1;
      end

      // Keep the head at the end of each tick in which it moves, up to the limit less one for the tick phase
      if (request_following && request_head != bench_head) begin
        int tick;
        bit kept_full;
        tick = int'($floor($realtime / (TICK_CYCLES * period_ns)));
        kept_full = (request_kept_tick.size() == 0 || request_kept_tick[$] != tick) &&
                    request_kept_tick.size() >= REQUEST_KEPT_TICKS - 1;
        while (request_head != bench_head) begin
          request_pass(request_head, kept_full);
          request_head = (request_head + 1) & 16'hFFFF;
          request_leave((request_head - SWEEP_WINDOW - 1) & 16'hFFFF);
        end
        if (!kept_full) begin
          if (request_kept_tick.size() > 0 && request_kept_tick[$] == tick) begin
            request_kept_head[request_kept_head.size() - 1] = request_head;
          end else begin
            request_kept_tick.push_back(tick);
            request_kept_head.push_back(request_head);
          end
          if (request_kept_tick.size() > request_kept_most) request_kept_most = request_kept_tick.size();
        end
      end

      // A first deadline that passes inside the window with requests left makes the number due
      while (request_first_queue.size() > 0 && request_deadline[request_first_queue[0]] <= $realtime) begin
        int number;
        number = request_first_queue.pop_front();
        if (request_left[number] == 0 && request_count[number] == 0) begin
          request_due[number] = 1'b1;
          request_mark[number] = request_events;
        end else if (request_count[number] > 0) begin
          request_early[number] = 1'b1;
        end
      end

      // A request that expires inside the window raises the held interval, and the number is due for loss
      while (request_second_queue.size() > 0 && request_second[request_second_queue[0]] <= $realtime) begin
        int number;
        number = request_second_queue.pop_front();
        if (request_left[number] == 0 && delivered[number] == 0) begin
          if (request_interval[number] > request_held) request_held = request_interval[number];
        end
      end

      if (nack_valid && nack_ready) request_nack(nack_data);

      // Count the numbers that a loss marker declares lost
      // The marker's time stands in for each declaration, which comes earlier by the wait in the loss queue and the
      // egress, up to a few ticks for a long run. A number declared before a deadline whose marker leaves after it is
      // counted in excess, and one declared before a NACK whose marker leaves after it is missed. A jump's marker
      // counts every number that the jump passed, although the table declares them without reading their entries.
      if (m_axis_tvalid && m_axis_tready && m_axis_tid && m_axis_tuser[17]) begin
        request_events += longint'(m_axis_tdata[10:0]);
      end

      // A loss marker of an expired request still inside the window shows that the scanner has found it
      // The head declares a number lost as it moves it out of the window, without raising the held interval, so a
      // marker of a number that has already left shows no raise, even when its deadline passed inside the window.
      if (m_axis_tvalid && m_axis_tready && m_axis_tid && m_axis_tuser[17]) begin
        for (int i = 0; i < int'(m_axis_tdata[10:0]); i++) begin
          int number;
          number = (int'(m_axis_tuser[15:0]) + i) & 16'hFFFF;
          if (request_state[number] == byte'(REQUEST_HOLE) && request_count[number] > 0 &&
              request_second[number] <= $realtime && request_left[number] == 0 &&
              request_interval[number] > request_held_shown) begin
            request_held_shown = request_interval[number];
          end
        end
      end
    end
  end

  // Forget the model and the outcomes before a phase
  task automatic request_clear();
    for (int number = 0; number < 65536; number++) begin
      request_state[number] = byte'(REQUEST_NONE);
      request_deadline[number] = 0;
      request_named[number] = 0;
      request_left[number] = 0;
      request_second[number] = 0;
      request_mark[number] = 0;
      request_leave_mark[number] = 0;
      request_others[number] = 0;
      request_count[number] = 0;
      request_kind[number] = 0;
      request_unjudged[number] = byte'(REQUEST_JUDGED);
      request_earliest[number] = 0;
      request_interval[number] = 0;
      request_due[number] = 1'b0;
      request_early[number] = 1'b0;
      delivered[number] = 0;
      lost[number] = 0;
      errored[number] = 0;
      requests[number] = 0;
      sent_good[number] = 1'b0;
      pass_time[number] = 0;
    end
    request_first_queue.delete();
    request_second_queue.delete();
    request_events = 0;
    request_held = 0;
    request_held_shown = 0;
    request_head = 0;
    request_active = 1'b0;
    request_following = 1'b0;
    request_sweeping = 1'b0;
    request_written = 0;
    request_kept_tick.delete();
    request_kept_head.delete();
    request_kept_most = 0;
    request_pid_early = 0;
    request_pid_unjudged = 0;
    request_named_other = 0;
    request_noted = 0;
    request_pid_early_list = "";
  endtask

  // Judge the phase's due numbers, in all and by how they became missing
  task automatic request_phase_check(int head_end, int nacks, int outside, int error_count, int counted);
    string kind_names [REQUEST_KINDS];
    realtime tick_ns;
    realtime worst [REQUEST_KINDS + 1];
    int worst_number [REQUEST_KINDS + 1];
    int missing [REQUEST_KINDS + 1];
    int due [REQUEST_KINDS + 1];
    int judged [REQUEST_KINDS + 1];
    int never_judged [REQUEST_KINDS + 1];
    int over_slack [REQUEST_KINDS + 1];
    int unjudged [3];
    real others_most;
    real cycles_needed;
    bit cycles_unbounded;
    int early;
    int left_early;
    int never;
    int over_bound;
    int named_count;
    int unrequested;
    int unrequested_first;
    int unreached;
    int named_after_exit;
    realtime named_after_exit_most;
    realtime exit_delay;
    realtime exit_delay_least;
    realtime exit_delay_most;
    string verdict;
    realtime margin_least;
    int margin_number;
    string never_list;
    string over_list;
    kind_names = '{"jump", "sweep", "head"};
    tick_ns = TICK_CYCLES * period_ns;
    for (int kind = 0; kind <= REQUEST_KINDS; kind++) begin
      worst[kind] = 0;
      worst_number[kind] = -1;
      missing[kind] = 0;
      due[kind] = 0;
      judged[kind] = 0;
      never_judged[kind] = 0;
      over_slack[kind] = 0;
    end
    unjudged = '{0, 0, 0};
    others_most = 0;
    cycles_needed = 0;
    cycles_unbounded = 1'b0;
    early = 0;
    left_early = 0;
    never = 0;
    over_bound = 0;
    named_count = 0;
    unrequested = 0;
    unrequested_first = -1;
    unreached = 0;
    named_after_exit = 0;
    named_after_exit_most = 0;
    exit_delay_least = 0;
    exit_delay_most = 0;
    margin_least = 0;
    margin_number = -1;
    never_list = "";
    over_list = "";
    for (int i = 0; i < 65536; i++) begin
      int number;
      int kind;
      bit named_inside;
      bit stays;
      realtime bound;
      realtime late;
      longint others;
      number = (request_lead_first + i) & 16'hFFFF;
      if (request_state[number] != byte'(REQUEST_HOLE)) continue;
      kind = int'(request_kind[number]);
      missing[kind]++;
      missing[REQUEST_KINDS]++;
      if (request_unjudged[number] != byte'(REQUEST_JUDGED)) begin
        unjudged[request_unjudged[number]]++;
        continue;
      end
      if (request_early[number]) early++;
      if (!request_due[number]) continue;
      due[kind]++;
      due[REQUEST_KINDS]++;

      // A due number must be named before the head moves it out of the window. The model moves the head at the end
      // of the packet at the pins and the block does so some cycles later, and a NACK can leave after the head has
      // passed the numbers that its scanner read, so a NACK up to REQUEST_EXIT_TICKS after the exit still counts. A
      // NACK names only numbers that the scanner read inside the window, so the allowance lets no unfound number pass.
      // The head can move a number out before the table reaches it after its deadline, so a number that leaves within
      // +request_reach_cycles of its deadline is listed and counted but passes.
      if (request_left[number] > 0) begin
        if (request_named[number] > 0 &&
            request_named[number] <= request_left[number] + REQUEST_EXIT_TICKS * tick_ns) begin
          if (margin_number < 0 || request_left[number] - request_named[number] < margin_least) begin
            margin_least = request_left[number] - request_named[number];
            margin_number = number;
          end
          if (request_named[number] > request_left[number]) begin
            named_after_exit++;
            if (request_named[number] - request_left[number] > named_after_exit_most) begin
              named_after_exit_most = request_named[number] - request_left[number];
            end
          end
        end else begin
          exit_delay = request_left[number] - request_deadline[number];
          if (unreached + unrequested == 0 || exit_delay < exit_delay_least) exit_delay_least = exit_delay;
          if (unreached + unrequested == 0 || exit_delay > exit_delay_most) exit_delay_most = exit_delay;
          if (exit_delay <= request_reach_cycles * period_ns) begin
            unreached++;
            verdict = "";
          end else begin
            unrequested++;
            if (unrequested_first < 0) unrequested_first = number;
            verdict = ", too late";
          end
          note($sformatf("%s: check 4, %0d leaves unrequested, deadline %0.1f ns, exit %0.1f ns, %0.1f cycles after%s",
                         request_name, number, request_deadline[number], request_left[number], exit_delay / period_ns,
                         verdict));
        end
      end

      // The bound counts the other numbers named or declared lost up to the first naming, or up to the exit
      named_inside = request_named[number] > 0 &&
                     (request_left[number] == 0 || request_named[number] <= request_left[number]);
      if (named_inside) others = request_others[number];
      else if (request_left[number] > 0) others = request_leave_mark[number] - request_mark[number];
      else others = request_events - request_mark[number];
      if (others > others_most) others_most = others;
      bound = request_slack_ticks * tick_ns + request_cycles_per_number * others * period_ns;
      stays = request_left[number] == 0 ||
              request_left[number] - request_deadline[number] > REQUEST_SLACK_TICKS * tick_ns;
      if (stays) begin
        judged[kind]++;
        judged[REQUEST_KINDS]++;
      end else begin
        left_early++;
      end

      if (named_inside) begin
        named_count++;
        late = request_named[number] - request_deadline[number];
        if (late > REQUEST_SLACK_TICKS * tick_ns) begin
          over_slack[kind]++;
          over_slack[REQUEST_KINDS]++;
        end
        if (late > worst[kind]) begin
          worst[kind] = late;
          worst_number[kind] = number;
        end
        if (late > worst[REQUEST_KINDS]) begin
          worst[REQUEST_KINDS] = late;
          worst_number[REQUEST_KINDS] = number;
        end
        if (late > REQUEST_SLACK_TICKS * tick_ns) begin
          if (others == 0) cycles_unbounded = 1'b1;
          else if ((late - REQUEST_SLACK_TICKS * tick_ns) / period_ns / others > cycles_needed) begin
            cycles_needed = (late - REQUEST_SLACK_TICKS * tick_ns) / period_ns / others;
          end
        end
        if (late > bound) begin
          over_bound++;
          if (over_bound <= REQUEST_LIST) over_list = {over_list, $sformatf(" %0d (%0.1f)", number, late / tick_ns)};
        end
      end else begin
        if (stays) begin
          never_judged[kind]++;
          never_judged[REQUEST_KINDS]++;
          if (request_left[number] == 0 || others == 0) begin
            cycles_unbounded = 1'b1;
          end else if ((request_left[number] - request_deadline[number] - REQUEST_SLACK_TICKS * tick_ns) / period_ns /
                       others > cycles_needed) begin
            cycles_needed = (request_left[number] - request_deadline[number] - REQUEST_SLACK_TICKS * tick_ns) /
                            period_ns / others;
          end
        end
        if (request_left[number] == 0 || request_left[number] - request_deadline[number] > bound) begin
          never++;
          if (never <= REQUEST_LIST) never_list = {never_list, $sformatf(" %0d", number)};
        end
      end
    end

    note($sformatf("%s: WINDOW_HEAD %0d at the end, %0d NACKs, %0d missing numbers, %0d named before their deadline",
                   request_name, head_end, nacks, missing[REQUEST_KINDS], early));
    note($sformatf("%s: check 1, %0d due inside the window, %0d stay %0d ticks after it, %0d never named", request_name,
                   due[REQUEST_KINDS], judged[REQUEST_KINDS], REQUEST_SLACK_TICKS, never));
    note($sformatf("%s: check 2, %0d NACK pids early, %0d pids not judged", request_name, request_pid_early,
                   request_pid_unjudged));
    note($sformatf("%s: %0d passed before the jump and %0d at the kept tick limit not judged, %0d kept ticks at most",
                   request_name, unjudged[REQUEST_BEFORE_JUMP], unjudged[REQUEST_KEPT_FULL], request_kept_most));
    note({$sformatf("%s: check 3, %0d named over %0d ticks late, %0d over the bound of %0.1f ticks", request_name,
                    over_slack[REQUEST_KINDS], REQUEST_SLACK_TICKS, over_bound, request_slack_ticks),
          $sformatf(" and %0.2f cycles a number, worst %0.1f ticks (%0d)", request_cycles_per_number,
                    worst[REQUEST_KINDS] / tick_ns, worst_number[REQUEST_KINDS])});
    for (int kind = 0; kind < REQUEST_KINDS; kind++) begin
      if (missing[kind] == 0) continue;
      note({$sformatf("%s: missing by %s, %0d missing, %0d due, %0d stay %0d ticks, %0d of them never named,",
                      request_name, kind_names[kind], missing[kind], due[kind], judged[kind], REQUEST_SLACK_TICKS,
                      never_judged[kind]),
            $sformatf(" %0d named over %0d ticks late, worst %0.1f ticks (%0d)", over_slack[kind],
                      REQUEST_SLACK_TICKS, worst[kind] / tick_ns, worst_number[kind])});
      $display("FIGURE %s_%s_missing %0d", request_name, kind_names[kind], missing[kind]);
      $display("FIGURE %s_%s_due_staying_%0d_ticks %0d", request_name, kind_names[kind], REQUEST_SLACK_TICKS,
               judged[kind]);
      $display("FIGURE %s_%s_never_named %0d", request_name, kind_names[kind], never_judged[kind]);
      $display("FIGURE %s_%s_named_over_%0d_ticks %0d", request_name, kind_names[kind], REQUEST_SLACK_TICKS,
               over_slack[kind]);
      $display("FIGURE %s_%s_lateness_worst_ticks %0.1f", request_name, kind_names[kind], worst[kind] / tick_ns);
    end
    $display("FIGURE %s_unjudged_before_jump %0d", request_name, unjudged[REQUEST_BEFORE_JUMP]);
    $display("FIGURE %s_unjudged_kept_full %0d", request_name, unjudged[REQUEST_KEPT_FULL]);
    $display("FIGURE %s_kept_ticks_most %0d", request_name, request_kept_most);
    $display("FIGURE %s_head_end %0d", request_name, head_end);
    $display("FIGURE %s_nacks %0d", request_name, nacks);
    $display("FIGURE %s_out_of_window %0d", request_name, outside);
    $display("FIGURE %s_error_packets %0d", request_name, error_count);
    $display("FIGURE %s_lost_counter %0d", request_name, counted);
    $display("FIGURE %s_missing %0d", request_name, missing[REQUEST_KINDS]);
    $display("FIGURE %s_named_before_deadline %0d", request_name, early);
    $display("FIGURE %s_due_inside_window %0d", request_name, due[REQUEST_KINDS]);
    $display("FIGURE %s_due_leaving_within_%0d_ticks %0d", request_name, REQUEST_SLACK_TICKS, left_early);
    $display("FIGURE %s_due_staying_%0d_ticks %0d", request_name, REQUEST_SLACK_TICKS, judged[REQUEST_KINDS]);
    $display("FIGURE %s_never_named_staying_%0d_ticks %0d", request_name, REQUEST_SLACK_TICKS,
             never_judged[REQUEST_KINDS]);
    $display("FIGURE %s_never_named_within_bound %0d", request_name, never);
    $display("FIGURE %s_named %0d", request_name, named_count);
    $display("FIGURE %s_named_over_%0d_ticks %0d", request_name, REQUEST_SLACK_TICKS, over_slack[REQUEST_KINDS]);
    $display("FIGURE %s_named_over_bound %0d", request_name, over_bound);
    $display("FIGURE %s_lateness_worst_ticks %0.1f", request_name, worst[REQUEST_KINDS] / tick_ns);
    $display("FIGURE %s_lateness_worst_number %0d", request_name, worst_number[REQUEST_KINDS]);
    $display("FIGURE %s_others_most %0.0f", request_name, others_most);
    if (cycles_unbounded) $display("FIGURE %s_cycles_per_number_needed none", request_name);
    else $display("FIGURE %s_cycles_per_number_needed %0.2f", request_name, cycles_needed);
    $display("FIGURE %s_pid_early %0d", request_name, request_pid_early);
    $display("FIGURE %s_named_not_missing %0d", request_name, request_named_other);
    $display("FIGURE %s_held_interval_ticks %0d", request_name, request_held);
    $display("FIGURE %s_held_interval_shown_ticks %0d", request_name, request_held_shown);

    note($sformatf("%s: check 4, %0d due numbers leave the window without a request, %0d within %0.0f cycles",
                   request_name, unreached + unrequested, unreached, request_reach_cycles));
    if (margin_number >= 0) begin
      note($sformatf("%s: check 4, least margin from a NACK to the exit %0.0f cycles (%0d)", request_name,
                     margin_least / period_ns, margin_number));
    end
    note($sformatf("%s: check 4, %0d due numbers first named after their exit at the pins, up to %0.1f cycles after",
                   request_name, named_after_exit, named_after_exit_most / period_ns));
    $display("FIGURE %s_rx_phase_ps %0d", request_name, rx_phase_ps);
    $display("FIGURE %s_left_unrequested %0d", request_name, unrequested);
    $display("FIGURE %s_left_unrequested_within_reach %0d", request_name, unreached);
    if (unrequested_first >= 0) $display("FIGURE %s_left_unrequested_first %0d", request_name, unrequested_first);
    if (unreached + unrequested > 0) begin
      $display("FIGURE %s_unrequested_exit_cycles_least %0.1f", request_name, exit_delay_least / period_ns);
      $display("FIGURE %s_unrequested_exit_cycles_most %0.1f", request_name, exit_delay_most / period_ns);
    end
    if (margin_number >= 0) begin
      $display("FIGURE %s_exit_margin_cycles_least %0.0f", request_name, margin_least / period_ns);
      $display("FIGURE %s_exit_margin_number %0d", request_name, margin_number);
    end
    $display("FIGURE %s_named_after_exit %0d", request_name, named_after_exit);
    $display("FIGURE %s_named_after_exit_cycles_most %0.1f", request_name, named_after_exit_most / period_ns);

    if (unrequested > 0) begin
      fail({$sformatf("%s: %0d of %0d due numbers leave the window without a request more than %0.0f cycles",
                      request_name, unrequested, due[REQUEST_KINDS], request_reach_cycles),
            $sformatf(" after their deadline, the first %0d", unrequested_first),
            $sformatf(" with its deadline at %0.1f ns and its exit at %0.1f ns, %0.1f cycles later",
                      request_deadline[unrequested_first], request_left[unrequested_first],
                      (request_left[unrequested_first] - request_deadline[unrequested_first]) / period_ns)});
    end
    if (never > 0) begin
      fail($sformatf("%s: %0d of %0d due numbers are never named before they leave the window (first:%s)",
                     request_name, never, due[REQUEST_KINDS], never_list));
    end
    if (request_pid_early > 0) begin
      fail($sformatf("%s: %0d NACK pids leave more than a tick before their deadline (first:%s)", request_name,
                     request_pid_early, request_pid_early_list));
    end
    if (over_bound > 0) begin
      fail($sformatf("%s: %0d of %0d named numbers are named later than the bound, worst %0.1f ticks (%0d) (first:%s)",
                     request_name, over_bound, named_count, worst[REQUEST_KINDS] / tick_ns,
                     worst_number[REQUEST_KINDS], over_list));
    end
  endtask

  task automatic request_burst_run();
    logic [31:0] data;
    realtime commit_time;
    realtime drain_start;
    int lost_before;
    int nacks_before;
    int outside_before;
    int error_before;
    int nacks;
    int outside;
    int error_count;
    int counted;
    int last_sent;
    if (!$value$plusargs("request_slack_ticks=%f", request_slack_ticks)) request_slack_ticks = REQUEST_SLACK_TICKS;
    if (!$value$plusargs("request_cycles_per_number=%f", request_cycles_per_number)) request_cycles_per_number = REQUEST_CYCLES_PER_NUMBER;
    if (!$value$plusargs("request_reach_cycles=%f", request_reach_cycles)) request_reach_cycles = REQUEST_REACH_CYCLES;
    note($sformatf("%s: bound %0.1f ticks and %0.2f cycles for each other number", test, request_slack_ticks,
                   request_cycles_per_number));
    note($sformatf("%s: a due number may leave unrequested up to %0.0f cycles after its deadline", test,
                   request_reach_cycles));
    for (int phase = 0; phase < request_phase_count; phase++) begin
      request_select(phase);
      request_clear();
      head_started = 1'b0;
      bench_head = 0;
      axil_timing_check = 1'b0;
      note($sformatf("%s: phase %0d, numbers %0d to %0d", request_name, phase + 1, request_lead_first,
                     request_stream_end - 1));
      if (request_holes_per_kept > 0) begin
        note($sformatf("%s: %0d of every %0d numbers left out from %0d on", request_name, request_holes_per_kept,
                       request_holes_per_kept + 1, request_hole_first));
        $display("FIGURE %s_holes_per_kept %0d", request_name, request_holes_per_kept);
      end else begin
        note($sformatf("%s: one of every %0d numbers %s from %0d on", request_name, request_hole_spacing,
                       request_sparse ? "sent" : "left out", request_hole_first));
        $display("FIGURE %s_hole_spacing %0d", request_name, request_hole_spacing);
      end
      start_block();
      apply_config();
      write_register(REG_RTT_FLOOR, request_floor);
      axil_timing_check = 1'b1;
      read_counter(QUEUE_LOST_COUNTER, lost_before);
      read_counter(SWEEP_NACK_COUNTER, nacks_before);
      read_counter(SWEEP_OUTSIDE_COUNTER, outside_before);
      read_counter(SWEEP_ERROR_COUNTER, error_before);
      request_active = 1'b1;

      // start the window and let it settle
      @(posedge rx_fclk);
      for (int frame = request_frame_first[phase]; frame < request_frame_first[phase] + request_lead_frames;
           frame++) begin
        far_send(frame);
      end
      idle_until($realtime + request_lead_quiet * period_ns);
      @(posedge rx_fclk);

      // commit the jump and read the head once its entries are written
      if (request_far_frames > 0) begin
        for (int frame = request_frame_first[phase] + request_lead_frames;
             frame < request_frame_first[phase] + request_lead_frames + request_far_frames; frame++) begin
          far_send(frame);
        end
        commit_time = $realtime;
        request_jump(commit_time, request_stream_first);
        note($sformatf("%s: jump of %0d committed, new head %0d", request_name,
                       request_far_first - (request_lead_first + request_lead_frames), request_stream_first));
        if (request_far_quiet >= REQUEST_HEAD_READ_CYCLES) begin
          idle_until(commit_time + REQUEST_HEAD_READ_CYCLES * period_ns);
          read_register(REG_WINDOW_HEAD, data);
          $display("FIGURE %s_head_after_jump %0d", request_name, data[15:0]);
          if (int'(data[15:0]) != request_stream_first) begin
            fail($sformatf("%s: WINDOW_HEAD reads %0d after the jump, expected %0d", request_name, data[15:0],
                           request_stream_first));
          end
        end
        if (request_far_quiet > 0) begin
          idle_until(commit_time + request_far_quiet * period_ns);
          @(posedge rx_fclk);
        end
      end

      // the stream
      for (int frame = request_frame_first[phase] + request_lead_frames + request_far_frames;
           frame < request_frame_first[phase + 1]; frame++) begin
        far_send(frame);
      end
      last_sent = int'(frame_table[request_frame_first[phase + 1] - 1][15:0]);
      note($sformatf("%s: stream ended at %0d, %0d first deadlines still to come, held interval %0d ticks",
                     request_name, last_sent, request_first_queue.size(), request_held));

      // let every first deadline pass, then wait for the NACKs to stop
      drain_start = $realtime;
      while (request_first_queue.size() > 0 && $realtime - drain_start < REQUEST_DRAIN_LIMIT_NS) begin
        idle_until($realtime + 1000.0);
      end
      wait_quiet(params[P_QUIET_NS]);
      queue_read_lost(counted);
      read_register(REG_WINDOW_HEAD, data);
      read_counter(SWEEP_NACK_COUNTER, nacks);
      read_counter(SWEEP_OUTSIDE_COUNTER, outside);
      read_counter(SWEEP_ERROR_COUNTER, error_count);
      if (int'(data[15:0]) != ((last_sent + 1) & 16'hFFFF)) begin
        fail($sformatf("%s: WINDOW_HEAD reads %0d at the end, expected %0d", request_name, data[15:0],
                       (last_sent + 1) & 16'hFFFF));
      end
      request_phase_check(int'(data[15:0]), nacks - nacks_before, outside - outside_before,
                          error_count - error_before, counted - lost_before);
    end
    if (packet_open[0] || packet_open[1]) fail("an egress packet is still open at the end");
  endtask

endmodule
