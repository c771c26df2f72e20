#!/usr/bin/env python3
"""Job table from the model's program"""

import argparse
import dataclasses
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, ".."))
sys.path.insert(0, HERE)

import jd_engine  # noqa: E402
import jd_program as prog  # noqa: E402

TABLE = os.path.join(ROOT, "rtl", "jd_job_table.sv")
ARRAY = os.path.join(ROOT, "rtl", "jd_lane_array.sv")
FB_BANKS = {prog.FB0, prog.FB1, prog.FB2, prog.FB3}
LO = {"0": 0, "r+1": 1, "4g": 2}
GSEL = {"all": 0, "upper": 1, "lower": 2, "diag": 3}
FMT = {"c16": 0, "smp8": 1}


class TableError(Exception):
    pass


def bank_code(bank):
    return 0 if bank == prog.SMP else prog.BANK_NUMBER[bank]


def region(name):
    return prog.REGIONS[name]


def dest_region(name):
    if name in prog.REGIONS:
        return prog.REGIONS[name]
    for item in prog.REGIONS.values():
        if item.bank == name and item.name.startswith("b_"):
            return item
    raise TableError(f"no region for destination {name}")


def stride(value, what):
    if value == 0:
        return 0
    if value < 0 or value & (value - 1) or value > 2048:
        raise TableError(f"{what}: stride {value} is not a power of two up to 2048")
    return value.bit_length()


def program_ops():
    """Operations in table order, with the Schur step loop marked."""
    ops = list(prog.setup_ops())
    steps = [prog.schur_step(s) for s in range(min(prog.STEP_CAP, 2))]
    for s in range(2, prog.STEP_CAP):
        again = prog.schur_step(s)
        for first, later in zip(steps[1], again):
            if dataclasses.replace(first, name="", step=None) != dataclasses.replace(later, name="", step=None):
                raise TableError(f"Schur step {s} differs from step 1, the loop cannot repeat it")
    entries = []
    for op in ops:
        entries.append((op, {}))
    # A chol closes a step and skips its solve once the pivots repeat; the last solve repeats the last step
    for s, (chol, solve) in enumerate(steps):
        entries.append((chol, {"step_end": 1}))
        entries.append((solve, {}))
    if len(steps) > 1:
        entries[-1][1]["loop_end"] = 1
        entries[-1][1]["loop_start"] = len(entries) - 2
    for op in prog.derive_ops():
        entries.append((op, {}))
    for f in range(2):
        for op in prog._field_ops(f):
            extra = {}
            if op.name == f"output{f + 1}":
                extra["field_end"] = 1 << f
                if f == 1:
                    check_block_marks(op)
            entries.append((op, extra))
    return entries


def floor_word():
    """Rounded floor that the scale pass gives a floored diagonal, in place of max(acc, FLOOR << shift).

    The array swaps it in only for flagged pivots (p < FLOOR). An accumulator that rounds to p = FLOOR must
    therefore give the same word, which holds for every FLOOR whose rounding band does not cross a step."""
    shift = prog.SHIFT_SCHUR
    _, e = jd_engine.rsqrt(prog.FLOOR)
    word = jd_engine.sat12(jd_engine.round_shift(prog.FLOOR << shift, e + 4))
    for acc in range((prog.FLOOR << shift) - (1 << (shift - 1)), prog.FLOOR << shift):
        if jd_engine.sat12(jd_engine.round_shift(acc, e + 4)) != word:
            raise TableError(f"FLOOR {prog.FLOOR}: accumulator {acc} rounds to the floor but not to its word")
    return word


def check_block_marks(op):
    """The array marks a block of output2 done by the row write of group 3, word 7 of eight."""
    rd = op.rowdest
    if op.rows != 1 or rd is None or op.pair or rd.word.base % 8 or rd.word.blk != 8:
        raise TableError(f"{op.name}: the block marks need one row a block at 8 words a block")
    if region(rd.region).bank != prog.VBANK[1]:
        raise TableError(f"{op.name}: v of field 2 must go to {prog.VBANK[1]}")


