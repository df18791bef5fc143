module qrx_mixer (
  input  logic               clk_smp,
  input  logic signed [11:0] sample,
  input  logic signed [11:0] carrier,
  output logic signed [23:0] product
);

  logic signed [17:0] low_part;
  logic signed [17:0] high_part;

  // partial products on the two halves of the carrier
  always_ff @(posedge clk_smp) begin
    low_part  <= sample * $signed({1'b0, carrier[5:0]});
    high_part <= sample * $signed(carrier[11:6]);
  end

  // recombine
  always_ff @(posedge clk_smp) begin
    product <= (24'(high_part) <<< 6) + 24'(low_part);
  end

endmodule
