#!/usr/bin/env python3
import argparse
import math
import random
import sys

PRODUCTS = 138
MULTIPLIER_COUNTS = range(2, 7)
MAX_MULTIPLIERS = max(MULTIPLIER_COUNTS)
ANNEAL_STEPS = 60000
SEED = 1
LATENCY_WEIGHT = 60

# Pipeline offsets, shared with eq_est_core: a chain issued from cycle t with k
# terms writes its result at the end of cycle t + k + 3.
WRITE_OFFSET = 3
NORM_SLOTS = 6               # slot 0 finds the shift, slots 1 to 5 shift two entries each
READ_WINDOW = 10             # cycles kept free for the three averages reads and grant delays
INVERSE_WINDOW = 8           # cycles kept free for an inverse store access
RESULT_WINDOW = 2

R_PAIRS = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))
R_INDEX = {pair: e for e, pair in enumerate(R_PAIRS)}
COLUMN_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

# FORMATS
F_S24, F_DET, F_RA, F_RB, F_S18, F_W = range(6)
FORMAT_NAMES = ("S24", "DET", "RA", "RB", "S18", "W")

# PRODUCERS
(P_COPY, P_VALID, P_BIN, P_SH, P_A, P_CS, P_ELOG, P_FLOOR, P_U, P_Y0,
 P_MULT, P_SCALE, P_EXP, P_KEEP, P_QUIET) = range(15)


def a_name(i, j):
    return f"a{R_INDEX[(min(i, j), max(i, j))]}"


def pair_name(prefix, j, l):
    return f"{prefix}{j}{l}"


# OPERATIONS OF ONE BIN PAIR

def build_chains():
    chains = []

    def chain(name, kind, terms, fmt, dest):
        chains.append({"name": name, "kind": kind, "terms": terms, "format": fmt, "dest": dest})

    for prefix, rows in (("s", (0, 1)), ("c", (2, 3))):
        top, bottom = rows
        for j, l in COLUMN_PAIRS:
            terms = [(a_name(top, j), a_name(bottom, l), False),
                     (a_name(top, l), a_name(bottom, j), True)]
            chain(pair_name(prefix, j, l), "minor", terms, F_S24, pair_name(prefix, j, l))

    det_terms = [("s01", "c23", False), ("s02", "c13", True), ("s03", "c12", False),
                 ("s12", "c03", False), ("s13", "c02", True), ("s23", "c01", False)]
    chain("det", "det", det_terms, F_DET, "d")

    for e, (i, j) in enumerate(R_PAIRS):
        k0, k1, k2 = [column for column in range(4) if column != j]
        if i < 2:
            q, prefix = 1 - i, "c"
        else:
            q, prefix = 5 - i, "s"
        flip = (i + j) % 2 == 1
        terms = [(a_name(q, k0), pair_name(prefix, k1, k2), flip),
                 (a_name(q, k1), pair_name(prefix, k0, k2), not flip),
                 (a_name(q, k2), pair_name(prefix, k0, k1), flip)]
        chain(f"adj{e}", "adjugate", terms, F_S24, f"adj{e}")

    chain("rcp0", "reciprocal", [("u", "y0", True)], F_RA, "f0")
    chain("rcp1", "reciprocal", [("y0", "f0", False)], F_RB, "y1")
    chain("rcp2", "reciprocal", [("u", "y1", True)], F_RA, "f1")
    chain("rcp3", "reciprocal", [("y1", "f1", False)], F_RB, "y2")

    for e in range(10):
        chain(f"scale{e}", "scale", [(f"adj{e}", "y2", False)], F_S18, f"v{e}")

    for i in range(4):
        for j in range(4):
            terms = [(f"cs{4 * i + l}", f"v{R_INDEX[(min(l, j), max(l, j))]}", False)
                     for l in range(4)]
            chain(f"coef{i}{j}", "coefficient", terms, F_W, f"w{i}{j}")

    assert sum(len(c["terms"]) for c in chains) == PRODUCTS
    return chains


VALUE_WIDTHS = {"valid": 1, "bin": 6, "sh": 5, "quiet": 1, "elog": 6, "floor": 1, "exp": 8, "keep": 1,
                "u": 24, "y0": 24, "f0": 24, "y1": 24, "f1": 24, "y2": 24}