def banks_of(op):
    names = []
    if op.kind == "copy":
        names += [op.source, op.pair.x, op.pair.y]
        return {region(n).bank for n in names}
    for seg in op.segments:
        if seg.a.region:
            names.append(seg.a.region)
        names += [seg.b.x, seg.b.y]
    if op.init not in ("zero", "ident"):
        names += [op.init[1], op.init[2]]
    banks = {region(n).bank for n in names}
    if op.pair:
        banks.add(dest_region(op.pair.x).bank)
        banks.add(dest_region(op.pair.y).bank)
        if op.pair.split:
            banks.add(dest_region(op.pair.split[0]).bank)
            banks.add(dest_region(op.pair.split[1]).bank)
    if op.rowdest:
        banks.add(region(op.rowdest.region).bank)
    return banks


def encode(op, extra):
    """Fields of one operation: op-level dict and a list of segment dicts."""
    f = {"kind": 1, "rows": op.rows, "nblk": 1, "reverse": 0, "gsel": 0, "init": 0, "init_x": 0, "init_y": 0,
         "init_base": 0, "init_blk": 0, "init_row": 0, "init_grp": 0, "shift": 0, "nsh": 0, "noise": 0,
         "unit": 0, "pivot": 0, "scale": 0, "lzero": 0, "norm": 0, "r12": 0, "drain": 0, "pair": 0, "split": 0,
         "pair_x": 0, "pair_y": 0, "pair_x2": 0, "pair_y2": 0, "pair_base": 0, "pair_blk": 0, "pair_row": 0,
         "pair_grp": 0, "rowd": 0, "rowd_bank": 0, "rowd_base": 0, "rowd_blk": 0, "rowd_row": 0, "wspace": 0,
         "copy_mode": 0, "fb": 0, "field_end": 0, "step_end": 0, "loop_end": 0, "loop_start": 0,
         "ri": (0, 0), "rp": (0, 0), "rz": (0, 0)}
    f.update({k: v for k, v in extra.items()})
    f["fb"] = int(bool(banks_of(op) & FB_BANKS))
    name = op.name
    segs = []
    if op.kind == "copy":
        f["kind"] = 2
        source = region(op.source)
        seg = {"lo": 0, "hi_kind": 0, "tmod": 16, "only": 0, "blk": 0, "sub": 0, "fmt": 0,
               "a_bank": bank_code(source.bank), "a_conj": 0, "a_base": op.base, "a_blk": 0, "a_high": 0,
               "b_x": 0, "b_y": 0, "b_conj": 0, "b_base": 0, "b_blk": 0, "b_row": 0, "b_grp": 0, "b_low": 0,
               "b_high": 0, "ra": (source.start, source.end), "rx": (0, 0), "ry": (0, 0)}
        if op.base % 2:
            raise TableError(f"{name}: a copy source must start on a word")
        if op.row == 16 and op.col == 1:
            # Row order: two words a row and group, each filling two lanes
            f["copy_mode"] = 1
            seg.update({"hi_n": 2, "a_row": stride(16, name), "a_grp": stride(4, name), "a_low": stride(2, name)})
        elif op.row == 1 and op.col in (16, 64) and op.rows % 2 == 0:
            # Column order: a pair of rows at a time, four reads and one token from the held upper halves
            f["copy_mode"] = 0
            f["rows"] = op.rows // 2
            seg.update({"hi_n": 5, "a_row": stride(2, name), "a_grp": stride(4 * op.col, name),
                        "a_low": stride(op.col, name)})
        else:
            raise TableError(f"{name}: copy order row {op.row} col {op.col} not supported")
        segs.append(seg)
        pair = op.pair
        f["pair"] = 1
        f["pair_x"] = bank_code(region(pair.x).bank)
        f["pair_y"] = bank_code(region(pair.y).bank)
        f["pair_base"] = pair.word.base
        f["pair_blk"] = stride(pair.word.blk, name)
        f["pair_row"] = stride(pair.word.row, name)
        f["pair_grp"] = stride(pair.word.grp, name)
        f["rp"] = (region(pair.x).start, region(pair.x).end)
        f["wspace"] = 0
        return f, segs
    f["nblk"] = op.nblk
    f["reverse"] = int(op.reverse)
    f["gsel"] = GSEL[op.gsel]
    f["shift"] = op.shift & 0x3F
    f["nsh"] = op.nsh
    for option in op.options:
        if option not in f:
            raise TableError(f"{name}: unknown option {option}")
        f[option] = 1
    f["drain"] = int(op.drain)
    if op.init == "ident":
        f["init"] = 1
    elif op.init != "zero":
        _, ix, iy, word = op.init
        f["init"] = 2
        f["init_x"] = bank_code(region(ix).bank)
        f["init_y"] = bank_code(region(iy).bank)
        if word.low or word.high:
            raise TableError(f"{name}: the start address cannot depend on the term")
        f["init_base"] = word.base
        f["init_blk"] = stride(word.blk, name)
        f["init_row"] = stride(word.row, name)
        f["init_grp"] = stride(word.grp, name)
        if (region(ix).start, region(ix).end) != (region(iy).start, region(iy).end):
            raise TableError(f"{name}: start regions differ in range")
        f["ri"] = (region(ix).start, region(ix).end)
    if f["init"] and not 0 <= op.shift <= 7:
        raise TableError(f"{name}: a start value needs a shift of 0 to 7, not {op.shift}")
    if f["init"] and op.nsh:
        raise TableError(f"{name}: a start value cannot follow NSH")
    if op.rows > 16 and op.gsel != "all":
        raise TableError(f"{name}: group selection by row needs 16 rows at most")
    if op.pair:
        pair = op.pair
        f["pair"] = 1
        f["pair_x"] = bank_code(dest_region(pair.x).bank)
        f["pair_y"] = bank_code(dest_region(pair.y).bank)
        if pair.split:
            f["split"] = 1
            f["pair_x2"] = bank_code(dest_region(pair.split[0]).bank)
            f["pair_y2"] = bank_code(dest_region(pair.split[1]).bank)
        if pair.word.low or pair.word.high:
            raise TableError(f"{name}: a destination cannot depend on the term")
        f["pair_base"] = pair.word.base
        f["pair_blk"] = stride(pair.word.blk, name)
        f["pair_row"] = stride(pair.word.row, name)
        f["pair_grp"] = stride(pair.word.grp, name)
        f["rp"] = (dest_region(pair.x).start, dest_region(pair.x).end)
    if op.rowdest:
        rd = op.rowdest
        f["rowd"] = 1
        f["rowd_bank"] = bank_code(region(rd.region).bank)
        if rd.word.grp or rd.word.low or rd.word.high:
            raise TableError(f"{name}: a row destination moves by 2g only")
        f["rowd_base"] = rd.word.base
        f["rowd_blk"] = stride(rd.word.blk, name)
        f["rowd_row"] = stride(rd.word.row, name)
        f["rz"] = (region(rd.region).start, region(rd.region).end)
    # Write cycles of one result, less one
    cycles = 0
    if op.pair:
        cycles = 1
    if op.rowdest:
        cycles = 2
        pair_banks = {f["pair_x"], f["pair_y"], f["pair_x2"], f["pair_y2"]} if op.pair else set()
        if f["rowd_bank"] in pair_banks:
            cycles = 3
    f["wspace"] = max(cycles - 1, 0)
    if len(op.segments) > 3:
        raise TableError(f"{name}: more than three segments")
    for seg in op.segments:
        hi_kind, hi_n = (0, seg.hi) if isinstance(seg.hi, int) else ({"r": 1, "4g+4": 2}[seg.hi], 0)
        if seg.tmod not in (16, 31, 32):
            raise TableError(f"{name}: term modulus {seg.tmod}")
        d = {"lo": LO[seg.lo], "hi_kind": hi_kind, "hi_n": hi_n, "tmod": seg.tmod,
             "only": int(seg.only_block is not None), "blk": seg.only_block or 0, "sub": int(seg.subtract),
             "fmt": FMT[seg.a.fmt], "a_bank": 0, "a_conj": int(seg.a.conj), "a_base": 0, "a_blk": 0,
             "a_row": 0, "a_grp": 0, "a_low": 0, "a_high": 0, "ra": (0, 0)}
        a_region = region(seg.a.region)
        d["a_bank"] = bank_code(a_region.bank)
        ix = seg.a.index
        d["a_base"] = ix.base
        d["a_blk"] = stride(ix.blk, name)
        d["a_row"] = stride(ix.row, name)
        d["a_grp"] = stride(ix.grp, name)
        d["a_low"] = stride(ix.low, name)
        d["a_high"] = stride(ix.high, name)
        d["ra"] = (a_region.start, a_region.end)
        bx, by = region(seg.b.x), region(seg.b.y)
        w = seg.b.word
        d.update({"b_x": bank_code(bx.bank), "b_y": bank_code(by.bank), "b_conj": int(seg.b.conj),
                  "b_base": w.base, "b_blk": stride(w.blk, name), "b_row": stride(w.row, name),
                  "b_grp": stride(w.grp, name), "b_low": stride(w.low, name), "b_high": stride(w.high, name),
                  "rx": (bx.start, bx.end), "ry": (by.start, by.end)})
        segs.append(d)
    return f, segs


