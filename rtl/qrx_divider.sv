module qrx_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [79:0] numerator,
  input  logic        negative,
  input  logic [63:0] divisor,
  input  logic        test,
  input  logic        step,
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

  // restoring division against the divisor aligned to quotient bit 15
  assign difference = {1'b0, remainder} - {2'b00, divisor, 15'd0};
  assign fits = !difference[80];

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= numerator;
      held_negative <= negative;
    end else if (test || step) begin
      remainder <= fits ? {difference[78:0], 1'b0} : {remainder[78:0], 1'b0};
    end
  end

  // a quotient of 2^15 or more shows in the first test
  always_ff @(posedge clk) begin
    if (test)
      saturated <= fits;
    if (step)
      quotient <= {quotient[13:0], fits};
  end

  assign magnitude = saturated ? 16'd32767 : {1'b0, quotient};

  always_ff @(posedge clk) begin
    if (finish)
      weight <= held_negative ? -magnitude : magnitude;
  end

endmodule
