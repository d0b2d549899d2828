"""Tile operation schedule check: no unit is booked twice for any tile count from 12 to 16."""
import re, itertools, sys

text = open(sys.argv[1] if len(sys.argv) > 1 else "rtl/xform_tile.sv").read()
P = {m.group(1): m.group(2) for m in re.finditer(r"localparam int (\w+) = ([^;]+);", text)}
def value(name):
    return eval(P[name], {}, {k: value(k) for k in P if k != name and re.search(r"\b%s\b" % k, P[name])})
V = {k: value(k) for k in P}
LM, LA = V["MULTIPLY_LATENCY"], V["ADD_LATENCY"]
FRAMES = range(12, 17)
mult = {k: V[k] for k in ["PRODUCT_LOWER_0", "PRODUCT_LOWER_1", "PRODUCT_LOWER_2", "PRODUCT_UPPER_0", "PRODUCT_UPPER_1", "PRODUCT_UPPER_2", "QUANTIZE"]}
add = {k: V[k] for k in ["SUM_LOWER_0", "SUM_UPPER_0", "SUM_LOWER_1", "SUM_UPPER_1", "SUM_LOWER_2", "SUM_UPPER_2", "CENTRE", "OFFSET"]}
print("multiplier offsets", sorted(mult.values()), "adder offsets", sorted(add.values()), "latency", V["LATENCY"])
failures = 0

# 1. No two operations of a unit meet for records k*N apart, any N in 12..16, any k >= 1
for unit, ops in (("multiplier", mult), ("adder", add)):
    for (a, x), (b, y) in itertools.combinations(ops.items(), 2):
        for n in FRAMES:
            if x != y and (x - y) % n == 0 or x == y:
                failures += 1
                print("COLLISION %s: %s=%d and %s=%d differ by a multiple of %d" % (unit, a, x, b, y, n))

# 2. Brute force: random streams of records with gaps k*N, count bookings per cycle
import random
random.seed(1)
for n in FRAMES:
    for trial in range(2000):
        t, starts = 0, []
        for _ in range(8):
            starts.append(t)
            t += n * random.choice([1, 1, 1, 2, 3, 4])
        for unit, ops in (("multiplier", mult), ("adder", add)):
            busy = {}
            for s in starts:
                for o in ops.values():
                    busy[s + o] = busy.get(s + o, 0) + 1
            if max(busy.values()) > 1:
                failures += 1
                print("BRUTE FORCE COLLISION", unit, n, starts)
                break

# 3. Data readiness: (producer offset, unit latency, consumer offset, how it is read)
# direct = the consumer reads the producer's result register in its one valid cycle;
# held = through a register loaded when the result appears, which keeps it for one 12-cycle frame
PL0, PL1, PL2 = V["PRODUCT_LOWER_0"], V["PRODUCT_LOWER_1"], V["PRODUCT_LOWER_2"]
PU0, PU1, PU2 = V["PRODUCT_UPPER_0"], V["PRODUCT_UPPER_1"], V["PRODUCT_UPPER_2"]
L1, L2, L3 = V["SUM_LOWER_0"], V["SUM_LOWER_1"], V["SUM_LOWER_2"]
U1, U2, U3 = V["SUM_UPPER_0"], V["SUM_UPPER_1"], V["SUM_UPPER_2"]
C, D, Q, R, H = V["CENTRE"], V["OFFSET"], V["QUANTIZE"], V["RESULT"], V["BOUND_HOLD"]
links = [
    ("PL0 -> L1 (early hold)", PL0 + LM, L1, "held"),
    ("PL1 -> L1 (late hold)", PL1 + LM, L1, "held"),
    ("PU0 -> U1 (early hold)", PU0 + LM, U1, "held"),
    ("PU1 -> U1", PU1 + LM, U1, "direct"),
    ("L1 -> L2", L1 + LA, L2, "direct"),
    ("PL2 -> L2", PL2 + LM, L2, "direct"),
    ("U1 -> U2", U1 + LA, U2, "direct"),
    ("PU2 -> U2", PU2 + LM, U2, "direct"),
    ("L2 -> L3", L2 + LA, L3, "direct"),
    ("U2 -> U3", U2 + LA, U3, "direct"),
    ("L3 -> C (second bound hold)", L3 + LA + H, C, "held"),
    ("U3 -> C (second bound hold)", U3 + LA + H, C, "held"),
    ("C -> D", C + LA, D, "direct"),
    ("D -> Q", D + LA, Q, "direct"),
    ("Q -> result", Q + LM, R, "direct"),
    ("L3 -> result (third bound hold)", L3 + LA + 2 * H, R, "held"),
    ("U3 -> result (third bound hold)", U3 + LA + 2 * H, R, "held"),
]
for name, ready, use, how in links:
    ok = ready == use if how == "direct" else ready < use <= ready + 12
    if not ok:
        failures += 1
    print("%-34s ready %2d used %2d %-6s %s" % (name, ready, use, how, "ok" if ok else "FAIL"))
# the early hold is shared by PL0 (load PL0+LM, read L1) and PU0 (load PU0+LM, read U1): no overlap
if not (PL0 + LM < L1 <= PU0 + LM < U1):
    failures += 1
    print("FAIL early hold sharing")
# record fields: products read the input register during offsets 0..11, the copies frame by frame
reads = [PL0, PL1, PL2, PU0, PU1, PU2, V["RECORD_COPY_0"]]
if max(reads) > 11 or min(reads) < 0:
    failures += 1
    print("FAIL input register read outside offsets 0..11")
for name, load, uses in (("translation copy", V["RECORD_COPY_0"], [L3, U3]),
                         ("index copy 2", V["RECORD_COPY_1"], [V["RECORD_COPY_2"]]),
                         ("index copy 3", V["RECORD_COPY_2"], [R])):
    if not all(load < u <= load + 12 for u in uses):
        failures += 1
        print("FAIL", name)
print("input register read offsets", sorted(reads))
if R != V["LATENCY"] - 2:
    failures += 1

# 4. Lower bound: no adder schedule of the 8 sums spans fewer than 31 cycles (sums 4 cycles apart in each chain)
bad = set(n * k for n in FRAMES for k in range(1, 20))
def compat(ts, t):
    return all(t != a and abs(t - a) not in bad for a in ts)
best = None
for la in (3, 4):
    for u1 in range(1, 12):
        for l2 in range(la, 40):
            if not compat([0, u1], l2): continue
            for u2 in range(u1 + la, 40):
                if not compat([0, u1, l2], u2): continue
                for l3 in range(l2 + la, 40):
                    if not compat([0, u1, l2, u2], l3): continue
                    for u3 in range(u2 + la, 40):
                        if not compat([0, u1, l2, u2, l3], u3): continue
                        for c in range(max(l3, u3) + la, 40):
                            if not compat([0, u1, l2, u2, l3, u3], c): continue
                            for d in range(c + la, 41):
                                if compat([0, u1, l2, u2, l3, u3, c], d):
                                    if best is None or d < best[0]:
                                        best = (d, la, (0, u1, l2, u2, l3, u3, c, d))
                                    break
print("shortest adder span found (first sum to last, L1 first, adder latency 3 or 4):", best)
print("this schedule's adder span:", D - L1)
print("RESULT: %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
sys.exit(1 if failures else 0)
