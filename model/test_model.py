import math
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import lra_model as lm  # noqa: E402

NAN = "nan"
INF = None
TWO = Fraction(2)


# scalar reference, written from the format definitions without the model's helpers

def ref_fp4(code):
    sign = -1 if code & 8 else 1
    exponent = (code >> 1) & 3
    mantissa = code & 1
    if exponent == 0:
        return sign * Fraction(mantissa, 2)
    return sign * Fraction(2 + mantissa, 2) * TWO ** (exponent - 1)


def ref_fp8(code):
    if code & 0x7F == 0x7F:
        return NAN
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 3) & 15
    mantissa = code & 7
    if exponent == 0:
        return sign * Fraction(mantissa, 512)
    return sign * Fraction(8 + mantissa) * TWO ** (exponent - 10)


def ref_bf16(bits):
    sign = -1 if bits & 0x8000 else 1
    exponent = (bits >> 7) & 0xFF
    mantissa = bits & 0x7F
    if exponent == 255:
        return NAN if mantissa else (sign, INF)
    if exponent == 0:
        return (sign, Fraction(0))
    return (sign, Fraction(128 + mantissa, 128) * TWO ** (exponent - 127))


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    return exponent - 1 if TWO ** exponent > value else exponent


def round_bits(magnitude, bits):
    scale = TWO ** (floor_log2(magnitude) - bits + 1)
    quotient = magnitude / scale
    whole = math.floor(quotient)
    rest = quotient - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    return whole * scale


def ref_product(a, x):
    if a is NAN or x is NAN:
        return NAN
    sign = a[0] * x[0]
    if a[1] is INF:
        return NAN if x[1] == 0 else (sign, INF)
    magnitude = a[1] * x[1]
    if magnitude >= TWO ** 128:
        return (sign, INF)
    if magnitude < TWO ** -126:
        return (sign, Fraction(0))
    return (sign, magnitude)


def ref_add(total, product):
    if total is NAN or product is NAN:
        return NAN
    if total[1] is INF and product[1] is INF:
        return total if total[0] == product[0] else NAN
    if total[1] is INF:
        return total
    if product[1] is INF:
        return product
    exact = total[0] * total[1] + product[0] * product[1]
    if exact == 0:
        return (1, Fraction(0))
    sign = 1 if exact > 0 else -1
    if abs(exact) < TWO ** -126:
        return (sign, Fraction(0))
    rounded = round_bits(abs(exact), 24)
    return (sign, INF) if rounded >= TWO ** 128 else (sign, rounded)


def ref_encode_bf16(value):
    if value is NAN:
        return 0x7FC0
    sign = 0x8000 if value[0] < 0 else 0
    if value[1] is INF:
        return sign | 0x7F80
    if value[1] == 0:
        return sign
    rounded = round_bits(value[1], 8)
    exponent = floor_log2(rounded)
    if exponent + 127 >= 255:
        return sign | 0x7F80
    mantissa = int(rounded / TWO ** exponent * 128) - 128
    return sign | ((exponent + 127) << 7) | mantissa


def ref_window(value):
    return max(lm.WINDOW_MIN, min(lm.WINDOW_MAX, math.floor(value)))


def ref_output(total, nan, lsb_exp):
    if nan:
        return 0x7FC0
    if total == 0:
        return 0
    sign = 0x8000 if total < 0 else 0
    rounded = round_bits(Fraction(abs(total)), 8)
    position = floor_log2(rounded)
    exponent = position + lsb_exp + 127
    if exponent >= 255:
        return sign | 0x7F7F
    if exponent <= 0:
        return sign
    mantissa = int(rounded / TWO ** position * 128) - 128
    return sign | (exponent << 7) | mantissa


FP4_HALVES = [int(ref_fp4(code) * 2) for code in range(16)]
FP8_UNITS = [0 if ref_fp8(code) is NAN else int(ref_fp8(code) * 512) for code in range(256)]


