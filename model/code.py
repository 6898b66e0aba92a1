import functools

import numpy as np

Z = 32
CB_PER_POSITION = 16
POSITION_BITS = Z * CB_PER_POSITION
EDGES = 24
POSITIONS = 75
USER_BITS = 32768
INFO_BITS = POSITION_BITS + 73 * 448 + 384

# BASE MATRIX
# Per layer kind (0 for a, 1 for b), the edges in read order as
# (position offset, CB, shift).
LAYER_EDGES = (
    (
        (0, 0, 15), (0, 2, 29), (0, 4, 2), (0, 6, 3),
        (0, 8, 30), (0, 10, 21), (0, 12, 5), (0, 14, 4),
        (0, 1, 1), (0, 3, 12), (0, 5, 18), (0, 7, 23),
        (0, 9, 14), (0, 11, 16), (0, 13, 17), (0, 15, 16),
        (1, 0, 0), (1, 2, 10), (1, 4, 13), (1, 6, 23),
        (1, 8, 12), (1, 10, 17), (1, 12, 29), (1, 14, 10),
    ),
    (
        (1, 1, 19), (1, 3, 7), (1, 5, 17), (1, 7, 4),
        (1, 9, 21), (1, 11, 24), (1, 13, 19), (1, 15, 31),
        (0, 0, 0), (0, 2, 30), (0, 4, 25), (0, 6, 5),
        (0, 8, 5), (0, 10, 13), (0, 12, 1), (0, 14, 19),
        (0, 1, 30), (0, 3, 26), (0, 5, 6), (0, 7, 18),
        (0, 9, 27), (0, 11, 28), (0, 13, 10), (0, 15, 14),
    ),
)

def edge_arrays(kind):
    edges = LAYER_EDGES[kind]
    offset = np.array([edge[0] for edge in edges])
    column_block = np.array([edge[1] for edge in edges])
    shift = np.array([edge[2] for edge in edges])
    return offset, column_block, shift


def edge_columns(kind):
    # Bit index of the CB seen by lane i on every edge, (EDGES, Z).
    _, _, shift = edge_arrays(kind)
    return (np.arange(Z)[None, :] + shift[:, None]) % Z


# PARITY CHECKS

def layer_syndrome(current, following, kind):
    offset, column_block, _ = edge_arrays(kind)
    columns = edge_columns(kind)
    syndrome = np.zeros(Z, dtype=np.uint8)
    for edge in range(EDGES):
        source = following if offset[edge] else current
        if source is None:
            continue
        syndrome ^= source[column_block[edge], columns[edge]]
    return syndrome


def sector_syndrome(codeword):
    positions = codeword.shape[0]
    syndrome = np.zeros((positions, 2, Z), dtype=np.uint8)
    for position in range(positions):
        following = codeword[position + 1] if position + 1 < positions else None
        for kind in (0, 1):
            syndrome[position, kind] = layer_syndrome(codeword[position], following, kind)
    return syndrome


def window_check_matrix(positions):
    # Dense H of a run of positions, every q+1 edge kept, for the girth check.
    rows = positions * 2 * Z
    matrix = np.zeros((rows, (positions + 1) * POSITION_BITS), dtype=np.int32)
    for position in range(positions):
        for kind in (0, 1):
            offset, column_block, _ = edge_arrays(kind)
            columns = edge_columns(kind)
            row_base = (2 * position + kind) * Z
            for edge in range(EDGES):
                base = (position + offset[edge]) * POSITION_BITS + column_block[edge] * Z
                matrix[row_base + np.arange(Z), base + columns[edge]] = 1
    return matrix


