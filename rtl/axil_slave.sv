// Register slave
module axil_slave
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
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
  output config_t config_next,
  output logic [1:0] command_toggle,
  input  logic [4:0][31:0] status_word,
  input  logic [15:0][31:0] counter_word
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID = 32'h4852_0100;

  // register word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_MEDIA_PORT = 10'h002;
  localparam logic [9:0] ADDRESS_MEDIA_SSRC = 10'h003;
  localparam logic [9:0] ADDRESS_RETRY = 10'h004;
  localparam logic [9:0] ADDRESS_RTT_INITIAL = 10'h005;
  localparam logic [9:0] ADDRESS_RTT_FLOOR = 10'h006;
  localparam logic [9:0] ADDRESS_LOSS_WINDOW = 10'h007;
  localparam logic [9:0] ADDRESS_LOSS_THRESHOLD_1 = 10'h008;
  localparam logic [9:0] ADDRESS_LOSS_THRESHOLD_2 = 10'h009;
  localparam logic [9:0] ADDRESS_LOSS_THRESHOLD_3 = 10'h00A;
  localparam logic [9:0] ADDRESS_MATRIX_LEVEL_0 = 10'h00C;
  localparam logic [9:0] ADDRESS_MATRIX_LEVEL_1 = 10'h00D;
  localparam logic [9:0] ADDRESS_MATRIX_LEVEL_2 = 10'h00E;
  localparam logic [9:0] ADDRESS_MATRIX_LEVEL_3 = 10'h00F;
  localparam logic [9:0] ADDRESS_COMMAND = 10'h010;
  localparam logic [9:0] ADDRESS_STATUS = 10'h020;
  localparam logic [9:0] ADDRESS_COUNTER = 10'h040;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    WRITE_APPLY,
    WRITE_RESPOND,
    READ_TAKE,
    READ_FETCH,
    READ_RESPOND
  } state_t;

  state_t state;
  config_t settings;
  logic [9:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [9:0] read_address;
  logic [31:0] read_value;
  logic read_mapped;
  logic write_mapped;
  logic [3:0] byte_offset_unused;
  logic write_waiting;
  logic read_waiting;
  logic write_done;
  logic read_done;
  logic take_write;
  logic take_read;

  // Merge a write into a register under its byte strobes
  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data,
                                        input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
    return merged;
  endfunction

  // Choose the next transfer
  // After a write response a waiting read goes first, so a master that keeps writing cannot starve it. An idle slave
  // takes a write first, so a read presented with it returns the written value.
  assign write_waiting = core_rst_n && s_axil_awvalid && s_axil_wvalid;
  assign read_waiting = core_rst_n && s_axil_arvalid;
  assign write_done = (state == WRITE_RESPOND) && s_axil_bvalid && s_axil_bready;
  assign read_done = (state == READ_RESPOND) && s_axil_rvalid && s_axil_rready;
  assign take_read = ((state == IDLE) && read_waiting && !write_waiting) || (write_done && read_waiting)
                     || (read_done && read_waiting && !write_waiting);
  assign take_write = ((state == IDLE) || read_done || write_done) && write_waiting && !take_read;

  // Serve one transfer at a time
  // A response stays valid through a core reset alone until its handshake, as AXI requires. The readies refuse new
  // transfers while the core is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      case (state)
        WRITE_TAKE: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          state <= WRITE_APPLY;
        end
        WRITE_APPLY: begin
          state <= WRITE_RESPOND;
        end
        WRITE_RESPOND: begin
          s_axil_bvalid <= !write_done;
          if (write_done) begin
            state <= IDLE;
          end
        end
        READ_TAKE: begin
          s_axil_arready <= 1'b0;
          state <= READ_FETCH;
        end
        READ_FETCH: begin
          state <= READ_RESPOND;
        end
        READ_RESPOND: begin
          s_axil_rvalid <= !read_done;
          if (read_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // start the next transfer
      if (take_write) begin
        s_axil_awready <= 1'b1;
        s_axil_wready <= 1'b1;
        state <= WRITE_TAKE;
      end
      if (take_read) begin
        s_axil_arready <= 1'b1;
        state <= READ_TAKE;
      end
    end
  end

  // Take the address and data, ignoring the byte offset
  assign byte_offset_unused = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  always_ff @(posedge clk) begin
    if (state == WRITE_TAKE) begin
      write_address <= s_axil_awaddr[11:2];
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (state == READ_TAKE) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // Decode the write
  always_comb begin
    case (write_address)
      ADDRESS_CONTROL,
      ADDRESS_MEDIA_PORT,
      ADDRESS_MEDIA_SSRC,
      ADDRESS_RETRY,
      ADDRESS_RTT_INITIAL,
      ADDRESS_RTT_FLOOR,
      ADDRESS_LOSS_WINDOW,
      ADDRESS_LOSS_THRESHOLD_1,
      ADDRESS_LOSS_THRESHOLD_2,
      ADDRESS_LOSS_THRESHOLD_3,
      ADDRESS_MATRIX_LEVEL_0,
      ADDRESS_MATRIX_LEVEL_1,
      ADDRESS_MATRIX_LEVEL_2,
      ADDRESS_MATRIX_LEVEL_3,
      ADDRESS_COMMAND: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_bresp <= OKAY;
    end else if (state == WRITE_APPLY) begin
      s_axil_bresp <= write_mapped ? OKAY : SLVERR;
    end
  end

  // Apply the write to the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings.enable <= 1'b1;
      settings.media_port <= 16'h138C;
      settings.media_ssrc <= '0;
      settings.retry_limit <= 4'd3;
      settings.rtt_factor <= 4'd2;
      // The first deadline, twice this (77 us), must end before a full-rate window of 1,500-byte frames has passed
      settings.rtt_initial <= 20'h00200;
      settings.rtt_floor <= 20'h0000D;
      settings.loss_window <= 16'h0400;
      settings.loss_threshold_1 <= 16'd4;
      settings.loss_threshold_2 <= 16'd16;
      settings.loss_threshold_3 <= 16'd64;
      // Every level asks for L = 4, the widest matrix whose column groups all find a slot
      settings.matrix_level_0 <= 16'h0404;
      settings.matrix_level_1 <= 16'h0A04;
      settings.matrix_level_2 <= 16'h0F04;
      settings.matrix_level_3 <= 16'h1404;
    end else if (state == WRITE_APPLY) begin
      case (write_address)
        ADDRESS_CONTROL: begin
          settings.enable <= write_strobe[0] ? write_data[0] : settings.enable;
        end
        ADDRESS_MEDIA_PORT: begin
          settings.media_port <= 16'(merge({16'd0, settings.media_port}, write_data, write_strobe));
        end
        ADDRESS_MEDIA_SSRC: begin
          settings.media_ssrc <= merge(settings.media_ssrc, write_data, write_strobe);
        end
        ADDRESS_RETRY: begin
          {settings.rtt_factor, settings.retry_limit} <= {
            write_strobe[1] ? write_data[11:8] : settings.rtt_factor,
            write_strobe[0] ? write_data[3:0] : settings.retry_limit
          };
        end
        ADDRESS_RTT_INITIAL: begin
          settings.rtt_initial <= 20'(merge({12'd0, settings.rtt_initial}, write_data, write_strobe));
        end
        ADDRESS_RTT_FLOOR: begin
          settings.rtt_floor <= 20'(merge({12'd0, settings.rtt_floor}, write_data, write_strobe));
        end
        ADDRESS_LOSS_WINDOW: begin
          settings.loss_window <= 16'(merge({16'd0, settings.loss_window}, write_data, write_strobe));
        end
        ADDRESS_LOSS_THRESHOLD_1: begin
          settings.loss_threshold_1 <= 16'(merge({16'd0, settings.loss_threshold_1}, write_data, write_strobe));
        end
        ADDRESS_LOSS_THRESHOLD_2: begin
          settings.loss_threshold_2 <= 16'(merge({16'd0, settings.loss_threshold_2}, write_data, write_strobe));
        end
        ADDRESS_LOSS_THRESHOLD_3: begin
          settings.loss_threshold_3 <= 16'(merge({16'd0, settings.loss_threshold_3}, write_data, write_strobe));
        end
        ADDRESS_MATRIX_LEVEL_0: begin
          settings.matrix_level_0 <= 16'(merge({16'd0, settings.matrix_level_0}, write_data, write_strobe));
        end
        ADDRESS_MATRIX_LEVEL_1: begin
          settings.matrix_level_1 <= 16'(merge({16'd0, settings.matrix_level_1}, write_data, write_strobe));
        end
        ADDRESS_MATRIX_LEVEL_2: begin
          settings.matrix_level_2 <= 16'(merge({16'd0, settings.matrix_level_2}, write_data, write_strobe));
        end
        ADDRESS_MATRIX_LEVEL_3: begin
          settings.matrix_level_3 <= 16'(merge({16'd0, settings.matrix_level_3}, write_data, write_strobe));
        end
        default: begin
        end
      endcase
    end
  end

  assign config_next = settings;

  // Flip a command toggle for each 1 written
  // Either reset clears the toggle, as the core clears its copy, so a command written
  // as a core reset begins is dropped rather than repeated after it.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      command_toggle <= '0;
    end else if (state == WRITE_APPLY && write_address == ADDRESS_COMMAND && write_strobe[0]) begin
      command_toggle <= command_toggle ^ write_data[1:0];
    end
  end

  // Select the read value
  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (read_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONTROL: read_value = {31'd0, settings.enable};
      ADDRESS_MEDIA_PORT: read_value = {16'd0, settings.media_port};
      ADDRESS_MEDIA_SSRC: read_value = settings.media_ssrc;
      ADDRESS_RETRY: read_value = {20'd0, settings.rtt_factor, 4'd0, settings.retry_limit};
      ADDRESS_RTT_INITIAL: read_value = {12'd0, settings.rtt_initial};
      ADDRESS_RTT_FLOOR: read_value = {12'd0, settings.rtt_floor};
      ADDRESS_LOSS_WINDOW: read_value = {16'd0, settings.loss_window};
      ADDRESS_LOSS_THRESHOLD_1: read_value = {16'd0, settings.loss_threshold_1};
      ADDRESS_LOSS_THRESHOLD_2: read_value = {16'd0, settings.loss_threshold_2};
      ADDRESS_LOSS_THRESHOLD_3: read_value = {16'd0, settings.loss_threshold_3};
      ADDRESS_MATRIX_LEVEL_0: read_value = {16'd0, settings.matrix_level_0};
      ADDRESS_MATRIX_LEVEL_1: read_value = {16'd0, settings.matrix_level_1};
      ADDRESS_MATRIX_LEVEL_2: read_value = {16'd0, settings.matrix_level_2};
      ADDRESS_MATRIX_LEVEL_3: read_value = {16'd0, settings.matrix_level_3};
      ADDRESS_COMMAND: read_value = '0;
      default: begin
        if (read_address >= ADDRESS_STATUS && read_address < ADDRESS_STATUS + 10'd5) begin
          read_value = status_word[read_address[2:0]];
        end else if (read_address >= ADDRESS_COUNTER && read_address < ADDRESS_COUNTER + 10'd16) begin
          read_value = counter_word[read_address[3:0]];
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_rresp <= OKAY;
    end else if (state == READ_FETCH) begin
      s_axil_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ_FETCH) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
