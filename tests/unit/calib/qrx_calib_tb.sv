module qrx_calib_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int BINS = 128;

  typedef enum int {
    DATA_RANDOM,
    DATA_IDENTICAL,
    DATA_SATURATED,
    DATA_WEAK,
    DATA_FULL_SCALE
  } data_kind_t;

  typedef enum int {
    READ_NONE,
    READ_WINDOW,
    READ_RANDOM,
    READ_SWEEP,
    READ_HOLD,
    READ_BENCH
  } read_kind_t;

  logic        clk_smp;
  logic        clk_half;
  logic        clk_qtr;
  logic        scan_en;
  logic        half_rst;
  logic        qtr_rst;
  logic        bin_toggle;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic [6:0]  bin_index;
  logic        bin_cal;
  logic        bin_state;
  logic        bin_first;
  logic        bin_last;
  logic [4:0]  cal_k;
  logic [6:0]  cal_win_m1;
  logic [4:0]  cal_scale;
  logic        live_half;
  logic        kr_en;
  logic [6:0]  kr_addr;
  logic [63:0] kr_data;
  logic        kernel_seq;
  logic [39:0] shadow_threshold;
  logic [3:0]  kstat_bits;
  logic [7:0]  kstat_saturated;
  logic [7:0]  kstat_zero;

  qrx_calib dut (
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
    .cal_k            (cal_k),
    .cal_win_m1       (cal_win_m1),
    .cal_scale        (cal_scale),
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

  // clk_half and clk_qtr change on clk_smp rising edges, in the same step
  longint smp_cycle;
  longint qtr_cycle;

  initial begin
    clk_smp = 1'b0;
    clk_half = 1'b0;
    clk_qtr = 1'b0;
    smp_cycle = 0;
    qtr_cycle = 0;
    forever begin
      #455;
      clk_smp = 1'b1;
      clk_half = (smp_cycle % 2 == 0);
      clk_qtr = (smp_cycle % 4 < 2);
      if (smp_cycle % 4 == 0)
        qtr_cycle++;
      smp_cycle++;
      #454;
      clk_smp = 1'b0;
    end
  end

  // xorshift64* so that every simulator draws the same values
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int uniform(int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(next_random() % span);
  endfunction

  function automatic int clip16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32767)
      return -32767;
    return value;
  endfunction

  function automatic int noisy(int mean, int spread);
    int total;
    total = 0;
    for (int draw = 0; draw < 4; draw++)
      total += uniform(-spread, spread);
    return clip16(mean + total / 2);
  endfunction

  // statistics as the bench accumulates them
  longint sum_i [2][BINS];
  longint sum_q [2][BINS];
  longint power [2][BINS];

  // expected solve
  int     expected_weight_i [BINS];
  int     expected_weight_q [BINS];
  longint expected_threshold;
  int     expected_bits;
  int     expected_saturated;
  int     expected_zero;

  // kernel halves whose contents are known
  logic [31:0] known_word [2][BINS];
  bit          known_valid [2];

  int          errors;
  int          checked_reads;
  read_kind_t  read_kind;
  int          read_window;
  logic        read_pending;
  logic [6:0]  read_pending_address;
  bit          check_idle_half;
  logic        seq_seen;
  longint      last_bin_qtr;
  longint      solve_cycles;
  logic [7:0]  access_address [$];
  bit          access_read [2];
  bit          access_write [2];
  bit          access_checks;
  bit          solve_running;
  int          solve_bins;
  int          bin_accesses;
  int          solver_reads;
  int          held_steps;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // bins every 16 clk_smp cycles, fields held for all 16
  task automatic present_bin(int value_i, int value_q, int index, bit cal, bit state, bit first, bit last);
    @(posedge clk_smp);
    bin_toggle <= ~bin_toggle;
    bin_i <= 16'(value_i);
    bin_q <= 16'(value_q);
    bin_index <= 7'(index);
    bin_cal <= cal;
    bin_state <= state;
    bin_first <= first;
    bin_last <= last;
    if (last)
      last_bin_qtr = qtr_cycle;
    if (cal) begin
      if (access_address.size() > 0)
        fail($sformatf("calibration bin at %h was not read and written once in each statistics memory",
                       access_address[0]));
      access_address = '{{1'(state), 7'(index)}};
      access_read = '{1'b0, 1'b0};
      access_write = '{1'b0, 1'b0};
    end
    if (cal && last) begin
      solve_running = 1'b1;
      solve_bins = int'(cal_win_m1) + 1;
    end
    repeat (15)
      @(posedge clk_smp);
  endtask

  task automatic live_shot(int win);
    for (int b = 0; b < win; b++)
      present_bin(uniform(-32767, 32767), uniform(-32767, 32767), b, 1'b0, 1'(uniform(0, 1)), 1'(uniform(0, 1)), 1'b0);
  endtask

  // kernel reads as the integrator would make them, or harder
  always @(posedge clk_smp) begin
    case (read_kind)
      READ_WINDOW: begin
        kr_en <= (smp_cycle % 16 == 5);
        kr_addr <= 7'((smp_cycle / 16) % read_window);
      end
      READ_RANDOM: begin
        kr_en <= 1'(uniform(0, 1));
        kr_addr <= 7'(uniform(0, BINS - 1));
      end
      READ_SWEEP: begin
        kr_en <= 1'b1;
        kr_addr <= 7'(smp_cycle / 4);
      end
      READ_HOLD: begin
        kr_en <= 1'b1;
        kr_addr <= 7'd5;
      end
      READ_BENCH: ;
      default: kr_en <= 1'b0;
    endcase
  end

  // every read returns the live half unchanged, and the idle half once it is written
  always @(posedge clk_smp) begin
    if (read_pending) begin
      checked_reads++;
      if (known_valid[live_half] && kr_data[live_half * 32 +: 32] !== known_word[live_half][read_pending_address])
        fail($sformatf("live half %0d word %0d read %h, expected %h", live_half, read_pending_address,
                       kr_data[live_half * 32 +: 32], known_word[live_half][read_pending_address]));
      if (check_idle_half && kr_data[(1 - live_half) * 32 +: 32] !== known_word[1 - live_half][read_pending_address])
        fail($sformatf("idle half word %0d read %h, expected %h", read_pending_address,
                       kr_data[(1 - live_half) * 32 +: 32], known_word[1 - live_half][read_pending_address]));
    end
    read_pending <= kr_en;
    read_pending_address <= kr_addr;
  end

  always @(posedge clk_qtr) begin
    if (kernel_seq !== seq_seen) begin
      seq_seen = kernel_seq;
      solve_cycles = qtr_cycle - last_bin_qtr;
      solve_running = 1'b0;
    end
  end

  // statistics memory pins as the macros take them
  logic       stat_enable [2];
  logic       stat_write [2];
  logic [7:0] stat_pin_address [2];

  assign stat_enable[0]      = dut.u_sum_mem.u_macro.ce_in;
  assign stat_write[0]       = dut.u_sum_mem.u_macro.we_in;
  assign stat_pin_address[0] = dut.u_sum_mem.u_macro.addr_in;
  assign stat_enable[1]      = dut.u_power_mem.u_macro.ce_in;
  assign stat_write[1]       = dut.u_power_mem.u_macro.we_in;
  assign stat_pin_address[1] = dut.u_power_mem.u_macro.addr_in;

  // Each calibration bin is read once and written once at its own word in both memories,
  // and the solver only reads words of calibrated bins. In every other cycle the enables
  // must be low, so that the macros draw no read power.
  task automatic check_access(int memory);
    string name;
    name = (memory == 0) ? "sum" : "power";
    if (stat_enable[memory] === 1'b0)
      return;
    if (stat_enable[memory] !== 1'b1) begin
      fail($sformatf("%s memory enable is %b", name, stat_enable[memory]));
      return;
    end
    if (access_address.size() > 0 && stat_pin_address[memory] === access_address[0]) begin
      if (stat_write[memory] === 1'b0 && !access_read[memory]) begin
        access_read[memory] = 1'b1;
        bin_accesses++;
        return;
      end
      if (stat_write[memory] === 1'b1 && access_read[memory] && !access_write[memory]) begin
        access_write[memory] = 1'b1;
        bin_accesses++;
        return;
      end
    end
    if (solve_running && stat_write[memory] === 1'b0 && int'(stat_pin_address[memory][6:0]) < solve_bins) begin
      solver_reads++;
      return;
    end
    fail($sformatf("%s memory enabled at word %h (write %b) with no access due", name,
                   stat_pin_address[memory], stat_write[memory]));
  endtask

  always @(posedge clk_half) begin
    if (access_checks) begin
      check_access(0);
      check_access(1);
    end
    if (access_address.size() > 0 && access_write[0] && access_write[1])
      access_address.delete();
  end

  // memory clock gates
  // At each edge of its clock, a macro clock must rise if that cycle accesses the macro and stay
  // low otherwise. The enables are taken at the edge, before the registers move, and the macro
  // clocks 100 ps later.
  int  gated_edges [4];
  logic half_before;
  logic qtr_before;

  task automatic check_gate(string name, int index, logic memory_clock, logic due);
    if (memory_clock !== due)
      fail($sformatf("%s clock is %b in a cycle with access %b", name, memory_clock, due));
    else if (due)
      gated_edges[index]++;
  endtask

  always @(posedge clk_smp) begin
    logic half_edge;
    logic qtr_edge;
    logic sum_due;
    logic power_due;
    logic read_due;
    logic write_due;
    half_edge = clk_half && !half_before;
    qtr_edge = clk_qtr && !qtr_before;
    half_before = clk_half;
    qtr_before = clk_qtr;
    sum_due = dut.u_sum_mem.u_macro.ce_in;
    power_due = dut.u_power_mem.u_macro.ce_in;
    read_due = dut.u_kernel_mem.u_macro.ren_in;
    write_due = dut.u_solver.write_pending;
    #100;
    if (access_checks) begin
      if (half_edge) begin
        check_gate("sum memory", 0, dut.u_sum_mem.u_macro.clk, sum_due);
        check_gate("power memory", 1, dut.u_power_mem.u_macro.clk, power_due);
      end
      check_gate("kernel read", 2, dut.u_kernel_mem.u_macro.rclk, read_due);
      if (qtr_edge)
        check_gate("kernel write", 3, dut.u_kernel_mem.u_macro.wclk, write_due);
    end
  end

  // the variance sum of a bin is formed in steps 2 to 15 and held from step 16 until the
  // next bin loads it, so the divisor can take it in step 16 alone
  logic [63:0] variance_before;
  logic [4:0]  step_before;

  always @(negedge clk_qtr) begin
    if (access_checks && (step_before < 5'd2 || step_before > 5'd15)) begin
      held_steps++;
      if (dut.u_solver.variance_sum !== variance_before)
        fail($sformatf("variance sum changed from %h to %h in step %0d", variance_before,
                       dut.u_solver.variance_sum, step_before));
    end
    variance_before = dut.u_solver.variance_sum;
    step_before = dut.u_solver.step;
  end

  // the solver's power operand loads in steps 1 and 2 of a bin alone, so it changes only at a
  // clk_qtr edge that ends one of them
  logic [47:0] power_before;
  logic        power_due_before;
  int          operand_cycles;

  always @(negedge clk_qtr) begin
    if (access_checks) begin
      operand_cycles++;
      if (dut.u_solver.power_held !== power_before && !power_due_before)
        fail($sformatf("solver power operand changed from %h to %h outside steps 1 and 2", power_before,
                       dut.u_solver.power_held));
    end
    power_before = dut.u_solver.power_held;
  end

  // the enable as the rising edge finds it, before the load
  always @(posedge clk_qtr) begin
    power_due_before = qtr_rst || (dut.u_solver.in_bins && (dut.u_solver.step == 5'd1 || dut.u_solver.step == 5'd2));
  end

  // the solve written out from the arithmetic of the interface
  function automatic int weight_of(longint ground, longint excited, int shift, logic [64:0] divisor, output bit saturated);
    logic signed [127:0] numerator;
    logic signed [127:0] quotient;
    numerator = 128'(excited - ground);
    numerator = numerator <<< shift;
    quotient = numerator / $signed({63'd0, divisor});
    saturated = (quotient > 32767) || (quotient < -32767);
    if (quotient > 32767)
      return 32767;
    if (quotient < -32767)
      return -32767;
    return int'(quotient);
  endfunction

  task automatic solve_expected(int k, int win, int scale);
    logic [63:0] variance [2];
    logic [64:0] divisor;
    logic [64:0] floor_value;
    bit          saturated_i;
    bit          saturated_q;
    longint      mean_i;
    longint      mean_q;
    int          largest;
    floor_value = 65'd1 << (2 * k + 1);
    largest = 0;
    expected_threshold = 0;
    expected_saturated = 0;
    expected_zero = 0;
    for (int b = 0; b < BINS; b++) begin
      expected_weight_i[b] = 0;
      expected_weight_q[b] = 0;
    end
    for (int b = 0; b < win; b++) begin
      for (int s = 0; s < 2; s++)
        variance[s] = (64'(power[s][b]) << k) - (64'(sum_i[s][b] * sum_i[s][b]) + 64'(sum_q[s][b] * sum_q[s][b]));
      divisor = {1'b0, variance[0]} + {1'b0, variance[1]};
      if (divisor < floor_value)
        divisor = floor_value;
      expected_weight_i[b] = weight_of(sum_i[0][b], sum_i[1][b], k + 1 + scale, divisor, saturated_i);
      expected_weight_q[b] = weight_of(sum_q[0][b], sum_q[1][b], k + 1 + scale, divisor, saturated_q);
      mean_i = (sum_i[0][b] + sum_i[1][b]) >>> (k + 1);
      mean_q = (sum_q[0][b] + sum_q[1][b]) >>> (k + 1);
      expected_threshold += longint'(expected_weight_i[b]) * mean_i + longint'(expected_weight_q[b]) * mean_q;
      if (saturated_i || saturated_q)
        expected_saturated++;
      if (expected_weight_i[b] == 0 && expected_weight_q[b] == 0)
        expected_zero++;
      largest = (expected_weight_i[b] < 0 ? -expected_weight_i[b] : expected_weight_i[b]) > largest ?
                (expected_weight_i[b] < 0 ? -expected_weight_i[b] : expected_weight_i[b]) : largest;
      largest = (expected_weight_q[b] < 0 ? -expected_weight_q[b] : expected_weight_q[b]) > largest ?
                (expected_weight_q[b] < 0 ? -expected_weight_q[b] : expected_weight_q[b]) : largest;
    end
    expected_bits = 0;
    while ((largest >> expected_bits) != 0)
      expected_bits++;
  endtask

  // one calibration of 2N labelled shots, checked word by word
  task automatic calibrate(string name, int k, int win, int scale, data_kind_t data_kind, read_kind_t solve_reads,
                           int live_every);
    int          shots_left [2];
    int          taken [2];
    int          mean_i [2][BINS];
    int          mean_q [2][BINS];
    int          fixed_i [2][BINS];
    int          fixed_q [2][BINS];
    int          spread;
    int          state;
    int          value_i;
    int          value_q;
    int          idle;
    longint      timeout;
    logic [63:0] word;
    logic        seq_before;

    spread = uniform(0, 3000);
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < BINS; b++) begin
        case (data_kind)
          DATA_WEAK: begin
            mean_i[s][b] = uniform(-40, 40);
            mean_q[s][b] = uniform(-40, 40);
          end
          DATA_SATURATED, DATA_FULL_SCALE: begin
            mean_i[s][b] = (s == 0) ? -32767 : 32767;
            mean_q[s][b] = (uniform(0, 1) == 1) ? 32767 : -32767;
          end
          default: begin
            mean_i[s][b] = uniform(-20000, 20000);
            mean_q[s][b] = uniform(-20000, 20000);
          end
        endcase
        fixed_i[s][b] = noisy(mean_i[s][b], spread);
        fixed_q[s][b] = noisy(mean_q[s][b], spread);
      end
    end
    if (data_kind == DATA_WEAK)
      spread = uniform(2000, 8000);
    if (data_kind == DATA_FULL_SCALE)
      spread = 30;

    // a negative scale asks for weights of about 2^10 at a mean step of 20,000
    if (scale < 0) begin
      scale = 0;
      while (scale < 31 && (longint'(60000) << scale) < (longint'(2 * spread * spread + 1) << 10))
        scale++;
      scale = scale + uniform(-2, 2);
      scale = scale < 0 ? 0 : (scale > 31 ? 31 : scale);
    end

    seq_before = kernel_seq;
    cal_k <= 5'(k);
    cal_win_m1 <= 7'(win - 1);
    cal_scale <= 5'(scale);
    read_kind <= READ_WINDOW;
    read_window = win;
    check_idle_half = 1'b0;
    repeat (uniform(1, 4))
      @(posedge clk_smp);

    shots_left[0] = 1 << k;
    shots_left[1] = 1 << k;
    taken[0] = 0;
    taken[1] = 0;
    while (shots_left[0] + shots_left[1] > 0) begin
      if (live_every > 0 && uniform(1, live_every) == 1)
        live_shot(win);
      if (shots_left[0] == 0)
        state = 1;
      else if (shots_left[1] == 0)
        state = 0;
      else
        state = uniform(0, 1);
      for (int b = 0; b < win; b++) begin
        case (data_kind)
          DATA_IDENTICAL: begin
            value_i = fixed_i[state][b];
            value_q = fixed_q[state][b];
          end
          DATA_SATURATED: begin
            value_i = mean_i[state][b];
            value_q = mean_q[state][b];
          end
          DATA_FULL_SCALE: begin
            value_i = clip16(mean_i[state][b] + (mean_i[state][b] > 0 ? -uniform(0, spread) : uniform(0, spread)));
            value_q = clip16(mean_q[state][b] + (mean_q[state][b] > 0 ? -uniform(0, spread) : uniform(0, spread)));
          end
          default: begin
            value_i = noisy(mean_i[state][b], spread);
            value_q = noisy(mean_q[state][b], spread);
          end
        endcase
        if (taken[state] == 0) begin
          sum_i[state][b] = value_i;
          sum_q[state][b] = value_q;
          power[state][b] = longint'(value_i) * value_i + longint'(value_q) * value_q;
        end else begin
          sum_i[state][b] += value_i;
          sum_q[state][b] += value_q;
          power[state][b] += longint'(value_i) * value_i + longint'(value_q) * value_q;
        end
        present_bin(value_i, value_q, b, 1'b1, 1'(state), taken[state] == 0,
                    shots_left[0] + shots_left[1] == 1 && b == win - 1);
      end
      taken[state]++;
      shots_left[state]--;
    end

    // live windows go on through the solve
    solve_expected(k, win, scale);
    read_kind <= solve_reads;
    timeout = smp_cycle + 20000;
    while (kernel_seq === seq_before && smp_cycle < timeout) begin
      if (solve_reads == READ_HOLD && smp_cycle > timeout - 20000 + 700)
        read_kind <= READ_WINDOW;
      present_bin(uniform(-32767, 32767), uniform(-32767, 32767), uniform(0, win - 1), 1'b0, 1'b0, 1'b0, 1'b0);
    end
    read_kind <= READ_NONE;
    repeat (8)
      @(posedge clk_qtr);
    read_kind <= READ_BENCH;
    if (kernel_seq === seq_before) begin
      fail($sformatf("%s: kernel_seq never changed", name));
      return;
    end

    // threshold and statistics
    if (shadow_threshold !== 40'(expected_threshold))
      fail($sformatf("%s: threshold %0d, expected %0d", name, $signed(shadow_threshold), expected_threshold));
    if (kstat_bits !== 4'(expected_bits) || kstat_saturated !== 8'(expected_saturated) || kstat_zero !== 8'(expected_zero))
      fail($sformatf("%s: kstat bits %0d saturated %0d zero %0d, expected %0d %0d %0d", name, kstat_bits,
                     kstat_saturated, kstat_zero, expected_bits, expected_saturated, expected_zero));

    // every word of the idle half, and the live half kept
    idle = 1 - int'(live_half);
    for (int b = 0; b < BINS; b++)
      known_word[idle][b] = {16'(expected_weight_q[b]), 16'(expected_weight_i[b])};
    known_valid[idle] = 1'b1;
    check_idle_half = 1'b1;
    for (int b = 0; b < BINS; b++) begin
      @(posedge clk_smp);
      kr_en <= 1'b1;
      kr_addr <= 7'(b);
    end
    @(posedge clk_smp);
    kr_en <= 1'b0;
    repeat (2)
      @(posedge clk_smp);
    check_idle_half = 1'b0;
    read_kind <= READ_NONE;

    word = {known_word[1][0], known_word[0][0]};
    $display("%-22s k=%0d W=%0d scale=%0d: solve %0d clk_qtr cycles after the last bin, threshold %0d, kstat %0d/%0d/%0d, word 0 %h",
             name, k, win, scale, solve_cycles, expected_threshold, expected_bits, expected_saturated,
             expected_zero, word);

    // the integrator swaps halves at its next window
    live_half <= ~live_half;
    @(posedge clk_smp);
  endtask

  // both resets together, while the unit is busy; the front end's bin
  // registers are cleared as the core reset clears them
  task automatic reset_unit(int cycles);
    @(posedge clk_smp);
    half_rst <= 1'b1;
    qtr_rst <= 1'b1;
    bin_toggle <= 1'b0;
    bin_cal <= 1'b0;
    bin_last <= 1'b0;
    repeat (cycles)
      @(posedge clk_smp);
    half_rst <= 1'b0;
    qtr_rst <= 1'b0;
    access_address.delete();
    solve_running = 1'b0;
    @(posedge clk_qtr);
    #1;
    if (kernel_seq !== 1'b0 || kstat_bits !== 4'd0 || kstat_saturated !== 8'd0 || kstat_zero !== 8'd0)
      fail("reset left kernel_seq or kstat set");
    known_valid[0] = 1'b0;
    known_valid[1] = 1'b0;
    live_half <= 1'b0;
  endtask

  // a calibration cut by a reset in its shots or in its solve
  task automatic interrupted_calibration(int wait_cycles);
    cal_k <= 5'd1;
    cal_win_m1 <= 7'd127;
    cal_scale <= 5'd4;
    for (int shot = 0; shot < 4; shot++)
      for (int b = 0; b < BINS; b++)
        present_bin(uniform(-9000, 9000), uniform(-9000, 9000), b, 1'b1, 1'(shot % 2), shot < 2, shot == 3 && b == BINS - 1);
    repeat (wait_cycles)
      @(posedge clk_smp);
    reset_unit(16);
  endtask

  initial begin
    longint unsigned seed;
    bit quick;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    quick = $test$plusargs("quick");
    random_state = seed * 64'h9e37_79b9_7f4a_7c15 + 1;
    errors = 0;
    checked_reads = 0;
    scan_en = 1'b0;
    half_rst = 1'b1;
    qtr_rst = 1'b1;
    bin_toggle = 1'b0;
    bin_i = 16'd0;
    bin_q = 16'd0;
    bin_index = 7'd0;
    bin_cal = 1'b0;
    bin_state = 1'b0;
    bin_first = 1'b0;
    bin_last = 1'b0;
    cal_k = 5'd1;
    cal_win_m1 = 7'd127;
    cal_scale = 5'd0;
    live_half = 1'b0;
    kr_en = 1'b0;
    kr_addr = 7'd0;
    read_kind = READ_NONE;
    read_window = 1;
    read_pending = 1'b0;
    check_idle_half = 1'b0;
    seq_seen = 1'b0;
    known_valid[0] = 1'b0;
    known_valid[1] = 1'b0;
    access_checks = 1'b0;
    solve_running = 1'b0;
    solve_bins = 0;
    bin_accesses = 0;
    solver_reads = 0;
    held_steps = 0;
    operand_cycles = 0;
    half_before = 1'b0;
    qtr_before = 1'b0;
    for (int gate = 0; gate < 4; gate++)
      gated_edges[gate] = 0;
    repeat (16)
      @(posedge clk_smp);
    half_rst <= 1'b0;
    qtr_rst <= 1'b0;
    access_checks = 1'b1;
    repeat (8)
      @(posedge clk_smp);

    calibrate("two shots", 1, 128, -1, DATA_RANDOM, READ_WINDOW, 0);
    calibrate("one bin", 3, 1, -1, DATA_RANDOM, READ_WINDOW, 4);
    calibrate("identical shots", 2, 17, uniform(0, 6), DATA_IDENTICAL, READ_RANDOM, 0);
    calibrate("saturated bins", 2, 40, uniform(0, 4), DATA_SATURATED, READ_SWEEP, 0);
    calibrate("saturated weights", 3, 128, 31, DATA_RANDOM, READ_RANDOM, 0);
    calibrate("small scale", 3, 128, 0, DATA_RANDOM, READ_WINDOW, 0);
    calibrate("weak tone", 4, 64, uniform(14, 22), DATA_WEAK, READ_WINDOW, 3);
    calibrate("held read", 1, 128, -1, DATA_RANDOM, READ_HOLD, 0);
    calibrate("sweep", 2, uniform(1, 127), -1, DATA_RANDOM, READ_SWEEP, 5);
    for (int run = 0; run < 3; run++)
      calibrate("random", uniform(1, 5), uniform(1, 128), -1, DATA_RANDOM, read_kind_t'(uniform(0, 3)), 6);
    interrupted_calibration(600);
    calibrate("after solve reset", 2, 128, -1, DATA_RANDOM, READ_WINDOW, 0);
    present_bin(100, 100, 0, 1'b1, 1'b0, 1'b1, 1'b0);
    present_bin(100, 100, 1, 1'b1, 1'b0, 1'b1, 1'b0);
    reset_unit(16);
    calibrate("after shot reset", 1, 7, -1, DATA_RANDOM, READ_RANDOM, 0);
    if (!quick)
      calibrate("full-scale sums", 16, 1, 4, DATA_FULL_SCALE, READ_WINDOW, 0);

    if (access_address.size() > 0)
      fail($sformatf("last calibration bin at %h was not read and written once in each statistics memory",
                     access_address[0]));
    $display("kernel reads checked: %0d", checked_reads);
    $display("memory clock edges checked: sum %0d, power %0d, kernel read %0d, kernel write %0d",
             gated_edges[0], gated_edges[1], gated_edges[2], gated_edges[3]);
    $display("statistics accesses checked: %0d for bins, %0d solver reads; variance sum held in %0d clk_qtr cycles",
             bin_accesses, solver_reads, held_steps);
    $display("solver power operand checked in %0d clk_qtr cycles", operand_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(64'd40_000_000_000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
