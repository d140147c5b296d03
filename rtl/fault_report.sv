// Fault report

module fault_report (
  input  logic       fault_clk,
  input  logic       fault_rst_n,
  input  logic       core_flag,
  input  logic [3:0] core_cause,
  output logic       fault_report_flag,
  output logic [3:0] fault_report_cause
);

  logic report_rst_n;
  logic flag_synced;

  always_ff @(posedge fault_clk) begin
    report_rst_n <= fault_rst_n;
  end

  synchronizer u_flag_sync (
    .clk (fault_clk),
    .d   (core_flag),
    .q   (flag_synced)
  );

  // The core holds its cause while the flag is set and for 24 cycles after
  // it falls, so the cause is sampled only while the synchronized flag is 1.
  always_ff @(posedge fault_clk) begin
    if (!report_rst_n) begin
      fault_report_flag <= 1'b0;
      fault_report_cause <= 4'd0;
    end else begin
      fault_report_flag <= flag_synced;
      if (flag_synced) begin
        fault_report_cause <= core_cause;
      end
    end
  end

endmodule
