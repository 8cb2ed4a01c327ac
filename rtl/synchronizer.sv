// Two-flop synchronizer

module synchronizer #(
  parameter int WIDTH = 1,
  parameter bit CLEAR_LAST = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             first_rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // The source domain's reset may clear the first stage at once. The last
  // stage only follows it on this domain's clock edge, so the logic behind
  // it never sees a foreign reset change it between edges.
  always_ff @(posedge clk or negedge first_rst_n) begin
    if (!first_rst_n) begin
      stage1_q <= '0;
    end else begin
      stage1_q <= d;
    end
  end

  // last stage, with or without this domain's reset
  if (CLEAR_LAST) begin : g_cleared
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage2_q <= '0;
      end else begin
        stage2_q <= stage1_q;
      end
    end
  end else begin : g_kept
    always_ff @(posedge clk) begin
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
