// Register port and command crossing

module cse_regs
  import cse_pkg::*;
(
  // Reference domain
  input  logic                  clk_ref,
  input  logic                  rst_ref_n,
  input  logic                  core_reset_view_n,
  input  logic                  core_ready_ref,
  input  logic                  lock_ref,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_err,
  output logic                  reg_irq,

  output logic                  pll_en,
  output logic [6:0]            pll_mult,
  output logic [23:0]           remap_ref,

  // Core domain
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  seq_idle,
  output logic                  copy_enable,
  output logic                  cmd_pulse,
  output logic [1:0]            cmd_code,
  output logic                  cmd_fresh,
  output logic [ADDR_W-1:12]    base,
  input  logic                  cmd_done,
  input  logic                  cmd_accepted,
  input  logic [15:0]           status,
  input  logic                  mem_outstanding
);

  // Port answer registers, gated by the reference reset, which asserts
  // asynchronously, so no access completes while the domain is in reset
  logic                         reg_ack_q;
  logic                         reg_err_q;
  logic [31:0]                  reg_rdata_q;

  assign reg_ack = reg_ack_q & rst_ref_n;
  assign reg_err = reg_err_q & rst_ref_n;
  assign reg_rdata = reg_rdata_q & {32{rst_ref_n}};

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_PLL_CFG    = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_BASE_LO    = 8'h10;
  localparam logic [7:0] ADDR_BASE_HI    = 8'h14;
  localparam logic [7:0] ADDR_REMAP      = 8'h18;
  localparam logic [7:0] ADDR_PLL_STATUS = 8'h1C;
  localparam logic [7:0] ADDR_CMD        = 8'h20;
  localparam logic [7:0] ADDR_STATUS     = 8'h24;

  localparam logic [31:0] ID_VALUE    = {16'h5C5E, 8'h01, 8'(WARP_ENTRIES)};
  localparam logic [23:0] REMAP_RESET = 24'hFA_C688;
  localparam logic [6:0]  MULT_RESET  = 7'd10;
  localparam logic [3:0]  CFG_SETTLE  = 4'd8;

  localparam int BUSY_BIT  = 0;
  localparam int DONE_BIT  = 1;
  localparam int ERROR_BIT = 2;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_EXEC,
    PORT_CMD_START,
    PORT_CMD_WAIT,
    PORT_RELEASE
  } port_state_t;

  typedef enum logic [1:0] {
    LINK_UNARMED,
    LINK_ARMED,
    LINK_WAIT,
    LINK_ACKED
  } link_state_t;

  // Reference-side state
  port_state_t   port_state;
  logic          req_q;
  logic          we_q;
  logic [7:0]    addr_q;
  logic [31:0]   wdata_q;
  logic [2:0]    ctrl;
  logic [2:0]    irq_status;
  logic [ADDR_W-1:12] base_ref;
  logic [1:0]    cmd_code_ref;
  logic          cmd_req;
  logic          ref_busy;
  logic [1:0]    link_settle;
  logic          busy_seen;
  logic [15:0]   status_seen;
  logic          lock_seen;
  logic          relocking;
  logic [3:0]    cfg_settle;

  // Synchronized views
  logic          ack_accept_ref;
  logic          ack_refuse_ref;
  logic [15:0]   status_ref;
  logic          status_toggle_ref;
  logic          status_taken;
  logic          status_take;
  logic          status_taken_core;
  logic          outstanding_ref;
  logic          req_core;

  // Core-side state
  logic [15:0]   status_hold;
  logic          status_toggle;
  logic          status_send;
  link_state_t   link_state;
  logic          ack_accept;
  logic          ack_refuse;

  // Decoded conditions
  logic          core_up;
  logic          command_busy;
  logic          link_idle;
  logic          link_settled;
  logic          busy_end;
  logic          lock_lost;
  logic          aligned;
  logic          write_pll;
  logic          write_pll_ok;
  logic          write_guarded_ok;
  logic          cmd_starts_run;
  logic [31:0]   read_value;
  logic          read_error;
  logic          write_error;
  logic          mult_in_range;
  logic [2:0]    irq_set;
  logic [2:0]    irq_clear;

  // Synchronize the acknowledge lines
  cse_sync u_ack_accept_sync (
    .clk (clk_ref),
    .d   (ack_accept),
    .q   (ack_accept_ref)
  );

  cse_sync u_ack_refuse_sync (
    .clk (clk_ref),
    .d   (ack_refuse),
    .q   (ack_refuse_ref)
  );

  // Carry STATUS as one held word. The core side loads status_hold and
  // flips status_toggle only when the reference side has taken the word
  // before it (status_taken, synchronized back), so the word stands still
  // from the toggle's flip until the reference side has captured it, and a
  // read returns one whole word of the sequencer's.
  assign status_send = (status != status_hold) & (status_taken_core == status_toggle);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      status_hold <= '0;
      status_toggle <= 1'b0;
    end else if (status_send) begin
      status_hold <= status;
      status_toggle <= ~status_toggle;
    end
  end

  cse_sync u_status_toggle_sync (
    .clk (clk_ref),
    .d   (status_toggle),
    .q   (status_toggle_ref)
  );

  cse_sync u_status_taken_sync (
    .clk (clk_core),
    .d   (status_taken),
    .q   (status_taken_core)
  );

  // Capture the held word on each flip of the synchronized toggle. Until the
  // core reset has been released, which takes running core clock edges, the
  // core side's word and toggle may still hold their power-up values, so the
  // reference side keeps the reset word and takes nothing. The reference reset
  // leaves the copy running, so STATUS keeps showing a command that runs
  // across it.
  assign status_take = status_toggle_ref != status_taken;

  always_ff @(posedge clk_ref) begin
    if (!core_reset_view_n || !core_ready_ref) begin
      status_ref <= '0;
      status_taken <= 1'b0;
    end else if (status_take) begin
      status_ref <= status_hold;
      status_taken <= status_toggle_ref;
    end
  end

  cse_sync u_outstanding_sync (
    .clk (clk_ref),
    .d   (mem_outstanding),
    .q   (outstanding_ref)
  );

  cse_sync u_req_sync (
    .clk (clk_core),
    .d   (cmd_req),
    .q   (req_core)
  );

  // Decode the reference-side conditions
  assign core_up = core_reset_view_n & core_ready_ref & lock_ref;
  assign command_busy = ref_busy | status_ref[BUSY_BIT];
  assign link_idle = ~cmd_req & ~ack_accept_ref & ~ack_refuse_ref;
  assign link_settled = link_settle == 2'd3;
  assign busy_end = ref_busy & link_settled & ~status_ref[BUSY_BIT] & ~busy_seen & core_reset_view_n;
  assign lock_lost = lock_seen & ~lock_ref & ~relocking;
  assign aligned = addr_q[1:0] == 2'b00;
  assign write_pll = we_q & (addr_q == ADDR_PLL_CFG);

  // Refuse a multiplier that would clock the core domain above 1.0 GHz or stop it
  assign mult_in_range = (wdata_q[14:8] != 7'd0) & (wdata_q[14:8] <= 7'd10);
  assign write_pll_ok = ~command_busy & ~outstanding_ref;
  assign write_guarded_ok = ~command_busy;
  assign cmd_starts_run = (cmd_code_ref == CMD_SAVE) | (cmd_code_ref == CMD_RESTORE);

  // Read data and read errors
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (addr_q)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {29'd0, ctrl};
      ADDR_PLL_CFG:    read_value = {17'd0, pll_mult, 7'd0, pll_en};
      ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
      ADDR_BASE_LO:    read_value = {base_ref[31:12], 12'd0};
      ADDR_BASE_HI:    read_value = {24'd0, base_ref[ADDR_W-1:32]};
      ADDR_REMAP:      read_value = {8'd0, remap_ref};
      ADDR_PLL_STATUS: read_value = {30'd0, core_up, lock_ref};
      ADDR_STATUS:     read_value = {16'd0, status_ref};
      default:         read_error = 1'b1;
    endcase
    if (addr_q == ADDR_STATUS && !core_up)
      read_error = 1'b1;
    if (!aligned)
      read_error = 1'b1;
  end

  // Write errors for every address but CMD
  always_comb begin
    write_error = 1'b0;
    case (addr_q)
      ADDR_CTRL:       write_error = 1'b0;
      ADDR_IRQ_STATUS: write_error = 1'b0;
      ADDR_PLL_CFG:    write_error = ~write_pll_ok | ~mult_in_range;
      ADDR_BASE_LO:    write_error = ~write_guarded_ok;
      ADDR_BASE_HI:    write_error = ~write_guarded_ok;
      ADDR_REMAP:      write_error = ~write_guarded_ok;
      default:         write_error = 1'b1;
    endcase
    if (!aligned)
      write_error = 1'b1;
  end

  // Collect interrupt events
  assign irq_set[0] = (status_ref[DONE_BIT] & ~status_seen[DONE_BIT]) | busy_end;
  assign irq_set[1] = (status_ref[ERROR_BIT] & ~status_seen[ERROR_BIT]) | (busy_end & status_ref[ERROR_BIT]);
  assign irq_set[2] = lock_lost;
  assign irq_clear = (port_state == PORT_EXEC && we_q && addr_q == ADDR_IRQ_STATUS) ? wdata_q[2:0] : 3'd0;

  // Capture the request
  always_ff @(posedge clk_ref) begin
    if (!rst_ref_n)
      req_q <= 1'b0;
    else
      req_q <= reg_req;
  end

  always_ff @(posedge clk_ref) begin
    if (port_state == PORT_IDLE) begin
      we_q <= reg_we;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Serve the register port
  always_ff @(posedge clk_ref) begin
    if (!rst_ref_n) begin
      port_state <= PORT_IDLE;
      reg_ack_q <= 1'b0;
      reg_err_q <= 1'b0;
      reg_rdata_q <= '0;
      ctrl <= '0;
      pll_en <= 1'b1;
      pll_mult <= MULT_RESET;
      base_ref <= '0;
      remap_ref <= REMAP_RESET;
      cmd_code_ref <= '0;
      cmd_req <= 1'b0;
      ref_busy <= 1'b0;
    end else begin
      reg_ack_q <= 1'b0;
      reg_err_q <= 1'b0;
      reg_rdata_q <= '0;
      if (busy_end || !core_reset_view_n)
        ref_busy <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (req_q)
            port_state <= PORT_EXEC;
        end

        PORT_EXEC: begin
          if (we_q && addr_q == ADDR_CMD) begin
            cmd_code_ref <= wdata_q[1:0];
            if (!core_up || wdata_q[1:0] == 2'd0 || (wdata_q[1:0] != CMD_ABORT && command_busy)) begin
              reg_ack_q <= 1'b1;
              reg_err_q <= 1'b1;
              port_state <= PORT_RELEASE;
            end else begin
              port_state <= PORT_CMD_START;
            end
          end else if (we_q) begin
            reg_ack_q <= 1'b1;
            reg_err_q <= write_error;
            port_state <= PORT_RELEASE;
            if (!write_error) begin
              case (addr_q)
                ADDR_CTRL: begin
                  ctrl <= wdata_q[2:0];
                end
                ADDR_PLL_CFG: begin
                  pll_en <= wdata_q[0];
                  pll_mult <= wdata_q[14:8];
                end
                ADDR_BASE_LO: begin
                  base_ref[31:12] <= wdata_q[31:12];
                end
                ADDR_BASE_HI: begin
                  base_ref[ADDR_W-1:32] <= wdata_q[7:0];
                end
                ADDR_REMAP: begin
                  remap_ref <= wdata_q[23:0];
                end
                default: begin
                end
              endcase
            end
          end else begin
            reg_ack_q <= 1'b1;
            reg_err_q <= read_error;
            reg_rdata_q <= read_error ? 32'd0 : read_value;
            port_state <= PORT_RELEASE;
          end
        end

        PORT_CMD_START: begin
          if (!core_reset_view_n) begin
            reg_ack_q <= 1'b1;
            reg_err_q <= 1'b1;
            port_state <= PORT_RELEASE;
          end else if (link_idle) begin
            cmd_req <= 1'b1;
            port_state <= PORT_CMD_WAIT;
          end
        end

        PORT_CMD_WAIT: begin
          if (!core_reset_view_n) begin
            cmd_req <= 1'b0;
            reg_ack_q <= 1'b1;
            reg_err_q <= 1'b1;
            port_state <= PORT_RELEASE;
          end else if (ack_accept_ref) begin
            cmd_req <= 1'b0;
            reg_ack_q <= 1'b1;
            ref_busy <= cmd_starts_run;
            port_state <= PORT_RELEASE;
          end else if (ack_refuse_ref) begin
            cmd_req <= 1'b0;
            reg_ack_q <= 1'b1;
            reg_err_q <= 1'b1;
            port_state <= PORT_RELEASE;
          end
        end

        PORT_RELEASE: begin
          if (!req_q)
            port_state <= PORT_IDLE;
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Track the end of an accepted command
  always_ff @(posedge clk_ref) begin
    if (!rst_ref_n || !link_idle)
      link_settle <= '0;
    else if (!link_settled)
      link_settle <= link_settle + 2'd1;
  end

  // Record previous samples, starting from the present ones after reset
  always_ff @(posedge clk_ref) begin
    busy_seen <= status_ref[BUSY_BIT];
    status_seen <= status_ref;
    lock_seen <= lock_ref;
  end

  // Excuse the lock loss that a configuration change causes
  always_ff @(posedge clk_ref) begin
    if (!rst_ref_n) begin
      cfg_settle <= CFG_SETTLE;
      relocking <= 1'b1;
    end else if (port_state == PORT_EXEC && write_pll && write_pll_ok && aligned) begin
      cfg_settle <= CFG_SETTLE;
      relocking <= 1'b1;
    end else begin
      if (cfg_settle != 4'd0)
        cfg_settle <= cfg_settle - 4'd1;
      if (cfg_settle == 4'd0 && lock_ref)
        relocking <= 1'b0;
    end
  end

  // Keep the interrupt flags
  always_ff @(posedge clk_ref) begin
    if (!rst_ref_n) begin
      irq_status <= '0;
      reg_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      reg_irq <= |(irq_status & ctrl);
    end
  end

  // Arm the core side only after it has seen the request low
  assign copy_enable = (link_state == LINK_ARMED) & req_core & seq_idle;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_state <= LINK_UNARMED;
      ack_accept <= 1'b0;
      ack_refuse <= 1'b0;
      cmd_pulse <= 1'b0;
    end else begin
      cmd_pulse <= 1'b0;
      case (link_state)
        LINK_UNARMED: begin
          if (!req_core)
            link_state <= LINK_ARMED;
        end

        LINK_ARMED: begin
          if (req_core) begin
            cmd_pulse <= 1'b1;
            link_state <= LINK_WAIT;
          end
        end

        LINK_WAIT: begin
          if (cmd_done) begin
            ack_accept <= cmd_accepted;
            ack_refuse <= ~cmd_accepted;
            link_state <= LINK_ACKED;
          end
        end

        LINK_ACKED: begin
          if (!req_core) begin
            ack_accept <= 1'b0;
            ack_refuse <= 1'b0;
            link_state <= LINK_ARMED;
          end
        end

        default: begin
          link_state <= LINK_UNARMED;
        end
      endcase
    end
  end

  // Copy the held command fields when the synchronized request arrives
  always_ff @(posedge clk_core) begin
    if (link_state == LINK_ARMED && req_core) begin
      cmd_code <= cmd_code_ref;
      cmd_fresh <= seq_idle;
    end
    if (copy_enable)
      base <= base_ref;
  end

endmodule
