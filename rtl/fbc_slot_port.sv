// ----------------------------------------------------------------------------
// fbc_slot_port.sv: slot buffer arbiter for engines and AXI reader
// ----------------------------------------------------------------------------

module fbc_slot_port #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Engine word writes
  input  logic [NUM_ENGINES-1:0]        word_req,
  input  logic [NUM_ENGINES-1:0][5:0]   word_addr,
  input  logic [NUM_ENGINES-1:0][255:0] word_data,
  output logic [NUM_ENGINES-1:0]        word_gnt,

  // AXI reader
  input  logic                          rd_req,
  input  logic [5:0]                    rd_addr,
  output logic                          rd_gnt,
  output logic [255:0]                  rd_data,

  // Slot buffer
  output logic                          sram_ce,
  output logic                          sram_we,
  output logic [5:0]                    sram_addr,
  output logic [255:0]                  sram_wdata,
  input  logic [255:0]                  sram_rdata
);

  localparam int REQUESTERS = NUM_ENGINES + 1;

  // --------------------------------------------------------------------------
  // Round robin, AXI reader last in the ring
  // --------------------------------------------------------------------------

  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:0] pointer;
  logic                  found;

  assign request = {rd_req, word_req};

  // The grant reaches the engine's queue pop in the same cycle, so it is
  // built flat. A request wins when no requester between the pointer and
  // itself asks, and with a one-hot pointer some request always wins.
  logic [REQUESTERS-1:0] ahead;

  always_comb begin
    grant = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int p = 0; p < REQUESTERS; p++) begin
        ahead = '0;
        for (int j = 0; j < REQUESTERS - 1; j++) begin
          if (j < (r - p - 1 + 2 * REQUESTERS) % REQUESTERS) begin
            ahead[(p + 1 + j) % REQUESTERS] = 1'b1;
          end
        end
        if (pointer[p] & request[r] & ~(|(request & ahead))) begin
          grant[r] = 1'b1;
        end
      end
    end
  end

  assign found = |request;

  assign word_gnt = grant[NUM_ENGINES-1:0];
  assign rd_gnt   = grant[NUM_ENGINES];

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= REQUESTERS'(1) << NUM_ENGINES;
    end else if (found) begin
      pointer <= grant;
    end
  end

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------

  logic [5:0]   addr_next;
  logic [255:0] data_next;

  always_comb begin
    addr_next = rd_gnt ? rd_addr : 6'd0;
    data_next = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (word_gnt[e]) begin
        addr_next = addr_next | word_addr[e];
        data_next = data_next | word_data[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= found;
      sram_we <= |word_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      sram_addr <= addr_next;
    end
  end

  logic wdata_clk;

  fbc_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (|word_gnt),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= data_next;
  end

  // Read data comes straight from the macro, two cycles after rd_gnt
  assign rd_data = sram_rdata;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  one_grant: assert property (@(posedge clk) disable iff (rst)
    $onehot0(grant));

  pointer_one_hot: assert property (@(posedge clk) disable iff (rst)
    $onehot(pointer));

  grant_on_request: assert property (@(posedge clk) disable iff (rst)
    found |-> grant != '0);

  grant_only_requests: assert property (@(posedge clk) disable iff (rst)
    (grant & ~request) == '0);

endmodule
