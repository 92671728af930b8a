  // SAMPLE WRITER

  localparam int SMP_SLOTS = 32768;

  logic [5:0] smp_ring [SMP_SLOTS];         // count, start, end of one sample cycle
  int         smp_pushed = 0;
  int         smp_popped = 0;

  always @(posedge smp_clk) begin : sample_writer
    logic [5:0] record;
    sbuf_ref::smp_apply($realtime, smp_count, smp_start, smp_end);
    record = '0;
    if (smp_popped != smp_pushed) begin
      record = smp_ring[smp_popped % SMP_SLOTS];
      smp_popped <= smp_popped + 1;
    end
    smp_data <= sbuf_ref::smp_preview(record[5:2], record[1]);
    smp_count <= record[5:2];
    smp_start <= record[1];
    smp_end <= record[0];
  end

  task automatic push_cycle(input int count, input bit start, input bit finish);
    logic [3:0] count_bits;
    while (smp_pushed - smp_popped >= SMP_SLOTS - 2)
      @(negedge smp_clk);
    count_bits = count;
    smp_ring[smp_pushed % SMP_SLOTS] = {count_bits, start, finish};
    smp_pushed = smp_pushed + 1;
  endtask

  task automatic smp_idle(input int cycles);
    for (int k = 0; k < cycles; k++)
      push_cycle(0, 1'b0, 1'b0);
  endtask

  // Rate 1 to 8 is samples a cycle, 0 draws 0 to 8, and -1 draws a count of 0 to 15 (9 to 15 carry 8).
  task automatic write_samples(input int length, input int rate, input bit start, input bit finish);
    int remaining;
    int count;
    int taken;
    bit first;
    first = start;
    if (length == 0) begin
      if (start || finish)
        push_cycle(0, start, finish);
      return;
    end
    remaining = length;
    while (remaining > 0) begin
      if (rate > 0)
        count = rate;
      else if (rate == 0)
        count = sbuf_ref::random_range(0, 8);
      else
        count = sbuf_ref::random_range(0, 15);
      taken = count > 8 ? 8 : count;
      if (taken > remaining) begin
        count = remaining;
        taken = remaining;
      end
      push_cycle(count, first, finish && taken == remaining);
      first = 1'b0;
      remaining = remaining - taken;
    end
  endtask

  task automatic write_sector(input int length);
    write_samples(length, 8, 1'b1, 1'b1);
  endtask

  task automatic writer_drain();
    wait (smp_popped == smp_pushed);
    @(posedge smp_clk);
    @(negedge smp_clk);
  endtask

  // Waits until every sector written so far is closed in the table.
  task automatic writer_settle();
    writer_drain();
    #(sbuf_ref::commit_window + core_period);
  endtask
