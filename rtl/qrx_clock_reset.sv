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
  logic div_run;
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
    if (div_run) begin
      div_half <= !div_half;
      if (!div_half)
        div_qtr <= !div_qtr;
    end else begin
      div_half <= 1'b0;
      div_qtr <= 1'b0;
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

  qrx_reset_sync u_sync_half (
    .clk       (root_half),
    .raw_rst_n (rst_n),
    .rst       (half_rst)
  );

  qrx_reset_sync u_sync_qtr (
    .clk       (root_qtr),
    .raw_rst_n (rst_n),
    .rst       (qtr_rst)
  );

  qrx_reset_sync u_sync_hclk (
    .clk       (root_hclk),
    .raw_rst_n (hresetn),
    .rst       (h_rst)
  );

  // reset sequencing
  // The divider keeps running in reset until clk_half and clk_qtr have
  // clocked their reset in, because the retiming flops need an edge.
  // It restarts from zero, so both divided clocks rise on the first edge.
  always_ff @(posedge root_smp) begin
    if (core_rst && half_rst && qtr_rst)
      div_run <= 1'b0;
    else
      div_run <= 1'b1;
  end

  // clk_smp leaves reset after both divided domains
  always_ff @(posedge root_smp) begin
    smp_rst <= core_rst || half_rst || qtr_rst;
  end

  // every clk_qtr rise is a clk_half rise
  a_divider_aligned : assert property (
    @(posedge root_smp) disable iff (scan_mode)
    !div_qtr |=> !div_qtr || $rose(div_half)
  );

endmodule