OP_FIELDS = [
    ("op_kind", 2, "kind"), ("op_rows", 7, "rows"), ("op_nblk", 5, "nblk"), ("op_reverse", 1, "reverse"),
    ("op_gsel", 2, "gsel"), ("op_init", 2, "init"), ("op_init_x", 4, "init_x"), ("op_init_y", 4, "init_y"),
    ("op_init_base", 9, "init_base"), ("op_init_blk", 4, "init_blk"), ("op_init_row", 4, "init_row"),
    ("op_init_grp", 4, "init_grp"), ("op_shift", 6, "shift"), ("op_nsh", 1, "nsh"), ("op_noise", 1, "noise"),
    ("op_unit", 1, "unit"), ("op_pivot", 1, "pivot"), ("op_scale", 1, "scale"), ("op_lzero", 1, "lzero"),
    ("op_norm", 1, "norm"), ("op_r12", 1, "r12"), ("op_drain", 1, "drain"), ("op_pair", 1, "pair"), ("op_split", 1, "split"),
    ("op_pair_x", 4, "pair_x"), ("op_pair_y", 4, "pair_y"), ("op_pair_x2", 4, "pair_x2"),
    ("op_pair_y2", 4, "pair_y2"), ("op_pair_base", 9, "pair_base"), ("op_pair_blk", 4, "pair_blk"),
    ("op_pair_row", 4, "pair_row"), ("op_pair_grp", 4, "pair_grp"), ("op_rowd", 1, "rowd"),
    ("op_rowd_bank", 4, "rowd_bank"), ("op_rowd_base", 9, "rowd_base"), ("op_rowd_blk", 4, "rowd_blk"),
    ("op_rowd_row", 4, "rowd_row"), ("op_wspace", 2, "wspace"), ("op_fb", 1, "fb"),
    ("op_field_end", 2, "field_end"), ("op_step_end", 1, "step_end"), ("op_loop_end", 1, "loop_end"),
    ("op_loop_start", 6, "loop_start"), ("op_copy_mode", 1, "copy_mode"),
]

