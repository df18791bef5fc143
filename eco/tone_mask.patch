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
