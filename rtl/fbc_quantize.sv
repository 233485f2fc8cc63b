// ----------------------------------------------------------------------------
// fbc_quantize.sv: E1 rounding quantizer and raw truncation
// ----------------------------------------------------------------------------

module fbc_quantize (
  input  logic         clk,
  input  logic         load,
  input  logic [2:0]   q,
  input  logic [255:0] row,
  output logic [255:0] level
);

  // Step control
  // The raw store (q = 5) truncates to the top nibble, so it shifts by 4
  // without the rounding constant.
  logic       raw;
  logic [2:0] shift;
  logic [7:0] round;
  logic [7:0] ceiling;

  assign raw     = (q == 3'd5);
  assign shift   = raw ? 3'd4 : q;
  assign round   = (raw || q == 3'd0) ? 8'd0 : (8'd1 << (q - 3'd1));
  assign ceiling = 8'hff >> shift;

  // Per channel rounding and saturation
  logic [255:0] level_next;

  for (genvar i = 0; i < 32; i++) begin : gen_channel
    logic [8:0] sum;

    assign sum = {1'b0, row[8*i +: 8]} + {1'b0, round};
    assign level_next[8*i +: 8] = sum[8] ? ceiling : (sum[7:0] >> shift);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      level <= level_next;
    end
  end

endmodule
