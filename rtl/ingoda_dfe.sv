// Ingoda-DFE decision-feedback equalizer

module ingoda_dfe
  import ingoda_dfe_pkg::*;
(
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        slot_strobe,
  input  logic [8:0]  slot_pn_offset,
  input  logic [1:0]  slot_modulation,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        chip_valid,
  output logic [9:0]  chip_i,
  output logic [9:0]  chip_q,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAP_INDEX_BITS = $clog2(LANE_TAPS);

  // resets
  logic core_reset_n;
  logic sample_reset_n;
  logic sample_view_n;
  logic reg_reset_n;

  // sample queue
  logic                   word_taken;
  logic                   word_dropped;
  logic                   overrun;
  logic                   sample_reset;
  logic                   head_valid;
  logic                   head_mark;
  logic                   next_valid;
  logic                   next_mark;
  logic                   strobe_pending;
  logic                   hold_take;
  logic                   pop_word;
  logic                   pop_chip;
  logic                   core_ready;
  logic [WINDOW-1:0][31:0] window;

  // slots
  logic                              slot_read;
  logic                              slot_window;
  logic                              slot_update;
  logic                              slot_init;
  logic                              slot_first;
  logic                              slot_last;
  logic [TAP_INDEX_BITS-1:0]         slot_tap;
  logic [7:0]                        slot_sample;
  logic [TAP_INDEX_BITS-1:0]         writeback_tap;
  logic signed [GAIN_BITS-1:0]       gain_i;
  logic signed [GAIN_BITS-1:0]       gain_q;
  logic [LANES-1:0]                  tap_access_read;
  logic [LANES-1:0]                  tap_access_write;
  logic                              tap_access_antenna;
  logic [LANES-1:0][1:0][31:0]       tap_read_data;

  // lane results
  logic [LANES-1:0][ACC_BITS-1:0]    lane_acc_i;
  logic [LANES-1:0][ACC_BITS-1:0]    lane_acc_q;
  logic [LANES-1:0]                  lane_acc_valid;
  logic [LANES-1:0][POWER_BITS-1:0]  lane_power;
  logic [LANES-1:0]                  lane_power_valid;

  // pass control
  logic                              pass_start;
  logic [CHIP_BITS-1:0]              pass_chip;
  logic                              pass_abandon;
  logic                              chip_formed;
  chip_tag_t                         chip_tag;
  control_t                          control;

  // update decision
  logic                              update_ready;
  logic                              update_take;
  logic [CHIP_BITS-1:0]              update_chip;
  logic signed [GAIN_BITS-1:0]       update_gain_i;
  logic signed [GAIN_BITS-1:0]       update_gain_q;
  logic signed [ERROR_BITS-1:0]      update_error_i;
  logic signed [ERROR_BITS-1:0]      update_error_q;
  logic                              drop_pulse;
  logic [5:0]                        queue_level;

  // equalized chips inside the core
  logic                              chip_out_valid;
  logic signed [CHIP_OUT_BITS-1:0]   chip_out_i;
  logic signed [CHIP_OUT_BITS-1:0]   chip_out_q;
  chip_tag_t                         chip_out_tag;

  // decisions and data errors
  logic                              dec_write;
  logic [5:0]                        dec_index;
  logic signed [CHIP_OUT_BITS-1:0]   dec_i;
  logic signed [CHIP_OUT_BITS-1:0]   dec_q;
  logic                              dec_ready;
  logic                              err_valid;
  logic [CHIP_BITS-1:0]              err_chip;
  logic [CHIP_BITS-1:0]              err_eligible;
  logic signed [ERROR_BITS-1:0]      err_i;
  logic signed [ERROR_BITS-1:0]      err_q;
  logic                              err_ready;
  logic                              symbol_pending;
  logic [CHIP_BITS-1:0]              symbol_last_chip;

  // feedback tap access
  logic                              fb_tap_write;
  logic                              fb_tap_read;
  logic [3:0]                        fb_tap_index;
  logic [31:0]                       fb_tap_wdata;
  logic [31:0]                       fb_tap_rdata;
  logic                              fb_idle;

  // register access
  logic                              access_valid;
  logic                              access_write;
  logic [7:0]                        access_addr;
  logic [31:0]                       access_wdata;
  logic                              access_done;
  logic [31:0]                       access_rdata;

  // synchronize the resets
  reset_synchronizer u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  reset_synchronizer u_sample_reset (
    .clk      (sample_clk),
    .rst_n_in (sample_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(sample_reset_n)
  );

  // core's view of the sample reset
  reset_view u_sample_view (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .foreign_rst_n(sample_rst_n),
    .view_n       (sample_view_n)
  );

  reset_synchronizer u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(reg_reset_n)
  );

  sample_input u_sample_input (
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_reset_n),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .sample_view_n (sample_view_n),
    .core_ready    (core_ready),
    .strobe_pending(strobe_pending),
    .hold_take     (hold_take),
    .pop_word      (pop_word),
    .pop_chip      (pop_chip),
    .word_taken    (word_taken),
    .word_dropped  (word_dropped),
    .overrun       (overrun),
    .sample_reset  (sample_reset),
    .head_valid    (head_valid),
    .head_mark     (head_mark),
    .next_valid    (next_valid),
    .next_mark     (next_mark),
    .window        (window)
  );

  slot_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .slot_strobe       (slot_strobe),
    .slot_pn_offset    (slot_pn_offset),
    .slot_modulation   (slot_modulation),
    .word_taken        (word_taken),
    .word_dropped      (word_dropped),
    .overrun           (overrun),
    .sample_reset      (sample_reset),
    .head_valid        (head_valid),
    .head_mark         (head_mark),
    .next_valid        (next_valid),
    .next_mark         (next_mark),
    .strobe_pending    (strobe_pending),
    .hold_take         (hold_take),
    .pop_word          (pop_word),
    .pop_chip          (pop_chip),
    .core_ready        (core_ready),
    .slot_read         (slot_read),
    .slot_window       (slot_window),
    .slot_update       (slot_update),
    .slot_init         (slot_init),
    .slot_first        (slot_first),
    .slot_last         (slot_last),
    .slot_tap          (slot_tap),
    .slot_sample       (slot_sample),
    .writeback_tap     (writeback_tap),
    .gain_i            (gain_i),
    .gain_q            (gain_q),
    .tap_access_read   (tap_access_read),
    .tap_access_write  (tap_access_write),
    .tap_access_antenna(tap_access_antenna),
    .tap_read_data     (tap_read_data),
    .pass_start        (pass_start),
    .pass_chip         (pass_chip),
    .pass_abandon      (pass_abandon),
    .chip_formed       (chip_formed),
    .chip_tag          (chip_tag),
    .control           (control),
    .update_ready      (update_ready),
    .update_take       (update_take),
    .update_chip       (update_chip),
    .update_gain_i     (update_gain_i),
    .update_gain_q     (update_gain_q),
    .drop_pulse        (drop_pulse),
    .queue_level       (queue_level),
    .fb_tap_write      (fb_tap_write),
    .fb_tap_read       (fb_tap_read),
    .fb_tap_index      (fb_tap_index),
    .fb_tap_wdata      (fb_tap_wdata),
    .fb_tap_rdata      (fb_tap_rdata),
    .fb_idle           (fb_idle),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane #(
      .LANE(lane)
    ) u_lane (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .slot_read     (slot_read),
      .slot_window   (slot_window),
      .slot_update   (slot_update),
      .slot_init     (slot_init),
      .slot_first    (slot_first),
      .slot_last     (slot_last),
      .slot_tap      (slot_tap),
      .slot_sample   (slot_sample),
      .writeback_tap (writeback_tap),
      .access_read   (tap_access_read[lane]),
      .access_write  (tap_access_write[lane]),
      .access_antenna(tap_access_antenna),
      .access_data   (access_wdata),
      .window        (window),
      .gain_i        (gain_i),
      .gain_q        (gain_q),
      .acc_i         (lane_acc_i[lane]),
      .acc_q         (lane_acc_q[lane]),
      .acc_valid     (lane_acc_valid[lane]),
      .power         (lane_power[lane]),
      .power_valid   (lane_power_valid[lane]),
      .tap_read_data (tap_read_data[lane])
    );
  end

  nlms_unit u_nlms (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .control         (control),
    .pass_start      (pass_start),
    .pass_chip       (pass_chip),
    .pass_abandon    (pass_abandon),
    .chip_formed     (chip_formed),
    .lane_power      (lane_power),
    .lane_power_valid(lane_power_valid),
    .chip_out_valid  (chip_out_valid),
    .chip_out_i      (chip_out_i),
    .chip_out_q      (chip_out_q),
    .chip_out_tag    (chip_out_tag),
    .err_valid       (err_valid),
    .err_chip        (err_chip),
    .err_eligible    (err_eligible),
    .err_i           (err_i),
    .err_q           (err_q),
    .err_ready       (err_ready),
    .symbol_pending  (symbol_pending),
    .symbol_last_chip(symbol_last_chip),
    .update_ready    (update_ready),
    .update_take     (update_take),
    .update_chip     (update_chip),
    .update_gain_i   (update_gain_i),
    .update_gain_q   (update_gain_q),
    .update_error_i  (update_error_i),
    .update_error_q  (update_error_q),
    .drop_pulse      (drop_pulse),
    .queue_level     (queue_level)
  );

  feedback_filter u_feedback (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .control       (control),
    .pass_start    (pass_start),
    .pass_chip     (pass_chip),
    .pass_abandon  (pass_abandon),
    .chip_formed   (chip_formed),
    .chip_tag      (chip_tag),
    .lane_acc_i    (lane_acc_i),
    .lane_acc_q    (lane_acc_q),
    .lane_acc_valid(lane_acc_valid),
    .update_ready  (update_ready),
    .update_take   (update_take),
    .update_chip   (update_chip),
    .update_error_i(update_error_i),
    .update_error_q(update_error_q),
    .dec_write     (dec_write),
    .dec_index     (dec_index),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .dec_ready     (dec_ready),
    .fb_tap_write  (fb_tap_write),
    .fb_tap_read   (fb_tap_read),
    .fb_tap_index  (fb_tap_index),
    .fb_tap_wdata  (fb_tap_wdata),
    .fb_tap_rdata  (fb_tap_rdata),
    .fb_idle       (fb_idle),
    .chip_valid    (chip_valid),
    .chip_i        (chip_i),
    .chip_q        (chip_q),
    .chip_out_valid(chip_out_valid),
    .chip_out_i    (chip_out_i),
    .chip_out_q    (chip_out_q),
    .chip_out_tag  (chip_out_tag)
  );

  despread_slice u_despread (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .chip_out_valid  (chip_out_valid),
    .chip_out_i      (chip_out_i),
    .chip_out_q      (chip_out_q),
    .chip_out_tag    (chip_out_tag),
    .dec_write       (dec_write),
    .dec_index       (dec_index),
    .dec_i           (dec_i),
    .dec_q           (dec_q),
    .dec_ready       (dec_ready),
    .err_valid       (err_valid),
    .err_chip        (err_chip),
    .err_eligible    (err_eligible),
    .err_i           (err_i),
    .err_q           (err_q),
    .err_ready       (err_ready),
    .symbol_pending  (symbol_pending),
    .symbol_last_chip(symbol_last_chip)
  );

  register_port u_register_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_reset_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .core_ready  (core_ready),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_done (access_done),
    .access_rdata(access_rdata)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
