module qrx_calib (
  input  logic        clk_smp,
  input  logic        clk_half,
  input  logic        clk_qtr,
  input  logic        scan_en,
  input  logic        half_rst,
  input  logic        qtr_rst,
  input  logic        bin_toggle,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,
  input  logic [6:0]  bin_index,
  input  logic        bin_cal,
  input  logic        bin_state,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [4:0]  cal_k,
  input  logic [6:0]  cal_win_m1,
  input  logic [4:0]  cal_scale,
  input  logic        live_half,
  input  logic        kr_en,
  input  logic [6:0]  kr_addr,
  output logic [63:0] kr_data,
  output logic        kernel_seq,
  output logic [39:0] shadow_threshold,
  output logic [3:0]  kstat_bits,
  output logic [7:0]  kstat_saturated,
  output logic [7:0]  kstat_zero
);

  logic        solve_toggle;
  logic        stat_read;
  logic [7:0]  stat_address;
  logic [63:0] read_sum;
  logic [47:0] read_power;
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_address;
  logic [63:0] sum_write_data;
  logic [63:0] power_write_data;
  logic [63:0] sum_read_data;
  logic [63:0] power_read_data;
  logic        kernel_write_pending;
  logic        kernel_write_enable;
  logic [6:0]  kernel_write_address;
  logic [63:0] kernel_write_data;
  logic [63:0] kernel_write_mask;

  qrx_stats u_stats (
    .clk_half         (clk_half),
    .half_rst         (half_rst),
    .scan_en          (scan_en),
    .bin_toggle       (bin_toggle),
    .bin_i            (bin_i),
    .bin_q            (bin_q),
    .bin_index        (bin_index),
    .bin_cal          (bin_cal),
    .bin_state        (bin_state),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .solver_read      (stat_read),
    .solver_address   (stat_address),
    .read_sum         (read_sum),
    .read_power       (read_power),
    .solve_toggle     (solve_toggle),
    .mem_enable       (mem_enable),
    .mem_write        (mem_write),
    .mem_address      (mem_address),
    .sum_write_data   (sum_write_data),
    .power_write_data (power_write_data),
    .sum_read_data    (sum_read_data),
    .power_read_data  (power_read_data)
  );

  qrx_stat_mem u_sum_mem (
    .clk        (clk_half),
    .scan_en    (scan_en),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (sum_write_data),
    .read_data  (sum_read_data)
  );

  qrx_stat_mem u_power_mem (
    .clk        (clk_half),
    .scan_en    (scan_en),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (power_write_data),
    .read_data  (power_read_data)
  );

  qrx_solver u_solver (
    .clk_qtr              (clk_qtr),
    .qtr_rst              (qtr_rst),
    .scan_en              (scan_en),
    .solve_toggle         (solve_toggle),
    .cal_k                (cal_k),
    .cal_win_m1           (cal_win_m1),
    .cal_scale            (cal_scale),
    .live_half            (live_half),
    .stat_read            (stat_read),
    .stat_address         (stat_address),
    .read_sum             (read_sum),
    .read_power           (read_power),
    .kr_en                (kr_en),
    .kr_addr              (kr_addr),
    .kernel_write_pending (kernel_write_pending),
    .kernel_write_enable  (kernel_write_enable),
    .kernel_write_address (kernel_write_address),
    .kernel_write_data    (kernel_write_data),
    .kernel_write_mask    (kernel_write_mask),
    .kernel_seq           (kernel_seq),
    .shadow_threshold     (shadow_threshold),
    .kstat_bits           (kstat_bits),
    .kstat_saturated      (kstat_saturated),
    .kstat_zero           (kstat_zero)
  );

  qrx_kernel_mem u_kernel_mem (
    .scan_en       (scan_en),
    .read_clk      (clk_smp),
    .read_enable   (kr_en),
    .read_address  (kr_addr),
    .read_data     (kr_data),
    .write_clk     (clk_qtr),
    .write_request (kernel_write_pending),
    .write_enable  (kernel_write_enable),
    .write_address (kernel_write_address),
    .write_data    (kernel_write_data),
    .write_mask    (kernel_write_mask)
  );

endmodule
