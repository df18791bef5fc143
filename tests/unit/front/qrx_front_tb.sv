`timescale 1ps/1ps

module qrx_front_tb;

  localparam int TONES = 4;
  localparam int HISTORY = 16384;

  logic                clk_smp = 1'b0;
  logic                clk_half = 1'b0;
  logic                clk_qtr = 1'b0;
  logic                scan_en = 1'b0;
  logic                smp_rst = 1'b1;
  logic                half_rst = 1'b1;
  logic                qtr_rst = 1'b1;
  logic                core_ready = 1'b0;
  logic [32*TONES-1:0] cfg_freq = '0;
  logic [32*TONES-1:0] cfg_phase = '0;
  logic [5*TONES-1:0]  cfg_scale = '0;
  logic [6:0]          cfg_win_m1 = 7'd127;
  logic [4:0]          cfg_shots_log2 = 5'd1;
  logic [TONES-1:0]    cfg_mask = '0;
  logic                cfg_abandon = 1'b0;
  logic                cfg_clear = 1'b0;
  logic [11:0]         sample0 = '0;
  logic [11:0]         sample1 = '0;
  logic                shot_start = 1'b0;
  logic [1:0]          shot_label = '0;
  logic [TONES-1:0]    res_valid;
  logic [TONES-1:0]    res_state;
  logic [24*TONES-1:0] res_integral;
  logic                st_cal_active;
  logic                st_solving;
  logic                st_ignored;
  logic                st_refused;
  logic [7:0]          st_ground_count;
  logic [7:0]          st_excited_count;
  logic [15:0]         st_ignored_count;
  logic [15:0]         st_refused_count;
  logic [40*TONES-1:0] st_threshold;
  logic [24*TONES-1:0] st_kstat;
  logic                kernel_done_toggle;

  qrx_core #(.TONES(TONES)) dut (.*);

  // clocks with aligned rising edges, counted in edge_count
  int edge_count = 0;

  initial begin
    forever begin
      #454;
      edge_count++;
      clk_smp = 1'b1;
      clk_half = !clk_half;
      if (edge_count % 2 == 1) begin
        clk_qtr = !clk_qtr;
      end
      #455;
      clk_smp = 1'b0;
    end
  end

  // probes at the tone boundary
  logic [TONES-1:0]  probe_kr_en;
  logic [6:0]        probe_kr_addr [TONES];
  logic [63:0]       probe_kr_data [TONES];
  logic [TONES-1:0]  probe_bin_toggle;
  logic [15:0]       probe_bin_i [TONES];
  logic [15:0]       probe_bin_q [TONES];
  logic [6:0]        probe_bin_index [TONES];
  logic [TONES-1:0]  probe_bin_cal;
  logic [TONES-1:0]  probe_bin_state;
  logic [TONES-1:0]  probe_bin_first;
  logic [TONES-1:0]  probe_bin_last;
  logic [39:0]       probe_shadow [TONES];
  logic [TONES-1:0]  probe_live_half;

  for (genvar t = 0; t < TONES; t++) begin : g_probe
    assign probe_kr_en[t]      = dut.g_tone[t].u_tone.kr_en;
    assign probe_kr_addr[t]    = dut.g_tone[t].u_tone.kr_addr;
    assign probe_kr_data[t]    = dut.g_tone[t].u_tone.kr_data;
    assign probe_bin_toggle[t] = dut.g_tone[t].u_tone.bin_toggle;
    assign probe_bin_i[t]      = dut.g_tone[t].u_tone.bin_i;
    assign probe_bin_q[t]      = dut.g_tone[t].u_tone.bin_q;
    assign probe_bin_index[t]  = dut.g_tone[t].u_tone.bin_index;
    assign probe_bin_cal[t]    = dut.g_tone[t].u_tone.bin_cal;
    assign probe_bin_state[t]  = dut.g_tone[t].u_tone.bin_state;
    assign probe_bin_first[t]  = dut.g_tone[t].u_tone.bin_first;
    assign probe_bin_last[t]   = dut.g_tone[t].u_tone.bin_last;
    assign probe_shadow[t]     = dut.g_tone[t].u_tone.shadow_threshold;
    assign probe_live_half[t]  = dut.g_tone[t].u_tone.live_half;
  end

  // quarter-wave table and oscillator
  int table_value [256];

  initial begin
    for (int j = 0; j < 256; j++) begin
      table_value[j] = int'($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * (j + 0.5) / 1024.0) + 0.5));
    end
  end

  function automatic int sine(input logic [9:0] angle);
    int magnitude;
    magnitude = angle[8] ? table_value[255 - angle[7:0]] : table_value[angle[7:0]];
    return angle[9] ? -magnitude : magnitude;
  endfunction

  function automatic int sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32767) return -32767;
    return int'(value);
  endfunction

  // captured sample pairs by edge
  logic [11:0] history0 [HISTORY];
  logic [11:0] history1 [HISTORY];

  class Window;
    int          start;
    int          length;
    logic [31:0] freq [TONES];
    logic [31:0] phase [TONES];
    bit          cal;
    bit          state;
    bit          first;
    bit          final_shot;
    bit          half;
    bit          valid;
    longint      threshold [TONES];
    longint      sum [TONES];
    int          bins_seen [TONES];
  endclass

  Window windows [$];
  logic        toggle_seen [TONES];
  bit          read_pending [TONES];
  logic [6:0]  read_addr [TONES];
  logic [63:0] read_word [TONES];
  int          word_bin [TONES];
  int    bin_window [TONES];
  int    result_window = 0;
  int    errors = 0;
  int    results_checked = 0;
  int    bins_checked = 0;
  int    swaps_checked = 0;
  int    states_high = 0;
  int    weighted_results = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic void expected_bin(input Window window, input int tone, input int bin, output int bin_i, output int bin_q);
    longint      sum_i;
    longint      sum_q;
    int          edge_index;
    int          sample;
    logic [31:0] angle;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < 32; k++) begin
      edge_index = window.start + 8 + 16 * bin + k / 2;
      sample = (k % 2 == 0) ? int'($signed(history0[edge_index % HISTORY])) : int'($signed(history1[edge_index % HISTORY]));
      angle = window.phase[tone] + (32'(32 * bin + k)) * window.freq[tone];
      sum_i += longint'(sample) * sine(angle[31:22] + 10'd256);
      sum_q += longint'(sample) * sine(angle[31:22]);
    end
    bin_i = sat16((sum_i + 1024) >>> 11);
    bin_q = sat16((sum_q + 1024) >>> 11);
  endfunction

  // model of shot acceptance and calibration, one cycle behind the design
  int          period_end = -1;
  bit          model_cal_active = 0;
  bit          model_solving = 0;
  bit          model_abandon_pending = 0;
  int          model_ground = 0;
  int          model_excited = 0;
  bit          model_swap_pending = 0;
  bit          model_live_half = 0;
  bit          model_loaded = 0;
  int          model_ignored = 0;
  int          model_refused = 0;
  bit          model_ignored_flag = 0;
  bit          model_refused_flag = 0;
  logic [31:0] use_freq [TONES];
  logic [31:0] use_phase [TONES];
  int          use_bins = 128;
  int          use_log2 = 1;
  longint      pending_threshold [TONES];
  longint      live_threshold [TONES];
  int          accepted = 0;
  int          cal_windows = 0;
  int          abandons = 0;
  int          sample_mode = 0;

  logic                last_shot = 0;
  logic [1:0]          last_label = 0;
  logic [32*TONES-1:0] last_freq;
  logic [32*TONES-1:0] last_phase;
  logic [6:0]          last_win_m1;
  logic [4:0]          last_log2;
  logic                last_abandon = 0;
  logic                last_clear = 0;
  logic                last_ready = 0;
  logic                last_done_toggle = 0;

  task automatic model_step(input int edge_index, input bit shot, input logic [1:0] label, input bit done);
    bit open;
    bit accept;
    bit ignore;
    bit abandon_now;
    bit cal_live;
    int ground;
    int excited;
    int shots;
    bit labelled;
    bit excited_label;
    int count_this;
    int count_other;
    bit cal_shot;
    bit refused;
    bit final_shot;
    Window window;

    open = edge_index < period_end;
    accept = shot && last_ready && edge_index >= period_end;
    ignore = shot && last_ready && edge_index < period_end;
    abandon_now = (model_abandon_pending || last_abandon) && model_cal_active && !model_solving && (!open || accept);
    cal_live = model_cal_active && !abandon_now;
    ground = cal_live ? model_ground : 0;
    excited = cal_live ? model_excited : 0;
    shots = 1 << (cal_live ? use_log2 : int'(last_log2));
    labelled = label == 2'd1 || label == 2'd2;
    excited_label = label == 2'd2;
    count_this = excited_label ? excited : ground;
    count_other = excited_label ? ground : excited;
    cal_shot = accept && labelled && !model_solving && count_this < shots;
    if (abandon_now) abandons++;
    refused = accept && labelled && !cal_shot;
    final_shot = cal_shot && count_other == shots && count_this + 1 == shots;

    if (accept) begin
      if (!cal_live) begin
        for (int t = 0; t < TONES; t++) begin
          use_freq[t] = last_freq[32*t +: 32];
          use_phase[t] = last_phase[32*t +: 32];
        end
        use_bins = int'(last_win_m1) + 1;
        use_log2 = int'(last_log2);
      end
      window = new();
      window.start = edge_index;
      window.length = use_bins;
      window.cal = cal_shot;
      window.state = excited_label;
      window.first = count_this == 0;
      window.final_shot = final_shot;
      if (model_swap_pending) begin
        model_live_half = !model_live_half;
        model_loaded = 1;
        for (int t = 0; t < TONES; t++) live_threshold[t] = pending_threshold[t];
        swaps_checked++;
      end
      window.half = model_live_half;
      window.valid = model_loaded;
      for (int t = 0; t < TONES; t++) begin
        window.freq[t] = use_freq[t];
        window.phase[t] = use_phase[t];
        window.threshold[t] = live_threshold[t];
        window.sum[t] = 0;
        window.bins_seen[t] = 0;
      end
      windows.push_back(window);
      period_end = edge_index + 16 * use_bins;
      accepted++;
      if (cal_shot) cal_windows++;
    end

    if (done) begin
      model_cal_active = 0;
      model_solving = 0;
      model_abandon_pending = 0;
      model_ground = 0;
      model_excited = 0;
      for (int t = 0; t < TONES; t++) pending_threshold[t] = $signed(probe_shadow[t]);
    end else begin
      model_abandon_pending = (model_abandon_pending || last_abandon) && model_cal_active && !model_solving && !abandon_now;
      model_cal_active = cal_live || cal_shot;
      model_solving = model_solving || final_shot;
      model_ground = (cal_shot && !excited_label) ? ground + 1 : ground;
      model_excited = (cal_shot && excited_label) ? excited + 1 : excited;
    end
    model_swap_pending = done || (model_swap_pending && !accept);

    if (last_clear) begin
      model_ignored = 0;
      model_refused = 0;
      model_ignored_flag = 0;
      model_refused_flag = 0;
    end
    if (ignore) begin
      model_ignored_flag = 1;
      if (model_ignored < 65535) model_ignored++;
    end
    if (refused) begin
      model_refused_flag = 1;
      if (model_refused < 65535) model_refused++;
    end
  endtask

  // stimulus state
  logic abandon_request = 1'b0;
  logic clear_request = 1'b0;
  int  next_shot_edge = -1;
  int  next_label = 0;
  bit  stream = 0;
  int  label_mode = 0;

  function automatic int pick_next_shot();
    int choice;
    choice = $urandom_range(0, 99);
    if (period_end < edge_count + 2) return edge_count + 2 + $urandom_range(0, 40);
    if (choice < 45) return period_end;
    if (choice < 55) return period_end - 1;
    if (choice < 65) return period_end + 1;
    if (choice < 75) return edge_count + 2 + $urandom_range(0, period_end - edge_count - 2);
    return period_end + $urandom_range(2, 60);
  endfunction

  // drive, then check, at every falling edge
  always @(negedge clk_smp) begin
    int edge_index;
    int bin_i;
    int bin_q;
    logic [31:0] word;
    longint weight_i;
    longint weight_q;
    Window window;

    edge_index = edge_count;

    if (!smp_rst) begin
      model_step(edge_index - 1, last_shot, last_label, kernel_done_toggle != last_done_toggle);
    end
    last_done_toggle = kernel_done_toggle;

    // status against the model
    if (!smp_rst && edge_index > 40) begin
      if (st_cal_active !== model_cal_active) fail($sformatf("st_cal_active %0b, expected %0b", st_cal_active, model_cal_active));
      if (st_solving !== model_solving) fail($sformatf("st_solving %0b, expected %0b", st_solving, model_solving));
      if (st_ignored_count !== 16'(model_ignored)) fail($sformatf("st_ignored_count %0d, expected %0d", st_ignored_count, model_ignored));
      if (st_refused_count !== 16'(model_refused)) fail($sformatf("st_refused_count %0d, expected %0d", st_refused_count, model_refused));
      if (st_ignored !== model_ignored_flag) fail("st_ignored");
      if (st_refused !== model_refused_flag) fail("st_refused");
      if (st_ground_count !== 8'(model_ground > 255 ? 255 : model_ground)) fail($sformatf("st_ground_count %0d, expected %0d", st_ground_count, model_ground));
      if (st_excited_count !== 8'(model_excited > 255 ? 255 : model_excited)) fail($sformatf("st_excited_count %0d, expected %0d", st_excited_count, model_excited));
      for (int t = 0; t < TONES; t++) begin
        if (probe_live_half[t] !== model_live_half) fail("live_half");
      end
    end

    // bins and kernel words
    for (int t = 0; t < TONES; t++) begin
      if (probe_bin_toggle[t] !== toggle_seen[t]) begin
        if (bin_window[t] >= windows.size()) begin
          fail($sformatf("tone %0d presented a bin with no window", t));
        end else begin
          window = windows[bin_window[t]];
          expected_bin(window, t, window.bins_seen[t], bin_i, bin_q);
          if (edge_index != window.start + 8 + 16 * window.bins_seen[t] + 15 + 7) begin
            fail($sformatf("tone %0d bin %0d presented at edge %0d, window at %0d", t, window.bins_seen[t], edge_index, window.start));
          end
          if ($signed(probe_bin_i[t]) != bin_i || $signed(probe_bin_q[t]) != bin_q) begin
            fail($sformatf("tone %0d bin %0d is (%0d, %0d), expected (%0d, %0d)", t, window.bins_seen[t],
                           $signed(probe_bin_i[t]), $signed(probe_bin_q[t]), bin_i, bin_q));
          end
          if (probe_bin_index[t] != 7'(window.bins_seen[t])) fail("bin_index");
          if (probe_bin_cal[t] != window.cal) fail("bin_cal");
          if (window.cal && probe_bin_state[t] != window.state) fail("bin_state");
          if (window.cal && probe_bin_first[t] != window.first) fail("bin_first");
          if (probe_bin_last[t] != (window.final_shot && window.bins_seen[t] == window.length - 1)) fail("bin_last");
          if (word_bin[t] != window.bins_seen[t]) fail($sformatf("tone %0d kernel read of bin %0d for bin %0d", t, word_bin[t], window.bins_seen[t]));
          word = !window.valid ? 32'd0 : window.half ? read_word[t][63:32] : read_word[t][31:0];
          weight_i = longint'($signed(word[15:0]));
          weight_q = longint'($signed(word[31:16]));
          window.sum[t] += bin_i * weight_i + bin_q * weight_q;
          window.bins_seen[t]++;
          bins_checked++;
          if (window.bins_seen[t] == window.length) bin_window[t]++;
        end
        toggle_seen[t] = probe_bin_toggle[t];
      end
      if (read_pending[t]) begin
        read_word[t] = probe_kr_data[t];
        word_bin[t] = read_addr[t];
      end
      read_pending[t] = probe_kr_en[t];
      read_addr[t] = probe_kr_addr[t];
    end

    // results
    if (res_valid != '0) begin
      if (res_valid != '1) fail("tones loaded results at different edges");
      if (result_window >= windows.size()) begin
        fail("result with no window");
      end else begin
        window = windows[result_window];
        if (edge_index != window.start + 8 + 16 * window.length - 1 + 13) begin
          fail($sformatf("result at edge %0d, expected %0d", edge_index, window.start + 8 + 16 * window.length - 1 + 13));
        end
        for (int t = 0; t < TONES; t++) begin
          if (window.bins_seen[t] != window.length) fail("result before the last bin");
          if (res_integral[24*t +: 24] !== 24'(window.sum[t] >>> 16)) begin
            fail($sformatf("tone %0d integral %0h, expected %0h", t, res_integral[24*t +: 24], 24'(window.sum[t] >>> 16)));
          end
          if (res_state[t] !== (window.sum[t] > window.threshold[t])) begin
            fail($sformatf("tone %0d state %0b, sum %0d threshold %0d", t, res_state[t], window.sum[t], window.threshold[t]));
          end
          if (st_threshold[40*t +: 40] !== 40'(window.threshold[t])) fail("st_threshold");
        end
        if (window.valid) weighted_results++;
        states_high += $countones(res_state);
        result_window++;
        results_checked++;
      end
    end

    // stimulus for the next edge
    case (sample_mode)
      0: begin
        sample0 = 12'($urandom);
        sample1 = 12'($urandom);
      end
      1: begin
        sample0 = 12'h7ff;
        sample1 = 12'h7ff;
      end
      default: begin
        sample0 = 12'h800;
        sample1 = 12'h800;
      end
    endcase
    history0[(edge_index + 1) % HISTORY] = sample0;
    history1[(edge_index + 1) % HISTORY] = sample1;

    cfg_abandon = abandon_request;
    cfg_clear = clear_request;
    abandon_request = 1'b0;
    clear_request = 1'b0;
    shot_start = 1'b0;
    if (stream && !smp_rst && edge_index > 40) begin
      if (next_shot_edge <= edge_index) next_shot_edge = pick_next_shot();
      if (next_shot_edge == edge_index + 1) begin
        shot_start = 1'b1;
        case (label_mode)
          0: shot_label = 2'd0;
          1: shot_label = 2'($urandom_range(0, 3));
          default: shot_label = 2'($urandom_range(1, 2));
        endcase
      end
    end

  end

  // The window control takes the kernel half of a window at its first sample pair and keeps
  // it until the next window's first pair. Its bin tags only copy it at the end of each bin,
  // so a register that moved in between would still give the right tags.
  logic half_before;
  logic final_before;
  logic live_before;
  logic start_before;
  int   halves_checked = 0;

  always @(negedge clk_smp) begin
    if (!smp_rst && edge_count > 40) begin
      if (start_before && dut.u_window_ctrl.sample_half !== live_before)
        fail($sformatf("window took kernel half %b at its first pair, live half %b", dut.u_window_ctrl.sample_half, live_before));
      if (!start_before && dut.u_window_ctrl.sample_half !== half_before)
        fail($sformatf("window kernel half changed to %b between first pairs", dut.u_window_ctrl.sample_half));
      if (!start_before && dut.u_window_ctrl.sample_final !== final_before)
        fail($sformatf("window's last-shot flag changed to %b between first pairs", dut.u_window_ctrl.sample_final));
      if (start_before && windows.size() > 0 && dut.u_window_ctrl.sample_half !== windows[windows.size() - 1].half)
        fail($sformatf("window at edge %0d sampled with kernel half %b, bound to %b", windows[windows.size() - 1].start,
                       dut.u_window_ctrl.sample_half, windows[windows.size() - 1].half));
      halves_checked++;
    end
    half_before = dut.u_window_ctrl.sample_half;
    final_before = dut.u_window_ctrl.sample_final;
    live_before = dut.u_window_ctrl.live_half;
    start_before = dut.u_window_ctrl.sample_start;
  end

  // each integrator takes the kernel half and validity of a window when it binds the
  // window's first bin, and holds them until the next bind
  int binds_checked = 0;

  for (genvar t = 0; t < TONES; t++) begin : g_bind
    logic [1:0] bound_before;
    logic       bind_before;
    logic       reset_before;

    always @(negedge clk_smp) begin
      if (!smp_rst && !reset_before && edge_count > 40 && !bind_before
          && {dut.g_tone[t].u_tone.u_integrator.bound_half, dut.g_tone[t].u_tone.u_integrator.bound_valid} !== bound_before)
        fail($sformatf("tone %0d bound kernel half and validity changed from %b to %b without a bind", t, bound_before,
                       {dut.g_tone[t].u_tone.u_integrator.bound_half, dut.g_tone[t].u_tone.u_integrator.bound_valid}));
      if (bind_before)
        binds_checked++;
      bound_before = {dut.g_tone[t].u_tone.u_integrator.bound_half, dut.g_tone[t].u_tone.u_integrator.bound_valid};
      bind_before = dut.g_tone[t].u_tone.u_integrator.bind_window;
      reset_before = smp_rst;
    end
  end

  // inputs as the design samples them
  // The shot is taken at its own edge, while settings and pulses are taken at the next one.
  logic shot_captured = 1'b0;
  logic [1:0] label_captured = '0;

  always @(posedge clk_smp) begin
    last_shot      = shot_captured;
    last_label     = label_captured;
    shot_captured  = shot_start;
    label_captured = shot_label;
    last_freq      = cfg_freq;
    last_phase     = cfg_phase;
    last_win_m1    = cfg_win_m1;
    last_log2      = cfg_shots_log2;
    last_abandon   = cfg_abandon;
    last_clear     = cfg_clear;
    last_ready     = core_ready;
  end

  task automatic random_settings();
    for (int t = 0; t < TONES; t++) begin
      cfg_freq[32*t +: 32]  = $urandom;
      cfg_phase[32*t +: 32] = $urandom;
      cfg_scale[5*t +: 5]   = 5'($urandom);
    end
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk_smp);
  endtask

  task automatic wait_done();
    logic toggle;
    int   limit;
    toggle = kernel_done_toggle;
    limit = 0;
    while (kernel_done_toggle == toggle && limit < 200000) begin
      @(negedge clk_smp);
      limit++;
    end
    if (limit >= 200000) fail("no end of solve");
  endtask

  task automatic wait_solving();
    int limit;
    limit = 0;
    while (!st_solving && limit < 20000) begin
      @(negedge clk_smp);
      limit++;
    end
    if (limit >= 20000) fail("calibration did not complete");
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int t = 0; t < TONES; t++) begin
      toggle_seen[t] = 1'b0;
      read_pending[t] = 0;
      word_bin[t] = -1;
      bin_window[t] = 0;
    end
    random_settings();

    // reset: divided domains leave first
    repeat (20) @(negedge clk_smp);
    qtr_rst = 1'b0;
    half_rst = 1'b0;
    repeat (8) @(negedge clk_smp);
    smp_rst = 1'b0;
    repeat (4) @(negedge clk_smp);
    core_ready = 1'b1;
    if (res_valid !== '0 || res_state !== '0 || res_integral !== '0) fail("results not cleared by reset");

    // live windows with ignored and back-to-back shots
    stream = 1;
    label_mode = 0;
    cfg_win_m1 = 7'd127;
    run_cycles(9000);
    cfg_win_m1 = 7'd3;
    run_cycles(3000);
    random_settings();
    cfg_win_m1 = 7'd0;
    run_cycles(2000);

    // shot control is dropped while the core is not ready
    core_ready = 1'b0;
    run_cycles(400);
    core_ready = 1'b1;
    run_cycles(400);

    // calibration, settings changed while it runs, swap while shots stream
    cfg_win_m1 = 7'd5;
    cfg_shots_log2 = 5'd1;
    label_mode = 1;
    run_cycles(300);
    random_settings();
    cfg_win_m1 = 7'd9;
    label_mode = 2;
    wait_solving();
    label_mode = 1;
    wait_done();
    label_mode = 0;
    run_cycles(1500);

    // abandon a calibration in progress, then a fresh one, counts cleared
    abandon_request = 1'b1;
    run_cycles(200);
    cfg_shots_log2 = 5'd4;
    cfg_win_m1 = 7'd2;
    label_mode = 2;
    run_cycles(500);
    abandon_request = 1'b1;
    cfg_shots_log2 = 5'd2;
    run_cycles(100);
    clear_request = 1'b1;
    wait_solving();
    label_mode = 1;
    wait_done();
    label_mode = 0;
    run_cycles(600);

    // single-bin windows through a third swap
    cfg_win_m1 = 7'd0;
    cfg_shots_log2 = 5'd1;
    label_mode = 2;
    wait_solving();
    label_mode = 1;
    wait_done();
    label_mode = 0;
    run_cycles(1000);

    // full-scale samples at fixed phases drive the bins into saturation
    for (int t = 0; t < TONES; t++) begin
      cfg_freq[32*t +: 32] = '0;
      cfg_phase[32*t +: 32] = 32'(t) << 30;
    end
    cfg_win_m1 = 7'd3;
    sample_mode = 1;
    run_cycles(300);
    sample_mode = 2;
    run_cycles(300);
    sample_mode = 0;

    stream = 0;
    run_cycles(2200);
    if (result_window != windows.size()) fail($sformatf("%0d windows without a result", windows.size() - result_window));
    if (swaps_checked < 3) fail($sformatf("only %0d kernel swaps", swaps_checked));
    if (model_ignored == 0 || model_refused == 0) fail("no ignored or refused shots");
    if (abandons == 0) fail("no calibration was abandoned");
    if (weighted_results < 20 || states_high == 0) fail("too few results with solved kernels");
    $display("windows %0d, calibration windows %0d, bins %0d, results %0d (%0d weighted, %0d high), swaps %0d, abandons %0d, ignored %0d, refused %0d",
             accepted, cal_windows, bins_checked, results_checked, weighted_results, states_high, swaps_checked, abandons, model_ignored, model_refused);
    $display("window kernel half checked at %0d edges", halves_checked);
    $display("integrator binds checked: %0d", binds_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
