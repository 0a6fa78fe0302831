// Save agent partition

module cse_agent
  import cse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            agent_id,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // Core link, save
  input  logic                  core_up_valid,
  output logic                  core_up_ready,
  input  logic [LINE_BITS-1:0]  core_up_data,
  input  logic [1:0]            core_up_kind,
  input  logic                  core_up_last,

  // Core link, restore
  output logic                  core_dn_valid,
  input  logic                  core_dn_ready,
  output logic [LINE_BITS-1:0]  core_dn_data,
  output logic [1:0]            core_dn_kind,
  output logic                  core_dn_last,

  // Core link, framing
  output logic                  core_quiesce,
  input  logic                  core_quiesced,
  output logic                  core_commit,
  output logic                  core_restore,
  output logic                  core_resume,

  // Spine, sequencer
  input  logic                  spine_quiesce,
  input  logic                  spine_restore,
  input  logic                  spine_commit,
  input  logic                  spine_resume,
  input  logic [2:0]            spine_slot,
  output logic                  spine_quiesced,
  output logic                  spine_delivered,
  output logic [3:0]            spine_error,

  // Spine, save beats
  output logic [LINE_INDEX_W-1:0] spine_up_count,
  input  logic                  spine_up_pull,
  output logic                  spine_up_valid,
  output logic [LINE_BITS-1:0]  spine_up_data,

  // Spine, restore broadcast
  input  logic                  spine_bc_valid,
  input  logic [2:0]            spine_bc_id,
  input  logic [LINE_BITS-1:0]  spine_bc_data,
  output logic [1:0]            spine_credit
);

  logic                   save_active;
  logic                   save_open_next;
  logic                   restore_active;

  logic                   taken_valid;
  logic [1:0]             taken_kind;
  logic                   taken_last;
  logic [STATE_LINES-1:0] taken_position;
  logic [STATE_LINES-1:0] head_position;
  logic                   head_valid;
  logic [LINE_BITS-1:0]   head_line;
  logic                   head_pop;
  logic                   head_discard;
  logic                   head_to_state;
  logic                   head_to_bank;
  logic                   stream_error_next;
  logic [STATE_LINES-1:0] save_load;

  logic [LINE_BITS-1:0]   restore_line;
  logic [STATE_LINES-1:0] restore_load;
  logic                   restore_write;
  logic [7:0]             restore_address;
  logic                   header_error;
  logic                   unpacker_credit;

  logic                   pull_read;
  logic [7:0]             pull_address;
  logic                   down_read;
  logic [7:0]             down_address;
  logic                   down_grant;
  logic                   up_write;
  logic [7:0]             up_address;
  logic                   up_grant;

  logic [LINE_BITS-1:0]   write_line;
  logic [LINE_BITS-1:0]   bank_line;
  logic [LINE_BITS-1:0]   state_line;
  logic [STATE_LINES-1:0] packer_select;
  logic [STATE_LINES-1:0] egress_select;
  logic                   egress_credit;
  logic                   egress_last_moved;

  // Chains are stitched after placement
  assign scan_out = '0;

  cse_agent_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .spine_quiesce     (spine_quiesce),
    .spine_restore     (spine_restore),
    .spine_commit      (spine_commit),
    .spine_resume      (spine_resume),
    .spine_quiesced    (spine_quiesced),
    .spine_delivered   (spine_delivered),
    .spine_error       (spine_error),
    .spine_up_count    (spine_up_count),
    .spine_credit      (spine_credit),
    .core_quiesce      (core_quiesce),
    .core_quiesced     (core_quiesced),
    .core_commit       (core_commit),
    .core_restore      (core_restore),
    .core_resume       (core_resume),
    .save_active       (save_active),
    .save_open_next    (save_open_next),
    .restore_active    (restore_active),
    .taken_valid       (taken_valid),
    .taken_kind        (taken_kind),
    .taken_last        (taken_last),
    .taken_position    (taken_position),
    .head_valid        (head_valid),
    .head_position     (head_position),
    .head_pop          (head_pop),
    .head_discard      (head_discard),
    .head_to_state     (head_to_state),
    .head_to_bank      (head_to_bank),
    .stream_error_next (stream_error_next),
    .save_load         (save_load),
    .header_error      (header_error),
    .unpacker_credit   (unpacker_credit),
    .egress_credit     (egress_credit),
    .egress_last_moved (egress_last_moved)
  );

  cse_agent_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_up_valid     (core_up_valid),
    .core_up_ready     (core_up_ready),
    .core_up_data      (core_up_data),
    .core_up_kind      (core_up_kind),
    .core_up_last      (core_up_last),
    .save_active       (save_active),
    .save_open_next    (save_open_next),
    .stream_error_next (stream_error_next),
    .taken_valid       (taken_valid),
    .taken_kind        (taken_kind),
    .taken_last        (taken_last),
    .taken_position    (taken_position),
    .head_valid        (head_valid),
    .head_position     (head_position),
    .head_line         (head_line),
    .head_discard      (head_discard),
    .head_to_state     (head_to_state),
    .head_to_bank      (head_to_bank),
    .head_pop          (head_pop),
    .up_write          (up_write),
    .up_address        (up_address),
    .up_grant          (up_grant),
    .pull_read         (pull_read)
  );

  cse_agent_unpacker u_unpacker (
    .clk             (clk),
    .rst_n           (rst_n),
    .agent_id        (agent_id),
    .spine_slot      (spine_slot),
    .restore_active  (restore_active),
    .spine_bc_valid  (spine_bc_valid),
    .spine_bc_id     (spine_bc_id),
    .spine_bc_data   (spine_bc_data),
    .restore_line    (restore_line),
    .restore_load    (restore_load),
    .restore_write   (restore_write),
    .restore_address (restore_address),
    .header_error    (header_error),
    .credit          (unpacker_credit)
  );

  // Select the writer of the banks and the snapshot by frame
  assign write_line = restore_active ? restore_line : head_line;

  cse_agent_snapshot u_snapshot (
    .clk           (clk),
    .test_mode     (test_mode),
    .save_load     (save_load),
    .restore_load  (restore_load),
    .write_line    (write_line),
    .packer_select (packer_select),
    .egress_select (egress_select),
    .read_line     (state_line)
  );

  cse_agent_stage u_stage (
    .clk             (clk),
    .pull_read       (pull_read),
    .pull_address    (pull_address),
    .restore_write   (restore_write),
    .restore_address (restore_address),
    .down_read       (down_read),
    .down_address    (down_address),
    .down_grant      (down_grant),
    .up_write        (up_write),
    .up_address      (up_address),
    .up_grant        (up_grant),
    .write_line      (write_line),
    .read_line       (bank_line)
  );

  cse_agent_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .save_active    (save_active),
    .spine_quiesce  (spine_quiesce),
    .spine_up_pull  (spine_up_pull),
    .spine_up_valid (spine_up_valid),
    .spine_up_data  (spine_up_data),
    .pull_read      (pull_read),
    .pull_address   (pull_address),
    .bank_line      (bank_line),
    .state_select   (packer_select),
    .state_line     (state_line)
  );

  cse_agent_egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .restore_active (restore_active),
    .spine_restore  (spine_restore),
    .restore_write  (restore_write),
    .down_read      (down_read),
    .down_address   (down_address),
    .down_grant     (down_grant),
    .bank_line      (bank_line),
    .state_select   (egress_select),
    .state_line     (state_line),
    .core_dn_valid  (core_dn_valid),
    .core_dn_ready  (core_dn_ready),
    .core_dn_data   (core_dn_data),
    .core_dn_kind   (core_dn_kind),
    .core_dn_last   (core_dn_last),
    .credit         (egress_credit),
    .last_moved     (egress_last_moved)
  );

endmodule
