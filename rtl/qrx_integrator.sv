module qrx_integrator (
  input  logic               clk_smp,
  input  logic               smp_rst,
  input  logic               scan_en,
  input  logic               kernel_request,
  input  logic               bin_present,
  input  logic [6:0]         tag_index,
  input  logic               tag_window_first,
  input  logic               tag_window_last,
  input  logic               tag_cal,
  input  logic               tag_state,
  input  logic               tag_first,
  input  logic               tag_last,
  input  logic               tag_half,
  input  logic               tag_valid,
  input  logic               tag_swap,
  input  logic               tag_mask,
  input  logic signed [15:0] box_i,
  input  logic signed [15:0] box_q,
  output logic               kr_en,
  output logic [6:0]         kr_addr,
  input  logic [63:0]        kr_data,
  input  logic [39:0]        shadow_threshold,
  output logic [39:0]        threshold,
  output logic               bin_toggle,
  output logic signed [15:0] bin_i,
  output logic signed [15:0] bin_q,
  output logic [6:0]         bin_index,
  output logic               bin_cal,
  output logic               bin_state,
  output logic               bin_first,
  output logic               bin_last,
  output logic               res_valid,
  output logic               res_state,
  output logic [23:0]        res_integral
);

  logic bind_window;

  assign bind_window = kernel_request && tag_window_first;

  // kernel read, two cycles ahead of the bin
  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      kr_en <= 1'b0;
    end else begin
      kr_en <= kernel_request;
    end
  end

  always_ff @(posedge clk_smp) begin
    kr_addr <= tag_index;
  end

  // kernel half and validity of the window
  logic bound_half;
  logic bound_valid;

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      bound_half  <= 1'b0;
      bound_valid <= 1'b0;
    end else if (bind_window) begin
      bound_half  <= tag_half;
      bound_valid <= tag_valid;
    end
  end

  logic threshold_clk;

  qrx_clock_gate u_threshold_gate (
    .clk         (clk_smp),
    .enable      ((bind_window && tag_swap) | smp_rst),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  // live threshold, taken when the first window after a solve binds
  always_ff @(posedge threshold_clk) begin
    if (smp_rst) begin
      threshold <= '0;
    end else begin
      threshold <= shadow_threshold;
    end
  end

  logic word_load;

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      word_load <= 1'b0;
    end else begin
      word_load <= kr_en;
    end
  end

  logic        word_clk;
  logic [31:0] kernel_word;

  qrx_clock_gate u_word_gate (
    .clk         (clk_smp),
    .enable      (word_load | smp_rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // weights read as zero until a solved half is bound
  always_ff @(posedge word_clk) begin
    if (!bound_valid) begin
      kernel_word <= '0;
    end else if (bound_half) begin
      kernel_word <= kr_data[63:32];
    end else begin
      kernel_word <= kr_data[31:0];
    end
  end

  // transfer of the bin to the east
  logic bin_clk;
  logic window_first;
  logic window_last;

  qrx_clock_gate u_bin_gate (
    .clk         (clk_smp),
    .enable      (bin_present | smp_rst),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_i        <= box_i;
    bin_q        <= box_q;
    bin_index    <= tag_index;
    bin_cal      <= tag_cal;
    bin_state    <= tag_state;
    bin_first    <= tag_first;
    bin_last     <= tag_last;
    window_first <= tag_window_first;
    window_last  <= tag_window_last;
  end

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      bin_toggle <= 1'b0;
    end else if (bin_present) begin
      bin_toggle <= !bin_toggle;
    end
  end

  // stage strobes after the transfer
  logic [6:1] stage;

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:1], bin_present};
    end
  end

  logic               product_clk;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [20:0] part_i0;
  logic signed [20:0] part_i1;
  logic signed [21:0] part_i2;
  logic signed [20:0] part_q0;
  logic signed [20:0] part_q1;
  logic signed [21:0] part_q2;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic signed [32:0] product_sum;

  assign weight_i = kernel_word[15:0];
  assign weight_q = kernel_word[31:16];

  // The product stages load on three edges in a row, and only the last one sees every stage settled.
  qrx_clock_gate u_product_gate (
    .clk         (clk_smp),
    .enable      (stage[1] | stage[2] | stage[3] | smp_rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // partial products on weight bits 4:0, 9:5 and 15:10
  always_ff @(posedge product_clk) begin
    part_i0 <= bin_i * $signed({1'b0, weight_i[4:0]});
    part_i1 <= bin_i * $signed({1'b0, weight_i[9:5]});
    part_i2 <= bin_i * $signed(weight_i[15:10]);
    part_q0 <= bin_q * $signed({1'b0, weight_q[4:0]});
    part_q1 <= bin_q * $signed({1'b0, weight_q[9:5]});
    part_q2 <= bin_q * $signed(weight_q[15:10]);
  end

  // recombine
  always_ff @(posedge product_clk) begin
    product_i <= (32'(part_i2) <<< 10) + (32'(part_i1) <<< 5) + 32'(part_i0);
    product_q <= (32'(part_q2) <<< 10) + (32'(part_q1) <<< 5) + 32'(part_q0);
  end

  // real part of bin times conjugate weight
  always_ff @(posedge product_clk) begin
    product_sum <= 33'(product_i) + 33'(product_q);
  end

  logic               sum_clk;
  logic signed [39:0] window_sum;

  qrx_clock_gate u_sum_gate (
    .clk         (clk_smp),
    .enable      (stage[4] | smp_rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // window sum
  always_ff @(posedge sum_clk) begin
    window_sum <= (window_first ? 40'sd0 : window_sum) + 40'(product_sum);
  end

  logic        close_clk;
  logic        window_close;
  logic        window_state;
  logic [23:0] window_integral;

  assign window_close = stage[5] && window_last;

  qrx_clock_gate u_close_gate (
    .clk         (clk_smp),
    .enable      (window_close | smp_rst),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  // compare with the bound threshold
  always_ff @(posedge close_clk) begin
    window_state    <= window_sum > $signed(threshold);
    window_integral <= window_sum[39:16];
  end

  logic result_clk;
  logic result_load;
  logic result_take;

  assign result_load = stage[6] && window_last;
  assign result_take = result_load && !tag_mask;

  qrx_clock_gate u_result_gate (
    .clk         (clk_smp),
    .enable      (result_take | smp_rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // result registers at the east pins
  always_ff @(posedge result_clk) begin
    if (smp_rst) begin
      res_state    <= 1'b0;
      res_integral <= '0;
    end else begin
      res_state    <= window_state;
      res_integral <= window_integral;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_take;
    end
  end

endmodule
