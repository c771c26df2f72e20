#!/usr/bin/env python3
# Expected response buffers, pair copy and NSH from the reference model

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import jd_model  # noqa: E402

REG_CODE_MASK = 0x004
REG_SCRAMBLE = 0x010
REG_FIRST_SLOT = 0x014


def read_sets(case):
    """Estimate sets of a case with the code mask and scramble that set-up selection gives each."""
    folder = os.path.join(ROOT, "tests", "cases", case)
    commits = {-1: {}}
    after = -1
    with open(os.path.join(folder, "setup.txt")) as setup:
        for line in setup:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "after":
                after = int(fields[1])
                commits[after] = {}
                continue
            commits[after][int(fields[0], 16)] = int(fields[1], 16)
    with open(os.path.join(folder, "est.txt")) as est:
        words = [line.split() for line in est if line.strip()]
    if len(words) % 289:
        raise SystemExit(f"{case}: {len(words)} estimate words is not a whole number of sets")
    registers = {}
    pending = None
    current = None
    sets = []
    for index in range(len(words) // 289):
        if index - 1 in commits:
            registers.update(commits[index - 1])
            pending = dict(registers)
        chunk = words[289 * index:289 * (index + 1)]
        slot = int(chunk[0][2], 16) & 0xFF
        if pending is not None and ((slot - pending[REG_FIRST_SLOT]) & 0xFF) < 128:
            current = pending
            pending = None
        sets.append((current[REG_CODE_MASK], current[REG_SCRAMBLE], chunk))
    return sets


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: model_sets.py OUTPUT CASE...")
    lines = []
    count = 0
    for case in sys.argv[2:]:
        for mask, scramble, chunk in read_sets(case):
            data = [int(fields[2], 16) for fields in chunk]
            expected = jd_model.build_responses(data, mask, scramble)
            a_x, a_y = jd_model.pair_copy(expected)
            lines.append(f"set {mask:04x} {scramble:08x}")
            lines += [" ".join(fields) for fields in chunk]
            lines += [f"{word & 0xFFFFFFFFFFFFFFFF:016x}" for word in expected]
            lines.append(f"nsh {jd_model.response_nsh(expected)}")
            lines += [f"{word & 0xFFFFFFFFFFFFFFFF:016x}" for word in a_x + a_y]
            count += 1
            print(f"{case}: set {count} with code mask {mask:04x}")
    lines.append("end")
    with open(sys.argv[1], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{count} sets written to {sys.argv[1]}")


if __name__ == "__main__":
    main()
