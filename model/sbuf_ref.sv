package sbuf_ref;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES

  localparam int RING_WORDS = 8192;
  localparam int ENTRIES = 32;
  localparam int SECTOR_SAMPLES = 4096;
  localparam int SECTOR_WORDS = 256;
  localparam int HISTORY = 1024;            // sector records kept, indexed by serial
  localparam int READERS = 4;
  localparam int SLOTS = 4;
  localparam int EVENTS = 128;
  localparam int QUEUE_BEATS = 9;
  localparam int UNCONTENDED_LATENCY = 6;   // first beat with no lookup or write meeting it
  localparam int LATENCY_LIMIT = 10;
  localparam int LOOKUP_REACH = 6;          // cycles between acceptances that can meet at the table or a bank
  localparam int WORD_EVENTS = 64;
  localparam int FIFO_ENTRIES = 32;
  localparam int ACCEPTS = 8;
  localparam int LATE_BEATS = 3;
  localparam realtime NEVER = 1.0e15;

  localparam int MODE_ERROR = 0;
  localparam int MODE_STREAM = 1;

  localparam int EVENT_CLOSED = 0;
  localparam int EVENT_ERROR = 1;
  localparam int EVENT_EITHER = 2;

  // TIMING WINDOWS

  realtime core_period = 0.8889;
  realtime smp_period = 1.6667;
  realtime apb_period = 10.0;
  realtime commit_window = 40.0;            // sample edge until the table and broadcast have it
  realtime lookup_window = 12.0;
  realtime retire_grace = 6.0;
  realtime irq_window = 50.0;
  realtime start_guard = 30.0;

  // RANDOM NUMBERS

  int unsigned random_state = 32'h2545_f491;
  int unsigned data_seed = 32'h9e37_79b9;

  function automatic int unsigned random32();
    int unsigned x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // SAMPLE VALUES

  function automatic logic [7:0] sample_value(int serial, int index);
    int unsigned h;
    h = data_seed ^ (serial * 32'h9e37_79b1) ^ (index * 32'h85eb_ca77);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b_3c6d;
    h = h ^ (h >> 12);
    h = h * 32'h297a_2d39;
    h = h ^ (h >> 15);
    return h[7:0];
  endfunction

  // SECTOR RECORDS

  int      sector_count;
  int      sector_tag [HISTORY];
  int      sector_start [HISTORY];
  bit      sector_start_known [HISTORY];
  int      sector_pushed [HISTORY];
  bit      sector_closed [HISTORY];
  bit      sector_error [HISTORY];
  bit      sector_error_known [HISTORY];
  int      sector_length_exact [HISTORY];     // candidate length, -1 for none
  int      sector_length_low [HISTORY];       // further candidates: multiples of 16 in low..high
  int      sector_length_high [HISTORY];
  bit      sector_unresolved [HISTORY];
  bit      sector_maybe_missing [HISTORY];
  bit      sector_tentative [HISTORY];
  bit      sector_cancelled [HISTORY];
  bit      sector_lost [HISTORY];
  int      sector_predecessor [HISTORY];
  int      sector_successor [HISTORY];
  realtime sector_start_time [HISTORY];
  realtime sector_open_sure [HISTORY];
  realtime sector_close_time [HISTORY];
  realtime sector_close_sure [HISTORY];
  realtime sector_word_time [HISTORY][SECTOR_WORDS];

  // WRITER AND TABLE STATE

  int      next_tag;
  int      write_word;
  bit      write_word_known;
  int      open_serial;
  bit      write_enable;
  bit      smp_reset_active;
  bit      core_reset_active;
  realtime start_guard_until;
  realtime last_writer_event;
  int      entry_serial [ENTRIES];

  // CLOSE EVENTS

  int      event_count;
  int      event_serial [EVENTS];
  int      event_kind [EVENTS];
  bit      event_certain [EVENTS];
  realtime event_push [EVENTS];
  realtime event_sure [EVENTS];
  realtime irq_clear_time [2];

  // READER SCOREBOARD

  int      cmd_count [READERS];
  int      cmd_head [READERS];
  int      cmd_tag [READERS][SLOTS];
  int      cmd_offset [READERS][SLOTS];
  int      cmd_length [READERS][SLOTS];
  int      cmd_serial [READERS][SLOTS];
  int      cmd_mode [READERS][SLOTS];
  bit      cmd_allow_error [READERS][SLOTS];
  bit      cmd_eligible [READERS][SLOTS];
  int      cmd_position [READERS][SLOTS];
  int      cmd_data_beats [READERS][SLOTS];
  int      cmd_late_beats [READERS][SLOTS];
  longint  cmd_accept_cycle [READERS][SLOTS];
  longint  cmd_first_seen [READERS][SLOTS];
  realtime cmd_accept_time [READERS][SLOTS];
  realtime cmd_last_data_time [READERS][SLOTS];
  bit      cmd_alone [READERS][SLOTS];        // no other command of the reader at acceptance
  bit      cmd_others_waiting [READERS][SLOTS];  // another reader still waited for a first beat
  bit      beat_shown [READERS];
  realtime beat_shown_time [READERS];
  realtime transfer_time [READERS][2];        // the last two beats taken
  int      transfer_count [READERS];
  realtime ready_low_time [READERS];

  // CONTENTION RECORDS

  longint  accept_cycle [READERS][ACCEPTS];
  int      accept_count [READERS];
  realtime word_event_time [WORD_EVENTS];
  int      word_event_address [WORD_EVENTS];  // ring word, -1 when not known
  int      word_event_count;
  longint  uncontended_count;

  // SETUP

  function automatic void configure(realtime core_ns, realtime smp_ns, realtime apb_ns, int unsigned seed);
    core_period = core_ns;
    smp_period = smp_ns;
    apb_period = apb_ns;
    commit_window = 8.0 * smp_ns + 24.0 * core_ns;
    lookup_window = 12.0 * core_ns;
    retire_grace = 6.0 * core_ns;
    irq_window = 8.0 * apb_ns + 2.0 * core_ns;
    start_guard = 6.0 * smp_ns + 12.0 * core_ns;
    random_state = (seed * 32'h0019_660d + 32'h3c6e_f35f) | 32'h1;
    data_seed = seed * 32'h27d4_eb2d + 32'h1656_67b1;
    reset_state();
  endfunction

  function automatic void reset_state();
    sector_count = 0;
    next_tag = 0;
    write_word = 0;
    write_word_known = 1;
    open_serial = -1;
    write_enable = 1;
    smp_reset_active = 0;
    core_reset_active = 0;
    start_guard_until = 0.0;
    last_writer_event = 0.0;
    for (int e = 0; e < ENTRIES; e++)
      entry_serial[e] = -1;
    event_count = 0;
    irq_clear_time[0] = 0.0;
    irq_clear_time[1] = 0.0;
    word_event_count = 0;
    uncontended_count = 0;
    for (int r = 0; r < READERS; r++) begin
      reader_flush(r);
      accept_count[r] = 0;
      transfer_count[r] = 0;
    end
  endfunction

  // SECTOR QUERIES

  function automatic int newest_serial();
    return sector_count - 1;
  endfunction

  function automatic bit serial_known(int s);
    return s >= 0 && s < sector_count && sector_count - s <= HISTORY;
  endfunction

  function automatic int serial_tag(int s);
    return sector_tag[s % HISTORY];
  endfunction

  function automatic int serial_pushed(int s);
    return sector_pushed[s % HISTORY];
  endfunction

  function automatic int serial_start(int s);
    return sector_start[s % HISTORY];
  endfunction

  function automatic bit serial_closed(int s);
    return sector_closed[s % HISTORY];
  endfunction

  function automatic realtime serial_open_sure(int s);
    return sector_open_sure[s % HISTORY];
  endfunction

  function automatic realtime serial_close_sure(int s);
    return sector_close_sure[s % HISTORY];
  endfunction

  function automatic bit closed_at(int s, realtime t);
    return sector_closed[s % HISTORY] && sector_close_time[s % HISTORY] <= t;
  endfunction

  function automatic realtime retire_push(int s);
    int u;
    u = sector_successor[s % HISTORY];
    if (u < 0)
      return NEVER;
    return sector_start_time[u % HISTORY];
  endfunction

  function automatic realtime retire_sure(int s);
    int u;
    u = sector_successor[s % HISTORY];
    if (u < 0)
      return NEVER;
    return sector_open_sure[u % HISTORY];
  endfunction

  // A sector that is in the table, closed for long enough and not about to be replaced.
  function automatic bit serial_settled(int s, realtime t);
    int h;
    if (!serial_known(s))
      return 0;
    h = s % HISTORY;
    return !sector_cancelled[h] && !sector_tentative[h] && !sector_unresolved[h] && sector_closed[h] &&
           sector_close_sure[h] <= t && entry_serial[sector_tag[h] % ENTRIES] == s;
  endfunction

  function automatic int serial_length(int s);
    int h;
    h = s % HISTORY;
    if (!sector_closed[h])
      return -1;
    if (sector_length_exact[h] >= 0 && sector_length_low[h] > sector_length_high[h])
      return sector_length_exact[h];
    if (sector_length_exact[h] < 0 && sector_length_low[h] == sector_length_high[h])
      return sector_length_low[h];
    return -1;
  endfunction

  function automatic int serial_of_tag(int tag);
    int s;
    s = entry_serial[tag % ENTRIES];
    for (int step = 0; step < 10; step++) begin
      if (!serial_known(s))
        return -1;
      if (sector_tag[s % HISTORY] == tag && !sector_cancelled[s % HISTORY])
        return s;
      s = sector_predecessor[s % HISTORY];
    end
    return -1;
  endfunction

  // Samples of the sector whose words are surely committed at time t.
  function automatic int committed_words(int s, realtime t);
    int h;
    int words;
    h = s % HISTORY;
    words = sector_pushed[h] / 16;
    if (sector_closed[h] && sector_pushed[h] % 16 != 0)
      words = words + 1;
    for (int k = 0; k < words; k++)
      if (sector_word_time[h][k] + commit_window > t)
        return k;
    return words;
  endfunction

  // Random settled sector, -1 when there is none.
  function automatic int pick_settled(realtime t);
    int choices [ENTRIES];
    int n;
    n = 0;
    for (int e = 0; e < ENTRIES; e++)
      if (entry_serial[e] >= 0 && serial_settled(entry_serial[e], t) && retire_push(entry_serial[e]) == NEVER) begin
        choices[n] = entry_serial[e];
        n++;
      end
    if (n == 0)
      return -1;
    return choices[random_below(n)];
  endfunction

  // LENGTH CANDIDATES

  function automatic bit length_possible(int s, int value);
    int h;
    h = s % HISTORY;
    if (sector_length_exact[h] == value)
      return 1;
    return value % 16 == 0 && value >= sector_length_low[h] && value <= sector_length_high[h];
  endfunction

  function automatic bit length_any(int s);
    int h;
    h = s % HISTORY;
    return sector_length_exact[h] >= 0 || sector_length_low[h] <= sector_length_high[h];
  endfunction

  function automatic int length_min(int s);
    int h;
    int value;
    h = s % HISTORY;
    value = SECTOR_SAMPLES + 1;
    if (sector_length_exact[h] >= 0)
      value = sector_length_exact[h];
    if (sector_length_low[h] <= sector_length_high[h] && sector_length_low[h] < value)
      value = sector_length_low[h];
    return value;
  endfunction

  function automatic int length_max(int s);
    int h;
    int value;
    h = s % HISTORY;
    value = -1;
    if (sector_length_exact[h] >= 0)
      value = sector_length_exact[h];
    if (sector_length_low[h] <= sector_length_high[h] && sector_length_high[h] > value)
      value = sector_length_high[h];
    return value;
  endfunction

  function automatic bit length_at_least(int s, int value);
    int h;
    h = s % HISTORY;
    if (sector_length_exact[h] >= 0 && sector_length_exact[h] < value)
      sector_length_exact[h] = -1;
    if (sector_length_low[h] < (value + 15) / 16 * 16)
      sector_length_low[h] = (value + 15) / 16 * 16;
    return length_any(s);
  endfunction

  function automatic bit length_at_most(int s, int value);
    int h;
    h = s % HISTORY;
    if (sector_length_exact[h] > value)
      sector_length_exact[h] = -1;
    if (sector_length_high[h] > value / 16 * 16)
      sector_length_high[h] = value / 16 * 16;
    return length_any(s);
  endfunction

  function automatic bit length_pin(int s, int value);
    int h;
    h = s % HISTORY;
    if (!length_possible(s, value))
      return 0;
    sector_length_exact[h] = value;
    sector_length_low[h] = 1;
    sector_length_high[h] = 0;
    return 1;
  endfunction

  // INTERRUPT STATE

  function automatic void add_event(int s, realtime t, int kind, bit certain);
    int i;
    i = event_count % EVENTS;
    event_serial[i] = s;
    event_kind[i] = kind;
    event_certain[i] = certain && !sector_tentative[s % HISTORY];
    event_push[i] = t;
    event_sure[i] = t + commit_window + irq_window;
    event_count++;
  endfunction

  // Status bits that must be set, and that may be set, at time t.
  function automatic void irq_state(realtime t, output bit [1:0] certain, output bit [1:0] possible);
    int first;
    int i;
    bit counts_certain;
    bit counts_possible;
    certain = 2'b00;
    possible = 2'b00;
    first = event_count > EVENTS ? event_count - EVENTS : 0;
    for (int n = first; n < event_count; n++) begin
      i = n % EVENTS;
      if (sector_cancelled[event_serial[i] % HISTORY] || event_push[i] > t)
        continue;
      for (int b = 0; b < 2; b++) begin
        counts_certain = (b == 0) ? event_kind[i] == EVENT_CLOSED : event_kind[i] == EVENT_ERROR;
        counts_possible = (b == 0) ? 1'b1 : event_kind[i] != EVENT_CLOSED;
        if (counts_certain && event_certain[i] && event_push[i] > irq_clear_time[b] && event_sure[i] <= t)
          certain[b] = 1'b1;
        if (counts_possible && event_sure[i] > irq_clear_time[b])
          possible[b] = 1'b1;
      end
    end
    possible = possible | certain;
  endfunction

  function automatic void irq_clear(realtime t, bit [1:0] bits);
    for (int b = 0; b < 2; b++)
      if (bits[b])
        irq_clear_time[b] = t;
  endfunction

  // WRITER

  // Clearing write_enable closes the open sector with error at its length.
  function automatic void set_write_enable(bit value, realtime t);
    int h;
    if (!value && write_enable && open_serial >= 0 && !smp_reset_active && !core_reset_active) begin
      h = open_serial % HISTORY;
      close_sector(open_serial, 1'b1, t);
      sector_close_sure[h] = t + commit_window + 3.0 * smp_period;
    end
    write_enable = value;
  endfunction

  function automatic void word_event(int s, int k, realtime t);
    int i;
    i = word_event_count % WORD_EVENTS;
    word_event_time[i] = t;
    word_event_address[i] = sector_start_known[s % HISTORY] ? (sector_start[s % HISTORY] + k) % RING_WORDS : -1;
    word_event_count++;
  endfunction

  function automatic void open_sector(realtime t);
    int s;
    int h;
    int e;
    s = sector_count;
    sector_count++;
    h = s % HISTORY;
    e = next_tag % ENTRIES;
    sector_tag[h] = next_tag;
    sector_start[h] = write_word;
    sector_start_known[h] = write_word_known;
    sector_pushed[h] = 0;
    sector_closed[h] = 0;
    sector_error[h] = 0;
    sector_error_known[h] = 0;
    sector_length_exact[h] = -1;
    sector_length_low[h] = 1;
    sector_length_high[h] = 0;
    sector_unresolved[h] = 0;
    sector_maybe_missing[h] = 0;
    sector_tentative[h] = t < start_guard_until;
    sector_cancelled[h] = 0;
    sector_lost[h] = 0;
    sector_predecessor[h] = entry_serial[e];
    sector_successor[h] = -1;
    if (entry_serial[e] >= 0)
      sector_successor[entry_serial[e] % HISTORY] = s;
    sector_start_time[h] = t;
    sector_open_sure[h] = NEVER;
    sector_close_time[h] = NEVER;
    sector_close_sure[h] = NEVER;
    entry_serial[e] = s;
    next_tag = (next_tag + 1) % 256;
    open_serial = s;
    last_writer_event = t;
  endfunction

  function automatic void close_sector(int s, bit error, realtime t);
    int h;
    h = s % HISTORY;
    sector_closed[h] = 1;
    sector_error[h] = error;
    sector_error_known[h] = 1;
    sector_length_exact[h] = sector_pushed[h];
    sector_length_low[h] = 1;
    sector_length_high[h] = 0;
    if (sector_pushed[h] % 16 != 0) begin
      sector_word_time[h][sector_pushed[h] / 16] = t;
      word_event(s, sector_pushed[h] / 16, t);
    end
    sector_close_time[h] = t;
    sector_close_sure[h] = t + commit_window;
    if (sector_open_sure[h] == NEVER)
      sector_open_sure[h] = t + commit_window;
    write_word = (sector_start[h] + (sector_pushed[h] + 15) / 16) % RING_WORDS;
    open_serial = -1;
    add_event(s, t, error ? EVENT_ERROR : EVENT_CLOSED, 1'b1);
    last_writer_event = t;
  endfunction

  // Lane values for the next sample cycle, as if the cycle is accepted.
  function automatic logic [63:0] smp_preview(int count, bit start);
    logic [63:0] data;
    int lanes;
    int s;
    int position;
    data = {random32(), random32()};
    lanes = count > 8 ? 8 : count;
    s = open_serial;
    position = s >= 0 ? sector_pushed[s % HISTORY] : 0;
    if (start) begin
      s = sector_count;
      position = 0;
    end
    if (s < 0)
      return data;
    for (int k = 0; k < lanes; k++) begin
      if (position == SECTOR_SAMPLES)
        break;
      data[8 * k +: 8] = sample_value(s, position);
      position++;
    end
    return data;
  endfunction

  // One sample cycle as the sample port takes it at time t.
  function automatic void smp_apply(realtime t, int count, bit start, bit finish);
    int lanes;
    int h;
    lanes = count > 8 ? 8 : count;
    if (smp_reset_active || core_reset_active || !write_enable)
      return;
    if (start) begin
      if (open_serial >= 0)
        close_sector(open_serial, 1'b1, t);
      open_sector(t);
    end
    for (int k = 0; k < lanes; k++) begin
      if (open_serial < 0)
        break;
      h = open_serial % HISTORY;
      if (sector_pushed[h] == SECTOR_SAMPLES) begin
        close_sector(open_serial, 1'b1, t);
        break;
      end
      sector_pushed[h]++;
      if (sector_pushed[h] % 16 == 0) begin
        sector_word_time[h][sector_pushed[h] / 16 - 1] = t;
        word_event(open_serial, sector_pushed[h] / 16 - 1, t);
        if (sector_open_sure[h] == NEVER)
          sector_open_sure[h] = t + commit_window;
        last_writer_event = t;
      end
    end
    if (finish && open_serial >= 0)
      close_sector(open_serial, 1'b0, t);
  endfunction

  // The core clock stood still from stopped to t. Words that had not surely committed when it
  // stopped commit only once the FIFO has drained after t.
  function automatic void core_clock_resumed(realtime stopped, realtime t);
    realtime written;
    int h;
    written = t + FIFO_ENTRIES * core_period;
    for (int s = sector_count - 1; s >= 0 && s >= sector_count - 4; s--) begin
      h = s % HISTORY;
      for (int k = 0; k < (sector_pushed[h] + 15) / 16; k++)
        if (sector_word_time[h][k] + commit_window > stopped)
          sector_word_time[h][k] = written;
      if (sector_open_sure[h] > stopped && sector_open_sure[h] < NEVER)
        sector_open_sure[h] = written + commit_window;
      if (sector_close_sure[h] > stopped && sector_close_sure[h] < NEVER)
        sector_close_sure[h] = written + commit_window;
    end
    for (int i = 0; i < WORD_EVENTS; i++)
      if (word_event_time[i] + commit_window > stopped)
        word_event_time[i] = written;
    for (int n = (event_count > EVENTS ? event_count - EVENTS : 0); n < event_count; n++)
      if (event_push[n % EVENTS] + commit_window > stopped)
        event_sure[n % EVENTS] = written + commit_window + irq_window;
    if (last_writer_event + commit_window > stopped)
      last_writer_event = written;
  endfunction

  // The sample side found the FIFO full while the core clock stood still, so the open sector
  // closed with error at some length in low..high, which its table entry settles. Called once the
  // clock runs again.
  function automatic void fifo_overflow(realtime t, int low, int high);
    int s;
    int h;
    s = open_serial;
    if (s < 0)
      return;
    h = s % HISTORY;
    sector_closed[h] = 1;
    sector_error[h] = 1;
    sector_error_known[h] = 1;
    sector_length_exact[h] = -1;
    sector_length_low[h] = low;
    sector_length_high[h] = high;
    sector_unresolved[h] = 1;
    sector_close_time[h] = t;
    sector_close_sure[h] = t + FIFO_ENTRIES * core_period + commit_window;
    write_word_known = 0;
    open_serial = -1;
    add_event(s, t, EVENT_ERROR, 1'b1);
    event_sure[(event_count - 1) % EVENTS] = sector_close_sure[h] + irq_window;
    last_writer_event = t + FIFO_ENTRIES * core_period;
  endfunction

  // RESETS

  function automatic void flush_sector(int s, realtime t);
    int h;
    int low;
    int high;
    int words;
    h = s % HISTORY;
    if (sector_open_sure[h] > t)
      sector_maybe_missing[h] = 1;
    low = 16 * committed_words(s, t);
    words = sector_pushed[h] / 16;
    high = 0;
    for (int k = 0; k < words; k++)
      if (sector_word_time[h][k] <= t)
        high = 16 * (k + 1);
    if (low > high)
      low = high;
    if (!sector_closed[h]) begin
      sector_closed[h] = 1;
      sector_error[h] = 1;
      sector_error_known[h] = 1;
      sector_length_exact[h] = -1;
      sector_close_time[h] = t;
      sector_close_sure[h] = t + commit_window;
      if (sector_open_sure[h] == NEVER)
        sector_open_sure[h] = t + commit_window;
      add_event(s, t, EVENT_ERROR, 1'b0);
    end else begin
      sector_error_known[h] = 0;
      for (int n = (event_count > EVENTS ? event_count - EVENTS : 0); n < event_count; n++)
        if (event_serial[n % EVENTS] == s)
          event_certain[n % EVENTS] = 0;
      add_event(s, t, EVENT_EITHER, 1'b0);
    end
    sector_length_low[h] = low;
    sector_length_high[h] = high;
    sector_unresolved[h] = 1;
    write_word_known = 0;
  endfunction

  function automatic void smp_reset_fall(realtime t);
    int h;
    smp_reset_active = 1;
    if (core_reset_active)
      return;
    for (int s = sector_count - 1; s >= 0 && s >= sector_count - 4; s--) begin
      h = s % HISTORY;
      if (sector_lost[h])
        break;
      if (sector_cancelled[h])
        continue;
      if (sector_closed[h] && sector_close_sure[h] <= t && sector_open_sure[h] <= t)
        break;
      flush_sector(s, t);
    end
    open_serial = -1;
    last_writer_event = t;
  endfunction

  function automatic void smp_reset_rise(realtime t);
    smp_reset_active = 0;
    if (t + start_guard > start_guard_until)
      start_guard_until = t + start_guard;
  endfunction

  function automatic void core_reset_fall(realtime t);
    int first;
    core_reset_active = 1;
    for (int e = 0; e < ENTRIES; e++)
      entry_serial[e] = -1;
    open_serial = -1;
    next_tag = 0;
    write_word = 0;
    write_word_known = 1;
    for (int s = sector_count - 1; s >= 0 && s >= sector_count - 8; s--) begin
      sector_lost[s % HISTORY] = 1;
      if (sector_unresolved[s % HISTORY] || sector_tentative[s % HISTORY] || sector_maybe_missing[s % HISTORY]) begin
        sector_unresolved[s % HISTORY] = 0;
        sector_tentative[s % HISTORY] = 0;
        sector_maybe_missing[s % HISTORY] = 0;
        sector_cancelled[s % HISTORY] = 1;
      end
    end
    first = event_count > EVENTS ? event_count - EVENTS : 0;
    for (int n = first; n < event_count; n++)
      if (event_sure[n % EVENTS] > t)
        event_certain[n % EVENTS] = 0;
    for (int r = 0; r < READERS; r++)
      reader_flush(r);
    last_writer_event = t;
  endfunction

  function automatic void core_reset_rise(realtime t);
    core_reset_active = 0;
    if (t + start_guard > start_guard_until)
      start_guard_until = t + start_guard;
    last_writer_event = t;
  endfunction

  function automatic void apb_reset_rise(realtime t);
    irq_clear_time[0] = t + 4.0 * apb_period;
    irq_clear_time[1] = t + 4.0 * apb_period;
  endfunction

  // Settles doubt after a reset from the next tag that STATUS shows.
  function automatic bit resolve_next_tag(int tag, output string message);
    int s;
    int h;
    message = "";
    s = newest_serial();
    if (tag == next_tag) begin
      for (int n = s; n >= 0 && n >= s - 4; n--) begin
        sector_tentative[n % HISTORY] = 0;
        sector_maybe_missing[n % HISTORY] = 0;
      end
      return 1;
    end
    h = s % HISTORY;
    if (s >= 0 && (sector_tentative[h] || sector_maybe_missing[h]) && tag == (next_tag + 255) % 256) begin
      sector_cancelled[h] = 1;
      sector_tentative[h] = 0;
      sector_unresolved[h] = 0;
      entry_serial[sector_tag[h] % ENTRIES] = sector_predecessor[h];
      if (sector_predecessor[h] >= 0)
        sector_successor[sector_predecessor[h] % HISTORY] = -1;
      next_tag = sector_tag[h];
      write_word = sector_start[h];
      write_word_known = 1;
      if (open_serial == s)
        open_serial = -1;
      return 1;
    end
    message = $sformatf("STATUS shows next tag %0d, the samples sent make it %0d", tag, next_tag);
    return 0;
  endfunction

  // Settles the length and error of a sector flushed by a sample reset from its table entry.
  function automatic bit resolve_entry(int index, logic [45:0] value, output string message);
    int s;
    int h;
    int length;
    message = "";
    s = entry_serial[index];
    if (s < 0 || !sector_unresolved[s % HISTORY])
      return 1;
    h = s % HISTORY;
    length = value[21:9];
    if (!value[45] || !value[44] || value[42:35] != sector_tag[h] || value[34:22] != sector_start[h]) begin
      message = $sformatf("entry %0d of a sector cut short reads %012h, expected closed tag %0d start %0d",
                          index, value, sector_tag[h], sector_start[h]);
      return 0;
    end
    if (!length_pin(s, length)) begin
      message = $sformatf("entry %0d closed at length %0d, the delivered samples and the flush allow %0d to %0d",
                          index, length, length_min(s), length_max(s));
      return 0;
    end
    if (value[8:0] != (length + 15) / 16) begin
      message = $sformatf("entry %0d length %0d with commit %0d", index, length, value[8:0]);
      return 0;
    end
    if (sector_error_known[h] && value[43] != sector_error[h]) begin
      message = $sformatf("entry %0d of a sector cut short has error bit %0d", index, value[43]);
      return 0;
    end
    sector_error[h] = value[43];
    sector_error_known[h] = 1;
    sector_unresolved[h] = 0;
    sector_maybe_missing[h] = 0;
    restart_words(s);
    return 1;
  endfunction

  // Start words of the sectors opened after s, once the length of s is known.
  function automatic void restart_words(int s);
    int word;
    int length;
    word = (sector_start[s % HISTORY] + (serial_length(s) + 15) / 16) % RING_WORDS;
    for (int n = s + 1; n < sector_count; n++) begin
      if (sector_cancelled[n % HISTORY])
        continue;
      sector_start[n % HISTORY] = word;
      sector_start_known[n % HISTORY] = 1;
      length = serial_length(n);
      if (length < 0) begin
        write_word_known = !sector_closed[n % HISTORY];
        return;
      end
      word = (word + (length + 15) / 16) % RING_WORDS;
    end
    write_word = word;
    write_word_known = 1;
  endfunction

  // APB VIEWS

  function automatic bit writer_quiet(realtime t);
    return t >= last_writer_event + commit_window;
  endfunction

  function automatic bit doubt_pending();
    for (int s = newest_serial(); s >= 0 && s >= newest_serial() - 4; s--)
      if (!sector_cancelled[s % HISTORY] && (sector_unresolved[s % HISTORY] || sector_tentative[s % HISTORY] ||
          sector_maybe_missing[s % HISTORY]))
        return 1;
    return 0;
  endfunction

  function automatic bit status_expect(realtime t_begin, logic [31:0] value, output string message);
    logic [31:0] expected;
    int h;
    message = "";
    if (value[31:23] != 0 || value[22]) begin
      message = $sformatf("STATUS reads %08h with the core running", value);
      return 0;
    end
    if (!writer_quiet(t_begin) || doubt_pending() || !write_word_known)
      return 1;
    expected = 0;
    expected[7:0] = next_tag;
    if (open_serial >= 0) begin
      h = open_serial % HISTORY;
      if (sector_open_sure[h] > t_begin)
        return 1;
      expected[8] = 1'b1;
      expected[21:9] = (sector_start[h] + sector_pushed[h] / 16) % RING_WORDS;
    end else
      expected[21:9] = write_word;
    if (value != expected) begin
      message = $sformatf("STATUS reads %08h (tag %0d open %0d word %0d), expected %08h (tag %0d open %0d word %0d)",
                          value, value[7:0], value[8], value[21:9], expected, expected[7:0], expected[8],
                          expected[21:9]);
      return 0;
    end
    return 1;
  endfunction

  function automatic bit entry_expect(int index, realtime t_begin, logic [45:0] value, output string message);
    int s;
    int h;
    int length;
    int low;
    int high;
    message = "";
    s = entry_serial[index];
    if (s < 0) begin
      if (writer_quiet(t_begin) && value[45]) begin
        message = $sformatf("entry %0d reads valid (%012h), no sector holds it", index, value);
        return 0;
      end
      return 1;
    end
    h = s % HISTORY;
    if (sector_tentative[h] || sector_unresolved[h] || sector_maybe_missing[h] || sector_open_sure[h] > t_begin)
      return 1;
    if (!value[45] || value[42:35] != sector_tag[h] || value[34:22] != sector_start[h]) begin
      message = $sformatf("entry %0d reads %012h (valid %0d tag %0d start %0d), expected tag %0d start %0d",
                          index, value, value[45], value[42:35], value[34:22], sector_tag[h], sector_start[h]);
      return 0;
    end
    if (sector_closed[h] && sector_close_sure[h] <= t_begin) begin
      length = serial_length(s);
      if (!value[44] || value[43] != sector_error[h] || value[21:9] != length || value[8:0] != (length + 15) / 16) begin
        message = $sformatf("entry %0d reads closed %0d error %0d length %0d commit %0d, expected 1 %0d %0d %0d",
                            index, value[44], value[43], value[21:9], value[8:0], sector_error[h], length,
                            (length + 15) / 16);
        return 0;
      end
    end else if (!sector_closed[h]) begin
      low = committed_words(s, t_begin);
      high = sector_pushed[h] / 16;
      if (value[44] || value[43] || value[8:0] < low || value[8:0] > high || value[21:9] != 16 * value[8:0]) begin
        message = $sformatf("open entry %0d reads closed %0d error %0d length %0d commit %0d, commit %0d to %0d due",
                            index, value[44], value[43], value[21:9], value[8:0], low, high);
        return 0;
      end
    end
    return 1;
  endfunction

  // READERS

  function automatic void reader_flush(int r);
    cmd_count[r] = 0;
    cmd_head[r] = 0;
    beat_shown[r] = 0;
    ready_low_time[r] = 0.0;
  endfunction

  function automatic bit first_beat_committed(int s, int offset, int length, realtime t);
    int h;
    int n;
    int word;
    h = s % HISTORY;
    if (sector_closed[h] && sector_close_sure[h] <= t)
      return 1;
    n = length < 8 ? length : 8;
    word = (offset + n - 1) / 16;
    if (word >= sector_pushed[h] / 16)
      return 0;
    return sector_word_time[h][word] + commit_window <= t;
  endfunction

  // A reader may take a second command only when the first has few beats left.
  function automatic bit queue_allowed(int r, realtime t, output string message);
    int c;
    int s;
    int h;
    int stop;
    int remaining;
    message = "";
    c = cmd_head[r];
    if (cmd_mode[r][c] == MODE_ERROR || (cmd_allow_error[r][c] && cmd_data_beats[r][c] == 0))
      return 1;
    s = cmd_serial[r][c];
    h = s % HISTORY;
    if (retire_push(s) <= t + lookup_window || sector_unresolved[h])
      return 1;
    stop = cmd_offset[r][c] + cmd_length[r][c];
    if (!closed_at(s, t)) begin
      if (stop > 16 * (sector_pushed[h] / 16)) begin
        message = $sformatf("command accepted while the current one (tag %0d to sample %0d) waits for %s",
                            cmd_tag[r][c], stop, "samples not yet written");
        return 0;
      end
    end else if (length_min(s) < stop)
      stop = length_min(s);
    remaining = stop > cmd_position[r][c] ? (stop - cmd_position[r][c] + 7) / 8 : 0;
    if (remaining > QUEUE_BEATS) begin
      message = $sformatf("command accepted with %0d beats of the current one (tag %0d) still to come", remaining,
                          cmd_tag[r][c]);
      return 0;
    end

    // cmd_ready is registered after the rule holds, so it held two edges before the acceptance
    for (int n = 0; n < 2; n++)
      if (transfer_count[r] > n && transfer_time[r][(transfer_count[r] - 1 - n) % 2] > t - 1.5 * core_period)
        remaining++;
    if (remaining > QUEUE_BEATS) begin
      message = $sformatf("command accepted with %0d beats of the current one (tag %0d) to go two edges before",
                          remaining, cmd_tag[r][c]);
      return 0;
    end
    return 1;
  endfunction

  function automatic bit first_beats_due(int r);
    for (int other = 0; other < READERS; other++)
      for (int n = 0; n < cmd_count[other]; n++)
        if (other != r && cmd_first_seen[other][(cmd_head[other] + n) % SLOTS] < 0)
          return 1;
    return 0;
  endfunction

  function automatic bit accept(int r, realtime t, longint cycle, int tag, int offset, int length,
                                output string message);
    int c;
    int s;
    int h;
    bit ok;
    message = "";
    ok = 1;
    // A refused command is still recorded, so that the beats after it keep their places.
    if (cmd_count[r] >= SLOTS) begin
      message = "command accepted with three others outstanding";
      return 0;
    end
    if (cmd_count[r] >= 2) begin
      message = $sformatf("command accepted while another one was already queued (current %s)",
                          command_text(r, cmd_head[r]));
      ok = 0;
    end else if (cmd_count[r] == 1 && !queue_allowed(r, t, message))
      ok = 0;
    c = (cmd_head[r] + cmd_count[r]) % SLOTS;
    cmd_alone[r][c] = cmd_count[r] == 0;
    cmd_others_waiting[r][c] = first_beats_due(r);
    accept_cycle[r][accept_count[r] % ACCEPTS] = cycle;
    accept_count[r]++;
    cmd_count[r]++;
    cmd_tag[r][c] = tag;
    cmd_offset[r][c] = offset;
    cmd_length[r][c] = length;
    cmd_position[r][c] = offset;
    cmd_data_beats[r][c] = 0;
    cmd_late_beats[r][c] = 0;
    cmd_accept_cycle[r][c] = cycle;
    cmd_first_seen[r][c] = -1;
    cmd_accept_time[r][c] = t;
    cmd_last_data_time[r][c] = 0.0;
    cmd_allow_error[r][c] = 1;
    cmd_eligible[r][c] = 1;
    s = (length == 0) ? -1 : serial_of_tag(tag);
    cmd_serial[r][c] = s;
    cmd_mode[r][c] = MODE_ERROR;
    if (s >= 0) begin
      h = s % HISTORY;
      if (retire_sure(s) > t) begin
        cmd_mode[r][c] = MODE_STREAM;
        cmd_allow_error[r][c] = sector_open_sure[h] > t || retire_push(s) <= t + lookup_window || sector_tentative[h];
        cmd_eligible[r][c] = !cmd_allow_error[r][c] && !sector_unresolved[h] &&
                             retire_push(s) > t + 30.0 * core_period && first_beat_committed(s, offset, length, t);
      end
    end
    return ok;
  endfunction

  // Whether a write may reach a macro of the first request (any macro with every set) before the
  // first beat. The window is widened for the readers that a commit wakes.
  function automatic bit write_may_meet(int s, int offset, int length, realtime t_accept, bit every);
    int h;
    int n;
    int first;
    int last;
    int address;
    int i;
    h = s % HISTORY;
    if (!sector_start_known[h])
      return 1;
    n = length < 8 ? length : 8;
    first = (sector_start[h] + offset / 16) % 32;
    last = (sector_start[h] + (offset + n - 1) / 16) % 32;
    for (int back = 1; back <= word_event_count; back++) begin
      i = (word_event_count - back) % WORD_EVENTS;
      if (word_event_time[i] + commit_window + LOOKUP_REACH * core_period <= t_accept)
        return 0;
      if (back > WORD_EVENTS || every)
        return 1;
      address = word_event_address[i];
      if (address < 0 || address % 32 == first || address % 32 == last)
        return 1;
    end
    return 0;
  endfunction

  // Whether the lookup of a command accepted at the given cycle was granted at the next edge, that is
  // with no other reader's lookup still asking. A lookup that waits may ask for three more cycles,
  // and those accepted too early to settle count as waiting.
  function automatic bit lookup_immediate(int r, longint cycle);
    longint when [READERS * ACCEPTS];
    int     who [READERS * ACCEPTS];
    bit     quick [READERS * ACCEPTS];
    longint swap_when;
    int     swap_who;
    int     n;
    longint early;
    n = 0;
    early = cycle - 16;
    for (int reader = 0; reader < READERS; reader++) begin
      if (reader != r && accept_count[reader] > ACCEPTS &&
          accept_cycle[reader][accept_count[reader] % ACCEPTS] >= cycle - 3)
        return 0;
      for (int k = 0; k < ACCEPTS && k < accept_count[reader]; k++)
        if (accept_cycle[reader][k] >= early && accept_cycle[reader][k] <= cycle) begin
          when[n] = accept_cycle[reader][k];
          who[n] = reader;
          n++;
        end
    end

    // cycle order
    for (int i = 1; i < n; i++)
      for (int j = i; j > 0 && when[j - 1] > when[j]; j--) begin
        swap_when = when[j];
        when[j] = when[j - 1];
        when[j - 1] = swap_when;
        swap_who = who[j];
        who[j] = who[j - 1];
        who[j - 1] = swap_who;
      end

    for (int i = 0; i < n; i++) begin
      quick[i] = when[i] >= early + 3;
      for (int j = 0; j < n; j++)
        if (who[j] != who[i] && (when[j] == when[i] || (j < i && when[j] >= when[i] - 3 && !quick[j])))
          quick[i] = 0;
      if (who[i] == r && when[i] == cycle)
        return quick[i];
    end
    return 0;
  endfunction

  function automatic bit acceptance_near(int r, longint cycle);
    longint gap;
    for (int other = 0; other < READERS; other++) begin
      if (other == r)
        continue;
      if (accept_count[other] > ACCEPTS && accept_cycle[other][accept_count[other] % ACCEPTS] >= cycle - LOOKUP_REACH)
        return 1;
      for (int n = 0; n < ACCEPTS && n < accept_count[other]; n++) begin
        gap = accept_cycle[other][n] - cycle;
        if (gap >= -LOOKUP_REACH && gap <= LOOKUP_REACH)
          return 1;
      end
    end
    return 0;
  endfunction

  // A command taken alone, whose first beat carries samples.
  function automatic bit first_beat_timed(int r, int c);
    int s;
    s = cmd_serial[r][c];
    if (!cmd_eligible[r][c] || !cmd_alone[r][c] || cmd_mode[r][c] != MODE_STREAM || cmd_length[r][c] == 0)
      return 0;
    return !sector_closed[s % HISTORY] || cmd_offset[r][c] < length_min(s);
  endfunction

  // With its lookup granted at once, such a command loses at most one cycle at the bank. When its
  // first request meets neither a write nor a held first request of another reader, its first
  // beat comes at exactly UNCONTENDED_LATENCY. With the writer quiet no first request is ever
  // held, so other lookups may be near.
  function automatic int latency_ceiling(int r, int c, output bit exact);
    int s;
    bit quiet;
    s = cmd_serial[r][c];
    exact = 0;
    if (!first_beat_timed(r, c))
      return LATENCY_LIMIT;
    if (!lookup_immediate(r, cmd_accept_cycle[r][c]))
      return LATENCY_LIMIT;
    quiet = !write_may_meet(s, cmd_offset[r][c], cmd_length[r][c], cmd_accept_time[r][c], 1'b1);
    exact = !write_may_meet(s, cmd_offset[r][c], cmd_length[r][c], cmd_accept_time[r][c], 1'b0) &&
            (quiet || (!cmd_others_waiting[r][c] && !acceptance_near(r, cmd_accept_cycle[r][c])));
    return UNCONTENDED_LATENCY + 1;
  endfunction

  // Latency of the head command when this is its first presented beat, else -1, with the most it
  // may be. Exact is set when it must be exactly UNCONTENDED_LATENCY.
  function automatic int presented(int r, longint cycle, realtime t, output int ceiling, output bit exact);
    int c;
    exact = 0;
    ceiling = LATENCY_LIMIT;
    if (!beat_shown[r]) begin
      beat_shown[r] = 1;
      beat_shown_time[r] = t;
    end
    if (cmd_count[r] == 0)
      return -1;
    c = cmd_head[r];
    if (cmd_first_seen[r][c] >= 0)
      return -1;
    cmd_first_seen[r][c] = cycle;
    if (!cmd_eligible[r][c])
      return -1;
    ceiling = latency_ceiling(r, c, exact);
    if (exact)
      uncontended_count++;
    return int'(cycle - 1 - cmd_accept_cycle[r][c]);
  endfunction

  function automatic void ready_low(int r, realtime t);
    int c;
    ready_low_time[r] = t;
    for (int n = 0; n < cmd_count[r]; n++) begin
      c = (cmd_head[r] + n) % SLOTS;
      if (cmd_first_seen[r][c] < 0)
        cmd_eligible[r][c] = 0;
    end
  endfunction

  function automatic void finish_command(int r);
    cmd_head[r] = (cmd_head[r] + 1) % SLOTS;
    cmd_count[r]--;
  endfunction

  function automatic string command_text(int r, int c);
    return $sformatf("tag %0d offset %0d length %0d", cmd_tag[r][c], cmd_offset[r][c], cmd_length[r][c]);
  endfunction

  function automatic bit error_beat_allowed(int r, int c, realtime t, output string message);
    int s;
    int h;
    int position;
    message = "";
    if (cmd_mode[r][c] == MODE_ERROR)
      return 1;
    if (cmd_allow_error[r][c] && cmd_data_beats[r][c] == 0)
      return 1;
    s = cmd_serial[r][c];
    h = s % HISTORY;
    position = cmd_position[r][c];
    if (retire_push(s) <= t)
      return 1;
    if (!closed_at(s, t)) begin
      message = $sformatf("error beat at sample %0d while sector tag %0d is open and in the table (%s)", position,
                          sector_tag[h], command_text(r, c));
      return 0;
    end
    if (cmd_data_beats[r][c] == 0) begin
      if (!length_at_most(s, position)) begin
        message = $sformatf("error beat without data at offset %0d, sector tag %0d holds %0d samples (%s)", position,
                            sector_tag[h], length_min(s), command_text(r, c));
        return 0;
      end
      return 1;
    end
    if (!length_possible(s, position)) begin
      message = $sformatf("extra error beat after sample %0d, sector tag %0d holds %0d samples (%s)", position,
                          sector_tag[h], length_min(s), command_text(r, c));
      return 0;
    end
    // A beat shown well after the close, with no stall since, was formed knowing the length.
    if (cmd_last_data_time[r][c] >= sector_close_sure[h] + 4.0 * core_period &&
        ready_low_time[r] < sector_close_sure[h]) begin
      message = $sformatf("sector tag %0d had closed at %0d samples, so the last data beat should end it (%s)",
                          sector_tag[h], position, command_text(r, c));
      return 0;
    end
    return length_pin(s, position);
  endfunction

  function automatic bit beat(int r, realtime t, logic [63:0] data, int count, bit last, bit error,
                              output string message);
    int c;
    int s;
    int h;
    int position;
    int stop;
    logic [7:0] expected;
    message = "";
    beat_shown[r] = 0;
    if (cmd_count[r] == 0) begin
      message = "beat delivered with no command outstanding";
      return 0;
    end
    transfer_time[r][transfer_count[r] % 2] = t;
    transfer_count[r]++;
    c = cmd_head[r];
    if (count > 8) begin
      message = $sformatf("beat count %0d", count);
      return 0;
    end
    for (int k = count; k < 8; k++)
      if (data[8 * k +: 8] != 0) begin
        message = $sformatf("lane %0d above count %0d is %02h, not zero", k, count, data[8 * k +: 8]);
        return 0;
      end
    if (error && !last) begin
      message = $sformatf("error without last (%s)", command_text(r, c));
      return 0;
    end
    if (count == 0) begin
      if (!last || !error) begin
        message = $sformatf("count-0 beat with last %0d error %0d (%s)", last, error, command_text(r, c));
        return 0;
      end
      if (!error_beat_allowed(r, c, t, message))
        return 0;
      finish_command(r);
      return 1;
    end
    if (cmd_mode[r][c] == MODE_ERROR) begin
      message = $sformatf("data beat where a single error beat is due (%s)", command_text(r, c));
      return 0;
    end
    s = cmd_serial[r][c];
    h = s % HISTORY;
    position = cmd_position[r][c];
    stop = cmd_offset[r][c] + cmd_length[r][c];
    for (int k = 0; k < count; k++) begin
      expected = sample_value(s, position + k);
      if (data[8 * k +: 8] != expected) begin
        message = $sformatf("sample %0d of sector tag %0d in lane %0d is %02h, expected %02h (%s, beat %0d)",
                            position + k, sector_tag[h], k, data[8 * k +: 8], expected, command_text(r, c),
                            cmd_data_beats[r][c]);
        return 0;
      end
    end
    if (!closed_at(s, t)) begin
      if (position + count > 16 * (sector_pushed[h] / 16)) begin
        message = $sformatf("beat up to sample %0d passes the commit point of open sector tag %0d (%0d written)",
                            position + count, sector_tag[h], sector_pushed[h]);
        return 0;
      end
    end else if (position + count > length_max(s)) begin
      message = $sformatf("beat up to sample %0d beyond the end of sector tag %0d (%0d samples)", position + count,
                          sector_tag[h], length_max(s));
      return 0;
    end
    if (t > retire_sure(s) + retire_grace) begin
      cmd_late_beats[r][c]++;
      if (cmd_late_beats[r][c] > LATE_BEATS) begin
        message = $sformatf("data beats go on after sector tag %0d was retired (%s)", sector_tag[h],
                            command_text(r, c));
        return 0;
      end
    end
    if (!last) begin
      if (count != 8) begin
        message = $sformatf("beat of %0d samples without last (%s)", count, command_text(r, c));
        return 0;
      end
      if (position + 8 >= stop) begin
        message = $sformatf("beat reaches the command's end at sample %0d without last (%s)", stop, command_text(r, c));
        return 0;
      end
      if (closed_at(s, t) && !length_at_least(s, position + 8)) begin
        message = $sformatf("beat beyond the end of sector tag %0d", sector_tag[h]);
        return 0;
      end
    end else if (!error) begin
      if (position + count != stop) begin
        message = $sformatf("last beat ends at sample %0d, the command ends at %0d (%s)", position + count, stop,
                            command_text(r, c));
        return 0;
      end
      if (closed_at(s, t) && !length_at_least(s, stop)) begin
        message = $sformatf("normal end at sample %0d, sector tag %0d holds %0d (%s)", stop, sector_tag[h],
                            length_max(s), command_text(r, c));
        return 0;
      end
    end else begin
      if (position + count >= stop) begin
        message = $sformatf("error on a beat that ends the command inside the sector (%s)", command_text(r, c));
        return 0;
      end
      if (!closed_at(s, t)) begin
        message = $sformatf("error end at sample %0d while sector tag %0d is still open (%s)", position + count,
                            sector_tag[h], command_text(r, c));
        return 0;
      end
      if (!length_pin(s, position + count)) begin
        message = $sformatf("error end at sample %0d, sector tag %0d holds %0d (%s)", position + count, sector_tag[h],
                            length_min(s), command_text(r, c));
        return 0;
      end
    end
    cmd_position[r][c] = position + count;
    cmd_data_beats[r][c]++;
    cmd_last_data_time[r][c] = beat_shown_time[r];
    if (last)
      finish_command(r);
    return 1;
  endfunction

endpackage
