// ----------------------------------------------------------------------------
// fbc.sv: Balalaika-FBC framebuffer compressor top level
// ----------------------------------------------------------------------------

module fbc #(
  parameter int NUM_ENGINES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Pixel stream
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [255:0] pix_data,
  input  logic [17:0]  pix_tile,

  // AXI write
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Test
  // scan_mode and scan_in are connected by scan insertion
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int E = NUM_ENGINES;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic core_rst;
  logic reg_rst;

  fbc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  fbc_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign reg_rst  = ~reg_rst_n_sync;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------

  // Tile writer and tile buffers
  logic [E-1:0]          tb_we;
  logic [E-1:0][5:0]     tb_wr_addr;
  logic [E-1:0][255:0]   tb_wr_data;
  logic [E-1:0]          tb_write_next;
  logic [E-1:0]          tb_rd_en;
  logic [E-1:0][5:0]     tb_rd_addr;
  logic [E-1:0][255:0]   tb_rd_data;
  logic [E-1:0]          tile_valid;
  logic [2:0]            tile_place;
  logic [17:0]           tile_addr;
  logic [E-1:0]          place_free;
  logic [E-1:0][2:0]     place_free_idx;
  logic                  tile_accept;
  logic                  writer_busy;

  // Slot allocation and commits
  logic [E-1:0]          slot_req;
  logic [E-1:0]          slot_gnt;
  logic                  slot_gnt_buf;
  logic [3:0]            slot_gnt_idx;
  logic [E-1:0]          commit_valid;
  logic [E-1:0]          commit_ready;
  logic [E-1:0][31:0]    commit_header;
  logic [E-1:0]          commit_buf;
  logic [E-1:0][3:0]     commit_slot;
  logic [E-1:0]          pass_start;
  logic [E-1:0]          raw_store;
  logic [E-1:0]          engine_busy;

  // Slot words
  logic [E-1:0][1:0]     word_req;
  logic [E-1:0][1:0]     word_gnt;
  logic [E-1:0][5:0]     word_addr;
  logic [E-1:0][255:0]   word_data;
  logic [1:0][E-1:0]     port_word_req;
  logic [1:0][E-1:0]     port_word_gnt;

  // Slot buffer reads and release
  logic [1:0]            rd_req;
  logic [5:0]            rd_addr;
  logic [1:0]            rd_gnt;
  logic [1:0][255:0]     rd_data;
  logic                  free_valid;
  logic                  free_buf;
  logic [3:0]            free_slot;

  // Commit queue, header queue, events
  logic                  cq_valid;
  logic                  cq_ready;
  logic [31:0]           cq_header;
  logic                  cq_buf;
  logic [3:0]            cq_slot;
  logic                  hq_ce;
  logic                  hq_we;
  logic [7:0]            hq_addr;
  logic [31:0]           hq_wdata;
  logic [31:0]           hq_rdata;
  logic                  error_valid;
  logic                  done_valid;
  logic [5:0]            done_index;

  // Core state for the register port
  logic                  accept_enable;
  logic [39:7]           payload_base;
  logic [39:2]           header_base;
  logic                  core_idle;
  logic                  snap_req;
  logic [1:0]            snap_sel;
  logic                  snap_ack;
  logic [31:0]           snap_data;
  logic                  core_ready;

  // --------------------------------------------------------------------------
  // Block clock gate
  // --------------------------------------------------------------------------

  // Every core flop is behind the block gate except the reset and crossing
  // synchronizers, the snapshot responder's flags, WLAST and the gate's own
  // two registers, which stay on core_clk.
  logic                  core_gclk;
  logic                  block_enable;
  logic                  block_reset_q;
  logic                  block_active_q;
  logic                  block_active_next;
  logic                  enable_change;
  logic                  request_change;
  logic                  writer_active;
  logic [E-1:0]          engine_active;
  logic                  pass_active;
  logic                  axi_active;
  logic                  reg_core_active;

  // The reset term is sampled by a flop of its own, so that an assertion
  // near an edge cannot resolve late in the gate's latch and send a runt pulse
  // down the tree.
  always_ff @(posedge core_clk) begin
    block_reset_q <= core_rst;
  end

  // Wake terms
  assign request_change = snap_req & core_ready & ~snap_ack;

  // Activity terms
  assign engine_active = engine_busy;

  // Gathered terms
  assign block_active_next = block_reset_q
                           | pix_valid
                           | enable_change
                           | request_change
                           | writer_active
                           | (|engine_active)
                           | pass_active
                           | axi_active
                           | reg_core_active;

  always_ff @(posedge core_clk) begin
    block_active_q <= block_active_next;
  end

  // No settle count. A flop that still changes after its unit falls idle does
  // so at the next edge, which the gathered register keeps open.
  assign block_enable = block_reset_q
                      | block_active_q
                      | pix_valid
                      | enable_change
                      | request_change;

  fbc_clock_gate u_block_gate (
    .clk       (core_clk),
    .enable    (block_enable),
    .scan_en   (scan_en),
    .gated_clk (core_gclk)
  );

  // --------------------------------------------------------------------------
  // Tile writer
  // --------------------------------------------------------------------------

  fbc_tile_writer #(.NUM_ENGINES(E)) u_tile_writer (
    .clk            (core_gclk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_tile       (pix_tile),
    .accept_enable  (accept_enable),
    .clear_valid    (done_valid),
    .clear_index    (done_index),
    .tile_accept    (tile_accept),
    .writer_busy    (writer_busy),
    .active         (writer_active),
    .tb_we          (tb_we),
    .tb_wr_addr     (tb_wr_addr),
    .tb_wr_data     (tb_wr_data),
    .tb_write_next  (tb_write_next),
    .tile_valid     (tile_valid),
    .tile_place     (tile_place),
    .tile_addr      (tile_addr),
    .place_free     (place_free),
    .place_free_idx (place_free_idx)
  );

  // --------------------------------------------------------------------------
  // Engines and tile buffers
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < E; e++) begin : gen_engine
    logic       buffer_ce;
    logic [5:0] buffer_addr;

    fbc_engine u_engine (
      .clk            (core_gclk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .tile_valid     (tile_valid[e]),
      .tile_place     (tile_place),
      .tile_addr      (tile_addr),
      .place_free     (place_free[e]),
      .place_free_idx (place_free_idx[e]),
      .tb_write_next  (tb_write_next[e]),
      .tb_rd_en       (tb_rd_en[e]),
      .tb_rd_addr     (tb_rd_addr[e]),
      .tb_rd_data     (tb_rd_data[e]),
      .slot_req       (slot_req[e]),
      .slot_gnt       (slot_gnt[e]),
      .slot_gnt_buf   (slot_gnt_buf),
      .slot_gnt_idx   (slot_gnt_idx),
      .word_req       (word_req[e]),
      .word_gnt       (word_gnt[e]),
      .word_addr      (word_addr[e]),
      .word_data      (word_data[e]),
      .commit_valid   (commit_valid[e]),
      .commit_ready   (commit_ready[e]),
      .commit_header  (commit_header[e]),
      .commit_buf     (commit_buf[e]),
      .commit_slot    (commit_slot[e]),
      .pass_start     (pass_start[e]),
      .raw_store      (raw_store[e]),
      .busy           (engine_busy[e])
    );

    // The write wins, the engine never reads in a cycle it was warned of
    assign buffer_ce   = tb_we[e] | tb_rd_en[e];
    assign buffer_addr = tb_we[e] ? tb_wr_addr[e] : tb_rd_addr[e];

    fbc_sram_64x256 u_tile_buffer (
      .clk     (core_gclk),
      .rst     (core_rst),
      .scan_en (scan_en),
      .ce      (buffer_ce),
      .we      (tb_we[e]),
      .addr    (buffer_addr),
      .wdata   (tb_wr_data[e]),
      .rdata   (tb_rd_data[e])
    );

    for (genvar s = 0; s < 2; s++) begin : gen_word
      assign port_word_req[s][e] = word_req[e][s];
      assign word_gnt[e][s]      = port_word_gnt[s][e];
    end
  end

  // --------------------------------------------------------------------------
  // Pass controller
  // --------------------------------------------------------------------------

  fbc_pass_ctrl #(.NUM_ENGINES(E)) u_pass_ctrl (
    .clk           (core_gclk),
    .free_clk      (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .slot_req      (slot_req),
    .slot_gnt      (slot_gnt),
    .slot_gnt_buf  (slot_gnt_buf),
    .slot_gnt_idx  (slot_gnt_idx),
    .free_valid    (free_valid),
    .free_buf      (free_buf),
    .free_slot     (free_slot),
    .commit_valid  (commit_valid),
    .commit_ready  (commit_ready),
    .commit_header (commit_header),
    .commit_buf    (commit_buf),
    .commit_slot   (commit_slot),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_header     (cq_header),
    .cq_buf        (cq_buf),
    .cq_slot       (cq_slot),
    .pass_start    (pass_start),
    .raw_store     (raw_store),
    .error_valid   (error_valid),
    .tile_accept   (tile_accept),
    .tile_done     (done_valid),
    .writer_busy   (writer_busy),
    .engine_busy   (engine_busy),
    .core_idle     (core_idle),
    .snap_req      (snap_req),
    .snap_sel      (snap_sel),
    .snap_ack      (snap_ack),
    .snap_data     (snap_data),
    .core_ready    (core_ready),
    .active        (pass_active)
  );

  // --------------------------------------------------------------------------
  // Slot buffers
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic         sram_ce;
    logic         sram_we;
    logic [5:0]   sram_addr;
    logic [255:0] sram_wdata;
    logic [255:0] sram_rdata;

    fbc_slot_port #(.NUM_ENGINES(E)) u_slot_port (
      .clk        (core_gclk),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .word_req   (port_word_req[s]),
      .word_addr  (word_addr),
      .word_data  (word_data),
      .word_gnt   (port_word_gnt[s]),
      .rd_req     (rd_req[s]),
      .rd_addr    (rd_addr),
      .rd_gnt     (rd_gnt[s]),
      .rd_data    (rd_data[s]),
      .sram_ce    (sram_ce),
      .sram_we    (sram_we),
      .sram_addr  (sram_addr),
      .sram_wdata (sram_wdata),
      .sram_rdata (sram_rdata)
    );

    fbc_sram_64x256 u_slot_buffer (
      .clk     (core_gclk),
      .rst     (core_rst),
      .scan_en (scan_en),
      .ce      (sram_ce),
      .we      (sram_we),
      .addr    (sram_addr),
      .wdata   (sram_wdata),
      .rdata   (sram_rdata)
    );
  end

  // --------------------------------------------------------------------------
  // Header queue and AXI master
  // --------------------------------------------------------------------------

  fbc_sram_256x32 u_header_queue (
    .clk     (core_gclk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .ce      (hq_ce),
    .we      (hq_we),
    .addr    (hq_addr),
    .wdata   (hq_wdata),
    .rdata   (hq_rdata)
  );

  fbc_axi_wr u_axi_wr (
    .clk          (core_gclk),
    .free_clk     (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .payload_base (payload_base),
    .header_base  (header_base),
    .cq_valid     (cq_valid),
    .cq_ready     (cq_ready),
    .cq_header    (cq_header),
    .cq_buf       (cq_buf),
    .cq_slot      (cq_slot),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt),
    .rd_data      (rd_data),
    .free_valid   (free_valid),
    .free_buf     (free_buf),
    .free_slot    (free_slot),
    .hq_ce        (hq_ce),
    .hq_we        (hq_we),
    .hq_addr      (hq_addr),
    .hq_wdata     (hq_wdata),
    .hq_rdata     (hq_rdata),
    .error_valid  (error_valid),
    .done_valid   (done_valid),
    .done_index   (done_index),
    .active       (axi_active)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  fbc_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .core_free_clk (core_clk),
    .core_clk      (core_gclk),
    .core_rst      (core_rst),
    .core_idle     (core_idle),
    .accept_enable (accept_enable),
    .payload_base  (payload_base),
    .header_base   (header_base),
    .snap_req      (snap_req),
    .snap_sel      (snap_sel),
    .snap_ack      (snap_ack),
    .snap_data     (snap_data),
    .core_ready    (core_ready),
    .enable_change (enable_change),
    .active        (reg_core_active)
  );

  // --------------------------------------------------------------------------
  // Slot word checks
  // --------------------------------------------------------------------------

  // A slot takes words from its grant to its commit, from word 0 of each
  // pass and in order, so a fifth word of a pass shows up as an out-of-order
  // word or as a write to a slot that is not open.
  logic [1:0][15:0]      slot_open;
  logic [1:0][15:0][1:0] slot_last_word;
  logic [E-1:0]          commit_take;

  assign commit_take = commit_valid & commit_ready;

  always_ff @(posedge core_gclk) begin
    if (core_rst) begin
      slot_open <= '0;
    end else begin
      for (int e = 0; e < E; e++) begin
        if (commit_take[e]) begin
          slot_open[commit_buf[e]][commit_slot[e]] <= 1'b0;
        end
      end
      if (|slot_gnt) begin
        slot_open[slot_gnt_buf][slot_gnt_idx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_gclk) begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < E; e++) begin
        if (port_word_gnt[b][e]) begin
          slot_last_word[b][word_addr[e][5:2]] <= word_addr[e][1:0];
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_slot_check
    for (genvar e = 0; e < E; e++) begin : gen_engine_check
      slot_word_in_open_slot: assert property (@(posedge core_gclk) disable iff (core_rst)
        port_word_gnt[b][e] |-> slot_open[b][word_addr[e][5:2]]);

      slot_word_in_order: assert property (@(posedge core_gclk) disable iff (core_rst)
        port_word_gnt[b][e] |-> word_addr[e][1:0] == 2'd0 ||
                                word_addr[e][1:0] == slot_last_word[b][word_addr[e][5:2]] + 2'd1);
    end
  end

  slot_granted_while_open: assert property (@(posedge core_gclk) disable iff (core_rst)
    (|slot_gnt) |-> !slot_open[slot_gnt_buf][slot_gnt_idx]);

  // --------------------------------------------------------------------------
  // Block gate check
  // --------------------------------------------------------------------------

  // A core reset reaches the gated flops one edge late from a closed gate,
  // which the register port cannot see only while IDLE already reads 1.
  gate_closed_only_idle: assert property (@(posedge core_clk) disable iff (core_rst)
    !block_enable |-> core_idle);

endmodule
