// Register port handshake and crossing

module register_port (
  // register domain
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // core domain
  input  logic clk,
  input  logic rst_n,
  input  logic core_ready,
  output logic access_valid,
  output logic access_write,
  output logic [7:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    REG_SETTLE_LOW,
    REG_SETTLE_HIGH,
    REG_IDLE,
    REG_REQUEST,
    REG_ACK
  } reg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  // register domain
  reg_state_t reg_state;
  logic reg_alive;
  logic request_level;
  logic hold_write;
  logic [7:0] hold_addr;
  logic [31:0] hold_wdata;
  logic ready_seen;
  logic ack_seen;
  logic echo_seen;

  // core domain
  core_state_t core_state;
  logic request_seen;
  logic reg_alive_seen;
  logic acknowledge;
  logic abandoned;
  logic [31:0] hold_rdata;

  // core ready into reg_clk, cleared only by the core reset
  synchronizer #(.WIDTH(1), .CLEAR_LAST(1'b0)) u_ready_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .first_rst_n(rst_n),
    .d(core_ready),
    .q(ready_seen)
  );

  // Acknowledge and the core's view of this domain's reset. The last stage
  // keeps its value through a reset of this domain, which then waits for
  // the view to fall and rise again.
  synchronizer #(.WIDTH(2), .CLEAR_LAST(1'b0)) u_reply_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .first_rst_n(rst_n),
    .d({acknowledge, reg_alive_seen}),
    .q({ack_seen, echo_seen})
  );

  // request and reset state into the core
  synchronizer #(.WIDTH(2)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .first_rst_n(rst_n),
    .d({request_level, reg_alive}),
    .q({request_seen, reg_alive_seen})
  );

  // After its own reset the domain waits until the core's view of it has fallen and risen
  // again, so an acknowledge from before the reset is never taken for a new request.
  always_ff @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n) begin
      reg_state <= REG_SETTLE_LOW;
      reg_alive <= 1'b0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_alive <= 1'b1;
      case (reg_state)
        REG_SETTLE_LOW: begin
          if (!echo_seen)
            reg_state <= REG_SETTLE_HIGH;
        end

        REG_SETTLE_HIGH: begin
          if (echo_seen)
            reg_state <= REG_IDLE;
        end

        REG_IDLE: begin
          if (reg_req && ready_seen && !ack_seen) begin
            request_level <= 1'b1;
            reg_state <= REG_REQUEST;
          end
        end

        REG_REQUEST: begin
          if (ack_seen) begin
            request_level <= 1'b0;
            reg_rdata <= hold_rdata;
            reg_ack <= 1'b1;
            reg_state <= REG_ACK;
          end
        end

        default: begin
          if (!reg_req && !ack_seen) begin
            reg_ack <= 1'b0;
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end

  // Request fields have no reset, so a reset of this domain never changes them while the core samples.
  always_ff @(posedge reg_clk)
    if (reg_state == REG_IDLE && reg_req && ready_seen && !ack_seen) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end

  // An access handed to the core always completes, and a reset of the register domain only
  // suppresses its acknowledge.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen && reg_alive_seen && core_ready) begin
            access_valid <= 1'b1;
            access_write <= hold_write;
            access_addr <= hold_addr;
            access_wdata <= hold_wdata;
            abandoned <= 1'b0;
            core_state <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          if (!reg_alive_seen)
            abandoned <= 1'b1;
          if (access_done) begin
            access_valid <= 1'b0;
            if (abandoned || !reg_alive_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end

        default: begin
          if (!request_seen || !reg_alive_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end

  // read data held for the register domain
  always_ff @(posedge clk)
    if (core_state == CORE_ACCESS && access_done)
      hold_rdata <= access_rdata;

endmodule
