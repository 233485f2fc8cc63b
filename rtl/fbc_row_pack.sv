// ----------------------------------------------------------------------------
// fbc_row_pack.sv: E5 merge of eight groups into two halves
// ----------------------------------------------------------------------------

module fbc_row_pack (
  input  logic             clk,
  input  logic [7:0][43:0] group,
  input  logic [7:0][3:0]  width,
  output logic [167:0]     lower_half,
  output logic [167:0]     upper_half,
  output logic [5:0]       next_lower_size,
  output logic [6:0]       row_size
);

  // Width sums for the shifter amounts
  logic [4:0] pair_width [4];
  logic [5:0] half_width [2];

  for (genvar p = 0; p < 4; p++) begin : gen_pair_width
    assign pair_width[p] = {1'b0, width[2*p]} + {1'b0, width[2*p+1]};
  end

  assign half_width[0] = {1'b0, pair_width[0]} + {1'b0, pair_width[1]};
  assign half_width[1] = {1'b0, pair_width[2]} + {1'b0, pair_width[3]};

  // Group pairs
  // Group sizes are 1 + w nibbles, so every offset in the row is a whole
  // number of nibbles.
  logic [87:0] pair [4];

  for (genvar p = 0; p < 4; p++) begin : gen_pair
    logic [87:0] odd_placed;

    fbc_nibble_shift #(
      .IN_NIBBLES  (12),
      .OUT_NIBBLES (22),
      .AMOUNT_BITS (4)
    ) u_pair_shift (
      .data    ({group[2*p+1], 4'h0}),
      .amount  (width[2*p]),
      .shifted (odd_placed)
    );

    assign pair[p] = odd_placed | {44'd0, group[2*p]};
  end

  // Pairs of pairs
  logic [167:0] lower_next;
  logic [167:0] upper_next;
  logic [167:0] lower_placed;
  logic [167:0] upper_placed;

  fbc_nibble_shift #(
    .IN_NIBBLES  (24),
    .OUT_NIBBLES (42),
    .AMOUNT_BITS (5)
  ) u_lower_shift (
    .data    ({pair[1], 8'h00}),
    .amount  (pair_width[0]),
    .shifted (lower_placed)
  );

  fbc_nibble_shift #(
    .IN_NIBBLES  (24),
    .OUT_NIBBLES (42),
    .AMOUNT_BITS (5)
  ) u_upper_shift (
    .data    ({pair[3], 8'h00}),
    .amount  (pair_width[2]),
    .shifted (upper_placed)
  );

  // Row size as one sum of the eight widths, apart from the shifter amounts
  // so that it avoids their buffered fanout
  logic [6:0] row_size_next;

  assign row_size_next = 7'd8 + 7'(width[0]) + 7'(width[1]) + 7'(width[2]) + 7'(width[3])
                       + 7'(width[4]) + 7'(width[5]) + 7'(width[6]) + 7'(width[7]);

  // Size of groups 0 to 3 for the aligner, a cycle ahead
  assign next_lower_size = 6'd4 + half_width[0];

  assign lower_next = lower_placed | {80'd0, pair[0]};
  assign upper_next = upper_placed | {80'd0, pair[2]};

  always_ff @(posedge clk) begin
    lower_half <= lower_next;
    upper_half <= upper_next;
    row_size   <= row_size_next;
  end

endmodule
