#!/usr/bin/env python3
# Bosham-PPU reference model

import random
import sys

P = 15 * 2**27 + 1
WORD_MASK = 2**31 - 1
COLUMNS = ("a", "b", "c", "qM", "qL", "qR", "qO", "qC")


def lane_op(a, b, c):
    if not (0 <= a <= WORD_MASK and 0 <= b <= WORD_MASK and 0 <= c <= WORD_MASK):
        raise ValueError("lane operand outside 31 bits: %r %r %r" % (a, b, c))
    return (a * b + c) % P


# Row packing
def pack_row(columns):
    value = 0
    for index, column in enumerate(columns):
        value |= (column & 0xFFFFFFFF) << (32 * index)
    return value


def unpack_row(row_data):
    return [(row_data >> (32 * index)) & WORD_MASK for index in range(8)]


def gate_residue(columns):
    a, b, c, q_m, q_l, q_r, q_o, q_c = [column & WORD_MASK for column in columns]
    u = lane_op(q_m, b, q_l)
    v = lane_op(q_o, c, q_c)
    w = lane_op(q_r, b, v)
    return lane_op(a, u, w)


def gate_residue_direct(columns):
    a, b, c, q_m, q_l, q_r, q_o, q_c = [column & WORD_MASK for column in columns]
    return (q_m * a * b + q_l * a + q_r * b + q_o * c + q_c) % P


# Tree node rule
def combine(left, right, beta, delta):
    """Parent of two level-(t-1) nodes, in the lane order of the tree engine."""
    level = len(left)
    if len(right) != level:
        raise ValueError("children of different levels")
    out = [0] * (level + 1)
    out[0] = lane_op(beta, right[0], left[0])
    for k in range(1, level):
        partial = lane_op(delta, right[k - 1], left[k])
        out[k] = lane_op(beta, right[k], partial)
    out[level] = lane_op(delta, right[level - 1], 0)
    return out


def perturbation_tree(residues, betas, deltas, n):
    """Depth-first reduction in row order, one pending node per level."""
    if len(residues) != 2**n:
        raise ValueError("expected %d residues, got %d" % (2**n, len(residues)))
    pending = [None] * (n + 1)
    for residue in residues:
        node = [residue % P]
        level = 0
        while pending[level] is not None:
            node = combine(pending[level], node, betas[level], deltas[level])
            pending[level] = None
            level += 1
        pending[level] = node
    if any(entry is not None for entry in pending[:n]) or pending[n] is None:
        raise RuntimeError("tree did not reduce to one root")
    return pending[n]


