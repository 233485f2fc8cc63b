// ----------------------------------------------------------------------------
// fbc_axi_wr.sv: AXI4 write master for payloads and headers
// ----------------------------------------------------------------------------

module fbc_axi_wr (
  input  logic                 clk,
  input  logic                 free_clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // AXI write channels
  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [39:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [255:0]         axi_wdata,
  output logic [31:0]          axi_wstrb,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]           axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */

  // Active bases
  input  logic [39:7]          payload_base,
  input  logic [39:2]          header_base,

  // Commit queue
  input  logic                 cq_valid,
  output logic                 cq_ready,
  input  logic [31:0]          cq_header,
  input  logic                 cq_buf,
  input  logic [3:0]           cq_slot,

  // Slot buffer reads
  output logic [1:0]           rd_req,
  output logic [5:0]           rd_addr,
  input  logic [1:0]           rd_gnt,
  input  logic [1:0][255:0]    rd_data,

  // Slot release
  output logic                 free_valid,
  output logic                 free_buf,
  output logic [3:0]           free_slot,

  // Header queue macro
  output logic                 hq_ce,
  output logic                 hq_we,
  output logic [7:0]           hq_addr,
  output logic [31:0]          hq_wdata,
  input  logic [31:0]          hq_rdata,

  // Events
  output logic                 error_valid,
  output logic                 done_valid,
  output logic [5:0]           done_index,

  // Block clock activity
  output logic                 active
);

  localparam int JOB_DEPTH   = 4;
  localparam int TRACK_DEPTH = 32;

  logic       issue_ready;
  logic       header_issue;
  logic       payload_issue;
  logic       payload_b;

  // --------------------------------------------------------------------------
  // Header queue port
  // --------------------------------------------------------------------------

  // One header read is in flight at a time, and a read takes the port ahead
  // of a commit's header write, which then waits a cycle.
  logic [7:0] hq_write_ptr;
  logic [7:0] hq_read_ptr;
  logic [6:0] headers_ready;
  logic       fetch_1;
  logic       fetch_2;
  logic       fetch_go;
  logic       h1_valid;
  logic [31:0] h1_header;
  logic       p1_valid;
  logic       p1_moves;

  assign fetch_go = (headers_ready != 7'd0) & ~h1_valid & ~fetch_1 & ~fetch_2;
  assign cq_ready = cq_valid & (~p1_valid | p1_moves) & ~fetch_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      hq_ce         <= 1'b0;
      hq_we         <= 1'b0;
      hq_write_ptr  <= '0;
      hq_read_ptr   <= '0;
      headers_ready <= '0;
      fetch_1       <= 1'b0;
      fetch_2       <= 1'b0;
    end else begin
      hq_ce         <= fetch_go | cq_ready;
      hq_we         <= cq_ready;
      hq_write_ptr  <= hq_write_ptr + 8'(cq_ready);
      hq_read_ptr   <= hq_read_ptr + 8'(fetch_go);
      headers_ready <= headers_ready + 7'(payload_b) - 7'(fetch_go);
      fetch_1       <= fetch_go;
      fetch_2       <= fetch_1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go | cq_ready) begin
      hq_addr <= fetch_go ? hq_read_ptr : hq_write_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (cq_ready) begin
      hq_wdata <= cq_header;
    end
  end

  // --------------------------------------------------------------------------
  // Header stages
  // --------------------------------------------------------------------------

  logic        h1_moves;
  logic        h2_valid;
  logic [39:0] h2_addr;
  logic [31:0] h2_header;

  assign h1_moves = h1_valid & (~h2_valid | header_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
    end else begin
      if (fetch_2) begin
        h1_valid <= 1'b1;
      end else if (h1_moves) begin
        h1_valid <= 1'b0;
      end
      if (h1_moves) begin
        h2_valid <= 1'b1;
      end else if (header_issue) begin
        h2_valid <= 1'b0;
      end
    end
  end

  logic         h1_clk;
  logic         h2_clk;
  logic [18:0]  header_low;
  logic [39:20] header_high;

  // Carry select on the upper bits, which the base alone decides
  assign header_low  = {1'b0, header_base[19:2]} + {1'b0, h1_header[31:14]};
  assign header_high = header_low[18] ? header_base[39:20] + 20'd1 : header_base[39:20];

  fbc_clock_gate u_h1_gate (
    .clk       (clk),
    .enable    (fetch_2),
    .scan_en   (scan_en),
    .gated_clk (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    h1_header <= hq_rdata;
  end

  fbc_clock_gate u_h2_gate (
    .clk       (clk),
    .enable    (h1_moves),
    .scan_en   (scan_en),
    .gated_clk (h2_clk)
  );

  always_ff @(posedge h2_clk) begin
    h2_addr   <= {header_high, header_low[17:0], 2'b00};
    h2_header <= h1_header;
  end

  // --------------------------------------------------------------------------
  // Payload stages
  // --------------------------------------------------------------------------

  logic [17:0] p1_tile;
  logic        p1_buf;
  logic [3:0]  p1_slot;
  logic [1:0]  p1_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] length_less_one;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        p2_valid;
  logic [39:0] p2_addr;
  logic        p2_buf;
  logic [3:0]  p2_slot;
  logic [1:0]  p2_last;
  logic [5:0]  p2_index;

  logic [18:0]  payload_low;
  logic [39:25] payload_high;

  assign length_less_one = cq_header[10:0] - 11'd1;
  assign payload_low     = {1'b0, payload_base[24:7]} + {1'b0, p1_tile};
  assign payload_high    = payload_low[18] ? payload_base[39:25] + 15'd1 : payload_base[39:25];
  assign p1_moves        = p1_valid & (~p2_valid | payload_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      if (cq_ready) begin
        p1_valid <= 1'b1;
      end else if (p1_moves) begin
        p1_valid <= 1'b0;
      end
      if (p1_moves) begin
        p2_valid <= 1'b1;
      end else if (payload_issue) begin
        p2_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cq_ready) begin
      p1_tile <= cq_header[31:14];
      p1_buf  <= cq_buf;
      p1_slot <= cq_slot;
      p1_last <= length_less_one[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (p1_moves) begin
      p2_addr  <= {payload_high, payload_low[17:0], 7'd0};
      p2_buf   <= p1_buf;
      p2_slot  <= p1_slot;
      p2_last  <= p1_last;
      p2_index <= p1_tile[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Burst issue, headers first
  // --------------------------------------------------------------------------

  logic [2:0] job_count;
  logic [5:0] track_count;
  logic       aw_skid_valid;
  logic       issue;

  assign issue_ready   = ~aw_skid_valid & (job_count < 3'(JOB_DEPTH)) & (track_count < 6'(TRACK_DEPTH));
  assign header_issue  = h2_valid & issue_ready;
  assign payload_issue = p2_valid & issue_ready & ~h2_valid;
  assign issue         = header_issue | payload_issue;

  logic [39:0] issue_addr;
  logic [7:0]  issue_len;
  logic [2:0]  issue_size;

  assign issue_addr = header_issue ? h2_addr : p2_addr;
  assign issue_len  = header_issue ? 8'd0 : {6'd0, p2_last};
  assign issue_size = header_issue ? 3'd2 : 3'd5;

  // --------------------------------------------------------------------------
  // AW output register and skid
  // --------------------------------------------------------------------------

  logic        aw_valid_q;
  logic        aw_out_free;
  logic [50:0] aw_skid;
  logic        aw_out_load;
  logic        aw_skid_load;
  logic        aw_out_clk;
  logic        aw_skid_clk;

  assign aw_out_free  = ~aw_valid_q | axi_awready;
  assign aw_out_load  = aw_out_free & (aw_skid_valid | issue);
  assign aw_skid_load = issue & ~aw_out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid_q    <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aw_out_free) begin
        aw_valid_q    <= aw_skid_valid | issue;
        aw_skid_valid <= 1'b0;
      end else if (issue) begin
        aw_skid_valid <= 1'b1;
      end
    end
  end

  fbc_clock_gate u_aw_out_gate (
    .clk       (clk),
    .enable    (aw_out_load),
    .scan_en   (scan_en),
    .gated_clk (aw_out_clk)
  );

  always_ff @(posedge aw_out_clk) begin
    {axi_awaddr, axi_awlen, axi_awsize} <= aw_skid_valid ? aw_skid : {issue_addr, issue_len, issue_size};
  end

  fbc_clock_gate u_aw_skid_gate (
    .clk       (clk),
    .enable    (aw_skid_load),
    .scan_en   (scan_en),
    .gated_clk (aw_skid_clk)
  );

  always_ff @(posedge aw_skid_clk) begin
    aw_skid <= {issue_addr, issue_len, issue_size};
  end

  assign axi_awvalid = aw_valid_q & ~rst;

  // --------------------------------------------------------------------------
  // W job queue
  // --------------------------------------------------------------------------

  logic [JOB_DEPTH-1:0][42:0] job_queue;
  logic [1:0]                 job_wr;
  logic [1:0]                 job_rd;
  logic [42:0]                job_entry;
  logic                       job_load;

  assign job_entry = header_issue ? {1'b1, 1'b0, 4'd0, 2'd0, h2_header, h2_addr[4:2]}
                                  : {1'b0, p2_buf, p2_slot, p2_last, 32'd0, 3'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      job_wr    <= '0;
      job_rd    <= '0;
      job_count <= '0;
    end else begin
      job_wr    <= job_wr + 2'(issue);
      job_rd    <= job_rd + 2'(job_load);
      job_count <= job_count + 3'(issue) - 3'(job_load);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      job_queue[job_wr] <= job_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Response tracker
  // --------------------------------------------------------------------------

  logic [TRACK_DEPTH-1:0][6:0] track_queue;
  logic [4:0]                  track_wr;
  logic [4:0]                  track_rd;
  logic                        b_take;
  logic                        b_error;
  logic                        track_pop;
  logic [6:0]                  track_head;
  logic [5:0]                  track_count_next;
  logic                        bready_q;
  logic [5:0]                  header_index;

  assign track_pop        = b_take & (track_count != 6'd0);
  assign track_head       = track_queue[track_rd];
  assign track_count_next = track_count + 6'(issue) - 6'(track_pop);
  assign header_index     = fbc_pkg::busy_index(h2_header[31:14]);

  always_ff @(posedge clk) begin
    if (rst) begin
      track_wr    <= '0;
      track_rd    <= '0;
      track_count <= '0;
      bready_q    <= 1'b0;
      b_take      <= 1'b0;
    end else begin
      track_wr    <= track_wr + 5'(issue);
      track_rd    <= track_rd + 5'(track_pop);
      track_count <= track_count_next;
      bready_q    <= track_count_next != 6'd0;
      b_take      <= axi_bvalid & bready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      track_queue[track_wr] <= header_issue ? {1'b1, header_index} : {1'b0, p2_index};
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid & bready_q) begin
      b_error <= axi_bresp[1];
    end
  end

  assign axi_bready = bready_q & ~rst;
  assign payload_b  = track_pop & ~track_head[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid  <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      done_valid  <= track_pop & track_head[6];
      error_valid <= b_take & b_error;
    end
  end

  always_ff @(posedge clk) begin
    if (track_pop) begin
      done_index <= track_head[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // W job reader
  // --------------------------------------------------------------------------

  // Slot reads and header beats pass through the same two stages, in job
  // order, into the beat queue. A read or header enters only while the queue
  // has room for it and for everything already in flight, so the slot buffer
  // latency needs no rollback and one job follows another without a gap.
  localparam int BEAT_DEPTH = 4;

  logic        job_valid;
  logic        job_header;
  logic        job_buf;
  logic [3:0]  job_slot;
  logic [1:0]  job_last;
  logic [31:0] job_word;
  logic [2:0]  job_lane;
  logic [1:0]  read_ptr;
  logic        read_done;
  logic        room;
  logic        granted;
  logic        header_go;
  logic        read_last;
  logic        job_done;
  logic [2:0]  beat_count;
  logic        stage_1;
  logic        stage_1_header;
  logic        stage_1_last;
  logic        stage_1_buf;
  logic [3:0]  stage_1_slot;
  logic [34:0] stage_1_word;
  logic        stage_2;
  logic        stage_2_header;
  logic        stage_2_last;
  logic        stage_2_buf;
  logic [3:0]  stage_2_slot;
  logic [34:0] stage_2_word;
  logic        stage_1_next;
  logic [2:0]  beat_count_next;

  assign granted   = |rd_gnt;
  assign header_go = job_valid & job_header & room;
  assign read_last = read_ptr == job_last;
  assign job_done  = header_go | (granted & read_last);
  assign job_load  = (job_count != 3'd0) & (~job_valid | job_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      read_ptr  <= '0;
      read_done <= 1'b0;
    end else begin
      if (job_load) begin
        job_valid <= 1'b1;
        read_ptr  <= '0;
        read_done <= 1'b0;
      end else begin
        if (job_done) begin
          job_valid <= 1'b0;
        end
        if (granted) begin
          read_ptr  <= read_ptr + 2'd1;
          read_done <= read_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      {job_header, job_buf, job_slot, job_last, job_word, job_lane} <= job_queue[job_rd];
    end
  end

  assign rd_req[0] = job_valid & ~job_header & ~read_done & room & ~job_buf;
  assign rd_req[1] = job_valid & ~job_header & ~read_done & room & job_buf;
  assign rd_addr   = {job_slot, read_ptr};

  // --------------------------------------------------------------------------
  // Read latency stages
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= stage_1_next;
      stage_2 <= stage_1;
    end
  end

  always_ff @(posedge clk) begin
    if (granted | header_go) begin
      stage_1_header <= job_header;
      stage_1_last   <= job_header | read_last;
      stage_1_buf    <= job_buf;
      stage_1_slot   <= job_slot;
      stage_1_word   <= {job_lane, job_word};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_1) begin
      stage_2_header <= stage_1_header;
      stage_2_last   <= stage_1_last;
      stage_2_buf    <= stage_1_buf;
      stage_2_slot   <= stage_1_slot;
      stage_2_word   <= stage_1_word;
    end
  end

  // The slot is released once its last word has been captured
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= stage_2 & ~stage_2_header & stage_2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_2) begin
      free_buf  <= stage_2_buf;
      free_slot <= stage_2_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------

  logic [BEAT_DEPTH-1:0][257:0] beat_queue;
  logic [1:0]                   beat_wr;
  logic [1:0]                   beat_rd;
  logic [257:0]                 beat_in;
  logic                         beat_pop;
  logic [257:0]                 beat_head;

  always_comb begin
    if (stage_2_header) begin
      beat_in = {1'b1, 1'b1, 221'd0, stage_2_word};
    end else begin
      beat_in = {1'b0, stage_2_last, stage_2_buf ? rd_data[1] : rd_data[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_wr    <= '0;
      beat_rd    <= '0;
      beat_count <= '0;
    end else begin
      beat_wr    <= beat_wr + 2'(stage_2);
      beat_rd    <= beat_rd + 2'(beat_pop);
      beat_count <= beat_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_2) begin
      beat_queue[beat_wr] <= beat_in;
    end
  end

  assign beat_head = beat_queue[beat_rd];

  // Room is registered from next-cycle counts to keep the beat count adder
  // off the slot grant path
  assign stage_1_next    = granted | header_go;
  assign beat_count_next = beat_count + 3'(stage_2) - 3'(beat_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b1;
    end else begin
      room <= (beat_count_next + 3'(stage_1_next) + 3'(stage_1)) < 3'(BEAT_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // W output register
  // --------------------------------------------------------------------------

  logic         w_valid_q;
  logic         w_out_free;
  logic [288:0] w_beat;

  always_comb begin
    if (beat_head[257]) begin
      w_beat = {{8{beat_head[31:0]}}, 32'hF << (4 * beat_head[34:32]), 1'b1};
    end else begin
      w_beat = {beat_head[255:0], 32'hFFFF_FFFF, beat_head[256]};
    end
  end

  assign w_out_free = ~w_valid_q | axi_wready;
  assign beat_pop   = w_out_free & (beat_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid_q <= 1'b0;
    end else if (w_out_free) begin
      w_valid_q <= beat_count != 3'd0;
    end
  end

  logic w_out_clk;

  fbc_clock_gate u_w_out_gate (
    .clk       (clk),
    .enable    (beat_pop),
    .scan_en   (scan_en),
    .gated_clk (w_out_clk)
  );

  always_ff @(posedge w_out_clk) begin
    {axi_wdata, axi_wstrb} <= w_beat[288:1];
  end

  // WLAST is reset so that it is never unknown, even with WVALID low. It runs
  // on core_clk ahead of the block gate, so that a core reset clears it at
  // its first edge even while the gate is closed.
  always_ff @(posedge free_clk) begin
    if (rst) begin
      axi_wlast <= 1'b0;
    end else if (beat_pop) begin
      axi_wlast <= w_beat[0];
    end
  end

  assign axi_wvalid = w_valid_q & ~rst;

  // --------------------------------------------------------------------------
  // Block clock activity
  // --------------------------------------------------------------------------

  // From the commit queue's pop to the events of the last B response
  assign active = hq_ce | fetch_1 | fetch_2 | (headers_ready != 7'd0)
                | h1_valid | h2_valid | p1_valid | p2_valid
                | aw_valid_q | aw_skid_valid | (job_count != 3'd0) | job_valid
                | stage_1 | stage_2 | free_valid | (beat_count != 3'd0) | w_valid_q
                | (track_count != 6'd0) | done_valid | error_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Port model of the bursts, for the checks only
  logic [7:0]  check_len [64];
  logic        check_header [64];
  logic [5:0]  check_wr;
  logic [5:0]  check_rd;
  logic [5:0]  check_b_rd;
  logic [8:0]  check_beat;
  logic [15:0] payload_responses;
  logic [15:0] header_addresses;
  logic        aw_take;
  logic        b_handshake;

  assign aw_take     = axi_awvalid && axi_awready;
  assign b_handshake = axi_bvalid && axi_bready;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_wr          <= '0;
      check_rd          <= '0;
      check_b_rd        <= '0;
      check_beat        <= '0;
      payload_responses <= '0;
      header_addresses  <= '0;
    end else begin
      if (issue) begin
        check_len[check_wr] <= issue_len;
        check_wr            <= check_wr + 6'd1;
      end
      if (axi_wvalid && axi_wready) begin
        if (axi_wlast) begin
          check_beat <= '0;
          check_rd   <= check_rd + 6'd1;
        end else begin
          check_beat <= check_beat + 9'd1;
        end
      end
      if (b_handshake) begin
        check_b_rd <= check_b_rd + 6'd1;
        if (!check_header[check_b_rd]) begin
          payload_responses <= payload_responses + 16'd1;
        end
      end
      if (aw_take && axi_awsize == 3'd2) begin
        header_addresses <= header_addresses + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      check_header[check_wr] <= header_issue;
    end
  end

  w_beat_after_issue: assert property (@(posedge clk) disable iff (rst)
    (axi_wvalid && axi_wready) |-> check_wr != check_rd);

  w_beats_within_length: assert property (@(posedge clk) disable iff (rst)
    (axi_wvalid && axi_wready) |-> check_beat <= 9'(check_len[check_rd]));

  w_last_placed: assert property (@(posedge clk) disable iff (rst)
    (axi_wvalid && axi_wready) |-> axi_wlast == (check_beat == 9'(check_len[check_rd])));

  // Responses come in address order, so the n-th header may go out only once
  // n payload responses have been taken
  header_after_payload_response: assert property (@(posedge clk) disable iff (rst)
    (axi_awvalid && axi_awsize == 3'd2) |-> payload_responses != header_addresses);

  aw_held_until_ready: assert property (@(posedge clk) disable iff (rst)
    (axi_awvalid && !axi_awready) |=> axi_awvalid && $stable({axi_awaddr, axi_awlen, axi_awsize}));

  w_held_until_ready: assert property (@(posedge clk) disable iff (rst)
    (axi_wvalid && !axi_wready) |=> axi_wvalid && $stable({axi_wdata, axi_wstrb, axi_wlast}));

  slot_read_within_payload: assert property (@(posedge clk) disable iff (rst)
    granted |-> read_ptr <= job_last && !read_done && !job_header);

  room_matches_counts: assert property (@(posedge clk) disable iff (rst)
    room == ((beat_count + 3'(stage_1) + 3'(stage_2)) < 3'(BEAT_DEPTH)));

  beat_queue_no_overflow: assert property (@(posedge clk) disable iff (rst)
    stage_2 |-> beat_count != 3'(BEAT_DEPTH) || beat_pop);

  header_queue_no_overflow: assert property (@(posedge clk) disable iff (rst)
    cq_ready |-> (hq_write_ptr - hq_read_ptr) != 8'hFF);

  tracker_no_overflow: assert property (@(posedge clk) disable iff (rst)
    issue |-> track_count != 6'(TRACK_DEPTH));

  job_queue_no_overflow: assert property (@(posedge clk) disable iff (rst)
    issue |-> job_count != 3'(JOB_DEPTH));

  response_has_burst: assert property (@(posedge clk) disable iff (rst)
    b_take |-> track_count != 6'd0);

  one_slot_buffer_read: assert property (@(posedge clk) disable iff (rst)
    $onehot0(rd_req));

endmodule
