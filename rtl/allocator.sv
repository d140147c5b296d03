// Entry allocator

module allocator #(
  parameter int ENTRIES = 48
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               flush,
  input  logic               rollback,
  input  logic               beat_transfer,
  input  logic [1:0]         beat_lane_valid,
  input  logic               mask_write_low,
  input  logic               mask_write_high,
  input  logic [31:0]        mask_data,
  input  logic [ENTRIES-1:0] valid,
  input  logic [ENTRIES-1:0] valid_kept,
  output logic [ENTRIES-1:0] write,
  output logic [1:0]         bank_write,
  output logic [1:0]         bank_lane,
  output logic [9:0]         bank_row,
  output logic               room_next,
  output logic [ENTRIES-1:0] mask
);

  localparam int BANK_ENTRIES = ENTRIES / 2;

  logic            allow_write;
  logic [1:0]      lane_valid;
  logic            split_pending;
  logic            split_bank;
  logic [1:0][4:0] free_count;
  logic [1:0]      bank_room;
  logic            two_lanes;
  logic            split_now;
  logic            split_target;
  logic            lone_bank;

  assign allow_write = ~(reset | flush | rollback);
  assign two_lanes = lane_valid[0] & lane_valid[1];
  assign bank_room[0] = free_count[0] != 5'd0;
  assign bank_room[1] = free_count[1] != 5'd0;
  assign split_now = allow_write & two_lanes & ~(bank_room[0] & bank_room[1]);
  assign split_target = ~bank_room[0];
  assign lone_bank = free_count[1] > free_count[0];

  // Place the lanes of the input register
  always_comb begin
    bank_write = 2'b00;
    bank_lane = 2'b10;
    if (allow_write) begin
      if (two_lanes & ~split_now) begin
        bank_write = 2'b11;
      end else if (two_lanes) begin
        bank_write[split_target] = 1'b1;
        bank_lane[split_target] = 1'b0;
      end else if (split_pending) begin
        bank_write[split_bank] = 1'b1;
        bank_lane[split_bank] = 1'b1;
      end else if (lane_valid != 2'b00) begin
        bank_write[lone_bank] = 1'b1;
        bank_lane[lone_bank] = lane_valid[1];
      end
    end
  end

  // Keep lane 1 of a split beat for the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 2'b00;
      split_pending <= 1'b0;
    end else if (split_now) begin
      lane_valid <= 2'b10;
      split_pending <= 1'b1;
    end else begin
      lane_valid <= beat_transfer ? beat_lane_valid : 2'b00;
      split_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (split_now) begin
      split_bank <= split_target;
    end
  end

  // Pick the lowest free entry of each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [BANK_ENTRIES-1:0] free;
    logic [BANK_ENTRIES-1:0] first_free;
    logic [4:0]              row;

    assign free = ~valid[BANK_ENTRIES*bank +: BANK_ENTRIES] & ~mask[BANK_ENTRIES*bank +: BANK_ENTRIES];
    assign first_free = free & (~free + 1'b1);

    always_comb begin
      row = 5'd0;
      for (int index = 0; index < BANK_ENTRIES; index++) begin
        if (first_free[index]) begin
          row = row | 5'(index);
        end
      end
    end

    assign write[BANK_ENTRIES*bank +: BANK_ENTRIES] = first_free & {BANK_ENTRIES{bank_write[bank]}};
    assign bank_row[5*bank +: 5] = row;
  end

  // Mask register
  logic [ENTRIES-1:0] mask_next;

  always_comb begin
    mask_next = mask;
    if (mask_write_low) begin
      mask_next[31:0] = mask_data;
    end
    if (mask_write_high) begin
      mask_next[ENTRIES-1:32] = mask_data[ENTRIES-33:0];
    end
    if (reset) begin
      mask_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    mask <= mask_next;
  end

  // Count the free entries of the next cycle. The count of the entries kept
  // or freed does not wait for allocation, and this cycle's writes are taken
  // off at the end. A mask write never meets an entry write, because the
  // ready rule refuses the beat that could collide with it.
  logic [ENTRIES-1:0] free_kept;
  logic [1:0][4:0]    free_count_kept;
  logic [1:0][4:0]    free_count_next;

  assign free_kept = ~valid_kept & ~mask_next;

  always_comb begin
    free_count_kept = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < BANK_ENTRIES; index++) begin
        free_count_kept[bank] = free_count_kept[bank] + {4'd0, free_kept[BANK_ENTRIES*bank+index]};
      end
    end
  end

  assign free_count_next[0] = free_count_kept[0] - {4'd0, bank_write[0]};
  assign free_count_next[1] = free_count_kept[1] - {4'd0, bank_write[1]};

  always_ff @(posedge clk) begin
    free_count <= free_count_next;
  end

  // Predict whether the next beat fits
  logic [1:0] at_least_one;
  logic [1:0] at_least_two;
  logic [1:0] at_least_three;
  logic       fits_idle;
  logic       fits_after_bank0;
  logic       fits_after_bank1;
  logic       fits_after_both;
  logic       fits_after_lone;
  logic       fits_after_leftover;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      at_least_one[bank] = free_count_next[bank] >= 5'd1;
      at_least_two[bank] = free_count_next[bank] >= 5'd2;
      at_least_three[bank] = free_count_next[bank] >= 5'd3;
    end
  end

  assign fits_idle = (at_least_one[0] & at_least_one[1]) | at_least_two[0] | at_least_two[1];
  assign fits_after_bank0 = (at_least_two[0] & at_least_one[1]) | at_least_three[0] | at_least_two[1];
  assign fits_after_bank1 = (at_least_one[0] & at_least_two[1]) | at_least_two[0] | at_least_three[1];
  assign fits_after_both = at_least_one[0] & at_least_one[1] & ((at_least_two[0] & at_least_two[1]) | at_least_three[0] | at_least_three[1]);
  assign fits_after_lone = (free_count_next[1] > free_count_next[0]) ? fits_after_bank1 : fits_after_bank0;
  assign fits_after_leftover = split_target ? fits_after_bank1 : fits_after_bank0;

  // Select late on the transfer strobe, which arrives from the pins
  always_comb begin
    if (split_now) begin
      room_next = fits_after_leftover;
    end else if (~beat_transfer) begin
      room_next = fits_idle;
    end else if (&beat_lane_valid) begin
      room_next = fits_after_both;
    end else if (|beat_lane_valid) begin
      room_next = fits_after_lone;
    end else begin
      room_next = fits_idle;
    end
  end

endmodule
