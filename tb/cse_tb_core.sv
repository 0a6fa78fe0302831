// Core model for one core link

`timescale 1ns / 1ps

module cse_tb_core
  import cse_pkg::*;
  import cse_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  int                   core_id,

  // Stream settings
  input  int                   seed,
  input  int                   quiesce_delay,
  input  bit                   quiesce_release,
  input  int                   up_shmem_lines,
  input  int                   up_variant,
  input  int                   up_stop_at,
  input  int                   up_start_delay,
  input  int                   up_wrong_kind_at,
  input  int                   up_gap_percent,
  input  int                   dn_gap_percent,
  input  int                   expect_source,
  input  int                   expect_seed,
  input  bit                   resume_allowed,

  // Core link
  output logic                 up_valid,
  input  logic                 up_ready,
  output logic [LINE_BITS-1:0] up_data,
  output logic [1:0]           up_kind,
  output logic                 up_last,
  output logic                 up_bad,
  input  logic                 dn_valid,
  output logic                 dn_ready,
  input  logic [LINE_BITS-1:0] dn_data,
  input  logic [1:0]           dn_kind,
  input  logic                 dn_last,
  input  logic                 quiesce,
  output logic                 quiesced,
  input  logic                 commit,
  input  logic                 restore,
  input  logic                 resume,

  // Observations
  output int                   cycle,
  output int                   up_frames,
  output int                   commits,
  output int                   up_sent,
  output bit                   up_finished,
  output int                   dn_frames,
  output int                   dn_taken,
  output int                   resumes,
  output int                   last_commit_cycle,
  output int                   last_resume_cycle,
  output int                   dn_bad_lines,
  output bit                   fault_moved,
  output int                   fault_cycle,
  output int                   ready_low_cycles,
  output int                   last_stall_cycle,
  output int                   quiesce_end_cycle,
  output int                   save_lines_shown
);

  bit          keep_going;
  int          failures = 0;
  logic [31:0] random_state;
  bit          in_save;
  bit          committed;
  int          quiesce_wait;
  int          start_wait;
  int          position;
  bit          in_restore;
  bit          resume_seen;
  bit          dn_hold;
  logic [LINE_BITS-1:0] dn_data_held;
  logic [1:0]  dn_kind_held;
  logic        dn_last_held;
  bit          restore_was_high;

  // Payload while dn_valid is low
  localparam int FRAME_NONE    = 0;
  localparam int FRAME_SAVE    = 1;
  localparam int FRAME_RESTORE = 2;
  localparam int QUIET_EDGES   = 3;

  logic [LINE_BITS-1:0]   save_line [STATE_LINES];
  int                     save_line_seed;
  logic [LINE_BITS-1:0]   restore_line [STREAM_LINES_TB];
  int                     restore_line_source;
  int                     restore_line_seed;
  logic [STATE_LINES-1:0] save_shown;
  int                     quiet_edges;
  int                     last_frame;
  bit                     quiesce_before;

  initial begin
    keep_going = $test$plusargs("keep_going");
    random_state = 32'h0;
    up_valid = 0;
    up_data = '0;
    up_kind = '0;
    up_last = 0;
    up_bad = 0;
    dn_ready = 0;
    quiesced = 0;
    cycle = 0;
    up_frames = 0;
    commits = 0;
    up_sent = 0;
    up_finished = 0;
    dn_frames = 0;
    dn_taken = 0;
    resumes = 0;
    last_commit_cycle = -1;
    last_resume_cycle = -1;
    dn_bad_lines = 0;
    fault_moved = 0;
    fault_cycle = -1;
    ready_low_cycles = 0;
    last_stall_cycle = -1;
    quiesce_end_cycle = -1;
    in_save = 0;
    committed = 0;
    in_restore = 0;
    resume_seen = 0;
    dn_hold = 0;
    restore_was_high = 0;
    save_line_seed = -1;
    restore_line_source = -1;
    restore_line_seed = -1;
    save_shown = '0;
    quiet_edges = 0;
    last_frame = FRAME_NONE;
    quiesce_before = 0;
  end

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL core %0d cycle %0d (%0t): %s", core_id, cycle, $time, text);
    if (!keep_going)
      $finish;
  endtask

  // Seed from the core number on first use, as the port is not settled at time 0
  function automatic int next_random(input int range);
    if (random_state == 0)
      random_state = 32'h1234_5678 ^ (32'(core_id) * 32'h9E37_79B9);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(range));
  endfunction

  // Line at send position p of the configured stream
  function automatic int stream_total();
    return STATE_LINES + up_shmem_lines + (up_variant == UP_EXTRA ? EXTRA_LINES : 0);
  endfunction

  function automatic int position_index(input int pos);
    if (up_variant == UP_STATE_LAST) begin
      if (pos < up_shmem_lines)
        return STATE_LINES + pos;
      return pos - up_shmem_lines;
    end
    return pos;
  endfunction

  // Mark a line that breaks the stream rules at its position: wrong kind, early last, or a final line without last
  task automatic present(input int pos);
    int index;
    logic [1:0] kind;
    bit last;
    index = position_index(pos);
    kind = (up_variant == UP_KIND3 && pos == 5) ? 2'd3
         : (up_variant == UP_WARP_EARLY && pos == 1) ? KIND_WARP
         : line_kind(index);
    if (pos == up_wrong_kind_at)
      kind = kind == KIND_WARP ? KIND_SHMEM : KIND_WARP;
    last = pos == STATE_LINES + up_shmem_lines - 1;
    up_valid <= 1;
    up_data <= line_data(core_id, index, seed);
    up_kind <= kind;
    up_last <= last;
    up_bad <= pos >= STREAM_LINES_TB || kind != line_kind(pos) || (last && pos < STREAM_LINES_TB - 1)
              || (!last && pos == STREAM_LINES_TB - 1);
  endtask

  // Save side
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!quiesce) begin
      if (in_save)
        quiesce_end_cycle <= cycle;
      up_valid <= 0;
      up_last <= 0;
      up_bad <= 0;
      quiesced <= 0;
      in_save = 0;
      if (up_ready && !committed)
        fail("up_ready high outside a committed save");
    end else begin
      if (!in_save) begin
        in_save = 1;
        committed = 0;
        up_frames <= up_frames + 1;
        up_sent <= 0;
        up_finished <= 0;
        fault_moved <= 0;
        fault_cycle <= -1;
        ready_low_cycles <= 0;
        last_stall_cycle <= -1;
        quiesce_end_cycle <= -1;
        position = 0;
        quiesce_wait = quiesce_delay >= 0 ? quiesce_delay : next_random(64);
      end

      // Raise quiesced after the delay, or when released where the delay is -2
      if (!quiesced) begin
        if (quiesce_delay == -2)
          quiesced <= quiesce_release;
        else if (quiesce_wait == 0)
          quiesced <= 1;
        else
          quiesce_wait--;
      end

      // Take the commit strobe
      if (up_ready && !committed && !commit)
        fail("up_ready high before commit");
      if (commit) begin
        if (committed)
          fail("second commit in one save");
        if (!quiesced)
          fail("commit while this core is not quiesced");
        committed = 1;
        commits <= commits + 1;
        last_commit_cycle <= cycle;
        start_wait = up_start_delay;
      end

      // Track waits before a faulty line, and low ready from the second cycle after it
      if (up_valid && !up_ready && !fault_moved)
        last_stall_cycle <= cycle;
      if (committed && fault_moved && cycle > fault_cycle + 1 && !up_ready)
        ready_low_cycles <= ready_low_cycles + 1;

      // Move the current line
      if (up_valid && up_ready) begin
        if (!committed)
          fail("line moved before commit");
        up_sent <= position + 1;
        if (up_last)
          up_finished <= 1;
        if (up_bad && !fault_moved) begin
          fault_moved <= 1;
          fault_cycle <= cycle;
        end
        position++;
        up_valid <= 0;
        up_last <= 0;
        up_bad <= 0;
      end

      // Offer the next line
      if (committed && (!up_valid || up_ready)) begin
        if (start_wait > 0)
          start_wait--;
        else if (position < stream_total() && (up_stop_at < 0 || position < up_stop_at)
                 && (up_gap_percent == 0 || next_random(100) >= up_gap_percent))
          present(position);
      end
    end
  end

  // Restore side
  always @(posedge clk) begin
    int index;
    if (restore) begin
      if (!in_restore) begin
        in_restore = 1;
        resume_seen = 0;
        dn_frames <= dn_frames + 1;
        dn_taken <= 0;
        dn_bad_lines <= 0;
      end

      // Valid and payload held until the line moves
      if (dn_hold) begin
        if (!dn_valid)
          fail("dn_valid withdrawn before the line moved");
        else if (dn_data != dn_data_held || dn_kind != dn_kind_held || dn_last != dn_last_held)
          fail("down-link payload changed before the line moved");
      end
      dn_hold = dn_valid && !dn_ready;
      dn_data_held = dn_data;
      dn_kind_held = dn_kind;
      dn_last_held = dn_last;

      // Check the moved line
      if (dn_valid && dn_ready) begin
        if (resume_seen)
          fail("down-link line after resume");
        if (dn_taken >= STREAM_LINES_TB) begin
          fail($sformatf("down-link line %0d beyond the stream", dn_taken));
        end else begin
          index = down_index(dn_taken);
          if (dn_kind != line_kind(index))
            fail($sformatf("down-link line %0d has kind %0d, expected %0d", dn_taken, dn_kind, line_kind(index)));
          if (dn_last != (dn_taken == STREAM_LINES_TB - 1))
            fail($sformatf("down-link line %0d has dn_last %0d", dn_taken, dn_last));
          if (expect_source >= 0 && dn_data != line_data(expect_source, index, expect_seed)) begin
            dn_bad_lines <= dn_bad_lines + 1;
            fail($sformatf("down-link line %0d (stream line %0d) differs from core %0d seed %0d: got %h",
                           dn_taken, index, expect_source, expect_seed, dn_data));
          end
        end
        dn_taken <= dn_taken + 1;
      end

      // Resume only after the whole stream
      if (resume) begin
        if (!resume_allowed)
          fail("resume in a restore that must be refused");
        if (resume_seen)
          fail("second resume in one restore");
        if (dn_taken != STREAM_LINES_TB)
          fail($sformatf("resume after %0d of %0d down-link lines", dn_taken, STREAM_LINES_TB));
        resume_seen = 1;
        resumes <= resumes + 1;
        last_resume_cycle <= cycle;
      end else if (resume_seen) begin
        fail("restore still high in the cycle after resume");
      end
    end else begin
      in_restore = 0;
      dn_hold = 0;
      if (resume)
        fail("resume while restore is low");
      if (dn_valid && !restore_was_high)
        fail("dn_valid high outside a restore");
    end
    restore_was_high = restore;
    dn_ready <= (dn_gap_percent == 0) || (next_random(100) >= dn_gap_percent);
  end

  // Down-link payload while dn_valid is low
  assign save_lines_shown = $countones(save_shown);

  function automatic int save_match(input logic [LINE_BITS-1:0] data);
    for (int i = 0; i < STATE_LINES; i++)
      if (data == save_line[i])
        return i;
    return -1;
  endfunction

  function automatic int restore_match(input logic [LINE_BITS-1:0] data);
    if (expect_source < 0)
      return -1;
    for (int i = 0; i < STREAM_LINES_TB; i++)
      if (data == restore_line[i])
        return i;
    return -1;
  endfunction

  // Count core edges since rst_n was last low
  // The simulation starts in reset. The payload is left alone for the first
  // edges after it, since the core clock may not run while rst_n is low and
  // the payload registers start from any value in gate-level runs.
  int reset_edges;
  initial reset_edges = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_edges = 0;
    else if (reset_edges < QUIET_EDGES)
      reset_edges++;

  // Count core edges since both framing levels were last high
  always @(posedge clk) begin
    if (quiesce || restore)
      quiet_edges = 0;
    else if (quiet_edges < QUIET_EDGES)
      quiet_edges++;
  end

  // Sample between edges, where the payload registers have settled
  always @(negedge clk) begin
    int  index;
    bit  save_side;
    bit  restore_side;
    bit  known;

    // Refresh the expected lines when the settings change
    if (seed != save_line_seed) begin
      for (int i = 0; i < STATE_LINES; i++)
        save_line[i] = line_data(core_id, i, seed);
      save_line_seed = seed;
    end
    if (expect_source >= 0 && (expect_source != restore_line_source || expect_seed != restore_line_seed)) begin
      for (int i = 0; i < STREAM_LINES_TB; i++)
        restore_line[i] = line_data(expect_source, i, expect_seed);
      restore_line_source = expect_source;
      restore_line_seed = expect_seed;
    end

    // Follow the frames
    if (quiesce && !quiesce_before)
      save_shown = '0;
    quiesce_before = quiesce;
    if (restore)
      last_frame = FRAME_RESTORE;
    else if (quiesce)
      last_frame = FRAME_SAVE;
    if (reset_edges < QUIET_EDGES)
      last_frame = FRAME_NONE;
    save_side = quiesce || (!restore && last_frame == FRAME_SAVE);
    restore_side = restore || (!quiesce && last_frame == FRAME_RESTORE);

    if (reset_edges < QUIET_EDGES) begin
      // Leave the payload alone until the reset has reached it
    end else if (!quiesce && !restore && quiet_edges >= QUIET_EDGES) begin
      // Expect zero from the third edge after the frame fell, as after a reset
      if (dn_data != '0 || dn_kind != '0 || dn_last)
        fail($sformatf("down-link payload not zero %0d core edges after quiesce and restore fell: %s", quiet_edges,
                       $sformatf("data %h kind %0d last %b", dn_data, dn_kind, dn_last)));
    end else if (!dn_valid && last_frame != FRAME_NONE) begin
      // Keep kind and last at zero through a save
      if (quiesce && (dn_kind != '0 || dn_last))
        fail($sformatf("dn_kind %0d dn_last %b with dn_valid low during a save, both must stay zero", dn_kind,
                       dn_last));

      // Expect each barrier and warp line of the save once, for one cycle
      known = dn_data == '0;
      if (!known && save_side) begin
        index = save_match(dn_data);
        if (index >= 0) begin
          known = 1;
          if (save_shown[index])
            fail($sformatf("barrier or warp line %0d of the save (seed %0d) on dn_data again with dn_valid low", index,
                           seed));
          save_shown[index] = 1;
        end
      end

      // Let only a line that has not moved stay after restore falls
      if (!known && restore_side) begin
        index = restore_match(dn_data);
        if (index >= 0) begin
          known = 1;
          if (!restore && down_position(index) < dn_taken)
            fail($sformatf("down-link line %0d (stream line %0d) on dn_data %0d core edges after restore fell, %s",
                           down_position(index), index, quiet_edges,
                           $sformatf("but it had moved (%0d lines taken)", dn_taken)));
        end
      end

      // Reject any other core's state
      if (!known && !save_side)
        known = save_match(dn_data) >= 0;
      if (!known)
        fail($sformatf("dn_data %h with dn_valid low is no barrier or warp line of this core's save (seed %0d)%s",
                       dn_data, seed, expect_source >= 0 && restore_side
                       ? $sformatf(" nor a line of its restore stream (core %0d seed %0d)", expect_source, expect_seed)
                       : string'("")));
    end
  end

endmodule
