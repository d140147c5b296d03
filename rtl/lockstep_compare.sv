// Lockstep compare

module lockstep_compare #(
  parameter int ENTRIES = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2*ENTRIES-1:0] primary_grant_vector,
  input  logic [1:0]           primary_grant_failed_once,
  input  logic [1:0]           primary_issued_valid,
  input  logic [15:0]          primary_issued_src1_tag,
  input  logic [1:0]           primary_issued_src1_valid,
  input  logic [15:0]          primary_issued_src2_tag,
  input  logic [1:0]           primary_issued_src2_valid,
  input  logic [15:0]          primary_issued_dest_tag,
  input  logic [1:0]           primary_issued_dest_valid,
  input  logic [1:0]           primary_parity_error,
  input  logic [13:0]          primary_read_rob_index,
  input  logic [2*ENTRIES-1:0] checker_grant_vector,
  input  logic [1:0]           checker_grant_failed_once,
  input  logic [1:0]           checker_issued_valid,
  input  logic [15:0]          checker_issued_src1_tag,
  input  logic [1:0]           checker_issued_src1_valid,
  input  logic [15:0]          checker_issued_src2_tag,
  input  logic [1:0]           checker_issued_src2_valid,
  input  logic [15:0]          checker_issued_dest_tag,
  input  logic [1:0]           checker_issued_dest_valid,
  input  logic [1:0]           checker_parity_error,
  input  logic [13:0]          checker_read_rob_index,
  input  logic                 cancel,
  output logic                 compare_valid,
  output logic [3:0]           mismatch,
  output logic                 failed_once,
  output logic [6:0]           mismatch_rob_index,
  output logic [1:0]           primary_broadcast_valid,
  output logic [15:0]          primary_dest_tag
);

  logic [2*ENTRIES-1:0] grant_record_1;
  logic [2*ENTRIES-1:0] grant_record_2;
  logic [1:0]           failed_once_record_1;
  logic [1:0]           failed_once_record_2;

  logic [1:0]           issued_valid_record_1;
  logic [1:0]           issued_valid_record_2;
  logic [15:0]          src1_tag_record_1;
  logic [15:0]          src1_tag_record_2;
  logic [1:0]           src1_valid_record_1;
  logic [1:0]           src1_valid_record_2;
  logic [15:0]          src2_tag_record_1;
  logic [15:0]          src2_tag_record_2;
  logic [1:0]           src2_valid_record_1;
  logic [1:0]           src2_valid_record_2;
  logic [15:0]          dest_tag_record_1;
  logic [15:0]          dest_tag_record_2;
  logic [1:0]           dest_valid_record_1;
  logic [1:0]           dest_valid_record_2;
  logic [1:0]           parity_record_1;
  logic [1:0]           parity_record_2;
  logic [13:0]          rob_index_record_1;
  logic [13:0]          rob_index_record_2;

  logic [1:0]           primary_granted;
  logic [1:0]           checker_granted;
  logic [1:0]           grant_differ_now;
  logic                 failed_once_now;
  logic [1:0]           grant_differ;
  logic [1:0]           tags_differ;
  logic                 port_0_failed;
  logic [1:0]           index_from_checker;
  logic [2:0]           cancel_history;

  // Grant records, G+1 and G+2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_record_1 <= '0;
      grant_record_2 <= '0;
    end else begin
      grant_record_1 <= primary_grant_vector;
      grant_record_2 <= grant_record_1;
    end
  end

  always_ff @(posedge clk) begin
    failed_once_record_1 <= primary_grant_failed_once;
    failed_once_record_2 <= failed_once_record_1;
  end

  // Issued tag, parity and ROB index records, G+2 and G+3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid_record_1 <= 2'b00;
      issued_valid_record_2 <= 2'b00;
      parity_record_1 <= 2'b00;
      parity_record_2 <= 2'b00;
    end else begin
      issued_valid_record_1 <= primary_issued_valid;
      issued_valid_record_2 <= issued_valid_record_1;
      parity_record_1 <= primary_parity_error;
      parity_record_2 <= parity_record_1;
    end
  end

  always_ff @(posedge clk) begin
    src1_tag_record_1 <= primary_issued_src1_tag;
    src1_tag_record_2 <= src1_tag_record_1;
    src1_valid_record_1 <= primary_issued_src1_valid;
    src1_valid_record_2 <= src1_valid_record_1;
    src2_tag_record_1 <= primary_issued_src2_tag;
    src2_tag_record_2 <= src2_tag_record_1;
    src2_valid_record_1 <= primary_issued_src2_valid;
    src2_valid_record_2 <= src2_valid_record_1;
    dest_tag_record_1 <= primary_issued_dest_tag;
    dest_tag_record_2 <= dest_tag_record_1;
    dest_valid_record_1 <= primary_issued_dest_valid;
    dest_valid_record_2 <= dest_valid_record_1;
    rob_index_record_1 <= primary_read_rob_index;
    rob_index_record_2 <= rob_index_record_1;
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [26:0] primary_fields;
    logic [26:0] checker_fields;

    // Compare grant vectors, G+3
    assign primary_granted[port] = |grant_record_2[ENTRIES*port +: ENTRIES];
    assign checker_granted[port] = |checker_grant_vector[ENTRIES*port +: ENTRIES];
    assign grant_differ_now[port] = grant_record_2[ENTRIES*port +: ENTRIES]
                                 != checker_grant_vector[ENTRIES*port +: ENTRIES];

    // Compare issued tags, G+4
    assign primary_fields = {src1_tag_record_2[8*port +: 8],
                             src1_valid_record_2[port],
                             src2_tag_record_2[8*port +: 8],
                             src2_valid_record_2[port],
                             dest_tag_record_2[8*port +: 8],
                             dest_valid_record_2[port]};
    assign checker_fields = {checker_issued_src1_tag[8*port +: 8],
                             checker_issued_src1_valid[port],
                             checker_issued_src2_tag[8*port +: 8],
                             checker_issued_src2_valid[port],
                             checker_issued_dest_tag[8*port +: 8],
                             checker_issued_dest_valid[port]};
    assign tags_differ[port] = issued_valid_record_2[port] && checker_issued_valid[port]
                            && (primary_fields != checker_fields);
  end

  assign failed_once_now = |(failed_once_record_2 & primary_granted)
                        || |(checker_grant_failed_once & checker_granted);

  // Grant compare result, registered at the end of G+3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_differ <= 2'b00;
    end else begin
      grant_differ <= grant_differ_now;
    end
  end

  always_ff @(posedge clk) begin
    failed_once <= failed_once_now;
  end

  // Skip the checks of grants that a kill or rollback has cancelled
  // A decision shown in cycle K cancels the grants of K-5 to K-1, so the check
  // made in G+4 is skipped when a decision was shown in G+1 to G+4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_history <= 3'b000;
    end else begin
      cancel_history <= {cancel_history[1:0], cancel};
    end
  end

  assign compare_valid = !cancel && (cancel_history == 3'b000);

  // Results, G+4
  assign mismatch[0] = |grant_differ;
  assign mismatch[1] = |tags_differ;
  assign mismatch[2] = |parity_record_2;
  assign mismatch[3] = |checker_parity_error;

  // Take the ROB index from the lowest failing port, as read by the primary
  // unless the primary read nothing there or failed parity where the checker
  // passed
  assign port_0_failed = grant_differ[0]
                      || tags_differ[0]
                      || parity_record_2[0]
                      || checker_parity_error[0];

  for (genvar port = 0; port < 2; port++) begin : g_index
    assign index_from_checker[port] = !issued_valid_record_2[port]
                                   || (parity_record_2[port] && !checker_parity_error[port]);
  end

  always_comb begin
    if (port_0_failed) begin
      mismatch_rob_index = index_from_checker[0]
                         ? checker_read_rob_index[6:0]
                         : rob_index_record_2[6:0];
    end else begin
      mismatch_rob_index = index_from_checker[1]
                         ? checker_read_rob_index[13:7]
                         : rob_index_record_2[13:7];
    end
  end

  assign primary_broadcast_valid = issued_valid_record_2 & dest_valid_record_2;
  assign primary_dest_tag = dest_tag_record_2;

endmodule