SEG_ARRAYS = [("sg_lo", 2, "lo"), ("sg_hi_kind", 2, "hi_kind"), ("sg_hi_n", 7, "hi_n"), ("sg_tmod", 6, "tmod"),
              ("sg_blk", 5, "blk")]
SEG_BITS = [("sg_en", None), ("sg_only", "only")]

SEG_FIELDS = [
    ("sg_sub", 1, "sub"), ("sa_fmt", 2, "fmt"), ("sa_bank", 4, "a_bank"), ("sa_conj", 1, "a_conj"),
    ("sa_base", 12, "a_base"), ("sa_blk", 4, "a_blk"), ("sa_row", 4, "a_row"), ("sa_grp", 4, "a_grp"),
    ("sa_low", 4, "a_low"), ("sa_high", 4, "a_high"), ("sb_x", 4, "b_x"), ("sb_y", 4, "b_y"),
    ("sb_conj", 1, "b_conj"), ("sb_base", 9, "b_base"), ("sb_blk", 4, "b_blk"), ("sb_row", 4, "b_row"),
    ("sb_grp", 4, "b_grp"), ("sb_low", 4, "b_low"), ("sb_high", 4, "b_high"),
]


def ports_of(bank):
    return {0, 1} if bank == prog.SMP else {prog.BANK_NUMBER[bank]}


