// Payload clock gate forces on ungated RTL

module payload_gate_forces;

  // RTL before release 1.3 has no macro clock gates, so these tasks force
  // nothing and the gate cases run without their fault
  task automatic swap_write_gates(int copy);
  endtask

  task automatic close_read_gate(int copy, int port);
  endtask

  task automatic release_gates();
  endtask

endmodule
