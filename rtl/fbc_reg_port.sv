// ----------------------------------------------------------------------------
// fbc_reg_port.sv: register port and its clock crossings
// ----------------------------------------------------------------------------

module fbc_reg_port (
  // Register domain
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Core domain, synchronizers ahead of the block gate
  input  logic         core_free_clk,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_idle,
  output logic         accept_enable,
  output logic [39:7]  payload_base,
  output logic [39:2]  header_base,

  // Counter snapshot, core side
  output logic         snap_req,
  output logic [1:0]   snap_sel,
  input  logic         snap_ack,
  input  logic [31:0]  snap_data,
  input  logic         core_ready,

  // Block clock activity
  output logic         enable_change,
  output logic         active
);

  import fbc_pkg::*;

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  logic        req_q;
  logic        ack_q;
  logic        write_q;
  logic [5:0]  index_q;
  logic [31:0] wdata_q;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req & ~req_q) begin
      write_q <= reg_write;
      index_q <= reg_addr[7:2];
      wdata_q <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings into the register domain
  // --------------------------------------------------------------------------

  logic idle_sync;
  logic ack_sync;
  logic ready_sync;

  fbc_sync #(.WIDTH(1)) u_idle_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .async_in (core_idle),
    .sync_out (idle_sync)
  );

  // No reset here, so the acknowledge and the core's readiness are already
  // flushed through when a register reset ends. A reset synchronizer would
  // show the core unready for two cycles and cut short a counter read that
  // arrives right after the reset.
  fbc_sync #(.WIDTH(2)) u_snap_ack_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .async_in ({snap_ack, core_ready}),
    .sync_out ({ack_sync, ready_sync})
  );

  // --------------------------------------------------------------------------
  // Registers and access sequencing
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_WAIT,
    SNAP_DROP
  } snap_state_t;

  snap_state_t snap_state;
  logic        ctrl_enable;
  logic [31:7] payload_lo;
  logic [7:0]  payload_hi;
  logic [31:2] header_lo;
  logic [7:0]  header_hi;
  logic        snap_req_q;
  logic [1:0]  snap_sel_q;
  logic        pending;
  logic        counter_read;
  logic [31:0] local_rdata;
  logic [1:0]  counter_sel;

  assign pending      = req_q & ~ack_q;
  assign counter_read = ~write_q & ((index_q == REG_PASS_COUNT) | (index_q == REG_RAW_COUNT) | (index_q == REG_ERROR_COUNT));

  always_comb begin
    case (index_q)
      REG_PASS_COUNT: counter_sel = COUNT_PASS;
      REG_RAW_COUNT:  counter_sel = COUNT_RAW;
      default:        counter_sel = COUNT_ERROR;
    endcase
  end

  always_comb begin
    case (index_q)
      REG_CTRL:            local_rdata = {31'd0, ctrl_enable};
      REG_STATUS:          local_rdata = {31'd0, idle_sync};
      REG_PAYLOAD_BASE_LO: local_rdata = {payload_lo, 7'd0};
      REG_PAYLOAD_BASE_HI: local_rdata = {24'd0, payload_hi};
      REG_HEADER_BASE_LO:  local_rdata = {header_lo, 2'd0};
      REG_HEADER_BASE_HI:  local_rdata = {24'd0, header_hi};
      default:             local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ack_q       <= 1'b0;
      reg_rdata   <= '0;
      ctrl_enable <= 1'b0;
      payload_lo  <= '0;
      payload_hi  <= '0;
      header_lo   <= '0;
      header_hi   <= '0;
      snap_state  <= SNAP_IDLE;
      snap_req_q  <= 1'b0;
      snap_sel_q  <= COUNT_PASS;
    end else begin
      // Four-phase return
      if (ack_q & ~req_q) begin
        ack_q     <= 1'b0;
        reg_rdata <= '0;
      end

      // Local access
      if (pending & ~counter_read) begin
        ack_q <= 1'b1;
        if (write_q) begin
          case (index_q)
            REG_CTRL:            ctrl_enable <= wdata_q[0];
            REG_PAYLOAD_BASE_LO: payload_lo  <= wdata_q[31:7];
            REG_PAYLOAD_BASE_HI: payload_hi  <= wdata_q[7:0];
            REG_HEADER_BASE_LO:  header_lo   <= wdata_q[31:2];
            REG_HEADER_BASE_HI:  header_hi   <= wdata_q[7:0];
            default:             ;
          endcase
        end else begin
          reg_rdata <= local_rdata;
        end
      end

      // Counter snapshot
      case (snap_state)
        SNAP_IDLE: begin
          if (pending & counter_read & ~ack_sync) begin
            if (ready_sync) begin
              snap_req_q <= 1'b1;
              snap_sel_q <= counter_sel;
              snap_state <= SNAP_WAIT;
            end else begin
              ack_q     <= 1'b1;
              reg_rdata <= '0;
            end
          end
        end
        SNAP_WAIT: begin
          // A core reset drops the ready flag, which ends a read that met
          // it. No read starts while the acknowledge still shows high.
          if (ack_sync) begin
            ack_q      <= 1'b1;
            reg_rdata  <= snap_data;
            snap_req_q <= 1'b0;
            snap_state <= SNAP_DROP;
          end else if (~ready_sync) begin
            ack_q      <= 1'b1;
            reg_rdata  <= '0;
            snap_req_q <= 1'b0;
            snap_state <= SNAP_DROP;
          end
        end
        default: begin
          if (~ack_sync) begin
            snap_state <= SNAP_IDLE;
          end
        end
      endcase
    end
  end

  assign reg_ack  = ack_q & ~reg_rst;
  assign snap_sel = snap_sel_q;

  // --------------------------------------------------------------------------
  // Crossings into the core domain
  // --------------------------------------------------------------------------

  logic enable_core;

  fbc_sync #(.WIDTH(1)) u_enable_sync (
    .clk      (core_free_clk),
    .rst      (core_rst),
    .async_in (ctrl_enable),
    .sync_out (enable_core)
  );

  fbc_sync #(.WIDTH(1)) u_snap_sync (
    .clk      (core_free_clk),
    .rst      (core_rst),
    .async_in (snap_req_q),
    .sync_out (snap_req)
  );

  // --------------------------------------------------------------------------
  // Pending and active bases
  // --------------------------------------------------------------------------

  // The bases are read across the crossing only at the synchronized rise of
  // ENABLE, at the third or fourth core_clk edge after the write of CTRL and
  // before any later register write can land. Base writes in the window
  // after a core reset are forbidden by the interface. The pending set waits
  // one extra cycle before it may become active so that a tile started in the
  // cycle of the rise has already cleared core_idle. Acceptance is registered
  // and stays off in the cycle of the rise, so no tile can take the old active
  // set once the rise has been seen.
  logic        enable_last;
  logic        enable_rise;
  logic        pending_valid;
  logic        pending_armed;
  logic        promote;
  logic        active_valid;
  logic        pending_next;
  logic        active_next;
  logic [39:7] pending_payload;
  logic [39:2] pending_header;

  assign enable_rise  = enable_core & ~enable_last;
  assign promote      = pending_armed & core_idle & ~enable_rise;
  assign pending_next = enable_rise | (pending_valid & ~promote);
  assign active_next  = active_valid | promote;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable_last     <= 1'b0;
      pending_valid   <= 1'b0;
      pending_armed   <= 1'b0;
      active_valid    <= 1'b0;
      accept_enable   <= 1'b0;
      pending_payload <= '0;
      pending_header  <= '0;
      payload_base    <= '0;
      header_base     <= '0;
    end else begin
      enable_last   <= enable_core;
      pending_valid <= pending_next;
      pending_armed <= pending_valid & ~enable_rise & ~promote;
      active_valid  <= active_next;
      accept_enable <= enable_core & ~enable_rise & active_next & ~pending_next;
      if (enable_rise) begin
        pending_payload <= {payload_hi, payload_lo};
        pending_header  <= {header_hi, header_lo};
      end
      if (promote) begin
        payload_base <= pending_payload;
        header_base  <= pending_header;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block clock activity
  // --------------------------------------------------------------------------

  // Enable wake and base capture
  assign enable_change = enable_core ^ enable_last;
  assign active        = pending_valid | pending_armed;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The active set never changes under an accepted tile
  bases_stable_while_busy: assert property (@(posedge core_clk) disable iff (core_rst)
    (accept_enable || !core_idle) |=> $stable(payload_base) && $stable(header_base));

  no_accept_while_pending: assert property (@(posedge core_clk) disable iff (core_rst)
    accept_enable |-> active_valid && !pending_valid);

endmodule
