deliberate test bug: a hunk written against the top registers before DRIVE_LIMIT was folded in
--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -112,8 +112,9 @@
       AddrFallGain: read_data <= {24'd0, fall_gain};
       AddrMapsDone: read_data <= {16'd0, maps_done};
       AddrMapsDropped: read_data <= {16'd0, maps_dropped};
       AddrPartialFrames: read_data <= {16'd0, partial_frames};
       AddrMapStatus: read_data <= {29'd0, waiting, streaming, processing};
+      AddrMapStalled: read_data <= {31'd0, map_stalled};
       default: read_data <= '0;
     endcase
   end
