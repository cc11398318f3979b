diff --git a/rtl/block_sequencer.sv b/rtl/block_sequencer.sv
index c04e11c..5049dbe 100644
--- a/rtl/block_sequencer.sv
+++ b/rtl/block_sequencer.sv
@@ -9,6 +9,7 @@ module block_sequencer
   input  logic         clk,
   input  logic         rst_n,
   input  logic         run,
+  input  logic         freeze,
 
   // Init
   output logic         init_start,
@@ -54,6 +55,7 @@ module block_sequencer
   output logic [4:0]   pass_correction_exponent,
   output logic         pass_area_select,
   output logic         pass_update_enable,
+  input  logic         pass_updated,
   input  logic         pass_done,
   input  logic [15:0]  pass_y_max,
   input  logic [15:0]  pass_wc_max,
@@ -382,7 +384,10 @@ module block_sequencer
       // MAC pass
       if (pass_end) begin
         y_max <= pass_y_max;
-        if (update_block) begin
+        // FREEZE is taken at the start of a pass, so the pass reports
+        // whether it updated. A frozen pass wrote no W16, and a ready
+        // correction waits for the next updated pass.
+        if (update_block && pass_updated) begin
           wc_max           <= pass_wc_max;
           correction_ready <= 1'b0;
           w16_pending      <= 1'b1;
@@ -537,7 +542,7 @@ module block_sequencer
   assign pass_correction_partition = correction_partition;
   assign pass_correction_exponent  = correction_exponent;
   assign pass_area_select          = block_slot[0];
-  assign pass_update_enable        = update_block;
+  assign pass_update_enable        = update_block & ~freeze;
 
   assign y_exponent = {y_exponent_area[1], y_exponent_area[0]};
 
diff --git a/rtl/mac_pass.sv b/rtl/mac_pass.sv
index 16cd12d..2b44fb6 100644
--- a/rtl/mac_pass.sv
+++ b/rtl/mac_pass.sv
@@ -23,6 +23,7 @@ module mac_pass
   input  logic [3:0]   mu,
   input  logic [4:0]   nmin,
   output logic         done,
+  output logic         updated,
   output logic [15:0]  y_max,
   output logic [15:0]  wc_max,
   output logic [15:0]  peak,
@@ -144,7 +145,8 @@ module mac_pass
   // lanes.
   logic paired;
 
-  assign paired = (LANE_COUNT == 1) & ~update_enable_held;
+  assign paired  = (LANE_COUNT == 1) & ~update_enable_held;
+  assign updated = update_enable_held;
 
   // ==========================================================================
   // Tap counter
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 67db491..8167f47 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -22,6 +22,7 @@ module register_file (
 
   // Core
   output logic        run,
+  output logic        freeze,
   output logic [3:0]  mu,
   output logic [4:0]  nmin,
   input  logic        running,
@@ -146,7 +147,7 @@ module register_file (
     refused = 1'b0;
     case (address)
       ADDRESS_CTRL: begin
-        read_value = {30'd0, mode, run};
+        read_value = {29'd0, freeze, mode, run};
         refused = write & run & (write_data[1] != mode);
       end
       ADDRESS_STATUS: begin
@@ -218,6 +219,7 @@ module register_file (
     if (!rst_n) begin
       run <= 1'b1;
       mode <= 1'b0;
+      freeze <= 1'b0;
       margin <= 16'h4000;
       alarm_hold <= 8'd8;
       mu <= 4'd4;
@@ -227,6 +229,7 @@ module register_file (
         ADDRESS_CTRL: begin
           run <= write_data[0];
           mode <= write_data[1];
+          freeze <= write_data[2];
         end
         ADDRESS_MARGIN: begin
           margin <= write_data[15:0];
diff --git a/rtl/triangulum.sv b/rtl/triangulum.sv
index f2c8f48..a4bf137 100644
--- a/rtl/triangulum.sv
+++ b/rtl/triangulum.sv
@@ -72,6 +72,7 @@ module triangulum #(
   // Core
   // ==========================================================================
   logic        run;
+  logic        freeze;
   logic [3:0]  mu;
   logic [4:0]  nmin;
   logic        init_busy;
@@ -98,6 +99,7 @@ module triangulum #(
     .can_i       (can_i),
     .can_q       (can_q),
     .run         (run),
+    .freeze      (freeze),
     .mu          (mu),
     .nmin        (nmin),
     .init_busy   (init_busy),
@@ -140,6 +142,7 @@ module triangulum #(
     .clock_n_on      (clock_n_on),
     .mode            (mode),
     .run             (run),
+    .freeze          (freeze),
     .mu              (mu),
     .nmin            (nmin),
     .running         (running),
diff --git a/rtl/triangulum_core.sv b/rtl/triangulum_core.sv
index 437fa29..d15c0bd 100644
--- a/rtl/triangulum_core.sv
+++ b/rtl/triangulum_core.sv
@@ -20,6 +20,7 @@ module triangulum_core #(
 
   // Settings
   input  logic        run,
+  input  logic        freeze,
   input  logic [3:0]  mu,
   input  logic [4:0]  nmin,
 
@@ -101,6 +102,7 @@ module triangulum_core #(
   logic         pass_area_select;
   logic         pass_update_enable;
   logic         pass_end;
+  logic         pass_updated;
   logic [15:0]  pass_y_max;
   logic [15:0]  pass_wc_max;
   logic [15:0]  pass_peak;
@@ -194,6 +196,7 @@ module triangulum_core #(
     .clk                       (clk),
     .rst_n                     (rst_n),
     .run                       (run),
+    .freeze                    (freeze),
     .init_start                (init_start),
     .banks_init_done           (banks_init_done),
     .pass_init_done            (pass_init_done),
@@ -231,6 +234,7 @@ module triangulum_core #(
     .pass_correction_exponent  (pass_correction_exponent),
     .pass_area_select          (pass_area_select),
     .pass_update_enable        (pass_update_enable),
+    .pass_updated              (pass_updated),
     .pass_done                 (pass_end),
     .pass_y_max                (pass_y_max),
     .pass_wc_max               (pass_wc_max),
@@ -299,6 +303,7 @@ module triangulum_core #(
     .mu                   (mu),
     .nmin                 (nmin),
     .done                 (pass_end),
+    .updated              (pass_updated),
     .y_max                (pass_y_max),
     .wc_max               (pass_wc_max),
     .peak                 (pass_peak),
