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

  logic       root;
  logic [1:0] phase;
  logic       half_enable;
  logic       qtr_enable;
  logic [3:0] release_count;
  logic       core_rst;

  // common root of the three synchronous clocks
  qrx_clock_mux u_mux_smp (
    .clk       (clk_smp),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (root)
  );

  // In shift mode the hclk mux takes scan_clk from the common root, so that the shift
  // clocks of all four trees share the port, the trunk and the root mux.
  qrx_clock_mux u_mux_hclk (
    .clk       (hclk),
    .scan_clk  (root),
    .scan_mode (scan_mode),
    .clk_out   (root_hclk)
  );

  // enables of the divided clocks
  // A two-bit phase count on the ungated root. clk_half passes the edges at which the count
  // leaves an even value and clk_qtr those at which it leaves zero, so each clk_qtr edge is a
  // clk_half edge and each clk_half edge a clk_smp edge. The count and both enables are held
  // at zero in core reset, and the first edge after its release passes all three clocks.
  always_ff @(posedge root) begin
    if (core_rst)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  assign half_enable = !core_rst && !phase[0];
  assign qtr_enable = !core_rst && phase == 2'd0;

  // three gates of one cell, side by side in the layout
  // The clk_smp gate's enable is tied high. Driven low in shift mode, as the inverse of
  // scan_mode, it made the timer pass no scan_clk edge through the gate, and sign-off left
  // every clk_smp register untimed in shift mode. In shift mode scan_mode opens the divided
  // gates, and scan_clk reaches every tree through the three gates.
  qrx_clock_gate u_gate_smp (
    .clk         (root),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .gated_clk   (root_smp)
  );

  qrx_clock_gate u_gate_half (
    .clk         (root),
    .enable      (half_enable),
    .test_enable (scan_mode),
    .gated_clk   (root_half)
  );

  qrx_clock_gate u_gate_qtr (
    .clk         (root),
    .enable      (qtr_enable),
    .test_enable (scan_mode),
    .gated_clk   (root_qtr)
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
  // The divided domains take their reset from clk_smp registers, so it is known from the
  // first clk_smp edge of a reset. The divided clocks stop low in core reset and restart
  // together at the first edge after its release, and half_rst and qtr_rst fall after an
  // edge that neither divided clock passes, after three clk_half and two clk_qtr edges in
  // reset. clk_smp leaves reset last.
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

  // every clk_qtr edge is a clk_half edge
  a_enables_aligned : assert property (
    @(posedge root) disable iff (scan_mode)
    qtr_enable |-> half_enable
  );

endmodule