def four_cycles(positions=6):
    matrix = window_check_matrix(positions)
    overlap = matrix @ matrix.T
    np.fill_diagonal(overlap, 0)
    return int((overlap >= 2).sum() // 2)


# TERMINATION

def _termination_system():
    # Rows: checks of a(73), b(73), a(74), b(74). Columns: bits of CB12 to CB15
    # of position 74 in bit order.
    matrix = np.zeros((4 * Z, 4 * Z), dtype=np.uint8)
    for block, (kind, offset_wanted) in enumerate(((0, 1), (1, 1), (0, 0), (1, 0))):
        offset, column_block, _ = edge_arrays(kind)
        columns = edge_columns(kind)
        for edge in range(EDGES):
            if offset[edge] != offset_wanted or column_block[edge] < 12:
                continue
            unknown = (column_block[edge] - 12) * Z + columns[edge]
            matrix[block * Z + np.arange(Z), unknown] = 1
    return matrix


@functools.lru_cache(maxsize=None)
def termination_solver():
    # Gauss-Jordan elimination in column order; free columns are set to zero,
    # so the solution is a fixed linear map of the right-hand side.
    matrix = _termination_system()
    size = matrix.shape[0]
    work = np.concatenate([matrix, np.eye(size, dtype=np.uint8)], axis=1)
    pivots = []
    row = 0
    for column in range(size):
        candidates = np.nonzero(work[row:, column])[0]
        if candidates.size == 0:
            continue
        pivot = row + candidates[0]
        work[[row, pivot]] = work[[pivot, row]]
        others = np.nonzero(work[:, column])[0]
        others = others[others != row]
        work[others] ^= work[row]
        pivots.append(column)
        row += 1
    rank = row
    transform = work[:, size:]
    solution_map = np.zeros((size, size), dtype=np.uint8)
    for pivot_row, column in enumerate(pivots):
        solution_map[column] = transform[pivot_row]
    consistency = transform[rank:]
    free = sorted(set(range(size)) - set(pivots))
    return solution_map, consistency, rank, tuple(free)


def termination_rank():
    return termination_solver()[2]


# ENCODER

def info_layout(positions=POSITIONS):
    # Number of information CBs of every position. A shorter run, used for
    # short test sectors, is terminated the same way at its own last position.
    counts = np.full(positions, 14)
    counts[0] = 16
    counts[positions - 1] = 12
    return counts


def info_bits(positions=POSITIONS):
    return int(info_layout(positions).sum()) * Z


def _solve_single(codeword, position, kind, target_block):
    offset, column_block, shift = edge_arrays(kind)
    edge = int(np.nonzero((offset == 1) & (column_block == target_block))[0][0])
    codeword[position, target_block] = 0
    syndrome = layer_syndrome(codeword[position - 1], codeword[position], kind)
    codeword[position, target_block] = np.roll(syndrome, shift[edge])


def encode(info, positions=POSITIONS):
    info = np.asarray(info, dtype=np.uint8)
    assert positions >= 2 and info.shape == (info_bits(positions),)
    codeword = np.zeros((positions, CB_PER_POSITION, Z), dtype=np.uint8)
    start = 0
    for position, blocks in enumerate(info_layout(positions)):
        count = blocks * Z
        codeword[position, :blocks] = info[start:start + count].reshape(blocks, Z)
        start += count
        if 1 <= position <= positions - 2:
            _solve_single(codeword, position, 0, 14)
            _solve_single(codeword, position, 1, 15)

    last = positions - 1
    solution_map, consistency, _, _ = termination_solver()
    right_side = np.concatenate([
        layer_syndrome(codeword[last - 1], codeword[last], 0),
        layer_syndrome(codeword[last - 1], codeword[last], 1),
        layer_syndrome(codeword[last], None, 0),
        layer_syndrome(codeword[last], None, 1),
    ]).astype(np.int64)
    assert not ((consistency.astype(np.int64) @ right_side) % 2).any(), "termination system inconsistent"
    unknowns = (solution_map.astype(np.int64) @ right_side) % 2
    codeword[last, 12:] = unknowns.reshape(4, Z)

    assert not sector_syndrome(codeword).any(), "H times codeword is not zero"
    return codeword


def info_from_user(user_bits):
    info = np.zeros(INFO_BITS, dtype=np.uint8)
    info[:USER_BITS] = user_bits
    return info
