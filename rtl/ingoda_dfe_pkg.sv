// Ingoda-DFE package

package ingoda_dfe_pkg;

  // lane count and tap split
  parameter int LANES = 2;
  parameter int TAPS = 96;
  parameter int LANE_TAPS = TAPS / LANES;
  parameter int WINDOW = 2 * LANES;

  // chip indices and queues
  parameter int CHIP_BITS = 7;
  parameter int SLOT_CHIPS = 2048;
  parameter int MAX_AGE = 24;
  parameter int QUEUE_DEPTH = 32;
  parameter int FB_TAPS = 16;
  parameter int FB_LAG = 20;
  parameter int DECISION_DEPTH = 64;
  parameter int DECISION_DELAY = 24;

  // widths
  parameter int SAMPLE_BITS = 8;
  parameter int TAP_BITS = 16;
  parameter int ACC_BITS = 26;
  parameter int CHIP_OUT_BITS = 10;
  parameter int ERROR_BITS = 11;
  parameter int GAIN_BITS = 16;
  parameter int POWER_BITS = 23;

  // burst types
  typedef enum logic [1:0] {
    BURST_DATA = 2'd0,
    BURST_MAC = 2'd1,
    BURST_PILOT = 2'd2
  } burst_t;

  // modulation codes
  parameter logic [1:0] MOD_QPSK = 2'd0;
  parameter logic [1:0] MOD_8PSK = 2'd1;
  parameter logic [1:0] MOD_16QAM = 2'd2;
  parameter logic [1:0] MOD_NONE = 2'd3;

  // per-chip tags, fixed when the chip is formed
  typedef struct packed {
    logic [CHIP_BITS-1:0] index;
    logic [10:0] position;
    burst_t burst;
    logic [1:0] modulation;
    logic pn_i;
    logic pn_q;
  } chip_tag_t;

  // register addresses
  parameter logic [7:0] ADDR_ID = 8'h00;
  parameter logic [7:0] ADDR_CONTROL = 8'h01;
  parameter logic [7:0] ADDR_STATUS = 8'h02;
  parameter logic [7:0] ADDR_OVERRUNS = 8'h03;
  parameter logic [7:0] ADDR_ERROR_DROPS = 8'h04;
  parameter logic [7:0] ADDR_CHIP_COUNT = 8'h05;
  parameter logic [7:0] ADDR_TAP_SELECT = 8'h10;
  parameter logic [7:0] ADDR_TAP_DATA = 8'h11;
  parameter logic [7:0] ADDR_FB_TAP = 8'h20;
  parameter logic [31:0] ID_VALUE = 32'h4944_4645;
  parameter logic [31:0] CONTROL_RESET = 32'h0000_0723;

  // control register fields
  typedef struct packed {
    logic fb_enable;
    logic fb_adapt;
    logic ff_adapt;
    logic [3:0] fb_shift;
    logic [3:0] mu_shift;
  } control_t;

endpackage
