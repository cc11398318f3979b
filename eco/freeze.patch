diff --git a/rtl/block_sequencer.sv b/rtl/block_sequencer.sv
index c04e11c..feb7b68 100644
--- a/rtl/block_sequencer.sv
+++ b/rtl/block_sequencer.sv
@@ -9,6 +9,7 @@ module block_sequencer
   input  logic         clk,
   input  logic         rst_n,
   input  logic         run,
+  input  logic         freeze,
 
   // Init
   output logic         init_start,
@@ -97,6 +98,7 @@ module block_sequencer
   logic [1:0]  block_half;
   logic [1:0]  previous_half;
   logic        update_block;
+  logic        pass_frozen;
   logic        error_transform;
   second_t     second;
   logic [3:0]  slot_exponent [8];
@@ -382,7 +384,9 @@ module block_sequencer
       // MAC pass
       if (pass_end) begin
         y_max <= pass_y_max;
-        if (update_block) begin
+        // A frozen pass wrote no W16, so the constraint keeps its
+        // correction for the next updated pass.
+        if (update_block && !pass_frozen) begin
           wc_max           <= pass_wc_max;
           correction_ready <= 1'b0;
           w16_pending      <= 1'b1;
@@ -537,7 +541,17 @@ module block_sequencer
   assign pass_correction_partition = correction_partition;
   assign pass_correction_exponent  = correction_exponent;
   assign pass_area_select          = block_slot[0];
-  assign pass_update_enable        = update_block;
+  assign pass_update_enable        = update_block & ~freeze;
+
+  // FREEZE is taken in the start cycle of a pass and held to its end, so
+  // that a pass updates either every coefficient word or none.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_frozen <= 1'b0;
+    end else if (pass_start) begin
+      pass_frozen <= freeze;
+    end
+  end
 
   assign y_exponent = {y_exponent_area[1], y_exponent_area[0]};
 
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
index 437fa29..f04924f 100644
--- a/rtl/triangulum_core.sv
+++ b/rtl/triangulum_core.sv
@@ -20,6 +20,7 @@ module triangulum_core #(
 
   // Settings
   input  logic        run,
+  input  logic        freeze,
   input  logic [3:0]  mu,
   input  logic [4:0]  nmin,
 
@@ -194,6 +195,7 @@ module triangulum_core #(
     .clk                       (clk),
     .rst_n                     (rst_n),
     .run                       (run),
+    .freeze                    (freeze),
     .init_start                (init_start),
     .banks_init_done           (banks_init_done),
     .pass_init_done            (pass_init_done),
