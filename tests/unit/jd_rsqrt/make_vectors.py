#!/usr/bin/env python3
"""Reciprocal square root vectors from the model"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import jd_engine  # noqa: E402
import jd_program  # noqa: E402


def main():
    out = sys.argv[1]
    with open(out, "w") as f:
        f.write(f"floor {jd_program.FLOOR}\n")
        for code in range(65536):
            p = code - 65536 if code & 0x8000 else code
            m, e = jd_engine.rsqrt(max(p, jd_program.FLOOR))
            f.write(f"{code:04x} {m:03x} {e:x} {int(p < jd_program.FLOOR)}\n")
    print(f"make_vectors: 65536 pivots written to {out}")


if __name__ == "__main__":
    main()
