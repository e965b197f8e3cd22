// Reset X-check bench
`timescale 1ps / 1fs

module xcheck_tb;

  localparam real CORE_HALF_PS = 588.235;
  localparam real CTRL_HALF_PS = 1176.47;
  localparam real RX_HALF_PS = 640.0;
  localparam real RX_PHASE_PS = 333.0;
  localparam int RESET_CTRL_CYCLES = 16;
  localparam int POWER_UP_CTRL_CYCLES = 4;
  localparam int REPORT_LIMIT = 8;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rx_fclk = 1'b0;
  logic core_rst_n;
  logic ctrl_rst_n;
  logic rx_rst_n;
  logic [127:0] rx_data;
  logic [15:0] rx_side;
  logic m_axis_tready;
  logic nack_ready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_rready;
  logic [271:0] ft_in;
  logic scan_en;
  logic [15:0] scan_in;

  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tid;
  wire [18:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire [63:0] nack_data;
  wire nack_valid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [271:0] ft_out;
  wire [15:0] scan_out;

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

  // Clocks
  // ctrl_clk rises with every second core_clk edge, as on the chip, and rx_fclk runs apart from both
  always #(CORE_HALF_PS) core_clk = ~core_clk;
  always #(CTRL_HALF_PS) ctrl_clk = ~ctrl_clk;

  initial begin
    #(RX_PHASE_PS);
    forever #(RX_HALF_PS) rx_fclk = ~rx_fclk;
  end

  // Control outputs
  // scan_out is a test output. In functional mode it shows the last flop of its chain, which may be a data flop
  // without reset, and the chip reads it only while the chains shift.
  localparam int CONTROL_WIDTH = 16 + 1 + 1 + 19 + 1 + 1 + 1 + 1 + 2 + 1 + 1 + 2 + 1;

  wire [CONTROL_WIDTH-1:0] control_outputs = {
    m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser, m_axis_tvalid,
    nack_valid,
    s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rresp, s_axil_rvalid
  };

  // Count and print unknown control outputs
  localparam int PORTS = 13;
  string port_names[PORTS] = '{"m_axis_tkeep", "m_axis_tlast", "m_axis_tid", "m_axis_tuser", "m_axis_tvalid",
    "nack_valid", "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready",
    "s_axil_rresp", "s_axil_rvalid"};

  int unknown_samples = 0;
  int checked_samples = 0;
  int reports = 0;
  int port_unknown[PORTS];

  task automatic check_port(input int index, input string value);
    if (value.len() == 0) begin
      return;
    end
    port_unknown[index]++;
    if (reports < REPORT_LIMIT) begin
      $display("xcheck: %0.3f ns: %s is unknown (%s)", $realtime / 1000.0, port_names[index], value);
    end
    reports++;
  endtask

  function automatic string unknown_text(input logic [63:0] value, input int width);
    string text;
    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      text = {text, $sformatf("%b", value[bit_index])};
    end
    if (!$isunknown(value)) begin
      text = "";
    end
    return text;
  endfunction

  task automatic check_outputs();
    checked_samples++;
    if (!$isunknown(control_outputs)) begin
      return;
    end
    unknown_samples++;
    check_port(0, unknown_text(64'(m_axis_tkeep), 16));
    check_port(1, unknown_text(64'(m_axis_tlast), 1));
    check_port(2, unknown_text(64'(m_axis_tid), 1));
    check_port(3, unknown_text(64'(m_axis_tuser), 19));
    check_port(4, unknown_text(64'(m_axis_tvalid), 1));
    check_port(5, unknown_text(64'(nack_valid), 1));
    check_port(6, unknown_text(64'(s_axil_awready), 1));
    check_port(7, unknown_text(64'(s_axil_wready), 1));
    check_port(8, unknown_text(64'(s_axil_bresp), 2));
    check_port(9, unknown_text(64'(s_axil_bvalid), 1));
    check_port(10, unknown_text(64'(s_axil_arready), 1));
    check_port(11, unknown_text(64'(s_axil_rresp), 2));
    check_port(12, unknown_text(64'(s_axil_rvalid), 1));
  endtask

  // Idle inputs
  // Data inputs stay unknown throughout, because a block that is idle or in reset must not pass them to a control output
  task automatic drive_idle();
    rx_data = 'x;
    rx_side = 'x;
    rx_side[0] = 1'b0;
    m_axis_tready = 1'b1;
    nack_ready = 1'b1;
    s_axil_awaddr = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = 'x;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    ft_in = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
  endtask

  // Sequence
  int check_cycles;
  realtime reset_fall;
  realtime reset_rise;

  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 1000;
    end

    // Power up with every input unknown
    {core_rst_n, ctrl_rst_n, rx_rst_n} = 'x;
    {rx_data, rx_side, m_axis_tready, nack_ready} = 'x;
    {s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready} = 'x;
    {s_axil_araddr, s_axil_arvalid, s_axil_rready, ft_in, scan_en, scan_in} = 'x;
    $display("xcheck: power-up, every input and register unknown");
    repeat (POWER_UP_CTRL_CYCLES) @(posedge ctrl_clk);

    // Hold every reset pin low for the minimum length
    // The pins fall between clock edges, so each domain samples them as an asynchronous input would
    #(CORE_HALF_PS / 3.0);
    drive_idle();
    {core_rst_n, ctrl_rst_n, rx_rst_n} = 3'b000;
    reset_fall = $realtime;
    $display("xcheck: reset pins low at %0.3f ns for %0d ctrl_clk cycles", reset_fall / 1000.0, RESET_CTRL_CYCLES);
    #(2.0 * CTRL_HALF_PS * RESET_CTRL_CYCLES);
    {core_rst_n, ctrl_rst_n, rx_rst_n} = 3'b111;
    reset_rise = $realtime;
    $display("xcheck: reset pins high at %0.3f ns, low for %0.3f ns", reset_rise / 1000.0,
             (reset_rise - reset_fall) / 1000.0);

    // Check control outputs in the middle of every core_clk cycle
    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge core_clk);
      check_outputs();
      if (cycle % 250 == 0) begin
        $display("xcheck: %0d core_clk cycles after reset, %0d with an unknown control output", cycle,
                 unknown_samples);
      end
    end

    // Verdict
    for (int index = 0; index < PORTS; index++) begin
      if (port_unknown[index] != 0) begin
        $display("xcheck: %s unknown in %0d cycles", port_names[index], port_unknown[index]);
      end
    end
    if (checked_samples != check_cycles) begin
      $display("XCHECK FAIL: %0d of %0d cycles checked", checked_samples, check_cycles);
    end else if (unknown_samples != 0) begin
      $display("XCHECK FAIL: a control output was unknown in %0d of %0d cycles after reset", unknown_samples,
               checked_samples);
    end else begin
      $display("xcheck: %0d control output bits known in all %0d cycles", CONTROL_WIDTH, checked_samples);
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
