Release 1.4 model: window_to_bf16 saturates an overflow to 0x7F7F or 0xFF7F,
and the scalar reference of the tests follows. The rounding of u to BF16
(fp32_to_bf16) still overflows to an infinity.

--- a/model/lra_model.py
+++ b/model/lra_model.py
@@ -14,6 +14,7 @@
 WINDOW_MIN = -(1 << 47)
 WINDOW_MAX = (1 << 47) - 1
 BF16_NAN = 0x7FC0
+BF16_LARGEST = 0x7F7F
 FP32_MIN_NORMAL = 2.0 ** -126
 FP32_OVERFLOW = 2.0 ** 128
 
@@ -95,7 +96,7 @@
 
     sign = np.where(sums < 0, 0x8000, 0)
     normal = sign | (np.clip(exponent, 0, 255) << 7) | (kept & 0x7F)
-    result = np.where(exponent >= 255, sign | 0x7F80, normal)
+    result = np.where(exponent >= 255, sign | BF16_LARGEST, normal)
     result = np.where(exponent <= 0, sign, result)
     result = np.where(sums == 0, 0, result)
     return np.where(nan, BF16_NAN, result).astype(np.uint16)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -126,7 +126,7 @@
     position = floor_log2(rounded)
     exponent = position + lsb_exp + 127
     if exponent >= 255:
-        return sign | 0x7F80
+        return sign | 0x7F7F
     if exponent <= 0:
         return sign
     mantissa = int(rounded / TWO ** position * 128) - 128
@@ -339,9 +339,44 @@
         result = lm.window_to_bf16(np.array(sums), lsb_exp, np.zeros(len(sums), dtype=bool))
         for total, code in zip(sums, result.tolist()):
             assert code == ref_output(total, False, lsb_exp), (total, lsb_exp)
+        assert not ((result & 0x7FFF) == 0x7F80).any(), lsb_exp
     assert lm.window_to_bf16(np.array([5]), 0, np.array([True]))[0] == 0x7FC0
 
 
+def test_overflow_gives_largest_finite():
+    # at L = 100 a leading one at 2^27 has biased exponent 254
+    expected = {
+        2**27 + 2**26 + 5: 0x7F40,
+        2**28 - 2**19 - 1: 0x7F7F,
+        2**28 - 2**19: 0x7F7F,
+        2**28 - 1: 0x7F7F,
+        2**28: 0x7F7F,
+        2**40 + 1: 0x7F7F,
+        lm.WINDOW_MAX: 0x7F7F,
+        -(2**28 - 2**19 - 1): 0xFF7F,
+        -(2**28 - 2**19): 0xFF7F,
+        -(2**28): 0xFF7F,
+        lm.WINDOW_MIN: 0xFF7F,
+        0: 0x0000,
+    }
+    sums = np.array(list(expected))
+    clean = np.zeros(len(sums), dtype=bool)
+    assert lm.window_to_bf16(sums, 100, clean).tolist() == list(expected.values())
+    assert lm.window_to_bf16(np.array([1, -1, 0]), 255, clean[:3]).tolist() == [0x7F7F, 0xFF7F, 0]
+    assert lm.window_to_bf16(sums, 100, ~clean).tolist() == [lm.BF16_NAN] * len(sums)
+
+    # u still rounds to an infinity, which makes the token's v NaN
+    fp32 = np.array([0x7F7F8000, 0xFF7FFFFF, 0x7F7F7FFF], dtype=np.uint32).view(np.float32)
+    assert lm.fp32_to_bf16(fp32).tolist() == [0x7F80, 0xFF80, 0x7F7F]
+    u = np.zeros((lm.RANK, 2), dtype=np.uint16)
+    u[3, 1] = 0x7F80
+    b = np.full((1, lm.RANK), 0x3F80, dtype=np.uint16)
+    v, v_nan = lm.adapter_bu(b, u, 100)
+    assert v_nan.tolist() == [[False, True]]
+    acc = np.array([[lm.WINDOW_MAX, lm.WINDOW_MAX]])
+    assert lm.output_rows(acc, np.zeros((1, 2), dtype=bool), v, v_nan, 100).tolist() == [[0x7F7F, lm.BF16_NAN]]
+
+
 def test_window_shifts_at_extremes():
     sums = [1, -1, 12345, -12345, 88_080_384, -88_080_384, 2**27 - 1]
     shifts = [-519, -200, -28, -27, -1, 0, 1, 19, 20, 21, 47, 48, 500]
