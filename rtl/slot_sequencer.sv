// Slot sequencer and register file

module slot_sequencer
  import ingoda_dfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // slot timing
  input  logic                               slot_strobe,
  input  logic [8:0]                         slot_pn_offset,
  input  logic [1:0]                         slot_modulation,

  // sample queue
  input  logic                               word_taken,
  input  logic                               word_dropped,
  input  logic                               overrun,
  input  logic                               sample_reset,
  input  logic                               head_valid,
  input  logic                               head_mark,
  input  logic                               next_valid,
  input  logic                               next_mark,
  output logic                               strobe_pending,
  output logic                               hold_take,
  output logic                               pop_word,
  output logic                               pop_chip,
  output logic                               core_ready,

  // slots to the lanes
  output logic                               slot_read,
  output logic                               slot_window,
  output logic                               slot_update,
  output logic                               slot_init,
  output logic                               slot_first,
  output logic                               slot_last,
  output logic [$clog2(LANE_TAPS)-1:0]       slot_tap,
  output logic [7:0]                         slot_sample,
  output logic [$clog2(LANE_TAPS)-1:0]       writeback_tap,
  output logic signed [GAIN_BITS-1:0]        gain_i,
  output logic signed [GAIN_BITS-1:0]        gain_q,
  output logic [LANES-1:0]                   tap_access_read,
  output logic [LANES-1:0]                   tap_access_write,
  output logic                               tap_access_antenna,
  input  logic [LANES-1:0][1:0][31:0]        tap_read_data,

  // pass control
  output logic                               pass_start,
  output logic [CHIP_BITS-1:0]               pass_chip,
  output logic                               pass_abandon,
  output logic                               chip_formed,
  output chip_tag_t                          chip_tag,
  output control_t                           control,
  input  logic                               update_ready,
  input  logic                               update_take,
  input  logic [CHIP_BITS-1:0]               update_chip,
  input  logic signed [GAIN_BITS-1:0]        update_gain_i,
  input  logic signed [GAIN_BITS-1:0]        update_gain_q,

  // status from the NLMS unit
  input  logic                               drop_pulse,
  input  logic [5:0]                         queue_level,

  // feedback taps
  output logic                               fb_tap_write,
  output logic                               fb_tap_read,
  output logic [3:0]                         fb_tap_index,
  output logic [31:0]                        fb_tap_wdata,
  input  logic [31:0]                        fb_tap_rdata,
  input  logic                               fb_idle,

  // register access from the register port
  input  logic                               access_valid,
  input  logic                               access_write,
  input  logic [7:0]                         access_addr,
  input  logic [31:0]                        access_wdata,
  output logic                               access_done,
  output logic [31:0]                        access_rdata
);

  localparam int TAP_INDEX_BITS = $clog2(LANE_TAPS);
  localparam int COUNT_BITS = $clog2(DECISION_DELAY + 1);

  // History address offsets from the odd word of the chip, 2n + 1, to the
  // first filter read and the first update read.
  localparam logic [7:0] FILTER_START = 8'(-(LANE_TAPS - 1) * LANES);
  localparam logic [7:0] UPDATE_START = 8'(-(LANE_TAPS - 2) * LANES);
  localparam logic [7:0] UPDATE_STEP = 8'(2 * LANES);

  // The last write-back lands five cycles after its slot, and a register
  // access to the taps uses port B only after it.
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  // PN polynomials below x^15, the output bit of each state, and the state
  // x^-1 of phase 32766 that comes before the inserted zero
  localparam logic [14:0] PN_I_POLY = 15'h23A1;
  localparam logic [14:0] PN_Q_POLY = 15'h1C79;
  localparam logic [14:0] PN_I_OUTPUT = pn_output_mask(PN_I_POLY);
  localparam logic [14:0] PN_Q_OUTPUT = pn_output_mask(PN_Q_POLY);
  localparam logic [14:0] PN_I_LAST = {1'b1, PN_I_POLY[14:1]};

  typedef enum logic [2:0] {
    PHASE_INIT,
    PHASE_IDLE,
    PHASE_FILTER,
    PHASE_STALL,
    PHASE_DECIDE,
    PHASE_UPDATE
  } phase_t;

  // pass state
  phase_t                    phase_q;
  phase_t                    phase_next;
  logic [7:0]                init_count_q;
  logic                      ready_q;
  logic                      locked_q;
  logic                      pass_marked_q;
  logic [CHIP_BITS-1:0]      pass_chip_q;
  logic                      parity_q;
  logic [2:0]                settle_q;
  logic                      pop_delay1_q;
  logic                      pop_delay2_q;
  logic [4:0]                writeback_delay_q;
  logic [TAP_INDEX_BITS-1:0] writeback_tap_q;
  logic signed [GAIN_BITS-1:0] gain_i_q;
  logic signed [GAIN_BITS-1:0] gain_q_q;

  // slot registers
  logic                      slot_read_q;
  logic                      slot_window_q;
  logic                      slot_update_q;
  logic                      slot_init_q;
  logic                      slot_first_q;
  logic                      slot_last_q;
  logic [TAP_INDEX_BITS-1:0] slot_tap_q;
  logic [7:0]                slot_sample_q;
  logic                      pass_abandon_q;

  // next slot
  logic                      issue_read;
  logic                      issue_window;
  logic                      issue_update;
  logic                      issue_init;
  logic                      issue_first;
  logic                      issue_last;
  logic [TAP_INDEX_BITS-1:0] issue_tap;
  logic [7:0]                issue_sample;
  logic                      abandon;
  logic                      lose_phase;
  logic                      lose_chip;
  logic                      marked_next;
  logic                      withdraw;
  logic [5:0]                stall_count_q;
  logic                      update_end;
  logic                      pop_pending;
  logic                      start_pass;
  logic                      drop_word;

  // slot timing and chip phase
  logic                      strobe_pending_q;
  logic                      strobe_counts;
  logic                      word_seen_q;
  logic [8:0]                pending_offset_q;
  logic [1:0]                pending_modulation_q;
  logic [8:0]                marked_offset_q;
  logic [1:0]                marked_modulation_q;
  logic                      countdown_active_q;
  logic [COUNT_BITS-1:0]     countdown_q;
  logic                      zero_chip;
  logic [1:0]                start_modulation_q;
  logic [8:0]                jump_bits_q;
  logic [3:0]                jump_count_q;
  logic [14:0]               start_pn_i_q;
  logic [14:0]               start_pn_q_q;
  logic                      slot_valid_q;
  logic [14:0]               pn_i_q;
  logic [14:0]               pn_q_q;
  logic                      pn_inserted_q;
  logic [10:0]               position_q;
  logic [1:0]                modulation_q;
  logic [10:0]               tag_position;
  logic [1:0]                tag_modulation;
  logic [14:0]               tag_pn_i_state;
  logic [14:0]               tag_pn_q_state;
  logic                      tag_inserted;
  logic                      mark_taken;

  // register file
  control_t                  control_q;
  logic [7:0]                tap_select_q;
  logic [15:0]               overruns_q;
  logic [15:0]               error_drops_q;
  logic [15:0]               chip_count_q;
  logic                      access_served_q;
  logic [2:0]                access_wait_q;
  logic                      access_from_taps_q;
  logic                      access_from_feedback_q;
  logic                      access_done_q;
  logic [31:0]               access_rdata_q;
  logic                      fb_tap_write_q;
  logic                      fb_tap_read_q;
  logic [LANES-1:0]          tap_access_read_q;
  logic [LANES-1:0]          tap_access_write_q;
  logic                      access_pending;
  logic                      access_to_taps;
  logic                      access_to_feedback;
  logic                      access_allowed;
  logic                      perform_access;
  logic                      write_registers;
  logic                      clear_overruns;
  logic                      clear_error_drops;
  logic [6:0]                tap_k;
  logic                      tap_k_valid;
  logic [$clog2(LANES)-1:0]  tap_lane;
  logic [TAP_INDEX_BITS-1:0] tap_index;
  logic [31:0]               register_value;

  // pass schedule

  assign pop_pending = slot_last_q | pop_delay1_q | pop_delay2_q;
  assign access_pending = access_valid & ~access_served_q;
  assign lose_phase = overrun | sample_reset;
  assign drop_word = (phase_q == PHASE_IDLE) & ~pop_pending & head_valid & ~head_mark & ~locked_q;
  assign start_pass = (phase_q == PHASE_IDLE) & ~pop_pending & head_valid & (head_mark | locked_q) & ~access_pending &
                      ~lose_phase;

  // A lost chip phase or a marked odd word ends the pass at once, before
  // slot 47. The sample queue empties itself on a lost phase, and only the
  // even word of a chip cut short by a strobe is popped here.
  assign lose_chip = lose_phase | ~locked_q;
  assign marked_next = next_valid & next_mark;

  // A pass left waiting at slot 47 with a register access pending is
  // withdrawn after 63 cycles and started again after the access, so that a
  // sample stream stopped after an even word can't hold the register port.
  // Its even word stays queued and no chip is lost.
  assign withdraw = ~next_valid & access_pending & (stall_count_q == '1);
  assign abandon = (((phase_q == PHASE_FILTER) | (phase_q == PHASE_STALL)) & (lose_chip | marked_next)) |
                   ((phase_q == PHASE_STALL) & withdraw);
  assign update_end = (slot_tap_q == TAP_INDEX_BITS'(parity_q + 2'd2));

  always_comb begin
    phase_next = phase_q;
    issue_read = 1'b0;
    issue_window = 1'b0;
    issue_update = 1'b0;
    issue_init = 1'b0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_tap = slot_tap_q;
    issue_sample = slot_sample_q;
    unique case (phase_q)
      PHASE_INIT: begin
        issue_init = 1'b1;
        issue_tap = init_count_q[TAP_INDEX_BITS-1:0];
        issue_sample = init_count_q;
        if (init_count_q == 8'hFF) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_IDLE: begin
        if (start_pass) begin
          issue_read = 1'b1;
          issue_first = 1'b1;
          issue_tap = TAP_INDEX_BITS'(LANE_TAPS - 1);
          issue_sample = {chip_count_q[CHIP_BITS-1:0], 1'b1} + FILTER_START;
          phase_next = PHASE_FILTER;
        end
      end
      PHASE_FILTER: begin
        if (abandon) begin
          phase_next = PHASE_IDLE;
        end else if (slot_tap_q == TAP_INDEX_BITS'(2)) begin
          issue_window = 1'b1;
          issue_tap = TAP_INDEX_BITS'(1);
          issue_sample = {pass_chip_q, 1'b0};
          phase_next = PHASE_STALL;
        end else begin
          issue_read = 1'b1;
          issue_tap = slot_tap_q - 1'b1;
          issue_sample = slot_sample_q + 8'(LANES);
        end
      end
      PHASE_STALL: begin
        if (abandon) begin
          phase_next = PHASE_IDLE;
        end else if (next_valid) begin
          issue_window = 1'b1;
          issue_last = 1'b1;
          issue_tap = '0;
          issue_sample = {pass_chip_q, 1'b1};
          phase_next = PHASE_DECIDE;
        end
      end
      PHASE_DECIDE: begin
        if (update_ready && update_take && control_q.ff_adapt) begin
          issue_update = 1'b1;
          issue_tap = TAP_INDEX_BITS'(LANE_TAPS - 2) + TAP_INDEX_BITS'(parity_q);
          issue_sample = {update_chip, 1'b1} + UPDATE_START - 8'(parity_q ? LANES : 0);
          phase_next = PHASE_UPDATE;
        end else if (update_ready) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_UPDATE: begin
        issue_update = 1'b1;
        issue_tap = slot_tap_q - TAP_INDEX_BITS'(2);
        issue_sample = slot_sample_q + UPDATE_STEP;
        if (update_end) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= PHASE_INIT;
      init_count_q <= '0;
      ready_q <= 1'b0;
      slot_read_q <= 1'b0;
      slot_window_q <= 1'b0;
      slot_update_q <= 1'b0;
      slot_init_q <= 1'b0;
      slot_first_q <= 1'b0;
      slot_last_q <= 1'b0;
      slot_tap_q <= '0;
      slot_sample_q <= '0;
      pass_abandon_q <= 1'b0;
      stall_count_q <= '0;
      pass_marked_q <= 1'b0;
      pass_chip_q <= '0;
      parity_q <= 1'b0;
      settle_q <= '0;
      pop_delay1_q <= 1'b0;
      pop_delay2_q <= 1'b0;
      writeback_delay_q <= '0;
      writeback_tap_q <= '0;
      gain_i_q <= '0;
      gain_q_q <= '0;
      locked_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      slot_read_q <= issue_read;
      slot_window_q <= issue_window;
      slot_update_q <= issue_update;
      slot_init_q <= issue_init;
      slot_first_q <= issue_first;
      slot_last_q <= issue_last;
      pass_abandon_q <= abandon;
      if (phase_q != PHASE_STALL) begin
        stall_count_q <= '0;
      end else if (stall_count_q != '1) begin
        stall_count_q <= stall_count_q + 1'b1;
      end

      // load the slot address, which also carries the register access address
      if (perform_access) begin
        slot_tap_q <= tap_index;
      end else begin
        slot_tap_q <= issue_tap;
      end
      slot_sample_q <= issue_sample;

      // count the initialization writes
      if (phase_q == PHASE_INIT) begin
        init_count_q <= init_count_q + 1'b1;
      end
      if ((phase_q == PHASE_INIT) && (phase_next == PHASE_IDLE)) begin
        ready_q <= 1'b1;
      end

      // hold the chip of the pass
      if (start_pass) begin
        pass_chip_q <= chip_count_q[CHIP_BITS-1:0];
        pass_marked_q <= head_mark;
      end

      // A formed chip's words stay in the queue until the lanes have taken
      // their last window operands, two cycles after slot 47.
      pop_delay1_q <= slot_last_q;
      pop_delay2_q <= pop_delay1_q;

      // lose or set the chip phase
      if (overrun || sample_reset) begin
        locked_q <= 1'b0;
      end else if (start_pass && head_mark) begin
        locked_q <= 1'b1;
      end

      // write-back tap address, five cycles behind the update slot
      writeback_delay_q <= {writeback_delay_q[3:0], (phase_q == PHASE_DECIDE) & issue_update};
      if (writeback_delay_q[4]) begin
        writeback_tap_q <= TAP_INDEX_BITS'(LANE_TAPS - 2) + TAP_INDEX_BITS'(parity_q);
      end else begin
        writeback_tap_q <= writeback_tap_q - TAP_INDEX_BITS'(2);
      end

      // hold the update gain through the update slots
      if ((phase_q == PHASE_DECIDE) && issue_update) begin
        gain_i_q <= update_gain_i;
        gain_q_q <= update_gain_q;
      end

      // toggle the update parity and let the tap ports settle
      if ((phase_q == PHASE_UPDATE) && update_end) begin
        parity_q <= ~parity_q;
      end
      if (((phase_q == PHASE_UPDATE) && update_end) || ((phase_q == PHASE_DECIDE) && (phase_next == PHASE_IDLE))) begin
        settle_q <= SETTLE_CYCLES;
      end else if (settle_q != '0) begin
        settle_q <= settle_q - 1'b1;
      end
    end
  end

  assign slot_read = slot_read_q;
  assign slot_window = slot_window_q;
  assign slot_update = slot_update_q;
  assign slot_init = slot_init_q;
  assign slot_first = slot_first_q;
  assign slot_last = slot_last_q;
  assign slot_tap = slot_tap_q;
  assign slot_sample = slot_sample_q;
  assign writeback_tap = writeback_tap_q;
  assign gain_i = gain_i_q;
  assign gain_q = gain_q_q;
  assign core_ready = ready_q;
  assign hold_take = pop_pending;
  assign pop_word = drop_word | (abandon & ~lose_chip & marked_next & head_valid);
  assign pop_chip = pop_delay2_q;
  assign pass_start = slot_first_q;
  assign pass_chip = pass_chip_q;
  assign pass_abandon = pass_abandon_q;
  assign chip_formed = slot_last_q;
  assign control = control_q;

  // slot strobe, PN generator and chip tags

  assign mark_taken = word_taken & strobe_pending_q;

  // Words offered during initialization or a sample reset are lost, so a
  // strobe counts only once a word has been taken since. A word dropped by
  // an overrun takes the pending strobe with it.
  assign strobe_counts = slot_strobe & (word_seen_q | word_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_seen_q <= 1'b0;
      strobe_pending_q <= 1'b0;
      pending_offset_q <= '0;
      pending_modulation_q <= '0;
      marked_offset_q <= '0;
      marked_modulation_q <= '0;
    end else begin
      if (sample_reset) begin
        word_seen_q <= 1'b0;
      end else if (word_taken) begin
        word_seen_q <= 1'b1;
      end
      if (slot_strobe) begin
        pending_offset_q <= slot_pn_offset;
        pending_modulation_q <= slot_modulation;
      end
      if (sample_reset) begin
        strobe_pending_q <= 1'b0;
      end else if (strobe_counts) begin
        strobe_pending_q <= 1'b1;
      end else if (word_taken || word_dropped) begin
        strobe_pending_q <= 1'b0;
      end
      if (mark_taken) begin
        marked_offset_q <= pending_offset_q;
        marked_modulation_q <= pending_modulation_q;
      end
    end
  end

  // The marked chip starts the count to slot position 0, which the chip
  // formed DECISION_DELAY chips later takes. A later marked chip restarts it.
  assign zero_chip = countdown_active_q & (countdown_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown_active_q <= 1'b0;
      countdown_q <= '0;
      start_modulation_q <= '0;
    end else if (lose_phase) begin
      countdown_active_q <= 1'b0;
    end else if (slot_last_q && pass_marked_q) begin
      countdown_active_q <= 1'b1;
      countdown_q <= COUNT_BITS'(DECISION_DELAY - 1);
      start_modulation_q <= marked_modulation_q;
    end else if (slot_last_q && countdown_active_q) begin
      if (countdown_q == '0) begin
        countdown_active_q <= 1'b0;
      end else begin
        countdown_q <= countdown_q - 1'b1;
      end
    end
  end

  // The phase of position 0 is 64 * offset. The marked chip starts a jump
  // from phase 0 that squares the state and steps it by one for each set bit
  // of the offset, most significant bit first, then squares it six times. It
  // ends within 15 cycles, long before the state is loaded at position 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_bits_q <= '0;
      jump_count_q <= '0;
      start_pn_i_q <= 15'd1;
      start_pn_q_q <= 15'd1;
    end else if (slot_last_q && pass_marked_q) begin
      jump_bits_q <= marked_offset_q;
      jump_count_q <= 4'd15;
      start_pn_i_q <= 15'd1;
      start_pn_q_q <= 15'd1;
    end else if (jump_count_q != '0) begin
      jump_bits_q <= {jump_bits_q[7:0], 1'b0};
      jump_count_q <= jump_count_q - 1'b1;
      if (jump_bits_q[8]) begin
        start_pn_i_q <= pn_times_x(pn_square(start_pn_i_q, PN_I_POLY), PN_I_POLY);
        start_pn_q_q <= pn_times_x(pn_square(start_pn_q_q, PN_Q_POLY), PN_Q_POLY);
      end else begin
        start_pn_i_q <= pn_square(start_pn_i_q, PN_I_POLY);
        start_pn_q_q <= pn_square(start_pn_q_q, PN_Q_POLY);
      end
    end
  end

  // select the slot state of the chip being formed
  assign tag_position = zero_chip ? '0 : position_q;
  assign tag_modulation = zero_chip ? start_modulation_q : modulation_q;
  assign tag_pn_i_state = zero_chip ? start_pn_i_q : pn_i_q;
  assign tag_pn_q_state = zero_chip ? start_pn_q_q : pn_q_q;
  assign tag_inserted = ~zero_chip & pn_inserted_q;

  // Chips formed before the first position 0 after a lost phase have no
  // slot, and their state here is never used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= 1'b0;
      position_q <= '0;
      modulation_q <= '0;
      pn_i_q <= 15'd1;
      pn_q_q <= 15'd1;
      pn_inserted_q <= 1'b0;
    end else begin
      if (lose_phase) begin
        slot_valid_q <= 1'b0;
      end else if (slot_last_q && zero_chip) begin
        slot_valid_q <= 1'b1;
      end

      // advance the position and PN phase
      if (slot_last_q) begin
        position_q <= tag_position + 1'b1;
        modulation_q <= tag_modulation;
        // Phase 32767 is the inserted zero, after which the sequences resume
        // at phase 0 as the m-sequences would.
        if ((tag_pn_i_state == PN_I_LAST) && !tag_inserted) begin
          pn_inserted_q <= 1'b1;
          pn_i_q <= tag_pn_i_state;
          pn_q_q <= tag_pn_q_state;
        end else begin
          pn_inserted_q <= 1'b0;
          pn_i_q <= pn_times_x(tag_pn_i_state, PN_I_POLY);
          pn_q_q <= pn_times_x(tag_pn_q_state, PN_Q_POLY);
        end
      end
    end
  end

  // A chip without a slot is a MAC chip with PN (+1, +1).
  always_comb begin
    chip_tag.index = chip_count_q[CHIP_BITS-1:0];
    if (slot_valid_q || zero_chip) begin
      chip_tag.position = tag_position;
      chip_tag.burst = burst_of(tag_position[9:0]);
      chip_tag.modulation = tag_modulation;
      chip_tag.pn_i = ~tag_inserted & ^(tag_pn_i_state & PN_I_OUTPUT);
      chip_tag.pn_q = ~tag_inserted & ^(tag_pn_q_state & PN_Q_OUTPUT);
    end else begin
      chip_tag.position = '0;
      chip_tag.burst = BURST_MAC;
      chip_tag.modulation = MOD_NONE;
      chip_tag.pn_i = 1'b0;
      chip_tag.pn_q = 1'b0;
    end
  end

  assign strobe_pending = strobe_pending_q;

  // register file

  assign tap_k = tap_select_q[6:0];
  assign tap_k_valid = (tap_k < 7'(TAPS));
  assign tap_lane = $clog2(LANES)'(tap_k % 7'(LANES));
  assign tap_index = TAP_INDEX_BITS'(tap_k / 7'(LANES));

  assign access_to_taps = (access_addr == ADDR_TAP_DATA) & tap_k_valid;
  assign access_to_feedback = (access_addr[7:4] == ADDR_FB_TAP[7:4]);
  assign access_allowed = ready_q & (phase_q == PHASE_IDLE) & fb_idle & (~access_to_taps | (settle_q == '0));
  assign perform_access = access_pending & access_allowed & (access_wait_q == '0);
  assign write_registers = perform_access & access_write;
  assign clear_overruns = write_registers & (access_addr == ADDR_OVERRUNS);
  assign clear_error_drops = write_registers & (access_addr == ADDR_ERROR_DROPS);

  always_comb begin
    unique case (access_addr)
      ADDR_ID: register_value = ID_VALUE;
      ADDR_CONTROL: register_value = 32'(control_q);
      ADDR_STATUS: register_value = {18'd0, queue_level, 5'd0, sample_reset, locked_q, 1'b0};
      ADDR_OVERRUNS: register_value = {16'd0, overruns_q};
      ADDR_ERROR_DROPS: register_value = {16'd0, error_drops_q};
      ADDR_CHIP_COUNT: register_value = {16'd0, chip_count_q};
      ADDR_TAP_SELECT: register_value = {24'd0, tap_select_q};
      default: register_value = '0;
    endcase
  end

  // CONTROL resets to a value other than zero, so it stays on the free
  // clock. A gated clock would give it no edge while the reset is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= control_t'(CONTROL_RESET[$bits(control_t)-1:0]);
      tap_select_q <= '0;
    end else begin
      if (write_registers && (access_addr == ADDR_CONTROL)) begin
        control_q <= control_t'(access_wdata[$bits(control_t)-1:0]);
      end
      if (write_registers && (access_addr == ADDR_TAP_SELECT)) begin
        tap_select_q <= access_wdata[7:0];
      end
    end
  end

  // count events, keeping one that meets a clearing write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns_q <= '0;
      error_drops_q <= '0;
      chip_count_q <= '0;
    end else begin
      if (clear_overruns) begin
        overruns_q <= 16'(overrun);
      end else if (overrun && (overruns_q != '1)) begin
        overruns_q <= overruns_q + 1'b1;
      end
      if (clear_error_drops) begin
        error_drops_q <= 16'(drop_pulse);
      end else if (drop_pulse && (error_drops_q != '1)) begin
        error_drops_q <= error_drops_q + 1'b1;
      end
      if (slot_last_q) begin
        chip_count_q <= chip_count_q + 1'b1;
      end
    end
  end

  // Accesses that reach the taps or feedback taps finish a few cycles later.
  // A write answers with the formed-chip count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_served_q <= 1'b0;
      access_wait_q <= '0;
      access_from_taps_q <= 1'b0;
      access_from_feedback_q <= 1'b0;
      access_done_q <= 1'b0;
      access_rdata_q <= '0;
      tap_access_read_q <= '0;
      tap_access_write_q <= '0;
      fb_tap_read_q <= 1'b0;
      fb_tap_write_q <= 1'b0;
    end else begin
      access_done_q <= 1'b0;
      tap_access_read_q <= '0;
      tap_access_write_q <= '0;
      fb_tap_read_q <= 1'b0;
      fb_tap_write_q <= 1'b0;
      if (!access_valid) begin
        access_served_q <= 1'b0;
      end else if (perform_access) begin
        access_served_q <= 1'b1;
      end
      if (perform_access) begin
        access_from_taps_q <= access_to_taps & ~access_write;
        access_from_feedback_q <= access_to_feedback & ~access_write;
        if (access_to_taps) begin
          tap_access_read_q[tap_lane] <= ~access_write;
          tap_access_write_q[tap_lane] <= access_write;
        end
        if (access_to_feedback) begin
          fb_tap_read_q <= ~access_write;
          fb_tap_write_q <= access_write;
        end
        if (access_to_taps && !access_write) begin
          access_wait_q <= 3'd4;
        end else if (access_to_feedback && !access_write) begin
          access_wait_q <= 3'd2;
        end else if (access_to_taps || access_to_feedback) begin
          access_wait_q <= 3'd1;
        end else begin
          access_done_q <= 1'b1;
          access_rdata_q <= access_write ? {16'd0, chip_count_q} : register_value;
        end
      end else if (access_wait_q != '0) begin
        access_wait_q <= access_wait_q - 1'b1;
        if (access_wait_q == 3'd1) begin
          access_done_q <= 1'b1;
          if (access_from_taps_q) begin
            access_rdata_q <= tap_read_data[tap_lane][tap_select_q[7]];
          end else if (access_from_feedback_q) begin
            access_rdata_q <= fb_tap_rdata;
          end else begin
            access_rdata_q <= {16'd0, chip_count_q};
          end
        end
      end
    end
  end

  assign access_done = access_done_q;
  assign access_rdata = access_rdata_q;
  assign tap_access_read = tap_access_read_q;
  assign tap_access_write = tap_access_write_q;
  assign tap_access_antenna = tap_select_q[7];
  assign fb_tap_read = fb_tap_read_q;
  assign fb_tap_write = fb_tap_write_q;
  assign fb_tap_index = access_addr[3:0];
  assign fb_tap_wdata = access_wdata;

  // functions

  function automatic burst_t burst_of(input logic [9:0] place);
    if (place < 10'd400) begin
      burst_of = BURST_DATA;
    end else if (place < 10'd464) begin
      burst_of = BURST_MAC;
    end else if (place < 10'd560) begin
      burst_of = BURST_PILOT;
    end else if (place < 10'd624) begin
      burst_of = BURST_MAC;
    end else begin
      burst_of = BURST_DATA;
    end
  endfunction

  // state x^a of the PN sequence, stepped to x^(a+1)
  function automatic logic [14:0] pn_times_x(input logic [14:0] state, input logic [14:0] poly);
    if (state[14]) begin
      pn_times_x = {state[13:0], 1'b0} ^ poly;
    end else begin
      pn_times_x = {state[13:0], 1'b0};
    end
  endfunction

  // state x^a squared to x^(2a), a linear map over GF(2)
  function automatic logic [14:0] pn_square(input logic [14:0] state, input logic [14:0] poly);
    logic [14:0] power;
    logic [14:0] result;
    power = 15'd1;
    result = '0;
    for (int e = 0; e < 29; e++) begin
      if ((e % 2 == 0) && state[e / 2]) begin
        result = result ^ power;
      end
      power = pn_times_x(power, poly);
    end
    pn_square = result;
  endfunction

  // Output bit of x^i for i = 0 to 14, from the recursion run from the
  // 15 outputs before phase 0 (a 1 and then 14 zeros).
  function automatic logic [14:0] pn_output_mask(input logic [14:0] poly);
    logic [29:0] bits;
    logic        feedback;
    bits = 30'd1;
    for (int t = 15; t < 30; t++) begin
      feedback = 1'b0;
      for (int d = 1; d <= 15; d++) begin
        feedback = feedback ^ (poly[15 - d] & bits[t - d]);
      end
      bits[t] = feedback;
    end
    pn_output_mask = bits[29:15];
  endfunction

endmodule
