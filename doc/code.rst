Sakaraha-ECC code and decoding
==============================

A frame is 68 rows of 128 bits. Each row is reduced to a 16-bit syndrome of a
double-error-correcting binary BCH code over GF(2^8), and the 68 row syndromes
are the symbols of an outer code over GF(2^16) with twelve consecutive roots.
The outer code names up to six bad rows and gives each one its error syndrome.
A closed-form solver then turns that syndrome into at most two bit positions
inside the row. So a frame is corrected when at most six rows are in error and
each of them has one or two bit errors.

The reference model ``model/ecc_model.py`` implements everything in this
chapter. The testbench ports from it, and the RTL checks its arithmetic against
it.

Fields
------

.. list-table::
   :header-rows: 1

   * - field
     - polynomial
     - hex
     - generator
   * - GF(2^8), inner
     - p8(x) = x^8 + x^4 + x^3 + x^2 + 1
     - 0x11D
     - alpha = x
   * - GF(2^16), outer
     - p16(x) = x^16 + x^12 + x^3 + x + 1
     - 0x1100B
     - beta = x

An element is stored in the polynomial basis, with bit k the coefficient of
x^k. Both polynomials are primitive. The self-test checks that x^(2^m - 1) = 1
and that x^((2^m - 1)/p) is not 1 for every prime factor p (3, 5, 17 for
m = 8, and 3, 5, 17, 257 for m = 16), and also that the 2^m - 1 powers of x are
distinct.

Frame layout
------------

Rows arrive in order 0 to 67, each as four 32-bit beats. Beat b of a row
carries bits 32b+31:32b, and bit n of a beat is ``lane_tdata[n]``, so a frame
is 272 beats.

The frame holds 1,064 data bytes: 1,024 payload bytes (bytes 0 to 1023)
followed by 40 metadata bytes (bytes 1024 to 1063). Bit m of byte n (m = 0 is
the least significant bit) is data bit q = 8n + m, and data bits fill the frame
in this order:

- q < 7168 goes to row q / 128, bit q mod 128 (rows 0 to 55, all 128 bits).
- q >= 7168 goes to row 56 + (q - 7168) / 112, bit (q - 7168) mod 112 (rows 56
  to 67, bits 111:0).

Bits 127:112 of rows 56 to 67 hold the 192 parity bits.

.. list-table::
   :header-rows: 1

   * - data
     - row, bit
     - beat of the row, lane bit
   * - byte 0 bit 0
     - row 0, bit 0
     - beat 0, ``lane_tdata[0]``
   * - byte 3 bit 7
     - row 0, bit 31
     - beat 0, ``lane_tdata[31]``
   * - byte 895 bit 7
     - row 55, bit 127
     - beat 3, ``lane_tdata[31]``
   * - byte 896 bit 0
     - row 56, bit 0
     - beat 0, ``lane_tdata[0]``
   * - byte 1024 bit 0 (first metadata bit)
     - row 65, bit 16
     - beat 0, ``lane_tdata[16]``
   * - byte 1063 bit 7 (last data bit)
     - row 67, bit 111
     - beat 3, ``lane_tdata[15]``

Inner syndrome
--------------

For row bits r_0 to r_127 the inner syndromes are

- S1 = sum of r_i alpha^i
- S3 = sum of r_i alpha^(3i)

over i = 0 to 127. The row syndrome is the 16-bit word s = {S3, S1}, with S1 in
bits 7:0 and S3 in bits 15:8. The same 16 bits are read as a GF(2^16) element
in the polynomial basis, so S1 bit k is the coefficient of beta^k and S3 bit k
that of beta^(k+8). Bit i of a row contributes the constant
{alpha^(3i), alpha^i}. For example bit 0 gives 0x0101, bit 1 gives 0x0802, bit
112 gives 0xE781 and bit 127 gives 0x66CC. The model prints the full table
with ``--constants``.

The row is a shortened word of the length-255 cyclic code with generator
m1(x) m3(x), of degree 16. A row is never corrected from its own syndrome
alone. A row whose error pattern is e has the error syndrome s(e), which is
what the outer code recovers.

Outer code
----------

Row j has position 67 - j and locator X_j = beta^(67-j). The twelve outer
syndromes are

- S_k = sum over j of s_j beta^(k(67-j)), k = 1 to 12.

