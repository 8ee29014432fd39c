#!/usr/bin/env python3
"""Reference model of the Sakaraha-ECC code and its frame decoder."""

import argparse
import os
import random
import sys
from dataclasses import dataclass, field
from itertools import combinations

# CODE CONSTANTS
GF8_POLY = 0x11D
GF16_POLY = 0x1100B
ROW_BITS = 128
ROWS = 68
BEAT_BITS = 32
BEATS_PER_ROW = ROW_BITS // BEAT_BITS
FRAME_BEATS = ROWS * BEATS_PER_ROW
T = 6
NUM_SYNDROMES = 2 * T
NUM_PE = 3 * T + 1
PAYLOAD_BYTES = 1024
METADATA_BYTES = 40
FRAME_BYTES = PAYLOAD_BYTES + METADATA_BYTES
FULL_DATA_ROWS = 56
PARITY_FIRST_ROW = 56
PARITY_LOW_BIT = 112
PARITY_WIDTH = 16
LAST_ROW = ROWS - 1
FORNEY_SHIFT = 2 * T + 1

STATUS_CLEAN = "clean"
STATUS_CORRECTED = "corrected"
STATUS_UNCORRECTABLE = "uncorrectable"
STATUS_CODE = {STATUS_CLEAN: 0, STATUS_CORRECTED: 1, STATUS_UNCORRECTABLE: 2}


# GALOIS FIELDS