VALUE_WIDTHS.update({f"a{e}": 24 for e in range(10)})
VALUE_WIDTHS.update({f"cs{e}": 18 for e in range(16)})
VALUE_WIDTHS.update({pair_name(p, j, l): 24 for p in "sc" for j, l in COLUMN_PAIRS})
VALUE_WIDTHS.update({f"adj{e}": 24 for e in range(10)})
VALUE_WIDTHS.update({f"v{e}": 18 for e in range(10)})
UNSIGNED_VALUES = ("valid", "bin", "sh", "quiet", "elog", "floor", "keep")
VALUE_ORDER = (["valid", "bin", "sh", "quiet"] + [f"a{e}" for e in range(10)]
               + [f"cs{e}" for e in range(16)]
               + [pair_name(p, j, l) for p in "sc" for j, l in COLUMN_PAIRS]
               + ["elog", "floor", "u", "y0", "f0", "y1", "f1", "y2"]
               + [f"adj{e}" for e in range(10)] + [f"v{e}" for e in range(10)] + ["exp", "keep"])


# SCHEDULE STATE

class Schedule:

    def __init__(self, multipliers, chains, rng, latency_weight=LATENCY_WEIGHT):
        self.latency_weight = latency_weight
        self.affinity = 0.0
        self.restricted = False
        self.m = multipliers
        self.ii = math.ceil(PRODUCTS / multipliers)
        self.chains = chains
        self.rng = rng
        idle = self.m * self.ii - PRODUCTS
        self.items = list(range(len(chains))) + [-1] * idle
        self.rows = self.initial_rows()
        self.rotation = [0] * self.m
        self.norm_order = list(range(10))

    # Coefficient chains keep to the last rows and the inverse work to the first, which keeps
    # the operand multiplexers small. Single products may go anywhere to fill the rows.
    def allowed(self, item, row):
        if not self.restricted or item < 0 or len(self.chains[item]["terms"]) == 1:
            return True
        coefficient_rows = math.ceil(64 / self.ii)
        if self.chains[item]["kind"] == "coefficient":
            return row >= self.m - coefficient_rows
        return row < self.m - 64 // self.ii

    def length(self, item):
        return 1 if item < 0 else len(self.chains[item]["terms"])

    def initial_rows(self):
        rows = [[] for _ in range(self.m)]
        free = [self.ii] * self.m
        order = sorted(self.items, key=lambda item: -self.length(item))
        for item in order:
            size = self.length(item)
            best = max((r for r in range(self.m) if free[r] >= size), key=lambda r: free[r])
            rows[best].append(item)
            free[best] -= size
        assert all(f == 0 for f in free), free
        for row in rows:
            self.rng.shuffle(row)
        return rows

    # Greedy modulo list scheduling in time order gives the starting point.
    def list_schedule(self, jitter):
        ii, m = self.ii, self.m
        chains = self.chains
        write = {"valid": 0, "bin": 0, "sh": 0}
        write.update({f"cs{e}": NORM_SLOTS - 1 for e in range(16)})
        for q, e in enumerate(self.norm_order):
            write[f"a{e}"] = 1 + q // 2
        height = chain_heights(chains)
        priority = {c: height[c] + self.rng.random() * jitter for c in range(len(chains))}
        free = [[None] * ii for _ in range(m)]
        formats = [set() for _ in range(m)]
        seen = [[set(), set()] for _ in range(m)]
        remaining = set(range(len(chains)))
        t = 0
        while remaining:
            if t > 12 * ii:
                return False
            ready = []
            for c in remaining:
                terms = chains[c]["terms"]
                if any(a not in write or b not in write for a, b, _ in terms):
                    continue
                need = max(max(write[a], write[b]) + 1 - i for i, (a, b, _) in enumerate(terms))
                if chains[c]["kind"] == "coefficient":
                    if "exp" not in write:
                        continue
                    need = max(need, write["exp"] + 1)
                if need <= t:
                    ready.append(c)
            ready.sort(key=lambda c: -priority[c])
            for c in ready:
                k = len(chains[c]["terms"])
                rows = [r for r in range(m) if self.allowed(c, r)
                        and all(free[r][(t + i) % ii] is None for i in range(k))]
                coefficients = sum(chains[x]["kind"] == "coefficient" for x in remaining)
                coefficients -= chains[c]["kind"] == "coefficient"
                target = [r for r in range(m) if not self.restricted or r >= m - math.ceil(64 / ii)]
                rows = [r for r in rows if room_for_runs(free, r, t, k, c, ii, target) >= coefficients]
                if not rows:
                    continue
                terms = chains[c]["terms"]

                def score(r):
                    before = free[r][(t - 1) % ii] is not None
                    after = free[r][(t + k) % ii] is not None
                    shared = sum((a in seen[r][0]) + (b in seen[r][1]) for a, b, _ in terms)
                    return ((chains[c]["format"] in formats[r]) * 2 + before + after
                            + self.affinity * shared / k + self.rng.random())
                r = max(rows, key=score)
                for i in range(k):
                    free[r][(t + i) % ii] = c
                formats[r].add(chains[c]["format"])
                for a, b, _ in terms:
                    seen[r][0].add(a)
                    seen[r][1].add(b)
                remaining.discard(c)
                dest = chains[c]["dest"]
                write[dest] = t + k + WRITE_OFFSET
                if dest == "d":
                    write["u"] = write[dest] + 1
                    write["y0"] = write[dest] + 2
                if all(f"v{e}" in write for e in range(10)):
                    write["exp"] = max(write[f"v{e}"] for e in range(10))
            t += 1
        self.rows = []
        for r in range(m):
            start = next(s for s in range(ii)
                         if free[r][s] is None or free[r][(s - 1) % ii] != free[r][s])
            row, s = [], start
            while s < start + ii:
                owner = free[r][s % ii]
                row.append(-1 if owner is None else owner)
                s += 1 if owner is None else len(chains[owner]["terms"])
            self.rows.append(row)
            self.rotation[r] = start
        return True

    def copy(self):
        other = Schedule.__new__(Schedule)
        other.__dict__.update(self.__dict__)
        other.rows = [list(row) for row in self.rows]
        other.rotation = list(self.rotation)
        other.norm_order = list(self.norm_order)
        return other

    # Moves keep every row exactly II slots long.
    def mutate(self):
        choice = self.rng.random()
        if choice < 0.1:
            r = self.rng.randrange(self.m)
            self.rotation[r] = self.rng.randrange(self.ii)
        elif choice < 0.2:
            x, y = self.rng.sample(range(10), 2)
            self.norm_order[x], self.norm_order[y] = self.norm_order[y], self.norm_order[x]
        elif choice < 0.4:
            r0, r1 = self.rng.randrange(self.m), self.rng.randrange(self.m)
            i0 = self.rng.randrange(len(self.rows[r0]))
            i1 = self.rng.randrange(len(self.rows[r1]))
            x, y = self.rows[r0][i0], self.rows[r1][i1]
            if self.length(x) == self.length(y):
                self.rows[r0][i0], self.rows[r1][i1] = y, x
        elif choice < 0.7:
            r = self.rng.randrange(self.m)
            row = self.rows[r]
            item = row.pop(self.rng.randrange(len(row)))
            row.insert(self.rng.randrange(len(row) + 1), item)
        else:
            r0, r1 = self.rng.randrange(self.m), self.rng.randrange(self.m)
            if r0 == r1:
                return
            row0, row1 = self.rows[r0], self.rows[r1]
            i0 = self.rng.randrange(len(row0))
            size = self.length(row0[i0])
            i1 = self.rng.randrange(len(row1))
            total, end = 0, i1
            while end < len(row1) and total < size:
                total += self.length(row1[end])
                end += 1
            if total != size:
                return
            run = row1[i1:end]
            row1[i1:end] = [row0[i0]]
            row0[i0:i0 + 1] = run

    # TIMING

    def positions(self):
        position = {}
        for r, row in enumerate(self.rows):
            slot = self.rotation[r]
            for item in row:
                if item >= 0:
                    position[item] = (r, slot % self.ii)
                slot += self.length(item)
        return position

    def evaluate(self):
        ii = self.ii
        position = self.positions()
        write = {"valid": 0, "bin": 0, "sh": 0, "quiet": 0}
        write.update({f"cs{e}": NORM_SLOTS - 1 for e in range(16)})
        for q, e in enumerate(self.norm_order):
            write[f"a{e}"] = 1 + q // 2
        reads = {}
        issue = {}

        def ready(value):
            return write[value] + 1

        def note(value, time):
            reads.setdefault(value, []).append(time)

        def place(index):
            c = self.chains[index]
            row, slot = position[index]
            need = max(max(ready(a), ready(b)) - i for i, (a, b, _) in enumerate(c["terms"]))
            if c["kind"] == "coefficient":
                need = max(need, ready("exp"))
            t = need + (slot - need) % ii
            issue[index] = t
            for i, (a, b, _) in enumerate(c["terms"]):
                note(a, t + i)
                note(b, t + i)
            if c["kind"] == "coefficient":
                note("exp", t)
            write[c["dest"]] = t + len(c["terms"]) + WRITE_OFFSET

        kinds = {}
        for index, c in enumerate(self.chains):
            kinds.setdefault(c["kind"], []).append(index)
        for index in kinds["minor"]:
            place(index)
        place(kinds["det"][0])
        w_d = write["d"]
        write["elog"] = w_d
        write["floor"] = w_d
        note("quiet", w_d)
        write["u"] = w_d + 1
        note("elog", w_d + 1)
        write["y0"] = w_d + 2
        note("u", w_d + 2)
        for index in kinds["adjugate"] + kinds["reciprocal"] + kinds["scale"]:
            place(index)
        v_writes = [write[f"v{e}"] for e in range(10)]
        w_vfirst, w_vlast = min(v_writes), max(v_writes)
        write["exp"] = w_vlast
        write["keep"] = w_vlast
        for value in ("elog", "sh", "floor"):
            note(value, w_vlast)
        for value in ("valid", "bin", "keep"):
            note(value, w_vlast + 1)
        r_start = max(w_vlast + 1 - ii, 1)
        for value in ("valid", "bin"):
            note(value, r_start)
        for index in kinds["coefficient"]:
            place(index)
        w_writes = [write[f"w{i}{j}"] for i in range(4) for j in range(4)]
        w_wfirst, w_wlast = min(w_writes), max(w_writes)
        for value in ("valid", "bin", "keep"):
            note(value, w_wlast)

        # The C averages are copied out of the accumulator when the next reads start.
        cs_first = min(min(reads[f"cs{e}"]) for e in range(16))
        cs_last = max(max(reads[f"cs{e}"]) for e in range(16))
        best = None
        for t_rw in range(NORM_SLOTS - 1, min(ii - READ_WINDOW, cs_first - 1) + 1):
            copies = (cs_last - t_rw - 1) // ii + 1
            if best is None or copies < best[0]:
                best = (copies, t_rw)
        t_rw = best[1]
        for e in range(16):
            write[f"cs{e}"] = t_rw

        copies = {}
        for value in VALUE_ORDER:
            last = max(reads.get(value, [write[value] + 1]))
            assert min(reads.get(value, [write[value] + 1])) > write[value], value
            copies[value] = (last - write[value] - 1) // ii + 1

        sources = [[set(), set()] for _ in range(self.m)]
        formats = [set() for _ in range(self.m)]
        for index, t in issue.items():
            c = self.chains[index]
            row = position[index][0]
            formats[row].add(c["format"])
            for i, (a, b, _) in enumerate(c["terms"]):
                sources[row][0].add((a, (t + i - write[a] - 1) // ii))
                sources[row][1].add((b, (t + i - write[b] - 1) // ii))

        for r, row in enumerate(self.rows):
            for item in row:
                if not self.allowed(item, r):
                    return {"cost": 1e9}
        storage = sum(VALUE_WIDTHS[v] * copies[v] for v in VALUE_ORDER)
        mux = sum(VALUE_WIDTHS[v] for row in sources for port in row for v, _ in port)
        finisher = sum(300 if F_W in f else 0 for f in formats) + sum(40 * len(f) for f in formats)
        penalty = 0
        penalty += 5000 * max(0, (w_vlast - w_vfirst) - (ii - INVERSE_WINDOW))
        penalty += 5000 * max(0, (w_wlast - w_wfirst) - (ii - RESULT_WINDOW))
        penalty += 5000 * max(0, r_start + INVERSE_WINDOW - 4 - w_vfirst)
        cost = 2 * storage + 2 * mux + finisher + self.latency_weight * w_wlast + penalty
        return {
            "cost": cost, "penalty": penalty, "storage": storage, "mux": mux,
            "issue": issue, "write": write, "copies": copies, "position": position,
            "t_rw": t_rw, "w_d": w_d, "w_vfirst": w_vfirst, "w_vlast": w_vlast,
            "w_wfirst": w_wfirst, "w_wlast": w_wlast, "r_start": r_start,
            "formats": formats, "sources": sources,
        }


def anneal(multipliers, chains, steps, seed, latency_weight=LATENCY_WEIGHT):
    rng = random.Random(seed * 100 + multipliers)
    current, current_cost = None, None
    failed = [0, 0]
    for attempt in range(200):
        trial = Schedule(multipliers, chains, rng, latency_weight)
        trial.affinity = (attempt // 10) % 5
        trial.restricted = attempt % 2 == 1
        if not trial.list_schedule(jitter=attempt % 10):
            failed[trial.restricted] += 1
            continue
        cost = trial.evaluate()["cost"]
        if current is None or cost < current_cost:
            current, current_cost = trial, cost
    assert current is not None, "list scheduling found no packing"
    current.failed_packings = failed
    best, best_cost = current.copy(), current_cost
    temperature = 50.0
    for step in range(steps):
        candidate = current.copy()
        candidate.mutate()
        cost = candidate.evaluate()["cost"]
        if cost <= current_cost or rng.random() < math.exp((current_cost - cost) / temperature):
            current, current_cost = candidate, cost
            if cost < best_cost:
                best, best_cost = candidate.copy(), cost
        temperature = max(1.0, temperature * 0.9997)
    return best


# Counts the four-slot runs left free if chain c took slots t to t + k - 1 of row r,
# so that the coefficient chains placed last still find room.
def room_for_runs(free, r, t, k, c, ii, target):
    trial = [list(row) for row in free]
    for i in range(k):
        trial[r][(t + i) % ii] = c
    room = 0
    for row in (trial[x] for x in target):
        if all(x is None for x in row):
            room += ii // 4
            continue
        start = next(s for s in range(ii) if row[s] is not None)
        run = 0
        for s in range(start, start + ii + 1):
            if row[s % ii] is None:
                run += 1
            else:
                room += run // 4
                run = 0
    return room


def chain_heights(chains):
    consumers = {}
    for index, c in enumerate(chains):
        for a, b, _ in c["terms"]:
            consumers.setdefault(a, set()).add(index)
            consumers.setdefault(b, set()).add(index)
    coefficient = [i for i, c in enumerate(chains) if c["kind"] == "coefficient"]
    height = {}

    def visit(index):
        if index in height:
            return height[index]
        c = chains[index]
        dest = c["dest"]
        own = len(c["terms"]) + WRITE_OFFSET + 1
        after = [visit(i) for i in consumers.get(dest, ())]
        if dest == "d":
            after += [visit(i) + 2 for i in consumers["u"]]
        if dest.startswith("v"):
            after += [visit(i) for i in coefficient]
        height[index] = own + max(after, default=0)
        return height[index]

    for index in range(len(chains)):
        visit(index)
    return height


# TABLES FOR THE RTL

def build_tables(schedule):
    chains = schedule.chains
    result = schedule.evaluate()
    assert result["penalty"] == 0, "schedule misses a window"
    ii = schedule.ii
    write = result["write"]
    copies = result["copies"]

    index = {}
    store = []
    for value in VALUE_ORDER:
        for j in range(copies[value]):
            index[(value, j)] = len(store)
            store.append({"value": value, "copy": j, "width": VALUE_WIDTHS[value],
                          "slot": write[value] % ii, "signed": int(value not in UNSIGNED_VALUES)})

    def copy_at(value, time):
        j = (time - write[value] - 1) // ii
        assert 0 <= j < copies[value], (value, time)
        return index[(value, j)]

    producer_of = {}
    for ci, t in result["issue"].items():
        c = chains[ci]
        producer_of[c["dest"]] = (result["position"][ci][0], c["format"])
    for entry in store:
        value = entry["value"]
        entry["multiplier"] = 0
        entry["element"] = 0
        if entry["copy"] > 0:
            entry["producer"] = P_COPY
        elif value in ("valid", "bin", "sh", "quiet", "elog", "floor", "u", "y0", "exp", "keep"):
            entry["producer"] = {"valid": P_VALID, "bin": P_BIN, "sh": P_SH, "quiet": P_QUIET,
                                 "elog": P_ELOG, "floor": P_FLOOR, "u": P_U, "y0": P_Y0,
                                 "exp": P_EXP, "keep": P_KEEP}[value]
        elif value.startswith("adj"):
            entry["producer"] = P_MULT
            entry["multiplier"], entry["format"] = producer_of[value]
        elif value.startswith("a"):
            entry["producer"] = P_A
            entry["element"] = int(value[1:])
            entry["multiplier"] = schedule.norm_order.index(entry["element"]) % 2
        elif value.startswith("cs"):
            entry["producer"] = P_CS
            entry["element"] = int(value[2:])
        elif value.startswith("v"):
            entry["producer"] = P_SCALE
            entry["element"] = int(value[1:])
            entry["multiplier"] = producer_of[value][0]
        else:
            entry["producer"] = P_MULT
            entry["multiplier"], entry["format"] = producer_of[value]

    slots = [[{"a": -1, "b": -1, "e": -1, "negate": 0, "first": 0, "format": 0}
              for _ in range(ii)] for _ in range(schedule.m)]
    for ci, t in result["issue"].items():
        c = chains[ci]
        row = result["position"][ci][0]
        for i, (a, b, negate) in enumerate(c["terms"]):
            cell = slots[row][(t + i) % ii]
            assert cell["a"] < 0
            cell.update({"a": copy_at(a, t + i), "b": copy_at(b, t + i), "negate": int(negate),
                         "first": int(i == 0), "format": c["format"]})
            if c["kind"] == "coefficient" and i == 0:
                cell["e"] = copy_at("exp", t)

    coef = {}
    for ci, t in result["issue"].items():
        c = chains[ci]
        if c["kind"] == "coefficient":
            coef[c["dest"]] = (result["position"][ci][0], write[c["dest"]] % ii)

    w_d, w_vlast, w_wlast = result["w_d"], result["w_vlast"], result["w_wlast"]
    det_index = next(ci for ci, c in enumerate(chains) if c["kind"] == "det")
    named = {
        "II": ii,
        "READ_SLOT": result["t_rw"],
        "DET_MULTIPLIER": result["position"][det_index][0],
        "RNORM_SLOT": w_d % ii,
        "RNORM_ELOG_STORE": copy_at("elog", w_d + 1),
        "RNORM_QUIET_STORE": copy_at("quiet", w_d),
        "RNORM_U_STORE": copy_at("u", w_d + 2),
        "EXP_SLOT": w_vlast % ii,
        "EXP_ELOG_STORE": copy_at("elog", w_vlast),
        "EXP_SH_STORE": copy_at("sh", w_vlast),
        "EXP_FLOOR_STORE": copy_at("floor", w_vlast),
        "V_FIRST_SLOT": result["w_vfirst"] % ii,
        "EXP_STORE": index[("exp", 0)],
        "INV_WRITE_SLOT": (w_vlast + 1) % ii,
        "INV_WRITE_VALID_STORE": copy_at("valid", w_vlast + 1),
        "INV_WRITE_BIN_STORE": copy_at("bin", w_vlast + 1),
        "INV_WRITE_KEEP_STORE": copy_at("keep", w_vlast + 1),
        "INV_READ_SLOT": result["r_start"] % ii,
        "INV_READ_VALID_STORE": copy_at("valid", result["r_start"]),
        "INV_READ_BIN_STORE": copy_at("bin", result["r_start"]),
        "RESULT_SLOT": w_wlast % ii,
        "RESULT_VALID_STORE": copy_at("valid", w_wlast),
        "RESULT_BIN_STORE": copy_at("bin", w_wlast),
        "RESULT_KEEP_STORE": copy_at("keep", w_wlast),
        "W_FIRST_SLOT": result["w_wfirst"] % ii,
        "SH_STORE": index[("sh", 0)],
        "VALID_COPIES": copies["valid"],
        "SCHEDULE_LENGTH": w_wlast + 1,
        "STORE_COUNT": len(store),
    }
    v_store = [index[(f"v{e}", 0)] for e in range(10)]
    coef_mult = [coef[f"w{i}{j}"][0] for i in range(4) for j in range(4)]
    coef_slot = [coef[f"w{i}{j}"][1] for i in range(4) for j in range(4)]
    masks = {"a": [0] * MAX_MULTIPLIERS, "b": [0] * MAX_MULTIPLIERS, "e": [0] * MAX_MULTIPLIERS}
    formats = [0] * MAX_MULTIPLIERS
    for r, row in enumerate(slots):
        for cell in row:
            for port in ("a", "b", "e"):
                if cell[port] >= 0:
                    masks[port][r] |= 1 << cell[port]
            if cell["a"] >= 0:
                formats[r] |= 1 << cell["format"]
    assert index[("valid", 0)] == 0
    return {"named": named, "store": store, "slots": slots, "v_store": v_store,
            "masks": masks, "formats": formats,
            "coef_mult": coef_mult, "coef_slot": coef_slot,
            "norm_order": list(schedule.norm_order), "result": result}


# REPORT

def occupancy(schedule, tables):
    result = tables["result"]
    ii = schedule.ii
    stage_ops = {}
    for ci, t in result["issue"].items():
        c = schedule.chains[ci]
        for i in range(len(c["terms"])):
            stage = (t + i) // ii
            stage_ops.setdefault(stage, {}).setdefault(c["kind"], 0)
            stage_ops[stage][c["kind"]] += 1
    return stage_ops


def summary(schedule, tables):
    result = tables["result"]
    named = tables["named"]
    lines = [f"M={schedule.m} II={schedule.ii} products={PRODUCTS}/{schedule.m * schedule.ii}"
             f" length={named['SCHEDULE_LENGTH']} stages={math.ceil(named['SCHEDULE_LENGTH'] / schedule.ii)}"
             f" storage={result['storage']} mux={result['mux']} store={named['STORE_COUNT']}"
             f" d={result['w_d']} v={result['w_vfirst']}..{result['w_vlast']}"
             f" w={result['w_wfirst']}..{result['w_wlast']} read={result['t_rw']}"
             f" busy_cycles={busy_cycles(named)}"
             f" split={'coefficients apart' if schedule.restricted else 'mixed'}"
             f" failed_packings={getattr(schedule, 'failed_packings', None)}"]
    for stage, ops in sorted(occupancy(schedule, tables).items()):
        lines.append(f"  stage {stage}: " + ", ".join(f"{k} {n}" for k, n in sorted(ops.items())))
    formats = [",".join(FORMAT_NAMES[f] for f in sorted(fs)) for fs in result["formats"]]
    lines.append("  formats: " + " | ".join(formats))
    return "\n".join(lines)


# Cycles with busy_o high for one subcarrier without stalls: the first reads, 64 starts
# and the last bin pair's schedule, its result taken at once.
def busy_cycles(named):
    ii = named["II"]
    return (ii - named["READ_SLOT"]) + 63 * ii + named["SCHEDULE_LENGTH"] + 1


# SYSTEMVERILOG OUTPUT

def emit(all_tables, path):
    counts = list(MULTIPLIER_COUNTS)
    max_store = max(t["named"]["STORE_COUNT"] for t in all_tables.values())
    max_ii = max(t["named"]["II"] for t in all_tables.values())
    out = []
    out.append("// Generated by scripts/gen_schedule.py, do not edit: schedule tables of the estimator core.")
    out.append("package eq_est_sched_pkg;")
    out.append("")
    out.append("  import eq_pkg::*;")
    out.append("")
    out.append("  // FORMATS AND PRODUCERS")
    for f, name in enumerate(FORMAT_NAMES):
        out.append(f"  localparam int FORMAT_{name} = {f};")
    producer_names = ("COPY", "VALID", "BIN", "SH", "A", "CS", "ELOG", "FLOOR", "U", "Y0",
                      "MULT", "SCALE", "EXP", "KEEP", "QUIET")
    for p, name in enumerate(producer_names):
        out.append(f"  localparam int PRODUCER_{name} = {p};")
    out.append("")
    out.append("  // SIZES")
    out.append(f"  localparam int WRITE_OFFSET = {WRITE_OFFSET};")
    out.append(f"  localparam int MAX_STORE = {max_store};")
    out.append(f"  localparam int MAX_II = {max_ii};")
    out.append(f"  localparam int MAX_MULTIPLIERS = {MAX_MULTIPLIERS};")
    out.append("  localparam int SELECT = MULTIPLIERS - 2;")
    out.append("")

    # Tables are packed vectors, one field per entry, since Icarus has no unpacked
    # array parameters.
    def table(name, values_per_m, size, bits=16):
        flat = []
        for values in values_per_m:
            flat += list(values) + [0] * (size - len(values))
        fields = [f"{bits}'h{v & ((1 << bits) - 1):0{(bits + 3) // 4}x}" for v in reversed(flat)]
        per_line = max(1, 96 // (bits // 4 + 6))
        body = ",\n    ".join(", ".join(fields[i:i + per_line])
                              for i in range(0, len(fields), per_line))
        out.append(f"  localparam logic [{bits * len(flat)}-1:0] {name}_TABLE = {{")
        out.append("    " + body)
        out.append("  };")
        out.append("")
        if bits == 16:
            out.append(f"  function automatic int {name.lower()}(input int index);")
            out.append(f"    return int'(signed'({name}_TABLE[16 * (SELECT * {size} + index) +: 16]));")
        else:
            out.append(f"  function automatic logic [{bits - 1}:0] {name.lower()}(input int index);")
            out.append(f"    return {name}_TABLE[{bits} * (SELECT * {size} + index) +: {bits}];")
        out.append("  endfunction")
        out.append("")

    out.append("  // SLOTS AND STORE INDICES")
    for name in all_tables[counts[0]]["named"]:
        values = [all_tables[m]["named"][name] for m in counts]
        choice = " : ".join(f"(SELECT == {i}) ? {v}" for i, v in enumerate(values[:-1]))
        out.append(f"  localparam int {name} = {choice} : {values[-1]};")
    out.append("")
    out.append("  // NORMALISER ORDER, INVERSE AND COEFFICIENT WRITES")
    table("NORM_ORDER", [all_tables[m]["norm_order"] for m in counts], 10)
    table("V_STORE", [all_tables[m]["v_store"] for m in counts], 10)
    table("COEF_MULTIPLIER", [all_tables[m]["coef_mult"] for m in counts], 16)
    table("COEF_SLOT", [all_tables[m]["coef_slot"] for m in counts], 16)
    out.append("")
    out.append("  // STORE ENTRIES")
    for field in ("producer", "multiplier", "element", "width", "slot", "signed"):
        table(f"STORE_{field.upper()}",
              [[e[field] for e in all_tables[m]["store"]] for m in counts], max_store)
    table("STORE_FORMAT", [[e.get("format", 0) for e in all_tables[m]["store"]] for m in counts],
          max_store)
    out.append("")
    out.append("  // OPERAND SOURCES AND RESULT FORMATS OF EACH MULTIPLIER")
    for port in ("a", "b", "e"):
        table(f"PORT_{port.upper()}_MASK", [all_tables[m]["masks"][port] for m in counts],
              MAX_MULTIPLIERS, bits=max_store)
    table("USES_FORMAT", [all_tables[m]["formats"] for m in counts], MAX_MULTIPLIERS)
    out.append("")
    out.append("  // ISSUE SLOTS, INDEXED BY MULTIPLIER * MAX_II + SLOT")
    for field in ("a", "b", "e", "negate", "first", "format"):
        idle = -1 if field in ("a", "b", "e") else 0
        per_m = []
        for m in counts:
            t = all_tables[m]
            flat = []
            for r in range(MAX_MULTIPLIERS):
                row = t["slots"][r] if r < len(t["slots"]) else []
                flat += [cell[field] for cell in row] + [idle] * (max_ii - len(row))
            per_m.append(flat)
        table(f"ISSUE_{field.upper()}", per_m, MAX_MULTIPLIERS * max_ii)
    out.append("")
    out.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=None)
    parser.add_argument("--steps", type=int, default=ANNEAL_STEPS)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--only", type=int, default=None)
    parser.add_argument("--latency-weight", type=float, default=LATENCY_WEIGHT)
    args = parser.parse_args()

    chains = build_chains()
    all_tables = {}
    for m in MULTIPLIER_COUNTS:
        if args.only and m != args.only:
            continue
        schedule = anneal(m, chains, args.steps, args.seed, args.latency_weight)
        tables = build_tables(schedule)
        all_tables[m] = tables
        print(summary(schedule, tables))
    if args.out and len(all_tables) == len(MULTIPLIER_COUNTS):
        emit(all_tables, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