The lane computes them with a Horner fold in arrival order, A_k <- A_k beta^k +
s_j from A_k = 0, which gives exactly this sum after row 67. The same index
serves the row walk, which evaluates the locator at X_j^-1 = beta^(j-67). The
parity-check matrix [X_j^k] has twelve consecutive powers of 68 distinct
locators, so any twelve of its columns are independent and the outer code has
a minimum distance of 13 rows. The code is Reed-Solomon-like with first root
b = 1 and corrects t = 6 bad rows. The error value of bad row j is its error
syndrome e_j. A frame is clean when all twelve S_k are zero.

Encoder
-------

The decoder never encodes, but the model and the testbench build frames as
follows.

1. Place the data bytes with parity bits zero and compute the row syndromes and
   the outer syndromes R_k of this data-only frame.
2. The parity rows 56 to 67 have positions p = 11 to 0. Solve the 12 x 12
   system sum over p of x_p beta^(kp) = R_k, k = 1 to 12, for the twelve
   syndromes x_p that the parity bits must add. The matrix is a Vandermonde
   matrix in the distinct beta^p with column p scaled by beta^p, so it is
   invertible.
3. For each parity row, choose the 16 bits u at positions 112 to 127 whose
   syndrome is x_p, by u = P^-1 x_p. Column n of the binary 16 x 16 matrix P
   is the syndrome of bit 112 + n.

P is invertible because no nonzero codeword of a cyclic code fits in fewer
consecutive positions than its generator's degree plus one. The self-test
checks rank 16 for every window of 16 consecutive positions inside the row and
inverts P for positions 112 to 127.

Key equation
------------

The decoder solves the key equation with the reformulated inversionless
Berlekamp-Massey algorithm (riBM) of Sarwate and Shanbhag: 3t + 1 = 19
processing elements (PE 0 to 18), 2t = 12 iterations, one per cycle.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - held by
     - initial value
   * - delta_i, i = 0 to 11
     - 16
     - PE i
     - S_(i+1)
   * - delta_i, i = 12 to 17
     - 16
     - PE i
     - 0
   * - delta_18
     - 16
     - PE 18
     - 1
   * - theta_i, i = 0 to 18
     - 16
     - PE i
     - same as delta_i
   * - gamma
     - 16
     - shared
     - 1
   * - k
     - 5, signed
     - shared
     - 0

Each iteration updates every register from the old values:

- delta_i <- gamma delta_(i+1) + delta_0 theta_i, for i = 0 to 18, with
  delta_19 = 0.
- If delta_0 != 0 and k >= 0: theta_i <- delta_(i+1), gamma <- delta_0 and
  k <- -k - 1.
- Otherwise theta_i and gamma keep their values and k <- k + 1.

delta_0 is the discrepancy. It and gamma go to all 19 PEs, and the select is
one bit, decided once per iteration. The results after the twelfth iteration
are in the table.

.. list-table::
   :header-rows: 1

   * - result
     - where
   * - locator Lambda(z) = lambda_0 + ... + lambda_6 z^6
     - lambda_i = delta_(6+i), PEs 6 to 12
   * - evaluator Omega(z) = omega_0 + ... + omega_5 z^5
     - omega_i = delta_i, PEs 0 to 5
   * - zero whenever L <= 6 (checked by the self-test in every correctable frame)
     - delta in PEs 13 to 18
   * - register length L = (12 - k) / 2
     - k

k is even after 12 iterations, and L > 6 exactly when k < 0, so rule (a) below
is the sign bit of k.

Why the registers hold these values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We write S(z) = S_1 + S_2 z + ... + S_12 z^11. The plain inversionless
algorithm updates Lambda(z) <- gamma Lambda(z) + delta z B(z), where the
discrepancy delta is the coefficient of z^r in Lambda(z) S(z) at iteration r.
riBM keeps instead the coefficients z^r to z^(r+18) of the products
Lambda(z) (S(z) + z^18) in delta and B(z) (S(z) + z^18) in theta. The z^18
term does not change any discrepancy, because the discrepancies stop at z^11.
After 12 iterations, with deg Lambda <= 6, the product Lambda(z) S(z) has
degree at most 17, so delta_(6+i) (the coefficient of z^(18+i)) is lambda_i,
and delta_i (the coefficient of z^(12+i)) is the high part of Lambda(z) S(z).
That high part is what we call Omega(z) here. It is not the usual evaluator
Lambda(z) S(z) mod z^12, and the Forney formula below is written for it.

