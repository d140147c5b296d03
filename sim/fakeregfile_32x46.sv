// Payload macro model

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0] wmask_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];

  // Overwrite the row, ignoring the mask that the wrapper ties high
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= wdata_in;
    end
  end

  // Read on the clock edge, old data on a same-edge write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
