// ----------------------------------------------------------------------------
// fbc_engine.sv: one encode engine, rows in, slot words out
// ----------------------------------------------------------------------------

module fbc_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tile_valid,
  input  logic [2:0]   tile_place,
  input  logic [17:0]  tile_addr,
  output logic         place_free,
  output logic [2:0]   place_free_idx,

  input  logic         tb_write_next,
  output logic         tb_rd_en,
  output logic [5:0]   tb_rd_addr,
  input  logic [255:0] tb_rd_data,

  output logic         slot_req,
  input  logic         slot_gnt,
  input  logic         slot_gnt_buf,
  input  logic [3:0]   slot_gnt_idx,

  output logic [1:0]   word_req,
  input  logic [1:0]   word_gnt,
  output logic [5:0]   word_addr,
  output logic [255:0] word_data,

  output logic         commit_valid,
  input  logic         commit_ready,
  output logic [31:0]  commit_header,
  output logic         commit_buf,
  output logic [3:0]   commit_slot,

  output logic         pass_start,
  output logic         raw_store,
  output logic         busy
);

  // ==========================================================================
  // Engine clock
  // ==========================================================================

  // The gate stays open one cycle after busy falls, so that the last
  // place_free pulse is cleared.
  logic engine_clk;
  logic busy_delay;
  logic clock_enable;

  assign clock_enable = rst || tile_valid || busy || busy_delay;

  fbc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      busy_delay <= 1'b0;
    end else begin
      busy_delay <= busy;
    end
  end

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  logic            stall;
  logic            stall_next;
  logic            read_ctx;
  logic            read_first;
  logic            read_last;
  logic [2:0]      read_q;
  logic [1:0]      ctx_buf;
  logic [1:0][3:0] ctx_slot;
  logic            done_valid;
  logic            done_ctx;
  logic            done_fit;
  logic [10:0]     done_length;
  logic [1:0]      ctx_pending;

  fbc_pass_seq u_pass_seq (
    .clk            (engine_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tile_valid     (tile_valid),
    .tile_place     (tile_place),
    .tile_addr      (tile_addr),
    .place_free     (place_free),
    .place_free_idx (place_free_idx),
    .tb_write_next  (tb_write_next),
    .stall_next     (stall_next),
    .tb_rd_en       (tb_rd_en),
    .tb_rd_addr     (tb_rd_addr),
    .read_ctx       (read_ctx),
    .read_first     (read_first),
    .read_last      (read_last),
    .read_q         (read_q),
    .slot_req       (slot_req),
    .slot_gnt       (slot_gnt),
    .slot_gnt_buf   (slot_gnt_buf),
    .slot_gnt_idx   (slot_gnt_idx),
    .ctx_buf        (ctx_buf),
    .ctx_slot       (ctx_slot),
    .done_valid     (done_valid),
    .done_ctx       (done_ctx),
    .done_fit       (done_fit),
    .done_length    (done_length),
    .ctx_pending    (ctx_pending),
    .commit_valid   (commit_valid),
    .commit_ready   (commit_ready),
    .commit_header  (commit_header),
    .commit_buf     (commit_buf),
    .commit_slot    (commit_slot),
    .pass_start     (pass_start),
    .raw_store      (raw_store),
    .busy           (busy)
  );

  // ==========================================================================
  // E0: tile buffer data, holding register
  // ==========================================================================

  logic         advance;
  logic         e0_valid;
  logic         e0_ctx;
  logic         e0_first;
  logic         e0_last;
  logic [2:0]   e0_q;
  logic         hold_valid;
  logic         hold_ctx;
  logic         hold_first;
  logic         hold_last;
  logic [2:0]   hold_q;
  logic [255:0] hold_row;

  assign advance = !stall;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= tb_rd_en;
    end
  end

  // The read fields only change on a read, so they are copied every cycle
  always_ff @(posedge engine_clk) begin
    e0_ctx   <= read_ctx;
    e0_first <= read_first;
    e0_last  <= read_last;
    e0_q     <= read_q;
  end

  // A row that arrives in a stalled cycle waits here. Reads stop one cycle
  // ahead of a stall, so at most one row is ever in flight.
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (stall && e0_valid) begin
      hold_valid <= 1'b1;
    end else if (advance) begin
      hold_valid <= 1'b0;
    end
  end

  logic hold_clk;

  fbc_clock_gate u_hold_gate (
    .clk       (engine_clk),
    .enable    (stall && e0_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_row   <= tb_rd_data;
    hold_ctx   <= e0_ctx;
    hold_first <= e0_first;
    hold_last  <= e0_last;
    hold_q     <= e0_q;
  end

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic       e1_valid;
  logic       e1_ctx;
  logic       e1_first;
  logic       e1_last;
  logic [2:0] e1_q;
  logic [255:0] e1_row;
  logic       e1_take;

  logic       e2_valid;
  logic       e2_ctx;
  logic       e2_first;
  logic       e2_last;
  logic       e2_raw;

  logic       e3_valid;
  logic       e3_ctx;
  logic       e3_first;
  logic       e3_last;
  logic       e3_raw;

  logic       e4_valid;
  logic       e4_ctx;
  logic       e4_first;
  logic       e4_last;
  logic       e4_raw;

  logic       e5_valid;
  logic       e5_ctx;
  logic       e5_first;
  logic       e5_last;

  logic       e6_valid;
  logic       e6_ctx;
  logic       e6_first;
  logic       e6_last;
  logic       e6_short;

  assign e1_take = hold_valid || e0_valid;

  // Stage clocks
  // Each stage register loads when its row moves in, so its gate opens only
  // then. Valid bits and other reset flops stay on the engine clock.
  logic [6:1] stage_clk;
  logic [6:1] stage_load;

  assign stage_load = {6{advance}} & {e5_valid, e4_valid, e3_valid, e2_valid, e1_valid, e1_take};

  for (genvar k = 1; k <= 6; k++) begin : gen_stage_gate
    fbc_clock_gate u_gate (
      .clk       (engine_clk),
      .enable    (stage_load[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[k])
    );
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
    end else if (advance) begin
      e1_valid <= e1_take;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    e1_row   <= hold_valid ? hold_row : tb_rd_data;
    e1_ctx   <= hold_valid ? hold_ctx : e0_ctx;
    e1_first <= hold_valid ? hold_first : e0_first;
    e1_last  <= hold_valid ? hold_last : e0_last;
    e1_q     <= hold_valid ? hold_q : e0_q;
  end

  always_ff @(posedge stage_clk[2]) begin
    e2_ctx   <= e1_ctx;
    e2_first <= e1_first;
    e2_last  <= e1_last;
    e2_raw   <= (e1_q == 3'd5);
  end

  always_ff @(posedge stage_clk[3]) begin
    e3_ctx   <= e2_ctx;
    e3_first <= e2_first;
    e3_last  <= e2_last;
    e3_raw   <= e2_raw;
  end

  always_ff @(posedge stage_clk[4]) begin
    e4_ctx   <= e3_ctx;
    e4_first <= e3_first;
    e4_last  <= e3_last;
    e4_raw   <= e3_raw;
  end

  always_ff @(posedge stage_clk[5]) begin
    e5_ctx   <= e4_ctx;
    e5_first <= e4_first;
    e5_last  <= e4_last;
  end

  logic e5_short;

  always_ff @(posedge stage_clk[6]) begin
    e6_ctx   <= e5_ctx;
    e6_first <= e5_first;
    e6_last  <= e5_last;
    e6_short <= e5_short;
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [255:0]         e2_level;
  logic [3:0][7:0][9:0] e3_plane;
  logic [3:0][7:0][9:0] e4_code;
  logic [7:0][43:0]     e5_group;
  logic [7:0][3:0]      e5_width;
  logic [167:0]         e6_lower_half;
  logic [167:0]         e6_upper_half;
  logic [5:0]           e5_lower_size;
  logic [6:0]           e6_row_size;

  fbc_quantize u_quantize (
    .clk   (stage_clk[2]),
    .q     (e1_q),
    .row   (e1_row),
    .level (e2_level)
  );

  fbc_transform u_transform (
    .clk   (stage_clk[3]),
    .raw   (e2_raw),
    .level (e2_level),
    .plane (e3_plane)
  );

  fbc_predict u_predict (
    .clk       (stage_clk[4]),
    .first_row (e3_first),
    .raw       (e3_raw),
    .plane     (e3_plane),
    .code      (e4_code)
  );

  fbc_group_pack u_group_pack (
    .clk   (stage_clk[5]),
    .raw   (e4_raw),
    .code  (e4_code),
    .group (e5_group),
    .width (e5_width),
    .short_row (e5_short)
  );

  fbc_row_pack u_row_pack (
    .clk             (stage_clk[6]),
    .group           (e5_group),
    .width           (e5_width),
    .lower_half      (e6_lower_half),
    .upper_half      (e6_upper_half),
    .next_lower_size (e5_lower_size),
    .row_size        (e6_row_size)
  );

  // ==========================================================================
  // E6 and word queue
  // ==========================================================================

  logic [1:0]   push_count;
  logic [1:0]   push_index;
  logic [255:0] push_word0;
  logic [255:0] push_word1;
  logic [79:0]  push_word2;
  logic         pass_over;

  logic row_clk;

  fbc_clock_gate u_row_gate (
    .clk       (engine_clk),
    .enable    (advance && e6_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  fbc_slot_align u_slot_align (
    .clk             (engine_clk),
    .entry_clk       (stage_clk[6]),
    .row_clk         (row_clk),
    .rst             (rst),
    .advance         (advance),
    .valid           (e6_valid),
    .first           (e6_first),
    .last            (e6_last),
    .ctx             (e6_ctx),
    .next_first      (e5_first),
    .next_lower_size (e5_lower_size),
    .lower_half      (e6_lower_half),
    .upper_half      (e6_upper_half),
    .row_size        (e6_row_size),
    .push_count      (push_count),
    .push_index      (push_index),
    .push_word0      (push_word0),
    .push_word1      (push_word1),
    .push_word2      (push_word2),
    .over            (pass_over),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .done_fit        (done_fit),
    .done_length     (done_length)
  );

  logic         head_valid;
  logic         head_buf;
  logic [1:0]   queue_count;
  logic         pop;

  assign word_req = {head_valid && head_buf, head_valid && !head_buf};
  assign pop      = |(word_req & word_gnt);

  fbc_word_queue u_word_queue (
    .clk         (engine_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_valid  (advance && e6_valid),
    .push_count  (advance ? push_count : 2'd0),
    .push_index  (push_index),
    .push_word0  (push_word0),
    .push_word1  (push_word1),
    .push_word2  (push_word2),
    .push_ctx    (e6_ctx),
    .push_buf    (ctx_buf[e6_ctx]),
    .push_slot   (ctx_slot[e6_ctx]),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_buf    (head_buf),
    .head_addr   (word_addr),
    .head_data   (word_data),
    .count       (queue_count),
    .ctx_pending (ctx_pending)
  );

  // ==========================================================================
  // Stall
  // ==========================================================================

  // The stall is registered, so it is predicted from bounds: a row of at most
  // 256 bits completes one word, a larger one two, and a pass's last row one
  // more for its partial word. Pops of the current cycle are not counted,
  // because the word queue writes only entries that are already free.
  logic [1:0] e5_bound;
  logic [1:0] e6_bound;
  logic [2:0] queue_free;
  logic       e5_quiet;
  logic       e6_quiet;

  assign e6_quiet = pass_over && !e6_first;
  assign e5_quiet = pass_over && !e5_first && !(e6_valid && e6_first);

  assign e5_bound = (e5_valid && !e5_quiet) ? (e5_short ? 2'd1 : 2'd2) + {1'b0, e5_last} : 2'd0;
  assign e6_bound = (e6_valid && !e6_quiet) ? (e6_short ? 2'd1 : 2'd2) + {1'b0, e6_last} : 2'd0;

  assign queue_free = 3'd3 - {1'b0, queue_count};

  always_comb begin
    if (stall) begin
      stall_next = ({1'b0, e6_bound} > queue_free);
    end else begin
      stall_next = ({1'b0, e5_bound} + {1'b0, e6_bound} > queue_free);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

endmodule
