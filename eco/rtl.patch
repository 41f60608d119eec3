diff --git a/rtl/cfg_registers.sv b/rtl/cfg_registers.sv
index af55e75..93d4b53 100644
--- a/rtl/cfg_registers.sv
+++ b/rtl/cfg_registers.sv
@@ -35,6 +35,7 @@ module cfg_registers
   output logic [3:0]                          kp,
   output logic [3:0]                          ki,
   output logic [31:0]                         min_peak,
+  output logic                                soft_hold,
 
   // calibrator refresh
   input  logic                                refresh,
@@ -61,6 +62,7 @@ module cfg_registers
   input  logic [15:0]                         integrator,
   input  logic                                check_failed,
   input  logic [31:0]                         discards,
+  input  logic                                soft_offered,
 
   // read port
   input  logic                                read_start,
@@ -68,7 +70,7 @@ module cfg_registers
   output logic [31:0]                         read_value
 );
 
-  localparam logic [31:0] IDENTITY = 32'hDE30_0100 + 32'(EQ_TAPS);
+  localparam logic [31:0] IDENTITY = 32'hDE30_0200 + 32'(EQ_TAPS);
 
   logic [31:0]       write_enable;
   // Unlisted bits of a written word are dropped.
@@ -81,9 +83,10 @@ module cfg_registers
   logic [7:0]        events_ignored;
   logic [7:0]        events_lost;
   logic [7:0]        events_check;
+  logic [7:0]        events_soft;
   logic [31:0]       held_restarts;
   logic [31:0]       held_discards;
-  logic [23:0]       held_events;
+  logic [31:0]       held_events;
   logic [3:0][1:0]   lane_offset;
   logic [3:0]        lane_used;
   logic [7:0]        block_hit;
@@ -135,6 +138,7 @@ module cfg_registers
     if (rst) begin
       lms_enable <= 1'b1;
       loop_enable <= 1'b1;
+      soft_hold <= 1'b0;
       delay_a <= 8'd0;
       delay_b <= 8'd0;
       gain_a_re <= 12'h400;
@@ -156,6 +160,7 @@ module cfg_registers
       if (write_enable[1]) begin
         lms_enable <= write_data[1][0];
         loop_enable <= write_data[1][1];
+        soft_hold <= write_data[1][6];
       end
 
       if (write_enable[2]) begin
@@ -213,6 +218,7 @@ module cfg_registers
       events_ignored <= 8'd0;
       events_lost <= 8'd0;
       events_check <= 8'd0;
+      events_soft <= 8'd0;
     end else begin
       if (restart_a & (restarts_a != 16'hFFFF))
         restarts_a <= restarts_a + 16'd1;
@@ -224,6 +230,9 @@ module cfg_registers
         events_lost <= events_lost + 8'd1;
       if (check_failed & (events_check != 8'hFF))
         events_check <= events_check + 8'd1;
+      // a soft word dropped while the output is held
+      if (soft_offered & soft_hold & (events_soft != 8'hFF))
+        events_soft <= events_soft + 8'd1;
     end
   end
 
@@ -233,7 +242,7 @@ module cfg_registers
     if (read_start) begin
       held_restarts <= {restarts_b, restarts_a};
       held_discards <= discards;
-      held_events <= {events_check, events_lost, events_ignored};
+      held_events <= {events_soft, events_check, events_lost, events_ignored};
     end
   end
 
@@ -241,7 +250,7 @@ module cfg_registers
   always_comb begin
     case (read_address)
       9'h000: read_value = IDENTITY;
-      9'h001: read_value = {30'd0, loop_enable, lms_enable};
+      9'h001: read_value = {25'd0, soft_hold, 4'd0, loop_enable, lms_enable};
       9'h002: read_value = {16'd0, delay_b, delay_a};
       9'h003: read_value = {4'd0, gain_a_im, 4'd0, gain_a_re};
       9'h004: read_value = {4'd0, gain_b_im, 4'd0, gain_b_re};
@@ -255,7 +264,7 @@ module cfg_registers
       9'h021: read_value = held_restarts;
       9'h022: read_value = held_discards;
       9'h023: read_value = {peak_estimate[31:8], peak_lag};
-      9'h024: read_value = {8'd0, held_events};
+      9'h024: read_value = held_events;
       9'h025: read_value = {integrator, nco_phase};
       default: read_value = 32'd0;
     endcase
diff --git a/rtl/cfg_status.sv b/rtl/cfg_status.sv
index b93ec2f..965ba49 100644
--- a/rtl/cfg_status.sv
+++ b/rtl/cfg_status.sv
@@ -37,6 +37,7 @@ module cfg_status
   output logic [3:0]                          kp,
   output logic [3:0]                          ki,
   output logic [31:0]                         min_peak,
+  output logic                                soft_hold,
 
   // calibrator refresh
   input  logic                                refresh,
@@ -59,6 +60,7 @@ module cfg_status
   input  logic                                ignored_request,
   input  logic [PHASE_W-1:0]                  nco_phase,
   input  logic [15:0]                         integrator,
+  input  logic                                soft_offered,
 
   // tap read-back
   output logic [4:0]                          tap_index,
@@ -163,6 +165,7 @@ module cfg_status
     .kp              (kp),
     .ki              (ki),
     .min_peak        (min_peak),
+    .soft_hold       (soft_hold),
     .refresh         (refresh),
     .new_delay_b     (new_delay_b),
     .new_gain_b_re   (new_gain_b_re),
@@ -183,6 +186,7 @@ module cfg_status
     .integrator      (integrator),
     .check_failed    (check_failed),
     .discards        (discards),
+    .soft_offered    (soft_offered),
     .read_start      (read_start),
     .read_address    (register_address),
     .read_value      (register_value)
diff --git a/rtl/demod.sv b/rtl/demod.sv
index b80427b..1f585cc 100644
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -172,6 +172,7 @@ module demod
   logic [3:0]                                kp;
   logic [3:0]                                ki;
   logic [31:0]                               min_peak;
+  logic                                      soft_hold;
 
   // stitcher
   logic                                      comp_valid;
@@ -368,6 +369,7 @@ module demod
     .kp              (kp),
     .ki              (ki),
     .min_peak        (min_peak),
+    .soft_hold       (soft_hold),
     .refresh         (refresh),
     .new_delay_b     (new_delay_b),
     .new_gain_b_re   (new_gain_b_re),
@@ -386,6 +388,7 @@ module demod
     .ignored_request (ignored_request),
     .nco_phase       (nco_phase),
     .integrator      (integrator),
+    .soft_offered    (soft_valid_q),
     .tap_index       (tap_index),
     .tap_value       (tap_value),
     .rb_request      (rb_request),
@@ -396,10 +399,11 @@ module demod
     .rb_data         (rb_data)
   );
 
-  // port gates, so that no transfer completes while the domain is in reset
+  // port gates, so that no transfer completes while the domain is in reset,
+  // and no soft word is offered while the soft output is held (CONTROL bit 6)
   assign cfg_ready = cfg_ready_q & ~core_rst;
   assign sts_valid = sts_valid_q & ~core_rst;
-  assign soft_valid = soft_valid_q & ~core_rst;
+  assign soft_valid = soft_valid_q & ~core_rst & ~soft_hold;
   assign soft_data = soft_data_q;
 
   // memory bus pipe