def reduce_levels(nodes, betas, deltas, first_level, last_level):
    """Nodes of last_level from the nodes of first_level - 1, built breadth first."""
    for t in range(first_level, last_level + 1):
        nodes = [combine(nodes[2 * j], nodes[2 * j + 1], betas[t - 1], deltas[t - 1])
                 for j in range(len(nodes) // 2)]
    return nodes


def tree_level_nodes(residues, betas, deltas, level):
    """Coefficients of every node at one level (level 0 gives the leaves)."""
    return reduce_levels([[residue % P] for residue in residues], betas, deltas, 1, level)


def poly_mul(first, second):
    product = [0] * (len(first) + len(second) - 1)
    for i, x in enumerate(first):
        for j, y in enumerate(second):
            product[i + j] = (product[i + j] + x * y) % P
    return product


def perturbation_direct(residues, betas, deltas, n):
    """Sum of f_i * prod over set bits t of (beta_t + X*delta_t)."""
    total = [0] * (n + 1)
    for i, residue in enumerate(residues):
        term = [residue % P]
        for t in range(n):
            if (i >> t) & 1:
                term = poly_mul(term, [betas[t] % P, deltas[t] % P])
        for k, coefficient in enumerate(term):
            total[k] = (total[k] + coefficient) % P
    return total


def perturbation(rows, betas, deltas, n, cross_check=None):
    """Coefficients c_0..c_n of F(X) for rows of eight columns."""
    residues = [gate_residue(row) for row in rows]
    coefficients = perturbation_tree(residues, betas, deltas, n)
    if cross_check is None:
        cross_check = n <= 12
    if cross_check:
        direct = perturbation_direct(residues, betas, deltas, n)
        if direct != coefficients:
            raise RuntimeError("tree and direct expansion disagree at n = %d" % n)
    return coefficients


# Coefficient store layout
def node_words(coefficients):
    """64-bit words of a level-t node slot: (c_0, c_t), then (c_1, c_2), (c_3, c_4), ..."""
    level = len(coefficients) - 1
    words = [coefficients[0] | (coefficients[level] << 32)] if level > 0 else [coefficients[0]]
    for index in range(1, (level + 2) // 2):
        low = coefficients[2 * index - 1]
        high = coefficients[2 * index] if 2 * index < level else 0
        words.append(low | (high << 32))
    return words


def words_to_node(words, level):
    coefficients = [0] * (level + 1)
    coefficients[0] = words[0] & 0xFFFFFFFF
    coefficients[level] = words[0] >> 32
    for k in range(1, level):
        word = words[(k + 1) >> 1]
        coefficients[k] = word & 0xFFFFFFFF if k & 1 else word >> 32
    return coefficients


def random_column(generator, non_canonical_rate=0.0):
    if generator.random() < non_canonical_rate:
        return generator.randrange(P, 2**31)
    return generator.randrange(P)


# Self-test
def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


def check_lane(generator):
    edges = [0, 1, P - 1, P, P + 1, WORD_MASK - 1, WORD_MASK]
    count = 0
    for a in edges:
        for b in edges:
            for c in edges:
                if lane_op(a, b, c) != (a * b + c) % P or not 0 <= lane_op(a, b, c) < P:
                    fail("lane_op(%d, %d, %d)" % (a, b, c))
                count += 1
    for _ in range(20000):
        a, b, c = (generator.randrange(2**31) for _ in range(3))
        if lane_op(a, b, c) != (a * b + c) % P:
            fail("lane_op(%d, %d, %d)" % (a, b, c))
        count += 1
    try:
        lane_op(2**31, 1, 0)
    except ValueError:
        pass
    else:
        fail("lane_op accepted a 32-bit operand")
    print("lane_op: %d cases match (a*b + c) mod p" % count)


def check_gate(generator):
    count = 0
    for _ in range(20000):
        rate = generator.choice([0.0, 0.2, 1.0])
        columns = [random_column(generator, rate) for _ in range(8)]
        if generator.random() < 0.2:
            columns = [column | (1 << 31) for column in columns]
        if gate_residue(columns) != gate_residue_direct(columns):
            fail("gate residue for %r" % columns)
        if unpack_row(pack_row(columns)) != [column & WORD_MASK for column in columns]:
            fail("row packing for %r" % columns)
        count += 1
    print("gate_residue: %d rows match qM*a*b + qL*a + qR*b + qO*c + qC" % count)


def check_small_cases():
    beta, delta = [5] + [0] * 23, [7] + [0] * 23
    if perturbation_tree([3, 4], beta, delta, 1) != [3 + 4 * 5, 4 * 7]:
        fail("n = 1 tree")
    beta, delta = [2, 3] + [0] * 22, [5, 7] + [0] * 22
    expected = [1 + 2 * 2 + 3 * 3 + 4 * 2 * 3, 2 * 5 + 3 * 7 + 4 * (2 * 7 + 5 * 3), 4 * 5 * 7]
    if perturbation_tree([1, 2, 3, 4], beta, delta, 2) != expected:
        fail("n = 2 tree")
    print("tree: n = 1 and n = 2 hand cases match")


def check_tree(generator):
    for n in range(1, 11):
        rows = [[random_column(generator, 0.1) for _ in range(8)] for _ in range(2**n)]
        betas = [random_column(generator, 0.1) for _ in range(24)]
        deltas = [random_column(generator, 0.1) for _ in range(24)]
        residues = [gate_residue(row) for row in rows]
        tree = perturbation_tree(residues, betas, deltas, n)
        direct = perturbation_direct(residues, betas, deltas, n)
        if tree != direct:
            fail("tree and direct expansion disagree at n = %d" % n)
        if tree_level_nodes(residues, betas, deltas, n) != [tree]:
            fail("level-by-level reduction disagrees at n = %d" % n)
        if perturbation(rows, betas, deltas, n) != tree:
            fail("perturbation() at n = %d" % n)
        print("tree: n = %2d, %4d rows, depth-first = direct = level by level" % (n, 2**n))

    n = 12
    residues = [generator.randrange(P) for _ in range(2**n)]
    betas = [generator.randrange(P) for _ in range(24)]
    deltas = [generator.randrange(P) for _ in range(24)]
    root = perturbation_tree(residues, betas, deltas, n)
    level8 = tree_level_nodes(residues, betas, deltas, 8)
    if len(level8) != 16 or any(len(node) != 9 for node in level8):
        fail("level-8 node shape")
    if reduce_levels(level8, betas, deltas, 9, n) != [root]:
        fail("root from level-8 nodes")
    print("tree: n = 12 root rebuilt from 16 level-8 nodes")


def check_layout(generator):
    for level in range(1, 25):
        coefficients = [generator.randrange(P) for _ in range(level + 1)]
        words = node_words(coefficients)
        if len(words) != (level + 2) // 2:
            fail("word count at level %d" % level)
        if words_to_node(words, level) != coefficients:
            fail("slot layout round trip at level %d" % level)
        if any(word & ((1 << 31) | (1 << 63)) for word in words):
            fail("bits 31 or 63 set at level %d" % level)
    print("layout: node words round trip at levels 1 to 24")


def main():
    generator = random.Random(20240601)
    print("p = %d (0x%08x)" % (P, P))
    check_lane(generator)
    check_gate(generator)
    check_small_cases()
    check_tree(generator)
    check_layout(generator)
    print("ppu_model self-test passed")


if __name__ == "__main__":
    main()
