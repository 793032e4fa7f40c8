import contextlib
import heapq
import io

from cbf import chase

WORD_BITS = 219
LOAD_SLOTS = 16
RF_WORDS = 32
SCALARS = 16
PREDICATES = 8
CONSTANT_WORDS = 16
MACRO_WORDS = 128

# sub-field widths from the lowest bit, per field
LANE_FIELDS = [("en", 1), ("acc", 1), ("wr", 1), ("a", 6), ("b", 6), ("ca", 1), ("cb", 1), ("neg", 1),
               ("bm", 2), ("sh", 5), ("dst", 6), ("pr", 4)]
RSQRT_FIELDS = [("en", 1), ("wide", 1), ("src", 5), ("dst", 4), ("pr", 4)]
CORDIC_FIELDS = [("en", 1), ("src", 5), ("dst", 4), ("pr", 4)]
ALU_FIELDS = [("op", 4), ("a", 5), ("b", 5), ("dst", 4), ("p", 3), ("imm", 6), ("pr", 4)]
MEMORY_FIELDS = [("en", 1), ("we", 1), ("addr", 7), ("a", 4), ("b", 4), ("pr", 4)]
REPORT_FIELDS = [("en", 1), ("kind", 3), ("a", 4), ("b", 4), ("p", 3)]
CHASE_FIELDS = [("en", 1)]

LAYOUT = [("lane0", LANE_FIELDS), ("lane1", LANE_FIELDS), ("rsqrt", RSQRT_FIELDS), ("cordic", CORDIC_FIELDS),
          ("alu0", ALU_FIELDS), ("alu1", ALU_FIELDS), ("mh", MEMORY_FIELDS), ("mv", MEMORY_FIELDS),
          ("report", REPORT_FIELDS), ("chase", CHASE_FIELDS)]

ALU_OPS = {"NOP": 0, "MOV": 1, "SEL": 2, "PACK": 3, "ADD": 4, "SUB": 5, "ADDS": 6, "SUBS": 7, "ABS": 8,
           "SHR": 9, "MAX": 10, "MIN": 11, "CMP": 12, "CFG": 13, "PSET": 14}
PREDICATE_OPS = (12, 13, 14)
REPORT_KINDS = {"HEADER": 0, "SIGLO": 1, "SIGHI": 2, "PHI": 3, "PSI": 4, "PAD": 5}

# latencies in slots, by CONTEXTS
LATENCIES = {
    2: {"alu": 1, "lane": 2, "mem": 2, "rsqrt": 3, "cordic": 6},
    3: {"alu": 1, "lane": 2, "mem": 2, "rsqrt": 2, "cordic": 4},
}
# a macro read sees a write issued this many slots before it
MACRO_WRITE_TO_READ = 1

# the report buffer is written only in the last cycles before the output reads it, so that engine writes and
# output reads of other groups never meet on its single port
REPORT_SPAN = 320
CAPTURE = 34
BEATS = 8


