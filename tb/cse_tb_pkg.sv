// Testbench package

package cse_tb_pkg;

  import cse_pkg::*;

  // Stream sizes
  localparam int STREAM_LINES_TB = STATE_LINES + SHMEM_LINES;
  localparam int SLOT_LINES_TB   = 1 + STREAM_LINES_TB;
  localparam int SLOT_ROWS       = SLOT_BURSTS * BURST_BEATS;
  localparam int MEMORY_LINES    = AGENTS * SLOT_ROWS;
  localparam int DATA_SEEDS      = 8;

  // Register addresses
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CTRL       = 8'h04;
  localparam logic [7:0] REG_PLL_CFG    = 8'h08;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] REG_BASE_LO    = 8'h10;
  localparam logic [7:0] REG_BASE_HI    = 8'h14;
  localparam logic [7:0] REG_REMAP      = 8'h18;
  localparam logic [7:0] REG_PLL_STATUS = 8'h1C;
  localparam logic [7:0] REG_CMD        = 8'h20;
  localparam logic [7:0] REG_STATUS     = 8'h24;

  // STATUS bits
  localparam int ST_BUSY      = 0;
  localparam int ST_DONE      = 1;
  localparam int ST_ERROR     = 2;
  localparam int ST_ABORTED   = 3;
  localparam int ST_COMMITTED = 4;
  localparam int ST_MEM_ERROR = 5;
  localparam int ST_CREDIT    = 6;
  localparam int ST_SAVE      = 7;

  // Core stream variants
  localparam int UP_NORMAL      = 0;
  localparam int UP_STATE_LAST  = 1;
  localparam int UP_KIND3       = 2;
  localparam int UP_WARP_EARLY  = 3;
  localparam int UP_EXTRA       = 4;
  localparam int EXTRA_LINES    = 3;

  // One 64-bit word of a stream line, as the reference model makes it
  function automatic logic [63:0] splitmix(input logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] line_data(input int core, input int index, input int seed);
    logic [255:0] line;
    logic [63:0]  key;
    for (int word = 0; word < 4; word++) begin
      key = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + (64'(core) << 40) + (64'(index) << 8) + 64'(word);
      line[64*word +: 64] = splitmix(key);
    end
    return line;
  endfunction

  // Kind of stream line i in save order
  function automatic logic [1:0] line_kind(input int index);
    if (index < BARRIER_LINES)
      return KIND_BARRIER;
    if (index < STATE_LINES)
      return KIND_WARP;
    return KIND_SHMEM;
  endfunction

  // Stream index of down-link line j
  function automatic int down_index(input int position);
    if (position < SHMEM_LINES)
      return STATE_LINES + position;
    return position - SHMEM_LINES;
  endfunction

  // Down-link position of stream line i
  function automatic int down_position(input int index);
    if (index < STATE_LINES)
      return SHMEM_LINES + index;
    return index - STATE_LINES;
  endfunction

  // Fold one line into an FNV-1a digest
  function automatic logic [63:0] digest_step(input logic [63:0] value, input logic [255:0] line);
    logic [63:0] result;
    result = value;
    for (int word = 0; word < 4; word++)
      result = (result ^ line[64*word +: 64]) * 64'h0000_0100_0000_01B3;
    return result;
  endfunction

  localparam logic [63:0] DIGEST_START = 64'hCBF2_9CE4_8422_2325;

endpackage
