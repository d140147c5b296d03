// Kill and rollback decisions

module rollback_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        compare_valid,
  input  logic [3:0]  mismatch,
  input  logic        failed_once,
  input  logic [6:0]  mismatch_rob_index,
  input  logic [1:0]  primary_broadcast_valid,
  input  logic [15:0] primary_dest_tag,
  output logic        kill,
  output logic        rollback,
  output logic [6:0]  rob_index,
  output logic [1:0]  broadcast_valid,
  output logic [15:0] broadcast_tag,
  output logic [3:0]  divergence_cause,
  output logic [15:0] kill_events,
  output logic [15:0] rollback_events
);

  localparam logic [15:0] EVENTS_MAX = 16'hffff;

  logic       check_fail;
  logic       check_pass;
  logic [1:0] broadcast_next;

  // Decide at the end of G+4
  assign check_fail = compare_valid && (mismatch != 4'd0);
  assign check_pass = compare_valid && (mismatch == 4'd0);
  assign broadcast_next = check_pass ? primary_broadcast_valid : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill <= 1'b0;
      rollback <= 1'b0;
      rob_index <= 7'd0;
      broadcast_valid <= 2'b00;
      broadcast_tag <= 16'd0;
    end else begin
      kill <= check_fail && !failed_once;
      rollback <= check_fail && failed_once;
      rob_index <= check_fail ? mismatch_rob_index : 7'd0;
      broadcast_valid <= broadcast_next;
      broadcast_tag[7:0] <= broadcast_next[0] ? primary_dest_tag[7:0] : 8'd0;
      broadcast_tag[15:8] <= broadcast_next[1] ? primary_dest_tag[15:8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    divergence_cause <= mismatch;
  end

  // Event counters, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_events <= 16'd0;
      rollback_events <= 16'd0;
    end else begin
      if (kill && kill_events != EVENTS_MAX) begin
        kill_events <= kill_events + 16'd1;
      end
      if (rollback && rollback_events != EVENTS_MAX) begin
        rollback_events <= rollback_events + 16'd1;
      end
    end
  end

endmodule
