// Kapuas-ISQ top level

module kapuas_isq #(
  parameter int ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fault_clk,
  input  logic         fault_rst_n,
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic         dispatch_packet,
  input  logic [1:0]   dispatch_lane_valid,
  input  logic [1:0]   dispatch_port,
  input  logic [15:0]  dispatch_src1_tag,
  input  logic [1:0]   dispatch_src1_valid,
  input  logic [1:0]   dispatch_src1_ready,
  input  logic [15:0]  dispatch_src2_tag,
  input  logic [1:0]   dispatch_src2_valid,
  input  logic [1:0]   dispatch_src2_ready,
  input  logic [15:0]  dispatch_dest_tag,
  input  logic [1:0]   dispatch_dest_valid,
  input  logic [179:0] dispatch_payload,
  output logic         dispatch_status_valid,
  output logic [31:0]  dispatch_status_data,

  output logic [1:0]   issue_valid,
  output logic [179:0] issue_payload,
  output logic [15:0]  issue_src1_tag,
  output logic [1:0]   issue_src1_valid,
  output logic [15:0]  issue_src2_tag,
  output logic [1:0]   issue_src2_valid,
  output logic [15:0]  issue_dest_tag,
  output logic [1:0]   issue_dest_valid,

  input  logic         wakeup_load_valid,
  input  logic [7:0]   wakeup_load_tag,
  input  logic         wakeup_remote_valid,
  input  logic [7:0]   wakeup_remote_tag,
  output logic [1:0]   broadcast_valid,
  output logic [15:0]  broadcast_tag,

  output logic         rob_kill,
  output logic         rob_rollback,
  output logic [6:0]   rob_index,
  output logic         fault_report_flag,
  output logic [3:0]   fault_report_cause
);

  // Shared reset
  logic shared_rst_n;

  always_ff @(posedge clk) begin
    shared_rst_n <= rst_n;
  end

  // Scan chains are stitched after placement
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 16'd0;

  // Dispatch handshake
  logic transfer;
  logic packet_transfer;
  logic beat_transfer;
  logic packet_refused;
  logic discard;
  logic discarding;
  logic restart_transfer;
  logic mask_write_transfer;
  logic primary_room_next;

  assign transfer = dispatch_valid && dispatch_ready && rst_n;
  assign packet_transfer = transfer && dispatch_packet;
  assign discarding = rob_rollback || discard;
  assign beat_transfer = transfer && !dispatch_packet && !discarding;
  assign packet_refused = dispatch_valid && dispatch_packet && !dispatch_ready;

  // Clear ready from the raw pin, so that it is already 0 in the cycle in
  // which the registered resets act. It rises only once they have released,
  // because the bus histories are still held in reset in the cycle in which
  // rst_n returns, and rename's flags do not yet cover that cycle's tags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_ready <= 1'b0;
    end else begin
      dispatch_ready <= shared_rst_n && (packet_refused || (!mask_write_transfer && primary_room_next));
    end
  end

  // Discard after a rollback
  // A RESTART transferred in the rollback cycle itself was sent before rename
  // saw the rollback, so it does not end the discard state.
  always_ff @(posedge clk) begin
    if (!shared_rst_n) begin
      discard <= 1'b0;
    end else if (rob_rollback) begin
      discard <= 1'b1;
    end else if (restart_transfer) begin
      discard <= 1'b0;
    end
  end

  // Packets and registers
  logic               flush;
  logic               mask_write_low;
  logic               mask_write_high;
  logic [31:0]        mask_data;
  logic               inject_primary;
  logic               inject_checker;
  logic               inject_port;
  logic               inject_stored;
  logic [7:0]         threshold;
  logic [15:0]        decay;
  logic               decay_write;
  logic               fault_clear;
  logic [ENTRIES-1:0] primary_mask;
  logic               fault_flag;
  logic [3:0]         fault_cause;
  logic [7:0]         divergence_count;
  logic [15:0]        kill_events;
  logic [15:0]        rollback_events;

  config_registers #(
    .ENTRIES (ENTRIES)
  ) u_config_registers (
    .clk                 (clk),
    .rst_n               (shared_rst_n),
    .packet_transfer     (packet_transfer),
    .packet_opcode       (dispatch_payload[2:0]),
    .packet_address      (dispatch_payload[7:4]),
    .packet_data         (dispatch_payload[63:32]),
    .restart_transfer    (restart_transfer),
    .mask_write_transfer (mask_write_transfer),
    .flush               (flush),
    .mask_write_low      (mask_write_low),
    .mask_write_high     (mask_write_high),
    .mask_data           (mask_data),
    .inject_primary      (inject_primary),
    .inject_checker      (inject_checker),
    .inject_port         (inject_port),
    .inject_stored       (inject_stored),
    .threshold           (threshold),
    .decay               (decay),
    .decay_write         (decay_write),
    .fault_clear         (fault_clear),
    .mask                (primary_mask),
    .fault_flag          (fault_flag),
    .fault_cause         (fault_cause),
    .count               (divergence_count),
    .kill_events         (kill_events),
    .rollback_events     (rollback_events),
    .status_valid        (dispatch_status_valid),
    .status_data         (dispatch_status_data)
  );

  // Primary copy
  logic [2*ENTRIES-1:0] primary_grant_vector;
  logic [1:0]           primary_grant_failed_once;
  logic [1:0]           primary_issued_valid;
  logic [15:0]          primary_issued_src1_tag;
  logic [1:0]           primary_issued_src1_valid;
  logic [15:0]          primary_issued_src2_tag;
  logic [1:0]           primary_issued_src2_valid;
  logic [15:0]          primary_issued_dest_tag;
  logic [1:0]           primary_issued_dest_valid;
  logic [1:0]           primary_parity_error;
  logic [13:0]          primary_read_rob_index;

  issue_queue #(
    .ENTRIES (ENTRIES),
    .LAG     (0)
  ) u_primary (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .beat_transfer       (beat_transfer),
    .beat_lane_valid     (dispatch_lane_valid),
    .beat_port           (dispatch_port),
    .beat_src1_tag       (dispatch_src1_tag),
    .beat_src1_valid     (dispatch_src1_valid),
    .beat_src1_ready     (dispatch_src1_ready),
    .beat_src2_tag       (dispatch_src2_tag),
    .beat_src2_valid     (dispatch_src2_valid),
    .beat_src2_ready     (dispatch_src2_ready),
    .beat_dest_tag       (dispatch_dest_tag),
    .beat_dest_valid     (dispatch_dest_valid),
    .beat_payload        (dispatch_payload),
    .wakeup_load_valid   (wakeup_load_valid),
    .wakeup_load_tag     (wakeup_load_tag),
    .wakeup_remote_valid (wakeup_remote_valid),
    .wakeup_remote_tag   (wakeup_remote_tag),
    .flush               (flush),
    .mask_write_low      (mask_write_low),
    .mask_write_high     (mask_write_high),
    .mask_data           (mask_data),
    .inject_valid        (inject_primary),
    .inject_port         (inject_port),
    .inject_stored       (inject_stored),
    .kill                (rob_kill),
    .rollback            (rob_rollback),
    .room_next           (primary_room_next),
    .grant_vector        (primary_grant_vector),
    .grant_failed_once   (primary_grant_failed_once),
    .issued_valid        (primary_issued_valid),
    .issued_src1_tag     (primary_issued_src1_tag),
    .issued_src1_valid   (primary_issued_src1_valid),
    .issued_src2_tag     (primary_issued_src2_tag),
    .issued_src2_valid   (primary_issued_src2_valid),
    .issued_dest_tag     (primary_issued_dest_tag),
    .issued_dest_valid   (primary_issued_dest_valid),
    .parity_error        (primary_parity_error),
    .read_rob_index      (primary_read_rob_index),
    .issue_valid         (issue_valid),
    .issue_payload       (issue_payload),
    .issue_src1_tag      (issue_src1_tag),
    .issue_src1_valid    (issue_src1_valid),
    .issue_src2_tag      (issue_src2_tag),
    .issue_src2_valid    (issue_src2_valid),
    .issue_dest_tag      (issue_dest_tag),
    .issue_dest_valid    (issue_dest_valid),
    .mask                (primary_mask)
  );

  // Checker copy, two cycles behind
  logic [2*ENTRIES-1:0] checker_grant_vector;
  logic [1:0]           checker_grant_failed_once;
  logic [1:0]           checker_issued_valid;
  logic [15:0]          checker_issued_src1_tag;
  logic [1:0]           checker_issued_src1_valid;
  logic [15:0]          checker_issued_src2_tag;
  logic [1:0]           checker_issued_src2_valid;
  logic [15:0]          checker_issued_dest_tag;
  logic [1:0]           checker_issued_dest_valid;
  logic [1:0]           checker_parity_error;
  logic [13:0]          checker_read_rob_index;
  logic                 unused_checker_room_next;
  logic [1:0]           unused_checker_issue_valid;
  logic [179:0]         unused_checker_issue_payload;
  logic [15:0]          unused_checker_issue_src1_tag;
  logic [1:0]           unused_checker_issue_src1_valid;
  logic [15:0]          unused_checker_issue_src2_tag;
  logic [1:0]           unused_checker_issue_src2_valid;
  logic [15:0]          unused_checker_issue_dest_tag;
  logic [1:0]           unused_checker_issue_dest_valid;
  logic [ENTRIES-1:0]   unused_checker_mask;

  issue_queue #(
    .ENTRIES (ENTRIES),
    .LAG     (2)
  ) u_checker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .beat_transfer       (beat_transfer),
    .beat_lane_valid     (dispatch_lane_valid),
    .beat_port           (dispatch_port),
    .beat_src1_tag       (dispatch_src1_tag),
    .beat_src1_valid     (dispatch_src1_valid),
    .beat_src1_ready     (dispatch_src1_ready),
    .beat_src2_tag       (dispatch_src2_tag),
    .beat_src2_valid     (dispatch_src2_valid),
    .beat_src2_ready     (dispatch_src2_ready),
    .beat_dest_tag       (dispatch_dest_tag),
    .beat_dest_valid     (dispatch_dest_valid),
    .beat_payload        (dispatch_payload),
    .wakeup_load_valid   (wakeup_load_valid),
    .wakeup_load_tag     (wakeup_load_tag),
    .wakeup_remote_valid (wakeup_remote_valid),
    .wakeup_remote_tag   (wakeup_remote_tag),
    .flush               (flush),
    .mask_write_low      (mask_write_low),
    .mask_write_high     (mask_write_high),
    .mask_data           (mask_data),
    .inject_valid        (inject_checker),
    .inject_port         (inject_port),
    .inject_stored       (inject_stored),
    .kill                (rob_kill),
    .rollback            (rob_rollback),
    .room_next           (unused_checker_room_next),
    .grant_vector        (checker_grant_vector),
    .grant_failed_once   (checker_grant_failed_once),
    .issued_valid        (checker_issued_valid),
    .issued_src1_tag     (checker_issued_src1_tag),
    .issued_src1_valid   (checker_issued_src1_valid),
    .issued_src2_tag     (checker_issued_src2_tag),
    .issued_src2_valid   (checker_issued_src2_valid),
    .issued_dest_tag     (checker_issued_dest_tag),
    .issued_dest_valid   (checker_issued_dest_valid),
    .parity_error        (checker_parity_error),
    .read_rob_index      (checker_read_rob_index),
    .issue_valid         (unused_checker_issue_valid),
    .issue_payload       (unused_checker_issue_payload),
    .issue_src1_tag      (unused_checker_issue_src1_tag),
    .issue_src1_valid    (unused_checker_issue_src1_valid),
    .issue_src2_tag      (unused_checker_issue_src2_tag),
    .issue_src2_valid    (unused_checker_issue_src2_valid),
    .issue_dest_tag      (unused_checker_issue_dest_tag),
    .issue_dest_valid    (unused_checker_issue_dest_valid),
    .mask                (unused_checker_mask)
  );

  // Compare and decisions
  logic        compare_valid;
  logic [3:0]  mismatch;
  logic        failed_once;
  logic [6:0]  mismatch_rob_index;
  logic [1:0]  primary_broadcast_valid;
  logic [15:0] primary_dest_tag;
  logic [3:0]  divergence_cause;
  logic        divergence;

  assign divergence = rob_kill || rob_rollback;

  lockstep_compare #(
    .ENTRIES (ENTRIES)
  ) u_lockstep_compare (
    .clk                       (clk),
    .rst_n                     (shared_rst_n),
    .primary_grant_vector      (primary_grant_vector),
    .primary_grant_failed_once (primary_grant_failed_once),
    .primary_issued_valid      (primary_issued_valid),
    .primary_issued_src1_tag   (primary_issued_src1_tag),
    .primary_issued_src1_valid (primary_issued_src1_valid),
    .primary_issued_src2_tag   (primary_issued_src2_tag),
    .primary_issued_src2_valid (primary_issued_src2_valid),
    .primary_issued_dest_tag   (primary_issued_dest_tag),
    .primary_issued_dest_valid (primary_issued_dest_valid),
    .primary_parity_error      (primary_parity_error),
    .primary_read_rob_index    (primary_read_rob_index),
    .checker_grant_vector      (checker_grant_vector),
    .checker_grant_failed_once (checker_grant_failed_once),
    .checker_issued_valid      (checker_issued_valid),
    .checker_issued_src1_tag   (checker_issued_src1_tag),
    .checker_issued_src1_valid (checker_issued_src1_valid),
    .checker_issued_src2_tag   (checker_issued_src2_tag),
    .checker_issued_src2_valid (checker_issued_src2_valid),
    .checker_issued_dest_tag   (checker_issued_dest_tag),
    .checker_issued_dest_valid (checker_issued_dest_valid),
    .checker_parity_error      (checker_parity_error),
    .checker_read_rob_index    (checker_read_rob_index),
    .cancel                    (divergence),
    .compare_valid             (compare_valid),
    .mismatch                  (mismatch),
    .failed_once               (failed_once),
    .mismatch_rob_index        (mismatch_rob_index),
    .primary_broadcast_valid   (primary_broadcast_valid),
    .primary_dest_tag          (primary_dest_tag)
  );

  rollback_control u_rollback_control (
    .clk                     (clk),
    .rst_n                   (shared_rst_n),
    .compare_valid           (compare_valid),
    .mismatch                (mismatch),
    .failed_once             (failed_once),
    .mismatch_rob_index      (mismatch_rob_index),
    .primary_broadcast_valid (primary_broadcast_valid),
    .primary_dest_tag        (primary_dest_tag),
    .kill                    (rob_kill),
    .rollback                (rob_rollback),
    .rob_index               (rob_index),
    .broadcast_valid         (broadcast_valid),
    .broadcast_tag           (broadcast_tag),
    .divergence_cause        (divergence_cause),
    .kill_events             (kill_events),
    .rollback_events         (rollback_events)
  );

  // Divergence count and fault flag
  divergence_counter u_divergence_counter (
    .clk              (clk),
    .rst_n            (shared_rst_n),
    .divergence       (divergence),
    .divergence_cause (divergence_cause),
    .threshold        (threshold),
    .decay            (decay),
    .decay_write      (decay_write),
    .fault_clear      (fault_clear),
    .count            (divergence_count),
    .fault_flag       (fault_flag),
    .fault_cause      (fault_cause)
  );

  // Fault report, fault_clk domain
  fault_report u_fault_report (
    .fault_clk          (fault_clk),
    .fault_rst_n        (fault_rst_n),
    .core_flag          (fault_flag),
    .core_cause         (fault_cause),
    .fault_report_flag  (fault_report_flag),
    .fault_report_cause (fault_report_cause)
  );

endmodule
