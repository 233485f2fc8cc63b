// ----------------------------------------------------------------------------
// fbc_tb_axi_slave.sv: AXI4 write responder with stalls and errors
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fbc_tb_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] seed,
  input  int          aw_stall_percent,
  input  int          w_stall_percent,
  input  int          b_delay_max,
  input  int          error_percent,
  input  logic        awvalid,
  output logic        awready,
  input  logic        wvalid,
  output logic        wready,
  input  logic        wlast,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp
);

  logic [31:0] random_state   = 32'h1;
  int          address_count  = 0;
  int          last_count     = 0;
  int          response_count = 0;
  int          delay          = 0;

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bresp   = 2'b00;
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Responses follow address order, one ID
  always @(posedge clk or negedge rst_n) begin
    int addresses;
    int lasts;
    int responses;
    int complete;

    if (!rst_n) begin
      awready        <= 1'b0;
      wready         <= 1'b0;
      bvalid         <= 1'b0;
      bresp          <= 2'b00;
      address_count  <= 0;
      last_count     <= 0;
      response_count <= 0;
      delay          <= 0;
      random_state   = seed | 32'h1;
    end else begin
      addresses = address_count + ((awvalid && awready) ? 1 : 0);
      lasts     = last_count + ((wvalid && wready && wlast) ? 1 : 0);
      responses = response_count + ((bvalid && bready) ? 1 : 0);
      complete  = (addresses < lasts) ? addresses : lasts;

      address_count  <= addresses;
      last_count     <= lasts;
      response_count <= responses;

      awready <= !chance(aw_stall_percent);
      wready  <= !chance(w_stall_percent);

      // Next response once its burst is complete
      if (!bvalid || bready) begin
        if (complete > responses && delay == 0) begin
          bvalid <= 1'b1;
          if (chance(error_percent)) begin
            bresp <= ((next_random() & 32'h1) != 0) ? 2'b10 : 2'b11;
          end else begin
            bresp <= 2'b00;
          end
          delay <= (b_delay_max > 0) ? int'(next_random() % (b_delay_max + 1)) : 0;
        end else begin
          bvalid <= 1'b0;
          bresp  <= 2'b00;
          if (complete > responses && delay > 0) begin
            delay <= delay - 1;
          end
        end
      end
    end
  end

endmodule
