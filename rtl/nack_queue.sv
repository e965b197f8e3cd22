// NACK queue
module nack_queue
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  config_t cfg,
  input  logic request_valid,
  output logic request_ready,
  input  nack_req_t request,
  output logic [63:0] nack_data,
  output logic nack_valid,
  input  logic nack_ready,
  output logic [15:0] count_event
);

  localparam int DEPTH = 4;
  localparam int COUNT_NACKS = 9;

  // entries behind the port register
  nack_req_t waiting [DEPTH-1];
  nack_req_t first_waiting;
  logic [1:0] waiting_count;
  logic port_taken;
  logic push;
  logic load_port;

  assign first_waiting = waiting[0];
  assign port_taken = nack_valid && nack_ready;
  assign request_ready = !nack_valid || (waiting_count != 2'(DEPTH - 1)) || port_taken;
  assign push = request_valid && request_ready;
  assign load_port = !nack_valid || port_taken;

  // Hold the head of the queue in the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_valid <= 1'b0;
      nack_data <= '0;
      waiting_count <= '0;
      count_event <= '0;
    end else begin
      count_event <= '0;
      count_event[COUNT_NACKS] <= port_taken;
      if (load_port) begin
        if (waiting_count != 2'd0) begin
          nack_valid <= 1'b1;
          nack_data <= {cfg.media_ssrc, first_waiting.pid, first_waiting.blp};
        end else if (push) begin
          nack_valid <= 1'b1;
          nack_data <= {cfg.media_ssrc, request.pid, request.blp};
        end else begin
          nack_valid <= 1'b0;
        end
      end

      // shift the waiting entries when the port takes one
      if (load_port && (waiting_count != 2'd0)) begin
        for (int position = 0; position < DEPTH - 2; position++) begin
          waiting[position] <= waiting[position + 1];
        end
        if (push) begin
          waiting[waiting_count - 2'd1] <= request;
        end else begin
          waiting_count <= waiting_count - 2'd1;
        end
      end else if (push && !load_port) begin
        waiting[waiting_count] <= request;
        waiting_count <= waiting_count + 2'd1;
      end
    end
  end

endmodule
