module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  always_latch begin
    if (!CLK)
      enable_held = ENA || SE;
  end

  assign GCLK = CLK && enable_held;

endmodule
