// Event counter check

module counters_check
  import ingoda_dfe_pkg::*;
(
  input logic                        clk,
  input logic                        slot_strobe,
  input logic [8:0]                  slot_pn_offset,
  input logic [1:0]                  slot_modulation,
  input logic                        word_taken,
  input logic                        word_dropped,
  input logic                        overrun,
  input logic                        sample_reset,
  input logic                        head_valid,
  input logic                        head_mark,
  input logic                        next_valid,
  input logic                        next_mark,
  input logic [LANES-1:0][1:0][31:0] tap_read_data,
  input logic                        update_ready,
  input logic                        update_take,
  input logic [CHIP_BITS-1:0]        update_chip,
  input logic signed [GAIN_BITS-1:0] update_gain_i,
  input logic signed [GAIN_BITS-1:0] update_gain_q,
  input logic                        drop_pulse,
  input logic [5:0]                  queue_level,
  input logic [31:0]                 fb_tap_rdata,
  input logic                        fb_idle,
  input logic                        access_valid,
  input logic                        access_write,
  input logic [7:0]                  access_addr,
  input logic [31:0]                 access_wdata
);

  logic        rst_n;
  logic        access_done;
  logic [31:0] access_rdata;

  slot_sequencer unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_strobe    (slot_strobe),
    .slot_pn_offset (slot_pn_offset),
    .slot_modulation(slot_modulation),
    .word_taken     (word_taken),
    .word_dropped   (word_dropped),
    .overrun        (overrun),
    .sample_reset   (sample_reset),
    .head_valid     (head_valid),
    .head_mark      (head_mark),
    .next_valid     (next_valid),
    .next_mark      (next_mark),
    .tap_read_data  (tap_read_data),
    .update_ready   (update_ready),
    .update_take    (update_take),
    .update_chip    (update_chip),
    .update_gain_i  (update_gain_i),
    .update_gain_q  (update_gain_q),
    .drop_pulse     (drop_pulse),
    .queue_level    (queue_level),
    .fb_tap_rdata   (fb_tap_rdata),
    .fb_idle        (fb_idle),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // Drive the reset low in the first cycle only, from a register and not by an
  // assumption, so that the solver folds the initialization to constants.
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  assign rst_n = started_q;

  // hold a request until it is done
  logic        request_open_q = 1'b0;
  logic        request_write_q;
  logic [7:0]  request_addr_q;
  logic [31:0] request_wdata_q;

  always_ff @(posedge clk) begin
    request_open_q <= access_valid & ~access_done;
    request_write_q <= access_write;
    request_addr_q <= access_addr;
    request_wdata_q <= access_wdata;
  end

  always_comb begin
    if (request_open_q) begin
      assume (access_valid);
      assume (access_write == request_write_q);
      assume (access_addr == request_addr_q);
      assume (access_wdata == request_wdata_q);
    end
  end

  // The unit performs an access outside the taps in the cycle before it
  // asserts access_done. That cycle loads access_rdata from the register read
  // and clears a count. The request is held until done, so access_addr in the
  // done cycle names the register of the cycle before, whose events belong to
  // the new count.
  logic overruns_access;
  logic error_drops_access;

  assign overruns_access = access_done & (access_addr == ADDR_OVERRUNS);
  assign error_drops_access = access_done & (access_addr == ADDR_ERROR_DROPS);

  // count the events owed to the next read
  // Each owed count holds the events before the previous cycle that no read
  // has returned and no write has discarded, and the event flags hold the
  // previous cycle. Events in the reset cycle are not counted.
  logic        overrun_q = 1'b0;
  logic        drop_q = 1'b0;
  logic [15:0] overruns_owed_q = '0;
  logic [15:0] error_drops_owed_q = '0;
  logic [15:0] overruns_owed_next;
  logic [15:0] error_drops_owed_next;

  always_comb begin
    if (!rst_n) begin
      overruns_owed_next = '0;
    end else if (overruns_access) begin
      overruns_owed_next = 16'(overrun_q);
    end else begin
      overruns_owed_next = add_event(overruns_owed_q, overrun_q);
    end

    if (!rst_n) begin
      error_drops_owed_next = '0;
    end else if (error_drops_access) begin
      error_drops_owed_next = 16'(drop_q);
    end else begin
      error_drops_owed_next = add_event(error_drops_owed_q, drop_q);
    end
  end

  always_ff @(posedge clk) begin
    overrun_q <= rst_n & overrun;
    drop_q <= rst_n & drop_pulse;
    overruns_owed_q <= overruns_owed_next;
    error_drops_owed_q <= error_drops_owed_next;
  end

  // check every read of a count
  always_comb begin
    if (overruns_access && !access_write) begin
      overruns_read : assert (access_rdata == {16'd0, overruns_owed_q});
    end
    if (error_drops_access && !access_write) begin
      error_drops_read : assert (access_rdata == {16'd0, error_drops_owed_q});
    end
  end

  // mark an event that met its clearing access
  logic overruns_kept_q = 1'b0;
  logic error_drops_kept_q = 1'b0;

  always_ff @(posedge clk) begin
    if (overruns_access && !access_write && overrun_q) begin
      overruns_kept_q <= 1'b1;
    end
    if (error_drops_access && !access_write && drop_q) begin
      error_drops_kept_q <= 1'b1;
    end
  end

  // reach an event in the cycle of a clearing read, and its return
  always_comb begin
    overruns_coincident : cover (overruns_access && !access_write && overrun_q);
    error_drops_coincident : cover (error_drops_access && !access_write && drop_q);
    overruns_returned : cover (overruns_access && !access_write && overruns_kept_q && (access_rdata != '0));
    error_drops_returned : cover (error_drops_access && !access_write && error_drops_kept_q && (access_rdata != '0));
    overruns_write_coincident : cover (overruns_access && access_write && overrun_q);
  end

  // Hold the unit's counts to the owed counts and its access state to the open
  // request, for the induction step only. Without them it starts from counts
  // and handshakes that no reset reaches. The reads above stay the property,
  // and these are checked like it.
`ifdef COUNTERS_LEMMAS
  logic waiting;
  logic other_request;

  assign waiting = (unit.access_wait_q != '0);
  assign other_request = request_open_q & (request_addr_q != ADDR_OVERRUNS) & (request_addr_q != ADDR_ERROR_DROPS);

  always_comb begin
    overruns_count : assert (unit.overruns_q == overruns_owed_next);
    error_drops_count : assert (unit.error_drops_q == error_drops_owed_next);
    done_served : assert (!unit.access_done_q || unit.access_served_q);
    wait_served : assert (!waiting || (unit.access_served_q && !unit.access_done_q && other_request));
  end
`endif

  // count one event, saturating
  function automatic logic [15:0] add_event(input logic [15:0] count, input logic event_seen);
    if (event_seen && (count != 16'hFFFF)) begin
      add_event = count + 1'b1;
    end else begin
      add_event = count;
    end
  endfunction

endmodule