def report_window(contexts, latency):
    """First and last slot in which a report operation may issue."""
    first = -(-(latency - BEATS - REPORT_SPAN - CAPTURE) // contexts)
    # the packer writes the report buffer two cycles after the issue, and the write must come a cycle before
    # the output's read burst from F + L - 9, as model/check_schedule.py counts it
    last = (latency - BEATS - 1 - CAPTURE - (contexts - 1) - 4) // contexts
    return first, last


class AssemblyError(Exception):
    pass


# microword encoding

def field_offsets():
    offsets = {}
    bit = 0
    for name, subfields in LAYOUT:
        for sub, width in subfields:
            offsets[(name, sub)] = (bit, width)
            bit += width
    assert bit == WORD_BITS
    return offsets


OFFSETS = field_offsets()


def encode(slot):
    """slot: dict field name -> dict of sub-field values; absent fields are zero."""
    word = 0
    for name, values in slot.items():
        for sub, value in values.items():
            bit, width = OFFSETS[(name, sub)]
            if value < 0 or value >= (1 << width):
                raise AssemblyError(f"{name}.{sub} = {value} does not fit {width} bits")
            word |= value << bit
    return word


def decode(word):
    slot = {}
    for name, subfields in LAYOUT:
        values = {}
        for sub, width in subfields:
            bit, _ = OFFSETS[(name, sub)]
            values[sub] = (word >> bit) & ((1 << width) - 1)
        slot[name] = values
    return slot


# The sweep sequencer reads the words of B from S0 on at the hand-over. At the return it writes its result words
# into places that the assembler chooses among the words free in that slot, and that the program's package gives
# it: the words of Z and the flags into scalars, where the sort selects among them, the singular values and the
# scale word into the register file or scalars.
HANDOVER_INPUTS = [("s", n) for n in range(len(chase.HANDOVER["read"]))]
HANDOVER_RETURN = chase.HANDOVER.get("return_offset", chase.WINDOW)


# operands of the program graph

class Const:
    def __init__(self, index, re, im):
        self.index = index
        self.re = re
        self.im = im

    def __repr__(self):
        return f"C{self.index}({self.re},{self.im})"


class Value:
    """One value of the graph: a word, a predicate or a macro word."""

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.producer = None
        self.readers = []
        self.tie = None
        self.tied_by = None
        self.lane_only = True
        self.fixed = None
        self.pin = None
        self.result_space = None
        self.space = None
        self.loc = None
        self.issue = None
        self.visible = None
        self.last_read = None
        self.pending = 0

    def __repr__(self):
        return f"{self.name}@{self.space}{self.loc}"


class Step:
    def __init__(self, fields, reads, writes):
        self.fields = fields
        self.reads = reads
        self.writes = writes


class Op:
    def __init__(self, unit, steps, name, index):
        self.unit = unit
        self.steps = steps
        self.name = name
        self.index = index
        self.slot = None
        self.slots = None
        self.lane = None
        self.after = []
        self.earliest = 0

    def at(self, step):
        return self.slots[step] if self.slots is not None else self.slot + step


TRUE = Value("pred", "P0")
TRUE.fixed = 0
TRUE.loc = 0
TRUE.space = "p"
TRUE.visible = 0


def predicate_field(pred):
    if pred is None:
        return 0
    value, invert = pred if isinstance(pred, tuple) else (pred, False)
    return (8 if invert else 0) | value.loc


def predicate_value(pred):
    if pred is None:
        return None
    return pred[0] if isinstance(pred, tuple) else pred


class Builder:
    """Collects the operation graph of a program."""

    def __init__(self):
        self.ops = []
        self.values = []
        self.constants = []
        self.last_report = None
        self.last_report_value = None
        self.report_floor = 0

    # values

    def new_value(self, kind, name):
        value = Value(kind, name or f"v{len(self.values)}")
        self.values.append(value)
        return value

    def const(self, re, im=0):
        re &= 0xFFFF
        im &= 0xFFFF
        for c in self.constants:
            if (c.re, c.im) == (re, im):
                return c
        if len(self.constants) == CONSTANT_WORDS:
            raise AssemblyError("constant table full")
        c = Const(len(self.constants), re, im)
        self.constants.append(c)
        return c

    def inputs(self):
        words = []
        for index in range(RF_WORDS):
            value = self.new_value("word", f"h{index}")
            value.fixed = index
            value.space = "rf"
            value.visible = LOAD_SLOTS
            value.issue = -1
            words.append(value)
        return words

    def add(self, unit, steps, name=None):
        op = Op(unit, steps, name, len(self.ops))
        self.ops.append(op)
        for i, step in enumerate(steps):
            for value in step.reads:
                if isinstance(value, Value) and value is not TRUE:
                    value.readers.append((op, i))
            for value in step.writes:
                value.producer = (op, i)
        return op

    def _dst(self, kind, name, tie, pred=None):
        # a write that a predicate can suppress must update a value that is already there, or the register
        # would keep whatever an earlier value or an earlier subcarrier left in it
        if tie is None and predicate_value(pred) not in (None, TRUE):
            raise AssemblyError(f"{name}: predicated write of a new value")
        value = self.new_value(kind, name)
        if tie is not None:
            if tie.kind != kind:
                raise AssemblyError(f"{name}: tie to a value of another kind")
            if tie.tied_by is not None:
                raise AssemblyError(f"{tie.name} is updated twice")
            value.tie = tie
            tie.tied_by = value
        return value

    # lanes

    def chain(self, products, name=None):
        """A multiply-accumulate chain on one lane in consecutive slots.

        products: dicts with a, b and optional ca, cb, neg, bm, sh, pred, tie, write (bool), discard (a
        constant as the destination, which writes nothing). Returns the written values in order."""
        steps = []
        results = []
        for i, product in enumerate(products):
            fields = {"en": 1, "acc": 1 if i else 0, "a": product["a"], "b": product["b"],
                      "ca": product.get("ca", 0), "cb": product.get("cb", 0), "neg": product.get("neg", 0),
                      "bm": product.get("bm", 0), "sh": 0, "wr": 0, "pr": product.get("pred")}
            reads = [product["a"], product["b"]]
            writes = []
            write = product.get("write", i == len(products) - 1)
            if product.get("discard") is not None:
                fields["wr"] = 1
                fields["sh"] = product.get("sh", 15)
                fields["dst"] = product["discard"]
            elif write:
                fields["wr"] = 1
                fields["sh"] = product.get("sh", 15)
                dst = self._dst("word", product.get("name", name), product.get("tie"), product.get("pred"))
                dst.lane_only = product.get("space") != "s"
                fields["dst"] = dst
                writes.append(dst)
                results.append(dst)
                pv = predicate_value(product.get("pred"))
                if pv is not None:
                    reads.append(pv)
                if dst.tie is not None:
                    reads.append(dst.tie)
            steps.append(Step(fields, reads, writes))
        self.add("lane", steps, name)
        return results

    def mul(self, a, b, **options):
        product = dict(options, a=a, b=b)
        return self.chain([product], options.get("name"))[0]

    def dot(self, pairs, **options):
        products = []
        for i, pair in enumerate(pairs):
            a, b = pair[0], pair[1]
            extra = pair[2] if len(pair) > 2 else {}
            product = dict(extra, a=a, b=b, write=False)
            if i == len(pairs) - 1:
                product.update(options, write=True)
            products.append(product)
        return self.chain(products, options.get("name"))[0]

    # scalar units

    def _unary(self, unit, src, pred, tie, name, extra=None):
        dst = self._dst("word", name, tie, pred)
        reads = [src]
        pv = predicate_value(pred)
        if pv is not None:
            reads.append(pv)
        if tie is not None:
            reads.append(tie)
        fields = {"en": 1, "src": src, "dst": dst, "pr": pred}
        fields.update(extra or {})
        self.add(unit, [Step(fields, reads, [dst])], name)
        return dst

    def rsqrt(self, src, pred=None, tie=None, name=None, wide=False):
        """wide: src is a 32-bit unsigned sum of squares from a lane in wide mode."""
        return self._unary("rsqrt", src, pred, tie, name, {"wide": int(wide)})

    def cordic(self, src, pred=None, tie=None, name=None):
        return self._unary("cordic", src, pred, tie, name)

    def alu(self, op, a, b=None, p=None, imm=0, pred=None, tie=None, name=None):
        code = ALU_OPS[op]
        reads = [x for x in (a, b) if x is not None]
        if p is not None:
            reads.append(p)
        pv = predicate_value(pred)
        if pv is not None:
            reads.append(pv)
        if code in PREDICATE_OPS:
            dst = self._dst("pred", name, tie, pred)
            fields = {"op": code, "a": a, "b": b, "dst": None, "p": dst, "imm": imm, "pr": pred}
        else:
            dst = self._dst("word", name, tie, pred)
            fields = {"op": code, "a": a, "b": b, "dst": dst, "p": p, "imm": imm, "pr": pred}
        if tie is not None:
            reads.append(tie)
        self.add("alu", [Step(fields, reads, [dst])], name)
        return dst

    def cmp(self, a, b, condition, pred=None, tie=None, name=None):
        return self.alu("CMP", a, b, imm=condition, pred=pred, tie=tie, name=name)

    def cfg(self, kind, k, name=None):
        return self.alu("CFG", None, None, imm=(kind << 4) | k, name=name)

    def pset(self, pa, pb, function, pred=None, tie=None, name=None):
        return self.alu("PSET", pa, pb, imm=function, pred=pred, tie=tie, name=name)

    # macros

    def store(self, macro, a, b, pred=None, tie=None, name=None):
        """tie: an earlier token, whose macro word this store overwrites."""
        token = self._dst(macro, name, tie, pred)
        reads = [a, b]
        pv = predicate_value(pred)
        if pv is not None:
            reads.append(pv)
        if tie is not None:
            reads.append(tie)
        self.add(macro, [Step({"en": 1, "we": 1, "addr": token, "a": a, "b": b, "pr": pred}, reads, [token])],
                 name)
        return token

    def load(self, macro, token, pred=None, tie=None, name=None):
        """tie: (low, high) values that a suppressed load leaves in place."""
        ties = tie or (None, None)
        lo = self._dst("word", (name or token.name) + ".lo", ties[0], pred)
        hi = self._dst("word", (name or token.name) + ".hi", ties[1], pred)
        reads = [token]
        pv = predicate_value(pred)
        if pv is not None:
            reads.append(pv)
        reads += [x for x in ties if x is not None]
        self.add(macro, [Step({"en": 1, "we": 0, "addr": token, "a": lo, "b": hi, "pr": pred}, reads, [lo, hi])],
                 name)
        return lo, hi

    def defer(self, value, until):
        """Issue the producer of value no earlier than the producer of until."""
        value.producer[0].after.append(until.producer[0])
        return value

    # sweep sequencer

    def handover(self, d, e):
        """B to the sweep sequencer as the words (d_i, e_i). Returns its result words in the order of the
        hand-over format, visible at the return."""
        inputs = []
        for n, (space, loc) in enumerate(HANDOVER_INPUTS):
            second = e[n] if n < len(e) else self.const(0)
            word = self.alu("PACK", d[n], second, imm=0, name=f"handover{n}")
            word.pin = (space, loc)
            inputs.append(word)
        results = []
        for names in chase.HANDOVER["results"]:
            value = self.new_value("word", "/".join(name for name in names if name))
            # the sort selects among the words of Z and the flags, so they go to scalars
            value.result_space = "any" if any(name and name.startswith(("sigma", "down")) for name in names) else "s"
            value.lane_only = False
            results.append(value)
        self.add("chase", [Step({"en": 1}, inputs, results)], "handover")
        return results

    # report

    def report(self, kind, a=None, b=None, p=None):
        reads = [x for x in (a, b, p) if x is not None]
        for x in (a, p):
            if x is not None and x.producer is not None:
                self.last_report_value = x
        op = self.add("report", [Step({"en": 1, "kind": REPORT_KINDS[kind], "a": a, "b": b, "p": p}, reads, [])],
                      kind)
        op.earliest = self.report_floor
        if self.last_report is not None:
            op.after.append(self.last_report)
        self.last_report = op
        return op


# scheduling and storage allocation

UNIT_COUNT = {"lane": 2, "rsqrt": 1, "cordic": 1, "alu": 2, "mh": 1, "mv": 1, "report": 1, "chase": 1}
SPACE_SIZE = {"rf": RF_WORDS, "s": SCALARS, "p": PREDICATES, "mh": MACRO_WORDS, "mv": MACRO_WORDS}
INFINITY = 1 << 30
SCALAR_RESERVE = 5
# operations more than this far ahead of the oldest unscheduled one in program order wait
WINDOW = 60
URGENT = 24
STALL = 6


def write_latency(op, latencies):
    if op.unit in ("mh", "mv"):
        return MACRO_WRITE_TO_READ if op.steps[0].fields["we"] else latencies["mem"]
    if op.unit == "report":
        return 1
    if op.unit == "chase":
        return HANDOVER_RETURN
    return latencies[op.unit]


def is_lane_operand(op, step, value):
    if op.unit != "lane":
        return False
    fields = op.steps[step].fields
    return fields["a"] is value or fields["b"] is value


def decide_spaces(builder):
    groups = {}
    for value in builder.values:
        root = value
        while root.tie is not None:
            root = root.tie
        groups.setdefault(id(root), []).append(value)
    for members in groups.values():
        kind = members[0].kind
        pins = [m.pin for m in members if m.pin is not None]
        results = [m.result_space for m in members if m.result_space is not None]
        if pins:
            space = pins[0][0]
        elif results:
            space = results[0]
        elif kind == "pred":
            space = "p"
        elif kind in ("mh", "mv"):
            space = kind
        elif any(m.fixed is not None for m in members):
            space = "rf"
        else:
            lane_only = True
            for m in members:
                if m.producer is None:
                    raise AssemblyError(f"{m.name} has no producer")
                op, _ = m.producer
                if op.unit != "lane" or not m.lane_only:
                    lane_only = False
                for reader, step in m.readers:
                    if reader.unit == "lane" and reader.steps[step].writes and reader.steps[step].writes[0].tie is m:
                        continue
                    if not is_lane_operand(reader, step, m):
                        lane_only = False
            space = "any" if lane_only else "s"
        for m in members:
            if m.space is None or m.space == space or space == "rf":
                m.space = space
            else:
                raise AssemblyError(f"{m.name}: space {m.space} against {space}")


def heights(builder, latencies):
    height = {}
    users = {op.index: [] for op in builder.ops}
    for op in builder.ops:
        for i, step in enumerate(op.steps):
            for value in step.writes:
                lat = write_latency(op, latencies)
                for reader, j in value.readers:
                    users[op.index].append((reader, i + lat - j))
        for before in op.after:
            users[before.index].append((op, 1))
    for op in reversed(builder.ops):
        best = len(op.steps)
        for user, distance in users[op.index]:
            if user.index <= op.index:
                raise AssemblyError(f"{user.name} uses {op.name} but comes first")
            best = max(best, distance + height[user.index])
        height[op.index] = best
    return height


class Measured:
    """A schedule that is measured and not encoded."""

    def __init__(self, builder):
        self.builder = builder
        self.length = max(op.at(len(op.steps) - 1) + 1 for op in builder.ops)
        self.handover = next((op.slot for op in builder.ops if op.unit == "chase"), None)


class Schedule:
    def __init__(self, builder, contexts, slots, words, constants, usage, live_rf, live_s, handover=None):
        self.handover = handover
        self.builder = builder
        self.contexts = contexts
        self.slots = slots
        self.words = words
        self.constants = constants
        self.usage = usage
        self.live_rf = live_rf
        self.live_s = live_s

    @property
    def length(self):
        return len(self.words)


# a chain may step over this many slots that the sweep sequencer claims on its lane, since a chase step leaves
# the lane's accumulator alone
CHAIN_GAP = 10


def claimed_slots(handover):
    """Slots of each unit that the sweep sequencer takes when B is handed over at slot handover."""
    claims = {unit: set() for unit in ("lane0", "lane1", "rsqrt", "cordic")}
    if handover is None:
        return claims
    for unit, offsets in chase.CLAIMS.items():
        claims[unit] = {handover + offset for offset in offsets}
    return claims


def schedule(builder, contexts=2, limit=4000, window=WINDOW, latency=None, reserve=SCALAR_RESERVE, urgent=URGENT,
             handover=None, sizes=None):
    """latency: the block's latency L, which places every report operation in its window. reserve and urgent
    set how many scalars are kept free for the oldest work, and how far from it that protection starts.
    handover: the slot of the hand-over to the sweep sequencer, whose claims are kept free; None places it as
    soon as its inputs allow and keeps no claim, which only measures that slot. sizes: other numbers of words for
    some storage spaces, for a schedule that is measured and not encoded."""
    latencies = LATENCIES[contexts]
    space_size = dict(SPACE_SIZE, **(sizes or {}))
    if latency is not None:
        first, _ = report_window(contexts, latency)
        for op in builder.ops:
            if op.unit == "report":
                op.earliest = max(op.earliest, first)
    decide_spaces(builder)
    height = heights(builder, latencies)
    claims = claimed_slots(handover)
    pinned = set(v.pin for v in builder.values if v.pin is not None)
    returns_at = None
    returning_values = []
    handed = set(HANDOVER_INPUTS) if any(op.unit == "chase" for op in builder.ops) else set()

    busy = {}
    lane_busy = [set(), set()]
    free_at = {space: [0] * space_size[space] for space in space_size}
    open_loc = {space: [None] * space_size[space] for space in space_size}
    for value in builder.values:
        value.pending = len(value.readers)
        if value.fixed is not None and value.space == "rf":
            value.loc = value.fixed
            free_at["rf"][value.fixed] = INFINITY
            open_loc["rf"][value.fixed] = value
            value.last_read = 0
            if value.pending == 0:
                free_at["rf"][value.fixed] = 0
    free_at["p"][0] = INFINITY
    TRUE.visible = 0

    waiting = {op.index: 0 for op in builder.ops}
    dependents = {op.index: [] for op in builder.ops}
    for op in builder.ops:
        producers = set()
        for step in op.steps:
            for value in step.reads:
                if isinstance(value, Value) and value.producer is not None:
                    producers.add(value.producer[0].index)
                # a tied write waits until the old value has no other reader left
            for value in step.writes:
                if value.tie is not None:
                    for reader, _ in value.tie.readers:
                        if reader is not op:
                            producers.add(reader.index)
                    if value.tie.producer is not None:
                        producers.add(value.tie.producer[0].index)
        for before in op.after:
            producers.add(before.index)
        producers.discard(op.index)
        waiting[op.index] = len(producers)
        for p in producers:
            dependents[p].append(op)

    ready = []
    for op in builder.ops:
        if waiting[op.index] == 0:
            heapq.heappush(ready, (-height[op.index], op.index, op))
    chase_ops = [op for op in builder.ops if op.unit == "chase"]

    def operand_ok(value, slot):
        if not isinstance(value, Value) or value is TRUE:
            return True
        if value.space == "rf" and slot < LOAD_SLOTS:
            return False
        return value.visible is not None and value.visible <= slot

    def lane_slots(k, t, count):
        """Slots of a chain of count steps from t on lane k, stepping over claimed slots."""
        taken = claims[f"lane{k}"]
        if t in taken or t in lane_busy[k]:
            return None
        slots = []
        u = t
        gap = 0
        while len(slots) < count:
            if u in taken:
                u += 1
                gap += 1
                if gap > CHAIN_GAP:
                    return None
                continue
            if u in lane_busy[k]:
                return None
            slots.append(u)
            u += 1
            gap = 0
        return slots

    def try_place(op, t, why=None):
        lat = write_latency(op, latencies)
        if op.earliest > t:
            return None
        if op.unit == "chase" and handover is not None and t != handover:
            return None
        for before in op.after:
            if before.slot is None or before.slot >= t:
                if why is not None:
                    why.append(f"after {before.unit}#{before.index} slot {before.slot}")
                return None
        if op.unit == "lane":
            options = [(k, lane_slots(k, t, len(op.steps))) for k in (0, 1)]
            options = [(k, slots) for k, slots in options if slots is not None]
            if not options:
                return None
        else:
            if busy.get((op.unit, t), 0) >= UNIT_COUNT[op.unit]:
                return None
            if op.unit in claims and t in claims[op.unit]:
                return None
            options = [(None, [t])]
        lane, slots = options[0]
        for k, candidate in options:
            if all(operand_ok(value, candidate[i]) for i, step in enumerate(op.steps) for value in step.reads):
                lane, slots = k, candidate
                break
        else:
            if why is not None:
                why.append("operands not visible")
            return None
        plan = []
        taken = set()
        # storage whose last reader is this operation can take its result
        released = {}
        counts = {}
        for i, step in enumerate(op.steps):
            for value in step.reads:
                if isinstance(value, Value) and value is not TRUE:
                    counts[value] = counts.get(value, 0) + 1
                    if value.loc is not None:
                        key = (value.space, value.loc)
                        released[key] = max(released.get(key, 0), slots[i], value.visible, value.last_read or 0)
        for value, count in counts.items():
            if value.pending != count or value.tied_by is not None or value.loc is None:
                released.pop((value.space, value.loc), None)
            elif open_loc[value.space][value.loc] is not value or value.fixed is not None and value.space != "rf":
                released.pop((value.space, value.loc), None)
        for i, step in enumerate(op.steps):
            w = slots[i]
            for value in step.writes:
                if value.tie is not None:
                    old = value.tie
                    if old.visible is None or old.visible > w:
                        return None
                    for reader, j in old.readers:
                        if reader is op:
                            if j > i:
                                return None
                        elif reader.slot is None or reader.at(j) > w:
                            return None
                    plan.append((value, old.space, old.loc))
                    continue
                if op.unit == "chase":
                    plan.append((value, None, None))
                    continue
                if value.pin is not None:
                    space, loc = value.pin
                    if (space, loc) in taken or not (free_at[space][loc] <= w or released.get((space, loc), INFINITY) <= w):
                        if why is not None:
                            why.append(f"place {value.pin} of {value.name} busy")
                        return None
                    taken.add((space, loc))
                    plan.append((value, space, loc))
                    continue
                spaces = ["rf", "s"] if value.space == "any" else [value.space]
                # the words of B keep their places until the hand-over
                before = chase_ops[0].slot is None if chase_ops else False
                found = None
                for space in spaces:
                    if space == "rf" and w < LOAD_SLOTS:
                        continue
                    start = 1 if space == "p" else 0
                    order = sorted(range(start, space_size[space]), key=lambda loc: (space, loc) in pinned)
                    for loc in order:
                        if (space, loc) in taken:
                            continue
                        if before and (space, loc) in handed:
                            continue
                        if free_at[space][loc] <= w or released.get((space, loc), INFINITY) <= w:
                            found = (space, loc)
                            break
                    if found:
                        break
                if found is None:
                    if why is not None:
                        why.append(f"no free {spaces} for {value.name}")
                    return None
                taken.add(found)
                plan.append((value, found[0], found[1]))
        frees = sum(1 for key in released if key[0] == "s")
        takes = sum(1 for value, space, loc in plan if space == "s" and value.tie is None
                    and (space, loc) not in released)
        return lane, plan, lat, takes - frees, frees, slots

    def commit(op, t, lane, plan, lat, slots):
        nonlocal returns_at
        op.slot = t
        op.slots = slots
        op.lane = lane
        if op.unit == "chase":
            busy[(op.unit, t)] = 1
            returns_at = t + HANDOVER_RETURN - 1
            for v, space, loc in plan:
                v.issue = returns_at
                v.visible = returns_at + 1
                v.last_read = v.visible
                returning_values.append(v)
            for value in op.steps[0].reads:
                value.last_read = max(value.last_read or 0, t)
                value.pending -= 1
                if value.pending == 0 and value.tied_by is None and open_loc[value.space][value.loc] is value:
                    free_at[value.space][value.loc] = max(value.last_read, value.visible)
            return
        if lane is not None:
            for u in slots:
                lane_busy[lane].add(u)
        else:
            busy[(op.unit, t)] = busy.get((op.unit, t), 0) + 1
        plan_iter = iter(plan)
        for i, step in enumerate(op.steps):
            for value in step.writes:
                v, space, loc = next(plan_iter)
                v.space = space
                v.loc = loc
                v.issue = slots[i]
                v.visible = slots[i] + lat
                v.last_read = v.visible
                open_loc[space][loc] = v
                free_at[space][loc] = INFINITY
                if v.pending == 0 and v.tied_by is None:
                    free_at[space][loc] = v.visible
            for value in step.reads:
                if not isinstance(value, Value) or value is TRUE:
                    continue
                value.last_read = max(value.last_read or 0, slots[i])
                value.pending -= 1
                if value.pending == 0 and value.tied_by is None and value.loc is not None:
                    if open_loc[value.space][value.loc] is value:
                        free_at[value.space][value.loc] = max(value.last_read, value.visible)

    scheduled = 0
    t = 0
    oldest = 0
    last_progress = 0
    while scheduled < len(builder.ops):
        # the sequencer's results take free places at the return, which the program's constants give it
        if returns_at is not None and t == returns_at:
            for v in returning_values:
                spaces = ["rf", "s"] if v.space == "any" else [v.space]
                found = next(((space, loc) for space in spaces for loc in range(space_size[space])
                              if free_at[space][loc] <= t), None)
                if found is None:
                    raise AssemblyError(f"slot {t}: no free {spaces} for {v.name} at the return of the sweep "
                                        f"sequencer")
                v.space, v.loc = found
                open_loc[v.space][v.loc] = v
                free_at[v.space][v.loc] = INFINITY if v.pending else v.visible
        if handover is not None and t > handover and any(op.slot is None for op in chase_ops):
            reasons = []
            try_place(chase_ops[0], handover, reasons)
            raise AssemblyError(f"hand-over not ready at slot {handover}: waiting "
                                f"{waiting[chase_ops[0].index]} " + "; ".join(reasons))
        if t > limit:
            stuck = sorted([item[2] for item in ready], key=lambda op: op.index)[:12]
            for op in stuck:
                reasons = []
                why = "place " + " ".join(reasons) if try_place(op, t, reasons) is None else "window or reserve"
                why = why if not reasons else "place " + "; ".join(reasons)
                print(f"  ready {op.unit}#{op.index} blocked by {why}")
            print(f"  oldest unscheduled {oldest} {builder.ops[oldest].unit} waiting {waiting[oldest]}")
            details = []
            for op in stuck:
                reads = [(v.name, v.space, v.visible) for step in op.steps for v in step.reads
                         if isinstance(v, Value) and v is not TRUE]
                writes = [(v.name, v.space, v.tie.name if v.tie else None) for step in op.steps for v in step.writes]
                details.append(f"{op.unit}#{op.index} {op.name} reads {reads} writes {writes}")
            full = {space: sum(1 for f in free_at[space] if f >= INFINITY) for space in free_at}
            for space in ("s", "p"):
                for loc, value in enumerate(open_loc[space]):
                    if value is not None and free_at[space][loc] >= INFINITY:
                        waiting_readers = [f"{r.unit}#{r.index}" for r, _ in value.readers if r.slot is None]
                        print(f"  {space}{loc}: {value.name} by {value.producer[0].unit if value.producer else None}"
                              f"#{value.producer[0].index if value.producer else ''} readers {waiting_readers}")
            raise AssemblyError(f"no schedule within {limit} slots; occupied {full}; ready: " + "; ".join(details))
        progress = True
        while progress:
            progress = False
            retry = []
            while oldest < len(builder.ops) and builder.ops[oldest].slot is not None:
                oldest += 1
            while ready:
                item = heapq.heappop(ready)
                op = item[2]
                placed = try_place(op, t)
                if placed is None:
                    retry.append(item)
                    continue
                # when nothing has moved for a while the window and the reserve give way, since the oldest work
                # may wait for scalars that only younger work frees
                stalled = t - last_progress > STALL
                # past the window only work that frees scalars may go ahead
                if op.index >= oldest + window and (placed[3] > 0 or placed[4] == 0) and op.unit != "chase" \
                        and not stalled:
                    retry.append(item)
                    continue
                # keep a few scalars free for the most urgent work, so early values cannot fill them all
                fresh = sum(1 for value, space, loc in placed[1] if space == "s" and value.tie is None
                            and free_at["s"][loc] > t)
                taking = sum(1 for value, space, loc in placed[1] if space == "s" and value.tie is None)
                if taking and fresh < taking and op.index >= oldest + urgent and op.unit != "chase" and not stalled:
                    free_now = sum(1 for f in free_at["s"] if f <= t)
                    enabling = any(waiting[reader.index] == 1 for step in op.steps for value in step.writes
                                   for reader, _ in value.readers)
                    if free_now - taking < (1 if enabling else reserve):
                        retry.append(item)
                        continue
                commit(op, t, placed[0], placed[1], placed[2], placed[5])
                scheduled += 1
                progress = True
                last_progress = t
                for dependent in dependents[op.index]:
                    waiting[dependent.index] -= 1
                    if waiting[dependent.index] == 0:
                        heapq.heappush(ready, (-height[dependent.index], dependent.index, dependent))
            for item in retry:
                heapq.heappush(ready, item)
        t += 1

    if sizes:
        return Measured(builder)
    # without the claims the schedule only gives the earliest hand-over slot, and the check would refuse it
    return finish(builder, contexts, latencies, latency, checked=handover is not None or not chase_ops)


# storage settings that schedule_best tries, as (window, reserve, urgent)
SETTINGS = [(WINDOW, SCALAR_RESERVE, URGENT), (WINDOW, 3, URGENT), (80, 2, 24), (80, 3, 24), (80, 2, 16),
            (120, 2, 24), (45, 3, 16), (120, 2, 8)]


def schedule_best(build, contexts=2, latency=None, limit=1500, settings=None, tries=8, sizes=None):
    """The shortest schedule over SETTINGS of the graph that build() returns.

    A greedy list schedule with 16 scalars can run out of them at one setting and not at another, and which
    one does best changes with the program, so each is tried on a fresh graph. A program with a hand-over is
    first scheduled without the sequencer's claims, which gives the earliest hand-over slot, and then with them
    from that slot on."""
    best = None
    failures = []
    for window, reserve, urgent in settings or SETTINGS:
        try:
            with contextlib.redirect_stdout(io.StringIO()):
                result = schedule(build(), contexts, limit, window, latency, reserve, urgent, sizes=sizes)
                start = result.handover
                if start is not None:
                    result = None
                    for handover in range(start, start + tries):
                        try:
                            result = schedule(build(), contexts, limit, window, latency, reserve, urgent, handover,
                                              sizes)
                            break
                        except AssemblyError as error:
                            failures.append(f"hand-over at {handover}: " + str(error)[:200])
                    if result is None:
                        continue
        except AssemblyError as error:
            failures.append(str(error)[:200])
            continue
        if best is None or result.length < best.length:
            best = result
    if best is None:
        raise AssemblyError("no setting gives a schedule: " + " | ".join(failures))
    return best


def operand_address(value, width):
    if isinstance(value, Const):
        return (48 if width == 6 else 16) + value.index
    if value is None:
        return 0
    if value.space == "rf":
        if width != 6:
            raise AssemblyError(f"{value.name} is in the register file but read by a scalar unit")
        return value.loc
    if value.space == "s":
        return (32 if width == 6 else 0) + value.loc
    raise AssemblyError(f"{value.name} has no word location")


def finish(builder, contexts, latencies, latency=None, checked=True):
    length = max(op.at(len(op.steps) - 1) + 1 for op in builder.ops)
    slots = [dict() for _ in range(length)]
    usage = {name: 0 for name, _ in LAYOUT}
    for op in builder.ops:
        for i, step in enumerate(op.steps):
            t = op.at(i)
            f = step.fields
            if op.unit == "lane":
                name = f"lane{op.lane}"
                slots[t][name] = {
                    "en": 1, "acc": f["acc"], "wr": f["wr"], "a": operand_address(f["a"], 6),
                    "b": operand_address(f["b"], 6), "ca": f["ca"], "cb": f["cb"], "neg": f["neg"],
                    "bm": f["bm"], "sh": f["sh"], "dst": operand_address(f["dst"], 6) if f["wr"] else 0,
                    "pr": predicate_field(f["pr"]) if f["wr"] else 0}
            elif op.unit in ("rsqrt", "cordic"):
                name = op.unit
                slots[t][name] = {"en": 1, "src": operand_address(f["src"], 5),
                                  "dst": operand_address(f["dst"], 4), "pr": predicate_field(f["pr"])}
                if op.unit == "rsqrt":
                    slots[t][name]["wide"] = f["wide"]
            elif op.unit == "alu":
                name = "alu0" if "alu0" not in slots[t] else "alu1"
                code = f["op"]
                if code == ALU_OPS["PSET"]:
                    a, b = f["a"].loc, f["b"].loc
                else:
                    a, b = operand_address(f["a"], 5), operand_address(f["b"], 5)
                slots[t][name] = {"op": code, "a": a, "b": b,
                                  "dst": 0 if code in PREDICATE_OPS else operand_address(f["dst"], 4),
                                  "p": f["p"].loc if f["p"] is not None else 0, "imm": f["imm"],
                                  "pr": predicate_field(f["pr"])}
            elif op.unit in ("mh", "mv"):
                name = op.unit
                if f["we"]:
                    slots[t][name] = {"en": 1, "we": 1, "addr": f["addr"].loc, "a": operand_address(f["a"], 4),
                                      "b": operand_address(f["b"], 4), "pr": predicate_field(f["pr"])}
                else:
                    slots[t][name] = {"en": 1, "we": 0, "addr": f["addr"].loc, "a": operand_address(f["a"], 4),
                                      "b": operand_address(f["b"], 4), "pr": predicate_field(f["pr"])}
            elif op.unit == "chase":
                name = "chase"
                slots[t][name] = {"en": 1}
            else:
                name = "report"
                slots[t][name] = {"en": 1, "kind": f["kind"],
                                  "a": operand_address(f["a"], 4) if f["a"] is not None else 0,
                                  "b": operand_address(f["b"], 4) if f["b"] is not None else 0,
                                  "p": f["p"].loc if f["p"] is not None else 0}
            usage[name] += 1
    words = [encode(slot) for slot in slots]
    constants = [(c.im << 16) | c.re for c in builder.constants]
    constants += [0] * (CONSTANT_WORDS - len(constants))
    places = []
    for op in builder.ops:
        if op.unit == "chase":
            places = [(value.space, value.loc) for value in op.steps[0].writes]
    live_rf, live_s = check(words, contexts, latency, places) if checked else ([0], [0])
    handover = next((op.slot for op in builder.ops if op.unit == "chase"), None)
    result = Schedule(builder, contexts, slots, words, constants, usage, live_rf, live_s, handover)
    result.places = places
    return result


# static program check

def reads_and_writes(slot, latencies):
    """Storage read and written by one decoded microword: lists of (space, index) and
    (space, index, latency, unit, predicate field)."""
    reads = []
    writes = []

    def word6(address):
        if address < 32:
            return ("rf", address)
        if address < 48:
            return ("s", address - 32)
        return None

    def word5(address):
        return ("s", address) if address < 16 else None

    def pred(field):
        return ("p", field & 7)

    for k in (0, 1):
        lane = slot[f"lane{k}"]
        if not lane["en"]:
            continue
        for address in (lane["a"], lane["b"]):
            target = word6(address)
            if target:
                reads.append(target)
        if lane["wr"]:
            reads.append(pred(lane["pr"]))
            target = word6(lane["dst"])
            if target:
                writes.append(target + (latencies["lane"], f"lane{k}", lane["pr"]))
    for unit in ("rsqrt", "cordic"):
        field = slot[unit]
        if field["en"]:
            target = word5(field["src"])
            if target:
                reads.append(target)
            reads.append(pred(field["pr"]))
            writes.append(("s", field["dst"], latencies[unit], unit, field["pr"]))
    for unit in ("alu0", "alu1"):
        field = slot[unit]
        code = field["op"]
        if code == 0 or code == 15:
            continue
        reads.append(pred(field["pr"]))
        if code == ALU_OPS["PSET"]:
            reads += [("p", field["a"] & 7), ("p", field["b"] & 7)]
        elif code != ALU_OPS["CFG"]:
            uses_b = code not in (1, 8, 9) and not (code == ALU_OPS["CMP"] and field["imm"] == 5)
            for address, used in ((field["a"], True), (field["b"], uses_b)):
                target = word5(address)
                if used and target:
                    reads.append(target)
        if code == ALU_OPS["SEL"]:
            reads.append(("p", field["p"]))
        if code in PREDICATE_OPS:
            if field["p"] != 0:
                writes.append(("p", field["p"], latencies["alu"], unit, field["pr"]))
        else:
            writes.append(("s", field["dst"], latencies["alu"], unit, field["pr"]))
    for unit in ("mh", "mv"):
        field = slot[unit]
        if not field["en"]:
            continue
        reads.append(pred(field["pr"]))
        if field["we"]:
            reads += [("s", field["a"]), ("s", field["b"])]
        else:
            writes.append(("s", field["a"], latencies["mem"], unit, field["pr"]))
            writes.append(("s", field["b"], latencies["mem"], unit, field["pr"]))
    if slot["chase"]["en"]:
        reads += HANDOVER_INPUTS
    field = slot["report"]
    if field["en"]:
        kind = field["kind"]
        if kind in (1, 2):
            reads += [("s", field["a"]), ("s", field["b"])]
        elif kind in (3, 4):
            reads.append(("s", field["a"]))
        if kind in (0, 3, 4):
            reads.append(("p", field["p"]))
    return reads, writes


def check(words, contexts=2, latency=None, places=()):
    """Rejects a microword program that breaks a rule of the engine; returns the peak live words (rf, s).
    places: where the sweep sequencer writes its result words at the return.

    A location counts as written once an unconditional write to it is visible. Predicated writes alone do not
    count, since a suppressed one leaves the state of an earlier subcarrier."""
    latencies = LATENCIES[contexts]
    slots = [decode(word) for word in words]
    pending = {}
    written = set(("rf", i) for i in range(RF_WORDS)) | {("p", 0)}
    last_visible = {}
    windows = {}
    macro_writes = {"mh": {}, "mv": {}}
    macro_written = {"mh": set(), "mv": set()}
    lane_started = [False, False]
    allowed = report_window(contexts, latency) if latency is not None else None
    handovers = [t for t, slot in enumerate(slots) if slot["chase"]["en"]]
    if len(handovers) > 1:
        raise AssemblyError(f"hand-overs in slots {handovers}")
    claims = claimed_slots(handovers[0] if handovers else None)
    for t, slot in enumerate(slots):
        for unit in ("lane0", "lane1", "rsqrt", "cordic"):
            if t in claims[unit] and slot[unit]["en"]:
                raise AssemblyError(f"slot {t}: {unit} is claimed by the sweep sequencer")
        if allowed is not None and slot["report"]["en"] and not allowed[0] <= t <= allowed[1]:
            raise AssemblyError(f"slot {t}: report operation outside slots {allowed[0]} to {allowed[1]}")
        for target in pending.pop(t, []):
            written.add(target)
        reads, writes = reads_and_writes(slot, latencies)
        if handovers and t == handovers[0] + HANDOVER_RETURN - 1:
            writes += [(space, index, 1, "chase", 0) for space, index in places]
        for target in reads:
            if target[0] == "rf" and t < LOAD_SLOTS:
                raise AssemblyError(f"slot {t}: register-file read during load")
            if target not in written:
                conditional = target in last_visible and last_visible[target] <= t
                raise AssemblyError(f"slot {t}: read of {target} before any "
                                    + ("unconditional " if conditional else "") + "write is visible")
            window = windows.get(target)
            if window is not None and window[0] < t < window[1]:
                raise AssemblyError(f"slot {t}: read of {target} inside its write window {window}")
        seen = set()
        for space, index, lat, unit, predicate in writes:
            target = (space, index)
            if space == "rf" and t < LOAD_SLOTS:
                raise AssemblyError(f"slot {t}: lane write to the register file during load")
            visible = t + lat
            previous = last_visible.get(target)
            if previous is not None and visible <= previous:
                raise AssemblyError(f"slot {t}: write to {target} by {unit} lands out of order")
            if previous is not None and t < previous:
                raise AssemblyError(f"slot {t}: write to {target} by {unit} overlaps an earlier write window")
            if target in seen:
                raise AssemblyError(f"slot {t}: two writes to {target}")
            seen.add(target)
            last_visible[target] = visible
            windows[target] = (t, visible)
            if predicate == 0:
                pending.setdefault(visible, []).append(target)
        for k in (0, 1):
            lane = slot[f"lane{k}"]
            if lane["en"]:
                if lane["acc"] and not lane_started[k]:
                    raise AssemblyError(f"slot {t}: lane {k} accumulates onto nothing")
                lane_started[k] = True
        for unit in ("mh", "mv"):
            field = slot[unit]
            if not field["en"]:
                continue
            address = field["addr"]
            if field["we"]:
                macro_writes[unit][address] = t
                if field["pr"] == 0:
                    macro_written[unit].add(address)
            else:
                if address not in macro_written[unit]:
                    raise AssemblyError(f"slot {t}: {unit} read of word {address} before any unconditional write")
                if t - macro_writes[unit][address] < MACRO_WRITE_TO_READ:
                    raise AssemblyError(f"slot {t}: {unit} read of word {address} in the slot of its write")
    return live_counts(slots, latencies)


def live_counts(slots, latencies):
    """Peak number of register-file words and scalars that hold a value still to be read."""
    length = len(slots)
    events = {"rf": {}, "s": {}}
    for t, slot in enumerate(slots):
        reads, writes = reads_and_writes(slot, latencies)
        for space, index in reads:
            if space in events:
                events[space].setdefault(index, []).append((t, "r"))
        for space, index, lat, unit, _ in writes:
            if space in events:
                events[space].setdefault(index, []).append((t, "w"))
    peaks = []
    for space in ("rf", "s"):
        live = [set() for _ in range(length + 1)]
        for index, items in events[space].items():
            items.sort()
            start = 0 if space == "rf" else None
            last = None
            for t, kind in items:
                if kind == "w":
                    if start is not None and last is not None:
                        for u in range(start, last + 1):
                            live[u].add(index)
                    start, last = t, None
                else:
                    last = t
            if start is not None and last is not None:
                for u in range(start, last + 1):
                    live[u].add(index)
        peaks.append([len(x) for x in live])
    return peaks


# microcode ROM of a program

def narrowed(words):
    """Sub-fields that the program drives and the bits that each needs, the largest value it uses setting the
    width, and the ROM size in bits as words times the narrowed width."""
    widths = {}
    for word in words:
        for name, values in decode(word).items():
            for sub, value in values.items():
                widths[(name, sub)] = max(widths.get((name, sub), 0), value.bit_length())
    fields = [(name, sub, bits) for (name, sub), bits in widths.items() if bits]
    width = sum(bits for _, _, bits in fields)
    return fields, width, width * len(words)


def dictionary_bits(words):
    """ROM bits when each unit's field is an index into a table of the distinct values that the program uses:
    words times the index widths, plus the tables."""
    distinct = {}
    for word in words:
        for name, values in decode(word).items():
            distinct.setdefault(name, set()).add(tuple(sorted(values.items())))
    fields = narrowed(words)[0]
    total = 0
    for name, values in distinct.items():
        width = sum(bits for unit, _, bits in fields if unit == name)
        total += len(words) * max(len(values) - 1, 0).bit_length() + len(values) * width
    return total


# emitted sources

def emit(schedule_result, latency, directory, source="model/assemble.py"):
    words = schedule_result.words
    if len(words) > 1024:
        raise AssemblyError(f"{len(words)} slots do not fit the 10-bit program counter")
    lines = [f"// generated by {source}, do not edit",
             "module cbf_program (",
             "    input  logic [9:0]   pc,",
             f"    output logic [{WORD_BITS - 1}:0] microword",
             ");",
             "",
             "    always_comb begin",
             "        case (pc)"]
    for t, word in enumerate(words):
        if word:
            lines.append(f"            10'd{t}: microword = {WORD_BITS}'h{word:0{(WORD_BITS + 3) // 4}x};")
    lines += ["            default: microword = '0;",
              "        endcase",
              "    end",
              "",
              "endmodule",
              ""]
    with open(f"{directory}/cbf_program.sv", "w") as handle:
        handle.write("\n".join(lines))
    table = ",\n".join(f"        32'h{c:08x}" for c in reversed(schedule_result.constants))
    package = [f"// generated by {source}, do not edit",
               "package cbf_program_pkg;",
               "",
               f"    localparam int PROGRAM_SLOTS = {len(words)};",
               f"    localparam int LATENCY = {latency};",
               f"    localparam int HANDOVER_SLOT = {schedule_result.handover if schedule_result.handover is not None else 0};",
               "",
               "    // places of the sweep sequencer's result words in the order of the hand-over format, as lane",
               "    // operand addresses (0 to 31 register file, 32 to 47 scalars)",
               f"    localparam int RESULT_WORDS = {max(len(schedule_result.places), 1)};",
               "    localparam logic [RESULT_WORDS*6-1:0] RESULT_PLACES = {"
               + ", ".join(f"6'd{loc if space == 'rf' else 32 + loc}" for space, loc in reversed(schedule_result.places))
               + ("" if schedule_result.places else "6'd0") + "};",
               "",
               "    // constant table, word i in bits 32 i + 31 to 32 i (flat because icarus takes no array parameter)",
               "    localparam logic [16*32-1:0] CONSTANTS = {",
               table,
               "    };",
               "",
               "endpackage",
               ""]
    with open(f"{directory}/cbf_program_pkg.sv", "w") as handle:
        handle.write("\n".join(package))
