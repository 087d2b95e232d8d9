Arithmetic
==========

Every result of the macro is defined here bit for bit. The reference model (``model/nfp_model.py``)
follows this chapter, and the RTL must equal the model on every pair.

Formats
-------

========= ==================================================================================
Format    Definition
========= ==================================================================================
fix64     64-bit two's complement, value X x 2^-32 (Q32.32)
fp24      [23] sign, [22:15] exponent e, [14:0] fraction f
fp20      [19] sign, [18:11] exponent e, [10:0] fraction f
========= ==================================================================================

Both float formats use a bias of 127. A value with e = 0 is zero, whatever its sign and fraction
(subnormals flush to zero on input). Every e from 1 to 255 is a normal number, (-1)^sign x 2^(e-127)
x (1 + f / 2^F) with F the fraction width. There are no infinities and no NaNs.

Rounding
--------

Every operation forms its exact result v and rounds it once, R24(v) into fp24 or R20(v) into fp20:

1. v = 0 gives +0 (all bits zero).
2. Otherwise take E = floor(log2 abs(v)) and N = round-half-even(abs(v) x 2^(F-E)). If N = 2^(F+1), halve N
   and add 1 to E.
3. If E + 127 < 1 the result is +0 (flush to zero after rounding).
4. If E + 127 > 255 the result saturates to e = 255, f all ones, with the sign of v.
5. Otherwise the result is sign of v, e = E + 127, f = N - 2^F.

A zero result is always +0. Two values compare by their decoded values, so +0 equals -0.

Conversions:

* fix64 to fp24: R24(X x 2^-32) with X the signed integer.
* float to fix64: n = round-half-even(v x 2^32), saturated to [-2^63, 2^63 - 1].

Pair computation
----------------

For a j record (position x_j, velocity v_j, mass m, index) and a loaded slot (x_i, v_i, own index)
with a different index, and a scale and threshold from the last config record:

====== ===================================================================================
Stage  Operation, for c = 0, 1, 2 where it names c
====== ===================================================================================
D      dx_c = x_j,c - x_i,c modulo 2^64 (fix64);  dv_c = R24(v_j,c - v_i,c)
C      dxf_c = R24(dx_c x 2^-32)
P      p_c = R24(dxf_c x dxf_c);  t_c = R24(dxf_c x dv_c)
S      r2 = R24(R24(p_0 + p_1) + p_2);  dd = R24(R24(t_0 + t_1) + t_2)
S      s = R24(r2 x scale);  q = R20(dd x scale)
N      neighbor = s < threshold;  inner = s < S_IN;  coincident = (s = 0)
K      (g0, g1) = kernel(s), g0 in fp24 and g1 in fp20
M      a = R24(m x g0);  mg1 = R20(m x g1);  b = R20(mg1 x q)
F      f_c = R24(a x dxf_c);  e_c = R20(a x dv_c);  h_c = R20(b x dxf_c);  k_c = R20(e_c + h_c)
A      force_c += fix64(f_c);  jerk_c += fix64(k_c), modulo 2^64
====== ===================================================================================

S_IN is 0x3C23D7, the fp24 value nearest 0.01 (r = r_in). A pair with equal indices does nothing. The
products and sums are exact before their one rounding, so the order of evaluation is only what the
table gives.

Kernel
------

The kernel gives g0 = W s^-3/2 and g1 = (2 s W' - 3 W) s^-5/2, where W(s) is the changeover and W' its
derivative in s. With x = (sqrt(s) - 0.1) / 0.9 clamped to [0, 1], the changeover is the C3
polynomial

    W = 1 - x^4 (35 - 84 x + 70 x^2 - 20 x^3)

so that W is 1 for r < r_in = r_out / 10 and 0 for r > r_out.

The kernel reads only the exponent and fraction of s, so a negative s (possible only with a
negative scale) is taken as its magnitude. If s is zero or its magnitude is at least 1,
g0 = g1 = +0. Otherwise let s have exponent field e and fraction f, E = e - 127
(at most -1), odd = E mod 2 (0 or 1) and k = (E - odd) / 2. The power law is taken from k exactly and
the rest from four tables of 64 segments each:

========= =================================== =============== ==========
Table     Approximates, times 2^20            Segment index   Offset u
========= =================================== =============== ==========
P0        M^-3/2, M = (1 + f/2^15) x 2^odd    {odd, f[14:10]} f[9:0]
P1        M^-5/2                              {odd, f[14:10]} f[9:0]
W         W(s)                                sfix[15:10]     sfix[9:0]
H         2 s W'(s) - 3 W(s)                  sfix[15:10]     sfix[9:0]
========= =================================== =============== ==========

Here sfix = floor(s x 2^16), an integer from 0 to 65535 (for E = -1 it is 2^15 + f, and each lower
exponent shifts it one more place right). Segment i of the P tables covers M from 1 + i/32 (odd = 0)
or 2 + 2i/32 (odd = 1, i counted from 0 in the lower five bits); segment i of the W and H tables covers
s from i/64 to (i+1)/64.

Each segment holds three signed integer coefficients c0, c1, c2, and a table read is

    y = floor((c0 x 2^20 + c1 x u x 2^10 + c2 x u^2) / 2^20)

an integer in units of 2^-20. Then

    g0 = R24(yW x yP0 x 2^-40 x 2^(-3k))
    g1 = R20(yH x yP1 x 2^-40 x 2^(-5k))

each rounded once from the exact product.

The coefficients are fitted by the model's generator (``model/gen_tables.py``), which writes them into
``rtl/nfp_kernel_pkg.sv`` (widths) and ``rtl/nfp_kernel_rom.sv`` (a case table). The fit and the kernel's error against double precision are reported in the
specification's kernel section.
