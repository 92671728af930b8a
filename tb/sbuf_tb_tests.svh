  // RESET CONTROL

  task automatic assert_resets(input bit core, input bit smp, input bit apb);
    realtime now;
    now = $realtime;
    if (core) begin
      core_rst_n = 1'b0;
      sbuf_ref::core_reset_fall(now);
    end
    if (smp) begin
      smp_rst_n = 1'b0;
      sbuf_ref::smp_reset_fall(now);
    end
    if (apb) begin
      apb_rst_n = 1'b0;
      ctrl_shadow = 32'h1;
    end
  endtask

  task automatic release_resets(input bit core, input bit smp, input bit apb);
    realtime now;
    now = $realtime;
    if (core) begin
      core_rst_n = 1'b1;
      sbuf_ref::core_reset_rise(now);
    end
    if (smp) begin
      smp_rst_n = 1'b1;
      sbuf_ref::smp_reset_rise(now);
    end
    if (apb) begin
      apb_rst_n = 1'b1;
      sbuf_ref::apb_reset_rise(now);
      sbuf_ref::set_write_enable(1'b1, now);
    end
  endtask

  task automatic power_on_reset();
    #(reset_length);
    release_resets(1'b1, 1'b1, 1'b1);
    #(sbuf_ref::start_guard + 20.0 * core_period + 3.0 * apb_period);
  endtask

  task automatic writer_flush();
    @(negedge smp_clk);
    smp_pushed = smp_popped;
  endtask

  // Releases resets just after a sample clock edge, so that a start mark lands on the first edge after.
  task automatic release_with_start(input bit core, input bit smp, input bit apb, input int samples);
    writer_flush();
    push_cycle(8, 1'b1, 1'b0);
    @(posedge smp_clk);
    #0.05;
    release_resets(core, smp, apb);
    write_samples(samples, 8, 1'b0, 1'b1);
  endtask

  // SHARED STEPS

  real figure_rate = -1.0;

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic int tag_of(int s);
    return sbuf_ref::serial_tag(s);
  endfunction

  function automatic int length_of(int s);
    return sbuf_ref::serial_length(s);
  endfunction

  function automatic int newest();
    return sbuf_ref::newest_serial();
  endfunction

  function automatic int unused_tag();
    return (sbuf_ref::next_tag + 100) % 256;
  endfunction

  // A read of a settled sector with offsets over all of it and past its end.
  task automatic random_read(input int r, input int s, input int longest);
    int total;
    int offset;
    int length;
    if (s < 0)
      return;
    total = length_of(s);
    case (sbuf_ref::random_below(6))
      0: offset = 0;
      1: offset = total > 16 ? total - sbuf_ref::random_range(1, 16) : 0;
      2: offset = sbuf_ref::random_below(total + 9);
      default: offset = sbuf_ref::random_below(total > 0 ? total : 1);
    endcase
    if (offset > 4095)
      offset = 4095;
    length = sbuf_ref::random_range(1, longest);
    if (sbuf_ref::random_below(24) == 0)
      length = 0;
    queue_command(r, tag_of(s), offset, length, sbuf_ref::random_below(4) == 0 ? sbuf_ref::random_below(6) : 0);
  endtask

  task automatic wait_open_sure(input int s);
    while (newest() < s || sbuf_ref::serial_open_sure(s) > $realtime)
      @(negedge core_clk);
  endtask

  // Reads the entry through APB, bounding the time to the done bit.
  task automatic table_fetch(input int index, output logic [45:0] value, output realtime started);
    logic [31:0] low_word;
    logic [31:0] high_word;
    bit error;
    bit lost;
    apb_access(1'b1, ADDR_TABLE_INDEX, index, 4'hf, low_word, error, lost, started);
    if (error || lost)
      fail($sformatf("TABLE_INDEX write of %0d gives slverr %0b lost %0b with the core running", index, error, lost));
    high_word = '0;
    for (int poll = 0; poll < 20 && !high_word[31]; poll++) begin
      apb_read(ADDR_TABLE_DATA1, high_word, error);
      if (error)
        fail("TABLE_DATA1 read gives slverr");
    end
    if (!high_word[31] || $realtime - started > 12.0 * apb_period)
      fail($sformatf("table read of entry %0d not done %0.0f ns after the TABLE_INDEX write", index,
                     $realtime - started));
    if (high_word[30:14] != 0)
      fail($sformatf("TABLE_DATA1 reads %08h, bits 30:14 should be zero", high_word));
    apb_read(ADDR_TABLE_DATA0, low_word, error);
    if (error)
      fail("TABLE_DATA0 read gives slverr");
    value = {high_word[13:0], low_word};
  endtask

  task automatic table_read(input int index);
    logic [45:0] value;
    realtime started;
    string message;
    table_fetch(index, value, started);
    if (!sbuf_ref::entry_expect(index, started, value, message))
      fail(message);
  endtask

  task automatic table_resolve(input int index);
    logic [45:0] value;
    realtime started;
    string message;
    table_fetch(index, value, started);
    if (!sbuf_ref::resolve_entry(index, value, message))
      fail(message);
    if (!sbuf_ref::entry_expect(index, started, value, message))
      fail(message);
  endtask

  // Settles, from STATUS, whether a start mark that met the end of a reset was taken.
  task automatic status_resolve();
    logic [31:0] value;
    bit error;
    string message;
    #(sbuf_ref::commit_window + 4.0 * apb_period);
    apb_read(ADDR_STATUS, value, error);
    if (error || value[22])
      fail($sformatf("STATUS reads %08h slverr %0b after the resets ended", value, error));
    if (!sbuf_ref::resolve_next_tag(value[7:0], message))
      fail(message);
  endtask

  // Table entries and reads of the newest sectors, each read past its end.
  task automatic check_recent(input int count);
    int s;
    int total;
    for (int n = 0; n < count; n++) begin
      s = newest() - n;
      if (s < 0 || !sbuf_ref::serial_settled(s, $realtime))
        continue;
      total = length_of(s);
      table_read(tag_of(s) % 32);
      queue_command(n % 4, tag_of(s), 0, total + 8);
      queue_command(n % 4, tag_of(s), total > 5 ? total - 5 : 0, 20);
      if (total <= 4095)
        queue_command(n % 4, tag_of(s), total, 8);
    end
    readers_drain();
  endtask

  // RUNS

  task automatic test_workload();
    int first;
    write_sector(4096);
    write_sector(4096);
    write_sector(4096);
    writer_settle();
    first = newest() - 2;

    // the writer goes on at full rate while all four readers replay
    write_sector(4096);
    write_sector(4096);
    core_cycles(8);
    rates_clear();
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < 4; k++)
        queue_command(r, tag_of(first + (r + k) % 3), 0, 4096);
    readers_drain();
    figure_rate = rate_least();
    for (int r = 0; r < 4; r++)
      $display("reader %0d: %0d samples in %0d cycles", r, samples_moved[r], last_transfer[r] - first_transfer[r] + 1);
  endtask

  task automatic test_latency();
    int lengths [6];
    int offsets [10];
    int base;
    int s;
    int committed;
    lengths = '{4096, 4096, 1000, 333, 4096, 64};
    offsets = '{0, 8, 15, 16, 24, 100, 1000, 4080, 4088, 4095};
    foreach (lengths[k])
      write_sector(lengths[k]);
    writer_settle();
    base = newest() - 5;

    // four readers start together on one sector
    foreach (offsets[k]) begin
      @(negedge core_clk);
      for (int r = 0; r < 4; r++)
        queue_command(r, tag_of(base), offsets[k], 64);
      readers_drain();
    end
    for (int k = 0; k < 8; k++) begin
      @(negedge core_clk);
      for (int r = 0; r < 4; r++)
        queue_command(r, tag_of(base + (k % 2 == 0 ? 0 : (r == 2 ? 4 : r))), 16 * k + r * (k % 3),
                      sbuf_ref::random_range(8, 120));
      readers_drain();
    end

    // queued commands released together
    for (int k = 0; k < 6; k++) begin
      @(negedge core_clk);
      for (int r = 0; r < 4; r++) begin
        queue_command(r, tag_of(base + r % 2), 16 * r + k, 200);
        queue_command(r, tag_of(base + 4), sbuf_ref::random_below(4000), 40);
        queue_command(r, tag_of(base + 1), sbuf_ref::random_below(4000), sbuf_ref::random_range(8, 90));
      end
      readers_drain();
    end

    first_past_stream(base);
    lockstep_contention(base);
    first_requests_at_writes(base);
    firsts_beside_commit(base);

    // back-to-back streams while the writer runs at full rate
    write_sector(4096);
    write_sector(4096);
    for (int k = 0; k < 40; k++)
      for (int r = 0; r < 4; r++)
        random_read(r, sbuf_ref::pick_settled($realtime), 700);
    readers_drain();
    writer_settle();

    // the open sector, on words already committed
    write_samples(4096, 8, 1'b1, 1'b1);
    s = newest() + 1;
    wait_open_sure(s);
    for (int k = 0; k < 24; k++) begin
      committed = 16 * sbuf_ref::committed_words(s, $realtime);
      if (committed >= 64 && !sbuf_ref::serial_closed(s))
        queue_command(k % 4, tag_of(s), sbuf_ref::random_below(committed - 32), sbuf_ref::random_range(8, 200));
      core_cycles(sbuf_ref::random_range(10, 40));
    end
    readers_drain();
    writer_settle();

    lookups_at_commits();
    firsts_at_commit();

    // error commands between reads
    for (int k = 0; k < 12; k++)
      for (int r = 0; r < 4; r++)
        case (sbuf_ref::random_below(4))
          0: queue_command(r, unused_tag(), sbuf_ref::random_below(100), 64);
          1: queue_command(r, tag_of(base), sbuf_ref::random_below(4000), 0);
          2: queue_command(r, tag_of(base + 2), sbuf_ref::random_range(1000, 4095), 16);
          default: random_read(r, sbuf_ref::pick_settled($realtime), 200);
        endcase
    readers_drain();
  endtask

  // Reader lead starts on the word that the stream requests in that cycle, and reader late on the
  // same word a cycle later, while the stream's request still waits. First requests go before
  // streaming ones, so neither first beat may come later than without contention.
  task automatic first_past_stream(input int s);
    int word;
    for (int stream = 0; stream < 4; stream++)
      for (int lead = 0; lead < 4; lead++)
        for (int late = 0; late < 4; late++) begin
          if (lead == stream || late == stream || late == lead)
            continue;
          for (int step = 1; step <= 6; step++) begin
            word = sbuf_ref::random_below(200);
            core_cycles(4);
            queue_command(stream, tag_of(s), 16 * word, 16 * (step + 12));
            core_cycles(step);
            queue_command(lead, tag_of(s), 16 * (word + step) + sbuf_ref::random_below(9), 8);
            core_cycles(1);
            queue_command(late, tag_of(s), 16 * (word + step) + sbuf_ref::random_below(16), 8);
            readers_drain();
          end
        end
  endtask

  // Four readers read one sector in lockstep, each a word ahead of the one looked up before it, so
  // that their requests meet on one macro in every cycle. The writer adds sectors on the same banks,
  // and in every other round the readers stall until their credits run out and then catch up.
  task automatic lockstep_contention(input int s);
    int word;
    for (int round = 0; round < 16; round++) begin
      word = sbuf_ref::random_below(120);
      if (round % 4 == 0)
        write_sector(1024);
      core_cycles(4);
      for (int r = 0; r < 4; r++) begin
        queue_command(r, tag_of(s), 16 * (word + r), 1024);
        core_cycles(1);
      end
      if (round % 2 == 1) begin
        for (int r = 0; r < 4; r++)
          ready_stall[r] = 1'b1;
        core_cycles(60);
        for (int r = 0; r < 4; r++)
          ready_stall[r] = 1'b0;
      end
      readers_drain();
    end
    writer_settle();
  endtask

  // Two readers send first requests to one macro a cycle apart, the higher-numbered one first, and
  // the earlier request loses the macro to a write. The earlier arrival must then go before the
  // lower index, so its first beat is late by one cycle at most, and the later request loses the
  // macro to it for exactly one cycle. Every pair of readers is taken. The writes come one a cycle
  // as the FIFO drains 15 words after a core clock stop, 14 drains to a sector. The read word is
  // the one written in a swept cycle after the clock runs again, so that the write meets the
  // earlier reader in each of four consecutive words, and the offer is swept a few cycles either
  // way. A first beat one cycle late shows that the write met it.
  task automatic first_requests_at_writes(input int s);
    realtime stopped;
    int tries;
    int first_word;
    int target;
    int written;
    int early;
    int late;
    int pairs [6][2];
    bit met [6][4];
    pairs = '{'{3, 2}, '{1, 0}, '{3, 1}, '{2, 0}, '{3, 0}, '{2, 1}};
    tries = 0;
    for (int pair = 0; pair < 6; pair++)
      for (int shift = -2; shift <= 4; shift++)
        for (int bank = 0; bank < 4; bank++) begin
          early = pairs[pair][0];
          late = pairs[pair][1];
          @(negedge core_clk);
          stopped = $realtime;
          core_clock_held = 1'b1;
          write_samples(240, 8, tries % 14 == 0, tries % 14 == 13);
          writer_drain();
          #(20.0);
          first_word = sbuf_ref::serial_start(newest()) + 15 * (tries % 14);
          written = 4 + bank;
          target = ((first_word + written - sbuf_ref::serial_start(s)) % 32 + 32) % 32 +
                   32 * sbuf_ref::random_below(7);
          core_clock_held = 1'b0;
          sbuf_ref::core_clock_resumed(stopped, $realtime);
          first_latency[early] = -1;
          first_latency[late] = -1;
          core_cycles(written + shift);
          queue_command(early, tag_of(s), 16 * target, 8);
          core_cycles(1);
          queue_command(late, tag_of(s), 16 * target, 8);
          writer_settle();
          readers_drain();
          if (first_latency[early] == sbuf_ref::UNCONTENDED_LATENCY + 1) begin
            met[pair][bank] = 1'b1;
            if (first_latency[late] != sbuf_ref::UNCONTENDED_LATENCY + 1)
              fail($sformatf("reader %0d: first beat %0d cycles after acceptance, %0d behind the older first request of reader %0d on its macro",
                             late, first_latency[late], sbuf_ref::UNCONTENDED_LATENCY + 1, early));
          end
          tries++;
        end

    for (int pair = 0; pair < 6; pair++)
      for (int bank = 0; bank < 4; bank++)
        if (!met[pair][bank])
          fail($sformatf("bench plan: no write met the first request of reader %0d before reader %0d on word %0d of the drain",
                         pairs[pair][0], pairs[pair][1], 4 + bank));
  endtask

  // Readers 0 and 2 wait for one word of the open sector, so that its commit releases both first
  // requests in one cycle on the macro just written. Reader 3 sends a first request to a macro four
  // places away in the same bank, offered in a swept cycle after a core clock stop, as above, with
  // 12 words in each drain. In the cycle in which the three requests meet, reader 0 takes the
  // written macro and reader 3 the other read port, while reader 2 waits for reader 0. No write or
  // older first request ever meets reader 3's macro, so its first beat must come as without
  // contention in every offer.
  task automatic firsts_beside_commit(input int s);
    realtime stopped;
    int open;
    int written;
    int word;
    int beside;
    longint accepted;
    longint beat [4];
    bit met [4];
    write_samples(128, 8, 1'b1, 1'b0);
    writer_settle();
    open = newest();
    for (int bank = 0; bank < 4; bank++) begin
      met[bank] = 1'b0;
      for (int shift = 2; shift <= 6; shift++) begin
        written = 4 + bank;
        word = sbuf_ref::serial_pushed(open) / 16 + written;
        beside = ((sbuf_ref::serial_start(open) + word + 16 - sbuf_ref::serial_start(s)) % 32 + 32) % 32 +
                 32 * sbuf_ref::random_below(7);
        queue_command(0, tag_of(open), 16 * word + 3, 8);
        queue_command(2, tag_of(open), 16 * word + 3, 8);
        core_cycles(20);

        @(negedge core_clk);
        stopped = $realtime;
        core_clock_held = 1'b1;
        write_samples(192, 8, 1'b0, 1'b0);
        writer_drain();
        #(20.0);
        core_clock_held = 1'b0;
        sbuf_ref::core_clock_resumed(stopped, $realtime);
        first_latency[3] = -1;
        fork
          begin
            core_cycles(written + shift);
            queue_command(3, tag_of(s), 16 * beside + sbuf_ref::random_below(9), 8);
          end
        join_none

        // acceptance and first beats
        accepted = -1;
        for (int r = 0; r < 4; r++)
          beat[r] = -1;
        for (int k = 0; k < 400 && (beat[0] < 0 || beat[2] < 0 || beat[3] < 0); k++) begin
          @(posedge core_clk);
          if (accepted < 0 && rd_cmd_valid[3] === 1'b1 && rd_cmd_ready[3] === 1'b1)
            accepted = core_cycle;
          for (int r = 0; r < 4; r++)
            if (beat[r] < 0 && rd_data_valid[r] === 1'b1)
              beat[r] = core_cycle;
        end
        if (accepted < 0 || beat[0] < 0 || beat[2] < 0 || beat[3] < 0)
          fail($sformatf("bench plan: readers 0, 2 and 3 gave no first beat for word %0d of sector %0d", word, open));
        else if (beat[0] - accepted - 1 == sbuf_ref::UNCONTENDED_LATENCY)
          met[bank] = 1'b1;
        writer_settle();
        readers_drain();
        if (first_latency[3] != sbuf_ref::UNCONTENDED_LATENCY)
          fail($sformatf("reader 3: first beat %0d cycles after acceptance, %0d with its macro free beside two first requests on another",
                         first_latency[3], sbuf_ref::UNCONTENDED_LATENCY));
      end
    end
    push_cycle(0, 1'b0, 1'b1);
    writer_settle();

    for (int bank = 0; bank < 4; bank++)
      if (!met[bank])
        fail($sformatf("bench plan: reader 3's first request never met the commit of word %0d of the drain", 4 + bank));
  endtask

  // Lookups of the open sector meet its commit broadcasts at every phase. One reader at a time reads
  // a little behind the commit point, away from the macros being written, so each first beat is
  // timed as without contention.
  task automatic lookups_at_commits();
    int s;
    int committed;
    write_sector(4096);
    write_sector(4096);
    for (int k = 0; k < 160; k++) begin
      s = newest();
      committed = sbuf_ref::committed_words(s, $realtime);
      if (sbuf_ref::serial_closed(s) || sbuf_ref::serial_open_sure(s) > $realtime || committed < 12) begin
        core_cycles(4);
        continue;
      end
      queue_command(k % 4, tag_of(s), 16 * (committed - 3 - sbuf_ref::random_below(8)) + sbuf_ref::random_below(16),
                    8);
      reader_wait(k % 4);
      core_cycles(sbuf_ref::random_below(4));
    end
    writer_settle();
  endtask

  task automatic test_align();
    int lengths [16];
    int offsets [19];
    int sizes [13];
    int first;
    int total;
    int offset;
    int length;
    lengths = '{4096, 4095, 4088, 4081, 1, 7, 8, 9, 15, 16, 17, 31, 33, 100, 1023, 2053};
    for (int r = 0; r < 4; r++)
      ready_percent[r] = 70;
    foreach (lengths[k])
      write_samples(lengths[k], k % 3 == 0 ? 0 : 8, 1'b1, 1'b1);
    writer_settle();
    first = newest() - 15;

    // offsets around word and beat edges, lengths around the sector's end
    foreach (lengths[k]) begin
      total = lengths[k];
      offsets = '{0, 1, 7, 8, 9, 15, 16, 17, 31, total - 1, total - 7, total - 8, total - 9, total - 15, total - 16,
                  total - 17, total, total + 1, total + 8};
      for (int n = 0; n < 40; n++) begin
        offset = offsets[sbuf_ref::random_below(19)];
        if (offset < 0 || offset > 4095)
          continue;
        sizes = '{1, 2, 7, 8, 9, 15, 16, 17, 24, total - offset, total - offset + 1, total - offset - 1, 4096};
        length = sizes[sbuf_ref::random_below(13)];
        if (length < 0)
          length = 1;
        if (length > 300 && offset < total - 300)
          length = sbuf_ref::random_range(1, 64);
        queue_command(n % 4, tag_of(first + k), offset, length,
                      sbuf_ref::random_below(3) == 0 ? sbuf_ref::random_below(5) : 0);
      end
    end

    // tail reads whose first beat lies in one word
    queue_command(0, tag_of(first), 4088, 8);
    queue_command(1, tag_of(first), 4088, 9);
    queue_command(2, tag_of(first), 4080, 16);
    queue_command(3, tag_of(first), 4095, 1);
    queue_command(0, tag_of(first), 4094, 2);
    queue_command(1, tag_of(first), 4089, 7);
    queue_command(2, tag_of(first), 4087, 9);
    queue_command(3, tag_of(first + 1), 4088, 8);
    readers_drain();

    for (int k = 0; k < 60; k++)
      for (int r = 0; r < 4; r++)
        random_read(r, sbuf_ref::pick_settled($realtime), 300);
    readers_drain();
  endtask

  // Four readers wait for one word of the open sector. Its commit releases their first requests
  // in one cycle, on the macro just written, and the arbiter takes them by reader index, one a
  // cycle, since the macro has one port.
  task automatic firsts_at_commit();
    int     s;
    int     target;
    longint beat [4];
    fork
      write_sector(4096);
    join_none
    s = newest() + 1;
    while (sbuf_ref::sector_count <= s || sbuf_ref::serial_open_sure(s) > $realtime ||
           sbuf_ref::committed_words(s, $realtime) < 8)
      core_cycles(1);
    target = sbuf_ref::committed_words(s, $realtime) + 24;
    for (int r = 0; r < 4; r++) begin
      beat[r] = -1;
      queue_command(r, tag_of(s), 16 * target + 3, 8);
    end

    for (int k = 0; k < 2000 && (beat[0] < 0 || beat[1] < 0 || beat[2] < 0 || beat[3] < 0); k++) begin
      @(posedge core_clk);
      for (int r = 0; r < 4; r++)
        if (beat[r] < 0 && rd_data_valid[r] === 1'b1)
          beat[r] = core_cycle;
    end
    for (int r = 0; r < 4; r++)
      if (beat[r] < 0)
        fail($sformatf("bench plan: reader %0d gave no beat for word %0d of sector %0d", r, target, s));
    for (int r = 1; r < 4; r++)
      if (beat[r] >= 0 && beat[r - 1] >= 0 && beat[r] != beat[r - 1] + 1)
        fail($sformatf("reader %0d: first beat %0d cycles after reader %0d's, for first requests released by one commit",
                       r, beat[r] - beat[r - 1], r - 1));
    writer_settle();
    readers_drain();
  endtask

  bit follow_done = 1'b0;

  task automatic test_follow();
    int plan [35];
    int first;
    for (int k = 0; k < 35; k++)
      plan[k] = 4096;
    plan[31] = 244 * 16 - 5;
    plan[34] = 1000;
    first = sbuf_ref::sector_count;
    ready_percent[2] = 80;

    fork
      // readers 0 and 1 follow each sector from its start
      begin
        for (int k = 0; k < 35; k++) begin
          wait_open_sure(first + k);
          queue_command(0, tag_of(first + k), 0, 4096);
          if (k % 2 == 1)
            queue_command(1, tag_of(first + k), 0, 4100);
          else begin
            queue_command(1, tag_of(first + k), 0, 2048);
            queue_command(1, tag_of(first + k), 2048, 2048);
          end
        end
      end

      // reader 2 replays closed sectors and tries retired tags
      begin
        while (!follow_done) begin
          if (command_pushed[2] - command_popped[2] < 2) begin
            if (sbuf_ref::random_below(5) == 0 && newest() - first > 33)
              queue_command(2, (tag_of(newest()) + 256 - 32 - sbuf_ref::random_below(4)) % 256, 0, 64);
            else
              random_read(2, sbuf_ref::pick_settled($realtime), 400);
          end
          core_cycles(sbuf_ref::random_range(20, 200));
        end
      end
    join_none

    // 31 full sectors and one that ends at word 8180, then one across the wrap without an end mark
    for (int k = 0; k < 32; k++)
      write_sector(plan[k]);
    write_samples(4103, 8, 1'b1, 1'b0);
    smp_idle(4);
    push_cycle(0, 1'b0, 1'b1);
    writer_settle();

    // the sector after the over-long one must be intact, and the wrap read back
    reader_wait(3);
    queue_command(3, tag_of(first + 1), 0, 4096);
    queue_command(3, tag_of(first + 32), 0, 4096);
    queue_command(3, tag_of(first + 32), 180, 40);
    queue_command(3, tag_of(first + 31), 3880, 40);
    reader_wait(3);
    table_read(tag_of(first + 31) % 32);
    table_read(tag_of(first + 32) % 32);

    write_sector(plan[33]);
    write_sector(plan[34]);
    writer_settle();
    follow_done = 1'b1;
    readers_drain();
    table_read(tag_of(first + 33) % 32);
    table_read(tag_of(first + 34) % 32);
    if (sbuf_ref::serial_start(first + 32) != 8180 || sbuf_ref::serial_start(first + 33) != 244)
      fail($sformatf("bench plan: sectors start at %0d and %0d, not across the wrap",
                     sbuf_ref::serial_start(first + 32), sbuf_ref::serial_start(first + 33)));

    caught_up_drain();
  endtask

  // All four readers wait at the commit point of the open sector while the core clock stops and
  // 30 words gather in the FIFO. Once it runs again the words commit one a cycle, and the four
  // readers request each of them together.
  task automatic caught_up_drain();
    realtime stopped;
    int s;
    for (int round = 0; round < 4; round++) begin
      write_samples(512, 8, 1'b1, 1'b0);
      writer_settle();
      s = newest();
      for (int r = 0; r < 4; r++)
        queue_command(r, tag_of(s), 16 * (24 + r + round) + sbuf_ref::random_below(16), 2000);
      core_cycles(60);
      @(negedge core_clk);
      stopped = $realtime;
      core_clock_held = 1'b1;
      write_samples(480, 8, 1'b0, 1'b0);
      writer_drain();
      #(100.0);
      core_clock_held = 1'b0;
      sbuf_ref::core_clock_resumed(stopped, $realtime);
      write_samples(1100, 8, 1'b0, 1'b1);
      writer_settle();
      readers_drain();
    end
  endtask

  task automatic test_retire();
    int x;
    int z;
    int w;
    int u;
    int needed;

    // PHASE A: retire under a streaming, a stalled and a queued command
    write_sector(4096);
    write_sector(4096);
    writer_settle();
    x = newest() - 1;
    ready_percent[0] = 4;
    ready_stall[1] = 1'b1;
    queue_command(0, tag_of(x), 0, 4096);
    queue_command(1, tag_of(x), 0, 72);
    queue_command(1, tag_of(x), 1000, 300);
    core_cycles(80);
    needed = (tag_of(x) + 32 - sbuf_ref::next_tag + 256) % 256;
    for (int k = 0; k < needed; k++)
      push_cycle(0, 1'b1, 1'b1);
    write_samples(64, 8, 1'b1, 1'b1);
    queue_command(2, tag_of(x), 0, 400, sbuf_ref::random_below(40));
    writer_settle();
    queue_command(3, tag_of(x), 0, 16);
    if (sbuf_ref::retire_sure(x) > $realtime)
      fail("bench plan: the sector under the stalled readers was not retired");
    core_cycles(30);
    ready_stall[1] = 1'b0;
    ready_percent[0] = 100;
    readers_drain();

    // PHASE B: queued commands on the open sector, which closes before they start
    write_sector(4096);
    writer_settle();
    z = newest();
    write_samples(1000, 8, 1'b1, 1'b0);
    writer_settle();
    w = newest();
    for (int r = 0; r < 4; r++)
      ready_stall[r] = 1'b1;
    queue_command(0, tag_of(z), 0, 72);
    queue_command(0, tag_of(w), 900, 500);
    queue_command(1, tag_of(z), 8, 72);
    queue_command(1, tag_of(w), 900, 100);
    queue_command(2, tag_of(z), 16, 72);
    queue_command(2, tag_of(w), 1050, 10);
    queue_command(3, tag_of(z), 24, 72);
    queue_command(3, tag_of(w), 1064, 16);
    core_cycles(60);
    write_samples(50, 8, 1'b0, 1'b1);
    write_sector(2000);
    writer_settle();
    for (int r = 0; r < 4; r++)
      ready_stall[r] = 1'b0;
    readers_drain();

    // PHASE C: the sector closes under readers that have caught up
    write_samples(512, 8, 1'b1, 1'b0);
    writer_settle();
    u = newest();
    queue_command(1, tag_of(u), 0, 4096);
    queue_command(2, tag_of(u), 3, 600);
    queue_command(3, tag_of(u), 512, 16);
    queue_command(0, tag_of(u), 8, 504);
    #(300.0);
    push_cycle(0, 1'b0, 1'b1);
    writer_settle();
    readers_drain();
    write_samples(300, 8, 1'b1, 1'b0);
    writer_settle();
    u = newest();
    queue_command(0, tag_of(u), 0, 1000);
    queue_command(1, tag_of(u), 4, 292);
    queue_command(2, tag_of(u), 288, 8);
    #(300.0);
    push_cycle(0, 1'b0, 1'b1);
    writer_settle();
    readers_drain();

    closes_at_lookups();

    // PHASE D: queued commands meet broadcasts of their entry around their lookup
    queued_at_commits();
    queued_at_retires();

    stale_context_retire();

    // PHASE E: the ring of entries turns over under random commands
    for (int r = 0; r < 4; r++)
      ready_percent[r] = 80;
    fork
      begin
        for (int k = 0; k < 80; k++)
          if (sbuf_ref::random_below(4) == 0)
            write_samples(sbuf_ref::random_range(1, 300), 8, 1'b1, 1'b0);
          else
            write_samples(sbuf_ref::random_range(0, 300), sbuf_ref::random_below(9), 1'b1, 1'b1);
        push_cycle(0, 1'b0, 1'b1);
      end
      begin
        for (int k = 0; k < 300; k++) begin
          int r;
          int s;
          r = sbuf_ref::random_below(4);
          s = newest() - sbuf_ref::random_below(40);
          if (s >= 0 && command_pushed[r] - command_popped[r] < 3)
            queue_command(r, tag_of(s), sbuf_ref::random_below(320), sbuf_ref::random_range(0, 400));
          core_cycles(sbuf_ref::random_range(1, 12));
        end
      end
    join
    writer_settle();
    readers_drain();
  endtask

  // A command that runs past the end of the open sector is offered at a swept delay after the
  // core clock runs again, while the FIFO drains the sector's last words and its close one a
  // cycle. The close then lands before, at and after the command's lookup, with the offset
  // inside the final length or beyond it.
  task automatic closes_at_lookups();
    realtime stopped;
    int s;
    for (int delay = 0; delay < 10; delay++)
      for (int beyond = 0; beyond < 2; beyond++) begin
        write_samples(160, 8, 1'b1, 1'b0);
        writer_settle();
        s = newest();

        @(negedge core_clk);
        stopped = $realtime;
        core_clock_held = 1'b1;
        write_samples(40, 8, 1'b0, 1'b1);
        writer_drain();
        #(20.0);
        core_clock_held = 1'b0;
        sbuf_ref::core_clock_resumed(stopped, $realtime);
        core_cycles(delay);
        queue_command((delay + beyond) % 4, tag_of(s), beyond ? 204 : 150, 64);
        writer_settle();
        readers_drain();
      end
  endtask

  // Each reader runs a short command on a closed sector and queues one just behind the commit
  // point of the open sector, so that the queued lookup meets commit broadcasts at every phase.
  task automatic queued_at_commits();
    int settled;
    int s;
    int r;
    int committed;
    write_sector(4096);
    writer_settle();
    settled = newest();
    write_sector(4096);
    write_sector(4096);
    for (int k = 0; k < 400; k++) begin
      r = k % 4;
      s = newest();
      committed = sbuf_ref::committed_words(s, $realtime);
      if (reader_idle(r) && !sbuf_ref::serial_closed(s) && sbuf_ref::serial_open_sure(s) <= $realtime &&
          committed >= 8) begin
        queue_command(r, tag_of(settled), sbuf_ref::random_below(3000), sbuf_ref::random_range(96, 160));
        queue_command(r, tag_of(s), 16 * (committed - 4) + sbuf_ref::random_below(16),
                      sbuf_ref::random_range(8, 64));
      end
      core_cycles(sbuf_ref::random_range(1, 3));
    end
    writer_settle();
    readers_drain();
  endtask

  // The sector of a queued command is retired at a swept delay after the command ahead of it
  // starts, so that the retire lands before, at and after the queued lookup.
  task automatic queued_at_retires();
    int old;
    int recent;
    for (int r = 0; r < 4; r++)
      for (int delay = 0; delay < 24; delay++) begin
        write_sector(160);
        for (int k = 0; k < 30; k++)
          push_cycle(0, 1'b1, 1'b1);
        write_sector(160);
        writer_settle();
        recent = newest();
        old = recent - 31;
        queue_command(r, tag_of(recent), sbuf_ref::random_below(9), 152);
        queue_command(r, tag_of(old), sbuf_ref::random_below(32), 96);
        core_cycles(delay);
        write_sector(48);
        writer_settle();
        readers_drain();
      end
  endtask

  // A reader that ran past the end of a short sector gets a command on the sector that retires it,
  // together with the other three, so that its lookup waits. The retiring sector opens as the FIFO
  // drains after a core clock stop, which makes its broadcasts come one a cycle during that wait.
  task automatic stale_context_retire();
    realtime stopped;
    int cut;
    int filler;
    for (int r = 0; r < 4; r++)
      for (int early = 0; early < 2; early++)
        for (int delay = 0; delay < 9; delay++) begin
          write_sector(16);
          writer_settle();
          cut = newest();
          queue_command(r, tag_of(cut), 0, 32);
          reader_wait(r);
          for (int k = 0; k < 30; k++)
            push_cycle(0, 1'b1, 1'b1);
          write_sector(256);
          writer_settle();
          filler = newest();

          @(negedge core_clk);
          stopped = $realtime;
          core_clock_held = 1'b1;
          write_samples(160, 8, 1'b1, 1'b1);
          writer_drain();
          #(20.0);
          core_clock_held = 1'b0;
          sbuf_ref::core_clock_resumed(stopped, $realtime);
          core_cycles(delay);
          for (int q = 0; q < 4; q++)
            if (q != r)
              queue_command(q, tag_of(filler), 16 * sbuf_ref::random_below(12), 64);
          core_cycles(early);
          queue_command(r, (tag_of(cut) + 32) % 256, 0, 160);
          writer_settle();
          readers_drain();
        end
  endtask

  // Two readers wait on the last word of the open sector, which the close commits: a partial word
  // (1 to 8 samples with the end mark), or a full word whose entry carries the end mark (16 samples,
  // the end mark in the second cycle). The sector holds 1 to 5 full words before it, and nothing
  // else runs. The close releases both first requests in one cycle on the macro just written, and
  // the arbiter takes them by reader index, one a cycle, since the macro has one port.
  task automatic firsts_at_close();
    int     pairs [6][2];
    int     s;
    int     words;
    int     tail;
    int     low;
    int     high;
    int     offset [2];
    longint beat [2];
    pairs = '{'{0, 3}, '{1, 2}, '{0, 1}, '{2, 3}, '{0, 2}, '{1, 3}};
    writer_settle();
    readers_drain();
    for (int pair = 0; pair < 6; pair++)
      for (int ending = 0; ending < 3; ending++) begin
        low = pairs[pair][0];
        high = pairs[pair][1];
        words = 1 + (3 * pair + ending) % 5;
        tail = ending == 2 ? 16 : 1 + (3 * pair + ending) % 8;
        write_samples(16 * words, 8, 1'b1, 1'b0);
        writer_settle();
        s = newest();
        for (int n = 0; n < 2; n++) begin
          beat[n] = -1;
          offset[n] = sbuf_ref::random_below(tail < 8 ? tail : 8);
          queue_command(pairs[pair][n], tag_of(s), 16 * words + offset[n], tail - offset[n]);
        end
        core_cycles(20);

        if (tail == 16) begin
          push_cycle(8, 1'b0, 1'b0);
          push_cycle(8, 1'b0, 1'b1);
        end else
          push_cycle(tail, 1'b0, 1'b1);
        for (int k = 0; k < 400 && (beat[0] < 0 || beat[1] < 0); k++) begin
          @(posedge core_clk);
          for (int n = 0; n < 2; n++)
            if (beat[n] < 0 && rd_data_valid[pairs[pair][n]] === 1'b1)
              beat[n] = core_cycle;
        end
        if (beat[0] < 0 || beat[1] < 0)
          fail($sformatf("bench plan: readers %0d and %0d gave no beat for word %0d of sector %0d", low, high, words, s));
        else if (beat[1] != beat[0] + 1)
          fail($sformatf("reader %0d: first beat %0d cycles after reader %0d's, for first requests released by one close",
                         high, beat[1] - beat[0], low));
        writer_settle();
        readers_drain();
      end
  endtask

  task automatic test_sector();
    logic [31:0] value;
    ctrl_write(32'h7);

    // counts above 8 and cycles without samples
    write_samples(3000, -1, 1'b1, 1'b1);

    // over-long, then an end mark with no sector open
    write_samples(4100, 8, 1'b1, 1'b0);
    smp_idle(3);
    push_cycle(0, 1'b0, 1'b1);

    // exactly 4096 samples, then an end mark with count 0
    write_samples(4096, 8, 1'b1, 1'b0);
    push_cycle(0, 1'b0, 1'b1);

    // exactly 4096 samples, then one more
    write_samples(4096, 8, 1'b1, 1'b0);
    push_cycle(1, 1'b0, 1'b0);
    push_cycle(5, 1'b0, 1'b1);

    // over-long at seven samples a cycle, so the 4096th sample falls inside a cycle
    write_samples(4100, 7, 1'b1, 1'b0);
    push_cycle(0, 1'b0, 1'b1);

    // a start while open, on and off a word edge
    write_samples(1000, 8, 1'b1, 1'b0);
    write_samples(1003, 7, 1'b1, 1'b0);
    write_samples(37, 8, 1'b1, 1'b1);

    // start and end in one cycle
    push_cycle(5, 1'b1, 1'b1);
    push_cycle(0, 1'b1, 1'b1);
    push_cycle(8, 1'b1, 1'b1);
    push_cycle(12, 1'b1, 1'b1);

    // samples and an end mark with no sector open
    push_cycle(8, 1'b0, 1'b0);
    push_cycle(8, 1'b0, 1'b0);
    push_cycle(3, 1'b0, 1'b1);
    writer_settle();
    check_recent(13);
    status_read(value);
    #(sbuf_ref::irq_window);
    irq_status_check();
    apb_write_expect(ADDR_IRQ_STATUS, 32'h3, 4'h1, 1'b0);
    irq_status_check();

    // write_enable cleared while a sector is open closes it with error
    write_samples(777, 8, 1'b1, 1'b0);
    writer_settle();
    ctrl_write(32'h6);
    push_cycle(8, 1'b1, 1'b1);
    writer_settle();
    ctrl_write(32'h7);
    writer_settle();
    check_recent(1);

    // write_enable low drops a whole sector
    ctrl_write(32'h6);
    write_sector(500);
    writer_settle();
    status_read(value);
    ctrl_write(32'h7);
    write_sector(200);
    writer_settle();
    status_read(value);
    check_recent(1);

    firsts_at_close();
    fifo_full();
  endtask

  // The core clock stops while a sector streams in at full rate, so the sample side finds the FIFO
  // full. The sector closes with error after the words that found room, which the table entry
  // settles, and the samples and end mark after it are dropped.
  task automatic fifo_full();
    logic [31:0] value;
    realtime stopped;
    int s;
    apb_write_expect(ADDR_IRQ_STATUS, 32'h3, 4'h1, 1'b0);
    writer_settle();
    @(negedge core_clk);
    stopped = $realtime;
    core_clock_held = 1'b1;
    write_samples(3000, 8, 1'b1, 1'b0);
    writer_drain();
    #(1000.0);
    core_clock_held = 1'b0;
    sbuf_ref::core_clock_resumed(stopped, $realtime);
    sbuf_ref::fifo_overflow($realtime, 16 * (sbuf_ref::FIFO_ENTRIES - 4), 16 * (sbuf_ref::FIFO_ENTRIES + 4));
    s = newest();
    write_samples(40, 8, 1'b0, 1'b1);
    writer_settle();
    table_resolve(tag_of(s) % 32);
    $display("FIFO full: sector tag %0d closed with error at %0d samples", tag_of(s), length_of(s));
    status_read(value);
    check_recent(1);
    #(sbuf_ref::irq_window);
    irq_status_check();

    write_sector(300);
    writer_settle();
    status_read(value);
    check_recent(2);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [11:0] unmapped [6];
    bit error;
    unmapped = '{12'h01c, 12'h020, 12'h040, 12'h100, 12'h800, 12'hffc};

    // identity, reset values and unmapped addresses
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    apb_expect(ADDR_CTRL, 32'h1, 1'b0);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 1'b0);
    apb_expect(ADDR_TABLE_INDEX, 32'h0, 1'b0);
    status_read(value);
    foreach (unmapped[k]) begin
      apb_expect(unmapped[k], 32'h0, 1'b1);
      apb_write_expect(unmapped[k], sbuf_ref::random32(), 4'hf, 1'b1);
    end
    apb_write_expect(ADDR_ID, 32'h0, 4'hf, 1'b0);
    apb_write_expect(ADDR_STATUS, 32'hffff_ffff, 4'hf, 1'b0);
    apb_write_expect(ADDR_TABLE_DATA1, 32'hffff_ffff, 4'hf, 1'b0);
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);

    // CTRL with byte strobes
    apb_write_expect(ADDR_CTRL, 32'hffff_fff6, 4'h0, 1'b0);
    apb_expect(ADDR_CTRL, 32'h1, 1'b0);
    apb_write_expect(ADDR_CTRL, 32'hffff_ffff, 4'hf, 1'b0);
    apb_expect(ADDR_CTRL, 32'h7, 1'b0);
    apb_write_expect(ADDR_CTRL, 32'h0000_0001, 4'he, 1'b0);
    apb_expect(ADDR_CTRL, 32'h7, 1'b0);
    ctrl_write(32'h1);
    apb_expect(ADDR_CTRL, 32'h1, 1'b0);

    // TABLE_INDEX keeps its five bits
    apb_write_expect(ADDR_TABLE_INDEX, 32'hffff_ff13, 4'hf, 1'b0);
    apb_expect(ADDR_TABLE_INDEX, 32'h13, 1'b0);
    apb_write_expect(ADDR_TABLE_INDEX, 32'h0000_0004, 4'h0, 1'b0);
    apb_expect(ADDR_TABLE_INDEX, 32'h13, 1'b0);

    // interrupts: a normal close, then an error close, with the enables in turn
    write_sector(100);
    writer_settle();
    #(sbuf_ref::irq_window);
    irq_status_check();
    status_read(value);
    ctrl_write(32'h3);
    core_cycles(10);
    apb_write_expect(ADDR_IRQ_STATUS, 32'h1, 4'h1, 1'b0);
    irq_status_check();
    write_samples(100, 8, 1'b1, 1'b0);
    write_samples(50, 8, 1'b1, 1'b1);
    writer_settle();
    #(sbuf_ref::irq_window);
    irq_status_check();
    ctrl_write(32'h5);
    apb_write_expect(ADDR_IRQ_STATUS, 32'h3, 4'h0, 1'b0);
    irq_status_check();
    apb_write_expect(ADDR_IRQ_STATUS, 32'h2, 4'h1, 1'b0);
    irq_status_check();
    ctrl_write(32'h7);
    apb_write_expect(ADDR_IRQ_STATUS, 32'h3, 4'h1, 1'b0);
    irq_status_check();

    // the open sector through STATUS and its entry
    write_samples(700, 8, 1'b1, 1'b0);
    writer_settle();
    status_read(value);
    table_read(tag_of(newest()) % 32);
    push_cycle(0, 1'b0, 1'b1);
    writer_settle();

    // every entry, some never written
    for (int k = 0; k < 18; k++)
      write_sector(sbuf_ref::random_range(0, 600));
    writer_settle();
    status_read(value);
    for (int e = 0; e < 32; e++)
      table_read(e);

    // a TABLE_INDEX write while a read is pending waits for it, then reads its own entry
    for (int k = 0; k < 4; k++) begin
      int first_index;
      first_index = sbuf_ref::random_below(32);
      apb_write_expect(ADDR_TABLE_INDEX, first_index, 4'hf, 1'b0);
      table_read((first_index + 1 + sbuf_ref::random_below(31)) % 32);
    end

    // table reads and STATUS under four readers with short commands
    fork
      begin
        for (int k = 0; k < 150; k++)
          for (int r = 0; r < 4; r++) begin
            int s;
            s = sbuf_ref::pick_settled($realtime);
            queue_command(r, tag_of(s), sbuf_ref::random_below(length_of(s) + 1), sbuf_ref::random_range(8, 48));
          end
      end
      begin
        for (int k = 0; k < 24; k++) begin
          table_read(sbuf_ref::random_below(32));
          if (k % 4 == 0)
            status_read(value);
        end
      end
    join
    readers_drain();
    irq_status_check();
  endtask

  task automatic test_short();
    int sizes [9];
    int s;
    real rate;
    sizes = '{8, 16, 24, 40, 64, 104, 128, 168, 256};
    for (int k = 0; k < 4; k++)
      write_sector(4096);
    writer_settle();

    // one reader alone keeps full rate from 104 samples at any offset
    for (int k = 0; k < 3; k++) begin
      rates_clear();
      @(negedge core_clk);
      for (int n = 0; n < 40; n++) begin
        s = sbuf_ref::pick_settled($realtime);
        queue_command(k, tag_of(s), sbuf_ref::random_below(4096 - 104 - 8 * k + 1), 104 + 8 * k);
      end
      readers_drain();
      rate = real'(samples_moved[k]) / real'(last_transfer[k] - first_transfer[k] + 1);
      $display("RATE one reader, commands of %0d samples: %0.3f samples per cycle", 104 + 8 * k, rate);
      if (rate < 8.0)
        fail($sformatf("one reader with back-to-back commands of %0d samples moves %0.3f samples a cycle, not 8",
                       104 + 8 * k, rate));
    end

    foreach (sizes[i]) begin
      rates_clear();
      @(negedge core_clk);
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < 48; k++) begin
          s = sbuf_ref::pick_settled($realtime);
          queue_command(r, tag_of(s), sbuf_ref::random_below(4096 - sizes[i] + 1), sizes[i]);
        end
      if (sizes[i] == 8 || sizes[i] == 40)
        for (int k = 0; k < 6; k++)
          table_read(sbuf_ref::random_below(32));
      readers_drain();
      $display("RATE short commands of %0d samples: %0.3f samples per cycle, least over the readers", sizes[i],
               rate_least());
    end

    long_commands_stalled();
  endtask

  // Long commands offered back to back while data_ready drops for stretches, so that the next
  // command is offered as soon as the reader may take it and the output buffer holds zero, one
  // or two beats when the nine-beat rule is reached.
  task automatic long_commands_stalled();
    int s;
    int judged;
    int phase_left [4];
    judged = behind_judged;
    phase_left = '{0, 0, 0, 0};
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < 24; k++) begin
        s = sbuf_ref::pick_settled($realtime);
        queue_command(r, tag_of(s), sbuf_ref::random_below(4096 - 400), sbuf_ref::random_range(72, 400));
      end
    // each reader's data_ready is held low for 1 to 40 cycles, then left free for 1 to 24
    while (!readers_idle()) begin
      for (int r = 0; r < 4; r++) begin
        if (phase_left[r] == 0) begin
          ready_stall[r] = !ready_stall[r];
          phase_left[r] = ready_stall[r] ? sbuf_ref::random_range(1, 40) : sbuf_ref::random_range(1, 24);
        end else
          phase_left[r]--;
      end
      @(negedge core_clk);
    end
    for (int r = 0; r < 4; r++)
      ready_stall[r] = 1'b0;
    readers_drain();
    $display("long commands under stalls: %0d acceptances judged by the nine-beat rule", behind_judged - judged);
    if (behind_judged - judged < 40)
      fail($sformatf("bench plan: only %0d acceptances behind a long command were judged by the nine-beat rule",
                     behind_judged - judged));
  endtask

  task automatic test_host();
    longint start_count;
    start_count = host_transfers;
    host_mode = HOST_PATTERNS;
    host_valid_percent = 70;
    core_cycles(1200);
    host_valid_percent = 100;
    core_cycles(300);
    host_valid_percent = 10;
    core_cycles(300);
    host_mode = HOST_RANDOM;
    host_valid_percent = 50;
    host_ready_percent = 50;
    write_sector(300);
    writer_settle();
    for (int r = 0; r < 4; r++)
      queue_command(r, tag_of(newest()), 8 * r, 200);
    core_cycles(400);
    readers_drain();
    if (host_transfers - start_count < 1000)
      fail($sformatf("host bus run moved only %0d words", host_transfers - start_count));
  endtask

  task automatic test_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit lost;
    realtime done;
    int s;
    int settled;
    ctrl_write(32'h7);
    write_sector(4096);
    write_sector(2000);
    writer_settle();

    // a STATUS read under way when the core enters reset completes
    fork
      begin
        apb_access(1'b0, ADDR_STATUS, 32'h0, 4'h0, rdata, error, lost, done);
        if (error || lost || (rdata[22] && rdata != 32'h0040_0000))
          fail($sformatf("STATUS read across the core reset gives %08h slverr %0b", rdata, error));
      end
    join_none
    @(posedge apb_clk);
    #(apb_period + 0.2);
    assert_resets(1'b1, 1'b0, 1'b0);
    wait (apb_completed == apb_issued);
    #(reset_length);
    release_resets(1'b1, 1'b0, 1'b0);
    #(sbuf_ref::start_guard + 20.0 * core_period);
    write_sector(4096);
    write_sector(2000);
    writer_settle();

    // CORE RESET ALONE
    for (int r = 0; r < 4; r++)
      queue_command(r, tag_of(newest() - r % 2), 0, 4096);
    write_sector(4096);
    #(400.0);
    assert_resets(1'b1, 1'b0, 1'b0);
    #(10.0 * apb_period);
    apb_expect(ADDR_STATUS, 32'h0040_0000, 1'b0);
    apb_write_expect(ADDR_TABLE_INDEX, 32'h3, 4'hf, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    apb_expect(ADDR_CTRL, 32'h7, 1'b0);
    irq_status_check();
    for (int r = 0; r < 4; r++)
      queue_command(r, 37 + r, 0, 16);
    release_with_start(1'b1, 1'b0, 1'b0, 92);
    writer_settle();
    status_resolve();
    status_read(value);
    readers_drain();
    for (int e = 0; e < 4; e++)
      table_read(e);
    table_read(31);
    check_recent(2);

    // SAMPLE RESET ALONE
    write_sector(4096);
    write_sector(3000);
    writer_settle();
    settled = newest();
    write_samples(4096, 8, 1'b1, 1'b1);
    s = newest() + 1;
    wait_open_sure(s);
    queue_command(0, tag_of(s), 0, 4096);
    queue_command(1, tag_of(s), 8, 4000);
    queue_command(2, tag_of(settled), 0, 3000);
    queue_command(3, tag_of(settled - 1), 100, 3900);
    #(300.0);
    assert_resets(1'b0, 1'b1, 1'b0);
    #(60.0);
    status_read(value);
    #(reset_length - 60.0);
    release_with_start(1'b0, 1'b1, 1'b0, 92);
    writer_settle();
    status_resolve();
    flushed_resolve(s);
    readers_drain();
    status_read(value);
    check_recent(3);
    #(sbuf_ref::irq_window);
    irq_status_check();
    apb_write_expect(ADDR_IRQ_STATUS, 32'h3, 4'h1, 1'b0);

    // APB RESET ALONE
    write_sector(600);
    writer_settle();
    for (int r = 0; r < 4; r++)
      random_read(r, sbuf_ref::pick_settled($realtime), 3000);
    write_sector(4096);
    apb_write_expect(ADDR_TABLE_INDEX, tag_of(newest()) % 32, 4'hf, 1'b0);
    fork
      apb_access(1'b0, ADDR_STATUS, 32'h0, 4'h0, rdata, error, lost, done);
    join_none
    @(posedge apb_clk);
    #(1.5 * apb_period);
    assert_resets(1'b0, 1'b0, 1'b1);
    #(reset_length / 2.0);
    fork
      table_read(tag_of(newest() - 1) % 32);
    join_none
    #(reset_length / 2.0);
    @(posedge apb_clk);
    #0.1;
    release_resets(1'b0, 1'b0, 1'b1);
    wait (apb_completed == apb_issued);
    apb_expect(ADDR_CTRL, 32'h1, 1'b0);
    irq_status_check();
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    writer_settle();
    readers_drain();
    check_recent(2);
  endtask

  // Resolves a sector that a sample reset flushed while it was open.
  task automatic flushed_resolve(input int s);
    if (s >= 0 && s <= newest() && sbuf_ref::sector_unresolved[s % sbuf_ref::HISTORY])
      table_resolve(tag_of(s) % 32);
  endtask

  // One reset at the minimum length while a sector streams, asserted a given time after a sample clock edge.
  // The first sample edge after the release carries the next start mark, or with bare set, samples and an end
  // mark with no sector open.
  task automatic min_reset(input bit core, input bit smp, input bit apb, input real offset, input bit bare = 1'b0);
    logic [31:0] value;
    int s;
    s = newest() + 1;
    write_samples(400, 8, 1'b1, 1'b1);
    wait_open_sure(s);
    #(60.0);
    queue_command(0, tag_of(s), 0, 400);
    random_read(1, sbuf_ref::pick_settled($realtime), 200);

    @(posedge smp_clk);
    #(offset + 0.013);
    smp_pushed = smp_popped;
    assert_resets(core, smp, apb);
    #(reset_length - offset - 3.0);
    if (bare) begin
      push_cycle(8, 1'b0, 1'b0);
      push_cycle(8, 1'b0, 1'b1);
      push_cycle(3, 1'b0, 1'b0);
    end
    push_cycle(8, 1'b1, 1'b0);
    write_samples(40, 8, 1'b0, 1'b1);
    #(offset + 3.0);
    release_resets(core, smp, apb);

    writer_settle();
    status_resolve();
    flushed_resolve(s);
    readers_drain();
    status_read(value);
    irq_status_check();
    if (apb)
      apb_expect(ADDR_CTRL, 32'h1, 1'b0);
    check_recent(2);
  endtask

  task automatic test_reset_min();
    int s;
    logic [31:0] value;
    // this run's power-on reset held all three for the minimum length together
    push_cycle(8, 1'b0, 1'b0);
    push_cycle(8, 1'b0, 1'b1);
    push_cycle(0, 1'b0, 1'b1);
    write_sector(48);
    writer_settle();
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    status_read(value);
    check_recent(1);

    min_reset(1'b1, 1'b0, 1'b0, 2.0);
    min_reset(1'b0, 1'b1, 1'b0, 2.0);
    min_reset(1'b0, 1'b0, 1'b1, 2.0);
    min_reset(1'b1, 1'b1, 1'b1, 2.0);

    // assertion swept over a sample clock period, a core cycle at a time
    for (int k = 0; k < 12; k++) begin
      min_reset(1'b1, 1'b0, 1'b0, k * core_period, k % 2);
      min_reset(1'b0, 1'b1, 1'b0, k * core_period, k % 2);
    end
    for (int k = 0; k < 4; k++)
      min_reset(1'b1, 1'b1, 1'b1, 3 * k * core_period);
  endtask

  task automatic test_random();
    for (int r = 0; r < 4; r++)
      ready_percent[r] = sbuf_ref::random_range(60, 100);
    fork
      begin
        for (int k = 0; k < 26; k++)
          case (sbuf_ref::random_below(8))
            0: write_samples(sbuf_ref::random_range(4097, 4200), 8, 1'b1, 1'b0);
            1: write_samples(sbuf_ref::random_range(1, 1500), sbuf_ref::random_below(10) - 1, 1'b1, 1'b0);
            2: push_cycle(sbuf_ref::random_below(9), 1'b1, 1'b1);
            default: write_samples(sbuf_ref::random_range(0, 2000), sbuf_ref::random_below(10) - 1, 1'b1, 1'b1);
          endcase
        push_cycle(0, 1'b0, 1'b1);
      end
      begin
        for (int k = 0; k < 700; k++) begin
          int r;
          int s;
          r = sbuf_ref::random_below(4);
          s = newest() - sbuf_ref::random_below(36);
          if (command_pushed[r] - command_popped[r] < 3) begin
            if (sbuf_ref::random_below(10) == 0)
              queue_command(r, unused_tag(), sbuf_ref::random_below(4096), sbuf_ref::random_below(100));
            else if (s >= 0)
              queue_command(r, tag_of(s), sbuf_ref::random_below(sbuf_ref::random_below(2) ? 4096 : 600),
                            sbuf_ref::random_below(sbuf_ref::random_below(4) ? 300 : 5000),
                            sbuf_ref::random_below(3));
          end
          core_cycles(sbuf_ref::random_range(0, 10));
        end
      end
      begin
        logic [31:0] value;
        for (int k = 0; k < 20; k++) begin
          case (sbuf_ref::random_below(4))
            0: table_read(sbuf_ref::random_below(32));
            1: status_read(value);
            2: irq_status_check();
            default: apb_expect(ADDR_ID, ID_VALUE, 1'b0);
          endcase
          #(sbuf_ref::random_range(50, 400) * 1.0);
        end
      end
    join
    writer_settle();
    readers_drain();
  endtask

  function automatic real run_time_limit(string name);
    if (name == "follow" || name == "reset_min" || name == "retire")
      return 90000.0;
    return 50000.0;
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "align": test_align();
      "follow": test_follow();
      "retire": test_retire();
      "sector": test_sector();
      "apb": test_apb();
      "short": test_short();
      "host": test_host();
      "reset": test_reset();
      "reset_min": test_reset_min();
      "random": test_random();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

  task automatic finish_run();
    writer_settle();
    readers_drain();
    wait (apb_completed == apb_issued);
    core_cycles(20);
    for (int r = 0; r < 4; r++)
      if (!reader_idle(r))
        fail($sformatf("reader %0d still busy at the end of the run", r));
    $display("run %s: %0d commands, %0d sectors, %0d host words, %0d APB transfers, %0.0f ns", test_name,
             commands_accepted, sbuf_ref::sector_count, host_transfers, apb_transfers, $realtime);
    if (latency_count > 0)
      $display("FIGURE reader_latency_cycles %0d", latency_max);
    $display("first beats timed %0d, of which %0d without contention", latency_count, sbuf_ref::uncontended_count);
    $display("acceptances behind a delivering command: %0d judged by the nine-beat rule (%0d with 8 or 9 beats to go, %0d at most), %0d with the earlier outcome open",
             behind_judged, behind_near, behind_most, behind_open);
    if (figure_rate >= 0.0)
      $display("FIGURE reader_samples_per_cycle %0.4f", figure_rate);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", failures);
    $finish;
  endtask
