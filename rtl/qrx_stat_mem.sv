module qrx_stat_mem (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic memory_clk;

  // The macro's clock pin takes its energy on every edge, so the clock runs only in access
  // cycles. The enable is a register, so it is steady through the low phase that the gate
  // samples. The macro has no reset, and the enable leaves it out.
  qrx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (memory_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
