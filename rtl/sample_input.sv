// Sample input and crossing

module sample_input
  import ingoda_dfe_pkg::*;
(
  // sample domain
  input  logic                   sample_clk,
  input  logic                   sample_rst_n,
  input  logic                   sample_valid,
  input  logic [31:0]            sample_data,

  // core domain
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sample_view_n,
  input  logic                   core_ready,
  input  logic                   strobe_pending,
  input  logic                   hold_take,
  input  logic                   pop_word,
  input  logic                   pop_chip,
  output logic                   word_taken,
  output logic                   word_dropped,
  output logic                   overrun,
  output logic                   sample_reset,
  output logic                   head_valid,
  output logic                   head_mark,
  output logic                   next_valid,
  output logic                   next_mark,
  output logic [WINDOW-1:0][31:0] window
);

  // sample domain
  logic        ready_sample;
  logic [31:0] held_word_q;
  logic        change_q;

  // core domain
  logic        change_sync;
  logic        change_seen_q;
  logic        take;
  logic        flush;
  logic        full;
  logic        overrun_q;
  logic [31:0] entry_data_q [2];
  logic [1:0]  entry_mark_q;
  logic [1:0]  entry_valid_q;
  logic [31:0] history_q [2:WINDOW-1];

  // Core ready into the sample domain. Only the core reset clears it, so a
  // sample reset does not delay the first capture after its release.
  synchronizer #(.CLEAR_LAST(1'b0)) u_ready_sync (
    .clk        (sample_clk),
    .rst_n      (1'b1),
    .first_rst_n(rst_n),
    .d          (core_ready),
    .q          (ready_sample)
  );

  // capture the word and toggle the change flag
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      held_word_q <= '0;
      change_q <= 1'b0;
    end else if (sample_valid && ready_sample) begin
      held_word_q <= sample_data;
      change_q <= ~change_q;
    end
  end

  // change flag into the core
  synchronizer u_change_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .first_rst_n(rst_n),
    .d          (change_q),
    .q          (change_sync)
  );

  // Follow the flag without taking a word while the core is not ready or
  // sees the sample domain in reset. The reset clears the flag, and that
  // change arrives while the view lasts, so it is never taken for a word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_seen_q <= 1'b0;
    end else if (!core_ready || flush || take) begin
      change_seen_q <= change_sync;
    end
  end

  assign flush = ~sample_view_n;
  assign take = core_ready & ~flush & ~hold_take & (change_sync != change_seen_q);
  assign full = entry_valid_q[0] & entry_valid_q[1] & ~pop_word;
  assign word_taken = take & ~full;
  assign word_dropped = take & full;

  // Two-word queue. A word that finds it full is an overrun, and the queue
  // is emptied with it because the chip phase is lost.
  // The sequencer holds takes off while a formed chip's words are popped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_mark_q <= '0;
      overrun_q <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        entry_data_q[e] <= '0;
      end
    end else begin
      overrun_q <= take & full;
      if (flush || pop_chip || (take && full)) begin
        entry_valid_q <= '0;
      end else if (pop_word) begin
        entry_valid_q <= {word_taken & entry_valid_q[1], entry_valid_q[1] | word_taken};
        if (entry_valid_q[1]) begin
          entry_data_q[0] <= entry_data_q[1];
          entry_mark_q[0] <= entry_mark_q[1];
        end
        if (word_taken && entry_valid_q[1]) begin
          entry_data_q[1] <= held_word_q;
          entry_mark_q[1] <= strobe_pending;
        end else if (word_taken) begin
          entry_data_q[0] <= held_word_q;
          entry_mark_q[0] <= strobe_pending;
        end
      end else if (word_taken) begin
        if (entry_valid_q[0]) begin
          entry_valid_q[1] <= 1'b1;
          entry_data_q[1] <= held_word_q;
          entry_mark_q[1] <= strobe_pending;
        end else begin
          entry_valid_q[0] <= 1'b1;
          entry_data_q[0] <= held_word_q;
          entry_mark_q[0] <= strobe_pending;
        end
      end
    end
  end

  // shift the formed chip into the older part of the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 2; p < WINDOW; p++) begin
        history_q[p] <= '0;
      end
    end else if (pop_chip) begin
      history_q[2] <= entry_data_q[1];
      history_q[3] <= entry_data_q[0];
      for (int p = 4; p < WINDOW; p++) begin
        history_q[p] <= history_q[p - 2];
      end
    end
  end

  assign window[0] = entry_data_q[1];
  assign window[1] = entry_data_q[0];

  for (genvar p = 2; p < WINDOW; p++) begin : g_window
    assign window[p] = history_q[p];
  end

  assign overrun = overrun_q;
  assign sample_reset = ~sample_view_n;
  assign head_valid = entry_valid_q[0];
  assign head_mark = entry_mark_q[0];
  assign next_valid = entry_valid_q[1];
  assign next_mark = entry_mark_q[1];

endmodule
