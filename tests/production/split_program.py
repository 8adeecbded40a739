#!/usr/bin/env python3
# ============================================================================
# split_program.py      Program pieces that start at a scan load
# ============================================================================

import argparse
import sys


def fail(message):
    sys.exit(f"split_program.py: {message}")


def cycles_of(line):
    words = line.split()
    if words[0] == "V":
        return 1
    if words[0] == "R":
        return int(words[1])
    return 0


def compared_in(line):
    words = line.split()
    if words[0] == "V":
        return len(words[3]) - words[3].count("X")
    return 0


def masked_copy(line):
    words = line.split()
    if not words or words[0] != "V":
        return line, 0
    return f"V {words[1]} {words[2]} {'X' * len(words[3])}\n", compared_in(line)


def read_program(path):
    with open(path) as handle:
        lines = handle.readlines()
    header = []
    index = 0
    while index < len(lines) and not lines[index].startswith("segment "):
        header.append(lines[index])
        index += 1
    if index == len(lines):
        fail(f"{path} has no segment")
    return header, lines[index:]


# A piece may start at the line "pattern N" of a pattern whose load is
# followed by a capture, that is a cycle with scan_en low
def piece_starts(body, scan_en_column):
    starts = []
    segment = None
    for index, line in enumerate(body):
        words = line.split()
        if not words:
            continue
        if words[0] == "segment":
            segment = line
        elif words[0] == "pattern":
            starts.append((index, segment))
    return [(index, segment, first_capture(body, index, scan_en_column)) for index, segment in starts]


def first_capture(body, start, scan_en_column):
    for index in range(start + 1, len(body)):
        words = body[index].split()
        if not words:
            continue
        if words[0] in ("pattern", "segment"):
            return None
        if words[0] == "V" and words[1] == "scan" and words[2][scan_en_column] == "0":
            return index
    return None


# Cuts for pieces of at most LIMIT cycles, taken as late as they can be
def cuts_within(candidates, cycle_at, total, limit):
    cuts = []
    start = 0
    position = 0
    while total - start > limit:
        last = None
        while position < len(candidates) and cycle_at[candidates[position][2]] - start <= limit:
            last = candidates[position]
            position += 1
        if last is None or cycle_at[last[0]] <= start:
            return None
        cuts.append(last)
        start = cycle_at[last[0]]
    return cuts


def balanced_cuts(candidates, cycle_at, total, pieces):
    low, high = 1, total
    while low < high:
        middle = (low + high) // 2
        cuts = cuts_within(candidates, cycle_at, total, middle)
        if cuts is not None and len(cuts) <= pieces - 1:
            high = middle
        else:
            low = middle + 1
    cuts = cuts_within(candidates, cycle_at, total, low) or []
    # Spare pieces split the longest ones further where a cut is left
    while len(cuts) < pieces - 1:
        bounds = [0] + [cycle_at[cut[0]] for cut in cuts] + [total]
        spare = [candidate for candidate in candidates if candidate not in cuts]
        if not spare:
            break
        inside = {piece: [candidate for candidate in spare if bounds[piece] < cycle_at[candidate[0]] < bounds[piece + 1]]
                  for piece in range(len(bounds) - 1)}
        splittable = [piece for piece in inside if inside[piece]]
        if not splittable:
            break
        longest = max(splittable, key=lambda piece: bounds[piece + 1] - bounds[piece])
        middle = (bounds[longest] + bounds[longest + 1]) / 2
        cuts = sorted(cuts + [min(inside[longest], key=lambda candidate: abs(cycle_at[candidate[0]] - middle))])
    return cuts


def main():
    parser = argparse.ArgumentParser(description="Split a completed program into pieces that start at a scan load.")
    parser.add_argument("--program", required=True)
    parser.add_argument("--pieces", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder of piece_1.pvec ... and pieces.txt")
    arguments = parser.parse_args()

    header, body = read_program(arguments.program)
    inputs = next((line.split()[1:] for line in header if line.startswith("input ")), None)
    if inputs is None or "scan_en" not in inputs:
        fail(f"{arguments.program} names no scan_en input")
    column = inputs.index("scan_en")

    # The TAP entry puts every piece in the scan mode
    entry_end = next((index for index, line in enumerate(body[1:], 1) if line.startswith("segment ")), None)
    if not body[0].startswith("segment entry") or entry_end is None:
        fail("the program does not begin with the entry part")
    prefix = body[:entry_end]

    # Cut points at patterns with their own load, so that the longest
    # piece is as short as it can be. The parts after the last load stay in
    # the last piece.
    cycle_at = [0]
    for line in body:
        cycle_at.append(cycle_at[-1] + cycles_of(line))
    total = cycle_at[-1]
    candidates = [(index, segment, capture) for index, segment, capture in piece_starts(body, column) if capture is not None]
    cuts = balanced_cuts(candidates, cycle_at, total, arguments.pieces)
    if len(cuts) != arguments.pieces - 1:
        fail(f"no {arguments.pieces - 1} cut points")

    # Piece k runs up to the next cut's first capture, and from its own cut
    # with the strobes of the TAP entry and of the load masked, which the
    # piece before checks
    bounds = [(0, None, None)] + cuts + [(len(body), None, None)]
    report = []
    whole = sum(compared_in(line) for line in body)
    for piece in range(arguments.pieces):
        start, segment, capture = bounds[piece]
        end = bounds[piece + 1][2] if piece + 1 < arguments.pieces else len(body)
        lines = []
        masked = 0
        if piece > 0:
            for line in prefix:
                masked_line, count = masked_copy(line)
                lines.append(masked_line)
                masked += count
            lines.append(segment)
            for index in range(start, end):
                line = body[index]
                if index < capture:
                    line, count = masked_copy(line)
                    masked += count
                lines.append(line)
        else:
            lines = body[:end]
        compared = sum(compared_in(line) for line in lines)
        cycles = sum(cycles_of(line) for line in lines)
        path = f"{arguments.out}/piece_{piece + 1}.pvec"
        with open(path, "w") as handle:
            handle.write(f"# Piece {piece + 1} of {arguments.pieces} of {arguments.program}\n")
            handle.write("# Generated by tests/production/split_program.py\n")
            handle.writelines(line for line in header if not line.startswith("# "))
            handle.writelines(lines)
        report.append(f"piece {piece + 1}  cycles {cycles:>7}  compared {compared:>8}  masked {masked:>6}  from body line {start}")

    counted = sum(int(line.split()[5]) for line in report)
    report.append(f"whole  cycles {total:>7}  compared {whole:>8}")
    if counted != whole:
        fail(f"the pieces compare {counted} bits, the program {whole}")
    with open(f"{arguments.out}/pieces.txt", "w") as handle:
        handle.writelines(line + "\n" for line in report)
    for line in report:
        print(line)


if __name__ == "__main__":
    main()
