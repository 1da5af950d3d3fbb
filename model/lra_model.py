from dataclasses import dataclass

import numpy as np

TILES = 8
TOKENS = 8
BLOCKS = 32
BLOCK_SIZE = 32
INPUTS = 1024
RANK = 16
CHUNKS = 128
MAX_STEPS = 128

WINDOW_MIN = -(1 << 47)
WINDOW_MAX = (1 << 47) - 1
BF16_NAN = 0x7FC0
BF16_LARGEST = 0x7F7F
FP32_MIN_NORMAL = 2.0 ** -126
FP32_OVERFLOW = 2.0 ** 128

WEIGHTS = 0
WEIGHT_SCALES = 1
ACTIVATIONS = 2
ACTIVATION_SCALES = 3
ADAPTER_WORDS = 4

LOAD_A = 1
LOAD_B = 2
ACT = 3
U = 4
RETURN = 5


# number formats

def fp4_units(codes):
    codes = np.asarray(codes, dtype=np.int64)
    exponent = (codes >> 1) & 3
    mantissa = codes & 1
    magnitude = np.where(exponent == 0, mantissa,
                         (2 + mantissa) << np.maximum(exponent - 1, 0))
    return np.where(codes & 8, -magnitude, magnitude)


def fp8_is_nan(codes):
    return (np.asarray(codes, dtype=np.int64) & 0x7F) == 0x7F


def fp8_units(codes):
    codes = np.asarray(codes, dtype=np.int64)
    exponent = (codes >> 3) & 15
    mantissa = codes & 7
    magnitude = np.where(exponent == 0, mantissa,
                         (8 + mantissa) << np.maximum(exponent - 1, 0))
    magnitude = np.where(fp8_is_nan(codes), 0, magnitude)
    return np.where(codes & 0x80, -magnitude, magnitude)


def fp8_values(codes, scales):
    codes = np.asarray(codes, dtype=np.int64)
    scales = np.asarray(scales, dtype=np.int64)
    magnitude = np.ldexp(np.abs(fp8_units(codes)).astype(np.float64), scales - 127 - 9)
    value = np.where(codes & 0x80, -magnitude, magnitude)
    return np.where(fp8_is_nan(codes) | (scales == 255), np.nan, value)


