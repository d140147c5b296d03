// Payload store

module payload_store (
  input  logic         clk,
  input  logic [179:0] lane_payload,
  input  logic [1:0]   bank_write,
  input  logic [1:0]   bank_lane,
  input  logic [9:0]   bank_row,
  input  logic [1:0]   read_enable,
  input  logic [1:0]   read_bank,
  input  logic [9:0]   read_row,
  output logic [367:0] read_data
);

  logic [1:0][1:0][45:0]      write_data;
  logic [1:0][1:0][1:0][45:0] macro_data;
  logic [1:0][1:0]            lane_parity;

  // Form the even parity of each lane's halves ahead of the bank select,
  // which arrives late from the allocator
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign lane_parity[lane][half] = ^lane_payload[90*lane + 45*half +: 45];
    end
  end

  // Write both halves of a bank in both port replicas
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [44:0] payload_half;

      assign payload_half = lane_payload[90*bank_lane[bank] + 45*half +: 45];
      assign write_data[bank][half] = {lane_parity[bank_lane[bank]][half], payload_half};

      for (genvar port = 0; port < 2; port++) begin : g_port
        payload_ram u_payload_ram (
          .clk           (clk),
          .write_enable  (bank_write[bank]),
          .write_address (bank_row[5*bank +: 5]),
          .write_data    (write_data[bank][half]),
          .read_enable   (read_enable[port] & (read_bank[port] == 1'(bank))),
          .read_address  (read_row[5*port +: 5]),
          .read_data     (macro_data[port][bank][half])
        );
      end
    end
  end

  // Return both banks of each port, ordered port, bank, half
  assign read_data = macro_data;

endmodule
