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
  output logic        kernel_write_pending,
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

  // one bin every 18 cycles: reads in steps 0 and 1, the variance sum in 2 to
  // 15, the divisor in 16 and the numerators in 16 and 17; the previous bin is
  // divided meanwhile, its means are taken in 0 and 1 and its threshold
  // products in 17 and 0, added in 0 and 1
  localparam logic [4:0] LAST_STEP = 5'd17;
  localparam logic [4:0] HOLD_STEP = 5'd14;

  typedef enum logic [1:0] {
    IDLE,
    BINS,
    ZEROS,
    DONE
  } solver_state_t;

  logic               clk;
  logic               clk_compute;
  logic               clk_ground;
  logic               clk_excited;
  logic               clk_power;
  logic               clk_divisor;
  logic               clk_result;
  solver_state_t      state;
  logic               solve_seen;
  logic               start;
  logic [4:0]         step;
  logic [7:0]         slot;
  logic               advance;
  logic               in_bins;
  logic               slot_last_step;
  logic               bin_write;
  logic [4:0]         shots_log2;
  logic [6:0]         win_m1;
  logic [5:0]         numerator_shift;
  logic               idle_half;

  logic [63:0]        sum_ground;
  logic [63:0]        sum_excited;
  logic [47:0]        power_held;
  logic [63:0]        variance_sum;
  logic [63:0]        floor_value;
  logic [63:0]        divisor;

  logic               numerator_phase;
  logic               mean_phase;
  logic               q_half;
  logic [31:0]        lower_sum;
  logic [31:0]        upper_sum;
  logic [32:0]        pair_result;
  logic               difference_negative;
  logic [32:0]        difference_magnitude;
  logic [47:0]        shift_input;
  logic [5:0]         shift_amount;
  logic [79:0]        shifted;

  logic [31:0]        square_source;
  logic [1:0]         square_part;
  logic [1:0]         product_part;
  logic signed [16:0] square_low;
  logic signed [16:0] square_high;
  logic signed [16:0] multiplier_a;
  logic signed [16:0] multiplier_b;
  logic signed [33:0] product_next;
  logic signed [33:0] product;
  logic [63:0]        square_term;

  logic signed [16:0] mean_i;
  logic signed [16:0] mean_q;

  logic               load_i;
  logic               load_q;
  logic               test_i;
  logic               test_q;
  logic               finish_i;
  logic               finish_q;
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
  logic               write_zero;
  logic [7:0]         zero_address;
  logic               collision;
  logic               write_free;

  assign start = (state == IDLE) && (solve_toggle != solve_seen);
  assign in_bins = (state == BINS);
  assign slot_last_step = (step == LAST_STEP);

  // kernel words are written from the weight registers, so a write still
  // held in step 14 stops the slot before the next weights replace them
  assign advance = !(step == HOLD_STEP && write_pending);

  assign bin_write = in_bins && slot_last_step && advance && (slot != 8'd0);

  // clock gates: sequence, bin arithmetic (stopped with the slot), and one
  // for each register group that loads in a single step
  qrx_clock_gate u_gate_sequence (
    .clk         (clk_qtr),
    .enable      (qtr_rst || start || (state != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  qrx_clock_gate u_gate_compute (
    .clk         (clk_qtr),
    .enable      (qtr_rst || start || (in_bins && advance)),
    .test_enable (scan_en),
    .gated_clk   (clk_compute)
  );

  qrx_clock_gate u_gate_ground (
    .clk         (clk_qtr),
    .enable      (qtr_rst || (in_bins && step == 5'd1)),
    .test_enable (scan_en),
    .gated_clk   (clk_ground)
  );

  qrx_clock_gate u_gate_excited (
    .clk         (clk_qtr),
    .enable      (qtr_rst || (in_bins && step == 5'd2)),
    .test_enable (scan_en),
    .gated_clk   (clk_excited)
  );

  qrx_clock_gate u_gate_power (
    .clk         (clk_qtr),
    .enable      (qtr_rst || (in_bins && (step == 5'd1 || step == 5'd2))),
    .test_enable (scan_en),
    .gated_clk   (clk_power)
  );

  qrx_clock_gate u_gate_divisor (
    .clk         (clk_qtr),
    .enable      (qtr_rst || (in_bins && step == 5'd16)),
    .test_enable (scan_en),
    .gated_clk   (clk_divisor)
  );

  qrx_clock_gate u_gate_result (
    .clk         (clk_qtr),
    .enable      (qtr_rst || (state == DONE)),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  // kernel write port and the collision hold
  assign collision = kr_en && (kr_addr == write_address);
  assign write_free = !write_pending || !collision;
  assign kernel_write_pending = write_pending;
  assign kernel_write_enable = write_pending && !collision;
  assign kernel_write_address = write_address;
  assign kernel_write_data = write_zero ? 64'd0 : {weight_q, weight_i, weight_q, weight_i};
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
          if (slot_last_step)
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
        default: begin
          state <= IDLE;
          kernel_seq <= ~kernel_seq;
        end
      endcase
    end
  end

  // settings stay steady through the solve and are copied at its start, so
  // that the crossing from clk_smp ends at flops
  always_ff @(posedge clk) begin
    if (start) begin
      shots_log2 <= cal_k;
      win_m1 <= cal_win_m1;
      numerator_shift <= 6'(cal_k) + 6'(cal_scale) + 6'd1;
      idle_half <= !live_half;
    end
  end

  // statistics memory reads, ground then excited
  always_ff @(posedge clk_compute) begin
    if (start)
      stat_address <= 8'd0;
    else if (step == 5'd0)
      stat_address <= {1'b1, slot[6:0]};
    else if (slot_last_step)
      stat_address <= {1'b0, slot[6:0] + 7'd1};
  end

  always_ff @(posedge clk_ground) begin
    sum_ground <= read_sum;
  end

  always_ff @(posedge clk_excited) begin
    sum_excited <= read_sum;
  end

  always_ff @(posedge clk_power) begin
    power_held <= read_power;
  end

  // one left shifter for three uses: the sign-extended pair sum by 47 - k in
  // steps 0 (I) and 1 (Q), which leaves floor(pair / 2^(k+1)) in bits 64 to
  // 48; the power sums by k in 2 and 3; |excited - ground| by k + 1 + scale in
  // 16 (I) and 17 (Q)
  assign mean_phase = (step <= 5'd1);
  assign numerator_phase = (step == 5'd16) || slot_last_step;
  assign q_half = (step == 5'd1) || slot_last_step;
  assign lower_sum = q_half ? sum_ground[63:32] : sum_ground[31:0];
  assign upper_sum = q_half ? sum_excited[63:32] : sum_excited[31:0];
  assign pair_result = mean_phase ? {upper_sum[31], upper_sum} + {lower_sum[31], lower_sum} :
                                    {upper_sum[31], upper_sum} - {lower_sum[31], lower_sum};
  assign difference_negative = pair_result[32];
  assign difference_magnitude = difference_negative ? -pair_result : pair_result;

  always_comb begin
    if (mean_phase) begin
      shift_input = {{15{pair_result[32]}}, pair_result};
      shift_amount = 6'd47 - 6'(shots_log2);
    end else if (numerator_phase) begin
      shift_input = {16'd0, difference_magnitude[31:0]};
      shift_amount = numerator_shift;
    end else begin
      shift_input = power_held;
      shift_amount = {1'b0, shots_log2};
    end
  end

  assign shifted = 80'(shift_input) << shift_amount;

  // squares as low x low, high x low (doubled) and high x high halves,
  // multiplied in steps 3 to 14 and added one step later
  always_comb begin
    case (step)
      5'd3, 5'd4, 5'd5: square_source = sum_ground[31:0];
      5'd6, 5'd7, 5'd8: square_source = sum_ground[63:32];
      5'd9, 5'd10, 5'd11: square_source = sum_excited[31:0];
      default: square_source = sum_excited[63:32];
    endcase
    case (step)
      5'd3, 5'd6, 5'd9, 5'd12: square_part = 2'd0;
      5'd4, 5'd7, 5'd10, 5'd13: square_part = 2'd1;
      default: square_part = 2'd2;
    endcase
  end

  assign square_low = {1'b0, square_source[15:0]};
  assign square_high = {square_source[31], square_source[31:16]};

  // shared 17 x 17 multiplier
  always_comb begin
    if (slot_last_step) begin
      multiplier_a = 17'(weight_i);
      multiplier_b = mean_i;
    end else if (step == 5'd0) begin
      multiplier_a = 17'(weight_q);
      multiplier_b = mean_q;
    end else begin
      multiplier_a = (square_part == 2'd0) ? square_low : square_high;
      multiplier_b = (square_part == 2'd2) ? square_high : square_low;
    end
  end

  assign product_next = multiplier_a * multiplier_b;

  always_ff @(posedge clk_compute) begin
    product <= product_next;
    product_part <= square_part;
  end

  always_comb begin
    case (product_part)
      2'd0: square_term = 64'(product);
      2'd1: square_term = 64'(product) << 17;
      default: square_term = 64'(product) << 32;
    endcase
  end

  // variance sum of both states: N sum(I^2 + Q^2) less the squared sums
  always_ff @(posedge clk_compute) begin
    if (step == 5'd2)
      variance_sum <= shifted[63:0];
    else if (step == 5'd3)
      variance_sum <= variance_sum + shifted[63:0];
    else if (step >= 5'd4 && step <= 5'd15)
      variance_sum <= variance_sum - square_term;
  end

  // pooled variance floored at one LSB squared
  assign floor_value = 64'd1 << {shots_log2, 1'b1};

  always_ff @(posedge clk_divisor) begin
    divisor <= (variance_sum < floor_value) ? floor_value : variance_sum;
  end

  // means of the bin whose sums are held, before the sums are replaced
  always_ff @(posedge clk_compute) begin
    if (step == 5'd0)
      mean_i <= shifted[64:48];
    if (step == 5'd1)
      mean_q <= shifted[64:48];
  end

  // I divides in steps 17 to 14 and Q in steps 0 to 15
  assign load_i = (step == 5'd16);
  assign test_i = slot_last_step;
  assign finish_i = (step == 5'd15);
  assign load_q = slot_last_step;
  assign test_q = (step == 5'd0);
  assign finish_q = (step == 5'd16);

  qrx_divider u_divider_i (
    .clk       (clk_compute),
    .load      (load_i),
    .numerator (shifted),
    .negative  (difference_negative),
    .divisor   (divisor),
    .test      (test_i),
    .finish    (finish_i),
    .weight    (weight_i),
    .saturated (saturated_i)
  );

  qrx_divider u_divider_q (
    .clk       (clk_compute),
    .load      (load_q),
    .numerator (shifted),
    .negative  (difference_negative),
    .divisor   (divisor),
    .test      (test_q),
    .finish    (finish_q),
    .weight    (weight_q),
    .saturated (saturated_q)
  );

  // threshold and statistics of the finished bin
  assign magnitude_i = weight_i[15] ? 15'(-weight_i) : weight_i[14:0];
  assign magnitude_q = weight_q[15] ? 15'(-weight_q) : weight_q[14:0];

  always_ff @(posedge clk_compute) begin
    if (start) begin
      threshold <= 40'd0;
      magnitude_or <= 15'd0;
      saturated_count <= 8'd0;
      zero_count <= 8'd0;
    end else begin
      if (step <= 5'd1 && slot >= 8'd2)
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

  always_ff @(posedge clk_result) begin
    if (qtr_rst) begin
      kstat_bits <= 4'd0;
      kstat_saturated <= 8'd0;
      kstat_zero <= 8'd0;
    end else begin
      kstat_bits <= largest_bits;
      kstat_saturated <= saturated_count;
      kstat_zero <= zero_count;
    end
  end

  always_ff @(posedge clk_result) begin
    shadow_threshold <= threshold;
  end

  // kernel words: computed bins, then zero words for bins W to 127
  always_ff @(posedge clk) begin
    if (start)
      zero_address <= 8'(cal_win_m1) + 8'd1;
    if (bin_write) begin
      write_address <= slot[6:0] - 7'd1;
      write_zero <= 1'b0;
    end else if (state == ZEROS && write_free && !zero_address[7]) begin
      write_address <= zero_address[6:0];
      write_zero <= 1'b1;
      zero_address <= zero_address + 8'd1;
    end
  end

endmodule
