diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              floor_rst_n,
   input  logic              scan_en,
 
   input  logic              req_level,
@@ -38,7 +39,9 @@
   input  logic              error_stray_shot,
   input  logic              error_empty_subfield,
   input  logic              word_sent,
-  input  logic              command_accepted
+  input  logic              command_accepted,
+
+  output logic [20:0]       settle_min
 );
 
   localparam logic [11:0] ADDR_CONTROL   = 12'h400;
@@ -47,6 +50,8 @@
   localparam logic [11:0] ADDR_SHOTS     = 12'h403;
   localparam logic [11:0] ADDR_SUBFIELDS = 12'h404;
   localparam logic [11:0] ADDR_CONFIG    = 12'h405;
+  localparam logic [11:0] ADDR_SETTLE    = 12'h406;
+  localparam logic [3:0]  REVISION       = 4'd1;
 
   logic        req_sync;
   logic        start;
@@ -70,6 +75,8 @@
   logic        read_clk;
   logic        shots_clk;
   logic        subfields_clk;
+  logic        settle_write;
+  logic        settle_clk;
 
   // --------------------------------------------------------------------------
   // Request handshake
@@ -173,6 +180,29 @@
   end
 
   // --------------------------------------------------------------------------
+  // Settle floor
+  // --------------------------------------------------------------------------
+
+  assign settle_write = start & field_write & (field_addr == ADDR_SETTLE);
+
+  clock_gate u_settle_gate (
+    .clk         (clk),
+    .enable      (settle_write),
+    .test_enable (scan_en),
+    .gated_clk   (settle_clk)
+  );
+
+  // SETTLE_MIN is cleared only while both resets are asserted, so that a
+  // core reset alone keeps the floor that software wrote.
+  always_ff @(posedge settle_clk or negedge floor_rst_n) begin
+    if (!floor_rst_n) begin
+      settle_min <= '0;
+    end else begin
+      settle_min <= field_wdata[20:0];
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Counters
   // --------------------------------------------------------------------------
 
@@ -222,7 +252,8 @@
         ADDR_ERROR:     read_value = {28'd0, error};
         ADDR_SHOTS:     read_value = shots;
         ADDR_SUBFIELDS: read_value = subfields;
-        ADDR_CONFIG:    read_value = {28'd0, 4'(LOOKAHEAD)};
+        ADDR_CONFIG:    read_value = {24'd0, REVISION, 4'(LOOKAHEAD)};
+        ADDR_SETTLE:    read_value = {11'd0, settle_min};
         default:        read_value = 32'd0;
       endcase
     end
diff -ruN a/rtl/timing_gen.sv b/rtl/timing_gen.sv
--- a/rtl/timing_gen.sv
+++ b/rtl/timing_gen.sv
@@ -29,7 +29,9 @@
   input  logic        blk_credit,
 
   output logic [3:0]  credits,
-  output logic        tg_idle
+  output logic        tg_idle,
+
+  input  logic [20:0] settle_min
 );
 
   localparam int DEPTH        = 8;
@@ -54,6 +56,7 @@
   logic                    head_first;
   logic                    head_last;
   logic [20:0]             head_settle;
+  logic [20:0]             word_settle;
   logic                    pop;
 
   logic                    price_clk;
@@ -213,6 +216,7 @@
   // --------------------------------------------------------------------------
 
   assign head_settle = (head_first & (price > head_cost)) ? price : head_cost;
+  assign word_settle = (settle_min > head_settle) ? settle_min : head_settle;
 
   clock_gate u_output_gate (
     .clk         (clk),
@@ -229,7 +233,7 @@
                    head_first,
                    entry_index[read_pointer[POINTER_BITS-1:0]],
                    entry_dwell[read_pointer[POINTER_BITS-1:0]],
-                   head_settle};
+                   word_settle};
     end
   end
 
diff -ruN a/rtl/vsb_sched.sv b/rtl/vsb_sched.sv
--- a/rtl/vsb_sched.sv
+++ b/rtl/vsb_sched.sv
@@ -39,6 +39,8 @@
   // Resets
   logic              core_rst_n;
   logic              reg_rst_n;
+  logic              floor_rst_in_n;
+  logic              floor_rst_n;
 
   // Intake and window
   logic [1:0]        win_wr_en;
@@ -98,6 +100,7 @@
   logic              md_idle;
   logic              tg_idle;
   logic [3:0]        credits;
+  logic [20:0]       settle_min;
 
   // Registers
   logic              enable;
@@ -131,6 +134,17 @@
     .rst_out_n (reg_rst_n)
   );
 
+  // SETTLE_MIN's reset is asserted only while both resets are, as at
+  // power-up, and is released on clk_core.
+  assign floor_rst_in_n = rst_core_n | rst_reg_n;
+
+  reset_sync u_floor_reset (
+    .clk       (clk_core),
+    .rst_in_n  (floor_rst_in_n),
+    .test_mode (test_mode),
+    .rst_out_n (floor_rst_n)
+  );
+
   // Chains are stitched after synthesis
   assign scan_out = 8'd0;
 
@@ -262,7 +276,8 @@
     .blk_data      (blk_data),
     .blk_credit    (blk_credit),
     .credits       (credits),
-    .tg_idle       (tg_idle)
+    .tg_idle       (tg_idle),
+    .settle_min    (settle_min)
   );
 
   // ==========================================================================
@@ -342,6 +357,7 @@
   csr #(.LOOKAHEAD(LOOKAHEAD)) u_csr (
     .clk                  (clk_core),
     .rst_n                (core_rst_n),
+    .floor_rst_n          (floor_rst_n),
     .scan_en              (scan_en),
     .req_level            (req_level),
     .field_write          (field_write),
@@ -368,7 +384,8 @@
     .error_stray_shot     (error_stray_shot),
     .error_empty_subfield (error_empty_subfield),
     .word_sent            (blk_valid),
-    .command_accepted     (md_accepted)
+    .command_accepted     (md_accepted),
+    .settle_min           (settle_min)
   );
 
 endmodule