def bank_masks():
    """Banks that each path of the array reaches in the program, as the array's localparams."""
    value, xs, ys, writes = set(), set(), set(), set()
    samples = 0
    for op, _ in program_ops():
        if op.kind == "copy":
            source = ports_of(region(op.source).bank)
            value |= source
            xs |= source
            ys |= source
            writes |= ports_of(region(op.pair.x).bank) | ports_of(region(op.pair.y).bank)
            continue
        for seg in op.segments:
            if seg.a.fmt == "c16":
                value |= ports_of(region(seg.a.region).bank)
            if seg.a.fmt == "smp8":
                samples = 1
            xs |= ports_of(region(seg.b.x).bank)
            ys |= ports_of(region(seg.b.y).bank)
        if op.init not in ("zero", "ident"):
            xs |= ports_of(region(op.init[1]).bank)
            ys |= ports_of(region(op.init[2]).bank)
        if op.pair:
            for name in [op.pair.x, op.pair.y] + list(op.pair.split or []):
                writes |= ports_of(dest_region(name).bank)
        if op.rowdest:
            writes |= ports_of(region(op.rowdest.region).bank)

    def bits(banks):
        return "10'b" + "".join("1" if b in banks else "0" for b in reversed(range(10)))

    return {"VALUE_BANKS": bits(value), "X_BANKS": bits(xs), "Y_BANKS": bits(ys), "WRITE_BANKS": bits(writes),
            "SAMPLE_READS": f"1'b{samples}"}


def check_masks(array):
    """Compare the array's bank masks with the program."""
    text = open(array).read()
    wrong = []
    for name, value in bank_masks().items():
        match = re.search(rf"localparam logic( \[[^\]]*\])? {name} = ([^;]*);", text)
        if not match or match.group(2).strip() != value:
            wrong.append(f"{name} should be {value}")
    return wrong


