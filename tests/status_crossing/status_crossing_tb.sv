// STATUS crossing test

`timescale 1ns/1fs

module status_crossing_tb;

  import cse_pkg::*;

  localparam real CROSSING_BOUND = 1.0;
  localparam real DELAY_LIMIT = 0.95;
  localparam real DELAY_MARGIN = 0.05;
  localparam real REF_HALF = 5.0;
  localparam int HISTORY_SIZE = 16384;
  localparam int COMMAND_LIMIT = 1024;
  localparam int REPORT_LIMIT = 6;
  localparam int PROGRESS_STEP = 50;
  localparam int ACK_TIMEOUT = 40;
  localparam int POLL_LIMIT = 400;
  localparam int SETTLE_LIMIT = 200;

  localparam logic [7:0] ADDR_CMD    = 8'h20;
  localparam logic [7:0] ADDR_STATUS = 8'h24;

  localparam int BUSY_BIT         = 0;
  localparam int DONE_BIT         = 1;
  localparam int ERROR_BIT        = 2;
  localparam int ABORTED_BIT      = 3;
  localparam int COMMITTED_BIT    = 4;
  localparam int MEM_ERROR_BIT    = 5;
  localparam int CREDIT_ERROR_BIT = 6;
  localparam int SAVE_BIT         = 7;
  localparam int AGENT_ERROR_LSB  = 8;

  localparam int OUTCOME_GOOD   = 0;
  localparam int OUTCOME_FAULT  = 1;
  localparam int OUTCOME_CREDIT = 2;
  localparam int OUTCOME_ABORT  = 3;

  // Ports of cse_regs
  logic        clk_ref = 1'b0;
  logic        rst_ref_n = 1'b0;
  logic        core_reset_view_n = 1'b0;
  logic        core_ready_ref = 1'b0;
  logic        lock_ref = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        reg_irq;
  logic        pll_en;
  logic [6:0]  pll_mult;
  logic [23:0] remap_ref;
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        seq_idle = 1'b1;
  logic        copy_enable;
  logic        cmd_pulse;
  logic [1:0]  cmd_code;
  logic        cmd_fresh;
  logic [ADDR_W-1:12] base;
  logic        cmd_done = 1'b0;
  logic        cmd_accepted = 1'b0;
  logic        mem_outstanding = 1'b0;

  // Sequencer's status register and the word as it reaches cse_regs
  logic [15:0] status_word = '0;
  logic [15:0] status_at_regs = '0;

  cse_regs dut (
    .clk_ref           (clk_ref),
    .rst_ref_n         (rst_ref_n),
    .core_reset_view_n (core_reset_view_n),
    .core_ready_ref    (core_ready_ref),
    .lock_ref          (lock_ref),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .reg_irq           (reg_irq),
    .pll_en            (pll_en),
    .pll_mult          (pll_mult),
    .remap_ref         (remap_ref),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .seq_idle          (seq_idle),
    .copy_enable       (copy_enable),
    .cmd_pulse         (cmd_pulse),
    .cmd_code          (cmd_code),
    .cmd_fresh         (cmd_fresh),
    .base              (base),
    .cmd_done          (cmd_done),
    .cmd_accepted      (cmd_accepted),
    .status            (status_at_regs),
    .mem_outstanding   (mem_outstanding)
  );

  // Scenario
  string scenario;
  int seed;
  int commands;
  real core_half;
  real ref_lag;
  real bit_delay [16];
  string bit_name [16] = '{"BUSY", "DONE", "ERROR", "ABORTED", "COMMITTED", "MEM_ERROR", "CREDIT_ERROR",
                           "SAVE", "AGENT0", "AGENT1", "AGENT2", "AGENT3", "AGENT4", "AGENT5", "AGENT6",
                           "AGENT7"};

  // Findings
  int error_count = 0;
  int torn_samples = 0;
  int torn_reads = 0;
  int false_success_samples = 0;
  int false_success_reads = 0;
  int misread_outcomes = 0;
  int samples = 0;
  int reads = 0;
  int exposed_changes = 0;
  int exposed_ends = 0;
  int failed_ends = 0;
  int reported = 0;

  task automatic note_error(input string text);
    error_count++;
    $display("STATUS_CROSSING ERROR %0.3f ns %s", $realtime, text);
  endtask

  function automatic string describe(input logic [15:0] word);
    return $sformatf("0x%04h (BUSY %0b DONE %0b ERROR %0b)", word, word[BUSY_BIT], word[DONE_BIT], word[ERROR_BIT]);
  endfunction

  // Draw from the scenario's seed
  function automatic int pick(input int low, input int high);
    int unsigned value;
    value = $random(seed);
    return low + int'(value % (high - low + 1));
  endfunction

  // Run the clocks. The first core edge is placed so that, with the core clock
  // locked, every clk_ref edge falls ref_lag after a core edge.
  initial begin
    forever #(REF_HALF) clk_ref = ~clk_ref;
  end

  initial begin
    wait (core_half > 0.0);
    #(REF_HALF - ref_lag - 4.0 * core_half);
    forever begin
      clk_core = 1'b1;
      #(core_half);
      clk_core = 1'b0;
      #(core_half);
    end
  end

  // Give each status bit its own transport delay from the sequencer's register
  // to the first flop that samples it. With one synchronizer per bit, that
  // flop is the bit's first stage and the delay is the crossing path that the
  // constraints bound by 1.0 ns. With the held word, it is status_hold in the
  // core domain.
  for (genvar i = 0; i < 16; i++) begin : g_status_wire
    always @(status_word[i])
      status_at_regs[i] <= #(bit_delay[i]) status_word[i];
  end

  // Delay each status_hold bit again on its way to status_ref, since that is
  // the held word's crossing path. The toggle and its acknowledge keep zero
  // delay, which is the worst case for data that they qualify.
`ifdef STATUS_HOLD_LATE
  for (genvar i = 0; i < 16; i++) begin : g_hold_wire
    always @(dut.status_hold[i])
      dut.status_hold_late[i] <= #(bit_delay[i]) dut.status_hold[i];
  end
