// ----------------------------------------------------------------------------
// fbc_word_queue.sv: three-word queue between E6 and the slot ports
// ----------------------------------------------------------------------------

module fbc_word_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic [1:0]   push_count,
  input  logic [1:0]   push_index,
  input  logic [255:0] push_word0,
  input  logic [255:0] push_word1,
  input  logic [79:0]  push_word2,
  input  logic         push_ctx,
  input  logic         push_buf,
  input  logic [3:0]   push_slot,
  input  logic         pop,
  output logic         head_valid,
  output logic         head_buf,
  output logic [5:0]   head_addr,
  output logic [255:0] head_data,
  output logic [1:0]   count,
  output logic [1:0]   ctx_pending
);

  localparam int DEPTH = 3;

  // Entry 0 is the head, so the slot ports see flop outputs
  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0]        ctx;
  logic [DEPTH-1:0]        buffer;
  logic [DEPTH-1:0][5:0]   address;
  logic [DEPTH-1:0][255:0] data;

  logic [1:0] base;

  assign base = count - {1'b0, pop};

  // Every free entry is written with its word of a row at E6, whether the
  // row pushes that word or not, and only the valid bits follow the late
  // push count. This keeps the size arithmetic off the 768 data enables.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic       free;
    logic       take_new;
    logic [1:0] slice;

    assign slice    = 2'(e) - base;
    assign free     = (2'(e) >= base);
    assign take_new = free && (slice < push_count);

    logic [255:0] new_word;

    // Entry e can only take words 0 to e of the push
    always_comb begin
      new_word = push_word0;
      if (e >= 1 && slice == 2'd1) begin
        new_word = push_word1;
      end
      if (e >= 2 && slice == 2'd2) begin
        new_word = {176'd0, push_word2};
      end
    end

    logic         entry_valid;
    logic         entry_ctx;
    logic         entry_buffer;
    logic [5:0]   entry_address;
    logic [255:0] entry_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid <= 1'b0;
      end else if (take_new) begin
        entry_valid <= 1'b1;
      end else if (free) begin
        entry_valid <= 1'b0;
      end else if (pop) begin
        entry_valid <= (e < DEPTH - 1) ? valid[(e + 1) % DEPTH] : 1'b0;
      end
    end

    // Entry clock
    logic entry_clk;

    fbc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((free && push_valid) || (pop && !free)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (e < DEPTH - 1) begin : gen_shift
      always_ff @(posedge entry_clk) begin
        if (free) begin
          entry_ctx     <= push_ctx;
          entry_buffer  <= push_buf;
          entry_address <= {push_slot, push_index + slice};
          entry_data    <= new_word;
        end else begin
          entry_ctx     <= ctx[e+1];
          entry_buffer  <= buffer[e+1];
          entry_address <= address[e+1];
          entry_data    <= data[e+1];
        end
      end
    end else begin : gen_tail
      always_ff @(posedge entry_clk) begin
        entry_ctx     <= push_ctx;
        entry_buffer  <= push_buf;
        entry_address <= {push_slot, push_index + slice};
        entry_data    <= new_word;
      end
    end

    assign valid[e]   = entry_valid;
    assign ctx[e]     = entry_ctx;
    assign buffer[e]  = entry_buffer;
    assign address[e] = entry_address;
    assign data[e]    = entry_data;
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= base + push_count;
    end
  end

  always_comb begin
    ctx_pending = 2'b00;
    for (int e = 0; e < DEPTH; e++) begin
      if (valid[e]) begin
        ctx_pending[ctx[e]] = 1'b1;
      end
    end
  end

  assign head_valid = valid[0];
  assign head_buf   = buffer[0];
  assign head_addr  = address[0];
  assign head_data  = data[0];

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, base} + {1'b0, push_count} <= 3'(DEPTH))
        else $error("word queue overflow");
      assert (!(push_count != 2'd0) || ({1'b0, push_index} + {1'b0, push_count} <= 3'd4))
        else $error("slot word past word 3");
      assert (!pop || valid[0])
        else $error("word queue pop while empty");
    end
  end

endmodule