class GaloisField:
    def __init__(self, width, poly):
        self.width = width
        self.poly = poly
        self.size = 1 << width
        self.order = self.size - 1
        self.exp = [0] * (2 * self.order)
        self.log = [None] * self.size
        value = 1
        for power in range(self.order):
            self.exp[power] = value
            if self.log[value] is None:
                self.log[value] = power
            value = self.mul_bitwise(value, 2)
        for power in range(self.order, 2 * self.order):
            self.exp[power] = self.exp[power - self.order]

    def mul_bitwise(self, a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
            if a & self.size:
                a ^= self.poly
        return product

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def inv(self, a):
        if a == 0:
            raise ZeroDivisionError("inverse of zero")
        return self.exp[(self.order - self.log[a]) % self.order]

    def power(self, a, n):
        if a == 0:
            return 0 if n else 1
        return self.exp[(self.log[a] * n) % self.order]

    def generator_power(self, n):
        return self.exp[n % self.order]

    def pow_bitwise(self, a, n):
        result = 1
        while n:
            if n & 1:
                result = self.mul_bitwise(result, a)
            a = self.mul_bitwise(a, a)
            n >>= 1
        return result

    def frobenius(self, a, n):
        for _ in range(n):
            a = self.mul(a, a)
        return a

    def frobenius_matrix(self, n):
        return [self.frobenius(1 << i, n) for i in range(self.width)]


def prime_factors(n):
    factors = []
    divisor = 2
    while divisor * divisor <= n:
        if n % divisor == 0:
            factors.append(divisor)
            while n % divisor == 0:
                n //= divisor
        divisor += 1
    if n > 1:
        factors.append(n)
    return factors


def is_primitive(gf):
    # x must have order exactly 2^m - 1
    if gf.pow_bitwise(2, gf.order) != 1:
        return False
    return all(gf.pow_bitwise(2, gf.order // p) != 1 for p in prime_factors(gf.order))


GF8 = GaloisField(8, GF8_POLY)
GF16 = GaloisField(16, GF16_POLY)


def apply_matrix(columns, value):
    result = 0
    index = 0
    while value:
        if value & 1:
            result ^= columns[index]
        value >>= 1
        index += 1
    return result


def parity(value):
    return bin(value).count("1") & 1


# BINARY LINEAR ALGEBRA

def gf2_rank(columns):
    basis = []
    for column in columns:
        for vector in basis:
            column = min(column, column ^ vector)
        if column:
            basis.append(column)
    return len(basis)


def gf2_inverse(columns, width):
    # columns[n] is the image of unit vector n; returns the inverse map's columns
    rows = []
    for m in range(width):
        bits = 0
        for n, column in enumerate(columns):
            if (column >> m) & 1:
                bits |= 1 << n
        rows.append(bits | (1 << (width + m)))
    for pivot in range(width):
        found = next((r for r in range(pivot, width) if (rows[r] >> pivot) & 1), None)
        if found is None:
            raise ValueError("singular binary matrix")
        rows[pivot], rows[found] = rows[found], rows[pivot]
        for r in range(width):
            if r != pivot and (rows[r] >> pivot) & 1:
                rows[r] ^= rows[pivot]
    inverse = []
    for m in range(width):
        column = 0
        for n in range(width):
            if (rows[n] >> (width + m)) & 1:
                column |= 1 << n
        inverse.append(column)
    return inverse


# GF(2^16) LINEAR ALGEBRA

def gf16_matrix_inverse(matrix):
    size = len(matrix)
    work = [list(row) + [1 if i == r else 0 for i in range(size)] for r, row in enumerate(matrix)]
    for pivot in range(size):
        found = next((r for r in range(pivot, size) if work[r][pivot]), None)
        if found is None:
            raise ValueError("singular GF(2^16) matrix")
        work[pivot], work[found] = work[found], work[pivot]
        scale = GF16.inv(work[pivot][pivot])
        work[pivot] = [GF16.mul(scale, v) for v in work[pivot]]
        for r in range(size):
            factor = work[r][pivot]
            if r != pivot and factor:
                work[r] = [v ^ GF16.mul(factor, p) for v, p in zip(work[r], work[pivot])]
    return [row[size:] for row in work]


def gf16_matrix_vector(matrix, vector):
    result = []
    for row in matrix:
        total = 0
        for a, b in zip(row, vector):
            total ^= GF16.mul(a, b)
        result.append(total)
    return result


# INNER CODE

def position_syndrome(position):
    s1 = GF8.generator_power(position)
    s3 = GF8.generator_power(3 * position)
    return (s3 << 8) | s1


POSITION_SYNDROME = [position_syndrome(i) for i in range(ROW_BITS)]

ROW_SYNDROME_TABLE = []
for byte_index in range(ROW_BITS // 8):
    table = []
    for value in range(256):
        total = 0
        for bit in range(8):
            if (value >> bit) & 1:
                total ^= POSITION_SYNDROME[8 * byte_index + bit]
        table.append(total)
    ROW_SYNDROME_TABLE.append(table)


def row_syndrome(row):
    total = 0
    for byte_index in range(ROW_BITS // 8):
        total ^= ROW_SYNDROME_TABLE[byte_index][(row >> (8 * byte_index)) & 0xFF]
    return total


def pattern_syndrome(positions):
    # positions may lie anywhere in 0..254, outside the row too
    total = 0
    for position in positions:
        total ^= position_syndrome(position)
    return total


def split_syndrome(s):
    return s & 0xFF, s >> 8


# FRAME LAYOUT

def data_bit_location(index):
    if index < FULL_DATA_ROWS * ROW_BITS:
        return index // ROW_BITS, index % ROW_BITS
    rest = index - FULL_DATA_ROWS * ROW_BITS
    return PARITY_FIRST_ROW + rest // PARITY_LOW_BIT, rest % PARITY_LOW_BIT


def byte_location(byte_index, bit):
    return data_bit_location(8 * byte_index + bit)


def rows_from_bytes(data):
    if len(data) != FRAME_BYTES:
        raise ValueError("frame data must be %d bytes" % FRAME_BYTES)
    full = int.from_bytes(bytes(data[: FULL_DATA_ROWS * 16]), "little")
    rows = [(full >> (ROW_BITS * j)) & ((1 << ROW_BITS) - 1) for j in range(FULL_DATA_ROWS)]
    tail = int.from_bytes(bytes(data[FULL_DATA_ROWS * 16:]), "little")
    for j in range(ROWS - FULL_DATA_ROWS):
        rows.append((tail >> (PARITY_LOW_BIT * j)) & ((1 << PARITY_LOW_BIT) - 1))
    return rows


def bytes_from_rows(rows):
    full = 0
    for j in range(FULL_DATA_ROWS):
        full |= rows[j] << (ROW_BITS * j)
    tail = 0
    for j in range(ROWS - FULL_DATA_ROWS):
        tail |= (rows[FULL_DATA_ROWS + j] & ((1 << PARITY_LOW_BIT) - 1)) << (PARITY_LOW_BIT * j)
    head = full.to_bytes(FULL_DATA_ROWS * 16, "little")
    return head + tail.to_bytes(FRAME_BYTES - len(head), "little")


def beats_from_rows(rows):
    beats = []
    for row in rows:
        for b in range(BEATS_PER_ROW):
            beats.append((row >> (BEAT_BITS * b)) & 0xFFFFFFFF)
    return beats


def rows_from_beats(beats):
    rows = []
    for j in range(ROWS):
        row = 0
        for b in range(BEATS_PER_ROW):
            row |= beats[BEATS_PER_ROW * j + b] << (BEAT_BITS * b)
        rows.append(row)
    return rows


# ENCODER

PARITY_COLUMNS = POSITION_SYNDROME[PARITY_LOW_BIT:PARITY_LOW_BIT + PARITY_WIDTH]
PARITY_INVERSE = gf2_inverse(PARITY_COLUMNS, PARITY_WIDTH)

# parity row j has outer position p = 67 - j, p = 0..11
OUTER_PARITY_MATRIX = [[GF16.generator_power(k * p) for p in range(NUM_SYNDROMES)]
                       for k in range(1, NUM_SYNDROMES + 1)]
OUTER_PARITY_INVERSE = gf16_matrix_inverse(OUTER_PARITY_MATRIX)


def bits_for_syndrome(s):
    # 16 bits at positions 112..127 whose row syndrome is s
    return apply_matrix(PARITY_INVERSE, s) << PARITY_LOW_BIT


def encode(data):
    rows = rows_from_bytes(data)
    residual = outer_syndromes([row_syndrome(r) for r in rows])
    needed = gf16_matrix_vector(OUTER_PARITY_INVERSE, residual)
    for p, s in enumerate(needed):
        rows[LAST_ROW - p] |= bits_for_syndrome(s)
    return rows


# OUTER FOLD

FOLD_MULTIPLIER = [GF16.generator_power(k) for k in range(1, NUM_SYNDROMES + 1)]


def outer_syndromes(row_syndromes):
    accumulators = [0] * NUM_SYNDROMES
    for s in row_syndromes:
        for k in range(NUM_SYNDROMES):
            accumulators[k] = GF16.mul(accumulators[k], FOLD_MULTIPLIER[k]) ^ s
    return accumulators


def outer_syndromes_direct(row_syndromes):
    result = []
    for k in range(1, NUM_SYNDROMES + 1):
        total = 0
        for j, s in enumerate(row_syndromes):
            total ^= GF16.mul(s, GF16.generator_power(k * (LAST_ROW - j)))
        result.append(total)
    return result


# KEY EQUATION (riBM)

@dataclass
class RibmState:
    delta: list
    theta: list
    gamma: int
    k: int


@dataclass
class RibmResult:
    locator: list
    evaluator: list
    length: int
    k: int
    states: list


def ribm(syndromes):
    delta = list(syndromes) + [0] * T + [1]
    theta = list(delta)
    gamma = 1
    k = 0
    states = [RibmState(list(delta), list(theta), gamma, k)]

    for _ in range(NUM_SYNDROMES):
        discrepancy = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [GF16.mul(gamma, shifted[i]) ^ GF16.mul(discrepancy, theta[i])
                     for i in range(NUM_PE)]
        if discrepancy != 0 and k >= 0:
            theta = shifted
            gamma = discrepancy
            k = -k - 1
        else:
            k = k + 1
        delta = new_delta
        states.append(RibmState(list(delta), list(theta), gamma, k))

    length = (NUM_SYNDROMES - k) // 2
    locator = delta[T:2 * T + 1]
    evaluator = delta[0:T]
    return RibmResult(locator, evaluator, length, k, states)


# ROW WALK AND FORNEY

LOCATOR_START = [GF16.generator_power(-LAST_ROW * i) for i in range(T + 1)]
LOCATOR_STEP = [GF16.generator_power(i) for i in range(T + 1)]
EVALUATOR_START = [GF16.generator_power(-LAST_ROW * (i + FORNEY_SHIFT)) for i in range(T)]
EVALUATOR_STEP = [GF16.generator_power(i + FORNEY_SHIFT) for i in range(T)]


def find_subfield_bits():
    # eight bit positions that tell the 256 elements of the GF(2^8) subfield apart
    subfield = [0] + [GF16.generator_power(257 * i) for i in range(255)]
    for bits in combinations(range(16), 8):
        if len({tuple((v >> b) & 1 for b in bits) for v in subfield}) == 256:
            return bits, subfield
    raise ValueError("no subfield projection")


SUBFIELD_BITS, SUBFIELD = find_subfield_bits()


def subfield_key(value):
    return sum(((value >> b) & 1) << n for n, b in enumerate(SUBFIELD_BITS))


SUBFIELD_INVERSE = [0] * 256
for element in SUBFIELD[1:]:
    SUBFIELD_INVERSE[subfield_key(element)] = GF16.inv(element)


def forney_steps(numerator, denominator):
    # a^-1 = a^256 (a^257)^-1, and the norm a^257 lies in GF(2^8)
    conjugate = GF16.frobenius(denominator, 8)
    norm = GF16.mul(denominator, conjugate)
    product = GF16.mul(numerator, conjugate)
    return conjugate, norm, product, GF16.mul(product, SUBFIELD_INVERSE[subfield_key(norm)])


def forney_quotient(numerator, denominator):
    return forney_steps(numerator, denominator)[3]


def inverse_itoh_tsujii(a):
    # an = a^(2^n - 1)
    a2 = GF16.mul(GF16.frobenius(a, 1), a)
    a3 = GF16.mul(GF16.frobenius(a2, 1), a)
    a6 = GF16.mul(GF16.frobenius(a3, 3), a3)
    a12 = GF16.mul(GF16.frobenius(a6, 6), a6)
    a15 = GF16.mul(GF16.frobenius(a12, 3), a3)
    return GF16.frobenius(a15, 1)


@dataclass
class WalkRow:
    row: int
    x: int
    locator_value: int
    locator_odd: int
    evaluator_value: int
    bad: bool
    error_value: int
    conjugate: int = 0
    norm: int = 0
    product: int = 0


def row_walk(locator, evaluator):
    locator_terms = [GF16.mul(l, c) for l, c in zip(locator, LOCATOR_START)]
    evaluator_terms = [GF16.mul(w, c) for w, c in zip(evaluator, EVALUATOR_START)]
    walk = []
    for j in range(ROWS):
        locator_value = 0
        locator_odd = 0
        for i, term in enumerate(locator_terms):
            locator_value ^= term
            if i & 1:
                locator_odd ^= term
        evaluator_value = 0
        for term in evaluator_terms:
            evaluator_value ^= term
        bad = locator_value == 0
        steps = (0, 0, 0, 0)
        if bad:
            # A repeated root gives Lambda_odd = 0 and a zero quotient, which the row solver rejects.
            steps = forney_steps(evaluator_value, locator_odd)
        conjugate, norm, product, error_value = steps
        walk.append(WalkRow(j, GF16.generator_power(j - LAST_ROW), locator_value, locator_odd,
                            evaluator_value, bad, error_value, conjugate, norm, product))
        locator_terms = [GF16.mul(t, s) for t, s in zip(locator_terms, LOCATOR_STEP)]
        evaluator_terms = [GF16.mul(t, s) for t, s in zip(evaluator_terms, EVALUATOR_STEP)]
    return walk


# ROW SOLVER

def gf8_trace(a):
    total = a
    value = a
    for _ in range(7):
        value = GF8.mul(value, value)
        total ^= value
    return total


TRACE_MASK = sum((gf8_trace(1 << i) & 1) << i for i in range(8))


def build_quadratic_map():
    # y = M c solves y^2 + y = c whenever Tr(c) = 0
    trace_one = next(1 << i for i in range(8) if (TRACE_MASK >> i) & 1)
    solutions = {}
    for y in range(256):
        solutions.setdefault(GF8.mul(y, y) ^ y, []).append(y)
    columns = []
    for i in range(8):
        c = 1 << i
        if parity(c & TRACE_MASK):
            c ^= trace_one
        columns.append(min(solutions[c]))
    return columns


QUADRATIC_MAP = build_quadratic_map()


@dataclass
class RowSolution:
    ok: bool
    positions: tuple
    reason: str
    s1: int = 0
    s3: int = 0
    c: int = 0
    trace: int = 0
    y: int = 0


def solve_row(e):
    s1, s3 = split_syndrome(e)
    if s1 == 0:
        return RowSolution(False, (), "zero syndrome" if s3 == 0 else "S1 zero", s1, s3)

    s1_cubed = GF8.mul(GF8.mul(s1, s1), s1)
    if s3 == s1_cubed:
        position = GF8.log[s1]
        if position >= ROW_BITS:
            return RowSolution(False, (position,), "position outside row", s1, s3)
        return RowSolution(True, (position,), "one bit", s1, s3)

    c = GF8.mul(s3 ^ s1_cubed, GF8.inv(s1_cubed))
    trace = parity(c & TRACE_MASK)
    if trace:
        return RowSolution(False, (), "Tr(c) = 1", s1, s3, c, trace)

    y = apply_matrix(QUADRATIC_MAP, c)
    x1 = GF8.mul(s1, y)
    x2 = x1 ^ s1
    positions = tuple(sorted((GF8.log[x1], GF8.log[x2])))
    if positions[1] >= ROW_BITS:
        return RowSolution(False, positions, "position outside row", s1, s3, c, trace, y)
    return RowSolution(True, positions, "two bits", s1, s3, c, trace, y)


# FRAME DECODE

@dataclass
class DecodeResult:
    status: str
    rows: list
    rows_corrected: int
    bits_corrected: int
    corrections: list
    reason: str = ""
    row_syndromes: list = field(default_factory=list)
    syndromes: list = field(default_factory=list)
    key_equation: RibmResult = None
    walk: list = field(default_factory=list)
    solutions: list = field(default_factory=list)


def decode_syndromes(syndromes):
    # returns (status, reason, corrections, ribm result, walk, row solutions)
    if not any(syndromes):
        return STATUS_CLEAN, "", [], None, [], []

    key = ribm(syndromes)
    if key.length > T:
        return STATUS_UNCORRECTABLE, "L = %d > %d" % (key.length, T), [], key, [], []
    if key.length == 0:
        # L stays 0 only when every syndrome is zero, so this is a guard
        return STATUS_UNCORRECTABLE, "L = 0 with nonzero syndromes", [], key, [], []

    walk = row_walk(key.locator, key.evaluator)
    bad_rows = [w for w in walk if w.bad]
    solutions = []
    corrections = []
    reason = ""
    for w in bad_rows:
        solution = solve_row(w.error_value)
        solutions.append((w.row, solution))
        if solution.ok:
            corrections.append((w.row, solution.positions))
        elif not reason:
            reason = "row %d: %s" % (w.row, solution.reason)

    if len(bad_rows) != key.length:
        reason = "%d rows found, L = %d" % (len(bad_rows), key.length)
    if reason:
        return STATUS_UNCORRECTABLE, reason, [], key, walk, solutions
    return STATUS_CORRECTED, "", corrections, key, walk, solutions


def decode_frame(rows):
    row_syndromes = [row_syndrome(r) for r in rows]
    syndromes = outer_syndromes(row_syndromes)
    status, reason, corrections, key, walk, solutions = decode_syndromes(syndromes)

    corrected = list(rows)
    for j, positions in corrections:
        for position in positions:
            corrected[j] ^= 1 << position
    bits = sum(len(p) for _, p in corrections)
    return DecodeResult(status, corrected, len(corrections), bits, corrections, reason,
                        row_syndromes, syndromes, key, walk, solutions)


# ERROR INJECTION

def random_frame(rng):
    return encode(bytes(rng.getrandbits(8) for _ in range(FRAME_BYTES)))


def inject(rows, errors):
    damaged = list(rows)
    for j, positions in errors:
        for position in positions:
            damaged[j] ^= 1 << position
    return damaged


def random_errors(rng, rows, bits_choices=(1, 2)):
    errors = []
    for j in rows:
        count = rng.choice(bits_choices)
        errors.append((j, tuple(sorted(rng.sample(range(ROW_BITS), count)))))
    return errors


def errors_for_row_values(values):
    # values: {row: 16-bit error syndrome}; realized in the row's bits 127:112
    return [(j, tuple(i for i in range(ROW_BITS) if (bits_for_syndrome(v) >> i) & 1))
            for j, v in sorted(values.items())]


def errors_for_syndrome_vector(vector):
    # twelve bad rows 56..67 whose outer syndromes are the given vector
    values = gf16_matrix_vector(OUTER_PARITY_INVERSE, vector)
    return errors_for_row_values({LAST_ROW - p: v for p, v in enumerate(values)})


LOCATOR_MISMATCH_VECTOR = [1] + [0] * (NUM_SYNDROMES - 1)
LONG_LOCATOR_VECTOR = [0] * (NUM_SYNDROMES - 1) + [1]


# SELF-TEST

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))
        return condition


def expect_corrected(checker, name, original, errors):
    result = decode_frame(inject(original, errors))
    expected_bits = sum(len(p) for _, p in errors)
    ok = (result.status == STATUS_CORRECTED and result.rows == original
          and result.rows_corrected == len(errors) and result.bits_corrected == expected_bits
          and result.corrections == sorted(errors))
    checker.check(name, ok, "status %s reason %s corrections %s expected %s"
                  % (result.status, result.reason, result.corrections, errors))

    # Forney values against the injected patterns
    direct = {j: pattern_syndrome(p) for j, p in errors}
    found = {w.row: w.error_value for w in result.walk if w.bad}
    checker.check(name + " forney", found == direct)
    return result


def self_test():
    checker = Checker()
    rng = random.Random(20260101)

    # fields
    checker.check("p8 primitive", is_primitive(GF8))
    checker.check("p16 primitive", is_primitive(GF16))
    checker.check("p8 powers distinct", len(set(GF8.exp[:GF8.order])) == GF8.order)
    checker.check("p16 powers distinct", len(set(GF16.exp[:GF16.order])) == GF16.order)
    for gf in (GF8, GF16):
        pairs = [(rng.randrange(gf.size), rng.randrange(gf.size)) for _ in range(2000)]
        checker.check("GF(2^%d) table multiply" % gf.width,
                      all(gf.mul(a, b) == gf.mul_bitwise(a, b) for a, b in pairs))
    checker.check("GF(2^16) inversion chain",
                  all(GF16.mul(a, inverse_itoh_tsujii(a)) == 1 for a in range(1, GF16.size)))
    checker.check("GF(2^16) inversion chain of zero", inverse_itoh_tsujii(0) == 0)
    checker.check("GF(2^8) subfield closed under x^256",
                  len(set(SUBFIELD)) == 256 and all(GF16.frobenius(v, 8) == v for v in SUBFIELD))
    checker.check("GF(2^16) inversion by norm",
                  all(forney_quotient(1, a) == GF16.inv(a) for a in range(1, GF16.size)))
    checker.check("GF(2^16) inversion by norm of zero", forney_quotient(1, 0) == 0)

    # inner code and parity columns
    windows = all(gf2_rank(POSITION_SYNDROME[i:i + PARITY_WIDTH]) == PARITY_WIDTH
                  for i in range(ROW_BITS - PARITY_WIDTH + 1))
    checker.check("every 16-bit window independent", windows)
    checker.check("parity inverse",
                  all(apply_matrix(PARITY_COLUMNS, PARITY_INVERSE[m]) == 1 << m
                      for m in range(PARITY_WIDTH)))
    checker.check("outer parity inverse",
                  all(gf16_matrix_vector(OUTER_PARITY_MATRIX, [OUTER_PARITY_INVERSE[r][c] for r in
                                                               range(NUM_SYNDROMES)])
                      == [1 if r == c else 0 for r in range(NUM_SYNDROMES)]
                      for c in range(NUM_SYNDROMES)))

    # layout
    data = bytes(rng.getrandbits(8) for _ in range(FRAME_BYTES))
    rows = rows_from_bytes(data)
    checker.check("bytes to rows and back", bytes_from_rows(rows) == data)
    checker.check("rows to beats and back", len(beats_from_rows(rows)) == FRAME_BEATS
                  and rows_from_beats(beats_from_rows(rows)) == rows)
    checker.check("byte 0 bit 0 location", byte_location(0, 0) == (0, 0))
    checker.check("byte 895 bit 7 location", byte_location(895, 7) == (55, 127))
    checker.check("byte 896 bit 0 location", byte_location(896, 0) == (56, 0))
    checker.check("byte 1024 bit 0 location", byte_location(1024, 0) == (65, 16))
    checker.check("byte 1063 bit 7 location", byte_location(1063, 7) == (67, 111))
    single = bytearray(FRAME_BYTES)
    single[1063] = 0x80
    checker.check("last data bit in row 67 bit 111", rows_from_bytes(single)[67] == 1 << 111)
    checker.check("beat 0 is row bits 31:0", beats_from_rows(rows)[0] == rows[0] & 0xFFFFFFFF)
    checker.check("beat 3 is row bits 127:96", beats_from_rows(rows)[3] == rows[0] >> 96)

    # fold convention
    sample = [rng.randrange(1 << 16) for _ in range(ROWS)]
    checker.check("Horner fold equals direct sum",
                  outer_syndromes(sample) == outer_syndromes_direct(sample))

    # encoder
    frames = [random_frame(rng) for _ in range(200)]
    checker.check("200 frames have zero outer syndromes",
                  all(not any(outer_syndromes([row_syndrome(r) for r in f])) for f in frames))
    checker.check("200 frames decode clean",
                  all(decode_frame(f).status == STATUS_CLEAN and decode_frame(f).rows == f for f in frames))
    data = bytes(rng.getrandbits(8) for _ in range(FRAME_BYTES))
    checker.check("encoder keeps data", bytes_from_rows(encode(data)) == data)
    single_frame = encode(bytes([1]) + bytes(FRAME_BYTES - 1))
    checker.check("one data bit gets parity", not any(outer_syndromes(
        [row_syndrome(r) for r in single_frame])) and any(r >> PARITY_LOW_BIT for r in single_frame))

    # quadratic map and row solver
    ok = True
    for c in range(256):
        if parity(c & TRACE_MASK) == 0:
            y = apply_matrix(QUADRATIC_MAP, c)
            ok &= GF8.mul(y, y) ^ y == c
        else:
            ok &= all(GF8.mul(y, y) ^ y != c for y in range(256))
    checker.check("quadratic map solves every Tr(c) = 0", ok)
    checker.check("row solver: every one-bit pattern",
                  all(solve_row(POSITION_SYNDROME[i]).positions == (i,) for i in range(ROW_BITS)))
    checker.check("row solver: every two-bit pattern",
                  all(solve_row(pattern_syndrome((a, b))).positions == (a, b)
                      and solve_row(pattern_syndrome((a, b))).ok
                      for a in range(ROW_BITS) for b in range(a + 1, ROW_BITS)))
    checker.check("row solver: patterns reaching past the row",
                  all(not solve_row(pattern_syndrome((a, b))).ok
                      for a in range(255) for b in range(max(a + 1, ROW_BITS), 255)))
    checker.check("row solver: zero syndrome", not solve_row(0).ok)
    checker.check("row solver: S1 = 0, S3 != 0", not solve_row(0x0100).ok)

    # key equation length
    for trial in range(500):
        syndromes = [rng.randrange(1 << 16) for _ in range(NUM_SYNDROMES)]
        if trial < NUM_SYNDROMES:
            syndromes = [0] * NUM_SYNDROMES
            syndromes[trial] = rng.randrange(1, 1 << 16)
        if any(syndromes):
            key = ribm(syndromes)
            if not checker.check("L >= 1 for nonzero syndromes", key.length >= 1, str(syndromes)):
                break

    # correctable frames
    original = frames[0]
    directed = [
        ("row 0 alone", random_errors(rng, [0])),
        ("row 67 alone", random_errors(rng, [67])),
        ("rows 62..67", random_errors(rng, range(62, 68), (2,))),
        ("rows 0..5", random_errors(rng, range(0, 6))),
        ("parity rows, parity bits", [(j, tuple(sorted(rng.sample(range(112, 128), 2))))
                                      for j in (56, 60, 63, 64, 66, 67)]),
        ("row 0 bits 0 and 127", [(0, (0, 127))]),
        ("row 67 bit 127", [(67, (127,))]),
    ]
    for name, errors in directed:
        result = expect_corrected(checker, name, original, errors)
        checker.check(name + " L", result.key_equation.length == len(errors))
    for count in range(0, T + 1):
        for trial in range(40):
            original = frames[trial]
            errors = random_errors(rng, sorted(rng.sample(range(ROWS), count)))
            if count == 0:
                checker.check("no errors", decode_frame(original).status == STATUS_CLEAN)
                continue
            result = expect_corrected(checker, "%d bad rows" % count, original, errors)
            top = result.key_equation.states[-1].delta[2 * T + 1:]
            checker.check("%d bad rows: PEs 13..18 zero" % count, not any(top))

    # uncorrectable frames
    trials = 5000
    flagged = 0
    causes = {"L > 6": 0, "row count": 0, "row solver": 0}
    for trial in range(trials):
        errors = random_errors(rng, sorted(rng.sample(range(ROWS), T + 1)))
        result = decode_frame(inject(frames[trial % 200], errors))
        if result.status == STATUS_UNCORRECTABLE:
            flagged += 1
            if result.reason.startswith("L ="):
                causes["L > 6"] += 1
            elif "rows found" in result.reason:
                causes["row count"] += 1
            else:
                causes["row solver"] += 1
    print("7 bad rows: %d of %d flagged uncorrectable, %d miscorrected (by cause: %s)"
          % (flagged, trials, trials - flagged, ", ".join("%s %d" % item for item in causes.items())))
    checker.check("7 bad rows flagged", flagged == trials)

    triple = [(20, (3, 50, 101))]
    result = decode_frame(inject(frames[1], triple))
    checker.check("3-bit row error flagged", result.status == STATUS_UNCORRECTABLE, result.reason)
    triple_flagged = 0
    triple_trials = 4000
    for _ in range(triple_trials):
        if not solve_row(pattern_syndrome(rng.sample(range(ROW_BITS), 3))).ok:
            triple_flagged += 1
    print("3-bit row errors: %d of %d flagged by the row solver (code property, not asserted)"
          % (triple_flagged, triple_trials))

    outside = errors_for_row_values({30: pattern_syndrome((5, 200))})
    result = decode_frame(inject(frames[2], outside))
    checker.check("2-bit pattern at 5 and 200 flagged", result.status == STATUS_UNCORRECTABLE
                  and "outside" in result.reason, result.reason)
    outside = errors_for_row_values({41: pattern_syndrome((130, 140)),
                                     7: pattern_syndrome((17,))})
    result = decode_frame(inject(frames[3], outside))
    checker.check("2-bit pattern at 130 and 140 flagged", result.status == STATUS_UNCORRECTABLE
                  and "outside" in result.reason, result.reason)
    outside = errors_for_row_values({12: pattern_syndrome((200,))})
    result = decode_frame(inject(frames[4], outside))
    checker.check("1-bit pattern at 200 flagged", result.status == STATUS_UNCORRECTABLE, result.reason)

    vector = LOCATOR_MISMATCH_VECTOR
    status, reason, _, key, walk, _ = decode_syndromes(vector)
    roots = sum(w.bad for w in walk)
    checker.check("S1 = 1 vector: L = 1, constant locator, no rows",
                  key.length == 1 and not any(key.locator[1:]) and key.locator[0] and roots == 0)
    checker.check("S1 = 1 vector flagged", status == STATUS_UNCORRECTABLE, reason)
    mismatch = errors_for_syndrome_vector(vector)
    result = decode_frame(inject(frames[5], mismatch))
    checker.check("S1 = 1 frame from 12 bad rows", result.syndromes == vector and len(mismatch) == 12)
    checker.check("S1 = 1 frame flagged", result.status == STATUS_UNCORRECTABLE, result.reason)

    vector = LONG_LOCATOR_VECTOR
    result = decode_frame(inject(frames[7], errors_for_syndrome_vector(vector)))
    checker.check("S12 = 1 frame: L = 12", result.syndromes == vector and result.key_equation.length == 12)
    checker.check("S12 = 1 frame flagged by L", result.status == STATUS_UNCORRECTABLE
                  and result.reason.startswith("L ="), result.reason)

    # comparison catches one flipped bit
    result = decode_frame(inject(frames[6], [(9, (4,))]))
    checker.check("comparison sees a flipped bit", result.rows != inject(frames[6], [(9, (5,))]))

    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return checker.failed == 0


# TEST VECTORS

VECTOR_KINDS = ["clean", "rows1", "rows2", "rows3", "rows4", "rows5", "rows6", "row0", "row67",
                "rows62_67", "parity", "rows7", "triple", "outside", "locator_mismatch", "locator_long"]


def vector_errors(kind, rng):
    if kind == "clean":
        return []
    if kind.startswith("rows") and kind[4:].isdigit():
        return random_errors(rng, sorted(rng.sample(range(ROWS), int(kind[4:]))))
    if kind == "row0":
        return random_errors(rng, [0])
    if kind == "row67":
        return random_errors(rng, [67])
    if kind == "rows62_67":
        return random_errors(rng, range(62, 68), (2,))
    if kind == "parity":
        return [(j, tuple(sorted(rng.sample(range(112, 128), 2))))
                for j in sorted(rng.sample(range(56, 68), 3))]
    if kind == "triple":
        return [(rng.randrange(ROWS), tuple(sorted(rng.sample(range(ROW_BITS), 3))))]
    if kind == "outside":
        return errors_for_row_values({rng.randrange(ROWS): pattern_syndrome((rng.randrange(64),
                                                                             rng.randrange(128, 255)))})
    if kind == "locator_mismatch":
        return errors_for_syndrome_vector(LOCATOR_MISMATCH_VECTOR)
    if kind == "locator_long":
        return errors_for_syndrome_vector(LONG_LOCATOR_VECTOR)
    raise ValueError(kind)


def write_vectors(directory, seed, frames):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    header = "// generated by: python3 model/ecc_model.py --vectors %s --seed %d --frames %d\n" % (
        directory, seed, frames)
    names = ["frames_in.hex", "rows_out.hex", "status.hex", "row_syndromes.hex",
             "outer_syndromes.hex", "locator.hex", "cases.txt"]
    files = {name: open(os.path.join(directory, name), "w") for name in names}
    for handle in files.values():
        handle.write(header)
    files["status.hex"].write("// per frame: status (0 clean, 1 corrected, 2 uncorrectable), rows, bits\n")
    files["locator.hex"].write("// per frame: L, PEs 6..12 (lambda_0..lambda_6), PEs 0..5 (omega_0..omega_5)"
                               " after iteration 12; all zero when clean\n")
    files["rows_out.hex"].write("// rows of an uncorrectable frame are the received rows; compare status only\n")

    for index in range(frames):
        kind = VECTOR_KINDS[index % len(VECTOR_KINDS)]
        original = random_frame(rng)
        errors = vector_errors(kind, rng)
        received = inject(original, errors)
        result = decode_frame(received)
        key = result.key_equation

        label = "// frame %d %s\n" % (index, kind)
        for name in ("frames_in.hex", "rows_out.hex", "row_syndromes.hex", "outer_syndromes.hex",
                     "locator.hex", "status.hex"):
            files[name].write(label)
        for beat in beats_from_rows(received):
            files["frames_in.hex"].write("%08x\n" % beat)
        for row in result.rows:
            files["rows_out.hex"].write("%032x\n" % row)
        for s in result.row_syndromes:
            files["row_syndromes.hex"].write("%04x\n" % s)
        for s in result.syndromes:
            files["outer_syndromes.hex"].write("%04x\n" % s)
        locator_words = [0] * (1 + 2 * T + 1)
        if key is not None:
            locator_words = [key.length] + key.locator + key.evaluator
        for word in locator_words:
            files["locator.hex"].write("%04x\n" % word)
        files["status.hex"].write("%x %02x %02x\n" % (STATUS_CODE[result.status],
                                                     result.rows_corrected, result.bits_corrected))
        files["cases.txt"].write("frame %d kind %s status %s rows %d bits %d reason '%s'\n"
                                 % (index, kind, result.status, result.rows_corrected,
                                    result.bits_corrected, result.reason))
        files["cases.txt"].write("  injected %s\n" % errors)
        files["cases.txt"].write("  corrections %s\n" % result.corrections)
    for handle in files.values():
        handle.close()


# TRACE

def print_trace(seed, bad_rows, rows_list):
    rng = random.Random(seed)
    original = random_frame(rng)
    if rows_list:
        chosen = rows_list
    else:
        chosen = sorted(rng.sample(range(ROWS), bad_rows))
    errors = random_errors(rng, chosen)
    result = decode_frame(inject(original, errors))

    print("injected errors (row, positions): %s" % errors)
    print("\nrow syndromes (j, s, S1, S3)")
    for j, s in enumerate(result.row_syndromes):
        s1, s3 = split_syndrome(s)
        print("  %2d %04x %02x %02x" % (j, s, s1, s3))
    print("\nouter syndromes")
    for k, s in enumerate(result.syndromes, 1):
        print("  S_%d = %04x" % (k, s))
    key = result.key_equation
    if key is None:
        print("\nstatus %s" % result.status)
        return
    print("\nkey equation: PE registers after each iteration (r = 0 is the initial load)")
    for r, state in enumerate(key.states):
        print("  r %2d gamma %04x k %3d" % (r, state.gamma, state.k))
        print("    delta " + " ".join("%04x" % v for v in state.delta))
        print("    theta " + " ".join("%04x" % v for v in state.theta))
    print("\nL = %d (k = %d)" % (key.length, key.k))
    print("lambda_0..6 " + " ".join("%04x" % v for v in key.locator))
    print("omega_0..5  " + " ".join("%04x" % v for v in key.evaluator))
    if result.walk:
        print("\nrow walk (j, x, Lambda(x), Lambda_odd(x), x^13 Omega(x), bad, e_j)")
        for w in result.walk:
            print("  %2d %04x %04x %04x %04x %d %04x" % (w.row, w.x, w.locator_value, w.locator_odd,
                                                     w.evaluator_value, w.bad, w.error_value))
        print("\nForney steps of bad rows (j, D^256, D^257, N D^256, e_j) with D = Lambda_odd, N = x^13 Omega")
        for w in result.walk:
            if w.bad:
                print("  %2d %04x %04x %04x %04x" % (w.row, w.conjugate, w.norm, w.product, w.error_value))
    if result.solutions:
        print("\nrow solver (row, S1, S3, c, Tr(c), y, positions, result)")
        for j, s in result.solutions:
            print("  %2d %02x %02x %02x %d %02x %s %s" % (j, s.s1, s.s3, s.c, s.trace, s.y,
                                                       s.positions, s.reason))
    print("\nstatus %s rows %d bits %d %s" % (result.status, result.rows_corrected,
                                             result.bits_corrected, result.reason))


def print_constants():
    print("GF(2^8) trace mask (Tr(c) = parity(c & mask)): %02x" % TRACE_MASK)
    print("quadratic map M, column i = M applied to bit i of c:")
    print("  " + " ".join("%02x" % c for c in QUADRATIC_MAP))
    print("  rows (bit 7 of y first), columns c7..c0:")
    for bit in range(7, -1, -1):
        print("    y%d = " % bit + "".join(str((QUADRATIC_MAP[i] >> bit) & 1) for i in range(7, -1, -1)))
    print("locator start constants beta^(-67 i), i = 0..6: "
          + " ".join("%04x" % c for c in LOCATOR_START))
    print("locator step beta^i: " + " ".join("%04x" % c for c in LOCATOR_STEP))
    print("evaluator start constants beta^(-67 (i + 13)), i = 0..5: "
          + " ".join("%04x" % c for c in EVALUATOR_START))
    print("evaluator step beta^(i + 13): " + " ".join("%04x" % c for c in EVALUATOR_STEP))
    print("fold multipliers beta^k, k = 1..12: " + " ".join("%04x" % c for c in FOLD_MULTIPLIER))
    print("subfield key bits of the norm: %s" % (SUBFIELD_BITS,))
    print("subfield inverse table, key 0..255:")
    for start in range(0, 256, 16):
        print("  %3d: " % start + " ".join("%04x" % SUBFIELD_INVERSE[i] for i in range(start, start + 16)))
    for n in (1, 3, 6, 8):
        print("GF(2^16) x^(2^%d) columns: " % n + " ".join("%04x" % c for c in GF16.frobenius_matrix(n)))
    print("parity inverse, column m = bits 127:112 for syndrome bit m: "
          + " ".join("%04x" % c for c in PARITY_INVERSE))
    print("position syndromes {S3, S1} for bits 0..127:")
    for start in range(0, ROW_BITS, 16):
        print("  %3d: " % start + " ".join("%04x" % POSITION_SYNDROME[i] for i in range(start, start + 16)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--vectors", metavar="DIR")
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--constants", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=15)
    parser.add_argument("--bad-rows", type=int, default=T)
    parser.add_argument("--rows", type=lambda s: [int(v) for v in s.split(",")], default=None)
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test() else 1
    if args.vectors:
        write_vectors(args.vectors, args.seed, args.frames)
        return 0
    if args.trace:
        print_trace(args.seed, args.bad_rows, args.rows)
        return 0
    if args.constants:
        print_constants()
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
