// ----------------------------------------------------------------------------
// fbc_quantize.sv: E1 rounding quantizer and raw truncation
// ----------------------------------------------------------------------------

module fbc_quantize (
  input  logic         clk,
  input  logic [2:0]   q,
  input  logic [255:0] row,
  output logic [255:0] level
);

  // Step control
  // The raw store (q = 5) truncates to the top nibble, so it shifts by 4
  // without the rounding bit.
  logic       raw;
  logic [4:0] shift;
  logic [4:1] round;

  assign raw = (q == 3'd5);

  for (genvar s = 0; s < 5; s++) begin : gen_shift
    assign shift[s] = (q == 3'(s)) || (raw && s == 4);
  end

  for (genvar s = 1; s < 5; s++) begin : gen_round
    assign round[s] = (q == 3'(s));
  end

  // Per channel rounding and saturation
  // (v + 2^(q-1)) >> q is v >> q plus bit q-1 of v, and it only passes the
  // top code when v >> q is already all ones, so that case keeps v >> q.
  logic [255:0] level_next;

  for (genvar i = 0; i < 32; i++) begin : gen_channel
    logic [7:0] value;
    logic [7:0] shifted;
    logic       round_bit;
    logic [4:1] top_ones;
    logic       saturate;

    assign value = row[8*i +: 8];

    always_comb begin
      shifted   = '0;
      round_bit = 1'b0;
      for (int s = 0; s < 5; s++) begin
        shifted = shifted | ({8{shift[s]}} & (value >> s));
      end
      for (int s = 1; s < 5; s++) begin
        round_bit = round_bit | (round[s] & value[s-1]);
      end
    end

    // Bits q and up of v all ones
    assign top_ones[4] = &value[7:4];
    assign top_ones[3] = top_ones[4] & value[3];
    assign top_ones[2] = top_ones[3] & value[2];
    assign top_ones[1] = top_ones[2] & value[1];

    assign saturate = |(round & top_ones);

    // Incrementer as an AND chain
    logic [7:0] carry;

    assign carry[0] = round_bit && !saturate;
    for (genvar b = 1; b < 8; b++) begin : gen_carry
      assign carry[b] = carry[b-1] & shifted[b-1];
    end

    assign level_next[8*i +: 8] = shifted ^ carry;
  end

  always_ff @(posedge clk) begin
    level <= level_next;
  end

endmodule