Register length from k
~~~~~~~~~~~~~~~~~~~~~~

In the Berlekamp-Massey algorithm the length changes only when the discrepancy
is nonzero and 2L <= r, and it then becomes r + 1 - L. We show that
k(r) = r - 2L(r) after r iterations, by induction. It holds at r = 0. When the
update is taken (delta_0 != 0 and k >= 0, that is 2L <= r), the new k is
-(r - 2L) - 1 = (r + 1) - 2(r + 1 - L). Otherwise L is unchanged and k + 1 =
(r + 1) - 2L. Hence L = (12 - k) / 2 at the end, and k stays within -12 to 12,
which fits in 5 bits.

L = 0 with a nonzero syndrome cannot occur. While L = 0 we have k = r >= 0, so
the first nonzero discrepancy always takes the update and makes L = r + 1 >= 1,
and L never decreases after that. If L is 0 at the end, every discrepancy was
zero, Lambda stayed a constant, and each discrepancy equalled that constant
times S_(r+1), so all twelve syndromes were zero. A clean frame never reaches a
decoder. The model still reports L = 0 with a nonzero syndrome as
uncorrectable, and the self-test checks L >= 1 on 500 nonzero vectors,
including every vector with a single nonzero syndrome.

Scale
~~~~~

Being inversionless, riBM gives c Lambda(z) and c Omega(z) for a nonzero
constant c (a product of earlier gamma values). The roots do not depend on c,
and c cancels in the Forney quotient, so no normalization is needed.

Row walk and Forney values
--------------------------

The walk visits rows 0 to 67, one a cycle, and evaluates at x = X_j^-1 =
beta^(j-67). Term i of the locator starts at lambda_i beta^(-67i) and is
multiplied by beta^i every row, so at row j it equals lambda_i x^i. The walk
forms Lambda(x) and its odd part Lambda_odd(x) = lambda_1 x + lambda_3 x^3 +
lambda_5 x^5. Row j is bad when Lambda(x) = 0.

The error value of a bad row is

- e_j = x^13 Omega(x) / Lambda_odd(x), with x = beta^(j-67).

To derive it, let the bad rows have locators X_l and values Y_l, so that
S_k = sum of Y_l X_l^k. Then Lambda(z) S(z) = Omega_0(z) + z^12 Lambda(z)
U(z), where Omega_0 has degree below 6 and U(z) = sum of Y_l X_l^13 / (1 - X_l
z). Its high part is Omega(z) = sum of Y_l X_l^13 times the product over m not
l of (1 - X_m z). At z = X_l^-1 this gives Omega(X_l^-1) = Y_l X_l^12
Lambda'(X_l^-1). In characteristic 2, x Lambda'(x) = Lambda_odd(x), so Y_l =
x^13 Omega(x) / Lambda_odd(x) at x = X_l^-1. In general the factor is
x^(2t+b), here 13 with 2t = 12 and b = 1.

The walk folds x^13 into the evaluator terms. Term i starts at omega_i
beta^(-67(i+13)) and is multiplied by beta^(i+13) every row, so the sum of the
six terms is x^13 Omega(x).

.. list-table::
   :header-rows: 1

   * - i
     - locator start beta^(-67i)
     - locator step beta^i
     - evaluator start beta^(-67(i+13))
     - evaluator step beta^(i+13)
   * - 0
     - 0x0001
     - 0x0001
     - 0xC35D
     - 0x2000
   * - 1
     - 0xEB50
     - 0x0002
     - 0xE402
     - 0x4000
   * - 2
     - 0x4866
     - 0x0004
     - 0xBC01
     - 0x8000
   * - 3
     - 0x1542
     - 0x0008
     - 0x5079
     - 0x100B
   * - 4
     - 0xFD43
     - 0x0010
     - 0x8A7F
     - 0x2016
   * - 5
     - 0x449D
     - 0x0020
     - 0x2F99
     - 0x402C
   * - 6
     - 0x0B0F
     - 0x0040
     -
     -

The constants are printed by ``python3 model/ecc_model.py --constants``. The
self-test compares every Forney value against the syndrome of the injected
pattern, in all 247 correctable frames that it decodes.

