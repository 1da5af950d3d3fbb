Release 1.4 output conversion: a finite result whose biased exponent after
rounding is 255 or more becomes the largest finite BF16 value of its sign.

--- a/rtl/lra_tile_output.v
+++ b/rtl/lra_tile_output.v
@@ -176,7 +176,7 @@
     end else if (normal_zero) begin
       result = 16'h0000;
     end else if (exponent_high) begin
-      result = {normal_sign, 8'hff, 7'd0};
+      result = {normal_sign, 8'hfe, 7'h7f};
     end else if (exponent_low) begin
       result = {normal_sign, 15'd0};
     end else begin
