// Oldest-first select

module select_port #(
  parameter int ENTRIES = 48
) (
  input  logic [ENTRIES-1:0]         request,
  input  logic [ENTRIES*ENTRIES-1:0] older,
  output logic [ENTRIES-1:0]         grant
);

  // Grant the requester that no other requester is older than
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign grant[entry] = request[entry] & ~|(request & older[entry*ENTRIES +: ENTRIES]);
  end

endmodule
