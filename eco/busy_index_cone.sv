// ----------------------------------------------------------------------------
// busy_index_cone.sv: busy table index cone for the database ECO
// ----------------------------------------------------------------------------

// The registers of the tile address have only an inverted output on ASAP7
// scan flops, so the cone takes and gives inverted bits.
module busy_index_cone (
  input  logic [17:0] tile_n,
  output logic [5:0]  index_n
);

  assign index_n = ~fbc_pkg::busy_index(~tile_n);

endmodule
