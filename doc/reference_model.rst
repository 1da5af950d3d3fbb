Reference model
===============

The reference model in ``model/lra_model.py`` computes, bit for bit, the
results that ``lra_unit`` returns for a job and the stream that each
``lra_tile`` sees. It follows the specification (sections Operation, Number
formats, Arithmetic and Adapter program) and the interface document (the
bank word layouts, Job beat order, Result stream and Adapter operations).
It is written in Python 3 with numpy, holds no state between calls, and is
the source of every expected value in ``tests/cases``.

Arithmetic
----------

Weights and activations are decoded to integers (FP4 in units of 2^−1, FP8
in units of 2^−9), so every product and block sum is an exact integer in
units of 2^−10. A block sum is aligned by an exact power-of-two scaling in
binary64, rounded toward minus infinity and clamped to the 48-bit window.
Entries are added in block order with saturation after every add.

In the adapter lane each product A[*r*][*k*] × *x*\ [*k*][*t*] is formed
exactly in binary64, then overflow to infinity and underflow to a signed
zero are applied before it is converted to binary32, which is exact. The
sixteen accumulators are added in *k* order as binary32 arrays with round to
nearest even, and every sum below 2^−126 is flushed after the add. A sum that
is exactly zero is +0, so a u of −0 can only come from a flush at the last
input (*k* = 1,023). B·u products are exact in binary64 before they are
aligned. The output conversion rounds the 48-bit sum with integer
operations.

Entry points
------------

A job is described by a ``Job`` object. S and R are taken from the array
shapes, and T is 8 in batch mode and 1 in single-token mode.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Contents
   * - ``weights``
     - FP4 codes, 8R × 1,024, row 8\ *g* + *i* for tile *i* of group *g*
   * - ``weight_scales``
     - E8M0 codes, 8R × 32
   * - ``activations``
     - FP8 codes, S × T × 1,024
   * - ``activation_scales``
     - E8M0 codes, S × 8 × 32 (bytes 1 to 7 are unused in single-token mode)
   * - ``a``, ``b``
     - BF16 codes, 16 × 1,024 and 8R × 16
   * - ``lsb_exp``, ``single``, ``adapter``
     - the job registers LSB_EXP, single_token and adapter

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Function
     - Result
   * - ``job_model(job)``
     - BF16 results (S × 8R × T) and the u values returned at each set
       boundary (S × 16 × T)
   * - ``job_results(job)``
     - result beats as (``res_last``, ``res_data``) in stream order
   * - ``job_fill(job)``
     - fill beats as (``fill_kind``, ``fill_data``) in job beat order
   * - ``fill_counts(job)``
     - the number of beats of each kind
   * - ``adapter_program(job)``
     - the program as steps, rows and returns, in order
   * - ``tile_stream(job, i)``
     - what tile *i* sees: its weight blocks and activation beats for each
       row, its adapter words in program order, and the expected ``out_data``
       rows and ``ax_data`` beats
   * - ``tile_rows_stream(...)``
     - the same for rows with the adapter off that each carry activations of
       their own, which no job can produce because W is shared by the sets
   * - ``row_sums``, ``adapter_ax``, ``adapter_bu``, ``window_to_bf16``,
       ``fp32_to_bf16``
     - the arithmetic steps on arrays

Regenerating the cases
----------------------

``python3 model/gen_cases.py`` writes every case, and
``python3 model/gen_cases.py small tile_fp`` writes only the cases named.
All data comes from fixed seeds, so a second run writes identical files.
A full run takes about two seconds. The file formats are given in the
verification document (section Test vectors).

The self-checks run with ``python3 model/test_model.py`` or
``python3 -m pytest model`` and take about half a minute. They compare the
model with a scalar implementation that uses exact fractions and is written
from the format definitions alone. The checks cover all 16 × 256 FP4 × FP8
code pairs, binary32 to BF16 rounding on 50,000 random values and the
rounding edges, window shifts from −519 to 500, the output conversion at
every LSB_EXP boundary, the beat counts of each kind and the beat order for
both modes with and without the adapter, a job whose fill stream is parsed
back into banks and recomputed, and every job of the cases extremes and
adapter_fp.