def ref_set(weights, weight_scales, codes, scales, a, b, lsb_exp, adapter):
    """Results (rows, tokens) and u (16, tokens) of one set, one value at a time."""
    rows, tokens = len(weights), len(codes)
    u = [[0] * tokens for _ in range(lm.RANK)]
    if adapter:
        x = [[NAN if ref_fp8(codes[t][k]) is NAN or scales[t][k // 32] == 255 else
              (-1 if codes[t][k] & 0x80 else 1,
               abs(ref_fp8(codes[t][k])) * TWO ** (int(scales[t][k // 32]) - 127))
              for k in range(lm.INPUTS)] for t in range(tokens)]
        for rank in range(lm.RANK):
            row_a = [ref_bf16(int(value)) for value in a[rank]]
            for t in range(tokens):
                total = (1, Fraction(0))
                for k in range(lm.INPUTS):
                    total = ref_add(total, ref_product(row_a[k], x[t][k]))
                u[rank][t] = ref_encode_bf16(total)

    results = [[0] * tokens for _ in range(rows)]
    for y in range(rows):
        for t in range(tokens):
            acc, nan = 0, False
            for block in range(lm.BLOCKS):
                inputs = range(32 * block, 32 * block + 32)
                ew, ea = int(weight_scales[y][block]), int(scales[t][block])
                nan |= ew == 255 or ea == 255 or any(ref_fp8(codes[t][k]) is NAN for k in inputs)
                halves = sum(FP4_HALVES[weights[y][k]] * FP8_UNITS[codes[t][k]] for k in inputs)
                value = Fraction(halves, 1024) * TWO ** (ew - 127) * TWO ** (ea - 127) / TWO ** lsb_exp
                acc = max(lm.WINDOW_MIN, min(lm.WINDOW_MAX, acc + ref_window(value)))
            v = 0
            if adapter:
                for rank in range(lm.RANK):
                    factor, store = ref_bf16(int(b[y][rank])), ref_bf16(u[rank][t])
                    if factor is NAN or store is NAN or factor[1] is INF or store[1] is INF:
                        nan = True
                        continue
                    value = factor[0] * factor[1] * store[0] * store[1] / TWO ** lsb_exp
                    v = max(lm.WINDOW_MIN, min(lm.WINDOW_MAX, v + ref_window(value)))
            total = max(lm.WINDOW_MIN, min(lm.WINDOW_MAX, acc + v))
            results[y][t] = ref_output(total, nan, lsb_exp)
    return results, u


def ref_job(job):
    outputs, returned = [], []
    for s in range(job.sets):
        results, u = ref_set(job.weights.tolist(), job.weight_scales.tolist(),
                             job.activations[s].tolist(), job.activation_scales[s, :job.tokens].tolist(),
                             job.a.tolist(), job.b.tolist(), job.lsb_exp, job.adapter)
        outputs.append(results)
        returned.append(u)
    return outputs, returned


def check_against_reference(job):
    outputs, u = lm.job_model(job)
    expected_outputs, expected_u = ref_job(job)
    assert outputs.tolist() == expected_outputs
    if job.adapter:
        assert u.tolist() == expected_u


# fill stream parser, from the word layouts of the interface

def parse_fill(beats, sets, groups, single, adapter):
    tokens = 1 if single else lm.TOKENS
    rows = lm.TILES * groups
    weights = np.zeros((sets, rows, lm.INPUTS), dtype=np.uint8)
    weight_scales = np.zeros((sets, rows, lm.BLOCKS), dtype=np.uint8)
    activations = np.zeros((sets, tokens, lm.INPUTS), dtype=np.uint8)
    activation_scales = np.zeros((sets, lm.TOKENS, lm.BLOCKS), dtype=np.uint8)
    a = np.zeros((lm.RANK, lm.INPUTS), dtype=np.uint16)
    b = np.zeros((rows, lm.RANK), dtype=np.uint16)
    streams = {kind: [data for k, data in beats if k == kind] for kind in range(5)}

    def words(data, width):
        return [(data >> (width * index)) & ((1 << width) - 1) for index in range(256 // width)]

    def tile_block(address):
        return divmod(address, 32) if single else divmod(address, 8)[::-1]

    weight_words = [word for data in streams[lm.WEIGHTS] for word in words(data, 128)]
    scale_bytes = [byte for data in streams[lm.WEIGHT_SCALES] for byte in words(data, 8)]
    for index, word in enumerate(weight_words):
        group_number, address = divmod(index, 256)
        s, group = divmod(group_number, groups)
        tile, block = tile_block(address)
        row = 8 * group + tile
        for element in range(32):
            weights[s, row, 32 * block + element] = (word >> (4 * element)) & 15
        weight_scales[s, row, block] = scale_bytes[index]

    per_set = lm.BLOCKS * tokens
    for index, data in enumerate(streams[lm.ACTIVATIONS]):
        s, address = divmod(index, per_set)
        block, token = (address, 0) if single else divmod(address, 8)
        for element, byte in enumerate(words(data, 8)):
            activations[s, token, 32 * block + element] = byte
    for index, data in enumerate(streams[lm.ACTIVATION_SCALES]):
        s, beat = divmod(index, 8)
        for offset, word in enumerate(words(data, 64)):
            for token in range(lm.TOKENS):
                activation_scales[s, token, 4 * beat + offset] = (word >> (8 * token)) & 0xFF

    if adapter:
        values = [words(data, 16) for data in streams[lm.ADAPTER_WORDS]]
        position = 0
        for item in lm.adapter_program(lm.Job(weights[0], weight_scales[0], activations,
                                              activation_scales, a, b, 0, single, adapter)):
            if item[0] == "return":
                continue
            for tile in range(lm.TILES):
                beat = values[position]
                position += 1
                if item[0] == "step":
                    chunk = item[2]
                    a[2 * tile, 8 * chunk:8 * chunk + 8] = beat[:8]
                    a[2 * tile + 1, 8 * chunk:8 * chunk + 8] = beat[8:]
                else:
                    b[8 * item[2] + tile] = beat
        assert position == len(values)
    return weights, weight_scales, activations, activation_scales, a, b


# tests

def test_fp4_fp8_pairs_exhaustive():
    products = np.zeros((16, 256), dtype=np.int64)
    for weight in range(16):
        for activation in range(256):
            x = ref_fp8(activation)
            assert lm.fp8_is_nan(activation) == (x is NAN)
            if x is NAN:
                continue
            exact = ref_fp4(weight) * x * 1024
            assert exact.denominator == 1
            products[weight, activation] = exact
            assert float(ref_fp4(weight)) * float(x) == float(exact) / 1024
    assert np.abs(products).max() == 2_752_512

    # one pair per block in lane 0, through the tile path with block shift 0
    rows = np.zeros((16, 32, lm.INPUTS), dtype=np.uint8)
    codes = np.zeros((16, 32, lm.TOKENS, lm.INPUTS), dtype=np.uint8)
    rows[:, :, 0] = np.arange(16)[:, None]
    codes[:, :, :, 0] = np.arange(256).reshape(32, 8)[None]
    acc, nan = lm.row_sums(rows.reshape(-1, lm.INPUTS), np.full((512, 32), 127),
                           codes.reshape(512, lm.TOKENS, lm.INPUTS),
                           np.full((512, lm.TOKENS, 32), 127), -10)
    acc = acc.reshape(16, 256)
    nan = nan.reshape(16, 256)
    assert (nan == lm.fp8_is_nan(np.arange(256))[None]).all()
    assert (acc[~nan] == products[~nan]).all()


def test_pairs_case_sums():
    weights, weight_scales, activations, activation_scales = gen_cases.pairs_rows()
    acc, nan = lm.row_sums(weights[:32], weight_scales[:32], activations[:32],
                           activation_scales[:32], gen_cases.PAIRS_LSB_EXP)
    for row in range(32):
        for token in range(lm.TOKENS):
            code = 8 * row + token
            assert nan[row, token] == (ref_fp8(code) is NAN)
            if nan[row, token]:
                continue
            shift = 127 + int(activation_scales[row, token, 0]) - 264 - gen_cases.PAIRS_LSB_EXP
            assert acc[row, token] == -36 * FP8_UNITS[code] * 2 ** shift


def test_bf16_rounding():
    rng = np.random.default_rng(1)
    bits = rng.integers(0, 1 << 32, 50_000, dtype=np.uint64).astype(np.uint32)
    edges = [0x3F808000, 0x3F818000, 0x3F80FFFF, 0x7F7FFFFF, 0x7F7F8000, 0x7F7F7FFF,
             0xFF7F8000, 0x00800000, 0x80800000, 0x7F800000, 0xFF800000, 0, 0x80000000,
             0x7FC00000, 0x7F800001, 0xFFFFFFFF]
    bits = np.concatenate([bits, np.array(edges, dtype=np.uint32)])
    exponent = (bits >> 23) & 0xFF
    bits = bits[(exponent != 0) | ((bits & 0x7FFFFFFF) == 0)]
    result = lm.fp32_to_bf16(bits.view(np.float32))

    for word, code in zip(bits.tolist(), result.tolist()):
        sign = -1 if word >> 31 else 1
        field = (word >> 23) & 0xFF
        mantissa = word & 0x7FFFFF
        if field == 255:
            value = NAN if mantissa else (sign, INF)
        elif field == 0:
            value = (sign, Fraction(0))
        else:
            value = (sign, Fraction((1 << 23) + mantissa, 1 << 23) * TWO ** (field - 127))
        assert code == ref_encode_bf16(value), hex(word)


def test_window_to_bf16():
    rng = np.random.default_rng(2)
    sums = [0, 1, -1, 255, 256, 257, 259, -257, 2**24 - 1, 2**24 - 2**16 - 1, 2**47 - 1, -2**47,
            2**27 + 2**19, 2**27 + 3 * 2**19, 2**28 - 1, 2**46 + 2**38]
    sums += [int(value) for value in rng.integers(-2**47, 2**47, 2000)]
    sums += [int(value) >> int(shift) for value, shift in
             zip(rng.integers(-2**47, 2**47, 2000), rng.integers(0, 47, 2000))]
    for lsb_exp in (-256, -174, -150, -127, -40, 0, 80, 81, 100, 127, 255):
        result = lm.window_to_bf16(np.array(sums), lsb_exp, np.zeros(len(sums), dtype=bool))
        for total, code in zip(sums, result.tolist()):
            assert code == ref_output(total, False, lsb_exp), (total, lsb_exp)
        assert not ((result & 0x7FFF) == 0x7F80).any(), lsb_exp
    assert lm.window_to_bf16(np.array([5]), 0, np.array([True]))[0] == 0x7FC0


def test_overflow_gives_largest_finite():
    # at L = 100 a leading one at 2^27 has biased exponent 254
    expected = {
        2**27 + 2**26 + 5: 0x7F40,
        2**28 - 2**19 - 1: 0x7F7F,
        2**28 - 2**19: 0x7F7F,
        2**28 - 1: 0x7F7F,
        2**28: 0x7F7F,
        2**40 + 1: 0x7F7F,
        lm.WINDOW_MAX: 0x7F7F,
        -(2**28 - 2**19 - 1): 0xFF7F,
        -(2**28 - 2**19): 0xFF7F,
        -(2**28): 0xFF7F,
        lm.WINDOW_MIN: 0xFF7F,
        0: 0x0000,
    }
    sums = np.array(list(expected))
    clean = np.zeros(len(sums), dtype=bool)
    assert lm.window_to_bf16(sums, 100, clean).tolist() == list(expected.values())
    assert lm.window_to_bf16(np.array([1, -1, 0]), 255, clean[:3]).tolist() == [0x7F7F, 0xFF7F, 0]
    assert lm.window_to_bf16(sums, 100, ~clean).tolist() == [lm.BF16_NAN] * len(sums)

    # u still rounds to an infinity, which makes the token's v NaN
    fp32 = np.array([0x7F7F8000, 0xFF7FFFFF, 0x7F7F7FFF], dtype=np.uint32).view(np.float32)
    assert lm.fp32_to_bf16(fp32).tolist() == [0x7F80, 0xFF80, 0x7F7F]
    u = np.zeros((lm.RANK, 2), dtype=np.uint16)
    u[3, 1] = 0x7F80
    b = np.full((1, lm.RANK), 0x3F80, dtype=np.uint16)
    v, v_nan = lm.adapter_bu(b, u, 100)
    assert v_nan.tolist() == [[False, True]]
    acc = np.array([[lm.WINDOW_MAX, lm.WINDOW_MAX]])
    assert lm.output_rows(acc, np.zeros((1, 2), dtype=bool), v, v_nan, 100).tolist() == [[0x7F7F, lm.BF16_NAN]]


def test_window_shifts_at_extremes():
    sums = [1, -1, 12345, -12345, 88_080_384, -88_080_384, 2**27 - 1]
    shifts = [-519, -200, -28, -27, -1, 0, 1, 19, 20, 21, 47, 48, 500]
    result = lm.align(np.array(sums)[:, None], np.array(shifts)[None, :])
    for i, total in enumerate(sums):
        for j, shift in enumerate(shifts):
            exact = total << shift if shift >= 0 else total >> -shift
            assert result[i, j] == max(lm.WINDOW_MIN, min(lm.WINDOW_MAX, exact))

    # the register extremes with the scales at their own extremes
    for lsb_exp in (-256, 255):
        for scale in (0, 254):
            shift = lm.block_shift(scale, scale, lsb_exp)
            assert -519 <= shift <= 500
    assert lm.block_shift(0, 0, 255) == -519
    assert lm.block_shift(254, 254, -256) == 500


def test_fp32_rules():
    zero = np.float32(0.0)
    negative_zero = np.float32(-0.0)
    assert not np.signbit(lm.fp32_add(negative_zero, negative_zero))
    tiny = lm.fp32_add(np.float32(2.0**-126), np.float32(-1.5 * 2.0**-126))
    assert tiny == 0 and np.signbit(tiny)
    assert np.isnan(lm.fp32_add(np.float32(np.inf), np.float32(-np.inf)))
    assert lm.fp32_add(np.float32(3.0e38), np.float32(3.0e38)) == np.inf
    assert lm.fp32_add(zero, np.float32(1.0)) == 1.0

    a = np.array([[0x7F80, 0x7F80, 0x0001, 0x7F7F, 0x0380]], dtype=np.uint16)
    codes = np.array([[0x38, 0x00, 0x7E, 0x7E, 0x01]], dtype=np.uint8)
    a = np.pad(a, ((0, 15), (0, lm.INPUTS - 5)))
    codes = np.pad(codes, ((0, 0), (0, lm.INPUTS - 5)))
    products = lm.adapter_products(a, codes, np.full((1, 32), 127))[0, :5, 0]
    assert products[0] == np.inf
    assert np.isnan(products[1])
    assert products[2] == 0
    assert products[3] == np.inf
    assert products[4] == 0


def test_beat_order_counts():
    rng = np.random.default_rng(3)
    shapes = [(1, 1), (2, 1), (2, 2), (3, 5), (2, 6), (1, 64), (2, 128), (2, 130)]
    for sets, groups in shapes:
        for single in (False, True):
            for adapter in (False, True):
                job = gen_cases.random_job(rng, sets, groups, single, adapter)
                beats = lm.job_fill(job)
                kinds = [kind for kind, _ in beats]
                expected = lm.fill_counts(job)
                assert {kind: kinds.count(kind) for kind in expected} == expected
                assert len(beats) == sum(expected.values())

                # never two side beats in a row, and no weight beat before the set's activations
                prologue = 8 + lm.BLOCKS * job.tokens + (1024 if adapter else 0)
                assert lm.WEIGHTS not in kinds[:prologue]
                spacing = 2 if adapter else 4
                weights_seen = 0
                for index in range(prologue, len(kinds)):
                    if kinds[index] == lm.WEIGHTS:
                        weights_seen += 1
                        continue
                    in_tail = weights_seen % 128 == 0 and kinds[index - 1] != lm.WEIGHTS
                    assert in_tail or (kinds[index - 1] == lm.WEIGHTS and weights_seen % spacing == 0)

                for s in range(1, sets):
                    first_weight = [i for i, kind in enumerate(kinds) if kind == lm.WEIGHTS][128 * groups * s]
                    before = kinds[:first_weight]
                    assert before.count(lm.ACTIVATIONS) == lm.BLOCKS * job.tokens * (s + 1)
                    assert before.count(lm.ACTIVATION_SCALES) == 8 * (s + 1)
                    if adapter:
                        assert before.count(lm.ADAPTER_WORDS) == 1024 * (s + 1) + 8 * groups * s


def test_fill_round_trip_and_reference():
    rng = np.random.default_rng(4)
    for single in (False, True):
        job = gen_cases.random_job(rng, 2, 1, single=single)
        job.a[3, 17] = 0x7F80
        job.activations[1, 0, 40] = 0x7F
        job.weight_scales[2, 5] = 255
        job.b[4, 9] = 0xFFC3
        parsed = parse_fill(lm.job_fill(job), job.sets, job.groups, job.single, job.adapter)
        weights, weight_scales, activations, activation_scales, a, b = parsed
        for s in range(job.sets):
            assert (weights[s] == job.weights).all()
            assert (weight_scales[s] == job.weight_scales).all()
        assert (activations == job.activations).all()
        assert (activation_scales == job.activation_scales).all()
        assert (a == job.a).all() and (b == job.b).all()

        rebuilt = lm.Job(weights[0], weight_scales[0], activations, activation_scales, a, b,
                         job.lsb_exp, job.single, job.adapter)
        expected, _ = ref_job(rebuilt)
        results = lm.job_results(job)
        assert [last for last, _ in results] == [0] * (len(results) - 1) + [1]
        for index, (_, data) in enumerate(results):
            s, row = divmod(index, lm.TILES * job.groups)
            assert data == lm.pack(expected[s][row], 16)


def test_corner_jobs_against_reference():
    for job in gen_cases.extremes_case() + gen_cases.adapter_fp_case():
        check_against_reference(job)


# directed overflow rows of the cases

def rounding(total, lsb_exp):
    """Biased exponent of the leading one before rounding, and whether rounding carries out of it."""
    magnitude = abs(int(total))
    top = magnitude.bit_length() - 1
    if top <= 7:
        return top + lsb_exp + 127, False
    kept = magnitude >> (top - 7)
    rest = magnitude & ((1 << (top - 7)) - 1)
    half = 1 << (top - 8)
    up = rest > half or (rest == half and kept & 1)
    return top + lsb_exp + 127, kept + up == 256


def overflows(total, lsb_exp):
    exponent, carry = rounding(total, lsb_exp)
    return total != 0 and exponent + carry >= 255


def reaches(condition, total, saturated, nan, u_infinite, lsb_exp):
    exponent, carry = rounding(total, lsb_exp)
    return {
        "below": total != 0 and exponent < 254 and not nan,
        "253 carry": total != 0 and exponent == 253 and carry and not nan,
        "254": total != 0 and exponent == 254 and not carry and not nan,
        "254 carry": total != 0 and exponent == 254 and carry and not nan,
        "255": total != 0 and exponent == 255 and not carry and not nan,
        "255 carry": total != 0 and exponent == 255 and carry and not nan,
        "above": total != 0 and exponent > 255 and not nan,
        "saturated": saturated and overflows(total, lsb_exp) and not nan,
        "zero": total == 0 and not nan,
        "NaN": nan and not u_infinite and overflows(total, lsb_exp),
        "u overflow": nan and u_infinite,
    }[condition]


def expected_output(total, nan, lsb_exp):
    if nan:
        return lm.BF16_NAN
    if overflows(total, lsb_exp):
        return (0x8000 if total < 0 else 0) | 0x7F7F
    return None


def directed_sites(job, specs, single):
    """(set, row, token, condition, row sum, v) of every directed entry of a job."""
    sites = []
    for set_index in range(job.sets):
        for row, spec in enumerate(specs):
            if spec is None:
                continue
            v, _, entries = spec
            for token, (condition, value) in enumerate(entries):
                if condition is None:
                    continue
                # the second set of a single-token job overflows u in token 0
                if single and set_index == 1 and job.adapter:
                    condition = "u overflow"
                sites.append((set_index, row, token, condition, value, v))
    return sites


def test_directed_rows_reach_their_condition():
    for case, job, specs, single in gen_cases.directed_jobs():
        sites = directed_sites(job, specs, single)
        for set_index in range(job.sets):
            scales = job.activation_scales[set_index, :job.tokens]
            acc, acc_nan = lm.row_sums(job.weights, job.weight_scales, job.activations[set_index][None],
                                       scales[None], job.lsb_exp)
            v = np.zeros_like(acc)
            v_nan = np.zeros_like(acc_nan)
            u = np.zeros((lm.RANK, job.tokens), dtype=np.uint16)
            if job.adapter:
                u = lm.set_u(job, set_index)
                v, v_nan = lm.adapter_bu(job.b, u, job.lsb_exp)
            total = lm.saturate(acc + v)
            outputs = lm.set_outputs(job, set_index, u)
            u_infinite = (lm.bf16_values(u) == np.inf).any(axis=0)
            assert not np.isin(outputs, [0x7F80, 0xFF80]).any(), case

            for site_set, row, token, condition, value, expected_v in sites:
                if site_set != set_index:
                    continue
                where = (case, set_index, row, token, condition)
                clipped = int(lm.saturate(value))
                assert acc[row, token] == clipped, where
                assert acc_nan[row, token] or v[row, token] == expected_v, where
                wide = clipped + int(v[row, token])
                saturated = value != clipped or wide != int(lm.saturate(wide))
                nan = bool(acc_nan[row, token] or v_nan[row, token])
                sum_out = int(total[row, token])
                assert reaches(condition, sum_out, saturated, nan, bool(u_infinite[token]), job.lsb_exp), where
                expected = expected_output(sum_out, nan, job.lsb_exp)
                assert expected is None or outputs[row, token] == expected, where
        check_against_reference(job)


def test_directed_tile_high_rows():
    weights, weight_scales, activations, activation_scales = gen_cases.high_case_rows()
    specs = gen_cases.FAR_ROWS
    first = weights.shape[0] - len(specs)
    lsb_exp = gen_cases.HIGH_LSB_EXP
    acc, nan = lm.row_sums(weights[first:], weight_scales[first:], activations[first:],
                           activation_scales[first:], lsb_exp)
    outputs = lm.window_to_bf16(acc, lsb_exp, nan)
    for row, (_, _, entries) in enumerate(specs):
        for token, (condition, value) in enumerate(entries):
            where = (first + row, token, condition)
            assert acc[row, token] == value, where
            assert reaches(condition, value, False, bool(nan[row, token]), False, lsb_exp), where
            expected = expected_output(value, bool(nan[row, token]), lsb_exp)
            assert expected is None or outputs[row, token] == expected, where


def test_tile_streams():
    rng = np.random.default_rng(5)
    for single in (False, True):
        job = gen_cases.random_job(rng, 2, 3, single=single)
        outputs, u = lm.job_model(job)
        stream = lm.tile_stream(job, 6)
        assert stream.outputs == [lm.pack(outputs[s, 8 * g + 6], 16) for s in range(2) for g in range(3)]
        steps = lm.CHUNKS * job.sets
        rows = job.sets * job.groups
        assert len(stream.adapter_words) == steps * (4 + job.tokens) + rows * (4 + 4 * job.tokens) + job.sets
        assert len(stream.returns) == job.sets * job.tokens
        assert len(stream.weights) == 32 * rows
        assert len(stream.activations) == 32 * job.tokens * rows
        ops = [op for op, _, _ in stream.adapter_words]
        assert ops.count(lm.RETURN) == job.sets
        assert stream.returns[0] == int(u[0, 12, 0]) | int(u[0, 13, 0]) << 16


def test_generation_is_repeatable():
    first = gen_cases.unit_cases()["small"]()
    second = gen_cases.unit_cases()["small"]()
    for one, other in zip(first, second):
        assert lm.job_fill(one) == lm.job_fill(other)
        assert lm.job_results(one) == lm.job_results(other)


if __name__ == "__main__":
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
