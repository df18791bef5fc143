module qrx #(
  parameter int TONES = 4
) (
  input  logic                  clk_smp,
  input  logic                  rst_n,
  input  logic [11:0]           sample0,
  input  logic [11:0]           sample1,
  input  logic                  shot_start,
  input  logic [1:0]            shot_label,
  output logic [TONES-1:0]      res_valid,
  output logic [TONES-1:0]      res_state,
  output logic [24*TONES-1:0]   res_integral,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,
  output logic                  irq,
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  logic                  root_smp;
  logic                  root_half;
  logic                  root_qtr;
  logic                  root_hclk;
  logic                  smp_rst;
  logic                  half_rst;
  logic                  qtr_rst;
  logic                  h_rst;

  logic [32*TONES-1:0]   set_freq;
  logic [32*TONES-1:0]   set_phase;
  logic [5*TONES-1:0]    set_scale;
  logic [6:0]            set_win_m1;
  logic [4:0]            set_shots_log2;
  logic [TONES-1:0]      set_mask;
  logic                  copy_request;
  logic                  abandon_request;
  logic                  clear_request;
  logic                  read_request;
  logic [5:0]            read_select;
  logic                  read_done;
  logic                  read_error;
  logic [31:0]           read_data;
  logic                  link_ready;
  logic                  kernel_done;

  logic                  core_ready;
  logic [32*TONES-1:0]   cfg_freq;
  logic [32*TONES-1:0]   cfg_phase;
  logic [5*TONES-1:0]    cfg_scale;
  logic [6:0]            cfg_win_m1;
  logic [4:0]            cfg_shots_log2;
  logic [TONES-1:0]      cfg_mask;
  logic                  cfg_abandon;
  logic                  cfg_clear;
  logic                  st_cal_active;
  logic                  st_solving;
  logic                  st_ignored;
  logic                  st_refused;
  logic [7:0]            st_ground_count;
  logic [7:0]            st_excited_count;
  logic [15:0]           st_ignored_count;
  logic [15:0]           st_refused_count;
  logic [40*TONES-1:0]   st_threshold;
  logic [24*TONES-1:0]   st_kstat;
  logic                  kernel_done_toggle;

  // scan chains are stitched after placement
  assign scan_out = '0;

  qrx_clock_reset u_clock_reset (
    .clk_smp   (clk_smp),
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .root_smp  (root_smp),
    .root_half (root_half),
    .root_qtr  (root_qtr),
    .root_hclk (root_hclk),
    .smp_rst   (smp_rst),
    .half_rst  (half_rst),
    .qtr_rst   (qtr_rst),
    .h_rst     (h_rst)
  );

  qrx_ahb_regs #(
    .TONES (TONES)
  ) u_ahb_regs (
    .hclk            (root_hclk),
    .hresetn         (hresetn),
    .h_rst           (h_rst),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .set_freq        (set_freq),
    .set_phase       (set_phase),
    .set_scale       (set_scale),
    .set_win_m1      (set_win_m1),
    .set_shots_log2  (set_shots_log2),
    .set_mask        (set_mask),
    .copy_request    (copy_request),
    .abandon_request (abandon_request),
    .clear_request   (clear_request),
    .read_request    (read_request),
    .read_select     (read_select),
    .read_done       (read_done),
    .read_error      (read_error),
    .read_data       (read_data),
    .link_ready      (link_ready),
    .kernel_done     (kernel_done)
  );

  qrx_core_link #(
    .TONES (TONES)
  ) u_core_link (
    .hclk               (root_hclk),
    .h_rst              (h_rst),
    .clk_smp            (root_smp),
    .smp_rst            (smp_rst),
    .scan_en            (scan_en),
    .set_freq           (set_freq),
    .set_phase          (set_phase),
    .set_scale          (set_scale),
    .set_win_m1         (set_win_m1),
    .set_shots_log2     (set_shots_log2),
    .set_mask           (set_mask),
    .copy_request       (copy_request),
    .abandon_request    (abandon_request),
    .clear_request      (clear_request),
    .read_request       (read_request),
    .read_select        (read_select),
    .read_done          (read_done),
    .read_error         (read_error),
    .read_data          (read_data),
    .link_ready         (link_ready),
    .kernel_done        (kernel_done),
    .core_ready         (core_ready),
    .cfg_freq           (cfg_freq),
    .cfg_phase          (cfg_phase),
    .cfg_scale          (cfg_scale),
    .cfg_win_m1         (cfg_win_m1),
    .cfg_shots_log2     (cfg_shots_log2),
    .cfg_mask           (cfg_mask),
    .cfg_abandon        (cfg_abandon),
    .cfg_clear          (cfg_clear),
    .st_cal_active      (st_cal_active),
    .st_solving         (st_solving),
    .st_ignored         (st_ignored),
    .st_refused         (st_refused),
    .st_ground_count    (st_ground_count),
    .st_excited_count   (st_excited_count),
    .st_ignored_count   (st_ignored_count),
    .st_refused_count   (st_refused_count),
    .st_threshold       (st_threshold),
    .st_kstat           (st_kstat),
    .kernel_done_toggle (kernel_done_toggle)
  );

  qrx_core #(
    .TONES (TONES)
  ) u_core (
    .clk_smp            (root_smp),
    .clk_half           (root_half),
    .clk_qtr            (root_qtr),
    .scan_en            (scan_en),
    .smp_rst            (smp_rst),
    .half_rst           (half_rst),
    .qtr_rst            (qtr_rst),
    .sample0            (sample0),
    .sample1            (sample1),
    .shot_start         (shot_start),
    .shot_label         (shot_label),
    .res_valid          (res_valid),
    .res_state          (res_state),
    .res_integral       (res_integral),
    .core_ready         (core_ready),
    .cfg_freq           (cfg_freq),
    .cfg_phase          (cfg_phase),
    .cfg_scale          (cfg_scale),
    .cfg_win_m1         (cfg_win_m1),
    .cfg_shots_log2     (cfg_shots_log2),
    .cfg_mask           (cfg_mask),
    .cfg_abandon        (cfg_abandon),
    .cfg_clear          (cfg_clear),
    .st_cal_active      (st_cal_active),
    .st_solving         (st_solving),
    .st_ignored         (st_ignored),
    .st_refused         (st_refused),
    .st_ground_count    (st_ground_count),
    .st_excited_count   (st_excited_count),
    .st_ignored_count   (st_ignored_count),
    .st_refused_count   (st_refused_count),
    .st_threshold       (st_threshold),
    .st_kstat           (st_kstat),
    .kernel_done_toggle (kernel_done_toggle)
  );

endmodule
