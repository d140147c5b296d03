// Kapuas-ISQ testbench runs

  // Two armed copies could corrupt one micro-op alike, which no check can see
  function automatic bit injection_idle();
    bit queued = 0;
    foreach (packet_queue[i])
      if (packet_queue[i].opcode == OP_WRITE && packet_queue[i].address == REG_INJECT)
        queued = 1;
    if (held && held_packet && held_opcode == OP_WRITE && held_address == REG_INJECT)
      queued = 1;
    if (stored_pending_since != NONE && cycle - stored_pending_since < 300)
      return 0;
    return !queued && !model.injection_armed && cycle - last_injection > 6;
  endfunction

  // Wait until no injection is armed and no failing check can still come
  task automatic wait_quiet(int limit = 200);
    for (; limit > 0 && (model.injection_armed || cycle - last_injection < 12 ||
                           packet_queue.size() > 0 || (held && held_packet)); limit--)
      tick();
    run(12);
  endtask

  // Present one op in the next cycle and return the cycle of its transfer
  task automatic send_op(input int op, output int transferred);
    pending_ops.push_back(op);
    transferred = NONE;
    for (int limit = 0; limit < 100 && transferred == NONE; limit++) begin
      tick();
      if (op_instance[op] != NONE && inst_state[op_instance[op]] == INST_TRANSFERRED)
        transferred = inst_transfer_cycle[op_instance[op]];
    end
    if (transferred == NONE)
      fail($sformatf("op %0d was never taken", op));
  endtask

  // Send a packet in the next cycle that takes it
  task automatic send_packet_now(logic [2:0] opcode, logic [3:0] address, logic [31:0] data);
    send_packet(opcode, address, data);
    wait_packets();
  endtask

  function automatic int ready_value();
    void'(make_remote(0, 0));
    return remote_pending[$];
  endfunction

  task automatic episode_profile();
    reset_profile();
    two_lane_chance = 0;
    lane1_chance = 0;
    beat_chance = 100;
  endtask

  task automatic test_workload();
    int hold;
    int window_start, survivors_start, window, figure;
    reset_profile();
    source_chance = 70;
    recent_chance = 70;
    recent_depth = 6;
    dest_chance = 80;
    same_beat_sources = 0;
    generate_ops = 1;

    // Fill the queue behind one late value and drain it, to use every entry
    for (int round = 0; round < 6; round++) begin
      $display("BENCH workload: fill %0d", round);
      hold = make_remote(50, 0);
      hold_producer = hold;
      generate_ops = 1;
      run(35);
      hold_producer = NONE;
      generate_ops = 0;
      drain();
    end
    generate_ops = 1;
    run(50);

    // Measure the steady state
    $display("BENCH workload: steady state");
    window_start = cycle;
    survivors_start = survivors_total;
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    report_gaps = 1;
    run(3000);
    report_gaps = 0;
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    window = cycle - window_start;
    figure = (survivors_total - survivors_start) * 1000 / window;
    $display("FIGURE issues_per_kcycle %0d", figure);
    if (figure < 2000)
      fail($sformatf("workload reached %0d issues per kcycle, goal 2000", figure));

    drain();
    check_all_survived();
  endtask

  task automatic test_chains();
    reset_profile();
    source_chance = 90;
    recent_chance = 80;
    recent_depth = 24;
    dest_chance = 80;
    load_chance = 15;
    new_remote_chance = 40;
    remote_source_chance = 25;
    remote_latency_max = 6;
    early_flag_chance = 50;
    generate_ops = 1;
    $display("BENCH chains: two lanes");
    run(2000);
    $display("BENCH chains: single lanes and gaps");
    two_lane_chance = 60;
    beat_chance = 85;
    empty_chance = 5;
    run(800);
    drain();
    check_all_survived();
    check_window();
  endtask

  // A consumer sent in each cycle of its producer's window while the producer's check fails
  task automatic test_inject_consumer();
    for (int copy = 0; copy < 2; copy++)
      for (int port = 0; port < 2; port++)
        for (int distance = 1; distance <= 10; distance++) begin
          int producer, consumer, bystander, follower, value;
          int sent, at;
          episode_profile();
          value = ready_value();
          run(3);
          inject(copy, port, 0);
          wait_packets();
          run(2);
          producer = make_op(port, value, NONE, 1, 0);
          send_op(producer, sent);
          bystander = make_op(1 - port, value, NONE, 1, 0);
          pending_ops.push_back(bystander);
          for (int d = 1; d < distance; d++)
            tick();
          consumer = make_op((distance % 2) ? port : 1 - port, op_result[producer], value, 1, 0);
          send_op(consumer, at);
          follower = make_op(port, op_result[consumer], NONE, 1, 0);
          pending_ops.push_back(follower);
          run(30);
          if (op_state[producer] != OP_SURVIVED || op_state[consumer] != OP_SURVIVED)
            fail($sformatf("episode copy %0d port %0d distance %0d did not finish", copy, port, distance));
          else if (op_survive_cycle[consumer] <= op_survive_cycle[producer])
            fail($sformatf("consumer issued in %0d, producer survived in %0d",
                           op_survive_cycle[consumer], op_survive_cycle[producer]));
        end
    $display("BENCH inject_consumer: %0d kills", kills_seen);
    if (kills_seen < 40)
      fail("fewer kills than injections");
    drain();
    check_all_survived();
  endtask

  task automatic fill_behind_missing_value();
    int missing = make_remote(0, 1);
    reset_profile();
    source_chance = 100;
    generate_ops = 1;
    hold_producer = missing;
    for (int limit = 0; limit < 100 && !(dispatch_ready === 1'b0 && held && !held_packet); limit++)
      tick();
    run(6);
    if (dispatch_ready !== 1'b0)
      fail("the queue did not fill");
  endtask

  // Record the first issue of an op's current instance
  task automatic note_issue(input int op, inout int issued);
    if (issued == NONE && op != NONE && op_instance[op] != NONE && inst_issue_cycle[op_instance[op]] != NONE)
      issued = inst_issue_cycle[op_instance[op]];
  endtask

  // TB-A: a flushed destination tag given to a new producer whose consumer
  // must then wait, although the old producer's grant was open at the flush
  task automatic flush_tag_reuse(bit kill, int offset);
    int load_value, waiting, granted, sent, grant_cycle, flush_cycle, appeared;
    int old_tag, consumer_issue, producer_issue, load_cycle;
    south_item_t item;
    string outcome = kill ? "killed" : "checked";
    $display("BENCH full_flush: TB-A flush tag reuse, %s grant, flush %0d cycles after it, hold %0d",
             outcome, offset, reuse_hold);
    episode_profile();
    flush_tag_hold = reuse_hold;
    two_lane_chance = 100;
    load_value = allocate_producer(KIND_REMOTE, NONE);
    if (kill) begin
      inject(0, 0, 0);
      wait_packets();
      run(2);
    end

    // P waits on the load value, Q is granted with the flush close behind
    waiting = make_op(0, load_value, NONE, 1, 0);
    send_op(waiting, sent);
    granted = make_op(0, NONE, NONE, 1, 0);
    send_op(granted, sent);
    old_tag = producer_tag[op_result[granted]];
    grant_cycle = sent + 2;
    while (cycle < grant_cycle + offset - 1)
      tick();
    send_packet(OP_FLUSH, 4'($urandom), $urandom);
    tick();
    flush_cycle = last_flush_cycle;
    if (flush_cycle != grant_cycle + offset)
      fail($sformatf("TB-A setup: flush in cycle %0d, Q granted in %0d, offset %0d wanted",
                     flush_cycle, grant_cycle, offset));

    // P' takes Q's tag as soon as rename may give it out, Q' reads it
    claim_tag = old_tag;
    claim_source = load_value;
    claim_cycle = NONE;
    for (int limit = 0; limit < 80 && claim_cycle == NONE; limit++)
      tick();
    appeared = tag_last_appear[old_tag];
    if (claim_cycle == NONE) begin
      fail($sformatf("TB-A: tag %0d never came back to the free list", old_tag));
      claim_tag = NONE;
      flush_tag_hold = FLUSH_TAG_HOLD;
      drain();
      return;
    end
    flush_tag_hold = FLUSH_TAG_HOLD;
    if (kill && claim_cycle != flush_cycle + FLUSH_TAG_HOLD)
      fail($sformatf("TB-A: rename gave the flushed tag out in cycle %0d, the rule allows %0d",
                     claim_cycle, flush_cycle + FLUSH_TAG_HOLD));
    if (!kill && claim_cycle > grant_cycle + 5 && appeared != grant_cycle + 5)
      fail($sformatf("TB-A: Q's tag was last on a bus in cycle %0d, its broadcast was due in %0d",
                     appeared, grant_cycle + 5));

    // The load value comes back well after Q' is written
    consumer_issue = NONE;
    producer_issue = NONE;
    for (int limit = 0; limit < 12; limit++) begin
      tick();
      note_issue(claim_consumer, consumer_issue);
    end
    item.tag = producer_tag[load_value];
    item.due = cycle + 1;
    item.producer = load_value;
    load_queue.push_back(item);
    load_cycle = item.due;
    for (int limit = 0; limit < 40 && op_state[claim_consumer] != OP_SURVIVED; limit++) begin
      tick();
      note_issue(claim_consumer, consumer_issue);
      note_issue(claim_producer, producer_issue);
    end
    if (consumer_issue != NONE && producer_issue == NONE)
      fail($sformatf("TB-A: Q' issued in cycle %0d while P' waited for the load value of cycle %0d",
                     consumer_issue, load_cycle));
    else if (consumer_issue != NONE && consumer_issue <= producer_issue)
      fail($sformatf("TB-A: Q' issued in cycle %0d, not after P' in %0d", consumer_issue, producer_issue));
    else if (op_state[claim_producer] != OP_SURVIVED || op_state[claim_consumer] != OP_SURVIVED)
      fail("TB-A: P' and Q' did not both survive after the load value came back");
    else if (op_survive_cycle[claim_consumer] <= op_survive_cycle[claim_producer])
      fail($sformatf("TB-A: Q' survived in cycle %0d, P' in %0d",
                     op_survive_cycle[claim_consumer], op_survive_cycle[claim_producer]));
    if (inst_issue_cycle[op_instance[granted]] != grant_cycle + 3)
      fail($sformatf("TB-A setup: Q issued in cycle %0d, expected %0d",
                     inst_issue_cycle[op_instance[granted]], grant_cycle + 3));
    drain();
  endtask

  task automatic test_full_flush();
    // A flush replaces the refused micro-op beat
    $display("BENCH full_flush: flush replacing a refused beat");
    fill_behind_missing_value();
    send_packet(OP_FLUSH, 4'($urandom), $urandom);
    read_register(REG_COUNT);
    read_register(REG_EVENTS);
    wait_packets();
    hold_producer = NONE;
    run(60);

    // A packet behind a full queue with no beat held
    $display("BENCH full_flush: packets behind a full queue");
    fill_behind_missing_value();
    generate_ops = 0;
    replace_refused = 1;
    read_register(REG_THRESHOLD);
    read_register(REG_MASK_LOW);
    send_packet(OP_FLUSH, 4'($urandom), $urandom);
    read_register(REG_DECAY);
    wait_packets();
    hold_producer = NONE;
    reset_profile();
    generate_ops = 1;
    run(60);

    // Flushes in mid-traffic
    $display("BENCH full_flush: flushes under traffic");
    load_chance = 10;
    new_remote_chance = 20;
    remote_source_chance = 20;
    for (int i = 0; i < 12; i++) begin
      run(pick(5, 40));
      send_packet(OP_FLUSH, 4'($urandom), $urandom);
      if (i % 4 == 3)
        send_packet(OP_FLUSH, 4'($urandom), $urandom);
      if (i % 3 == 1)
        read_register(REG_COUNT);
      wait_packets();
    end
    run(40);
    drain();

    for (int kill = 0; kill <= 1; kill++)
      for (int offset = 0; offset <= 4; offset++)
        flush_tag_reuse(kill, offset);
  endtask

  task automatic test_stored();
    for (int copy = 0; copy < 2; copy++)
      for (int port = 0; port < 2; port++)
        for (int variant = 0; variant < 2; variant++) begin
          int rollbacks_before = rollbacks_seen;
          int kills_before = kills_seen;
          $display("BENCH stored: copy %0d port %0d variant %0d", copy, port, variant);
          reset_profile();
          dest_chance = 100;
          generate_ops = 1;
          restart_in_rollback_cycle = variant;
          restart_delay = 3 + variant;
          run(30);
          inject(copy, port, 1);
          for (int limit = 0; limit < 120 && rollbacks_seen == rollbacks_before; limit++)
            tick();
          if (rollbacks_seen == rollbacks_before || kills_seen == kills_before)
            fail("stored injection gave no kill and rollback");
          run(60);
          read_register(REG_EVENTS);
          read_register(REG_COUNT);
          wait_packets();
        end

    // A second write before the first fires replaces it
    $display("BENCH stored: replaced injection");
    drain();
    begin
      int value, first, second, sent;
      int kills_before, rollbacks_before;
      episode_profile();
      value = ready_value();
      run(3);
      inject(0, 0, 1);
      inject(0, 1, 0);
      wait_packets();
      run(2);
      kills_before = kills_seen;
      rollbacks_before = rollbacks_seen;
      first = make_op(0, value, NONE, 1, 0);
      send_op(first, sent);
      run(12);
      if (kills_seen != kills_before)
        fail("the replaced injection still fired on port 0");
      second = make_op(1, value, NONE, 1, 0);
      send_op(second, sent);
      run(20);
      if (kills_seen != kills_before + 1 || rollbacks_seen != rollbacks_before)
        fail("the replacing injection did not kill once on port 1");
    end
    drain();

    beat_before_rollback();
    drain();
    stored_primary();
    drain();
    stored_checker_entries();
    drain();
    rollback_count();
    drain();
    check_all_survived();
  endtask

  // TB-B: a beat transferred in K-1 is written on the rollback's edge and
  // must be dropped with the rest, then resent after the RESTART
  task automatic beat_before_rollback();
    int producer, sent, rollback_expected, rollbacks_before;
    int late [2];
    int late_instance [2];
    $display("BENCH stored: TB-B beat transferred in the cycle before a rollback");
    episode_profile();
    inject(1, 0, 1);
    wait_packets();
    run(4);
    rollbacks_before = rollbacks_seen;
    producer = make_op(0, NONE, NONE, 1, 0);
    send_op(producer, sent);
    rollback_expected = sent + 13;

    // Present a two-lane beat for transfer in K-1
    while (cycle < rollback_expected - 2)
      tick();
    two_lane_chance = 100;
    late[0] = make_op(0, NONE, NONE, 1, 0);
    late[1] = make_op(1, NONE, NONE, 1, 0);
    pending_ops.push_back(late[0]);
    pending_ops.push_back(late[1]);
    tick();
    two_lane_chance = 0;
    for (int l = 0; l < 2; l++)
      late_instance[l] = op_instance[late[l]];
    if (late_instance[0] == NONE || late_instance[1] == NONE ||
        inst_state[late_instance[0]] != INST_TRANSFERRED || inst_transfer_cycle[late_instance[0]] != rollback_expected - 1) begin
      fail($sformatf("TB-B setup: the late beat was not transferred in cycle %0d", rollback_expected - 1));
      return;
    end
    for (int limit = 0; limit < 20 && rollbacks_seen == rollbacks_before; limit++)
      tick();
    if (rollbacks_seen == rollbacks_before || rollback_cycle != rollback_expected)
      fail($sformatf("TB-B: rollback in cycle %0d, expected %0d from a grant in %0d",
                     rollbacks_seen == rollbacks_before ? NONE : rollback_cycle, rollback_expected, sent + 2));

    // The old instances stay silent, the resent ones issue after the RESTART
    for (int limit = 0; limit < 80 && !(op_state[late[0]] == OP_SURVIVED && op_state[late[1]] == OP_SURVIVED); limit++)
      tick();
    for (int l = 0; l < 2; l++) begin
      int again = op_instance[late[l]];
      if (inst_issue_cycle[late_instance[l]] != NONE)
        fail($sformatf("TB-B: lane %0d of the beat of cycle %0d issued in cycle %0d, after the rollback cleared it",
                       l, rollback_expected - 1, inst_issue_cycle[late_instance[l]]));
      if (op_state[late[l]] != OP_SURVIVED || again == late_instance[l])
        fail($sformatf("TB-B: lane %0d of the beat of cycle %0d was not resent and issued", l, rollback_expected - 1));
      else if (inst_transfer_cycle[again] <= last_restart_cycle)
        fail($sformatf("TB-B: lane %0d was resent in cycle %0d, before the RESTART of cycle %0d",
                       l, inst_transfer_cycle[again], last_restart_cycle));
    end
  endtask

  // TB-C: a stored injection into the primary issues bit 0 inverted twice,
  // kills at G+5 and rolls back at G+11
  task automatic stored_primary();
    int producer, sent, grant_cycle, inst;
    logic [7:0] wrong_tag;
    int issues [$];
    int kills [$];
    int rollbacks [$];
    $display("BENCH stored: TB-C stored injection into the primary");
    episode_profile();
    inject(0, 0, 1);
    wait_packets();
    run(2);
    producer = make_op(0, NONE, NONE, 1, 0);
    send_op(producer, sent);
    grant_cycle = sent + 2;
    wrong_tag = op_dest_tag[producer] ^ 8'd1;
    inst = op_instance[producer];
    while (cycle < grant_cycle + 14) begin
      tick();
      if (issue_valid[0] === 1'b1 && int'(issue_payload[31:8]) == inst) begin
        issues.push_back(cycle);
        if (issue_dest_tag[7:0] !== wrong_tag)
          fail($sformatf("TB-C: issue in cycle %0d carried destination tag %0d, expected %0d",
                         cycle, issue_dest_tag[7:0], wrong_tag));
      end
      if (rob_kill === 1'b1)
        kills.push_back(cycle);
      if (rob_rollback === 1'b1)
        rollbacks.push_back(cycle);
    end
    if (issues.size() != 2 || issues[0] != grant_cycle + 3 || issues[1] != grant_cycle + 9)
      fail($sformatf("TB-C: P issued %0d times (%p), expected in cycles %0d and %0d",
                     issues.size(), issues, grant_cycle + 3, grant_cycle + 9));
    if (kills.size() != 1 || kills[0] != grant_cycle + 5)
      fail($sformatf("TB-C: rob_kill in cycles %p, expected %0d", kills, grant_cycle + 5));
    if (rollbacks.size() != 1 || rollbacks[0] != grant_cycle + 11)
      fail($sformatf("TB-C: rob_rollback in cycles %p, expected %0d", rollbacks, grant_cycle + 11));
    for (int limit = 0; limit < 40 && op_state[producer] != OP_SURVIVED; limit++)
      tick();
    if (op_state[producer] != OP_SURVIVED)
      fail("TB-C: P did not survive after the RESTART");
  endtask

  // One stored injection into the checker on the grant of one entry. The
  // mask leaves one free entry in each bank, so lane 0 of the beat goes to
  // entry row and lane 1 to entry row + 24.
  task automatic stored_checker_entry(int row, int bank, int port);
    int ops [2];
    int lane_port [2];
    int target, sent, kill_at, rollback_at, kill_index, rollback_index;
    int entry = row + bank * ENTRIES / 2;
    int kills_before = kills_seen;
    int rollbacks_before = rollbacks_seen;
    inject(1, port, 1);
    wait_packets();
    run(2);

    // Send the target on the injected port, its partner on the other
    for (int l = 0; l < 2; l++) begin
      lane_port[l] = (l == bank) ? port : 1 - port;
      ops[l] = make_op(lane_port[l], NONE, NONE, 1, 0);
    end
    pending_ops.push_back(ops[0]);
    send_op(ops[1], sent);
    if (sent == NONE || op_instance[ops[0]] == NONE ||
        inst_transfer_cycle[op_instance[ops[0]]] != sent) begin
      fail($sformatf("entry %0d setup: the two lanes were not transferred in one beat", entry));
      return;
    end
    target = op_instance[ops[bank]];

    // Kill in G+5 and rollback in G+11, both naming the target
    kill_at = NONE;
    rollback_at = NONE;
    kill_index = NONE;
    rollback_index = NONE;
    while (cycle < sent + 16) begin
      tick();
      if (rob_kill === 1'b1 && kill_at == NONE) begin
        kill_at = cycle;
        kill_index = int'(rob_index);
      end
      if (rob_rollback === 1'b1 && rollback_at == NONE) begin
        rollback_at = cycle;
        rollback_index = int'(rob_index);
      end
    end
    if (kills_seen != kills_before + 1 || kill_at != sent + 7)
      fail($sformatf("checker entry %0d port %0d: %0d kills, first in cycle %0d, expected one in %0d",
                     entry, port, kills_seen - kills_before, kill_at, sent + 7));
    else if (kill_index != target % 128)
      fail($sformatf("checker entry %0d: rob_index %0d at the kill, expected %0d", entry, kill_index, target % 128));
    if (rollbacks_seen != rollbacks_before + 1 || rollback_at != sent + 13)
      fail($sformatf("checker entry %0d port %0d: %0d rollbacks, first in cycle %0d, expected one in %0d",
                     entry, port, rollbacks_seen - rollbacks_before, rollback_at, sent + 13));
    else if (rollback_index != target % 128)
      fail($sformatf("checker entry %0d: rob_index %0d at the rollback, expected %0d", entry, rollback_index, target % 128));

    // Both micro-ops are resent after the RESTART and survive
    for (int limit = 0; limit < 60 && !(op_state[ops[0]] == OP_SURVIVED && op_state[ops[1]] == OP_SURVIVED); limit++)
      tick();
    for (int l = 0; l < 2; l++)
      if (op_state[ops[l]] != OP_SURVIVED)
        fail($sformatf("checker entry %0d: lane %0d did not survive after the rollback", entry, l));
      else if (inst_transfer_cycle[op_instance[ops[l]]] <= last_restart_cycle ||
               last_restart_cycle < rollback_at)
        fail($sformatf("checker entry %0d: lane %0d was resent in cycle %0d, before the RESTART",
                       entry, l, inst_transfer_cycle[op_instance[ops[l]]]));
    run(6);
  endtask

  // Stored injections into the checker with every entry as the target
  task automatic stored_checker_entries();
    logic [ENTRIES-1:0] mask;
    episode_profile();
    two_lane_chance = 100;
    for (int row = 0; row < ENTRIES / 2; row++) begin
      $display("BENCH stored: checker injections on entries %0d and %0d", row, row + ENTRIES / 2);
      mask = '1;
      mask[row] = 1'b0;
      mask[row + ENTRIES / 2] = 1'b0;
      write_register(REG_MASK_LOW, mask[31:0]);
      write_register(REG_MASK_HIGH, 32'(mask[ENTRIES-1:32]));
      wait_packets();
      run(4);
      for (int bank = 0; bank < 2; bank++)
        stored_checker_entry(row, bank, (row + bank) % 2);
    end
    write_register(REG_MASK_LOW, 32'd0);
    write_register(REG_MASK_HIGH, 32'd0);
    wait_packets();
  endtask

  // Enough stored injections in a row that the rollback count of EVENTS
  // passes 2047. One pair of micro-ops, one per port, is rolled back and
  // resent each time, and the next INJECT goes out in the cycle after the
  // rollback, so that it arms after the failing reissue but before the resend.
  task automatic rollback_count();
    int goal = 2100;
    int ops [2];
    int sent, limit;
    logic [31:0] events;
    $display("BENCH stored: %0d rollbacks in a row", goal - rollbacks_seen);
    episode_profile();
    two_lane_chance = 100;
    watchdog_cycles = cycle + 20 * goal;
    inject(1, 0, 1);
    wait_packets();
    run(2);
    ops[0] = make_op(0, NONE, NONE, 1, 0);
    ops[1] = make_op(1, NONE, NONE, 1, 0);
    pending_ops.push_back(ops[0]);
    send_op(ops[1], sent);
    for (int i = 1; rollbacks_seen < goal; i++) begin
      int previous = rollbacks_seen;
      for (limit = 0; limit < 40 && rollbacks_seen == previous; limit++)
        tick();
      if (rollbacks_seen == previous) begin
        fail($sformatf("stored injection %0d of the rollback count gave no rollback", i));
        return;
      end
      if (rollbacks_seen % 256 == 0)
        $display("BENCH stored: %0d rollbacks in cycle %0d", rollbacks_seen, cycle);
      if (rollbacks_seen < goal)
        inject(i % 2, (i / 2) % 2, 1);
    end

    // The pair survives, then EVENTS holds every kill and rollback
    for (limit = 0; limit < 60 && !(op_state[ops[0]] == OP_SURVIVED && op_state[ops[1]] == OP_SURVIVED); limit++)
      tick();
    if (op_state[ops[0]] != OP_SURVIVED || op_state[ops[1]] != OP_SURVIVED)
      fail("the pair did not survive after the last rollback");
    read_register(REG_EVENTS);
    wait_packets();
    for (limit = 0; limit < 4 && dispatch_status_valid !== 1'b1; limit++)
      tick();
    events = dispatch_status_data;
    $display("BENCH stored: EVENTS reads %0d rollbacks and %0d kills", events[31:16], events[15:0]);
    if (dispatch_status_valid !== 1'b1)
      fail("no status response to the READ of EVENTS");
    else if (events[31:16] != 16'(rollbacks_seen) || events[15:0] != 16'(kills_seen))
      fail($sformatf("EVENTS reads %0d rollbacks and %0d kills, %0d and %0d were shown",
                     events[31:16], events[15:0], rollbacks_seen, kills_seen));
  endtask

  task automatic test_mask();
    reset_profile();
    source_chance = 60;
    dest_chance = 80;
    generate_ops = 1;
    run(60);

    // One whole bank masked under traffic, against occupied entries
    $display("BENCH mask: bank 0 masked");
    write_register(REG_MASK_LOW, 32'h00ff_ffff);
    run(400);
    read_register(REG_MASK_LOW);
    $display("BENCH mask: bank 1 masked");
    write_register(REG_MASK_LOW, 32'hff00_0000);
    write_register(REG_MASK_HIGH, 32'hffff_ffff);
    run(400);
    read_register(REG_MASK_HIGH);

    // Random masks with single lanes
    $display("BENCH mask: random masks");
    two_lane_chance = 50;
    for (int i = 0; i < 4; i++) begin
      write_register(REG_MASK_LOW, $urandom & $urandom);
      write_register(REG_MASK_HIGH, $urandom & $urandom);
      run(200);
    end

    // One free entry in each bank, then one bank with two
    write_register(REG_MASK_LOW, 32'hfeff_fffe);
    write_register(REG_MASK_HIGH, 32'hffff_ffff);
    run(150);
    write_register(REG_MASK_LOW, 32'hfeff_fffc);
    run(150);
    write_register(REG_MASK_LOW, 32'hffff_ffff);
    write_register(REG_MASK_HIGH, 32'hffff_fffc);
    run(150);

    // Every entry masked: only packets get through
    $display("BENCH mask: every entry masked");
    write_register(REG_MASK_LOW, 32'hffff_ffff);
    write_register(REG_MASK_HIGH, 32'hffff_ffff);
    run(60);
    if (dispatch_ready !== 1'b0)
      fail("micro-ops are accepted with every entry masked");
    read_register(REG_MASK_LOW);
    write_register(REG_MASK_LOW, 32'd0);
    write_register(REG_MASK_HIGH, 32'd0);
    read_register(REG_MASK_HIGH);
    run(200);
    drain();
    check_all_survived();
  endtask

  task automatic test_resets();
    reset_profile();
    dest_chance = 100;
    load_chance = 10;
    load_only_port = 1;
    plain_port = 0;
    generate_ops = 1;
    run(150);

    // rst_n alone in mid-traffic, one cycle and three
    $display("BENCH resets: rst_n for one cycle");
    core_reset(1);
    run(120);
    $display("BENCH resets: rst_n for three cycles");
    core_reset(3);
    run(120);

    // fault_rst_n alone in mid-traffic
    $display("BENCH resets: fault_rst_n alone");
    fault_rst_request = 1'b0;
    run(15);
    fault_rst_request = 1'b1;
    run(60);

    // Raise the fault, then reset the report while it is raised
    $display("BENCH resets: fault_rst_n while the fault is raised");
    write_register(REG_THRESHOLD, 32'd0);
    inject(0, 0, 0);
    wait_quiet();
    run(40);
    read_register(REG_FAULT);
    if (model.fault_flag !== 1'b1)
      fail("the fault was not raised");
    fault_rst_request = 1'b0;
    run(20);
    fault_rst_request = 1'b1;
    run(60);

    // rst_n alone while the fault is raised
    $display("BENCH resets: rst_n while the fault is raised");
    core_reset(2);
    run(60);
    read_register(REG_FAULT);
    write_register(REG_THRESHOLD, 32'd0);
    run(20);
    inject(1, 0, 0);
    wait_quiet();
    run(60);
    read_register(REG_FAULT);
    write_register(REG_FAULT, 32'd1);
    run(60);

    // Both resets together, then traffic at once
    fault_rst_request = 1'b0;
    core_reset(2);
    run(10);
    fault_rst_request = 1'b1;
    run(100);
    drain();

    // A wakeup in the cycle in which rst_n returns, for the first beat after
    // the reset, which the block takes two cycles later
    $display("BENCH resets: wakeup in the last cycle of reset");
    for (int length = 1; length <= 3; length += 2) begin
      int value, consumer, sent;
      episode_profile();
      early_flag_chance = 0;
      value = make_remote(length + 1, 0);
      rst_request = 1'b0;
      run(length);
      consumer = make_op(0, value, NONE, 1, 0);
      rst_request = 1'b1;
      send_op(consumer, sent);
      if (producer_appear[value] != sent - 2)
        fail($sformatf("setup: tag came in cycle %0d, consumer sent in %0d", producer_appear[value], sent));
      run(30);
      if (op_state[consumer] != OP_SURVIVED) begin
        fail($sformatf("consumer sent in the first ready cycle after a %0d-cycle reset missed the wakeup of cycle %0d",
                       length, producer_appear[value]));
        send_packet_now(OP_FLUSH, 4'd0, 32'd0);
        last_progress = cycle;
      end
      drain();
    end
  endtask

  // Flushes at offsets from the grant of an injected or an ordinary producer
  task automatic test_flush_offsets();
    for (int injected = 1; injected >= 0; injected--)
      for (int offset = -5; offset <= 5; offset++) begin
        int producer, consumer, other, value, sent, copy, port;
        // A flush two cycles before the grant would need both in one cycle
        if (offset == -2)
          continue;
        copy = (offset + 5) % 2;
        port = ((offset + 5) / 2) % 2;
        episode_profile();
        value = ready_value();
        run(3);
        if (injected) begin
          inject(copy, port, 0);
          wait_packets();
        end
        run(2);
        if (offset < -2) begin
          send_packet(OP_FLUSH, 4'($urandom), $urandom);
          tick();
          for (int d = 0; d < -offset - 3; d++)
            tick();
          producer = make_op(port, value, NONE, 1, 0);
          send_op(producer, sent);
        end else begin
          producer = make_op(port, value, NONE, 1, 0);
          send_op(producer, sent);
          other = make_op(1 - port, value, NONE, 1, 0);
          pending_ops.push_back(other);
          consumer = make_op(port, op_result[producer], NONE, 1, 0);
          pending_ops.push_back(consumer);
          for (int d = 0; d < offset + 1; d++)
            tick();
          send_packet(OP_FLUSH, 4'($urandom), $urandom);
          tick();
        end
        if (last_flush_cycle - (sent + 2) != offset)
          fail($sformatf("setup: flush in cycle %0d, producer sent in %0d, offset %0d wanted",
                         last_flush_cycle, sent, offset));
        run(20);
        generate_ops = 1;
        dest_chance = 100;
        run(10);
        generate_ops = 0;
        wait_quiet();
        drain();
      end

    // Two flushes in successive cycles with checks open
    $display("BENCH flush_offsets: back-to-back flushes");
    reset_profile();
    dest_chance = 100;
    generate_ops = 1;
    for (int i = 0; i < 6; i++) begin
      run(pick(8, 20));
      if (i % 2 == 0)
        inject(i % 4 / 2, 0, 0);
      run(pick(0, 6));
      send_packet(OP_FLUSH, 4'($urandom), $urandom);
      send_packet(OP_FLUSH, 4'($urandom), $urandom);
      wait_packets();
    end

    // Flush around a rollback, found from the failing reissue on issue_
    $display("BENCH flush_offsets: flush around a rollback");
    for (int offset = -1; offset <= 1; offset++) begin
      int rollbacks_before = rollbacks_seen;
      int corrupt_before;
      run(20);
      corrupt_before = corrupt_issues;
      inject(0, 1, 1);
      for (int limit = 0; limit < 100 && corrupt_issues < corrupt_before + 2; limit++)
        tick();
      for (int d = -1; d < offset; d++)
        tick();
      send_packet(OP_FLUSH, 4'($urandom), $urandom);
      for (int limit = 0; limit < 100 && rollbacks_seen == rollbacks_before; limit++)
        tick();
      wait_packets();
      if (rollbacks_seen == rollbacks_before)
        fail("no rollback around the flush");
      else if (last_flush_cycle - rollback_cycle != offset)
        fail($sformatf("setup: flush in cycle %0d, rollback in %0d", last_flush_cycle, rollback_cycle));
      run(40);
    end
    drain();
  endtask

  task automatic count_to_zero();
    write_register(REG_DECAY, 32'd1);
    run(300);
    write_register(REG_DECAY, 32'd0);
    read_register(REG_COUNT);
    wait_packets();
  endtask

  task automatic inject_and_wait(int copy, int port);
    inject(copy, port, 0);
    wait_quiet(100);
  endtask

  task automatic test_fault();
    reset_profile();
    dest_chance = 100;
    beat_chance = 80;
    generate_ops = 1;
    run(40);

    // Threshold 0: the first divergence raises the fault
    $display("BENCH fault: threshold 0");
    write_register(REG_DECAY, 32'd0);
    write_register(REG_THRESHOLD, 32'd0);
    read_register(REG_THRESHOLD);
    inject_and_wait(0, 0);
    read_register(REG_FAULT);
    read_register(REG_COUNT);

    // A clear within 24 cycles of the rise waits for the level
    for (int limit = 0; limit < 100 && model.fault_flag !== 1'b1; limit++)
      tick();
    write_register(REG_FAULT, 32'd1);
    for (int i = 0; i < 8; i++) begin
      read_register(REG_FAULT);
      run(4);
    end
    run(20);

    // A clear followed at once by a new fault
    $display("BENCH fault: clear then a new fault");
    inject_and_wait(1, 1);
    for (int limit = 0; limit < 100 && model.fault_flag !== 1'b1; limit++)
      tick();
    run(30);
    write_register(REG_FAULT, 32'd1);
    inject(0, 1, 0);
    for (int i = 0; i < 16; i++) begin
      read_register(REG_FAULT);
      run(3);
    end
    run(40);

    // A new fault while a clear is held keeps the flag
    write_register(REG_FAULT, 32'd1);
    wait_packets();
    run(40);
    inject_and_wait(0, 0);
    for (int limit = 0; limit < 100 && model.fault_flag !== 1'b1; limit++)
      tick();
    run(3);
    write_register(REG_FAULT, 32'd1);
    inject(1, 0, 0);
    for (int i = 0; i < 12; i++) begin
      read_register(REG_FAULT);
      run(4);
    end
    write_register(REG_FAULT, 32'd1);
    run(60);

    // Threshold 3: the fourth divergence raises the fault
    $display("BENCH fault: threshold 3");
    count_to_zero();
    write_register(REG_THRESHOLD, 32'd3);
    write_register(REG_FAULT, 32'd1);
    run(40);
    for (int i = 0; i < 4; i++) begin
      inject_and_wait(i % 2, (i / 2) % 2);
      read_register(REG_COUNT);
      read_register(REG_FAULT);
      wait_packets();
    end
    write_register(REG_FAULT, 32'd1);
    run(40);

    // Threshold 255: the count saturates and no fault rises
    $display("BENCH fault: threshold 255 and saturation");
    write_register(REG_THRESHOLD, 32'd255);
    for (int i = 0; i < 262; i++) begin
      inject(i % 2, (i / 2) % 2, 0);
      wait_packets();
      for (int limit = 0; limit < 60 && !injection_idle(); limit++)
        tick();
      if (i % 64 == 0)
        read_register(REG_COUNT);
    end
    wait_quiet();
    read_register(REG_COUNT);
    read_register(REG_FAULT);
    read_register(REG_EVENTS);
    wait_packets();

    // Decay from the top of the count, with divergences between
    $display("BENCH fault: decay");
    write_register(REG_DECAY, 32'd7);
    for (int i = 0; i < 20; i++) begin
      inject_and_wait(i % 2, 0);
      read_register(REG_COUNT);
    end
    write_register(REG_DECAY, 32'd2);
    run(400);
    read_register(REG_COUNT);
    run(20);
    read_register(REG_COUNT);
    write_register(REG_DECAY, 32'd1024);
    read_register(REG_DECAY);
    wait_packets();
    drain();
  endtask

  task automatic test_south_kill();
    reset_profile();
    source_chance = 80;
    recent_chance = 70;
    recent_depth = 12;
    dest_chance = 85;
    load_chance = 30;
    load_only_port = 1;
    plain_port = 0;
    load_latency_max = 2;
    echo_chance = 70;
    new_remote_chance = 20;
    remote_source_chance = 15;
    generate_ops = 1;
    for (int i = 0; i < 120; i++) begin
      run(pick(6, 20));
      if (injection_idle())
        inject(pick(0, 1), 0, 0);
    end
    drain();
    check_all_survived();
    $display("BENCH south_kill: %0d load wakeups within two cycles of a kill", load_kill_races);
    if (load_kill_races < 10)
      fail("too few load wakeups near kills");
  endtask

  task automatic random_profile();
    reset_profile();
    beat_chance = pick(60, 100);
    two_lane_chance = pick(40, 100);
    empty_chance = pick(0, 5);
    balanced_ports = pick(0, 1);
    source_chance = pick(30, 95);
    recent_chance = pick(30, 90);
    recent_depth = pick(2, 24);
    dest_chance = pick(60, 100);
    load_chance = pick(0, 30);
    load_only_port = 1;
    plain_port = 0;
    new_remote_chance = pick(0, 40);
    remote_source_chance = pick(0, 30);
    early_flag_chance = pick(0, 100);
    echo_chance = pick(0, 50);
    generate_ops = 1;
  endtask

  // Wake a whole queue at once, after allocation has left entry order and
  // age order apart, so that select has to order many requesters per port
  task automatic test_age();
    for (int round = 0; round < 8; round++) begin
      int value;
      $display("BENCH age: round %0d", round);
      reset_profile();
      source_chance = 0;
      generate_ops = 1;
      run(pick(3, 24));
      generate_ops = 0;
      run(pick(0, 6));
      value = make_remote(70, 0);
      source_chance = 100;
      hold_producer = value;
      generate_ops = 1;
      run(50);
      generate_ops = 0;
      hold_producer = NONE;
      run(80);
      drain();
    end
  endtask

  task automatic test_random();
    for (int round = 0; round < 3; round++) begin
      $display("BENCH random: round %0d", round);
      void'($urandom(seed * 7 + round));
      random_profile();
      for (int i = 0; i < 2200; i++) begin
        int event_draw = pick(0, 999);
        tick();
        if (event_draw < 12 && injection_idle())
          inject(pick(0, 1), 0, chance(20));
        else if (event_draw < 15)
          send_packet(OP_FLUSH, 4'($urandom), $urandom);
        else if (event_draw < 20)
          read_register(4'(pick(0, 8)));
        else if (event_draw < 22)
          write_register(REG_THRESHOLD, pick(0, 12));
        else if (event_draw < 24)
          write_register(REG_DECAY, chance(30) ? 0 : pick(60, 3000));
        else if (event_draw < 26) begin
          write_register(REG_MASK_LOW, $urandom & $urandom & $urandom);
          write_register(REG_MASK_HIGH, $urandom & $urandom & $urandom);
        end else if (event_draw < 27 && injection_idle() && cycle - last_injection > 40)
          write_register(REG_FAULT, 32'd1);
        else if (event_draw < 28 && i % 500 > 100)
          core_reset(pick(1, 3));
        else if (event_draw < 29) begin
          fault_rst_request = 1'b0;
          run(pick(5, 15));
          fault_rst_request = 1'b1;
        end else if (event_draw < 35)
          random_profile();
      end
      write_register(REG_MASK_LOW, 32'd0);
      write_register(REG_MASK_HIGH, 32'd0);
      drain(1000);
    end
    check_all_survived();
  endtask
