module qrx_tone (
  input  logic        clk_smp,
  input  logic        clk_half,
  input  logic        clk_qtr,
  input  logic        smp_rst,
  input  logic        half_rst,
  input  logic        qtr_rst,
  input  logic        scan_en,
  input  logic [11:0] sample0,
  input  logic [11:0] sample1,
  input  logic [31:0] freq,
  input  logic [31:0] phase,
  input  logic [4:0]  scale,
  input  logic [6:0]  win_m1,
  input  logic [4:0]  shots_log2,
  input  logic        live_half,
  input  logic        nco_reload,
  input  logic        box_first,
  input  logic        box_last,
  input  logic        kernel_request,
  input  logic        bin_present,
  input  logic [6:0]  tag_index,
  input  logic        tag_window_first,
  input  logic        tag_window_last,
  input  logic        tag_cal,
  input  logic        tag_state,
  input  logic        tag_first,
  input  logic        tag_last,
  input  logic        tag_half,
  input  logic        tag_valid,
  input  logic        tag_swap,
  input  logic        tag_mask,
  output logic        res_valid,
  output logic        res_state,
  output logic [23:0] res_integral,
  output logic [39:0] threshold,
  output logic        kernel_seq,
  output logic [23:0] kstat
);

  logic signed [11:0] cos0;
  logic signed [11:0] sin0;
  logic signed [11:0] cos1;
  logic signed [11:0] sin1;

  qrx_nco u_nco (
    .clk_smp (clk_smp),
    .smp_rst (smp_rst),
    .scan_en (scan_en),
    .reload  (nco_reload),
    .freq    (freq),
    .phase   (phase),
    .cos0    (cos0),
    .sin0    (sin0),
    .cos1    (cos1),
    .sin1    (sin1)
  );

  logic signed [23:0] cos_product0;
  logic signed [23:0] sin_product0;
  logic signed [23:0] cos_product1;
  logic signed [23:0] sin_product1;

  qrx_mixer u_mix_c0 (.clk_smp(clk_smp), .sample(sample0), .carrier(cos0), .product(cos_product0));
  qrx_mixer u_mix_s0 (.clk_smp(clk_smp), .sample(sample0), .carrier(sin0), .product(sin_product0));
  qrx_mixer u_mix_c1 (.clk_smp(clk_smp), .sample(sample1), .carrier(cos1), .product(cos_product1));
  qrx_mixer u_mix_s1 (.clk_smp(clk_smp), .sample(sample1), .carrier(sin1), .product(sin_product1));

  logic signed [15:0] box_i;
  logic signed [15:0] box_q;

  qrx_boxcar u_boxcar (
    .clk_smp      (clk_smp),
    .smp_rst      (smp_rst),
    .scan_en      (scan_en),
    .first        (box_first),
    .last         (box_last),
    .cos_product0 (cos_product0),
    .sin_product0 (sin_product0),
    .cos_product1 (cos_product1),
    .sin_product1 (sin_product1),
    .bin_i        (box_i),
    .bin_q        (box_q)
  );

  logic               kr_en;
  logic [6:0]         kr_addr;
  logic [63:0]        kr_data;
  logic [39:0]        shadow_threshold;
  logic               bin_toggle;
  logic signed [15:0] bin_i;
  logic signed [15:0] bin_q;
  logic [6:0]         bin_index;
  logic               bin_cal;
  logic               bin_state;
  logic               bin_first;
  logic               bin_last;

  qrx_integrator u_integrator (
    .clk_smp          (clk_smp),
    .smp_rst          (smp_rst),
    .scan_en          (scan_en),
    .kernel_request   (kernel_request),
    .bin_present      (bin_present),
    .tag_index        (tag_index),
    .tag_window_first (tag_window_first),
    .tag_window_last  (tag_window_last),
    .tag_cal          (tag_cal),
    .tag_state        (tag_state),
    .tag_first        (tag_first),
    .tag_last         (tag_last),
    .tag_half         (tag_half),
    .tag_valid        (tag_valid),
    .tag_swap         (tag_swap),
    .tag_mask         (tag_mask),
    .box_i            (box_i),
    .box_q            (box_q),
    .kr_en            (kr_en),
    .kr_addr          (kr_addr),
    .kr_data          (kr_data),
    .shadow_threshold (shadow_threshold),
    .threshold        (threshold),
    .bin_toggle       (bin_toggle),
    .bin_i            (bin_i),
    .bin_q            (bin_q),
    .bin_index        (bin_index),
    .bin_cal          (bin_cal),
    .bin_state        (bin_state),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .res_valid        (res_valid),
    .res_state        (res_state),
    .res_integral     (res_integral)
  );

  logic [3:0] kstat_bits;
  logic [7:0] kstat_saturated;
  logic [7:0] kstat_zero;

  qrx_calib u_calib (
    .clk_smp          (clk_smp),
    .clk_half         (clk_half),
    .clk_qtr          (clk_qtr),
    .scan_en          (scan_en),
    .half_rst         (half_rst),
    .qtr_rst          (qtr_rst),
    .bin_toggle       (bin_toggle),
    .bin_i            (bin_i),
    .bin_q            (bin_q),
    .bin_index        (bin_index),
    .bin_cal          (bin_cal),
    .bin_state        (bin_state),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .cal_k            (shots_log2),
    .cal_win_m1       (win_m1),
    .cal_scale        (scale),
    .live_half        (live_half),
    .kr_en            (kr_en),
    .kr_addr          (kr_addr),
    .kr_data          (kr_data),
    .kernel_seq       (kernel_seq),
    .shadow_threshold (shadow_threshold),
    .kstat_bits       (kstat_bits),
    .kstat_saturated  (kstat_saturated),
    .kstat_zero       (kstat_zero)
  );

  assign kstat = {kstat_zero, kstat_saturated, 4'd0, kstat_bits};

endmodule
