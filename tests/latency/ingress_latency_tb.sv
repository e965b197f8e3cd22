// Ingress latency probe
module ingress_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 1.17647;
  localparam real RX_PERIOD_NS = 1.28;
  localparam int LIMIT_CYCLES = 8;
  localparam int WORDS = 16384;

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
  logic [63:0] nack_data;
  logic nack_valid;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic [271:0] ft_out;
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
    .m_axis_tready(1'b1),
    .nack_data(nack_data),
    .nack_valid(nack_valid),
    .nack_ready(1'b1),
    .s_axil_awaddr(12'h0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'h0),
    .s_axil_wstrb(4'h0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(12'h0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .ft_in(272'h0),
    .ft_out(ft_out),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // words sent, with the rx_fclk edge at which each is valid at the pins
  logic [127:0] sent_data [WORDS];
  realtime sent_time [WORDS];
  int sent;
  int seen;
  int failures;
  real worst_ns;
  realtime core_edge;

  // clocks: ctrl_clk rises with every second core_clk rise, rx_fclk drifts against both
  initial begin
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    rx_fclk = 1'b0;
    #(0.37);
    forever begin
      #(RX_PERIOD_NS / 2.0);
      rx_fclk = ~rx_fclk;
    end
  end

  always @(posedge core_clk) core_edge = $realtime;

  // the FIFO's output register is the first core-domain register of the ingress
  always @(negedge core_clk) begin
    if (core_rst_n && dut.u_fifo.word_valid && seen < sent) begin
      real latency_ns;
      if (dut.u_fifo.word.data !== sent_data[seen]) begin
        $display("LATENCY FAIL: word %0d arrived as %h, expected %h", seen, dut.u_fifo.word.data, sent_data[seen]);
        failures++;
      end
      latency_ns = core_edge - sent_time[seen];
      if (latency_ns > worst_ns) worst_ns = latency_ns;
      seen++;
    end
  end

  function automatic logic [7:0] parity_of(logic [127:0] data);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) parity[i] = ^data[16 * i +: 16];
    return parity;
  endfunction

  // send a frame of the given words, each captured at the next rx_fclk edge
  task automatic send_frame(int words, int gap);
    for (int word = 0; word < words; word++) begin
      logic [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      rx_data <= data;
      rx_side <= {parity_of(data), 4'd0, 1'b0, word == words - 1, word == 0, 1'b1};
      @(posedge rx_fclk);
      sent_data[sent] = data;
      sent_time[sent] = $realtime;
      sent++;
    end
    rx_side <= '0;
    repeat (gap) @(posedge rx_fclk);
  endtask

  initial begin
    int cycles;
    sent = 0;
    seen = 0;
    failures = 0;
    worst_ns = 0.0;
    rx_data = '0;
    rx_side = '0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #(40.0);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    #(1000.0);
    @(posedge rx_fclk);

    // sparse frames, so that every phase between the clocks is met
    $display("latency: sparse frames");
    for (int frame = 0; frame < 300; frame++) send_frame(1 + frame % 4, 3 + frame % 7);

    // frames back to back at the full rate of the lanes
    $display("latency: back-to-back frames");
    for (int frame = 0; frame < 200; frame++) send_frame(1 + frame % 90, 0);
    repeat (100) @(posedge core_clk);

    // report
    if (sent == 0 || seen != sent) begin
      $display("LATENCY FAIL: %0d words sent, %0d seen at the first core-domain register", sent, seen);
      failures++;
    end
    cycles = $ceil(worst_ns / CORE_PERIOD_NS - 0.001);
    $display("latency: %0d words, worst %0.3f ns", seen, worst_ns);
    $display("FIGURE ingress_latency_cycles %0d", cycles);
    if (cycles > LIMIT_CYCLES) begin
      $display("LATENCY FAIL: %0d core_clk cycles, limit %0d", cycles, LIMIT_CYCLES);
      failures++;
    end
    if (failures == 0) $display("LATENCY PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0);
    $display("LATENCY FAIL: watchdog expired with %0d of %0d words seen", seen, sent);
    $finish;
  end

endmodule