Unit cases
----------

Random data is moderate: FP4 codes uniform, scales 125 to 129, FP8 codes
uniform without the NaN codes, and A and B with magnitudes of 2^−5 to 2^−1
and 2^−3 to 2^1. Every random job uses LSB_EXP = −20, where all results are
normal BF16 values.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Case
     - Jobs
     - Contents
   * - workload
     - batch, adapter on, S = 3, R = 129
     - random data, with a hint of 256 cycles per row group
   * - small
     - batch: adapter on with S = 1, R = 1 and with S = 2, R = 6; adapter
       off with S = 1, R = 64
     - random data
   * - single
     - three single-token jobs: adapter on with S = 2, R = 3 twice, adapter
       off with S = 1, R = 1
     - random data, with random values in the unused scale bytes, then the
       directed overflow rows (section Overflow rows)
   * - extremes
     - ten batch jobs, S = 1, R = 1 or 2, the adapter off but in job 8
     - table below
   * - adapter_fp
     - four batch jobs with the adapter on, S = 2, R = 2, LSB_EXP = −40
       in the first three and 255 in the last
     - see Adapter corner cases
   * - pressure
     - batch, adapter on, S = 2, R = 5
     - random data
   * - reset
     - batch, adapter on, S = 1, R = 4
     - random data
   * - long
     - batch, adapter on, S = 2, R = 130
     - random data, with a hint of 256 cycles per row group

.. list-table:: Jobs of the case extremes
   :header-rows: 1
   :widths: 8 12 80

   * - Job
     - LSB_EXP
     - Contents
   * - 0
     - −10
     - Weights ±6 and activations ±448 in every lane, with the signs in
       eight patterns per row and per token (all equal, alternating by lane
       or by block, split halves, one lane of the other sign).
   * - 1
     - −20
     - NaN weight scales at the first and the last block of a row, and in
       one row of the second row group only, so that the flag must clear
       at the next row. A NaN activation of each code (0x7F, 0xFF), and
       NaN activation scales at the first and the last block.
   * - 2
     - 0
     - Blocks that saturate the window both ways, saturation followed by
       blocks of the other sign, and random scales that push partial sums
       across the limits.
   * - 3
     - 100
     - Row 0 holds an exact sum for each token: ±(2^28 − 1) (rounds up
       into overflow and saturates), 2^28 − 2^20 − 1 and −(2^28 − 2^20) (the
       largest finite value of each sign without overflow), the ties
       2^27 + 2^19 and 2^27 + 3 × 2^19, 1 and 2^30.
   * - 4
     - −150
     - Row 0 holds an exact sum for each token around the flush limit:
       ±(2^24 − 1) (rounds up to the smallest normal), ±(2^24 − 2^16 − 1)
       (flushes to a signed zero), 2^24, the tie 2^25 + 2^17, and ±1.
   * - 5
     - −256
     - Random scales over the full range, with shifts of 500 and −8, so
       that every result is a signed zero.
   * - 6
     - 255
     - The same with shifts of −11 and −519: results are the largest finite
       value of either sign or +0, and a negative sum shifted out entirely
       (−1) gives 0xFF7F.
   * - 7
     - 255
     - Activation scales of 118 to 136 and weight scales that put *ew* + *ea*
       in 236 to 262 (shifts of −257 to −283) for rows 0 to 11 and in 250
       to 290 for rows 12 to 15, which cross −256. Weights are positive or
       zero and so are the activations of tokens 0 to 3, whose results are
       all +0. Tokens 4 to 7 give 0xFF7F.
   * - 8
     - 100
     - The directed overflow rows in batch mode, adapter on (section
       Overflow rows).
   * - 9
     - 255
     - Rows far above the overflow limit: every block shifts by −11, and
       two lanes of each token carry sums from ±1 to ±43,008 units, with a
       NaN row and six random rows.

Adapter corner cases
~~~~~~~~~~~~~~~~~~~~

