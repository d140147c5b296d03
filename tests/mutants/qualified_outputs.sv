// Block outputs as the interface defines them

module kapuas_isq_qualified (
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

  logic [179:0] block_issue_payload;
  logic [15:0]  block_issue_src1_tag;
  logic [1:0]   block_issue_src1_valid;
  logic [15:0]  block_issue_src2_tag;
  logic [1:0]   block_issue_src2_valid;
  logic [15:0]  block_issue_dest_tag;
  logic [1:0]   block_issue_dest_valid;

  kapuas_isq u_block (
    .*,
    .issue_payload    (block_issue_payload),
    .issue_src1_tag   (block_issue_src1_tag),
    .issue_src1_valid (block_issue_src1_valid),
    .issue_src2_tag   (block_issue_src2_tag),
    .issue_src2_valid (block_issue_src2_valid),
    .issue_dest_tag   (block_issue_dest_tag),
    .issue_dest_valid (block_issue_dest_valid)
  );

  // Show an issue port's tags and payload only with its valid, since the
  // interface gives them no meaning while the valid is 0
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign issue_payload[90*port +: 90] = {90{issue_valid[port]}} & block_issue_payload[90*port +: 90];
    assign issue_src1_tag[8*port +: 8] = {8{issue_valid[port]}} & block_issue_src1_tag[8*port +: 8];
    assign issue_src1_valid[port] = issue_valid[port] & block_issue_src1_valid[port];
    assign issue_src2_tag[8*port +: 8] = {8{issue_valid[port]}} & block_issue_src2_tag[8*port +: 8];
    assign issue_src2_valid[port] = issue_valid[port] & block_issue_src2_valid[port];
    assign issue_dest_tag[8*port +: 8] = {8{issue_valid[port]}} & block_issue_dest_tag[8*port +: 8];
    assign issue_dest_valid[port] = issue_valid[port] & block_issue_dest_valid[port];
  end

endmodule
