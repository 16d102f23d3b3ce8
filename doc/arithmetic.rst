Arithmetic
==========

The fit engine computes in IEEE 754 binary32 on two pipelined units. The fused multiply-add
``fp_fma`` takes a new operation every cycle and returns it five cycles later. The multiplier
``fp_mul`` takes one every cycle, returns it three cycles later and also produces the reciprocal
seed. Both units are bit-exact against the Python model in ``model/fp32.py``, so a fit gives the
same bits in the model and in the chip.

Number rules
------------

Every operation rounds to nearest, ties to even. A subnormal operand is read as a zero of its
sign. A result is first rounded to 24 significant bits as if the exponent range were unbounded.
If its magnitude is then below 2^-126 it is returned as a zero of its sign, and if it is above the
largest finite value it becomes an infinity of its sign. No unit ever produces a subnormal.

Every NaN result is the quiet NaN 0x7FC00000, whatever the NaN operands were. The invalid
operations are inf * 0 and the sum of two infinities of opposite sign, which for the FMA includes
an infinite product meeting an infinite addend of the other sign.

A sum that is exactly zero is +0, unless both addends are -0. For a*b + c the product is one of
the addends, so a zero product of negative sign plus -0 gives -0. A nonzero result that is flushed
keeps its sign, so a tiny negative product returns -0.

Operations
----------

============= ============= ==================================================
Operation     Unit          Result
============= ============= ==================================================
fma(a, b, c)  fp_fma        round(a*b + c) with a single rounding
mul(a, b)     fp_mul, op 0  round(a*b), the same as fma(a, b, -0)
seed(d)       fp_mul, op 1  table seed of 1/d, described below
============= ============= ==================================================

The model has the same three functions (``fma``, ``mul``, ``recip_seed``) on 32-bit patterns,
and ``add(a, b)`` for fma(a, 1.0, b).

Reciprocal seed
---------------

For a normal d = (-1)^s * 1.f * 2^e we take the top seven fraction bits as the index
i = f[22:16]. The seed is (-1)^s * 1.T[i] * 2^(-e-1), with the 8-bit entry T[i] in fraction bits
[22:15] and zeros below. Each entry is the reciprocal at the middle of its interval,

    T[i] = min(255, round(256 * (2 / (1 + (i + 0.5) / 128) - 1)))

No entry reaches the clamp and none is a tie. The relative error of the seed is at most 0.46 %
(7.8 bits), so each Newton-Raphson step that follows roughly doubles the correct bits.

If -e-1 is below -126, which happens for d at or above 2^126, the seed is a zero of the sign of d.
A zero d gives an infinity of its sign, an infinite d gives a zero of its sign and a NaN gives
the quiet NaN. The table is generated from the model by ``scripts/gen_seed_table.py`` into
``rtl/recip_seed_table.sv``. Entry T[i] is found in the row of the largest multiple of eight not
above i.

=====  ====  ====  ====  ====  ====  ====  ====  ====
index    +0    +1    +2    +3    +4    +5    +6    +7
=====  ====  ====  ====  ====  ====  ====  ====  ====
    0   254   250   246   242   239   235   231   228
    8   224   221   217   214   210   207   204   201
   16   198   194   191   188   185   182   179   177
   24   174   171   168   165   163   160   157   155
   32   152   150   147   145   142   140   138   135
   40   133   131   128   126   124   122   120   117
   48   115   113   111   109   107   105   103   101
   56    99    97    95    94    92    90    88    86
   64    84    83    81    79    78    76    74    73
   72    71    69    68    66    64    63    61    60
   80    58    57    55    54    52    51    50    48
   88    47    45    44    43    41    40    39    37
   96    36    35    33    32    31    30    28    27
  104    26    25    23    22    21    20    19    18
  112    16    15    14    13    12    11    10     9
  120     8     7     6     5     4     3     2     1
=====  ====  ====  ====  ====  ====  ====  ====  ====

Ports
-----

Both units have the parameter ``TAG_WIDTH`` (default 8). The tag travels with the operation
and comes out with its result. Only the valid bits are reset, and the datapath has no reset.
The operands must come straight from registers, because the first stage uses the whole cycle.

=========  =========  ==========  ===================================================
Port       Direction  Width       Meaning
=========  =========  ==========  ===================================================
clk        in         1           core clock
rst_n      in         1           asynchronous reset of the valid bits, active low
in_valid   in         1           an operation is presented this cycle
op         in         1           ``fp_mul`` only, 0 for a*b and 1 for the seed of a
a, b       in         32          operands (``b`` is ignored for the seed)
c          in         32          ``fp_fma`` only, the addend
in_tag     in         TAG_WIDTH   tag of the operation
out_valid  out        1           a result leaves this cycle
out_tag    out        TAG_WIDTH   tag of that result
result     out        32          the result, from the output register
=========  =========  ==========  ===================================================

