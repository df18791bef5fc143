module qrx_sample_input #(
  parameter int TONES = 4
) (
  input  logic                clk_smp,
  input  logic [11:0]         sample0,
  input  logic [11:0]         sample1,
  output logic [12*TONES-1:0] sample0_out,
  output logic [12*TONES-1:0] sample1_out
);

  logic [11:0] sample0_pin;
  logic [11:0] sample1_pin;

  // west pin registers
  always_ff @(posedge clk_smp) begin
    sample0_pin <= sample0;
    sample1_pin <= sample1;
  end

  // one copy a tone band, so each drives only its own four mixers
  always_ff @(posedge clk_smp) begin
    sample0_out <= {TONES{sample0_pin}};
    sample1_out <= {TONES{sample1_pin}};
  end

endmodule
