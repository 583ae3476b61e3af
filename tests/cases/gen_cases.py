#!/usr/bin/env python3
"""Writes the testbench's column table and throughput windows into tests/cases/.

The column table is the project's own base matrix: 144 columns of weight 4 over
16 block rows with 256-bit circulants. Columns come in 36 groups of four, one
column per slice, that share their four block rows, so the testbench loads the
rows once per group. Every block row is used by exactly 36 columns.

The throughput testbench run puts 64 anchors (threshold 4) at offsets taken
within a window of 96 offsets in the first columns of the slices (0 to 3), in
their last columns (140 to 143), or in columns 0, 1, 142 and 143. The rows of
the chosen columns are disjoint in each of these three codewords, and every
other column is given shifts under which none of its variables has all four
checks inside the windows, so each slice has exactly the 64 anchors of its
chosen column.
"""

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
ROWS = 16
CIRCULANT = 256
COLUMNS = 144
GROUPS = 36
WINDOW = 96

# Block rows of the groups that hold the chosen columns
FIXED_GROUPS = {
    0: (0, 1, 2, 3),
    9: (4, 5, 6, 7),
    18: (8, 9, 10, 11),
    27: (12, 13, 14, 15),
    35: (0, 1, 4, 5),
    8: (2, 3, 6, 7),
    17: (8, 9, 12, 13),
    26: (10, 11, 14, 15),
}

CODEWORDS = {
    "first": (0, 1, 2, 3),
    "last": (140, 141, 142, 143),
    "mixed": (0, 1, 142, 143),
}
CHOSEN = sorted({c for columns in CODEWORDS.values() for c in columns})


class Random:
    """xorshift64*, so the output does not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed

    def next(self):
        x = self.state
        x ^= (x >> 12)
        x ^= (x << 25) & 0xFFFFFFFFFFFFFFFF
        x ^= (x >> 27)
        self.state = x
        return ((x * 0x2545F4914F6CDD1D) & 0xFFFFFFFFFFFFFFFF) >> 32

    def below(self, n):
        return self.next() % n

    def shuffled(self, items):
        items = list(items)
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]
        return items


def group_of(column):
    return (column // 4 + 9 * (column % 4)) % GROUPS


def choose_row_sets(rng):
    """Free groups take the rows with most uses left, so the rows end up balanced."""
    for attempt in range(1000):
        sets = dict(FIXED_GROUPS)
        left = [9] * ROWS
        for rows in sets.values():
            for r in rows:
                left[r] -= 1
        for group in range(GROUPS):
            if group in sets:
                continue
            best = None
            for _ in range(200):
                ranked = sorted(rng.shuffled(range(ROWS)), key=lambda r: -left[r])
                pool = [r for r in ranked if left[r] > 0][:6]
                if len(pool) < 4:
                    break
                rows = tuple(sorted(rng.shuffled(pool)[:4]))
                if rows in sets.values():
                    continue
                overlap = max(len(set(rows) & set(other)) for other in sets.values())
                if best is None or overlap < best[0]:
                    best = (overlap, rows)
                if overlap <= 2:
                    break
            if best is None or best[0] > 2:
                break
            sets[group] = best[1]
            for r in best[1]:
                left[r] -= 1
        if len(sets) == GROUPS and left == [0] * ROWS:
            return sets
    raise SystemExit("no balanced row sets")


def row_windows(table, starts, columns):
    """Start of the window of set checks in each block row of one throughput codeword."""
    window = {}
    for c in columns:
        rows, shifts = table[c]
        for k in range(4):
            window[rows[k]] = (starts[c] + shifts[k]) % CIRCULANT
    return window


def anchors_in_windows(rows, shifts, window):
    found = 0
    for j in range(CIRCULANT):
        if all(rows[k] in window and (j + shifts[k] - window[rows[k]]) % CIRCULANT < WINDOW for k in range(4)):
            found += 1
    return found


def clean(table, starts, column):
    rows, shifts = table[column]
    for chosen in CODEWORDS.values():
        if column in chosen:
            continue
        if anchors_in_windows(rows, shifts, row_windows(table, starts, chosen)):
            return False
    return True


def main():
    rng = Random(0x5453_0004_2024_0917)
    sets = choose_row_sets(rng)
    order = {group: rng.shuffled(sets[group]) for group in range(GROUPS)}
    table = {}

    # Chosen columns first, then every other column against their windows
    for attempt in range(10000):
        starts = {c: rng.below(CIRCULANT) for c in CHOSEN}
        for c in CHOSEN:
            table[c] = (order[group_of(c)], [rng.below(CIRCULANT) for _ in range(4)])
        if all(clean(table, starts, c) for c in CHOSEN):
            break
    else:
        raise SystemExit("no shifts for the chosen columns")

    for c in range(COLUMNS):
        if c in CHOSEN:
            continue
        for attempt in range(1000):
            table[c] = (order[group_of(c)], [rng.below(CIRCULANT) for _ in range(4)])
            if clean(table, starts, c):
                break
        else:
            raise SystemExit(f"no shifts for column {c}")

    lines = ["// Generated by tests/cases/gen_cases.py, do not edit. Column c on line c: rows[15:0] then shifts[31:0]."]
    for c in range(COLUMNS):
        rows, shifts = table[c]
        row_word = sum(r << (4 * k) for k, r in enumerate(rows))
        shift_word = sum(s << (8 * k) for k, s in enumerate(shifts))
        lines.append(f"{row_word:04x}{shift_word:08x}")
    (HERE / "column_table.hex").write_text("\n".join(lines) + "\n")

    lines = ["// Generated by tests/cases/gen_cases.py, do not edit. Chosen column[15:8] and first offset of its window[7:0]."]
    lines += [f"{c:02x}{starts[c]:02x}" for c in CHOSEN]
    (HERE / "windows.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
