#!/usr/bin/env python3
"""Route 128-element permutations through the 13-stage Benes network and
write the four partition pattern rows of each one."""

import argparse
import sys
from pathlib import Path

ELEMENTS = 128
STAGES = 13
SWITCHES = 64
PARTITIONS = 4
ROW_BITS = 234
DIMENSIONS = [0, 1, 2, 3, 4, 5, 6, 5, 4, 3, 2, 1, 0]

COMMAND = "python3 tools/benes_patterns.py"


def switch_of(dim, lo):
    return ((lo >> (dim + 1)) << dim) | (lo & ((1 << dim) - 1))


def low_element(dim, switch):
    return ((switch >> dim) << (dim + 1)) | (switch & ((1 << dim) - 1))


def simulate(settings, data):
    data = list(data)
    for stage in range(STAGES):
        dim = DIMENSIONS[stage]
        for switch in range(SWITCHES):
            if settings[stage][switch]:
                lo = low_element(dim, switch)
                hi = lo + (1 << dim)
                data[lo], data[hi] = data[hi], data[lo]
    return data


def route(perm):
    """Looping algorithm. perm[y] is the source element of output y."""
    settings = [[0] * SWITCHES for _ in range(STAGES)]

    def solve(level, source):
        bit = 1 << level
        if level == 6:
            lo = min(source)
            settings[6][switch_of(6, lo)] = 0 if source[lo] == lo else 1
            return

        # two-colour the loops: partners on a switch go to different subnetworks
        dest = {x: y for y, x in source.items()}
        subnet = {}
        for start in sorted(source.values()):
            x = start
            colour = 0
            while x not in subnet:
                subnet[x] = colour
                partner = x ^ bit
                subnet[partner] = 1 - colour
                x = source[dest[partner] ^ bit]

        inner = [{}, {}]
        for y, x in source.items():
            side = subnet[x]
            if not x & bit:
                settings[level][switch_of(level, x)] = side
            if not y & bit:
                settings[STAGES - 1 - level][switch_of(level, y)] = side
            inner[side][(y & ~bit) | (side * bit)] = (x & ~bit) | (side * bit)

        for side in (0, 1):
            solve(level + 1, inner[side])

    solve(0, {y: perm[y] for y in range(ELEMENTS)})
    return settings


def middle_switch(q, n):
    """Stage and global switch of middle switch n of slice pair q."""
    slice_index = 2 * q + n // 6
    position = n % 6
    return 5 + position // 2, slice_index + 32 * (position % 2)


def make_rows(settings):
    rows = []
    for p in range(PARTITIONS):
        bits = [0] * ROW_BITS
        for k in range(5):
            for t in range(16):
                bits[16 * k + t] = settings[k][16 * p + t]
                bits[80 + 16 * k + t] = settings[8 + k][16 * p + t]
        for q in range(16):
            for m in range(3):
                stage, switch = middle_switch(q, 3 * p + m)
                bits[160 + 3 * q + m] = settings[stage][switch]
        for b in range(26):
            bits[208 + b] = sum(bits[8 * b:8 * b + 8]) & 1
        rows.append(sum(bit << i for i, bit in enumerate(bits)))
    return rows


def settings_from_rows(rows):
    settings = [[None] * SWITCHES for _ in range(STAGES)]
    for p, row in enumerate(rows):
        bits = [(row >> i) & 1 for i in range(ROW_BITS)]
        for b in range(26):
            if (sum(bits[8 * b:8 * b + 8]) + bits[208 + b]) & 1:
                raise ValueError(f"partition {p}: parity byte {b} is odd")
        for k in range(5):
            for t in range(16):
                settings[k][16 * p + t] = bits[16 * k + t]
                settings[8 + k][16 * p + t] = bits[80 + 16 * k + t]
        for q in range(16):
            for m in range(3):
                stage, switch = middle_switch(q, 3 * p + m)
                settings[stage][switch] = bits[160 + 3 * q + m]
    if any(s is None for stage in settings for s in stage):
        raise ValueError("a switch is not covered by any row")
    return settings


def check(perm, settings):
    """The settings and the rows made from them must both give perm."""
    ok = simulate(settings, range(ELEMENTS)) == list(perm)
    try:
        from_rows = settings_from_rows(make_rows(settings))
    except ValueError as error:
        print(f"row check: {error}", file=sys.stderr)
        return False
    return ok and simulate(from_rows, range(ELEMENTS)) == list(perm)


def fft_bit_reversal():
    return [int(f"{i:07b}"[::-1], 2) for i in range(ELEMENTS)]


def polar_subblock_interleaver(n_size=ELEMENTS):
    # 3GPP TS 38.212, Multiplexing and channel coding, section 5.4.1.1,
    # sub-block interleaving pattern P(i)
    pattern = [0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
               12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31]
    block = n_size // 32
    return [pattern[(32 * n) // n_size] * block + n % block for n in range(n_size)]


CASES = {
    "fft128_bitrev": ("128-point FFT bit reversal", fft_bit_reversal),
    "nr_polar_subblock128": ("NR polar sub-block interleaver, N = 128",
                             polar_subblock_interleaver),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args()

    failed = False
    for name, (title, make_perm) in CASES.items():
        perm = make_perm()
        if sorted(perm) != list(range(ELEMENTS)):
            print(f"{name}: not a permutation", file=sys.stderr)
            failed = True
            continue
        settings = route(perm)
        if not check(perm, settings):
            print(f"{name}: network check failed", file=sys.stderr)
            failed = True
            continue
        lines = [f"// generated by {COMMAND}",
                 f"// {title}: result element i is source element perm(i)",
                 "// one 234-bit pattern row per line, partitions 0 to 3"]
        lines += [f"{row:059x}" for row in make_rows(settings)]
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / f"{name}.hex").write_text("\n".join(lines) + "\n")
        print(f"{name}: routed and checked")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
