module qrx_solver (
  input  logic        clk_qtr,
  input  logic        qtr_rst,
  input  logic        scan_en,
  input  logic        solve_toggle,
  input  logic [4:0]  cal_k,
  input  logic [6:0]  cal_win_m1,
  input  logic [4:0]  cal_scale,
  input  logic        live_half,
  output logic        stat_read,
  output logic [7:0]  stat_address,
  input  logic [63:0] read_sum,
  input  logic [47:0] read_power,
  input  logic        kr_en,
  input  logic [6:0]  kr_addr,
  output logic        kernel_write_enable,
  output logic [6:0]  kernel_write_address,
  output logic [63:0] kernel_write_data,
  output logic [63:0] kernel_write_mask,
  output logic        kernel_seq,
  output logic [39:0] shadow_threshold,
  output logic [3:0]  kstat_bits,
  output logic [7:0]  kstat_saturated,
  output logic [7:0]  kstat_zero
);

  // one bin every 18 cycles: reads in steps 0 and 1, squares in 3 to 11,
  // the previous bin's divide in 0 to 16 and its threshold products in 17 and 0
  localparam logic [4:0] LAST_STEP = 5'd17;

  typedef enum logic [1:0] {
    IDLE,
    BINS,
    ZEROS,
    DONE
  } solver_state_t;

  logic               clk;
  solver_state_t      state;
  logic               solve_seen;
  logic               start;
  logic               clock_enable;
  logic [4:0]         step;
  logic [7:0]         slot;
  logic               advance;
  logic               in_bins;
  logic               slot_last_step;
  logic [4:0]         shots_log2;
  logic [6:0]         win_m1;
  logic [5:0]         numerator_shift;
  logic [5:0]         floor_shift;
  logic               idle_half;

  logic [63:0]        sum_ground;
  logic [63:0]        sum_excited;
  logic [47:0]        power_held;
  logic [63:0]        power_shifted;
  logic [63:0]        variance_sum;
  logic [31:0]        square_source;
  logic signed [16:0] multiplier_a;
  logic signed [31:0] multiplier_b;
  logic signed [48:0] product;
  logic [63:0]        product_wide;
  logic signed [32:0] pair_sum_i;
  logic signed [32:0] pair_sum_q;
  logic signed [32:0] mean_wide_i;
  logic signed [32:0] mean_wide_q;
  logic signed [16:0] mean_i;
  logic signed [16:0] mean_q;

  logic [31:0]        lower_sum;
  logic [31:0]        upper_sum;
  logic [32:0]        sum_difference;
  logic [32:0]        difference_magnitude;
  logic [79:0]        numerator;
  logic [63:0]        floor_value;
  logic [63:0]        divisor;
  logic               load_i;
  logic               load_q;
  logic               divide_test;
  logic               divide_step;
  logic               divide_finish;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic               saturated_i;
  logic               saturated_q;
  logic [14:0]        magnitude_i;
  logic [14:0]        magnitude_q;

  logic [39:0]        threshold;
  logic [14:0]        magnitude_or;
  logic [7:0]         saturated_count;
  logic [7:0]         zero_count;
  logic [3:0]         largest_bits;

  logic               write_pending;
  logic [6:0]         write_address;
  logic [31:0]        write_word;
  logic [7:0]         zero_address;
  logic               collision;
  logic               write_free;
  logic               bin_write;

  assign start = (state == IDLE) && (solve_toggle != solve_seen);
  assign clock_enable = qtr_rst || (state != IDLE) || start;

  qrx_clock_gate u_clock_gate (
    .clk         (clk_qtr),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  assign in_bins = (state == BINS);
  assign slot_last_step = (step == LAST_STEP);

  // a write still held at the last step stops the slot, so that the next
  // bin's write cannot overtake it
  assign advance = !(slot_last_step && write_pending);

  assign bin_write = in_bins && slot_last_step && advance && (slot != 8'd0);

  // kernel write port and the collision hold
  assign collision = kr_en && (kr_addr == write_address);
  assign write_free = !write_pending || !collision;
  assign kernel_write_enable = write_pending && !collision;
  assign kernel_write_address = write_address;
  assign kernel_write_data = {write_word, write_word};
  assign kernel_write_mask = idle_half ? {32'hffff_ffff, 32'h0000_0000} : {32'h0000_0000, 32'hffff_ffff};

  // sequence
  always_ff @(posedge clk) begin
    if (qtr_rst) begin
      state <= IDLE;
      solve_seen <= 1'b0;
      step <= 5'd0;
      slot <= 8'd0;
      stat_read <= 1'b0;
      write_pending <= 1'b0;
      kernel_seq <= 1'b0;
      kstat_bits <= 4'd0;
      kstat_saturated <= 8'd0;
      kstat_zero <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= BINS;
            solve_seen <= solve_toggle;
            step <= 5'd0;
            slot <= 8'd0;
            stat_read <= 1'b1;
          end
        end
        BINS: begin
          if (advance) begin
            step <= slot_last_step ? 5'd0 : step + 5'd1;
            if (slot_last_step)
              slot <= slot + 8'd1;
          end
          if (step == 5'd1)
            stat_read <= 1'b0;
          if (slot_last_step && advance)
            stat_read <= (slot < {1'b0, win_m1});
          if (step == 5'd1 && slot == {1'b0, win_m1} + 8'd2)
            state <= ZEROS;
          if (bin_write)
            write_pending <= 1'b1;
          else if (!collision)
            write_pending <= 1'b0;
        end
        ZEROS: begin
          if (write_free) begin
            write_pending <= !zero_address[7];
            if (zero_address[7])
              state <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
          kernel_seq <= ~kernel_seq;
          kstat_bits <= largest_bits;
          kstat_saturated <= saturated_count;
          kstat_zero <= zero_count;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DONE)
      shadow_threshold <= threshold;
  end

  // settings stay steady through the solve and are copied at its start, so
  // that the crossing from clk_smp ends at flops
  always_ff @(posedge clk) begin
    if (start) begin
      shots_log2 <= cal_k;
      win_m1 <= cal_win_m1;
      numerator_shift <= 6'(cal_k) + 6'(cal_scale) + 6'd1;
      floor_shift <= {cal_k, 1'b1};
      idle_half <= !live_half;
    end
  end

  // statistics memory reads, ground then excited
  always_ff @(posedge clk) begin
    if (start)
      stat_address <= 8'd0;
    else if (in_bins && step == 5'd0)
      stat_address <= {1'b1, slot[6:0]};
    else if (in_bins && slot_last_step && advance)
      stat_address <= {1'b0, slot[6:0] + 7'd1};
  end

  always_ff @(posedge clk) begin
    if (in_bins && step == 5'd1) begin
      sum_ground <= read_sum;
      power_held <= read_power;
    end
    if (in_bins && step == 5'd2) begin
      sum_excited <= read_sum;
      power_held <= read_power;
    end
  end

  // variance sum of both states: N sum(I^2 + Q^2) less the squared sums
  assign power_shifted = {16'd0, power_held} << shots_log2;
  assign product_wide = 64'(product);

  always_ff @(posedge clk) begin
    if (in_bins && step == 5'd2)
      variance_sum <= power_shifted;
    else if (in_bins && step == 5'd3)
      variance_sum <= variance_sum + power_shifted;
    else if (in_bins && step >= 5'd4 && step <= 5'd11)
      variance_sum <= variance_sum - (step[0] ? product_wide << 16 : product_wide);
  end

  // shared 17 x 32 multiplier: each square as low and high halves, then the threshold products
  always_comb begin
    case (step[3:1])
      3'd1: square_source = sum_ground[31:0];
      3'd2: square_source = (step[0] ? sum_ground[63:32] : sum_ground[31:0]);
      3'd3: square_source = (step[0] ? sum_excited[31:0] : sum_ground[63:32]);
      3'd4: square_source = (step[0] ? sum_excited[63:32] : sum_excited[31:0]);
      default: square_source = sum_excited[63:32];
    endcase
  end

  always_comb begin
    if (step == 5'd0) begin
      multiplier_a = 17'(weight_q);
      multiplier_b = 32'(mean_q);
    end else if (slot_last_step) begin
      multiplier_a = 17'(weight_i);
      multiplier_b = 32'(mean_i);
    end else if (step[0]) begin
      multiplier_a = {1'b0, square_source[15:0]};
      multiplier_b = square_source;
    end else begin
      multiplier_a = {square_source[31], square_source[31:16]};
      multiplier_b = square_source;
    end
  end

  always_ff @(posedge clk) begin
    if (in_bins && (step <= 5'd10 && step != 5'd1 && step != 5'd2 || slot_last_step))
      product <= multiplier_a * multiplier_b;
  end

  // means of the bin whose sums are held, loaded before they are replaced
  assign pair_sum_i = $signed({sum_ground[31], sum_ground[31:0]}) + $signed({sum_excited[31], sum_excited[31:0]});
  assign pair_sum_q = $signed({sum_ground[63], sum_ground[63:32]}) + $signed({sum_excited[63], sum_excited[63:32]});
  assign mean_wide_i = pair_sum_i >>> (shots_log2 + 5'd1);
  assign mean_wide_q = pair_sum_q >>> (shots_log2 + 5'd1);

  always_ff @(posedge clk) begin
    if (in_bins && step == 5'd1) begin
      mean_i <= mean_wide_i[16:0];
      mean_q <= mean_wide_q[16:0];
    end
  end

  // numerators |excited - ground| << (k + 1 + scale), I in step 16 and Q in step 17
  assign lower_sum = slot_last_step ? sum_ground[63:32] : sum_ground[31:0];
  assign upper_sum = slot_last_step ? sum_excited[63:32] : sum_excited[31:0];
  assign sum_difference = {upper_sum[31], upper_sum} - {lower_sum[31], lower_sum};
  assign difference_magnitude = sum_difference[32] ? -sum_difference : sum_difference;
  assign numerator = 80'(difference_magnitude[31:0]) << numerator_shift;

  // pooled variance floored at one LSB squared
  assign floor_value = 64'd1 << floor_shift;

  always_ff @(posedge clk) begin
    if (in_bins && slot_last_step && advance)
      divisor <= (variance_sum < floor_value) ? floor_value : variance_sum;
  end

  assign load_i = in_bins && step == 5'd16;
  assign load_q = in_bins && slot_last_step && advance;
  assign divide_test = in_bins && step == 5'd0;
  assign divide_step = in_bins && step >= 5'd1 && step <= 5'd15;
  assign divide_finish = in_bins && step == 5'd16;

  qrx_divider u_divider_i (
    .clk       (clk),
    .load      (load_i),
    .numerator (numerator),
    .negative  (sum_difference[32]),
    .divisor   (divisor),
    .test      (divide_test),
    .step      (divide_step),
    .finish    (divide_finish),
    .weight    (weight_i),
    .saturated (saturated_i)
  );

  qrx_divider u_divider_q (
    .clk       (clk),
    .load      (load_q),
    .numerator (numerator),
    .negative  (sum_difference[32]),
    .divisor   (divisor),
    .test      (divide_test),
    .step      (divide_step),
    .finish    (divide_finish),
    .weight    (weight_q),
    .saturated (saturated_q)
  );

  // threshold and statistics of the finished bin
  assign magnitude_i = weight_i[15] ? 15'(-weight_i) : weight_i[14:0];
  assign magnitude_q = weight_q[15] ? 15'(-weight_q) : weight_q[14:0];

  always_ff @(posedge clk) begin
    if (start) begin
      threshold <= 40'd0;
      magnitude_or <= 15'd0;
      saturated_count <= 8'd0;
      zero_count <= 8'd0;
    end else begin
      if (in_bins && step <= 5'd1 && slot >= 8'd2)
        threshold <= threshold + 40'(product);
      if (bin_write) begin
        magnitude_or <= magnitude_or | magnitude_i | magnitude_q;
        saturated_count <= saturated_count + 8'(saturated_i || saturated_q);
        zero_count <= zero_count + 8'(weight_i == 16'sd0 && weight_q == 16'sd0);
      end
    end
  end

  always_comb begin
    largest_bits = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if (magnitude_or[bit_index])
        largest_bits = 4'(bit_index + 1);
  end

  // kernel words: computed bins, then zero words for bins W to 127
  always_ff @(posedge clk) begin
    if (start)
      zero_address <= 8'(cal_win_m1) + 8'd1;
    if (bin_write) begin
      write_address <= slot[6:0] - 7'd1;
      write_word <= {weight_q, weight_i};
    end else if (state == ZEROS && write_free && !zero_address[7]) begin
      write_address <= zero_address[6:0];
      write_word <= 32'd0;
      zero_address <= zero_address + 8'd1;
    end
  end

endmodule
