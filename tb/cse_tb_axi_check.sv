// AXI4 protocol and layout checker for the memory port

`timescale 1ns / 1ps

module cse_tb_axi_check
  import cse_pkg::*;
  import cse_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Command under way, as the testbench set it up
  input  int                   command_serial,
  input  logic [ADDR_W-1:0]    base,
  input  logic [23:0]          table_word,
  input  int                   data_seed,
  input  logic [7:0]           check_wdata,
  input  bit                   check_room,
  input  logic [7:0]           dn_shmem_moved,

  // Save failure events at the block's ports other than the memory port
  input  logic [7:0]           line_faults,
  input  logic                 quiesce_level,

  // Restore framing level at each core link
  input  logic [7:0]           restore_levels,

  // Write address
  input  logic                 awvalid,
  input  logic                 awready,
  input  logic [ID_W-1:0]      awid,
  input  logic [ADDR_W-1:0]    awaddr,
  input  logic [7:0]           awlen,
  input  logic [2:0]           awsize,
  input  logic [1:0]           awburst,
  input  logic                 awlock,
  input  logic [3:0]           awcache,
  input  logic [2:0]           awprot,
  input  logic [3:0]           awqos,

  // Write data
  input  logic                 wvalid,
  input  logic                 wready,
  input  logic [LINE_BITS-1:0] wdata,
  input  logic [31:0]          wstrb,
  input  logic                 wlast,

  // Write response
  input  logic                 bvalid,
  input  logic                 bready,
  input  logic [ID_W-1:0]      bid,
  input  logic [1:0]           bresp,

  // Read address
  input  logic                 arvalid,
  input  logic                 arready,
  input  logic [ID_W-1:0]      arid,
  input  logic [ADDR_W-1:0]    araddr,
  input  logic [7:0]           arlen,
  input  logic [2:0]           arsize,
  input  logic [1:0]           arburst,
  input  logic                 arlock,
  input  logic [3:0]           arcache,
  input  logic [2:0]           arprot,
  input  logic [3:0]           arqos,

  // Read data
  input  logic                 rvalid,
  input  logic                 rready,
  input  logic [ID_W-1:0]      rid,
  input  logic [LINE_BITS-1:0] rdata,
  input  logic [1:0]           rresp,
  input  logic                 rlast,

  // Results of the current command
  output int                   cycle,
  output int                   active_headers,
  output int                   active_header_oks,
  output int                   data_bursts,
  output int                   data_burst_oks,
  output int                   final_headers,
  output int                   final_header_oks,
  output int                   error_responses,
  output int                   zero_strobe_beats,
  output int                   read_bursts,
  output int                   read_beats,
  output int                   read_errors,
  output int                   outstanding_writes,
  output int                   outstanding_reads,
  output int                   last_b_cycle,
  output int                   last_r_cycle,
  output int                   data_aw_cycle,
  output int                   final_aw_cycle,
  output int                   max_outstanding_reads,
  output int                   failed_cycle,
  output int                   late_bursts,
  output int                   late_data_beats,
  output int                   strobed_beat_delay,
  output int                   failure_w_stalls,
  output int                   data_beats,
  output int                   data_gap_cycles,
  output logic [7:0]           headers_seen,
  output logic [7:0]           header_faults,
  output logic [7:0]           headers_at_fall
);

  // Bursts may start, and strobed beats be presented, up to this many cycles after a save fails
  localparam int STOP_CYCLES = 8;

  typedef struct {
    logic [ID_W-1:0] id;
    int              slot;
    int              row;
    int              beats;
    int              done;
    bit              zero;
    bit              final_header;
    bit              late;
  } burst_t;

  typedef struct {
    logic [LINE_BITS-1:0] data;
    logic [31:0]          strobe;
    logic                 last;
    int                   shown;
    int                   taken;
  } beat_t;

  // Cycles without a W beat between two data beats of a save
  typedef struct {
    int after_beat;
    int cycles;
    int stalls;
  } gap_t;

  logic [23:0]          save_burst_list [SLOT_BURSTS];
  logic [23:0]          restore_burst_list [SLOT_BURSTS];
  logic [LINE_BITS-1:0] header_list [16];

  bit     keep_going;
  int     failures = 0;
  int     seen_serial;
  burst_t write_order[$];
  beat_t  early_beats[$];
  burst_t response_wait[$];
  burst_t read_wait[$];
  int     slot_writes [AGENTS];
  int     slot_reads [AGENTS];
  int     room_used [AGENTS];
  int     reset_cycles;
  int     header_due [AGENTS];
  bit     header_good [AGENTS];
  logic [7:0] restore_levels_before;
  int     aw_start_cycle;
  int     aw_stalls_since_failure;
  int     w_start_cycle;
  int     w_stalls;
  int     last_data_cycle;
  int     stalls_at_last_data;
  gap_t   data_gaps[$];
  logic   quiesce_before;

  // Previous cycle, for the stability rules
  logic                 aw_hold, w_hold, ar_hold, b_hold, r_hold;
  logic [ID_W+ADDR_W+8+3+2+1+4+3+4-1:0] aw_payload_held, ar_payload_held;
  logic [LINE_BITS+32:0] w_payload_held;
  logic [ID_W+1:0]      b_payload_held;
  logic [ID_W+LINE_BITS+2:0] r_payload_held;

  initial begin
    keep_going = $test$plusargs("keep_going");
    $readmemh("tb/vectors/cse_save_bursts.hex", save_burst_list);
    $readmemh("tb/vectors/cse_restore_bursts.hex", restore_burst_list);
    $readmemh("tb/vectors/cse_headers.hex", header_list);
    for (int slot = 0; slot < AGENTS; slot++)
      if (header_list[8 + slot] != header_line(CODE_FINAL, 3'(slot))
          || header_list[slot] != header_line(CODE_ACTIVE, 3'(slot)))
        fail($sformatf("cse_pkg::header_line differs from the reference model for slot %0d", slot));
    if (save_burst_list[0] === 'x || restore_burst_list[SLOT_BURSTS-1] === 'x)
      fail("burst lists in tb/vectors are missing or short");
    cycle = 0;
    seen_serial = -1;
    aw_hold = 0;
    w_hold = 0;
    ar_hold = 0;
    b_hold = 0;
    r_hold = 0;
    reset_cycles = 0;
    quiesce_before = 0;
    restore_levels_before = '0;
    max_outstanding_reads = 0;
    clear_command();
  end

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL axi cycle %0d (%0t): %s", cycle, $time, text);
    if (!keep_going)
      $finish;
  endtask

  task automatic clear_command();
    active_headers = 0;
    active_header_oks = 0;
    data_bursts = 0;
    data_burst_oks = 0;
    final_headers = 0;
    final_header_oks = 0;
    error_responses = 0;
    zero_strobe_beats = 0;
    read_bursts = 0;
    read_beats = 0;
    read_errors = 0;
    last_b_cycle = -1;
    last_r_cycle = -1;
    data_aw_cycle = -1;
    final_aw_cycle = -1;
    failed_cycle = -1;
    aw_stalls_since_failure = 0;
    late_bursts = 0;
    late_data_beats = 0;
    strobed_beat_delay = -1;
    failure_w_stalls = 0;
    data_beats = 0;
    data_gap_cycles = 0;
    w_stalls = 0;
    last_data_cycle = -1;
    stalls_at_last_data = 0;
    data_gaps.delete();
    headers_seen = '0;
    header_faults = '0;
    headers_at_fall = '0;
    for (int core = 0; core < AGENTS; core++)
      header_due[core] = -1;
    for (int slot = 0; slot < AGENTS; slot++) begin
      slot_writes[slot] = 0;
      slot_reads[slot] = 0;
      room_used[slot] = 0;
    end
  endtask

  function automatic int slot_of_core(input int core);
    for (int slot = 0; slot < AGENTS; slot++)
      if (int'(table_word[3*slot +: 3]) == core)
        return slot;
    return -1;
  endfunction

  // Slot and row of an address; slot -1 outside the context
  task automatic locate(input logic [ADDR_W-1:0] address, input int beats, input string channel,
                        output int slot, output int row);
    logic [ADDR_W-1:0] offset;
    slot = -1;
    row = 0;
    if (address[4:0] != 0)
      fail($sformatf("%s address %h is not line aligned", channel, address));
    if (int'(address[11:0]) + beats * LINE_BYTES > 4096)
      fail($sformatf("%s burst at %h of %0d beats crosses a 4 KB boundary", channel, address, beats));
    if (address < base || address - base >= ADDR_W'(AGENTS * SLOT_BYTES)) begin
      fail($sformatf("%s burst at %h is outside the eight slots from %h", channel, address, base));
      return;
    end
    offset = (address - base) >> 5;
    slot = int'(offset) / SLOT_ROWS;
    row = int'(offset) % SLOT_ROWS;
    if (row + beats > SLOT_LINES_TB)
      fail($sformatf("%s burst at %h (slot %0d line %0d, %0d beats) runs past the slot's %0d lines",
                     channel, address, slot, row, beats, SLOT_LINES_TB));
    if (row / BURST_BEATS != (row + beats - 1) / BURST_BEATS)
      fail($sformatf("%s burst at slot %0d line %0d of %0d beats spans two 16-line groups", channel, slot, row, beats));
  endtask

  task automatic check_attributes(input string channel, input logic [2:0] size, input logic [1:0] burst_type,
                                  input logic lock, input logic [3:0] cache, input logic [2:0] prot,
                                  input logic [3:0] qos);
    if (size != 3'd5 || burst_type != 2'b01 || lock || cache != 4'b0011 || prot != 0 || qos != 0)
      fail($sformatf("%s attributes size %0d burst %0d lock %0d cache %b prot %0d qos %0d",
                     channel, size, burst_type, lock, cache, prot, qos));
  endtask

  // One write beat against the oldest burst still taking data
  task automatic take_beat(input beat_t beat);
    int index;
    int core;
    logic [LINE_BITS-1:0] expected;
    index = -1;
    for (int position = 0; position < write_order.size(); position++)
      if (write_order[position].done < write_order[position].beats) begin
        index = position;
        break;
      end
    if (index < 0) begin
      early_beats.push_back(beat);
      return;
    end
    if (beat.last != (write_order[index].done == write_order[index].beats - 1))
      fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst", beat.last, write_order[index].done,
                     write_order[index].beats));
    if (beat.strobe != '1 && beat.strobe != '0)
      fail($sformatf("partial write strobe %h", beat.strobe));

    // Record each idle stretch between data beats
    if (write_order[index].id < AGENTS) begin
      if (last_data_cycle >= 0 && beat.taken > last_data_cycle + 1) begin
        data_gaps.push_back('{after_beat: data_beats, cycles: beat.taken - last_data_cycle - 1,
                              stalls: w_stalls - stalls_at_last_data});
        data_gap_cycles += beat.taken - last_data_cycle - 1;
      end
      last_data_cycle = beat.taken;
      stalls_at_last_data = w_stalls;
      data_beats++;
    end
    if (beat.strobe == '0) begin
      zero_strobe_beats++;
      write_order[index].zero = 1;
      note_failure();
    end else begin
      if (write_order[index].zero)
        fail("data beat after a zero-strobe beat in one burst");
      // Hold strobed beats to the stop bound, each dated when first presented
      if (failed_cycle >= 0 && beat.shown - failed_cycle > strobed_beat_delay)
        strobed_beat_delay = beat.shown - failed_cycle;
      if (failed_cycle >= 0 && beat.shown > failed_cycle + STOP_CYCLES)
        fail($sformatf("W beat %0d of the burst to slot %0d line %0d carries data, first presented %0d cycles after the save failed at cycle %0d, over the %0d allowed",
                       write_order[index].done, write_order[index].slot, write_order[index].row,
                       beat.shown - failed_cycle, failed_cycle, STOP_CYCLES));
      if (write_order[index].late)
        late_data_beats++;
      if (write_order[index].id == HEADER_ID) begin
        expected = header_list[(write_order[index].final_header ? 8 : 0) + write_order[index].slot];
        if (beat.data != expected)
          fail($sformatf("%s header of slot %0d is %h, expected %h",
                         write_order[index].final_header ? string'("final") : string'("active"), write_order[index].slot,
                         beat.data, expected));
      end else begin
        core = int'(write_order[index].id);
        if (check_wdata[core]) begin
          expected = line_data(core, write_order[index].row + write_order[index].done - 1, data_seed);
          if (beat.data != expected)
            fail($sformatf("W beat of core %0d slot %0d line %0d differs from the stream%s: wstrb %h data %h expected %h",
                           core, write_order[index].slot, write_order[index].row + write_order[index].done,
                           beat.data == '0 ? string'(" (a drain beat must carry wstrb zero)") : string'(""),
                           beat.strobe, beat.data, expected));
        end
      end
    end
    write_order[index].done++;
  endtask

  // Report the idle stretches
  task automatic note_data_gaps();
    foreach (data_gaps[i])
      $display("[%0t] cycle %0d axi: W idle for %0d cycles after data beat %0d of %0d, WREADY low in %0d of them",
               $time, cycle, data_gaps[i].cycles, data_gaps[i].after_beat, data_beats, data_gaps[i].stalls);
  endtask

  // First failure of the command: an error response, a faulty up-link line, quiesce falling or a zero-strobe beat
  task automatic note_failure();
    if (failed_cycle < 0)
      failed_cycle = cycle;
  endtask

  // Write address accepted
  task automatic take_aw();
    burst_t burst;
    int slot;
    int row;
    int index;
    int beats;
    beats = int'(awlen) + 1;
    check_attributes("AW", awsize, awburst, awlock, awcache, awprot, awqos);
    locate(awaddr, beats, "AW", slot, row);
    burst.id = awid;
    burst.slot = slot;
    burst.row = row;
    burst.beats = beats;
    burst.done = 0;
    burst.zero = 0;
    burst.final_header = 0;
    burst.late = failed_cycle >= 0 && aw_start_cycle > failed_cycle;

    // Bursts stop within the bound after a failure; cycles in which the fabric held AWVALID waiting do not count
    if (burst.late) begin
      late_bursts++;
      $display("[%0t] cycle %0d axi: %s burst to slot %0d line %0d started %0d cycles after the failure",
               $time, cycle, awid == HEADER_ID ? "header" : "data", slot, row, aw_start_cycle - failed_cycle);
      if (aw_start_cycle > failed_cycle + STOP_CYCLES)
        fail($sformatf("AW at %h started %0d cycles after the save failed at cycle %0d, not counting AWREADY stalls, over the %0d allowed",
                       awaddr, aw_start_cycle - failed_cycle, failed_cycle, STOP_CYCLES));
    end
    if (awid == HEADER_ID) begin
      if (beats != 1 || row != 0)
        fail($sformatf("header write at slot %0d line %0d with %0d beats", slot, row, beats));
      if (data_bursts == 0) begin
        active_headers++;
        if (active_headers > AGENTS)
          fail("more than eight active header writes");
      end else begin
        burst.final_header = 1;
        final_headers++;
        final_aw_cycle = cycle;
        if (data_burst_oks != AGENTS * SLOT_BURSTS)
          fail($sformatf("final header of slot %0d written with %0d of %0d data bursts answered OKAY",
                         slot, data_burst_oks, AGENTS * SLOT_BURSTS));
        if (error_responses != 0)
          fail("final header written after an error response");
      end
    end else if (awid < AGENTS) begin
      if (active_header_oks != AGENTS)
        fail($sformatf("data burst started with %0d of 8 active headers answered", active_header_oks));
      if (slot >= 0 && slot != slot_of_core(int'(awid)))
        fail($sformatf("agent %0d writes slot %0d, but the table gives it slot %0d", awid, slot,
                       slot_of_core(int'(awid))));
      if (slot >= 0) begin
        index = slot_writes[slot];
        if (index >= SLOT_BURSTS)
          fail($sformatf("more than %0d data bursts to slot %0d", SLOT_BURSTS, slot));
        else if (row != int'(save_burst_list[index][23:8]) || beats != int'(save_burst_list[index][7:0]))
          fail($sformatf("data burst %0d of slot %0d at line %0d with %0d beats, the model has line %0d with %0d",
                         index, slot, row, beats, save_burst_list[index][23:8], save_burst_list[index][7:0]));
        slot_writes[slot]++;
      end
      if (data_bursts == 0)
        data_aw_cycle = cycle;
      data_bursts++;
    end else begin
      fail($sformatf("AW with ID %0d", awid));
    end
    write_order.push_back(burst);
    while (early_beats.size() > 0 && write_order[write_order.size()-1].done < write_order[write_order.size()-1].beats)
      take_beat(early_beats.pop_front());
  endtask

  // Write response
  task automatic take_b();
    int index;
    burst_t burst;
    index = -1;
    for (int position = 0; position < write_order.size(); position++)
      if (write_order[position].id == bid) begin
        index = position;
        break;
      end
    if (index < 0 || write_order[index].done < write_order[index].beats) begin
      fail($sformatf("B with ID %0d and no completed burst of that ID", bid));
      return;
    end
    burst = write_order[index];
    write_order.delete(index);
    last_b_cycle = cycle;
    if (bresp != 2'b00) begin
      error_responses++;
      note_failure();
    end
    if (burst.id == HEADER_ID) begin
      if (burst.final_header)
        final_header_oks += (bresp == 2'b00);
      else
        active_header_oks += (bresp == 2'b00);
    end else begin
      data_burst_oks += (bresp == 2'b00);
    end
  endtask

  // Read address accepted
  task automatic take_ar();
    burst_t burst;
    int slot;
    int row;
    int index;
    int beats;
    beats = int'(arlen) + 1;
    check_attributes("AR", arsize, arburst, arlock, arcache, arprot, arqos);
    locate(araddr, beats, "AR", slot, row);
    burst.id = arid;
    burst.slot = slot;
    burst.row = row;
    burst.beats = beats;
    burst.done = 0;
    burst.zero = 0;
    burst.final_header = 0;
    if (slot >= 0) begin
      if (int'(arid) != int'(table_word[3*slot +: 3]))
        fail($sformatf("AR for slot %0d has ID %0d, the table gives core %0d", slot, arid, table_word[3*slot +: 3]));
      index = slot_reads[slot];
      if (index >= SLOT_BURSTS)
        fail($sformatf("more than %0d read bursts from slot %0d", SLOT_BURSTS, slot));
      else if (row != int'(restore_burst_list[index][23:8]) || beats != int'(restore_burst_list[index][7:0]))
        fail($sformatf("read burst %0d of slot %0d at line %0d with %0d beats, the model has line %0d with %0d",
                       index, slot, row, beats, restore_burst_list[index][23:8], restore_burst_list[index][7:0]));
      slot_reads[slot]++;
    end
    if (arid >= AGENTS) begin
      fail($sformatf("AR with ID %0d", arid));
    end else if (check_room) begin
      room_used[arid] += beats;
      if (room_used[arid] > BANK_DEPTH)
        fail($sformatf("read burst for agent %0d issued with %0d lines in flight, over its 256 buffers",
                       arid, room_used[arid]));
    end
    read_bursts++;
    read_wait.push_back(burst);
  endtask

  // Read beat
  task automatic take_r();
    int index;
    index = -1;
    for (int position = 0; position < read_wait.size(); position++)
      if (read_wait[position].id == rid) begin
        index = position;
        break;
      end
    if (index < 0) begin
      fail($sformatf("R beat with ID %0d and no read outstanding", rid));
      return;
    end
    if (rlast != (read_wait[index].done == read_wait[index].beats - 1))
      fail($sformatf("rlast %0d on beat %0d of a %0d-beat read", rlast, read_wait[index].done, read_wait[index].beats));
    if (rresp != 2'b00)
      read_errors++;

    // Date each header beat's arrival at its agent. Beats with an error response are not broadcast.
    if (rresp == 2'b00 && rid < ID_W'(AGENTS) && read_wait[index].slot >= 0
        && read_wait[index].row + read_wait[index].done == 0) begin
      headers_seen[rid[2:0]] = 1;
      header_good[rid[2:0]] = rdata == header_line(CODE_FINAL, 3'(read_wait[index].slot));
      // The handshake loads the port register, and column j's tap holds the beat COLUMNS - j cycles later. The
      // agent registers its restore pin in that cycle and shows it on core_restore in the next.
      header_due[rid[2:0]] = cycle + COLUMNS - int'(rid[1:0]) + 2;
    end
    if (check_room && read_wait[index].row + read_wait[index].done < 1 + STATE_LINES)
      room_used[rid]--;
    read_wait[index].done++;
    read_beats++;
    last_r_cycle = cycle;
    if (read_wait[index].done == read_wait[index].beats)
      read_wait.delete(index);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (command_serial != seen_serial) begin
      if (write_order.size() != 0 || read_wait.size() != 0)
        fail($sformatf("new command with %0d writes and %0d reads still outstanding",
                       write_order.size(), read_wait.size()));
      seen_serial = command_serial;
      clear_command();
    end

    if (!rst_n) begin
      // The fabric side is reset with the port
      write_order.delete();
      early_beats.delete();
      read_wait.delete();
      aw_hold = 0;
      w_hold = 0;
      ar_hold = 0;
      b_hold = 0;
      r_hold = 0;
      reset_cycles = 0;
      for (int slot = 0; slot < AGENTS; slot++)
        room_used[slot] = 0;
    end else begin
      reset_cycles++;

      // Valid held with a stable payload until taken
      if (aw_hold && (!awvalid || aw_payload_held != {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos}))
        fail("AW valid withdrawn or payload changed before AWREADY");
      if (w_hold && (!wvalid || w_payload_held != {wdata, wstrb, wlast}))
        fail("W valid withdrawn or payload changed before WREADY");
      if (ar_hold && (!arvalid || ar_payload_held != {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos}))
        fail("AR valid withdrawn or payload changed before ARREADY");
      if (b_hold && (!bvalid || b_payload_held != {bid, bresp}))
        fail("B valid withdrawn or payload changed before BREADY");
      if (r_hold && (!rvalid || r_payload_held != {rid, rdata, rresp, rlast}))
        fail("R valid withdrawn or payload changed before RREADY");
      if (!rready && reset_cycles > 40)
        fail("rready low outside reset");

      // Shared-memory lines leaving the agents free their buffers
      if (check_room)
        for (int core = 0; core < AGENTS; core++)
          if (dn_shmem_moved[core])
            room_used[core]--;

      // Judge each header when core_restore shows the level that restore had at the agent's pins while the header
      // was there. The agent takes a broadcast line only while restore is high at its pins, as on the core link.
      for (int core = 0; core < AGENTS; core++)
        if (header_due[core] == cycle) begin
          if (!header_good[core] && restore_levels[core])
            header_faults[core] = 1;
          if (!restore_levels[core] && restore_levels_before[core])
            headers_at_fall[core] = 1;
          header_due[core] = -1;
        end

      // Failure events outside the memory port
      if (line_faults != '0 || (quiesce_before && !quiesce_level))
        note_failure();

      // Date each transfer when first presented. An AW start leaves out the cycles since the failure in which the
      // fabric held AWREADY low, and a W beat gets no such allowance.
      if (awvalid && !aw_hold)
        aw_start_cycle = cycle - aw_stalls_since_failure;
      if (wvalid && !w_hold)
        w_start_cycle = cycle;
      if (failed_cycle >= 0 && awvalid && !awready)
        aw_stalls_since_failure++;
      if (wvalid && !wready)
        w_stalls++;
      if (failed_cycle >= 0 && wvalid && !wready)
        failure_w_stalls++;
      if (awvalid && awready)
        take_aw();
      if (wvalid && wready)
        take_beat('{data: wdata, strobe: wstrb, last: wlast, shown: w_start_cycle, taken: cycle});
      if (bvalid && bready)
        take_b();
      if (arvalid && arready)
        take_ar();
      if (rvalid && rready)
        take_r();
    end

    quiesce_before = rst_n && quiesce_level;
    restore_levels_before = restore_levels;
    aw_hold = rst_n && awvalid && !awready;
    w_hold = rst_n && wvalid && !wready;
    ar_hold = rst_n && arvalid && !arready;
    b_hold = rst_n && bvalid && !bready;
    r_hold = rst_n && rvalid && !rready;
    aw_payload_held = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
    ar_payload_held = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
    w_payload_held = {wdata, wstrb, wlast};
    b_payload_held = {bid, bresp};
    r_payload_held = {rid, rdata, rresp, rlast};
    outstanding_writes = write_order.size() + early_beats.size();
    outstanding_reads = read_wait.size();
    if (outstanding_reads > max_outstanding_reads)
      max_outstanding_reads = outstanding_reads;
  end

endmodule
