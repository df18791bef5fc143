module qrx_boxcar (
  input  logic               clk_smp,
  input  logic               smp_rst,
  input  logic               scan_en,
  input  logic               first,
  input  logic               last,
  input  logic signed [23:0] cos_product0,
  input  logic signed [23:0] sin_product0,
  input  logic signed [23:0] cos_product1,
  input  logic signed [23:0] sin_product1,
  output logic signed [15:0] bin_i,
  output logic signed [15:0] bin_q
);

  // round at bit 10 and saturate to a symmetric +-32767
  function automatic logic signed [15:0] round_bin(input logic signed [27:0] sum);
    logic signed [16:0] shifted;
    shifted = 17'((sum + 28'sd1024) >>> 11);
    if (shifted > 17'sd32767) begin
      round_bin = 16'sd32767;
    end else if (shifted < -17'sd32767) begin
      round_bin = -16'sd32767;
    end else begin
      round_bin = 16'(shifted);
    end
  endfunction

  logic first_local;
  logic last_local;

  // strobes from window control
  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      first_local <= 1'b0;
      last_local  <= 1'b0;
    end else begin
      first_local <= first;
      last_local  <= last;
    end
  end

  logic signed [24:0] pair_i;
  logic signed [24:0] pair_q;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;

  // sum of the two samples of a pair
  always_ff @(posedge clk_smp) begin
    pair_i <= 25'(cos_product0) + 25'(cos_product1);
    pair_q <= 25'(sin_product0) + 25'(sin_product1);
  end

  // running sum over the bin
  always_ff @(posedge clk_smp) begin
    sum_i <= (first_local ? 28'sd0 : sum_i) + 28'(pair_i);
    sum_q <= (first_local ? 28'sd0 : sum_q) + 28'(pair_q);
  end

  logic round_clk;

  qrx_clock_gate u_round_gate (
    .clk         (clk_smp),
    .enable      (last_local | smp_rst),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // round and saturate
  always_ff @(posedge round_clk) begin
    bin_i <= round_bin(sum_i);
    bin_q <= round_bin(sum_q);
  end

endmodule
