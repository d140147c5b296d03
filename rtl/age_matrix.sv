// Age matrix

module age_matrix #(
  parameter int ENTRIES = 48
) (
  input  logic                       clk,
  input  logic [ENTRIES-1:0]         write,
  output logic [ENTRIES*ENTRIES-1:0] older
);

  // Row e of older flags the entries that are older than entry e. One bit
  // is stored per pair, so a pair bit changes when either of its entries is
  // written. Two entries written together always come from lane 0 in bank 0
  // and lane 1 in bank 1, so the lower index is the older one.
  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    for (genvar column = 0; column < ENTRIES; column++) begin : g_column
      if (row < column) begin : g_pair
        logic row_older;

        always_ff @(posedge clk) begin
          row_older <= write[column] | (row_older & ~write[row]);
        end

        assign older[column*ENTRIES+row] = row_older;
        assign older[row*ENTRIES+column] = ~row_older;
      end else if (row == column) begin : g_self
        assign older[row*ENTRIES+column] = 1'b0;
      end
    end
  end

endmodule
