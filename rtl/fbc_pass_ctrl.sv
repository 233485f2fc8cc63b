// ----------------------------------------------------------------------------
// fbc_pass_ctrl.sv: slot allocation, commit queue, counters, idle
// ----------------------------------------------------------------------------

module fbc_pass_ctrl #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          free_clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Slot allocation
  input  logic [NUM_ENGINES-1:0]        slot_req,
  output logic [NUM_ENGINES-1:0]        slot_gnt,
  output logic                          slot_gnt_buf,
  output logic [3:0]                    slot_gnt_idx,
  input  logic                          free_valid,
  input  logic                          free_buf,
  input  logic [3:0]                    free_slot,

  // Commits from the engines
  input  logic [NUM_ENGINES-1:0]        commit_valid,
  output logic [NUM_ENGINES-1:0]        commit_ready,
  input  logic [NUM_ENGINES-1:0][31:0]  commit_header,
  input  logic [NUM_ENGINES-1:0]        commit_buf,
  input  logic [NUM_ENGINES-1:0][3:0]   commit_slot,

  // Commit queue toward the AXI master
  output logic                          cq_valid,
  input  logic                          cq_ready,
  output logic [31:0]                   cq_header,
  output logic                          cq_buf,
  output logic [3:0]                    cq_slot,

  // Counter events
  input  logic [NUM_ENGINES-1:0]        pass_start,
  input  logic [NUM_ENGINES-1:0]        raw_store,
  input  logic                          error_valid,

  // Tiles in the block
  input  logic                          tile_accept,
  input  logic                          tile_done,
  input  logic                          writer_busy,
  input  logic [NUM_ENGINES-1:0]        engine_busy,
  output logic                          core_idle,

  // Counter snapshot
  input  logic                          snap_req,
  input  logic [1:0]                    snap_sel,
  output logic                          snap_ack,
  output logic [31:0]                   snap_data,
  output logic                          core_ready,

  // Block clock activity
  output logic                          active
);

  import fbc_pkg::*;

  // --------------------------------------------------------------------------
  // Free slot maps
  // --------------------------------------------------------------------------

  logic [1:0][15:0] free_map;
  logic [1:0][4:0]  free_count;
  logic [1:0][3:0]  free_lowest;
  logic [1:0]       free_any;
  logic             alloc_buf;
  logic [3:0]       alloc_idx;
  logic             alloc_ok;
  logic             grant_any;

  logic [1:0][4:0]  count_next;
  logic [1:0][3:0]  lowest_next;

  // Counts and lowest free slot, one cycle behind the maps
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      count_next[b]  = 5'd0;
      lowest_next[b] = 4'd0;
      for (int s = 0; s < SLOTS; s++) begin
        count_next[b] = count_next[b] + 5'(free_map[b][s]);
      end
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (free_map[b][s]) begin
          lowest_next[b] = 4'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      free_count[b]  <= count_next[b];
      free_lowest[b] <= lowest_next[b];
      free_any[b]    <= |free_map[b];
    end
  end

  assign alloc_buf = free_count[1] > free_count[0];
  assign alloc_idx = free_lowest[alloc_buf];
  assign alloc_ok  = free_any[alloc_buf];

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      if (free_valid) begin
        free_map[free_buf][free_slot] <= 1'b1;
      end
      if (grant_any) begin
        free_map[alloc_buf][alloc_idx] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot grant
  // --------------------------------------------------------------------------

  // A granted engine is masked for two cycles, until its request has fallen,
  // and no grant follows a grant because the counts lag the maps by a cycle.
  logic [NUM_ENGINES-1:0] slot_gnt_last;
  logic [NUM_ENGINES-1:0] slot_candidate;
  logic [NUM_ENGINES-1:0] slot_pick;
  logic [NUM_ENGINES-1:0] slot_pointer;
  logic                   slot_found;

  assign slot_candidate = slot_req & ~slot_gnt & ~slot_gnt_last;

  always_comb begin
    slot_pick  = '0;
    slot_found = 1'b0;
    for (int k = 1; k <= NUM_ENGINES; k++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (slot_pointer[(e + NUM_ENGINES - k) % NUM_ENGINES] & slot_candidate[e] & ~slot_found) begin
          slot_pick[e] = 1'b1;
          slot_found   = 1'b1;
        end
      end
    end
  end

  assign grant_any = slot_found & alloc_ok & ~(|slot_gnt);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_gnt      <= '0;
      slot_gnt_last <= '0;
      slot_pointer  <= NUM_ENGINES'(1) << (NUM_ENGINES - 1);
    end else begin
      slot_gnt      <= grant_any ? slot_pick : '0;
      slot_gnt_last <= slot_gnt;
      if (grant_any) begin
        slot_pointer <= slot_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      slot_gnt_buf <= alloc_buf;
      slot_gnt_idx <= alloc_idx;
    end
  end

  // --------------------------------------------------------------------------
  // Commit queue
  // --------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 4;

  logic [NUM_ENGINES-1:0]       commit_take;
  logic [NUM_ENGINES-1:0]       commit_candidate;
  logic [NUM_ENGINES-1:0]       commit_pick;
  logic [NUM_ENGINES-1:0]       commit_pointer;
  logic                         commit_found;
  logic                         push;
  logic                         pop;
  logic [36:0]                  push_entry;
  logic [QUEUE_DEPTH-1:0][36:0] queue;
  logic [1:0]                   queue_wr;
  logic [1:0]                   queue_rd;
  logic [2:0]                   queue_count;
  logic                         queue_room;

  assign commit_take      = commit_valid & commit_ready;
  assign push             = |commit_take;
  assign pop              = cq_valid & cq_ready;
  assign commit_candidate = commit_valid & ~commit_ready;
  assign queue_room       = (queue_count + 3'(push)) < 3'(QUEUE_DEPTH);

  always_comb begin
    push_entry = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (commit_take[e]) begin
        push_entry = push_entry | {commit_header[e], commit_buf[e], commit_slot[e]};
      end
    end
  end

  always_comb begin
    commit_pick  = '0;
    commit_found = 1'b0;
    for (int k = 1; k <= NUM_ENGINES; k++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (commit_pointer[(e + NUM_ENGINES - k) % NUM_ENGINES] & commit_candidate[e] & ~commit_found) begin
          commit_pick[e] = 1'b1;
          commit_found   = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ready   <= '0;
      commit_pointer <= NUM_ENGINES'(1) << (NUM_ENGINES - 1);
      queue_wr       <= '0;
      queue_rd       <= '0;
      queue_count    <= '0;
    end else begin
      commit_ready <= queue_room ? commit_pick : '0;
      if (commit_found & queue_room) begin
        commit_pointer <= commit_pick;
      end
      queue_wr    <= queue_wr + 2'(push);
      queue_rd    <= queue_rd + 2'(pop);
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_wr] <= push_entry;
    end
  end

  assign cq_valid = queue_count != 3'd0;
  assign {cq_header, cq_buf, cq_slot} = queue[queue_rd];

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [2:0]             pass_add;
  logic [2:0]             raw_add;
  logic [2:0]             pass_add_next;
  logic [2:0]             raw_add_next;
  logic                   error_event;
  logic [1:0][31:0]       counts;
  logic [31:0]            pass_count;
  logic [31:0]            raw_count;
  logic [15:0]            error_count;

  always_comb begin
    pass_add_next = '0;
    raw_add_next  = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      pass_add_next = pass_add_next + 3'(pass_start[e]);
      raw_add_next  = raw_add_next + 3'(raw_store[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_add    <= '0;
      raw_add     <= '0;
      error_event <= 1'b0;
      error_count <= '0;
    end else begin
      pass_add    <= pass_add_next;
      raw_add     <= raw_add_next;
      error_event <= error_valid;
      if (error_event & (error_count != 16'hFFFF)) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  // The upper 24 bits keep their successor in a register and take it on a
  // carry out of the low byte, to keep the long carry chain off the event
  // path. The reset opens the gate, so the counter still clears.
  for (genvar c = 0; c < 2; c++) begin : gen_counter
    logic [2:0]  add;
    logic [8:0]  low_sum;
    logic [7:0]  low;
    logic [23:0] high;
    logic [23:0] high_next;
    logic        count_clk;

    assign add     = (c == 0) ? pass_add : raw_add;
    assign low_sum = {1'b0, low} + 9'(add);

    fbc_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (rst | (add != 3'd0)),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        low       <= '0;
        high      <= '0;
        high_next <= 24'd1;
      end else begin
        low <= low_sum[7:0];
        if (low_sum[8]) begin
          high      <= high_next;
          high_next <= high_next + 24'd1;
        end
      end
    end

    assign counts[c] = {high, low};

    high_next_follows: assert property (@(posedge clk) disable iff (rst)
      high_next == high + 24'd1);
  end

  assign pass_count = counts[0];
  assign raw_count  = counts[1];

  // --------------------------------------------------------------------------
  // Snapshot responder
  // --------------------------------------------------------------------------

  // The core reset clears the request synchronizer, so core_ready rises at
  // the first edge after the release. A read that met the reset sees the
  // ready flag fall and ends with data 0. Both flags run on core_clk ahead of
  // the block gate, so that a core reset clears them at its first edge even
  // while the gate is closed, as the register port sees them.
  logic snap_take;
  logic snap_clk;

  assign snap_take = core_ready & snap_req & ~snap_ack;

  always_ff @(posedge free_clk) begin
    if (rst) begin
      core_ready <= 1'b0;
      snap_ack   <= 1'b0;
    end else begin
      core_ready <= core_ready | ~snap_req;
      if (snap_take) begin
        snap_ack <= 1'b1;
      end else if (~snap_req) begin
        snap_ack <= 1'b0;
      end
    end
  end

  fbc_clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (snap_take),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    case (snap_sel)
      COUNT_PASS:  snap_data <= pass_count;
      COUNT_RAW:   snap_data <= raw_count;
      default:     snap_data <= {16'd0, error_count};
    endcase
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  logic [6:0] tile_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_count <= '0;
      core_idle  <= 1'b1;
    end else begin
      tile_count <= tile_count + 7'(tile_accept) - 7'(tile_done);
      core_idle  <= (tile_count == 7'd0) & ~tile_accept & ~writer_busy & ~(|engine_busy);
    end
  end

  // --------------------------------------------------------------------------
  // Block clock activity
  // --------------------------------------------------------------------------

  // Grants, commits and counter events
  assign active = (|slot_gnt) | (|commit_ready) | (queue_count != 3'd0)
                | (pass_add != 3'd0) | (raw_add != 3'd0) | error_event;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  one_slot_grant: assert property (@(posedge clk) disable iff (rst)
    $onehot0(slot_gnt));

  grant_only_free_slots: assert property (@(posedge clk) disable iff (rst)
    grant_any |-> free_map[alloc_buf][alloc_idx]);

  free_only_taken_slots: assert property (@(posedge clk) disable iff (rst)
    free_valid |-> !free_map[free_buf][free_slot]);

  commit_queue_no_overflow: assert property (@(posedge clk) disable iff (rst)
    push |-> queue_count != 3'(QUEUE_DEPTH));

  one_commit_a_cycle: assert property (@(posedge clk) disable iff (rst)
    $onehot0(commit_take));

  tile_count_no_underflow: assert property (@(posedge clk) disable iff (rst)
    tile_done |-> tile_count != 7'd0 || tile_accept);

  busy_table_limit: assert property (@(posedge clk) disable iff (rst)
    tile_count <= 7'd64);

endmodule
