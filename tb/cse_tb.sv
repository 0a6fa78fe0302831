// Sorotin-CSE top-level testbench

`timescale 1ns / 1ps

module cse_tb;

  import cse_pkg::*;
  import cse_tb_pkg::*;

  // Clocks and resets
  logic clk_ref;
  logic test_clk;
  logic rst_ref_n;
  logic rst_n;
  logic clk_core;
  real  period_ns;

  // Register port
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        reg_irq;
  int          ref_cycle;

  // Core links
  logic                 up_valid [AGENTS];
  logic                 up_ready [AGENTS];
  logic [LINE_BITS-1:0] up_data [AGENTS];
  logic [1:0]           up_kind [AGENTS];
  logic                 up_last [AGENTS];
  logic                 up_bad [AGENTS];
  logic                 dn_valid [AGENTS];
  logic                 dn_ready [AGENTS];
  logic [LINE_BITS-1:0] dn_data [AGENTS];
  logic [1:0]           dn_kind [AGENTS];
  logic                 dn_last [AGENTS];
  logic                 quiesce [AGENTS];
  logic                 quiesced [AGENTS];
  logic                 commit [AGENTS];
  logic                 restore [AGENTS];
  logic                 resume [AGENTS];

  // Core settings and observations
  int seed_of [AGENTS];
  int quiesce_delay [AGENTS];
  bit quiesce_release [AGENTS];
  int shmem_lines [AGENTS];
  int variant [AGENTS];
  int stop_at [AGENTS];
  int start_delay [AGENTS];
  int wrong_kind_at [AGENTS];
  int up_gap [AGENTS];
  int dn_gap [AGENTS];
  int expect_source [AGENTS];
  int expect_seed [AGENTS];
  bit resume_allowed [AGENTS];
  int core_cycle [AGENTS];
  int up_frames [AGENTS];
  int commits [AGENTS];
  int up_sent [AGENTS];
  bit up_finished [AGENTS];
  int dn_frames [AGENTS];
  int dn_taken [AGENTS];
  int resumes [AGENTS];
  int commit_cycle [AGENTS];
  int resume_cycle [AGENTS];
  int dn_bad_lines [AGENTS];
  bit fault_moved [AGENTS];
  int fault_cycle [AGENTS];
  int ready_low_cycles [AGENTS];
  int last_stall_cycle [AGENTS];
  int quiesce_end_cycle [AGENTS];
  int save_lines_shown [AGENTS];

  // Memory port
  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [ID_W-1:0]      axi_awid;
  logic [ADDR_W-1:0]    axi_awaddr;
  logic [7:0]           axi_awlen;
  logic [2:0]           axi_awsize;
  logic [1:0]           axi_awburst;
  logic                 axi_awlock;
  logic [3:0]           axi_awcache;
  logic [2:0]           axi_awprot;
  logic [3:0]           axi_awqos;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [LINE_BITS-1:0] axi_wdata;
  logic [31:0]          axi_wstrb;
  logic                 axi_wlast;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic [ID_W-1:0]      axi_bid;
  logic [1:0]           axi_bresp;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [ID_W-1:0]      axi_arid;
  logic [ADDR_W-1:0]    axi_araddr;
  logic [7:0]           axi_arlen;
  logic [2:0]           axi_arsize;
  logic [1:0]           axi_arburst;
  logic                 axi_arlock;
  logic [3:0]           axi_arcache;
  logic [2:0]           axi_arprot;
  logic [3:0]           axi_arqos;
  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [ID_W-1:0]      axi_rid;
  logic [LINE_BITS-1:0] axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 axi_rlast;

  // Memory settings and counters
  logic [ADDR_W-1:0] memory_base;
  int aw_stall;
  int w_stall;
  int b_delay;
  int ar_stall;
  int r_stall;
  bit r_interleave;
  bit ready_waits;
  int wready_hold_at;
  int awready_hold_at;
  int arready_hold_at;
  int bresp_error_at;
  int rresp_error_at;
  logic [1:0] error_code;
  logic [AGENTS-1:0] r_allow_ids;
  int data_bursts_written;
  int read_bursts_started;
  int wready_hold_done;
  int address_holds_done;

  // Checker settings and results
  int          command_serial;
  logic [23:0] check_table;
  int          check_seed;
  logic [7:0]  check_wdata;
  bit          check_room;
  logic [7:0]  dn_shmem_moved;
  logic [7:0]  line_faults;
  logic [7:0]  restore_levels;
  logic [7:0]  headers_seen;
  logic [7:0]  header_faults;
  logic [7:0]  headers_at_fall;
  int cycle;
  int active_headers;
  int active_header_oks;
  int data_bursts;
  int data_burst_oks;
  int final_headers;
  int final_header_oks;
  int error_responses;
  int zero_strobe_beats;
  int read_bursts;
  int read_beats;
  int read_errors;
  int outstanding_writes;
  int outstanding_reads;
  int last_b_cycle;
  int last_r_cycle;
  int data_aw_cycle;
  int final_aw_cycle;
  int max_outstanding_reads;
  int failed_cycle;
  int late_bursts;
  int late_data_beats;
  int strobed_beat_delay;
  int failure_w_stalls;
  int data_beats;
  int data_gap_cycles;

  // Design under test
  sorotin_cse dut (
    .clk_ref        (clk_ref),
    .rst_ref_n      (rst_ref_n),
    .rst_n          (rst_n),
    .clk_core_out   (clk_core),
    .test_clk       (test_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (36'h0),
    .scan_out       (),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .reg_irq        (reg_irq),
    // Core link 0
    .core0_up_valid (up_valid[0]),
    .core0_up_ready (up_ready[0]),
    .core0_up_data  (up_data[0]),
    .core0_up_kind  (up_kind[0]),
    .core0_up_last  (up_last[0]),
    .core0_dn_valid (dn_valid[0]),
    .core0_dn_ready (dn_ready[0]),
    .core0_dn_data  (dn_data[0]),
    .core0_dn_kind  (dn_kind[0]),
    .core0_dn_last  (dn_last[0]),
    .core0_quiesce  (quiesce[0]),
    .core0_quiesced (quiesced[0]),
    .core0_commit   (commit[0]),
    .core0_restore  (restore[0]),
    .core0_resume   (resume[0]),
    // Core link 1
    .core1_up_valid (up_valid[1]),
    .core1_up_ready (up_ready[1]),
    .core1_up_data  (up_data[1]),
    .core1_up_kind  (up_kind[1]),
    .core1_up_last  (up_last[1]),
    .core1_dn_valid (dn_valid[1]),
    .core1_dn_ready (dn_ready[1]),
    .core1_dn_data  (dn_data[1]),
    .core1_dn_kind  (dn_kind[1]),
    .core1_dn_last  (dn_last[1]),
    .core1_quiesce  (quiesce[1]),
    .core1_quiesced (quiesced[1]),
    .core1_commit   (commit[1]),
    .core1_restore  (restore[1]),
    .core1_resume   (resume[1]),
    // Core link 2
    .core2_up_valid (up_valid[2]),
    .core2_up_ready (up_ready[2]),
    .core2_up_data  (up_data[2]),
    .core2_up_kind  (up_kind[2]),
    .core2_up_last  (up_last[2]),
    .core2_dn_valid (dn_valid[2]),
    .core2_dn_ready (dn_ready[2]),
    .core2_dn_data  (dn_data[2]),
    .core2_dn_kind  (dn_kind[2]),
    .core2_dn_last  (dn_last[2]),
    .core2_quiesce  (quiesce[2]),
    .core2_quiesced (quiesced[2]),
    .core2_commit   (commit[2]),
    .core2_restore  (restore[2]),
    .core2_resume   (resume[2]),
    // Core link 3
    .core3_up_valid (up_valid[3]),
    .core3_up_ready (up_ready[3]),
    .core3_up_data  (up_data[3]),
    .core3_up_kind  (up_kind[3]),
    .core3_up_last  (up_last[3]),
    .core3_dn_valid (dn_valid[3]),
    .core3_dn_ready (dn_ready[3]),
    .core3_dn_data  (dn_data[3]),
    .core3_dn_kind  (dn_kind[3]),
    .core3_dn_last  (dn_last[3]),
    .core3_quiesce  (quiesce[3]),
    .core3_quiesced (quiesced[3]),
    .core3_commit   (commit[3]),
    .core3_restore  (restore[3]),
    .core3_resume   (resume[3]),
    // Core link 4
    .core4_up_valid (up_valid[4]),
    .core4_up_ready (up_ready[4]),
    .core4_up_data  (up_data[4]),
    .core4_up_kind  (up_kind[4]),
    .core4_up_last  (up_last[4]),
    .core4_dn_valid (dn_valid[4]),
    .core4_dn_ready (dn_ready[4]),
    .core4_dn_data  (dn_data[4]),
    .core4_dn_kind  (dn_kind[4]),
    .core4_dn_last  (dn_last[4]),
    .core4_quiesce  (quiesce[4]),
    .core4_quiesced (quiesced[4]),
    .core4_commit   (commit[4]),
    .core4_restore  (restore[4]),
    .core4_resume   (resume[4]),
    // Core link 5
    .core5_up_valid (up_valid[5]),
    .core5_up_ready (up_ready[5]),
    .core5_up_data  (up_data[5]),
    .core5_up_kind  (up_kind[5]),
    .core5_up_last  (up_last[5]),
    .core5_dn_valid (dn_valid[5]),
    .core5_dn_ready (dn_ready[5]),
    .core5_dn_data  (dn_data[5]),
    .core5_dn_kind  (dn_kind[5]),
    .core5_dn_last  (dn_last[5]),
    .core5_quiesce  (quiesce[5]),
    .core5_quiesced (quiesced[5]),
    .core5_commit   (commit[5]),
    .core5_restore  (restore[5]),
    .core5_resume   (resume[5]),
    // Core link 6
    .core6_up_valid (up_valid[6]),
    .core6_up_ready (up_ready[6]),
    .core6_up_data  (up_data[6]),
    .core6_up_kind  (up_kind[6]),
    .core6_up_last  (up_last[6]),
    .core6_dn_valid (dn_valid[6]),
    .core6_dn_ready (dn_ready[6]),
    .core6_dn_data  (dn_data[6]),
    .core6_dn_kind  (dn_kind[6]),
    .core6_dn_last  (dn_last[6]),
    .core6_quiesce  (quiesce[6]),
    .core6_quiesced (quiesced[6]),
    .core6_commit   (commit[6]),
    .core6_restore  (restore[6]),
    .core6_resume   (resume[6]),
    // Core link 7
    .core7_up_valid (up_valid[7]),
    .core7_up_ready (up_ready[7]),
    .core7_up_data  (up_data[7]),
    .core7_up_kind  (up_kind[7]),
    .core7_up_last  (up_last[7]),
    .core7_dn_valid (dn_valid[7]),
    .core7_dn_ready (dn_ready[7]),
    .core7_dn_data  (dn_data[7]),
    .core7_dn_kind  (dn_kind[7]),
    .core7_dn_last  (dn_last[7]),
    .core7_quiesce  (quiesce[7]),
    .core7_quiesced (quiesced[7]),
    .core7_commit   (commit[7]),
    .core7_restore  (restore[7]),
    .core7_resume   (resume[7]),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awqos      (axi_awqos),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arqos      (axi_arqos),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast)
  );

  // Register port driver
  cse_tb_reg_driver u_regs (
    .clk_ref   (clk_ref),
    .rst_ref_n (rst_ref_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err),
    .reg_irq   (reg_irq),
    .ref_cycle (ref_cycle)
  );

  // Eight cores
  for (genvar core = 0; core < AGENTS; core++) begin : g_core
    cse_tb_core u_core (
      .clk               (clk_core),
      .rst_n             (rst_n),
      .core_id           (core),
      .seed              (seed_of[core]),
      .quiesce_delay     (quiesce_delay[core]),
      .quiesce_release   (quiesce_release[core]),
      .up_shmem_lines    (shmem_lines[core]),
      .up_variant        (variant[core]),
      .up_stop_at        (stop_at[core]),
      .up_start_delay    (start_delay[core]),
      .up_wrong_kind_at  (wrong_kind_at[core]),
      .up_gap_percent    (up_gap[core]),
      .dn_gap_percent    (dn_gap[core]),
      .expect_source     (expect_source[core]),
      .expect_seed       (expect_seed[core]),
      .resume_allowed    (resume_allowed[core]),
      .up_valid          (up_valid[core]),
      .up_ready          (up_ready[core]),
      .up_data           (up_data[core]),
      .up_kind           (up_kind[core]),
      .up_last           (up_last[core]),
      .up_bad            (up_bad[core]),
      .dn_valid          (dn_valid[core]),
      .dn_ready          (dn_ready[core]),
      .dn_data           (dn_data[core]),
      .dn_kind           (dn_kind[core]),
      .dn_last           (dn_last[core]),
      .quiesce           (quiesce[core]),
      .quiesced          (quiesced[core]),
      .commit            (commit[core]),
      .restore           (restore[core]),
      .resume            (resume[core]),
      .cycle             (core_cycle[core]),
      .up_frames         (up_frames[core]),
      .commits           (commits[core]),
      .up_sent           (up_sent[core]),
      .up_finished       (up_finished[core]),
      .dn_frames         (dn_frames[core]),
      .dn_taken          (dn_taken[core]),
      .resumes           (resumes[core]),
      .last_commit_cycle (commit_cycle[core]),
      .last_resume_cycle (resume_cycle[core]),
      .dn_bad_lines      (dn_bad_lines[core]),
      .fault_moved       (fault_moved[core]),
      .fault_cycle       (fault_cycle[core]),
      .ready_low_cycles  (ready_low_cycles[core]),
      .last_stall_cycle  (last_stall_cycle[core]),
      .quiesce_end_cycle (quiesce_end_cycle[core]),
      .save_lines_shown  (save_lines_shown[core])
    );
    assign dn_shmem_moved[core] = dn_valid[core] && dn_ready[core] && restore[core] && dn_kind[core] == KIND_SHMEM;
    assign line_faults[core] = up_valid[core] && up_ready[core] && up_bad[core] && quiesce[core];
    assign restore_levels[core] = restore[core];
  end

  // Memory
  cse_tb_memory u_memory (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .base                (memory_base),
    .aw_stall_percent    (aw_stall),
    .w_stall_percent     (w_stall),
    .b_delay_max         (b_delay),
    .ar_stall_percent    (ar_stall),
    .r_stall_percent     (r_stall),
    .r_interleave        (r_interleave),
    .ready_waits         (ready_waits),
    .wready_hold_at      (wready_hold_at),
    .awready_hold_at     (awready_hold_at),
    .arready_hold_at     (arready_hold_at),
    .bresp_error_at      (bresp_error_at),
    .rresp_error_at      (rresp_error_at),
    .error_code          (error_code),
    .r_allow_ids         (r_allow_ids),
    .awvalid             (axi_awvalid),
    .awready             (axi_awready),
    .awid                (axi_awid),
    .awaddr              (axi_awaddr),
    .awlen               (axi_awlen),
    .wvalid              (axi_wvalid),
    .wready              (axi_wready),
    .wdata               (axi_wdata),
    .wstrb               (axi_wstrb),
    .wlast               (axi_wlast),
    .bvalid              (axi_bvalid),
    .bready              (axi_bready),
    .bid                 (axi_bid),
    .bresp               (axi_bresp),
    .arvalid             (axi_arvalid),
    .arready             (axi_arready),
    .arid                (axi_arid),
    .araddr              (axi_araddr),
    .arlen               (axi_arlen),
    .rvalid              (axi_rvalid),
    .rready              (axi_rready),
    .rid                 (axi_rid),
    .rdata               (axi_rdata),
    .rresp               (axi_rresp),
    .rlast               (axi_rlast),
    .data_bursts_written (data_bursts_written),
    .read_bursts_started (read_bursts_started),
    .wready_hold_done    (wready_hold_done),
    .address_holds_done  (address_holds_done)
  );

  // Protocol checker
  cse_tb_axi_check u_check (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .command_serial        (command_serial),
    .base                  (memory_base),
    .table_word            (check_table),
    .data_seed             (check_seed),
    .check_wdata           (check_wdata),
    .check_room            (check_room),
    .dn_shmem_moved        (dn_shmem_moved),
    .line_faults           (line_faults),
    .quiesce_level         (quiesce[0]),
    .restore_levels        (restore_levels),
    .awvalid               (axi_awvalid),
    .awready               (axi_awready),
    .awid                  (axi_awid),
    .awaddr                (axi_awaddr),
    .awlen                 (axi_awlen),
    .awsize                (axi_awsize),
    .awburst               (axi_awburst),
    .awlock                (axi_awlock),
    .awcache               (axi_awcache),
    .awprot                (axi_awprot),
    .awqos                 (axi_awqos),
    .wvalid                (axi_wvalid),
    .wready                (axi_wready),
    .wdata                 (axi_wdata),
    .wstrb                 (axi_wstrb),
    .wlast                 (axi_wlast),
    .bvalid                (axi_bvalid),
    .bready                (axi_bready),
    .bid                   (axi_bid),
    .bresp                 (axi_bresp),
    .arvalid               (axi_arvalid),
    .arready               (axi_arready),
    .arid                  (axi_arid),
    .araddr                (axi_araddr),
    .arlen                 (axi_arlen),
    .arsize                (axi_arsize),
    .arburst               (axi_arburst),
    .arlock                (axi_arlock),
    .arcache               (axi_arcache),
    .arprot                (axi_arprot),
    .arqos                 (axi_arqos),
    .rvalid                (axi_rvalid),
    .rready                (axi_rready),
    .rid                   (axi_rid),
    .rdata                 (axi_rdata),
    .rresp                 (axi_rresp),
    .rlast                 (axi_rlast),
    .cycle                 (cycle),
    .active_headers        (active_headers),
    .active_header_oks     (active_header_oks),
    .data_bursts           (data_bursts),
    .data_burst_oks        (data_burst_oks),
    .final_headers         (final_headers),
    .final_header_oks      (final_header_oks),
    .error_responses       (error_responses),
    .zero_strobe_beats     (zero_strobe_beats),
    .read_bursts           (read_bursts),
    .read_beats            (read_beats),
    .read_errors           (read_errors),
    .outstanding_writes    (outstanding_writes),
    .outstanding_reads     (outstanding_reads),
    .last_b_cycle          (last_b_cycle),
    .last_r_cycle          (last_r_cycle),
    .data_aw_cycle         (data_aw_cycle),
    .final_aw_cycle        (final_aw_cycle),
    .max_outstanding_reads (max_outstanding_reads),
    .failed_cycle          (failed_cycle),
    .late_bursts           (late_bursts),
    .late_data_beats       (late_data_beats),
    .strobed_beat_delay    (strobed_beat_delay),
    .failure_w_stalls      (failure_w_stalls),
    .data_beats            (data_beats),
    .data_gap_cycles       (data_gap_cycles),
    .headers_seen          (headers_seen),
    .header_faults         (header_faults),
    .headers_at_fall       (headers_at_fall)
  );

  // Run state
  string       test_name;
  int          run_seed;
  bit          keep_going;
  int          failures;
  real         watchdog_ns;
  logic [63:0] image_digest [DATA_SEEDS * 64];
  logic [LINE_BITS-1:0] line_spot [DATA_SEEDS * 32];
  int          remap_now [AGENTS];
  logic [ADDR_W-1:0] base_now;
  int          saved_table [AGENTS];
  int          saved_seed;
  bit          context_good;
  int          commits_before [AGENTS];
  int          resumes_before [AGENTS];
  int          frames_before [AGENTS];
  int          dn_frames_before [AGENTS];
  int          worst_ack;
  int          commit_events;
  int          all_quiesced_cycle;
  bit          all_quiesced_before;
  int          quiesce_rises;
  int          restore_rises;
  bit          quiesce_seen;
  bit          restore_seen;
  realtime     last_quiesce_rise;
  int          save_cycles;
  int          command_cycle;
  int          grant_switches;
  logic [ID_W-1:0] last_data_awid;
  logic [31:0] status;
  logic [31:0] random_state;

  // Clocks
  // Run the reference at 10 ns whatever +period_ns says: the PLL model multiplies a 10 ns reference, and in the
  // partition's runs +period_ns gives the core clock, which the PLL makes
  initial begin
    period_ns = 10.0;
    clk_ref = 0;
    forever #(period_ns / 2.0) clk_ref = ~clk_ref;
  end

  initial begin
    test_clk = 0;
    forever #5.0 test_clk = ~test_clk;
  end

  // Report a failure with the core cycle
  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL %s cycle %0d (%0t): %s", test_name, cycle, $time, text);
    if (!keep_going)
      $finish;
  endtask

  task automatic note(input string text);
    $display("[%0t] cycle %0d %s: %s", $time, cycle, test_name, text);
  endtask

  // Watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    $finish;
  end

  // Outputs low while the core domain is in reset, before any clock edge
  task automatic check_reset_outputs(input string where);
    for (int core = 0; core < AGENTS; core++)
      if (up_ready[core] || dn_valid[core] || quiesce[core] || commit[core] || restore[core] || resume[core])
        fail($sformatf("core %0d link output high %s: up_ready %b dn_valid %b quiesce %b commit %b restore %b resume %b",
                       core, where, up_ready[core], dn_valid[core], quiesce[core], commit[core], restore[core],
                       resume[core]));
    if (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready)
      fail($sformatf("memory port valid or ready high %s: aw %b w %b ar %b bready %b rready %b", where, axi_awvalid,
                     axi_wvalid, axi_arvalid, axi_bready, axi_rready));
  endtask

  // Check 1 ps after the assertion, then at every edge while it lasts
  bit reset_settled;

  always @(negedge rst_n) begin
    #0.001;
    if (!rst_n) begin
      check_reset_outputs("at rst_n assertion");
      reset_settled = 1;
    end
  end

  always @(posedge rst_n)
    reset_settled = 0;

  always @(posedge clk_core or posedge clk_ref) begin
    if (!rst_n && reset_settled)
      check_reset_outputs("while rst_n is low");
  end

  // Down-link payload zero from the second core edge of a reset until the link's next save or restore
  int reset_edges;
  bit dn_quiet [AGENTS];

  always @(negedge rst_n)
    reset_edges = 0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 2)
        for (int core = 0; core < AGENTS; core++)
          dn_quiet[core] = 1;
    end
  end

  // Sample between edges, where the payload registers have settled
  always @(negedge clk_core) begin
    for (int core = 0; core < AGENTS; core++) begin
      if (quiesce[core] || restore[core])
        dn_quiet[core] = 0;
      else if (dn_quiet[core] && (dn_data[core] != '0 || dn_kind[core] != '0 || dn_last[core]))
        fail($sformatf("core %0d down-link payload not zero %s: data %h kind %0d last %b", core,
                       rst_n ? string'("after a reset, before a new command")
                             : string'("from the second core edge of rst_n"),
                       dn_data[core], dn_kind[core], dn_last[core]));
    end
  end

  // Commit and resume in one cycle on all cores, commit latency
  always @(posedge clk_core) begin
    bit all_quiesced;
    bit any_commit;
    bit all_commit;
    bit any_resume;
    bit all_resume;
    all_quiesced = 1;
    any_commit = 0;
    all_commit = 1;
    any_resume = 0;
    all_resume = 1;
    for (int core = 0; core < AGENTS; core++) begin
      all_quiesced &= quiesced[core];
      any_commit |= commit[core];
      all_commit &= commit[core];
      any_resume |= resume[core];
      all_resume &= resume[core];
    end
    if (all_quiesced && !all_quiesced_before)
      all_quiesced_cycle = cycle;
    if (any_commit) begin
      if (!all_commit)
        fail("commit is not in the same cycle at all eight cores");
      if (!all_quiesced) begin
        fail("commit before all eight cores are quiesced");
      end else begin
        commit_events++;
        if (cycle - all_quiesced_cycle > worst_ack)
          worst_ack = cycle - all_quiesced_cycle;
        if (cycle - all_quiesced_cycle > 8)
          fail($sformatf("commit %0d cycles after the last quiesced, over the 8 allowed", cycle - all_quiesced_cycle));
        else if (cycle - all_quiesced_cycle != 5)
          fail($sformatf("commit %0d cycles after the last quiesced was sampled, the interface gives 5",
                         cycle - all_quiesced_cycle));
      end
    end
    if (any_resume && !all_resume)
      fail("resume is not in the same cycle at all eight cores");
    all_quiesced_before = all_quiesced;
  end

  // Starts of saves and restores, grant switches between agents
  always @(posedge clk_core) begin
    if (quiesce[0] && !quiesce_seen) begin
      quiesce_rises++;
      last_quiesce_rise = $realtime;
    end
    if (restore[0] && !restore_seen)
      restore_rises++;
    quiesce_seen = quiesce[0];
    restore_seen = restore[0];
    if (axi_awvalid && axi_awready && axi_awid < AGENTS) begin
      if (axi_awid != last_data_awid && (axi_awid == 0 || axi_awid == 3) && (last_data_awid == 0 || last_data_awid == 3))
        grant_switches++;
      last_data_awid = axi_awid;
    end
  end

  // Register access helpers
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error,
                           input string what);
    bit acked;
    bit error;
    logic [31:0] read_data;
    int latency;
    u_regs.access(1, address, data, 60, acked, error, read_data, latency);
    if (!acked)
      fail($sformatf("%s: write of %h to %h not acknowledged", what, data, address));
    else if (error != expect_error)
      fail($sformatf("%s: write of %h to %h gave reg_err %0d, expected %0d", what, data, address, error, expect_error));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, input string what);
    bit acked;
    bit error;
    int latency;
    u_regs.access(0, address, 32'h0, 60, acked, error, data, latency);
    if (!acked)
      fail($sformatf("%s: read of %h not acknowledged", what, address));
    else if (error)
      fail($sformatf("%s: read of %h gave reg_err", what, address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data, what);
    if (data != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Command with its acknowledge bound of 12 reference cycles
  task automatic command(input logic [1:0] code, input bit expect_error, input string what);
    bit acked;
    bit error;
    logic [31:0] read_data;
    int latency;
    u_regs.access(1, REG_CMD, {30'h0, code}, 60, acked, error, read_data, latency);
    if (!acked)
      fail($sformatf("%s: CMD %0d not acknowledged", what, code));
    else if (error != expect_error)
      fail($sformatf("%s: CMD %0d gave reg_err %0d, expected %0d", what, code, error, expect_error));
    else if (latency > 12)
      fail($sformatf("%s: CMD %0d acknowledged after %0d reference cycles, over 12", what, code, latency));
  endtask

  // Poll STATUS until BUSY falls; reg_err is allowed while the core domain pauses
  task automatic wait_idle(output logic [31:0] result, input int limit_cycles, input string what);
    bit acked;
    bit error;
    int latency;
    int start;
    start = cycle;
    forever begin
      u_regs.access(0, REG_STATUS, 32'h0, 60, acked, error, result, latency);
      if (acked && !error && !result[ST_BUSY])
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: still busy after %0d cycles (STATUS %h)", what, cycle - start, result));
        break;
      end
      repeat (20) @(posedge clk_ref);
    end
  endtask

  task automatic wait_core_up(input string what);
    logic [31:0] data;
    bit acked;
    bit error;
    int latency;
    int tries;
    tries = 0;
    forever begin
      u_regs.access(0, REG_PLL_STATUS, 32'h0, 60, acked, error, data, latency);
      if (acked && !error && data[1:0] == 2'b11)
        break;
      tries++;
      if (tries > 100) begin
        fail($sformatf("%s: core domain not up (PLL_STATUS %h)", what, data));
        break;
      end
    end
  endtask

  // Context programming
  function automatic logic [23:0] remap_now_word();
    logic [23:0] word;
    for (int slot = 0; slot < AGENTS; slot++)
      word[3*slot +: 3] = 3'(remap_now[slot]);
    return word;
  endfunction

  function automatic int slot_now(input int core);
    for (int slot = 0; slot < AGENTS; slot++)
      if (remap_now[slot] == core)
        return slot;
    return -1;
  endfunction

  task automatic set_table(input int t0, input int t1, input int t2, input int t3, input int t4, input int t5,
                           input int t6, input int t7);
    remap_now = '{t0, t1, t2, t3, t4, t5, t6, t7};
    reg_write(REG_REMAP, {8'h0, remap_now_word()}, 0, "REMAP");
  endtask

  task automatic set_base(input logic [ADDR_W-1:0] base);
    base_now = base;
    memory_base = base;
    reg_write(REG_BASE_LO, base[31:0], 0, "BASE_LO");
    reg_write(REG_BASE_HI, {24'h0, base[39:32]}, 0, "BASE_HI");
  endtask

  // Defaults
  task automatic cores_default(input int seed);
    for (int core = 0; core < AGENTS; core++) begin
      seed_of[core] = seed;
      quiesce_delay[core] = -1;
      quiesce_release[core] = 0;
      shmem_lines[core] = SHMEM_LINES;
      variant[core] = UP_NORMAL;
      stop_at[core] = -1;
      start_delay[core] = 0;
      wrong_kind_at[core] = -1;
      up_gap[core] = 0;
      dn_gap[core] = 0;
    end
  endtask

  task automatic memory_default();
    aw_stall = 0;
    w_stall = 0;
    b_delay = 0;
    ar_stall = 0;
    r_stall = 0;
    r_interleave = 0;
    ready_waits = 0;
    wready_hold_at = -1;
    awready_hold_at = -1;
    arready_hold_at = -1;
    bresp_error_at = -1;
    rresp_error_at = -1;
    error_code = 2'b10;
    r_allow_ids = '1;
  endtask

  task automatic begin_command(input bit restore_command, input int seed);
    command_serial++;
    command_cycle = cycle;
    check_table = remap_now_word();
    check_seed = seed;
    check_wdata = 8'hFF;
    check_room = restore_command;
    for (int core = 0; core < AGENTS; core++) begin
      commits_before[core] = commits[core];
      resumes_before[core] = resumes[core];
    end
  endtask

  // Reset both domains and wait for the core clock
  task automatic reset_all();
    rst_ref_n = 0;
    rst_n = 0;
    #30;
    rst_ref_n = 1;
    #20;
    rst_n = 1;
    wait_core_up("power-up");
  endtask

  // Pulse rst_n for a length in ns
  task automatic pulse_core_reset(input real length, input string why);
    note($sformatf("rst_n pulse of %0.1f ns: %s", length, why));
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  // Save: start, then either finish or disturb
  task automatic save_start(input int seed, input string what);
    begin_command(0, seed);
    for (int core = 0; core < AGENTS; core++)
      if (variant[core] != UP_NORMAL || shmem_lines[core] != SHMEM_LINES || wrong_kind_at[core] >= 0)
        check_wdata[core] = 0;
    note($sformatf("%s: save, seed %0d, base %h, table %h", what, seed, base_now, remap_now_word()));
    command(CMD_SAVE, 0, what);
  endtask

  task automatic check_save_good(input int seed, input logic [31:0] result, input string what);
    logic [63:0] digest;
    logic [63:0] expected;
    if (result != 32'h92)
      fail($sformatf("%s: STATUS %h after a good save, expected 00000092 (DONE, COMMITTED, SAVE)", what, result));
    if (active_header_oks != AGENTS || data_burst_oks != AGENTS * SLOT_BURSTS || final_header_oks != AGENTS
        || zero_strobe_beats != 0 || error_responses != 0)
      fail($sformatf("%s: %0d active headers, %0d of %0d data bursts, %0d final headers answered OKAY, %0d empty beats",
                     what, active_header_oks, data_burst_oks, AGENTS * SLOT_BURSTS, final_header_oks,
                     zero_strobe_beats));
    for (int core = 0; core < AGENTS; core++)
      if (commits[core] != commits_before[core] + 1 || !up_finished[core] || up_sent[core] != STREAM_LINES_TB)
        fail($sformatf("%s: core %0d saw %0d commits and sent %0d lines", what, core,
                       commits[core] - commits_before[core], up_sent[core]));

    // Check that every barrier and warp line passed over dn_data on its way to the memory port
    for (int core = 0; core < AGENTS; core++)
      if (save_lines_shown[core] != STATE_LINES)
        fail($sformatf("%s: core %0d showed %0d of its %0d barrier and warp lines on dn_data during the save", what,
                       core, save_lines_shown[core], STATE_LINES));

    for (int slot = 0; slot < AGENTS; slot++) begin
      digest = u_memory.slot_digest(slot);
      expected = image_digest[(seed - 1) * 64 + remap_now[slot] * 8 + slot];
      if (digest != expected)
        fail($sformatf("%s: slot %0d image digest %h, the model gives %h for core %0d", what, slot, digest, expected,
                       remap_now[slot]));
    end
    saved_table = remap_now;
    saved_seed = seed;
    context_good = 1;
    save_cycles = last_b_cycle - commit_cycle[0];
    note($sformatf("%s: save done, %0d cycles from commit to the last write response", what, save_cycles));
  endtask

  task automatic run_save(input int seed, input string what);
    save_start(seed, what);
    wait_idle(status, 60000, what);
    check_save_good(seed, status, what);
  endtask

  // AGENT_ERROR lists only agents whose core sent a faulty line, and every one that did so by the first failure
  task automatic check_agent_errors(input logic [31:0] result, input string what);
    logic [7:0] listed;
    logic [7:0] faulted;
    logic [7:0] required;
    listed = result[15:8];
    for (int core = 0; core < AGENTS; core++) begin
      faulted[core] = fault_moved[core];
      required[core] = fault_moved[core] && failed_cycle >= 0 && fault_cycle[core] <= failed_cycle;
    end
    if ((listed & ~faulted) != 0)
      fail($sformatf("%s: AGENT_ERROR %b lists agents whose cores sent no faulty line (faulty: %b)", what, listed,
                     faulted));
    if ((required & ~listed) != 0)
      fail($sformatf("%s: AGENT_ERROR %b misses agents whose faulty line arrived by the first failure at cycle %0d (%b)",
                     what, listed, failed_cycle, required));
  endtask

  // Failed save: ERROR and DONE, the given extra bits, and no final header
  task automatic check_save_failed(input logic [31:0] result, input logic [31:0] required, input string what);
    if (!result[ST_DONE] || !result[ST_ERROR] || result[ST_BUSY] || !result[ST_SAVE] || (result & required) != required)
      fail($sformatf("%s: STATUS %h after a failed save, expected DONE, ERROR, SAVE and %h", what, result, required));
    if (final_headers != 0)
      fail($sformatf("%s: %0d final headers written by a failed save", what, final_headers));
    if (outstanding_writes != 0)
      fail($sformatf("%s: BUSY fell with %0d writes outstanding", what, outstanding_writes));
    check_agent_errors(result, what);
    context_good = 0;
    note($sformatf("%s: save failed as expected, STATUS %h, %0d empty beats, %0d bursts started after the failure with %0d data beats",
                   what, result, zero_strobe_beats, late_bursts, late_data_beats));
    note_stop(what);
  endtask

  // Restore with the current table from the saved context
  task automatic restore_start(input bit expect_good, input int bad_slot, input string what);
    int slot;
    begin_command(1, saved_seed);
    check_room = expect_good;
    for (int core = 0; core < AGENTS; core++) begin
      slot = slot_now(core);
      expect_source[core] = context_good && slot != bad_slot ? saved_table[slot] : -1;
      expect_seed[core] = saved_seed;
      resume_allowed[core] = expect_good;
    end
    note($sformatf("%s: restore, table %h, %s", what, remap_now_word(),
                   expect_good ? string'("must resume") : string'("must be refused")));
    command(CMD_RESTORE, 0, what);
  endtask

  task automatic check_restore_good(input logic [31:0] result, input string what);
    if (result != 32'h02)
      fail($sformatf("%s: STATUS %h after a good restore, expected 00000002 (DONE)", what, result));
    for (int core = 0; core < AGENTS; core++)
      if (resumes[core] != resumes_before[core] + 1 || dn_taken[core] != STREAM_LINES_TB)
        fail($sformatf("%s: core %0d got %0d resumes and %0d lines", what, core, resumes[core] - resumes_before[core],
                       dn_taken[core]));
    if (read_bursts != AGENTS * SLOT_BURSTS || read_beats != AGENTS * SLOT_LINES_TB || read_errors != 0)
      fail($sformatf("%s: %0d read bursts, %0d beats, %0d errors", what, read_bursts, read_beats, read_errors));
    note($sformatf("%s: restore done, last read beat %0d cycles after the command, every core resumed with its slot",
                   what, last_r_cycle - command_cycle));
  endtask

  task automatic check_restore_refused(input logic [31:0] result, input logic [31:0] required, input string what);
    // AGENT_ERROR lists exactly the agents that took a bad header, one that reached them with restore high
    if (result[15:8] != header_faults)
      fail($sformatf("%s: AGENT_ERROR %b, but the agents that took a bad header while restore was high are %b", what,
                     result[15:8], header_faults));
    if (!result[ST_DONE] || !result[ST_ERROR] || result[ST_BUSY] || result[ST_SAVE] || (result & required) != required)
      fail($sformatf("%s: STATUS %h after a refused restore, expected DONE, ERROR and %h", what, result, required));
    for (int core = 0; core < AGENTS; core++)
      if (resumes[core] != resumes_before[core])
        fail($sformatf("%s: core %0d resumed in a refused restore", what, core));
    if (outstanding_reads != 0)
      fail($sformatf("%s: BUSY fell with %0d reads outstanding", what, outstanding_reads));
    note($sformatf("%s: restore refused as expected, STATUS %h", what, result));
  endtask

  task automatic run_restore(input string what);
    restore_start(1, -1, what);
    wait_idle(status, 60000, what);
    check_restore_good(status, what);
  endtask

  task automatic run_refused_restore(input logic [31:0] required, input string what);
    restore_start(0, -1, what);
    wait_idle(status, 60000, what);
    check_restore_refused(status, required, what);
  endtask

  // Abort and check the outcome
  task automatic abort_and_check(input bit committed_expected, input string what);
    command(CMD_ABORT, 0, what);
    wait_idle(status, 60000, what);
    if (!status[ST_DONE] || !status[ST_ERROR] || !status[ST_ABORTED] || status[ST_COMMITTED] != committed_expected)
      fail($sformatf("%s: STATUS %h after abort, expected DONE, ERROR, ABORTED and COMMITTED %0d", what, status,
                     committed_expected));
    if (final_headers != 0)
      fail($sformatf("%s: %0d final headers written by an aborted command", what, final_headers));
    if (!committed_expected && (active_headers != 0 || data_bursts != 0))
      fail($sformatf("%s: %0d writes on the memory port by a save aborted before commit", what,
                     active_headers + data_bursts));
    if (status[ST_SAVE])
      check_agent_errors(status, what);
    if (outstanding_writes != 0 || outstanding_reads != 0)
      fail($sformatf("%s: BUSY fell with %0d writes and %0d reads outstanding", what, outstanding_writes,
                     outstanding_reads));
    context_good = 0;
    note($sformatf("%s: aborted, STATUS %h", what, status));
    if (status[ST_SAVE])
      note_stop(what);
  endtask

  // Report the last strobed W beat after a failed save
  task automatic note_stop(input string what);
    if (strobed_beat_delay < 0)
      note($sformatf("%s: no strobed W beat after the failure, %0d W stall cycles since", what, failure_w_stalls));
    else
      note($sformatf("%s: last strobed W beat first presented %0d cycles after the failure, %0d W stall cycles since",
                     what, strobed_beat_delay, failure_w_stalls));
  endtask

  // Reference data cross-checks
  task automatic check_vectors();
    int index;
    $readmemh("tb/vectors/cse_image_digest.hex", image_digest);
    $readmemh("tb/vectors/cse_line_spot.hex", line_spot);
    for (int seed = 1; seed <= DATA_SEEDS; seed++)
      for (int core = 0; core < AGENTS; core++) begin
        index = ((seed - 1) * 8 + core) * 4;
        if (line_spot[index] != line_data(core, 0, seed)
            || line_spot[index + 1] != line_data(core, STATE_LINES - 1, seed)
            || line_spot[index + 2] != line_data(core, STATE_LINES, seed)
            || line_spot[index + 3] != line_data(core, STREAM_LINES_TB - 1, seed))
          fail($sformatf("line data of core %0d seed %0d differs from the reference model", core, seed));
      end
    if (image_digest[DATA_SEEDS * 64 - 1] === 'x)
      fail("image digests in tb/vectors are missing or short");
  endtask

  // Beats on W since the command started
  int w_beats;
  int w_serial;
  always @(posedge clk_core) begin
    if (w_serial != command_serial) begin
      w_serial = command_serial;
      w_beats = 0;
    end
    if (axi_wvalid && axi_wready)
      w_beats++;
  end

  // Workload: sustained save and restore, port always ready
  task automatic test_workload();
    set_base(40'h0);
    set_table(0, 1, 2, 3, 4, 5, 6, 7);
    cores_default(1);
    run_save(1, "workload");
    $display("FIGURE save_cycles %0d", save_cycles);
    check_data_gaps("workload");
    run_restore("workload");
  endtask

  // Expect a W beat in every cycle from the first data beat to the last, as the port is always ready
  task automatic check_data_gaps(input string what);
    note($sformatf("%s: %0d data beats, %0d idle W cycles between the first and the last", what, data_beats,
                   data_gap_cycles));
    u_check.note_data_gaps();
    if (data_gap_cycles != 0)
      fail($sformatf("%s: %0d idle W cycles between the first and the last data beat", what, data_gap_cycles));
  endtask

  // Remap: nonzero base, permuted save, restore with identity and reverse, table writes while busy. The fabric
  // raises AWREADY and ARREADY only after it sees the valid, as AXI4 allows.
  task automatic test_remap();
    ready_waits = 1;
    reg_write(REG_BASE_LO, 32'h3456_7ABC, 0, "BASE_LO");
    reg_expect(REG_BASE_LO, 32'h3456_7000, "BASE_LO low bits read as zero");
    set_base(40'h12_3456_7000);
    set_table(1, 2, 0, 3, 4, 5, 6, 7);
    cores_default(2);
    save_start(2, "remap");
    wait_up_line(0, 300);
    reg_write(REG_REMAP, {8'h0, (remap_now_word() & ~(24'h7 << 6)) | (24'h6 << 6)}, 1,
              "REMAP write with a duplicate entry during a save");
    reg_write(REG_BASE_LO, 32'h0000_8000, 1, "BASE_LO write during a save");
    reg_write(REG_BASE_HI, 32'h0000_0001, 1, "BASE_HI write during a save");
    reg_expect(REG_REMAP, {8'h0, remap_now_word()}, "REMAP unchanged by a refused write");
    wait_idle(status, 60000, "remap");
    check_save_good(2, status, "remap");

    set_table(0, 1, 2, 3, 4, 5, 6, 7);
    restore_start(1, -1, "remap identity");
    wait_down_line(2, 300);
    reg_write(REG_REMAP, {8'h0, (remap_now_word() & ~(24'h7 << 6)) | (24'h6 << 6)}, 1,
              "REMAP write with a duplicate entry during a restore");
    wait_idle(status, 60000, "remap identity");
    check_restore_good(status, "remap identity");

    set_table(7, 6, 5, 4, 3, 2, 1, 0);
    run_restore("remap reverse");
  endtask

  // Stalls: random memory stalls, agents 0 and 3 alone at first, WREADY low for 20 cycles, AWREADY low through
  // the headers and ARREADY low for 40 cycles with reads queued behind
  task automatic test_stalls();
    set_base(40'h00_0000_1000);
    set_table(0, 1, 2, 3, 4, 5, 6, 7);
    cores_default(3);
    for (int core = 0; core < AGENTS; core++)
      if (core != 0 && core != 3)
        start_delay[core] = 1500;
    aw_stall = 25;
    w_stall = 20;
    b_delay = 6;
    ar_stall = 20;
    r_stall = 15;
    r_interleave = 1;
    wready_hold_at = 400;
    awready_hold_at = 0;
    arready_hold_at = 8;
    grant_switches = 0;
    run_save(3, "stalls");
    note($sformatf("stalls: %0d grant switches between agents 0 and 3, WREADY hold done %0d", grant_switches,
                   wready_hold_done));
    if (grant_switches < 20 || wready_hold_done < 1)
      fail("stalls: the run did not alternate agents 0 and 3 or hold WREADY");
    dn_gap[1] = 30;
    dn_gap[5] = 50;
    run_restore("stalls");
    note($sformatf("stalls: up to %0d reads outstanding", max_outstanding_reads));
    if (address_holds_done != 2)
      fail($sformatf("stalls: %0d of the AWREADY and ARREADY holds happened", address_holds_done));
  endtask

  // Errors: error responses, short, long and out-of-order streams, each followed by a refused restore
  task automatic test_errors();
    set_base(40'h00_0010_0000);
    set_table(0, 1, 2, 3, 4, 5, 6, 7);

    cores_default(4);
    bresp_error_at = 100;
    error_code = 2'b10;
    save_start(4, "SLVERR on a write");
    wait_idle(status, 60000, "SLVERR on a write");
    check_save_failed(status, 32'h30, "SLVERR on a write");
    memory_default();
    run_refused_restore(0, "restore after SLVERR");

    // SLVERR with the W channel stalled, so that strobed beats in flight wait on WREADY
    cores_default(4);
    w_stall = 30;
    bresp_error_at = u_memory.data_bursts_written + 100;
    error_code = 2'b10;
    save_start(4, "SLVERR on a write, W channel stalled");
    wait_idle(status, 60000, "SLVERR on a write, W channel stalled");
    check_save_failed(status, 32'h30, "SLVERR on a write, W channel stalled");
    memory_default();

    // SLVERR on the last data burst, once every burst has been granted: no final header
    cores_default(4);
    bresp_error_at = u_memory.data_bursts_written + AGENTS * SLOT_BURSTS - 1;
    error_code = 2'b10;
    save_start(4, "SLVERR on the last data burst");
    wait_idle(status, 60000, "SLVERR on the last data burst");
    check_save_failed(status, 32'h30, "SLVERR on the last data burst");
    memory_default();

    cores_default(5);
    run_save(5, "good save");
    rresp_error_at = 40;
    error_code = 2'b11;
    run_refused_restore(32'h20, "DECERR on a read");

    // Read errors with interleaved data: lines of four agents are in flight when restore falls, and none of
    // those agents may report a header error
    for (int burst = 41; burst < 49; burst++) begin
      r_interleave = 1;
      rresp_error_at = read_bursts_started + burst;
      run_refused_restore(32'h20, $sformatf("DECERR on read burst %0d, data interleaved", burst));
    end
    memory_default();

    cores_default(6);
    shmem_lines[2] = 1000;
    save_start(6, "core 2 sends 1000 shared-memory lines");
    wait_idle(status, 60000, "short stream");
    check_save_failed(status, 32'h10 | (32'h1 << (8 + 2)), "short stream");
    run_refused_restore(0, "restore after a short stream");

    cores_default(7);
    shmem_lines[5] = 1100;
    save_start(7, "core 5 sends 1100 shared-memory lines");
    wait_idle(status, 60000, "long stream");
    check_save_failed(status, 32'h10 | (32'h1 << (8 + 5)), "long stream");
    run_refused_restore(0, "restore after a long stream");

    cores_default(8);
    variant[6] = UP_STATE_LAST;
    save_start(8, "core 6 sends its state lines after shared memory");
    wait_idle(status, 60000, "state after shared memory");
    check_save_failed(status, 32'h10 | (32'h1 << (8 + 6)), "state after shared memory");
    run_refused_restore(0, "restore after an order error");

    cores_default(1);
    variant[1] = UP_KIND3;
    save_start(1, "core 1 sends a line of kind 3");
    wait_idle(status, 60000, "kind 3");
    check_save_failed(status, 32'h10 | (32'h1 << (8 + 1)), "kind 3");

    // Two cores fault in the same cycle and a third never gets that far: the first two are listed, the third is not
    cores_default(3);
    variant[1] = UP_KIND3;
    variant[4] = UP_KIND3;
    shmem_lines[6] = 1000;
    save_start(3, "cores 1 and 4 send kind 3, core 6 a short stream");
    wait_idle(status, 60000, "three faulty cores");
    check_save_failed(status, 32'h10 | (32'h1 << (8 + 1)) | (32'h1 << (8 + 4)), "three faulty cores");

    // Every core sends a warp line where its second barrier line belongs, all in the same cycle
    cores_default(4);
    for (int core = 0; core < AGENTS; core++)
      variant[core] = UP_WARP_EARLY;
    save_start(4, "every core sends a warp line as line 1");
    wait_idle(status, 60000, "warp line as line 1");
    check_save_failed(status, 32'h10 | 32'hFF00, "warp line as line 1");

    // Order error at a line that waits behind full banks: core 0 sends shared-memory line 512 as a warp line while
    // every core offers a line in every cycle and the port is always ready
    cores_default(6);
    wrong_kind_at[0] = 512;
    save_start(6, "core 0 sends line 512 as a warp line");
    wait_idle(status, 60000, "line 512 as a warp line");
    check_save_failed(status, 32'h10 | (32'h1 << 8), "line 512 as a warp line");
    check_line_fault(0, "line 512 as a warp line");
    run_refused_restore(0, "restore after the order error at line 512");

    // Each core alone sends lines after its final line; the others wait, so its fault comes first
    for (int core = 0; core < AGENTS; core++) begin
      cores_default(5);
      for (int other = 0; other < AGENTS; other++)
        start_delay[other] = 4000;
      start_delay[core] = 0;
      variant[core] = UP_EXTRA;
      save_start(5, $sformatf("core %0d sends %0d lines after its final line", core, EXTRA_LINES));
      wait_idle(status, 60000, "lines after the final line");
      check_save_failed(status, 32'h10 | (32'h1 << (8 + core)), "lines after the final line");
    end

    cores_default(2);
    run_save(2, "save after the errors");
    run_restore("restore after the errors");
  endtask

  // Cycles from a failing line's move to the fall of quiesce
  localparam int FAULT_QUIESCE_CYCLES = 6;

  // Check a faulty line that arrived with its agent's banks full, which shows as the core having waited for
  // up_ready within the last burst's worth of lines. Ready may be low only in the cycle after the line moves, in
  // which the agent checks it.
  task automatic check_line_fault(input int core, input string what);
    int waited;
    int quiesce_cycles;
    waited = fault_cycle[core] - last_stall_cycle[core];
    quiesce_cycles = quiesce_end_cycle[core] - fault_cycle[core];
    note($sformatf("%s: faulty line moved at cycle %0d, %0d cycles after the core last waited for up_ready", what,
                   fault_cycle[core], waited));
    note($sformatf("%s: up_ready low in %0d cycles from the second after it, quiesce low at the core %0d cycles after it",
                   what, ready_low_cycles[core], quiesce_cycles));
    if (!fault_moved[core] || last_stall_cycle[core] < 0 || waited > BURST_BEATS)
      fail($sformatf("%s: the faulty line arrived %0d cycles after the core last waited, so the banks were not full",
                     what, waited));
    if (failed_cycle != fault_cycle[core])
      fail($sformatf("%s: the save failed at cycle %0d, not at the faulty line at cycle %0d", what, failed_cycle,
                     fault_cycle[core]));
    if (ready_low_cycles[core] != 0)
      fail($sformatf("%s: up_ready of core %0d low in %0d cycles from the second after its faulty line moved", what,
                     core, ready_low_cycles[core]));
    if (quiesce_cycles > FAULT_QUIESCE_CYCLES)
      fail($sformatf("%s: quiesce fell %0d cycles after the faulty line crossed the link, over the %0d allowed", what,
                     quiesce_cycles, FAULT_QUIESCE_CYCLES));
  endtask

  // Refusals: a context with one slot left active, a wrong slot number, an interrupted save
  task automatic test_refusals();
    logic [7:0] late_at_fall;
    set_base(40'h00_0002_0000);
    set_table(2, 0, 1, 3, 5, 4, 7, 6);
    cores_default(6);
    run_save(6, "refusals");

    u_memory.poke(3 * SLOT_ROWS, header_line(CODE_ACTIVE, 3'd3));
    restore_start(0, 3, "slot 3 left active");
    wait_idle(status, 60000, "slot 3 left active");
    check_restore_refused(status, 32'h1 << (8 + remap_now[3]), "slot 3 left active");

    u_memory.poke(3 * SLOT_ROWS, header_line(CODE_FINAL, 3'd3));
    u_memory.poke(5 * SLOT_ROWS, header_line(CODE_FINAL, 3'd2));
    restore_start(0, 5, "slot 5 holds the header of slot 2");
    wait_idle(status, 60000, "wrong slot header");
    check_restore_refused(status, 32'h1 << (8 + remap_now[5]), "wrong slot header");
    u_memory.poke(5 * SLOT_ROWS, header_line(CODE_FINAL, 3'd5));

    // Each slot's header left active in turn, with read data interleaved, so that lines of other agents are on
    // the broadcast chain when restore falls: only the agent of the bad slot may be listed
    r_interleave = 1;
    for (int round = 0; round < 2 * AGENTS; round++) begin
      u_memory.poke((round % AGENTS) * SLOT_ROWS, header_line(CODE_ACTIVE, 3'(round % AGENTS)));
      restore_start(0, round % AGENTS, $sformatf("slot %0d left active, data interleaved", round % AGENTS));
      wait_idle(status, 60000, "slot left active, data interleaved");
      check_restore_refused(status, 32'h1 << (8 + remap_now[round % AGENTS]), "slot left active, data interleaved");
      u_memory.poke((round % AGENTS) * SLOT_ROWS, header_line(CODE_FINAL, 3'(round % AGENTS)));
    end
    r_interleave = 0;

    // Slot 0 and one other slot left active. The fabric holds back the other slot's reads and releases them a few
    // cycles after slot 0's header, so that its header reaches its agent before, in and after the cycle in which
    // restore falls there. Only an agent that takes its header with restore high may be listed.
    late_at_fall = '0;
    for (int late = 1; late < AGENTS; late++) begin
      for (int offset = 0; offset < 10; offset++) begin
        u_memory.poke(0, header_line(CODE_ACTIVE, 3'd0));
        u_memory.poke(late * SLOT_ROWS, header_line(CODE_ACTIVE, 3'(late)));
        r_allow_ids = '0;
        restore_start(0, 0, $sformatf("slots 0 and %0d left active, slot %0d's header %0d cycles after slot 0's",
                                      late, late, offset));
        expect_source[remap_now[late]] = -1;
        wait (read_bursts >= AGENTS);
        r_allow_ids = AGENTS'(1) << remap_now[0];
        wait (headers_seen[remap_now[0]]);
        repeat (offset) @(posedge clk_core);
        r_allow_ids = AGENTS'(1) << remap_now[late];
        wait (headers_seen[remap_now[late]]);
        r_allow_ids = '1;
        wait_idle(status, 60000, "second header around the fall of restore");
        check_restore_refused(status, 32'h1 << (8 + remap_now[0]), "second header around the fall of restore");
        late_at_fall[remap_now[late]] |= headers_at_fall[remap_now[late]];
        u_memory.poke(0, header_line(CODE_FINAL, 3'd0));
        u_memory.poke(late * SLOT_ROWS, header_line(CODE_FINAL, 3'(late)));
      end
    end
    note($sformatf("refusals: second header reached its agent in the cycle restore fell there for agents %b",
                   late_at_fall));
    if (late_at_fall != ~(8'h1 << remap_now[0]))
      fail("refusals: the release sweep missed the cycle in which restore falls for some agents");

    cores_default(7);
    stop_at[4] = 10;
    save_start(7, "core 4 stops after 10 lines");
    wait (up_frames[0] > frames_before[0] && up_finished[0] && up_finished[7]);
    repeat (200) @(posedge clk_core);
    abort_and_check(1, "interrupted save");
    run_refused_restore(0, "restore after an interrupted save");

    cores_default(8);
    run_save(8, "save after refusals");
    run_restore("restore after refusals");
  endtask

  // Waits on the current command's streams
  task automatic wait_up_line(input int core, input int line);
    wait (up_frames[core] > frames_before[core] && up_sent[core] >= line);
  endtask

  task automatic wait_down_line(input int core, input int line);
    wait (dn_frames[core] > dn_frames_before[core] && dn_taken[core] >= line);
  endtask

  // Core domain back after rst_n: nothing of the old command survives
  task automatic after_core_reset(input string what);
    wait_core_up(what);
    reg_expect(REG_STATUS, 32'h0, {what, ": STATUS after rst_n"});
    context_good = 0;
  endtask

  // Reference-domain reset of minimum length, then an access in the first cycle after it
  task automatic pulse_ref_reset(input string what);
    bit acked;
    bit error;
    logic [31:0] data;
    int latency;
    note($sformatf("rst_ref_n pulse of 10 ns: %s", what));
    rst_ref_n = 0;
    #10;
    rst_ref_n = 1;
    u_regs.access(0, REG_ID, 32'h0, 30, acked, error, data, latency);
    if (!acked || error || data != {16'h5C5E, 8'h01, 8'(WARP_ENTRIES)} || latency > 8)
      fail($sformatf("%s: ID read in the first cycle after rst_ref_n: ack %0d err %0d data %h after %0d cycles", what,
                     acked, error, data, latency));
  endtask

  // Core reset: at up-line 500, down-line 600, the commit cycle, cycle 4000, a stalled core then abort
  task automatic test_core_reset();
    set_base(40'h00_0004_0000);
    set_table(0, 1, 2, 3, 4, 5, 6, 7);

    cores_default(1);
    save_start(1, "rst_n at up-line 500");
    wait_up_line(2, 500);
    pulse_core_reset(12.0, "core 2 at up-line 500");
    after_core_reset("up-line 500");
    run_refused_restore(0, "restore after rst_n at up-line 500");
    cores_default(2);
    run_save(2, "save after up-line 500");
    run_restore("restore after up-line 500");

    restore_start(1, -1, "rst_n at down-line 600");
    wait_down_line(0, 600);
    for (int core = 0; core < AGENTS; core++)
      resume_allowed[core] = 0;
    pulse_core_reset(12.0, "core 0 at down-line 600");
    after_core_reset("down-line 600");
    cores_default(3);
    run_save(3, "save after down-line 600");
    run_restore("restore after down-line 600");

    cores_default(4);
    save_start(4, "rst_n in the commit cycle");
    @(posedge commit[0]);
    #0.3;
    pulse_core_reset(12.0, "in the commit cycle");
    after_core_reset("commit cycle");
    cores_default(5);
    run_save(5, "save after the commit cycle");
    run_restore("restore after the commit cycle");

    cores_default(6);
    save_start(6, "rst_n 4000 cycles after commit");
    wait (commits[0] > commits_before[0]);
    wait (cycle >= commit_cycle[0] + 4000);
    pulse_core_reset(12.0, "4000 cycles after commit");
    after_core_reset("cycle 4000");
    run_refused_restore(0, "restore after rst_n at cycle 4000");
    cores_default(7);
    run_save(7, "save after cycle 4000");
    run_restore("restore after cycle 4000");

    cores_default(8);
    stop_at[5] = 900;
    save_start(8, "core 5 stops before up_last");
    wait_up_line(5, 900);
    repeat (500) @(posedge clk_core);
    abort_and_check(1, "core 5 stopped");
    run_refused_restore(0, "restore after the stopped core");
    cores_default(1);
    run_save(1, "save after the stopped core");
    run_restore("restore after the stopped core");
  endtask

  // Reference reset alone: at the 6th W beat of a save and with reads outstanding in a restore
  task automatic test_ref_reset();
    bit acked;
    bit error;
    logic [31:0] data;
    int latency;
    set_base(40'h03_0000_0000);
    set_table(3, 1, 2, 0, 4, 5, 6, 7);
    cores_default(2);
    save_start(2, "rst_ref_n at the 6th W beat");
    wait (w_beats >= 6);
    pulse_ref_reset("6th W beat");
    reg_expect(REG_REMAP, 32'h00FA_C688, "REMAP after rst_ref_n");
    reg_expect(REG_BASE_LO, 32'h0, "BASE_LO after rst_ref_n");
    reg_expect(REG_BASE_HI, 32'h0, "BASE_HI after rst_ref_n");
    reg_expect(REG_PLL_CFG, 32'h0000_0A01, "PLL_CFG after rst_ref_n");
    reg_expect(REG_PLL_STATUS, 32'h3, "PLL_STATUS after rst_ref_n");
    wait_idle(status, 60000, "rst_ref_n at the 6th W beat");
    check_save_good(2, status, "rst_ref_n at the 6th W beat");

    set_base(base_now);
    set_table(0, 1, 2, 3, 4, 5, 6, 7);
    restore_start(1, -1, "rst_ref_n with reads outstanding");
    wait (outstanding_reads >= 2 && read_bursts >= 20);
    pulse_ref_reset("reads outstanding");
    wait_idle(status, 60000, "rst_ref_n with reads outstanding");
    check_restore_good(status, "rst_ref_n with reads outstanding");

    // Drop an access in progress
    fork
      u_regs.access(1, REG_CTRL, 32'h7, 20, acked, error, data, latency);
      begin
        @(posedge reg_req);
        #12;
        rst_ref_n = 0;
        #10;
        rst_ref_n = 1;
      end
    join
    if (acked)
      fail("CTRL write acknowledged across rst_ref_n");
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write dropped by rst_ref_n");

    set_base(40'h03_0000_0000);
    set_table(1, 0, 3, 2, 5, 4, 7, 6);
    cores_default(3);
    run_save(3, "save after rst_ref_n");
    run_restore("restore after rst_ref_n");
  endtask

  // Lock loss in a save and a restore, register rules while unlocked, a command just before lock loss
  task automatic measure_core_period(output realtime period);
    realtime start;
    @(posedge clk_core);
    start = $realtime;
    repeat (20) @(posedge clk_core);
    period = ($realtime - start) / 20.0;
  endtask

  task automatic lose_lock_for(input int ref_cycles);
    cse_pll_ctl::lose_lock = 1;
    repeat (ref_cycles) @(posedge clk_ref);
    cse_pll_ctl::lose_lock = 0;
  endtask

  task automatic test_lock();
    bit acked;
    bit error;
    logic [31:0] data;
    int latency;
    int rises;
    realtime period;
    set_base(40'h00_0000_5000);
    set_table(0, 1, 2, 3, 4, 5, 6, 7);
    reg_write(REG_CTRL, 32'h7, 0, "CTRL");

    cores_default(2);
    save_start(2, "lock loss in a save");
    wait_up_line(0, 300);
    cse_pll_ctl::lose_lock = 1;
    repeat (6) @(posedge clk_ref);
    u_regs.access(0, REG_STATUS, 32'h0, 10, acked, error, data, latency);
    if (!acked || !error || latency > 2)
      fail($sformatf("STATUS read while unlocked: ack %0d err %0d after %0d cycles, expected reg_err within 2",
                     acked, error, latency));
    reg_expect(REG_PLL_STATUS, 32'h0, "PLL_STATUS while unlocked");
    reg_write(REG_PLL_CFG, 32'h0000_0A01, 1, "PLL_CFG write during a save");
    repeat (10) @(posedge clk_ref);
    cse_pll_ctl::lose_lock = 0;
    wait_idle(status, 60000, "lock loss in a save");
    check_save_good(2, status, "lock loss in a save");
    reg_expect(REG_IRQ_STATUS, 32'h5, "IRQ_STATUS after lock loss and DONE");
    if (!reg_irq)
      fail("reg_irq low with LOCK_LOST and DONE enabled");
    reg_write(REG_IRQ_STATUS, 32'h7, 0, "IRQ_STATUS clear");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    repeat (2) @(posedge clk_ref);
    if (reg_irq)
      fail("reg_irq high with IRQ_STATUS clear");

    restore_start(1, -1, "lock loss in a restore");
    wait_down_line(3, 500);
    lose_lock_for(20);
    wait_idle(status, 60000, "lock loss in a restore");
    check_restore_good(status, "lock loss in a restore");
    reg_expect(REG_IRQ_STATUS, 32'h5, "IRQ_STATUS after lock loss in a restore");
    reg_write(REG_IRQ_STATUS, 32'h7, 0, "IRQ_STATUS clear");

    // Command sent just before the lock is lost. From 3 cycles on the request has crossed and must be
    // acknowledged after relock; earlier it may instead be refused, and then it must never run.
    for (int delay = 0; delay < 6; delay++) begin
      cores_default(3);
      for (int core = 0; core < AGENTS; core++)
        quiesce_delay[core] = -2;
      begin_command(0, 3);
      rises = quiesce_rises;
      fork
        u_regs.access(1, REG_CMD, {30'h0, CMD_SAVE}, 200, acked, error, data, latency);
        begin
          @(posedge reg_req);
          repeat (delay) @(posedge clk_ref);
          #1;
          lose_lock_for(15);
        end
      join
      wait_core_up("relock after a command");
      repeat (30) @(posedge clk_ref);
      if (!acked)
        fail($sformatf("save sent %0d cycles before lock loss: no answer", delay));
      else if (error && delay >= 3)
        fail($sformatf("save sent %0d cycles before lock loss refused, though the request had crossed", delay));
      else if (!error && quiesce_rises != rises + 1)
        fail($sformatf("save sent %0d cycles before lock loss acknowledged and started %0d times", delay,
                       quiesce_rises - rises));
      else if (error && quiesce_rises != rises)
        fail($sformatf("save sent %0d cycles before lock loss refused but started", delay));
      note($sformatf("save sent %0d cycles before lock loss: %s after %0d cycles, %0d starts", delay,
                     error ? string'("reg_err") : string'("ack"), latency,
                     quiesce_rises - rises));
      if (quiesce_rises > rises) begin
        abort_and_check(0, "save sent before lock loss");
        if (quiesce_rises != rises + 1)
          fail("save sent before lock loss started again");
      end
    end
    reg_write(REG_IRQ_STATUS, 32'h7, 0, "IRQ_STATUS clear");

    // PLL_CFG while busy, then a requested relock
    cores_default(3);
    for (int core = 0; core < AGENTS; core++)
      quiesce_delay[core] = -2;
    save_start(3, "PLL_CFG while busy");
    reg_write(REG_PLL_CFG, 32'h0000_0801, 1, "PLL_CFG write while busy");
    abort_and_check(0, "PLL_CFG while busy");
    reg_write(REG_IRQ_STATUS, 32'h7, 0, "IRQ_STATUS clear");
    reg_write(REG_PLL_CFG, 32'h0000_0801, 0, "PLL_CFG multiplier 8 while idle");
    wait_core_up("relock at multiplier 8");
    measure_core_period(period);
    if (period < 1.24 || period > 1.26)
      fail($sformatf("core clock period %0.3f ns at multiplier 8", period));
    reg_write(REG_PLL_CFG, 32'h0000_0A01, 0, "PLL_CFG multiplier 10");
    wait_core_up("relock at multiplier 10");
    measure_core_period(period);
    if (period < 0.99 || period > 1.01)
      fail($sformatf("core clock period %0.3f ns at multiplier 10", period));
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after requested relocks");

    // Multipliers outside 1 to 10 are refused and change nothing
    reg_write(REG_PLL_CFG, 32'h0000_0001, 1, "PLL_CFG multiplier 0");
    reg_write(REG_PLL_CFG, 32'h0000_0B01, 1, "PLL_CFG multiplier 11");
    reg_write(REG_PLL_CFG, 32'h0000_7F01, 1, "PLL_CFG multiplier 127");
    reg_expect(REG_PLL_CFG, 32'h0000_0A01, "PLL_CFG after refused multipliers");

    // The block still saves and restores
    set_table(6, 7, 4, 5, 2, 3, 0, 1);
    cores_default(4);
    run_save(4, "save after the relocks");
    run_restore("restore after the relocks");
  endtask

  // One CMD crossing with a reset at an offset from the request
  task automatic crossing_case(input real offset, input bit core_reset, input bit ref_reset);
    bit acked;
    bit error;
    logic [31:0] data;
    int latency;
    int rises;
    realtime answered;
    rises = quiesce_rises;
    begin_command(0, 1);
    fork
      begin
        u_regs.access(1, REG_CMD, {30'h0, CMD_SAVE}, 30, acked, error, data, latency);
        answered = $realtime;
      end
      begin
        @(posedge reg_req);
        #(offset);
        if (core_reset)
          rst_n = 0;
        if (ref_reset)
          rst_ref_n = 0;
        #10;
        rst_n = 1;
        rst_ref_n = 1;
      end
    join
    wait_core_up("crossing");
    repeat (10) @(posedge clk_ref);

    // Outcome: an answer within the bound, never two starts, never a start after reg_err
    if (quiesce_rises > rises + 1)
      fail($sformatf("reset at %0.1f ns into a CMD crossing: the save started %0d times", offset, quiesce_rises - rises));
    if (core_reset && !ref_reset) begin
      if (!acked || latency > 14)
        fail($sformatf("rst_n at %0.1f ns into a CMD crossing: no answer within 14 cycles", offset));
      if (acked && !error && quiesce_rises != rises + 1)
        fail($sformatf("rst_n at %0.1f ns into a CMD crossing: acknowledged but started %0d times", offset,
                       quiesce_rises - rises));
      if (acked && error && quiesce_rises > rises && last_quiesce_rise > answered)
        fail($sformatf("rst_n at %0.1f ns into a CMD crossing: started after reg_err", offset));
    end
    if (ref_reset && acked && !error && quiesce_rises != rises + 1)
      fail($sformatf("rst_ref_n at %0.1f ns into a CMD crossing: acknowledged but started %0d times", offset,
                     quiesce_rises - rises));
    note($sformatf("reset (core %0d, ref %0d) at %0.1f ns into CMD: %s after %0d cycles, %0d starts", core_reset,
                   ref_reset, offset, !acked ? string'("dropped") : error ? string'("reg_err") : string'("ack"), latency,
                     quiesce_rises - rises));

    // End whatever survived: a core reset leaves nothing, a reference reset may leave the save running
    if (core_reset) begin
      reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n in a crossing");
    end else if (quiesce_rises > rises) begin
      command(CMD_ABORT, 0, "abort after rst_ref_n in a crossing");
      wait_idle(status, 20000, "abort after rst_ref_n in a crossing");
    end
    if (ref_reset)
      set_base(40'h00_0000_6000);
  endtask

  // A STATUS read in the first cycle after rst_n ends meets the core domain coming up: reg_err or the reset value,
  // either within 2 cycles
  task automatic first_cycle_after_core_reset(input string what);
    bit acked;
    bit error;
    logic [31:0] data;
    int latency;
    u_regs.access(0, REG_STATUS, 32'h0, 30, acked, error, data, latency);
    if (!acked || latency > 2 || data != 0)
      fail($sformatf("%s: STATUS read in the first cycle after rst_n: ack %0d err %0d data %h after %0d cycles", what,
                     acked, error, data, latency));
    note($sformatf("%s: STATUS read in the first cycle after rst_n: %s", what,
                   error ? string'("reg_err") : string'("served")));
  endtask

  // Each kind of access in the first cycle after a minimum-length rst_n: reference registers are served as usual,
  // CMD gets reg_err and starts nothing
  task automatic first_accesses_after_core_reset();
    bit acked;
    bit error;
    logic [31:0] data;
    int latency;
    int rises;

    pulse_core_reset(10.0, "then an ID read");
    u_regs.access(0, REG_ID, 32'h0, 30, acked, error, data, latency);
    if (!acked || error || latency != 2 || data != {16'h5C5E, 8'h01, 8'(WARP_ENTRIES)})
      fail($sformatf("ID read in the first cycle after rst_n: ack %0d err %0d data %h after %0d cycles", acked, error,
                     data, latency));
    wait_core_up("after rst_n and an ID read");

    pulse_core_reset(10.0, "then a REMAP write");
    u_regs.access(1, REG_REMAP, 32'h0005_3977, 30, acked, error, data, latency);
    if (!acked || error || latency != 2)
      fail($sformatf("REMAP write in the first cycle after rst_n: ack %0d err %0d after %0d cycles", acked, error,
                     latency));
    reg_expect(REG_REMAP, 32'h0005_3977, "REMAP written in the first cycle after rst_n");
    set_table(0, 1, 2, 3, 4, 5, 6, 7);
    wait_core_up("after rst_n and a REMAP write");

    begin_command(0, 1);
    rises = quiesce_rises;
    pulse_core_reset(10.0, "then a save command");
    u_regs.access(1, REG_CMD, {30'h0, CMD_SAVE}, 30, acked, error, data, latency);
    wait_core_up("after rst_n and a save command");
    repeat (20) @(posedge clk_ref);
    if (!acked || (error && latency > 2) || (error ? quiesce_rises != rises : quiesce_rises != rises + 1))
      fail($sformatf("save command in the first cycle after rst_n: ack %0d err %0d after %0d cycles, %0d starts", acked,
                     error, latency, quiesce_rises - rises));
    note($sformatf("save command in the first cycle after rst_n: %s", error ? string'("reg_err") : string'("taken")));
    if (acked && !error)
      abort_and_check(0, "save taken in the first cycle after rst_n");
    else
      reg_expect(REG_STATUS, 32'h0, "STATUS after a save command refused after rst_n");

    pulse_core_reset(10.0, "then a STATUS read");
    first_cycle_after_core_reset("minimum rst_n");
    wait_core_up("after rst_n and a STATUS read");
  endtask

  task automatic test_crossing();
    bit acked;
    bit error;
    logic [31:0] data;
    int latency;
    set_base(40'h00_0000_6000);
    set_table(0, 1, 2, 3, 4, 5, 6, 7);
    cores_default(1);
    for (int core = 0; core < AGENTS; core++)
      quiesce_delay[core] = -2;

    // rst_n across every cycle of the crossing
    for (int step = 0; step < 40; step++)
      crossing_case(0.5 + 3.0 * step, 1, 0);

    // rst_ref_n across the crossing, then both together
    for (int step = 0; step < 12; step++)
      crossing_case(0.5 + 10.0 * step, 0, 1);
    for (int step = 0; step < 6; step++)
      crossing_case(0.5 + 20.0 * step, 1, 1);

    // STATUS during a long core reset
    rst_n = 0;
    repeat (4) @(posedge clk_ref);
    u_regs.access(0, REG_STATUS, 32'h0, 10, acked, error, data, latency);
    if (!acked || !error || latency > 2)
      fail($sformatf("STATUS read during rst_n: ack %0d err %0d after %0d cycles", acked, error, latency));
    reg_expect(REG_PLL_STATUS, 32'h1, "PLL_STATUS during rst_n");
    rst_n = 1;
    first_cycle_after_core_reset("long rst_n");
    wait_core_up("after long rst_n");

    // Minimum-length resets from idle, each with one access in the first cycle after
    first_accesses_after_core_reset();

    // Minimum-length resets from a running save, each with an access in the first cycle after
    cores_default(2);
    save_start(2, "rst_n from a running save");
    repeat (1500 + next_random(2000)) @(posedge clk_core);
    pulse_core_reset(10.0, "from a running save");
    first_cycle_after_core_reset("rst_n from a running save");
    after_core_reset("rst_n from a running save");

    cores_default(3);
    save_start(3, "rst_ref_n from a running save");
    repeat (1500 + next_random(2000)) @(posedge clk_core);
    pulse_ref_reset("from a running save");
    wait_idle(status, 60000, "rst_ref_n from a running save");
    check_save_good(3, status, "rst_ref_n from a running save");
    set_base(40'h00_0000_6000);

    cores_default(4);
    save_start(4, "both resets from a running save");
    repeat (1500 + next_random(2000)) @(posedge clk_core);
    rst_n = 0;
    rst_ref_n = 0;
    #10;
    rst_n = 1;
    rst_ref_n = 1;
    u_regs.access(0, REG_ID, 32'h0, 30, acked, error, data, latency);
    if (!acked || error)
      fail($sformatf("ID read in the first cycle after both resets: ack %0d err %0d", acked, error));
    after_core_reset("both resets");
    set_base(40'h00_0000_6000);

    // The block still saves and restores
    cores_default(5);
    run_save(5, "save after the crossing cases");
    run_restore("restore after the crossing cases");
  endtask

  // Registers: map, reset values, errors, commands and aborts
  task automatic test_registers();
    bit acked;
    bit error;
    logic [31:0] data;
    int latency;
    int rises;
    bit committed;

    // Reset values and the reference-domain latency
    reg_expect(REG_ID, {16'h5C5E, 8'h01, 8'(WARP_ENTRIES)}, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL reset value");
    reg_expect(REG_PLL_CFG, 32'h0000_0A01, "PLL_CFG reset value");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    reg_expect(REG_BASE_LO, 32'h0, "BASE_LO reset value");
    reg_expect(REG_BASE_HI, 32'h0, "BASE_HI reset value");
    reg_expect(REG_REMAP, 32'h00FA_C688, "REMAP reset value");
    reg_expect(REG_PLL_STATUS, 32'h3, "PLL_STATUS");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset value");
    u_regs.access(0, REG_ID, 32'h0, 10, acked, error, data, latency);
    if (latency != 2)
      fail($sformatf("ID read acknowledged %0d cycles after reg_req was sampled, the interface gives 2", latency));

    // Read and write back
    reg_write(REG_CTRL, 32'h5, 0, "CTRL");
    reg_expect(REG_CTRL, 32'h5, "CTRL");
    reg_write(REG_BASE_LO, 32'hFFFF_FFFF, 0, "BASE_LO");
    reg_expect(REG_BASE_LO, 32'hFFFF_F000, "BASE_LO low bits");
    reg_write(REG_BASE_HI, 32'h0000_00A5, 0, "BASE_HI");
    reg_expect(REG_BASE_HI, 32'h0000_00A5, "BASE_HI");
    reg_write(REG_REMAP, 32'h0005_3977, 0, "REMAP");
    reg_expect(REG_REMAP, 32'h0005_3977, "REMAP");
    reg_write(REG_CTRL, 32'h0, 0, "CTRL");

    // Accesses that get reg_err and change nothing
    reg_write(REG_ID, 32'h0, 1, "write to ID");
    reg_write(REG_PLL_STATUS, 32'h0, 1, "write to PLL_STATUS");
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1, "write to STATUS");
    reg_write(8'h12, 32'h1, 1, "unaligned write");
    reg_write(8'h28, 32'h1, 1, "unmapped write");
    reg_write(8'hFC, 32'h1, 1, "unmapped write");
    u_regs.access(0, 8'h05, 32'h0, 10, acked, error, data, latency);
    if (!acked || !error)
      fail("unaligned read not refused");
    u_regs.access(0, 8'h40, 32'h0, 10, acked, error, data, latency);
    if (!acked || !error)
      fail("unmapped read not refused");
    reg_expect(REG_ID, {16'h5C5E, 8'h01, 8'(WARP_ENTRIES)}, "ID after a refused write");
    reg_expect(REG_BASE_LO, 32'hFFFF_F000, "BASE_LO after refused writes");

    // A read of CMD and a command code of 0 are refused and start nothing
    rises = quiesce_rises;
    u_regs.access(0, REG_CMD, 32'h0, 10, acked, error, data, latency);
    if (!acked || !error || data != 0)
      fail($sformatf("read of CMD: ack %0d err %0d data %h, expected reg_err", acked, error, data));
    command(2'd0, 1, "command code 0 while idle");
    repeat (20) @(posedge clk_ref);
    if (quiesce_rises != rises || restore_rises != 0)
      fail("a CMD read or code 0 started a command");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a CMD read and code 0");

    // A table that is not a permutation is refused at the command
    set_base(40'h00_0008_0000);
    remap_now = '{0, 1, 2, 3, 4, 5, 6, 0};
    reg_write(REG_REMAP, {8'h0, remap_now_word()}, 0, "REMAP with a duplicate");
    rises = quiesce_rises;
    command(CMD_SAVE, 1, "save with a table that is not a permutation");
    command(CMD_RESTORE, 1, "restore with a table that is not a permutation");
    set_table(0, 1, 2, 3, 4, 5, 6, 7);

    // Abort while idle does nothing
    command(CMD_ABORT, 0, "abort while idle");
    repeat (20) @(posedge clk_ref);
    if (quiesce_rises != rises || restore_rises != 0)
      fail("a refused command or an idle abort started something");
    reg_expect(REG_STATUS, 32'h0, "STATUS after an idle abort");

    // Commands and writes while busy, then abort before commit
    cores_default(1);
    for (int core = 0; core < AGENTS; core++)
      quiesce_delay[core] = -2;
    save_start(1, "busy");
    reg_expect(REG_STATUS, 32'h81, "STATUS while a save waits for quiesced");
    command(2'd0, 1, "command code 0 while busy");
    u_regs.access(0, REG_CMD, 32'h0, 10, acked, error, data, latency);
    if (!acked || !error || data != 0)
      fail($sformatf("read of CMD while busy: ack %0d err %0d data %h, expected reg_err", acked, error, data));
    reg_expect(REG_STATUS, 32'h81, "STATUS after code 0 and a CMD read while busy");
    command(CMD_SAVE, 1, "save while busy");
    command(CMD_RESTORE, 1, "restore while busy");
    reg_write(REG_BASE_LO, 32'h0001_0000, 1, "BASE_LO while busy");
    reg_write(REG_BASE_HI, 32'h0000_0001, 1, "BASE_HI while busy");
    reg_write(REG_REMAP, 32'h00FA_C688, 1, "REMAP while busy");
    reg_write(REG_PLL_CFG, 32'h0000_0A01, 1, "PLL_CFG while busy");
    reg_write(REG_CTRL, 32'h3, 0, "CTRL while busy");
    abort_and_check(0, "abort before commit");
    if (commits[0] != commits_before[0])
      fail("commit after an abort before commit");
    reg_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after the abort");
    if (!reg_irq)
      fail("reg_irq low with DONE and ERROR pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1, 0, "IRQ_STATUS clear DONE");
    reg_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS with ERROR left");
    reg_write(REG_CTRL, 32'h1, 0, "CTRL DONE only");
    repeat (2) @(posedge clk_ref);
    if (reg_irq)
      fail("reg_irq high with only a disabled bit pending");
    reg_write(REG_IRQ_STATUS, 32'h2, 0, "IRQ_STATUS clear ERROR");
    reg_write(REG_CTRL, 32'h0, 0, "CTRL");

    // Abort against the last quiesced: either outcome, stated by COMMITTED
    for (int step = 0; step < 12; step++) begin
      cores_default(1);
      quiesce_delay[7] = -2;
      save_start(1, "abort against the last quiesced");
      wait (quiesced[0] && quiesced[1] && quiesced[2] && quiesced[3] && quiesced[4] && quiesced[5] && quiesced[6]);
      fork
        u_regs.access(1, REG_CMD, {30'h0, CMD_ABORT}, 30, acked, error, data, latency);
        begin
          @(posedge reg_req);
          #(1.0 + 9.0 * step);
          quiesce_release[7] = 1;
        end
      join
      if (!acked || error)
        fail("abort against the last quiesced not accepted");
      wait_idle(status, 60000, "abort against the last quiesced");
      committed = commits[0] > commits_before[0];
      quiesce_release[7] = 0;
      if (!status[ST_ABORTED] || !status[ST_ERROR] || !status[ST_DONE] || status[ST_COMMITTED] != committed)
        fail($sformatf("abort against the last quiesced: STATUS %h with commit %0d", status, committed));
      if (!committed && (active_headers != 0 || data_bursts != 0))
        fail("abort before commit wrote to memory");
      if (final_headers != 0)
        fail("aborted save wrote a final header");
      note($sformatf("abort with the last quiesced %0d ns after the request: commit %0d, STATUS %h", 1 + 9 * step,
                     committed, status));
    end

    // Abort after commit drains the port
    cores_default(2);
    save_start(2, "abort after commit");
    wait_up_line(4, 200);
    abort_and_check(1, "abort after commit");
    run_refused_restore(0, "restore after an aborted save");
    cores_default(3);
    run_save(3, "save after the aborts");
    run_restore("restore after the aborts");
  endtask

  // Back-to-back restores without reset: credits come back every time
  task automatic test_restores();
    set_base(40'h00_0010_0000);
    set_table(4, 5, 6, 7, 0, 1, 2, 3);
    cores_default(4);
    run_save(4, "restores");
    for (int round = 0; round < 20; round++) begin
      for (int core = 0; core < AGENTS; core++)
        dn_gap[core] = (round == 5 || round == 13) ? 75 : (round % 4 == 1) ? next_random(30) : 0;
      if (round == 10)
        set_table(3, 2, 1, 0, 7, 6, 5, 4);
      run_restore($sformatf("restore %0d", round + 1));
    end
  endtask

  // Random: table, base, stalls, delays and gaps from the seed
  function automatic int next_random(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(range));
  endfunction

  task automatic shuffle_table();
    int swap;
    int other;
    remap_now = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int slot = 7; slot > 0; slot--) begin
      other = next_random(slot + 1);
      swap = remap_now[slot];
      remap_now[slot] = remap_now[other];
      remap_now[other] = swap;
    end
    reg_write(REG_REMAP, {8'h0, remap_now_word()}, 0, "REMAP");
  endtask

  task automatic test_random();
    int seed;
    seed = 1 + run_seed % DATA_SEEDS;
    set_base({8'(next_random(256)), 20'(next_random(1 << 20)), 12'h0} & 40'hFF_FFF0_0000);
    shuffle_table();
    cores_default(seed);
    for (int core = 0; core < AGENTS; core++) begin
      up_gap[core] = next_random(30);
      start_delay[core] = next_random(400);
      dn_gap[core] = next_random(30);
    end
    aw_stall = next_random(30);
    w_stall = next_random(30);
    b_delay = next_random(10);
    ar_stall = next_random(30);
    r_stall = next_random(30);
    r_interleave = next_random(2);
    run_save(seed, "random");
    shuffle_table();
    run_restore("random");
  endtask

  // Run
  initial begin
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    random_state = 32'h2545_F491 ^ (32'(run_seed) * 32'h9E37_79B9);
    failures = 0;
    reset_settled = 0;
    reset_edges = 0;
    for (int core = 0; core < AGENTS; core++)
      dn_quiet[core] = 0;
    watchdog_ns = 0.0;
    rst_n = 0;
    rst_ref_n = 0;
    command_serial = 0;
    check_table = 24'hFA_C688;
    check_seed = 1;
    check_wdata = 8'hFF;
    check_room = 0;
    memory_base = '0;
    base_now = '0;
    remap_now = '{0, 1, 2, 3, 4, 5, 6, 7};
    saved_table = '{0, 1, 2, 3, 4, 5, 6, 7};
    saved_seed = 1;
    context_good = 0;
    worst_ack = 0;
    commit_events = 0;
    all_quiesced_cycle = 0;
    all_quiesced_before = 0;
    quiesce_rises = 0;
    restore_rises = 0;
    quiesce_seen = 0;
    restore_seen = 0;
    save_cycles = -1;
    grant_switches = 0;
    last_data_awid = '0;
    w_beats = 0;
    w_serial = 0;
    cores_default(1);
    memory_default();
    for (int core = 0; core < AGENTS; core++) begin
      expect_source[core] = -1;
      expect_seed[core] = 1;
      resume_allowed[core] = 0;
    end
    watchdog_ns = test_name == "restores" ? 400_000.0 : test_name == "core_reset" ? 250_000.0 : 150_000.0;
    check_vectors();
    $display("cse_tb: test %s, seed %0d", test_name, run_seed);
    reset_all();

    case (test_name)
      "workload":   test_workload();
      "remap":      test_remap();
      "stalls":     test_stalls();
      "errors":     test_errors();
      "refusals":   test_refusals();
      "core_reset": test_core_reset();
      "ref_reset":  test_ref_reset();
      "lock":       test_lock();
      "crossing":   test_crossing();
      "registers":  test_registers();
      "restores":   test_restores();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk_ref);
    if (commit_events > 0)
      $display("FIGURE ack_commit_cycles %0d", worst_ack);
    failures += u_regs.failures + u_check.failures + g_core[0].u_core.failures + g_core[1].u_core.failures
                + g_core[2].u_core.failures + g_core[3].u_core.failures + g_core[4].u_core.failures
                + g_core[5].u_core.failures + g_core[6].u_core.failures + g_core[7].u_core.failures;
    $display("cse_tb: %s finished at %0t, %0d core cycles, %0d failures", test_name, $time, cycle, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
