module rla_link_reset (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic link_rst_n
);

  // the link reset of one domain: either reset clears the first stage at once, but only this
  // domain's own reset clears the second, so a reset of the other domain reaches the link flops
  // of this one on the first edge of clk after it falls, and the release takes two edges
  logic both_rst_n;
  logic meta_q;
  logic sync_q;

  assign both_rst_n = own_rst_n & other_rst_n;

  always_ff @(posedge clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      meta_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      sync_q <= 1'b0;
    end else begin
      sync_q <= meta_q;
    end
  end

  // scan controls every reset straight from the pins
  assign link_rst_n = test_mode ? both_rst_n : sync_q;

endmodule
