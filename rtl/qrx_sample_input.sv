module qrx_sample_input (
  input  logic        clk_smp,
  input  logic [11:0] sample0,
  input  logic [11:0] sample1,
  output logic [11:0] sample0_out,
  output logic [11:0] sample1_out
);

  logic [11:0] sample0_pin;
  logic [11:0] sample1_pin;

  // west pin registers
  always_ff @(posedge clk_smp) begin
    sample0_pin <= sample0;
    sample1_pin <= sample1;
  end

  // fan-out stage to the tone bands
  always_ff @(posedge clk_smp) begin
    sample0_out <= sample0_pin;
    sample1_out <= sample1_pin;
  end

endmodule
