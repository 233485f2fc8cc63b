// ----------------------------------------------------------------------------
// engine_tb.sv: unit testbench of one encode engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module engine_tb;

  localparam int CASES = 512;

  // ==========================================================================
  // Clock, reset and settings
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  int tile_count   = CASES;
  int write_rate   = 30;
  int dummy_rate   = 5;
  int grant_rate   = 50;
  int slot_rate    = 50;
  int commit_rate  = 60;
  int release_wait = 20;
  string cases     = "tests/cases";

  // Grant modes: 0 random, 1 one grant every grant_period cycles, 2 only
  // when the word queue is full or the head has waited grant_wait cycles,
  // 3 bursts of up to grant_period cycles with grants between gaps of up to
  // grant_wait cycles without
  int grant_mode   = 0;
  int grant_period = 5;
  int grant_wait   = 16;

  // Coverage that a directed test must reach
  int min_hold       = 0;
  int min_full       = 0;
  int min_triple     = 0;
  int min_back_to_back = 0;
  int min_two_word_follow = 0;
  int follow_case    = -1;
  int lead_case      = -1;

  // Case order, repeated over the run (empty: case n for tile n)
  string order    = "";
  int    case_list [$];

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic         tile_valid;
  logic [2:0]   tile_place;
  logic [17:0]  tile_addr;
  logic         place_free;
  logic [2:0]   place_free_idx;
  logic         tb_write_next;
  logic         tb_rd_en;
  logic [5:0]   tb_rd_addr;
  logic [255:0] tb_rd_data;
  logic         slot_req;
  logic         slot_gnt;
  logic         slot_gnt_buf;
  logic [3:0]   slot_gnt_idx;
  logic [1:0]   word_req;
  logic [1:0]   word_gnt;
  logic [5:0]   word_addr;
  logic [255:0] word_data;
  logic         commit_valid;
  logic         commit_ready;
  logic [31:0]  commit_header;
  logic         commit_buf;
  logic [3:0]   commit_slot;
  logic         pass_start;
  logic         raw_store;
  logic         busy;

  fbc_engine u_engine (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .tile_valid     (tile_valid),
    .tile_place     (tile_place),
    .tile_addr      (tile_addr),
    .place_free     (place_free),
    .place_free_idx (place_free_idx),
    .tb_write_next  (tb_write_next),
    .tb_rd_en       (tb_rd_en),
    .tb_rd_addr     (tb_rd_addr),
    .tb_rd_data     (tb_rd_data),
    .slot_req       (slot_req),
    .slot_gnt       (slot_gnt),
    .slot_gnt_buf   (slot_gnt_buf),
    .slot_gnt_idx   (slot_gnt_idx),
    .word_req       (word_req),
    .word_gnt       (word_gnt),
    .word_addr      (word_addr),
    .word_data      (word_data),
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
  // Case files
  // ==========================================================================

  logic [255:0] pixels  [CASES*8];
  logic [255:0] payload [CASES*4];
  logic [31:0]  result  [CASES];

  int errors = 0;

  function automatic logic [17:0] address_of(int tile);
    return 18'((tile * 2654435) ^ 18'h2a5c3);
  endfunction

  function automatic int case_of(int tile);
    return (case_list.size() == 0) ? tile : case_list[tile % case_list.size()];
  endfunction

  int case_by_addr [logic [17:0]];

  // ==========================================================================
  // Tile buffer and tile writer
  // ==========================================================================

  // Single port: a write returns the old word at the written address, as the
  // macro model does, so the engine can never rely on a held read.
  logic [255:0] tile_memory [64];
  logic         write_now = 1'b0;
  logic [5:0]   write_addr;
  logic [255:0] write_data;
  logic         write_real;

  int  next_tile   = 0;
  int  writer_row  = 0;
  int  writer_place = -1;
  int  place_tile [8];
  bit  place_used [8];

  always_ff @(posedge clk) begin
    if (write_now) begin
      tb_rd_data <= tile_memory[write_addr];
      if (write_real) begin
        tile_memory[write_addr] <= write_data;
      end
      if (tb_rd_en) begin
        $display("ERROR: " ,"read in a write cycle");
        errors++;
      end
    end else if (tb_rd_en) begin
      tb_rd_data <= tile_memory[tb_rd_addr];
    end
  end

  always_ff @(posedge clk) begin
    tile_valid <= 1'b0;
    write_now  <= tb_write_next;
    if (rst) begin
      tb_write_next <= 1'b0;
    end else begin
      // rows go out in the cycle after the announcement
      if (tb_write_next) begin
        write_real <= 1'b0;
        if (writer_place >= 0 && writer_row < 8) begin
          write_addr <= 6'(writer_place * 8 + writer_row);
          write_data <= pixels[case_of(next_tile)*8 + writer_row];
          write_real <= 1'b1;
          writer_row <= writer_row + 1;
        end else begin
          write_addr <= 6'($urandom_range(63));
        end
      end

      // tile complete once its last row is in
      if (write_now && write_real && writer_row == 8) begin
        tile_valid   <= 1'b1;
        tile_place   <= 3'(writer_place);
        tile_addr    <= address_of(next_tile);
        case_by_addr[address_of(next_tile)] = case_of(next_tile);
        place_tile[writer_place] = next_tile;
        writer_place <= -1;
        writer_row   <= 0;
        next_tile    <= next_tile + 1;
      end else if (writer_place < 0 && next_tile < tile_count && !tile_valid) begin
        for (int p = 0; p < 8; p++) begin
          if (!place_used[p] && writer_place < 0) begin
            place_used[p] = 1'b1;
            writer_place <= p;
            break;
          end
        end
      end

      tb_write_next <= (writer_place >= 0 && writer_row < 8 && !tb_write_next && $urandom_range(99) < write_rate)
                    || ($urandom_range(99) < dummy_rate);
    end
  end

  // ==========================================================================
  // Slot buffers and slot allocation
  // ==========================================================================

  logic [255:0] slot_memory [2][64];
  bit           slot_busy   [2][16];
  int           slot_wait   = 0;

  always_ff @(posedge clk) begin
    slot_gnt <= 1'b0;
    if (!rst && slot_req && !slot_gnt && $urandom_range(99) < slot_rate) begin
      int buffer;
      int index;
      buffer = int'($urandom_range(1));
      index  = int'($urandom_range(15));
      for (int k = 0; k < 32; k++) begin
        if (!slot_busy[buffer][index]) begin
          break;
        end
        index = (index + 1) % 16;
        if (index == 0) begin
          buffer = 1 - buffer;
        end
      end
      if (!slot_busy[buffer][index]) begin
        slot_busy[buffer][index] = 1'b1;
        slot_gnt     <= 1'b1;
        slot_gnt_buf <= 1'(buffer);
        slot_gnt_idx <= 4'(index);
      end
    end
  end

  logic [1:0] grant_mask = 2'b00;
  logic [1:0] grant_now;
  int         grant_phase = 0;
  int         head_wait   = 0;
  int         burst_left  = 0;
  logic       burst_on    = 1'b0;

  always_ff @(posedge clk) begin
    grant_mask  <= {($urandom_range(99) < grant_rate), ($urandom_range(99) < grant_rate)};
    grant_phase <= (grant_phase + 1) % grant_period;
    head_wait   <= (word_req != 2'b00 && word_gnt == 2'b00) ? head_wait + 1 : 0;
    if (burst_left <= 1) begin
      burst_on   <= !burst_on;
      burst_left <= burst_on ? int'($urandom_range(grant_wait, 1)) : int'($urandom_range(grant_period, 1));
    end else begin
      burst_left <= burst_left - 1;
    end
  end

  always_comb begin
    case (grant_mode)
      1:       grant_now = {2{grant_phase == 0}};
      2:       grant_now = {2{u_engine.queue_count == 2'd3 || head_wait >= grant_wait}};
      3:       grant_now = {2{burst_on}};
      default: grant_now = grant_mask;
    endcase
  end

  assign word_gnt = rst ? 2'b00 : (word_req & grant_now);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (word_gnt[b]) begin
        slot_memory[b][word_addr] <= word_data;
      end
    end
  end

  // ==========================================================================
  // Commit check
  // ==========================================================================

  int committed = 0;
  int passes    = 0;
  int raws      = 0;
  int expect_passes = 0;
  int expect_raws   = 0;
  int release_buf  [$];
  int release_slot [$];
  int release_time [$];
  int free_expect  [$];
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    commit_ready <= !rst && ($urandom_range(99) < commit_rate);
  end

  // Word trace, to compare the cycles of two queue designs
  bit trace_words = 1'b0;

  initial begin
    trace_words = $test$plusargs("trace_words");
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (trace_words && word_gnt[b]) begin
        $display("WORD %0d %0d %02h %064h", cycle, b, word_addr, word_data);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && pass_start) begin
      passes++;
    end
    if (!rst && raw_store) begin
      raws++;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && commit_valid && commit_ready) begin
      int tile;
      int words;
      int place;
      logic [31:0] expected;
      tile = -1;
      for (int p = 0; p < 8; p++) begin
        if (place_tile[p] >= 0 && address_of(place_tile[p]) == commit_header[31:14]) begin
          tile  = place_tile[p];
          place = p;
        end
      end
      if (tile < 0) begin
        $display("ERROR: " ,"commit of an unknown tile address %05h", commit_header[31:14]);
        errors++;
      end else begin
        expected = {address_of(tile), result[case_of(tile)][13:0]};
        if (commit_header != expected) begin
          $display("ERROR: " ,"tile %0d header %08h, expected %08h", tile, commit_header, expected);
          errors++;
        end
        words = (int'(result[case_of(tile)][10:0]) + 255) / 256;
        for (int k = 0; k < words; k++) begin
          if (slot_memory[commit_buf][commit_slot*4 + k] !== payload[case_of(tile)*4 + k]) begin
            $display("ERROR: " ,"tile %0d word %0d\n  got      %064h\n  expected %064h", tile, k,
                   slot_memory[commit_buf][commit_slot*4 + k], payload[case_of(tile)*4 + k]);
            errors++;
          end
        end
        expect_passes += int'(result[case_of(tile)][13:11]) + 1;
        expect_raws   += (result[case_of(tile)][13:11] == 3'd5) ? 1 : 0;
        free_expect.push_back(place);
        committed++;
      end
      release_buf.push_back(int'(commit_buf));
      release_slot.push_back(int'(commit_slot));
      release_time.push_back(int'(cycle) + release_wait);
    end

    if (release_time.size() > 0 && int'(cycle) >= release_time[0]) begin
      slot_busy[release_buf[0]][release_slot[0]] = 1'b0;
      void'(release_buf.pop_front());
      void'(release_slot.pop_front());
      void'(release_time.pop_front());
    end

    if (!rst && place_free) begin
      if (free_expect.size() == 0 || free_expect[0] != int'(place_free_idx)) begin
        $display("ERROR: " ,"place_free of place %0d not expected (queue %0d, head %0d)", place_free_idx, free_expect.size(), free_expect.size() ? free_expect[0] : -1);
        errors++;
      end else begin
        void'(free_expect.pop_front());
      end
      place_used[place_free_idx] = 1'b0;
      place_tile[place_free_idx] = -1;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int stall_cycles = 0;
  int read_cycles  = 0;

  always_ff @(posedge clk) begin
    if (!rst && u_engine.stall) begin
      stall_cycles++;
    end
    if (!rst && tb_rd_en) begin
      read_cycles++;
    end
  end

  // ==========================================================================
  // Word queue and holding register checks
  // ==========================================================================

  // The occupancy is rebuilt from the pushes at E6 and the granted pops, so
  // an overflow is seen even where the queue's own count would wrap.
  int queue_words   = 0;
  int rows_aligned  = 0;
  int hold_captures = 0;
  int full_cycles   = 0;
  int triple_pushes = 0;
  int back_to_back  = 0;
  int two_word_follow = 0;

  logic [1:0] pushed;
  logic       popped;

  assign pushed = u_engine.advance ? u_engine.push_count : 2'd0;
  assign popped = |(word_req & word_gnt);

  always_ff @(posedge clk) begin
    if (!rst) begin
      int words;
      words = queue_words + int'(pushed) - int'(popped);
      if (words > 3) begin
        $display("ERROR: word queue overflow, %0d words at cycle %0d", words, cycle);
        errors++;
      end
      // Pops of the cycle are not credited, because a push writes only
      // entries that were free before the cycle
      if (queue_words + int'(pushed) > 3) begin
        $display("ERROR: word queue push into an occupied entry, %0d words and %0d pushed at cycle %0d",
                 queue_words, pushed, cycle);
        errors++;
      end
      if (popped && queue_words == 0) begin
        $display("ERROR: word queue pop while empty at cycle %0d", cycle);
        errors++;
      end
      queue_words <= words;
      if (words == 3) begin
        full_cycles++;
      end

      if (u_engine.stall && u_engine.e0_valid) begin
        hold_captures++;
        if (u_engine.hold_valid) begin
          $display("ERROR: row read at cycle %0d overwrites the held row", cycle);
          errors++;
        end
      end
      if (u_engine.advance && u_engine.e6_valid) begin
        rows_aligned++;
      end

      // A pass's last row completing two or three words, with the next
      // pass's first row right behind it, optionally of given cases
      if (u_engine.e6_last && u_engine.e5_valid && u_engine.e5_first
          && (lead_case < 0 || case_by_addr[u_engine.u_pass_seq.addr[u_engine.e6_ctx]] == lead_case)
          && (follow_case < 0 || case_by_addr[u_engine.u_pass_seq.addr[u_engine.e5_ctx]] == follow_case)) begin
        if (pushed == 2'd3) begin
          back_to_back++;
        end
        if (pushed == 2'd2) begin
          two_word_follow++;
        end
      end
      if (pushed == 2'd3) begin
        triple_pushes++;
      end
    end
  end

  // Turnaround: read of a pass's row 7 to the first read of the same
  // tile's next pass
  longint last_read_time [2];
  int     turnaround_min = 1000000;
  int     turnaround_max = 0;

  always_ff @(posedge clk) begin
    if (!rst && tb_rd_en) begin
      if (u_engine.read_last) begin
        last_read_time[u_engine.read_ctx] <= cycle;
      end
      if (u_engine.read_first && u_engine.read_q != 3'd0) begin
        int gap;
        gap = int'(cycle - last_read_time[u_engine.read_ctx]);
        turnaround_min = (gap < turnaround_min) ? gap : turnaround_min;
        turnaround_max = (gap > turnaround_max) ? gap : turnaround_max;
      end
    end
  end

  // Fault injection: without the stall the queue must be seen to overflow
  initial begin
    if ($test$plusargs("break_stall")) begin
      force u_engine.stall = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("tiles=%d", tile_count));
    void'($value$plusargs("write_rate=%d", write_rate));
    void'($value$plusargs("dummy_rate=%d", dummy_rate));
    void'($value$plusargs("grant_rate=%d", grant_rate));
    void'($value$plusargs("slot_rate=%d", slot_rate));
    void'($value$plusargs("commit_rate=%d", commit_rate));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("grant_mode=%d", grant_mode));
    void'($value$plusargs("grant_period=%d", grant_period));
    void'($value$plusargs("grant_wait=%d", grant_wait));
    void'($value$plusargs("min_hold=%d", min_hold));
    void'($value$plusargs("min_full=%d", min_full));
    void'($value$plusargs("min_triple=%d", min_triple));
    void'($value$plusargs("min_back_to_back=%d", min_back_to_back));
    void'($value$plusargs("min_two_word_follow=%d", min_two_word_follow));
    void'($value$plusargs("follow_case=%d", follow_case));
    void'($value$plusargs("lead_case=%d", lead_case));
    if ($value$plusargs("order=%s", order)) begin
      int value;
      value = -1;
      for (int i = 0; i <= order.len(); i++) begin
        if (i < order.len() && order[i] >= "0" && order[i] <= "9") begin
          value = (value < 0 ? 0 : value * 10) + int'(order[i]) - int'("0");
        end else if (value >= 0) begin
          case_list.push_back(value);
          value = -1;
        end
      end
    end
    $readmemh({cases, "/tile_pixels.hex"}, pixels);
    $readmemh({cases, "/tile_payload.hex"}, payload);
    $readmemh({cases, "/tile_result.hex"}, result);
    for (int p = 0; p < 8; p++) begin
      place_used[p] = 1'b0;
      place_tile[p] = -1;
    end
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 16; s++) begin
        slot_busy[b][s] = 1'b0;
      end
    end

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    fork
      wait (committed == tile_count);
      begin
        repeat (2000 * tile_count + 1000) @(posedge clk);
        $display("ERROR: " ,"timeout with %0d of %0d tiles committed", committed, tile_count);
        errors++;
      end
    join_any
    repeat (10) @(posedge clk);

    if (busy) begin
      $display("ERROR: " ,"engine still busy after its last commit");
      errors++;
    end
    if (passes != expect_passes || raws != expect_raws) begin
      $display("ERROR: " ,"pass_start %0d (expected %0d), raw_store %0d (expected %0d)", passes, expect_passes, raws, expect_raws);
      errors++;
    end

    if (rows_aligned != read_cycles) begin
      $display("ERROR: %0d rows read but %0d rows aligned", read_cycles, rows_aligned);
      errors++;
    end
    if (hold_captures < min_hold || full_cycles < min_full || triple_pushes < min_triple
        || back_to_back < min_back_to_back || two_word_follow < min_two_word_follow) begin
      $display("ERROR: coverage short: hold %0d/%0d  full %0d/%0d  triple %0d/%0d  back to back %0d/%0d  two-word follow %0d/%0d",
               hold_captures, min_hold, full_cycles, min_full, triple_pushes, min_triple,
               back_to_back, min_back_to_back, two_word_follow, min_two_word_follow);
      errors++;
    end

    $display("tiles %0d  passes %0d  raw %0d  cycles %0d  reads %0d  stall cycles %0d",
             committed, passes, raws, cycle, read_cycles, stall_cycles);
    $display("turnaround %0d to %0d cycles", turnaround_min, turnaround_max);
    $display("held rows %0d  full queue cycles %0d  three-word pushes %0d  back to back %0d  two-word follow %0d",
             hold_captures, full_cycles, triple_pushes, back_to_back, two_word_follow);
    if (errors == 0 && committed == tile_count) begin
      $display("ENGINE BENCH PASS");
    end else begin
      $display("ENGINE BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
