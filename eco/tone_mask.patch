diff --git a/design.json b/design.json
index 29c7686..37b1016 100644
--- a/design.json
+++ b/design.json
@@ -75,7 +75,10 @@
       "+test=calibration",
       "+test=variance",
       "+test=scale",
-      "+test=swap"
+      "+test=swap",
+      "+test=mask_edges",
+      "+test=mask_calibration",
+      "+test=mask_resets"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/qrx_ref_pkg.sv b/model/qrx_ref_pkg.sv
index c088527..a639e36 100644
--- a/model/qrx_ref_pkg.sv
+++ b/model/qrx_ref_pkg.sv
@@ -128,6 +128,7 @@ package qrx_ref_pkg;
     logic [4:0] scale [TONES_MAX];
     logic [6:0] win_m1;
     logic [4:0] shots_log2;
+    logic [TONES_MAX-1:0] mask;
 
     function new();
       clear();
@@ -141,6 +142,7 @@ package qrx_ref_pkg;
       end
       win_m1 = 7'h7F;
       shots_log2 = 5'd1;
+      mask = '0;
     endfunction
 
     function qrx_ref_settings copy();
@@ -151,6 +153,7 @@ package qrx_ref_pkg;
       other.scale = scale;
       other.win_m1 = win_m1;
       other.shots_log2 = shots_log2;
+      other.mask = mask;
       return other;
     endfunction
 
@@ -412,6 +415,10 @@ package qrx_ref_pkg;
       return irq_enable & irq_kernel;
     endfunction
 
+    function logic [TONES_MAX-1:0] tone_bits();
+      return TONES_MAX'((1 << tones) - 1);
+    endfunction
+
     // returns 1 when the write starts a register copy
     function bit write_local(logic [11:0] addr, logic [31:0] data, output bit abandon,
                              output bit clear);
@@ -423,6 +430,7 @@ package qrx_ref_pkg;
           return 1'b0;
         ADDR_CTRL: begin
           irq_enable = data[0];
+          registers.mask = data[16 +: TONES_MAX] & tone_bits();
           abandon = data[8];
           clear = data[9];
           return 1'b1;
@@ -454,7 +462,7 @@ package qrx_ref_pkg;
       int t;
       case (addr)
         ADDR_ID: return 32'h5152_0000 | 32'(tones);
