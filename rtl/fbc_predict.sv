// ----------------------------------------------------------------------------
// fbc_predict.sv: E3 median edge prediction and residual mapping
// ----------------------------------------------------------------------------

module fbc_predict (
  input  logic                 clk,
  input  logic                 first_row,
  input  logic                 raw,
  input  logic [3:0][7:0][9:0] plane,
  output logic [3:0][7:0][9:0] code
);

  logic [3:0][7:0][9:0] code_next;

  // Ripple arithmetic
  // The carry chains are written out because the prefix adders that '-'
  // infers take twice the cells, and E3 has the slack for a ripple.
  function automatic logic [9:0] difference(input logic [9:0] a, input logic [9:0] b);
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < 10; k++) begin
      difference[k] = a[k] ^ !b[k] ^ carry;
      carry         = (a[k] & !b[k]) | (carry & (a[k] ^ !b[k]));
    end
  endfunction

  // Signed a <= b, as the carry out of b - a with the sign bits swapped
  function automatic logic at_most(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] left;
    logic [9:0] right;
    logic       carry;
    left  = {!b[9], b[8:0]};
    right = {!a[9], a[8:0]};
    carry = 1'b1;
    for (int k = 0; k < 10; k++) begin
      carry = (left[k] & !right[k]) | (carry & (left[k] ^ !right[k]));
    end
    return carry;
  endfunction

  // Per plane prediction
  // The predictor works on differences: with a (left), b (above) and d
  // (upper left), a - d is the vertical difference of the left neighbour and
  // b - d is the horizontal difference kept from the row above, so only the
  // compare of a with b needs its own carry chain.
  for (genvar k = 0; k < 4; k++) begin : gen_plane
    localparam int WIDTH = (k == 1 || k == 2) ? 10 : 9;

    logic [WIDTH-1:0] value      [8];
    logic [WIDTH-1:0] horizontal [8];
    logic [WIDTH-1:0] vertical   [8];
    logic [WIDTH-1:0] above      [8];
    logic [WIDTH-1:0] above_step [8];

    for (genvar c = 0; c < 8; c++) begin : gen_pixel
      logic [WIDTH-1:0] residual;

      assign value[c]    = plane[k][c][WIDTH-1:0];
      assign vertical[c] = WIDTH'(difference(10'($signed(value[c])), 10'($signed(above[c]))));

      if (c == 0) begin : gen_edge
        assign horizontal[c] = value[c];
        assign residual      = first_row ? value[c] : vertical[c];
      end else begin : gen_inner
        logic [WIDTH-1:0] gradient;
        logic             a_le_d;
        logic             a_ge_d;
        logic             b_le_d;
        logic             b_ge_d;
        logic             a_le_b;

        assign horizontal[c] = WIDTH'(difference(10'($signed(value[c])), 10'($signed(value[c-1]))));
        assign gradient      = WIDTH'(difference(10'($signed(horizontal[c])), 10'($signed(above_step[c]))));

        assign a_le_d = vertical[c-1][WIDTH-1] || (vertical[c-1] == '0);
        assign a_ge_d = !vertical[c-1][WIDTH-1];
        assign b_le_d = above_step[c][WIDTH-1] || (above_step[c] == '0);
        assign b_ge_d = !above_step[c][WIDTH-1];
        assign a_le_b = at_most(10'($signed(value[c-1])), 10'($signed(above[c])));

        always_comb begin
          if (first_row) begin
            residual = horizontal[c];
          end else if (a_le_d && b_le_d) begin
            residual = a_le_b ? horizontal[c] : vertical[c];
          end else if (a_ge_d && b_ge_d) begin
            residual = a_le_b ? vertical[c] : horizontal[c];
          end else begin
            residual = gradient;
          end
        end
      end

      // Signed to unsigned fold
      logic [WIDTH-1:0] folded;

      assign folded = {residual[WIDTH-2:0], 1'b0} ^ {WIDTH{residual[WIDTH-1]}};

      // Raw rows
      // Group g takes pixel g's sixteen raw bits: the width field carries
      // R and the four 3-bit fields carry G, B and A, which gives the raw
      // layout once the packer forces a width of 3.
      localparam int GROUP = 2*k + c/4;
      localparam int SLICE = c % 4;

      logic [9:0] raw_code;

      if (SLICE == 0) begin : gen_raw_head
        assign raw_code = {3'b000, plane[0][GROUP][3:0], plane[1][GROUP][2:0]};
      end else if (SLICE == 1) begin : gen_raw_green
        assign raw_code = {7'd0, plane[2][GROUP][1:0], plane[1][GROUP][3]};
      end else if (SLICE == 2) begin : gen_raw_blue
        assign raw_code = {7'd0, plane[3][GROUP][0], plane[2][GROUP][3:2]};
      end else begin : gen_raw_alpha
        assign raw_code = {7'd0, plane[3][GROUP][3:1]};
      end

      assign code_next[k][c] = raw ? raw_code : 10'(folded);
    end

    // Row above
    always_ff @(posedge clk) begin
      above      <= value;
      above_step <= horizontal;
    end
  end

  always_ff @(posedge clk) begin
    code <= code_next;
  end

endmodule
