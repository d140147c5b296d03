// Issue pipeline

module issue_pipeline #(
  parameter int ENTRIES = 48,
  parameter bit ISSUE_REGISTERS = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 kill,
  input  logic                 rollback,
  input  logic [2*ENTRIES-1:0] grant,
  input  logic [1:0]           inject_once,
  input  logic [ENTRIES-1:0]   failed_once,
  input  logic [8*ENTRIES-1:0] src1_tag,
  input  logic [ENTRIES-1:0]   src1_valid,
  input  logic [8*ENTRIES-1:0] src2_tag,
  input  logic [ENTRIES-1:0]   src2_valid,
  input  logic [8*ENTRIES-1:0] dest_tag,
  input  logic [ENTRIES-1:0]   dest_valid,
  output logic [1:0]           read_enable,
  output logic [1:0]           read_bank,
  output logic [9:0]           read_row,
  input  logic [367:0]         read_data,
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
  output logic [1:0]           issue_dest_valid
);

  localparam int BANK_ENTRIES = ENTRIES / 2;

  logic cancel;
  logic [1:0] inject_once_q;

  assign cancel = kill | rollback;

  // Register the grant (G)
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_vector <= '0;
    end else begin
      grant_vector <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      grant_failed_once[port] <= |(grant[ENTRIES*port +: ENTRIES] & failed_once);
    end
    inject_once_q <= inject_once;
  end

  // Select the tags of the granted entry (G+1)
  logic [1:0][7:0] selected_src1_tag;
  logic [1:0][7:0] selected_src2_tag;
  logic [1:0][7:0] selected_dest_tag;
  logic [1:0]      selected_src1_valid;
  logic [1:0]      selected_src2_valid;
  logic [1:0]      selected_dest_valid;

  always_comb begin
    selected_src1_tag = '0;
    selected_src2_tag = '0;
    selected_dest_tag = '0;
    selected_src1_valid = '0;
    selected_src2_valid = '0;
    selected_dest_valid = '0;
    for (int port = 0; port < 2; port++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        selected_src1_tag[port] = selected_src1_tag[port] | ({8{grant_vector[ENTRIES*port+entry]}} & src1_tag[8*entry +: 8]);
        selected_src2_tag[port] = selected_src2_tag[port] | ({8{grant_vector[ENTRIES*port+entry]}} & src2_tag[8*entry +: 8]);
        selected_dest_tag[port] = selected_dest_tag[port] | ({8{grant_vector[ENTRIES*port+entry]}} & dest_tag[8*entry +: 8]);
        selected_src1_valid[port] = selected_src1_valid[port] | (grant_vector[ENTRIES*port+entry] & src1_valid[entry]);
        selected_src2_valid[port] = selected_src2_valid[port] | (grant_vector[ENTRIES*port+entry] & src2_valid[entry]);
        selected_dest_valid[port] = selected_dest_valid[port] | (grant_vector[ENTRIES*port+entry] & dest_valid[entry]);
      end
    end
  end

  // Register the tags, inverting bit 0 of the destination on a once-mode
  // injection. A stored-mode injection has already inverted the entry.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      issued_src1_tag[8*port +: 8] <= selected_src1_tag[port];
      issued_src2_tag[8*port +: 8] <= selected_src2_tag[port];
      issued_dest_tag[8*port +: 8] <= selected_dest_tag[port] ^ {7'd0, inject_once_q[port]};
      issued_src1_valid[port] <= selected_src1_valid[port];
      issued_src2_valid[port] <= selected_src2_valid[port];
      issued_dest_valid[port] <= selected_dest_valid[port];
    end
  end

  // Drop the grant of K-1 on a kill or rollback
  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid <= 2'b00;
    end else begin
      for (int port = 0; port < 2; port++) begin
        issued_valid[port] <= |grant_vector[ENTRIES*port +: ENTRIES] & ~cancel;
      end
    end
  end

  // Address the payload row of the granted entry (G+1)
  for (genvar port = 0; port < 2; port++) begin : g_read
    logic [BANK_ENTRIES-1:0] granted_row;
    logic [4:0]              row;

    assign granted_row = grant_vector[ENTRIES*port +: BANK_ENTRIES] | grant_vector[ENTRIES*port+BANK_ENTRIES +: BANK_ENTRIES];

    always_comb begin
      row = 5'd0;
      for (int index = 0; index < BANK_ENTRIES; index++) begin
        if (granted_row[index]) begin
          row = row | 5'(index);
        end
      end
    end

    assign read_enable[port] = |granted_row;
    assign read_bank[port] = |grant_vector[ENTRIES*port+BANK_ENTRIES +: BANK_ENTRIES];
    assign read_row[5*port +: 5] = row;
  end

  // Check parity of both banks before the bank select (G+2)
  logic [1:0] read_bank_q;

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  logic [1:0][89:0] read_payload;

  for (genvar port = 0; port < 2; port++) begin : g_check
    logic [1:0][91:0] bank_data;
    logic [1:0]       bank_parity;

    assign bank_data = read_data[184*port +: 184];
    assign bank_parity[0] = (^bank_data[0][45:0]) | (^bank_data[0][91:46]);
    assign bank_parity[1] = (^bank_data[1][45:0]) | (^bank_data[1][91:46]);
    assign parity_error[port] = issued_valid[port] & bank_parity[read_bank_q[port]];
    assign read_payload[port] = {bank_data[read_bank_q[port]][90:46], bank_data[read_bank_q[port]][44:0]};
    assign read_rob_index[7*port +: 7] = {7{issued_valid[port]}} & read_payload[port][6:0];
  end

  // Load the issue registers (G+2), dropping the grant of K-2. Only the
  // primary drives the issue pins, so the checker builds none.
  if (ISSUE_REGISTERS) begin : g_issue
    always_ff @(posedge clk) begin
      if (reset) begin
        issue_valid <= 2'b00;
      end else begin
        issue_valid <= issued_valid & ~{2{cancel}};
      end
    end

    always_ff @(posedge clk) begin
      issue_payload <= read_payload;
      issue_src1_tag <= issued_src1_tag;
      issue_src1_valid <= issued_src1_valid;
      issue_src2_tag <= issued_src2_tag;
      issue_src2_valid <= issued_src2_valid;
      issue_dest_tag <= issued_dest_tag;
      issue_dest_valid <= issued_dest_valid;
    end
  end else begin : g_no_issue
    assign issue_valid = '0;
    assign issue_payload = '0;
    assign issue_src1_tag = '0;
    assign issue_src1_valid = '0;
    assign issue_src2_tag = '0;
    assign issue_src2_valid = '0;
    assign issue_dest_tag = '0;
    assign issue_dest_valid = '0;
  end

endmodule
