// Burst arbiter and request issue

module cse_arbiter
  import cse_pkg::*;
#(
  parameter int WBUF_DEPTH = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,

  // Sequencer phases
  input  logic                          grant_save,
  input  logic                          pull_enable,
  input  logic                          header_issue,
  input  logic                          header_final,
  input  logic                          read_issue,
  output logic                          headers_issued,
  output logic                          bursts_granted,
  output logic                          reads_issued,

  // Remap copy
  input  logic [AGENTS-1:0][2:0]        core_of_slot,
  input  logic [AGENTS-1:0][2:0]        slot_of_core,

  // Agents
  input  logic [AGENTS-1:0][LINE_INDEX_W-1:0] up_count,
  output logic [AGENTS-1:0]             pull_decision,
  input  logic [AGENTS-1:0]             credit_ok,

  // Header beat into the W buffer
  output logic                          header_valid,
  output logic                          header_code_final,
  output logic [2:0]                    header_slot,

  // Requests to the memory port
  output logic                          request_valid,
  output logic                          request_write,
  output logic [ID_W-1:0]               request_id,
  output logic [2:0]                    request_slot,
  output logic [6:0]                    request_burst,
  output logic                          request_first_line,
  output logic [4:0]                    request_beats,
  input  logic                          address_sent,
  input  logic                          write_burst_done,
  input  logic                          wbuf_pop
);

  localparam int LAST_LINE = SLOT_LINES - 1;
  localparam int FIRST_NEEDED = (LAST_LINE < BURST_BEATS - 1) ? LAST_LINE : BURST_BEATS - 1;
  localparam int LAST_BURST = SLOT_BURSTS - 1;
  localparam int LAST_READ_BEATS = SLOT_LINES - BURST_BEATS * LAST_BURST;
  localparam int CREDIT_W = $clog2(WBUF_DEPTH + 1);

  // Save bursts, per agent
  logic [AGENTS-1:0][LINE_INDEX_W-1:0] count_q;
  logic [AGENTS-1:0][LINE_INDEX_W-1:0] needed;
  logic [AGENTS-1:0][LINE_INDEX_W-1:0] needed_next;
  logic [AGENTS-1:0][6:0]              burst;
  logic [AGENTS-1:0][4:0]              beats;
  logic [AGENTS-1:0]                   finished;
  logic [AGENTS-1:0]                   eligible;
  logic [AGENTS-1:0]                   recent;
  logic [AGENTS-1:0]                   save_request;
  logic [AGENTS-1:0]                   save_pick;
  logic [AGENTS-1:0]                   save_above;
  logic                                save_fire;
  logic [2:0]                          save_index;
  logic [4:0]                          save_beats;

  // Pulling
  logic                                active;
  logic [AGENTS-1:0]                   current;
  logic [4:0]                          remaining;
  logic [CREDIT_W-1:0]                 wcredit;
  logic                                pull_now;
  logic                                last_pull;

  // Queue room at the memory port
  logic [PORT_QUEUE_W-1:0]             address_room;
  logic [PORT_QUEUE_W-1:0]             wlen_room;
  logic                                address_take;
  logic                                wlen_take;

  // Headers
  logic [3:0]                          header_count;
  logic                                header_fire;

  // Restore reads, per slot
  logic [AGENTS-1:0][6:0]              read_burst;
  logic [AGENTS-1:0]                   read_finished;
  logic [AGENTS-1:0]                   slot_ready;
  logic [AGENTS-1:0]                   read_request;
  logic [AGENTS-1:0]                   read_pick;
  logic [AGENTS-1:0]                   read_above;
  logic                                read_fire;
  logic [1:0]                          read_holdoff;
  logic [2:0]                          read_index;

  // Lowest set bit of an eight-bit vector
  function automatic logic [AGENTS-1:0] lowest(input logic [AGENTS-1:0] vector);
    return vector & (~vector + AGENTS'(1));
  endfunction

  // One-hot to index
  function automatic logic [2:0] encode(input logic [AGENTS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < AGENTS; i++) begin
      index = index | (onehot[i] ? 3'(i) : 3'd0);
    end
    return index;
  endfunction

  // Sample the agents' line counts
  always_ff @(posedge clk) begin
    count_q <= up_count;
  end

  // Prepare each agent's next burst
  always_comb begin
    for (int p = 0; p < AGENTS; p++) begin
      finished[p] = burst[p] == 7'(SLOT_BURSTS);
      beats[p] = {1'b0, 4'(needed[p])} + ((burst[p] != 7'd0) ? 5'd1 : 5'd0);
      if (needed[p] >= LINE_INDEX_W'(LAST_LINE - BURST_BEATS))
        needed_next[p] = LINE_INDEX_W'(LAST_LINE);
      else
        needed_next[p] = needed[p] + LINE_INDEX_W'(BURST_BEATS);
    end
  end

  // Register eligibility: all the burst's lines are held by the agent
  always_ff @(posedge clk) begin
    for (int p = 0; p < AGENTS; p++) begin
      eligible[p] <= ~finished[p] & (count_q[p] >= needed[p]);
    end
  end

  // Pick the next agent round robin, skipping the one granted last cycle
  assign pull_now = active & pull_enable & (wcredit != '0);
  assign last_pull = pull_now & (remaining == 5'd1);
  assign address_take = address_room != '0;
  assign wlen_take = wlen_room != '0;
  assign save_request = eligible & ~recent;
  assign save_pick = ((save_request & save_above) != '0) ? lowest(save_request & save_above) : lowest(save_request);
  assign save_fire = grant_save & (~active | last_pull) & address_take & wlen_take & (save_request != '0);
  assign save_index = encode(save_pick);

  always_comb begin
    save_beats = '0;
    for (int p = 0; p < AGENTS; p++) begin
      save_beats = save_beats | (save_pick[p] ? beats[p] : 5'd0);
    end
  end

  // Grant save bursts and pull their beats
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      active <= 1'b0;
      current <= '0;
      remaining <= '0;
      recent <= '0;
      save_above <= '0;
      pull_decision <= '0;
      for (int p = 0; p < AGENTS; p++) begin
        needed[p] <= LINE_INDEX_W'(FIRST_NEEDED);
        burst[p] <= '0;
      end
    end else begin
      pull_decision <= pull_now ? current : '0;
      recent <= '0;
      if (save_fire) begin
        active <= 1'b1;
        current <= save_pick;
        remaining <= save_beats;
        recent <= save_pick;
        save_above <= ~((save_pick << 1) - AGENTS'(1));
        for (int p = 0; p < AGENTS; p++) begin
          if (save_pick[p]) begin
            needed[p] <= needed_next[p];
            burst[p] <= burst[p] + 7'd1;
          end
        end
      end else if (last_pull) begin
        active <= 1'b0;
      end else if (pull_now) begin
        remaining <= remaining - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      bursts_granted <= 1'b0;
    else
      bursts_granted <= &finished;
  end

  // Issue the eight header beats of a save phase
  assign header_fire = header_issue & (header_count != 4'd8) & (wcredit != '0) & address_take & wlen_take;

  always_ff @(posedge clk) begin
    if (!rst_n || !header_issue)
      header_count <= '0;
    else if (header_fire)
      header_count <= header_count + 4'd1;
  end

  assign headers_issued = header_count == 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= header_fire;
    end
    header_code_final <= header_final;
    header_slot <= header_count[2:0];
  end

  // Count W buffer credits, one per free entry
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      wcredit <= CREDIT_W'(WBUF_DEPTH);
    else
      wcredit <= wcredit - CREDIT_W'(pull_now) - CREDIT_W'(header_fire) + CREDIT_W'(wbuf_pop);
  end

  // Count room in the address and write-length queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_room <= PORT_QUEUE_W'(PORT_QUEUE_DEPTH);
      wlen_room <= PORT_QUEUE_W'(PORT_QUEUE_DEPTH);
    end else begin
      address_room <= address_room - PORT_QUEUE_W'(save_fire || header_fire || read_fire) + PORT_QUEUE_W'(address_sent);
      wlen_room <= wlen_room - PORT_QUEUE_W'(save_fire || header_fire) + PORT_QUEUE_W'(write_burst_done);
    end
  end

  // Register restore slot readiness from the target agent's credit
  always_comb begin
    for (int s = 0; s < AGENTS; s++) begin
      read_finished[s] = read_burst[s] == 7'(SLOT_BURSTS);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < AGENTS; s++) begin
      slot_ready[s] <= ~read_finished[s] & credit_ok[core_of_slot[s]];
    end
  end

  // Issue restore reads no closer than four cycles, so the credit seen is current
  assign read_request = slot_ready;
  assign read_pick = ((read_request & read_above) != '0) ? lowest(read_request & read_above) : lowest(read_request);
  assign read_fire = read_issue & (read_holdoff == 2'd0) & address_take & (read_request != '0);
  assign read_index = encode(read_pick);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_holdoff <= '0;
      read_above <= '0;
      for (int s = 0; s < AGENTS; s++) begin
        read_burst[s] <= '0;
      end
    end else if (read_fire) begin
      read_holdoff <= 2'd3;
      read_above <= ~((read_pick << 1) - AGENTS'(1));
      for (int s = 0; s < AGENTS; s++) begin
        if (read_pick[s])
          read_burst[s] <= read_burst[s] + 7'd1;
      end
    end else if (read_holdoff != 2'd0) begin
      read_holdoff <= read_holdoff - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      reads_issued <= 1'b0;
    else
      reads_issued <= &read_finished;
  end

  // Register the request for the memory port
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= save_fire | header_fire | read_fire;
  end

  always_ff @(posedge clk) begin
    if (header_fire) begin
      request_write <= 1'b1;
      request_id <= HEADER_ID;
      request_slot <= header_count[2:0];
      request_burst <= '0;
      request_first_line <= 1'b0;
      request_beats <= 5'd1;
    end else if (save_fire) begin
      request_write <= 1'b1;
      request_id <= {1'b0, save_index};
      request_slot <= slot_of_core[save_index];
      request_burst <= burst[save_index];
      request_first_line <= burst[save_index] == 7'd0;
      request_beats <= save_beats;
    end else if (read_fire) begin
      request_write <= 1'b0;
      request_id <= {1'b0, core_of_slot[read_index]};
      request_slot <= read_index;
      request_burst <= read_burst[read_index];
      request_first_line <= 1'b0;
      request_beats <= (read_burst[read_index] == 7'(LAST_BURST)) ? 5'(LAST_READ_BEATS) : 5'(BURST_BEATS);
    end
  end

endmodule
