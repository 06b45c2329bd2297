diff -ruN a/rtl/fle_slice.sv b/rtl/fle_slice.sv
--- a/rtl/fle_slice.sv
+++ b/rtl/fle_slice.sv
@@ -53,6 +53,22 @@
     .reset     (reset)
   );
 
+  // Read-data bypass. A scan load sets the flag at its first shift edge and it holds
+  // through the captures; a core reset clears it, so that lookups after a reset in test
+  // mode read the tables. The flag is not on a chain.
+  logic shift_seen;
+  logic bypass;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      shift_seen <= 1'b0;
+    end else if (scan_en) begin
+      shift_seen <= 1'b1;
+    end
+  end
+
+  assign bypass = test_mode & shift_seen;
+
   // input buffer
   logic                   admit;
   logic                   main_valid;
@@ -226,6 +242,7 @@
       .clk           (clk),
       .reset         (reset),
       .scan_en       (scan_en),
+      .bypass        (bypass),
       .in_valid      (level_valid[s]),
       .in_read       (level_read[s]),
       .in_target     (level_target[s]),
diff -ruN a/rtl/fle_slice_stage.sv b/rtl/fle_slice_stage.sv
--- a/rtl/fle_slice_stage.sv
+++ b/rtl/fle_slice_stage.sv
@@ -6,6 +6,7 @@
   input  logic                               clk,
   input  logic                               reset,
   input  logic                               scan_en,
+  input  logic                               bypass,
 
   input  logic                               in_valid,
   input  logic                               in_read,
@@ -133,6 +134,7 @@
 
   fle_sram_256x128 u_exact (
     .clk        (clk),
+    .bypass     (bypass),
     .enable     (exact_enable),
     .write      (exact_write),
     .address    (exact_address),
@@ -142,6 +144,7 @@
 
   fle_sram_256x64 u_range (
     .clk        (clk),
+    .bypass     (bypass),
     .enable     (range_enable),
     .write      (range_write),
     .address    (range_address),
diff -ruN a/rtl/fle_sram_256x128.sv b/rtl/fle_sram_256x128.sv
--- a/rtl/fle_sram_256x128.sv
+++ b/rtl/fle_sram_256x128.sv
@@ -1,5 +1,9 @@
+// The bypass is an engineering change on a routed layout. Its own level keeps it apart
+// from the row and data logic in front of the macro, so that it reads the macro's pins.
+(* keep_hierarchy *)
 module fle_sram_256x128 (
   input  logic         clk,
+  input  logic         bypass,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -7,13 +11,21 @@
   output logic [127:0] read_data
 );
 
+  logic [127:0] macro_data;
+  logic [127:0] bypass_data;
+
   fakeram_256x128 u_macro (
     .clk     (clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
     .wd_in   (write_data),
-    .rd_out  (read_data)
+    .rd_out  (macro_data)
   );
 
+  // Scan test reads the pins, not the array, which holds no defined word until written.
+  // The control pins fold into the low bits of way 0's result, so every pin reaches a bit.
+  assign bypass_data = write_data ^ {118'b0, write, enable, address};
+  assign read_data = bypass ? bypass_data : macro_data;
+
 endmodule
diff -ruN a/rtl/fle_sram_256x64.sv b/rtl/fle_sram_256x64.sv
--- a/rtl/fle_sram_256x64.sv
+++ b/rtl/fle_sram_256x64.sv
@@ -1,5 +1,9 @@
+// The bypass is an engineering change on a routed layout. Its own level keeps it apart
+// from the row and data logic in front of the macro, so that it reads the macro's pins.
+(* keep_hierarchy *)
 module fle_sram_256x64 (
   input  logic        clk,
+  input  logic        bypass,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -7,13 +11,21 @@
   output logic [63:0] read_data
 );
 
+  logic [63:0] macro_data;
+  logic [63:0] bypass_data;
+
   fakeram_256x64 u_macro (
     .clk     (clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
     .wd_in   (write_data),
-    .rd_out  (read_data)
+    .rd_out  (macro_data)
   );
 
+  // Scan test reads the pins, not the array, which holds no defined word until written.
+  // The control pins fold into the low bits of the base result, so every pin reaches a bit.
+  assign bypass_data = write_data ^ {6'b0, write, enable, address, 48'b0};
+  assign read_data = bypass ? bypass_data : macro_data;
+
 endmodule
