module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        wclk_at_read;
  logic        write_edge;
  logic        collision;

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a write edge is taken to meet this read edge when wclk is high now and
  // was low at the previous read edge, which holds for a write clock that
  // rises only on read clock edges, as clk_qtr does on clk_smp
  assign write_edge = wclk && !wclk_at_read;
  assign collision = write_edge && wen_in && (waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    wclk_at_read <= wclk;
  end

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= collision ? 'x : memory[raddr_in];
  end

endmodule
