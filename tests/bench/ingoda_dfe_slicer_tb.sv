// Ingoda-DFE testbench of the 16-QAM slicer's thresholds, seen at the ports
//
// The main bench's 16-QAM symbols come from the constellation through a channel, so their despread
// values gather near +-160 and +-480 and never sit on a threshold. This bench builds a 16-QAM slot
// whose despread values fall exactly on each side of each threshold (-321, -320, -319, -1, 0, 319,
// 320 and 321, on the I and the Q part, on even and odd codes), and makes every decision show at
// chip_i and chip_q: the feedback filter's first tap adds the re-spread decision of chip n-20 to
// chip n in full. The feedforward filter passes the even word of chip n through tap 1 of both
// antennas, and the adaptation is off, so that each word can be chosen from the decisions that its
// chip will meet. A plan, the reference model fed the same settings and words ahead of the block,
// gives those decisions, and its decisions are checked against the specification's levels
// (-15 below -320, -5 below 0, 5 below 320, else 15) before the block is judged against the model.

module ingoda_dfe_slicer_tb;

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

  // Assert every reset with a falling edge before the first clock edge, so that the asynchronous
  // clears act at once.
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

  // bench state
  transmitter tx;
  scoreboard sb;
  bit stream_on = 1'b0;
  bit words_taken = 1'b0;
  bit monitor_on = 1'b0;
  int since_word = 100;
  int strobe_stage = 0;
  int strobe_age = 0;
  int words_delivered = 0;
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
      if (item.pulse && strobe_stage == 0) begin
        if (since_word >= 2) begin
          fork
            strobe_pulse(item.pn_offset, item.modulation);
          join_none
          strobe_stage = 2;
          strobe_age = 0;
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

  // chips against the model, and held between pulses
  logic [9:0] hold_i;
  logic [9:0] hold_q;
  bit hold_valid = 1'b0;

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (chip_valid === 1'b1) begin
        sb.check_chip(sign_extend(32'(chip_i), 10), sign_extend(32'(chip_q), 10), core_cycles);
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

  // end of run
  task automatic finish();
    sb.check_all_out("at the end of the run");
    $display("%t %0d chips compared, %0d words delivered, %0d errors", $realtime, sb.chips, words_delivered,
             sb.errors);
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
    seen_request = sb.chips_since_reset;
    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 20000) fatal($sformatf("no acknowledge for the %s of %02h", write ? "write" : "read", addr));
    end
    rdata = reg_rdata;
    seen_ack = sb.chips_since_reset;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 20000) fatal($sformatf("reg_ack stays high after the request of %02h fell", addr));
    end
  endtask

  // a write, given to the scoreboard's model with the chip count that the block returns, and to the plan
  task automatic write_register(bit [7:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    int seen_request;
    int seen_ack;
    transfer(1'b1, addr, data, rdata, seen_request, seen_ack);
    sb.write_done(addr, data, int'(rdata[15:0]), seen_request, seen_ack, 0, 0, -1);
    plan.write_register(addr, data);
  endtask

  task automatic read_register(bit [7:0] addr, output bit [31:0] value);
    int seen_request;
    int seen_ack;
    transfer(1'b0, addr, 32'h0, value, seen_request, seen_ack);
  endtask

  // power-on, and the core ready before any word that counts
  task automatic power_on();
    bit [31:0] status;
    repeat (4) @(negedge sample_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    monitor_on = 1'b1;
    read_register(ADDR_STATUS, status);
    repeat (4) @(negedge sample_clk);
    words_taken = 1'b1;
  endtask

  // Offer words ahead of the strobe, because a strobe counts only once the core has taken a word.
  task automatic lead_in();
    repeat (2) begin
      tx.add_raw_word(32'h0);
      plan.take_word(32'h0);
    end
    stream_on = 1'b1;
    while (tx.items.size() > 0) @(negedge sample_clk);
    repeat (2) @(negedge sample_clk);
    stream_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Slot plan

  localparam int DECIDE_DELAY = 24;   // chips from the marked chip to slot position 0
  localparam int FB_LAG = 20;         // the feedback filter's first tap takes the decision of chip n-20
  localparam int SYMBOLS = 16 + 3;    // sixteen threshold symbols, then three that show the last decisions
  localparam int THRESHOLD = 320;
  localparam int VALUES[8] = '{-321, -320, -319, -1, 0, 319, 320, 321};

  ingoda_dfe_model_pkg::ingoda_dfe_model plan;
  int pn_offset = 37;
  int target_z[SYMBOLS];
  int target_code[SYMBOLS];
  int q_mask[SYMBOLS];
  int checked_levels = 0;
  int boundary_hits[int];

  // the specification's 16-QAM level of one part
  function automatic int qam_level(int z);
    if (z < -THRESHOLD) return -15;
    if (z < 0) return -5;
    if (z < THRESHOLD) return 5;
    return 15;
  endfunction

  // despread value u(t) of one part for chip t of symbol s: W(code, t) v(t), v summing to the target
  function automatic int despread_i(int s, int t);
    int z;
    int base;
    int rest;
    int v;
    if (s >= 16) return 0;
    z = target_z[s];
    base = (z >= 0) ? z / 16 : -((-z + 15) / 16);
    rest = z - 16 * base;
    v = base + ((t < rest) ? 1 : 0);
    return walsh_sign(target_code[s], t) * v;
  endfunction

  // The Q part takes the I part times another Walsh code, so its despread values are the I part's
  // moved to code (target ^ mask): the same value on a code of the other parity.
  function automatic int despread_q(int s, int t);
    return walsh_sign(q_mask[s], t) * despread_i(s, t);
  endfunction

  // the despread value z(m) that a symbol's plan gives code m
  function automatic int planned_z(int s, int m, bit q_part);
    int z;
    z = 0;
    for (int t = 0; t < 16; t++) z += walsh_sign(m, t) * (q_part ? despread_q(s, t) : despread_i(s, t));
    return z;
  endfunction

  // the decisions of symbol s by the specification's levels, re-spread and with the PN put back
  function automatic void planned_decisions(int s, int phase, output int d_i[16], output int d_q[16]);
    int level_i[16];
    int level_q[16];
    int s_i;
    int s_q;
    int p_i;
    int p_q;
    for (int m = 0; m < 16; m++) begin
      level_i[m] = qam_level(planned_z(s, m, 1'b0));
      level_q[m] = qam_level(planned_z(s, m, 1'b1));
    end
    for (int t = 0; t < 16; t++) begin
      s_i = 0;
      s_q = 0;
      for (int m = 0; m < 16; m++) begin
        s_i += walsh_sign(m, t) * level_i[m];
        s_q += walsh_sign(m, t) * level_q[m];
      end
      p_i = ingoda_dfe_model_pkg::pn_i_bit(phase + 16 * s + t) ? -1 : 1;
      p_q = ingoda_dfe_model_pkg::pn_q_bit(phase + 16 * s + t) ? -1 : 1;
      d_i[t] = p_i * s_i - p_q * s_q;
      d_q[t] = p_i * s_q + p_q * s_i;
    end
  endfunction

  // one antenna's byte pair of a word
  function automatic bit [15:0] antenna_part(int value_i, int value_q);
    return {8'(value_q), 8'(value_i)};
  endfunction

  // Both words of every chip, chosen so that the equalized chip is y = p u / 2 once the feedback of
  // chip n-20 is added, with the plan fed each word as the block will be.
  task automatic build_slot();
    int chips;
    int phase;
    int c;
    int s;
    int t;
    int p_i;
    int p_q;
    int u_i;
    int u_q;
    int y_i;
    int y_q;
    int f_i;
    int f_q;
    int x_i;
    int x_q;
    int a_i;
    int a_q;
    bit [31:0] word;
    int d_i[16];
    int d_q[16];
    ingoda_dfe_model_pkg::model_chip_t formed;

    phase = 64 * pn_offset;
    chips = DECIDE_DELAY + 16 * SYMBOLS;
    tx.start_slot(pn_offset, 2);
    plan.strobe(9'(pn_offset), 2'd2);
    for (int n = 0; n < chips; n++) begin
      c = n - DECIDE_DELAY;
      y_i = 0;
      y_q = 0;
      if (c >= 0) begin
        s = c / 16;
        t = c % 16;
        p_i = ingoda_dfe_model_pkg::pn_i_bit(phase + c) ? -1 : 1;
        p_q = ingoda_dfe_model_pkg::pn_q_bit(phase + c) ? -1 : 1;
        u_i = despread_i(s, t);
        u_q = despread_q(s, t);
        y_i = (p_i * u_i - p_q * u_q) / 2;
        y_q = (p_i * u_q + p_q * u_i) / 2;
        if (2 * y_i != p_i * u_i - p_q * u_q || 2 * y_q != p_i * u_q + p_q * u_i)
          fatal($sformatf("slot position %0d: despread values (%0d, %0d) give no whole chip", c, u_i, u_q));
      end

      // feedback that chip n will add, from the plan's decision history
      f_i = plan.decision_i[(n - FB_LAG) & 63];
      f_q = plan.decision_q[(n - FB_LAG) & 63];
      x_i = y_i - f_i;
      x_q = y_q - f_q;
      if (x_i < -256 || x_i > 254 || x_q < -256 || x_q > 254)
        fatal($sformatf("chip %0d needs a sample sum (%0d, %0d) beyond two antennas' range", n, x_i, x_q));

      // split the sum over the two antennas
      a_i = x_i / 2;
      a_q = x_q / 2;
      word = {antenna_part(x_i - a_i, x_q - a_q), antenna_part(a_i, a_q)};
      tx.add_raw_word(word, c >= 0 ? BURST_DATA : BURST_NONE);
      tx.add_raw_word(32'h0, c >= 0 ? BURST_DATA : BURST_NONE);
      plan.take_word(word);
      plan.take_word(32'h0);

      // the plan formed the chip that was designed
      if (plan.chips.size() == 0) fatal($sformatf("the plan formed no chip %0d", n));
      formed = plan.chips.pop_back();
      if (formed.i != y_i || formed.q != y_q)
        fatal($sformatf("the plan's chip %0d is (%0d, %0d), designed (%0d, %0d)", n, formed.i, formed.q, y_i, y_q));

      // at each symbol's end the plan's decisions are the specification's levels
      if (c >= 0 && c % 16 == 15) begin
        planned_decisions(c / 16, phase, d_i, d_q);
        for (int k = 0; k < 16; k++) begin
          if (plan.decision_i[(n - 15 + k) & 63] != d_i[k] || plan.decision_q[(n - 15 + k) & 63] != d_q[k])
            fatal($sformatf("symbol %0d chip %0d: the plan decided (%0d, %0d), the specification's levels give (%0d, %0d)",
                            c / 16, k, plan.decision_i[(n - 15 + k) & 63], plan.decision_q[(n - 15 + k) & 63],
                            d_i[k], d_q[k]));
          checked_levels++;
        end
      end
    end
  endtask

  // Symbol 2j + h puts value j on code 2j + h of the I part and on code (2j + h) ^ mask of the Q part.
  // Codes run over all sixteen, so each value lands on even and odd codes of both parts.
  task automatic draw_targets();
    for (int s = 0; s < 16; s++) begin
      target_z[s] = VALUES[s / 2];
      target_code[s] = ((s / 2) * 2 + (s % 2) + 4 * (s % 2)) % 16;
      q_mask[s] = 1 + 2 * (s % 8);
    end
    for (int s = 0; s < 16; s++) begin
      boundary_hits[planned_z(s, target_code[s], 1'b0)]++;
      boundary_hits[planned_z(s, target_code[s] ^ q_mask[s], 1'b1)]++;
      if (planned_z(s, target_code[s], 1'b0) != target_z[s]
          || planned_z(s, target_code[s] ^ q_mask[s], 1'b1) != target_z[s])
        fatal($sformatf("symbol %0d does not put %0d on its codes", s, target_z[s]));
      $display("symbol %0d: z = %0d on I code %0d and Q code %0d", s, target_z[s], target_code[s],
               target_code[s] ^ q_mask[s]);
    end
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    void'($value$plusargs("pn_offset=%d", pn_offset));
    tx = new(1);
    sb = new();
    plan = new();
    $display("%t slicer thresholds, PN offset %0d, core %0.3f ns", $realtime, pn_offset, core_period);
    clocks_on = 1'b1;
    fork
      begin
        #(2ms);
        fatal("watchdog: the run did not finish in 2 ms");
      end
    join_none

    power_on();
    lead_in();

    // adaptation off, feedback on; tap 1 of each antenna passes the even word, the centre taps are cleared,
    // and the first feedback tap adds the re-spread decision of chip n-20 in full
    write_register(ADDR_CONTROL, 32'h0000_0423);
    write_register(ADDR_TAP_SELECT, 32'h0000_0031);
    write_register(ADDR_TAP_DATA, 32'h0000_0000);
    write_register(ADDR_TAP_SELECT, 32'h0000_00B1);
    write_register(ADDR_TAP_DATA, 32'h0000_0000);
    write_register(ADDR_TAP_SELECT, 32'h0000_0001);
    write_register(ADDR_TAP_DATA, 32'h0000_2000);
    write_register(ADDR_TAP_SELECT, 32'h0000_0081);
    write_register(ADDR_TAP_DATA, 32'h0000_2000);
    write_register(ADDR_FB_TAP, 32'h0000_4000);

    draw_targets();
    build_slot();
    for (int v = 0; v < 8; v++)
      if (boundary_hits[VALUES[v]] != 4) fatal($sformatf("value %0d is on %0d codes, not 4", VALUES[v], boundary_hits[VALUES[v]]));
    $display("%t %0d decisions of the plan checked against the specification's levels", $realtime, checked_levels);

    stream_on = 1'b1;
    while (tx.items.size() > 0) @(negedge sample_clk);
    repeat (3) @(negedge sample_clk);
    repeat (200) @(negedge core_clk);
    if (sb.chips != DECIDE_DELAY + 16 * SYMBOLS)
      sb.fail($sformatf("%0d chips came out, %0d expected", sb.chips, DECIDE_DELAY + 16 * SYMBOLS));
    finish();
  end

endmodule
