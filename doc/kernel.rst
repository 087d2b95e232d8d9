Kernel
======

The scalar unit gives g0 and g1 from s through four tables of 64 quadratic segments each (P0, P1,
W and H), read as the arithmetic chapter defines them. We fit the coefficients with
``python3 model/gen_tables.py``, which writes ``rtl/nfp_kernel_pkg.sv`` and ``rtl/nfp_kernel_rom.sv`` for the RTL and
``model/kernel_tables.py`` for the reference model. Both are generated files and are never edited by
hand. The fit uses only double-precision additions, multiplications, divisions and square roots
and its own elimination, so it gives the same coefficients on every machine.

Fit
---

Each segment is fitted over its 1024 offsets u. The target at each offset is the exact function
times 2^20 in double precision: M^-3/2 and M^-5/2 at the M that the offset encodes, and W and H at
the middle of the interval that sfix truncates to, s = (sfix + 1/2) / 2^16. A Remez exchange on
those 1024 points gives the minimax quadratic. We round its c1 and c2 to integers and then search
c1 and c2 a few units around them. For each trial the integer c0 is chosen to center the error of
the table read, floor included, and we keep the trial with the smallest worst-case error.

====== ================================ ===== ===== =====
Table  Worst error (units of 2^-20)     c0    c1    c2
====== ================================ ===== ===== =====
P0     2.43                             21    17    12
P1     6.43                             21    18    14
W      16.6                             21    17    13
H      61.1                             23    18    14
====== ================================ ===== ===== =====

The last three columns are the signed coefficient widths of each table. The package also gives
the widths common to all four tables, ``KERNEL_C0_BITS`` = 23, ``KERNEL_C1_BITS`` = 18 and
``KERNEL_C2_BITS`` = 14. The errors are largest where the functions bend fastest: in the first
ten segments of H and the first three of W, where the changeover starts at s = 0.01, and in the
first four segments of P1. Every other segment stays within four units.

Note that the table reads leave their ideal ranges by a few units. Over all segments and offsets
yW runs from 0 to 1048580 (slightly above 2^20), yH from -3316577 to +2, yP0 from 131075 to 1048574
and yP1 from 32769 to 1048570. The multipliers behind the tables must take these full ranges.

Error against double precision
------------------------------

``python3 model/test_model.py`` evaluates the model's kernel at every fp24 value of s from 2^-20 up
to 1 (655,360 values) and compares g0 with W s^-3/2 and g1 with (2 s W' - 3 W) s^-5/2 in double
precision. It fails when a figure exceeds the bound in the last column.

=============================== ========= ========= =========
Quantity                        Measured  Where     Bound
=============================== ========= ========= =========
W, absolute                     2.00e-5   all s     2.5e-5
H, absolute                     5.94e-5   all s     7.0e-5
g0, relative                    8.07e-4   W > 1e-3  1.2e-3
g1, relative                    3.80e-4   W > 1e-3  1.0e-3
g0, relative                    2.17e-4   W > 1e-2
g1, relative                    3.12e-4   W > 1e-2
g0, relative                    8.34e-5   W > 0.1
g1, relative                    2.77e-4   W > 0.1
=============================== ========= ========= =========

Most of the error of W comes from the truncation of s to the 16 bits of sfix, about 2^-17 times the magnitude of W',
and not from the fit. It peaks near s = 0.2, where W' is steepest. Close to the cutoff, W falls to
1e-3 and one step of 2^-20 is then about 1e-3 of W, which sets the worst relative error of g0
(at s = 0.859). Inside r_in (s < 0.01) W is exact to a few units and g0 is within 2.3e-5. The
error of g1 is mostly its own rounding, since half an ulp of fp20 is 2.4e-4.

The same script checks whole pairs at r_out = 2^-3 and r_out = 1.5 for distances from 0.05 r_out
to 0.8 r_out. Force and jerk are compared with m W dx / r^3 and its time derivative in double
precision, and the jerk also with a central finite difference of that force along x + v t. The
worst relative errors were 7.6e-5 for the force and 3.6e-4 for the jerk, against bounds of 1e-3
and 1e-2.