The division needs one GF(2^16) inversion per bad row. The model divides
through the subfield GF(2^8), which is the set of elements with a^256 = a. For
D = Lambda_odd(x) and N = x^13 Omega(x):

1. D^256 (a fixed XOR matrix), then the norm D^257 = D D^256 and the product
   N D^256, two multiplications side by side.
2. The norm lies in GF(2^8). Eight of its bits (0, 1, 2, 3, 4, 7, 8 and 9) tell
   the 256 subfield elements apart, and a 256-entry table gives its inverse as
   a 16-bit element.
3. e_j = (N D^256) (D^257)^-1, one multiplication.

That is three multiplications in two serial levels plus a table, so it pipelines
in three stages of one multiplication each. The model prints the table with
``--constants`` and the trace prints D^256, D^257 and N D^256 of every bad row.
The self-test checks the method on all 65,535 nonzero elements. It also checks
the Itoh-Tsujii chain x^(2^16 - 2) = (x^(2^15 - 1))^2 (a^3, a^7, a^(2^6-1),
a^(2^12-1), a^(2^15-1), five serial multiplications with fixed XOR matrices
between them), which needs one more serial multiplication for the quotient.

Both methods map 0 to 0, so a repeated root (D = 0) gives e_j = 0, which rule
(c) flags. At a root Lambda(x) = 0, so the even part of Lambda(x) equals the
odd part, and either part can serve as the denominator.

Row solver
----------

The row solver decodes one error syndrome e_j, split into S1 = bits 7:0 and
S3 = bits 15:8, into at most two bit positions with no search. It follows the
decision-tree decoder of "Fault Tolerant, Low Voltage SRAM Design", section
3.3.2, which takes the error locator from the closed-form solution of the
Berlekamp-Massey algorithm and finds its roots directly rather than by a Chien
search. For two errors at alpha^a and alpha^b, S1 = alpha^a + alpha^b and
alpha^a alpha^b = (S3 + S1^3) / S1, so the locators are the roots of
x^2 + S1 x + (S3 + S1^3) / S1.

1. S1 = 0: not a one- or two-bit pattern (this includes e_j = 0).
2. S1 != 0 and S3 = S1^3: one error at position log(S1).
3. Otherwise substitute x = S1 y, which gives y^2 + y = c with
   c = (S3 + S1^3) / S1^3. There is no solution when Tr(c) = 1. When
   Tr(c) = 0, y = M c and the two locators are x1 = S1 y and x2 = x1 + S1, at
   positions log(x1) and log(x2).
4. A position must be below 128, otherwise the pattern lies outside the row.
   The two positions of step 3 are always distinct and nonzero, because S1 != 0
   and c != 0.

For p8, Tr(c) = c[5] (the trace of x^k is 1 only for k = 5). The map y = M c
below was generated by the model (``--constants``). It picks the root with
y[0] = 0 (the other root is y + 1 and gives the same two positions) and is
correct for every c with Tr(c) = 0, which the self-test checks on all 128 of
them. The positions come from a 256-entry log table of alpha.

.. code-block:: text

   y7 = c4 ^ c2 ^ c1 ^ c0
   y6 = c7 ^ c4 ^ c2 ^ c1 ^ c0
   y5 = c6 ^ c4 ^ c3 ^ c2 ^ c1
   y4 = c7 ^ c0
   y3 = c4 ^ c3 ^ c2 ^ c1
   y2 = c6 ^ c4 ^ c3 ^ c0
   y1 = c4 ^ c2 ^ c0
   y0 = 0

The self-test decodes all 128 one-bit and all 8,128 two-bit patterns in the
row back to their positions, and flags all 24,257 pairs of positions below 255
that reach past bit 127.

Uncorrectable frames
--------------------

A frame is uncorrectable when any of these holds:

a. L > 6 (k < 0 after the twelfth iteration).
b. The number of bad rows found by the walk differs from L. We compare with L
   and not with the locator's degree, because a locator can lose degree. The
   vector S_1 = 1, S_2 to S_12 = 0 gives Lambda(z) = 1 with L = 1, so the walk
   finds no row, while a degree check would call the frame corrected with
   nothing to correct.
c. The error syndrome of a bad row is zero or is not a one- or two-bit pattern
   inside the row.

Rules (b) and (c) are known only as the walk proceeds. For an uncorrectable
frame the model reports no corrections and zero counts, and returns the rows
as received. The specification leaves the rows and the counts of such a frame
unspecified, so the testbench compares only the verdict.

