module qrx_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst
);

  logic first_qn;
  logic second_qn;

  // the kit cell has only an inverted output: the first stage presets QN
  // high in reset and the second clears it low, so no inverter sits
  // between the stages
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (raw_rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (raw_rst_n),
    .QN     (second_qn)
  );

  // retiming
  always_ff @(posedge clk) begin
    rst <= !second_qn;
  end

endmodule
