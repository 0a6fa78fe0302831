// Memory port master

module cse_axi
  import cse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Requests from the arbiter
  input  logic                  request_valid,
  input  logic                  request_write,
  input  logic [ID_W-1:0]       request_id,
  input  logic [2:0]            request_slot,
  input  logic [6:0]            request_burst,
  input  logic                  request_first_line,
  input  logic [4:0]            request_beats,
  input  logic [ADDR_W-1:12]    base,
  output logic                  address_sent,

  // W buffer and padding
  input  logic                  wbuf_valid,
  input  logic [LINE_BITS-1:0]  wbuf_data,
  output logic                  wbuf_pop,
  input  logic                  pad_enable,
  input  logic                  draining,
  output logic                  write_burst_done,

  // Status for the sequencer
  output logic                  write_idle,
  output logic                  read_idle,
  output logic                  mem_error,
  output logic                  mem_outstanding,

  // Read beats to the broadcast chain
  output logic                  read_valid,
  output logic                  read_ok,
  output logic [ID_W-1:0]       read_id,
  output logic [LINE_BITS-1:0]  read_data,

  // Write address
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [ID_W-1:0]       axi_awid,
  output logic [ADDR_W-1:0]     axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_awlock,
  output logic [3:0]            axi_awcache,
  output logic [2:0]            axi_awprot,
  output logic [3:0]            axi_awqos,

  // Write data
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [LINE_BITS-1:0]  axi_wdata,
  output logic [31:0]           axi_wstrb,
  output logic                  axi_wlast,

  // Write response
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [ID_W-1:0]       axi_bid,
  input  logic [1:0]            axi_bresp,

  // Read address
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [ID_W-1:0]       axi_arid,
  output logic [ADDR_W-1:0]     axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arlock,
  output logic [3:0]            axi_arcache,
  output logic [2:0]            axi_arprot,
  output logic [3:0]            axi_arqos,

  // Read data
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [ID_W-1:0]       axi_rid,
  input  logic [LINE_BITS-1:0]  axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast
);

  localparam int QUEUE_DEPTH = PORT_QUEUE_DEPTH;
  localparam int OFFSET_W = 10;
  localparam int SLOT_UNITS = SLOT_BYTES / (BURST_BEATS * LINE_BYTES);
  localparam int PENDING_W = 10;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // Address pipeline
  logic                  offset_valid;
  logic                  offset_write;
  logic [ID_W-1:0]       offset_id;
  logic                  offset_first_line;
  logic [4:0]            offset_beats;
  logic [OFFSET_W-1:0]   offset_units;
  logic                  low_valid;
  logic                  low_write;
  logic [ID_W-1:0]       low_id;
  logic                  low_first_line;
  logic [4:0]            low_beats;
  logic [2:0]            low_burst_bits;
  logic [7:0]            low_sum;
  logic [ADDR_W-1:19]    high_sum;

  // Address queue
  logic [QUEUE_DEPTH-1:0]                   queue_full;
  logic [QUEUE_DEPTH-1:0]                   queue_write_slot;
  logic [QUEUE_DEPTH-1:0]                   queue_read_slot;
  logic [QUEUE_DEPTH-1:0]                   queue_write;
  logic [QUEUE_DEPTH-1:0][ID_W-1:0]         queue_id;
  logic [QUEUE_DEPTH-1:0][ADDR_W-1:5]       queue_addr;
  logic [QUEUE_DEPTH-1:0][4:0]              queue_beats;
  logic                                     head_valid;
  logic                                     head_write;
  logic [ID_W-1:0]                          head_id;
  logic [ADDR_W-1:5]                        head_addr;
  logic [4:0]                               head_beats;
  logic                                     aw_valid_q;
  logic                                     ar_valid_q;
  logic                                     aw_take;
  logic                                     ar_take;
  logic                                     queue_pop;

  // W bursts
  logic [QUEUE_DEPTH-1:0][4:0]              wlen_entry;
  logic [QUEUE_DEPTH-1:0]                   wlen_full;
  logic [QUEUE_DEPTH-1:0]                   wlen_write_slot;
  logic [QUEUE_DEPTH-1:0]                   wlen_read_slot;
  logic                                     wlen_valid;
  logic [4:0]                               wlen_head;
  logic                                     wlen_push;
  logic                                     wlen_pop;
  logic                                     burst_active;
  logic [4:0]                               burst_left;
  logic                                     w_valid_q;
  logic                                     w_strobe_q;
  logic                                     w_free;
  logic                                     w_load;
  logic                                     port_load;
  logic                                     skid_load;
  logic                                     skid_full;
  logic                                     skid_strobe;
  logic                                     skid_last;
  logic [LINE_BITS-1:0]                     skid_data;
  logic                                     skid_clk;
  logic                                     w_last_beat;
  logic                                     w_data_clk;
  logic [PORT_QUEUE_W-1:0]                  aw_loaded;
  logic [PORT_QUEUE_W-1:0]                  w_started;

  // Responses
  logic [PENDING_W-1:0]                     write_pending;
  logic [PENDING_W-1:0]                     read_pending;
  logic                                     b_take;
  logic [1:0]                               b_resp_q;
  logic                                     r_last_q;
  logic [1:0]                               r_resp_q;
  logic [ID_W-1:0]                          unused_bid;

  // Fixed channel fields
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'd0;
  assign axi_awqos = 4'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'd0;
  assign axi_arqos = 4'd0;

  // Gate every valid and ready with the asynchronously asserted reset
  assign axi_awvalid = aw_valid_q & rst_n;
  assign axi_arvalid = ar_valid_q & rst_n;
  assign axi_wvalid = w_valid_q & rst_n;
  assign axi_bready = rst_n;
  assign axi_rready = rst_n;
  assign axi_wstrb = {32{w_strobe_q}};

  // Add the slot's burst offset, in 512-byte units
  always_ff @(posedge clk) begin
    if (!rst_n)
      offset_valid <= 1'b0;
    else
      offset_valid <= request_valid;
    offset_write <= request_write;
    offset_id <= request_id;
    offset_first_line <= request_first_line;
    offset_beats <= request_beats;
    offset_units <= OFFSET_W'(request_slot) * OFFSET_W'(SLOT_UNITS) + OFFSET_W'(request_burst);
  end

  // Add the offset to the 4 KB aligned base, low half first
  always_ff @(posedge clk) begin
    if (!rst_n)
      low_valid <= 1'b0;
    else
      low_valid <= offset_valid;
    low_write <= offset_write;
    low_id <= offset_id;
    low_first_line <= offset_first_line;
    low_beats <= offset_beats;
    low_burst_bits <= offset_units[2:0];
    low_sum <= {1'b0, base[18:12]} + {1'b0, offset_units[OFFSET_W-1:3]};
  end

  assign high_sum = base[ADDR_W-1:19] + (ADDR_W-19)'(low_sum[7]);

  // Queue the finished addresses
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (low_valid && queue_write_slot[i]) begin
        queue_write[i] <= low_write;
        queue_id[i] <= low_id;
        queue_addr[i] <= {high_sum, low_sum[6:0], low_burst_bits, 3'd0, low_first_line};
        queue_beats[i] <= low_beats;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_full <= '0;
      queue_write_slot <= QUEUE_DEPTH'(1);
      queue_read_slot <= QUEUE_DEPTH'(1);
    end else begin
      queue_full <= (queue_full | (low_valid ? queue_write_slot : '0)) & ~(queue_pop ? queue_read_slot : '0);
      if (low_valid)
        queue_write_slot <= {queue_write_slot[QUEUE_DEPTH-2:0], queue_write_slot[QUEUE_DEPTH-1]};
      if (queue_pop)
        queue_read_slot <= {queue_read_slot[QUEUE_DEPTH-2:0], queue_read_slot[QUEUE_DEPTH-1]};
    end
  end

  always_comb begin
    head_write = 1'b0;
    head_id = '0;
    head_addr = '0;
    head_beats = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_write = head_write | (queue_read_slot[i] & queue_write[i]);
      head_id = head_id | (queue_read_slot[i] ? queue_id[i] : '0);
      head_addr = head_addr | (queue_read_slot[i] ? queue_addr[i] : '0);
      head_beats = head_beats | (queue_read_slot[i] ? queue_beats[i] : '0);
    end
  end

  assign head_valid = |(queue_full & queue_read_slot);

  // Move the head into the AW or AR port register
  assign aw_take = head_valid & head_write & (~aw_valid_q | axi_awready);
  assign ar_take = head_valid & ~head_write & (~ar_valid_q | axi_arready);
  assign queue_pop = aw_take | ar_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      ar_valid_q <= 1'b0;
      address_sent <= 1'b0;
    end else begin
      address_sent <= (aw_valid_q & axi_awready) | (ar_valid_q & axi_arready);
      if (aw_take)
        aw_valid_q <= 1'b1;
      else if (axi_awready)
        aw_valid_q <= 1'b0;
      if (ar_take)
        ar_valid_q <= 1'b1;
      else if (axi_arready)
        ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awid <= '0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
      axi_arid <= '0;
      axi_araddr <= '0;
      axi_arlen <= '0;
    end
    else begin
      if (aw_take) begin
        axi_awid <= head_id;
        axi_awaddr <= {head_addr, 5'd0};
        axi_awlen <= 8'(head_beats - 5'd1);
      end
      if (ar_take) begin
        axi_arid <= head_id;
        axi_araddr <= {head_addr, 5'd0};
        axi_arlen <= 8'(head_beats - 5'd1);
      end
    end
  end

  // Queue the beat count of every write burst in grant order
  assign wlen_push = request_valid & request_write;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (wlen_push && wlen_write_slot[i])
        wlen_entry[i] <= request_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wlen_full <= '0;
      wlen_write_slot <= QUEUE_DEPTH'(1);
      wlen_read_slot <= QUEUE_DEPTH'(1);
    end else begin
      wlen_full <= (wlen_full | (wlen_push ? wlen_write_slot : '0)) & ~(wlen_pop ? wlen_read_slot : '0);
      if (wlen_push)
        wlen_write_slot <= {wlen_write_slot[QUEUE_DEPTH-2:0], wlen_write_slot[QUEUE_DEPTH-1]};
      if (wlen_pop)
        wlen_read_slot <= {wlen_read_slot[QUEUE_DEPTH-2:0], wlen_read_slot[QUEUE_DEPTH-1]};
    end
  end

  assign wlen_valid = |(wlen_full & wlen_read_slot);

  always_comb begin
    wlen_head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      wlen_head = wlen_head | (wlen_read_slot[i] ? wlen_entry[i] : '0);
    end
  end

  // Send W beats from the buffer, or with zero strobes once draining has
  // emptied it, so every burst whose address was queued gets all its beats.
  // A beat is taken whenever the skid register is empty, so WREADY reaches
  // only the two data registers and not the buffer or burst control.
  assign w_free = ~w_valid_q | axi_wready;
  assign w_load = ~skid_full & burst_active & (wbuf_valid | pad_enable);
  assign w_last_beat = burst_left == 5'd1;
  assign wbuf_pop = w_load & wbuf_valid;
  assign wlen_pop = wlen_valid & (aw_loaded != w_started) & (~burst_active | (w_load & w_last_beat));
  assign port_load = w_free & (skid_full | w_load);
  assign skid_load = w_load & ~w_free;

  // Start a W burst only once its AW is on the port, without waiting for
  // AWREADY. Two separate counts keep each late ready on its own incrementer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_loaded <= '0;
      w_started <= '0;
    end else begin
      if (aw_take)
        aw_loaded <= aw_loaded + 1'b1;
      if (wlen_pop)
        w_started <= w_started + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_left <= '0;
      w_valid_q <= 1'b0;
      skid_full <= 1'b0;
      write_burst_done <= 1'b0;
    end else begin
      write_burst_done <= w_valid_q & axi_wready & axi_wlast;
      if (wlen_pop) begin
        burst_active <= 1'b1;
        burst_left <= wlen_head;
      end else if (w_load && w_last_beat) begin
        burst_active <= 1'b0;
      end else if (w_load) begin
        burst_left <= burst_left - 5'd1;
      end
      if (port_load)
        w_valid_q <= 1'b1;
      else if (axi_wready)
        w_valid_q <= 1'b0;
      if (skid_load)
        skid_full <= 1'b1;
      else if (w_free)
        skid_full <= 1'b0;
    end
  end

  // Hold a beat that arrives while the port is stalled
  cse_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= wbuf_data;
    skid_strobe <= wbuf_valid & ~draining;
    skid_last <= w_last_beat;
  end

  // Clock the W port register only when a beat is loaded; the buffer head
  // reads as zero while empty, so a padding beat carries zero data.
  cse_clock_gate u_w_data_gate (
    .clk         (clk),
    .enable      (port_load | ~rst_n),
    .test_enable (test_mode),
    .gclk        (w_data_clk)
  );

  always_ff @(posedge w_data_clk) begin
    axi_wdata <= skid_full ? skid_data : wbuf_data;
    if (!rst_n) begin
      w_strobe_q <= 1'b0;
      axi_wlast <= 1'b0;
    end
    else begin
      w_strobe_q <= skid_full ? (skid_strobe & ~draining) : (wbuf_valid & ~draining);
      axi_wlast <= skid_full ? skid_last : w_last_beat;
    end
  end

  // Register the read beats
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= axi_rvalid;
    read_id <= axi_rid;
    read_data <= axi_rdata;
    r_resp_q <= axi_rresp;
    r_last_q <= axi_rlast;
  end

  assign read_ok = r_resp_q == RESP_OKAY;

  // Register the write response at the port; one count covers every ID
  assign unused_bid = axi_bid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      b_take <= 1'b0;
    else
      b_take <= axi_bvalid;
    b_resp_q <= axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= '0;
      read_pending <= '0;
      write_idle <= 1'b1;
      read_idle <= 1'b1;
      mem_error <= 1'b0;
      mem_outstanding <= 1'b0;
    end else begin
      write_pending <= write_pending + PENDING_W'(request_valid & request_write) - PENDING_W'(b_take);
      read_pending <= read_pending + PENDING_W'(request_valid & !request_write) - PENDING_W'(read_valid & r_last_q);
      write_idle <= write_pending == '0;
      read_idle <= read_pending == '0;
      mem_error <= (b_take & (b_resp_q != RESP_OKAY)) | (read_valid & ~read_ok);
      mem_outstanding <= (write_pending != '0) | (read_pending != '0);
    end
  end

endmodule
