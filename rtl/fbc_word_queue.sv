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

  // Circular buffer with one-hot pointers. The grant arrives late from the
  // slot ports, so a pop moves only the read pointer, the valid bits and the
  // count, and the entry enables and selects depend on pushes alone.
  logic [DEPTH-1:0]        read_ptr;
  logic [DEPTH-1:0]        write_ptr;
  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0]        take_new;
  logic [DEPTH-1:0]        ctx;
  logic [DEPTH-1:0]        buffer;
  logic [DEPTH-1:0][5:0]   address;
  logic [DEPTH-1:0][255:0] data;

  // Every free entry is written with its word of a row at E6, whether the
  // row pushes that word or not, and only the valid bits follow the late
  // push count. The stall leaves room for a row without counting the pops
  // of its cycle, so a push never lands on a valid entry.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic       free;
    logic [1:0] slice;

    assign free = !valid[e];

    always_comb begin
      slice = 2'd0;
      if (write_ptr[(e + DEPTH - 1) % DEPTH]) begin
        slice = 2'd1;
      end
      if (write_ptr[(e + DEPTH - 2) % DEPTH]) begin
        slice = 2'd2;
      end
    end

    assign take_new[e] = free && (slice < push_count);

    logic [255:0] new_word;

    always_comb begin
      case (slice)
        2'd1:    new_word = push_word1;
        2'd2:    new_word = {176'd0, push_word2};
        default: new_word = push_word0;
      endcase
    end

    logic entry_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid <= 1'b0;
      end else if (take_new[e]) begin
        entry_valid <= 1'b1;
      end else if (pop && read_ptr[e]) begin
        entry_valid <= 1'b0;
      end
    end

    // Entry clock
    logic entry_clk;

    fbc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push_valid && free),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic         entry_ctx;
    logic         entry_buffer;
    logic [5:0]   entry_address;
    logic [255:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_ctx     <= push_ctx;
      entry_buffer  <= push_buf;
      entry_address <= {push_slot, push_index + slice};
      entry_data    <= new_word;
    end

    assign valid[e]   = entry_valid;
    assign ctx[e]     = entry_ctx;
    assign buffer[e]  = entry_buffer;
    assign address[e] = entry_address;
    assign data[e]    = entry_data;
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= 3'b001;
      write_ptr <= 3'b001;
      count     <= 2'd0;
    end else begin
      if (pop) begin
        read_ptr <= {read_ptr[1:0], read_ptr[2]};
      end
      case (push_count)
        2'd1:    write_ptr <= {write_ptr[1:0], write_ptr[2]};
        2'd2:    write_ptr <= {write_ptr[0], write_ptr[2:1]};
        default: write_ptr <= write_ptr;
      endcase
      count <= count - {1'b0, pop} + push_count;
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

  // Head flags
  // The head's valid and buffer bits are kept in flops of their own, so the
  // word request leaves the engine straight from a flop.
  logic [DEPTH-1:0] read_next;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] buffer_next;

  // The popped entry is never the next head, so its valid bit is left set
  assign read_next  = pop ? {read_ptr[1:0], read_ptr[2]} : read_ptr;
  assign valid_next = valid | take_new;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      buffer_next[e] = (push_valid && !valid[e]) ? push_buf : buffer[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= |(valid_next & read_next);
    end
  end

  always_ff @(posedge clk) begin
    head_buf <= |(buffer_next & read_next);
  end

  // Head select
  always_comb begin
    head_addr = '0;
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_addr = head_addr | (address[e] & {6{read_ptr[e]}});
      head_data = head_data | (data[e] & {256{read_ptr[e]}});
    end
  end

  // Checks
  // Valid entries run from the read pointer, and the write pointer follows
  // them.
  logic [DEPTH-1:0] read_step;
  logic [DEPTH-1:0] expect_valid;
  logic [DEPTH-1:0] expect_write;

  assign read_step = {read_ptr[1:0], read_ptr[2]};

  always_comb begin
    case (count)
      2'd1:    begin expect_valid = read_ptr;             expect_write = read_step; end
      2'd2:    begin expect_valid = read_ptr | read_step; expect_write = {read_ptr[0], read_ptr[2:1]}; end
      2'd3:    begin expect_valid = 3'b111;               expect_write = read_ptr; end
      default: begin expect_valid = 3'b000;               expect_write = read_ptr; end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, count} + {1'b0, push_count} <= 3'(DEPTH))
        else $error("word queue overflow, push into an occupied entry");
      assert ($countones(take_new) == int'(push_count))
        else $error("word queue push count not taken");
      assert ($countones(read_ptr) == 1 && valid == expect_valid && write_ptr == expect_write)
        else $error("word queue pointers disagree with count");
      assert (!(push_count != 2'd0) || ({1'b0, push_index} + {1'b0, push_count} <= 3'd4))
        else $error("slot word past word 3");
      assert (!pop || head_valid)
        else $error("word queue pop while empty");
      assert (head_valid == |(valid & read_ptr) && (!head_valid || head_buf == |(buffer & read_ptr)))
        else $error("word queue head flags disagree with the head entry");
    end
  end

endmodule
