module qrx_kernel_mem (
  input  logic        scan_en,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write_request,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_memory_clk;
  logic write_memory_clk;

  // Each port is clocked only in its access cycles, as the statistics memories are. The write
  // gate opens for every pending write, held or not, because the hold compares with a clk_smp
  // read address that changes at the clk_qtr edge itself.
  qrx_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_memory_clk)
  );

  qrx_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (write_memory_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_memory_clk),
    .wclk      (write_memory_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