-        ADDR_CTRL: return {31'd0, irq_enable};
+        ADDR_CTRL: return {12'd0, registers.mask, 15'd0, irq_enable};
         ADDR_IRQ: return {31'd0, irq_kernel};
         ADDR_CAL: return cal_register;
         default: ;
@@ -490,6 +498,11 @@ package qrx_ref_pkg;
       return cal_active ? latched : copied;
     endfunction
 
+    // a calibration does not latch the mask, so every window takes it from the copy
+    function logic [TONES_MAX-1:0] window_mask(qrx_ref_settings copied);
+      return copied.mask & tone_bits();
+    endfunction
+
     function void count_ignored();
       if (ignored_count < 65535)
         ignored_count++;
diff --git a/tb/qrx_tb.sv b/tb/qrx_tb.sv
index 35798be..90679be 100644
--- a/tb/qrx_tb.sv
+++ b/tb/qrx_tb.sv
@@ -13,6 +13,7 @@ module qrx_tb;
   localparam int READY_EDGE = 15;
   localparam int REFRESH_LIMIT = 4096;
   localparam int SOLVE_MIN_QTR = 128;
+  localparam int COPY_LEAD = 16;
 
   localparam int READY_NO = 0;
   localparam int READY_UNKNOWN = 1;
@@ -120,6 +121,16 @@ module qrx_tb;
   bit clear_pending;
   realtime clear_time;
 
+  // register states that a copy may still carry, for runs that accept shots meanwhile
+  // copy_base numbers copy_states[0], which the core holds unless it holds a later one.
+  bit copy_sweep;
+  qrx_ref_settings copy_states [$];
+  realtime copy_state_times [$];
+  int copy_base;
+  int copy_proven;
+  int sweep_windows;
+  int sweep_later;
+
   // solve
   bit solve_active;
   bit end_known;
@@ -267,6 +278,11 @@ module qrx_tb;
     abandon_time = 0;
     clear_pending = 1'b0;
     clear_time = 0;
+    copy_sweep = 1'b0;
+    copy_base = 0;
+    copy_proven = 0;
+    sweep_windows = 0;
+    sweep_later = 0;
     solve_active = 1'b0;
     end_known = 1'b0;
     solve_e_time = 0;
@@ -338,6 +354,7 @@ module qrx_tb;
     case (test_name)
       "workload": watchdog_ns = 90_000;
       "wide": watchdog_ns = 2_600_000;
+      "mask_edges": watchdog_ns = 400_000;
       default: watchdog_ns = 150_000;
     endcase
     fork
@@ -361,6 +378,9 @@ module qrx_tb;
       "scale": test_scale();
       "swap": test_swap();
       "wide": test_wide();
+      "mask_edges": test_mask_edges();
+      "mask_calibration": test_mask_calibration();
+      "mask_resets": test_mask_resets();
       default: fail({"unknown test ", test_name});
     endcase
     wait_quiet();
@@ -403,13 +423,24 @@ module qrx_tb;
     if (writes_in_flight == 0 && at >= copy_changed_time + COPY_MARGIN)
       return 1'b0;
     return !same_settings(core_copy, model.registers)
-           || core_copy.shots_log2 != model.registers.shots_log2;
+           || core_copy.shots_log2 != model.registers.shots_log2
+           || core_copy.mask != model.registers.mask;
+  endfunction
+
+  function automatic void advance_copy_floor();
+    while (copy_states.size() > 1 && $realtime >= copy_state_times[1] + COPY_MARGIN) begin
+      void'(copy_states.pop_front());
+      void'(copy_state_times.pop_front());
+      copy_base++;
+    end
   endfunction
 
   function automatic void core_edge(longint n);
     bit accept;
     bit was_active;
     settle_copy();
+    if (copy_sweep)
+      advance_copy_floor();
     sample_ring[(2 * n) % SAMPLE_RING] = int'($signed(sample0));
     sample_ring[(2 * n + 1) % SAMPLE_RING] = int'($signed(sample1));
 
@@ -497,7 +528,9 @@ module qrx_tb;
     window.accept_edge = n;
     window.accept_time = $realtime;
     window.label = shot_label;
-    if (copy_ambiguous($realtime))
+    if (copy_sweep)
+      take_copy_states(window);
+    else if (copy_ambiguous($realtime))
       stimulus_fault($sformatf("shot at edge %0d while a register copy may be in flight (%0d writes, copy at %0.1f ns)",
                                n, writes_in_flight, copy_changed_time));
     end_possible = solve_active && !end_known && $realtime >= solve_lo;
@@ -505,8 +538,9 @@ module qrx_tb;
       stimulus_fault($sformatf("labelled shot at edge %0d while the solve may be ending", n));
     if (end_possible && !same_settings(model.latched, core_copy))
       stimulus_fault($sformatf("shot at edge %0d may take either the latched or the new settings", n));
-    window.kind = model.accept_shot(shot_label, core_copy, first);
-    window.settings = model.settings(core_copy).copy();
+    window.kind = model.accept_shot(shot_label, copy_sweep ? copy_states[0] : core_copy, first);
+    window.settings = model.settings(copy_sweep ? copy_states[0] : core_copy).copy();
+    window.mask = model.window_mask(copy_sweep ? copy_states[0] : core_copy);
     window.win = window.settings.win();
     window.last_edge = n + WINDOW_DELAY + CYCLES_PER_BIN * window.win - 1;
     window.generation = generation;
@@ -533,6 +567,23 @@ module qrx_tb;
                window.kind.name(), window.win, window.ambiguous ? " (kernel either)" : "");
   endfunction
 
+  // Every state whose write ended before this edge may have reached the core. The window
+  // keeps them all when there is more than one, and its result must match one of them.
+  function automatic void take_copy_states(qrx_window window);
+    qrx_outcome outcome;
+    if (model.cal_active || model.solve_pending || solve_active && !end_known)
+      stimulus_fault("copy sweep during a calibration or a solve");
+    if (window.label == 2'd1 || window.label == 2'd2)
+      stimulus_fault("labelled shot in a copy sweep");
+    for (int i = 0; i < copy_states.size(); i++)
+      if (i == 0 || copy_state_times[i] < $realtime) begin
+        outcome = new(copy_base + i, copy_states[i], model.window_mask(copy_states[i]));
+        window.outcomes.push_back(outcome);
+      end
+    if (window.outcomes.size() == 1)
+      window.outcomes.delete();
+  endfunction
+
   function automatic bit same_settings(qrx_ref_settings a, qrx_ref_settings b);
     if (a.win_m1 != b.win_m1)
       return 1'b0;
@@ -571,6 +622,19 @@ module qrx_tb;
         for (int b = 0; b < window.win; b++)
           model.stats[t].add_bin(window.state, b, bins_i[b], bins_q[b], window.first_of_state);
     end
+    foreach (window.outcomes[k])
+      for (int t = 0; t < TONES; t++) begin
+        foreach (bins_i[b]) begin
+          bins_i[b] = 0;
+          bins_q[b] = 0;
+        end
+        for (int b = 0; b < window.win; b++)
+          model.mix_bin(samples, 0, window.outcomes[k].settings.freq[t], window.outcomes[k].settings.phase[t], b,
+                        bins_i[b], bins_q[b]);
+        sum = model.window_sum(bins_i, bins_q, window.old_kernel[t], window.win);
+        window.outcomes[k].state[t] = model.decide(sum, window.old_kernel[t]);
+        window.outcomes[k].integral[t] = model.integral_field(sum);
+      end
     window.due_edge = n + DECISION_CYCLES;
     expected.push_back(window);
     if (window.last_of_cal && window.generation == generation) begin
@@ -601,10 +665,12 @@ module qrx_tb;
     if (expected.size() > 0 && expected[0].due_edge == d)
       window = expected.pop_front();
     if (window != null) begin
-      if (res_valid !== '1) begin
+      if (window.outcomes.size() > 0)
+        check_copy_outcomes(window, d);
+      else if (res_valid !== ~window.mask[TONES-1:0]) begin
         if (!window.optional && rst_n === 1'b1)
-          fail($sformatf("no result at edge %0d for the window accepted at edge %0d (res_valid %b)",
-                         d, window.accept_edge, res_valid));
+          fail($sformatf("no result at edge %0d for the window accepted at edge %0d (res_valid %b, mask %b)",
+                         d, window.accept_edge, res_valid, window.mask[TONES-1:0]));
       end else
         check_window_result(window, d);
     end else if (res_valid !== '0) begin
@@ -625,6 +691,12 @@ module qrx_tb;
     ok_new = window.ambiguous;
     for (int t = 0; t < TONES; t++) begin
       got = res_integral[24*t +: 24];
+      if (window.mask[t]) begin
+        if (res_state[t] !== last_state[t] || got !== last_integral[24*t +: 24])
+          fail($sformatf("tone %0d masked in the window at edge %0d: state %b integral %06h, held %b %06h", t,
+                         window.accept_edge, res_state[t], got, last_state[t], last_integral[24*t +: 24]));
+        continue;
+      end
       if (res_state[t] !== window.state_old[t] || got !== window.integral_old[t])
         ok_old = 1'b0;
       if (res_state[t] !== window.state_new[t] || got !== window.integral_new[t])
@@ -632,7 +704,8 @@ module qrx_tb;
     end
     if (!ok_old && !ok_new) begin
       for (int t = 0; t < TONES; t++)
-        fail($sformatf("tone %0d window at edge %0d (W %0d, label %0d): state %b integral %06h, model %b %06h%s",
+        if (!window.mask[t])
+          fail($sformatf("tone %0d window at edge %0d (W %0d, label %0d): state %b integral %06h, model %b %06h%s",
                        t, window.accept_edge, window.win, window.label, res_state[t], res_integral[24*t +: 24],
                        window.state_old[t], window.integral_old[t],
                        window.ambiguous ? $sformatf(" or %b %06h", window.state_new[t], window.integral_new[t]) : ""));
@@ -645,6 +718,8 @@ module qrx_tb;
       ambiguous_windows.push_back(window);
       check_swap_order();
     end
+    if (window.mask[TONES-1:0] == '1)
+      return;
     if (int'(d - window.last_edge) > decision_cycles)
       decision_cycles = int'(d - window.last_edge);
     if (measure_intervals && last_result_edge >= 0 && int'(d - last_result_edge) > window_cycles)
@@ -652,6 +727,8 @@ module qrx_tb;
     last_result_edge = d;
     if (window.kind == SHOT_LIVE && window.label == 2'd0 && model.live[0].threshold != 0) begin
       for (int t = 0; t < TONES; t++) begin
+        if (window.mask[t])
+          continue;
         live_decisions++;
         if (res_state[t] == window.tone_state[t])
           correct_decisions++;
@@ -659,6 +736,45 @@ module qrx_tb;
     end
   endfunction
 
+  function automatic bit outcome_seen(qrx_outcome outcome);
+    for (int t = 0; t < TONES; t++) begin
+      if (outcome.mask[t]) begin
+        if (res_valid[t] !== 1'b0 || res_state[t] !== last_state[t]
+            || res_integral[24*t +: 24] !== last_integral[24*t +: 24])
+          return 1'b0;
+      end else if (res_valid[t] !== 1'b1 || res_state[t] !== outcome.state[t]
+                   || res_integral[24*t +: 24] !== outcome.integral[t])
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // The result must come from exactly one register state, mask and settings alike, and no
+  // window may take an older state than the one before it.
+  function automatic void check_copy_outcomes(qrx_window window, longint d);
+    int taken;
+    taken = -1;
+    foreach (window.outcomes[k])
+      if (window.outcomes[k].index >= copy_proven && outcome_seen(window.outcomes[k])) begin
+        taken = window.outcomes[k].index;
+        break;
+      end
+    if (taken < 0) begin
+      fail($sformatf("window at edge %0d: res_valid %b matches none of its %0d register copies (from copy %0d on)",
+                     window.accept_edge, res_valid, window.outcomes.size(), copy_proven));
+      foreach (window.outcomes[k])
+        $display("  copy %0d mask %b state %b", window.outcomes[k].index, window.outcomes[k].mask[TONES-1:0],
+                 window.outcomes[k].state[TONES-1:0]);
+      return;
+    end
+    copy_proven = taken;
+    sweep_windows++;
+    if (taken > window.outcomes[0].index)
+      sweep_later++;
+    window.checked = 1'b1;
+    results_checked++;
+  endfunction
+
   // a new kernel is bound to whole windows, and never before one that kept the old
   function automatic void check_swap_order();
     bit seen_new;
@@ -1098,6 +1214,10 @@ module qrx_tb;
     copy = model.write_local(transfer.addr, transfer.wdata, abandon, clear);
     if (copy)
       copy_changed_time = $realtime;
+    if (copy && copy_sweep) begin
+      copy_states.push_back(model.registers.copy());
+      copy_state_times.push_back($realtime);
+    end
     settle_copy();
     if (transfer.addr == ADDR_CTRL && transfer.wdata[0])
       irq_enable_time = $realtime;
@@ -2390,4 +2510,194 @@ module qrx_tb;
     stream_stop();
   endtask
 
+  // Back-to-back live windows of W bins with random samples. Each group writes FREQ and PHASE
+  // of one tone and then CTRL, which sets (even groups) or clears (odd groups) that tone's
+  // mask bit. The writes start so that the copy of CTRL reaches the core near the given
+  // offset from the acceptance edge of a window, one clk_smp edge later for each pair of
+  // groups, so the copies complete at every edge around acceptances and result edges.
+  task automatic mask_sweep(int win, int spacing, int first_offset, int groups);
+    longint start;
+    longint anchor;
+    int tone;
+    int offset;
+    logic [3:0] mask;
+    qrx_ahb_transfer transfer;
+    while (copy_dirty || writes_in_flight > 0)
+      @(posedge clk_smp);
+    wait_windows();
+    mask = core_copy.mask;
+    copy_states.delete();
+    copy_state_times.delete();
+    copy_states.push_back(core_copy.copy());
+    copy_state_times.push_back(0);
+    copy_base = 0;
+    copy_proven = 0;
+    sweep_windows = 0;
+    sweep_later = 0;
+    copy_sweep = 1'b1;
+
+    start = edge_index + 3;
+    for (int i = 0; i < groups * spacing + 4; i++)
+      plan_shot(start + i * CYCLES_PER_BIN * win, 0, random_states());
+    for (int g = 0; g < groups; g++) begin
+      tone = (g / 2) % TONES;
+      offset = first_offset + g / 2;
+      anchor = start + (g * spacing + 2) * CYCLES_PER_BIN * win;
+      while (edge_index < anchor + offset - COPY_LEAD)
+        @(posedge clk_smp);
+      if (g % 2 == 0)
+        mask[tone] = 1'b1;
+      else
+        mask[tone] = 1'b0;
+      transfer = new(1'b1, ADDR_TONE_BASE + TONE_STRIDE * 12'(tone) + 12'(OFFSET_FREQ), 1'b1, $urandom);
+      ahb_pending.push_back(transfer);
+      transfer = new(1'b1, ADDR_TONE_BASE + TONE_STRIDE * 12'(tone) + 12'(OFFSET_PHASE), 1'b1, $urandom);
+      ahb_pending.push_back(transfer);
+      transfer = new(1'b1, ADDR_CTRL, 1'b1, {12'd0, mask, 15'd0, model.irq_enable});
+      ahb_pending.push_back(transfer);
+    end
+    wait_windows();
+    copy_sweep = 1'b0;
+    $display("copy sweep at W %0d: %0d windows with a copy in flight, %0d of them took a newer copy",
+             win, sweep_windows, sweep_later);
+    if (sweep_later == 0 || sweep_later == sweep_windows)
+      stimulus_fault("the copy sweep did not reach both sides of a copy");
+  endtask
+
+  task automatic test_mask_edges();
+    default_tones(18);
+    reg_write(ADDR_CTRL, 32'h1);
+    quick_calibration(1, 1);
+    signal_mode = SIGNAL_RANDOM;
+    mask_sweep(1, 20, -6, 94);
+
+    signal_mode = SIGNAL_TONES;
+    quick_calibration(128, 1);
+    signal_mode = SIGNAL_RANDOM;
+    mask_sweep(128, 1, -6, 68);
+
+    // results of every tone again once the mask is cleared
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    stream_start();
+    wait_edges(4200);
+    stream_stop();
+  endtask
+
+  task automatic test_mask_calibration();
+    int labels [$];
+    default_tones(18);
+    reg_write(ADDR_CTRL, 32'h0002_0001);
+    set_cal(16, 2);
+    reg_write(ADDR_IRQ, 32'h1);
+    settle();
+
+    // the mask is not latched by a calibration: it moves to tones 0 and 3 at the next shot,
+    // while a new FREQ of tone 2 waits for the end
+    calibration_labels(2, labels);
+    stream_labels = labels;
+    stream_start();
+    while (stream_labels.size() > 4)
+      @(posedge clk_smp);
+    reg_write(ADDR_CTRL, 32'h0009_0001);
+    set_tone(2, 32'h0A00_0000, 32'h0, 18);
+    stream_labels_done();
+    wait_solve();
+    wait_edges(200);
+    read_tone_status();
+    wait_edges(2500);
+
+    // every tone masked, then results on the new kernel
+    reg_write(ADDR_CTRL, 32'h000F_0001);
+    wait_edges(1500);
+    reg_write(ADDR_CTRL, 32'h1);
+    wait_edges(1500);
+    stream_stop();
+    read_tone_status();
+
+    // a whole calibration with every tone masked
+    reg_write(ADDR_IRQ, 32'h1);
+    reg_write(ADDR_CTRL, 32'h000F_0001);
+    set_cal(8, 1);
+    settle();
+    calibrate(8, 1, 6);
+    read_tone_status();
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    stream_start();
+    wait_edges(1000);
+    stream_stop();
+    read_tone_status();
+  endtask
+
+  task automatic test_mask_resets();
+    default_tones(18);
+    reg_write(ADDR_CTRL, 32'h1);
+    quick_calibration(6, 1);
+
+    // readback, with every reserved bit 0
+    reg_check(ADDR_CTRL);
+    reg_write(ADDR_CTRL, 32'hFFFF_FCFF);
+    reg_check(ADDR_CTRL);
+    for (int i = 0; i < 16; i++) begin
+      reg_write(ADDR_CTRL, $urandom & 32'hFFFF_FCFF);
+      reg_check(ADDR_CTRL);
+    end
+    reg_write(ADDR_CTRL, 32'h0005_0001);
+    reg_check(ADDR_CTRL);
+    settle();
+    stream_start();
+    wait_edges(600);
+    stream_stop();
+
+    // hresetn returns the mask to 0
+    fabric_reset(4);
+    reg_check(ADDR_CTRL);
+    reg_write(ADDR_CTRL, 32'h1);
+    settle();
+    stream_start();
+    wait_edges(600);
+    stream_stop();
+
+    // a core reset keeps the mask, which then holds through a calibration
+    reg_write(ADDR_CTRL, 32'h000A_0001);
+    settle();
+    stream_start();
+    wait_edges(300);
+    core_reset(core_reset_min());
+    stream_stop();
+    wait_ready();
+    reg_check(ADDR_CTRL);
+    quick_calibration(6, 1);
+    stream_start();
+    wait_edges(600);
+    stream_stop();
+
+    // hresetn in the middle of masked traffic
+    stream_start();
+    wait_edges(200);
+    fabric_reset(5);
+    wait_edges(400);
+    stream_stop();
+    reg_check(ADDR_CTRL);
+
+    // both resets together with the mask set
+    reg_write(ADDR_CTRL, 32'h0003_0001);
+    settle();
+    stream_start();
+    wait_edges(200);
+    fork
+      core_reset(core_reset_min());
+      fabric_reset(4);
+    join
+    stream_stop();
+    wait_ready();
+    reg_check(ADDR_CTRL);
+    reg_write(ADDR_CTRL, 32'h0004_0001);
+    quick_calibration(6, 1);
+    stream_start();
+    wait_edges(600);
+    stream_stop();
+  endtask
+
 endmodule
diff --git a/tb/qrx_tb_pkg.sv b/tb/qrx_tb_pkg.sv
index 8d3e7fa..e9928b3 100644
--- a/tb/qrx_tb_pkg.sv
+++ b/tb/qrx_tb_pkg.sv
@@ -67,6 +67,24 @@ package qrx_tb_pkg;
     endfunction
   endclass
 
+  // one register copy that a window may have taken at its acceptance, and the result it gives
+  class qrx_outcome;
+    int index;
+    qrx_ref_settings settings;
+    logic [TONES_MAX-1:0] mask;
+    logic [TONES_MAX-1:0] state;
+    logic [23:0] integral [TONES_MAX];
+
+    function new(int index, qrx_ref_settings settings, logic [TONES_MAX-1:0] mask);
+      this.index = index;
+      this.settings = settings;
+      this.mask = mask;
+      state = '0;
+      foreach (integral[t])
+        integral[t] = '0;
+    endfunction
+  endclass
+
   class qrx_window;
     longint accept_edge;
     longint last_edge;
@@ -80,6 +98,8 @@ package qrx_tb_pkg;
     int generation;
     bit ambiguous;
     logic [TONES_MAX-1:0] tone_state;
+    logic [TONES_MAX-1:0] mask;
+    qrx_outcome outcomes [$];
     qrx_ref_settings settings;
     qrx_ref_kernel old_kernel [TONES_MAX];
     qrx_ref_kernel new_kernel [TONES_MAX];
@@ -107,6 +127,7 @@ package qrx_tb_pkg;
       generation = 0;
       ambiguous = 1'b0;
       tone_state = '0;
+      mask = '0;
       due_edge = 0;
       optional = 1'b0;
       state_old = '0;
