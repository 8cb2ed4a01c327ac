// Ingoda-DFE top-level testbench

module ingoda_dfe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ingoda_dfe_tb_pkg::*;

  // ports
  logic sample_clk = 1'b0;
  logic sample_rst_n = 1'b1;
  logic sample_valid = 1'b0;
  logic [31:0] sample_data = 32'h0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic slot_strobe = 1'b0;
  logic [8:0] slot_pn_offset = 9'h0;
  logic [1:0] slot_modulation = 2'h0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;

  // reg_ack falls within six reg_clk edges of reg_req falling
  localparam int ACK_FALL_CYCLES = 6;
  logic [31:0] reg_rdata;
  logic chip_valid;
  logic [9:0] chip_i;
  logic [9:0] chip_q;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

  ingoda_dfe dut (
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .slot_strobe(slot_strobe),
    .slot_pn_offset(slot_pn_offset),
    .slot_modulation(slot_modulation),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .chip_valid(chip_valid),
    .chip_i(chip_i),
    .chip_q(chip_q),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Assert every reset with a falling edge before the first clock edge. A
  // reset that is low from time 0 gives no edge, so asynchronous clears
  // would wait for a clock and four-state simulation would start from X.
  initial begin
    #1;
    sample_rst_n = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  // clocks
  real core_period = 7.518;
  real sample_period = 101.725;
  real reg_period = 16.276;
  bit clocks_on = 1'b0;
  longint core_cycles = 0;

  initial begin
    wait (clocks_on);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    #1.3;
    forever #(sample_period / 2.0) sample_clk = ~sample_clk;
  end

  initial begin
    wait (clocks_on);
    #2.1;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  realtime core_rise_time = 0.0;
  always @(posedge core_clk) core_rise_time = $realtime;

  // bench state
  transmitter tx;
  scoreboard sb;
  string test_name;
  int seed = 1;
  bit stream_on = 1'b0;
  bit words_taken = 1'b0;
  bit monitor_on = 1'b0;
  bit transfer_active = 1'b0;
  bit spacing_check = 1'b1;
  bit overrun_count_known = 1'b1;
  int since_word = 100;
  int strobe_stage = 0;
  int strobe_age = 0;
  int words_delivered = 0;
  longint core_release_cycle = 0;
  bit [7:0] tap_select = 8'h00;
  bit tap_select_known = 1'b0;
  int late_acks = 0;
  int last_transfer_cycles = 0;
  int chips_before = 0;
  longint last_edge_cycle = -1000;
  longint last_strobe_cycle = -1000;

  // strobes and word edges closer than this leave the marked word to the crossing
  localparam int STROBE_CLEARANCE = 5;

  // sample words, one sample clock in four, strobes a sample clock and a half ahead of the marked word
  initial begin
    stimulus_t item;
    wait (clocks_on);
    forever begin
      @(negedge sample_clk);
      sample_valid <= 1'b0;
      since_word++;
      strobe_age++;
      if (!stream_on || tx.items.size() == 0) continue;
      item = tx.items[0];
      if (item.pulse && strobe_stage < 2) begin
        if (since_word >= 2) begin
          if (item.decoy && strobe_stage == 0) begin
            fork
              strobe_pulse(item.decoy_offset, item.decoy_modulation);
            join_none
            strobe_stage = 1;
          end else begin
            fork
              strobe_pulse(item.pn_offset, item.modulation);
            join_none
            strobe_stage = 2;
            strobe_age = 0;
          end
        end
        continue;
      end
      if (since_word < 4 || (item.pulse && strobe_age < 1)) continue;
      void'(tx.items.pop_front());
      sample_valid <= 1'b1;
      sample_data <= item.word;
      since_word = 0;
      strobe_stage = 0;
      @(posedge sample_clk);
      words_delivered++;
      if (words_taken) begin
        if (core_cycles - last_strobe_cycle < STROBE_CLEARANCE)
          sb.fail($sformatf("word edge %0d core cycles after a strobe, so the marked word is not defined",
                            core_cycles - last_strobe_cycle));
        last_edge_cycle = core_cycles;
        sb.take(item, core_cycles);
      end
    end
  end

  // strobe for one core cycle, with the settings valid only in that cycle
  task automatic strobe_pulse(bit [8:0] pn_offset, bit [1:0] modulation);
    @(negedge core_clk);
    strobe_from_here(pn_offset, modulation);
  endtask

  // strobe sampled on the next core clock rise, called just after a fall
  task automatic strobe_from_here(bit [8:0] pn_offset, bit [1:0] modulation);
    slot_strobe = 1'b1;
    slot_pn_offset = pn_offset;
    slot_modulation = modulation;
    if (words_taken && core_cycles - last_edge_cycle < STROBE_CLEARANCE)
      sb.fail($sformatf("strobe %0d core cycles after a word edge, so the marked word is not defined",
                        core_cycles - last_edge_cycle));
    last_strobe_cycle = core_cycles;
    sb.strobe(pn_offset, modulation);
    @(negedge core_clk);
    slot_strobe = 1'b0;
    slot_pn_offset = ~pn_offset;
    slot_modulation = ~modulation;
  endtask

  // chips
  logic [9:0] hold_i;
  logic [9:0] hold_q;
  bit hold_valid = 1'b0;
  longint last_pulse_cycle = -1;

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (chip_valid === 1'b1) begin
        if (core_rst_n !== 1'b1) sb.fail("chip_valid during the core reset");
        if (spacing_check && last_pulse_cycle >= 0 && core_cycles - last_pulse_cycle < 72)
          sb.fail($sformatf("chip_valid pulses %0d core cycles apart", core_cycles - last_pulse_cycle));
        sb.check_chip(sign_extend(32'(chip_i), 10), sign_extend(32'(chip_q), 10), core_cycles);
        last_pulse_cycle = core_cycles;
        hold_i = chip_i;
        hold_q = chip_q;
        hold_valid = 1'b1;
      end else if (chip_valid !== 1'b0) begin
        sb.fail("chip_valid is unknown");
      end else if (hold_valid && (chip_i !== hold_i || chip_q !== hold_q)) begin
        sb.fail("chip_i or chip_q changed between chip_valid pulses");
        hold_valid = 1'b0;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (monitor_on && reg_ack !== 1'b0 && !transfer_active) sb.fail("reg_ack high with no transfer");
  end

  // end of run
  task automatic finish();
    sb.check_all_out("at the end of the run");
    if (late_acks > 0) $display("%t reg_ack fell late in %0d transfers", $realtime, late_acks);
    $display("%t %0d chips compared, %0d words delivered, %0d errors", $realtime, chips_before + sb.chips,
             words_delivered, sb.errors);
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fatal(string message);
    sb.fail(message);
    finish();
  endtask

  // register transfers
  task automatic transfer(input bit write, input bit [7:0] addr, input bit [31:0] data, output bit [31:0] rdata,
                          output int seen_request, output int seen_ack);
    int cycles;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    transfer_active = 1'b1;
    seen_request = sb.chips_since_reset;
    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 20000) fatal($sformatf("no acknowledge for the %s of %02h", write ? "write" : "read", addr));
    end
    rdata = reg_rdata;
    seen_ack = sb.chips_since_reset;
    last_transfer_cycles = cycles;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && reg_rdata !== rdata) sb.fail($sformatf("reg_rdata changed while reg_ack was high (%02h)", addr));
      cycles++;
      if (cycles > ACK_FALL_CYCLES && reg_ack !== 1'b0) begin
        if (late_acks == 0) sb.fail($sformatf("reg_ack still high %0d reg_clk edges after reg_req fell (%02h)", cycles, addr));
        late_acks++;
      end
      if (cycles > 20000) fatal($sformatf("reg_ack stays high after the request of %02h fell", addr));
    end
    transfer_active = 1'b0;
  endtask

  function automatic int full_count(bit [15:0] count, int near);
    int value;
    value = (near & ~32'hffff) | int'(count);
    if (value < near - 32768) value += 65536;
    if (value > near + 32768) value -= 65536;
    return value;
  endfunction

  task automatic write_register(bit [7:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    int seen_request;
    int seen_ack;
    int feedback;
    int antenna;
    int index;
    feedback = 0;
    antenna = 0;
    index = -1;
    if (addr == ADDR_TAP_DATA && tap_select[6:0] < 96) begin
      antenna = int'(tap_select[7]);
      index = int'(tap_select[6:0]);
    end
    if (addr >= ADDR_FB_TAP && addr < ADDR_FB_TAP + 16) begin
      feedback = 1;
      index = int'(addr - ADDR_FB_TAP);
    end
    transfer(1'b1, addr, data, rdata, seen_request, seen_ack);
    if (rdata[31:16] != 16'h0) sb.fail($sformatf("write acknowledge of %02h has %08h, upper half not zero", addr, rdata));
    sb.write_done(addr, data, full_count(rdata[15:0], seen_request), seen_request, seen_ack, feedback, antenna, index);
    if (addr == ADDR_TAP_SELECT) begin
      tap_select = data[7:0];
      tap_select_known = 1'b1;
    end
  endtask

  task automatic read_register(bit [7:0] addr, output bit [31:0] value);
    int seen_request;
    int seen_ack;
    transfer(1'b0, addr, 32'h0, value, seen_request, seen_ack);
  endtask

  task automatic expect_register(bit [7:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    read_register(addr, value);
    if (value !== expected) sb.fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  // tap reads checked against the model at the pass boundaries the access may have seen
  task automatic read_tap(int antenna, int k);
    bit [31:0] value;
    int seen_request;
    int seen_ack;
    tap_watch watch;
    bit [7:0] select;
    select = {1'(antenna), 7'(k)};
    if (!tap_select_known || tap_select != select) write_register(ADDR_TAP_SELECT, {24'h0, select});
    if (k > 95) begin
      expect_register(ADDR_TAP_DATA, 32'h0, $sformatf("tap %0d of antenna %0d", k, antenna));
      return;
    end
    watch = sb.watch_begin(0, antenna, k, sb.chips_since_reset, $sformatf("tap %0d of antenna %0d", k, antenna));
    transfer(1'b0, ADDR_TAP_DATA, 32'h0, value, seen_request, seen_ack);
    sb.watch_end(watch, sign_extend(value, 16), sign_extend(value >> 16, 16), seen_ack);
  endtask

  task automatic read_feedback(int j);
    bit [31:0] value;
    int seen_request;
    int seen_ack;
    tap_watch watch;
    watch = sb.watch_begin(1, 0, j, sb.chips_since_reset, $sformatf("feedback tap %0d", j));
    transfer(1'b0, ADDR_FB_TAP + 8'(j), 32'h0, value, seen_request, seen_ack);
    sb.watch_end(watch, sign_extend(value, 16), sign_extend(value >> 16, 16), seen_ack);
  endtask

  task automatic write_tap(int antenna, int k, int value_i, int value_q);
    bit [7:0] select;
    select = {1'(antenna), 7'(k)};
    if (!tap_select_known || tap_select != select) write_register(ADDR_TAP_SELECT, {24'h0, select});
    write_register(ADDR_TAP_DATA, pack_tap(value_i, value_q));
  endtask

  // registers against the model once the core is idle
  task automatic compare_registers(string where);
    bit [31:0] value;
    bit [7:0] addresses[6];
    addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_OVERRUNS, ADDR_ERROR_DROPS, ADDR_CHIP_COUNT};
    sb.flush();
    foreach (addresses[a]) begin
      read_register(addresses[a], value);
      if (addresses[a] == ADDR_OVERRUNS && !overrun_count_known) continue;
      if (value !== sb.model.read_register(addresses[a]))
        sb.fail($sformatf("%s: register %02h reads %08h, model %08h", where, addresses[a], value,
                          sb.model.read_register(addresses[a])));
    end
  endtask

  task automatic compare_taps(bit feedforward, string where);
    bit [31:0] value;
    int model_i;
    int model_q;
    sb.flush();
    if (feedforward) begin
      for (int a = 0; a < 2; a++) begin
        for (int k = 0; k < 96; k++) begin
          write_register(ADDR_TAP_SELECT, {24'h0, 1'(a), 7'(k)});
          read_register(ADDR_TAP_DATA, value);
          sb.model.ff_tap(a, k, model_i, model_q);
          if (value !== pack_tap(model_i, model_q))
            sb.fail($sformatf("%s: tap %0d of antenna %0d reads %08h, model %08h", where, k, a, value,
                              pack_tap(model_i, model_q)));
        end
      end
    end
    for (int j = 0; j < 16; j++) begin
      read_register(ADDR_FB_TAP + 8'(j), value);
      sb.model.fb_tap(j, model_i, model_q);
      if (value !== pack_tap(model_i, model_q))
        sb.fail($sformatf("%s: feedback tap %0d reads %08h, model %08h", where, j, value, pack_tap(model_i, model_q)));
    end
  endtask

  // resets and waits
  task automatic wait_ready(string where);
    bit [31:0] status;
    read_register(ADDR_STATUS, status);
    if ((status & ~32'h0000_3F06) != 0) sb.fail($sformatf("STATUS %s reads %08h, with bits set outside its fields", where, status));
    $display("%t ready %s, %0d core cycles after the core reset", $realtime, where, core_cycles - core_release_cycle);
    repeat (4) @(negedge sample_clk);
    words_taken = 1'b1;
  endtask

  task automatic power_on(bit offer_words = 1'b1);
    repeat (4) @(negedge sample_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycles;
    monitor_on = 1'b1;
    wait_ready("after power-on");
    if (offer_words) lead_in();
  endtask

  // Offer two words ahead of the first strobe, because a strobe counts only once the core has taken a word.
  task automatic lead_in();
    tx.add_junk_words(2);
    stream_on = 1'b1;
    while (tx.items.size() > 0) @(negedge sample_clk);
    repeat (2) @(negedge sample_clk);
    stream_on = 1'b0;
  endtask

  // no chip phase: STATUS.locked clear and the chip count where the model has it
  task automatic expect_unlocked(string where);
    bit [31:0] value;
    sb.flush();
    read_register(ADDR_STATUS, value);
    if (value[1] !== 1'b0) sb.fail($sformatf("STATUS.locked is set %s, with no strobe that counts", where));
    read_register(ADDR_CHIP_COUNT, value);
    if (value !== sb.model.read_register(ADDR_CHIP_COUNT))
      sb.fail($sformatf("CHIP_COUNT %s reads %0d, the model formed %0d", where, value,
                        sb.model.read_register(ADDR_CHIP_COUNT)));
    $display("%t unlocked %s, %0d chips formed", $realtime, where, value);
  endtask

  // the model must have discarded the strobes that the case gave
  function automatic void expect_discarded(int earlier, int count, string what);
    sb.flush();
    if (sb.model.discarded_count() - earlier != count)
      sb.fail($sformatf("%s: the model discarded %0d strobes, the case gave %0d to be discarded", what,
                        sb.model.discarded_count() - earlier, count));
  endfunction

  // parts of a run, each with its own error count and display limit
  string part_name;
  int part_errors;

  task automatic begin_part(string name);
    part_name = name;
    part_errors = sb.errors;
    sb.shown = 0;
    $display("%t part %s", $realtime, name);
  endtask

  task automatic end_part();
    $display("%t part %s: %s, %0d errors", $realtime, part_name, sb.errors == part_errors ? "pass" : "FAIL",
             sb.errors - part_errors);
  endtask

  // core reset alone with the stream idle, so that the next part starts from the model's state
  task automatic restart_core(bit offer_words = 1'b1);
    stream_on = 1'b0;
    repeat (4) @(negedge sample_clk);
    core_rst_n = 1'b0;
    hold_valid = 1'b0;
    last_pulse_cycle = -1;
    words_taken = 1'b0;
    tap_select_known = 1'b0;
    sb.core_reset();
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycles;
    wait_ready("after a core reset");
    if (offer_words) begin
      lead_in();
      stream_on = 1'b1;
    end
  endtask

  // wait until every word is out and its chip is formed
  task automatic drain();
    while (tx.items.size() > 0) @(negedge sample_clk);
    repeat (3) @(negedge sample_clk);
    repeat (120) @(negedge core_clk);
  endtask

  task automatic wait_chips(int count);
    while (sb.chips_since_reset < count) @(negedge core_clk);
  endtask

  function automatic void standard_channel();
    tx.clear_paths();
    tx.add_path(0, 1.0, 8.0, 0.95, -12.0);
    tx.add_path(1, 0.35, -50.0, 0.3, 70.0);
    tx.add_path(3, 0.15, 120.0, 0.2, -100.0);
    tx.add_path(10, 0.08, 30.0, 0.06, 200.0);
    tx.noise = 1.0;
  endfunction

  // check the equalized output against the transmitted chips
  task automatic check_output_error(int first, int last, real bound, string what);
    real error;
    error = sb.output_error(first, last, 1'b1, 1'b1);
    $display("%t output error %s over chips %0d to %0d: %0.2f (bound %0.1f)", $realtime, what, first, last, error, bound);
    if (error < 0.0 || error > bound) sb.fail($sformatf("output error %s is %0.2f, above %0.1f", what, error, bound));
  endtask

  // model helpers against the bench's own PN and Walsh tables
  function automatic void check_model_helpers();
    int phases[$];
    phases = '{0, 1, 2, 14, 15, 16, 100, 4095, 16384, 32751, 32752, 32753, 32766, 32767};
    for (int p = 0; p < 48; p++) phases.push_back(int'(tx.random.below(32768)));
    foreach (phases[p])
      if (ingoda_dfe_model_pkg::pn_i_bit(phases[p]) != tx.pn.i_bits[phases[p]]
          || ingoda_dfe_model_pkg::pn_q_bit(phases[p]) != tx.pn.q_bits[phases[p]])
        sb.fail($sformatf("model PN differs from the bench at phase %0d", phases[p]));
    for (int m = 0; m < 16; m++)
      for (int t = 0; t < 16; t++)
        if (ingoda_dfe_model_pkg::walsh(m, t) != walsh_sign(m, t))
          sb.fail($sformatf("model Walsh code %0d differs at chip %0d", m, t));
  endfunction

  // output error bounds, against the chip sent D chips before
  localparam real WORKLOAD_BOUND = 12.0;
  localparam real SLOT_BOUND = 20.0;
  localparam real OFFSET_BOUND = 16.0;

  // sustained traffic over a half slot and more
  task automatic test_workload();
    standard_channel();
    power_on();
    tx.start_slot(37, 2);
    tx.add_chips(1100);
    stream_on = 1'b1;
    drain();

    // The initial taps leave about 16 on this channel, and the adapted taps bring it near 8.
    check_output_error(700, 1099, WORKLOAD_BOUND, "at the end of the workload");
    compare_registers("after the workload");
    $display("FIGURE latency_cycles %0d", sb.latency_max);
  endtask

  // a chip offered every 72.14 core cycles, the fastest sample clock the interface allows
  task automatic test_capacity();
    int first;
    int last;
    real mean;
    bit [31:0] value;
    spacing_check = 1'b0;
    standard_channel();
    power_on();
    tx.start_slot(5, 0);
    tx.add_chips(400);
    stream_on = 1'b1;
    drain();
    if (sb.chips_since_reset != 400) sb.fail($sformatf("%0d chips out of the 400 offered", sb.chips_since_reset));
    read_register(ADDR_OVERRUNS, value);
    if (value != 0) sb.fail($sformatf("%0d overruns counted", value));
    compare_registers("after the capacity run");
    first = 40;
    last = sb.out_cycle.size() - 1;
    if (last <= first) begin
      sb.fail("too few chips to measure the spacing");
      return;
    end
    mean = real'(sb.out_cycle[last] - sb.out_cycle[first]) / real'(last - first);
    $display("%t mean chip spacing %0.3f core cycles over chips %0d to %0d", $realtime, mean, first, last);
    $display("FIGURE chip_cycles %0d", $rtoi(mean + 0.5));
  endtask

  // core reset alone, a register request and a sample word in its first cycles, a strobe on the third edge after it
  task automatic test_core_reset();
    bit [31:0] value;
    longint ack_cycle;
    bit request_done;
    int cycles;
    int discarded;
    standard_channel();
    power_on();
    tx.start_slot(12, 0);
    tx.add_chips(160);
    tx.add_even_word();
    stream_on = 1'b1;
    while (tx.items.size() > 0) @(negedge sample_clk);

    // read ID while the pass waits for its odd word, and keep the request up
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    transfer_active = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 20000) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) fatal("no acknowledge for the read of ID in mid-chip");
    if (reg_rdata !== ID_VALUE) sb.fail($sformatf("read of ID in mid-chip returned %08h", reg_rdata));
    while (since_word < 3) @(negedge sample_clk);
    #1;

    // reset just before the next word's edge, the chip of the even word half formed
    words_taken = 1'b0;
    tx.add_junk_words(1);
    @(negedge sample_clk);
    #1;
    core_rst_n = 1'b0;
    hold_valid = 1'b0;
    last_pulse_cycle = -1;
    sb.core_reset();
    tap_select_known = 1'b0;
    $display("%t core reset asserted with half a chip taken and reg_ack high", $realtime);

    // the acknowledge stays until the request falls, then the request is not repeated
    repeat (4) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1) sb.fail("reg_ack fell in the core reset while reg_req was high");
    end
    reg_req = 1'b0;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) sb.fail("reg_ack did not fall with reg_req in the core reset");
    transfer_active = 1'b0;

    // write CONTROL from within the reset
    request_done = 1'b0;
    fork
      begin
        write_register(ADDR_CONTROL, 32'h0000_0734);
        ack_cycle = core_cycles;
        request_done = 1'b1;
      end
    join_none

    // words keep coming through the reset
    repeat (3) begin
      tx.add_junk_words(1);
      while (tx.items.size() > 0) @(negedge sample_clk);
    end
    repeat (2) @(negedge sample_clk);
    if (reg_ack !== 1'b0) sb.fail("reg_ack high during the core reset");

    // release, strobe sampled on the third core edge after it
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycles;
    discarded = sb.model.discarded_count();
    @(negedge core_clk);
    strobe_pulse(9'd200, 2'd2);
    while (core_cycles - core_release_cycle < 100) begin
      if (tx.items.size() == 0 && since_word >= 3) tx.add_junk_words(1);
      @(negedge core_clk);
    end
    stream_on = 1'b0;
    tx.items.delete();

    // the request raised during the reset is served after initialization, before any chip
    while (!request_done) @(negedge reg_clk);
    $display("%t CONTROL write acknowledged %0d core cycles after the release", $realtime, ack_cycle - core_release_cycle);
    if (ack_cycle - core_release_cycle < 100)
      sb.fail("register write served before initialization could have finished");
    expect_register(ADDR_CONTROL, 32'h0000_0734, "CONTROL written during the core reset");
    expect_register(ADDR_CHIP_COUNT, 32'h0, "chip count after the core reset");
    compare_taps(1'b0, "feedback taps after the core reset");
    wait_ready("after the core reset");

    // the strobe given during initialization is discarded, so the words after it form no chip
    tx.add_chips(12);
    stream_on = 1'b1;
    drain();
    expect_discarded(discarded, 1, "strobe during initialization");
    expect_unlocked("after the strobe given during initialization");

    // a later strobe sets the chip phase
    tx.start_slot(201, 2);
    tx.add_chips(200);
    drain();
    compare_registers("after the core reset run");
  endtask

  // sample domain reset alone, once after a whole chip and once with half a chip
  task automatic release_sample_reset();
    stream_on = 1'b0;
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    @(negedge sample_clk);
    #1;
    words_taken = 1'b1;
    since_word = 100;
    stream_on = 1'b1;
  endtask

  task automatic check_status_in_sample_reset(string where);
    bit [31:0] value;
    read_register(ADDR_STATUS, value);
    sb.flush();
    if (value[2:0] !== 3'b100)
      sb.fail($sformatf("STATUS %s is %08h: sample_reset should be 1 and locked 0", where, value));
    if (value[13:8] !== sb.model.read_register(ADDR_STATUS) >> 8)
      sb.fail($sformatf("STATUS queue level %s is %0d, model %0d", where, value[13:8],
                        sb.model.read_register(ADDR_STATUS) >> 8));
  endtask

  task automatic test_sample_reset();
    int discarded;
    standard_channel();
    power_on();
    tx.start_slot(300, 0);
    tx.add_chips(150);
    stream_on = 1'b1;
    drain();

    // reset after a whole chip, junk words and a strobe while it lasts
    begin_part("sample reset between chips");
    sample_rst_n = 1'b0;
    words_taken = 1'b0;
    sb.sample_reset();
    discarded = sb.model.discarded_count();
    $display("%t sample reset asserted between chips", $realtime);
    tx.add_junk_words(2);
    while (tx.items.size() > 0) @(negedge sample_clk);
    repeat (2) @(negedge sample_clk);
    check_status_in_sample_reset("during the first sample reset");
    strobe_pulse(9'd301, 2'd1);
    repeat (2) @(negedge sample_clk);

    // first word on the third sample edge after the release, then no chip until a later strobe
    tx.add_chips(10);
    release_sample_reset();
    drain();
    expect_discarded(discarded, 1, "strobe during the first sample reset");
    expect_unlocked("after the first sample reset");
    tx.start_slot(301, 1);
    tx.add_chips(150);
    tx.add_even_word();
    drain();
    end_part();
    #7;

    // reset with the even word of a chip taken
    begin_part("sample reset with half a chip taken");
    sample_rst_n = 1'b0;
    words_taken = 1'b0;
    sb.sample_reset();
    discarded = sb.model.discarded_count();
    $display("%t sample reset asserted with half a chip taken", $realtime);
    check_status_in_sample_reset("during the second sample reset");
    stream_on = 1'b0;

    // strobe while the core still sees the reset, after the release
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    strobe_pulse(9'd302, 2'd2);

    // A single word on the third sample edge after the release is the only word that the next strobe can count on.
    tx.add_junk_words(1);
    @(negedge sample_clk);
    #1;
    words_taken = 1'b1;
    since_word = 100;
    stream_on = 1'b1;
    while (tx.items.size() > 0) @(negedge sample_clk);
    stream_on = 1'b0;
    expect_discarded(discarded, 1, "strobe at the release of the second sample reset");
    expect_unlocked("after the second sample reset");
    tx.start_slot(302, 2);
    tx.add_chips(150);
    stream_on = 1'b1;
    drain();
    compare_registers("after the sample resets");
    end_part();
  endtask

  // register domain reset alone during traffic
  task automatic test_reg_reset();
    bit [31:0] value;
    int cycles;
    standard_channel();
    power_on();
    tx.start_slot(77, 0);
    tx.add_chips(330);
    stream_on = 1'b1;
    wait_chips(30);
    expect_register(ADDR_ID, ID_VALUE, "ID before the register resets");

    // reset before the acknowledge of a write that leaves CONTROL as it is
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_CONTROL;
    reg_wdata = CONTROL_RESET;
    reg_req = 1'b1;
    transfer_active = 1'b1;
    @(posedge reg_clk);
    #2;
    reg_rst_n = 1'b0;
    $display("%t register reset asserted during a write", $realtime);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) sb.fail("reg_ack high in the register reset");
    reg_req = 1'b0;
    transfer_active = 1'b0;
    repeat (6) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) sb.fail("reg_ack high in the register reset");
    end
    reg_rst_n = 1'b1;

    // a request raised on the third edge after the release
    @(negedge reg_clk);
    write_register(ADDR_CONTROL, 32'h0000_0724);
    expect_register(ADDR_CONTROL, 32'h0000_0724, "CONTROL after the register reset");
    wait_chips(120);

    // reset with the acknowledge high, the request held through it
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    transfer_active = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 20000) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) fatal("no acknowledge for the read of ID");
    @(posedge reg_clk);
    #2;
    reg_rst_n = 1'b0;
    $display("%t register reset asserted with reg_ack high", $realtime);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) sb.fail("reg_ack did not fall in the register reset");
    repeat (6) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) sb.fail("reg_ack high in the register reset");
    end
    reg_rst_n = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 20000) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) fatal("the request held through the register reset was not served");
    $display("%t held request served %0d register cycles after the release", $realtime, cycles);
    if (reg_rdata !== ID_VALUE) sb.fail($sformatf("held read of ID returned %08h", reg_rdata));
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge reg_clk);
    transfer_active = 1'b0;

    // taps still reachable, traffic goes on
    read_tap(0, 1);
    read_feedback(3);
    write_register(ADDR_CONTROL, CONTROL_RESET);
    drain();
    compare_registers("after the register resets");
  endtask

  // tap reads and writes during traffic
  task automatic test_tap_access();
    int choice;
    int antenna;
    int k;
    int value_i;
    int value_q;
    int accesses;
    int seen_request;
    int seen_ack;
    int count;
    bit [31:0] value;
    int controls[$];
    int edge_taps[$];
    controls = '{'h723, 'h724, 'h722, 'h733, 'h713, 'h623, 'h523, 'h323, 'h725};
    edge_taps = '{0, 1, 2, 3, 46, 47, 48, 49, 93, 94, 95};
    standard_channel();
    power_on();
    tx.start_slot(150, 0);
    tx.add_chips(520);
    stream_on = 1'b1;
    wait_chips(8);
    accesses = 0;
    while (tx.items.size() > 0) begin
      choice = tx.random.below(100);
      antenna = tx.random.below(2);
      k = tx.random.below(3) == 0 ? edge_taps[tx.random.below(edge_taps.size())] : tx.random.below(96);
      if (choice < 30) begin
        read_tap(antenna, k);
      end else if (choice < 48) begin
        sb.model.ff_tap(antenna, k, value_i, value_q);
        write_tap(antenna, k, value_i + tx.random.between(-48, 48), value_q + tx.random.between(-48, 48));
      end else if (choice < 60) begin
        write_register(ADDR_FB_TAP + 8'(tx.random.below(16)), pack_tap(tx.random.between(-400, 400), tx.random.between(-400, 400)));
      end else if (choice < 75) begin
        read_feedback(tx.random.below(16));
      end else if (choice < 83) begin
        write_register(ADDR_CONTROL, 32'(controls[tx.random.below(controls.size())]));
      end else if (choice < 91) begin
        transfer(1'b0, ADDR_CHIP_COUNT, 32'h0, value, seen_request, seen_ack);
        count = full_count(value[15:0], seen_request);
        if (value[31:16] != 0 || count < seen_request || count > seen_ack + 1)
          sb.fail($sformatf("CHIP_COUNT reads %08h with %0d to %0d chips out", value, seen_request, seen_ack));
      end else begin
        read_register(ADDR_STATUS, value);
        if (value[2:0] != 3'b010 || value[13:8] > 32 || (value & 32'hffff_c0f9) != 0)
          sb.fail($sformatf("STATUS during traffic reads %08h", value));
      end
      accesses++;
      if (accesses % 100 == 0) $display("%t %0d register accesses during traffic", $realtime, accesses);
      repeat (tx.random.below(12)) @(negedge reg_clk);
    end
    write_register(ADDR_CONTROL, CONTROL_RESET);
    drain();
    $display("%t %0d register accesses during traffic, %0d tap reads judged against the model", $realtime, accesses,
             sb.watches_judged);
    if (sb.watches_judged < accesses / 5) sb.fail("too few tap reads judged");
    compare_taps(1'b1, "after the tap accesses");
    compare_registers("after the tap accesses");
  endtask

  // new modulation and PN offset at every slot boundary, each slot ending on a whole symbol
  task automatic test_slot_change();
    int offsets[$];
    int modulations[$];
    int lengths[$];
    int first;

    // the first slot wraps from chip 2047 to 0 with no strobe and ends one symbol later
    offsets = '{10, 400, 33, 511, 0, 255, 128};
    modulations = '{2, 0, 1, 2, 3, 1, 0};
    lengths = '{2064, 96, 96, 112, 80, 96, 96};
    standard_channel();
    power_on();
    foreach (offsets[s]) begin
      tx.start_slot(offsets[s], modulations[s]);
      tx.add_chips(lengths[s]);
    end
    stream_on = 1'b1;
    drain();
    first = DECISION_DELAY;
    foreach (lengths[s]) begin
      check_output_error(first + lengths[s] - 48, first + lengths[s] - 1, SLOT_BOUND, $sformatf("at the end of slot %0d", s));
      first += lengths[s];
    end
    compare_registers("after the slot changes");
  endtask

  // post-cursor echoes inside the feedback span
  task automatic test_echo();
    bit [31:0] value;
    int target_i[16];
    int target_q[16];
    int tap_i;
    int tap_q;
    real distance;
    real limit;
    real early;
    real late;
    tx.clear_paths();
    tx.add_path(0, 1.0, 10.0, 0.9, -20.0);
    tx.add_path(1, 0.2, -40.0, 0.15, 60.0);
    tx.add_path(48, 0.3, 10.0, 0.27, -20.0);
    tx.add_path(66, 0.15, 100.0, 0.135, 70.0);
    tx.noise = 1.0;

    // feedback taps that cancel the echoes at lags 24 and 33
    foreach (target_i[j]) begin
      target_i[j] = 0;
      target_q[j] = 0;
    end
    target_i[4] = -4915;
    target_q[13] = -2458;

    power_on();
    tx.start_slot(90, 0);
    tx.add_chips(400);
    stream_on = 1'b1;
    drain();

    // The echoes (0.3 and 0.15 of chips of rms 96) leave 30 to 35 on data chips when the feedback filter is off,
    // and the adapted output with no echo at all sits near 12, set by the noise, the short path and the step of
    // mu_shift 3. The output can get under 18 only if the feedback taps cancel the echoes.
    early = sb.output_error(48, 87, 1'b1, 1'b0);
    late = sb.output_error(224, 399, 1'b1, 1'b0);
    $display("%t output error on data chips: %0.2f over chips 48 to 87, %0.2f over chips 224 to 399 (bound 18)",
             $realtime, early, late);
    if (early < 20.0) sb.fail($sformatf("the echoes do not show before adaptation (error %0.2f)", early));
    if (late > 18.0) sb.fail($sformatf("output error %0.2f after adaptation, above 18", late));

    // The echo taps settle 5 to 15 percent short of the cancelling values and the others wander by a few
    // hundred, so allow 30 percent of the larger echo tap.
    compare_taps(1'b0, "after the echo run");
    for (int j = 0; j < 16; j++) begin
      read_register(ADDR_FB_TAP + 8'(j), value);
      tap_i = sign_extend(value, 16);
      tap_q = sign_extend(value >> 16, 16);
      distance = $sqrt(real'((tap_i - target_i[j]) * (tap_i - target_i[j]) + (tap_q - target_q[j]) * (tap_q - target_q[j])));
      limit = (target_i[j] != 0 || target_q[j] != 0) ? 1475.0 : 1000.0;
      $display("%t feedback tap %0d (%0d, %0d), %0.0f from (%0d, %0d)", $realtime, j, tap_i, tap_q, distance,
               target_i[j], target_q[j]);
      if (distance > limit) sb.fail($sformatf("feedback tap %0d is %0.0f from its cancelling value", j, distance));
    end
    compare_registers("after the echo run");
  endtask

  // PN phase from sector offset and slot index, phase = 2048 s - 64 o
  task automatic test_pn_offsets();
    int sectors[$];
    int slots[$];
    int lengths[$];
    int phase;
    int first;
    sectors = '{1, 100, 511, 37, 256, 0};
    slots = '{0, 5, 15, 9, 3, 0};
    lengths = '{576, 96, 96, 96, 96, 96};
    standard_channel();
    power_on();
    foreach (sectors[s]) begin
      phase = (2048 * slots[s] - 64 * sectors[s] + 32768 * 2) % 32768;
      tx.start_slot(phase / 64, s % 3);
      tx.add_chips(lengths[s]);
    end
    stream_on = 1'b1;
    drain();

    // A PN phase off by even one chip drives the adapted output past 25 within a few hundred chips, and the
    // right one keeps it near 10 once the taps have settled.
    first = DECISION_DELAY;
    foreach (lengths[s]) begin
      check_output_error(first + lengths[s] - 48, first + lengths[s] - 1, OFFSET_BOUND,
                         $sformatf("in slot %0d of sector %0d", slots[s], sectors[s]));
      first += lengths[s];
    end
    compare_registers("after the PN offsets");
  endtask

  // taps at their bounds, full-scale samples
  task automatic test_saturation();
    int saturated_high;
    int saturated_low;
    bit [31:0] word;
    int part;
    power_on();

    // largest steps, feedforward adaptation off while the taps sit at their bounds
    write_register(ADDR_CONTROL, 32'h0000_0600);
    for (int a = 0; a < 2; a++)
      for (int k = 0; k < 96; k++) write_tap(a, k, 32767, -32768);
    for (int j = 0; j < 16; j++) write_register(ADDR_FB_TAP + 8'(j), pack_tap(32767, -32768));
    read_tap(0, 0);
    read_tap(1, 95);
    $display("%t every tap at (32767, -32768)", $realtime);

    // constant full-scale inputs of both signs, then random full-scale ones
    tx.start_slot(7, 2);
    repeat (48) tx.add_raw_word(32'h007F_007F);
    repeat (48) tx.add_raw_word(32'h8080_8080);
    stream_on = 1'b1;
    while (tx.items.size() > 40) @(negedge sample_clk);
    write_register(ADDR_CONTROL, 32'h0000_0700);
    repeat (200) begin
      for (int b = 0; b < 4; b++) begin
        case (tx.random.below(4))
          0: part = 127;
          1: part = -128;
          default: part = tx.random.between(-128, 127);
        endcase
        word[8 * b +: 8] = 8'(part);
      end
      tx.add_raw_word(word);
    end
    drain();

    saturated_high = 0;
    saturated_low = 0;
    foreach (sb.out_i[n]) begin
      if (sb.out_i[n] == 511 || sb.out_q[n] == 511) saturated_high++;
      if (sb.out_i[n] == -512 || sb.out_q[n] == -512) saturated_low++;
    end
    $display("%t %0d chips at +511 and %0d at -512 in a part", $realtime, saturated_high, saturated_low);
    if (saturated_high < 20 || saturated_low < 20) sb.fail("the output did not saturate both ways");
    compare_taps(1'b1, "after saturation");
    compare_registers("after saturation");
  endtask

  // strobe cases
  task automatic test_strobes();
    standard_channel();
    power_on();

    // words before any strobe are dropped
    tx.add_chips(4);

    // mid-chip strobe, then a short slot that ends inside a symbol
    tx.start_slot(20, 0);
    tx.add_chips(100);
    tx.add_even_word();
    tx.start_slot(21, 2);
    tx.add_chips(89);

    // two strobes before the marked word
    tx.start_slot(22, 1);
    tx.add_decoy(99, 2);
    tx.add_chips(100);

    // a mark 10 chips after the last restarts the decision-delay count, one exactly 24 after does not cancel it
    tx.start_slot(26, 2);
    tx.add_chips(10);
    tx.start_slot(27, 0);
    tx.add_chips(24);
    tx.start_slot(28, 1);
    tx.add_chips(64);
    stream_on = 1'b1;
    drain();

    // strobes with no word after them, the later one counts
    strobe_pulse(9'd23, 2'd2);
    #2us;
    strobe_pulse(9'd24, 2'd0);
    #1us;
    tx.start_slot(24, 0, 1'b0);
    tx.add_chips(64);
    tx.add_even_word();
    drain();

    // strobe while a chip waits for its odd word
    #2us;
    strobe_pulse(9'd25, 2'd1);
    #1us;
    tx.start_slot(25, 1, 1'b0);
    tx.add_chips(60);
    tx.add_even_word();
    drain();

    // accesses while a chip waits for its odd word withdraw the pass, which then forms the same chip
    expect_register(ADDR_ID, ID_VALUE, "ID in mid-chip");
    write_register(ADDR_CONTROL, 32'h0000_0724);
    read_tap(1, 49);
    read_feedback(4);
    #1us;
    tx.add_odd_word();
    tx.add_chips(60);
    drain();
    write_register(ADDR_CONTROL, CONTROL_RESET);
    compare_registers("after the strobe cases");
  endtask

  // register map
  task automatic test_registers();
    bit [31:0] value;
    int first;
    bit [7:0] unmapped[$];
    bit [31:0] controls[$];
    bit [7:0] selects[$];
    unmapped = '{8'h06, 8'h0F, 8'h12, 8'h1F, 8'h30, 8'h7F, 8'h80, 8'hFF};
    controls = '{32'h5A5, 32'h0, 32'h7FF, 32'h2DA};
    selects = '{8'h60, 8'hE4, 8'h7F, 8'hFF};
    power_on();

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    expect_register(ADDR_OVERRUNS, 32'h0, "OVERRUNS after reset");
    expect_register(ADDR_ERROR_DROPS, 32'h0, "ERROR_DROPS after reset");
    expect_register(ADDR_CHIP_COUNT, 32'h0, "CHIP_COUNT after reset");
    compare_taps(1'b1, "initial taps");

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[a]) begin
      expect_register(unmapped[a], 32'h0, "unmapped address");
      write_register(unmapped[a], 32'hFFFF_FFFF);
      expect_register(unmapped[a], 32'h0, "unmapped address after a write");
    end

    // read-only registers ignore writes
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_CHIP_COUNT, 32'h0000_1234);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_register(ADDR_CHIP_COUNT, 32'h0, "CHIP_COUNT after a write");

    // CONTROL fields
    foreach (controls[v]) begin
      write_register(ADDR_CONTROL, controls[v]);
      expect_register(ADDR_CONTROL, controls[v], "CONTROL after a write");
    end
    write_register(ADDR_CONTROL, CONTROL_RESET);

    // TAP_SELECT above 95 reads and writes nothing
    foreach (selects[v]) begin
      write_register(ADDR_TAP_SELECT, {24'h0, selects[v]});
      expect_register(ADDR_TAP_SELECT, {24'h0, selects[v]}, "TAP_SELECT");
      expect_register(ADDR_TAP_DATA, 32'h0, "TAP_DATA above tap 95");
      write_register(ADDR_TAP_DATA, 32'h1234_5678);
      expect_register(ADDR_TAP_DATA, 32'h0, "TAP_DATA above tap 95 after a write");
    end

    // taps at their extremes and back
    write_tap(0, 95, -1, 1);
    read_tap(0, 95);
    write_tap(1, 0, -32768, 32767);
    read_tap(1, 0);
    write_tap(1, 0, 0, 0);
    write_tap(0, 95, 0, 0);
    for (int j = 0; j < 16; j++) write_register(ADDR_FB_TAP + 8'(j), pack_tap(17 * j - 120, 5 - 9 * j));
    compare_taps(1'b1, "after the tap writes");

    // count chips, then overrun the two-word queue at the fastest sample clock with a stream of accesses
    standard_channel();
    tx.start_slot(3, 0);
    tx.add_chips(120);
    stream_on = 1'b1;
    drain();
    compare_registers("after 120 chips");
    write_register(ADDR_CHIP_COUNT, 32'h0);
    expect_register(ADDR_CHIP_COUNT, 32'd120, "CHIP_COUNT after a write");
    stream_on = 1'b0;
    sample_period = 101.725 / 1.5;
    repeat (4) @(negedge sample_clk);
    spacing_check = 1'b0;
    tx.start_slot(4, 0);
    tx.add_chips(200);
    stream_on = 1'b1;
    wait_chips(140);
    value = 0;
    first = 0;
    while (value == 0 && tx.items.size() > 0) begin
      read_register(ADDR_OVERRUNS, value);
      first++;
    end
    $display("%t first overrun after %0d back-to-back reads, %0d chips formed at the fast rate", $realtime, first,
             sb.chips_since_reset - 120);
    drain();
    sample_period = 101.725;
    repeat (4) @(negedge sample_clk);
    spacing_check = 1'b1;
    sb.overrun_cut();
    overrun_count_known = 1'b0;
    read_register(ADDR_OVERRUNS, value);
    if (value == 0) sb.fail("no overrun after a stream of accesses at the fastest sample clock");
    read_register(ADDR_STATUS, value);
    if (value[1] !== 1'b0) sb.fail("STATUS.locked still set after the overrun");
    compare_registers("after the overrun");

    // counters clear on any write
    write_register(ADDR_OVERRUNS, 32'h0);
    overrun_count_known = 1'b1;
    expect_register(ADDR_OVERRUNS, 32'h0, "OVERRUNS after a write");
    write_register(ADDR_ERROR_DROPS, 32'hFFFF_FFFF);
    expect_register(ADDR_ERROR_DROPS, 32'h0, "ERROR_DROPS after a write");

    // the chip phase comes back with the next strobe
    tx.start_slot(5, 2);
    tx.add_chips(120);
    drain();
    compare_registers("after the overrun run");

    // Two reads at the capacity rate delay the passes by twelve cycles at most, less than the 36 between words,
    // so the two-word queue must take them without an overrun.
    stream_on = 1'b0;
    sample_period = 101.725 / 1.5;
    spacing_check = 1'b0;
    repeat (4) @(negedge sample_clk);
    first = sb.chips_since_reset;
    tx.start_slot(6, 0);
    tx.add_chips(160);
    stream_on = 1'b1;
    wait_chips(first + 50);
    expect_register(ADDR_ID, ID_VALUE, "ID at the capacity rate");
    wait_chips(first + 100);
    expect_register(ADDR_ID, ID_VALUE, "ID at the capacity rate");
    drain();
    sample_period = 101.725;
    spacing_check = 1'b1;
    if (sb.chips_since_reset - first != 160)
      sb.fail($sformatf("%0d chips out of 160 offered at the capacity rate with two reads", sb.chips_since_reset - first));
    expect_register(ADDR_OVERRUNS, 32'h0, "OVERRUNS after two reads at the capacity rate");
    compare_registers("after the capacity-rate reads");
  endtask

  // strongest path three chips after a weaker first path, which the strobe marks
  localparam real LATE_PATH_AGREEMENT = 0.95;
  localparam real UNEQUALIZED_AGREEMENT = 0.8;

  // two half slots, so that the second pilot burst (positions 1488 to 1583) is equalized
  localparam int LATE_PATH_CHIPS = DECISION_DELAY + 1584 + 4;

  // The late path of the estimated chip lies at taps 43 and 42, which start at zero.
  localparam int LATE_TAP = 43;
  localparam real LATE_TAP_MAGNITUDE = 1024.0;
  localparam real LATE_TAP_DEGREES = 30.0;

  // weak first path and the strongest path three chips later
  function automatic void late_path_channel(real late_degrees[2]);
    tx.clear_paths();
    tx.add_path(0, 0.5, 20.0, 0.45, -10.0);
    tx.add_path(6, 0.9, late_degrees[0], 0.85, late_degrees[1]);
    tx.noise = 1.0;
  endfunction

  task automatic test_late_path();
    real initial_share;
    real final_share;
    int initial_count;
    int final_count;
    real late_degrees[2];
    bit [31:0] value;
    real tap_i;
    real tap_q;
    real magnitude;
    real error_degrees;
    late_degrees = '{-70.0, 50.0};
    late_path_channel(late_degrees);
    power_on();

    // Keep the feedback filter off: its lags of 20 to 35 chips can't reach this path, and adapting it on the
    // early decisions of this channel drives it away. Step mu_shift 1, so that the taps settle within the run.
    write_register(ADDR_CONTROL, 32'h0000_0221);
    tx.start_slot(45, 0);
    tx.add_chips(LATE_PATH_CHIPS);
    stream_on = 1'b1;

    // initial taps through the first pilot burst, then adaptation
    wait_chips(DECISION_DELAY + 560);
    write_register(ADDR_CONTROL, 32'h0000_0321);
    drain();

    // pilot chips of the first burst, with the initial taps, and of the last burst
    initial_share = sb.pilot_sign_agreement(DECISION_DELAY + 464, DECISION_DELAY + 559, initial_count);
    final_share = sb.pilot_sign_agreement(DECISION_DELAY + 1488, DECISION_DELAY + 1583, final_count);
    $display("%t pilot sign agreement %0.3f over %0d chips with the initial taps, %0.3f over %0d chips after adaptation (bound %0.2f)",
             $realtime, initial_share, initial_count, final_share, final_count, LATE_PATH_AGREEMENT);
    if (initial_count != 96 || final_count != 96)
      sb.fail($sformatf("%0d and %0d pilot chips compared, expected a whole burst of 96 each", initial_count, final_count));
    if (initial_share > UNEQUALIZED_AGREEMENT)
      sb.fail($sformatf("pilot sign agreement %0.3f with the initial taps: the late path does not dominate", initial_share));
    if (final_share < LATE_PATH_AGREEMENT)
      sb.fail($sformatf("pilot sign agreement %0.3f after adaptation, below %0.2f", final_share, LATE_PATH_AGREEMENT));

    // the late taps must have grown towards the conjugate of the path on each antenna
    sb.flush();
    for (int a = 0; a < 2; a++) begin
      write_register(ADDR_TAP_SELECT, {24'h0, 1'(a), 7'(LATE_TAP)});
      read_register(ADDR_TAP_DATA, value);
      if (value !== sb.model.read_register(ADDR_TAP_DATA))
        sb.fail($sformatf("tap %0d of antenna %0d reads %08h, model %08h", LATE_TAP, a, value,
                          sb.model.read_register(ADDR_TAP_DATA)));
      tap_i = real'(sign_extend(value, 16));
      tap_q = real'(sign_extend(value >> 16, 16));
      magnitude = $sqrt(tap_i * tap_i + tap_q * tap_q);
      error_degrees = $atan2(tap_q, tap_i) * 180.0 / 3.14159265358979 + late_degrees[a];
      while (error_degrees > 180.0) error_degrees -= 360.0;
      while (error_degrees < -180.0) error_degrees += 360.0;
      $display("%t tap %0d of antenna %0d (%0.0f, %0.0f), magnitude %0.0f, %0.1f degrees from the path's conjugate",
               $realtime, LATE_TAP, a, tap_i, tap_q, magnitude, error_degrees);
      if (magnitude < LATE_TAP_MAGNITUDE || error_degrees > LATE_TAP_DEGREES || error_degrees < -LATE_TAP_DEGREES)
        sb.fail($sformatf("tap %0d of antenna %0d is (%0.0f, %0.0f): the window does not take the late path", LATE_TAP, a,
                          tap_i, tap_q));
    end
    compare_registers("after the late path");
  endtask

  // the late-path channel with the feedback filter brought up by the start-up sequence
  localparam int SLOT_CHIPS = 2048;
  localparam int LATE_PATH_OFFSET = 45;
  localparam bit [31:0] CONTROL_TRAINING = 32'h0000_0121;

  // The tracking write must be performed after the second strobe and with a count of 2536 or less, so that the
  // feedback filter adapts from the second slot's first pilot chip on.
  localparam int TRACKING_WRITE_LAST = 2536;

  // second slot through its second pilot burst (positions 1488 to 1583)
  localparam int STARTUP_CHIPS = SLOT_CHIPS + DECISION_DELAY + 1584 + 4;

  // Feedback taps that have adapted through the second slot reach a norm of 800 to 1,200 (unity is 16,384), and
  // taps left at zero show that fb_adapt never took effect.
  localparam real FEEDBACK_NORM_LEAST = 256.0;

  task automatic test_late_path_feedback();
    real late_degrees[2];
    real share;
    real norm;
    int count;
    int first;
    int write_count;
    int tap_i;
    int tap_q;
    late_degrees = '{-70.0, 50.0};
    late_path_channel(late_degrees);
    power_on();

    // train the feedforward taps alone on the first slot's pilot chips
    write_register(ADDR_CONTROL, CONTROL_TRAINING);
    tx.start_slot(LATE_PATH_OFFSET, 3);
    tx.add_chips(SLOT_CHIPS);

    // track from the second slot on, with its own modulation and the PN phase 2048 chips on
    tx.start_slot(LATE_PATH_OFFSET + SLOT_CHIPS / 64, 0);
    tx.add_chips(STARTUP_CHIPS - SLOT_CHIPS);
    stream_on = 1'b1;

    // return to the reset value once the second slot's marked chip is out
    wait_chips(SLOT_CHIPS + 1);
    write_register(ADDR_CONTROL, CONTROL_RESET);
    write_count = sb.last_write_count;
    $display("%t CONTROL %08h performed with count %0d (second strobe at %0d, last allowed %0d)", $realtime,
             CONTROL_RESET, write_count, SLOT_CHIPS, TRACKING_WRITE_LAST);
    if (write_count <= SLOT_CHIPS || write_count > TRACKING_WRITE_LAST)
      sb.fail($sformatf("tracking write performed with count %0d, outside %0d to %0d", write_count, SLOT_CHIPS + 1,
                        TRACKING_WRITE_LAST));
    drain();

    // Every burst after the first must agree: the first slot's second burst ends the training, and the second
    // slot's bursts are the first with the feedback filter added and adapting.
    for (int b = 0; b < 4; b++) begin
      first = DECISION_DELAY + 464 + 1024 * b;
      share = sb.pilot_sign_agreement(first, first + 95, count);
      $display("%t pilot sign agreement %0.3f over %0d chips of burst %0d, chips %0d to %0d%s", $realtime, share,
               count, b, first, first + 95, b == 0 ? ", during training" : $sformatf(" (bound %0.2f)",
               LATE_PATH_AGREEMENT));
      if (count != 96) sb.fail($sformatf("%0d pilot chips compared in burst %0d, expected 96", count, b));
      if (b > 0 && share < LATE_PATH_AGREEMENT)
        sb.fail($sformatf("pilot sign agreement %0.3f in burst %0d, below %0.2f", share, b, LATE_PATH_AGREEMENT));
    end

    // the feedback taps must have adapted, and match the model
    compare_taps(1'b0, "after the start-up sequence");
    norm = 0.0;
    for (int j = 0; j < 16; j++) begin
      sb.model.fb_tap(j, tap_i, tap_q);
      norm += real'(tap_i * tap_i + tap_q * tap_q);
    end
    norm = $sqrt(norm);
    $display("%t feedback tap norm %0.0f (least %0.0f)", $realtime, norm, FEEDBACK_NORM_LEAST);
    if (norm < FEEDBACK_NORM_LEAST)
      sb.fail($sformatf("feedback tap norm %0.0f: the feedback filter did not adapt", norm));
    compare_registers("after the start-up sequence");
  endtask

  // outcomes of one attempt at an overrun that drops the word a waiting strobe marks
  localparam int OVERRUN_NONE = 0;
  localparam int OVERRUN_BEFORE_STROBE = 1;
  localparam int OVERRUN_DROPS_MARK = 2;
  localparam int OVERRUN_BEFORE_TRIGGER = 3;
  bit reads_running = 1'b0;
  bit reads_stopped = 1'b1;

  task automatic back_to_back_reads();
    bit [31:0] value;
    reads_stopped = 1'b0;
    while (reads_running) begin
      read_register(ADDR_ID, value);
      if (value !== ID_VALUE) sb.fail($sformatf("ID reads %08h during the overrun attempt", value));
    end
    reads_stopped = 1'b1;
  endtask

  // Reads back to back at the capacity rate delay the passes until a word finds the queue full. Once a chip comes
  // out with a latency of trigger or more, the word offset places on is strobe-marked and ends the stream.
  task automatic overrun_attempt(int trigger, int offset, bit [8:0] pn_offset, output int outcome,
                                 output longint last_latency);
    int seen;
    int quiet;
    bit [31:0] count_before;
    bit [31:0] value;
    tx.start_slot(pn_offset, 0);
    tx.add_chips(300);
    wait_chips(sb.chips_since_reset + 16);
    read_register(ADDR_OVERRUNS, count_before);
    reads_running = 1'b1;
    reads_stopped = 1'b0;
    fork
      back_to_back_reads();
    join_none
    seen = sb.chips_since_reset;
    quiet = 0;
    outcome = -1;
    last_latency = 0;
    while (outcome < 0) begin
      @(negedge core_clk);
      if (sb.chips_since_reset != seen) begin
        seen = sb.chips_since_reset;
        quiet = 0;
        last_latency = sb.latency_last;
        if (last_latency >= trigger) break;
      end else if (++quiet > 400) begin
        outcome = OVERRUN_BEFORE_TRIGGER;
      end
    end

    // mark the chosen word and end the stream with it
    if (outcome < 0) begin
      if (tx.items.size() <= offset) sb.fail("too few words left for the overrun attempt");
      tx.items[offset].mark = 1'b1;
      tx.items[offset].pulse = 1'b1;
      tx.items[offset].decoy = 1'b0;
      tx.items[offset].pn_offset = pn_offset + 9'd1;
      tx.items[offset].modulation = 2'd1;
      while (tx.items.size() > offset + 1) void'(tx.items.pop_back());
      while (tx.items.size() > 0) @(negedge sample_clk);
      repeat (150) @(negedge core_clk);
    end else begin
      tx.items.delete();
    end
    reads_running = 1'b0;
    while (!reads_stopped) @(negedge reg_clk);
    repeat (300) @(negedge core_clk);

    // the overrun count and STATUS.locked tell where the overrun fell
    read_register(ADDR_OVERRUNS, value);
    if (value - count_before > 1) sb.fail($sformatf("%0d overruns in one attempt", value - count_before));
    if (outcome == OVERRUN_BEFORE_TRIGGER) begin
      if (value == count_before) sb.fail("chips stopped in the overrun attempt with no overrun counted");
      sb.overrun_cut();
      return;
    end
    if (value == count_before) begin
      outcome = OVERRUN_NONE;
      return;
    end
    read_register(ADDR_STATUS, value);
    if (value[1]) begin
      outcome = OVERRUN_BEFORE_STROBE;
      sb.overrun_before_strobe();
    end else begin
      outcome = OVERRUN_DROPS_MARK;
      sb.overrun_after_strobe();
    end
  endtask

  // strobes that come before the core has taken a word, or that a sample reset finds waiting
  localparam int OVERRUN_ATTEMPTS = 12;

  // The core is ready 258 core cycles after its reset is released: two edges in the reset synchronizer and 256
  // of initialization. The sample domain sees it two or three sample clocks later, so a word on the first sample
  // edge after six more cycles is lost even if the core is ready up to seven cycles earlier or six later.
  localparam int INIT_END_CYCLES = 258;
  localparam int CROSSING_MARGIN = 6;

  task automatic test_strobe_discard();
    longint ack_cycle;
    longint word_cycle;
    bit [31:0] value;
    int seen_request;
    int seen_ack;
    bit read_done;
    int discarded;
    int outcome;
    int attempt;
    longint calibrated;
    longint latency;
    int trigger_steps[OVERRUN_ATTEMPTS];
    int offset_steps[OVERRUN_ATTEMPTS];
    string outcome_names[4];
    trigger_steps = '{-1, -1, -1, -1, 0, 0, 0, -2, -2, -2, -2, -2};
    offset_steps = '{0, 1, 2, 3, 0, 1, 2, 2, 3, 4, 5, 6};
    outcome_names = '{"no overrun", "overrun before the strobe", "overrun dropped the marked word",
                      "overrun before the trigger"};
    standard_channel();
    begin_part("(i) and (ii), strobes before and just after the end of initialization");

    // words from before the core reset is released, lost until the core is ready
    repeat (4) @(negedge sample_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    tx.add_junk_words(6);
    stream_on = 1'b1;
    repeat (5) @(negedge sample_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycles;
    monitor_on = 1'b1;
    $display("%t core reset released with the sample stream running", $realtime);

    // a STATUS read raised during initialization is served once it ends
    read_done = 1'b0;
    fork
      begin
        repeat (20) @(negedge core_clk);
        transfer(1'b0, ADDR_STATUS, 32'h0, value, seen_request, seen_ack);
        ack_cycle = core_cycles;
        read_done = 1'b1;
      end
    join_none

    // (i) strobe about 60 core cycles before initialization ends
    while (core_cycles - core_release_cycle < 220) @(negedge core_clk);
    strobe_pulse(9'd40, 2'd1);
    if (read_done) sb.fail("the STATUS read raised during initialization was served before its end");

    // No word is offered from here to the next strobe, so none can have been taken before it.
    while (core_cycles - core_release_cycle < 240) @(negedge core_clk);
    stream_on = 1'b0;
    tx.items.delete();
    while (!read_done) @(negedge core_clk);
    if (value[1] !== 1'b0) sb.fail("STATUS.locked set at the end of initialization");

    // (ii) strobe just after initialization, with the ready state still crossing into the sample domain
    strobe_pulse(9'd41, 2'd2);
    $display("%t strobes %0d and %0d core cycles after the release, initialization acknowledged at %0d", $realtime,
             220, core_cycles - core_release_cycle, ack_cycle - core_release_cycle);

    // words after the ready state has crossed, then no chip until a later strobe
    repeat (4) @(negedge sample_clk);
    words_taken = 1'b1;
    tx.add_chips(10);
    stream_on = 1'b1;
    drain();
    expect_discarded(0, 2, "strobes during and just after initialization");
    expect_unlocked("after the strobes around initialization");
    tx.start_slot(42, 0);
    tx.add_chips(60);
    drain();
    compare_registers("after the strobes around initialization");
    end_part();

    // (iii) strobe waiting for its word when a sample reset shorter than a core clock period starts
    restart_core();
    begin_part("(iii) strobe waiting at a sample reset of 4 ns");
    tx.start_slot(43, 0);
    tx.add_chips(40);
    drain();
    discarded = sb.model.discarded_count();
    strobe_pulse(9'd44, 2'd1);
    repeat (10) @(negedge core_clk);
    #1.5;
    sample_rst_n = 1'b0;
    words_taken = 1'b0;
    sb.sample_reset();
    #4;
    sample_rst_n = 1'b1;
    $display("%t sample reset pulse of 4 ns with a strobe waiting", $realtime);
    repeat (2) @(negedge sample_clk);
    #1;
    words_taken = 1'b1;
    since_word = 100;
    tx.add_chips(10);
    drain();
    expect_discarded(discarded, 1, "strobe waiting at the short sample reset");
    expect_unlocked("after the short sample reset");
    tx.start_slot(45, 2);
    tx.add_chips(60);
    drain();
    compare_registers("after the short sample reset");
    end_part();

    // (iii) strobe during a sample reset
    restart_core();
    begin_part("(iii) strobe during a sample reset");
    tx.start_slot(46, 0);
    tx.add_chips(40);
    drain();
    discarded = sb.model.discarded_count();
    sample_rst_n = 1'b0;
    words_taken = 1'b0;
    sb.sample_reset();
    repeat (3) @(negedge sample_clk);
    strobe_pulse(9'd47, 2'd0);
    repeat (3) @(negedge sample_clk);
    tx.add_chips(10);
    release_sample_reset();
    drain();
    expect_discarded(discarded, 1, "strobe during the sample reset");
    expect_unlocked("after the strobe during the sample reset");
    tx.start_slot(48, 1);
    tx.add_chips(60);
    drain();
    compare_registers("after the strobe during the sample reset");
    end_part();

    // (iv) strobe waiting when an overrun drops its word, found by moving the mark a word at a time
    restart_core();
    begin_part("(iv) strobe waiting when an overrun drops its word");
    stream_on = 1'b0;
    sample_period = 101.725 / 1.5;
    spacing_check = 1'b0;
    repeat (4) @(negedge sample_clk);
    stream_on = 1'b1;
    overrun_attempt(1 << 20, 0, 9'd100, outcome, calibrated);
    $display("%t overrun with no strobe after a chip of latency %0d", $realtime, calibrated);
    tx.add_chips(4);
    drain();
    attempt = 0;
    outcome = OVERRUN_NONE;
    while (outcome != OVERRUN_DROPS_MARK && attempt < OVERRUN_ATTEMPTS) begin
      discarded = sb.model.discarded_count();
      overrun_attempt(calibrated + trigger_steps[attempt], offset_steps[attempt], 9'(110 + 2 * attempt), outcome,
                      latency);
      $display("%t overrun attempt %0d, mark %0d words after a chip of latency %0d: %s", $realtime, attempt,
               offset_steps[attempt], latency, outcome_names[outcome]);
      attempt++;
      tx.add_chips(10);
      drain();
    end
    if (outcome == OVERRUN_DROPS_MARK) begin
      expect_discarded(discarded, 1, "strobe whose word an overrun dropped");
      expect_unlocked("after the overrun that dropped the marked word");
    end else begin
      sb.fail($sformatf("no overrun dropped a strobe-marked word in %0d attempts", attempt));
    end
    tx.start_slot(140, 2);
    tx.add_chips(40);
    drain();
    sample_period = 101.725;
    spacing_check = 1'b1;
    compare_registers("after the overrun attempts");
    end_part();

    // (v) word offered while the ready state crosses into the sample domain, then a strobe before any other word
    begin_part("(v) strobe after a word offered in the ready crossing");
    stream_on = 1'b0;
    repeat (4) @(negedge sample_clk);
    core_rst_n = 1'b0;
    hold_valid = 1'b0;
    last_pulse_cycle = -1;
    words_taken = 1'b0;
    tap_select_known = 1'b0;
    sb.core_reset();
    discarded = sb.model.discarded_count();
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycles;

    // Drive the word at once, so that it meets the first sample edge after the chosen cycle.
    while (core_cycles - core_release_cycle < INIT_END_CYCLES + CROSSING_MARGIN) @(negedge core_clk);
    if (sample_clk === 1'b1) begin
      @(negedge sample_clk);
      #1;
    end
    sample_valid = 1'b1;
    sample_data = tx.next();
    @(posedge sample_clk);
    word_cycle = core_cycles;
    since_word = 0;
    words_delivered++;

    // strobe once a word taken at that edge would have reached the core
    repeat (10) @(negedge core_clk);
    strobe_pulse(9'd60, 2'd1);
    $display("%t word offered %0d core cycles after the release, strobe %0d after it", $realtime,
             word_cycle - core_release_cycle, last_strobe_cycle - word_cycle);

    // words after the ready state has crossed, then no chip until a later strobe
    repeat (4) @(negedge sample_clk);
    words_taken = 1'b1;
    tx.add_chips(10);
    stream_on = 1'b1;
    drain();
    expect_discarded(discarded, 1, "strobe after the word offered in the ready crossing");
    expect_unlocked("after the word offered in the ready crossing");
    tx.start_slot(61, 1);
    tx.add_chips(60);
    drain();
    compare_registers("after the word offered in the ready crossing");
    end_part();
  endtask

  // The change flag of a word reaches the core on the second core clock rise after the word's sample clock
  // rise, and the core takes the word on the third.
  localparam int TAKE_EDGE = 3;

  // A sample clock rise this close to a core clock rise could meet the synchronizer on either side of it.
  localparam real EDGE_MARGIN = 1.0;

  // enough chips after the first word to reach chip 0 of the slot and two data symbols
  localparam int FIRST_WORD_CHIPS = 60;

  // wait for a sample clock fall whose next rise keeps EDGE_MARGIN from every core clock rise
  task automatic wait_clear_sample_edge();
    real phase;
    for (int tries = 0; tries < 40; tries++) begin
      @(negedge sample_clk);
      phase = $realtime + sample_period / 2.0 - core_rise_time;
      phase -= core_period * $floor(phase / core_period);
      if (phase >= EDGE_MARGIN && phase <= core_period - EDGE_MARGIN) return;
    end
    fatal("no sample clock rise clear of the core clock rises in 40 sample clocks");
  endtask

  // Offer the first word since initialization or a sample reset with a strobe lead core cycles before the cycle
  // that takes it, then a slot with no strobe of its own.
  task automatic first_word_strobe(int lead, bit [8:0] pn_offset, bit [1:0] modulation, string where);
    stimulus_t item;
    longint word_cycle;
    bit [31:0] count_before;
    bit [31:0] value;
    int discarded;
    int strobe_edge;
    int formed;
    int expected;
    int model_before;

    // state before the word
    read_register(ADDR_CHIP_COUNT, count_before);
    sb.flush();
    discarded = sb.model.discarded_count();
    model_before = sb.model.formed_count();
    stream_on = 1'b0;
    tx.add_junk_words(1);
    item = tx.items.pop_front();

    // Keep words_taken clear until the stream restarts, since the strobe lies inside STROBE_CLEARANCE of the
    // word's edge on purpose. The word is driven 1 ns after the fall, once the stream has cleared sample_valid.
    words_taken = 1'b0;
    wait_clear_sample_edge();
    #1;
    sample_valid = 1'b1;
    sample_data = item.word;
    @(posedge sample_clk);
    word_cycle = core_cycles;
    since_word = 0;
    words_delivered++;

    // Feed the model a strobe in the take cycle after the word, and an earlier one before it.
    if (lead == 0) sb.take(item, word_cycle);
    do @(negedge core_clk); while (core_cycles < word_cycle + TAKE_EDGE - 1 - lead);
    strobe_from_here(pn_offset, modulation);
    if (lead != 0) sb.take(item, word_cycle);
    strobe_edge = int'(last_strobe_cycle + 1 - word_cycle);
    $display("%t strobe %s, sampled on core clock rise %0d after the word's sample clock rise", $realtime, where,
             strobe_edge);
    if (strobe_edge != TAKE_EDGE - lead)
      sb.fail($sformatf("strobe %s sampled on core clock rise %0d, not %0d", where, strobe_edge, TAKE_EDGE - lead));

    // slot set by the strobe
    tx.start_slot(pn_offset, modulation, 1'b0);
    tx.add_chips(FIRST_WORD_CHIPS);
    words_taken = 1'b1;
    stream_on = 1'b1;
    drain();

    // every chip formed, or none
    expected = lead == 0 ? FIRST_WORD_CHIPS : 0;
    sb.check_all_out($sformatf("after the strobe %s", where));
    read_register(ADDR_CHIP_COUNT, value);
    formed = int'(16'(value - count_before));
    $display("%t strobe %s: %0d chips formed, %0d expected", $realtime, where, formed, expected);
    if (formed != expected)
      sb.fail($sformatf("%0d chips formed after the strobe %s, expected %0d", formed, where, expected));
    if (formed != sb.model.formed_count() - model_before)
      sb.fail($sformatf("%0d chips formed after the strobe %s, the model formed %0d", formed, where,
                        sb.model.formed_count() - model_before));
    expect_discarded(discarded, lead == 0 ? 0 : 1, $sformatf("strobe %s", where));
    read_register(ADDR_STATUS, value);
    if (value[1] !== (lead == 0))
      sb.fail($sformatf("STATUS.locked is %0d after the strobe %s", value[1], where));
  endtask

  // sample reset, released two sample clocks before a word may be captured
  task automatic pulse_sample_reset();
    stream_on = 1'b0;
    repeat (2) @(negedge sample_clk);
    sample_rst_n = 1'b0;
    words_taken = 1'b0;
    sb.sample_reset();
    repeat (3) @(negedge sample_clk);
    sample_rst_n = 1'b1;
    repeat (2) @(negedge sample_clk);
  endtask

  // strobes on the core clock rise that takes the first word, and on the rise before
  task automatic test_strobe_first_word();
    standard_channel();
    power_on(1'b0);

    begin_part("strobe one cycle before the first word taken after initialization");
    first_word_strobe(1, 9'd70, 2'd1, "one cycle before the first take after initialization");
    end_part();

    begin_part("strobe in the cycle of the first word taken after a sample reset");
    pulse_sample_reset();
    first_word_strobe(0, 9'd71, 2'd2, "in the cycle of the first take after a sample reset");
    end_part();

    begin_part("strobe one cycle before the first word taken after a sample reset");
    pulse_sample_reset();
    first_word_strobe(1, 9'd72, 2'd0, "one cycle before the first take after a sample reset");
    end_part();

    begin_part("strobe in the cycle of the first word taken after initialization");
    restart_core(1'b0);
    first_word_strobe(0, 9'd73, 2'd1, "in the cycle of the first take after initialization");
    compare_registers("after the strobes on the first words");
    end_part();
  endtask

  // Register accesses with no word arriving, bounded in reg_clk cycles from reg_req rising to reg_ack seen high:
  // a round trip of six edges as for the acknowledge's fall, two more for the core to capture and answer, and the
  // access itself, which takes at most six core cycles (three reg_clk cycles).
  localparam int IDLE_ACK_CYCLES = 11;

  // An access after a chip also waits for its feedback update, about 21 core cycles after slot 47 (ten more).
  localparam int AFTER_CHIP_ACK_CYCLES = IDLE_ACK_CYCLES + 10;

  // An access to a stopped stream waits for the pass to reach slot 47 again (48 core cycles), 63 cycles there
  // and two more for the withdrawal, 113 core cycles or 53 reg_clk cycles in all.
  localparam int STOPPED_ACK_CYCLES = IDLE_ACK_CYCLES + 53;

  task automatic timed_write(bit [7:0] addr, bit [31:0] data, int bound, string where);
    write_register(addr, data);
    $display("%t write %02h %s acknowledged after %0d reg_clk cycles (bound %0d)", $realtime, addr, where,
             last_transfer_cycles, bound);
    if (last_transfer_cycles > bound)
      sb.fail($sformatf("write %02h %s took %0d reg_clk cycles, bound %0d", addr, where, last_transfer_cycles, bound));
  endtask

  task automatic timed_read(bit [7:0] addr, int bound, string where);
    bit [31:0] value;
    read_register(addr, value);
    $display("%t read %02h %s acknowledged after %0d reg_clk cycles (bound %0d)", $realtime, addr, where,
             last_transfer_cycles, bound);
    if (last_transfer_cycles > bound)
      sb.fail($sformatf("read %02h %s took %0d reg_clk cycles, bound %0d", addr, where, last_transfer_cycles, bound));
    sb.flush();
    if (value !== sb.model.read_register(addr))
      sb.fail($sformatf("read %02h %s returned %08h, model %08h", addr, where, value, sb.model.read_register(addr)));
  endtask

  // select a tap, read it, write it and read it back, then read ID
  task automatic idle_tap_accesses(int antenna, int k, int value_i, int value_q, int bound, string where);
    timed_write(ADDR_TAP_SELECT, {24'h0, 1'(antenna), 7'(k)}, bound, where);
    timed_read(ADDR_TAP_DATA, bound, where);
    timed_write(ADDR_TAP_DATA, pack_tap(value_i, value_q), bound, where);
    timed_read(ADDR_TAP_DATA, bound, where);
    if (sb.model.read_register(ADDR_TAP_DATA) !== pack_tap(value_i, value_q))
      sb.fail($sformatf("model tap %0d of antenna %0d %s is not the value written", k, antenna, where));
    timed_read(ADDR_ID, bound, where);
  endtask

  task automatic test_tap_idle();
    standard_channel();

    // (i) after initialization, before any sample word
    power_on(1'b0);
    idle_tap_accesses(1, 49, 8000, -300, IDLE_ACK_CYCLES, "before any word");

    // (ii) stream stopped right after the even word of a chip, whose pass then waits at slot 47
    lead_in();
    tx.start_slot(60, 0);
    tx.add_chips(40);
    tx.add_even_word();
    stream_on = 1'b1;
    while (tx.items.size() > 0) @(negedge sample_clk);
    repeat (100) @(negedge core_clk);
    idle_tap_accesses(0, 49, 7000, 900, STOPPED_ACK_CYCLES, "with the odd word missing");

    // the withdrawn pass forms the same chip with the written tap
    tx.add_odd_word();
    tx.add_chips(30);
    drain();

    // (iii) after a pass with ff_adapt clear
    write_register(ADDR_CONTROL, 32'h0000_0623);
    tx.add_chips(10);
    while (tx.items.size() > 0) @(negedge sample_clk);
    @(posedge sample_clk);
    #1;
    sb.flush();
    wait_chips(sb.model.formed_count());
    timed_read(ADDR_CHIP_COUNT, AFTER_CHIP_ACK_CYCLES, "right after a chip without an update");
    repeat (200) @(negedge core_clk);
    idle_tap_accesses(1, 2, -1234, 4321, IDLE_ACK_CYCLES, "after a pass without an update");
    write_register(ADDR_CONTROL, CONTROL_RESET);
    tx.add_chips(40);
    drain();
    compare_taps(1'b1, "after the idle tap accesses");
    compare_registers("after the idle tap accesses");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "capacity": test_capacity();
      "core_reset": test_core_reset();
      "sample_reset": test_sample_reset();
      "reg_reset": test_reg_reset();
      "tap_access": test_tap_access();
      "slot_change": test_slot_change();
      "echo": test_echo();
      "pn_offsets": test_pn_offsets();
      "saturation": test_saturation();
      "strobes": test_strobes();
      "registers": test_registers();
      "late_path": test_late_path();
      "late_path_feedback": test_late_path_feedback();
      "strobe_discard": test_strobe_discard();
      "strobe_first_word": test_strobe_first_word();
      "tap_idle": test_tap_idle();
      default: sb.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // put every domain back into reset and start the bench afresh, keeping the error count
  task automatic restart();
    scoreboard previous;
    stream_on = 1'b0;
    repeat (8) @(negedge sample_clk);
    sb.check_all_out("at the end of the test");
    monitor_on = 1'b0;
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    words_taken = 1'b0;
    since_word = 100;
    strobe_stage = 0;
    hold_valid = 1'b0;
    last_pulse_cycle = -1;
    spacing_check = 1'b1;
    overrun_count_known = 1'b1;
    tap_select_known = 1'b0;
    last_edge_cycle = -1000;
    last_strobe_cycle = -1000;
    sample_period = 101.725;
    chips_before += sb.chips;
    previous = sb;
    sb = new();
    sb.errors = previous.errors;
    tx = new(seed);
    repeat (4) @(negedge core_clk);
  endtask

  // run selection, with an optional second test after a reset of every domain
  initial begin
    real period;
    string next_name;
    tx = new(1);
    sb = new();
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    tx = new(seed);
    if (test_name == "capacity") sample_period = 101.725 / 1.5;
    if (!tx.pn.valid) sb.fail("the PN recursions do not give m-sequences that end on the run of 14 zeros");
    check_model_helpers();
    $display("%t test %s, seed %0d, core %0.3f ns, sample %0.3f ns, register %0.3f ns", $realtime, test_name, seed,
             core_period, sample_period, reg_period);
    clocks_on = 1'b1;
    fork
      begin
        #(8ms);
        fatal("watchdog: the run did not finish in 8 ms");
      end
    join_none
    run_test(test_name);
    if ($value$plusargs("then=%s", next_name)) begin
      restart();
      $display("%t test %s after a reset of every domain, %0d errors so far", $realtime, next_name, sb.errors);
      run_test(next_name);
    end
    finish();
  end

endmodule
