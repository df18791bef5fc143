module qrx_clock_reset (
  input  logic clk_smp,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic hresetn,
  output logic root_smp,
  output logic root_half,
  output logic root_qtr,
  output logic root_hclk,
  output logic smp_rst,
  output logic half_rst,
  output logic qtr_rst,
  output logic h_rst
);

  logic div_half;
  logic div_qtr;
  logic [3:0] release_count;
  logic core_rst;

  // functional roots
  qrx_clock_mux u_mux_smp (
    .clk       (clk_smp),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (root_smp)
  );

  qrx_clock_mux u_mux_hclk (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (root_hclk)
  );

  // divider
  always_ff @(posedge root_smp) begin
    if (core_rst) begin
      div_half <= 1'b0;
      div_qtr <= 1'b0;
    end else begin
      div_half <= !div_half;
      if (!div_half)
        div_qtr <= !div_qtr;
    end
  end

  qrx_clock_mux u_mux_half (
    .clk       (div_half),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (root_half)
  );

  qrx_clock_mux u_mux_qtr (
    .clk       (div_qtr),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (root_qtr)
  );

  // reset synchronizers
  qrx_reset_sync u_sync_smp (
    .clk       (root_smp),
    .raw_rst_n (rst_n),
    .rst       (core_rst)
  );

  qrx_reset_sync u_sync_hclk (
    .clk       (root_hclk),
    .raw_rst_n (hresetn),
    .rst       (h_rst)
  );

  // reset sequencing
  // The divided domains take their reset from clk_smp registers, so it is
  // known from the first clk_smp edge of a reset, whatever state the divider
  // powered up in. The divider restarts from zero at release, and half_rst
  // and qtr_rst fall at an edge where clk_half falls, after three clk_half
  // and two clk_qtr edges in reset. clk_smp leaves reset last.
  always_ff @(posedge root_smp) begin
    if (core_rst)
      release_count <= 4'd0;
    else if (release_count != 4'd10)
      release_count <= release_count + 4'd1;
  end

  always_ff @(posedge root_smp) begin
    half_rst <= core_rst || release_count < 4'd5;
    qtr_rst <= core_rst || release_count < 4'd5;
    smp_rst <= core_rst || release_count < 4'd10;
  end

  // every clk_qtr rise is a clk_half rise
  a_divider_aligned : assert property (
    @(posedge root_smp) disable iff (scan_mode)
    !div_qtr |=> !div_qtr || $rose(div_half)
  );

endmodule