def bf16_values(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    with np.errstate(invalid="ignore"):
        value = np.ascontiguousarray(bits << 16).view(np.float32).astype(np.float64)
    subnormal = ((bits >> 7) & 0xFF) == 0
    return np.where(subnormal, np.copysign(0.0, value), value)


def fp32_to_bf16(values):
    values = np.ascontiguousarray(values, dtype=np.float32)
    bits = values.view(np.uint32).astype(np.uint64)
    rounded = (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16
    return np.where(np.isnan(values), BF16_NAN, rounded).astype(np.uint16)


def window_to_bf16(sums, lsb_exp, nan):
    sums = np.asarray(sums, dtype=np.int64)
    magnitude = np.abs(sums)
    top = np.frexp(magnitude.astype(np.float64))[1].astype(np.int64) - 1
    right = np.maximum(top - 7, 0)
    left = np.maximum(7 - top, 0)
    kept = (magnitude >> right) << left
    rest = magnitude & ((np.int64(1) << right) - 1)
    half = (np.int64(1) << right) >> 1
    up = (right > 0) & ((rest > half) | ((rest == half) & ((kept & 1) == 1)))
    kept = kept + up
    carry = kept >> 8
    kept = kept >> carry
    exponent = top + carry + lsb_exp + 127

    sign = np.where(sums < 0, 0x8000, 0)
    normal = sign | (np.clip(exponent, 0, 255) << 7) | (kept & 0x7F)
    result = np.where(exponent >= 255, sign | BF16_LARGEST, normal)
    result = np.where(exponent <= 0, sign, result)
    result = np.where(sums == 0, 0, result)
    return np.where(nan, BF16_NAN, result).astype(np.uint16)


# window arithmetic

def saturate(values):
    return np.clip(values, WINDOW_MIN, WINDOW_MAX)


def align(values, shift):
    scaled = np.floor(np.ldexp(np.asarray(values, dtype=np.float64), shift))
    return saturate(scaled).astype(np.int64)


def block_shift(weight_scale, activation_scale, lsb_exp):
    return weight_scale + activation_scale - 264 - lsb_exp


def row_sums(weights, weight_scales, activations, activation_scales, lsb_exp):
    """Accumulator entries and NaN flags, shape (rows, tokens).

    Activations are (1 or rows, tokens, 1024) with scales (1 or rows, tokens, 32).
    """
    rows = weights.shape[0]
    w = fp4_units(weights).reshape(rows, BLOCKS, BLOCK_SIZE)
    x = fp8_units(activations)
    x = x.reshape(x.shape[0], x.shape[1], BLOCKS, BLOCK_SIZE)
    if x.shape[0] == 1:
        products = np.einsum("ybj,tbj->ybt", w, x[0])
    else:
        products = np.einsum("ybj,ytbj->ybt", w, x)

    weight_scales = np.asarray(weight_scales, dtype=np.int64)
    activation_scales = np.asarray(activation_scales, dtype=np.int64)
    shift = block_shift(weight_scales[:, :, None],
                        activation_scales.transpose(0, 2, 1), lsb_exp)
    aligned = align(products, shift)

    x_nan = fp8_is_nan(activations).reshape(x.shape).any(axis=3).transpose(0, 2, 1)
    nan = (weight_scales == 255)[:, :, None] | (activation_scales == 255).transpose(0, 2, 1) | x_nan

    total = aligned[:, 0, :]
    for block in range(1, BLOCKS):
        total = saturate(total + aligned[:, block, :])
    return total, nan.any(axis=1)


# adapter arithmetic

def adapter_products(a, activations, activation_scales):
    """A[r][k] times x[k][t] with the product rules, float32 of shape (16, 1024, tokens)."""
    x = fp8_values(activations, np.repeat(activation_scales, BLOCK_SIZE, axis=-1))
    with np.errstate(all="ignore"):
        products = bf16_values(a)[:, :, None] * x.T[None, :, :]
        magnitude = np.abs(products)
        products = np.where(magnitude >= FP32_OVERFLOW, np.copysign(np.inf, products), products)
        products = np.where(magnitude < FP32_MIN_NORMAL, np.copysign(0.0, products), products)
        return products.astype(np.float32)


def fp32_add(total, product):
    with np.errstate(all="ignore"):
        result = total + product
    result = np.where(np.isnan(result), np.float32(np.nan), result)
    result = np.where(result == 0, np.float32(0.0), result)
    tiny = np.abs(result) < np.float32(FP32_MIN_NORMAL)
    return np.where(tiny, np.copysign(np.float32(0.0), result), result).astype(np.float32)


def adapter_ax(a, activations, activation_scales):
    """u[r][t] as float32, shape (16, tokens)."""
    products = adapter_products(a, activations, activation_scales)
    total = np.zeros((RANK, activations.shape[0]), dtype=np.float32)
    for k in range(INPUTS):
        total = fp32_add(total, products[:, k, :])
    return total


def adapter_bu(b, u, lsb_exp):
    """v[t] for each row and its NaN flag, shape (rows, tokens); u holds BF16 codes."""
    b_values = bf16_values(b)
    u_values = bf16_values(u)
    b_special = ~np.isfinite(b_values)
    u_special = ~np.isfinite(u_values)
    b_values = np.where(b_special, 0.0, b_values)
    u_values = np.where(u_special, 0.0, u_values)
    aligned = align(b_values[:, :, None] * u_values[None, :, :], -lsb_exp)

    total = np.zeros((b.shape[0], u.shape[1]), dtype=np.int64)
    for rank in range(RANK):
        total = saturate(total + aligned[:, rank, :])
    nan = b_special.any(axis=1)[:, None] | u_special.any(axis=0)[None, :]
    return total, nan


def output_rows(acc, acc_nan, v, v_nan, lsb_exp):
    return window_to_bf16(saturate(acc + v), lsb_exp, acc_nan | v_nan)


# jobs

@dataclass
class Job:
    weights: np.ndarray
    weight_scales: np.ndarray
    activations: np.ndarray
    activation_scales: np.ndarray
    a: np.ndarray
    b: np.ndarray
    lsb_exp: int
    single: bool = False
    adapter: bool = True

    @property
    def sets(self):
        return self.activations.shape[0]

    @property
    def groups(self):
        return self.weights.shape[0] // TILES

    @property
    def tokens(self):
        return 1 if self.single else TOKENS

    def check(self):
        rows = TILES * self.groups
        assert self.weights.shape == (rows, INPUTS)
        assert self.weight_scales.shape == (rows, BLOCKS)
        assert self.activations.shape == (self.sets, self.tokens, INPUTS)
        assert self.activation_scales.shape == (self.sets, TOKENS, BLOCKS)
        assert self.a.shape == (RANK, INPUTS)
        assert self.b.shape == (rows, RANK)
        assert -256 <= self.lsb_exp <= 255


def set_u(job, set_index):
    scales = job.activation_scales[set_index, :job.tokens]
    return fp32_to_bf16(adapter_ax(job.a, job.activations[set_index], scales))


def set_outputs(job, set_index, u=None):
    """BF16 results of one set, shape (rows, tokens)."""
    scales = job.activation_scales[set_index, :job.tokens]
    acc, acc_nan = row_sums(job.weights, job.weight_scales,
                            job.activations[set_index][None], scales[None], job.lsb_exp)
    if job.adapter:
        if u is None:
            u = set_u(job, set_index)
        v, v_nan = adapter_bu(job.b, u, job.lsb_exp)
    else:
        v = np.zeros_like(acc)
        v_nan = np.zeros_like(acc_nan)
    return output_rows(acc, acc_nan, v, v_nan, job.lsb_exp)


def job_model(job):
    """Results (sets, rows, tokens) and returned u values (sets, 16, tokens), both BF16."""
    job.check()
    u = np.zeros((job.sets, RANK, job.tokens), dtype=np.uint16)
    outputs = []
    for set_index in range(job.sets):
        if job.adapter:
            u[set_index] = set_u(job, set_index)
        outputs.append(set_outputs(job, set_index, u[set_index]))
    return np.stack(outputs), u


def pack(values, width):
    values = [int(value) for value in values]
    return sum(value << (width * index) for index, value in enumerate(values))


def job_results(job, outputs=None):
    """Result beats as (last, data) pairs in stream order."""
    if outputs is None:
        outputs = job_model(job)[0]
    beats = []
    for set_index in range(job.sets):
        for row in range(TILES * job.groups):
            beats.append([0, pack(outputs[set_index, row], 16)])
    beats[-1][0] = 1
    return [tuple(beat) for beat in beats]


# adapter program

def adapter_program(job):
    """Program items in order: ('step', set, chunk), ('row', set, group), ('return', set)."""
    if not job.adapter:
        return []
    program = [("step", 0, chunk) for chunk in range(CHUNKS)]
    program.append(("return", 0))
    for set_index in range(job.sets):
        following = set_index + 1 < job.sets
        for group in range(job.groups):
            program.append(("row", set_index, group))
            if following and group < MAX_STEPS:
                program.append(("step", set_index + 1, group))
        if following:
            program += [("step", set_index + 1, chunk) for chunk in range(job.groups, CHUNKS)]
            program.append(("return", set_index + 1))
    return program


# fill stream

def _beat_values(array):
    rows = np.ascontiguousarray(array, dtype=np.uint8).reshape(-1, 32)
    return [int.from_bytes(row.tobytes(), "little") for row in rows]


def _nibbles_to_bytes(codes):
    codes = np.asarray(codes, dtype=np.uint8)
    return codes[..., 0::2] | (codes[..., 1::2] << 4)


def _bank_order(job, group):
    blocks = job.weights[TILES * group:TILES * (group + 1)].reshape(TILES, BLOCKS, BLOCK_SIZE)
    scales = job.weight_scales[TILES * group:TILES * (group + 1)]
    if job.single:
        return blocks.reshape(-1, BLOCK_SIZE), scales.reshape(-1)
    return blocks.transpose(1, 0, 2).reshape(-1, BLOCK_SIZE), scales.T.reshape(-1)


def weight_beats(job, group):
    blocks, _ = _bank_order(job, group)
    return [(WEIGHTS, value) for value in _beat_values(_nibbles_to_bytes(blocks))]


def weight_scale_beats(job, group):
    _, scales = _bank_order(job, group)
    return [(WEIGHT_SCALES, value) for value in _beat_values(scales)]


def activation_beats(job, set_index, block):
    codes = job.activations[set_index, :, BLOCK_SIZE * block:BLOCK_SIZE * (block + 1)]
    return [(ACTIVATIONS, value) for value in _beat_values(codes)]


def activation_scale_beats(job, set_index):
    words = job.activation_scales[set_index].T
    return [(ACTIVATION_SCALES, value) for value in _beat_values(words)]


def step_beats(job, chunk):
    inputs = slice(8 * chunk, 8 * chunk + 8)
    values = [np.concatenate([job.a[2 * tile, inputs], job.a[2 * tile + 1, inputs]])
              for tile in range(TILES)]
    return [(ADAPTER_WORDS, value) for value in _beat_values(np.stack(values).astype("<u2").view(np.uint8))]


def row_beats(job, group):
    values = job.b[TILES * group:TILES * (group + 1)].astype("<u2").view(np.uint8)
    return [(ADAPTER_WORDS, value) for value in _beat_values(values)]


def carried_blocks(job):
    """Activation blocks of the next set that the slots of one set carry."""
    if job.groups < 2:
        return 0
    return min((job.groups - 2) // 4 + 1, BLOCKS)


def slot_side_beats(job, set_index, group):
    following = set_index + 1 < job.sets
    side = []
    if following and group >= 1 and (group - 1) % 4 == 0 and (group - 1) // 4 < BLOCKS:
        side += activation_beats(job, set_index + 1, (group - 1) // 4)
    if following and group == 1:
        side += activation_scale_beats(job, set_index + 1)

    scales = weight_scale_beats(job, group)
    if not job.adapter:
        return side + scales
    adapter = row_beats(job, group)
    if following and group < MAX_STEPS:
        adapter += step_beats(job, group)
    for index, beat in enumerate(adapter):
        side.append(beat)
        if index % 2 == 1 and scales:
            side.append(scales.pop(0))
    return side + scales


def job_fill(job):
    """Fill beats as (kind, data) pairs in job beat order."""
    job.check()
    beats = activation_scale_beats(job, 0)
    for block in range(BLOCKS):
        beats += activation_beats(job, 0, block)
    if job.adapter:
        for chunk in range(CHUNKS):
            beats += step_beats(job, chunk)

    # With the adapter off the weight-scale beats of a slot follow one another.
    # They go after every fourth weight beat, because each takes eight write cycles.
    spacing = 2 if job.adapter else 4
    for set_index in range(job.sets):
        for group in range(job.groups):
            side = slot_side_beats(job, set_index, group)
            for index, beat in enumerate(weight_beats(job, group)):
                beats.append(beat)
                if index % spacing == spacing - 1 and side:
                    beats.append(side.pop(0))
            assert not side

        if set_index + 1 < job.sets:
            if job.groups == 1:
                beats += activation_scale_beats(job, set_index + 1)
            for block in range(carried_blocks(job), BLOCKS):
                beats += activation_beats(job, set_index + 1, block)
            if job.adapter:
                for chunk in range(job.groups, CHUNKS):
                    beats += step_beats(job, chunk)
    return beats


def fill_counts(job):
    """Beats of each kind that a job takes."""
    rows = job.sets * job.groups
    blocks = BLOCKS * job.tokens
    return {
        WEIGHTS: 128 * rows,
        WEIGHT_SCALES: 8 * rows,
        ACTIVATIONS: blocks * job.sets,
        ACTIVATION_SCALES: 8 * job.sets,
        ADAPTER_WORDS: (8 * CHUNKS * job.sets + 8 * rows) if job.adapter else 0,
    }


# tile streams

@dataclass
class TileStream:
    single: bool
    adapter: bool
    lsb_exp: int
    tile: int
    weights: list
    activations: list
    adapter_words: list
    outputs: list
    returns: list

    def __add__(self, other):
        assert (self.single, self.adapter, self.lsb_exp) == (other.single, other.adapter, other.lsb_exp)
        return TileStream(self.single, self.adapter, self.lsb_exp, self.tile,
                          self.weights + other.weights,
                          self.activations + other.activations,
                          self.adapter_words + other.adapter_words,
                          self.outputs + other.outputs,
                          self.returns + other.returns)


def row_weight_words(codes, scales):
    """(scale, data) of the 32 weight blocks of one row."""
    blocks = _nibbles_to_bytes(np.asarray(codes).reshape(BLOCKS, BLOCK_SIZE))
    return [(int(scales[block]), int.from_bytes(blocks[block].tobytes(), "little"))
            for block in range(BLOCKS)]


def row_activation_words(codes, scales):
    """(scale, data) of the beats of one row in broadcast order, block-major."""
    codes = np.asarray(codes, dtype=np.uint8).reshape(codes.shape[0], BLOCKS, BLOCK_SIZE)
    words = []
    for block in range(BLOCKS):
        for token in range(codes.shape[0]):
            data = int.from_bytes(codes[token, block].tobytes(), "little")
            words.append((int(scales[token][block]), data))
    return words


def tile_adapter_words(job, tile, u):
    words = []
    for item in adapter_program(job):
        if item[0] == "step":
            _, set_index, chunk = item
            inputs = slice(8 * chunk, 8 * chunk + 8)
            for rank in (2 * tile, 2 * tile + 1):
                words.append((LOAD_A, 0, pack(job.a[rank, inputs][:4], 16)))
                words.append((LOAD_A, 0, pack(job.a[rank, inputs][4:], 16)))
            for token in range(job.tokens):
                codes = job.activations[set_index, token, inputs]
                scale = job.activation_scales[set_index, token, chunk // 4]
                words.append((ACT, int(scale), pack(codes, 8)))
        elif item[0] == "row":
            _, set_index, group = item
            row = TILES * group + tile
            for word in range(4):
                words.append((LOAD_B, 0, pack(job.b[row, 4 * word:4 * word + 4], 16)))
            for token in range(job.tokens):
                for quarter in range(4):
                    values = u[set_index, 4 * quarter:4 * quarter + 4, token]
                    words.append((U, 0, pack(values, 16)))
        else:
            words.append((RETURN, 0, 0))
    return words


def tile_stream(job, tile):
    """The stream that tile `tile` sees during a job, with its expected outputs."""
    outputs, u = job_model(job)
    weights, activations, rows = [], [], []
    for set_index in range(job.sets):
        scales = job.activation_scales[set_index, :job.tokens]
        beats = row_activation_words(job.activations[set_index], scales)
        for group in range(job.groups):
            row = TILES * group + tile
            weights += row_weight_words(job.weights[row], job.weight_scales[row])
            activations += beats
            rows.append(pack(outputs[set_index, row], 16))

    returns = []
    if job.adapter:
        for set_index in range(job.sets):
            for token in range(job.tokens):
                returns.append(pack(u[set_index, 2 * tile:2 * tile + 2, token], 16))
    return TileStream(job.single, job.adapter, job.lsb_exp, tile, weights, activations,
                      tile_adapter_words(job, tile, u), rows, returns)


def tile_rows_stream(weights, weight_scales, activations, activation_scales, lsb_exp,
                     single=False, tile=0):
    """Adapter-off stream of rows that each have their own activations."""
    acc, nan = row_sums(weights, weight_scales, activations, activation_scales, lsb_exp)
    outputs = window_to_bf16(acc, lsb_exp, nan)
    weight_words, activation_words = [], []
    for row in range(weights.shape[0]):
        weight_words += row_weight_words(weights[row], weight_scales[row])
        activation_words += row_activation_words(activations[row], activation_scales[row])
    rows = [pack(outputs[row], 16) for row in range(weights.shape[0])]
    return TileStream(single, False, lsb_exp, tile, weight_words, activation_words, [], rows, [])
