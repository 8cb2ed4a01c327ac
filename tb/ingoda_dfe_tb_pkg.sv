// Ingoda-DFE testbench classes

package ingoda_dfe_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // burst codes as the model gives them, and a word that carries no chip
  localparam int BURST_DATA = 0;
  localparam int BURST_MAC = 1;
  localparam int BURST_PILOT = 2;
  localparam int BURST_NONE = -1;

  // equalized chip n estimates the chip received D chips before it
  localparam int DECISION_DELAY = 24;

  // register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_OVERRUNS = 8'h03;
  localparam bit [7:0] ADDR_ERROR_DROPS = 8'h04;
  localparam bit [7:0] ADDR_CHIP_COUNT = 8'h05;
  localparam bit [7:0] ADDR_TAP_SELECT = 8'h10;
  localparam bit [7:0] ADDR_TAP_DATA = 8'h11;
  localparam bit [7:0] ADDR_FB_TAP = 8'h20;
  localparam bit [31:0] ID_VALUE = 32'h4944_4645;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0723;

  // one sample word and what it carries
  typedef struct {
    bit [31:0] word;
    bit mark;
    bit pulse;
    bit decoy;
    bit [8:0] pn_offset;
    bit [1:0] modulation;
    bit [8:0] decoy_offset;
    bit [1:0] decoy_modulation;
    int chip_i;
    int chip_q;
    int burst;
    int position;
  } stimulus_t;

  // one step of the model's input
  typedef enum int {
    FEED_WORD,
    FEED_STROBE,
    FEED_SAMPLE_RESET,
    FEED_OVERRUN
  } feed_kind_t;

  typedef struct {
    feed_kind_t kind;
    stimulus_t stimulus;
    longint edge_cycle;
    bit [8:0] pn_offset;
    bit [1:0] modulation;
  } feed_t;

  // a tap write that the core performed
  typedef struct {
    int feedback;
    int antenna;
    int index;
    int count;
    int value_i;
    int value_q;
  } tap_write_t;

  function automatic int sign_extend(bit [31:0] value, int bits);
    int result;
    result = int'(value & ((32'h1 << bits) - 1));
    if (result >= (1 << (bits - 1))) result -= (1 << bits);
    return result;
  endfunction

  function automatic bit [31:0] pack_tap(int value_i, int value_q);
    bit [15:0] low;
    bit [15:0] high;
    low = value_i[15:0];
    high = value_q[15:0];
    return {high, low};
  endfunction

  function automatic int walsh_sign(int code, int chip);
    return ($countones(code & chip) % 2 == 1) ? -1 : 1;
  endfunction

  function automatic int burst_at(int position);
    int p;
    p = position % 1024;
    if (p < 400 || p >= 624) return BURST_DATA;
    if (p >= 464 && p < 560) return BURST_PILOT;
    return BURST_MAC;
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % $unsigned(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    function real gauss();
      real total;
      total = 0.0;
      repeat (12) total += uniform();
      return total - 6.0;
    endfunction
  endclass

  // short PN sequences, built from the recursions
  class pn_source;
    bit i_bits[32768];
    bit q_bits[32768];
    bit valid;

    function new();
      bit [15:1] i_state;
      bit [15:1] q_state;
      bit i_next;
      bit q_next;
      int ones;

      // start from a 1 followed by 14 zeros, bit d holding the output d chips back
      i_state = 15'h4000;
      q_state = 15'h4000;
      ones = 0;
      for (int t = 0; t < 32767; t++) begin
        i_next = i_state[2] ^ i_state[6] ^ i_state[7] ^ i_state[8] ^ i_state[10] ^ i_state[15];
        q_next = q_state[3] ^ q_state[4] ^ q_state[5] ^ q_state[9] ^ q_state[10] ^ q_state[11]
                 ^ q_state[12] ^ q_state[15];
        i_bits[t] = i_next;
        q_bits[t] = q_next;
        ones += int'(i_next) + int'(q_next);
        i_state = {i_state[14:1], i_next};
        q_state = {q_state[14:1], q_next};
      end
      i_bits[32767] = 1'b0;
      q_bits[32767] = 1'b0;

      // check that both recursions are m-sequences that end on the run of 14 zeros
      valid = (i_state == 15'h4000) && (q_state == 15'h4000) && (ones == 2 * 16384);
      valid = valid && i_bits[32752] && q_bits[32752];
      for (int t = 32753; t < 32768; t++) valid = valid && !i_bits[t] && !q_bits[t];
    endfunction

    function int sign_i(int phase);
      return i_bits[phase & 32767] ? -1 : 1;
    endfunction

    function int sign_q(int phase);
      return q_bits[phase & 32767] ? -1 : 1;
    endfunction
  endclass

  // slot transmitter and two-antenna channel
  class transmitter;
    pn_source pn;
    random_source random;
    stimulus_t items[$];

    // slot state
    int phase;
    int position;
    int modulation;
    bit in_slot;
    int symbol_i[16];
    int symbol_q[16];

    // strobe for the next word
    bit next_mark;
    bit next_pulse;
    bit next_decoy;
    bit [8:0] next_offset;
    bit [1:0] next_modulation;
    bit [8:0] next_decoy_offset;
    bit [1:0] next_decoy_modulation;

    // channel paths, delays in half chips
    int path_delay[$];
    real path_gain_i[2][$];
    real path_gain_q[2][$];
    real noise;
    real level;
    real sent_i[$];
    real sent_q[$];

    function new(int unsigned seed);
      pn = new();
      random = new(seed);
      noise = 0.0;
      level = 0.5;
      in_slot = 1'b0;
      next_mark = 1'b0;
      add_path(0, 1.0, 0.0, 1.0, 0.0);
    endfunction

    function void clear_paths();
      path_delay.delete();
      for (int a = 0; a < 2; a++) begin
        path_gain_i[a].delete();
        path_gain_q[a].delete();
      end
    endfunction

    // add a path with a gain and phase per antenna
    function void add_path(int delay, real magnitude_0, real degrees_0, real magnitude_1, real degrees_1);
      real radians_0;
      real radians_1;
      radians_0 = degrees_0 * 3.14159265358979 / 180.0;
      radians_1 = degrees_1 * 3.14159265358979 / 180.0;
      path_delay.push_back(delay);
      path_gain_i[0].push_back(magnitude_0 * $cos(radians_0));
      path_gain_q[0].push_back(magnitude_0 * $sin(radians_0));
      path_gain_i[1].push_back(magnitude_1 * $cos(radians_1));
      path_gain_q[1].push_back(magnitude_1 * $sin(radians_1));
    endfunction

    // mark the next word as chip 0 of a slot
    function void start_slot(int pn_offset, int slot_modulation, bit pulse = 1'b1);
      in_slot = 1'b1;
      phase = 64 * pn_offset;
      position = 0;
      modulation = slot_modulation;
      next_mark = 1'b1;
      next_pulse = pulse;
      next_decoy = 1'b0;
      next_offset = 9'(pn_offset);
      next_modulation = 2'(slot_modulation);
    endfunction

    // precede the marking strobe with one of other settings
    function void add_decoy(int pn_offset, int slot_modulation);
      next_decoy = 1'b1;
      next_decoy_offset = 9'(pn_offset);
      next_decoy_modulation = 2'(slot_modulation);
    endfunction

    function void draw_symbol();
      int k;
      for (int m = 0; m < 16; m++) begin
        case (modulation)
          1: begin
            k = random.below(8);
            symbol_i[m] = (k % 2 == 0) ? 14 : 6;
            symbol_q[m] = (k % 2 == 0) ? 6 : 14;
            if (k & 2) symbol_i[m] = -symbol_i[m];
            if (k & 4) symbol_q[m] = -symbol_q[m];
          end
          2: begin
            symbol_i[m] = 10 * random.below(4) - 15;
            symbol_q[m] = 10 * random.below(4) - 15;
          end
          default: begin
            symbol_i[m] = random.below(2) ? 12 : -12;
            symbol_q[m] = random.below(2) ? 12 : -12;
          end
        endcase
      end
    endfunction

    // next chip of the slot
    function void next_chip(output int chip_i, output int chip_q, output int burst, output int chip_position);
      int p_i;
      int p_q;
      int sum_i;
      int sum_q;
      int t;
      p_i = pn.sign_i(phase);
      p_q = pn.sign_q(phase);
      burst = burst_at(position);
      chip_position = position;
      case (burst)
        BURST_PILOT: begin
          chip_i = 64 * p_i;
          chip_q = 64 * p_q;
        end
        BURST_MAC: begin
          chip_i = random.between(-64, 64);
          chip_q = random.between(-64, 64);
        end
        default: begin
          t = position % 16;
          if (t == 0) draw_symbol();
          sum_i = 0;
          sum_q = 0;
          for (int m = 0; m < 16; m++) begin
            sum_i += walsh_sign(m, t) * symbol_i[m];
            sum_q += walsh_sign(m, t) * symbol_q[m];
          end
          chip_i = p_i * sum_i - p_q * sum_q;
          chip_q = p_i * sum_q + p_q * sum_i;
        end
      endcase
      position = (position + 1) % 2048;
      phase = (phase + 1) % 32768;
    endfunction

    // pass one half-chip sample through the channel
    function bit [31:0] channel_word(real value_i, real value_q);
      int h;
      int index;
      real x_i;
      real x_q;
      int byte_value[4];
      sent_i.push_back(value_i);
      sent_q.push_back(value_q);
      h = sent_i.size() - 1;
      for (int a = 0; a < 2; a++) begin
        x_i = noise * random.gauss();
        x_q = noise * random.gauss();
        for (int p = 0; p < path_delay.size(); p++) begin
          index = h - path_delay[p];
          if (index < 0) continue;
          x_i += path_gain_i[a][p] * sent_i[index] - path_gain_q[a][p] * sent_q[index];
          x_q += path_gain_i[a][p] * sent_q[index] + path_gain_q[a][p] * sent_i[index];
        end
        byte_value[2 * a] = clip(x_i);
        byte_value[2 * a + 1] = clip(x_q);
      end
      return {byte_value[3][7:0], byte_value[2][7:0], byte_value[1][7:0], byte_value[0][7:0]};
    endfunction

    function int clip(real value);
      int rounded;
      rounded = int'(value);
      if (rounded > 127) rounded = 127;
      if (rounded < -128) rounded = -128;
      return rounded;
    endfunction

    function void push_word(bit [31:0] word, int chip_i, int chip_q, int burst, int chip_position);
      stimulus_t item;
      item.word = word;
      item.mark = next_mark;
      item.pulse = next_mark && next_pulse;
      item.decoy = next_mark && next_decoy;
      item.pn_offset = next_offset;
      item.modulation = next_modulation;
      item.decoy_offset = next_decoy_offset;
      item.decoy_modulation = next_decoy_modulation;
      item.chip_i = chip_i;
      item.chip_q = chip_q;
      item.burst = burst;
      item.position = chip_position;
      items.push_back(item);
      next_mark = 1'b0;
      next_decoy = 1'b0;
    endfunction

    // both words of the next chips, each sample held for the whole chip
    function void add_chips(int count);
      int chip_i;
      int chip_q;
      int burst;
      int chip_position;
      repeat (count) begin
        next_chip(chip_i, chip_q, burst, chip_position);
        for (int half = 0; half < 2; half++)
          push_word(channel_word(level * chip_i, level * chip_q), chip_i, chip_q, burst, chip_position);
      end
    endfunction

    // the even word of the next chip alone, and later its odd word
    int held_i;
    int held_q;
    int held_burst;
    int held_position;

    function void add_even_word();
      next_chip(held_i, held_q, held_burst, held_position);
      push_word(channel_word(level * held_i, level * held_q), held_i, held_q, held_burst, held_position);
    endfunction

    function void add_odd_word();
      push_word(channel_word(level * held_i, level * held_q), held_i, held_q, held_burst, held_position);
    endfunction

    // words that carry no chip
    function void add_junk_words(int count);
      bit [31:0] word;
      repeat (count) begin
        word = next();
        push_word(word, 0, 0, BURST_NONE, -1);
      end
    endfunction

    // a given word, bypassing the channel
    function void add_raw_word(bit [31:0] word, int burst = BURST_NONE);
      push_word(word, 0, 0, burst, -1);
    endfunction

    function bit [31:0] next();
      return random.next();
    endfunction
  endclass

  // tap read in flight: the model's values at each pass boundary it may have seen
  class tap_watch;
    int feedback;
    int antenna;
    int index;
    int low;
    int high;
    bit ended;
    int got_i;
    int got_q;
    string label;
    int counts[$];
    int values_i[$];
    int values_q[$];
    tap_write_t writes[$];
  endclass

  // model feed and chip comparison
  class scoreboard;
    ingoda_dfe_model_pkg::ingoda_dfe_model model;
    feed_t pending[$];
    feed_t sources[$];
    tap_watch watches[$];
    tap_write_t tap_writes[$];

    int errors;
    int shown;
    int chips;
    int chips_since_reset;
    int last_write_count;
    int watches_judged;
    int progress_step;
    longint latency_max;
    longint latency_last;
    int latency_count;

    // outputs against transmitted chips
    int out_i[$];
    int out_q[$];
    int out_burst[$];
    int sent_i[$];
    int sent_q[$];
    int sent_burst[$];
    longint out_cycle[$];

    function new();
      model = new();
      errors = 0;
      shown = 0;
      chips = 0;
      chips_since_reset = 0;
      last_write_count = 0;
      watches_judged = 0;
      progress_step = 200;
      latency_max = 0;
      latency_count = 0;
    endfunction

    function void fail(string message);
      errors++;
      shown++;
      if (shown <= 25) $display("%t ERROR %s", $realtime, message);
      if (shown == 25) $display("%t further errors not shown", $realtime);
    endfunction

    function void take(stimulus_t stimulus, longint edge_cycle);
      feed_t entry;
      entry.kind = FEED_WORD;
      entry.stimulus = stimulus;
      entry.edge_cycle = edge_cycle;
      pending.push_back(entry);
    endfunction

    function void strobe(bit [8:0] pn_offset, bit [1:0] modulation);
      feed_t entry;
      entry.kind = FEED_STROBE;
      entry.pn_offset = pn_offset;
      entry.modulation = modulation;
      pending.push_back(entry);
    endfunction

    function void sample_reset();
      feed_t entry;
      entry.kind = FEED_SAMPLE_RESET;
      pending.push_back(entry);
    endfunction

    // forget the words after the last chip that the core formed, and lose the phase
    function void overrun_cut();
      feed_t entry;
      pending.delete();
      entry.kind = FEED_OVERRUN;
      pending.push_back(entry);
    endfunction

    // An overrun before the waiting strobe dropped every word after the core's last chip.
    function void overrun_before_strobe();
      feed_t kept[$];
      feed_t entry;
      bit reached;
      entry.kind = FEED_OVERRUN;
      kept.push_back(entry);
      reached = 1'b0;
      foreach (pending[p]) begin
        if (pending[p].kind == FEED_STROBE) reached = 1'b1;
        if (reached) kept.push_back(pending[p]);
      end
      pending = kept;
    endfunction

    // An overrun dropped the word that the waiting strobe marked, and every word after the core's last chip.
    function void overrun_after_strobe();
      feed_t kept[$];
      feed_t entry;
      foreach (pending[p])
        if (pending[p].kind == FEED_STROBE) kept.push_back(pending[p]);
      entry.kind = FEED_OVERRUN;
      kept.push_back(entry);
      pending = kept;
    endfunction

    function void feed_one();
      feed_t entry;
      int chips_before;
      entry = pending.pop_front();
      chips_before = model.chips.size();
      case (entry.kind)
        FEED_WORD: model.take_word(entry.stimulus.word);
        FEED_STROBE: model.strobe(entry.pn_offset, entry.modulation);
        FEED_SAMPLE_RESET: model.sample_reset();
        default: model.overrun();
      endcase
      if (model.chips.size() > chips_before) begin
        sources.push_back(entry);
        model_advanced();
      end
    endfunction

    function void flush();
      while (pending.size() > 0) feed_one();
    endfunction

    // compare one chip_valid pulse with the model's next chip
    function void check_chip(int chip_i, int chip_q, longint cycle);
      ingoda_dfe_model_pkg::model_chip_t expected;
      feed_t source;
      while (model.chips.size() == 0 && pending.size() > 0) feed_one();
      chips++;
      chips_since_reset++;
      if (model.chips.size() == 0) begin
        fail($sformatf("extra chip %0d (%0d, %0d): the model forms no chip from the words taken",
                       chips_since_reset - 1, chip_i, chip_q));
        return;
      end
      expected = model.chips.pop_front();
      source = sources.pop_front();
      if (expected.i != chip_i || expected.q != chip_q)
        fail($sformatf("chip %0d (c %0d, burst %0d) is (%0d, %0d), model (%0d, %0d)", expected.index,
                       expected.position, expected.burst, chip_i, chip_q, expected.i, expected.q));
      latency_last = cycle - source.edge_cycle;
      if (latency_last > latency_max) latency_max = latency_last;
      latency_count++;
      out_i.push_back(chip_i);
      out_q.push_back(chip_q);
      out_burst.push_back(expected.burst);
      sent_i.push_back(source.stimulus.chip_i);
      sent_q.push_back(source.stimulus.chip_q);
      sent_burst.push_back(source.stimulus.burst);
      out_cycle.push_back(cycle);
      if (chips % progress_step == 0) $display("%t %0d chips compared", $realtime, chips);
    endfunction

    // every chip the model forms from the words taken must have come out
    function void check_all_out(string where);
      flush();
      if (model.chips.size() > 0)
        fail($sformatf("%0d chips missing %s, first is chip %0d", model.chips.size(), where,
                       model.chips[0].index));
      model.chips.delete();
      sources.delete();
      close_watches();
    endfunction

    function void core_reset();
      check_all_out("at the core reset");
      model.core_reset();
      tap_writes.delete();
      last_write_count = 0;
      chips_since_reset = 0;
    endfunction

    // a write that the core performed with formed-chip count count
    function void write_done(bit [7:0] addr, bit [31:0] data, int count, int seen_request, int seen_ack,
                             int feedback, int antenna, int index);
      tap_write_t entry;
      if (count < seen_request || count > seen_ack + 1)
        fail($sformatf("write %02h performed with count %0d, but %0d chips had come out at the request and %0d at the acknowledge",
                       addr, count, seen_request, seen_ack));
      if (model.formed_count() > count) begin
        fail($sformatf("write %02h count %0d is behind the %0d chips already compared", addr, count,
                       model.formed_count()));
        count = model.formed_count();
      end
      model.schedule_write(addr, data, count);
      if (count > last_write_count) last_write_count = count;
      if (index >= 0) begin
        entry.feedback = feedback;
        entry.antenna = antenna;
        entry.index = index;
        entry.count = count;
        entry.value_i = sign_extend(data, 16);
        entry.value_q = sign_extend(data >> 16, 16);
        tap_writes.push_back(entry);
        while (tap_writes.size() > 64) void'(tap_writes.pop_front());
      end
    endfunction

    function tap_watch watch_begin(int feedback, int antenna, int index, int seen_request, string label);
      tap_watch watch;
      watch = new();
      watch.feedback = feedback;
      watch.antenna = antenna;
      watch.index = index;
      watch.label = label;
      watch.low = (seen_request > last_write_count) ? seen_request : last_write_count;
      watch.high = 1 << 30;
      watch.ended = 1'b0;
      foreach (tap_writes[w])
        if (tap_writes[w].feedback == feedback && tap_writes[w].antenna == antenna
            && tap_writes[w].index == index && tap_writes[w].count >= model.formed_count())
          watch.writes.push_back(tap_writes[w]);
      snapshot(watch);
      watches.push_back(watch);
      return watch;
    endfunction

    function void watch_end(tap_watch watch, int value_i, int value_q, int seen_ack);
      watch.ended = 1'b1;
      watch.got_i = value_i;
      watch.got_q = value_q;
      watch.high = seen_ack + 1;
      settle_watches(1'b0);
    endfunction

    function void snapshot(tap_watch watch);
      int count;
      int value_i;
      int value_q;
      count = model.formed_count();
      if (watch.feedback != 0) model.fb_tap(watch.index, value_i, value_q);
      else model.ff_tap(watch.antenna, watch.index, value_i, value_q);
      foreach (watch.writes[w])
        if (watch.writes[w].count == count) begin
          value_i = watch.writes[w].value_i;
          value_q = watch.writes[w].value_q;
        end
      watch.counts.push_back(count);
      watch.values_i.push_back(value_i);
      watch.values_q.push_back(value_q);
    endfunction

    function void model_advanced();
      foreach (watches[w]) snapshot(watches[w]);
      settle_watches(1'b0);
    endfunction

    // judge a read once the model has passed every count it may have been performed at
    function void settle_watches(bit final_pass);
      tap_watch kept[$];
      tap_watch watch;
      bit matched;
      string seen;
      foreach (watches[w]) begin
        watch = watches[w];
        if (!watch.ended || (!final_pass && model.formed_count() < watch.high)) begin
          kept.push_back(watch);
          continue;
        end
        matched = 1'b0;
        seen = "";
        watches_judged++;
        foreach (watch.counts[s]) begin
          if (watch.counts[s] < watch.low || watch.counts[s] > watch.high) continue;
          seen = {seen, $sformatf(" %0d:(%0d,%0d)", watch.counts[s], watch.values_i[s], watch.values_q[s])};
          if (watch.values_i[s] == watch.got_i && watch.values_q[s] == watch.got_q) matched = 1'b1;
        end
        if (!matched)
          fail($sformatf("%s read (%0d, %0d), the model had%s", watch.label, watch.got_i, watch.got_q, seen));
      end
      watches = kept;
    endfunction

    function void close_watches();
      settle_watches(1'b1);
      watches.delete();
    endfunction

    // share of pilot chips, among outputs first to last, whose I and Q signs both match the pilot chip sent D chips earlier
    function real pilot_sign_agreement(int first, int last, output int count);
      int agree;
      int sent;
      agree = 0;
      count = 0;
      if (last >= out_i.size()) last = out_i.size() - 1;
      for (int n = first; n <= last; n++) begin
        sent = n - DECISION_DELAY;
        if (sent < 0 || sent_burst[sent] != BURST_PILOT) continue;
        count++;
        if ((out_i[n] < 0) == (sent_i[sent] < 0) && (out_q[n] < 0) == (sent_q[sent] < 0)) agree++;
      end
      if (count == 0) return -1.0;
      return real'(agree) / real'(count);
    endfunction

    // root mean square of output minus the chip sent D chips earlier, over equalized chips of the given bursts
    function real output_error(int first, int last, bit use_data, bit use_pilot);
      real total;
      int count;
      int sent;
      total = 0.0;
      count = 0;
      if (last >= out_i.size()) last = out_i.size() - 1;
      for (int n = first; n <= last; n++) begin
        if (!((use_data && out_burst[n] == BURST_DATA) || (use_pilot && out_burst[n] == BURST_PILOT))) continue;
        sent = n - DECISION_DELAY;
        if (sent < 0) continue;
        total += real'((out_i[n] - sent_i[sent]) * (out_i[n] - sent_i[sent])
                       + (out_q[n] - sent_q[sent]) * (out_q[n] - sent_q[sent]));
        count++;
      end
      if (count == 0) return -1.0;
      return $sqrt(total / count);
    endfunction
  endclass

endpackage
