// ----------------------------------------------------------------------------
// fbc_pass_seq.sv: engine pass sequencer with two tile contexts
// ----------------------------------------------------------------------------

module fbc_pass_seq (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            tile_valid,
  input  logic [2:0]      tile_place,
  input  logic [17:0]     tile_addr,
  output logic            place_free,
  output logic [2:0]      place_free_idx,

  input  logic            tb_write_next,
  input  logic            stall_next,
  output logic            tb_rd_en,
  output logic [5:0]      tb_rd_addr,
  output logic            read_ctx,
  output logic            read_first,
  output logic            read_last,
  output logic [2:0]      read_q,

  output logic            slot_req,
  input  logic            slot_gnt,
  input  logic            slot_gnt_buf,
  input  logic [3:0]      slot_gnt_idx,
  output logic [1:0]      ctx_buf,
  output logic [1:0][3:0] ctx_slot,

  input  logic            done_valid,
  input  logic            done_ctx,
  input  logic            done_fit,
  input  logic [10:0]     done_length,
  input  logic [1:0]      ctx_pending,

  output logic            commit_valid,
  input  logic            commit_ready,
  output logic [31:0]     commit_header,
  output logic            commit_buf,
  output logic [3:0]      commit_slot,

  output logic            pass_start,
  output logic            raw_store,
  output logic            busy
);

  // ==========================================================================
  // Tile descriptor queue
  // ==========================================================================

  logic [7:0][2:0]  queue_place;
  logic [7:0][17:0] queue_addr;
  logic [2:0]       queue_write;
  logic [2:0]       queue_read;
  logic [3:0]       queue_count;
  logic             queue_take;
  logic [3:0]       queue_count_next;

  assign queue_count_next = queue_count + {3'd0, tile_valid} - {3'd0, queue_take};

  for (genvar i = 0; i < 8; i++) begin : gen_descriptor
    logic entry_clk;

    fbc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (tile_valid && queue_write == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [2:0]  entry_place;
    logic [17:0] entry_addr;

    always_ff @(posedge entry_clk) begin
      entry_place <= tile_place;
      entry_addr  <= tile_addr;
    end

    assign queue_place[i] = entry_place;
    assign queue_addr[i]  = entry_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (tile_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_take) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  // ==========================================================================
  // Tile contexts
  // ==========================================================================

  typedef enum logic [2:0] {
    EMPTY   = 3'd0,
    SLOT    = 3'd1,
    READY   = 3'd2,
    READING = 3'd3,
    DECIDE  = 3'd4,
    COMMIT  = 3'd5
  } state_t;

  state_t      state      [2];
  state_t      state_next [2];
  logic [2:0]  place      [2];
  logic [17:0] addr       [2];
  logic [2:0]  q          [2];
  // Packed, because synthesis numbers the kept bits of an unpacked array
  // from 0 once it drops the two constant low bits, and the register names
  // would then no longer match the RTL.
  logic [1:0][10:0] length;

  // Loading
  logic load;
  logic load_ctx;

  assign load       = (queue_count != 4'd0) && (state[0] == EMPTY || state[1] == EMPTY);
  assign load_ctx   = (state[0] != EMPTY);
  assign queue_take = load;

  // Slot request
  logic slot_ctx;

  // Read scheduling
  logic       reading;
  logic       reading_ctx;
  logic [2:0] row;
  logic       last_started;
  logic       candidate;
  logic       candidate_ctx;
  logic [2:0] candidate_row;
  logic       issue;

  always_comb begin
    candidate     = 1'b1;
    candidate_ctx = reading_ctx;
    candidate_row = row;
    if (!reading) begin
      candidate_row = 3'd0;
      if (state[0] == READY && state[1] == READY) begin
        candidate_ctx = !last_started;
      end else if (state[0] == READY) begin
        candidate_ctx = 1'b0;
      end else if (state[1] == READY) begin
        candidate_ctx = 1'b1;
      end else begin
        candidate = 1'b0;
      end
    end
  end

  // The tile writer's write wins the port, and a predicted stall would leave
  // the row with nowhere to go, so either holds the read.
  assign issue = candidate && !tb_write_next && !stall_next;

  // Commit selection
  logic commit_ctx;
  logic commit_pick;
  logic commit_pick_ctx;
  logic commit_done;

  assign commit_done = commit_valid && commit_ready;

  always_comb begin
    commit_pick     = 1'b0;
    commit_pick_ctx = 1'b0;
    if (!commit_valid) begin
      if (state[0] == COMMIT && !ctx_pending[0]) begin
        commit_pick = 1'b1;
      end else if (state[1] == COMMIT && !ctx_pending[1]) begin
        commit_pick     = 1'b1;
        commit_pick_ctx = 1'b1;
      end
    end
  end

  // Next state
  for (genvar c = 0; c < 2; c++) begin : gen_context
    always_comb begin
      state_next[c] = state[c];
      case (state[c])
        EMPTY: begin
          if (load && load_ctx == 1'(c)) begin
            state_next[c] = SLOT;
          end
        end
        SLOT: begin
          if (slot_gnt && slot_ctx == 1'(c)) begin
            state_next[c] = READY;
          end
        end
        READY, READING: begin
          if (issue && candidate_ctx == 1'(c)) begin
            state_next[c] = (candidate_row == 3'd7) ? DECIDE : READING;
          end
        end
        DECIDE: begin
          if (done_valid && done_ctx == 1'(c)) begin
            state_next[c] = (done_fit || q[c] == 3'd5) ? COMMIT : READY;
          end
        end
        COMMIT: begin
          if (commit_done && commit_ctx == 1'(c)) begin
            state_next[c] = EMPTY;
          end
        end
        default: begin
          state_next[c] = EMPTY;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state[c] <= EMPTY;
      end else begin
        state[c] <= state_next[c];
      end
    end

    always_ff @(posedge clk) begin
      if (load && load_ctx == 1'(c)) begin
        place[c] <= queue_place[queue_read];
        addr[c]  <= queue_addr[queue_read];
      end
    end

    // Step q: 0 on load, one up after a pass that did not fit, 5 is raw
    always_ff @(posedge clk) begin
      if (load && load_ctx == 1'(c)) begin
        q[c] <= 3'd0;
      end else if (state[c] == DECIDE && done_valid && done_ctx == 1'(c) && !done_fit) begin
        q[c] <= q[c] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (done_valid && done_ctx == 1'(c)) begin
        length[c] <= done_length;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_gnt && slot_ctx == 1'(c) && state[c] == SLOT) begin
        ctx_buf[c]  <= slot_gnt_buf;
        ctx_slot[c] <= slot_gnt_idx;
      end
    end
  end

  // ==========================================================================
  // Slot request
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_req <= 1'b0;
      slot_ctx <= 1'b0;
    end else begin
      slot_req <= (state_next[0] == SLOT) || (state_next[1] == SLOT);
      slot_ctx <= (state_next[0] != SLOT);
    end
  end

  // ==========================================================================
  // Tile buffer reads
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      reading      <= 1'b0;
      reading_ctx  <= 1'b0;
      row          <= 3'd0;
      last_started <= 1'b1;
      tb_rd_en     <= 1'b0;
      pass_start   <= 1'b0;
      raw_store    <= 1'b0;
    end else begin
      tb_rd_en   <= issue;
      pass_start <= issue && (candidate_row == 3'd0);
      raw_store  <= issue && (candidate_row == 3'd0) && (q[candidate_ctx] == 3'd5);
      if (issue) begin
        reading     <= (candidate_row != 3'd7);
        reading_ctx <= candidate_ctx;
        row         <= candidate_row + 3'd1;
        if (candidate_row == 3'd0) begin
          last_started <= candidate_ctx;
        end
      end
    end
  end

  logic read_clk;

  fbc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    tb_rd_addr <= {place[candidate_ctx], candidate_row};
    read_ctx   <= candidate_ctx;
    read_first <= (candidate_row == 3'd0);
    read_last  <= (candidate_row == 3'd7);
    read_q     <= q[candidate_ctx];
  end

  // ==========================================================================
  // Commit and place release
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
      place_free   <= 1'b0;
    end else begin
      place_free <= commit_done;
      if (commit_pick) begin
        commit_valid <= 1'b1;
      end else if (commit_done) begin
        commit_valid <= 1'b0;
      end
    end
  end

  logic commit_clk;

  fbc_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit_pick),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_ctx    <= commit_pick_ctx;
    commit_header <= {addr[commit_pick_ctx], q[commit_pick_ctx], length[commit_pick_ctx]};
    commit_buf    <= ctx_buf[commit_pick_ctx];
    commit_slot   <= ctx_slot[commit_pick_ctx];
  end

  always_ff @(posedge clk) begin
    if (commit_done) begin
      place_free_idx <= place[commit_ctx];
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= (queue_count_next != 4'd0) || (state_next[0] != EMPTY) || (state_next[1] != EMPTY);
    end
  end

  // Checks
  logic write_now;

  always_ff @(posedge clk) begin
    write_now <= tb_write_next;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!tile_valid || queue_count != 4'd8 || queue_take)
        else $error("tile descriptor queue overflow");
      assert (!(tb_rd_en && write_now))
        else $error("read scheduled into a write cycle");
    end
  end

endmodule
