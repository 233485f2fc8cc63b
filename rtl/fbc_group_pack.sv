// ----------------------------------------------------------------------------
// fbc_group_pack.sv: E4 group widths and packing within each group
// ----------------------------------------------------------------------------

module fbc_group_pack (
  input  logic                 clk,
  input  logic                 raw,
  input  logic [3:0][7:0][9:0] code,
  output logic [7:0][43:0]     group,
  output logic [7:0][3:0]      width,
  output logic                 short_row
);

  logic [7:0][43:0] group_next;
  logic [7:0][3:0]  width_next;

  for (genvar g = 0; g < 8; g++) begin : gen_group
    localparam int PLANE    = g / 2;
    localparam int FIRST    = 4 * (g % 2);
    localparam int MAXIMUM  = (PLANE == 1 || PLANE == 2) ? 10 : 9;

    logic [MAXIMUM-1:0] merged;
    logic [3:0]         length;
    logic [MAXIMUM:1]   select;
    logic [39:0]        packed_codes;

    assign merged = code[PLANE][FIRST][MAXIMUM-1:0] | code[PLANE][FIRST+1][MAXIMUM-1:0]
                  | code[PLANE][FIRST+2][MAXIMUM-1:0] | code[PLANE][FIRST+3][MAXIMUM-1:0];

    // Bit length of the largest code
    always_comb begin
      length = 4'd0;
      for (int b = 0; b < MAXIMUM; b++) begin
        if (merged[b]) begin
          length = 4'(b + 1);
        end
      end
    end

    assign width_next[g] = raw ? 4'd3 : length;

    for (genvar w = 1; w <= MAXIMUM; w++) begin : gen_select
      assign select[w] = (width_next[g] == 4'(w));
    end

    // Codes at i * w
    always_comb begin
      packed_codes = '0;
      for (int w = 1; w <= MAXIMUM; w++) begin
        for (int i = 0; i < 4; i++) begin
          for (int b = 0; b < w; b++) begin
            packed_codes[i*w + b] = packed_codes[i*w + b] | (select[w] & code[PLANE][FIRST+i][b]);
          end
        end
      end
    end

    // Width field, or R of the pixel in a raw row
    logic [3:0] field;

    assign field = raw ? code[PLANE][FIRST][6:3] : length;

    assign group_next[g] = {packed_codes, field};
  end

  // A row is 32 + 4 * (sum of widths) bits, so widths summing to 56 or
  // less give at most 256 bits and complete at most one word.
  logic [6:0] width_sum;
  logic       short_row_next;

  assign width_sum = 7'(width_next[0]) + 7'(width_next[1]) + 7'(width_next[2]) + 7'(width_next[3])
                   + 7'(width_next[4]) + 7'(width_next[5]) + 7'(width_next[6]) + 7'(width_next[7]);

  assign short_row_next = (width_sum <= 7'd56);

  always_ff @(posedge clk) begin
    group <= group_next;
    width <= width_next;
    short_row <= short_row_next;
  end

endmodule
