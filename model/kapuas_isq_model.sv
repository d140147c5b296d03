// Kapuas-ISQ reference model

module kapuas_isq_model #(
  parameter int ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic         dispatch_packet,
  input  logic [1:0]   dispatch_lane_valid,
  input  logic [1:0]   dispatch_port,
  input  logic [15:0]  dispatch_src1_tag,
  input  logic [1:0]   dispatch_src1_valid,
  input  logic [1:0]   dispatch_src1_ready,
  input  logic [15:0]  dispatch_src2_tag,
  input  logic [1:0]   dispatch_src2_valid,
  input  logic [1:0]   dispatch_src2_ready,
  input  logic [15:0]  dispatch_dest_tag,
  input  logic [1:0]   dispatch_dest_valid,
  input  logic [179:0] dispatch_payload,
  output logic         dispatch_status_valid,
  output logic [31:0]  dispatch_status_data,
  output logic [1:0]   issue_valid,
  output logic [179:0] issue_payload,
  output logic [15:0]  issue_src1_tag,
  output logic [1:0]   issue_src1_valid,
  output logic [15:0]  issue_src2_tag,
  output logic [1:0]   issue_src2_valid,
  output logic [15:0]  issue_dest_tag,
  output logic [1:0]   issue_dest_valid,
  input  logic         wakeup_load_valid,
  input  logic [7:0]   wakeup_load_tag,
  input  logic         wakeup_remote_valid,
  input  logic [7:0]   wakeup_remote_tag,
  output logic [1:0]   broadcast_valid,
  output logic [15:0]  broadcast_tag,
  output logic         rob_kill,
  output logic         rob_rollback,
  output logic [6:0]   rob_index
);

  localparam int BANK_ENTRIES = ENTRIES / 2;
  localparam int SOUTH_LATENCY = 1;
  localparam int CHECKER_LAG = 2;
  localparam int GRANT_HISTORY = 8;
  localparam int SOUTH_HISTORY = 3;
  localparam int LEVEL_CYCLES = 24;

  localparam logic [2:0] OP_FLUSH = 3'd0;
  localparam logic [2:0] OP_RESTART = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;

  localparam logic [3:0] REG_THRESHOLD = 4'd0;
  localparam logic [3:0] REG_DECAY = 4'd1;
  localparam logic [3:0] REG_MASK_LOW = 4'd2;
  localparam logic [3:0] REG_MASK_HIGH = 4'd3;
  localparam logic [3:0] REG_FAULT = 4'd4;
  localparam logic [3:0] REG_INJECT = 4'd5;
  localparam logic [3:0] REG_COUNT = 4'd6;
  localparam logic [3:0] REG_EVENTS = 4'd7;

  // Copy inputs, in the cycle in which each acts

  typedef struct packed {
    logic         transfer;
    logic [1:0]   lane_valid;
    logic [1:0]   port;
    logic [15:0]  src1_tag;
    logic [1:0]   src1_valid;
    logic [1:0]   src1_ready;
    logic [15:0]  src2_tag;
    logic [1:0]   src2_valid;
    logic [1:0]   src2_ready;
    logic [15:0]  dest_tag;
    logic [1:0]   dest_valid;
    logic [179:0] payload;
  } beat_t;

  typedef struct packed {
    beat_t        beat;
    logic         load_valid;
    logic [7:0]   load_tag;
    logic         remote_valid;
    logic [7:0]   remote_tag;
    logic         flush;
    logic         mask_low_write;
    logic         mask_high_write;
    logic [31:0]  mask_data;
    logic         inject;
    logic         inject_port;
    logic         inject_stored;
    logic         kill;
    logic         rollback;
  } copy_in_t;

  typedef struct packed {
    logic         valid;
    logic [5:0]   entry;
    logic         failed;
    logic [7:0]   src1_tag;
    logic         src1_valid;
    logic [7:0]   src2_tag;
    logic         src2_valid;
    logic [7:0]   dest_tag;
    logic         dest_valid;
    logic [89:0]  payload;
  } grant_t;

  // Copy state, index 0 primary and 1 checker

  logic               e_valid [2][ENTRIES];
  logic               e_issued [2][ENTRIES];
  logic [2:0]         e_age [2][ENTRIES];
  logic               e_port [2][ENTRIES];
  logic               e_failed [2][ENTRIES];
  logic [7:0]         e_dest [2][ENTRIES];
  logic               e_dest_valid [2][ENTRIES];
  logic [7:0]         e_src_tag [2][ENTRIES][2];
  logic               e_src_valid [2][ENTRIES][2];
  logic               e_src_ready [2][ENTRIES][2];
  logic [2:0]         e_src_pending [2][ENTRIES][2];
  logic               e_src_south [2][ENTRIES][2];
  logic [89:0]        e_payload [2][ENTRIES];
  longint             e_order [2][ENTRIES];
  longint             next_order [2];
  logic [ENTRIES-1:0] mask [2];

  beat_t              in_beat [2];
  logic [1:0]         in_pending [2];
  logic               in_split [2];
  logic               in_bank [2];

  logic               history_valid [2][GRANT_HISTORY][2];
  logic [7:0]         history_tag [2][GRANT_HISTORY][2];
  logic               south_valid [2][SOUTH_HISTORY][2];
  logic [7:0]         south_tag [2][SOUTH_HISTORY][2];

  logic               armed [2];
  logic               armed_port [2];
  logic               armed_stored [2];

  grant_t             stage_grant [2][2];
  grant_t             stage_tags [2][2];
  grant_t             stage_issue [2][2];

  copy_in_t           checker_delay [CHECKER_LAG];
  logic               south_delay_load_valid [SOUTH_LATENCY];
  logic [7:0]         south_delay_load_tag [SOUTH_LATENCY];
  logic               south_delay_remote_valid [SOUTH_LATENCY];
  logic [7:0]         south_delay_remote_tag [SOUTH_LATENCY];
  logic [31:0]        read_data;

  // Shared state

  logic               reset_q;
  logic               packet_valid;
  logic [2:0]         packet_opcode;
  logic [3:0]         packet_address;
  logic [31:0]        packet_data;
  logic               discard;

  grant_t             primary_record [4][2];
  grant_t             checker_record [2][2];
  logic               fail_record [4];

  logic [7:0]         threshold;
  logic [15:0]        decay;
  logic [15:0]        decay_timer;
  logic [7:0]         count;
  logic [15:0]        kill_events;
  logic [15:0]        rollback_events;

  logic               fault_flag;
  logic [3:0]         fault_cause;
  logic [4:0]         level_timer;
  logic               held_raise;
  logic [3:0]         held_cause;
  logic               held_clear;
  logic [3:0]         last_cause;

  bit                 reset_seen = 1'b0;

  // Bench view of the model state
  int                 open_checks;
  logic               injection_armed;

  // Free entries of one bank of one copy
  function automatic int free_count(int copy, int bank);
    int total = 0;
    for (int e = bank * BANK_ENTRIES; e < (bank + 1) * BANK_ENTRIES; e++)
      if (!e_valid[copy][e] && !mask[copy][e])
        total++;
    return total;
  endfunction

  function automatic int lowest_free(int copy, int bank);
    for (int e = bank * BANK_ENTRIES; e < (bank + 1) * BANK_ENTRIES; e++)
      if (!e_valid[copy][e] && !mask[copy][e])
        return e;
    return -1;
  endfunction

  function automatic logic requests(int copy, int e, int port);
    if (!e_valid[copy][e] || e_issued[copy][e] || e_port[copy][e] != port[0])
      return 1'b0;
    for (int s = 0; s < 2; s++)
      if (e_src_valid[copy][e][s] && !e_src_ready[copy][e][s] && !e_src_south[copy][e][s])
        return 1'b0;
    return 1'b1;
  endfunction

  // Place the micro-ops of the beat in the input register
  task automatic place(input int copy, input int free0, input int free1,
                       output logic split, output int bank0_writes, output int bank1_writes,
                       output logic [1:0] lanes_now, output logic [1:0] lane_bank);
    split = 1'b0;
    bank0_writes = 0;
    bank1_writes = 0;
    lanes_now = 2'b00;
    lane_bank = 2'b10;
    if (in_pending[copy] == 2'b00)
      return;
    if (in_split[copy]) begin
      lanes_now = 2'b10;
      lane_bank[1] = in_bank[copy];
    end else if (in_pending[copy] == 2'b11) begin
      if (free0 >= 1 && free1 >= 1) begin
        lanes_now = 2'b11;
      end else begin
        split = 1'b1;
        lanes_now = 2'b01;
        lane_bank[0] = (free0 >= 2) ? 1'b0 : 1'b1;
        lane_bank[1] = lane_bank[0];
      end
    end else begin
      lanes_now = in_pending[copy];
      lane_bank = (free0 >= free1) ? 2'b00 : 2'b11;
    end
    for (int l = 0; l < 2; l++)
      if (lanes_now[l]) begin
        if (lane_bank[l]) bank1_writes++;
        else bank0_writes++;
      end
  endtask

  // Advance one copy by one cycle
  task automatic copy_step(input int k, input copy_in_t in, output grant_t granted [2]);
    logic block;
    logic grant_valid [2];
    int grant_entry [2];
    logic wake_valid [2];
    logic [7:0] wake_tag [2];
    logic clear_all;
    logic split;
    int writes0, writes1;
    logic [1:0] lanes_now, lane_bank;
    int target [2];
    int free0, free1;
    logic fire;

    block = in.kill || in.rollback || in.flush;
    clear_all = in.rollback || in.flush;

    // Select the oldest requesting entry per port
    for (int p = 0; p < 2; p++) begin
      grant_valid[p] = 1'b0;
      grant_entry[p] = 0;
      if (!block)
        for (int e = 0; e < ENTRIES; e++)
          if (requests(k, e, p) && (!grant_valid[p] || e_order[k][e] < e_order[k][grant_entry[p]])) begin
            grant_valid[p] = 1'b1;
            grant_entry[p] = e;
          end
      wake_valid[p] = grant_valid[p] && e_dest_valid[k][grant_entry[p]];
      wake_tag[p] = e_dest[k][grant_entry[p]];
    end

    // Record the grants, with the injection applied to the issued tag
    for (int p = 0; p < 2; p++) begin
      int e = grant_entry[p];
      granted[p] = '0;
      granted[p].valid = grant_valid[p];
      if (grant_valid[p]) begin
        fire = armed[k] && armed_port[k] == p[0];
        granted[p].entry = e[5:0];
        granted[p].failed = e_failed[k][e];
        granted[p].src1_tag = e_src_tag[k][e][0];
        granted[p].src1_valid = e_src_valid[k][e][0];
        granted[p].src2_tag = e_src_tag[k][e][1];
        granted[p].src2_valid = e_src_valid[k][e][1];
        granted[p].dest_tag = e_dest[k][e] ^ {7'd0, fire};
        granted[p].dest_valid = e_dest_valid[k][e];
        granted[p].payload = e_payload[k][e];
        if (fire) begin
          armed[k] = 1'b0;
          if (armed_stored[k])
            e_dest[k][e][0] = ~e_dest[k][e][0];
        end
      end
    end

    // Place the beat waiting in the input register
    free0 = free_count(k, 0);
    free1 = free_count(k, 1);
    place(k, free0, free1, split, writes0, writes1, lanes_now, lane_bank);
    for (int l = 0; l < 2; l++)
      target[l] = lanes_now[l] ? lowest_free(k, lane_bank[l]) : -1;

    // Update the entries already in the queue
    for (int e = 0; e < ENTRIES; e++) begin
      if (!e_valid[k][e])
        continue;
      for (int s = 0; s < 2; s++) begin
        if (in.kill) begin
          if (e_src_pending[k][e][s] != 0) begin
            e_src_ready[k][e][s] = 1'b0;
            e_src_pending[k][e][s] = 0;
          end
        end else begin
          if (e_src_pending[k][e][s] != 0)
            e_src_pending[k][e][s]--;
          for (int p = 0; p < 2; p++)
            if (wake_valid[p] && wake_tag[p] == e_src_tag[k][e][s]) begin
              e_src_ready[k][e][s] = 1'b1;
              e_src_pending[k][e][s] = 3'd5;
            end
        end
        if ((in.load_valid && in.load_tag == e_src_tag[k][e][s]) ||
            (in.remote_valid && in.remote_tag == e_src_tag[k][e][s]))
          e_src_south[k][e][s] = 1'b1;
      end
      if ((grant_valid[0] && grant_entry[0] == e) || (grant_valid[1] && grant_entry[1] == e)) begin
        e_issued[k][e] = 1'b1;
        e_age[k][e] = 3'd5;
      end else if (e_age[k][e] != 0) begin
        if (in.kill) begin
          if (e_age[k][e] == 1)
            e_failed[k][e] = 1'b1;
          e_issued[k][e] = 1'b0;
          e_age[k][e] = 0;
        end else if (e_age[k][e] == 1) begin
          e_valid[k][e] = 1'b0;
          e_issued[k][e] = 1'b0;
          e_age[k][e] = 0;
        end else begin
          e_age[k][e]--;
        end
      end
    end

    // Write the new entries with the catch-up window
    if (!clear_all) begin
      for (int l = 0; l < 2; l++) begin
        int e;
        if (!lanes_now[l])
          continue;
        e = target[l];
        if (e < 0) begin
          if (reset_seen)
            $error("model: no free entry in bank %0d of copy %0d", lane_bank[l], k);
          continue;
        end
        e_valid[k][e] = 1'b1;
        e_issued[k][e] = 1'b0;
        e_age[k][e] = 0;
        e_port[k][e] = in_beat[k].port[l];
        e_failed[k][e] = 1'b0;
        e_dest[k][e] = in_beat[k].dest_tag[8*l +: 8];
        e_dest_valid[k][e] = in_beat[k].dest_valid[l];
        e_payload[k][e] = in_beat[k].payload[90*l +: 90];
        e_order[k][e] = next_order[k];
        next_order[k]++;
        e_src_tag[k][e][0] = in_beat[k].src1_tag[8*l +: 8];
        e_src_tag[k][e][1] = in_beat[k].src2_tag[8*l +: 8];
        e_src_valid[k][e][0] = in_beat[k].src1_valid[l];
        e_src_valid[k][e][1] = in_beat[k].src2_valid[l];
        e_src_ready[k][e][0] = in_beat[k].src1_ready[l];
        e_src_ready[k][e][1] = in_beat[k].src2_ready[l];
        for (int s = 0; s < 2; s++) begin
          logic [7:0] tag = e_src_tag[k][e][s];
          logic final_match = 1'b0;
          int pending = 0;
          e_src_pending[k][e][s] = 0;
          e_src_south[k][e][s] = 1'b0;
          for (int p = 0; p < 2; p++)
            if (wake_valid[p] && wake_tag[p] == tag)
              pending = 5;
          for (int i = 0; i < GRANT_HISTORY; i++)
            for (int p = 0; p < 2; p++)
              if (history_valid[k][i][p] && history_tag[k][i][p] == tag) begin
                if (i <= 4 && in.kill)
                  continue;
                if (i <= 3) begin
                  if (4 - i > pending)
                    pending = 4 - i;
                end else begin
                  final_match = 1'b1;
                end
              end
          if (e_src_ready[k][e][s] || final_match) begin
            e_src_ready[k][e][s] = 1'b1;
          end else if (pending != 0) begin
            e_src_ready[k][e][s] = 1'b1;
            e_src_pending[k][e][s] = pending[2:0];
          end
          if ((in.load_valid && in.load_tag == tag) || (in.remote_valid && in.remote_tag == tag))
            e_src_south[k][e][s] = 1'b1;
          for (int i = 0; i < SOUTH_HISTORY; i++)
            for (int b = 0; b < 2; b++)
              if (south_valid[k][i][b] && south_tag[k][i][b] == tag)
                e_src_south[k][e][s] = 1'b1;
        end
      end
    end

    // Clear the queue for a flush or a rollback
    if (clear_all)
      for (int e = 0; e < ENTRIES; e++) begin
        e_valid[k][e] = 1'b0;
        e_issued[k][e] = 1'b0;
        e_age[k][e] = 0;
      end

    // Shift the own-grant history, dropping killed grants
    if (in.kill)
      for (int i = 0; i <= 4; i++)
        for (int p = 0; p < 2; p++)
          history_valid[k][i][p] = 1'b0;
    for (int i = GRANT_HISTORY - 1; i > 0; i--)
      for (int p = 0; p < 2; p++) begin
        history_valid[k][i][p] = history_valid[k][i-1][p];
        history_tag[k][i][p] = history_tag[k][i-1][p];
      end
    for (int p = 0; p < 2; p++) begin
      history_valid[k][0][p] = wake_valid[p];
      history_tag[k][0][p] = wake_tag[p];
    end
    if (in.rollback)
      for (int i = 0; i < GRANT_HISTORY; i++)
        for (int p = 0; p < 2; p++)
          history_valid[k][i][p] = 1'b0;

    // Shift the south-bus history
    for (int i = SOUTH_HISTORY - 1; i > 0; i--)
      for (int b = 0; b < 2; b++) begin
        south_valid[k][i][b] = south_valid[k][i-1][b];
        south_tag[k][i][b] = south_tag[k][i-1][b];
      end
    south_valid[k][0][0] = in.load_valid;
    south_tag[k][0][0] = in.load_tag;
    south_valid[k][0][1] = in.remote_valid;
    south_tag[k][0][1] = in.remote_tag;

    // Advance the issue pipeline, dropping two grants on a kill
    for (int p = 0; p < 2; p++) begin
      stage_issue[k][p] = stage_tags[k][p];
      stage_tags[k][p] = stage_grant[k][p];
      if (in.kill || in.rollback) begin
        stage_issue[k][p].valid = 1'b0;
        stage_tags[k][p].valid = 1'b0;
      end
      stage_grant[k][p] = granted[p];
    end

    // Load the input register
    if (clear_all) begin
      in_pending[k] = 2'b00;
      in_split[k] = 1'b0;
    end else if (split) begin
      in_pending[k] = 2'b10;
      in_split[k] = 1'b1;
      in_bank[k] = lane_bank[1];
      if (in.beat.transfer && in.beat.lane_valid != 0 && reset_seen)
        $error("model: beat transferred while copy %0d splits", k);
    end else begin
      in_pending[k] = 2'b00;
      in_split[k] = 1'b0;
    end
    if (in.beat.transfer && in.beat.lane_valid != 0 && !split) begin
      in_beat[k] = in.beat;
      in_pending[k] = in.beat.lane_valid;
      in_split[k] = 1'b0;
    end

    // Apply mask writes and arm injections
    if (in.mask_low_write)
      mask[k][31:0] = in.mask_data;
    if (in.mask_high_write)
      mask[k][ENTRIES-1:32] = in.mask_data[ENTRIES-33:0];
    if (in.inject) begin
      armed[k] = 1'b1;
      armed_port[k] = in.inject_port;
      armed_stored[k] = in.inject_stored;
    end
  endtask

  task automatic copy_reset(input int k);
    for (int e = 0; e < ENTRIES; e++) begin
      e_valid[k][e] = 1'b0;
      e_issued[k][e] = 1'b0;
      e_age[k][e] = 0;
      e_failed[k][e] = 1'b0;
    end
    mask[k] = '0;
    next_order[k] = 0;
    in_pending[k] = 2'b00;
    in_split[k] = 1'b0;
    in_bank[k] = 1'b0;
    in_beat[k] = '0;
    for (int i = 0; i < GRANT_HISTORY; i++)
      for (int p = 0; p < 2; p++)
        history_valid[k][i][p] = 1'b0;
    for (int i = 0; i < SOUTH_HISTORY; i++)
      for (int b = 0; b < 2; b++)
        south_valid[k][i][b] = 1'b0;
    armed[k] = 1'b0;
    armed_port[k] = 1'b0;
    armed_stored[k] = 1'b0;
    for (int p = 0; p < 2; p++) begin
      stage_grant[k][p] = '0;
      stage_tags[k][p] = '0;
      stage_issue[k][p] = '0;
    end
  endtask

  function automatic logic [31:0] register_value(logic [3:0] address);
    case (address)
      REG_THRESHOLD: return {24'd0, threshold};
      REG_DECAY:     return {16'd0, decay};
      REG_MASK_LOW:  return mask[0][31:0];
      REG_MASK_HIGH: return 32'(mask[0][ENTRIES-1:32]);
      REG_FAULT:     return {27'd0, fault_flag ? fault_cause : 4'd0, fault_flag};
      REG_COUNT:     return {24'd0, count};
      REG_EVENTS:    return {rollback_events, kill_events};
      default:       return 32'd0;
    endcase
  endfunction

  // One clock edge of the whole block
  task automatic step();
    logic transfer, beat_transfer, packet_transfer;
    logic flush_now, write_now, read_now;
    copy_in_t primary_in, checker_raw;
    grant_t primary_grant [2];
    grant_t checker_grant [2];
    logic skip, fail, rollback_now, kill_now;
    logic vector_diff [2], tag_diff [2];
    logic [1:0] bcast;
    logic [15:0] bcast_tag;
    logic [6:0] index_now;
    logic index_found;
    logic [3:0] cause_now;
    logic increment, tick;
    logic [7:0] count_before;
    logic raise_request, clear_request;
    logic level_change;
    logic ready_next;
    logic split;
    int writes0, writes1, free0, free1;
    logic [1:0] lanes_now, lane_bank;
    logic mask_write_transfer;

    // Stage 0 of the south delay is the live bus
    south_delay_load_valid[0] = wakeup_load_valid;
    south_delay_load_tag[0] = wakeup_load_tag;
    south_delay_remote_valid[0] = wakeup_remote_valid;
    south_delay_remote_tag[0] = wakeup_remote_tag;
    read_data = register_value(packet_address);

    transfer = dispatch_valid && dispatch_ready && rst_n;
    beat_transfer = transfer && !dispatch_packet && !(discard || rob_rollback);
    packet_transfer = transfer && dispatch_packet;
    mask_write_transfer = packet_transfer && dispatch_payload[2:0] == OP_WRITE &&
                          (dispatch_payload[7:4] == REG_MASK_LOW || dispatch_payload[7:4] == REG_MASK_HIGH);

    if (!reset_q) begin
      reset_seen = 1'b1;
      copy_reset(0);
      copy_reset(1);
      for (int i = 0; i < CHECKER_LAG; i++)
        checker_delay[i] = '0;
      for (int i = 1; i < SOUTH_LATENCY; i++) begin
        south_delay_load_valid[i] = 1'b0;
        south_delay_remote_valid[i] = 1'b0;
      end
      packet_valid = 1'b0;
      discard = 1'b0;
      for (int i = 0; i < 4; i++) begin
        fail_record[i] = 1'b0;
        primary_record[i][0] = '0;
        primary_record[i][1] = '0;
      end
      for (int i = 0; i < 2; i++) begin
        checker_record[i][0] = '0;
        checker_record[i][1] = '0;
      end
      threshold = 8'd8;
      decay = 16'd1024;
      decay_timer = 0;
      count = 0;
      kill_events = 0;
      rollback_events = 0;
      fault_flag = 1'b0;
      level_timer = 0;
      held_raise = 1'b0;
      held_clear = 1'b0;
      issue_valid <= 2'b00;
      broadcast_valid <= 2'b00;
      rob_kill <= 1'b0;
      rob_rollback <= 1'b0;
      dispatch_status_valid <= 1'b0;
      dispatch_status_data <= 32'd0;
    end else begin

      // Decode the packet of the previous cycle
      flush_now = packet_valid && packet_opcode == OP_FLUSH;
      write_now = packet_valid && packet_opcode == OP_WRITE;
      read_now = packet_valid && packet_opcode == OP_READ;

      // Build the copy inputs
      primary_in = '0;
      primary_in.beat.transfer = beat_transfer;
      primary_in.beat.lane_valid = dispatch_lane_valid;
      primary_in.beat.port = dispatch_port;
      primary_in.beat.src1_tag = dispatch_src1_tag;
      primary_in.beat.src1_valid = dispatch_src1_valid;
      primary_in.beat.src1_ready = dispatch_src1_ready;
      primary_in.beat.src2_tag = dispatch_src2_tag;
      primary_in.beat.src2_valid = dispatch_src2_valid;
      primary_in.beat.src2_ready = dispatch_src2_ready;
      primary_in.beat.dest_tag = dispatch_dest_tag;
      primary_in.beat.dest_valid = dispatch_dest_valid;
      primary_in.beat.payload = dispatch_payload;
      primary_in.load_valid = south_delay_load_valid[SOUTH_LATENCY-1];
      primary_in.load_tag = south_delay_load_tag[SOUTH_LATENCY-1];
      primary_in.remote_valid = south_delay_remote_valid[SOUTH_LATENCY-1];
      primary_in.remote_tag = south_delay_remote_tag[SOUTH_LATENCY-1];
      primary_in.flush = flush_now;
      primary_in.mask_low_write = write_now && packet_address == REG_MASK_LOW;
      primary_in.mask_high_write = write_now && packet_address == REG_MASK_HIGH;
      primary_in.mask_data = packet_data;
      primary_in.inject_port = packet_data[1];
      primary_in.inject_stored = packet_data[2];
      primary_in.kill = rob_kill;
      primary_in.rollback = rob_rollback;
      checker_raw = primary_in;
      primary_in.inject = write_now && packet_address == REG_INJECT && !packet_data[0];
      checker_raw.inject = write_now && packet_address == REG_INJECT && packet_data[0];

      // Step both copies
      copy_step(0, primary_in, primary_grant);
      copy_step(1, checker_delay[CHECKER_LAG-1], checker_grant);
      for (int i = CHECKER_LAG - 1; i > 0; i--)
        checker_delay[i] = checker_delay[i-1];
      checker_delay[0] = checker_raw;

      // Compare primary grant G = now - 4 with the checker's grant of G + 2
      skip = fail_record[0] || fail_record[1] || fail_record[2] || fail_record[3];
      cause_now = 4'd0;
      index_found = 1'b0;
      index_now = 7'd0;
      for (int p = 0; p < 2; p++) begin
        grant_t gp = primary_record[3][p];
        grant_t gc = checker_record[1][p];
        vector_diff[p] = gp.valid != gc.valid || (gp.valid && gp.entry != gc.entry);
        tag_diff[p] = gp.valid && gc.valid &&
                      {gp.src1_tag, gp.src1_valid, gp.src2_tag, gp.src2_valid, gp.dest_tag, gp.dest_valid} !=
                      {gc.src1_tag, gc.src1_valid, gc.src2_tag, gc.src2_valid, gc.dest_tag, gc.dest_valid};
        if (vector_diff[p]) cause_now[0] = 1'b1;
        if (tag_diff[p]) cause_now[1] = 1'b1;
        if ((vector_diff[p] || tag_diff[p]) && !index_found) begin
          index_found = 1'b1;
          index_now = gp.valid ? gp.payload[6:0] : gc.payload[6:0];
        end
      end
      fail = !skip && cause_now != 0;
      rollback_now = fail && ((primary_record[3][0].valid && primary_record[3][0].failed) ||
                              (primary_record[3][1].valid && primary_record[3][1].failed) ||
                              (checker_record[1][0].valid && checker_record[1][0].failed) ||
                              (checker_record[1][1].valid && checker_record[1][1].failed));
      kill_now = fail && !rollback_now;
      for (int p = 0; p < 2; p++) begin
        bcast[p] = !skip && !fail && primary_record[3][p].valid && primary_record[3][p].dest_valid;
        bcast_tag[8*p +: 8] = primary_record[3][p].dest_tag;
      end

      // Count divergences and decay the count
      increment = rob_kill || rob_rollback;
      tick = decay != 0 && decay_timer == decay - 16'd1;
      if (decay == 0)
        decay_timer = 0;
      else if (tick)
        decay_timer = 0;
      else
        decay_timer++;
      count_before = count;
      if (increment && !tick)
        count = (count == 8'hff) ? count : count + 8'd1;
      else if (tick && !increment && count != 0)
        count--;
      if (rob_kill && kill_events != 16'hffff)
        kill_events++;
      if (rob_rollback && rollback_events != 16'hffff)
        rollback_events++;

      // Raise and clear the fault flag with the level rule
      raise_request = increment && count > threshold && count > count_before;
      clear_request = write_now && packet_address == REG_FAULT && packet_data[0];
      if (raise_request) begin
        if (!fault_flag) begin
          held_raise = 1'b1;
          held_cause = last_cause;
        end
        held_clear = 1'b0;
      end
      if (clear_request) begin
        if (fault_flag)
          held_clear = 1'b1;
        held_raise = 1'b0;
      end
      level_change = 1'b0;
      if (level_timer >= LEVEL_CYCLES) begin
        if (!fault_flag && held_raise) begin
          fault_flag = 1'b1;
          fault_cause = held_cause;
          held_raise = 1'b0;
          level_change = 1'b1;
        end else if (fault_flag && held_clear) begin
          fault_flag = 1'b0;
          held_clear = 1'b0;
          level_change = 1'b1;
        end
      end
      if (level_change)
        level_timer = 1;
      else if (level_timer < LEVEL_CYCLES)
        level_timer++;
      if (fail)
        last_cause = cause_now;

      // Write and read the registers
      if (write_now)
        case (packet_address)
          REG_THRESHOLD: threshold = packet_data[7:0];
          REG_DECAY: begin
            decay = packet_data[15:0];
            decay_timer = 0;
          end
          default: ;
        endcase
      dispatch_status_valid <= read_now;
      dispatch_status_data <= read_now ? read_data : 32'd0;

      // Leave the discard state on a restart
      if (rob_rollback)
        discard = 1'b1;
      else if (packet_transfer && dispatch_payload[2:0] == OP_RESTART)
        discard = 1'b0;

      // Shift the check records
      for (int i = 3; i > 0; i--) begin
        primary_record[i] = primary_record[i-1];
        fail_record[i] = fail_record[i-1];
      end
      primary_record[0] = primary_grant;
      fail_record[0] = fail;
      checker_record[1] = checker_record[0];
      checker_record[0] = checker_grant;

      // Register the outputs
      rob_kill <= kill_now;
      rob_rollback <= rollback_now;
      if (fail)
        rob_index <= index_now;
      broadcast_valid <= bcast;
      broadcast_tag <= bcast_tag;
      for (int p = 0; p < 2; p++) begin
        grant_t g = stage_issue[0][p];
        issue_valid[p] <= g.valid;
        issue_payload[90*p +: 90] <= g.payload;
        issue_src1_tag[8*p +: 8] <= g.src1_tag;
        issue_src1_valid[p] <= g.src1_valid;
        issue_src2_tag[8*p +: 8] <= g.src2_tag;
        issue_src2_valid[p] <= g.src2_valid;
        issue_dest_tag[8*p +: 8] <= g.dest_tag;
        issue_dest_valid[p] <= g.dest_valid;
      end
    end

    // Delay the south buses by the latency beyond one cycle
    for (int i = SOUTH_LATENCY - 1; i > 0; i--) begin
      south_delay_load_valid[i] = south_delay_load_valid[i-1];
      south_delay_load_tag[i] = south_delay_load_tag[i-1];
      south_delay_remote_valid[i] = south_delay_remote_valid[i-1];
      south_delay_remote_tag[i] = south_delay_remote_tag[i-1];
    end

    // Register the packet
    packet_valid = packet_transfer && reset_q;
    packet_opcode = dispatch_payload[2:0];
    packet_address = dispatch_payload[7:4];
    packet_data = dispatch_payload[63:32];

    // Predict dispatch_ready from the primary's next state
    free0 = free_count(0, 0);
    free1 = free_count(0, 1);
    place(0, free0, free1, split, writes0, writes1, lanes_now, lane_bank);
    free0 -= writes0;
    free1 -= writes1;
    ready_next = (dispatch_valid && dispatch_packet && !dispatch_ready) ||
                 (!mask_write_transfer && !split && ((free0 >= 1 && free1 >= 1) || free0 >= 2 || free1 >= 2));
    dispatch_ready <= rst_n && reset_q && ready_next;

    // Summarise the state for the bench
    open_checks = 0;
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 2; p++)
        if (primary_record[i][p].valid)
          open_checks++;
    injection_armed = armed[0] || armed[1];
    for (int i = 0; i < CHECKER_LAG; i++)
      if (checker_delay[i].inject)
        injection_armed = 1'b1;

    reset_q = rst_n;
  endtask

  always @(posedge clk)
    step();

endmodule