def render(entries):
    lines = ["// Job program of the lane array, generated by python3 model/make_job_table.py", "",
             "module jd_job_table (",
             "  input  logic [5:0]      op,", "  input  logic [1:0]      seg,"]
    ports = []
    for name, width, _ in OP_FIELDS:
        ports.append(f"  output logic [{width - 1}:0] {name}" if width > 1 else f"  output logic       {name}")
    ports.append("  output logic [2:0]      sg_en")
    ports.append("  output logic [2:0]      sg_only")
    for name, width, _ in SEG_ARRAYS:
        ports.append(f"  output logic [2:0][{width - 1}:0] {name}")
    for name, width, _ in SEG_FIELDS:
        ports.append(f"  output logic [{width - 1}:0] {name}" if width > 1 else f"  output logic       {name}")
    for name in ("ra", "rx", "ry", "ri", "rp", "rz"):
        ports.append(f"  output logic [9:0]      {name}_lo")
        ports.append(f"  output logic [9:0]      {name}_hi")
    ports += ["  output logic [15:0]     c_one", "  output logic [15:0]     c_floor",
              "  output logic [11:0]     c_floor_w",
              "  output logic [5:0]      c_scale_shift", "  output logic [5:0]      c_nsh_bits",
              "  output logic [3:0]      c_step_cap", "  output logic [3:0]      c_converged_lsb",
              "  output logic [95:0]     op_label"]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    lines.append("  // Fixed-point constants")
    lines.append(f"  assign c_one = 16'd{prog.ONE};")
    lines.append(f"  assign c_floor = 16'd{prog.FLOOR};")
    lines.append(f"  assign c_floor_w = 12'd{floor_word()};")
    lines.append(f"  assign c_scale_shift = 6'd{prog.SCALE_SHIFT};")
    lines.append(f"  assign c_nsh_bits = 6'd{prog.NSH_BITS};")
    lines.append(f"  assign c_step_cap = 4'd{prog.STEP_CAP};")
    lines.append(f"  assign c_converged_lsb = 4'd{prog.CONVERGED_LSB};")
    lines.append("")

    # Operation fields
    lines.append("  // Operations")
    lines.append("  always_comb begin")
    for name, width, _ in OP_FIELDS:
        lines.append(f"    {name} = '0;")
    lines.append("    sg_en = '0;")
    lines.append("    sg_only = '0;")
    for name, _, _ in SEG_ARRAYS:
        lines.append(f"    {name} = '0;")
    for name in ("ri", "rp", "rz"):
        lines.append(f"    {name}_lo = '0;")
        lines.append(f"    {name}_hi = '0;")
    lines.append("    op_label = \"end\";")
    lines.append("    case (op)")
    for index, (f, segs, label) in enumerate(entries):
        lines.append(f"      6'd{index}: begin")
        lines.append(f"        op_label = \"{label}\";")
        for name, width, key in OP_FIELDS:
            if f[key]:
                lines.append(f"        {name} = {width}'d{f[key]};")
        for k, d in enumerate(segs):
            lines.append(f"        sg_en[{k}] = 1'b1;")
            if d["only"]:
                lines.append(f"        sg_only[{k}] = 1'b1;")
            for name, width, key in SEG_ARRAYS:
                if d[key]:
                    lines.append(f"        {name}[{k}] = {width}'d{d[key]};")
        for name in ("ri", "rp", "rz"):
            lo, hi = f[name]
            if hi:
                lines.append(f"        {name}_lo = 10'd{lo};")
                lines.append(f"        {name}_hi = 10'd{hi};")
        lines.append("      end")
    lines.append("      default: begin")
    lines.append("        op_kind = '0;")
    lines.append("      end")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")

    # Segment fields
    lines.append("  // Segments")
    lines.append("  always_comb begin")
    for name, width, _ in SEG_FIELDS:
        lines.append(f"    {name} = '0;")
    for name in ("ra", "rx", "ry"):
        lines.append(f"    {name}_lo = '0;")
        lines.append(f"    {name}_hi = '0;")
    lines.append("    case ({op, seg})")
    for index, (f, segs, label) in enumerate(entries):
        for k, d in enumerate(segs):
            lines.append(f"      {{6'd{index}, 2'd{k}}}: begin")
            for name, width, key in SEG_FIELDS:
                if d[key]:
                    lines.append(f"        {name} = {width}'d{d[key]};")
            for name in ("ra", "rx", "ry"):
                lo, hi = d[name]
                if hi:
                    lines.append(f"        {name}_lo = 10'd{lo};")
                    lines.append(f"        {name}_hi = 10'd{hi};")
            lines.append("      end")
    lines.append("      default: begin")
    lines.append("        sg_sub = 1'b0;")
    lines.append("      end")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def build():
    entries = []
    for op, extra in program_ops():
        f, segs = encode(op, extra)
        entries.append((f, segs, op.name[:12]))
    if len(entries) > 63:
        raise TableError("more than 63 operations")
    return render(entries), entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if the table differs from the model")
    parser.add_argument("--table", default=TABLE, help="table file to write or check")
    parser.add_argument("--array", default=ARRAY, help="array file whose bank masks are checked")
    args = parser.parse_args()
    try:
        text, entries = build()
    except TableError as error:
        print(f"make_job_table: FAIL {error}")
        return 1
    wrong = check_masks(args.array)
    for line in wrong:
        print(f"make_job_table: FAIL bank mask in {args.array}: {line}")
    if args.check:
        current = open(args.table).read() if os.path.exists(args.table) else ""
        if current != text:
            print(f"make_job_table: FAIL {args.table} differs from the model's program")
            return 1
        if wrong:
            return 1
        print(f"make_job_table: {len(entries)} operations, table and bank masks current")
        return 0
    with open(args.table, "w") as f:
        f.write(text)
    for index, (f, segs, label) in enumerate(entries):
        print(f"make_job_table: op {index:2d} {label:12s} kind {f['kind']} rows {f['rows']:2d} "
              f"blocks {f['nblk']:2d} segments {len(segs)}")
    print(f"make_job_table: {len(entries)} operations written to {args.table}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
