diff --git a/model/lde_ref_pkg.sv b/model/lde_ref_pkg.sv
index 1bd6175..428a457 100644
--- a/model/lde_ref_pkg.sv
+++ b/model/lde_ref_pkg.sv
@@ -268,6 +268,15 @@ package lde_ref_pkg;
     for (int k = 0; k < 144; k++) limited[k] = limit_word(words[k], limit);
   endfunction
 
+  // The stall flag after one clk cycle. A stall in the cycle of the clearing write is kept, and a
+  // core reset wins over both. A read performed in a cycle returns the flag as it was before it.
+  function automatic bit map_stalled_next(bit stalled, bit reset, bit map_valid, bit map_ready, bit clear);
+    if (reset) return 0;
+    if (map_valid && !map_ready) return 1;
+    if (clear) return 0;
+    return stalled;
+  endfunction
+
   // one map from raw levels, with the filter state carried by the caller
   function automatic void map_process(input int unsigned raw[18][32], input int unsigned step,
                                       input int unsigned rise_gain, input int unsigned fall_gain,
diff --git a/rtl/top/clackamas_lde.sv b/rtl/top/clackamas_lde.sv
index b040ac7..deb4464 100644
--- a/rtl/top/clackamas_lde.sv
+++ b/rtl/top/clackamas_lde.sv
@@ -290,6 +290,8 @@ module clackamas_lde (
     .processing     (process_active),
     .streaming      (streaming),
     .waiting        (waiting),
+    .map_valid      (map_valid),
+    .map_ready      (map_ready),
     .spatial_step   (spatial_step),
     .rise_gain      (rise_gain),
     .fall_gain      (fall_gain),
diff --git a/rtl/top/top_registers.sv b/rtl/top/top_registers.sv
index 202c54e..8168c16 100644
--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -12,6 +12,8 @@ module top_registers (
   input  logic        processing,
   input  logic        streaming,
   input  logic        waiting,
+  input  logic        map_valid,
+  input  logic        map_ready,
   output logic [5:0]  spatial_step,
   output logic [7:0]  rise_gain,
   output logic [7:0]  fall_gain,
@@ -27,6 +29,7 @@ module top_registers (
   localparam logic [7:0] AddrMapsDropped = 8'h11;
   localparam logic [7:0] AddrPartialFrames = 8'h12;
   localparam logic [7:0] AddrMapStatus = 8'h13;
+  localparam logic [7:0] AddrMapStalled = 8'h1A;
 
   logic        write;
   logic        read;
@@ -35,6 +38,7 @@ module top_registers (
   logic [15:0] partial_frames;
   logic [2:0]  partial_count;
   logic [16:0] partial_sum;
+  logic        map_stalled;
   logic        config_clk;
   logic        read_clk;
 
@@ -100,6 +104,17 @@ module top_registers (
     end
   end
 
+  // map stall flag, a stall wins over the clearing write
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      map_stalled <= 1'b0;
+    end else if (map_valid && !map_ready) begin
+      map_stalled <= 1'b1;
+    end else if (write && bus_address == AddrMapStalled) begin
+      map_stalled <= 1'b0;
+    end
+  end
+
   // read register, held until the next read
   clock_gate u_read_gate (
     .clk         (clk),
@@ -119,6 +134,7 @@ module top_registers (
       AddrMapsDropped: read_data <= {16'd0, maps_dropped};
       AddrPartialFrames: read_data <= {16'd0, partial_frames};
       AddrMapStatus: read_data <= {29'd0, waiting, streaming, processing};
+      AddrMapStalled: read_data <= {31'd0, map_stalled};
       default: read_data <= '0;
     endcase
   end
