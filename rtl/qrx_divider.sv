module qrx_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [79:0] numerator,
  input  logic        negative,
  input  logic [63:0] divisor,
  input  logic        test,
  input  logic        finish,
  output logic [15:0] weight,
  output logic        saturated
);

  logic [79:0] remainder;
  logic [14:0] quotient;
  logic        held_negative;
  logic [80:0] difference;
  logic        fits;
  logic [15:0] magnitude;

  // restoring division against the divisor aligned to quotient bit 15, one
  // bit every cycle; the bits between finish and load are never used
  assign difference = {1'b0, remainder} - {2'b00, divisor, 15'd0};
  assign fits = !difference[80];

  always_ff @(posedge clk) begin
    if (load)
      remainder <= numerator;
    else
      remainder <= fits ? {difference[78:0], 1'b0} : {remainder[78:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    quotient <= {quotient[13:0], fits};
  end

  // a quotient of 2^15 or more shows in the first test
  always_ff @(posedge clk) begin
    if (load)
      held_negative <= negative;
    if (test)
      saturated <= fits;
  end

  assign magnitude = saturated ? 16'd32767 : {1'b0, quotient};

  always_ff @(posedge clk) begin
    if (finish)
      weight <= held_negative ? -magnitude : magnitude;
  end

endmodule