In the first job of adapter_fp, ranks 4 and 5 (tile 2) each carry one
corner case for every token of every set, and the other ranks have
moderate values. Each case is a group of inputs whose A values and
activations give one outcome:

* products that overflow to ±infinity, infinity minus infinity, sums that
  overflow, an infinity followed by a finite product;
* a NaN activation and a NaN activation scale;
* an FP32 value that rounds to BF16 infinity, and the largest finite value;
* a product below 2^−126 that is dropped, a sum that cancels below 2^−126
  and is flushed, a flush to −0 at the last input;
* binary32 and BF16 ties on both sides of even, a large sum that loses a
  small term before it cancels, exact cancellation to +0;
* subnormal A values, which read as zero, and activation scales of 0 and
  254.

Tokens 0 to 3 of set 0 and 4 to 7 of set 1 reach infinity or NaN, so their
results are NaN. Each row of B resolves one of the two ranks at one
magnitude of u (2^−126 to 2^127) and sets the other to zero, so that a
wrong u value changes a result. Rows 4 and 12 saturate B·u in both
directions through rank 11, and rows 5, 6, 7, 10 and 13 hold a NaN, a
subnormal, +infinity, −0 and −infinity in B. The second job places
infinite and NaN values in A, so every result is NaN and the values show
only in the tile case tile_fp.

The third job checks the normalization after cancellation. Every rank
sums three terms in blocks 20, 21 and 22: *p*\ :sub:`1` = 1,
*p*\ :sub:`2` and *p*\ :sub:`3` = −1. The activation of block 21 is 1.0
at a block scale of 126 − 8\ *s* − *t*, so it is 2^−\ *j* with *j* = 1 +
8\ *s* + *t*. Even ranks take *p*\ :sub:`2` = 2^−\ *j* and odd ranks
−2^−(8 + *j*), so the last add leaves u = ±2^−\ *k* with its leading
one *k* places below the larger operand, for *k* = 1 to 24 in each tile.
Only 1 − 2^−24, from an odd rank, reaches *k* = 24, where the operands'
exponents differ by one. The weights are zero, and row *y* has a single B
value of 2^−10 in rank *y*, so each result is B × u exactly.

The fourth job has LSB_EXP = 255 and positive A values. Its scales put
*ew* + *ea* in 236 to 262 for every row, and its weights and the
activations of tokens 0 to 3 are positive or zero, as in job 7 of
extremes, so that the blocks shift out.
Each B value is chosen from the median u of its rank so that the products
B × u of tokens 0 to 3 lie between 2^−1 and 2^11, which gives window
shifts of −257 to −272, and those results are +0.

Overflow rows
~~~~~~~~~~~~~

The directed overflow rows run at LSB_EXP = 100, where a leading one at bit
27 of the window has the biased exponent 254. Each bit position that a
row's sums use is one block, whose weight scale shifts an FP4 weight of
±0.5 in the token's lane onto that bit, so every sum is exact. The rows
reach *E* = 254 without and with the rounding carry into 255, *E* = 253
with a carry that stays finite, *E* = 255 exactly and with a carry, sums
far above the limit, the saturated 48-bit sum of either sign, and rows
below the limit and zero for control. Further rows add a *v* of 1 or ±2^46
LSBs of the window, so that the row sum and *v* tie, carry, saturate and
cancel, and in others a NaN block meets an overflowing sum. A token whose
*u* must overflow takes A values of 0x7F7F and 2^119 in rank 12 against
activations of 1, so that *u* is 0x7F7F8000, a tie that rounds to an
infinity in BF16, and its results are NaN.

Job 8 of extremes holds eight such rows in batch mode, with token 7's *u*
overflowing. Job 1 of single holds 24 rows in each of two sets, and every
row of the second set has an overflowing *u*. The tile case tile_overflow
takes the same rows in tile 6. The model's self-checks confirm that every
directed row reaches its condition.

