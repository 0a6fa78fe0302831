// Sorotin-CSE package

package cse_pkg;

  // Sizing
  localparam int WARP_ENTRIES   = 64;
  localparam int AGENTS         = 8;
  localparam int COLUMNS        = 4;
  localparam int LINE_BITS      = 256;
  localparam int LINE_BYTES     = 32;
  localparam int BARRIERS       = 16;
  localparam int BARRIER_BITS   = 32;
  localparam int WARP_BITS      = 64;
  localparam int BANKS          = 4;
  localparam int BANK_DEPTH     = 256;
  localparam int BANK_BITS      = 64;
  localparam int BURST_BEATS    = 16;

  // Stream layout, in 256-bit lines
  localparam int BARRIER_LINES  = BARRIERS * BARRIER_BITS / LINE_BITS;
  localparam int WARP_LINES     = WARP_ENTRIES * WARP_BITS / LINE_BITS;
  localparam int STATE_LINES    = BARRIER_LINES + WARP_LINES;
  localparam int SHMEM_LINES    = 32768 / LINE_BYTES;
  localparam int STREAM_LINES   = STATE_LINES + SHMEM_LINES;
  localparam int SLOT_LINES     = 1 + STREAM_LINES;
  localparam int SLOT_BURSTS    = (SLOT_LINES + BURST_BEATS - 1) / BURST_BEATS;
  localparam int SLOT_BYTES     = SLOT_BURSTS * BURST_BEATS * LINE_BYTES;
  localparam int LINE_INDEX_W   = 11;

  // Memory port
  localparam int ADDR_W         = 40;
  localparam int ID_W           = 4;
  localparam logic [ID_W-1:0] HEADER_ID = 4'h8;

  // Bursts queued at the memory port: the arbiter's room counts and the
  // address and write-length queues. A write-length entry comes back when
  // its burst's last W beat is taken, about 12 cycles after the grant, so
  // back-to-back 3-beat bursts (each slot's last) hold five entries at once.
  localparam int PORT_QUEUE_DEPTH = 8;
  localparam int PORT_QUEUE_W     = $clog2(PORT_QUEUE_DEPTH + 1);

  // Line kinds on the core links
  localparam logic [1:0] KIND_BARRIER = 2'd0;
  localparam logic [1:0] KIND_WARP    = 2'd1;
  localparam logic [1:0] KIND_SHMEM   = 2'd2;

  // Header codes
  localparam logic [31:0] CODE_FINAL  = 32'h4353_4556;
  localparam logic [31:0] CODE_ACTIVE = 32'h4353_4550;

  // Agent error bits on the spine
  localparam int ERR_ORDER  = 0;
  localparam int ERR_SHORT  = 1;
  localparam int ERR_LONG   = 2;
  localparam int ERR_HEADER = 3;

  // Agent pull-to-beat latency in clk cycles
  localparam int AGENT_PULL_LATENCY = 3;

  // Register port commands
  localparam logic [1:0] CMD_SAVE    = 2'd1;
  localparam logic [1:0] CMD_RESTORE = 2'd2;
  localparam logic [1:0] CMD_ABORT   = 2'd3;

  // Header line of slot 'slot' with code 'code'
  function automatic logic [LINE_BITS-1:0] header_line(input logic [31:0] code,
                                                       input logic [2:0] slot);
    logic [LINE_BITS-1:0] line;
    line          = '0;
    line[31:0]    = code;
    line[34:32]   = slot;
    line[47:40]   = 8'(WARP_ENTRIES);
    line[55:48]   = 8'(BARRIER_LINES);
    line[71:64]   = 8'(WARP_LINES);
    line[87:72]   = 16'(SHMEM_LINES);
    line[103:88]  = 16'(SLOT_LINES);
    return line;
  endfunction

endpackage
