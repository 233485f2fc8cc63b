// ----------------------------------------------------------------------------
// fbc_slot_align.sv: E6 row alignment, tile size and slot words
// ----------------------------------------------------------------------------

module fbc_slot_align (
  input  logic         clk,
  input  logic         entry_clk,
  input  logic         row_clk,
  input  logic         rst,
  input  logic         advance,
  input  logic         valid,
  input  logic         first,
  input  logic         last,
  input  logic         ctx,
  input  logic         next_first,
  input  logic [5:0]   next_lower_size,
  input  logic [167:0] lower_half,
  input  logic [167:0] upper_half,
  input  logic [6:0]   row_size,
  output logic [1:0]   push_count,
  output logic [1:0]   push_index,
  output logic [255:0] push_word0,
  output logic [255:0] push_word1,
  output logic [79:0]  push_word2,
  output logic         over,
  output logic         done_valid,
  output logic         done_ctx,
  output logic         done_fit,
  output logic [10:0]  done_length
);

  // Running size in nibbles
  logic [9:0]   total;
  logic [9:0]   total_before;
  logic [9:0]   total_after;
  logic [5:0]   offset;
  logic [7:0]   offset_after;
  logic [6:0]   upper_offset;
  logic         row_over;
  logic [1:0]   completed;
  logic         flush;

  assign total_after  = total_before + {3'd0, row_size};
  assign offset       = total_before[5:0];
  assign offset_after = {2'b00, offset} + {1'b0, row_size};
  assign row_over     = (total_after > 10'd256);

  // Start of the row behind, registered as it enters E6, so that the
  // shifters see their amounts straight from flops. The entry clock runs
  // when a row moves into E6, the row clock when the row at E6 moves on.
  logic [9:0] next_before;

  always_comb begin
    if (next_first) begin
      next_before = 10'd0;
    end else if (valid) begin
      next_before = total_after;
    end else begin
      next_before = total;
    end
  end

  always_ff @(posedge entry_clk) begin
    total_before <= next_before;
    upper_offset <= {1'b0, next_before[5:0]} + {1'b0, next_lower_size};
  end

  // Words completed by the row
  assign completed = offset_after[7:6];
  assign flush     = last && (offset_after[5:0] != 6'd0);

  // Words of a pass that has passed 1,024 bits are never stored, so none is
  // pushed. This also keeps every pushed word at or below word 3.
  assign push_count = (!valid || row_over) ? 2'd0 : completed + {1'b0, flush};
  assign push_index = total_before[7:6];

  // Alignment window of 148 nibbles
  logic [591:0] lower_placed;
  logic [591:0] upper_placed;
  logic [591:0] window;
  logic [255:0] pending;
  logic [255:0] pending_next;

  fbc_nibble_shift #(
    .IN_NIBBLES  (42),
    .OUT_NIBBLES (148),
    .AMOUNT_BITS (6)
  ) u_lower_shift (
    .data    (lower_half),
    .amount  (offset),
    .shifted (lower_placed)
  );

  fbc_nibble_shift #(
    .IN_NIBBLES  (42),
    .OUT_NIBBLES (148),
    .AMOUNT_BITS (7)
  ) u_upper_shift (
    .data    (upper_half),
    .amount  (upper_offset),
    .shifted (upper_placed)
  );

  assign window     = lower_placed | upper_placed;
  assign push_word0 = window[255:0] | (first ? 256'd0 : pending);
  assign push_word1 = window[511:256];
  assign push_word2 = window[591:512];

  always_comb begin
    case (completed)
      2'd0:    pending_next = push_word0;
      2'd1:    pending_next = push_word1;
      default: pending_next = {176'd0, push_word2};
    endcase
  end

  // Pass state
  always_ff @(posedge row_clk) begin
    total   <= total_after;
    pending <= pending_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      over <= 1'b0;
    end else if (advance && valid) begin
      over <= row_over;
    end
  end

  // Size decision
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= advance && valid && last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid && last) begin
      done_ctx    <= ctx;
      done_fit    <= !row_over;
      done_length <= {total_after[8:0], 2'b00};
    end
  end

endmodule
