// ----------------------------------------------------------------------------
// fbc_nibble_shift.sv: left log shifter in steps of one nibble
// ----------------------------------------------------------------------------

module fbc_nibble_shift #(
  parameter int IN_NIBBLES  = 11,
  parameter int OUT_NIBBLES = 22,
  parameter int AMOUNT_BITS = 4
) (
  input  logic [4*IN_NIBBLES-1:0]  data,
  input  logic [AMOUNT_BITS-1:0]   amount,
  output logic [4*OUT_NIBBLES-1:0] shifted
);

  logic [4*OUT_NIBBLES-1:0] stage [AMOUNT_BITS+1];

  assign stage[0] = (4*OUT_NIBBLES)'(data);

  // One mux level per amount bit, least significant first so that an amount
  // from a late adder can arrive bit by bit.
  for (genvar k = 0; k < AMOUNT_BITS; k++) begin : gen_stage
    assign stage[k+1] = amount[k] ? (stage[k] << (4 << k)) : stage[k];
  end

  assign shifted = stage[AMOUNT_BITS];

endmodule
