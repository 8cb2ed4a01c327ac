// Ingoda-DFE reference model

package ingoda_dfe_model_pkg;

  // sizes
  localparam int LANES = 2;
  localparam int TAPS = 96;
  localparam int ANTENNAS = 2;
  localparam int FB_TAPS = 16;
  localparam int FB_LAG = 20;
  localparam int MAX_AGE = 24;
  localparam int DECISION_DELAY = 24;
  localparam int CENTRE_TAP = 2 * DECISION_DELAY + 1;
  localparam int QUEUE_DEPTH = 32;
  localparam int SLOT_CHIPS = 2048;
  localparam int HALF_SLOT_CHIPS = 1024;
  localparam int SYMBOL_CHIPS = 16;
  localparam int PN_PERIOD = 32768;
  localparam int PILOT_LEVEL = 64;
  localparam int PN_OFFSET_UNIT = 64;
  localparam int POWER_FLOOR = 4096;

  // history rings, indexed by sample or chip index modulo their size
  localparam int SAMPLE_RING = 256;
  localparam int DECISION_RING = 64;
  localparam int POWER_RING = 128;

  // burst types
  localparam int BURST_DATA = 0;
  localparam int BURST_MAC = 1;
  localparam int BURST_PILOT = 2;

  // modulation codes
  localparam int MOD_QPSK = 0;
  localparam int MOD_8PSK = 1;
  localparam int MOD_16QAM = 2;
  localparam int MOD_NONE = 3;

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
  localparam bit [10:0] CONTROL_RESET = 11'h723;
  localparam int FF_ADAPT_BIT = 8;
  localparam int FB_ADAPT_BIT = 9;
  localparam int FB_ENABLE_BIT = 10;

  typedef struct {
    int i;
    int q;
    int index;
    int position;
    int burst;
  } model_chip_t;

  typedef struct {
    int m;
    int i;
    int q;
    int ready;
  } model_error_t;

  typedef struct {
    bit [7:0] addr;
    bit [31:0] data;
    int n;
  } model_write_t;

  // PN tables, built on first use
  bit pn_i_table [PN_PERIOD];
  bit pn_q_table [PN_PERIOD];
  bit pn_built = 1'b0;

  function automatic void pn_build();
    bit [15:1] i_state;
    bit [15:1] q_state;
    bit i_next;
    bit q_next;

    // seed with a 1 followed by 14 zeros, bit d holding the output d chips back
    i_state = 15'b0;
    i_state[15] = 1'b1;
    q_state = i_state;

    // run both recursions over phases 0 to 32766
    for (int t = 0; t < PN_PERIOD - 1; t++) begin
      i_next = i_state[2] ^ i_state[6] ^ i_state[7] ^ i_state[8] ^ i_state[10] ^ i_state[15];
      q_next = q_state[3] ^ q_state[4] ^ q_state[5] ^ q_state[9] ^ q_state[10] ^ q_state[11]
               ^ q_state[12] ^ q_state[15];
      pn_i_table[t] = i_next;
      pn_q_table[t] = q_next;
      i_state = {i_state[14:1], i_next};
      q_state = {q_state[14:1], q_next};
    end

    // insert the extra zero
    pn_i_table[PN_PERIOD - 1] = 1'b0;
    pn_q_table[PN_PERIOD - 1] = 1'b0;
    pn_built = 1'b1;
  endfunction

  function automatic bit pn_i_bit(int phase);
    if (!pn_built) pn_build();
    return pn_i_table[phase & (PN_PERIOD - 1)];
  endfunction

  function automatic bit pn_q_bit(int phase);
    if (!pn_built) pn_build();
    return pn_q_table[phase & (PN_PERIOD - 1)];
  endfunction

  function automatic int walsh(int code, int chip);
    bit [31:0] common;
    common = code & chip;
    return (^common) ? -1 : 1;
  endfunction

  // arithmetic helpers
  function automatic longint rnd(longint value, int shift);
    if (shift <= 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int signed_field(bit [31:0] word, int low, int bits);
    int value;
    value = (word >> low) & ((1 << bits) - 1);
    if (value >= (1 << (bits - 1))) value -= (1 << bits);
    return value;
  endfunction

  function automatic int burst_of(int position);
    int p;
    p = position % HALF_SLOT_CHIPS;
    if (p < 400) return BURST_DATA;
    if (p < 464) return BURST_MAC;
    if (p < 560) return BURST_PILOT;
    if (p < 624) return BURST_MAC;
    return BURST_DATA;
  endfunction

  function automatic int sign_of(int value);
    return (value < 0) ? -1 : 1;
  endfunction

  function automatic int abs_of(int value);
    return (value < 0) ? -value : value;
  endfunction

  // decision q(m) from despread value z(m)
  function automatic void slice(int modulation, int z_i, int z_q, output int q_i, output int q_q);
    case (modulation)
      MOD_QPSK: begin
        q_i = 12 * sign_of(z_i);
        q_q = 12 * sign_of(z_q);
      end
      MOD_8PSK: begin
        if (abs_of(z_i) >= abs_of(z_q)) begin
          q_i = 14 * sign_of(z_i);
          q_q = 6 * sign_of(z_q);
        end else begin
          q_i = 6 * sign_of(z_i);
          q_q = 14 * sign_of(z_q);
        end
      end
      MOD_16QAM: begin
        q_i = qam_level(z_i);
        q_q = qam_level(z_q);
      end
      default: begin
        q_i = 0;
        q_q = 0;
      end
    endcase
  endfunction

  function automatic int qam_level(int z);
    if (z < -320) return -15;
    if (z < 0) return -5;
    if (z < 320) return 5;
    return 15;
  endfunction

  class ingoda_dfe_model;
    model_chip_t chips[$];

    // registers
    bit [10:0] control;
    bit [7:0] tap_select;
    int overruns;
    int error_drops;
    int formed;

    // taps
    int ff_i [ANTENNAS][TAPS];
    int ff_q [ANTENNAS][TAPS];
    int fb_i [FB_TAPS];
    int fb_q [FB_TAPS];
    bit parity;

    // histories
    int sample_i [ANTENNAS][SAMPLE_RING];
    int sample_q [ANTENNAS][SAMPLE_RING];
    int decision_i [DECISION_RING];
    int decision_q [DECISION_RING];
    int power [POWER_RING];

    // error queue and writes waiting for their chip
    model_error_t errors[$];
    model_write_t writes[$];

    // chip phase
    bit locked;
    bit have_even;
    bit [31:0] even_word;

    // strobe waiting for its word, and whether a word has been taken since the core became ready
    bit strobe_waiting;
    bit [8:0] strobe_offset;
    bit [1:0] strobe_modulation;
    bit word_seen;
    int strobes_discarded;

    // slot of the chips being formed
    bit in_slot;
    int position;
    int phase;
    int slot_modulation;

    // slot waiting for its marked chip to reach the window centre
    bit pending;
    bit start_next;
    int start_phase;
    int start_modulation;
    int pending_chips;
    int pending_phase;
    int pending_modulation;

    // data symbol being gathered
    int symbol_y_i [SYMBOL_CHIPS];
    int symbol_y_q [SYMBOL_CHIPS];
    int symbol_pn_i [SYMBOL_CHIPS];
    int symbol_pn_q [SYMBOL_CHIPS];

    // error of the last pass
    bit used_valid;
    int used_i;
    int used_q;
    int used_m;

    bit debug;

    function new();
      debug = 1'b0;
      core_reset();
    endfunction

    function void set_debug(bit enable);
      debug = enable;
    endfunction

    function void core_reset();
      // registers and counters
      control = CONTROL_RESET;
      tap_select = 8'h00;
      overruns = 0;
      error_drops = 0;
      formed = 0;
      writes.delete();

      // initial taps
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int k = 0; k < TAPS; k++) begin
          ff_i[a][k] = 0;
          ff_q[a][k] = 0;
        end
        ff_i[a][CENTRE_TAP] = 8192;
      end
      for (int j = 0; j < FB_TAPS; j++) begin
        fb_i[j] = 0;
        fb_q[j] = 0;
      end
      parity = 1'b0;

      // histories and queue
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int h = 0; h < SAMPLE_RING; h++) begin
          sample_i[a][h] = 0;
          sample_q[a][h] = 0;
        end
      end
      for (int n = 0; n < DECISION_RING; n++) begin
        decision_i[n] = 0;
        decision_q[n] = 0;
      end
      for (int n = 0; n < POWER_RING; n++) power[n] = 0;
      errors.delete();

      // chip phase and slot
      locked = 1'b0;
      have_even = 1'b0;
      even_word = 32'h0;
      strobe_waiting = 1'b0;
      strobe_offset = 9'h0;
      strobe_modulation = 2'h0;
      word_seen = 1'b0;
      strobes_discarded = 0;
      in_slot = 1'b0;
      position = 0;
      phase = 0;
      slot_modulation = MOD_QPSK;
      pending = 1'b0;
      start_next = 1'b0;
      pending_chips = 0;
      pending_phase = 0;
      pending_modulation = MOD_QPSK;
      used_valid = 1'b0;
      used_i = 0;
      used_q = 0;
      used_m = 0;
    endfunction

    // The chips after a loss of phase start with no slot, so the old slot's count does not carry over.
    function void lose_phase();
      locked = 1'b0;
      have_even = 1'b0;
      in_slot = 1'b0;
      pending = 1'b0;
      start_next = 1'b0;
      discard_strobe("lost with the chip phase");
    endfunction

    // Words offered before the reset's end was seen are lost, so no strobe counts until a word is taken.
    function void sample_reset();
      lose_phase();
      word_seen = 1'b0;
    endfunction

    // The dropped word is the one that a waiting strobe would have marked.
    function void overrun();
      lose_phase();
      if (overruns < 16'hffff) overruns++;
    endfunction

    function void discard_strobe(string why);
      if (!strobe_waiting) return;
      if (debug) $display("model: strobe %0d discarded, %s", strobe_offset, why);
      strobe_waiting = 1'b0;
      strobes_discarded++;
    endfunction

    function void strobe(bit [8:0] pn_offset, bit [1:0] modulation);
      if (!word_seen) begin
        if (debug) $display("model: strobe %0d discarded, no word taken since the core became ready", pn_offset);
        strobes_discarded++;
        return;
      end
      strobe_waiting = 1'b1;
      strobe_offset = pn_offset;
      strobe_modulation = modulation;
    endfunction

    function int discarded_count();
      return strobes_discarded;
    endfunction

    function void take_word(bit [31:0] word);
      bit [8:0] pn_offset;
      bit [1:0] modulation;
      word_seen = 1'b1;

      // mark received chip 0, dropping any half-formed chip
      if (strobe_waiting) begin
        strobe_waiting = 1'b0;
        pn_offset = strobe_offset;
        modulation = strobe_modulation;
        if (debug && have_even) $display("model: chip %0d dropped by strobe", formed);
        locked = 1'b1;
        have_even = 1'b1;
        even_word = word;
        // a mark on the chip that ends the count still starts the earlier slot there
        if (pending && pending_chips == 0) begin
          start_next = 1'b1;
          start_phase = pending_phase;
          start_modulation = pending_modulation;
        end
        pending = 1'b1;
        pending_chips = DECISION_DELAY;
        pending_phase = PN_OFFSET_UNIT * pn_offset;
        pending_modulation = int'(modulation);
        return;
      end

      if (!locked) return;
      if (!have_even) begin
        have_even = 1'b1;
        even_word = word;
        return;
      end

      have_even = 1'b0;
      form_chip(even_word, word);
    endfunction

    function void schedule_write(bit [7:0] addr, bit [31:0] data, int n);
      model_write_t entry;
      if (n <= formed) begin
        write_register(addr, data);
        return;
      end
      entry.addr = addr;
      entry.data = data;
      entry.n = n;
      writes.push_back(entry);
    endfunction

    function bit [31:0] read_register(bit [7:0] addr);
      int k;
      int a;
      int j;
      j = int'(addr) - int'(ADDR_FB_TAP);
      if (j >= 0 && j < FB_TAPS) return pack_tap(fb_i[j], fb_q[j]);
      case (addr)
        ADDR_ID: return ID_VALUE;
        ADDR_CONTROL: return {21'h0, control};
        // Bit 2 (sample_reset) follows reset timing that the model can't see, so it reads 0 and a bench masks it.
        ADDR_STATUS: return {18'h0, 6'(errors.size()), 6'h0, locked, 1'b0};
        ADDR_OVERRUNS: return overruns;
        ADDR_ERROR_DROPS: return error_drops;
        ADDR_CHIP_COUNT: return formed & 32'hffff;
        ADDR_TAP_SELECT: return {24'h0, tap_select};
        ADDR_TAP_DATA: begin
          k = int'(tap_select[6:0]);
          a = int'(tap_select[7]);
          if (k >= TAPS) return 32'h0;
          return pack_tap(ff_i[a][k], ff_q[a][k]);
        end
        default: return 32'h0;
      endcase
    endfunction

    function int formed_count();
      return formed;
    endfunction

    function void ff_tap(int antenna, int k, output int i, output int q);
      i = ff_i[antenna][k];
      q = ff_q[antenna][k];
    endfunction

    function void fb_tap(int j, output int i, output int q);
      i = fb_i[j];
      q = fb_q[j];
    endfunction

    function void last_error(output int i, output int q, output bit valid);
      i = used_i;
      q = used_q;
      valid = used_valid;
    endfunction

    // chip index of the error used by the last pass
    function int last_error_chip();
      return used_m;
    endfunction

    function bit [31:0] pack_tap(int i, int q);
      return {q[15:0], i[15:0]};
    endfunction

    function void write_register(bit [7:0] addr, bit [31:0] data);
      int k;
      int a;
      int j;
      if (debug) $display("model: write %02h = %08h before chip %0d", addr, data, formed);
      j = int'(addr) - int'(ADDR_FB_TAP);
      if (j >= 0 && j < FB_TAPS) begin
        fb_i[j] = signed_field(data, 0, 16);
        fb_q[j] = signed_field(data, 16, 16);
        return;
      end
      case (addr)
        ADDR_CONTROL: control = data[10:0];
        ADDR_OVERRUNS: overruns = 0;
        ADDR_ERROR_DROPS: error_drops = 0;
        ADDR_TAP_SELECT: tap_select = data[7:0];
        ADDR_TAP_DATA: begin
          k = int'(tap_select[6:0]);
          a = int'(tap_select[7]);
          if (k < TAPS) begin
            ff_i[a][k] = signed_field(data, 0, 16);
            ff_q[a][k] = signed_field(data, 16, 16);
          end
        end
        default: ;
      endcase
    endfunction

    // error queue
    function void count_drop();
      if (error_drops < 16'hffff) error_drops++;
    endfunction

    function void push_error(int m, int i, int q, int ready);
      model_error_t entry;
      if (errors.size() >= QUEUE_DEPTH) begin
        if (debug) $display("model: error of chip %0d dropped, queue full", m);
        count_drop();
        return;
      end
      entry.m = m;
      entry.i = i;
      entry.q = q;
      entry.ready = ready;
      errors.push_back(entry);
    endfunction

    function bit take_error(int n, output model_error_t entry);
      while (errors.size() > 0 && n - errors[0].m > MAX_AGE) begin
        if (debug) $display("model: error of chip %0d dropped at chip %0d", errors[0].m, n);
        void'(errors.pop_front());
        count_drop();
      end
      if (errors.size() > 0 && n >= errors[0].ready) begin
        entry = errors.pop_front();
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void sample_at(int antenna, int h, output int i, output int q);
      i = sample_i[antenna][h & (SAMPLE_RING - 1)];
      q = sample_q[antenna][h & (SAMPLE_RING - 1)];
    endfunction

    // one filter and update pass
    function void form_chip(bit [31:0] even, bit [31:0] odd);
      int n;
      bit [10:0] settings;
      bit take;
      model_error_t entry;
      longint acc_i;
      longint acc_q;
      longint feedback_i;
      longint feedback_q;
      int window_power;
      int x_i;
      int x_q;
      int w_i;
      int w_q;
      int d_i;
      int d_q;
      int y_i;
      int y_q;
      int burst;
      int chip_position;
      int p_i;
      int p_q;
      int t;
      model_chip_t chip;

      n = formed;

      // start the slot whose marked chip is now at the centre tap
      if (start_next) begin
        start_next = 1'b0;
        in_slot = 1'b1;
        position = 0;
        phase = start_phase;
        slot_modulation = start_modulation;
      end else if (pending && pending_chips == 0) begin
        pending = 1'b0;
        in_slot = 1'b1;
        position = 0;
        phase = pending_phase;
        slot_modulation = pending_modulation;
      end

      // tags of this chip, a MAC chip with PN (+1, +1) outside any slot
      if (in_slot) begin
        chip_position = position;
        burst = burst_of(position);
        p_i = pn_i_bit(phase) ? -1 : 1;
        p_q = pn_q_bit(phase) ? -1 : 1;
      end else begin
        chip_position = -1;
        burst = BURST_MAC;
        p_i = 1;
        p_q = 1;
      end

      // apply writes due before this chip
      while (writes.size() > 0 && writes[0].n <= n) begin
        write_register(writes[0].addr, writes[0].data);
        void'(writes.pop_front());
      end
      settings = control;

      // take an error
      take = take_error(n, entry);

      // store both words of the chip
      for (int a = 0; a < ANTENNAS; a++) begin
        sample_i[a][(2 * n) & (SAMPLE_RING - 1)] = signed_field(even, 16 * a, 8);
        sample_q[a][(2 * n) & (SAMPLE_RING - 1)] = signed_field(even, 16 * a + 8, 8);
        sample_i[a][(2 * n + 1) & (SAMPLE_RING - 1)] = signed_field(odd, 16 * a, 8);
        sample_q[a][(2 * n + 1) & (SAMPLE_RING - 1)] = signed_field(odd, 16 * a + 8, 8);
      end

      // feedforward sum and window power
      acc_i = 0;
      acc_q = 0;
      window_power = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int k = 0; k < TAPS; k++) begin
          sample_at(a, 2 * n + 1 - k, x_i, x_q);
          w_i = ff_i[a][k];
          w_q = ff_q[a][k];
          acc_i += rnd(longint'(x_i) * w_i - longint'(x_q) * w_q, 6);
          acc_q += rnd(longint'(x_i) * w_q + longint'(x_q) * w_i, 6);
          window_power += x_i * x_i + x_q * x_q;
        end
      end

      // feedback sum
      feedback_i = 0;
      feedback_q = 0;
      if (settings[FB_ENABLE_BIT]) begin
        for (int j = 0; j < FB_TAPS; j++) begin
          d_i = decision_i[(n - FB_LAG - j) & (DECISION_RING - 1)];
          d_q = decision_q[(n - FB_LAG - j) & (DECISION_RING - 1)];
          feedback_i += rnd(longint'(fb_i[j]) * d_i - longint'(fb_q[j]) * d_q, 7);
          feedback_q += rnd(longint'(fb_i[j]) * d_q + longint'(fb_q[j]) * d_i, 7);
        end
      end

      // equalized chip
      y_i = int'(sat(rnd(acc_i + feedback_i, 7), 10));
      y_q = int'(sat(rnd(acc_q + feedback_q, 7), 10));
      chip.i = y_i;
      chip.q = y_q;
      chip.index = n;
      chip.position = chip_position;
      chip.burst = burst;
      chips.push_back(chip);
      if (debug) $display("model: chip %0d c %0d burst %0d y (%0d, %0d)", n, chip_position, burst, y_i, y_q);

      // window power and decision history entry
      power[n & (POWER_RING - 1)] = window_power;
      if (burst == BURST_PILOT) begin
        decision_i[n & (DECISION_RING - 1)] = PILOT_LEVEL * p_i;
        decision_q[n & (DECISION_RING - 1)] = PILOT_LEVEL * p_q;
        push_error(n, PILOT_LEVEL * p_i - y_i, PILOT_LEVEL * p_q - y_q, n + 1);
      end else begin
        decision_i[n & (DECISION_RING - 1)] = 0;
        decision_q[n & (DECISION_RING - 1)] = 0;
      end

      // gather the data symbol
      // Every slot starts at position 0 and chips outside a slot are MAC chips, so a symbol that a new slot or a
      // loss of phase cuts short is never completed, and a completed one has the current slot's modulation.
      if (burst == BURST_DATA) begin
        t = position % SYMBOL_CHIPS;
        symbol_y_i[t] = y_i;
        symbol_y_q[t] = y_q;
        symbol_pn_i[t] = p_i;
        symbol_pn_q[t] = p_q;
        if (t == SYMBOL_CHIPS - 1 && slot_modulation != MOD_NONE) decide_symbol(n);
      end

      // update
      used_valid = take;
      if (take) begin
        used_i = entry.i;
        used_q = entry.q;
        used_m = entry.m;
        update(entry, settings);
      end

      // advance the chip
      formed++;
      if (in_slot) begin
        position = (position + 1) % SLOT_CHIPS;
        phase = (phase + 1) % PN_PERIOD;
      end
      if (pending) pending_chips--;
    endfunction

    // despread, slice, re-spread and queue the errors of the symbol ending at chip last
    function void decide_symbol(int last);
      int u_i [SYMBOL_CHIPS];
      int u_q [SYMBOL_CHIPS];
      int q_i [SYMBOL_CHIPS];
      int q_q [SYMBOL_CHIPS];
      int z_i;
      int z_q;
      int s_i;
      int s_q;
      int d_i;
      int d_q;
      int m;

      // strip the PN
      for (int t = 0; t < SYMBOL_CHIPS; t++) begin
        u_i[t] = symbol_pn_i[t] * symbol_y_i[t] + symbol_pn_q[t] * symbol_y_q[t];
        u_q[t] = symbol_pn_i[t] * symbol_y_q[t] - symbol_pn_q[t] * symbol_y_i[t];
      end

      // despread and slice each code
      for (int code = 0; code < SYMBOL_CHIPS; code++) begin
        z_i = 0;
        z_q = 0;
        for (int t = 0; t < SYMBOL_CHIPS; t++) begin
          z_i += walsh(code, t) * u_i[t];
          z_q += walsh(code, t) * u_q[t];
        end
        slice(slot_modulation, z_i, z_q, q_i[code], q_q[code]);
      end

      // re-spread, write the decisions and queue the errors
      for (int t = 0; t < SYMBOL_CHIPS; t++) begin
        s_i = 0;
        s_q = 0;
        for (int code = 0; code < SYMBOL_CHIPS; code++) begin
          s_i += walsh(code, t) * q_i[code];
          s_q += walsh(code, t) * q_q[code];
        end
        d_i = symbol_pn_i[t] * s_i - symbol_pn_q[t] * s_q;
        d_q = symbol_pn_i[t] * s_q + symbol_pn_q[t] * s_i;
        m = last - (SYMBOL_CHIPS - 1) + t;
        decision_i[m & (DECISION_RING - 1)] = d_i;
        decision_q[m & (DECISION_RING - 1)] = d_q;
        push_error(m, d_i - symbol_y_i[t], d_q - symbol_y_q[t], last + 2);
      end
    endfunction

    // normalized LMS update with the error of chip m
    function void update(model_error_t entry, bit [10:0] settings);
      int m;
      int total;
      int exponent;
      int mantissa;
      int reciprocal;
      int shift;
      longint g_i;
      longint g_q;
      int x_i;
      int x_q;
      int d_i;
      int d_q;

      m = entry.m;

      // gain from the window power of chip m
      total = power[m & (POWER_RING - 1)] + POWER_FLOOR;
      exponent = 0;
      while ((total >> exponent) > 255) exponent++;
      mantissa = total >> exponent;
      reciprocal = 32768 / mantissa;
      shift = exponent + int'(settings[3:0]) - 14;
      if (shift >= 0) begin
        g_i = sat(rnd(longint'(entry.i) * reciprocal, shift), 16);
        g_q = sat(rnd(longint'(entry.q) * reciprocal, shift), 16);
      end else begin
        g_i = sat((longint'(entry.i) * reciprocal) <<< (-shift), 16);
        g_q = sat((longint'(entry.q) * reciprocal) <<< (-shift), 16);
      end

      // feedforward half
      if (settings[FF_ADAPT_BIT]) begin
        for (int k = 0; k < TAPS; k++) begin
          if (((k / LANES) & 1) != int'(parity)) continue;
          for (int a = 0; a < ANTENNAS; a++) begin
            sample_at(a, 2 * m + 1 - k, x_i, x_q);
            ff_i[a][k] = int'(sat(longint'(ff_i[a][k]) + rnd(x_i * g_i + x_q * g_q, 16), 16));
            ff_q[a][k] = int'(sat(longint'(ff_q[a][k]) + rnd(x_i * g_q - x_q * g_i, 16), 16));
          end
        end
        parity = !parity;
      end

      // feedback taps
      if (settings[FB_ADAPT_BIT] && settings[FB_ENABLE_BIT]) begin
        shift = 3 + int'(settings[7:4]);
        for (int j = 0; j < FB_TAPS; j++) begin
          d_i = decision_i[(m - FB_LAG - j) & (DECISION_RING - 1)];
          d_q = decision_q[(m - FB_LAG - j) & (DECISION_RING - 1)];
          fb_i[j] = int'(sat(longint'(fb_i[j]) + rnd(longint'(d_i) * entry.i + longint'(d_q) * entry.q, shift), 16));
          fb_q[j] = int'(sat(longint'(fb_q[j]) + rnd(longint'(d_i) * entry.q - longint'(d_q) * entry.i, shift), 16));
        end
      end
    endfunction
  endclass

endpackage
