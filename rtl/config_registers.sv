// Packet decode and registers

module config_registers #(
  parameter int ENTRIES = 48
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               packet_transfer,
  input  logic [2:0]         packet_opcode,
  input  logic [3:0]         packet_address,
  input  logic [31:0]        packet_data,
  output logic               restart_transfer,
  output logic               mask_write_transfer,
  output logic               flush,
  output logic               mask_write_low,
  output logic               mask_write_high,
  output logic [31:0]        mask_data,
  output logic               inject_primary,
  output logic               inject_checker,
  output logic               inject_port,
  output logic               inject_stored,
  output logic [7:0]         threshold,
  output logic [15:0]        decay,
  output logic               decay_write,
  output logic               fault_clear,
  input  logic [ENTRIES-1:0] mask,
  input  logic               fault_flag,
  input  logic [3:0]         fault_cause,
  input  logic [7:0]         count,
  input  logic [15:0]        kill_events,
  input  logic [15:0]        rollback_events,
  output logic               status_valid,
  output logic [31:0]        status_data
);

  localparam logic [2:0] OPCODE_FLUSH = 3'd0;
  localparam logic [2:0] OPCODE_RESTART = 3'd1;
  localparam logic [2:0] OPCODE_WRITE = 3'd2;
  localparam logic [2:0] OPCODE_READ = 3'd3;

  localparam logic [3:0] ADDRESS_THRESHOLD = 4'd0;
  localparam logic [3:0] ADDRESS_DECAY = 4'd1;
  localparam logic [3:0] ADDRESS_MASK_LOW = 4'd2;
  localparam logic [3:0] ADDRESS_MASK_HIGH = 4'd3;
  localparam logic [3:0] ADDRESS_FAULT = 4'd4;
  localparam logic [3:0] ADDRESS_INJECT = 4'd5;
  localparam logic [3:0] ADDRESS_COUNT = 4'd6;
  localparam logic [3:0] ADDRESS_EVENTS = 4'd7;

  logic        packet_valid;
  logic [2:0]  opcode;
  logic [3:0]  address;
  logic [31:0] data;
  logic        register_write;
  logic        register_read;
  logic        inject_write;
  logic [31:0] read_data;

  // Decode at the pins, cycle c
  assign restart_transfer = packet_transfer && (packet_opcode == OPCODE_RESTART);
  assign mask_write_transfer = packet_transfer
                            && (packet_opcode == OPCODE_WRITE)
                            && (packet_address == ADDRESS_MASK_LOW || packet_address == ADDRESS_MASK_HIGH);

  // Packet register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= packet_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_transfer) begin
      opcode <= packet_opcode;
      address <= packet_address;
      data <= packet_data;
    end
  end

  // Commands, cycle c+1
  assign register_write = packet_valid && (opcode == OPCODE_WRITE);
  assign register_read = packet_valid && (opcode == OPCODE_READ);
  assign flush = packet_valid && (opcode == OPCODE_FLUSH);

  assign mask_write_low = register_write && (address == ADDRESS_MASK_LOW);
  assign mask_write_high = register_write && (address == ADDRESS_MASK_HIGH);
  assign mask_data = data;

  assign inject_write = register_write && (address == ADDRESS_INJECT);
  assign inject_primary = inject_write && !data[0];
  assign inject_checker = inject_write && data[0];
  assign inject_port = data[1];
  assign inject_stored = data[2];

  assign decay_write = register_write && (address == ADDRESS_DECAY);
  assign fault_clear = register_write && (address == ADDRESS_FAULT) && data[0];

  // Threshold and decay period
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 8'd8;
      decay <= 16'd1024;
    end else begin
      if (register_write && address == ADDRESS_THRESHOLD) begin
        threshold <= data[7:0];
      end
      if (decay_write) begin
        decay <= data[15:0];
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_data = 32'd0;
    case (address)
      ADDRESS_THRESHOLD: read_data[7:0] = threshold;
      ADDRESS_DECAY:     read_data[15:0] = decay;
      ADDRESS_MASK_LOW:  read_data = mask[31:0];
      ADDRESS_MASK_HIGH: read_data[ENTRIES-33:0] = mask[ENTRIES-1:32];
      ADDRESS_FAULT:     read_data[4:0] = fault_flag ? {fault_cause, 1'b1} : 5'd0;
      ADDRESS_COUNT:     read_data[7:0] = count;
      ADDRESS_EVENTS:    read_data = {rollback_events, kill_events};
      default:           read_data = 32'd0;
    endcase
  end

  // Status response, cycle c+2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      status_data <= 32'd0;
    end else begin
      status_valid <= register_read;
      status_data <= register_read ? read_data : 32'd0;
    end
  end

endmodule
