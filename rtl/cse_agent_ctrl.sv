// Save agent control

module cse_agent_ctrl
  import cse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Sequencer framing
  input  logic                    spine_quiesce,
  input  logic                    spine_restore,
  input  logic                    spine_commit,
  input  logic                    spine_resume,
  output logic                    spine_quiesced,
  output logic                    spine_delivered,
  output logic [3:0]              spine_error,
  output logic [LINE_INDEX_W-1:0] spine_up_count,
  output logic [1:0]              spine_credit,

  // Core framing
  output logic                    core_quiesce,
  input  logic                    core_quiesced,
  output logic                    core_commit,
  output logic                    core_restore,
  output logic                    core_resume,

  // Frames for the units
  output logic                    save_active,
  output logic                    save_open_next,
  output logic                    restore_active,

  // Save stream checks on each line taken, and routing of the head line
  input  logic                    taken_valid,
  input  logic [1:0]              taken_kind,
  input  logic                    taken_last,
  output logic [STATE_LINES-1:0]  taken_position,
  input  logic                    head_valid,
  input  logic [STATE_LINES-1:0]  head_position,
  input  logic                    head_pop,
  output logic                    head_discard,
  output logic                    head_to_state,
  output logic                    head_to_bank,
  output logic                    stream_error_next,
  output logic [STATE_LINES-1:0]  save_load,

  // Restore events
  input  logic                    header_error,
  input  logic                    unpacker_credit,
  input  logic                    egress_credit,
  input  logic                    egress_last_moved
);

  logic                    quiesce_q;
  logic                    restore_q;
  logic                    commit_q;
  logic                    resume_q;
  logic                    quiesced_q;
  logic                    committed_q;
  logic                    delivered_q;
  localparam int SHMEM_COUNT_W = $clog2(SHMEM_LINES);

  logic [3:0]              error_q;
  logic [1:0]              credit_q;
  logic [LINE_INDEX_W-1:0] count_q;

  logic [STATE_LINES-1:0]  position;
  logic [SHMEM_COUNT_W-1:0] shmem_count;
  logic                    shmem_final;
  logic                    stream_done;

  logic                    expect_barrier;
  logic                    expect_warp;
  logic                    expect_shmem;
  logic                    head_state;
  logic                    kind_good;
  logic                    order_error;
  logic                    short_error;
  logic                    long_error;
  logic                    line_error;
  logic                    stream_error;
  logic                    check;
  logic                    store;
  logic                    command_start;
  logic [3:0]              error_set;

  // Register the framing levels and strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesce_q <= 1'b0;
      restore_q <= 1'b0;
      commit_q <= 1'b0;
      resume_q <= 1'b0;
      quiesced_q <= 1'b0;
    end else begin
      quiesce_q <= spine_quiesce;
      restore_q <= spine_restore;
      commit_q <= spine_commit;
      resume_q <= spine_resume;
      quiesced_q <= core_quiesced & spine_quiesce;
    end
  end

  // Keep the core framing low during reset before the first edge
  assign core_quiesce = quiesce_q & rst_n;
  assign core_restore = restore_q & rst_n;
  assign core_commit = commit_q & rst_n;
  assign core_resume = resume_q & rst_n;
  assign spine_quiesced = quiesced_q;

  assign save_active = quiesce_q;
  assign restore_active = restore_q;

  // Open the up-link once commit has left within the save frame
  assign save_open_next = spine_quiesce & (committed_q | commit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_q <= 1'b0;
    end else begin
      committed_q <= save_open_next;
    end
  end

  // Check each line in the cycle after the link takes it, by the stream
  // position of the lines taken before it. The check comes no later than the
  // first cycle in which the line can stand at the head, so a line queued
  // behind a full bank is judged at once.
  assign expect_barrier = |position[BARRIER_LINES-1:0];
  assign expect_warp = |position[STATE_LINES-1:BARRIER_LINES];
  assign expect_shmem = ~|position & ~stream_done;

  assign kind_good = (expect_barrier & (taken_kind == KIND_BARRIER))
                   | (expect_warp & (taken_kind == KIND_WARP))
                   | (expect_shmem & (taken_kind == KIND_SHMEM));

  assign order_error = ~stream_done & ~kind_good;
  assign short_error = taken_last & ~shmem_final & ~stream_done;
  assign long_error = stream_done | (shmem_final & ~taken_last);
  assign line_error = order_error | short_error | long_error;
  assign stream_error = |error_q[ERR_LONG:ERR_ORDER];
  assign check = taken_valid & ~stream_error;
  assign stream_error_next = stream_error | (check & line_error);

  // Track the save stream position of the taken lines
  always_ff @(posedge clk) begin
    if (!rst_n || !save_active) begin
      position <= STATE_LINES'(1);
      shmem_count <= '0;
      shmem_final <= (SHMEM_LINES == 1);
      stream_done <= 1'b0;
    end else if (check && !line_error) begin
      position <= position << 1;
      if (expect_shmem) begin
        shmem_count <= shmem_count + 1'b1;
        shmem_final <= (shmem_count == SHMEM_COUNT_W'(SHMEM_LINES - 2));
        stream_done <= shmem_final;
      end
    end
  end

  assign taken_position = position;

  // Route the head line by the position that its check gave it. Once a line
  // fails, discard every line held and every line after it.
  assign head_discard = stream_error | (check & line_error);
  assign head_state = |head_position;
  assign head_to_state = ~head_discard & head_state;
  assign head_to_bank = ~head_discard & ~head_state;
  assign save_load = head_position & {STATE_LINES{head_valid & head_to_state}};
  assign store = head_pop & ~head_discard;

  // Count the stored lines
  always_ff @(posedge clk) begin
    if (!rst_n || !save_active) begin
      count_q <= '0;
    end else if (store) begin
      count_q <= count_q + 1'b1;
    end
  end

  assign spine_up_count = count_q;

  // Hold errors until the next command starts
  assign command_start = (spine_quiesce & ~quiesce_q) | (spine_restore & ~restore_q);
  assign error_set[ERR_ORDER] = check & order_error;
  assign error_set[ERR_SHORT] = check & short_error;
  assign error_set[ERR_LONG] = check & long_error;
  assign error_set[ERR_HEADER] = header_error;

  always_ff @(posedge clk) begin
    if (!rst_n || command_start) begin
      error_q <= '0;
    end else begin
      error_q <= error_q | error_set;
    end
  end

  assign spine_error = error_q;

  // Return restore credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q[1] <= unpacker_credit & egress_credit;
      credit_q[0] <= unpacker_credit ^ egress_credit;
    end
  end

  assign spine_credit = credit_q;

  // Report the whole stream delivered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered_q <= 1'b0;
    end else begin
      delivered_q <= spine_restore & (delivered_q | egress_last_moved);
    end
  end

  assign spine_delivered = delivered_q;

endmodule
