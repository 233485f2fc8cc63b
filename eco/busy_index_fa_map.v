// ----------------------------------------------------------------------------
// busy_index_fa_map.v: full adders of the index cone on FAx1
// ----------------------------------------------------------------------------

(* techmap_celltype = "$fa" *)
module _tech_fa (A, B, C, X, Y);
  parameter WIDTH = 1;
  parameter _TECHMAP_CONSTVAL_A_ = WIDTH'bx;
  parameter _TECHMAP_CONSTVAL_B_ = WIDTH'bx;
  parameter _TECHMAP_CONSTVAL_C_ = WIDTH'bx;

  (* force_downto *) input  [WIDTH-1:0] A, B, C;
  (* force_downto *) output [WIDTH-1:0] X, Y;

  wire [WIDTH-1:0] carry_n;
  wire [WIDTH-1:0] sum_n;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit_slice
      // A constant input leaves a half adder, which the gate mapping takes
      if (_TECHMAP_CONSTVAL_A_[i] === 1'b0) begin : half_bc
        assign X[i] = B[i] & C[i];
        assign Y[i] = B[i] ^ C[i];
      end else if (_TECHMAP_CONSTVAL_B_[i] === 1'b0) begin : half_ac
        assign X[i] = A[i] & C[i];
        assign Y[i] = A[i] ^ C[i];
      end else if (_TECHMAP_CONSTVAL_C_[i] === 1'b0) begin : half_ab
        assign X[i] = A[i] & B[i];
        assign Y[i] = A[i] ^ B[i];
      end else begin : full
        // FAx1 gives the inverted carry and sum
        FAx1_ASAP7_75t_SL cell (
          .A   (A[i]),
          .B   (B[i]),
          .CI  (C[i]),
          .CON (carry_n[i]),
          .SN  (sum_n[i])
        );
        assign X[i] = ~carry_n[i];
        assign Y[i] = ~sum_n[i];
      end
    end
  endgenerate
endmodule
