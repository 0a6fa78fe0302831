// Up-link ingress

module cse_agent_ingress
  import cse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Core up-link
  input  logic                 core_up_valid,
  output logic                 core_up_ready,
  input  logic [LINE_BITS-1:0] core_up_data,
  input  logic [1:0]           core_up_kind,
  input  logic                 core_up_last,

  // Frame and stream checks
  input  logic                 save_active,
  input  logic                 save_open_next,
  input  logic                 stream_error_next,
  output logic                 taken_valid,
  output logic [1:0]           taken_kind,
  output logic                 taken_last,
  input  logic [STATE_LINES-1:0] taken_position,
  output logic                 head_valid,
  output logic [STATE_LINES-1:0] head_position,
  output logic [LINE_BITS-1:0] head_line,
  input  logic                 head_discard,
  input  logic                 head_to_state,
  input  logic                 head_to_bank,
  output logic                 head_pop,

  // Staging bank write
  output logic                 up_write,
  output logic [7:0]           up_address,
  input  logic                 up_grant,
  input  logic                 pull_read
);

  logic                 ready_q;
  logic                 push;
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0]           entry_valid;
  logic [LINE_BITS-1:0] entry_data [2];
  logic [STATE_LINES-1:0] entry_position [2];
  logic                 taken_entry;
  logic                 taken_here;
  logic [1:0]           level;
  logic [1:0]           level_next;
  logic                 ready_next;
  logic [7:0]           write_address;
  logic [8:0]           occupancy;
  logic                 bank_full;

  // Take a line in a cycle with valid and ready
  assign push = core_up_valid & ready_q;

  // Capture lines straight from the port into two entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && (write_pointer == 1'(e))) begin
        entry_data[e] <= core_up_data;
      end
    end
  end

  // Hand each taken line's kind and end mark to the stream check in the
  // next cycle, the first in which the line can stand at the head
  always_ff @(posedge clk) begin
    if (!rst_n)
      taken_valid <= 1'b0;
    else
      taken_valid <= push;
    if (push) begin
      taken_entry <= write_pointer;
      taken_kind <= core_up_kind;
      taken_last <= core_up_last;
    end
  end

  // Keep the stream position that the check gives each line with its entry,
  // passing it straight to the head in the cycle of the check
  for (genvar e = 0; e < 2; e++) begin : g_position
    always_ff @(posedge clk) begin
      if (taken_valid && (taken_entry == 1'(e)))
        entry_position[e] <= taken_position;
    end
  end

  assign taken_here = taken_valid & (taken_entry == read_pointer);
  assign head_position = taken_here ? taken_position : entry_position[read_pointer];

  // Present the oldest entry
  assign head_valid = entry_valid[read_pointer] & save_active;
  assign head_line = entry_data[read_pointer];

  // Write shared-memory lines into the banks, never over an unpulled line
  assign bank_full = occupancy[8];
  assign up_write = head_valid & head_to_bank & ~bank_full;
  assign up_address = write_address;
  assign head_pop = head_valid & (head_discard | head_to_state | up_grant);

  always_ff @(posedge clk) begin
    if (!rst_n || !save_active) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (head_pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= ~read_pointer;
      end
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= ~write_pointer;
      end
    end
  end

  // Offer ready only when a line taken next cycle has an entry, or after an error
  assign level = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign level_next = level + {1'b0, push} - {1'b0, head_pop};
  assign ready_next = save_open_next & (stream_error_next | (level_next != 2'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign core_up_ready = ready_q & rst_n;

  // Count lines held in the banks until pulled
  always_ff @(posedge clk) begin
    if (!rst_n || !save_active) begin
      write_address <= '0;
      occupancy <= '0;
    end else begin
      if (up_grant) begin
        write_address <= write_address + 1'b1;
      end
      occupancy <= occupancy + {8'd0, up_grant} - {8'd0, pull_read};
    end
  end

endmodule
