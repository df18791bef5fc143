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
diff --git a/rtl/qrx.sv b/rtl/qrx.sv
index 71736e8..40967d6 100644
--- a/rtl/qrx.sv
+++ b/rtl/qrx.sv
@@ -44,6 +44,7 @@ module qrx #(
   logic [5*TONES-1:0]    set_scale;
   logic [6:0]            set_win_m1;
   logic [4:0]            set_shots_log2;
+  logic [TONES-1:0]      set_mask;
   logic                  copy_request;
   logic                  abandon_request;
   logic                  clear_request;
@@ -61,6 +62,7 @@ module qrx #(
   logic [5*TONES-1:0]    cfg_scale;
   logic [6:0]            cfg_win_m1;
   logic [4:0]            cfg_shots_log2;
+  logic [TONES-1:0]      cfg_mask;
   logic                  cfg_abandon;
   logic                  cfg_clear;
   logic                  st_cal_active;
@@ -118,6 +120,7 @@ module qrx #(
     .set_scale       (set_scale),
     .set_win_m1      (set_win_m1),
     .set_shots_log2  (set_shots_log2),
+    .set_mask        (set_mask),
     .copy_request    (copy_request),
     .abandon_request (abandon_request),
     .clear_request   (clear_request),
@@ -143,6 +146,7 @@ module qrx #(
     .set_scale          (set_scale),
     .set_win_m1         (set_win_m1),
     .set_shots_log2     (set_shots_log2),
+    .set_mask           (set_mask),
     .copy_request       (copy_request),
     .abandon_request    (abandon_request),
     .clear_request      (clear_request),
@@ -159,6 +163,7 @@ module qrx #(
     .cfg_scale          (cfg_scale),
     .cfg_win_m1         (cfg_win_m1),
     .cfg_shots_log2     (cfg_shots_log2),
+    .cfg_mask           (cfg_mask),
     .cfg_abandon        (cfg_abandon),
     .cfg_clear          (cfg_clear),
     .st_cal_active      (st_cal_active),
@@ -197,6 +202,7 @@ module qrx #(
     .cfg_scale          (cfg_scale),
     .cfg_win_m1         (cfg_win_m1),
     .cfg_shots_log2     (cfg_shots_log2),
+    .cfg_mask           (cfg_mask),
     .cfg_abandon        (cfg_abandon),
     .cfg_clear          (cfg_clear),
     .st_cal_active      (st_cal_active),
diff --git a/rtl/qrx_ahb_regs.sv b/rtl/qrx_ahb_regs.sv
index 61d6824..39b5cdc 100644
--- a/rtl/qrx_ahb_regs.sv
+++ b/rtl/qrx_ahb_regs.sv
@@ -21,6 +21,7 @@ module qrx_ahb_regs #(
   output logic [5*TONES-1:0]  set_scale,
   output logic [6:0]          set_win_m1,
   output logic [4:0]          set_shots_log2,
+  output logic [TONES-1:0]    set_mask,
   output logic                copy_request,
   output logic                abandon_request,
   output logic                clear_request,
@@ -88,6 +89,7 @@ module qrx_ahb_regs #(
   logic             irq_kernel;
   logic [6:0]       win_m1;
   logic [4:0]       shots_log2;
+  logic [TONES-1:0] tone_mask;
   logic [4:0]       shots_written;
   logic [31:0]      local_data;
 
@@ -227,11 +229,14 @@ module qrx_ahb_regs #(
   always_ff @(posedge hclk) begin
     if (h_rst) begin
       irq_enable <= 1'b0;
+      tone_mask <= '0;
       win_m1 <= 7'h7f;
       shots_log2 <= 5'd1;
     end else begin
-      if (ctrl_write)
+      if (ctrl_write) begin
         irq_enable <= ahb_hwdata[0];
+        tone_mask <= ahb_hwdata[16 +: TONES];
+      end
       if (cal_write) begin
         win_m1 <= ahb_hwdata[6:0];
         shots_log2 <= shots_written;
