// ----------------------------------------------------------------------------
// fbc_transform.sv: E2 YCoCg-R transform of one row
// ----------------------------------------------------------------------------

module fbc_transform (
  input  logic                 clk,
  input  logic                 raw,
  input  logic [255:0]         level,
  output logic [3:0][7:0][9:0] plane
);

  // Planes k = 0..3 are Y, Co, Cg and A, each value held as 10-bit two's
  // complement. In a raw row the planes carry R, G, B and A unchanged.
  logic [3:0][7:0][9:0] plane_next;

  for (genvar c = 0; c < 8; c++) begin : gen_pixel
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    logic [7:0] alpha;
    logic [7:0] half_sum;
    logic [9:0] co;
    logic [9:0] cg;
    logic [8:0] luma_twice;
    logic [7:0] luma;

    assign red   = level[32*c +: 8];
    assign green = level[32*c + 8 +: 8];
    assign blue  = level[32*c + 16 +: 8];
    assign alpha = level[32*c + 24 +: 8];

    // t = (R + B) >> 1, then Cg = G - t and Y = (G + t) >> 1
    assign half_sum   = {1'b0, red[7:1]} + {1'b0, blue[7:1]} + {7'd0, red[0] & blue[0]};
    assign co         = {2'b00, red} - {2'b00, blue};
    assign cg         = {2'b00, green} - {2'b00, half_sum};
    assign luma_twice = {1'b0, green} + {1'b0, half_sum};
    assign luma       = 8'(luma_twice >> 1);

    assign plane_next[0][c] = raw ? {2'b00, red} : {2'b00, luma};
    assign plane_next[1][c] = raw ? {2'b00, green} : co;
    assign plane_next[2][c] = raw ? {2'b00, blue} : cg;
    assign plane_next[3][c] = {2'b00, alpha};
  end

  always_ff @(posedge clk) begin
    plane <= plane_next;
  end

endmodule
