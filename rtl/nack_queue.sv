// NACK queue
module nack_queue
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  config_t cfg,
  input  logic request_valid,
  output logic request_ready,
  output logic request_room_pair,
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
  logic [63:0] next_data;
  nack_req_t waiting_loaded [DEPTH-1];
  nack_req_t waiting_held [DEPTH-1];
  logic [1:0] count_loaded;
  logic [1:0] count_held;

  assign first_waiting = waiting[0];
  assign port_taken = nack_valid && nack_ready;
  assign request_ready = !nack_valid || (waiting_count != 2'(DEPTH - 1)) || port_taken;
  assign push = request_valid && request_ready;
  assign request_room_pair = waiting_count <= 2'(DEPTH - 3);
  assign load_port = !nack_valid || port_taken;

  // Form the port's next word without the ready, which comes late from the pins
  always_comb begin
    next_data = nack_data;
    if (waiting_count != 2'd0) begin
      next_data = {cfg.media_ssrc, first_waiting.pid, first_waiting.blp};
    end else if (request_valid) begin
      next_data = {cfg.media_ssrc, request.pid, request.blp};
    end
  end

  // Form the waiting entries both for a port that loads, shifting them when one moves up, and for one that is held
  always_comb begin
    waiting_loaded = waiting;
    count_loaded = waiting_count;
    if (waiting_count != 2'd0) begin
      for (int position = 0; position < DEPTH - 2; position++) begin
        waiting_loaded[position] = waiting[position + 1];
      end
      if (request_valid) begin
        waiting_loaded[waiting_count - 2'd1] = request;
      end else begin
        count_loaded = waiting_count - 2'd1;
      end
    end
    waiting_held = waiting;
    count_held = waiting_count;
    if (request_valid && (waiting_count != 2'(DEPTH - 1))) begin
      waiting_held[waiting_count] = request;
      count_held = waiting_count + 2'd1;
    end
  end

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
        nack_valid <= (waiting_count != 2'd0) || push;
        nack_data <= next_data;
      end

      // choose the waiting entries last by whether the port is held
      if (nack_valid && !nack_ready) begin
        waiting <= waiting_held;
        waiting_count <= count_held;
      end else begin
        waiting <= waiting_loaded;
        waiting_count <= count_loaded;
      end
    end
  end

endmodule
