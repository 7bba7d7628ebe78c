  // TAG INDEXES, SPREAD OVER BOTH MACROS OF A BANK (0 to 7 are kept for named cases)
  bit tag_used [4][int];

  function automatic int fresh(int bank);
    int index;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      index = random.range(8, TAGS_PER_BANK - 1);
      if (!tag_used[bank].exists(index)) begin
        tag_used[bank][index] = 1;
        return index;
      end
    end
    fail($sformatf("no free tag left in bank %0d", bank));
    return 8;
  endfunction

  // MALFORMED STREAMS
  function automatic frame garbage(int length);
    frame f;
    bit [31:0] word;
    f = new();
    f.id = next_id++;
    for (int i = 0; i < length; i++) begin
      word = random.next();
      f.push(word);
      f.eof[i] = random.chance(30);
    end
    return f;
  endfunction

  function automatic frame runt(int length);
    frame f;
    f = garbage(length);
    foreach (f.eof[i])
      f.eof[i] = 1'b0;
    f.sof[0] = 1'b1;
    f.eof[length - 1] = 1'b1;
    return f;
  endfunction

  function automatic void truncate(frame f, int length);
    while (f.words.size() > length) begin
      void'(f.words.pop_back());
      void'(f.sof.pop_back());
      void'(f.eof.pop_back());
    end
    f.eof[length - 1] = 1'b0;
  endfunction

  function automatic void corrupt(frame f);
    int place;
    place = random.below(f.words.size());
    f.words[place] ^= 32'h1 << random.below(32);
  endfunction

  // RANDOM MIX OF GOOD AND BAD TRAFFIC, EACH COMMAND ON ONE LANE
  task automatic random_traffic(int commands_per_lane, int error_percent);
    command cmds [$];
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < commands_per_lane; k++) begin
        command c;
        int bank;
        int code;
        int size;
        int frames;
        int slots [$];
        bank = random.below(4);
        code = random.below(5);
        size = 64 << code;
        frames = random.range(1, (code == 4) ? 3 : 6);
        c = new_command(bank, fresh(bank), code, (frames - 1) * size + random.range(1, size), random_base(random.chance(20)));
        void'(load(c));
        cmds.push_back(c);
        for (int q = 0; q < frames; q++)
          slots.push_back(q);
        shuffle(slots);
        foreach (slots[q]) begin
          int length;
          frame f;
          length = (slots[q] == frames - 1) ? c.expected - (frames - 1) * size : size;
          if (slots[q] != frames - 1 && random.chance(5))
            length = random.range(1, size - 1);
          if (random.chance(error_percent))
            case (random.below(9))
              0: begin
                f = data_frame(c, longint'(slots[q]) * size, length);
                corrupt(f);
                send(lane, f);
              end
              1: send(lane, data_frame(c, longint'(frames) * size, size));
              2: if (random.chance(25))
                send(lane, data_frame(c, longint'(slots[q]) * size + 4 * random.range(1, size / 4 - 1), 4));
              3: send(lane, raw_data_frame(16'(fresh(bank) * 4 + bank), 0, random.range(1, 64)));
              4: send(lane, nd_frame(TYPE_XFER_RDY, 12));
              5: begin
                f = nd_frame(TYPE_RESPONSE, random.range(0, 100));
                truncate(f, random.range(2, f.words.size() - 1));
                send(lane, f);
              end
              6: send(lane, runt(random.range(1, 6)));
              7: send(lane, garbage(random.range(1, 8)));
              default: send(lane, nd_frame(8'(random.range(2, 255)), random.range(0, 300)));
            endcase
          send(lane, data_frame(c, longint'(slots[q]) * size, length));
          if (random.chance(error_percent / 2))
            send(lane, data_frame(c, longint'(slots[q]) * size, length));
        end
        if (random.chance(error_percent)) begin
          command idle;
          idle = new_command(random.below(4), 0, random.below(8), random.range(0, 70000), random_base(0));
          idle.tag = 16'(fresh(int'(idle.tag[1:0])) * 4 + int'(idle.tag[1:0]));
          if (random.chance(50))
            void'(retire(idle.tag));
          else
            void'(ctx_push(idle.tag, idle.load_data(4'(random.below(3))), null));
        end
      end
    settle();

    // commands left short are ended by RETIRE
    foreach (cmds[q])
      if (cmds[q].valid)
        void'(retire(cmds[q].tag));
    settle();
  endtask

  // WORKLOAD AT FULL RATE ON FOUR LANES
  task automatic part_workload();
    int frames_per_lane;
    longint start;
    int first;
    int count;
    real frame_cycles;
    ctx_item loads [$];

    frames_per_lane = 100;
    void'($value$plusargs("frames=%d", frames_per_lane));
    set_lane_rate(3);
    b_min = 2;
    b_max = 24;
    start = cycle + 700;

    // commands of one to eight 1,024-byte frames, in random slot order, a lane each
    for (int lane = 0; lane < 4; lane++) begin
      int sent;
      longint lane_start;
      sent = 0;
      lane_start = start + (longint'(lane) * 263 * 5) / 12;
      while (sent < frames_per_lane) begin
        int n;
        int bank;
        int slots [$];
        int place;
        command c;
        ctx_item item;
        n = random.range(1, 8);
        if (n > frames_per_lane - sent)
          n = frames_per_lane - sent;
        bank = random.below(4);
        c = new_command(bank, fresh(bank), 4, n * 1024, random_base(random.chance(25)));
        item = new();
        item.tag = c.tag;
        item.data = c.load_data(OP_LOAD, 25'(random.next()));
        item.cmd = c;
        item.not_before = lane_start + longint'(sent) * 439 - 450;
        place = loads.size();
        while (place > 0 && loads[place - 1].not_before > item.not_before)
          place--;
        loads.insert(place, item);
        for (int s = 0; s < n; s++)
          slots.push_back(s);
        shuffle(slots);
        foreach (slots[k]) begin
          send(lane, data_frame(c, longint'(slots[k]) * 1024, 1024), (sent == 0) ? lane_start : 0);
          sent++;
        end
      end
    end
    foreach (loads[i])
      ctx_queue.push_back(loads[i]);
    first = model.deliveries.size();

    wait_cycles(frames_per_lane * 219);
    check_counters_running("halfway through the workload");
    check_latency(0);
    wait_quiet("the workload", frames_per_lane * 600);

    // A frame counts as delivered at the W handshake of the last beat of its last burst. The figure is the
    // time from the eighth delivery to the last, divided by the frames delivered in that time.
    count = model.deliveries.size() - first;
    if (count != 4 * frames_per_lane) begin
      fail($sformatf("%0d full frames delivered, expected %0d", count, 4 * frames_per_lane));
      return;
    end
    frame_cycles = real'(model.deliveries[first + count - 1] - model.deliveries[first + WARMUP_FRAMES - 1])
                   / real'(count - WARMUP_FRAMES);
    $display("workload: %0d frames from cycle %0d to %0d", count, model.deliveries[first], model.deliveries[first + count - 1]);
    $display("FIGURE frame_cycles %0.2f", frame_cycles);
  endtask

  // 512-BYTE AND NON-DATA FRAMES AT THE SPECIFIED RATE
  task automatic part_workload_mix();
    set_lane_rate(3);
    b_min = 2;
    b_max = 24;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 4; k++) begin
        command c;
        int bank;
        int frames;
        int slots [$];
        bank = random.below(4);
        frames = random.range(2, 8);
        c = new_command(bank, fresh(bank), 3, frames * 512 - ((k == 3) ? random.range(1, 300) : 0), random_base(0));
        void'(load(c));
        for (int q = 0; q < frames; q++)
          slots.push_back(q);
        shuffle(slots);
        foreach (slots[q]) begin
          send(lane, data_frame(c, longint'(slots[q]) * 512, (slots[q] == frames - 1) ? c.expected - (frames - 1) * 512 : 512));
          if (random.chance(40))
            send(lane, nd_frame(random.chance(50) ? TYPE_XFER_RDY : TYPE_RESPONSE, random.chance(50) ? 12 : random.range(0, 1024)));
        end
      end
    wait_quiet("the 512-byte and non-data frames", 100000);
  endtask

  // EVERY FRAME ON ONE BANK
  task automatic part_bank_rate();
    command cmds [4][$];
    longint start;
    int mark;
    int count;
    int limit;
    real bank_cycles;
    bit stalled;

    // Four lanes at full speed, a quarter frame apart, offer a frame every 65.75 cycles, so the bank sets the pace.
    // The figure is measured from deliveries as in the workload. Starting behind a stalled port would not do,
    // since the write port then drains the two staged frames faster than the bank takes new ones.
    set_lane_rate(5);
    b_min = 1;
    b_max = 6;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 4; k++) begin
        command c;
        c = new_command(2, fresh(2), 4, 4096, random_base(1));
        void'(load(c));
        cmds[lane].push_back(c);
      end
    for (int lane = 0; lane < 4; lane++)
      foreach (cmds[lane][k])
        wait_loaded(cmds[lane][k]);
    start = cycle + 10;
    for (int lane = 0; lane < 4; lane++)
      foreach (cmds[lane][k]) begin
        int slots [$];
        for (int s = 0; s < 4; s++)
          slots.push_back(s);
        shuffle(slots);
        foreach (slots[j])
          send(lane, data_frame(cmds[lane][k], longint'(slots[j]) * 1024, 1024), (k == 0 && j == 0) ? start + (lane * 263) / 4 : 0);
      end
    mark = model.deliveries.size();
    wait_quiet("the bank throughput phase");
    count = model.deliveries.size() - mark;
    if (count != 64) begin
      fail($sformatf("%0d frames delivered on bank 2, expected 64", count));
      return;
    end
    bank_cycles = real'(model.deliveries[mark + count - 1] - model.deliveries[mark + WARMUP_FRAMES - 1])
                  / real'(count - WARMUP_FRAMES);
    if (verbose)
      for (int q = mark + 1; q < mark + count; q++)
        $display("bank delivery %0d at %0d, %0d after the one before, tag %h lane %0d", q - mark, model.deliveries[q],
                 model.deliveries[q] - model.deliveries[q - 1], model.delivered[q].cmd.tag, model.delivered[q].lane);
    $display("FIGURE bank_frame_cycles %0.2f", bank_cycles);
  endtask

  task automatic part_bank_stall_drain();
    command cmds [4][$];
    longint start;
    int mark;
    int count;
    int limit;
    real bank_cycles;
    bit stalled;
    cpl_percent = 30;

    // drain: every lane backs up behind a stalled port, then the bank empties them
    for (int lane = 0; lane < 4; lane++) begin
      cmds[lane].delete();
      for (int k = 0; k < 2; k++) begin
        command c;
        c = new_command(2, fresh(2), 4, 4096, random_base(0));
        void'(load(c));
        cmds[lane].push_back(c);
      end
    end
    for (int lane = 0; lane < 4; lane++)
      foreach (cmds[lane][k])
        wait_loaded(cmds[lane][k]);
    w_block = 1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_low_longest[lane] = 0;
      foreach (cmds[lane][k])
        for (int s = 0; s < 4; s++)
          send(lane, data_frame(cmds[lane][k], longint'(3 - s) * 1024, 1024));
    end
    limit = 4000;
    stalled = 0;
    while (!stalled && limit > 0) begin
      stalled = 1;
      for (int lane = 0; lane < 4; lane++)
        if (lane_low_longest[lane] < 64)
          stalled = 0;
      wait_for("every lane to back up behind the stalled bank", limit);
    end
    w_block = 0;
    wait_quiet("the bank drain after a stall");

    cpl_percent = 100;
  endtask

  task automatic part_bank_loads();
    command cmds [4][$];
    longint start;
    int mark;
    int count;
    int limit;
    real bank_cycles;
    bit stalled;

    // grants with a context load waiting in every gap
    for (int lane = 0; lane < 4; lane++) begin
      cmds[lane].delete();
      for (int k = 0; k < 2; k++) begin
        command c;
        c = new_command(2, fresh(2), 4, 3072, random_base(0));
        void'(load(c));
        cmds[lane].push_back(c);
      end
    end
    for (int lane = 0; lane < 4; lane++)
      foreach (cmds[lane][k])
        wait_loaded(cmds[lane][k]);
    for (int lane = 0; lane < 4; lane++)
      foreach (cmds[lane][k])
        for (int s = 0; s < 3; s++)
          send(lane, data_frame(cmds[lane][k], longint'(s) * 1024, 1024));
    for (int k = 0; k < 40; k++) begin
      command idle;
      idle = new_command(2, fresh(2), random.below(5), 1024, random_base(0));
      case (k % 10)
        3: void'(ctx_push(idle.tag, idle.load_data(OP_LOAD) | (128'd6 << 96), null, cycle + 300));
        7: void'(retire(idle.tag, cycle + 300));
        default: void'(load(idle, cycle + 300));
      endcase
    end
    wait_quiet("the bank phase with queued context loads");
  endtask

  task automatic part_long_stalls();
    command cmds [4][$];
    longint start;
    int mark;
    int count;
    int limit;
    real bank_cycles;
    bit stalled;
    cpl_percent = 30;
    // bank drain with long write stalls in mid-burst
    set_lane_rate(0, 70);
    w_percent = 60;
    aw_percent = 80;
    b_min = 0;
    b_max = 40;
    for (int lane = 0; lane < 4; lane++) begin
      cmds[lane].delete();
      for (int k = 0; k < 3; k++) begin
        command c;
        int code;
        code = (k == 1) ? 3 : 4;
        c = new_command(1, fresh(1), code, 3 * (64 << code) - 100, random_base(0));
        void'(load(c));
        cmds[lane].push_back(c);
      end
    end
    for (int lane = 0; lane < 4; lane++)
      foreach (cmds[lane][k]) begin
        int size;
        wait_loaded(cmds[lane][k]);
        size = cmds[lane][k].frame_size();
        for (int s = 0; s < 3; s++)
          send(lane, data_frame(cmds[lane][k], longint'(s) * size, (s == 2) ? size - 100 : size));
      end
    for (int k = 0; k < 5 && !(lanes_idle() && model.writes_outstanding() == 0); k++) begin
      while (!burst_in_progress() && !(lanes_idle() && model.writes_outstanding() == 0))
        @(negedge clk);
      w_block = 1;
      wait_cycles(120 + 40 * k);
      w_block = 0;
      wait_cycles(200);
    end
    wait_quiet("the bank drain");
    cpl_percent = 100;
  endtask

  task automatic part_drain_restart();
    cpl_percent = 100;
    w_percent = 100;
    aw_percent = 100;
    set_lane_rate(5);
    start_traffic(6, 0, 1);
    wait_quiet("the full-rate traffic after the drain", 100000);
  endtask

  // SHORT SAME-TAG FRAMES BACK TO BACK
  task automatic part_same_tag();
    command c;
    int slots [$];
    set_lane_rate(5);
    b_min = 1;
    b_max = 10;

    // one tag, 64-byte frames spread over four lanes
    c = new_command(0, fresh(0), 0, 4096, random_base(0));
    void'(load(c));
    wait_loaded(c);
    for (int s = 0; s < 64; s++)
      slots.push_back(s);
    shuffle(slots);
    foreach (slots[k])
      send(k % 4, data_frame(c, longint'(slots[k]) * 64, 64));
    wait_finished(c);

    // the largest command, 64 frames of 1,024 bytes over four lanes
    c = new_command(3, fresh(3), 4, 65536, random_base(0));
    void'(load(c));
    wait_loaded(c);
    slots.delete();
    for (int s = 0; s < 64; s++)
      slots.push_back(s);
    shuffle(slots);
    foreach (slots[k])
      send(k % 4, data_frame(c, longint'(slots[k]) * 1024, 1024));
    wait_finished(c);

    // 128-byte frames and a short last frame
    c = new_command(1, fresh(1), 1, 20 * 128 + 40, random_base(0));
    void'(load(c));
    wait_loaded(c);
    slots.delete();
    for (int s = 0; s < 21; s++)
      slots.push_back(s);
    shuffle(slots);
    foreach (slots[k])
      send(random.below(4), data_frame(c, longint'(slots[k]) * 128, (slots[k] == 20) ? 40 : 128));
    wait_finished(c);

    // one lane: duplicates right behind their originals, and an overrun
    c = new_command(2, fresh(2), 0, 1000, random_base(0));
    void'(load(c));
    wait_loaded(c);
    send(0, data_frame(c, 0, 64));
    send(0, data_frame(c, 0, 64));
    send(0, data_frame(c, 64, 64));
    send(0, data_frame(c, 64, 64));
    send(0, data_frame(c, 960, 64));
    send(0, data_frame(c, 960, 40));
    for (int s = 2; s < 15; s++) begin
      send(0, data_frame(c, longint'(s) * 64, 64));
      if (s == 5 || s == 9)
        send(0, data_frame(c, longint'(s) * 64, 64));
    end
    wait_finished(c);
    settle(100);

    // tags 0 and 4 back to back behind a blocking frame, alone, with loads between, and with a reload of tag 0
    for (int variant = 0; variant < 3; variant++) begin
      command a;
      command b;
      command blocker;
      command other;
      command again;
      frame first;
      longint start;
      a = new_command(0, (variant == 0) ? 0 : fresh(0), 0, 80, random_base(0));
      b = new_command(0, (variant == 0) ? 1 : fresh(0), 0, 64, random_base(0));
      blocker = new_command(0, fresh(0), 4, 1024, random_base(0));
      void'(load(a));
      void'(load(b));
      void'(load(blocker));
      wait_loaded(a);
      wait_loaded(b);
      wait_loaded(blocker);
      first = data_frame(a, 0, 64);
      send(3, first);
      wait_written(first);
      wait_cycles(50);
      start = cycle + 2;
      send(0, data_frame(blocker, 0, 1024), start);
      send(1, data_frame(a, 64, 16), start + 263 - 3);
      send(2, data_frame(b, 0, 64), start + 263 - 15);
      other = null;
      again = null;
      if (variant == 1) begin
        other = new_command(0, fresh(0), 0, 128, random_base(0));
        again = new_command(0, fresh(0), 0, 128, random_base(0));
      end
      if (variant == 2) begin
        other = new_command(0, fresh(0), 0, 128, random_base(0));
        again = new_command(0, a.tag >> 2, 0, 128, random_base(0));
      end
      if (other != null) begin
        void'(load(other, start + 263 + 20));
        void'(load(again, start + 263 + 20));
      end
      wait_finished(a);
      wait_finished(b);
      wait_finished(blocker);
      if (other != null) begin
        wait_loaded(other);
        wait_loaded(again);
        send(0, data_frame(other, 64, 64));
        send(1, data_frame(again, 0, 64));
        send(0, data_frame(other, 0, 64));
        send(1, data_frame(again, 64, 64));
        wait_finished(other);
        wait_finished(again);
      end
    end

    // single-frame commands of 16 bytes on one bank, queued behind a stalled port
    w_block = 1;
    for (int k = 0; k < 24; k++) begin
      command one;
      one = new_command(3, fresh(3), 0, 16, random_base(0));
      void'(load(one));
      send(k % 4, data_frame(one, 0, 16));
    end
    wait_cycles(1500);
    w_block = 0;
    wait_quiet("the short frames on bank 3");
  endtask

  // LANE AND BANK ERRORS
  task automatic part_errors();
    command a;
    command b;
    command c;
    command c2;
    command d;
    command e;
    command e2;
    command g;
    command h;
    command i;
    command j;
    command k;
    command k2;
    command l;
    command m;
    command n;
    frame f;
    int slots [$];
    bit [127:0] data;
    set_lane_rate(5);
    b_min = 1;
    b_max = 30;

    // lane checks, with good frames of one command between them
    a = new_command(0, fresh(0), 4, 4096, random_base(0));
    void'(load(a));
    wait_loaded(a);
    send(1, garbage(5));
    f = data_frame(a, 0, 1024);
    corrupt(f);
    send(0, f);
    send(0, data_frame(a, 0, 1024));
    send(1, runt(5));
    send(1, runt(1));
    send(1, runt(6));
    f = data_frame(a, 1024, 1024);
    f.eof[f.eof.size() - 1] = 1'b0;
    send(2, f);
    send(2, garbage(20));
    send(2, data_frame(a, 1024, 1024));
    f = nd_frame(TYPE_RESPONSE, 40);
    f.eof[f.eof.size() - 1] = 1'b0;
    send(3, f);
    send(3, nd_frame(TYPE_XFER_RDY, 12));
    f = data_frame(a, 2048, 1024);
    truncate(f, 20);
    send(3, f);
    send(3, data_frame(a, 2048, 1024));
    send(0, raw_data_frame(a.tag, 3072, 1100));
    send(0, data_frame(a, 3072, 1024));
    send(1, raw_data_frame(a.tag, 0, 0));
    f = raw_data_frame(a.tag, 0, 0);
    corrupt(f);
    send(1, f);
    send(2, nd_frame(TYPE_XFER_RDY, 12));
    send(2, nd_frame(TYPE_COMMAND, 0));
    send(2, nd_frame(TYPE_TASK, 29));
    send(2, nd_frame(8'h42, 1024));
    send(2, nd_frame(TYPE_RESPONSE, 1021));
    f = nd_frame(TYPE_RESPONSE, 100);
    corrupt(f);
    send(3, f);
    wait_finished(a);
    settle();

    // unknown tags
    send(0, raw_data_frame(16'(fresh(1) * 4 + 1), 0, 512));
    send(1, raw_data_frame(16'h0805, 0, 64));
    send(2, raw_data_frame(16'hFFFF, 0, 64));
    send(3, raw_data_frame(16'h0802, 32'h10, 64));

    // slot rule
    b = new_command(1, fresh(1), 3, 4096, random_base(0));
    c = new_command(2, fresh(2), 3, 4096, random_base(0));
    d = new_command(3, fresh(3), 0, 4096, random_base(0));
    e = new_command(0, fresh(0), 4, 65536, random_base(0));
    e2 = new_command(1, fresh(1), 0, 4096, random_base(0));
    void'(load(b));
    void'(load(c));
    void'(load(d));
    void'(load(e));
    void'(load(e2));
    send(0, data_frame(b, 256, 512));
    send(0, data_frame(b, 0, 512));
    send(1, data_frame(c, 0, 512));
    send(1, data_frame(c, 512, 1024));
    send(2, data_frame(d, 4096, 64));
    send(3, data_frame(e, 32'hFFFF_FC00, 1024));
    send(3, data_frame(e2, 32'hFFFF_FFC0, 64));
    settle();

    // overrun, duplicate, and a frame after the completion
    g = new_command(1, fresh(1), 4, 3000, random_base(0));
    h = new_command(2, fresh(2), 2, 1024, random_base(0));
    void'(load(g));
    void'(load(h));
    send(0, data_frame(g, 2048, 1024));
    send(0, data_frame(g, 0, 1024));
    send(0, data_frame(g, 1024, 1024));
    send(0, data_frame(g, 2048, 952));
    send(1, data_frame(h, 0, 256));
    send(1, data_frame(h, 0, 256));
    send(1, data_frame(h, 256, 256));
    send(1, data_frame(h, 512, 256));
    send(1, data_frame(h, 768, 256));
    send(1, data_frame(h, 512, 256));
    settle();

    // 512-byte frames of a 4 KB command, and a short middle frame ended by RETIRE
    i = new_command(3, fresh(3), 3, 4096, random_base(0));
    j = new_command(0, fresh(0), 3, 4096, random_base(0));
    void'(load(i));
    void'(load(j));
    for (int s = 0; s < 8; s++)
      slots.push_back(s);
    shuffle(slots);
    foreach (slots[q])
      send(2 + q % 2, data_frame(i, longint'(slots[q]) * 512, 512));
    for (int s = 0; s < 8; s++)
      send(2, data_frame(j, longint'(s) * 512, (s == 3) ? 256 : 512));
    settle();
    void'(retire(j.tag));
    settle();

    // reloaded tag after a slot error, and a load over a context with bits set
    c2 = new_command(2, c.tag >> 2, 3, 1024, random_base(0));
    void'(load(c2));
    send(1, data_frame(c2, 512, 512));
    send(1, data_frame(c2, 0, 512));
    k = new_command(1, fresh(1), 2, 2048, random_base(0));
    void'(load(k));
    send(3, data_frame(k, 0, 256));
    send(3, data_frame(k, 256, 256));
    settle();
    k2 = new_command(1, k.tag >> 2, 2, 512, random_base(0));
    void'(load(k2));
    send(3, data_frame(k2, 256, 256));
    send(3, data_frame(k2, 0, 256));
    l = new_command(2, fresh(2), 4, 1021, random_base(0));
    void'(load(l));
    send(0, data_frame(l, 0, 1021));
    settle();

    // refused loads and retires
    m = new_command(3, fresh(3), 0, 4096, random_base(0));
    n = new_command(0, fresh(0), 4, 65536, random_base(0));
    void'(load(m));
    void'(load(n));
    for (int code = 5; code < 8; code++) begin
      data = m.load_data();
      data[98:96] = 3'(code);
      void'(ctx_push(m.tag, data, null));
    end
    data = m.load_data();
    data[95:64] = 0;
    void'(ctx_push(m.tag, data, null));
    data = m.load_data();
    data[95:64] = 4097;
    void'(ctx_push(m.tag, data, null));
    data = n.load_data();
    data[95:64] = 65537;
    void'(ctx_push(n.tag, data, null));
    data = m.load_data();
    data[95:64] = 32'h8000_1000;
    void'(ctx_push(m.tag, data, null));
    void'(ctx_push(16'h0801, m.load_data(), null));
    void'(ctx_push(16'hFFFF, m.load_data(), null));
    void'(ctx_push(m.tag, m.load_data(4'd2), null));
    void'(ctx_push(m.tag, m.load_data(4'd15), null));
    void'(retire(16'h0803));
    void'(retire(16'(fresh(2) * 4 + 2)));
    void'(retire(h.tag));
    send(1, data_frame(m, 0, 64));
    settle();
    void'(retire(m.tag));
    void'(retire(n.tag));

    // context requests back to back with no lane traffic
    for (int q = 0; q < 16; q++) begin
      command x;
      x = new_command(q % 4, fresh(q % 4), q % 5, 64, random_base(0));
      if (q % 3 == 2)
        void'(retire(x.tag));
      else
        void'(load(x));
      if (q % 3 == 0)
        void'(retire(x.tag));
    end
    settle();

    // random mix
    random_traffic(10, 30);
  endtask

  // AXI ERROR RESPONSES
  task automatic part_axi_error();
    command t4;
    command t8;
    command t12;
    command t16;
    command r;
    command s;
    command side [3];
    set_lane_rate(5);
    b_min = 0;
    b_max = 50;

    // tags 4 and 8 of bank 0, interleaved on one lane, the first burst of tag 8 refused
    t4 = new_command(0, 1, 4, 4096, random_base(0));
    t8 = new_command(0, 2, 4, 4096, random_base(0));
    t8.fail_burst.push_back(0);
    t8.fail_resp.push_back(2'b10);
    void'(load(t4));
    void'(load(t8));
    for (int q = 0; q < 3; q++) begin
      side[q] = new_command(q + 1, fresh(q + 1), 4, 4096, random_base(0));
      void'(load(side[q]));
    end
    for (int s = 0; s < 4; s++) begin
      send(0, data_frame(t4, longint'(s) * 1024, 1024));
      send(0, data_frame(t8, longint'(s) * 1024, 1024));
      for (int q = 0; q < 3; q++)
        send(q + 1, data_frame(side[q], longint'(s) * 1024, 1024));
    end
    wait_finished(t4);
    wait_finished(t8);

    // tags 12 and 16 from two lanes, a later split burst of tag 16 refused with DECERR
    t12 = new_command(0, 3, 4, 4096, {random_base(1)} | 64'hE08);
    t16 = new_command(0, 4, 4, 4096, {random_base(1)} | 64'hD00);
    t16.fail_burst.push_back(3);
    t16.fail_resp.push_back(2'b11);
    void'(load(t12));
    void'(load(t16));
    for (int s = 0; s < 4; s++) begin
      send(1, data_frame(t12, longint'(s) * 1024, 1024));
      send(2, data_frame(t16, longint'(s) * 1024, 1024));
    end
    wait_finished(t12);
    wait_finished(t16);

    // the write error replaces RETIRED and SLOT_ERROR
    r = new_command(1, fresh(1), 4, 4096, random_base(1));
    r.fail_burst.push_back(0);
    r.fail_resp.push_back(2'b10);
    s = new_command(2, fresh(2), 4, 4096, random_base(1));
    s.fail_burst.push_back(1);
    s.fail_resp.push_back(2'b10);
    void'(load(r));
    void'(load(s));
    send(3, data_frame(r, 0, 1024));
    send(3, data_frame(r, 1024, 1024));
    send(2, data_frame(s, 0, 1024));
    send(2, data_frame(s, 1024, 1024));
    settle();
    void'(retire(r.tag));
    send(2, data_frame(s, 2100, 1024));
    wait_finished(r);
    wait_finished(s);
    settle();
  endtask

  // CONTEXT LOADS AFTER RESET AND AGAINST LOCKED TAGS
  task automatic part_context_loads();
    command c;
    command c2;
    command t;
    command t2;
    command u;
    command u2;
    command s1;
    command s2;
    command s3;
    command x [4];
    ctx_item item;
    axil_op op;
    axil_op status;
    axil_op counter;
    frame f;
    longint first;
    set_lane_rate(5);

    // a load that replaces the tag of the frame just taken
    t = new_command(1, fresh(1), 4, 2048, random_base(0));
    void'(load(t));
    f = data_frame(t, 0, 1024);
    send(0, f);
    wait_written(f);
    t2 = new_command(1, t.tag >> 2, 4, 1024, random_base(0));
    void'(load(t2));
    send(0, data_frame(t2, 0, 1024));
    wait_finished(t2);

    // a load right behind the frame that completes the tag
    u = new_command(2, fresh(2), 4, 1024, random_base(0));
    void'(load(u));
    f = data_frame(u, 0, 1024);
    send(1, f);
    wait_written(f);
    u2 = new_command(2, u.tag >> 2, 4, 1024, random_base(0));
    void'(load(u2));
    send(1, data_frame(u2, 0, 1024));
    wait_finished(u);
    wait_finished(u2);

    // context loads timed against lane requests for the same bank
    for (int k = 0; k < 8; k++) begin
      command busy;
      command idle;
      longint start;
      busy = new_command(1, fresh(1), 0, 64, random_base(0));
      idle = new_command(1, fresh(1), 0, 64, random_base(0));
      void'(load(busy));
      wait_loaded(busy);
      start = cycle + 4;
      send(k % 4, data_frame(busy, 0, 64), start);
      void'(load(idle, start + 22 + k));
      wait_finished(busy);
      send(k % 4, data_frame(idle, 0, 64));
      wait_finished(idle);
    end
  endtask

  task automatic part_short_reads();
    command c;
    command c2;
    command t;
    command t2;
    command u;
    command u2;
    command s1;
    command s2;
    command s3;
    command x [4];
    ctx_item item;
    axil_op op;
    axil_op status;
    axil_op counter;
    frame f;
    longint first;
    set_lane_rate(5);

    // short reads ended by RETIRE while their writes wait on the port
    s1 = new_command(2, fresh(2), 4, 4096, random_base(0));
    s2 = new_command(2, fresh(2), 4, 4096, random_base(0));
    s3 = new_command(3, fresh(3), 4, 4096, random_base(0));
    void'(load(s1));
    void'(load(s2));
    void'(load(s3));
    wait_loaded(s1);
    wait_loaded(s2);
    w_block = 1;
    f = data_frame(s1, 0, 96);
    send(3, f);
    wait_sent(f);
    wait_cycles(200);
    void'(retire(s1.tag));
    wait_cycles(300);
    w_block = 0;
    wait_finished(s1);
    f = data_frame(s2, 0, 1024);
    send(3, f);
    wait_sent(f);
    w_block = 1;
    wait_written(f);
    void'(retire(s2.tag));
    wait_cycles(200);
    w_block = 0;
    wait_finished(s2);
    void'(retire(s3.tag));
    wait_finished(s3);
  endtask

  task automatic part_ctx_every_second();
    command c;
    command c2;
    command t;
    command t2;
    command u;
    command u2;
    command s1;
    command s2;
    command s3;
    command x [4];
    ctx_item item;
    axil_op op;
    axil_op status;
    axil_op counter;
    frame f;
    longint first;
    set_lane_rate(5);

    // context requests every second cycle, several to one tag
    for (int q = 0; q < 4; q++)
      x[q] = null;
    for (int q = 0; q < 16; q++) begin
      command y;
      int bank;
      bank = q % 4;
      if (x[bank] == null)
        y = new_command(bank, fresh(bank), 4, 2048, random_base(0));
      else
        y = new_command(bank, int'(x[bank].tag >> 2), 4, 2048, random_base(0));
      void'(load(y));
      x[bank] = y;
    end
    for (int q = 0; q < 4; q++) begin
      wait_loaded(x[q]);
      send(q, data_frame(x[q], 1024, 1024));
      send(q, data_frame(x[q], 0, 1024));
    end
    for (int q = 0; q < 4; q++)
      wait_finished(x[q]);
    settle();
  endtask

  task automatic part_reset_first_cycle();
    int limit;
    command c;
    command c2;
    command t;
    command t2;
    command u;
    command u2;
    command s1;
    command s2;
    command s3;
    command x [4];
    ctx_item item;
    axil_op op;
    axil_op status;
    axil_op counter;
    frame f;
    longint first;
    set_lane_rate(5);

    // a long rst_n, then a load for a bank 3 tag and register reads in the first cycle after it
    settle(50);
    c2 = new_command(3, fresh(3), 3, 1024, random_base(0));
    pulse_core_reset(30, first);
    item = load(c2, first);
    send(2, nd_frame(TYPE_XFER_RDY, 12), first);
    counter = axil_push(0, REG_FRAMES_GOOD, 0, 0, first);
    status = axil_push(0, REG_STATUS, 0, 0, first);
    op = axil_push(0, REG_LATENCY, 0, 0, first);
    axil_finish(op);
    if (counter.rdata != 0)
      fail($sformatf("FRAMES_GOOD reads %0d right after rst_n", counter.rdata));
    if (status.rdata[3:0] != 0)
      fail($sformatf("STATUS %08h right after rst_n shows a bank initialized", status.rdata));
    if (op.rdata != 0)
      fail($sformatf("LATENCY %08h right after rst_n", op.rdata));

    // the packet taken right after the reset has left, and nothing else is under way
    limit = 2000;
    while ((model.nd_outstanding() > 0 || !lanes_idle()) && limit > 0)
      wait_for("the non-data packet taken after rst_n", limit);
    wait_cycles(20);
    expect_read(REG_FRAMES_GOOD, model.counters[CNT_FRAMES_GOOD], "FRAMES_GOOD after the frame taken right after rst_n");
    wait_ctx_done(item);
    send(0, data_frame(c2, 512, 512));
    send(3, data_frame(c2, 0, 512));
    wait_finished(c2);
    wait_initialized();
  endtask

  task automatic part_pulse();
    command c;
    command c2;
    command t;
    command t2;
    command u;
    command u2;
    command s1;
    command s2;
    command s3;
    command x [4];
    ctx_item item;
    axil_op op;
    axil_op status;
    axil_op counter;
    frame f;
    longint first;
    set_lane_rate(5);

    // a one-cycle rst_n, then a load for a bank 3 tag, a lane dword and a register read in the first cycle
    settle(50);
    c = new_command(3, fresh(3), 4, 2048, random_base(0));
    pulse_core_reset(1, first);
    item = load(c, first);
    send(1, nd_frame(TYPE_XFER_RDY, 12), first);
    op = axil_push(0, REG_FRAMES_GOOD, 0, 0, first);
    axil_finish(op);
    if (op.rdata != 0)
      fail($sformatf("FRAMES_GOOD reads %0d right after rst_n", op.rdata));
    wait_ctx_done(item);
    send(2, data_frame(c, 1024, 1024));
    send(2, data_frame(c, 0, 1024));
    wait_finished(c);
    wait_initialized();
  endtask

  // WRITE PORT THROTTLING
  task automatic part_throttle();
    command cmds [4][$];
    command a;
    frame f;
    int limit;

    // four lanes, random banks, mixed sizes and non-data frames
    for (int lane = 0; lane < 4; lane++) begin
      lane_rate[lane] = 0;
      lane_percent[lane] = 50 + 15 * lane;
    end
    aw_percent = 60;
    w_percent = 45;
    b_min = 0;
    b_max = 60;
    cpl_percent = 40;
    nd_percent = 50;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 7; k++) begin
        command c;
        int code;
        int frames;
        int bank;
        code = random.range(3, 4);
        frames = random.range(1, 4);
        bank = random.below(4);
        c = new_command(bank, fresh(bank), code, frames * (64 << code) - random.below(200), random_base(random.chance(30)));
        void'(load(c));
        cmds[lane].push_back(c);
      end
    for (int lane = 0; lane < 4; lane++)
      foreach (cmds[lane][k]) begin
        command c;
        int size;
        int frames;
        int slots [$];
        c = cmds[lane][k];
        size = c.frame_size();
        frames = (c.expected + size - 1) / size;
        for (int s = 0; s < frames; s++)
          slots.push_back(s);
        shuffle(slots);
        foreach (slots[q]) begin
          int length;
          length = (slots[q] == frames - 1) ? c.expected - (frames - 1) * size : size;
          send(lane, data_frame(c, longint'(slots[q]) * size, length));
          if (random.chance(30))
            send(lane, nd_frame(TYPE_XFER_RDY, 12));
        end
      end
    wait_cycles(3000);
    check_counters_running("during throttled traffic");
    wait_quiet("the throttled four-bank traffic", 100000);
    random_traffic(8, 20);
    wait_quiet("the throttled random mix", 100000);

    // one bank, four lanes, random and long stalls
    set_lane_rate(5);
    w_percent = 30;
    for (int lane = 0; lane < 4; lane++) begin
      cmds[lane].delete();
      for (int k = 0; k < 2; k++) begin
        command c;
        c = new_command(3, fresh(3), 4, 3072, random_base(0));
        void'(load(c));
        cmds[lane].push_back(c);
      end
    end
    for (int lane = 0; lane < 4; lane++)
      foreach (cmds[lane][k])
        for (int s = 0; s < 3; s++)
          send(lane, data_frame(cmds[lane][k], longint'(2 - s) * 1024, 1024));
    for (int k = 0; k < 3; k++) begin
      wait_cycles(400);
      w_block = 1;
      wait_cycles(250);
      w_block = 0;
    end
    wait_quiet("the throttled single-bank traffic", 100000);
  endtask

  task automatic part_slot_behind_staging();
    command cmds [4][$];
    command a;
    frame f;
    int limit;
    set_lane_rate(5);
    // a slot-rule frame while the before frame of its tag waits in staging
    w_percent = 100;
    cpl_percent = 100;
    a = new_command(0, fresh(0), 4, 4096, random_base(0));
    void'(load(a));
    wait_loaded(a);
    w_block = 1;
    f = data_frame(a, 0, 1024);
    send(0, f);
    f = data_frame(a, 100, 1024);
    send(0, f);
    wait_sent(f);
    poll_counter(CNT_SLOT_ERRORS, model.counters[CNT_SLOT_ERRORS], 3000);
    wait_cycles(300);
    if (a.finished)
      fail("SLOT_ERROR completion released while the before frame's writes were stalled");
    w_block = 0;
    wait_finished(a);
    settle();
  endtask

  // EVENT COUNTS IN BOTH AXIL_CLK PHASES AND ADJACENT CYCLES
  task automatic part_events();
    command bank_cmd [4];
    command over;
    command one [8];
    int next_slot [4];
    set_lane_rate(5);
    b_min = 1;
    b_max = 8;
    for (int q = 0; q < 4; q++) begin
      bank_cmd[q] = new_command(q, fresh(q), 0, 4096, random_base(0));
      void'(load(bank_cmd[q]));
      next_slot[q] = 0;
    end
    over = new_command(2, fresh(2), 0, 100, random_base(0));
    void'(load(over));
    for (int q = 0; q < 4; q++)
      wait_loaded(bank_cmd[q]);
    wait_loaded(over);
    model.event_window = 150;

    // frames of one length so that their end markers land in chosen cycles
    for (int round = 0; round < 16; round++) begin
      longint start;
      start = cycle + 4 + round % 2;
      for (int lane = 0; lane < 4; lane++) begin
        frame f;
        longint offset;
        case (round % 4)
          0: offset = 0;
          1: offset = lane;
          2: offset = 2 * lane;
          default: offset = lane % 2;
        endcase
        case ((round + lane) % 8)
          0: f = nd_frame(TYPE_XFER_RDY, 64);
          1: begin
            f = nd_frame(TYPE_COMMAND, 64);
            corrupt(f);
          end
          2: begin
            f = data_frame(bank_cmd[lane], longint'(next_slot[lane]) * 64, 64);
            next_slot[lane]++;
          end
          3: f = data_frame(bank_cmd[lane], 0, 64);
          4: f = raw_data_frame(16'(fresh(lane) * 4 + lane), 0, 64);
          5: f = data_frame(over, 64, 64);
          6: f = raw_data_frame(16'h0800 | 16'(lane), 0, 64);
          default: begin
            f = data_frame(bank_cmd[lane], longint'(next_slot[lane]) * 64, 64);
            next_slot[lane]++;
          end
        endcase
        f.wait_load = 0;
        send(lane, f, start + offset);
      end

      // a read of every counter as the round's events come
      for (int q = 0; q < 3; q++) begin
        axil_op op;
        op = axil_push(0, counter_address((3 * round + q) % NUM_COUNTERS), 0, 0, start + 12 + 8 * q);
        op.hold = 0;
      end
      wait_cycles(40);
      if (round == 7)
        check_counters_running("between event rounds");
    end
    settle(100);

    // completions released in adjacent cycles
    cpl_block = 1;
    for (int q = 0; q < 8; q++) begin
      one[q] = new_command(q % 4, fresh(q % 4), 0, 64, random_base(0));
      void'(load(one[q]));
      send(q % 4, data_frame(one[q], 0, 64));
    end
    void'(retire(over.tag));
    wait_cycles(1500);
    cpl_block = 0;
    settle(100);

    // events from every bank in one cycle
    for (int q = 0; q < 4; q++)
      send(q, raw_data_frame(16'(fresh(q) * 4 + q), 0, 32), cycle + 10);
    settle(100);
    model.event_window = 0;
  endtask

  task automatic part_descriptors();
    longint sofs;
    command one [8];
    set_lane_rate(5);

    // many short non-data frames on one lane with nd_ready held low
    nd_block = 1;
    wait_cycles(20);
    sofs = lane_sofs[2];
    lane_low_longest[2] = 0;
    for (int q = 0; q < 40; q++)
      send(2, nd_frame(TYPE_XFER_RDY, 12));
    wait_cycles(3000);
    // four descriptors, and one packet may already sit in the output stage
    if (lane_sofs[2] - sofs < 4 || lane_sofs[2] - sofs > 5)
      fail($sformatf("lane 2 took %0d frames with nd_ready low, expected 4 or 5 with four descriptors", lane_sofs[2] - sofs));
    if (lane_low_longest[2] < 2000)
      fail($sformatf("lane_ready[2] low for only %0d cycles while its frames could not leave", lane_low_longest[2]));
    nd_block = 0;
    wait_quiet("the non-data frames of lane 2");

    // completions held back by cpl_ready, then taken in adjacent cycles
    cpl_block = 1;
    for (int q = 0; q < 8; q++) begin
      one[q] = new_command(q % 4, fresh(q % 4), 0, 64, random_base(0));
      void'(load(one[q]));
      send(q % 4, data_frame(one[q], 0, 64));
    end
    wait_cycles(2000);
    cpl_block = 0;
    wait_quiet("the completions held by cpl_ready");
  endtask

  // AXI4-LITE ACCESS
  task automatic part_axil();
    bit [31:0] data;
    bit [31:0] latency;
    bit [7:0] unmapped [6] = '{8'h34, 8'h38, 8'h40, 8'h7C, 8'h80, 8'hFC};
    command c;
    frame f;
    longint sofs [4];

    // identification, reset values and unmapped space
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CONTROL, CONTROL_RESET, "CONTROL after reset");
    expect_read(REG_STATUS, 32'h1F, "STATUS");
    axil_read(REG_LATENCY, latency);
    if (model.bank_frames == 0 && latency != 0)
      fail($sformatf("LATENCY %08h before any data frame", latency));
    foreach (unmapped[q])
      expect_read(unmapped[q], 0, "unmapped address");

    // writes that must change nothing
    axil_write(REG_ID, random.next());
    axil_write(REG_STATUS, random.next());
    axil_write(REG_LATENCY, random.next());
    for (int q = 0; q < NUM_COUNTERS; q++)
      axil_write(counter_address(q), random.next());
    foreach (unmapped[q])
      axil_write(unmapped[q], random.next());
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_STATUS, 32'h1F, "STATUS after a write");
    expect_read(REG_LATENCY, latency, "LATENCY after a write");
    check_counters("counters after writes");
    foreach (unmapped[q])
      expect_read(unmapped[q], 0, "unmapped address after a write");

    // CONTROL and its byte strobes
    axil_write(REG_CONTROL, 32'hFFFF_FFF5, 4'hF);
    expect_read(REG_CONTROL, 32'h5, "CONTROL after writing F5");
    axil_write(REG_CONTROL, 32'h0000_000A, 4'h0);
    expect_read(REG_CONTROL, 32'h5, "CONTROL after a write with no strobes");
    axil_write(REG_CONTROL, 32'h0000_000A, 4'hE);
    expect_read(REG_CONTROL, 32'h5, "CONTROL after a write without byte 0");
    axil_write(REG_CONTROL, 32'h0000_000C, 4'h1);
    expect_read(REG_CONTROL, 32'hC, "CONTROL after writing C");

    // lanes 0 and 1 disabled: their frames wait, the others pass
    for (int q = 0; q < 4; q++) begin
      sofs[q] = lane_sofs[q];
      send(q, nd_frame(TYPE_XFER_RDY, 12));
      send(q, nd_frame(TYPE_RESPONSE, 200));
    end
    wait_cycles(600);
    for (int q = 0; q < 2; q++)
      if (lane_sofs[q] != sofs[q])
        fail($sformatf("disabled lane %0d took a frame", q));
    for (int q = 2; q < 4; q++)
      if (lane_sofs[q] != sofs[q] + 2)
        fail($sformatf("enabled lane %0d took %0d frames, expected 2", q, lane_sofs[q] - sofs[q]));
    axil_write(REG_CONTROL, 32'hF);
    wait_quiet("the frames of the re-enabled lanes");

    // a lane disabled in mid-frame finishes its frame when enabled again
    set_lane_rate(3);
    c = new_command(1, fresh(1), 4, 1024, random_base(0));
    void'(load(c));
    wait_loaded(c);
    f = data_frame(c, 0, 1024);
    send(0, f);
    send(1, nd_frame(TYPE_RESPONSE, 1024));
    wait_cycles(200);
    axil_write(REG_CONTROL, 32'hC);
    wait_cycles(400);
    if (f.sent)
      fail("a frame finished on a disabled lane");
    axil_write(REG_CONTROL, 32'hF);
    wait_finished(c);
    wait_quiet("the frames cut by disabled lanes");
    check_latency(0);
    check_counters("after the lane enable tests");

    // reads and writes back to back
    for (int q = 0; q < 24; q++) begin
      axil_op op;
      case (q % 4)
        0: op = axil_push(1, REG_CONTROL, random.next() | 32'h1, 4'(random.next()));
        1: op = axil_push(0, REG_CONTROL, 0, 0);
        2: op = axil_push(0, counter_address(random.below(NUM_COUNTERS)), 0, 0);
        default: op = axil_push(0, REG_ID, 0, 0);
      endcase
      op.hold = 0;
    end
    wait_quiet("the back-to-back accesses");
    axil_write(REG_CONTROL, 32'hF);
  endtask

  // RST_N ALONE IN MID-TRAFFIC
  function automatic int owed_after_data();
    int count;
    count = 0;
    for (int bank = 0; bank < 4; bank++)
      foreach (model.unanswered[bank][q])
        if (model.unanswered[bank][q].w_done)
          count++;
    return count;
  endfunction

  function automatic bit new_burst_done();
    for (int bank = 0; bank < 4; bank++)
      foreach (model.unanswered[bank][q])
        if (model.unanswered[bank][q].w_done && !model.unanswered[bank][q].flush)
          return 1;
    return 0;
  endfunction

  task automatic start_traffic(int frames_per_lane, bit one_bank_per_lane, bit with_nd);
    for (int lane = 0; lane < 4; lane++) begin
      int sent;
      sent = 0;
      while (sent < frames_per_lane) begin
        command c;
        int bank;
        int n;
        bank = one_bank_per_lane ? lane : random.below(4);
        n = random.range(1, 4);
        c = new_command(bank, fresh(bank), 4, n * 1024, random_base(0));
        void'(load(c));
        for (int s = 0; s < n; s++) begin
          send(lane, data_frame(c, longint'(s) * 1024, 1024));
          if (with_nd && random.chance(25))
            send(lane, nd_frame(TYPE_XFER_RDY, 12));
        end
        sent += n;
      end
    end
  endtask

  task automatic part_reset_core();
    command c;
    command live [$];
    ctx_item item;
    axil_op counter;
    axil_op status;
    axil_op latency;
    longint first;
    int limit;

    // writes in progress and six or more responses owed when rst_n comes
    set_lane_rate(5);
    w_percent = 50;
    b_min = 2;
    b_max = 20;
    start_traffic(8, 0, 0);
    limit = 30000;
    while ((model.deliveries.size() < 3) && limit > 0)
      wait_for("the first writes", limit);
    b_hold = 1;
    limit = 30000;
    while ((!(owed_after_data() >= 6 && burst_in_progress())) && limit > 0)
      wait_for("six owed responses and a burst in progress", limit);
    c = new_command(3, fresh(3), 4, 2048, random_base(0));
    live.delete();
    foreach (model.contexts[tag])
      if (model.contexts[tag].valid && live.size() < 4)
        live.push_back(model.contexts[tag]);
    pulse_core_reset(24, first);
    item = load(c, first);
    send(0, nd_frame(TYPE_XFER_RDY, 12), first);
    counter = axil_push(0, REG_FRAMES_GOOD, 0, 0, first);
    status = axil_push(0, REG_STATUS, 0, 0, first);
    axil_finish(status);
    if (counter.rdata != 0)
      fail($sformatf("FRAMES_GOOD reads %0d in the first cycle after rst_n", counter.rdata));
    if (status.rdata[3:0] != 0)
      fail($sformatf("STATUS %08h in the first cycle after rst_n", status.rdata));
    wait_ctx_done(item);

    // contexts loaded before the reset are gone
    if (live.size() == 0)
      fail("no context was live when rst_n came");
    foreach (live[q]) begin
      send(3, raw_data_frame(live[q].tag, 0, 64));
      if (q == 0)
        void'(retire(live[q].tag));
    end

    // new writes go out while the old responses are still held
    send(1, data_frame(c, 0, 1024));
    send(2, data_frame(c, 1024, 1024));
    start_traffic(3, 0, 1);
    limit = 30000;
    while ((!new_burst_done()) && limit > 0)
      wait_for("a write after the reset", limit);
    wait_cycles(100);
    b_hold = 0;
    wait_quiet("the traffic after rst_n", 100000);
    wait_initialized();

    // completions waiting on the port when rst_n comes, and registers read while it is held
    w_percent = 100;
    cpl_block = 1;
    start_traffic(3, 0, 1);
    wait_cycles(2500);
    pulse_core_reset(80, first);
    wait_cycles(2 * RESET_SETTLE);
    counter = axil_push(0, REG_FRAMES_GOOD, 0, 0);
    status = axil_push(0, REG_STATUS, 0, 0);
    latency = axil_push(0, REG_LATENCY, 0, 0);
    axil_finish(latency);
    if (cycle >= first)
      fail("the reads meant for the reset came after it");
    if (counter.rdata != 0 || status.rdata != 0 || latency.rdata != 0)
      fail($sformatf("during rst_n FRAMES_GOOD reads %08h, STATUS %08h and LATENCY %08h, expected all zero", counter.rdata,
                     status.rdata, latency.rdata));
    cpl_block = 0;
    wait_quiet("the port after the second rst_n", 20000);
    wait_initialized();
    start_traffic(2, 0, 1);
    wait_quiet("the traffic after the second rst_n", 60000);
  endtask

  // M_AXI_ARESETN ALONE
  task automatic part_reset_axi();
    command c;
    frame f [4];
    longint first;
    int limit;
    set_lane_rate(5);
    b_min = 2;
    b_max = 20;

    // four frames written and their responses owed
    c = new_command(1, fresh(1), 4, 4096, random_base(0));
    void'(load(c));
    b_hold = 1;
    for (int s = 0; s < 4; s++) begin
      f[s] = data_frame(c, longint'(s) * 1024, 1024);
      send(0, f[s]);
    end
    for (int s = 0; s < 4; s++) begin
      limit = 30000;
      while ((!writes_done(f[s])) && limit > 0)
        wait_for("the writes of the four-frame command", limit);
    end
    wait_cycles(50);
    if (c.finished)
      fail("completion released before the write responses");
    pulse_maxi_reset(10, first);
    b_hold = 0;
    wait_finished(c);
    settle(100);

    // a reset while bursts are in flight on every bank
    w_percent = 60;
    b_min = 5;
    b_max = 40;
    start_traffic(8, 1, 1);
    limit = 40000;
    while ((!(burst_in_progress() && owed_after_data() > 0)) && limit > 0)
      wait_for("a burst in progress", limit);
    pulse_maxi_reset(8, first);
    wait_cycles(1500);
    limit = 40000;
    while ((!burst_in_progress()) && limit > 0)
      wait_for("a burst in progress", limit);
    pulse_maxi_reset(3, first);
    wait_quiet("the traffic around m_axi_aresetn", 100000);
    check_counters("after m_axi_aresetn");
  endtask

  // S_AXIL_ARESETN ALONE
  task automatic part_reset_axil();
    axil_op op;
    axil_op after;
    int limit;
    set_lane_rate(3);
    cpl_percent = 70;

    // lanes 2 and 3 disabled, then traffic on all four
    axil_write(REG_CONTROL, 32'h3);
    start_traffic(4, 0, 1);
    wait_cycles(1500);

    // a read waiting on its data channel when the reset comes
    op = axil_push(0, REG_FRAMES_GOOD, 0, 0);
    op.hold = 30;
    limit = 400;
    while ((!axil_ar_done || axil_current != op) && limit > 0)
      wait_for("the read address to be accepted", limit);
    wait_cycles(6);
    axil_reset_left = 5;
    after = axil_push(0, REG_CONTROL, 0, 0);
    after.hold = 0;
    axil_finish(after);
    if (after.rdata != CONTROL_RESET)
      fail($sformatf("CONTROL reads %08h in the first access after s_axil_aresetn", after.rdata));
    if (!op.aborted)
      fail("the read in progress was not cut by s_axil_aresetn");
    wait_cycles(500);
    check_counters_running("after s_axil_aresetn");

    // a write waiting for its response when the reset comes
    op = axil_push(1, REG_CONTROL, 32'h0, 4'hF);
    op.order = 0;
    op.hold = 30;
    limit = 400;
    while ((!(axil_current == op && axil_aw_done && axil_w_done)) && limit > 0)
      wait_for("the write to be accepted", limit);
    wait_cycles(10);
    axil_reset_left = 3;
    after = axil_push(0, REG_CONTROL, 0, 0);
    axil_finish(after);
    if (after.rdata != CONTROL_RESET)
      fail($sformatf("CONTROL reads %08h after the second s_axil_aresetn", after.rdata));
    for (int q = 0; q < 4; q++)
      lane_disabled_at[q] = -1;
    wait_quiet("the traffic around s_axil_aresetn", 100000);
  endtask

  // COMPLETION LOG
  function automatic string show_log(int from, bit [11:0] tag);
    string text;
    text = "";
    for (int i = from; i < cpl_log_value.size(); i++)
      if (cpl_log_value[i][11:0] == tag)
        text = {text, $sformatf(" %s at %0d", show_completion(cpl_log_value[i]), cpl_log_cycle[i])};
    return (text == "") ? " none" : text;
  endfunction

  function automatic int log_count(int from, bit [11:0] tag);
    int count;
    count = 0;
    for (int i = from; i < cpl_log_value.size(); i++)
      if (cpl_log_value[i][11:0] == tag)
        count++;
    return count;
  endfunction

  // the completions of one tag taken since a log position, in order
  function automatic void expect_log(int from, bit [11:0] tag, int statuses [$], int counts [$], string what);
    int k;
    bit mismatch;
    k = 0;
    mismatch = 0;
    for (int i = from; i < cpl_log_value.size(); i++)
      if (cpl_log_value[i][11:0] == tag) begin
        if (k >= statuses.size())
          mismatch = 1;
        else if (int'(cpl_log_value[i][14:12]) != statuses[k] || int'(cpl_log_value[i][31:15]) != counts[k])
          mismatch = 1;
        k++;
      end
    if (k != statuses.size())
      mismatch = 1;
    if (mismatch) begin
      string text;
      text = "";
      foreach (statuses[i])
        text = {text, $sformatf(" status %0d count %0d", statuses[i], counts[i])};
      fail($sformatf("%s: tag %03h completed with%s, expected%s", what, tag, show_log(from, tag), text));
    end
  endfunction

  task automatic wait_all_written(frame f);
    int limit;
    limit = 30000;
    while (!writes_done(f) && limit > 0)
      wait_for($sformatf("the last write of frame %0d (tag %h)", f.id, f.tag()), limit);
  endtask

  task automatic wait_answered(frame f);
    int limit;
    limit = 30000;
    while (!(writes_done(f) && f.writes.bursts[$].b_done) && limit > 0)
      wait_for($sformatf("the write response of frame %0d (tag %h)", f.id, f.tag()), limit);
  endtask

  // ERROR MARKS AGAINST HELD COMPLETIONS, RELOADS AND REFUSALS
  task automatic part_error_marks();
    command a;
    command b;
    command other;
    command c;
    command d;
    command e;
    frame f;
    frame g;
    ctx_item item;
    bit [127:0] data;
    int mark;
    set_lane_rate(5);
    b_min = 1;
    b_max = 12;
    settle(50);

    // tag 4's SLOT_ERROR held by cpl_ready while the reloaded tag's burst fails (M1), alone on the port and
    // behind a completion of another tag
    for (int variant = 0; variant < 2; variant++) begin
      a = new_command(0, 1, 0, 4096, random_base(0));
      void'(load(a));
      wait_loaded(a);
      mark = cpl_log_value.size();
      cpl_block = 1;
      if (variant == 1) begin
        other = new_command(0, fresh(0), 0, 64, random_base(0));
        void'(load(other));
        send(2, data_frame(other, 0, 64));
        wait_finished(other);
      end
      send(0, data_frame(a, 0, 64));
      f = data_frame(a, 100, 64);
      send(0, f);
      wait_sent(f);
      poll_counter(CNT_SLOT_ERRORS, model.counters[CNT_SLOT_ERRORS], 3000);
      b = new_command(0, 1, 0, 4096, random_base(0));
      b.fail_burst.push_back(0);
      b.fail_resp.push_back(2'b10);
      void'(load(b));
      g = data_frame(b, 0, 64);
      send(0, g);
      wait_answered(g);
      wait_cycles(50);
      if (log_count(mark, 12'h004) != 0)
        fail($sformatf("M1: tag 004 completed with cpl_ready held low:%s", show_log(mark, 12'h004)));
      cpl_block = 0;
      void'(retire(b.tag));
      wait_finished(b);
      settle(50);
      expect_log(mark, 12'h004, '{STATUS_SLOT_ERROR, STATUS_WRITE_ERROR}, '{64, 64},
                 $sformatf("M1 variant %0d (SLOT_ERROR held, reload, SLVERR, RETIRE)", variant));
    end

    // tag 8 reloaded while its old burst waits for AW, and that burst answered SLVERR after the new write (M2)
    c = new_command(0, 2, 0, 4096, random_base(0));
    c.fail_burst.push_back(0);
    c.fail_resp.push_back(2'b10);
    void'(load(c));
    wait_loaded(c);
    mark = cpl_log_value.size();
    aw_block = 1;
    b_hold_id[0] = 1;
    f = data_frame(c, 0, 64);
    send(1, f);
    wait_sent(f);
    wait_cycles(100);
    d = new_command(0, 2, 0, 64, random_base(0));
    item = load(d);
    wait_ctx_done(item);
    wait_cycles(20);
    aw_block = 0;
    g = data_frame(d, 0, 64);
    send(1, g);
    wait_all_written(g);
    wait_cycles(20);
    b_hold_id[0] = 0;
    wait_finished(d);
    settle(50);
    if (!f.writes.bursts[0].b_done || f.writes.bursts[0].resp != 2'b10)
      fail("M2: the replaced command's burst was not answered SLVERR");
    expect_log(mark, 12'h008, '{STATUS_OK}, '{64}, "M2 (reload over a burst that then fails)");

    // a refused LOAD behind tag 0's failed burst leaves the mark to the command's SLOT_ERROR (M3)
    e = new_command(0, 0, 0, 4096, random_base(0));
    e.fail_burst.push_back(0);
    e.fail_resp.push_back(2'b10);
    void'(load(e));
    wait_loaded(e);
    mark = cpl_log_value.size();
    b_hold_id[0] = 1;
    f = data_frame(e, 0, 64);
    send(2, f);
    wait_all_written(f);
    data = e.load_data();
    data[95:64] = 0;
    item = ctx_push(e.tag, data, null);
    wait_ctx_done(item);
    wait_cycles(50);
    b_hold_id[0] = 0;
    wait_answered(f);
    send(2, data_frame(e, 100, 64));
    wait_finished(e);
    settle(50);
    expect_log(mark, 12'h000, '{STATUS_LOAD_REFUSED, STATUS_WRITE_ERROR}, '{0, 64},
               "M3 (refused LOAD behind a failed burst, then a slot-rule break)");
  endtask

  // CONTEXT CREDITS WHILE A BANK'S COMPLETIONS WAIT BEHIND AN UNGRANTED BURST
  task automatic part_context_credits();
    command p;
    frame f;
    ctx_item items [$];
    bit [15:0] tags [$];
    bit [127:0] data;
    longint start;
    int mark;
    int index;
    set_lane_rate(5);
    settle(50);

    // two frames on bank 0 with AW held, so the second burst cannot be granted
    p = new_command(0, fresh(0), 0, 128, random_base(1));
    void'(load(p));
    wait_loaded(p);
    mark = cpl_log_value.size();
    aw_block = 1;
    send(1, data_frame(p, 0, 64));
    f = data_frame(p, 64, 64);
    send(1, f);
    wait_sent(f);
    wait_cycles(150);
    if (!m_axi_awvalid)
      fail("M4: no AW waiting on the port with two frames of bank 0 staged");

    // refused LOADs to bank 0 back to back, a bank 1 request behind the third
    start = ctx_accepts;
    for (int q = 0; q < 6; q++) begin
      int bank;
      bank = (q == 3) ? 1 : 0;
      tags.push_back(16'(fresh(bank) * 4 + bank));
      data = p.load_data();
      data[95:64] = 0;
      items.push_back(ctx_push(tags[q], data, null));
    end
    for (int t = 0; t < 400; t++) begin
      @(negedge clk);
      if (ctx_accepts - start >= 3 && ctx_ready)
        fail($sformatf("M4: ctx_ready high %0d cycles in, with bank 0 holding two requests and a third waiting", t));
    end
    if (ctx_accepts - start != 3)
      fail($sformatf("M4: the port took %0d requests while bank 0 could not return a credit, expected 3", ctx_accepts - start));
    aw_block = 0;
    foreach (items[q])
      wait_ctx_done(items[q]);
    settle(50);

    // each once, bank 0 in the order taken
    index = 0;
    for (int i = mark; i < cpl_log_value.size(); i++)
      for (int q = 0; q < 6; q++)
        if (q != 3 && cpl_log_value[i][11:0] == tags[q][11:0]) begin
          if (q != ((index < 3) ? index : index + 1))
            fail($sformatf("M4: refused LOAD %0d of bank 0 (tag %03h) completed in place %0d", q, tags[q][11:0], index));
          index++;
        end
    foreach (tags[q])
      expect_log(mark, tags[q][11:0], '{STATUS_LOAD_REFUSED}, '{0}, $sformatf("M4 request %0d", q));
    expect_log(mark, p.tag[11:0], '{STATUS_OK}, '{128}, "M4 command with the held bursts");
  endtask

  // A 1,024-BYTE FRAME OF ANOTHER TAG HOLDS THE BANK WHILE SHORT ITEMS QUEUE BEHIND IT
  task automatic hold_bank(int bank, output longint frame_end);
    command blocker;
    blocker = new_command(bank, fresh(bank), 4, 1024, random_base(0));
    void'(load(blocker));
    wait_loaded(blocker);
    send(0, data_frame(blocker, 0, 1024), cycle + 2);
    frame_end = cycle + 2 + 263;
  endtask

  // The short frame's end marker comes after the blocker's grant, and the context requests are taken after it,
  // so the bank sees the blocker, a NO_CONTEXT request, the frame, then the requests right after the frame.
  task automatic short_then_requests(int bank, frame f, longint frame_end);
    send(1, f, frame_end + 15 - longint'(f.words.size()));
    wait_sent(f);
    wait_cycles(2);
    void'(retire(16'(fresh(bank) * 4 + bank)));
  endtask

  // CONTEXT REQUESTS RIGHT BEHIND SHORT FRAMES OF THEIR TAG
  task automatic part_spaced_context();
    command x;
    command y;
    command z;
    command w;
    frame f;
    ctx_item items [$];
    longint frame_end;
    int mark;
    int limit;
    set_lane_rate(5);
    settle(50);

    // a 16-byte and a 32-byte frame, each followed at once by two LOADs of its tag (P3)
    for (int size = 16; size <= 32; size += 16) begin
      x = new_command(0, fresh(0), 0, 4096, random_base(0));
      y = new_command(0, x.tag >> 2, 0, 64, random_base(0));
      z = new_command(0, x.tag >> 2, 1, 64, random_base(0));
      void'(load(x));
      wait_loaded(x);
      mark = cpl_log_value.size();
      hold_bank(0, frame_end);
      f = data_frame(x, 0, size);
      short_then_requests(0, f, frame_end);
      items.delete();
      items.push_back(load(y));
      items.push_back(load(z));
      foreach (items[q])
        wait_ctx_done(items[q]);
      limit = 400;
      while (!ctx_ready && limit > 0)
        wait_for("ctx_ready to come back after two LOADs behind a short frame", limit);
      send(2, data_frame(z, 0, 64));
      wait_finished(z);
      settle(50);
      expect_log(mark, x.tag[11:0], '{STATUS_OK}, '{64}, $sformatf("P3 with a %0d-byte frame", size));
    end

    // the bank still takes context requests back to back, so no credit was lost
    items.delete();
    for (int q = 0; q < 6; q++)
      items.push_back(retire(16'(fresh(0) * 4)));
    foreach (items[q])
      wait_ctx_done(items[q]);
    settle(50);

    // a 16-byte frame, RETIRE right behind it, then a LOAD of the same tag (P4)
    x = new_command(0, fresh(0), 0, 4096, random_base(0));
    w = new_command(0, x.tag >> 2, 0, 64, random_base(0));
    void'(load(x));
    wait_loaded(x);
    mark = cpl_log_value.size();
    hold_bank(0, frame_end);
    f = data_frame(x, 0, 16);
    short_then_requests(0, f, frame_end);
    void'(retire(x.tag));
    void'(load(w));
    wait_loaded(w);
    send(2, data_frame(w, 0, 64));
    wait_finished(w);
    settle(50);
    expect_log(mark, x.tag[11:0], '{STATUS_RETIRED, STATUS_OK}, '{16, 64}, "P4 (frame, RETIRE, LOAD)");
  endtask

  // SAME-TAG HEADERS THREE CYCLES APART ON THE BANK BUS
  task automatic part_spaced_frames();
    command x;
    frame f;
    frame g;
    longint start;
    longint frame_end;
    int mark;
    set_lane_rate(5);
    b_min = 1;
    b_max = 10;
    settle(50);

    // two 16-byte frames of one tag, slots 0 and 1, ending on two lanes in one cycle (P2)
    x = new_command(1, fresh(1), 0, 80, random_base(0));
    void'(load(x));
    wait_loaded(x);
    mark = cpl_log_value.size();
    start = cycle + 4;
    send(1, data_frame(x, 0, 16), start);
    send(2, data_frame(x, 64, 16), start);
    settle(100);
    void'(retire(x.tag));
    wait_finished(x);
    settle(50);
    expect_log(mark, x.tag[11:0], '{STATUS_RETIRED}, '{32}, "P2 (two 16-byte frames back to back)");

    // the same slot twice, identical frames, so the second is a duplicate whichever lane goes first
    x = new_command(1, fresh(1), 0, 80, random_base(0));
    void'(load(x));
    wait_loaded(x);
    mark = cpl_log_value.size();
    f = data_frame(x, 0, 16);
    g = data_frame(x, 0, 16);
    g.header = f.header;
    g.bytes = f.bytes;
    g.fill = f.fill;
    g.words = f.words;
    g.sof = f.sof;
    g.eof = f.eof;
    start = cycle + 4;
    send(1, f, start);
    send(2, g, start);
    settle(100);
    void'(retire(x.tag));
    wait_finished(x);
    settle(50);
    expect_log(mark, x.tag[11:0], '{STATUS_RETIRED}, '{16}, "P2 (one slot twice back to back)");

    // a 16-byte frame with RETIRE right behind it
    x = new_command(1, fresh(1), 0, 80, random_base(0));
    void'(load(x));
    wait_loaded(x);
    mark = cpl_log_value.size();
    hold_bank(1, frame_end);
    f = data_frame(x, 0, 16);
    short_then_requests(1, f, frame_end);
    void'(retire(x.tag));
    wait_finished(x);
    settle(50);
    expect_log(mark, x.tag[11:0], '{STATUS_RETIRED}, '{16}, "P2 (16-byte frame, RETIRE)");
  endtask

  // M_AXI_ARESETN RIGHT AFTER A 64-BEAT BURST'S GRANT (M8)
  task automatic part_reset_axi_grant();
    command c;
    command next;
    frame f;
    longint first;
    int limit;
    int mark;
    set_lane_rate(5);
    b_min = 2;
    b_max = 20;
    aw_percent = 100;
    w_percent = 100;
    settle(50);
    for (int variant = 0; variant < 3; variant++) begin
      c = new_command(1, fresh(1), 4, 1024, random_base(1));
      next = new_command(1, fresh(1), 4, 1024, random_base(0));
      void'(load(c));
      void'(load(next));
      wait_loaded(c);
      wait_loaded(next);
      mark = cpl_log_value.size();

      // 0: AW held on the port, 1: AW taken in this cycle, 2: beats of the burst still to come
      aw_block = (variant == 0);
      w_percent = (variant == 2) ? 40 : 100;
      f = data_frame(c, 0, 1024);
      send(0, f);
      limit = 20000;
      while (!(m_axi_awvalid && m_axi_awid == 2'd1 && m_axi_awlen == 8'd63 && m_axi_awaddr == c.base) && limit > 0)
        wait_for("the AW of the 64-beat burst", limit);
      if (variant == 1 && !m_axi_awready)
        fail("M8: m_axi_awready low in the cycle the reset was to follow the AW");
      if (variant == 2) begin
        limit = 2000;
        while (!(model.open_bursts.size() > 0 && model.open_bursts[0] == f.writes.bursts[0]
                 && model.open_bursts[0].beats >= 16) && limit > 0)
          wait_for("16 beats of the 64-beat burst", limit);
      end
      pulse_maxi_reset(1, first);
      aw_block = 0;
      w_percent = 100;
      wait_finished(c);
      send(1, data_frame(next, 0, 1024));
      wait_finished(next);
      settle(50);
      expect_log(mark, c.tag[11:0], '{STATUS_WRITE_ERROR}, '{1024}, $sformatf("M8 variant %0d, lost burst", variant));
      expect_log(mark, next.tag[11:0], '{STATUS_OK}, '{1024}, $sformatf("M8 variant %0d, next command", variant));
    end
  endtask

  // ONE-CYCLE PULSES OF RST_N AND S_AXIL_ARESETN WITH THEIR PORTS BUSY
  task automatic part_reset_pulses();
    command c;
    command held [2];
    ctx_item item;
    axil_op reads [$];
    axil_op op;
    axil_op after;
    longint first;
    int limit;
    int hits;
    int lengths [4] = '{1, 2, 5, 12};
    set_lane_rate(5);
    b_min = 2;
    b_max = 20;
    hits = 0;

    // rst_n at six offsets from a stream of register reads, with a packet and completions waiting on their
    // ports, and a load and a lane frame offered in the first cycle after
    for (int k = 0; k < 6; k++) begin
      settle(50);
      nd_block = 1;
      cpl_block = 1;
      for (int q = 0; q < 2; q++) begin
        held[q] = new_command(q, fresh(q), 0, 64, random_base(0));
        void'(load(held[q]));
        send(q, data_frame(held[q], 0, 64));
      end
      send(2, nd_frame(TYPE_RESPONSE, 100));
      limit = 3000;
      while (!(nd_valid && cpl_valid && ctx_ready) && limit > 0)
        wait_for("a packet and a completion waiting on their ports", limit);
      reads.delete();
      for (int q = 0; q < 8; q++) begin
        bit [7:0] addr;
        case (q % 4)
          0: addr = counter_address(CNT_COMPLETIONS);
          1: addr = counter_address(CNT_FRAMES_GOOD);
          2: addr = REG_STATUS;
          default: addr = REG_LATENCY;
        endcase
        op = axil_push(0, addr, 0, 0);
        op.hold = 0;
        reads.push_back(op);
      end
      limit = 400;
      while (!reads[2].started && limit > 0)
        wait_for("the third read of the stream", limit);
      wait_cycles(k);
      c = new_command(3, fresh(3), 0, 64, random_base(0));
      pulse_core_reset(1, first);
      item = load(c, first);
      send(3, nd_frame(TYPE_XFER_RDY, 12), first);
      foreach (reads[q]) begin
        axil_finish(reads[q]);
        if (reads[q].answered >= first + 1 && reads[q].answered <= first + 2)
          hits++;
      end
      nd_block = 0;
      cpl_block = 0;
      wait_ctx_done(item);
      send(0, data_frame(c, 0, 64));
      wait_finished(c);
      wait_initialized();
    end
    if (hits == 0)
      fail("no register read was loaded in the first cycle after a one-cycle rst_n");

    // rst_n of 1, 2, 5 and 12 cycles right after an AW is taken, with more bursts queued behind it
    for (int k = 0; k < 4; k++) begin
      settle(50);
      aw_percent = 40;
      start_traffic(3, 0, 0);
      limit = 20000;
      while (!(m_axi_awvalid && m_axi_awready && model.writes_outstanding() > 4) && limit > 0)
        wait_for("an AW taken with more bursts queued", limit);
      pulse_core_reset(lengths[k], first);
      aw_percent = 100;
      wait_quiet("the traffic cut by rst_n", 60000);
      wait_initialized();
    end

    // s_axil_aresetn for one edge with a read, then a write, waiting on its response
    axil_write(REG_CONTROL, 32'h5);
    op = axil_push(0, counter_address(CNT_COMPLETIONS), 0, 0);
    op.hold = 30;
    limit = 400;
    while (!op.answer_seen && limit > 0)
      wait_for("the held read's rvalid", limit);
    axil_reset_left = 1;
    after = axil_push(0, REG_CONTROL, 0, 0);
    after.hold = 0;
    axil_finish(after);
    if (!op.aborted)
      fail("the read waiting on rvalid was not cut by a one-edge s_axil_aresetn");
    if (after.rdata != CONTROL_RESET)
      fail($sformatf("CONTROL reads %08h in the first access after a one-edge s_axil_aresetn", after.rdata));
    op = axil_push(1, REG_CONTROL, 32'h3, 4'hF);
    op.order = 0;
    op.hold = 30;
    limit = 400;
    while (!op.answer_seen && limit > 0)
      wait_for("the held write's bvalid", limit);
    axil_reset_left = 1;
    after = axil_push(0, REG_CONTROL, 0, 0);
    after.hold = 0;
    axil_finish(after);
    if (!op.aborted)
      fail("the write waiting on bvalid was not cut by a one-edge s_axil_aresetn");
    if (after.rdata != CONTROL_RESET)
      fail($sformatf("CONTROL reads %08h after the second one-edge s_axil_aresetn", after.rdata));
    wait_quiet("the traffic around the reset pulses", 100000);
  endtask

  // COUNTERS READ BACK TO BACK WHILE COMPLETIONS AND ERROR RESPONSES ARE TAKEN IN ADJACENT CYCLES
  task automatic part_counter_reads();
    command c;
    frame frames [$];
    axil_op reads [$];
    int partial;
    int edges [2][2];    // reads loaded one and two cycles after a COMPLETIONS or WRITE_ERRORS event
    set_lane_rate(5);
    b_min = 1;
    b_max = 4;
    settle(50);
    model.event_window = 150;
    partial = 0;
    edges = '{'{0, 0}, '{0, 0}};
    for (int round = 0; round < 12; round++) begin
      bit [31:0] taken_before;
      bit [31:0] taken_after;
      frames.delete();
      cpl_block = 1;
      b_hold = 1;
      for (int q = 0; q < 8; q++) begin
        c = new_command(q % 4, fresh(q % 4), 0, 64, random_base(0));
        if (q % 3 == round % 3 || q == 7) begin
          c.fail_burst.push_back(0);
          c.fail_resp.push_back(2'b10);
        end
        void'(load(c));
        frames.push_back(data_frame(c, 0, 64));
        send(q % 4, frames[q]);
      end
      foreach (frames[q])
        wait_all_written(frames[q]);

      // in odd rounds lane and bank events land among the reads as well
      if (round % 2 == 0)
        wait_cycles(200);
      taken_before = model.counters[CNT_COMPLETIONS];
      reads.delete();
      for (int q = 0; q < 24; q++) begin
        axil_op op;
        int index;
        case (q % 3)
          0: index = CNT_COMPLETIONS;
          1: index = CNT_WRITE_ERRORS;
          default: index = random.below(NUM_COUNTERS);
        endcase
        op = axil_push(0, counter_address(index), 0, 0);
        op.hold = 0;
        reads.push_back(op);
      end
      if (round % 2 == 1)
        for (int lane = 0; lane < 4; lane++) begin
          frame f;
          case ((lane + round) % 4)
            0: f = nd_frame(TYPE_XFER_RDY, 12);
            1: begin
              f = nd_frame(TYPE_COMMAND, 40);
              corrupt(f);
            end
            2: f = raw_data_frame(16'(fresh(lane) * 4 + lane), 0, 64);
            default: f = runt(5);
          endcase
          send(lane, f, cycle + 10 + 3 * lane);
        end
      cpl_percent = (round < 4) ? 100 : 50;
      wait_cycles(random.range(10, 40));
      b_hold = 0;
      wait_cycles(random.range(0, 20));
      cpl_block = 0;
      foreach (reads[q])
        axil_finish(reads[q]);
      cpl_percent = 100;
      taken_after = model.counters[CNT_COMPLETIONS];
      foreach (reads[q]) begin
        int index;
        index = int'(reads[q].addr - REG_FRAMES_GOOD) / 4;
        if (index == CNT_COMPLETIONS && reads[q].rdata > taken_before && reads[q].rdata < taken_after)
          partial++;
        if (index == CNT_COMPLETIONS || index == CNT_WRITE_ERRORS)
          foreach (model.events[e])
            if (model.events[e].index == index)
              for (int lag = 1; lag <= 2; lag++)
                if (model.events[e].cause + lag == reads[q].answered)
                  edges[index == CNT_WRITE_ERRORS][lag - 1]++;
      end
      settle(50);
    end
    model.event_window = 0;
    if (partial == 0)
      fail("no read of COMPLETIONS landed while the completions were being taken");
    for (int k = 0; k < 2; k++)
      for (int lag = 1; lag <= 2; lag++)
        if (edges[k][lag - 1] == 0)
          fail($sformatf("no read of %s was loaded %0d cycles after one of its events", k ? "WRITE_ERRORS" : "COMPLETIONS", lag));
  endtask

  // A FRESH TAG INDEX IN ONE HALF OF A BANK'S TAGS
  function automatic int fresh_half(int bank, int half);
    int index;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      index = (half == 0) ? random.range(8, TAGS_PER_BANK / 2 - 1) : random.range(TAGS_PER_BANK / 2, TAGS_PER_BANK - 1);
      if (!tag_used[bank].exists(index)) begin
        tag_used[bank][index] = 1;
        return index;
      end
    end
    fail($sformatf("no free tag left in half %0d of bank %0d", half, bank));
    return 8;
  endfunction

  // EXPECTED LENGTH AGAINST 64 x F FOR EVERY FRAME SIZE
  task automatic part_load_limits();
    command c;
    command refused;
    command taken [$];
    bit [127:0] data;
    int size;
    int limit;
    int lengths [$];
    int bank;
    int mark;
    set_lane_rate(5);
    settle(50);
    mark = cpl_log_value.size();
    for (int code = 0; code < 5; code++) begin
      size = 64 << code;
      limit = 64 * size;

      // the limit and two lengths under it are taken
      lengths = '{limit, random.range(limit / 2 + 1, limit - 1), random.range(1, limit / 2)};
      foreach (lengths[q]) begin
        bank = random.below(4);
        c = new_command(bank, fresh(bank), code, lengths[q], random_base(random.chance(50)));
        void'(load(c));
        taken.push_back(c);
      end

      // The limit is a power of two, so for each bit of the length one refused length needs that bit to
      // pass: the limit plus that bit below it, and the bit with a remainder under the limit above it.
      bank = random.below(4);
      refused = new_command(bank, fresh(bank), code, 0, random_base(0));
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        data = refused.load_data();
        if (bit_index < 12 + code)
          data[95:64] = 32'(limit) + (32'd1 << bit_index);
        else
          data[95:64] = (32'd1 << bit_index) + 32'(random.range(1, limit - 1));
        void'(ctx_push(refused.tag, data, null));
      end
    end
    settle(50);

    // a full frame in the last slot of each command loaded at the limit
    foreach (taken[q]) begin
      size = taken[q].frame_size();
      if (taken[q].expected == 64 * size)
        send(q % 4, data_frame(taken[q], 63 * size, size));
    end
    settle(50);
    foreach (taken[q])
      void'(retire(taken[q].tag));
    settle(50);
    foreach (taken[q]) begin
      size = taken[q].frame_size();
      expect_log(mark, taken[q].tag[11:0], '{STATUS_RETIRED}, '{(taken[q].expected == 64 * size) ? size : 0},
                 $sformatf("LOAD of %0d bytes with size code %0d", taken[q].expected, taken[q].code));
    end
  endtask

  // EVERY SLOT OF A COMMAND TWICE, FOR THE TWO SMALLEST FRAME SIZES
  task automatic part_slot_duplicates();
    command c;
    int slots [$];
    int size;
    int bank;
    int lane;
    set_lane_rate(5);
    b_min = 1;
    b_max = 10;
    settle(50);
    for (int code = 0; code < 2; code++) begin
      size = 64 << code;
      bank = random.below(4);
      c = new_command(bank, fresh(bank), code, 64 * size, random_base(random.chance(50)));
      void'(load(c));
      wait_loaded(c);
      slots.delete();
      for (int s = 0; s < 64; s++)
        slots.push_back(s);
      shuffle(slots);
      foreach (slots[q]) begin
        lane = random.below(4);
        send(lane, data_frame(c, longint'(slots[q]) * size, size));
        send(lane, data_frame(c, longint'(slots[q]) * size, random.chance(50) ? size : random.range(1, size)));
      end
      wait_finished(c);
      settle(50);
    end
  endtask

  // EVERY TAG LOADED, RETIRED AND RETIRED AGAIN
  task automatic part_tag_sweep();
    command cmds [$];
    int mark;
    set_lane_rate(5);
    settle(50);
    mark = cpl_log_value.size();
    for (int index = 0; index < TAGS_PER_BANK; index++)
      for (int bank = 0; bank < 4; bank++) begin
        command c;
        c = new_command(bank, index, random.below(5), random.range(1, 4096), random_base(0));
        void'(load(c));
        cmds.push_back(c);
      end
    foreach (cmds[q])
      void'(retire(cmds[q].tag));
    foreach (cmds[q])
      void'(retire(cmds[q].tag));
    settle(100, 100000);
    foreach (cmds[q])
      expect_log(mark, cmds[q].tag[11:0], '{STATUS_RETIRED, STATUS_NO_CONTEXT}, '{0, 0}, "tag sweep");
  endtask

  // ONE-CYCLE RST_N WHILE CONTEXT REQUESTS GO THROUGH THE BANKS
  task automatic part_reset_requests();
    ctx_item items [4];
    command c;
    longint first;
    int limit;
    set_lane_rate(5);
    for (int k = 0; k < 24; k++) begin
      settle(50);
      limit = 400;
      while (!ctx_ready && limit > 0)
        wait_for("ctx_ready before the requests cut by rst_n", limit);

      // A RETIRE of an unknown tag on every bank, and the reset k cycles after the first is taken. None of
      // them may complete, since rst_n ends every request in flight.
      for (int bank = 0; bank < 4; bank++)
        items[bank] = retire(16'(fresh(bank) * 4 + bank));
      limit = 400;
      while (!items[0].done && limit > 0)
        wait_for("the first RETIRE to be taken", limit);
      wait_cycles(k);
      c = new_command(k % 4, fresh(k % 4), 0, 64, random_base(0));
      pulse_core_reset(1, first);
      load_after_reset(c, first);
    end
  endtask

  task automatic load_after_reset(command c, longint first);
    ctx_item item;
    item = load(c, first);
    wait_ctx_done(item);
    send(random.below(4), data_frame(c, 0, 64));
    wait_finished(c);
    wait_initialized();
  endtask

  // SHORT FRAMES OF TWO TAGS BACK TO BACK ON ONE BANK
  task automatic part_short_pairs();
    command a;
    command b;
    frame f;
    frame g;
    longint start;
    int slot_a;
    int slot_b;
    int length;
    int mark;
    set_lane_rate(5);
    b_min = 1;
    b_max = 10;
    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++)
        for (int beats = 2; beats <= 3; beats++) begin
          settle(50);

          // each tag with a different slot already taken
          a = new_command(bank, fresh_half(bank, half), 0, 4096, random_base(0));
          b = new_command(bank, fresh_half(bank, half), 0, 4096, random_base(0));
          void'(load(a));
          void'(load(b));
          wait_loaded(a);
          wait_loaded(b);
          mark = cpl_log_value.size();
          slot_a = random.below(64);
          slot_b = (slot_a + 1 + random.below(63)) % 64;
          send(0, data_frame(a, longint'(slot_a) * 64, 64));
          send(0, data_frame(b, longint'(slot_b) * 64, 64));
          settle(50);

          // then each takes the other's slot, the two frames ending on two lanes in one cycle
          length = 16 * beats - random.below(16);
          f = data_frame(a, longint'(slot_b) * 64, length);
          g = data_frame(b, longint'(slot_a) * 64, length);
          start = cycle + 4;
          send(1, f, start);
          send(2, g, start);
          settle(50, 4000);
          void'(retire(a.tag));
          void'(retire(b.tag));
          wait_finished(a);
          wait_finished(b);
          settle(50);
          expect_log(mark, a.tag[11:0], '{STATUS_RETIRED}, '{64 + length}, "short frames of two tags back to back, first tag");
          expect_log(mark, b.tag[11:0], '{STATUS_RETIRED}, '{64 + length}, "short frames of two tags back to back, second tag");
        end
  endtask

  // DROPPED FRAMES QUEUED BEHIND A STALLED WRITE PORT
  task automatic part_stalled_drops();
    command blocker;
    command c;
    frame f;
    int other;
    int mark;
    set_lane_rate(5);
    b_min = 1;
    b_max = 10;
    for (int bank = 0; bank < 4; bank++) begin
      settle(50);
      other = (bank + 1) % 4;
      blocker = new_command(other, fresh(other), 4, 1024, random_base(0));
      c = new_command(bank, fresh(bank), 0, 1000, random_base(1));
      void'(load(blocker));
      void'(load(c));
      wait_loaded(blocker);
      wait_loaded(c);
      mark = cpl_log_value.size();

      // Another bank's burst holds the port, then two short frames are taken and nine dropped behind them,
      // more than the staging slots and the frame queue hold while the port is stalled.
      w_block = 1;
      f = data_frame(blocker, 0, 1024);
      send(0, f);
      wait_written(f);
      wait_cycles(20);
      send(1, data_frame(c, 0, 16));
      send(1, data_frame(c, 64, 16));
      for (int q = 0; q < 9; q++)
        case (q % 3)
          0: send(1, data_frame(c, 0, 16));
          1: send(1, raw_data_frame(16'(fresh(bank) * 4 + bank), 0, 16));
          default: send(1, data_frame(c, 960, 64));
        endcase
      wait_cycles(800);
      w_block = 0;
      wait_finished(blocker);
      settle(50, 4000);
      void'(retire(c.tag));
      wait_finished(c);
      settle(50);
      expect_log(mark, c.tag[11:0], '{STATUS_RETIRED}, '{32}, "two frames taken ahead of drops behind a stalled port");
    end
  endtask

  // LANE BUFFERS FILLED TO THEIR LAST BEATS WITH ND_READY LOW
  task automatic part_buffer_limit();
    int lengths [3] = '{1024, 960, 200};
    frame held [4][3];
    int places;
    set_lane_rate(5);
    wait_quiet("traffic ahead of the buffer limit");

    // A packet of lane 1 holds the non-data output, so nothing leaves lanes 0 and 2 until nd_ready returns.
    // Their first two frames take 124 of the 128 beats and the third cannot fit.
    nd_block = 1;
    send(1, nd_frame(TYPE_XFER_RDY, 256));
    for (int lane = 0; lane < 4; lane += 2)
      for (int q = 0; q < 3; q++) begin
        held[lane][q] = nd_frame(TYPE_COMMAND, lengths[q]);
        send(lane, held[lane][q], (q == 0) ? cycle + 200 : 0);
      end
    wait_cycles(1500);

    // The stored dwords never exceed the buffer, and ready is low only with at most 4 places left
    for (int lane = 0; lane < 4; lane += 2) begin
      places = 128 * 4;
      for (int q = 0; q < 3; q++) begin
        if (held[lane][q].sent)
          places -= 4 * ((lengths[q] + 15) / 16);
        else if (lane_frame[lane] == held[lane][q] && lane_index[lane] > 6)
          places -= lane_index[lane] - 6;
      end
      if (held[lane][2].sent)
        fail($sformatf("lane %0d took a whole frame that does not fit its buffer while nothing could leave", lane));
      else if (places < 0)
        fail($sformatf("lane %0d took %0d dwords more than its buffer holds", lane, -places));
      if (lane_ready[lane])
        fail($sformatf("lane_ready[%0d] high with the buffer full and nothing leaving", lane));
      else if (places > 4)
        fail($sformatf("lane_ready[%0d] low with %0d dword places of the buffer left", lane, places));
    end

    nd_block = 0;
    wait_quiet("the non-data frames of the full lane buffers");
  endtask

  // LATENCY READS THE LONGEST GRANT LATENCY OVER ALL LANES
  task automatic part_latency_max();
    command first;
    command second;
    command pending;
    longint start;
    int grant;
    set_lane_rate(5);
    wait_quiet("traffic ahead of the latency sweep");

    // Lane 3's short frame reaches bank 0 one cycle later in each trial. A context load waiting behind lane 2's
    // frame holds it back, so the grant latency rises from 2 to 3 once it arrives in the second idle cycle.
    grant = latency_seen[1];
    for (int delay = 340; delay > 290 && grant < 3; delay--) begin
      first = new_command(0, fresh(0), 4, 1024, random_base(1));
      second = new_command(0, fresh(0), 0, 16, random_base(1));
      pending = new_command(0, fresh(0), 0, 16, random_base(1));
      void'(load(first));
      void'(load(second));
      wait_loaded(first);
      wait_loaded(second);
      wait_cycles(LOAD_MARGIN + 4);
      start = cycle + 2;
      send(2, data_frame(first, 0, 1024), start);
      send(3, data_frame(second, 0, 16), start + delay);
      void'(load(pending, start + 300));
      wait_finished(first);
      wait_finished(second);
      wait_loaded(pending);
      settle(50);
      check_latency(0);
      grant = latency_seen[1];
    end
    if (grant != 3)
      fail($sformatf("the sweep on lanes 2 and 3 left a grant latency of %0d, not 3", grant));

    // A frame of lane 0 on an idle bank waits 2 cycles, and the register must still read 3
    first = new_command(1, fresh(1), 0, 16, random_base(1));
    void'(load(first));
    wait_loaded(first);
    wait_cycles(LOAD_MARGIN + 4);
    send(0, data_frame(first, 0, 16));
    wait_finished(first);
    settle(50);
    check_latency(0);
    wait_quiet("the latency sweep");
  endtask

  // RST_N ALONE WITH AN AW HELD ON THE PORT
  task automatic part_reset_held_address();
    command c;
    command next;
    frame f;
    burst held;
    longint first;
    int limit;
    int mark;
    set_lane_rate(5);
    b_min = 2;
    b_max = 20;
    aw_percent = 100;
    w_percent = 100;
    settle(50);
    for (int variant = 0; variant < 2; variant++) begin
      int flushed;
      flushed = model.flushed_bursts;
      c = new_command(2, fresh(2), 4, 1024, random_base(1));
      void'(load(c));
      wait_loaded(c);
      mark = cpl_log_value.size();

      // 0: rst_n in the cycle the AW appears, 1: a long rst_n once the burst has waited
      aw_block = 1;
      f = data_frame(c, 0, 1024);
      send(0, f);
      limit = 20000;
      while (!(m_axi_awvalid && m_axi_awid == 2'd2 && m_axi_awlen == 8'd63 && m_axi_awaddr == c.base) && limit > 0)
        wait_for("the AW of the 64-beat burst", limit);
      if (variant == 1)
        wait_cycles(60);
      pulse_core_reset((variant == 0) ? 1 : 24, first);
      while (cycle < first + RESET_SETTLE + 20) begin
        @(negedge clk);
        if (!m_axi_awvalid)
          fail("the AW held on the port was withdrawn by rst_n");
      end

      // The old burst is answered long before a new command's burst on the same ID. A response of the old burst
      // taken as the new one would release the new completion while its own write is unanswered.
      b_hold = 1;
      aw_block = 0;
      limit = 2000;
      while (!(model.unanswered[2].size() > 0 && model.unanswered[2][0].w_done) && limit > 0)
        wait_for("the last beat of the burst held across rst_n", limit);
      if (model.unanswered[2].size() == 0)
        return;
      held = model.unanswered[2][0];
      if (!held.flush)
        fail($sformatf("variant %0d: the first burst on ID 2 after rst_n is not the one it cut", variant));
      b_min = 400;
      b_max = 400;
      next = new_command(2, fresh(2), 4, 1024, random_base(0));
      void'(load(next, first));
      wait_loaded(next);
      send(1, data_frame(next, 0, 1024));
      limit = 30000;
      while (!new_burst_done() && limit > 0)
        wait_for("the burst of the command after rst_n", limit);
      b_hold = 0;
      limit = 2000;
      while (!held.b_done && limit > 0)
        wait_for("the response of the burst held across rst_n", limit);
      wait_cycles(100);
      if (log_count(mark, next.tag[11:0]) != 0)
        fail($sformatf("variant %0d: tag %03h completed with its write unanswered:%s", variant, next.tag[11:0],
                       show_log(mark, next.tag[11:0])));
      b_min = 2;
      b_max = 20;
      wait_finished(next);
      settle(50);
      expect_log(mark, next.tag[11:0], '{STATUS_OK}, '{1024}, $sformatf("variant %0d, command after rst_n", variant));
      if (log_count(mark, c.tag[11:0]) != 0)
        fail($sformatf("variant %0d: tag %03h cut by rst_n completed with%s", variant, c.tag[11:0], show_log(mark, c.tag[11:0])));
      if (model.flushed_bursts == flushed)
        fail($sformatf("variant %0d: the burst held across rst_n had no beat with strobes low", variant));
    end
    wait_quiet("the bursts held across rst_n");
  endtask

  // TAG INDEXES ON BOTH SIDES OF TAGS_PER_BANK
  // A completion carries only tag bits [11:0], so an index is sampled only where no other index of the
  // run shares its low ten bits.
  function automatic void add_index(ref int indexes [$], input int index);
    foreach (indexes[i])
      if (indexes[i] % 1024 == index % 1024)
        return;
    indexes.push_back(index);
  endfunction

  task automatic part_tag_range();
    command cmds [$];
    int lengths [$];
    bit whole [$];
    int indexes [$];
    bit [31:0] unknown_before;
    int in_range;
    int out_of_range;
    int mark;
    set_lane_rate(5);
    b_min = 2;
    b_max = 20;
    settle(50);
    mark = cpl_log_value.size();
    unknown_before = model.counters[CNT_UNKNOWN_TAGS];
    in_range = 0;
    out_of_range = 0;

    // loads below the limit, at it, up to index 1,023 and beyond
    for (int bank = 0; bank < 4; bank++) begin
      indexes.delete();
      add_index(indexes, TAGS_PER_BANK - 1);
      add_index(indexes, TAGS_PER_BANK - 2);
      add_index(indexes, TAGS_PER_BANK / 2);
      add_index(indexes, TAGS_PER_BANK / 2 - 1);
      add_index(indexes, fresh(bank));
      add_index(indexes, fresh(bank));
      add_index(indexes, TAGS_PER_BANK);
      add_index(indexes, TAGS_PER_BANK + 1);
      add_index(indexes, 1023);
      if (TAGS_PER_BANK + 2 < 1023) begin
        add_index(indexes, random.range(TAGS_PER_BANK + 2, 1022));
        add_index(indexes, random.range(TAGS_PER_BANK + 2, 1022));
      end
      add_index(indexes, random.range(1024, 2047));
      add_index(indexes, random.range(2048, 16383));
      foreach (indexes[q]) begin
        command c;
        int code;
        int size;
        int length;
        code = random.below(5);
        size = 64 << code;
        length = random.range(1, (size < 256) ? size : 256);
        whole.push_back(random.chance(50));
        c = new_command(bank, indexes[q], code, whole[$] ? length : length + random.range(1, 2 * size),
                        random_base(random.chance(50)));
        void'(load(c));
        cmds.push_back(c);
        lengths.push_back(length);
      end
    end
    settle(LOAD_MARGIN);

    // one good frame for each tag
    foreach (cmds[q]) begin
      if (int'(cmds[q].tag[15:2]) < TAGS_PER_BANK) begin
        send(random.below(4), data_frame(cmds[q], 0, lengths[q]));
        in_range++;
      end else begin
        send(random.below(4), raw_data_frame(cmds[q].tag, 0, lengths[q]));
        out_of_range++;
      end
    end
    settle(100);

    // the first RETIRE ends a short command, the second finds no context
    foreach (cmds[q])
      void'(retire(cmds[q].tag));
    settle(100);
    foreach (cmds[q])
      void'(retire(cmds[q].tag));
    settle(100);
    wait_quiet("the tag range", 20000);

    foreach (cmds[q]) begin
      string what;
      what = $sformatf("index %0d of bank %0d with %0d tags per bank", int'(cmds[q].tag[15:2]), int'(cmds[q].tag[1:0]),
                       TAGS_PER_BANK);
      if (int'(cmds[q].tag[15:2]) >= TAGS_PER_BANK)
        expect_log(mark, cmds[q].tag[11:0], '{STATUS_LOAD_REFUSED, STATUS_LOAD_REFUSED, STATUS_LOAD_REFUSED}, '{0, 0, 0}, what);
      else if (whole[q])
        expect_log(mark, cmds[q].tag[11:0], '{STATUS_OK, STATUS_NO_CONTEXT, STATUS_NO_CONTEXT}, '{lengths[q], 0, 0}, what);
      else
        expect_log(mark, cmds[q].tag[11:0], '{STATUS_RETIRED, STATUS_NO_CONTEXT}, '{lengths[q], 0}, what);
    end
    if (in_range == 0 || out_of_range == 0)
      fail($sformatf("the tag range has %0d indexes in range and %0d out of range", in_range, out_of_range));
    if (model.counters[CNT_UNKNOWN_TAGS] - unknown_before != 32'(out_of_range))
      fail($sformatf("the model counts %0d unknown tags for %0d frames out of range",
                     model.counters[CNT_UNKNOWN_TAGS] - unknown_before, out_of_range));
    check_counters("tag range");
  endtask

  // RST_N SAMPLED LOW AROUND THE GRANTS OF A FRAME'S BURSTS
  // In each trial the edge at the end of cycle t + offset samples rst_n low, t being the cycle that takes
  // the frame's CRC dword. On an idle block the first burst is granted in cycle t + 16, and the second
  // burst of a frame split at 4 KB nine cycles later.
  localparam int RESET_AW_FIRST = 10;

  task automatic part_reset_aw();
    int banks [4] = '{0, 1, 3, 2};
    int lanes [4] = '{2, 0, 1, 3};
    int last_offsets [4] = '{24, 24, 30, 24};
    command c;
    set_lane_rate(5);
    aw_percent = 100;
    w_percent = 100;
    b_min = 2;
    b_max = 20;
    settle(50);
    for (int setup = 0; setup < 4; setup++) begin
      bit early_aw;
      bit late_aw;
      early_aw = 0;
      late_aw = 0;
      for (int offset = RESET_AW_FIRST; offset <= last_offsets[setup]; offset++) begin
        frame f;
        bit [63:0] base;
        longint taken;
        longint first;
        int presented;

        // aligned, unaligned in one burst, and two bursts across a 4 KB boundary
        case (setup)
          1: begin
            base = random_base(0);
            base[11:10] = 2'b00;
          end
          2: base = random_base(1) + 64'd4096 - 64'd128;
          default: base = random_base(1);
        endcase
        c = new_command(banks[setup], 4, 2, 1024, base);
        void'(load(c));
        f = data_frame(c, 0, 256);
        send(lanes[setup], f);
        wait_sent(f);
        taken = f.sent_cycle;
        if (cycle > taken + offset - 2) begin
          fail($sformatf("the reset for offset %0d comes too late", offset));
          return;
        end
        wait_cycles(int'(taken + offset - 2 - cycle));
        pulse_core_reset(1 + (offset + setup) % 3, first);
        wait_quiet($sformatf("bank %0d after rst_n at offset %0d", banks[setup], offset), 20000);
        if (core_fall != taken + offset)
          fail($sformatf("rst_n was sampled low %0d cycles after the CRC dword, not %0d", core_fall - taken, offset));

        // every burst presented before that edge went out whole, and no other
        presented = 0;
        if (f.writes == null) begin
          fail($sformatf("the frame of bank %0d for offset %0d was not accepted", banks[setup], offset));
          return;
        end
        foreach (f.writes.bursts[i]) begin
          burst b;
          b = f.writes.bursts[i];
          if (!b.seen)
            continue;
          presented++;
          if (b.aw_cycle > core_fall)
            fail($sformatf("AW of the burst at %h taken %0d cycles after rst_n was sampled low", b.addr, b.aw_cycle - core_fall));
          if (!b.w_done)
            fail($sformatf("the burst at %h, presented before rst_n was sampled low, ended after %0d of %0d beats", b.addr,
                           b.beats, b.len + 1));
        end
        if (verbose)
          $display("reset_aw bank %0d lane %0d offset %0d: %0d of %0d bursts presented", banks[setup], lanes[setup], offset,
                   presented, f.writes.bursts.size());
        if (offset == RESET_AW_FIRST)
          early_aw = (presented > 0);
        if (offset == last_offsets[setup])
          late_aw = (presented == f.writes.bursts.size());
        wait_initialized();
      end
      if (early_aw || !late_aw)
        fail($sformatf("offsets %0d to %0d do not span the grants on bank %0d", RESET_AW_FIRST, last_offsets[setup],
                       banks[setup]));
    end

    // the block writes and completes after the last reset
    c = new_command(0, 4, 2, 256, random_base(0));
    void'(load(c));
    send(2, data_frame(c, 0, 256));
    wait_finished(c);
  endtask
