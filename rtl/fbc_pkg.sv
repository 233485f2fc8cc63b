// ----------------------------------------------------------------------------
// fbc_pkg.sv: shared sizes and register offsets
// ----------------------------------------------------------------------------

package fbc_pkg;

  // Slots in each slot buffer
  localparam int SLOTS = 16;

  // Register offsets, word index of reg_addr[7:2]
  localparam logic [5:0] REG_CTRL            = 6'h00;
  localparam logic [5:0] REG_STATUS          = 6'h01;
  localparam logic [5:0] REG_PAYLOAD_BASE_LO = 6'h02;
  localparam logic [5:0] REG_PAYLOAD_BASE_HI = 6'h03;
  localparam logic [5:0] REG_HEADER_BASE_LO  = 6'h04;
  localparam logic [5:0] REG_HEADER_BASE_HI  = 6'h05;
  localparam logic [5:0] REG_PASS_COUNT      = 6'h06;
  localparam logic [5:0] REG_RAW_COUNT       = 6'h07;
  localparam logic [5:0] REG_ERROR_COUNT     = 6'h08;

  // Counter select of the snapshot port
  localparam logic [1:0] COUNT_PASS  = 2'd0;
  localparam logic [1:0] COUNT_RAW   = 2'd1;
  localparam logic [1:0] COUNT_ERROR = 2'd2;

  // Busy table index. Three times the sum of the upper fields is added to
  // the low field, so that no power-of-two stride between tiles maps a
  // slice's tiles onto a few entries.
  function automatic logic [5:0] busy_index(logic [17:0] tile);
    return tile[5:0] + 6'd3 * (tile[11:6] + tile[17:12]);
  endfunction

endpackage