Multiply-add pipeline
---------------------

The significands are multiplied with radix-4 Booth recoding into thirteen partial products.
These are compressed by rows of 3:2 carry-save adders, while the addend is aligned beside them.
We keep the product in a fixed place at bits 0 to 47 of a 74-bit window and shift the addend
instead. With a shift of zero the addend sits at bits 50 to 73, two bits above the largest
product. The shift is Ea + Eb - Ec - 100 on the biased exponents, clamped to 0..74. Bits shifted
out below the window only set a sticky bit.

When the shift would be zero or negative the addend dominates, and we leave it at the top with
the product below it. The product is then less than a quarter ulp of the addend, so the rounded
result is the same as with the true distance. The same choice is made when the product is zero,
which lets the datapath return c unchanged.

The partial products are formed modulo 2^75. Each signed row carries the inverted sign and a
one above it in place of a full sign extension, and a constant row of ones above bit 49 completes
the correction. The two's complement of the addend can then join the same carry-save sum, and
bit 74 of the total is its sign.

For an effective subtraction we add the inverted addend, so the total is P - A - 1. A compound
adder gives the total and the total plus one from one prefix tree, and the magnitude is chosen as
in the table below.

========================================  ======================
Case                                      Magnitude
========================================  ======================
effective addition                        total
subtraction, sticky addend bits           total
subtraction, no sticky bits, total >= 0   total + 1
subtraction, total < 0                    inverted total
========================================  ======================

A negative total flips the result sign. The exact leading-zero count of the magnitude drives the
normalizing shift, so no correction step is needed, and the result is rounded once.

=====  ================================================================  ==========================================
Stage  Logic                                                             Register contents
=====  ================================================================  ==========================================
1      operand classes, special results, exponent difference and shift,  three carry-save rows of 75 bits, addend
       Booth partial products, four 3:2 levels (13 rows to 3)            significand, shift, window exponent, flags
2      addend shift and sticky, inversion for a subtraction,             sum and carry rows, sticky, flags
       two 3:2 levels with the addend
3      75-bit compound Kogge-Stone adder, magnitude select               74-bit magnitude, signs, flags
4      leading-zero count, normalizing shift, sticky, exponent update    24 significand bits, round and sticky
                                                                         bits, exponent, flags
5      rounding increment, exponent and range checks for both carries,   result (output register)
       special results, packing
=====  ================================================================  ==========================================

Multiplier pipeline
-------------------

The multiplier uses the same Booth rows, modulo 2^48. For the seed the table entry becomes the
multiplicand and 1.0 the multiplier, and the biased exponent is 253 - E for a biased exponent E
of d. The seed then passes the product path unchanged and is flushed by the same range check as
a product. In the last stage we round before normalizing. The increment goes in at bit 1 for a
product at or above 2.0 and at bit 0 below it, and the leading one of the rounded sum then gives
the exponent step.

=====  ================================================================  ==========================================
Stage  Logic                                                             Register contents
=====  ================================================================  ==========================================
1      operand classes, seed lookup and operand select, Booth partial    three carry-save rows of 48 bits,
       products, four 3:2 levels (13 rows to 3)                          exponent, sign, flags
2      last 3:2 level, 48-bit Kogge-Stone adder                          product bits 47 to 22, sticky of the rest,
                                                                         flags
3      rounding, normalization, exponent and range checks for each       result (output register)
       carry, special results, packing
=====  ================================================================  ==========================================

Verification
------------

``model/test_fp32.py`` checks the model against exact rational arithmetic, against the host
float product where it applies, against the seed formula and against a list of known cases.
``tests/units/run_fp.sh`` writes 200,000 vectors per unit with results from the model, runs both
units in one Verilator testbench and compares every result bit for bit, together with its tag
and latency. The vectors mix random patterns, special operands, subnormals, exact ties,
massive cancellation, addend alignment across the whole window and results at the overflow and
flush boundaries. About one cycle in eight is left idle.

==============================  ==============  ========
Check                           Vectors         Failures
==============================  ==============  ========
model against exact arithmetic  80,000 random   0
fp_fma testbench                200,000         0
fp_mul testbench                200,000         0
==============================  ==============  ========
