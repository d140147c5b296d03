// Divergence count and fault flag

module divergence_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        divergence,
  input  logic [3:0]  divergence_cause,
  input  logic [7:0]  threshold,
  input  logic [15:0] decay,
  input  logic        decay_write,
  input  logic        fault_clear,
  output logic [7:0]  count,
  output logic        fault_flag,
  output logic [3:0]  fault_cause
);

  localparam logic [7:0] COUNT_MAX = 8'd255;
  localparam logic [4:0] LEVEL_CYCLES = 5'd24;

  logic [15:0] decay_timer;
  logic        decay_tick;
  logic [7:0]  count_next;
  logic        raise_request;
  logic [4:0]  level_timer;
  logic        level_done;
  logic        raise_held;
  logic        clear_held;
  logic [3:0]  held_cause;
  logic        raise_pending;
  logic        clear_pending;
  logic [3:0]  pending_cause;
  logic        flag_rise;
  logic        flag_fall;

  // Decay timer
  assign decay_tick = (decay != 16'd0) && (decay_timer == decay - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || decay_write || decay_tick) begin
      decay_timer <= 16'd0;
    end else if (decay != 16'd0) begin
      decay_timer <= decay_timer + 16'd1;
    end
  end

  // Count update
  // An increment and a decrement in one cycle cancel, also at 0 and 255.
  always_comb begin
    count_next = count;
    if (divergence && !decay_tick && count != COUNT_MAX) begin
      count_next = count + 8'd1;
    end else if (decay_tick && !divergence && count != 8'd0) begin
      count_next = count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else begin
      count <= count_next;
    end
  end

  // Raise on a real increment across the threshold
  assign raise_request = (count_next > threshold) && (count_next > count);

  // Flag requests
  // A request waits until the flag has held its level for 24 cycles, and a
  // request of the other kind cancels a waiting one. A clear in the cycle of
  // a new fault wins, and a held fault takes the cause of the latest one.
  assign level_done = (level_timer == LEVEL_CYCLES);
  assign raise_pending = !fault_flag && !fault_clear && (raise_request || raise_held);
  assign clear_pending = fault_flag && (fault_clear || (clear_held && !raise_request));
  assign pending_cause = raise_request ? divergence_cause : held_cause;
  assign flag_rise = raise_pending && level_done;
  assign flag_fall = clear_pending && level_done;

  // Clear the level timer at reset, so that the flag also stays low for 24
  // cycles after a reset that dropped it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_flag <= 1'b0;
      raise_held <= 1'b0;
      clear_held <= 1'b0;
      level_timer <= 5'd0;
    end else begin
      raise_held <= raise_pending && !level_done;
      clear_held <= clear_pending && !level_done;
      if (flag_rise || flag_fall) begin
        fault_flag <= flag_rise;
        level_timer <= 5'd1;
      end else if (!level_done) begin
        level_timer <= level_timer + 5'd1;
      end
    end
  end

  // Held and reported causes
  // The cause has no reset and is loaded only at a rise, so that a core reset
  // never changes it while the fault_clk side may sample it.
  always_ff @(posedge clk) begin
    if (raise_pending) begin
      held_cause <= pending_cause;
    end
    if (rst_n && flag_rise) begin
      fault_cause <= pending_cause;
    end
  end

endmodule
