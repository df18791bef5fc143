`timescale 1ns/1ps

module qrx_tb;
  import qrx_ref_pkg::*;
  import qrx_tb_pkg::*;

  localparam int TONES = 4;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime COPY_MARGIN = 250.0;
  localparam realtime IRQ_LATENCY = 50.0;
  localparam int SAMPLE_RING = 16384;
  localparam int READY_EDGE_MIN = 6;
  localparam int REFRESH_LIMIT = 4096;
  localparam int SOLVE_MIN_QTR = 128;

  localparam int READY_NO = 0;
  localparam int READY_UNKNOWN = 1;
  localparam int READY_YES = 2;

  localparam int SIGNAL_TONES = 0;
  localparam int SIGNAL_IDENTICAL = 1;
  localparam int SIGNAL_FULL_SCALE = 2;
  localparam int SIGNAL_RANDOM = 3;

  // ports
  logic clk_smp;
  logic rst_n;
  logic [11:0] sample0;
  logic [11:0] sample1;
  logic shot_start;
  logic [1:0] shot_label;
  wire [TONES-1:0] res_valid;
  wire [TONES-1:0] res_state;
  wire [24*TONES-1:0] res_integral;
  logic hclk;
  logic hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  qrx dut (
    .clk_smp       (clk_smp),
    .rst_n         (rst_n),
    .sample0       (sample0),
    .sample1       (sample1),
    .shot_start    (shot_start),
    .shot_label    (shot_label),
    .res_valid     (res_valid),
    .res_state     (res_state),
    .res_integral  (res_integral),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name;
  int seed;
  realtime smp_period;
  realtime hclk_phase;
  realtime watchdog_ns;
  int error_count;
  bit checks_on;
  bit verbose;
  qrx_ref_model model;

  // clk_smp side
  longint edge_index;
  bit core_in_reset;
  longint reset_first_edge;
  longint release_edge;
  longint change_allowed_until;
  int smp_ready;
  int generation;
  int sample_ring [SAMPLE_RING];
  qrx_window open_window;
  qrx_window inflight [$];
  qrx_window expected [$];
  logic [TONES-1:0] last_state;
  logic [24*TONES-1:0] last_integral;

  // register copy and pulses
  realtime copy_changed_time;
  bit abandon_pending;
  realtime abandon_time;
  bit clear_pending;
  realtime clear_time;

  // solve
  bit solve_active;
  bit end_known;
  realtime solve_e_time;
  longint solve_sure_edge;
  realtime solve_lo;
  realtime irq_rise_time;
  bit refresh_observable;
  bit refresh_reported;
  int last_refresh;
  qrx_window ambiguous_windows [$];

  // hclk side
  longint hclk_cycle;
  realtime rst_fall_time;
  realtime rst_rise_time;
  realtime hreset_fall_time;
  realtime hreset_rise_time;
  realtime irq_enable_time;
  bit hclk_ready_known;
  int irq_writes;
  logic [31:0] pre_reset_values [logic [11:0]][$];
  qrx_ahb_transfer ahb_pending [$];
  qrx_ahb_transfer addr_slot;
  qrx_ahb_transfer data_slot;
  qrx_ahb_transfer core_reads [$];
  bit error_first;
  bit phantom_busy;
  int phantom_wait;
  logic phantom_ready;

  // stimulus
  int shot_plan [longint];
  logic [TONES_MAX-1:0] shot_plan_states [longint];
  logic [TONES_MAX-1:0] driven_states;
  int signal_mode;
  int noise_level;
  int background_level;
  int ramp_bins;
  int signal_amplitude [TONES_MAX][2];
  logic [31:0] signal_offset [TONES_MAX][2];

  // figures
  bit measure_intervals;
  longint last_result_edge;
  int window_cycles;
  int decision_cycles;
  int live_decisions;
  int correct_decisions;
  int refused_expected;

  assign ahb_hready = phantom_busy ? phantom_ready : ahb_hreadyout;

  // reporting
  function automatic void fail(string message);
    error_count++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void stimulus_fault(string message);
    fail({"stimulus: ", message});
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  initial begin
    test_name = "workload";
    seed = 1;
    smp_period = 0.909;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", smp_period));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    hclk_phase = real'($urandom_range(999)) / 1000.0 * HCLK_PERIOD;
    clk_smp = 1'b0;
    hclk = 1'b0;
    scan_clk = 1'b0;
    fork
      forever begin
        #(smp_period / 2.0) clk_smp = 1'b1;
        #(smp_period / 2.0) clk_smp = 1'b0;
      end
      begin
        #(hclk_phase);
        forever begin
          #(HCLK_PERIOD / 2.0) hclk = 1'b1;
          #(HCLK_PERIOD / 2.0) hclk = 1'b0;
        end
      end
    join_none
  end

  // start state of the bench
  initial begin
    error_count = 0;
    checks_on = 1'b0;
    model = new(TONES);
    edge_index = 0;
    core_in_reset = 1'b1;
    reset_first_edge = 0;
    release_edge = 0;
    change_allowed_until = 0;
    smp_ready = READY_NO;
    generation = 0;
    foreach (sample_ring[i])
      sample_ring[i] = 0;
    open_window = null;
    last_state = '0;
    last_integral = '0;
    copy_changed_time = 0;
    abandon_pending = 1'b0;
    abandon_time = 0;
    clear_pending = 1'b0;
    clear_time = 0;
    solve_active = 1'b0;
    end_known = 1'b0;
    solve_e_time = 0;
    solve_sure_edge = 0;
    solve_lo = 0;
    irq_rise_time = 0;
    refresh_observable = 1'b0;
    refresh_reported = 1'b0;
    last_refresh = 0;
    hclk_cycle = 0;
    rst_fall_time = 0;
    rst_rise_time = 0;
    hreset_fall_time = 0;
    hreset_rise_time = 0;
    irq_enable_time = 0;
    hclk_ready_known = 1'b0;
    irq_writes = 0;
    addr_slot = null;
    data_slot = null;
    error_first = 1'b0;
    phantom_busy = 1'b0;
    phantom_wait = 0;
    phantom_ready = 1'b1;
    driven_states = '0;
    signal_mode = SIGNAL_TONES;
    noise_level = 120;
    background_level = 60;
    ramp_bins = 12;
    foreach (signal_amplitude[t, s]) begin
      signal_amplitude[t][s] = 0;
      signal_offset[t][s] = '0;
    end
    measure_intervals = 1'b0;
    last_result_edge = -1;
    window_cycles = 0;
    decision_cycles = 0;
    live_decisions = 0;
    correct_decisions = 0;
    refused_expected = 0;

    rst_n = 1'b0;
    hresetn = 1'b0;
    sample0 = '0;
    sample1 = '0;
    shot_start = 1'b0;
    shot_label = 2'd0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // run selection
  initial begin
    #0.001;
    case (test_name)
      "workload": watchdog_ns = 90_000;
      "wide": watchdog_ns = 2_600_000;
      default: watchdog_ns = 60_000;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    $display("test %s seed %0d clk_smp %0.3f ns hclk %0.3f ns", test_name, seed, smp_period,
             HCLK_PERIOD);
    power_on();
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "calibration": test_calibration();
      "variance": test_variance();
      "scale": test_scale();
      "swap": test_swap();
      "short_window": test_short_window();
      "wide": test_wide();
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet();
    $display("test %s done at %0.1f ns after %0d clk_smp cycles", test_name, $realtime, edge_index);
    finish_run();
  end

  // clk_smp edge: check what the last edge loaded, then take this edge's inputs
  always @(posedge clk_smp) begin
    edge_index++;
    if (checks_on)
      check_results(edge_index - 1);
    core_edge(edge_index);
    track_core_reads();
  end

  function automatic bit window_open(longint n);
    if (open_window == null)
      return 1'b0;
    return n <= open_window.accept_edge + CYCLES_PER_BIN * open_window.win - 1;
  endfunction

  function automatic void core_edge(longint n);
    bit accept;
    bit was_active;
    sample_ring[(2 * n) % SAMPLE_RING] = int'($signed(sample0));
    sample_ring[(2 * n + 1) % SAMPLE_RING] = int'($signed(sample1));

    // core reset
    if (rst_n !== 1'b1) begin
      if (!core_in_reset)
        enter_core_reset(n);
      change_allowed_until = n + 10;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_edge = n;
      change_allowed_until = n + 10;
    end
    if (smp_ready == READY_NO && n >= release_edge + READY_EDGE_MIN)
      smp_ready = READY_UNKNOWN;

    // shot control
    accept = 1'b0;
    if (shot_start === 1'b1 && smp_ready != READY_NO) begin
      if (smp_ready == READY_UNKNOWN)
        stimulus_fault($sformatf("shot at edge %0d while the core may not be ready", n));
      if (window_open(n)) begin
        if (clear_pending)
          stimulus_fault("ignored shot while CTRL.CLEAR may be arriving");
        model.count_ignored();
      end else
        accept = 1'b1;
    end

    // register copy pulses
    if (abandon_pending && (accept || !window_open(n))) begin
      if ($realtime >= abandon_time + COPY_MARGIN) begin
        was_active = model.cal_active;
        model.abandon();
        if (was_active && !model.cal_active)
          generation++;
        abandon_pending = 1'b0;
      end else if (accept)
        stimulus_fault("shot accepted while an abandon may be arriving");
    end
    if (clear_pending && $realtime >= clear_time + COPY_MARGIN) begin
      model.clear_counts();
      clear_pending = 1'b0;
    end

    if (accept)
      accept_shot(n);
    foreach (inflight[i])
      if (inflight[i].last_edge == n) begin
        complete_window(inflight[i], n);
        inflight.delete(i);
        break;
      end
  endfunction

  function automatic void enter_core_reset(longint n);
    core_in_reset = 1'b1;
    reset_first_edge = n;
    for (int i = expected.size() - 1; i >= 0; i--) begin
      if (expected[i].due_edge > n + 1)
        expected.delete(i);
      else
        expected[i].optional = 1'b1;
    end
    inflight.delete();
    open_window = null;
    model.core_reset();
    generation++;
    solve_active = 1'b0;
    end_known = 1'b0;
    ambiguous_windows.delete();
    abandon_pending = 1'b0;
    clear_pending = 1'b0;
    smp_ready = READY_NO;
  endfunction

  function automatic void accept_shot(longint n);
    qrx_window w;
    bit first;
    bit end_possible;
    w = new();
    w.accept_edge = n;
    w.accept_time = $realtime;
    w.label = shot_label;
    if ($realtime < copy_changed_time + COPY_MARGIN || hresetn !== 1'b1)
      stimulus_fault($sformatf("shot at edge %0d while a register copy may be in flight", n));
    end_possible = solve_active && !end_known && $realtime >= solve_lo;
    if (end_possible && (shot_label == 2'd1 || shot_label == 2'd2))
      stimulus_fault($sformatf("labelled shot at edge %0d while the solve may be ending", n));
    w.kind = model.accept_shot(shot_label, model.registers, first);
    w.settings = model.settings(model.registers).copy();
    w.win = w.settings.win();
    w.last_edge = n + WINDOW_DELAY + CYCLES_PER_BIN * w.win - 1;
    w.generation = generation;
    w.ambiguous = end_possible;
    for (int t = 0; t < TONES_MAX; t++) begin
      w.old_kernel[t] = model.live[t];
      w.new_kernel[t] = model.solved[t];
    end
    if (shot_label == 2'd1 || shot_label == 2'd2) begin
      w.state = (shot_label == 2'd2) ? 1 : 0;
      w.tone_state = (shot_label == 2'd2) ? '1 : '0;
    end else
      w.tone_state = driven_states;
    if (w.kind == SHOT_CAL) begin
      w.first_of_state = first;
      w.last_of_cal = model.solve_pending;
    end
    if (w.kind == SHOT_REFUSED && clear_pending)
      stimulus_fault("refused shot while CTRL.CLEAR may be arriving");
    open_window = w;
    inflight.push_back(w);
    if (verbose)
      $display("%0.3f ns edge %0d accepted label %0d kind %s W %0d%s", $realtime, n, w.label,
               w.kind.name(), w.win, w.ambiguous ? " (kernel either)" : "");
  endfunction

  function automatic void complete_window(qrx_window w, longint n);
    int samples [];
    int bins_i [BINS];
    int bins_q [BINS];
    longint sum;
    longint first;
    samples = new[SAMPLES_PER_BIN * w.win];
    first = 2 * (w.accept_edge + WINDOW_DELAY);
    foreach (samples[i])
      samples[i] = sample_ring[(first + i) % SAMPLE_RING];
    for (int t = 0; t < TONES; t++) begin
      foreach (bins_i[b]) begin
        bins_i[b] = 0;
        bins_q[b] = 0;
      end
      for (int b = 0; b < w.win; b++)
        model.mix_bin(samples, 0, w.settings.freq[t], w.settings.phase[t], b, bins_i[b], bins_q[b]);
      sum = model.window_sum(bins_i, bins_q, w.old_kernel[t], w.win);
      w.state_old[t] = model.decide(sum, w.old_kernel[t]);
      w.integral_old[t] = model.integral_field(sum);
      if (w.ambiguous) begin
        sum = model.window_sum(bins_i, bins_q, w.new_kernel[t], w.win);
        w.state_new[t] = model.decide(sum, w.new_kernel[t]);
        w.integral_new[t] = model.integral_field(sum);
      end
      if (w.kind == SHOT_CAL && w.generation == generation)
        for (int b = 0; b < w.win; b++)
          model.stats[t].add_bin(w.state, b, bins_i[b], bins_q[b], w.first_of_state);
    end
    w.due_edge = n + DECISION_CYCLES;
    expected.push_back(w);
    if (w.last_of_cal && w.generation == generation) begin
      model.solve_all();
      if (model.irq_kernel)
        stimulus_fault("IRQ.KERNEL must be clear before a solve ends");
      solve_active = 1'b1;
      end_known = 1'b0;
      solve_e_time = $realtime;
      solve_sure_edge = n + 64;
      solve_lo = $realtime + 4 * SOLVE_MIN_QTR * smp_period;
      refresh_observable = model.irq_enable;
      refresh_reported = 1'b0;
      ambiguous_windows.delete();
    end
  endfunction

  // results
  function automatic void check_results(longint d);
    qrx_window w;
    w = null;
    while (expected.size() > 0 && expected[0].due_edge < d) begin
      if (!expected[0].optional)
        fail($sformatf("result of the window accepted at edge %0d was not checked",
                       expected[0].accept_edge));
      void'(expected.pop_front());
    end
    if (expected.size() > 0 && expected[0].due_edge == d)
      w = expected.pop_front();
    if (w != null) begin
      if (res_valid !== '1) begin
        if (!w.optional)
          fail($sformatf("no result at edge %0d for the window accepted at edge %0d (res_valid %b)",
                         d, w.accept_edge, res_valid));
      end else
        check_window_result(w, d);
    end else if (res_valid !== '0) begin
      fail($sformatf("res_valid %b at edge %0d with no window due", res_valid, d));
    end else if (d > change_allowed_until
                 && (res_state !== last_state || res_integral !== last_integral)) begin
      fail($sformatf("result outputs changed at edge %0d without res_valid", d));
    end
    last_state = res_state;
    last_integral = res_integral;
  endfunction

  function automatic void check_window_result(qrx_window w, longint d);
    bit ok_old;
    bit ok_new;
    logic [23:0] got;
    ok_old = 1'b1;
    ok_new = w.ambiguous;
    for (int t = 0; t < TONES; t++) begin
      got = res_integral[24*t +: 24];
      if (res_state[t] !== w.state_old[t] || got !== w.integral_old[t])
        ok_old = 1'b0;
      if (res_state[t] !== w.state_new[t] || got !== w.integral_new[t])
        ok_new = 1'b0;
    end
    if (!ok_old && !ok_new) begin
      for (int t = 0; t < TONES; t++)
        fail($sformatf("tone %0d window at edge %0d (W %0d, label %0d): state %b integral %06h, model %b %06h%s",
                       t, w.accept_edge, w.win, w.label, res_state[t], res_integral[24*t +: 24],
                       w.state_old[t], w.integral_old[t],
                       w.ambiguous ? $sformatf(" or %b %06h", w.state_new[t], w.integral_new[t]) : ""));
    end
    w.checked = 1'b1;
    w.matched_old = ok_old;
    w.matched_new = ok_new;
    if (w.ambiguous) begin
      ambiguous_windows.push_back(w);
      check_swap_order();
    end
    if (int'(d - w.last_edge) > decision_cycles)
      decision_cycles = int'(d - w.last_edge);
    if (measure_intervals && last_result_edge >= 0 && int'(d - last_result_edge) > window_cycles)
      window_cycles = int'(d - last_result_edge);
    last_result_edge = d;
    if (w.kind == SHOT_LIVE && w.label == 2'd0 && model.live[0].threshold != 0) begin
      for (int t = 0; t < TONES; t++) begin
        live_decisions++;
        if (res_state[t] == w.tone_state[t])
          correct_decisions++;
      end
    end
  endfunction

  // a new kernel is bound to whole windows, and never before one that kept the old
  function automatic void check_swap_order();
    bit seen_new;
    if (!end_known)
      return;
    seen_new = 1'b0;
    foreach (ambiguous_windows[i]) begin
      qrx_window w;
      w = ambiguous_windows[i];
      if (!w.checked)
        continue;
      if (w.accept_time < solve_lo && !w.matched_old)
        fail($sformatf("window at edge %0d used the new kernel before the solve ended",
                       w.accept_edge));
      if (seen_new && !w.matched_new)
        fail($sformatf("window at edge %0d went back to the old kernel", w.accept_edge));
      if (w.matched_new && !w.matched_old)
        seen_new = 1'b1;
    end
  endfunction

  // core register values that a read may return now
  function automatic void allow_core_values(qrx_ahb_transfer tr);
    int t;
    bit solving_either;
    logic [31:0] value;
    solving_either = model.solve_pending && !(solve_active && edge_index >= solve_sure_edge);
    tr.allow(model.read_core(tr.addr, model.solve_pending));
    if (solving_either)
      tr.allow(model.read_core(tr.addr, 1'b0));
    t = register_tone(tr.addr);
    if (solve_active && !end_known && $realtime >= solve_lo) begin
      case (tr.addr)
        ADDR_STATUS: begin
          value = model.read_core(tr.addr, 1'b0);
          value[1] = 1'b0;
          value[23:8] = '0;
          tr.allow(value);
        end
        ADDR_SHOT_IGNORED, ADDR_SHOT_REFUSED: ;
        default:
          if (register_offset(tr.addr) == OFFSET_THRESH)
            tr.allow(model.solved[t].thresh_register());
          else
            tr.allow(model.solved[t].kstat());
      endcase
    end
    if (model.bind_pending && tr.addr >= ADDR_TONE_BASE && register_offset(tr.addr) == OFFSET_THRESH)
      tr.allow(model.solved[t].thresh_register());
  endfunction

  function automatic void track_core_reads();
    foreach (core_reads[i])
      if (!core_reads[i].reset_seen)
        allow_core_values(core_reads[i]);
  endfunction

  // resets seen from the fabric side
  always @(negedge rst_n) begin
    logic [11:0] addr;
    qrx_ahb_transfer probe;
    rst_fall_time = $realtime;
    hclk_ready_known = 1'b0;
    smp_ready = READY_NO;
    pre_reset_values.delete();
    for (int a = 0; a < 12'h200; a += 4) begin
      addr = 12'(a);
      if (register_kind(addr, TONES) == REG_CORE) begin
        probe = new(1'b1, addr, 1'b0, '0);
        if (model_core_ready())
          allow_core_values(probe);
        pre_reset_values[addr] = probe.allowed;
      end
    end
    foreach (core_reads[i])
      core_reads[i].reset_seen = 1'b1;
  end

  function automatic bit model_core_ready();
    return !core_in_reset;
  endfunction

  always @(posedge rst_n)
    rst_rise_time = $realtime;

  always @(negedge hresetn) begin
    hreset_fall_time = $realtime;
    model.fabric_reset();
    copy_changed_time = $realtime;
    hclk_ready_known = 1'b0;
  end

  always @(posedge hresetn) begin
    hreset_rise_time = $realtime;
    copy_changed_time = $realtime;
    abandon_pending = 1'b1;
    abandon_time = $realtime;
  end

  always @(posedge irq)
    irq_rise_time = $realtime;

  // interrupt
  always @(posedge hclk) begin
    if (checks_on)
      check_irq();
  end

  function automatic void check_irq();
    bit expected_irq;
    if (hresetn !== 1'b1) begin
      if ($realtime > hreset_fall_time + 4 * HCLK_PERIOD && irq !== 1'b0)
        fail("irq not low during hresetn");
      return;
    end
    expected_irq = model.irq();
    if (irq_writes > 0 && irq !== 1'bx)
      return;
    if (irq !== expected_irq) begin
      if (irq === 1'b1 && solve_active && !end_known && model.irq_enable)
        solve_ended();
      else
        fail($sformatf("irq %b, model %b (IRQ.KERNEL %b, CTRL.IRQ_EN %b)", irq, expected_irq,
                       model.irq_kernel, model.irq_enable));
    end
    if (solve_active && !end_known) begin
      if (irq === 1'b0 && model.irq_enable && $realtime > irq_enable_time + HCLK_PERIOD
          && $realtime - IRQ_LATENCY > solve_lo)
        solve_lo = $realtime - IRQ_LATENCY;
      if (!model.irq_enable)
        refresh_observable = 1'b0;
      if (refresh_observable && !refresh_reported
          && $realtime > solve_e_time + 4.0 * REFRESH_LIMIT * smp_period + HCLK_PERIOD) begin
        fail("no irq within 4096 clk_qtr cycles of the last calibration sample");
        refresh_reported = 1'b1;
      end
    end
  endfunction

  function automatic void solve_ended();
    end_known = 1'b1;
    if (refresh_observable) begin
      last_refresh = int'((irq_rise_time - solve_e_time) / (4.0 * smp_period) + 0.999999);
      $display("%0.3f ns solve ended, refresh %0d clk_qtr cycles", $realtime, last_refresh);
      if (last_refresh > REFRESH_LIMIT)
        fail($sformatf("refresh took %0d clk_qtr cycles", last_refresh));
    end
    model.solve_end();
    check_swap_order();
  endfunction

  // AHB master: sample at the rising edge, drive at the falling edge
  always @(posedge hclk) begin
    hclk_cycle++;
    ahb_edge();
  end

  function automatic void ahb_edge();
    bit ready_now;
    if (hresetn !== 1'b1) begin
      if (addr_slot != null) begin
        addr_slot.dropped = 1'b1;
        addr_slot.done = 1'b1;
        addr_slot = null;
      end
      if (data_slot != null) begin
        data_slot.dropped = 1'b1;
        data_slot.done = 1'b1;
        if (irq_write(data_slot))
          irq_writes--;
        remove_core_read(data_slot);
        data_slot = null;
      end
      phantom_busy = 1'b0;
      error_first = 1'b0;
      return;
    end
    ready_now = (ahb_hready === 1'b1);

    // data phase
    if (data_slot != null && data_slot.select) begin
      if (ahb_hreadyout === 1'b0) begin
        if (ahb_hresp === 1'b1) begin
          if (error_first)
            fail("ERROR response held low for more than one cycle");
          error_first = 1'b1;
        end else begin
          if (error_first)
            fail("hresp fell before the second ERROR cycle");
          data_slot.waits++;
        end
      end else if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1 && !error_first)
          fail("ERROR response without its first cycle");
        if (ahb_hresp === 1'b0 && error_first)
          fail("ERROR response without its second cycle");
        finish_transfer(data_slot, ahb_hrdata, error_first);
        data_slot = null;
        error_first = 1'b0;
      end else
        fail("hreadyout unknown");
    end else begin
      if (data_slot != null && phantom_ready) begin
        data_slot.done = 1'b1;
        data_slot = null;
        phantom_busy = 1'b0;
      end
      if (checks_on && $realtime > hreset_rise_time + HCLK_PERIOD
          && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("idle slave gives hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end

    // address phase
    if (addr_slot != null && ready_now) begin
      accept_transfer(addr_slot);
      data_slot = addr_slot;
      addr_slot = null;
      if (!data_slot.select) begin
        phantom_busy = 1'b1;
        phantom_wait = $urandom_range(2);
      end
    end
    if (addr_slot == null && ahb_pending.size() > 0)
      addr_slot = ahb_pending.pop_front();
  endfunction

  always @(negedge hclk) begin
    if (addr_slot != null) begin
      ahb_hsel <= addr_slot.select;
      ahb_haddr <= addr_slot.addr;
      ahb_htrans <= addr_slot.trans;
      ahb_hwrite <= addr_slot.write;
      ahb_hsize <= addr_slot.size;
    end else begin
      ahb_hsel <= 1'($urandom_range(1));
      ahb_haddr <= 12'($urandom);
      ahb_htrans <= 2'd0;
      ahb_hwrite <= 1'($urandom_range(1));
      ahb_hsize <= 3'd2;
    end
    if (data_slot != null && data_slot.write)
      ahb_hwdata <= data_slot.wdata;
    else
      ahb_hwdata <= $urandom;
    if (phantom_busy) begin
      phantom_ready <= (phantom_wait == 0);
      if (phantom_wait > 0)
        phantom_wait--;
    end else
      phantom_ready <= 1'b1;
  end

  function automatic bit transfer_valid(qrx_ahb_transfer tr);
    return tr.size == 3'd2 && register_kind(tr.addr, TONES) != REG_UNMAPPED;
  endfunction

  function automatic bit irq_write(qrx_ahb_transfer tr);
    return tr.select && tr.write && tr.trans[1] && tr.size == 3'd2
           && (tr.addr == ADDR_CTRL || tr.addr == ADDR_IRQ);
  endfunction

  // the slave may apply a write in any cycle of its data phase
  function automatic void accept_transfer(qrx_ahb_transfer tr);
    tr.accepted_at = $realtime;
    if (irq_write(tr))
      irq_writes++;
    if (!tr.select || !tr.trans[1] || !transfer_valid(tr))
      return;
    if (register_kind(tr.addr, TONES) != REG_CORE)
      return;
    tr.core = 1'b1;
    if (rst_n !== 1'b1) begin
      tr.reset_seen = 1'b1;
      if ($realtime < rst_fall_time + 8 * HCLK_PERIOD) begin
        tr.expected = EXPECT_EITHER;
        if (pre_reset_values.exists(tr.addr))
          tr.allowed = pre_reset_values[tr.addr];
      end else
        tr.expected = EXPECT_ERROR;
    end else if ($realtime < rst_rise_time + 2 * HCLK_PERIOD)
      tr.expected = EXPECT_ERROR;
    else if (hclk_ready_known)
      tr.expected = EXPECT_OKAY;
    else
      tr.expected = EXPECT_EITHER;
    if (!tr.write && !tr.reset_seen) begin
      allow_core_values(tr);
      core_reads.push_back(tr);
    end
  endfunction

  function automatic void remove_core_read(qrx_ahb_transfer tr);
    foreach (core_reads[i])
      if (core_reads[i] == tr) begin
        core_reads.delete(i);
        return;
      end
  endfunction

  function automatic void finish_transfer(qrx_ahb_transfer tr, logic [31:0] rdata, bit error);
    bit copy;
    bit abandon;
    bit clear;
    logic [31:0] value;
    tr.rdata = rdata;
    tr.error = error;
    tr.done = 1'b1;
    remove_core_read(tr);
    if (irq_write(tr))
      irq_writes--;
    if (!tr.trans[1]) begin
      if (error || tr.waits != 0)
        fail($sformatf("IDLE or BUSY transfer at %03h got wait states or ERROR", tr.addr));
      return;
    end
    if (!transfer_valid(tr)) begin
      if (!error)
        fail($sformatf("transfer at %03h size %0d ended OKAY, expected ERROR", tr.addr, tr.size));
      else if (tr.waits != 0)
        fail($sformatf("ERROR at %03h came after %0d wait states", tr.addr, tr.waits));
      return;
    end
    if (tr.core) begin
      if (error) begin
        if (tr.expected == EXPECT_OKAY && !tr.reset_seen)
          fail($sformatf("core access at %03h ended ERROR while the core was ready", tr.addr));
        if (tr.expected == EXPECT_ERROR && tr.waits != 0)
          fail($sformatf("core access at %03h while not ready got %0d wait states before ERROR",
                         tr.addr, tr.waits));
      end else begin
        if (tr.expected == EXPECT_ERROR)
          fail($sformatf("core access at %03h ended OKAY while the core was not ready", tr.addr));
        else if (!tr.write && !tr.is_allowed(rdata))
          fail($sformatf("read of %03h returned %08h, model %08h (%0d values allowed)", tr.addr,
                         rdata, tr.allowed.size() > 0 ? tr.allowed[0] : 32'h0, tr.allowed.size()));
        if (!tr.reset_seen && rst_n === 1'b1) begin
          hclk_ready_known = 1'b1;
          smp_ready = READY_YES;
        end
      end
      return;
    end
    if (error) begin
      fail($sformatf("access to %03h ended ERROR", tr.addr));
      return;
    end
    if (!tr.write) begin
      value = model.read_local(tr.addr);
      if (rdata !== value)
        fail($sformatf("read of %03h returned %08h, model %08h", tr.addr, rdata, value));
      return;
    end
    copy = model.write_local(tr.addr, tr.wdata, abandon, clear);
    if (copy)
      copy_changed_time = $realtime;
    if (tr.addr == ADDR_CTRL && tr.wdata[0])
      irq_enable_time = $realtime;
    if (abandon) begin
      abandon_pending = 1'b1;
      abandon_time = $realtime;
    end
    if (clear) begin
      clear_pending = 1'b1;
      clear_time = $realtime;
    end
  endfunction

  // sample and shot drivers
  always @(negedge clk_smp) begin
    longint next;
    next = edge_index + 1;
    drive_samples(next);
    if (shot_plan.exists(next)) begin
      shot_start <= 1'b1;
      shot_label <= 2'(shot_plan[next]);
      driven_states <= shot_plan_states[next];
      shot_plan.delete(next);
      shot_plan_states.delete(next);
    end else begin
      shot_start <= 1'b0;
      shot_label <= 2'($urandom_range(3));
    end
  end

  function automatic int noise(int level);
    int value;
    if (level == 0)
      return 0;
    value = 0;
    for (int i = 0; i < 4; i++)
      value += int'($urandom_range(2 * level)) - level;
    return value / 2;
  endfunction

  function automatic int clip12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic int window_sample(qrx_window w, int index);
    int value;
    int bin;
    logic [31:0] p;
    int state;
    longint part;
    case (signal_mode)
      SIGNAL_RANDOM:
        return int'($urandom_range(4095)) - 2048;
      SIGNAL_FULL_SCALE: begin
        p = model.sample_phase(w.settings.freq[0], w.settings.phase[0], index);
        return (model.cosine(p) >= 0) ? 2047 : -2048;
      end
      default: ;
    endcase
    bin = index / SAMPLES_PER_BIN;
    value = 0;
    for (int t = 0; t < TONES; t++) begin
      state = int'(w.tone_state[t]);
      p = model.sample_phase(w.settings.freq[t], w.settings.phase[t], index) + signal_offset[t][state];
      part = longint'(signal_amplitude[t][state]) * model.cosine(p);
      if (signal_mode == SIGNAL_TONES && bin < ramp_bins)
        part = part * (bin + 1) / ramp_bins;
      value += int'(part >>> 11);
    end
    if (signal_mode == SIGNAL_TONES)
      value += noise(noise_level);
    return clip12(value);
  endfunction

  function automatic void drive_samples(longint next);
    qrx_window w;
    int index;
    w = null;
    foreach (inflight[i])
      if (next >= inflight[i].accept_edge + WINDOW_DELAY && next <= inflight[i].last_edge)
        w = inflight[i];
    if (w == null) begin
      sample0 <= 12'(noise(background_level));
      sample1 <= 12'(noise(background_level));
      return;
    end
    index = int'(2 * (next - w.accept_edge - WINDOW_DELAY));
    sample0 <= 12'(window_sample(w, index));
    sample1 <= 12'(window_sample(w, index + 1));
  endfunction

  // stimulus helpers
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_smp);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic void plan_shot(longint at_edge, int label, logic [TONES_MAX-1:0] states);
    if (at_edge <= edge_index + 1)
      stimulus_fault($sformatf("shot planned for edge %0d at edge %0d", at_edge, edge_index));
    shot_plan[at_edge] = label;
    shot_plan_states[at_edge] = states;
  endfunction

  function automatic logic [TONES_MAX-1:0] random_states();
    return TONES_MAX'($urandom);
  endfunction

  // shots every spacing edges from the next edge on; returns the last shot's edge
  task automatic shot_train(int labels [$], int spacing, output longint last);
    longint start;
    start = edge_index + 3;
    foreach (labels[i])
      plan_shot(start + i * spacing, labels[i], random_states());
    last = start + (labels.size() - 1) * spacing;
    while (edge_index < last)
      @(posedge clk_smp);
  endtask

  task automatic wait_windows();
    while (inflight.size() > 0 || expected.size() > 0 || shot_plan.size() > 0)
      @(posedge clk_smp);
  endtask

  task automatic wait_quiet();
    wait_windows();
    wait_edges(4);
    while (ahb_pending.size() > 0 || addr_slot != null || data_slot != null)
      @(posedge hclk);
  endtask

  task automatic ahb_run(qrx_ahb_transfer tr);
    ahb_pending.push_back(tr);
    while (!tr.done)
      @(posedge hclk);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    qrx_ahb_transfer tr;
    tr = new(1'b1, addr, 1'b1, data);
    ahb_run(tr);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    qrx_ahb_transfer tr;
    tr = new(1'b1, addr, 1'b0, '0);
    ahb_run(tr);
    data = tr.rdata;
    error = tr.error;
  endtask

  task automatic reg_check(logic [11:0] addr);
    logic [31:0] data;
    bit error;
    reg_read(addr, data, error);
  endtask

  task automatic settle();
    #(COPY_MARGIN + 5.0);
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    bit error;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(ADDR_STATUS, data, error);
      if (!error && data[0])
        break;
      if ($realtime > start + 500 * HCLK_PERIOD) begin
        fail("core not ready 500 hclk cycles after its reset");
        break;
      end
    end
  endtask

  task automatic set_cal(int win, int shots_log2);
    reg_write(ADDR_CAL, {19'd0, 5'(shots_log2), 1'b0, 7'(win - 1)});
  endtask

  task automatic set_tone(int t, logic [31:0] freq, logic [31:0] phase, int scale);
    reg_write(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_FREQ), freq);
    reg_write(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_PHASE), phase);
    reg_write(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_SCALE), 32'(scale));
  endtask

  task automatic set_scale(int t, int scale);
    reg_write(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_SCALE), 32'(scale));
  endtask

  task automatic read_tone_status();
    for (int t = 0; t < TONES; t++) begin
      reg_check(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_THRESH));
      reg_check(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_KSTAT));
    end
    reg_check(ADDR_STATUS);
  endtask

  task automatic wait_solve();
    realtime start;
    start = $realtime;
    while (solve_active && !end_known) begin
      @(posedge hclk);
      if ($realtime > start + 5.0 * REFRESH_LIMIT * smp_period * 4.0) begin
        fail("solve did not end");
        break;
      end
    end
  endtask

  // readout tones: frequency words near 40, 95, 150 and 210 MHz at 2.2 GS/s
  task automatic default_tones(int scale);
    logic [31:0] freq [TONES_MAX];
    freq[0] = 32'h04A7_9C5E;
    freq[1] = 32'h0B0D_4A3C;
    freq[2] = 32'h1173_6E10;
    freq[3] = 32'h1870_25C7;
    for (int t = 0; t < TONES; t++) begin
      set_tone(t, freq[t], 32'(t) << 29, scale);
      signal_amplitude[t][0] = 300 + 40 * t;
      signal_amplitude[t][1] = 260 + 40 * t;
      signal_offset[t][0] = 32'h0000_0000 + (32'(t) << 27);
      signal_offset[t][1] = 32'h3000_0000 + (32'(t) << 27);
    end
  endtask

  function automatic void calibration_labels(int shots_log2, ref int labels [$]);
    int n;
    int ground;
    int excited;
    n = 1 << shots_log2;
    ground = 0;
    excited = 0;
    while (ground < n || excited < n) begin
      if (excited >= n || (ground < n && $urandom_range(1) == 0)) begin
        labels.push_back(1);
        ground++;
      end else begin
        labels.push_back(2);
        excited++;
      end
    end
  endfunction

  // power-on reset at minimum length
  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(16.0 * smp_period + 0.1);
    @(negedge hclk);
    hresetn = 1'b1;
    #(0.37);
    rst_n = 1'b1;
    checks_on = 1'b1;
    wait_ready();
  endtask

  task automatic calibrate(int win, int shots_log2, int live_after);
    int labels [$];
    longint last;
    calibration_labels(shots_log2, labels);
    for (int i = 0; i < live_after; i++)
      labels.push_back(0);
    shot_train(labels, CYCLES_PER_BIN * win, last);
    wait_windows();
    wait_solve();
  endtask

  task automatic test_workload();
    int labels [$];
    longint last;
    default_tones(19);
    reg_write(ADDR_CTRL, 32'h1);
    set_cal(128, 2);
    settle();

    calibration_labels(2, labels);
    for (int i = 0; i < 16; i++)
      labels.push_back(0);
    measure_intervals = 1'b1;
    last_result_edge = -1;
    fork
      shot_train(labels, CYCLES_PER_BIN * 128, last);
      begin
        while (!solve_active)
          @(posedge clk_smp);
        reg_check(ADDR_STATUS);
        wait_solve();
        read_tone_status();
      end
    join
    wait_windows();
    measure_intervals = 1'b0;
    read_tone_status();
    reg_write(ADDR_IRQ, 32'h1);

    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE decision_cycles %0d", decision_cycles);
    $display("FIGURE refresh_cycles %0d", last_refresh);
    $display("live decisions %0d of %0d match the prepared state", correct_decisions, live_decisions);
  endtask

  task automatic test_registers();
  endtask

  task automatic test_reset_core();
  endtask

  task automatic test_reset_fabric();
  endtask

  task automatic test_reset_both();
  endtask

  task automatic test_calibration();
  endtask

  task automatic test_variance();
  endtask

  task automatic test_scale();
  endtask

  task automatic test_swap();
  endtask

  task automatic test_short_window();
  endtask

  task automatic test_wide();
  endtask

endmodule
