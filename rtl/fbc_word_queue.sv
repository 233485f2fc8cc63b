// ----------------------------------------------------------------------------
// fbc_word_queue.sv: three-word queue between E6 and the slot ports
// ----------------------------------------------------------------------------

module fbc_word_queue (
  input  logic         clk,
  input  logic         rst,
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
  logic         valid   [DEPTH];
  logic         ctx     [DEPTH];
  logic         buffer  [DEPTH];
  logic [5:0]   address [DEPTH];
  logic [255:0] data    [DEPTH];

  logic [1:0] base;

  assign base = count - {1'b0, pop};

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic       take_new;
    logic [1:0] slice;

    assign slice    = 2'(e) - base;
    assign take_new = (2'(e) >= base) && (slice < push_count);

    logic [255:0] new_word;

    always_comb begin
      case (slice)
        2'd0:    new_word = push_word0;
        2'd1:    new_word = push_word1;
        default: new_word = {176'd0, push_word2};
      endcase
    end

    if (e < DEPTH - 1) begin : gen_shift
      always_ff @(posedge clk) begin
        if (rst) begin
          valid[e] <= 1'b0;
        end else if (take_new) begin
          valid[e] <= 1'b1;
        end else if (pop) begin
          valid[e] <= valid[e+1];
        end
      end

      always_ff @(posedge clk) begin
        if (take_new) begin
          ctx[e]     <= push_ctx;
          buffer[e]  <= push_buf;
          address[e] <= {push_slot, push_index + slice};
          data[e]    <= new_word;
        end else if (pop) begin
          ctx[e]     <= ctx[e+1];
          buffer[e]  <= buffer[e+1];
          address[e] <= address[e+1];
          data[e]    <= data[e+1];
        end
      end
    end else begin : gen_tail
      always_ff @(posedge clk) begin
        if (rst) begin
          valid[e] <= 1'b0;
        end else if (take_new) begin
          valid[e] <= 1'b1;
        end else if (pop) begin
          valid[e] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (take_new) begin
          ctx[e]     <= push_ctx;
          buffer[e]  <= push_buf;
          address[e] <= {push_slot, push_index + slice};
          data[e]    <= new_word;
        end
      end
    end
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
