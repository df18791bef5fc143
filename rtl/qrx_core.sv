module qrx_core #(
  parameter int TONES = 4
) (
  input  logic                clk_smp,
  input  logic                clk_half,
  input  logic                clk_qtr,
  input  logic                scan_en,
  input  logic                smp_rst,
  input  logic                half_rst,
  input  logic                qtr_rst,
  input  logic                core_ready,
  input  logic [32*TONES-1:0] cfg_freq,
  input  logic [32*TONES-1:0] cfg_phase,
  input  logic [5*TONES-1:0]  cfg_scale,
  input  logic [6:0]          cfg_win_m1,
  input  logic [4:0]          cfg_shots_log2,
  input  logic [TONES-1:0]    cfg_mask,
  input  logic                cfg_abandon,
  input  logic                cfg_clear,
  input  logic [11:0]         sample0,
  input  logic [11:0]         sample1,
  input  logic                shot_start,
  input  logic [1:0]          shot_label,
  output logic [TONES-1:0]    res_valid,
  output logic [TONES-1:0]    res_state,
  output logic [24*TONES-1:0] res_integral,
  output logic                st_cal_active,
  output logic                st_solving,
  output logic                st_ignored,
  output logic                st_refused,
  output logic [7:0]          st_ground_count,
  output logic [7:0]          st_excited_count,
  output logic [15:0]         st_ignored_count,
  output logic [15:0]         st_refused_count,
  output logic [40*TONES-1:0] st_threshold,
  output logic [24*TONES-1:0] st_kstat,
  output logic                kernel_done_toggle
);

  logic [12*TONES-1:0] sample0_aligned;
  logic [12*TONES-1:0] sample1_aligned;

  qrx_sample_input #(.TONES(TONES)) u_sample_input (
    .clk_smp     (clk_smp),
    .sample0     (sample0),
    .sample1     (sample1),
    .sample0_out (sample0_aligned),
    .sample1_out (sample1_aligned)
  );

  logic [32*TONES-1:0] use_freq;
  logic [32*TONES-1:0] use_phase;
  logic [5*TONES-1:0]  use_scale;
  logic [6:0]          use_win_m1;
  logic [4:0]          use_shots_log2;
  logic                live_half;
  logic                nco_reload;
  logic                box_first;
  logic                box_last;
  logic                kernel_request;
  logic                bin_present;
  logic [6:0]          tag_index;
  logic                tag_window_first;
  logic                tag_window_last;
  logic                tag_cal;
  logic                tag_state;
  logic                tag_first;
  logic                tag_last;
  logic                tag_half;
  logic                tag_valid;
  logic                tag_swap;
  logic [TONES-1:0]    tag_mask;
  logic [TONES-1:0]    kernel_seq;

  qrx_window_ctrl #(.TONES(TONES)) u_window_ctrl (
    .clk_smp            (clk_smp),
    .smp_rst            (smp_rst),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .shot_start         (shot_start),
    .shot_label         (shot_label),
    .cfg_freq           (cfg_freq),
    .cfg_phase          (cfg_phase),
    .cfg_scale          (cfg_scale),
    .cfg_win_m1         (cfg_win_m1),
    .cfg_shots_log2     (cfg_shots_log2),
    .cfg_mask           (cfg_mask),
    .cfg_abandon        (cfg_abandon),
    .cfg_clear          (cfg_clear),
    .kernel_seq         (kernel_seq),
    .use_freq           (use_freq),
    .use_phase          (use_phase),
    .use_scale          (use_scale),
    .use_win_m1         (use_win_m1),
    .use_shots_log2     (use_shots_log2),
    .live_half          (live_half),
    .nco_reload         (nco_reload),
    .box_first          (box_first),
    .box_last           (box_last),
    .kernel_request     (kernel_request),
    .bin_present        (bin_present),
    .tag_index          (tag_index),
    .tag_window_first   (tag_window_first),
    .tag_window_last    (tag_window_last),
    .tag_cal            (tag_cal),
    .tag_state          (tag_state),
    .tag_first          (tag_first),
    .tag_last           (tag_last),
    .tag_half           (tag_half),
    .tag_valid          (tag_valid),
    .tag_swap           (tag_swap),
    .tag_mask           (tag_mask),
    .st_cal_active      (st_cal_active),
    .st_solving         (st_solving),
    .st_ignored         (st_ignored),
    .st_refused         (st_refused),
    .st_ground_count    (st_ground_count),
    .st_excited_count   (st_excited_count),
    .st_ignored_count   (st_ignored_count),
    .st_refused_count   (st_refused_count),
    .kernel_done_toggle (kernel_done_toggle)
  );

  for (genvar t = 0; t < TONES; t++) begin : g_tone
    qrx_tone u_tone (
      .clk_smp          (clk_smp),
      .clk_half         (clk_half),
      .clk_qtr          (clk_qtr),
      .smp_rst          (smp_rst),
      .half_rst         (half_rst),
      .qtr_rst          (qtr_rst),
      .scan_en          (scan_en),
      .sample0          (sample0_aligned[12*t +: 12]),
      .sample1          (sample1_aligned[12*t +: 12]),
      .freq             (use_freq[32*t +: 32]),
      .phase            (use_phase[32*t +: 32]),
      .scale            (use_scale[5*t +: 5]),
      .win_m1           (use_win_m1),
      .shots_log2       (use_shots_log2),
      .live_half        (live_half),
      .nco_reload       (nco_reload),
      .box_first        (box_first),
      .box_last         (box_last),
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
      .tag_mask         (tag_mask[t]),
      .res_valid        (res_valid[t]),
      .res_state        (res_state[t]),
      .res_integral     (res_integral[24*t +: 24]),
      .threshold        (st_threshold[40*t +: 40]),
      .kernel_seq       (kernel_seq[t]),
      .kstat            (st_kstat[24*t +: 24])
    );
  end

endmodule
