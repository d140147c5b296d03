// Entry array

module entry_array #(
  parameter int ENTRIES = 48
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,
  input  logic [ENTRIES-1:0]   write,
  input  logic [1:0]           bank_lane,
  input  logic [1:0]           lane_port,
  input  logic [15:0]          lane_src1_tag,
  input  logic [1:0]           lane_src1_valid,
  input  logic [1:0]           lane_src1_ready,
  input  logic [15:0]          lane_src2_tag,
  input  logic [1:0]           lane_src2_valid,
  input  logic [1:0]           lane_src2_ready,
  input  logic [15:0]          lane_dest_tag,
  input  logic [1:0]           lane_dest_valid,
  input  logic                 wakeup_load_valid,
  input  logic [7:0]           wakeup_load_tag,
  input  logic                 wakeup_remote_valid,
  input  logic [7:0]           wakeup_remote_tag,
  input  logic                 flush,
  input  logic                 kill,
  input  logic                 rollback,
  input  logic                 inject_valid,
  input  logic                 inject_port,
  input  logic                 inject_stored,
  input  logic [2*ENTRIES-1:0] grant,
  output logic [2*ENTRIES-1:0] request,
  output logic [1:0]           inject_once,
  output logic [ENTRIES-1:0]   valid,
  output logic [ENTRIES-1:0]   valid_kept,
  output logic [ENTRIES-1:0]   failed_once,
  output logic [8*ENTRIES-1:0] src1_tag,
  output logic [ENTRIES-1:0]   src1_valid,
  output logic [8*ENTRIES-1:0] src2_tag,
  output logic [ENTRIES-1:0]   src2_valid,
  output logic [8*ENTRIES-1:0] dest_tag,
  output logic [ENTRIES-1:0]   dest_valid
);

  localparam int BANK_ENTRIES = ENTRIES / 2;
  localparam int HISTORY = 8;
  localparam int SOUTH_HISTORY = 3;
  localparam int UNCHECKED = 5;

  logic            clear;
  logic            block_select;
  logic [1:0][7:0] grant_tag;
  logic [1:0]      grant_tag_valid;

  assign clear = reset | flush | rollback;
  assign block_select = clear | kill;

  // Select the granted destination tags
  always_comb begin
    grant_tag = '0;
    grant_tag_valid = '0;
    for (int port = 0; port < 2; port++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        grant_tag[port] = grant_tag[port] | ({8{grant[port*ENTRIES+entry]}} & dest_tag[8*entry +: 8]);
        grant_tag_valid[port] = grant_tag_valid[port] | (grant[port*ENTRIES+entry] & dest_valid[entry]);
      end
    end
  end

  // Own-grant history
  logic [HISTORY:1][1:0][7:0] history_tag;
  logic [HISTORY:1][1:0]      history_valid;

  always_ff @(posedge clk) begin
    history_tag[1] <= grant_tag;
    for (int age = 2; age <= HISTORY; age++) begin
      history_tag[age] <= history_tag[age-1];
    end
  end

  // Drop the grants that a kill cancels, and everything on a rollback
  always_ff @(posedge clk) begin
    if (reset | rollback) begin
      history_valid <= '0;
    end else begin
      history_valid[1] <= grant_tag_valid;
      for (int age = 2; age <= HISTORY; age++) begin
        if (age <= UNCHECKED + 1) begin
          history_valid[age] <= history_valid[age-1] & ~{2{kill}};
        end else begin
          history_valid[age] <= history_valid[age-1];
        end
      end
    end
  end

  // South-bus history
  logic [SOUTH_HISTORY:1][1:0][7:0] south_history_tag;
  logic [SOUTH_HISTORY:1][1:0]      south_history_valid;

  always_ff @(posedge clk) begin
    south_history_tag[1] <= {wakeup_remote_tag, wakeup_load_tag};
    for (int age = 2; age <= SOUTH_HISTORY; age++) begin
      south_history_tag[age] <= south_history_tag[age-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      south_history_valid <= '0;
    end else begin
      south_history_valid[1] <= {wakeup_remote_valid, wakeup_load_valid};
      for (int age = 2; age <= SOUTH_HISTORY; age++) begin
        south_history_valid[age] <= south_history_valid[age-1];
      end
    end
  end

  // Route each lane to its bank
  logic [1:0]            bank_port;
  logic [1:0][1:0][7:0]  bank_source_tag;
  logic [1:0][1:0]       bank_source_valid;
  logic [1:0][1:0]       bank_rename_ready;
  logic [1:0][7:0]       bank_dest_tag;
  logic [1:0]            bank_dest_valid;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_port[bank] = lane_port[bank_lane[bank]];
      bank_source_tag[bank][0] = lane_src1_tag[8*bank_lane[bank] +: 8];
      bank_source_tag[bank][1] = lane_src2_tag[8*bank_lane[bank] +: 8];
      bank_source_valid[bank][0] = lane_src1_valid[bank_lane[bank]];
      bank_source_valid[bank][1] = lane_src2_valid[bank_lane[bank]];
      bank_rename_ready[bank][0] = lane_src1_ready[bank_lane[bank]];
      bank_rename_ready[bank][1] = lane_src2_ready[bank_lane[bank]];
      bank_dest_tag[bank] = lane_dest_tag[8*bank_lane[bank] +: 8];
      bank_dest_valid[bank] = lane_dest_valid[bank_lane[bank]];
    end
  end

  // Catch-up window over the live buses and their held history
  logic [1:0][1:0]      window_ready;
  logic [1:0][1:0][2:0] window_pending;
  logic [1:0][1:0]      window_south;

  for (genvar bank = 0; bank < 2; bank++) begin : g_window_bank
    for (genvar source = 0; source < 2; source++) begin : g_window_source
      logic [7:0]             tag;
      logic                   live_match;
      logic                   live_south_match;
      logic [HISTORY:1]       history_match;
      logic [HISTORY:1]       history_usable;
      logic [SOUTH_HISTORY:1] south_match;
      logic [2:0]             pending;

      assign tag = bank_source_tag[bank][source];
      assign live_match = (grant_tag_valid[0] & (tag == grant_tag[0]))
                        | (grant_tag_valid[1] & (tag == grant_tag[1]));
      assign live_south_match = (wakeup_load_valid & (tag == wakeup_load_tag))
                              | (wakeup_remote_valid & (tag == wakeup_remote_tag));

      // Ignore grants that a kill in this cycle cancels
      always_comb begin
        for (int age = 1; age <= HISTORY; age++) begin
          history_match[age] = 1'b0;
          for (int port = 0; port < 2; port++) begin
            history_match[age] = history_match[age] | (history_valid[age][port] & (tag == history_tag[age][port]));
          end
          history_usable[age] = history_match[age] & ~(kill & (age <= UNCHECKED));
        end
      end

      always_comb begin
        for (int age = 1; age <= SOUTH_HISTORY; age++) begin
          south_match[age] = 1'b0;
          for (int bus = 0; bus < 2; bus++) begin
            south_match[age] = south_match[age] | (south_history_valid[age][bus] & (tag == south_history_tag[age][bus]));
          end
        end
      end

      // Count from the youngest matching grant
      always_comb begin
        pending = 3'd0;
        for (int age = UNCHECKED - 1; age >= 1; age--) begin
          if (history_usable[age]) begin
            pending = 3'(UNCHECKED - age);
          end
        end
        if (live_match) begin
          pending = 3'(UNCHECKED);
        end
        if (bank_rename_ready[bank][source]) begin
          pending = 3'd0;
        end
      end

      assign window_ready[bank][source] = bank_rename_ready[bank][source] | live_match | (|history_usable);
      assign window_pending[bank][source] = pending;
      assign window_south[bank][source] = live_south_match | (|south_match);
    end
  end

  // Injection arm
  logic armed;
  logic armed_port;
  logic armed_stored;
  logic inject_fire;

  assign inject_fire = armed & |grant[ENTRIES*armed_port +: ENTRIES];
  assign inject_once[0] = inject_fire & ~armed_stored & ~armed_port;
  assign inject_once[1] = inject_fire & ~armed_stored & armed_port;

  // A new arm replaces one that has not fired
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (inject_valid) begin
      armed <= 1'b1;
    end else if (inject_fire) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      armed_port <= inject_port;
      armed_stored <= inject_stored;
    end
  end

  // Entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int BANK = entry / BANK_ENTRIES;

    logic            entry_clk;
    logic            granted;
    logic            free;
    logic            inject;
    logic            issued;
    logic [2:0]      age;
    logic            port;
    logic [1:0][7:0] source_tag;
    logic [1:0]      source_valid;
    logic [1:0]      operand_ready;
    logic [7:1]      dest_tag_high;
    logic            dest_tag_low;
    logic            writes_register;
    logic            requesting;

    assign granted = grant[entry] | grant[ENTRIES+entry];
    assign free = (age == 3'd1) & ~kill;
    assign inject = armed & armed_stored & grant[ENTRIES*armed_port+entry];

    // Gate the fields written only at dispatch
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write[entry]),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      port <= bank_port[BANK];
      source_tag <= bank_source_tag[BANK];
      source_valid <= bank_source_valid[BANK];
      dest_tag_high <= bank_dest_tag[BANK][7:1];
      writes_register <= bank_dest_valid[BANK];
    end

    // Keep bit 0 of the destination tag on the free-running clock, so that
    // a stored-mode injection inverts it without opening the entry's gate.
    always_ff @(posedge clk) begin
      if (write[entry]) begin
        dest_tag_low <= bank_dest_tag[BANK][0];
      end else if (inject) begin
        dest_tag_low <= ~dest_tag_low;
      end
    end

    // Keep the valid bit unless the entry is freed or cleared. The allocator
    // counts free entries from this, ahead of its own writes, to keep the
    // count off the allocation path.
    assign valid_kept[entry] = valid[entry] & ~free & ~clear;

    always_ff @(posedge clk) begin
      valid[entry] <= valid_kept[entry] | (write[entry] & ~clear);
    end

    // Track the grant until its check is final
    always_ff @(posedge clk) begin
      if (clear | write[entry] | kill | free) begin
        issued <= 1'b0;
        age <= 3'd0;
      end else if (granted) begin
        issued <= 1'b1;
        age <= 3'(UNCHECKED);
      end else if (age != 3'd0) begin
        age <= age - 3'd1;
      end
    end

    // Mark the entries of the failing grant
    always_ff @(posedge clk) begin
      if (write[entry]) begin
        failed_once[entry] <= 1'b0;
      end else if (kill & (age == 3'd1)) begin
        failed_once[entry] <= 1'b1;
      end
    end

    // Compare each stored source with the live buses. An entry being
    // written takes its whole state from the catch-up window instead, which
    // compares the new tags with the live buses too. This keeps the late
    // write strobe out of the compare and on the flip-flops' last mux.
    for (genvar source = 0; source < 2; source++) begin : g_source
      logic       ready;
      logic [2:0] pending;
      logic       south;
      logic       own_match;
      logic       south_match;
      logic       ready_kept;
      logic [2:0] pending_kept;

      assign own_match = (grant_tag_valid[0] & (source_tag[source] == grant_tag[0]))
                       | (grant_tag_valid[1] & (source_tag[source] == grant_tag[1]));
      assign south_match = (wakeup_load_valid & (source_tag[source] == wakeup_load_tag))
                         | (wakeup_remote_valid & (source_tag[source] == wakeup_remote_tag));
      assign operand_ready[source] = ~source_valid[source] | ready | south;

      // Undo on a kill only the wakeups whose grant is still unchecked
      always_comb begin
        if (kill) begin
          ready_kept = ready & (pending == 3'd0);
          pending_kept = 3'd0;
        end else if (pending != 3'd0) begin
          ready_kept = ready;
          pending_kept = pending - 3'd1;
        end else begin
          ready_kept = ready;
          pending_kept = 3'd0;
        end
      end

      // Apply the late matches in the last gate. A kill blocks select, so
      // it never meets an own match.
      always_ff @(posedge clk) begin
        if (write[entry]) begin
          ready <= window_ready[BANK][source];
          pending <= window_pending[BANK][source];
          south <= window_south[BANK][source];
        end else begin
          ready <= ready_kept | own_match;
          pending <= own_match ? 3'(UNCHECKED) : pending_kept;
          south <= south | south_match;
        end
      end
    end

    // Request the bound port
    assign requesting = valid[entry] & ~issued & ~block_select & (&operand_ready);
    assign request[entry] = requesting & ~port;
    assign request[ENTRIES+entry] = requesting & port;

    assign src1_tag[8*entry +: 8] = source_tag[0];
    assign src1_valid[entry] = source_valid[0];
    assign src2_tag[8*entry +: 8] = source_tag[1];
    assign src2_valid[entry] = source_valid[1];
    assign dest_tag[8*entry +: 8] = {dest_tag_high, dest_tag_low};
    assign dest_valid[entry] = writes_register;
  end

endmodule
