// Synchronized view of another domain's reset

module reset_view (
  input  logic clk,
  input  logic rst_n,
  input  logic foreign_rst_n,
  output logic view_n
);

  logic       stage1_q;
  logic [2:0] seen_q;

  always_ff @(posedge clk or negedge foreign_rst_n) begin
    if (!foreign_rst_n) begin
      stage1_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
    end
  end

  // Hold the view for three cycles however short the foreign reset, so that
  // the flags which that reset clears reach this domain while it lasts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q <= '0;
    end else begin
      seen_q <= {seen_q[1:0], stage1_q};
    end
  end

  assign view_n = &seen_q;

endmodule
