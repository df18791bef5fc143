module qrx_mixer (
  input  logic               clk_smp,
  input  logic signed [11:0] sample,
  input  logic signed [11:0] carrier,
  output logic signed [23:0] product
);

  logic signed [15:0] part0;
  logic signed [15:0] part1;
  logic signed [15:0] part2;

  // partial products on the carrier nibbles
  always_ff @(posedge clk_smp) begin
    part0 <= sample * $signed({1'b0, carrier[3:0]});
    part1 <= sample * $signed({1'b0, carrier[7:4]});
    part2 <= sample * $signed(carrier[11:8]);
  end

  // recombine
  always_ff @(posedge clk_smp) begin
    product <= (24'(part2) <<< 8) + (24'(part1) <<< 4) + 24'(part0);
  end

endmodule
