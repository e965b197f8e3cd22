// FEC matrix learning
module matrix_learner
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic learn_valid,
  input  logic learn_column,
  input  logic [15:0] learn_base,
  input  logic [4:0] learn_offset,
  input  logic [4:0] learn_na,
  input  logic learn_mismatch,
  input  logic window_started,
  input  logic [15:0] window_head,
  input  logic media_high_valid,
  input  logic [15:0] media_high,
  output matrix_t matrix,
  output logic matrix_known,
  output logic [4:0] known_columns,
  output logic [4:0] known_rows
);

  // The base trails the head by this many numbers, so every number in the window maps from a
  // distance below 4096.
  localparam logic [15:0] TRAIL = 16'd1152;

  typedef enum logic [2:0] {
    LEARN_IDLE,
    LEARN_COLUMN,
    LEARN_SIZE,
    LEARN_ROWS,
    LEARN_ANCHOR,
    LEARN_PROTECT
  } learn_state_t;

  learn_state_t state;

  // last good FEC packet of each stream
  logic row_seen;
  logic [4:0] row_columns;
  logic [15:0] row_base;
  logic column_seen;
  logic [4:0] column_columns;
  logic [4:0] column_rows;
  logic [15:0] column_base;

  // matrix being learned
  logic [4:0] columns;
  logic [4:0] rows;
  logic [8:0] size;
  logic [15:0] base;
  logic [15:0] protect_start;
  logic [11:0] size_reciprocal;
  logic [13:0] column_reciprocal;
  logic base_negative;
  logic mapping_valid;
  logic [1:0] generation;
  logic protect_all;

  // restoring divider
  logic [16:0] numerator;
  logic [8:0] denominator;
  logic [16:0] quotient;
  logic [8:0] partial;
  logic [4:0] divide_step;
  logic divide_busy;
  logic [9:0] partial_shifted;
  logic [9:0] partial_reduced;

  // anchoring distances
  logic [15:0] head_distance;
  logic [15:0] protect_reference;
  logic [15:0] protect_distance;
  logic [11:0] large_step;

  assign head_distance = window_head - base;
  assign large_step = {size, 3'b0};
  assign protect_reference = media_high_valid ? media_high : (window_head - 16'd1);
  assign protect_distance = protect_start - protect_reference;

  // Divide one bit a cycle
  assign partial_shifted = {partial, numerator[16]};
  assign partial_reduced = partial_shifted - {1'b0, denominator};

  // Learn, then keep the base behind the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LEARN_IDLE;
      row_seen <= 1'b0;
      column_seen <= 1'b0;
      matrix_known <= 1'b0;
      mapping_valid <= 1'b0;
      generation <= '0;
      protect_all <= 1'b0;
      divide_busy <= 1'b0;
      divide_step <= '0;
    end else begin
      if (divide_busy) begin
        divide_step <= divide_step - 5'd1;
        if (divide_step == 5'd1) begin
          divide_busy <= 1'b0;
        end
        numerator <= {numerator[15:0], 1'b0};
        if (partial_reduced[9]) begin
          partial <= partial_shifted[8:0];
          quotient <= {quotient[15:0], 1'b0};
        end else begin
          partial <= partial_reduced[8:0];
          quotient <= {quotient[15:0], 1'b1};
        end
      end

      // record each good FEC packet
      if (learn_valid) begin
        if (learn_mismatch && matrix_known) begin
          matrix_known <= 1'b0;
          mapping_valid <= 1'b0;
          generation <= generation + 2'd1;
          row_seen <= !learn_column;
          column_seen <= learn_column;
          state <= LEARN_IDLE;
          divide_busy <= 1'b0;
        end else begin
          if (learn_column) begin
            column_seen <= 1'b1;
          end else begin
            row_seen <= 1'b1;
          end
        end
        if (learn_column) begin
          column_columns <= learn_offset;
          column_rows <= learn_na;
          column_base <= learn_base;
        end else begin
          row_columns <= learn_na;
          row_base <= learn_base;
        end
      end

      case (state)
        LEARN_IDLE: begin
          if (!matrix_known && row_seen && column_seen && (row_columns == column_columns) && !learn_valid) begin
            columns <= column_columns;
            rows <= column_rows;
            size <= 9'(column_columns * column_rows);
            base <= column_base;
            partial <= '0;
            quotient <= '0;
            base_negative <= (column_base - row_base) >= 16'h8000;
            numerator <= ((column_base - row_base) >= 16'h8000) ? 17'(row_base - column_base)
                                                                  : 17'(column_base - row_base);
            denominator <= 9'(column_columns);
            divide_busy <= 1'b1;
            divide_step <= 5'd17;
            state <= LEARN_COLUMN;
          end
        end

        // base: the column FEC's first member less its column
        LEARN_COLUMN: begin
          if (!divide_busy) begin
            if ((partial != 9'd0) && base_negative) begin
              base <= base - 16'(5'(columns - 5'(partial)));
            end else begin
              base <= base - 16'(partial);
            end
            numerator <= 17'd4096;
            denominator <= size;
            partial <= '0;
            quotient <= '0;
            divide_busy <= 1'b1;
            divide_step <= 5'd17;
            state <= LEARN_SIZE;
          end
        end

        // reciprocal of the matrix size
        LEARN_SIZE: begin
          if (!divide_busy) begin
            size_reciprocal <= (quotient > 17'd4095) ? 12'd4095 : 12'(quotient);
            numerator <= 17'(17'd8191 + 17'(columns));
            denominator <= 9'(columns);
            partial <= '0;
            quotient <= '0;
            divide_busy <= 1'b1;
            divide_step <= 5'd17;
            state <= LEARN_ROWS;
          end
        end

        // rounded-up reciprocal of the row length
        LEARN_ROWS: begin
          if (!divide_busy) begin
            column_reciprocal <= 14'(quotient);
            state <= LEARN_ANCHOR;
          end
        end

        // move the base behind the head by whole matrices
        LEARN_ANCHOR: begin
          if ((head_distance < TRAIL) || (head_distance >= 16'h8000)) begin
            if ((head_distance >= 16'h8000) || (head_distance + 16'(large_step) < TRAIL)) begin
              base <= base - 16'(large_step);
            end else begin
              base <= base - 16'(size);
            end
          end else begin
            protect_start <= base;
            state <= LEARN_PROTECT;
          end
        end

        // protection starts at the first matrix after the last accepted packet
        LEARN_PROTECT: begin
          if ((protect_distance == 16'd0) || (protect_distance >= 16'h8000)) begin
            if ((protect_distance >= 16'h8000) && ((protect_distance + 16'(large_step)) >= 16'h8000)) begin
              protect_start <= protect_start + 16'(large_step);
            end else begin
              protect_start <= protect_start + 16'(size);
            end
          end else begin
            matrix_known <= 1'b1;
            mapping_valid <= 1'b1;
            protect_all <= 1'b0;
            generation <= generation + 2'd1;
            state <= LEARN_IDLE;
          end
        end

        default: begin
          state <= LEARN_IDLE;
        end
      endcase

      // follow the head while the matrix is in force
      if (mapping_valid && (state == LEARN_IDLE) && !learn_valid) begin
        if ((head_distance >= (TRAIL + 16'(large_step))) && (head_distance < 16'h8000)) begin
          base <= base + 16'(large_step);
        end else if ((head_distance >= (TRAIL + 16'(size))) && (head_distance < 16'h8000)) begin
          base <= base + 16'(size);
        end else if ((head_distance < TRAIL) || (head_distance >= 16'h8000)) begin
          base <= base - 16'(size);
        end
        if (window_started && ((window_head - protect_start) > 16'd2048) && ((window_head - protect_start) < 16'h8000)) begin
          protect_all <= 1'b1;
        end
      end
    end
  end

  // Publish the matrix
  assign matrix.valid = mapping_valid;
  assign matrix.generation = generation;
  assign matrix.protect_all = protect_all;
  assign matrix.base = base;
  assign matrix.protect_start = protect_start;
  assign matrix.columns = columns;
  assign matrix.rows = rows;
  assign matrix.size = size;
  assign matrix.size_reciprocal = size_reciprocal;
  assign matrix.column_reciprocal = column_reciprocal;
  assign known_columns = matrix_known ? columns : 5'd0;
  assign known_rows = matrix_known ? rows : 5'd0;

endmodule
