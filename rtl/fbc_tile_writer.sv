// ----------------------------------------------------------------------------
// fbc_tile_writer.sv: pixel input, engine choice, tile buffer writes
// ----------------------------------------------------------------------------

module fbc_tile_writer #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // Pixel stream
  input  logic                            pix_valid,
  output logic                            pix_ready,
  input  logic [255:0]                    pix_data,
  input  logic [17:0]                     pix_tile,

  // Acceptance and busy table
  input  logic                            accept_enable,
  input  logic                            clear_valid,
  input  logic [5:0]                      clear_index,
  output logic                            tile_accept,
  output logic                            writer_busy,
  output logic                            active,

  // Tile buffer write ports
  output logic [NUM_ENGINES-1:0]          tb_we,
  output logic [NUM_ENGINES-1:0][5:0]     tb_wr_addr,
  output logic [NUM_ENGINES-1:0][255:0]   tb_wr_data,

  // Engines
  output logic [NUM_ENGINES-1:0]          tb_write_next,
  output logic [NUM_ENGINES-1:0]          tile_valid,
  output logic [2:0]                      tile_place,
  output logic [17:0]                     tile_addr,
  input  logic [NUM_ENGINES-1:0]          place_free,
  input  logic [NUM_ENGINES-1:0][2:0]     place_free_idx
);

  // --------------------------------------------------------------------------
  // Input register and skid
  // --------------------------------------------------------------------------

  logic         ready_q;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [17:0]  skid_tile;
  logic         in_valid;
  logic [255:0] in_data;
  logic [17:0]  in_tile;
  logic         main_valid;
  logic [255:0] main_data;
  logic [17:0]  main_tile;
  logic         consume;
  logic         in_load;
  logic         in_moves;
  logic         skid_load;
  logic         in_capture;
  logic         skid_valid_next;
  logic         skid_clk;
  logic         in_clk;

  assign in_moves  = in_valid & (~main_valid | consume);
  assign in_load   = ~in_valid | in_moves;
  assign skid_load  = pix_valid & ready_q & ~in_load;
  assign in_capture = in_load & (skid_valid | (pix_valid & ready_q));

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid & in_load) begin
      skid_valid_next = 1'b0;
    end else if (skid_load) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q    <= 1'b0;
      skid_valid <= 1'b0;
      in_valid   <= 1'b0;
    end else begin
      ready_q    <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (in_load) begin
        in_valid <= skid_valid | (pix_valid & ready_q);
      end
    end
  end

  fbc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pix_data;
    skid_tile <= pix_tile;
  end

  fbc_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (in_capture),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= skid_valid ? skid_data : pix_data;
    in_tile <= skid_valid ? skid_tile : pix_tile;
  end

  assign pix_ready = ready_q & ~rst;

  // --------------------------------------------------------------------------
  // Main register
  // --------------------------------------------------------------------------

  // The beat in main_* is written next cycle exactly when write_q names an
  // engine, so write_q doubles as the registered tb_write_next.
  logic [NUM_ENGINES-1:0] write_q;
  logic [2:0]             row;
  logic                   main_keep;

  assign consume   = |write_q;
  assign main_keep = main_valid & ~consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
    end else begin
      main_valid <= main_keep | in_valid;
    end
  end

  logic main_clk;

  fbc_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (in_moves),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= in_data;
    main_tile <= in_tile;
  end

  // --------------------------------------------------------------------------
  // Free places and engine choice
  // --------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0][7:0] free_map;
  logic [NUM_ENGINES-1:0][2:0] place_next;
  logic [NUM_ENGINES-1:0][2:0] lowest_place;
  logic [NUM_ENGINES-1:0]      choice;
  logic                        choice_valid;
  logic [NUM_ENGINES-1:0]      last_engine;
  logic [NUM_ENGINES-1:0]      has_free;
  logic [NUM_ENGINES-1:0]      choice_next;
  logic                        choice_found;
  logic                        first_consume;
  logic [2:0]                  place_taken;

  assign first_consume = consume & (row == 3'd0);

  always_comb begin
    place_taken = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (write_q[e]) begin
        place_taken = place_taken | place_next[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (place_free[e]) begin
          free_map[e][place_free_idx[e]] <= 1'b1;
        end
        if (first_consume & write_q[e]) begin
          free_map[e][place_taken] <= 1'b0;
        end
      end
    end
  end

  // Lowest free place of each engine
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      lowest_place[e] = 3'd0;
      for (int p = 7; p >= 0; p--) begin
        if (free_map[e][p]) begin
          lowest_place[e] = 3'(p);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    place_next <= lowest_place;
  end

  // Round robin over engines with a free place
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      has_free[e] = |free_map[e];
    end
  end

  always_comb begin
    choice_next  = '0;
    choice_found = 1'b0;
    for (int k = 1; k <= NUM_ENGINES; k++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (last_engine[(e + NUM_ENGINES - k) % NUM_ENGINES] & has_free[e] & ~choice_found) begin
          choice_next[e] = 1'b1;
          choice_found   = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choice       <= '0;
      choice_valid <= 1'b0;
      last_engine  <= NUM_ENGINES'(1) << (NUM_ENGINES - 1);
    end else begin
      choice       <= choice_next;
      choice_valid <= |has_free;
      if (first_consume) begin
        last_engine <= write_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Busy table
  // --------------------------------------------------------------------------

  logic [63:0] busy;
  logic [5:0]  main_index;
  logic [5:0]  in_index;
  logic        main_hit;
  logic        in_hit;
  logic        busy_hit;

  assign main_index = fbc_pkg::busy_index(main_tile);
  assign in_index   = fbc_pkg::busy_index(in_tile);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      if (clear_valid) begin
        busy[clear_index] <= 1'b0;
      end
      if (first_consume) begin
        busy[main_index] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write decision for next cycle
  // --------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0] tile_engine;
  logic [NUM_ENGINES-1:0] tile_engine_next;
  logic [2:0]             row_next;
  logic                   next_valid;
  logic                   go;
  logic [NUM_ENGINES-1:0] write_next;

  assign row_next         = row + 3'(consume);
  assign next_valid       = main_keep | in_valid;

  // Both registers are looked up in parallel from flops and the late
  // main_keep only selects between the two hits, to keep the 64-entry table
  // off the consume path.
  assign main_hit         = busy[main_index];
  assign in_hit           = busy[in_index];
  assign busy_hit         = main_keep ? main_hit : in_hit;
  assign tile_engine_next = first_consume ? write_q : tile_engine;
  assign go               = accept_enable & choice_valid & ~busy_hit;

  always_comb begin
    write_next = '0;
    if (next_valid) begin
      if (row_next != 3'd0) begin
        write_next = tile_engine_next;
      end else if (go) begin
        write_next = choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q     <= '0;
      row         <= 3'd0;
      tile_engine <= '0;
    end else begin
      write_q     <= write_next;
      row         <= row_next;
      tile_engine <= tile_engine_next;
    end
  end

  assign tb_write_next = write_q;
  assign tile_accept   = first_consume;
  assign writer_busy   = consume | (row != 3'd0);

  // --------------------------------------------------------------------------
  // Tile buffer write registers
  // --------------------------------------------------------------------------

  logic [2:0] tile_place_q;
  logic [2:0] place_write;

  assign place_write = first_consume ? place_taken : tile_place_q;

  always_ff @(posedge clk) begin
    if (first_consume) begin
      tile_place_q <= place_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tb_we <= '0;
    end else begin
      tb_we <= write_q;
    end
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_write
    logic         write_clk;
    logic [5:0]   addr_q;
    logic [255:0] data_q;

    fbc_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_q[e]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      addr_q <= {place_write, row};
      data_q <= main_data;
    end

    assign tb_wr_addr[e] = addr_q;
    assign tb_wr_data[e] = data_q;
  end

  // --------------------------------------------------------------------------
  // Tile descriptor after the last row
  // --------------------------------------------------------------------------

  logic last_consume;
  logic tile_clk;

  assign last_consume = consume & (row == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= last_consume ? write_q : '0;
    end
  end

  fbc_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (last_consume),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_place <= tile_place_q;
    tile_addr  <= main_tile;
  end

  // --------------------------------------------------------------------------
  // Block clock activity
  // --------------------------------------------------------------------------

  // A tile with some rows written holds the gate open, so that core_idle is
  // always 1 while the gate is closed.
  assign active = skid_valid | in_valid | main_valid | (|write_q)
                | (|tb_we) | (|tile_valid) | (row != 3'd0);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [6:0] busy_count;
  logic [6:0] tiles_held;

  always_comb begin
    busy_count = '0;
    for (int i = 0; i < 64; i++) begin
      busy_count = busy_count + 7'(busy[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_held <= '0;
    end else begin
      tiles_held <= tiles_held + 7'(first_consume) - 7'(clear_valid);
    end
  end

  one_engine_per_beat: assert property (@(posedge clk) disable iff (rst)
    $onehot0(write_q));

  write_has_beat: assert property (@(posedge clk) disable iff (rst)
    consume |-> main_valid);

  accept_only_when_free: assert property (@(posedge clk) disable iff (rst)
    first_consume |-> !busy[main_index]);

  accept_only_when_enabled: assert property (@(posedge clk) disable iff (rst)
    first_consume |-> $past(accept_enable));

  clear_only_when_busy: assert property (@(posedge clk) disable iff (rst)
    clear_valid |-> busy[clear_index]);

  // Every tile in the block holds its own entry, so at most 64 are held
  busy_table_limit: assert property (@(posedge clk) disable iff (rst)
    tiles_held == busy_count && tiles_held <= 7'd64);

  skid_no_overrun: assert property (@(posedge clk) disable iff (rst)
    !(skid_load && skid_valid));

  beat_taken_only_when_ready: assert property (@(posedge clk) disable iff (rst)
    skid_load |-> ready_q);

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_check
    free_only_taken_places: assert property (@(posedge clk) disable iff (rst)
      place_free[e] |-> !free_map[e][place_free_idx[e]]);

    take_only_free_places: assert property (@(posedge clk) disable iff (rst)
      (first_consume && write_q[e]) |-> free_map[e][place_taken]);
  end

endmodule
