// ----------------------------------------------------------------------------
// smoke_tb.sv: quick end-to-end check of the fbc top level
// ----------------------------------------------------------------------------

module smoke_tb;

  localparam int          CASES        = 512;
  localparam logic [39:0] PAYLOAD_BASE = 40'h12_3450_0000;
  localparam logic [39:0] HEADER_BASE  = 40'h0A_0000_0100;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  always #0.5 core_clk = ~core_clk;
  always #2.0 reg_clk  = ~reg_clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         pix_valid;
  logic         pix_ready;
  logic [255:0] pix_data;
  logic [17:0]  pix_tile;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  fbc u_fbc (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_tile    (pix_tile),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Test cases
  // --------------------------------------------------------------------------

  logic [255:0] case_pixels  [CASES * 8];
  logic [255:0] case_payload [CASES * 4];
  logic [31:0]  case_result  [CASES];

  int           tiles;
  int           errors;
  int           order [];
  logic [17:0]  address [];

  initial begin
    $readmemh("tests/cases/tile_pixels.hex", case_pixels);
    $readmemh("tests/cases/tile_payload.hex", case_payload);
    $readmemh("tests/cases/tile_result.hex", case_result);
  end

  // --------------------------------------------------------------------------
  // Pixel source
  // --------------------------------------------------------------------------

  int  send_tile;
  int  send_row;
  bit  send_go;
  int  accepted;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pix_valid <= 1'b0;
      send_tile <= 0;
      send_row  <= 0;
      accepted  <= 0;
    end else begin
      if (pix_valid && pix_ready) begin
        accepted <= accepted + 1;
      end
      if (!pix_valid || pix_ready) begin
        if (send_go && send_tile < tiles) begin
          pix_valid <= 1'b1;
          pix_data  <= case_pixels[8 * order[send_tile] + send_row];
          pix_tile  <= address[send_tile];
          if (send_row == 7) begin
            send_row  <= 0;
            send_tile <= send_tile + 1;
          end else begin
            send_row <= send_row + 1;
          end
        end else begin
          pix_valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI slave, always ready, in-order responses
  // --------------------------------------------------------------------------

  logic [7:0]   memory [logic [39:0]];
  logic [50:0]  aw_queue [$];
  logic [288:0] w_queue [$];
  int           b_due [$];
  int           cycle;
  int           beats;

  assign axi_awready = core_rst_n;
  assign axi_wready  = core_rst_n;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_due.delete();
      axi_bvalid <= 1'b0;
      axi_bresp  <= 2'b00;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_queue.push_back({axi_awaddr, axi_awlen, axi_awsize});
      end
      if (axi_wvalid && axi_wready) begin
        w_queue.push_back({axi_wdata, axi_wstrb, axi_wlast});
      end

      // Retire a burst once all its beats are in
      if (aw_queue.size() > 0) begin
        logic [39:0] burst_addr;
        logic [7:0]  burst_len;
        logic [2:0]  burst_size;
        {burst_addr, burst_len, burst_size} = aw_queue[0];
        if (w_queue.size() > int'(burst_len)) begin
          for (int k = 0; k <= int'(burst_len); k++) begin
            logic [255:0] data;
            logic [31:0]  strobe;
            logic         last;
            logic [39:0]  beat_addr;
            {data, strobe, last} = w_queue.pop_front();
            if (last != (k == int'(burst_len))) begin
              $display("ERROR: WLAST wrong at beat %0d of burst at %h", k, burst_addr);
              errors++;
            end
            beat_addr = burst_addr + 40'(k << burst_size);
            for (int j = 0; j < 32; j++) begin
              if (strobe[j]) begin
                memory[{beat_addr[39:5], 5'(j)}] = data[8 * j +: 8];
              end
            end
          end
          void'(aw_queue.pop_front());
          b_due.push_back(cycle + 3);
        end
      end

      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
      end else if (!axi_bvalid && b_due.size() > 0 && b_due[0] <= cycle) begin
        void'(b_due.pop_front());
        axi_bvalid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge reg_clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    do @(posedge reg_clk); while (!reg_ack);
    rdata   = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic reg_set(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_get(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic logic [255:0] memory_word(input logic [39:0] addr, output bit written);
    logic [255:0] word;
    written = 1'b0;
    word    = '0;
    for (int j = 0; j < 32; j++) begin
      if (memory.exists(addr + 40'(j))) begin
        word[8 * j +: 8] = memory[addr + 40'(j)];
        written          = 1'b1;
      end
    end
    return word;
  endfunction

  task automatic check_tile(input int slot);
    int           index;
    logic [17:0]  tile;
    logic [31:0]  expected;
    logic [31:0]  header;
    logic [39:0]  header_addr;
    logic [39:0]  payload_addr;
    int           words;
    bit           written;
    logic [255:0] word;

    index        = order[slot];
    tile         = address[slot];
    expected     = case_result[index] | {tile, 14'd0};
    header_addr  = HEADER_BASE + 40'(tile) * 40'd4;
    payload_addr = PAYLOAD_BASE + 40'(tile) * 40'd128;
    words        = (int'(case_result[index][10:0]) + 255) / 256;

    for (int j = 0; j < 4; j++) begin
      header[8 * j +: 8] = memory.exists(header_addr + 40'(j)) ? memory[header_addr + 40'(j)] : 8'hxx;
    end
    if (header !== expected) begin
      $display("ERROR: tile %0d (case %0d) header %h, expected %h", tile, index, header, expected);
      errors++;
    end

    for (int k = 0; k < 4; k++) begin
      word = memory_word(payload_addr + 40'(32 * k), written);
      if (k < words) begin
        if (!written || word !== case_payload[4 * index + k]) begin
          $display("ERROR: tile %0d (case %0d) word %0d %h, expected %h", tile, index, k, word,
                   case_payload[4 * index + k]);
          errors++;
        end
      end else if (written) begin
        $display("ERROR: tile %0d (case %0d) word %0d written past the length", tile, index, k);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          passes;
    int          raws;
    int          limit;

    errors    = 0;
    cycle     = 0;
    send_go   = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    tiles     = 48;
    void'($value$plusargs("tiles=%d", tiles));

    // Cases 0..15 first, then library tiles. The last three tiles share
    // tile[5:0] and the last two share their address, so the later one must
    // be the one left in memory.
    order   = new[tiles];
    address = new[tiles];
    for (int i = 0; i < tiles; i++) begin
      order[i]   = (i < 16) ? i : 16 + ((i - 16) * 7) % (CASES - 16);
      address[i] = 18'(1000 + 65 * i);
    end
    if (tiles >= 3) begin
      for (int i = tiles - 3; i < tiles; i++) begin
        address[i] = 18'(200000 + 64 * i + 5);
      end
      address[tiles - 1] = address[tiles - 2];
    end

    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    repeat (10) @(posedge reg_clk);

    // Program and enable
    reg_set(8'h08, PAYLOAD_BASE[31:0]);
    reg_set(8'h0C, {24'd0, PAYLOAD_BASE[39:32]});
    reg_set(8'h10, HEADER_BASE[31:0]);
    reg_set(8'h14, {24'd0, HEADER_BASE[39:32]});
    reg_get(8'h08, value);
    if (value != PAYLOAD_BASE[31:0]) begin
      $display("ERROR: PAYLOAD_BASE_LO read %h", value);
      errors++;
    end
    reg_set(8'h00, 32'd1);
    send_go = 1'b1;

    // Wait for every tile, then for idle
    limit = 2000 + tiles * 200;
    while (send_tile < tiles && cycle < limit) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    value = 0;
    while (value[0] == 1'b0 && cycle < limit) begin
      reg_get(8'h04, value);
    end
    if (value[0] == 1'b0) begin
      $display("ERROR: STATUS.IDLE never set (%0d of %0d tiles sent)", send_tile, tiles);
      errors++;
    end

    // Memory image
    for (int i = 0; i < tiles; i++) begin
      bit later;
      later = 1'b0;
      for (int j = i + 1; j < tiles; j++) begin
        later |= address[j] == address[i];
      end
      if (!later) begin
        check_tile(i);
      end
    end

    // Counters
    passes = 0;
    raws   = 0;
    for (int i = 0; i < tiles; i++) begin
      passes += int'(case_result[order[i]][13:11]) + 1;
      raws   += (case_result[order[i]][13:11] == 3'd5) ? 1 : 0;
    end
    reg_get(8'h18, value);
    if (value != 32'(passes)) begin
      $display("ERROR: PASS_COUNT %0d, expected %0d", value, passes);
      errors++;
    end
    reg_get(8'h1C, value);
    if (value != 32'(raws)) begin
      $display("ERROR: RAW_COUNT %0d, expected %0d", value, raws);
      errors++;
    end
    reg_get(8'h20, value);
    if (value != 32'd0) begin
      $display("ERROR: ERROR_COUNT %0d", value);
      errors++;
    end

    $display("smoke: %0d tiles, %0d passes, %0d raw, %0d cycles", tiles, passes, raws, cycle);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