Detection limits
~~~~~~~~~~~~~~~~

The run ``python3 model/ecc_model.py --self-test`` (fixed seed) gives:

- Seven bad rows of one or two bit errors: 5,000 of 5,000 frames flagged, all
  by rule (b). Rule (a) was not hit in that run, because twelve syndromes
  rarely give a length above six. It is hit by the directed case S_12 = 1.
  Miscorrection of seven or more bad rows is possible in principle. We
  estimate it from the count of syndrome vectors that decode to six rows or
  fewer, about C(68,6) 2^96 out of 2^192, near 10^-21, before rule (c) cuts it
  further. This is an estimate, not a measurement.
- Three bit errors in one row: the row solver flagged 3,507 of 4,000 random
  patterns (88%). The inner code has a minimum distance of 5, so about one
  three-bit pattern in eight has the syndrome of a two-bit pattern inside the
  row. Such a frame is reported corrected with wrong data in that row. This is
  a property of the code, which the decoder cannot detect.

Directed cases
--------------

The self-test runs these. The vector generator cycles through the same kinds,
with rows and positions drawn from its seed, so 16 frames contain one of each.

.. list-table::
   :header-rows: 1

   * - case
     - construction
     - expected
   * - clean frames
     - 200 random encoded frames
     - twelve zero syndromes, verdict clean
   * - one to six bad rows
     - 40 frames each, random rows, one or two bits a row
     - corrected, exact rows, counts and positions
   * - row 0 alone, row 67 alone
     - one bad row at each end
     - corrected at the right row
   * - rows 62 to 67
     - six adjacent bad rows, two bits each
     - corrected, 6 rows, 12 bits
   * - parity rows
     - two errors in bits 127:112 of six parity rows
     - corrected
   * - seven bad rows
     - 5,000 random frames
     - uncorrectable
   * - three bits in one row
     - row 20, bits 3, 50 and 101 (Tr(c) = 1)
     - uncorrectable
   * - two-bit pattern outside the row
     - syndrome of positions 5 and 200 in row 30, and of 130 and 140 in row 41,
       made from bits 127:112
     - uncorrectable
   * - one-bit pattern outside the row
     - syndrome of position 200 in row 12
     - uncorrectable
   * - S_1 = 1, S_2 to S_12 = 0
     - twelve bad rows 56 to 67, values from the encoder's 12 x 12 system
     - L = 1, Lambda = constant, no row found, uncorrectable by rule (b)
   * - S_12 = 1, others 0
     - twelve bad rows 56 to 67, built the same way
     - L = 12, uncorrectable by rule (a)

Model commands
--------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/ecc_model.py --self-test``
     - the checks above, ending with a line "N passed, M failed"; nonzero exit
       status on any failure
   * - ``python3 model/ecc_model.py --vectors DIR --seed N --frames K``
     - test vectors for the RTL and the testbench (below)
   * - ``python3 model/ecc_model.py --trace --seed N [--bad-rows K | --rows A,B]``
     - every intermediate value of one frame: row syndromes, S_1 to S_12, the
       PE registers, gamma and k after each iteration, L, Lambda, Omega, the walk
       values of every row and the row solver's steps
   * - ``python3 model/ecc_model.py --constants``
     - the constants of this chapter and the position syndromes

Every vector file starts with a line naming the command that generated it, and
each frame's section starts with a comment naming its kind. The files read
with ``$readmemh``. ``tests/cases/code_vectors`` holds the 16 frames of
``--seed 1 --frames 16``.

.. list-table::
   :header-rows: 1

   * - file
     - content per frame
   * - ``frames_in.hex``
     - 272 beats of 32 bits, as received with errors
   * - ``rows_out.hex``
     - 68 rows of 128 bits as the model corrects them (received rows when
       uncorrectable)
   * - ``status.hex``
     - verdict (0 clean, 1 corrected, 2 uncorrectable), rows corrected, bits
       corrected
   * - ``row_syndromes.hex``
     - 68 row syndromes {S3, S1}
   * - ``outer_syndromes.hex``
     - S_1 to S_12
   * - ``locator.hex``
     - L, lambda_0 to lambda_6, omega_0 to omega_5 (all zero for a clean frame)
   * - ``cases.txt``
     - kind, verdict, injected errors and corrections, for reading