@@ -301,6 +306,7 @@ module qrx_ahb_regs #(
 
   assign set_win_m1 = win_m1;
   assign set_shots_log2 = shots_log2;
+  assign set_mask = tone_mask;
 
   // read data
   always_comb begin
@@ -319,7 +325,7 @@ module qrx_ahb_regs #(
     end else begin
       case (dp_offset)
         ID_OFFSET: local_data = ID_VALUE;
-        CTRL_OFFSET: local_data = {31'd0, irq_enable};
+        CTRL_OFFSET: local_data = {12'd0, 4'(tone_mask), 15'd0, irq_enable};
         IRQ_OFFSET: local_data = {31'd0, irq_kernel};
         CAL_OFFSET: local_data = {19'd0, shots_log2, 1'b0, win_m1};
         default: local_data = 32'd0;
diff --git a/rtl/qrx_core.sv b/rtl/qrx_core.sv
index 6e5d9e8..408a754 100644
--- a/rtl/qrx_core.sv
+++ b/rtl/qrx_core.sv
@@ -14,6 +14,7 @@ module qrx_core #(
   input  logic [5*TONES-1:0]  cfg_scale,
   input  logic [6:0]          cfg_win_m1,
   input  logic [4:0]          cfg_shots_log2,
+  input  logic [TONES-1:0]    cfg_mask,
   input  logic                cfg_abandon,
   input  logic                cfg_clear,
   input  logic [11:0]         sample0,
@@ -68,6 +69,7 @@ module qrx_core #(
   logic                tag_half;
   logic                tag_valid;
   logic                tag_swap;
+  logic [TONES-1:0]    tag_mask;
   logic [TONES-1:0]    kernel_seq;
 
   qrx_window_ctrl #(.TONES(TONES)) u_window_ctrl (
@@ -82,6 +84,7 @@ module qrx_core #(
     .cfg_scale          (cfg_scale),
     .cfg_win_m1         (cfg_win_m1),
     .cfg_shots_log2     (cfg_shots_log2),
+    .cfg_mask           (cfg_mask),
     .cfg_abandon        (cfg_abandon),
     .cfg_clear          (cfg_clear),
     .kernel_seq         (kernel_seq),
@@ -106,6 +109,7 @@ module qrx_core #(
     .tag_half           (tag_half),
     .tag_valid          (tag_valid),
     .tag_swap           (tag_swap),
+    .tag_mask           (tag_mask),
     .st_cal_active      (st_cal_active),
     .st_solving         (st_solving),
     .st_ignored         (st_ignored),
@@ -149,6 +153,7 @@ module qrx_core #(
       .tag_half         (tag_half),
       .tag_valid        (tag_valid),
       .tag_swap         (tag_swap),
+      .tag_mask         (tag_mask[t]),
       .res_valid        (res_valid[t]),
       .res_state        (res_state[t]),
       .res_integral     (res_integral[24*t +: 24]),
diff --git a/rtl/qrx_core_link.sv b/rtl/qrx_core_link.sv
index f268af0..f2955f0 100644
--- a/rtl/qrx_core_link.sv
+++ b/rtl/qrx_core_link.sv
@@ -12,6 +12,7 @@ module qrx_core_link #(
   input  logic [5*TONES-1:0]  set_scale,
   input  logic [6:0]          set_win_m1,
   input  logic [4:0]          set_shots_log2,
+  input  logic [TONES-1:0]    set_mask,
   input  logic                copy_request,
   input  logic                abandon_request,
   input  logic                clear_request,
@@ -29,6 +30,7 @@ module qrx_core_link #(
   output logic [5*TONES-1:0]  cfg_scale,
   output logic [6:0]          cfg_win_m1,
   output logic [4:0]          cfg_shots_log2,
+  output logic [TONES-1:0]    cfg_mask,
   output logic                cfg_abandon,
   output logic                cfg_clear,
   input  logic                st_cal_active,
@@ -59,6 +61,7 @@ module qrx_core_link #(
   logic                copy_launch;
   logic                copy_hold_clk;
   logic [SETTINGS-1:0] copy_hold;
+  logic [TONES-1:0]    mask_hold;
   logic                abandon_hold;
   logic                clear_hold;
   logic                read_req;
@@ -153,6 +156,7 @@ module qrx_core_link #(
 
   always_ff @(posedge copy_hold_clk) begin
     copy_hold <= {set_freq, set_phase, set_scale, set_win_m1, set_shots_log2};
+    mask_hold <= set_mask;
     abandon_hold <= abandon_pending;
     clear_hold <= clear_pending;
   end
@@ -176,6 +180,7 @@ module qrx_core_link #(
 
   always_ff @(posedge cfg_clk) begin
     {cfg_freq, cfg_phase, cfg_scale, cfg_win_m1, cfg_shots_log2} <= copy_hold;
+    cfg_mask <= mask_hold;
   end
 
   always_ff @(posedge clk_smp) begin
diff --git a/rtl/qrx_integrator.sv b/rtl/qrx_integrator.sv
index a49b964..d67de38 100644
--- a/rtl/qrx_integrator.sv
+++ b/rtl/qrx_integrator.sv
@@ -14,6 +14,7 @@ module qrx_integrator (
   input  logic               tag_half,
   input  logic               tag_valid,
   input  logic               tag_swap,
+  input  logic               tag_mask,
   input  logic signed [15:0] box_i,
   input  logic signed [15:0] box_q,
   output logic               kr_en,
@@ -239,12 +240,14 @@ module qrx_integrator (
 
   logic result_clk;
   logic result_load;
+  logic result_take;
 
   assign result_load = stage[6] && window_last;
+  assign result_take = result_load && !tag_mask;
 
   qrx_clock_gate u_result_gate (
     .clk         (clk_smp),
-    .enable      (result_load | smp_rst),
+    .enable      (result_take | smp_rst),
     .test_enable (scan_en),
     .gated_clk   (result_clk)
   );
@@ -264,7 +267,7 @@ module qrx_integrator (
     if (smp_rst) begin
       res_valid <= 1'b0;
     end else begin
-      res_valid <= result_load;
+      res_valid <= result_take;
     end
   end
 
diff --git a/rtl/qrx_tone.sv b/rtl/qrx_tone.sv
index b88d8bd..3b620bf 100644
--- a/rtl/qrx_tone.sv
+++ b/rtl/qrx_tone.sv
@@ -29,6 +29,7 @@ module qrx_tone (
   input  logic        tag_half,
   input  logic        tag_valid,
   input  logic        tag_swap,
+  input  logic        tag_mask,
   output logic        res_valid,
   output logic        res_state,
   output logic [23:0] res_integral,
@@ -111,6 +112,7 @@ module qrx_tone (
     .tag_half         (tag_half),
     .tag_valid        (tag_valid),
     .tag_swap         (tag_swap),
+    .tag_mask         (tag_mask),
     .box_i            (box_i),
     .box_q            (box_q),
     .kr_en            (kr_en),
diff --git a/rtl/qrx_window_ctrl.sv b/rtl/qrx_window_ctrl.sv
index 9fc0f2c..3223e97 100644
--- a/rtl/qrx_window_ctrl.sv
+++ b/rtl/qrx_window_ctrl.sv
@@ -12,6 +12,7 @@ module qrx_window_ctrl #(
   input  logic [5*TONES-1:0]  cfg_scale,
   input  logic [6:0]          cfg_win_m1,
   input  logic [4:0]          cfg_shots_log2,
+  input  logic [TONES-1:0]    cfg_mask,
   input  logic                cfg_abandon,
   input  logic                cfg_clear,
   input  logic [TONES-1:0]    kernel_seq,
@@ -36,6 +37,7 @@ module qrx_window_ctrl #(
   output logic                tag_half,
   output logic                tag_valid,
   output logic                tag_swap,
+  output logic [TONES-1:0]    tag_mask,
   output logic                st_cal_active,
   output logic                st_solving,
   output logic                st_ignored,
@@ -212,6 +214,7 @@ module qrx_window_ctrl #(
   logic window_first;
   logic window_final;
   logic window_swap;
+  logic [TONES-1:0] window_mask;
 
   always_ff @(posedge clk_smp) begin
     if (accept) begin
@@ -220,6 +223,7 @@ module qrx_window_ctrl #(
       window_first <= first_shot;
       window_final <= final_shot;
       window_swap  <= swap_pending;
+      window_mask  <= cfg_mask;
     end
   end
 
@@ -238,6 +242,7 @@ module qrx_window_ctrl #(
   logic       sample_half;
   logic       sample_valid;
   logic       sample_swap;
+  logic [TONES-1:0] sample_mask;
 
   assign sample_start   = window_open && period_count == 11'd8;
   assign bin_end        = sample_active && sample_pair == 4'hf;
@@ -271,6 +276,7 @@ module qrx_window_ctrl #(
       sample_half   <= live_half;
       sample_valid  <= kernel_loaded;
       sample_swap   <= window_swap;
+      sample_mask   <= window_mask;
     end
   end
 
@@ -304,6 +310,9 @@ module qrx_window_ctrl #(
   );
 
   // bin tags, held for the 16 cycles of the bin
+  // The mask alone is cleared in reset. In the metal-only change the result gate's enable is a
+  // multiplexer of spare gates that the mask selects, and with an unknown mask a four-state
+  // simulation of the netlist loses the reset of the results behind that gate.
   always_ff @(posedge tag_clk) begin
     tag_index        <= sample_bin;
     tag_window_first <= sample_bin == 7'd0;
@@ -315,6 +324,7 @@ module qrx_window_ctrl #(
     tag_half         <= sample_half;
     tag_valid        <= sample_valid;
     tag_swap         <= sample_swap;
+    tag_mask         <= smp_rst ? '0 : sample_mask;
   end
 
   // status and shot counts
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
diff --git a/tests/unit/front/qrx_front_tb.sv b/tests/unit/front/qrx_front_tb.sv
index e4896e5..1210a80 100644
--- a/tests/unit/front/qrx_front_tb.sv
+++ b/tests/unit/front/qrx_front_tb.sv
@@ -18,6 +18,7 @@ module qrx_front_tb;
   logic [5*TONES-1:0]  cfg_scale = '0;
   logic [6:0]          cfg_win_m1 = 7'd127;
   logic [4:0]          cfg_shots_log2 = 5'd1;
+  logic [TONES-1:0]    cfg_mask = '0;
   logic                cfg_abandon = 1'b0;
   logic                cfg_clear = 1'b0;
   logic [11:0]         sample0 = '0;
diff --git a/tests/unit/top/files.f b/tests/unit/top/files.f
index 483522e..faa9e47 100644
--- a/tests/unit/top/files.f
+++ b/tests/unit/top/files.f
@@ -9,3 +9,4 @@ tests/unit/top/cells/AO22x2_ASAP7_75t_R.sv
 tests/unit/top/cells/DFFASRHQNx1_ASAP7_75t_R.sv
 tests/unit/top/cells/ICGx1_ASAP7_75t_R.sv
 tests/unit/top/top_tb.sv
+tests/unit/top/top3_tb.sv
diff --git a/tests/unit/top/top3_tb.sv b/tests/unit/top/top3_tb.sv
new file mode 100644
index 0000000..6ff60ff
--- /dev/null
+++ b/tests/unit/top/top3_tb.sv
@@ -0,0 +1,7 @@
+module top3_tb;
+
+  top_tb #(
+    .TONES (3)
+  ) u_bench ();
+
+endmodule
diff --git a/tests/unit/top/top_tb.sv b/tests/unit/top/top_tb.sv
index b25cd59..aa7d698 100644
--- a/tests/unit/top/top_tb.sv
+++ b/tests/unit/top/top_tb.sv
@@ -51,6 +51,7 @@ module top_tb;
   logic [5*TONES-1:0] set_scale;
   logic [6:0] set_win_m1;
   logic [4:0] set_shots_log2;
+  logic [TONES-1:0] set_mask;
   logic copy_request;
   logic abandon_request;
   logic clear_request;
@@ -68,6 +69,7 @@ module top_tb;
   logic [5*TONES-1:0] cfg_scale;
   logic [6:0] cfg_win_m1;
   logic [4:0] cfg_shots_log2;
+  logic [TONES-1:0] cfg_mask;
   logic cfg_abandon;
   logic cfg_clear;
 
@@ -139,6 +141,7 @@ module top_tb;
     .set_scale       (set_scale),
     .set_win_m1      (set_win_m1),
     .set_shots_log2  (set_shots_log2),
+    .set_mask        (set_mask),
     .copy_request    (copy_request),
     .abandon_request (abandon_request),
     .clear_request   (clear_request),
@@ -164,6 +167,7 @@ module top_tb;
     .set_scale          (set_scale),
     .set_win_m1         (set_win_m1),
     .set_shots_log2     (set_shots_log2),
+    .set_mask           (set_mask),
     .copy_request       (copy_request),
     .abandon_request    (abandon_request),
     .clear_request      (clear_request),
@@ -180,6 +184,7 @@ module top_tb;
     .cfg_scale          (cfg_scale),
     .cfg_win_m1         (cfg_win_m1),
     .cfg_shots_log2     (cfg_shots_log2),
+    .cfg_mask           (cfg_mask),
     .cfg_abandon        (cfg_abandon),
     .cfg_clear          (cfg_clear),
     .st_cal_active      (st_cal_active),
@@ -292,7 +297,7 @@ module top_tb;
 
   // The holding register of a copy must stay put from launch until the
   // acknowledge is back in hclk.
-  logic [64*TONES+5*TONES+11:0] hold_launched;
+  logic [64*TONES+6*TONES+11:0] hold_launched;
   logic launched = 1'b0;
 
   always @(posedge root_hclk) begin
@@ -302,15 +307,16 @@ module top_tb;
 
   always @(negedge root_hclk) begin
     if (launched) begin
-      hold_launched = u_core_link.copy_hold;
+      hold_launched = {u_core_link.copy_hold, u_core_link.mask_hold};
       launched = 1'b0;
-    end else if (checking && (u_core_link.copy_req || u_core_link.copy_ack_sync) && hold_launched != u_core_link.copy_hold) begin
+    end else if (checking && (u_core_link.copy_req || u_core_link.copy_ack_sync)
+               && hold_launched != {u_core_link.copy_hold, u_core_link.mask_hold}) begin
       fail("copy holding register changed during a handshake");
     end
   end
 
   always @(negedge root_smp) begin
-    if (checking && u_core_link.copy_ack && !smp_rst && {cfg_freq, cfg_phase, cfg_scale, cfg_win_m1, cfg_shots_log2} != hold_launched)
+    if (checking && u_core_link.copy_ack && !smp_rst && {cfg_freq, cfg_phase, cfg_scale, cfg_win_m1, cfg_shots_log2, cfg_mask} != hold_launched)
       fail("settings differ from the launched copy");
   end
 
@@ -424,6 +430,8 @@ module top_tb;
     run_queue();
     if (queue[0].error != expect_error)
       fail($sformatf("write %03h: response %0d, expected %0d", addr, queue[0].error, expect_error));
+    if (addr == CTRL_ADDR && !expect_error)
+      model_mask = value[16 +: TONES];
   endtask
 
   task automatic read_reg(input logic [11:0] addr, output logic [31:0] value, output logic error, output int waits);
@@ -465,6 +473,7 @@ module top_tb;
   logic [6:0] model_win_m1;
   logic [4:0] model_shots_log2;
   logic model_irq_enable;
+  logic [TONES-1:0] model_mask;
 
   task automatic model_reset();
     for (int t = 0; t < TONES; t++) begin
@@ -475,6 +484,7 @@ module top_tb;
     model_win_m1 = 7'h7f;
     model_shots_log2 = 5'd1;
     model_irq_enable = 1'b0;
+    model_mask = '0;
   endtask
 
   task automatic wait_smp(input int cycles);
@@ -515,11 +525,13 @@ module top_tb;
       fail("cfg_win_m1");
     if (cfg_shots_log2 !== model_shots_log2)
       fail($sformatf("cfg_shots_log2 %0d, expected %0d", cfg_shots_log2, model_shots_log2));
+    if (cfg_mask !== model_mask)
+      fail($sformatf("cfg_mask %b, expected %b", cfg_mask, model_mask));
   endtask
 
   task automatic check_registers();
     expect_read(ID_ADDR, {16'h5152, 12'h000, 4'(TONES)});
-    expect_read(CTRL_ADDR, {31'd0, model_irq_enable});
+    expect_read(CTRL_ADDR, {12'd0, 4'(model_mask), 15'd0, model_irq_enable});
     expect_read(CAL_ADDR, {19'd0, model_shots_log2, 1'b0, model_win_m1});
     for (int t = 0; t < TONES; t++) begin
       expect_read(tone_addr(t, 'h0), model_freq[t]);
@@ -537,6 +549,7 @@ module top_tb;
       write_reg(tone_addr(t, 'h4), model_phase[t]);
       write_reg(tone_addr(t, 'h8), {27'($urandom()), model_scale[t]});
     end
+    write_reg(CTRL_ADDR, {12'($urandom()), 4'($urandom()), 15'd0, model_irq_enable});
     model_win_m1 = 7'(seed);
     write_reg(CAL_ADDR, {19'h7ffff, 5'd9, 1'b1, model_win_m1});
     model_shots_log2 = 5'd9;
@@ -610,7 +623,7 @@ module top_tb;
     // reserved bits and clamping
     write_reg(CTRL_ADDR, 32'hffff_fcff);
     model_irq_enable = 1'b1;
-    expect_read(CTRL_ADDR, 32'h1);
+    expect_read(CTRL_ADDR, {12'd0, 4'(model_mask), 15'd0, 1'b1});
     write_reg(CAL_ADDR, 32'h0000_0055);
     model_win_m1 = 7'h55;
     model_shots_log2 = 5'd1;
@@ -756,7 +769,7 @@ module top_tb;
     check_copy();
     if (abandon_count != abandons + 1 || clear_count != clears + 1)
       fail("CLEAR not carried by one copy");
-    expect_read(CTRL_ADDR, 32'h1);
+    expect_read(CTRL_ADDR, {12'd0, 4'(model_mask), 15'd0, 1'b1});
     write_reg(CTRL_ADDR, 32'h0000_0300);
     model_irq_enable = 1'b0;
     check_copy();
@@ -925,6 +938,18 @@ module top_tb;
   endtask
 
   // hclk reset at each cycle of a copy and of a core read
+  // every mask value, with random bits elsewhere, read back and copied
+  task automatic test_mask();
+    logic [31:0] value;
+    $display("test: tone mask");
+    for (int mask = 0; mask < 16; mask++) begin
+      value = ($urandom() & 32'hfff0_fcfe) | (32'(mask) << 16) | 32'(model_irq_enable);
+      write_reg(CTRL_ADDR, value);
+      check_registers();
+      check_copy();
+    end
+  endtask
+
   task automatic test_hclk_reset();
     int abandons;
     logic [31:0] value;
@@ -1168,6 +1193,7 @@ module top_tb;
     test_core_reset_in_read();
     test_status_bounds();
     test_core_reset_in_copy();
+    test_mask();
     test_hclk_reset();
     test_first_cycle();
     test_ready_needs_copy();
