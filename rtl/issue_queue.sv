// Issue queue copy

module issue_queue #(
  parameter int ENTRIES = 48,
  parameter int LAG = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,
  input  logic                 beat_transfer,
  input  logic [1:0]           beat_lane_valid,
  input  logic [1:0]           beat_port,
  input  logic [15:0]          beat_src1_tag,
  input  logic [1:0]           beat_src1_valid,
  input  logic [1:0]           beat_src1_ready,
  input  logic [15:0]          beat_src2_tag,
  input  logic [1:0]           beat_src2_valid,
  input  logic [1:0]           beat_src2_ready,
  input  logic [15:0]          beat_dest_tag,
  input  logic [1:0]           beat_dest_valid,
  input  logic [179:0]         beat_payload,
  input  logic                 wakeup_load_valid,
  input  logic [7:0]           wakeup_load_tag,
  input  logic                 wakeup_remote_valid,
  input  logic [7:0]           wakeup_remote_tag,
  input  logic                 flush,
  input  logic                 mask_write_low,
  input  logic                 mask_write_high,
  input  logic [31:0]          mask_data,
  input  logic                 inject_valid,
  input  logic                 inject_port,
  input  logic                 inject_stored,
  input  logic                 kill,
  input  logic                 rollback,
  output logic                 room_next,
  output logic [2*ENTRIES-1:0] grant_vector,
  output logic [1:0]           grant_failed_once,
  output logic [1:0]           issued_valid,
  output logic [15:0]          issued_src1_tag,
  output logic [1:0]           issued_src1_valid,
  output logic [15:0]          issued_src2_tag,
  output logic [1:0]           issued_src2_valid,
  output logic [15:0]          issued_dest_tag,
  output logic [1:0]           issued_dest_valid,
  output logic [1:0]           parity_error,
  output logic [13:0]          read_rob_index,
  output logic [1:0]           issue_valid,
  output logic [179:0]         issue_payload,
  output logic [15:0]          issue_src1_tag,
  output logic [1:0]           issue_src1_valid,
  output logic [15:0]          issue_src2_tag,
  output logic [1:0]           issue_src2_valid,
  output logic [15:0]          issue_dest_tag,
  output logic [1:0]           issue_dest_valid,
  output logic [ENTRIES-1:0]   mask
);

  localparam int STROBE_BITS = 9;
  localparam int DATA_BITS = 292;

  // Register the reset
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // Input delay line
  logic [STROBE_BITS-1:0] strobe_in;
  logic [DATA_BITS-1:0]   data_in;
  logic [STROBE_BITS-1:0] strobe_out;
  logic [DATA_BITS-1:0]   data_out;

  assign strobe_in = {beat_transfer, wakeup_load_valid, wakeup_remote_valid, flush, mask_write_low,
                      mask_write_high, inject_valid, kill, rollback};
  assign data_in = {beat_lane_valid, beat_port, beat_src1_tag, beat_src1_valid, beat_src1_ready,
                    beat_src2_tag, beat_src2_valid, beat_src2_ready, beat_dest_tag, beat_dest_valid,
                    beat_payload, wakeup_load_tag, wakeup_remote_tag, mask_data, inject_port, inject_stored};

  if (LAG == 0) begin : g_direct
    assign strobe_out = strobe_in;
    assign data_out = data_in;
  end else begin : g_lag
    logic [LAG-1:0][STROBE_BITS-1:0] strobe_stage;
    logic [LAG-1:0][DATA_BITS-1:0]   data_stage;

    always_ff @(posedge clk) begin
      if (reset) begin
        strobe_stage <= '0;
      end else begin
        strobe_stage[0] <= strobe_in;
        for (int stage = 1; stage < LAG; stage++) begin
          strobe_stage[stage] <= strobe_stage[stage-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      data_stage[0] <= data_in;
      for (int stage = 1; stage < LAG; stage++) begin
        data_stage[stage] <= data_stage[stage-1];
      end
    end

    assign strobe_out = strobe_stage[LAG-1];
    assign data_out = data_stage[LAG-1];
  end

  logic         delayed_beat_transfer;
  logic         delayed_load_valid;
  logic         delayed_remote_valid;
  logic         delayed_flush;
  logic         delayed_mask_write_low;
  logic         delayed_mask_write_high;
  logic         delayed_inject_valid;
  logic         delayed_kill;
  logic         delayed_rollback;
  logic [1:0]   delayed_lane_valid;
  logic [1:0]   delayed_port;
  logic [15:0]  delayed_src1_tag;
  logic [1:0]   delayed_src1_valid;
  logic [1:0]   delayed_src1_ready;
  logic [15:0]  delayed_src2_tag;
  logic [1:0]   delayed_src2_valid;
  logic [1:0]   delayed_src2_ready;
  logic [15:0]  delayed_dest_tag;
  logic [1:0]   delayed_dest_valid;
  logic [179:0] delayed_payload;
  logic [7:0]   delayed_load_tag;
  logic [7:0]   delayed_remote_tag;
  logic [31:0]  delayed_mask_data;
  logic         delayed_inject_port;
  logic         delayed_inject_stored;

  assign {delayed_beat_transfer, delayed_load_valid, delayed_remote_valid, delayed_flush, delayed_mask_write_low,
          delayed_mask_write_high, delayed_inject_valid, delayed_kill, delayed_rollback} = strobe_out;
  assign {delayed_lane_valid, delayed_port, delayed_src1_tag, delayed_src1_valid, delayed_src1_ready,
          delayed_src2_tag, delayed_src2_valid, delayed_src2_ready, delayed_dest_tag, delayed_dest_valid,
          delayed_payload, delayed_load_tag, delayed_remote_tag, delayed_mask_data, delayed_inject_port,
          delayed_inject_stored} = data_out;

  // Input register of the beat
  logic [1:0]   lane_port;
  logic [15:0]  lane_src1_tag;
  logic [1:0]   lane_src1_valid;
  logic [1:0]   lane_src1_ready;
  logic [15:0]  lane_src2_tag;
  logic [1:0]   lane_src2_valid;
  logic [1:0]   lane_src2_ready;
  logic [15:0]  lane_dest_tag;
  logic [1:0]   lane_dest_valid;
  logic [179:0] lane_payload;

  always_ff @(posedge clk) begin
    if (delayed_beat_transfer) begin
      lane_port <= delayed_port;
      lane_src1_tag <= delayed_src1_tag;
      lane_src1_valid <= delayed_src1_valid;
      lane_src1_ready <= delayed_src1_ready;
      lane_src2_tag <= delayed_src2_tag;
      lane_src2_valid <= delayed_src2_valid;
      lane_src2_ready <= delayed_src2_ready;
      lane_dest_tag <= delayed_dest_tag;
      lane_dest_valid <= delayed_dest_valid;
      lane_payload <= delayed_payload;
    end
  end

  // Allocation
  logic [ENTRIES-1:0] write;
  logic [1:0]         bank_write;
  logic [1:0]         bank_lane;
  logic [9:0]         bank_row;
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] valid_kept;

  allocator #(
    .ENTRIES (ENTRIES)
  ) u_allocator (
    .clk             (clk),
    .reset           (reset),
    .flush           (delayed_flush),
    .rollback        (delayed_rollback),
    .beat_transfer   (delayed_beat_transfer),
    .beat_lane_valid (delayed_lane_valid),
    .mask_write_low  (delayed_mask_write_low),
    .mask_write_high (delayed_mask_write_high),
    .mask_data       (delayed_mask_data),
    .valid           (valid),
    .valid_kept      (valid_kept),
    .write           (write),
    .bank_write      (bank_write),
    .bank_lane       (bank_lane),
    .bank_row        (bank_row),
    .room_next       (room_next),
    .mask            (mask)
  );

  // Wakeup and select loop
  logic [2*ENTRIES-1:0]       request;
  logic [2*ENTRIES-1:0]       grant;
  logic [ENTRIES*ENTRIES-1:0] older;
  logic [1:0]                 inject_once;
  logic [ENTRIES-1:0]         failed_once;
  logic [8*ENTRIES-1:0]       src1_tag;
  logic [ENTRIES-1:0]         src1_valid;
  logic [8*ENTRIES-1:0]       src2_tag;
  logic [ENTRIES-1:0]         src2_valid;
  logic [8*ENTRIES-1:0]       dest_tag;
  logic [ENTRIES-1:0]         dest_valid;

  entry_array #(
    .ENTRIES (ENTRIES)
  ) u_entry_array (
    .clk                 (clk),
    .reset               (reset),
    .scan_enable         (scan_enable),
    .write               (write),
    .bank_lane           (bank_lane),
    .lane_port           (lane_port),
    .lane_src1_tag       (lane_src1_tag),
    .lane_src1_valid     (lane_src1_valid),
    .lane_src1_ready     (lane_src1_ready),
    .lane_src2_tag       (lane_src2_tag),
    .lane_src2_valid     (lane_src2_valid),
    .lane_src2_ready     (lane_src2_ready),
    .lane_dest_tag       (lane_dest_tag),
    .lane_dest_valid     (lane_dest_valid),
    .wakeup_load_valid   (delayed_load_valid),
    .wakeup_load_tag     (delayed_load_tag),
    .wakeup_remote_valid (delayed_remote_valid),
    .wakeup_remote_tag   (delayed_remote_tag),
    .flush               (delayed_flush),
    .kill                (delayed_kill),
    .rollback            (delayed_rollback),
    .inject_valid        (delayed_inject_valid),
    .inject_port         (delayed_inject_port),
    .inject_stored       (delayed_inject_stored),
    .grant               (grant),
    .request             (request),
    .inject_once         (inject_once),
    .valid               (valid),
    .valid_kept          (valid_kept),
    .failed_once         (failed_once),
    .src1_tag            (src1_tag),
    .src1_valid          (src1_valid),
    .src2_tag            (src2_tag),
    .src2_valid          (src2_valid),
    .dest_tag            (dest_tag),
    .dest_valid          (dest_valid)
  );

  age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_age_matrix (
    .clk   (clk),
    .write (write),
    .older (older)
  );

  for (genvar port = 0; port < 2; port++) begin : g_select
    select_port #(
      .ENTRIES (ENTRIES)
    ) u_select_port (
      .request (request[ENTRIES*port +: ENTRIES]),
      .older   (older),
      .grant   (grant[ENTRIES*port +: ENTRIES])
    );
  end

  // Payload
  logic [1:0]   read_enable;
  logic [1:0]   read_bank;
  logic [9:0]   read_row;
  logic [367:0] read_data;

  payload_store u_payload_store (
    .clk          (clk),
    .lane_payload (lane_payload),
    .bank_write   (bank_write),
    .bank_lane    (bank_lane),
    .bank_row     (bank_row),
    .read_enable  (read_enable),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  // Issue
  issue_pipeline #(
    .ENTRIES         (ENTRIES),
    .ISSUE_REGISTERS (LAG == 0)
  ) u_issue_pipeline (
    .clk               (clk),
    .reset             (reset),
    .kill              (delayed_kill),
    .rollback          (delayed_rollback),
    .grant             (grant),
    .inject_once       (inject_once),
    .failed_once       (failed_once),
    .src1_tag          (src1_tag),
    .src1_valid        (src1_valid),
    .src2_tag          (src2_tag),
    .src2_valid        (src2_valid),
    .dest_tag          (dest_tag),
    .dest_valid        (dest_valid),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_data         (read_data),
    .grant_vector      (grant_vector),
    .grant_failed_once (grant_failed_once),
    .issued_valid      (issued_valid),
    .issued_src1_tag   (issued_src1_tag),
    .issued_src1_valid (issued_src1_valid),
    .issued_src2_tag   (issued_src2_tag),
    .issued_src2_valid (issued_src2_valid),
    .issued_dest_tag   (issued_dest_tag),
    .issued_dest_valid (issued_dest_valid),
    .parity_error      (parity_error),
    .read_rob_index    (read_rob_index),
    .issue_valid       (issue_valid),
    .issue_payload     (issue_payload),
    .issue_src1_tag    (issue_src1_tag),
    .issue_src1_valid  (issue_src1_valid),
    .issue_src2_tag    (issue_src2_tag),
    .issue_src2_valid  (issue_src2_valid),
    .issue_dest_tag    (issue_dest_tag),
    .issue_dest_valid  (issue_dest_valid)
  );

endmodule
