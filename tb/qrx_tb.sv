`timescale 1ns/1ps

module qrx_tb;
  import qrx_ref_pkg::*;
  import qrx_tb_pkg::*;

  // the three-tone top qrx3 when QRX3 is defined, else qrx at its default of four tones
`ifdef QRX3
  localparam int TONES = 3;
`else
  localparam int TONES = 4;
`endif
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime COPY_MARGIN = 250.0;
  localparam realtime IRQ_LATENCY = 50.0;
  localparam realtime HRESET_DELAY = 0.4;
  localparam int SAMPLE_RING = 16384;
  localparam int READY_EDGE = 15;
  localparam int REFRESH_LIMIT = 4096;
  localparam int SOLVE_MIN_QTR = 128;
  localparam int COPY_LEAD = 16;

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

`ifdef QRX3
  qrx3 dut (
`else
  qrx dut (
`endif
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
  bit finished;
  qrx_ref_model model;

  // clk_smp side
  longint edge_index;
  bit core_in_reset;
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
  realtime copy_window_open;
  bit copy_dirty;
  bit copy_pending_at_reset;
  int writes_in_flight;
  qrx_ref_settings core_copy;
  bit abandon_pending;
  realtime abandon_time;
  bit clear_pending;
  realtime clear_time;

  // register states that a copy may still carry, for runs that accept shots meanwhile
  // copy_base numbers copy_states[0], which the core holds unless it holds a later one.
  bit copy_sweep;
  qrx_ref_settings copy_states [$];
  realtime copy_state_times [$];
  int copy_base;
  int copy_proven;
  int sweep_windows;
  int sweep_later;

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
  realtime rst_fall_time;
  realtime rst_rise_time;
  realtime hreset_fall_time;
  realtime hreset_rise_time;
  int hclk_after_fall;
  int hclk_after_rise;
  int hclk_after_hreset;
  realtime irq_enable_time;
  bit hclk_ready_known;
  int irq_writes;
  realtime last_core_read_end;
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

  bit stream_on;
  bit stream_running;
  int stream_labels [$];

  // figures
  bit measure_intervals;
  longint last_result_edge;
  int window_cycles;
  int decision_cycles;
  int live_decisions;
  int correct_decisions;
  int results_checked;
  int transfers_checked;
  int errors_seen;
  int solves_seen;

  assign ahb_hready = phantom_busy ? phantom_ready : ahb_hreadyout;

  // reporting
  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (error_count >= 20) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void stimulus_fault(string message);
    fail({"stimulus: ", message});
  endfunction

  function automatic string response_name(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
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
    finished = 1'b0;
    checks_on = 1'b0;
    model = new(TONES);
    edge_index = 0;
    core_in_reset = 1'b1;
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
    copy_window_open = 0;
    copy_dirty = 1'b0;
    copy_pending_at_reset = 1'b0;
    writes_in_flight = 0;
    core_copy = model.registers.copy();
    abandon_pending = 1'b0;
    abandon_time = 0;
    clear_pending = 1'b0;
    clear_time = 0;
    copy_sweep = 1'b0;
    copy_base = 0;
    copy_proven = 0;
    sweep_windows = 0;
    sweep_later = 0;
    solve_active = 1'b0;
    end_known = 1'b0;
    solve_e_time = 0;
    solve_sure_edge = 0;
    solve_lo = 0;
    irq_rise_time = 0;
    refresh_observable = 1'b0;
    refresh_reported = 1'b0;
    last_refresh = 0;
    rst_fall_time = 0;
    rst_rise_time = 0;
    hreset_fall_time = 0;
    hreset_rise_time = 0;
    hclk_after_fall = 0;
    hclk_after_rise = 0;
    hclk_after_hreset = 0;
    irq_enable_time = 0;
    hclk_ready_known = 1'b0;
    irq_writes = 0;
    last_core_read_end = -1.0;
    addr_slot = null;
    data_slot = null;
    error_first = 1'b0;
    phantom_busy = 1'b0;
    phantom_wait = 0;
    phantom_ready = 1'b1;
    driven_states = '0;
    stream_on = 1'b0;
    stream_running = 1'b0;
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
    results_checked = 0;
    transfers_checked = 0;
    errors_seen = 0;
    solves_seen = 0;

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
      "mask_edges": watchdog_ns = 400_000;
      default: watchdog_ns = 150_000;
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
      "wide": test_wide();
      "mask_edges": test_mask_edges();
      "mask_calibration": test_mask_calibration();
      "mask_resets": test_mask_resets();
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet();
    $display("test %s done at %0.1f ns after %0d clk_smp cycles: %0d results, %0d transfers (%0d ERROR), %0d solves",
             test_name, $realtime, edge_index, results_checked, transfers_checked, errors_seen, solves_seen);
    finish_run();
  end

  // check what the last edge loaded, then take this edge's inputs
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

  // the settings that the core holds, once no copy can still be on its way
  function automatic void settle_copy();
    if (copy_dirty && writes_in_flight == 0 && hresetn === 1'b1
        && $realtime >= copy_changed_time + COPY_MARGIN) begin
      core_copy = model.registers.copy();
      copy_dirty = 1'b0;
    end
  endfunction

  function automatic bit copy_ambiguous(realtime at);
    if (!copy_dirty)
      return 1'b0;
    if (at < copy_window_open)
      return 1'b0;
    if (hresetn !== 1'b1)
      return copy_pending_at_reset;
    if (writes_in_flight == 0 && at >= copy_changed_time + COPY_MARGIN)
      return 1'b0;
    return !same_settings(core_copy, model.registers)
           || core_copy.shots_log2 != model.registers.shots_log2
           || core_copy.mask != model.registers.mask;
  endfunction

  function automatic void advance_copy_floor();
    while (copy_states.size() > 1 && $realtime >= copy_state_times[1] + COPY_MARGIN) begin
      void'(copy_states.pop_front());
      void'(copy_state_times.pop_front());
      copy_base++;
    end
  endfunction

  function automatic void core_edge(longint n);
    bit accept;
    bit was_active;
    settle_copy();
    if (copy_sweep)
      advance_copy_floor();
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
    if (smp_ready == READY_NO && n >= release_edge + READY_EDGE - 2)
      smp_ready = READY_UNKNOWN;
    if (smp_ready == READY_UNKNOWN && n >= release_edge + READY_EDGE && fabric_up_at_release())
      smp_ready = READY_YES;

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
      end else if (accept && $realtime >= abandon_time)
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
    for (int i = expected.size() - 1; i >= 0; i--) begin
      if (expected[i].due_edge > n + 2)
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
    qrx_window window;
    bit first;
    bit end_possible;
    window = new();
    window.accept_edge = n;
    window.accept_time = $realtime;
    window.label = shot_label;
    if (copy_sweep)
      take_copy_states(window);
    else if (copy_ambiguous($realtime))
      stimulus_fault($sformatf("shot at edge %0d while a register copy may be in flight (%0d writes, copy at %0.1f ns)",
                               n, writes_in_flight, copy_changed_time));
    end_possible = solve_active && !end_known && $realtime >= solve_lo;
    if (end_possible && (shot_label == 2'd1 || shot_label == 2'd2))
      stimulus_fault($sformatf("labelled shot at edge %0d while the solve may be ending", n));
    if (end_possible && !same_settings(model.latched, core_copy))
      stimulus_fault($sformatf("shot at edge %0d may take either the latched or the new settings", n));
    window.kind = model.accept_shot(shot_label, copy_sweep ? copy_states[0] : core_copy, first);
    window.settings = model.settings(copy_sweep ? copy_states[0] : core_copy).copy();
    window.mask = model.window_mask(copy_sweep ? copy_states[0] : core_copy);
    window.win = window.settings.win();
    window.last_edge = n + WINDOW_DELAY + CYCLES_PER_BIN * window.win - 1;
    window.generation = generation;
    window.ambiguous = end_possible;
    for (int t = 0; t < TONES_MAX; t++) begin
      window.old_kernel[t] = model.live[t];
      window.new_kernel[t] = model.solved[t];
    end
    if (shot_label == 2'd1 || shot_label == 2'd2) begin
      window.state = (shot_label == 2'd2) ? 1 : 0;
      window.tone_state = (shot_label == 2'd2) ? '1 : '0;
    end else
      window.tone_state = driven_states;
    if (window.kind == SHOT_CAL) begin
      window.first_of_state = first;
      window.last_of_cal = model.solve_pending;
    end
    if (window.kind == SHOT_REFUSED && clear_pending)
      stimulus_fault("refused shot while CTRL.CLEAR may be arriving");
    open_window = window;
    inflight.push_back(window);
    if (verbose)
      $display("%0.3f ns edge %0d accepted label %0d kind %s W %0d%s", $realtime, n, window.label,
               window.kind.name(), window.win, window.ambiguous ? " (kernel either)" : "");
  endfunction

  // Every state whose write ended before this edge may have reached the core. The window
  // keeps them all when there is more than one, and its result must match one of them.
  function automatic void take_copy_states(qrx_window window);
    qrx_outcome outcome;
    if (model.cal_active || model.solve_pending || solve_active && !end_known)
      stimulus_fault("copy sweep during a calibration or a solve");
    if (window.label == 2'd1 || window.label == 2'd2)
      stimulus_fault("labelled shot in a copy sweep");
    for (int i = 0; i < copy_states.size(); i++)
      if (i == 0 || copy_state_times[i] < $realtime) begin
        outcome = new(copy_base + i, copy_states[i], model.window_mask(copy_states[i]));
        window.outcomes.push_back(outcome);
      end
    if (window.outcomes.size() == 1)
      window.outcomes.delete();
  endfunction

  function automatic bit same_settings(qrx_ref_settings a, qrx_ref_settings b);
    if (a.win_m1 != b.win_m1)
      return 1'b0;
    for (int t = 0; t < TONES; t++)
      if (a.freq[t] != b.freq[t] || a.phase[t] != b.phase[t] || a.scale[t] != b.scale[t])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void complete_window(qrx_window window, longint n);
    int samples [];
    int bins_i [BINS];
    int bins_q [BINS];
    longint sum;
    longint first;
    samples = new[SAMPLES_PER_BIN * window.win];
    first = 2 * (window.accept_edge + WINDOW_DELAY);
    foreach (samples[i])
      samples[i] = sample_ring[(first + i) % SAMPLE_RING];
    for (int t = 0; t < TONES; t++) begin
      foreach (bins_i[b]) begin
        bins_i[b] = 0;
        bins_q[b] = 0;
      end
      for (int b = 0; b < window.win; b++)
        model.mix_bin(samples, 0, window.settings.freq[t], window.settings.phase[t], b, bins_i[b], bins_q[b]);
      sum = model.window_sum(bins_i, bins_q, window.old_kernel[t], window.win);
      window.state_old[t] = model.decide(sum, window.old_kernel[t]);
      window.integral_old[t] = model.integral_field(sum);
      if (window.ambiguous) begin
        sum = model.window_sum(bins_i, bins_q, window.new_kernel[t], window.win);
        window.state_new[t] = model.decide(sum, window.new_kernel[t]);
        window.integral_new[t] = model.integral_field(sum);
      end
      if (window.kind == SHOT_CAL && window.generation == generation)
        for (int b = 0; b < window.win; b++)
          model.stats[t].add_bin(window.state, b, bins_i[b], bins_q[b], window.first_of_state);
    end
    foreach (window.outcomes[k])
      for (int t = 0; t < TONES; t++) begin
        foreach (bins_i[b]) begin
          bins_i[b] = 0;
          bins_q[b] = 0;
        end
        for (int b = 0; b < window.win; b++)
          model.mix_bin(samples, 0, window.outcomes[k].settings.freq[t], window.outcomes[k].settings.phase[t], b,
                        bins_i[b], bins_q[b]);
        sum = model.window_sum(bins_i, bins_q, window.old_kernel[t], window.win);
        window.outcomes[k].state[t] = model.decide(sum, window.old_kernel[t]);
        window.outcomes[k].integral[t] = model.integral_field(sum);
      end
    window.due_edge = n + DECISION_CYCLES;
    expected.push_back(window);
    if (window.last_of_cal && window.generation == generation) begin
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
    qrx_window window;
    window = null;
    while (expected.size() > 0 && expected[0].due_edge < d) begin
      if (!expected[0].optional)
        fail($sformatf("result of the window accepted at edge %0d was not checked",
                       expected[0].accept_edge));
      void'(expected.pop_front());
    end
    if (expected.size() > 0 && expected[0].due_edge == d)
      window = expected.pop_front();
    if (window != null) begin
      if (window.outcomes.size() > 0)
        check_copy_outcomes(window, d);
      else if (res_valid !== ~window.mask[TONES-1:0]) begin
        if (!window.optional && rst_n === 1'b1)
          fail($sformatf("no result at edge %0d for the window accepted at edge %0d (res_valid %b, mask %b)",
                         d, window.accept_edge, res_valid, window.mask[TONES-1:0]));
      end else
        check_window_result(window, d);
    end else if (res_valid !== '0) begin
      fail($sformatf("res_valid %b at edge %0d with no window due", res_valid, d));
    end else if (d > change_allowed_until && rst_n === 1'b1
                 && (res_state !== last_state || res_integral !== last_integral)) begin
      fail($sformatf("result outputs changed at edge %0d without res_valid", d));
    end
    last_state = res_state;
    last_integral = res_integral;
  endfunction

  function automatic void check_window_result(qrx_window window, longint d);
    bit ok_old;
    bit ok_new;
    logic [23:0] got;
    ok_old = 1'b1;
    ok_new = window.ambiguous;
    for (int t = 0; t < TONES; t++) begin
      got = res_integral[24*t +: 24];
      if (window.mask[t]) begin
        if (res_state[t] !== last_state[t] || got !== last_integral[24*t +: 24])
          fail($sformatf("tone %0d masked in the window at edge %0d: state %b integral %06h, held %b %06h", t,
                         window.accept_edge, res_state[t], got, last_state[t], last_integral[24*t +: 24]));
        continue;
      end
      if (res_state[t] !== window.state_old[t] || got !== window.integral_old[t])
        ok_old = 1'b0;
      if (res_state[t] !== window.state_new[t] || got !== window.integral_new[t])
        ok_new = 1'b0;
    end
    if (!ok_old && !ok_new) begin
      for (int t = 0; t < TONES; t++)
        if (!window.mask[t])
          fail($sformatf("tone %0d window at edge %0d (W %0d, label %0d): state %b integral %06h, model %b %06h%s",
                       t, window.accept_edge, window.win, window.label, res_state[t], res_integral[24*t +: 24],
                       window.state_old[t], window.integral_old[t],
                       window.ambiguous ? $sformatf(" or %b %06h", window.state_new[t], window.integral_new[t]) : ""));
    end
    window.checked = 1'b1;
    results_checked++;
    window.matched_old = ok_old;
    window.matched_new = ok_new;
    if (window.ambiguous) begin
      ambiguous_windows.push_back(window);
      check_swap_order();
    end
    if (window.mask[TONES-1:0] == '1)
      return;
    if (int'(d - window.last_edge) > decision_cycles)
      decision_cycles = int'(d - window.last_edge);
    if (measure_intervals && last_result_edge >= 0 && int'(d - last_result_edge) > window_cycles)
      window_cycles = int'(d - last_result_edge);
    last_result_edge = d;
    if (window.kind == SHOT_LIVE && window.label == 2'd0 && model.live[0].threshold != 0) begin
      for (int t = 0; t < TONES; t++) begin
        if (window.mask[t])
          continue;
        live_decisions++;
        if (res_state[t] == window.tone_state[t])
          correct_decisions++;
      end
    end
  endfunction

  function automatic bit outcome_seen(qrx_outcome outcome);
    for (int t = 0; t < TONES; t++) begin
      if (outcome.mask[t]) begin
        if (res_valid[t] !== 1'b0 || res_state[t] !== last_state[t]
            || res_integral[24*t +: 24] !== last_integral[24*t +: 24])
          return 1'b0;
      end else if (res_valid[t] !== 1'b1 || res_state[t] !== outcome.state[t]
                   || res_integral[24*t +: 24] !== outcome.integral[t])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The result must come from exactly one register state, mask and settings alike, and no
  // window may take an older state than the one before it.
  function automatic void check_copy_outcomes(qrx_window window, longint d);
    int taken;
    taken = -1;
    foreach (window.outcomes[k])
      if (window.outcomes[k].index >= copy_proven && outcome_seen(window.outcomes[k])) begin
        taken = window.outcomes[k].index;
        break;
      end
    if (taken < 0) begin
      fail($sformatf("window at edge %0d: res_valid %b matches none of its %0d register copies (from copy %0d on)",
                     window.accept_edge, res_valid, window.outcomes.size(), copy_proven));
      foreach (window.outcomes[k])
        $display("  copy %0d mask %b state %b", window.outcomes[k].index, window.outcomes[k].mask[TONES-1:0],
                 window.outcomes[k].state[TONES-1:0]);
      return;
    end
    copy_proven = taken;
    sweep_windows++;
    if (taken > window.outcomes[0].index)
      sweep_later++;
    window.checked = 1'b1;
    results_checked++;
  endfunction

  // a new kernel is bound to whole windows, and never before one that kept the old
  function automatic void check_swap_order();
    bit seen_new;
    if (!end_known)
      return;
    seen_new = 1'b0;
    foreach (ambiguous_windows[i]) begin
      qrx_window window;
      window = ambiguous_windows[i];
      if (!window.checked)
        continue;
      if (window.accept_time < solve_lo && !window.matched_old)
        fail($sformatf("window at edge %0d used the new kernel before the solve ended",
                       window.accept_edge));
      if (seen_new && !window.matched_new)
        fail($sformatf("window at edge %0d went back to the old kernel", window.accept_edge));
      if (window.matched_new && !window.matched_old)
        seen_new = 1'b1;
    end
  endfunction

  // core register values that a read may return now
  function automatic void allow_core_values(qrx_ahb_transfer transfer);
    int t;
    bit solving_either;
    logic [31:0] value;
    solving_either = model.solve_pending && !(solve_active && edge_index >= solve_sure_edge);
    transfer.allow(model.read_core(transfer.addr, model.solve_pending));
    if (solving_either)
      transfer.allow(model.read_core(transfer.addr, 1'b0));
    t = register_tone(transfer.addr);
    if (solve_active && !end_known && $realtime >= solve_lo) begin
      case (transfer.addr)
        ADDR_STATUS: begin
          value = model.read_core(transfer.addr, 1'b0);
          value[1] = 1'b0;
          value[23:8] = '0;
          transfer.allow(value);
        end
        ADDR_SHOT_IGNORED, ADDR_SHOT_REFUSED: ;
        default:
          if (register_offset(transfer.addr) == OFFSET_THRESH)
            transfer.allow(model.solved[t].thresh_register());
          else
            transfer.allow(model.solved[t].kstat());
      endcase
    end
    if (model.bind_pending && transfer.addr >= ADDR_TONE_BASE && register_offset(transfer.addr) == OFFSET_THRESH)
      transfer.allow(model.solved[t].thresh_register());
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
    hclk_after_fall = 0;
    if (verbose)
      $display("%0.3f ns rst_n falls after edge %0d", $realtime, edge_index);
    hclk_ready_known = 1'b0;
    smp_ready = READY_NO;
    pre_reset_values.delete();
    for (int a = 0; a < 12'h200; a += 4) begin
      addr = 12'(a);
      if (register_kind(addr, TONES) == REG_CORE) begin
        probe = new(1'b1, addr, 1'b0, '0);
        if (!core_in_reset)
          allow_core_values(probe);
        pre_reset_values[addr] = probe.allowed;
      end
    end
    foreach (core_reads[i])
      core_reads[i].reset_seen = 1'b1;
  end

  // the times to ready count from the release of rst_n only when the register copy can start
  function automatic bit fabric_up_at_release();
    return hresetn === 1'b1 && hreset_rise_time + 8.0 * HCLK_PERIOD < rst_rise_time;
  endfunction

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    hclk_after_rise = 0;
  end

  always @(negedge hresetn) begin
    hreset_fall_time = $realtime;
    model.fabric_reset();
    copy_pending_at_reset = copy_dirty;
    copy_dirty = 1'b1;
    writes_in_flight = 0;
  end

  always @(posedge hresetn) begin
    hreset_rise_time = $realtime;
    hclk_after_hreset = 0;
    copy_window_open = $realtime + 2.0 * HCLK_PERIOD;
    copy_changed_time = copy_window_open;
    abandon_pending = 1'b1;
    abandon_time = copy_window_open;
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
    solves_seen++;
    if (refresh_observable) begin
      last_refresh = int'((irq_rise_time - solve_e_time) / (4.0 * smp_period) + 0.999999);
      $display("%0.3f ns solve ended, refresh %0d clk_qtr cycles", $realtime, last_refresh);
      if (last_refresh > REFRESH_LIMIT)
        fail($sformatf("refresh took %0d clk_qtr cycles", last_refresh));
    end
    model.solve_end();
    check_swap_order();
  endfunction

  // AHB master, sampling at the rising edge and driving at the falling edge
  always @(posedge hclk)
    ahb_edge();

  function automatic void ahb_edge();
    bit ready_now;
    hclk_after_fall++;
    hclk_after_rise++;
    hclk_after_hreset++;
    if (hresetn !== 1'b1) begin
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
      if (checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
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

  function automatic bit transfer_valid(qrx_ahb_transfer transfer);
    return transfer.size == 3'd2 && register_kind(transfer.addr, TONES) != REG_UNMAPPED;
  endfunction

  function automatic bit irq_write(qrx_ahb_transfer transfer);
    return transfer.select && transfer.write && transfer.trans[1] && transfer.size == 3'd2
           && (transfer.addr == ADDR_CTRL || transfer.addr == ADDR_IRQ);
  endfunction

  // the slave may apply a write in any cycle of its data phase
  function automatic bit copy_write(qrx_ahb_transfer transfer);
    return transfer.select && transfer.write && transfer.trans[1] && transfer.size == 3'd2
           && register_kind(transfer.addr, TONES) == REG_LOCAL && transfer.addr != ADDR_ID && transfer.addr != ADDR_IRQ;
  endfunction

  function automatic void accept_transfer(qrx_ahb_transfer transfer);
    transfer.accepted_at = $realtime;
    transfer.reset_waits = 3 - $rtoi(($realtime - hreset_rise_time) / HCLK_PERIOD);
    if (transfer.reset_waits < 0)
      transfer.reset_waits = 0;
    transfer.follows_core_read = last_core_read_end == $realtime;
    if (irq_write(transfer))
      irq_writes++;
    if (copy_write(transfer)) begin
      settle_copy();
      if (!copy_dirty)
        copy_window_open = $realtime;
      copy_dirty = 1'b1;
      writes_in_flight++;
    end
    if (!transfer.select || !transfer.trans[1] || !transfer_valid(transfer))
      return;
    if (register_kind(transfer.addr, TONES) != REG_CORE)
      return;
    transfer.core = 1'b1;
    transfer.in_core_reset = rst_n !== 1'b1;
    transfer.after_fall = hclk_after_fall;
    transfer.after_release = (hreset_rise_time > rst_rise_time) ? hclk_after_hreset : hclk_after_rise;
    if (transfer.in_core_reset) begin
      if (hclk_after_fall < STATUS_ZERO_AFTER_FALL) begin
        transfer.reset_seen = 1'b1;
        transfer.expected = EXPECT_EITHER;
        if (pre_reset_values.exists(transfer.addr))
          transfer.allowed = pre_reset_values[transfer.addr];
      end else
        transfer.expected = EXPECT_ERROR;
    end else if (hclk_after_rise <= STATUS_ZERO_AFTER_RISE)
      transfer.expected = EXPECT_ERROR;
    else if (hclk_ready_known || transfer.after_release >= STATUS_READY_AFTER_RISE)
      transfer.expected = EXPECT_OKAY;
    else
      transfer.expected = EXPECT_EITHER;
    if (!transfer.write && !transfer.reset_seen && transfer.expected != EXPECT_ERROR) begin
      allow_core_values(transfer);
      core_reads.push_back(transfer);
    end
  endfunction

  // 4 or 5 wait states for a core read, up to 7 right after another, plus those of the
  // slave's own reset, which ends 3 cycles after the first cycle after hresetn
  function automatic int most_core_waits(qrx_ahb_transfer transfer);
    return ((transfer.follows_core_read || transfer.write) ? 7 : 5) + transfer.reset_waits;
  endfunction

  function automatic void check_core_waits(qrx_ahb_transfer transfer);
    int least;
    int most;
    least = (transfer.write ? 0 : 4) + transfer.reset_waits;
    most = most_core_waits(transfer);
    if (transfer.waits < least || transfer.waits > most)
      fail($sformatf("core %s of %03h took %0d wait states", transfer.write ? "write" : "read",
                     transfer.addr, transfer.waits));
  endfunction

  function automatic void remove_core_read(qrx_ahb_transfer transfer);
    foreach (core_reads[i])
      if (core_reads[i] == transfer) begin
        core_reads.delete(i);
        return;
      end
  endfunction

  // A core that is not ready answers STATUS reads with OKAY and 0, and every other core
  // access with ERROR, at once. A read cut off by a core reset may also return the value
  // from before it.
  function automatic void finish_core_transfer(qrx_ahb_transfer transfer, logic [31:0] rdata, bit error);
    bit status_read;
    bit not_ready;
    status_read = answered_while_not_ready(transfer.addr, transfer.write);
    not_ready = status_read ? !error && rdata === 32'h0 : error;
    if (status_read && error) begin
      fail($sformatf("STATUS read ended ERROR (hclk edge %0d after rst_n fell, %0d after release)",
                     transfer.after_fall, transfer.after_release));
      return;
    end
    if (transfer.reset_seen) begin
      if (transfer.waits > most_core_waits(transfer))
        fail($sformatf("core %s of %03h cut off by a core reset took %0d wait states",
                       transfer.write ? "write" : "read", transfer.addr, transfer.waits));
      if (!error && !transfer.write) begin
        last_core_read_end = $realtime;
        if (!transfer.is_allowed(rdata) && !(status_read && rdata === 32'h0))
          fail($sformatf("read of %03h cut off by a core reset returned %08h (%0d values allowed)",
                         transfer.addr, rdata, transfer.allowed.size()));
      end
      return;
    end
    if (not_ready) begin
      if (transfer.expected == EXPECT_OKAY)
        fail($sformatf("core access at %03h answered as not ready at hclk edge %0d after release", transfer.addr,
                       transfer.after_release));
      if (transfer.waits != 0)
        fail($sformatf("core access at %03h while not ready got %0d wait states before its answer",
                       transfer.addr, transfer.waits));
      return;
    end
    if (transfer.expected == EXPECT_ERROR)
      fail($sformatf("core access at %03h ended OKAY while the core was not ready (hclk edge %0d after release)",
                     transfer.addr, transfer.after_release));
    else if (!transfer.write && !transfer.is_allowed(rdata))
      fail($sformatf("read of %03h returned %08h, model %08h (%0d values allowed)", transfer.addr,
                     rdata, transfer.allowed.size() > 0 ? transfer.allowed[0] : 32'h0, transfer.allowed.size()));
    check_core_waits(transfer);
    if (!transfer.write)
      last_core_read_end = $realtime;
    if (rst_n === 1'b1) begin
      hclk_ready_known = 1'b1;
      smp_ready = READY_YES;
    end
  endfunction

  function automatic void finish_transfer(qrx_ahb_transfer transfer, logic [31:0] rdata, bit error);
    bit copy;
    bit abandon;
    bit clear;
    logic [31:0] value;
    transfer.rdata = rdata;
    transfer.error = error;
    transfer.done = 1'b1;
    transfers_checked++;
    if (error)
      errors_seen++;
    remove_core_read(transfer);
    if (irq_write(transfer))
      irq_writes--;
    if (copy_write(transfer))
      writes_in_flight--;
    if (!transfer.trans[1]) begin
      if (error || transfer.waits != 0)
        fail($sformatf("IDLE or BUSY transfer at %03h got wait states or ERROR", transfer.addr));
      return;
    end
    if (!transfer_valid(transfer)) begin
      if (!error)
        fail($sformatf("transfer at %03h size %0d ended OKAY, expected ERROR", transfer.addr, transfer.size));
      else if (transfer.waits != 0)
        fail($sformatf("ERROR at %03h came after %0d wait states", transfer.addr, transfer.waits));
      return;
    end
    if (transfer.core) begin
      finish_core_transfer(transfer, rdata, error);
      return;
    end
    if (error) begin
      fail($sformatf("access to %03h ended ERROR", transfer.addr));
      return;
    end
    if (transfer.waits != transfer.reset_waits)
      fail($sformatf("access to %03h took %0d wait states, expected %0d", transfer.addr,
                     transfer.waits, transfer.reset_waits));
    if (!transfer.write) begin
      if (transfer.addr == ADDR_IRQ && rdata === 32'h1 && !model.irq_kernel && solve_active && !end_known
          && transfer.accepted_at >= solve_lo)
        solve_ended();
      value = model.read_local(transfer.addr);
      if (rdata !== value)
        fail($sformatf("read of %03h returned %08h, model %08h", transfer.addr, rdata, value));
      return;
    end
    copy = model.write_local(transfer.addr, transfer.wdata, abandon, clear);
    if (copy)
      copy_changed_time = $realtime;
    if (copy && copy_sweep) begin
      copy_states.push_back(model.registers.copy());
      copy_state_times.push_back($realtime);
    end
    settle_copy();
    if (transfer.addr == ADDR_CTRL && transfer.wdata[0])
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
      value = value + int'($urandom_range(2 * level)) - level;
    return value / 2;
  endfunction

  function automatic int clip12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic int window_sample(qrx_window window, int index);
    int value;
    int bin;
    logic [31:0] p;
    int state;
    longint part;
    case (signal_mode)
      SIGNAL_RANDOM:
        return int'($urandom_range(4095)) - 2048;
      SIGNAL_FULL_SCALE: begin
        // square wave on tone 0, inverted for the excited state so that its bins saturate low
        p = model.sample_phase(window.settings.freq[0], window.settings.phase[0], index);
        if (window.tone_state[0])
          return (model.cosine(p) >= 0) ? -2048 : 2047;
        return (model.cosine(p) >= 0) ? 2047 : -2048;
      end
      default: ;
    endcase
    bin = index / SAMPLES_PER_BIN;
    value = 0;
    for (int t = 0; t < TONES; t++) begin
      state = int'(window.tone_state[t]);
      p = model.sample_phase(window.settings.freq[t], window.settings.phase[t], index) + signal_offset[t][state];
      part = longint'(signal_amplitude[t][state]) * model.cosine(p);
      if (signal_mode == SIGNAL_TONES && bin < ramp_bins)
        part = part * (bin + 1) / ramp_bins;
      value += int'(part >>> 11);
    end
    if (signal_mode == SIGNAL_TONES)
      value = value + noise(noise_level);
    return clip12(value);
  endfunction

  function automatic void drive_samples(longint next);
    qrx_window window;
    int index;
    window = null;
    foreach (inflight[i])
      if (next >= inflight[i].accept_edge + WINDOW_DELAY && next <= inflight[i].last_edge)
        window = inflight[i];
    if (window == null) begin
      sample0 <= 12'(noise(background_level));
      sample1 <= 12'(noise(background_level));
      return;
    end
    index = int'(2 * (next - window.accept_edge - WINDOW_DELAY));
    sample0 <= 12'(window_sample(window, index));
    sample1 <= 12'(window_sample(window, index + 1));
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
    wait_copy();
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

  task automatic ahb_run(qrx_ahb_transfer transfer);
    ahb_pending.push_back(transfer);
    while (!transfer.done)
      @(posedge hclk);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    qrx_ahb_transfer transfer;
    transfer = new(1'b1, addr, 1'b1, data);
    ahb_run(transfer);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    qrx_ahb_transfer transfer;
    transfer = new(1'b1, addr, 1'b0, '0);
    ahb_run(transfer);
    data = transfer.rdata;
    error = transfer.error;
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

  // waits for IRQ.KERNEL with the interrupt masked
  task automatic poll_irq();
    logic [31:0] data;
    bit error;
    realtime start;
    start = $realtime;
    forever begin
      #(200.0);
      reg_read(ADDR_IRQ, data, error);
      if (data[0] === 1'b1)
        break;
      if ($realtime > start + 4.0 * REFRESH_LIMIT * smp_period + 400.0) begin
        fail("IRQ.KERNEL not set 4096 clk_qtr cycles after the last calibration shot");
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
    while (model.solve_pending) begin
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
    @(posedge hclk);
    #(HRESET_DELAY);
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

  // back-to-back shots in the background, with labels taken from a queue

  function automatic bit label_may_wait(int label, longint at_edge);
    realtime at;
    if (label != 1 && label != 2)
      return 1'b0;
    if (!(solve_active && !end_known))
      return 1'b0;
    at = $realtime + real'(at_edge - edge_index) * smp_period;
    return at >= solve_lo - 20.0 * smp_period;
  endfunction

  function automatic bit shot_may_wait(longint at_edge);
    realtime at;
    at = $realtime + real'(at_edge - edge_index - 1) * smp_period;
    if (writes_in_flight > 0 || copy_ambiguous(at) || copy_ambiguous(at + 4.0 * HCLK_PERIOD))
      return 1'b1;
    if (abandon_pending && at < abandon_time + COPY_MARGIN + smp_period)
      return 1'b1;
    if (clear_pending && at < clear_time + COPY_MARGIN + smp_period)
      return 1'b1;
    if (solve_active && !end_known && !same_settings(model.latched, core_copy)
        && at >= solve_lo - 20.0 * smp_period)
      return 1'b1;
    return smp_ready != READY_YES;
  endfunction

  task automatic stream_process();
    longint target;
    int label;
    stream_running = 1'b1;
    while (stream_on) begin
      if (open_window != null && window_open(edge_index + 3))
        target = open_window.accept_edge + CYCLES_PER_BIN * open_window.win;
      else
        target = edge_index + 3;
      while (edge_index < target - 3)
        @(posedge clk_smp);
      if (!stream_on)
        break;
      if (shot_may_wait(target)) begin
        @(posedge clk_smp);
        continue;
      end
      label = 0;
      if (stream_labels.size() > 0 && !label_may_wait(stream_labels[0], target))
        label = stream_labels.pop_front();
      plan_shot(target, label, random_states());
      while (edge_index < target + 1)
        @(posedge clk_smp);
    end
    stream_running = 1'b0;
  endtask

  task automatic stream_start();
    stream_on = 1'b1;
    fork
      stream_process();
    join_none
    wait_edges(2);
  endtask

  task automatic stream_stop();
    stream_on = 1'b0;
    stream_labels.delete();
    while (stream_running)
      @(posedge clk_smp);
    wait_windows();
  endtask

  task automatic stream_labels_done();
    while (stream_labels.size() > 0)
      @(posedge clk_smp);
    wait_edges(4);
  endtask

  // resets
  function automatic realtime core_reset_min();
    realtime length;
    length = 16.0 * smp_period;
    if (4.0 * HCLK_PERIOD > length)
      length = 4.0 * HCLK_PERIOD;
    return length + 0.01;
  endfunction

  task automatic core_reset(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles);
    hresetn = 1'b0;
    repeat (cycles)
      @(posedge hclk);
    @(posedge hclk);
    #(HRESET_DELAY);
    hresetn = 1'b1;
  endtask

  // puts a transfer on the bus for the next rising edge of hclk
  task automatic present_next(qrx_ahb_transfer transfer);
    do
      @(posedge hclk);
    while (addr_slot != null || data_slot != null || ahb_pending.size() > 0);
    #0.1;
    addr_slot = transfer;
  endtask

  task automatic wait_transfer(qrx_ahb_transfer transfer);
    while (!transfer.done)
      @(posedge hclk);
  endtask

  task automatic wait_copy();
    while (shot_may_wait(edge_index + 3))
      @(posedge clk_smp);
  endtask

  task automatic ignored_shots(int count);
    longint target;
    wait_windows();
    wait_copy();
    target = edge_index + 3;
    plan_shot(target, 0, random_states());
    for (int i = 1; i <= count; i++)
      plan_shot(target + 2 * i, $urandom_range(3), random_states());
    wait_windows();
  endtask

  // traffic from a random start, with settings and shots of any label at any spacing
  task automatic random_traffic(int shots);
    longint target;
    int label;
    if ($urandom_range(1)) begin
      set_cal($urandom_range(1, 12), $urandom_range(1, 2));
      set_scale($urandom_range(TONES - 1), $urandom_range(12, 20));
    end
    settle();
    for (int i = 0; i < shots; i++) begin
      target = edge_index + 3;
      label = $urandom_range(3);
      if ((solve_active && !end_known) || model.irq_kernel)
        label = 0;
      if (smp_ready != READY_YES || shot_may_wait(target))
        wait_edges(8);
      else begin
        plan_shot(target, label, random_states());
        wait_edges($urandom_range(4, 160));
      end
    end
  endtask

  task automatic quick_calibration(int win, int shots_log2);
    set_cal(win, shots_log2);
    reg_write(ADDR_IRQ, 32'h1);
    settle();
    calibrate(win, shots_log2, 0);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit error;
    qrx_ahb_transfer transfer;
    qrx_ahb_transfer burst [$];
    logic [11:0] unmapped [$];

    // reset values
    for (int a = 0; a < 12'h1A0; a += 4)
      if (register_kind(12'(a), TONES) != REG_UNMAPPED)
        reg_check(12'(a));

    // read and write every register
    reg_write(ADDR_CTRL, 32'hFFFF_FCFE);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'h0000_0001);
    reg_check(ADDR_CTRL);
    for (int k = 0; k < 32; k++) begin
      reg_write(ADDR_CAL, {$urandom} & 32'hFFFF_E0FF | (32'(k) << 8));
      reg_check(ADDR_CAL);
    end
    reg_write(ADDR_CAL, 32'hFFFF_FFFF);
    reg_check(ADDR_CAL);
    for (int t = 0; t < TONES; t++) begin
      reg_write(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_FREQ), $urandom);
      reg_write(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_PHASE), $urandom);
      reg_write(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_SCALE), $urandom);
      reg_write(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_THRESH), $urandom);
      reg_write(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_KSTAT), $urandom);
    end
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_SHOT_IGNORED, 32'hFFFF_FFFF);
    reg_write(ADDR_SHOT_REFUSED, 32'hFFFF_FFFF);
    for (int a = 0; a < 12'h1A0; a += 4)
      if (register_kind(12'(a), TONES) != REG_UNMAPPED)
        reg_check(12'(a));

    // pipelined transfers mixed with another slave's, and IDLE and BUSY transfers
    for (int i = 0; i < 40; i++) begin
      logic [11:0] addr;
      addr = 12'($urandom_range(12'h19C)) & 12'hFFC;
      case ($urandom_range(5))
        0: transfer = new(1'b0, 12'($urandom), 1'($urandom_range(1)), $urandom);
        1: transfer = new(1'b1, addr, 1'b0, '0, 3'd2, 2'($urandom_range(1)));
        2: transfer = new(1'b1, addr, 1'b1, $urandom, 3'd2, 2'd3);
        default: transfer = new(1'b1, addr, 1'($urandom_range(1)) & (register_kind(addr, TONES) == REG_LOCAL),
                          $urandom, 3'd2, 2'd2);
      endcase
      if (transfer.write && (transfer.addr == ADDR_CTRL))
        transfer.wdata[9:8] = 2'b00;
      burst.push_back(transfer);
      ahb_pending.push_back(transfer);
    end
    foreach (burst[i])
      wait_transfer(burst[i]);
    burst.delete();

    // ERROR responses to sizes, misaligned and unmapped addresses, with no effect
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h134, 12'h17C,
                 12'h180, 12'h190, 12'h200, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      transfer = new(1'b1, unmapped[i], 1'($urandom_range(1)), $urandom);
      ahb_run(transfer);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      transfer = new(1'b1, ADDR_TONE_BASE, 1'b1, $urandom, 3'(size));
      ahb_run(transfer);
      transfer = new(1'b1, ADDR_CAL, 1'b0, '0, 3'(size));
      ahb_run(transfer);
    end
    for (int offset = 1; offset < 4; offset++) begin
      transfer = new(1'b1, ADDR_CAL + 12'(offset), 1'b1, $urandom);
      ahb_run(transfer);
      transfer = new(1'b1, ADDR_STATUS + 12'(offset), 1'b0, '0);
      ahb_run(transfer);
    end
    for (int i = 0; i < 12; i++) begin
      transfer = new(1'b1, (i % 3 == 0) ? unmapped[i] : ADDR_CAL + 12'(i % 3), 1'($urandom_range(1)), $urandom,
               (i % 2) ? 3'd2 : 3'd1);
      ahb_pending.push_back(transfer);
      burst.push_back(transfer);
      transfer = new(1'b1, ADDR_TONE_BASE + 12'(4 * (i % 3)), 1'b0, '0);
      ahb_pending.push_back(transfer);
      burst.push_back(transfer);
    end
    foreach (burst[i])
      wait_transfer(burst[i]);
    burst.delete();
    for (int a = 0; a < 12'h1A0; a += 4)
      if (register_kind(12'(a), TONES) == REG_LOCAL)
        reg_check(12'(a));

    // Every word of a tone that the block does not have must end ERROR with no wait state, for
    // reads and writes alike, and leave the present tones as they were. Each write carries the
    // complement of tone 0's word at the same offset, so a decoder that folds the tone index
    // back onto tone 0 shows in the read-back even where it answers ERROR.
    // The guard keeps the loop out of the four-tone build: there it runs no pass, and with its
    // model call the bench's build read freed memory after loop unrolling and stopped in about
    // one build in four (std::bad_alloc or a segmentation fault, by address layout).
    if (TONES < TONES_MAX)
      for (int t = TONES; t < TONES_MAX; t++)
        for (int offset = 0; offset < 32; offset += 4) begin
          logic [11:0] absent;
          absent = ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(offset);
          transfer = new(1'b1, absent, 1'b1, ~model.read_local(ADDR_TONE_BASE + 12'(offset)));
          ahb_run(transfer);
          if (!transfer.error || transfer.waits != 0)
            fail($sformatf("write of %03h in absent tone %0d ended %s after %0d wait states, expected ERROR at once",
                           absent, t, response_name(transfer.error), transfer.waits));
          transfer = new(1'b1, absent, 1'b0, '0);
          ahb_run(transfer);
          if (!transfer.error || transfer.waits != 0)
            fail($sformatf("read of %03h in absent tone %0d ended %s after %0d wait states, expected ERROR at once",
                           absent, t, response_name(transfer.error), transfer.waits));
        end
    if (TONES < TONES_MAX)
      for (int a = 0; a < 12'h1A0; a += 4)
        if (register_kind(12'(a), TONES) != REG_UNMAPPED)
          reg_check(12'(a));

    // The CTRL.TONE_MASK bits of absent tones read 0 and mask nothing: with only those bits
    // set, a live window must give a result on every present tone.
    if (TONES < TONES_MAX) begin
      logic [TONES_MAX-1:0] absent_mask;
      logic [31:0] absent_bits;
      int checked;
      int live_labels [$];
      longint last;
      absent_mask = ~model.tone_bits();
      absent_bits = 32'(absent_mask) << 16;
      reg_write(ADDR_CTRL, absent_bits | 32'h1);
      reg_read(ADDR_CTRL, data, error);
      if (error || (data & absent_bits) != 0)
        fail($sformatf("CTRL read %08h (%s) after writing %08h, the absent tones' mask bits must read 0",
                       data, response_name(error), absent_bits | 32'h1));
      live_labels = '{0, 0};
      checked = results_checked;
      shot_train(live_labels, CYCLES_PER_BIN * model.registers.win(), last);
      wait_windows();
      if (results_checked != checked + 2)
        fail($sformatf("%0d of 2 live windows gave a result on every tone after CTRL %08h",
                       results_checked - checked, absent_bits | 32'h1));
    end

    // writes during a register copy: the last one is used
    for (int t = 0; t < TONES; t++)
      set_tone(t, 32'h0800_0000 * (t + 1), '0, 0);
    for (int length = 9; length > 3; length--) begin
      transfer = new(1'b1, ADDR_CAL, 1'b1, {19'd0, 5'd1, 1'b0, 7'(length - 1)});
      ahb_pending.push_back(transfer);
    end
    settle();
    ignored_shots(5);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SHOT_IGNORED);

    // a shot at the last edge of a shot period is ignored, one at the edge after it is accepted
    for (int i = 0; i < 3; i++) begin
      longint start;
      wait_windows();
      start = edge_index + 3;
      plan_shot(start, 0, random_states());
      plan_shot(start + CYCLES_PER_BIN * 4 - 1, 0, random_states());
      plan_shot(start + CYCLES_PER_BIN * 4, 0, random_states());
      wait_windows();
    end
    reg_check(ADDR_SHOT_IGNORED);

    // labelled shots, counts in STATUS that saturate at 255, refusals and CTRL.CLEAR
    set_cal(1, 9);
    settle();
    for (int i = 0; i < 300; i++)
      stream_labels.push_back(1);
    for (int i = 0; i < 4; i++)
      stream_labels.push_back(0);
    stream_start();
    while (stream_labels.size() > 250)
      @(posedge clk_smp);
    reg_check(ADDR_STATUS);
    stream_labels_done();
    stream_stop();
    read_tone_status();
    reg_check(ADDR_SHOT_REFUSED);
    reg_write(ADDR_CTRL, 32'h0000_0301);
    settle();
    read_tone_status();
    reg_check(ADDR_SHOT_REFUSED);
    reg_check(ADDR_SHOT_IGNORED);

    // The three-tone runs take the excited count to saturation as well. The four-tone runs
    // leave it out, so that they stay as released.
    if (TONES < TONES_MAX) begin
      set_cal(1, 9);
      settle();
      for (int i = 0; i < 300; i++)
        stream_labels.push_back(2);
      stream_start();
      while (stream_labels.size() > 40)
        @(posedge clk_smp);
      reg_check(ADDR_STATUS);
      stream_labels_done();
      stream_stop();
      read_tone_status();
      reg_write(ADDR_CTRL, 32'h0000_0301);
      settle();
      reg_check(ADDR_STATUS);
    end

    // core accesses while the core is in reset, and settings written meanwhile
    rst_n = 1'b0;
    wait_hclk(10);
    for (int a = 0; a < 12'h1A0; a += 4)
      if (register_kind(12'(a), TONES) == REG_CORE) begin
        transfer = new(1'b1, 12'(a), 1'($urandom_range(1)), $urandom);
        ahb_run(transfer);
      end
    set_cal(3, 1);
    for (int t = 0; t < TONES; t++)
      set_tone(t, 32'h0321_0000 * (t + 3), 32'h1000_0000 * t, 16 + t);
    reg_check(ADDR_CAL);
    rst_n = 1'b1;
    wait_ready();
    reg_check(ADDR_STATUS);
    read_tone_status();

    // a solve with the interrupt masked, then IRQ_EN and the W1C clear
    reg_write(ADDR_CTRL, 32'h0);
    signal_mode = SIGNAL_TONES;
    default_tones_signal();
    begin
      int labels [$];
      longint last;
      calibration_labels(1, labels);
      shot_train(labels, CYCLES_PER_BIN * 3, last);
      wait_windows();
    end
    poll_irq();
    reg_write(ADDR_IRQ, 32'h0);
    reg_check(ADDR_IRQ);
    reg_write(ADDR_CTRL, 32'h1);
    wait_hclk(3);
    reg_check(ADDR_IRQ);
    read_tone_status();
    reg_write(ADDR_CTRL, 32'h0);
    wait_hclk(3);
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_IRQ, 32'h1);
    wait_hclk(3);
    reg_check(ADDR_IRQ);
    ignored_shots(3);
    reg_check(ADDR_SHOT_IGNORED);
  endtask

  task automatic default_tones_signal();
    for (int t = 0; t < TONES; t++) begin
      signal_amplitude[t][0] = 300 + 40 * t;
      signal_amplitude[t][1] = 260 + 40 * t;
      signal_offset[t][0] = 32'h0000_0000 + (32'(t) << 27);
      signal_offset[t][1] = 32'h3000_0000 + (32'(t) << 27);
    end
  endtask

  // STATUS polled at every hclk edge from the 5th of a core reset until it reads READY. Every
  // read must end OKAY, with 0 at once until the 6th edge after release and with READY from
  // the 10th on.
  bit poll_ready_seen;
  int poll_ready_edge;

  function automatic void check_status_poll(qrx_ahb_transfer transfer);
    string at;
    at = transfer.in_core_reset ? $sformatf("hclk edge %0d of a core reset", transfer.after_fall)
                                : $sformatf("hclk edge %0d after a core reset", transfer.after_release);
    if (transfer.error)
      fail($sformatf("STATUS read at %s ended ERROR", at));
    else if (transfer.rdata[0] === 1'b1) begin
      if (transfer.in_core_reset || transfer.after_release <= STATUS_ZERO_AFTER_RISE)
        fail($sformatf("STATUS read at %s returned READY", at));
      if (!poll_ready_seen)
        poll_ready_edge = transfer.after_release;
      poll_ready_seen = 1'b1;
    end else if (transfer.rdata !== 32'h0 || transfer.waits != 0)
      fail($sformatf("STATUS read at %s returned %08h after %0d wait states, expected 0 at once", at,
                     transfer.rdata, transfer.waits));
    else if (poll_ready_seen)
      fail($sformatf("STATUS.READY fell back to 0 at %s", at));
    else if (!transfer.in_core_reset && transfer.after_release >= STATUS_READY_AFTER_RISE)
      fail($sformatf("STATUS.READY still 0 at %s", at));
  endfunction

  task automatic status_poll(realtime length);
    qrx_ahb_transfer transfer;
    qrx_ahb_transfer polls [$];
    realtime start;
    int count;
    rst_n = 1'b0;
    start = $realtime;
    poll_ready_seen = 1'b0;
    poll_ready_edge = -1;
    count = 0;
    fork
      begin
        #(length);
        rst_n = 1'b1;
      end
      begin
        wait_hclk(STATUS_ZERO_AFTER_FALL - 1);
        while (!poll_ready_seen && $realtime < start + length + 4.0 * STATUS_READY_AFTER_RISE * HCLK_PERIOD) begin
          transfer = new(1'b1, ADDR_STATUS, 1'b0, '0);
          ahb_pending.push_back(transfer);
          polls.push_back(transfer);
          count++;
          while (transfer.accepted_at == 0)
            @(posedge hclk);
          while (polls.size() > 0 && polls[0].done)
            check_status_poll(polls.pop_front());
        end
        foreach (polls[i]) begin
          wait_transfer(polls[i]);
          check_status_poll(polls[i]);
        end
        if (!poll_ready_seen)
          fail("STATUS.READY not seen after the core reset");
      end
    join
    $display("%0.3f ns STATUS.READY at hclk edge %0d after a core reset of %0.2f ns (%0d reads)", $realtime,
             poll_ready_edge, length, count);
  endtask

  task automatic test_reset_core();
    qrx_ahb_transfer transfer;
    qrx_ahb_transfer local_read;
    realtime length;

    default_tones(18);
    reg_write(ADDR_CTRL, 32'h1);
    quick_calibration(4, 1);
    set_tone(1, 32'h0C00_0000, 32'h0, 18);
    quick_calibration(8, 1);
    set_cal(6, 1);
    settle();

    // a core reset in each cycle of a register copy, with an access in the first cycle after it
    for (int i = 0; i < 14; i++) begin
      stream_start();
      wait_edges($urandom_range(10, 60));
      stream_stop();
      reg_write(ADDR_CAL, {19'd0, 5'd1, 1'b0, 7'(2 + i % 5)});
      wait_hclk(i);
      #(real'($urandom_range(99)) / 100.0 * HCLK_PERIOD);
      length = (i % 3 == 0) ? core_reset_min() : core_reset_min() + real'($urandom_range(40));
      rst_n = 1'b0;
      #(length);
      transfer = new(1'b1, (i % 2) ? ADDR_STATUS : ADDR_TONE_BASE + 12'(OFFSET_THRESH), 1'b0, '0);
      local_read = new(1'b1, ADDR_CAL, 1'b0, '0);
      present_next(transfer);
      ahb_pending.push_back(local_read);
      @(negedge hclk);
      #0.2;
      rst_n = 1'b1;
      wait_transfer(local_read);
      wait_ready();
      stream_start();
      wait_edges(200);
      stream_stop();
    end

    // a core reset in each cycle of a core read
    for (int i = 0; i < 12; i++) begin
      ignored_shots(1 + i % 4);
      transfer = new(1'b1, (i % 3 == 0) ? ADDR_STATUS : ADDR_SHOT_IGNORED, 1'b0, '0);
      ahb_pending.push_back(transfer);
      while (transfer.accepted_at == 0)
        @(posedge hclk);
      wait_hclk(i);
      #(real'($urandom_range(99)) / 100.0 * HCLK_PERIOD);
      core_reset(core_reset_min());
      wait_transfer(transfer);
      wait_ready();
    end

    // STATUS polled through core resets released at any hclk phase
    for (int i = 0; i < 6; i++) begin
      ignored_shots(1 + i % 3);
      status_poll(10.0 * HCLK_PERIOD + real'($urandom_range(3000)) / 100.0);
      reg_check(ADDR_STATUS);
    end

    // mid-traffic, from a random start, in calibration and in a solve
    reg_write(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 6; i++) begin
      random_traffic(6);
      wait_solve();
      reg_write(ADDR_IRQ, 32'h1);
      stream_start();
      if (i % 2)
        for (int j = 0; j < 5; j++)
          stream_labels.push_back(1 + $urandom_range(1));
      wait_edges($urandom_range(20, 400));
      core_reset(core_reset_min() + real'($urandom_range(20)));
      stream_stop();
      wait_ready();
      reg_check(ADDR_STATUS);
    end
    set_cal(2, 1);
    reg_write(ADDR_IRQ, 32'h1);
    settle();
    begin
      int labels [$];
      longint last;
      calibration_labels(1, labels);
      shot_train(labels, CYCLES_PER_BIN * 2, last);
      wait_windows();
    end
    #(real'($urandom_range(1000, 4000)) * smp_period);
    core_reset(core_reset_min());
    wait_ready();
    read_tone_status();
    #(12000.0 * smp_period);
    reg_check(ADDR_IRQ);

    // both kernel halves written before a core reset, so that neither is used after it until
    // a solve has rewritten it
    for (int t = 0; t < TONES; t++)
      set_tone(t, 32'h0512_3456 * (t + 1), 32'h4000_0000 * t, 17);
    quick_calibration(5, 1);
    quick_calibration(7, 1);

    // the first shot after a core reset takes the programmed settings, and live shots go on
    // through the solve
    set_cal(3, 1);
    reg_write(ADDR_IRQ, 32'h1);
    rst_n = 1'b0;
    #(core_reset_min());
    rst_n = 1'b1;
    stream_labels = '{1, 2, 2, 1};
    stream_start();
    stream_labels_done();
    wait_solve();
    wait_edges(300);
    stream_stop();
    read_tone_status();

    // core reads captured at hclk edges 1 to 5 after rst_n falls
    // Up to edge 4 a read can still be sent to the core, and the reset then cuts it off.
    for (int i = 0; i < 10; i++) begin
      int edge_after;
      realtime fall;
      edge_after = 1 + i / 2;
      ignored_shots(1 + i % 4);
      transfer = new(1'b1, (i % 2) ? ADDR_STATUS : ADDR_SHOT_IGNORED, 1'b0, '0);
      if (edge_after == 1) begin
        present_next(transfer);
        #(real'($urandom_range(90)) / 100.0 * HCLK_PERIOD);
        rst_n = 1'b0;
        fall = $realtime;
      end else begin
        #(real'($urandom_range(99)) / 100.0 * HCLK_PERIOD);
        rst_n = 1'b0;
        fall = $realtime;
        wait_hclk(edge_after - 2);
        present_next(transfer);
      end
      wait_transfer(transfer);
      if (transfer.after_fall != edge_after)
        stimulus_fault($sformatf("core read captured at hclk edge %0d after rst_n fell, planned %0d",
                                 transfer.after_fall, edge_after));
      if ($realtime < fall + core_reset_min())
        #(fall + core_reset_min() - $realtime);
      rst_n = 1'b1;
      wait_ready();
    end
  endtask

  task automatic test_reset_fabric();
    qrx_ahb_transfer transfer;
    qrx_ahb_transfer first_write;

    default_tones(18);
    reg_write(ADDR_CTRL, 32'h1);
    quick_calibration(8, 1);

    // an hclk reset in each cycle of a register copy, with a write in the first cycle after it
    set_cal(40, 1);
    settle();
    stream_start();
    for (int i = 0; i < 14; i++) begin
      while (!(open_window != null && edge_index == open_window.accept_edge + 1))
        @(posedge clk_smp);
      reg_write(ADDR_TONE_BASE + 12'(OFFSET_FREQ), $urandom);
      wait_hclk(i);
      #(real'($urandom_range(99)) / 100.0 * HCLK_PERIOD);
      hresetn = 1'b0;
      wait_hclk(4 + i % 2);
      first_write = new(1'b1, (i % 2) ? ADDR_CAL : ADDR_TONE_BASE + 12'(OFFSET_PHASE), 1'b1,
                        (i % 2) ? {19'd0, 5'd1, 1'b0, 7'(35 + i)} : $urandom);
      #0.1;
      addr_slot = first_write;
      #(HRESET_DELAY - 0.1);
      hresetn = 1'b1;
      wait_transfer(first_write);
      reg_check(first_write.addr);
      reg_write(ADDR_CTRL, 32'h1);
      wait_ready();
    end
    stream_stop();

    // an hclk reset in each cycle of a core read
    for (int i = 0; i < 12; i++) begin
      transfer = new(1'b1, (i % 2) ? ADDR_TONE_BASE + 12'(OFFSET_THRESH) : ADDR_STATUS, 1'b0, '0);
      ahb_pending.push_back(transfer);
      while (transfer.accepted_at == 0)
        @(posedge hclk);
      wait_hclk(i);
      #(real'($urandom_range(99)) / 100.0 * HCLK_PERIOD);
      fabric_reset(4);
      wait_transfer(transfer);
      reg_check(ADDR_CAL);
      wait_ready();
    end

    // an hclk reset in the middle of a calibration drops it
    for (int t = 0; t < TONES; t++)
      set_tone(t, 32'h0712_0000 * (t + 2), 32'h2000_0000 * t, 17);
    reg_write(ADDR_CTRL, 32'h1);
    set_cal(24, 2);
    reg_write(ADDR_IRQ, 32'h1);
    settle();
    for (int i = 0; i < 3; i++)
      stream_labels.push_back(1 + i % 2);
    stream_start();
    stream_labels_done();
    while (!(open_window != null && edge_index == open_window.accept_edge + 20))
      @(posedge clk_smp);
    fabric_reset(6);
    #(COPY_MARGIN);
    wait_ready();
    reg_check(ADDR_STATUS);
    stream_stop();

    // a solve that has started goes on through an hclk reset
    set_cal(6, 1);
    for (int t = 0; t < TONES; t++)
      set_tone(t, 32'h0812_0000 * (t + 1), 32'h1000_0000 * t, 17);
    settle();
    begin
      int labels [$];
      longint last;
      calibration_labels(1, labels);
      shot_train(labels, CYCLES_PER_BIN * 6, last);
      wait_windows();
    end
    wait_edges(600);
    fabric_reset(5);
    poll_irq();
    reg_write(ADDR_CTRL, 32'h1);
    wait_hclk(3);
    read_tone_status();
    set_cal(6, 1);
    settle();
    stream_start();
    wait_edges(400);
    stream_stop();
  endtask

  task automatic test_reset_both();
    realtime core_length;
    realtime fabric_length;
    realtime offset;
    default_tones(18);
    reg_write(ADDR_CTRL, 32'h1);
    quick_calibration(5, 1);
    for (int i = 0; i < 12; i++) begin
      random_traffic(4);
      stream_start();
      wait_edges($urandom_range(10, 300));
      core_length = core_reset_min() + ((i % 3 == 0) ? 0.0 : real'($urandom_range(30)));
      fabric_length = 4.0 * HCLK_PERIOD + ((i % 3 == 1) ? 0.0 : real'($urandom_range(30)));
      offset = real'($urandom_range(20));
      fork
        begin
          if (i % 2)
            #(offset);
          core_reset(core_length);
        end
        begin
          if (!(i % 2))
            #(offset);
          hresetn = 1'b0;
          #(fabric_length);
          @(posedge hclk);
          #(HRESET_DELAY);
          hresetn = 1'b1;
        end
      join
      stream_stop();
      reg_check(ADDR_CAL);
      reg_write(ADDR_CTRL, 32'h1);
      wait_ready();
      reg_check(ADDR_STATUS);
      read_tone_status();
    end
    for (int t = 0; t < TONES; t++)
      set_tone(t, 32'h0612_0000 * (t + 1), 32'h1000_0000 * t, 17);
    quick_calibration(4, 1);
    read_tone_status();
    stream_start();
    wait_edges(300);
    stream_stop();
  endtask

  task automatic test_calibration();
    default_tones(17);
    reg_write(ADDR_CTRL, 32'h1);
    set_cal(20, 2);
    reg_write(ADDR_IRQ, 32'h1);
    settle();

    // settings written during a calibration wait for its end
    stream_labels = '{1, 2, 0, 2};
    stream_start();
    stream_labels_done();
    wait_edges(20);
    set_cal(32, 3);
    set_tone(0, 32'h0999_0000, 32'h1234_5678, 19);
    reg_write(ADDR_TONE_BASE + 12'(OFFSET_SCALE), 32'd18);
    set_cal(36, 4);
    reg_check(ADDR_CAL);
    reg_check(ADDR_TONE_BASE + 12'(OFFSET_SCALE));
    wait_edges(400);
    reg_check(ADDR_STATUS);

    // shots beyond N for their state are refused, and so are shots during the solve
    stream_labels = '{2, 2, 2, 0, 1, 1, 1, 1};
    stream_labels_done();
    wait_windows();
    stream_labels = '{1, 2, 3, 2};
    while (!solve_active)
      @(posedge clk_smp);
    stream_labels_done();
    reg_write(ADDR_CTRL, 32'h101);
    wait_edges(100);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SHOT_REFUSED);
    wait_solve();
    wait_edges(200);
    read_tone_status();

    // CTRL.ABANDON during a calibration, at the next accepted shot
    stream_stop();
    set_cal(40, 3);
    reg_write(ADDR_IRQ, 32'h1);
    settle();
    stream_labels = '{1, 1, 2, 2, 1};
    stream_start();
    stream_labels_done();
    while (!(open_window != null && edge_index == open_window.accept_edge + 2))
      @(posedge clk_smp);
    set_cal(12, 1);
    reg_write(ADDR_CTRL, 32'h101);
    stream_labels = '{2, 1, 1};
    stream_labels_done();
    wait_edges(300);
    reg_check(ADDR_STATUS);
    stream_stop();
    reg_write(ADDR_CTRL, 32'h101);
    settle();
    reg_check(ADDR_STATUS);

    // a full calibration after the abandon, with CTRL.CLEAR on the way
    reg_write(ADDR_CTRL, 32'h201);
    settle();
    reg_check(ADDR_SHOT_REFUSED);
    calibrate(12, 1, 0);
    read_tone_status();
    stream_start();
    wait_edges(800);
    stream_stop();
  endtask

  task automatic test_variance();
    // identical shots, so every variance is zero and the floor holds
    default_tones(0);
    reg_write(ADDR_CTRL, 32'h1);
    signal_mode = SIGNAL_IDENTICAL;
    quick_calibration(8, 1);
    read_tone_status();
    stream_start();
    wait_edges(500);
    stream_stop();

    // saturated bins
    signal_mode = SIGNAL_FULL_SCALE;
    for (int t = 0; t < TONES; t++)
      set_scale(t, 3 * t);
    quick_calibration(4, 1);
    read_tone_status();
    stream_start();
    wait_edges(300);
    stream_stop();

    // N = 2 with noise, then large scales
    signal_mode = SIGNAL_TONES;
    noise_level = 400;
    for (int t = 0; t < TONES; t++)
      set_scale(t, 20 + 3 * t);
    quick_calibration(6, 1);
    read_tone_status();

    // random full-scale samples with the largest scale
    signal_mode = SIGNAL_RANDOM;
    for (int t = 0; t < TONES; t++)
      set_scale(t, 31 - t);
    quick_calibration(2, 4);
    read_tone_status();
    stream_start();
    wait_edges(300);
    stream_stop();

    // the sign-off runs stop at N = 2^10 with full-scale samples and the largest scales, and
    // test=wide and the calibration unit bench reach the top five bits of SI and PW
    signal_mode = SIGNAL_FULL_SCALE;
    for (int t = 0; t < TONES; t++)
      set_scale(t, 31 - 2 * t);
    quick_calibration(1, 10);
    read_tone_status();
    stream_start();
    wait_edges(200);
    stream_stop();
  endtask

  // N = 2^16 takes about 2.1 million cycles, far longer than the sign-off runs, so this run is
  // started by hand
  task automatic test_wide();
    // tone 0 near full scale with opposite phases for the two states, so that SI and PW come
    // close to their widths
    default_tones(16);
    for (int t = 1; t < TONES; t++) begin
      signal_amplitude[t][0] = 80;
      signal_amplitude[t][1] = 80;
    end
    signal_amplitude[0][0] = 1700;
    signal_amplitude[0][1] = 1700;
    signal_offset[0][1] = 32'h8000_0000;
    noise_level = 150;
    ramp_bins = 0;
    reg_write(ADDR_CTRL, 32'h1);
    quick_calibration(1, 16);
    read_tone_status();
    stream_start();
    wait_edges(200);
    stream_stop();
  endtask

  task automatic test_scale();
    int bits [TONES_MAX];
    logic [31:0] data;
    bit error;
    // strong tone 0 and weak last tone in the same noise, scales set from the reported weight size
    default_tones(12);
    signal_amplitude[0][0] = 800;
    signal_amplitude[0][1] = 800;
    signal_offset[0][1] = 32'h8000_0000;
    signal_amplitude[TONES-1][0] = 3;
    signal_amplitude[TONES-1][1] = 3;
    signal_offset[TONES-1][1] = 32'h6000_0000;
    noise_level = 60;
    reg_write(ADDR_CTRL, 32'h1);
    for (int pass = 0; pass < 3; pass++) begin
      quick_calibration(16, 4);
      for (int t = 0; t < TONES; t++) begin
        reg_read(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_KSTAT), data, error);
        bits[t] = int'(data[3:0]);
        $display("calibration %0d tone %0d: largest weight %0d bits, %0d saturated and %0d zero bins",
                 pass, t, bits[t], data[15:8], data[23:16]);
      end
      read_tone_status();
      stream_start();
      wait_edges(600);
      stream_stop();
      for (int t = 0; t < TONES; t++) begin
        logic [31:0] scale;
        reg_read(ADDR_TONE_BASE + TONE_STRIDE * 12'(t) + 12'(OFFSET_SCALE), scale, error);
        if (pass == 0)
          set_scale(t, (bits[t] == 0) ? int'(scale) + 15 : int'(scale) + 14 - bits[t]);
        else
          set_scale(t, 31);
      end
    end

    // The three-tone runs also solve a calibration at W = 100 with no signal on the last tone
    // and its scale at 0, so that KSTAT counts more than 64 zero bins there. The four-tone runs
    // leave it out, so that they stay as released.
    if (TONES < TONES_MAX) begin
      signal_amplitude[TONES-1][0] = 0;
      signal_amplitude[TONES-1][1] = 0;
      set_scale(TONES-1, 0);
      quick_calibration(100, 1);
      read_tone_status();
      reg_read(ADDR_TONE_BASE + TONE_STRIDE * 12'(TONES-1) + 12'(OFFSET_KSTAT), data, error);
      $display("calibration at W 100 tone %0d: %0d zero bins", TONES-1, data[23:16]);
      if (error || data[23:16] < 8'd64)
        stimulus_fault($sformatf("tone %0d has %0d zero bins, at least 64 wanted", TONES-1, data[23:16]));
    end
  endtask

  task automatic test_swap();
    // calibration at W = 64, integration at W = 128, shots right after the solve
    default_tones(18);
    reg_write(ADDR_CTRL, 32'h1);
    set_cal(64, 1);
    reg_write(ADDR_IRQ, 32'h1);
    settle();
    stream_labels = '{1, 2, 2, 1, 1};
    stream_start();
    stream_labels_done();
    wait_solve();
    reg_write(ADDR_IRQ, 32'h1);
    set_cal(128, 1);
    wait_edges(400);
    read_tone_status();
    stream_labels = '{1, 2, 1, 2};
    stream_labels_done();
    wait_solve();
    wait_edges(4200);
    stream_stop();

    // W = 1 back-to-back through a solve, from every phase of the stream against the solver
    set_cal(1, 1);
    settle();
    for (int gap = 0; gap < 16; gap++) begin
      int labels [$];
      longint last;
      wait_solve();
      reg_write(ADDR_IRQ, 32'h1);
      settle();
      calibration_labels(1, labels);
      shot_train(labels, CYCLES_PER_BIN, last);
      labels.delete();
      for (int i = 0; i < 160; i++)
        labels.push_back(0);
      plan_shot(last + CYCLES_PER_BIN + gap, 0, random_states());
      while (edge_index < last + CYCLES_PER_BIN + gap)
        @(posedge clk_smp);
      shot_train(labels, CYCLES_PER_BIN, last);
      wait_solve();
      wait_windows();
    end

    // labelled shots in the solve, a new calibration right after it
    set_cal(1, 1);
    reg_write(ADDR_IRQ, 32'h1);
    for (int t = 0; t < TONES; t++)
      set_scale(t, 20);
    settle();
    stream_labels = '{2, 1, 1, 2, 0, 1, 0, 2, 0, 1};
    stream_start();
    while (!solve_active)
      @(posedge clk_smp);
    wait_solve();
    reg_write(ADDR_IRQ, 32'h1);
    stream_labels = '{1, 2, 2, 1};
    stream_labels_done();
    wait_solve();
    wait_edges(200);
    read_tone_status();
    stream_stop();

    // first swap after a core reset, W = 1 back-to-back
    // both halves still hold kernels from before the reset, so the window accepted just before
    // the swap shows whether it was bound at its own start or at the end of its first bin
    core_reset(core_reset_min());
    wait_ready();
    reg_write(ADDR_IRQ, 32'h1);
    settle();
    stream_labels = '{1, 2, 1, 2};
    stream_start();
    stream_labels_done();
    wait_solve();
    wait_edges(200);
    stream_stop();
  endtask

  // Back-to-back live windows of W bins with random samples. Each group writes FREQ and PHASE
  // of one tone and then CTRL, which sets (even groups) or clears (odd groups) that tone's
  // mask bit. The writes start so that the copy of CTRL reaches the core near the given
  // offset from the acceptance edge of a window, one clk_smp edge later for each pair of
  // groups, so the copies complete at every edge around acceptances and result edges.
  task automatic mask_sweep(int win, int spacing, int first_offset, int groups);
    longint start;
    longint anchor;
    int tone;
    int offset;
    logic [3:0] mask;
    qrx_ahb_transfer transfer;
    while (copy_dirty || writes_in_flight > 0)
      @(posedge clk_smp);
    wait_windows();
    mask = core_copy.mask;
    copy_states.delete();
    copy_state_times.delete();
    copy_states.push_back(core_copy.copy());
    copy_state_times.push_back(0);
    copy_base = 0;
    copy_proven = 0;
    sweep_windows = 0;
    sweep_later = 0;
    copy_sweep = 1'b1;

    start = edge_index + 3;
    for (int i = 0; i < groups * spacing + 4; i++)
      plan_shot(start + i * CYCLES_PER_BIN * win, 0, random_states());
    for (int g = 0; g < groups; g++) begin
      tone = (g / 2) % TONES;
      offset = first_offset + g / 2;
      anchor = start + (g * spacing + 2) * CYCLES_PER_BIN * win;
      while (edge_index < anchor + offset - COPY_LEAD)
        @(posedge clk_smp);
      if (g % 2 == 0)
        mask[tone] = 1'b1;
      else
        mask[tone] = 1'b0;
      transfer = new(1'b1, ADDR_TONE_BASE + TONE_STRIDE * 12'(tone) + 12'(OFFSET_FREQ), 1'b1, $urandom);
      ahb_pending.push_back(transfer);
      transfer = new(1'b1, ADDR_TONE_BASE + TONE_STRIDE * 12'(tone) + 12'(OFFSET_PHASE), 1'b1, $urandom);
      ahb_pending.push_back(transfer);
      transfer = new(1'b1, ADDR_CTRL, 1'b1, {12'd0, mask, 15'd0, model.irq_enable});
      ahb_pending.push_back(transfer);
    end
    wait_windows();
    copy_sweep = 1'b0;
    $display("copy sweep at W %0d: %0d windows with a copy in flight, %0d of them took a newer copy",
             win, sweep_windows, sweep_later);
    if (sweep_later == 0 || sweep_later == sweep_windows)
      stimulus_fault("the copy sweep did not reach both sides of a copy");
  endtask

  task automatic test_mask_edges();
    default_tones(18);
    reg_write(ADDR_CTRL, 32'h1);
    quick_calibration(1, 1);
    signal_mode = SIGNAL_RANDOM;
    mask_sweep(1, 20, -6, 94);

    signal_mode = SIGNAL_TONES;
    quick_calibration(128, 1);
    signal_mode = SIGNAL_RANDOM;
    mask_sweep(128, 1, -6, 68);

    // results of every tone again once the mask is cleared
    reg_write(ADDR_CTRL, 32'h1);
    settle();
    stream_start();
    wait_edges(4200);
    stream_stop();
  endtask

  task automatic test_mask_calibration();
    int labels [$];
    default_tones(18);
    reg_write(ADDR_CTRL, 32'h0002_0001);
    set_cal(16, 2);
    reg_write(ADDR_IRQ, 32'h1);
    settle();

    // the mask is not latched by a calibration: it moves to tones 0 and 3 at the next shot,
    // while a new FREQ of tone 2 waits for the end
    calibration_labels(2, labels);
    stream_labels = labels;
    stream_start();
    while (stream_labels.size() > 4)
      @(posedge clk_smp);
    reg_write(ADDR_CTRL, 32'h0009_0001);
    set_tone(2, 32'h0A00_0000, 32'h0, 18);
    stream_labels_done();
    wait_solve();
    wait_edges(200);
    read_tone_status();
    wait_edges(2500);

    // every tone masked, then results on the new kernel
    reg_write(ADDR_CTRL, 32'h000F_0001);
    wait_edges(1500);
    reg_write(ADDR_CTRL, 32'h1);
    wait_edges(1500);
    stream_stop();
    read_tone_status();

    // a whole calibration with every tone masked
    reg_write(ADDR_IRQ, 32'h1);
    reg_write(ADDR_CTRL, 32'h000F_0001);
    set_cal(8, 1);
    settle();
    calibrate(8, 1, 6);
    read_tone_status();
    reg_write(ADDR_CTRL, 32'h1);
    settle();
    stream_start();
    wait_edges(1000);
    stream_stop();
    read_tone_status();
  endtask

  task automatic test_mask_resets();
    default_tones(18);
    reg_write(ADDR_CTRL, 32'h1);
    quick_calibration(6, 1);

    // readback, with every reserved bit 0
    reg_check(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'hFFFF_FCFF);
    reg_check(ADDR_CTRL);
    for (int i = 0; i < 16; i++) begin
      reg_write(ADDR_CTRL, $urandom & 32'hFFFF_FCFF);
      reg_check(ADDR_CTRL);
    end
    reg_write(ADDR_CTRL, 32'h0005_0001);
    reg_check(ADDR_CTRL);
    settle();
    stream_start();
    wait_edges(600);
    stream_stop();

    // hresetn returns the mask to 0
    fabric_reset(4);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'h1);
    settle();
    stream_start();
    wait_edges(600);
    stream_stop();

    // a core reset keeps the mask, which then holds through a calibration
    reg_write(ADDR_CTRL, 32'h000A_0001);
    settle();
    stream_start();
    wait_edges(300);
    core_reset(core_reset_min());
    stream_stop();
    wait_ready();
    reg_check(ADDR_CTRL);
    quick_calibration(6, 1);
    stream_start();
    wait_edges(600);
    stream_stop();

    // hresetn in the middle of masked traffic
    stream_start();
    wait_edges(200);
    fabric_reset(5);
    wait_edges(400);
    stream_stop();
    reg_check(ADDR_CTRL);

    // both resets together with the mask set
    reg_write(ADDR_CTRL, 32'h0003_0001);
    settle();
    stream_start();
    wait_edges(200);
    fork
      core_reset(core_reset_min());
      fabric_reset(4);
    join
    stream_stop();
    wait_ready();
    reg_check(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'h0004_0001);
    quick_calibration(6, 1);
    stream_start();
    wait_edges(600);
    stream_stop();
  endtask

endmodule
