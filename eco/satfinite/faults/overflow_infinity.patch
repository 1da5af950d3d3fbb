deliberate test bug: the overflow arm of the output conversion gives an
infinity again, as in release 1.3, in place of the largest finite value

--- a/build/satfinite/src/rtl/lra_tile_output.v
+++ b/build/satfinite/src/rtl/lra_tile_output.v
@@ -176,7 +176,7 @@
     end else if (normal_zero) begin
       result = 16'h0000;
     end else if (exponent_high) begin
-      result = {normal_sign, 8'hfe, 7'h7f};
+      result = {normal_sign, 8'hff, 7'd0};
     end else if (exponent_low) begin
       result = {normal_sign, 15'd0};
     end else begin
