# Lane array engine model

import jd_program as prog

LANES = 4
ACC_LIMIT = 1 << 39

# Timing assumptions of the cycle estimate
READ_LATENCY = 3
WRITE_LATENCY = 8
SCALE_LATENCY = 3
RSQRT_LATENCY = 6
PIVOT_WAIT = 3 + READ_LATENCY + RSQRT_LATENCY
SCALE_DISTANCE = 4
OP_START = 2


class EngineError(Exception):
    pass


SATURATIONS = {}


def sat16(x, where=None):
    if -32768 <= x <= 32767:
        return x
    if where is not None:
        SATURATIONS[where] = SATURATIONS.get(where, 0) + 1
    return -32768 if x < -32768 else 32767


def sat12(x):
    return -2048 if x < -2048 else 2047 if x > 2047 else x


def round12(x, shift):
    """Round to 12 significant bits at bit 4: the stored word's x[15:4] is then exact."""
    return sat12(round_shift(x, shift + 4)) << 4


def round_shift(x, shift):
    if shift <= 0:
        return x << -shift
    return (x + (1 << (shift - 1))) >> shift


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def signed8(x):
    x &= 0xFF
    return x - 0x100 if x & 0x80 else x


def pack_value(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def pack_word(v0, v1):
    return pack_value(*v0) | (pack_value(*v1) << 32)


def unpack_word(word):
    return ((signed16(word), signed16(word >> 16)), (signed16(word >> 32), signed16(word >> 48)))


def rsqrt(p):
    """Mantissa m (1024..2047) and exponent e with 1/sqrt(p) close to m * 2^-(11+e)."""
    length = p.bit_length()
    e = (length - 1) >> 1
    q = p << (14 - 2 * e)
    y0 = RSQRT_TABLE[(q >> 9) - 32]
    s = (((y0 * y0) >> 10) * q) >> 16
    y1 = (y0 * (3 * 4096 - s)) >> 13
    m = min(2047, (y1 + 1) >> 1)
    return m, e


RSQRT_TABLE = [round(4096 * (32 / (i + 0.5)) ** 0.5) for i in range(32, 128)]


class Memory:
    """Ten banks of 64-bit words with a written flag per word."""

    def __init__(self):
        self.words = {bank: [0] * size for bank, size in prog.BANK_WORDS.items()}
        self.valid = {bank: [False] * size for bank, size in prog.BANK_WORDS.items()}
        self.owner = {bank: [None] * size for bank, size in prog.BANK_WORDS.items()}

    def write(self, bank, address, word, owner=None):
        self.words[bank][address] = word & 0xFFFFFFFFFFFFFFFF
        self.valid[bank][address] = True
        self.owner[bank][address] = owner

    def read(self, bank, address, what, owner=None):
        if not self.valid[bank][address]:
            raise EngineError(f"{what}: read of unwritten word {bank}[{address}]")
        if owner is not None and self.owner[bank][address] != owner:
            raise EngineError(f"{what}: {bank}[{address}] read as {owner} holds {self.owner[bank][address]}")
        return self.words[bank][address]

    def invalidate(self, bank):
        self.valid[bank] = [False] * prog.BANK_WORDS[bank]
        self.owner[bank] = [None] * prog.BANK_WORDS[bank]


class Access:
    """Checks one operand's accesses against its region."""

    def __init__(self, op, role, region_name):
        self.op = op
        self.role = role
        self.region = prog.REGIONS[region_name]

    def word(self, address):
        region = self.region
        if not region.start <= address < region.end:
            raise EngineError(f"{self.op}: {self.role} word {address} outside {region.name} "
                              f"[{region.start}, {region.end}) of {region.bank}")
        return address


def _dest_access(op, role, name):
    """Destination check: a bank name means the region that holds that bank's part of B."""
    if name in prog.REGIONS:
        return Access(op, role, name)
    for region in prog.REGIONS.values():
        if region.bank == name and region.name.startswith("b_"):
            return Access(op, role, region.name)
    raise EngineError(f"{op}: no region for {name}")


class Engine:
    def __init__(self, memory, code_mask, noise):
        self.mem = memory
        self.code_mask = code_mask
        self.noise = noise
        self.nsh = 0
        self.inv = [None] * 16
        self.pivot_codes = 0
        self.steps = 0
        self.solves = 0
        self.cycles = {}
        self.block_ready = {}
        self.trace = None

    # Operand fetch
    def _value(self, access, index, what):
        word = self.mem.read(access.region.bank, access.word(index >> 1), what, access.region.name)
        return unpack_word(word)[index & 1]

    def _sample(self, access, element, what):
        word = self.mem.read(access.region.bank, access.word(element >> 2), what, access.region.name)
        chip = word >> (16 * (element & 3))
        return signed8(chip) << 8, signed8(chip >> 8) << 8

    def _pair(self, xa, ya, address, what):
        x = self.mem.read(xa.region.bank, xa.word(address), what, xa.region.name)
        y = self.mem.read(ya.region.bank, ya.word(address), what, ya.region.name)
        return unpack_word(x) + unpack_word(y)

    # Operations
    def run(self, op):
        if op.kind == "copy":
            return self._copy(op)
        return self._mac(op)

    def _copy(self, op):
        source = Access(op.name, "source", op.source)
        dx = Access(op.name, "dest x", op.pair.x)
        dy = Access(op.name, "dest y", op.pair.y)
        for r in range(op.rows):
            for g in range(4):
                values = [self._value(source, op.base + op.row * r + op.col * (4 * g + l), op.name)
                          for l in range(LANES)]
                address = op.pair.word.at(r=r, g=g)
                self.mem.write(dx.region.bank, dx.word(address), pack_word(values[0], values[1]), dx.region.name)
                self.mem.write(dy.region.bank, dy.word(address), pack_word(values[2], values[3]), dy.region.name)
        # Two reads per row and group in row order, four per pair of rows in column order
        reads = op.rows * 4 * 2
        self.cycles[op.name] = reads + OP_START + WRITE_LATENCY
        return self.cycles[op.name]

    def _groups(self, op, r):
        if op.gsel == "all":
            return range(4)
        if op.gsel == "upper":
            return range(r // 4, 4)
        if op.gsel == "lower":
            return range(0, r // 4 + 1)
        return range(r // 4, r // 4 + 1)

    @staticmethod
    def _bound(spec, r, g):
        if isinstance(spec, int):
            return spec
        return {"0": 0, "r+1": r + 1, "4g": 4 * g, "r": r, "4g+4": 4 * g + 4}[spec]

    def _mac(self, op):
        name = op.name
        segs = []
        for seg in op.segments:
            a_access = Access(name, "a", seg.a.region)
            segs.append((seg, a_access, Access(name, "b x", seg.b.x), Access(name, "b y", seg.b.y)))
        if op.init != "zero" and op.init != "ident":
            _, ix, iy, iaff = op.init
            init_x, init_y = Access(name, "init x", ix), Access(name, "init y", iy)
        if op.pair:
            px = _dest_access(name, "dest x", op.pair.x)
            py = _dest_access(name, "dest y", op.pair.y)
            if op.pair.split:
                sx = _dest_access(name, "dest x", op.pair.split[0])
                sy = _dest_access(name, "dest y", op.pair.split[1])
        if op.rowdest:
            rd = Access(name, "row dest", op.rowdest.region)
        shift = op.shift + op.nsh * self.nsh
        timing = _Timing(op)
        for order in range(op.nblk):
            b = op.nblk - 1 - order if op.reverse else order
            for o in range(op.rows):
                r = op.rows - 1 - o if op.reverse else o
                for g in self._groups(op, r):
                    columns = [4 * g + l for l in range(LANES)]
                    acc = [[0, 0] for _ in range(LANES)]
                    read_banks = []
                    if op.init == "ident":
                        for l, j in enumerate(columns):
                            if j == r:
                                acc[l][0] = prog.ONE << op.shift
                    elif op.init != "zero":
                        address = iaff.at(b=b, r=r, g=g)
                        values = self._pair(init_x, init_y, address, name + " init")
                        for l in range(LANES):
                            acc[l] = [values[l][0] << op.shift, values[l][1] << op.shift]
                        read_banks.append((init_x.region.bank, init_y.region.bank))
                    terms = 0
                    for seg, a_access, bx, by in segs:
                        if seg.only_block is not None and seg.only_block != b:
                            continue
                        lo = self._bound(seg.lo, r, g)
                        hi = self._bound(seg.hi, r, g)
                        banks = (a_access.region.bank, bx.region.bank, by.region.bank)
                        for t in range(lo, hi):
                            # The last term reads row r-1 of group g, and of group r/4 where operand a is the
                            # op's own row-major output (G[r-1][r] in chol)
                            if op.drain and seg.hi == "r" and t == hi - 1:
                                own = op.rowdest is not None and seg.a.region == op.rowdest.region
                                read_banks.append(("drain", {g, r // 4} if own else {g}))
                            t_low, t_high = t % seg.tmod, t // seg.tmod
                            address = seg.b.word.at(b=b, r=r, g=g, t_low=t_low, t_high=t_high)
                            bvals = self._pair(bx, by, address, name)
                            # Truncate to 12 bits first; conjugation negates the truncated part
                            index = seg.a.index.at(b=b, r=r, g=g, t_low=t_low, t_high=t_high)
                            if seg.a.fmt == "smp8":
                                a = self._sample(a_access, index, name)
                            else:
                                a = self._value(a_access, index, name)
                            ar, ai = a[0] >> 4, -(a[1] >> 4) if seg.a.conj else a[1] >> 4
                            for l in range(LANES):
                                br, bi = bvals[l][0] >> 4, bvals[l][1] >> 4
                                if seg.b.conj:
                                    bi = -bi
                                pr = ar * br - ai * bi
                                pi = ar * bi + ai * br
                                if seg.subtract:
                                    pr, pi = -pr, -pi
                                acc[l][0] += pr
                                acc[l][1] += pi
                            terms += 1
                            read_banks.append(banks)
                    for l in range(LANES):
                        if abs(acc[l][0]) >= ACC_LIMIT or abs(acc[l][1]) >= ACC_LIMIT:
                            raise EngineError(f"{name}: accumulator overflow")
                    out = [[sat16(round_shift(acc[l][0], shift), name), sat16(round_shift(acc[l][1], shift), name)]
                           for l in range(LANES)]
                    pivot_value = out[(r - 4 * g) & 3][0]
                    if "r12" in op.options:
                        out = [[round12(acc[l][0], shift), round12(acc[l][1], shift)] for l in range(LANES)]
                    opts = op.options
                    pivoted = False
                    if "noise" in opts:
                        for l, j in enumerate(columns):
                            if j == r:
                                out[l][0] = sat16(out[l][0] + self.noise)
                    if "unit" in opts:
                        for l, j in enumerate(columns):
                            if j == r and not (self.code_mask >> j) & 1:
                                out[l] = [prog.ONE, 0]
                    if "pivot" in opts and g == r // 4:
                        p = pivot_value
                        if p < prog.FLOOR:
                            self.pivot_codes |= 1 << r
                        self.inv[r] = rsqrt(max(p, prog.FLOOR))
                        pivoted = True
                    if "scale" in opts:
                        if self.inv[r] is None:
                            raise EngineError(f"{name}: INV[{r}] used before it was set")
                        m, e = self.inv[r]
                        for l in range(LANES):
                            for c in range(2):
                                value = acc[l][c]
                                # The diagonal takes the floored pivot too, so G[r][r] is sqrt(max(p, FLOOR))
                                if pivoted and c == 0 and columns[l] == r:
                                    value = max(value, prog.FLOOR << shift)
                                w = sat12(round_shift(value, e + 4))
                                out[l][c] = round12(w * m, prog.SCALE_SHIFT)
                    if "lzero" in opts:
                        for l, j in enumerate(columns):
                            if j < r:
                                out[l] = [0, 0]
                    writes = []
                    if op.pair:
                        address = op.pair.word.at(b=b, r=r, g=g // 2 if op.pair.split else g)
                        if op.pair.split and g & 1:
                            xa, ya = sx, sy
                        else:
                            xa, ya = px, py
                        self.mem.write(xa.region.bank, xa.word(address), pack_word(out[0], out[1]), xa.region.name)
                        self.mem.write(ya.region.bank, ya.word(address), pack_word(out[2], out[3]), ya.region.name)
                        writes.append((xa.region.bank, ya.region.bank))
                    if op.rowdest:
                        address = op.rowdest.word.at(b=b, r=r) + 2 * g
                        self.mem.write(rd.region.bank, rd.word(address), pack_word(out[0], out[1]), rd.region.name)
                        self.mem.write(rd.region.bank, rd.word(address + 1), pack_word(out[2], out[3]), rd.region.name)
                        writes.append((rd.region.bank,))
                        writes.append((rd.region.bank,))
                    if self.trace is not None:
                        self.trace.append((name, b, r, g, [tuple(v) for v in out]))
                    timing.group(read_banks, writes, pivoted, "pivot" in opts, (order, o), g, b)
        SATURATIONS.pop(name, None)
        self.cycles[name] = timing.finish()
        self.block_ready[name] = dict(timing.block_ready)
        return self.cycles[name]


class _Timing:
    """Cycle estimate: one issue slot per term and per init, writes steal issue slots on busy banks.

    A pivot group's scale pass takes one issue slot once INV[r] is ready, while the next groups and rows issue."""

    def __init__(self, op):
        self.cycle = OP_START
        self.last_issue = OP_START - 1
        self.pending = []
        self.rewrites = []
        self.inv_ready = {}
        self.rsqrt_free = 0
        self.landed = {}
        self.block_ready = {}
        self.last_write = 0
        self.scaled = "scale" in op.options

    def group(self, read_banks, writes, pivoted, waits_inv, row, g, block):
        for index, banks in enumerate(read_banks):
            if banks[0] == "drain":
                self._drain(row, banks[1])
                continue

            # A group of the pivot's row needs INV[r] at its scale pass, four cycles after its last term
            if waits_inv and not pivoted and index == len(read_banks) - 1:
                self.cycle = max(self.cycle, self.inv_ready[row] - SCALE_DISTANCE)
            self._issue(banks)
        if pivoted:
            # The pivot reaches the rsqrt unit after the round stage, one pivot at a time
            start = max(self.last_issue + PIVOT_WAIT - RSQRT_LATENCY, self.rsqrt_free)
            self.rsqrt_free = start + RSQRT_LATENCY
            self.inv_ready[row] = self.rsqrt_free
            self.rewrites.append((self.rsqrt_free, writes, row, g, block))
            return
        ready = self.cycle + WRITE_LATENCY + (SCALE_LATENCY if self.scaled else 0)
        self._result(ready, writes, row, g, block)

    def _result(self, ready, writes, row, g, block):
        for banks in writes:
            self.pending.append((ready, banks))
            ready += 1
        self.landed[(row, g)] = max(self.landed.get((row, g), 0), ready)
        self.block_ready[block] = max(self.block_ready.get(block, 0), ready)
        self.last_write = max(self.last_write, ready)

    def _rewrite(self, needed=lambda row, g: False):
        """Place the scale passes of pivot groups that are due, and those up to the last that a drain waits for."""
        last = max((index for index, item in enumerate(self.rewrites) if needed(item[2], item[3])), default=-1)
        while self.rewrites and (last >= 0 or self.rewrites[0][0] <= self.cycle):
            due, writes, row, g, block = self.rewrites.pop(0)
            last -= 1

            # Take a free slot after the last issue, in a stall if there is one
            slot = max(due, self.last_issue + 1)
            if slot >= self.cycle:
                self.cycle = slot + 1
            self.last_issue = max(self.last_issue, slot)
            ready = slot + 1 + WRITE_LATENCY + SCALE_LATENCY + RSQRT_LATENCY - PIVOT_WAIT
            self._result(ready, writes, row, g, block)

    def _drain(self, row, groups):
        self._rewrite(lambda key, g: key < row and g in groups)
        earlier = [ready for (key, g), ready in self.landed.items() if key < row and g in groups]
        if earlier:
            self.cycle = max(self.cycle, max(earlier) + 1)

    def _issue(self, banks):
        while True:
            self._rewrite()
            due = [w for w in self.pending if w[0] <= self.cycle]
            clash = [w for w in due if any(bank in banks for bank in w[1])]
            self.pending = [w for w in self.pending if w[0] > self.cycle]
            if not clash:
                break
            self.cycle += 1
        self.last_issue = self.cycle
        self.cycle += 1

    def finish(self):
        self._rewrite(lambda row, g: True)
        return max(self.cycle, self.last_write + 1)