`endif

  // Words the sequencer has held, in order
  logic [15:0] history [HISTORY_SIZE];
  int history_count = 1;
  int watch_index = 0;
  int read_index = 0;

  initial history[0] = '0;

  // Sequencer model and its plan
  bit plan_save;
  int plan_outcome;
  int plan_run;
  int plan_commit;
  int plan_fault;
  int plan_drain;
  logic plan_mem_error;
  logic [7:0] plan_agents;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_CHECK,
    CORE_RUN,
    CORE_DRAIN,
    CORE_END
  } core_state_t;

  core_state_t core_state = CORE_IDLE;
  int core_count;
  int drain_left;
  bit core_failed;
  int ends = 0;
  logic [15:0] end_word [COMMAND_LIMIT];

  // Record a change of the sequencer's word
  task automatic record_change(input logic [15:0] old_word, input logic [15:0] new_word);
    logic [15:0] changed;
    real earliest;
    real latest;
    real now;
    real next_ref;
    changed = old_word ^ new_word;
    if (history_count == HISTORY_SIZE) begin
      note_error("word history full");
      return;
    end
    history[history_count] = new_word;
    history_count++;

    // Count changes whose bits straddle a clk_ref edge at cse_regs
    earliest = CROSSING_BOUND;
    latest = 0.0;
    for (int i = 0; i < 16; i++) begin
      if (changed[i]) begin
        if (bit_delay[i] < earliest)
          earliest = bit_delay[i];
        if (bit_delay[i] > latest)
          latest = bit_delay[i];
      end
    end
    now = $realtime;
    next_ref = REF_HALF + 2.0 * REF_HALF * $ceil((now + 0.000001 - REF_HALF) / (2.0 * REF_HALF));
    if (now + earliest < next_ref && next_ref < now + latest) begin
      exposed_changes++;
      if (old_word[BUSY_BIT] && !new_word[BUSY_BIT])
        exposed_ends++;
    end
  endtask

  // Run the sequencer model
  always @(posedge clk_core) begin
    logic [15:0] next_status;
    bit abort_now;
    if (!rst_core_n) begin
      core_state = CORE_IDLE;
      cmd_done <= 1'b0;
      cmd_accepted <= 1'b0;
      seq_idle <= 1'b1;
      status_word <= '0;
    end else begin
      next_status = status_word;
      abort_now = cmd_pulse && cmd_code == CMD_ABORT;
      cmd_done <= 1'b0;
      cmd_accepted <= 1'b0;

      // Answer a command that meets a running one
      if (cmd_pulse && core_state != CORE_IDLE) begin
        cmd_done <= 1'b1;
        cmd_accepted <= abort_now;
      end

      case (core_state)
        CORE_IDLE: begin
          if (cmd_pulse && (cmd_code == CMD_SAVE || cmd_code == CMD_RESTORE)) begin
            core_state = CORE_CHECK;
          end else if (cmd_pulse) begin
            cmd_done <= 1'b1;
            cmd_accepted <= abort_now;
          end
        end

        // Accept and load the start word
        CORE_CHECK: begin
          cmd_done <= 1'b1;
          cmd_accepted <= 1'b1;
          next_status = '0;
          next_status[BUSY_BIT] = 1'b1;
          next_status[SAVE_BIT] = plan_save;
          core_count = 0;
          core_failed = 1'b0;
          core_state = CORE_RUN;
        end

        // Set the flags of a running command
        CORE_RUN: begin
          core_count++;
          if (plan_save && core_count == plan_commit)
            next_status[COMMITTED_BIT] = 1'b1;
          if (abort_now) begin
            next_status[ABORTED_BIT] = 1'b1;
            core_failed = 1'b1;
            drain_left = plan_drain;
            core_state = CORE_DRAIN;
          end else if (plan_outcome == OUTCOME_FAULT && core_count == plan_fault) begin
            next_status[MEM_ERROR_BIT] = plan_mem_error;
            next_status[AGENT_ERROR_LSB +: 8] = plan_agents;
            core_failed = 1'b1;
            drain_left = plan_drain;
            core_state = CORE_DRAIN;
          end else if (core_count >= plan_run) begin
            if (plan_outcome == OUTCOME_CREDIT) begin
              next_status[CREDIT_ERROR_BIT] = 1'b1;
              core_failed = 1'b1;
            end
            core_state = CORE_END;
          end
        end

        CORE_DRAIN: begin
          if (abort_now)
            next_status[ABORTED_BIT] = 1'b1;
          drain_left--;
          if (drain_left <= 0)
            core_state = CORE_END;
        end

        // End on one edge, as the sequencer does in SEQ_END
        CORE_END: begin
          next_status[BUSY_BIT] = 1'b0;
          next_status[DONE_BIT] = 1'b1;
          next_status[ERROR_BIT] = core_failed;
          if (ends < COMMAND_LIMIT)
            end_word[ends] = next_status;
          if (core_failed)
            failed_ends++;
          ends++;
          core_state = CORE_IDLE;
        end

        default: begin
          core_state = CORE_IDLE;
        end
      endcase

      seq_idle <= core_state == CORE_IDLE;
      if (next_status != status_word)
        record_change(status_word, next_status);
      status_word <= next_status;
    end
  end

  // Match a word against those held since the last match
  task automatic match_word(input logic [15:0] word, inout int index, output bit known);
    known = 1'b0;
    for (int j = index; j < history_count && !known; j++) begin
      if (history[j] === word) begin
        index = j;
        known = 1'b1;
      end
    end
  endtask

  function automatic bit false_success(input logic [15:0] word);
    return !word[BUSY_BIT] && word[DONE_BIT] && !word[ERROR_BIT] && ends > 0 && end_word[ends - 1][ERROR_BIT];
  endfunction

  task automatic report_tear(input string where, input logic [15:0] word, input int index);
    reported++;
    if (reported <= REPORT_LIMIT)
      $display("status_crossing: torn %s at %0.3f ns: %s after %s, sequencer holds %s", where, $realtime,
               describe(word), describe(history[index]), describe(history[history_count - 1]));
  endtask

  // Watch the reference-side word every clk_ref cycle
  bit watching = 1'b0;

  always @(negedge clk_ref) begin
    bit known;
    if (watching) begin
      samples++;
      match_word(dut.status_ref, watch_index, known);
      if (!known) begin
        torn_samples++;
        if (false_success(dut.status_ref))
          false_success_samples++;
        report_tear("reference-side word", dut.status_ref, watch_index);
      end
    end
  end

  // Access one register as a clk_ref requester
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output bit acked, output bit error, output logic [31:0] read_data);
    int edges;
    @(posedge clk_ref);
    #1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    acked = 1'b0;
    error = 1'b0;
    read_data = '0;
    forever begin
      @(posedge clk_ref);
      edges++;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        error = reg_err;
        read_data = reg_rdata;
        break;
      end
      if (edges > ACK_TIMEOUT)
        break;
    end
    #1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_wdata = '0;
  endtask

  task automatic write_command(input logic [1:0] code);
    bit acked;
    bit error;
    logic [31:0] data;
    reg_access(1'b1, ADDR_CMD, {30'd0, code}, acked, error, data);
    if (!acked)
      note_error($sformatf("no reg_ack for CMD %0d", code));
    else if (error)
      note_error($sformatf("reg_err for CMD %0d", code));
  endtask

  task automatic read_status(output logic [15:0] word, output bit ok);
    bit acked;
    bit error;
    bit known;
    logic [31:0] data;
    reg_access(1'b0, ADDR_STATUS, '0, acked, error, data);
    ok = acked && !error;
    word = data[15:0];
    if (!acked) begin
      note_error("no reg_ack for a STATUS read");
    end else if (error) begin
      note_error("reg_err for a STATUS read");
    end else begin
      reads++;
      match_word(word, read_index, known);
      if (!known) begin
        torn_reads++;
        if (false_success(word))
          false_success_reads++;
        report_tear("STATUS read", word, read_index);
      end
    end
  endtask

  // Pick the scenario
  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "locked_error_late";
    commands = 300;
    core_half = 0.0;

    // Delays in ns from bit 0 (BUSY) to bit 15 (AGENT7)
    if (scenario == "locked_error_late") begin
      seed = 11;
      ref_lag = 0.40;
      bit_delay = '{0.10, 0.15, 0.75, 0.30, 0.85, 0.55, 0.20, 0.65, 0.05, 0.25, 0.35, 0.45, 0.50, 0.60, 0.70, 0.90};
      core_half = 0.5;
    end else if (scenario == "locked_done_late") begin
      seed = 23;
      ref_lag = 0.60;
      bit_delay = '{0.20, 0.90, 0.45, 0.80, 0.10, 0.70, 0.30, 0.05, 0.15, 0.25, 0.35, 0.40, 0.50, 0.65, 0.75, 0.95};
      core_half = 0.5;
    end else if (scenario == "drifting") begin
      // Run the core clock 100 ppm slow, so the phase to clk_ref sweeps 1 ns every 10 us
      seed = 37;
      ref_lag = 0.5;
      bit_delay = '{0.05, 0.50, 0.95, 0.35, 0.65, 0.20, 0.80, 0.10, 0.15, 0.25, 0.30, 0.40, 0.45, 0.55, 0.60, 0.70};
      commands = 400;
      core_half = 0.50005;
    end else begin
      $display("STATUS_CROSSING ERROR unknown scenario %s", scenario);
      $finish;
    end
  end

  // Check the delay table against the crossing bound
  task automatic check_delays();
    string line;
    line = "";
    for (int i = 0; i < 16; i++) begin
      line = {line, $sformatf(" %s %0.2f", bit_name[i], bit_delay[i])};
      if (bit_delay[i] <= 0.0 || bit_delay[i] > DELAY_LIMIT)
        note_error($sformatf("%s delay %0.3f ns outside 0 to %0.2f ns", bit_name[i], bit_delay[i], DELAY_LIMIT));
      for (int j = 0; j < i; j++)
        if (bit_delay[j] == bit_delay[i])
          note_error($sformatf("%s and %s share the delay %0.3f ns", bit_name[j], bit_name[i], bit_delay[i]));
      if (core_half == 0.5 && ref_lag - DELAY_MARGIN < bit_delay[i] && bit_delay[i] < ref_lag + DELAY_MARGIN)
        note_error($sformatf("%s delay %0.3f ns within %0.2f ns of the clk_ref edge", bit_name[i], bit_delay[i],
                             DELAY_MARGIN));
    end
    $display("status_crossing: delays in ns (bound %0.1f ns):%s", CROSSING_BOUND, line);
  endtask

  // Reset both domains
  task automatic reset_domains();
    repeat (4) @(posedge clk_ref);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_ref);
    rst_ref_n = 1'b1;
    repeat (3) @(negedge clk_ref);
    core_reset_view_n = 1'b1;
    repeat (2) @(negedge clk_ref);
    core_ready_ref = 1'b1;
    repeat (4) @(negedge clk_ref);
  endtask

  // Plan one command
  task automatic plan_command();
    int draw;
    plan_save = pick(0, 9) < 6;
    draw = pick(0, 9);
    if (draw < 5)
      plan_outcome = OUTCOME_GOOD;
    else if (draw < 8 || (draw == 8 && plan_save))
      plan_outcome = OUTCOME_FAULT;
    else if (draw == 8)
      plan_outcome = OUTCOME_CREDIT;
    else
      plan_outcome = OUTCOME_ABORT;
    plan_run = pick(20, 300);
    plan_commit = pick(3, 15);
    plan_fault = pick(plan_commit + 1, plan_run);
    plan_drain = pick(1, 40);
    plan_mem_error = pick(0, 1);
    plan_agents = 8'(pick(0, 255));
    if (!plan_mem_error && plan_agents == '0)
      plan_agents[pick(0, 7)] = 1'b1;
  endtask

  // Run the commands and poll each to its end
  initial begin
    logic [15:0] word;
    bit ok;
    int polls;
    int abort_after;
    int waited;
    real started;

    wait (core_half > 0.0);
    $display("status_crossing: scenario %s, %0d commands, seed %0d, core period %0.4f ns, clk_ref period %0.1f ns",
             scenario, commands, seed, 2.0 * core_half, 2.0 * REF_HALF);
    if (core_half == 0.5)
      $display("status_crossing: core clock locked, each clk_ref edge %0.2f ns after a core edge", ref_lag);
    else
      $display("status_crossing: core clock drifting against clk_ref");
    check_delays();
    started = $realtime;
    reset_domains();
    watching = 1'b1;

    for (int n = 0; n < commands; n++) begin
      plan_command();
      abort_after = pick(1, 4);
      write_command(plan_save ? CMD_SAVE : CMD_RESTORE);

      // Poll STATUS until BUSY falls, aborting on the way when planned
      polls = 0;
      do begin
        read_status(word, ok);
        polls++;
        if (plan_outcome == OUTCOME_ABORT && polls == abort_after)
          write_command(CMD_ABORT);
      end while (ok && word[BUSY_BIT] && polls < POLL_LIMIT);
      if (polls == POLL_LIMIT)
        note_error($sformatf("BUSY still set after %0d reads of command %0d", POLL_LIMIT, n));

      // Wait for the end, then compare the outcome software read
      waited = 0;
      while (ends <= n && waited < SETTLE_LIMIT) begin
        @(posedge clk_ref);
        waited++;
      end
      if (ends <= n)
        note_error($sformatf("command %0d did not end", n));
      else if (word !== end_word[n])
        misread_outcomes++;

      // Let the reference side settle on the end word
      waited = 0;
      while (dut.status_ref !== status_word && waited < SETTLE_LIMIT) begin
        @(posedge clk_ref);
        waited++;
      end
      if (dut.status_ref !== status_word)
        note_error($sformatf("STATUS never settled at %s after command %0d", describe(status_word), n));
      repeat (pick(0, 12)) @(posedge clk_ref);

      if ((n + 1) % PROGRESS_STEP == 0)
        $display("status_crossing: %0d of %0d command ends, %0d torn samples, %0d torn reads", n + 1, commands,
                 torn_samples, torn_reads);
    end

    watching = 1'b0;
    $display("STATUS_CROSSING RESULT scenario=%s commands=%0d ends=%0d failed_ends=%0d changes=%0d exposed_changes=%0d exposed_ends=%0d samples=%0d torn_samples=%0d false_success_samples=%0d reads=%0d torn_reads=%0d false_success_reads=%0d misread_outcomes=%0d errors=%0d sim_us=%0.1f",
             scenario, commands, ends, failed_ends, history_count - 1, exposed_changes, exposed_ends, samples, torn_samples,
             false_success_samples, reads, torn_reads, false_success_reads, misread_outcomes, error_count,
             ($realtime - started) / 1000.0);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    wait (core_half > 0.0);
    #(commands * 4000.0);
    note_error("time limit reached");
    $display("STATUS_CROSSING RESULT scenario=%s ends=%0d errors=%0d timeout=1", scenario, ends, error_count);
    $finish;
  end

endmodule