Tile cases
----------

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Case
     - Tile
     - LSB_EXP
     - Contents
   * - tile_batch
     - 5
     - −20
     - A random batch job with the adapter on, S = 1, R = 6: the A·x pass,
       a RETURN and six rows with their U words.
   * - tile_single
     - 3
     - −20
     - A random single-token job with the adapter on, S = 1, R = 4.
   * - tile_pairs
     - 0
     - −20
     - 50 rows with the adapter off. In rows 0 to 31 each token pairs one
       FP8 code with all 16 FP4 codes in lane 0, the negative codes at
       twice the weight scale, so the exact result is −36 times the FP8
       value and every wrong product changes it. In rows 32 to 47 lane *j*
       holds FP4 code (row + *j*) mod 16, and the 256 beats of a row carry
       every FP8 code in every lane. Rows 48 and 49 hold maximum products of
       both signs.
   * - tile_window
     - 0
     - −150
     - 12 rows with the adapter off: exact sums at the flush limit and at
       rounding ties, saturation both ways and back, NaN weight scales,
       activations and activation scales, shifts that leave only the sign,
       and shifts of 394 and −114.
   * - tile_fp
     - 2
     - −40
     - The first two jobs of adapter_fp in sequence, 8 rows and 32 ax beats.
   * - tile_fp_nan
     - 7
     - −20
     - Two random batch jobs with the adapter on and S = 1, 5 rows and 16 ax
       beats. In the first (R = 4) the tile's rows hold a NaN B value, −infinity
       with a subnormal, and eight finite B values whose exponent field differs
       from 0xFF in one bit, and rank 14 holds eight such A values against
       activations at scale 10, so that its u stays finite. The second (R = 1)
       has one NaN A value in rank 15 against FP8 values from the smallest
       subnormal to 448 of both signs and zeros of both signs, so that u is
       NaN for every token and every result is NaN.
   * - tile_round
     - 0
     - −100
     - 18 rows with the adapter off. In rows 0 to 15 each token sums signed
       powers of two of the window, one block for each term (FP4 0.5 in lane
       0 against FP8 code 0x01 or 0x81, weight scale 100). The sums are ties
       to even and ties to odd for every leading-one position from 8 to 46,
       ties plus one LSB from 9 to 46, −2^47, sums with a rounding carry or
       just below a tie, and short sums with the leading one below bit 8.
       Rows 16 and 17 hold random data with weight scales up to 10 and
       activation scales of 150 to 175, where 264 + L is 164.
   * - tile_high
     - 0
     - 255
     - 7 rows with the adapter off. In the first five the scale sums
       *ew* + *ea* lie in 236 to 262, 489 to 508, 0 to 30, 255 to 290 and 0
       to 508. Weights are positive or zero, and so are the activations of
       tokens 0 to 3, so a block shifted out leaves +0 there and −1 for a
       negative block sum. The last two are the directed rows of job 9 of
       extremes, far above the overflow limit.
   * - tile_overflow
     - 6
     - 100
     - The directed overflow rows of job 1 of single, 48 single-token rows
       with the adapter on in two sets (section Overflow rows).

A tile case has a single LSB_EXP, and no value of it gives both BF16
overflow and flush to zero, because the leading one of a 48-bit sum takes
only 48 positions while 254 exponents lie between the two limits.
tile_window therefore shows flush to zero and saturation, tile_high and
tile_overflow show BF16 overflow, and the unit case extremes covers both
limits and LSB_EXP at −256.

In tile_fp_nan the other rank of each job sums 1, one term *p* and −1 in
block 20, a different *p* for each token. Its significand has exactly one
bit below the round bit of 1 + *p*, so that bit alone decides the rounding.
In the first job *p* = 2^−24 (1 + 2^−*k*) rounds up, which leaves u =
2^−23. In the second, *p* = −2^−25 (1 + 2^−*k*) rounds down to 1 − 2^−24,
which leaves u = −2^−24. The first job takes *k* = 2 to 7, 9 and 10, the
second *k* = 1 to 7 and 9. For *k* = 9 and 10 the term is an A value with
eight significant bits times an FP8 factor of 1.5 or 1.25, and the other
terms have a factor of 1.
