module top3_tb;

  top_tb #(
    .TONES (3)
  ) u_bench ();

endmodule
