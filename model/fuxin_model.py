#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fuxin_model.py  Bit-exact model of the Fuxin-SD datapath
# ----------------------------------------------------------------------------

import argparse
import math
import sys

MODULATION_NAMES = ("QPSK", "16-QAM", "64-QAM", "256-QAM")

PED_MAX = (1 << 20) - 1
INVALID_KEY = 1 << 20
LLR_LIMIT = 31

SLOT_START = 0x01

KIND_CHANNEL = 0
KIND_RESIDUAL = 1
KIND_DATA = 2
KIND_CONTROL = 3


# ----------------------------------------------------------------------------
# Fixed-point primitives
# ----------------------------------------------------------------------------

def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(x, low), high)


def usat(x, width):
    return min(max(x, 0), (1 << width) - 1)


def rsqrt(x):
    assert 1 <= x <= (1 << 24) - 1, x
    return math.isqrt((1 << 38) // x)


def to_unsigned(x, width):
    assert -(1 << (width - 1)) <= x < (1 << (width - 1)), (x, width)
    return x & ((1 << width) - 1)


def to_signed(x, width):
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


# Complex values are (re, im) tuples of Python integers.

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a * conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj_mul(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cabs2(a):
    return a[0] * a[0] + a[1] * a[1]


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def cmap(a, function):
    return (function(a[0]), function(a[1]))


# ----------------------------------------------------------------------------
# Bus beats
# ----------------------------------------------------------------------------

def make_tag(carrier, kind, index):
    return (carrier << 10) | (kind << 8) | (index & 0xFF)


def split_tag(tag):
    return (tag >> 10) & 3, (tag >> 8) & 3, tag & 0xFF


def pack_antennas(vector):
    """Residual or data beat: four complex 16-bit samples, f=15."""
    data = 0
    for antenna, (i, q) in enumerate(vector):
        data |= to_unsigned(i, 16) << (32 * antenna)
        data |= to_unsigned(q, 16) << (32 * antenna + 16)
    return data


def unpack_antennas(data):
    return [(to_signed(data >> (32 * a), 16), to_signed(data >> (32 * a + 16), 16))
            for a in range(4)]


def pack_channel(column, layer):
    """Channel beat: one layer, four complex 14-bit coefficients, f=13."""
    data = 0
    for antenna, (i, q) in enumerate(column):
        data |= to_unsigned(i, 14) << (32 * antenna)
        data |= to_unsigned(q, 14) << (32 * antenna + 16)
    return data | (layer << 127)


def unpack_channel(data):
    column = [(to_signed(data >> (32 * a), 14), to_signed(data >> (32 * a + 16), 14))
              for a in range(4)]
    return column, (data >> 127) & 1


def pack_slot_start(bank, two_layers, modulation, llr_shift):
    return bank | (two_layers << 1) | (modulation << 2) | (llr_shift << 4)


def unpack_slot_start(data):
    return {"bank": data & 1, "two_layers": (data >> 1) & 1,
            "modulation": (data >> 2) & 3, "llr_shift": (data >> 4) & 15}


# ----------------------------------------------------------------------------
# Covariance accumulator
# ----------------------------------------------------------------------------

COV_ORDER = ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2))


def cov_accum(residuals, loading):
    """Residual vectors (four complex f=15 each) -> covariance C, f=22.

    Returns (C, word). C[i][j] is defined for i >= j, the diagonal as a real
    integer and the lower entries as (re, im)."""
    count = len(residuals)
    assert 1 <= count <= 255
    recip = (1 << 24) // count

    C = [[None] * 4 for _ in range(4)]
    for a in range(4):
        total = sum(cabs2(e[a]) for e in residuals)
        value = sat(rnd(total * recip, 32), 24)
        C[a][a] = min(value + loading, (1 << 23) - 1)
    for a, b in COV_ORDER:
        re = sum(cmul_conj(e[a], e[b])[0] for e in residuals)
        im = sum(cmul_conj(e[a], e[b])[1] for e in residuals)
        C[a][b] = (sat(rnd(re * recip, 32), 24), sat(rnd(im * recip, 32), 24))
    return C, pack_cov_word(C)


def cov_values(C):
    values = [C[a][a] for a in range(4)]
    for a, b in COV_ORDER:
        values.extend(C[a][b])
    return values


def pack_cov_word(C):
    word = 0
    for v, value in enumerate(cov_values(C)):
        word |= to_unsigned(value, 24) << (24 * v)
    return word


def unpack_cov_word(word):
    values = [to_signed(word >> (24 * v), 24) for v in range(16)]
    C = [[None] * 4 for _ in range(4)]
    for a in range(4):
        C[a][a] = values[a]
    for n, (a, b) in enumerate(COV_ORDER):
        C[a][b] = (values[4 + 2 * n], values[5 + 2 * n])
    return C


def pack_cov_channel(H):
    """H[l][a] = (I, Q), 14 bits, into the 224-bit cov_channel field."""
    word = 0
    for layer in range(2):
        for antenna in range(4):
            base = 28 * (4 * layer + antenna)
            i, q = H[layer][antenna]
            word |= to_unsigned(i, 14) << base
            word |= to_unsigned(q, 14) << (base + 14)
    return word


# ----------------------------------------------------------------------------
# Matrix unit
# ----------------------------------------------------------------------------

def matrix_unit(C, H, two_layers):
    """C (matrix or 384-bit word), H[l][a] -> (store word, intermediates)."""
    if isinstance(C, int):
        C = unpack_cov_word(C)
    zero = (0, 0)

    # Cholesky
    d = [0] * 4
    inv = [0] * 4
    s = [[zero] * 4 for _ in range(4)]
    L = [[zero] * 4 for _ in range(4)]
    for j in range(4):
        if j == 0:
            d[0] = max(1, C[0][0])
        else:
            total = (C[j][j] << 8) - sum(cabs2(L[j][k]) for k in range(j))
            d[j] = max(1, rnd(total, 8))
        inv[j] = rsqrt(min(d[j], (1 << 24) - 1))
        for i in range(j + 1, 4):
            re = (C[i][j][0] << 8) - sum(cmul_conj(L[i][k], L[j][k])[0] for k in range(j))
            im = (C[i][j][1] << 8) - sum(cmul_conj(L[i][k], L[j][k])[1] for k in range(j))
            s[i][j] = (rnd(re, 8), rnd(im, 8))
            L[i][j] = cmap(s[i][j], lambda v: sat(rnd(v * inv[j], 15), 18))

    # Inverse factor T
    T = [[zero] * 4 for _ in range(4)]
    u = [[zero] * 4 for _ in range(4)]
    for j in range(4):
        T[j][j] = (inv[j], 0)
    for j in range(4):
        for i in range(j + 1, 4):
            re = sum(cmul(L[i][k], T[k][j])[0] for k in range(j, i))
            im = sum(cmul(L[i][k], T[k][j])[1] for k in range(j, i))
            u[i][j] = (rnd(re, 15), rnd(im, 15))
            T[i][j] = cmap(u[i][j], lambda v: sat(rnd(-(inv[i] * v), 8), 22))

    # Whitened channel G
    G = [[zero] * 2 for _ in range(4)]
    for i in range(4):
        for layer in range(2):
            re = sum(cmul(T[i][k], H[layer][k])[0] for k in range(i + 1))
            im = sum(cmul(T[i][k], H[layer][k])[1] for k in range(i + 1))
            G[i][layer] = (sat(rnd(re, 11), 20), sat(rnd(im, 11), 20))

    # QR to R
    a00 = min((1 << 24) - 1, rnd(sum(cabs2(G[i][0]) for i in range(4)), 14))
    a00 = max(1, a00)
    inv_r00 = rsqrt(a00)
    r00 = sat(rnd(a00 * inv_r00, 18), 16)
    if two_layers:
        re = sum(conj_mul(G[i][0], G[i][1])[0] for i in range(4))
        im = sum(conj_mul(G[i][0], G[i][1])[1] for i in range(4))
        a01 = (rnd(re, 14), rnd(im, 14))
        r01 = cmap(a01, lambda v: sat(rnd(v * inv_r00, 18), 16))
        a11 = rnd(sum(cabs2(G[i][1]) for i in range(4)), 14)
        d_r = min((1 << 24) - 1, max(1, rnd((a11 << 2) - cabs2(r01), 2)))
        inv_r11 = rsqrt(d_r)
        r11 = sat(rnd(d_r * inv_r11, 18), 16)
    else:
        a01 = zero
        r01 = zero
        a11 = 0
        d_r = 0
        inv_r11 = 0
        r11 = 0

    # Whitening rotation W
    P = [[zero] * 4 for _ in range(2)]
    W = [[zero] * 4 for _ in range(2)]
    t = [zero] * 4
    for layer in range(2):
        for c in range(4):
            re = sum(conj_mul(G[i][layer], T[i][c])[0] for i in range(c, 4))
            im = sum(conj_mul(G[i][layer], T[i][c])[1] for i in range(c, 4))
            P[layer][c] = (rnd(re, 8), rnd(im, 8))
    for c in range(4):
        W[0][c] = cmap(P[0][c], lambda v: sat(rnd(v * inv_r00, 19), 16))
        if two_layers:
            product = conj_mul(r01, W[0][c])
            t[c] = (rnd((P[1][c][0] << 1) - product[0], 1),
                    rnd((P[1][c][1] << 1) - product[1], 1))
            W[1][c] = cmap(t[c], lambda v: sat(rnd(v * inv_r11, 19), 16))

    word = pack_store_word(W, r00, r11, r01, inv_r00, inv_r11, two_layers)
    values = {"d": d, "inv": inv, "s": s, "L": L, "u": u, "T": T, "G": G,
              "a00": a00, "inv_r00": inv_r00, "r00": r00,
              "a01": a01, "r01": r01, "a11": a11, "d_r": d_r,
              "inv_r11": inv_r11, "r11": r11, "P": P, "t": t, "W": W,
              "two_layers": two_layers, "word": word}
    return word, values


def pack_store_word(W, r00, r11, r01, inv_r00, inv_r11, two_layers):
    word = 0
    for row in range(2):
        for c in range(4):
            word |= to_unsigned(W[row][c][0], 16) << (128 * row + 32 * c)
            word |= to_unsigned(W[row][c][1], 16) << (128 * row + 32 * c + 16)
    slice2 = (to_unsigned(r00, 16)
              | to_unsigned(r11, 16) << 16
              | to_unsigned(r01[0], 16) << 32
              | to_unsigned(r01[1], 16) << 48
              | inv_r00 << 64
              | inv_r11 << 84
              | two_layers << 104)
    return word | slice2 << 256


def unpack_store_word(word):
    W = [[(to_signed(word >> (128 * row + 32 * c), 16),
           to_signed(word >> (128 * row + 32 * c + 16), 16)) for c in range(4)]
         for row in range(2)]
    slice2 = word >> 256
    return {"W": W,
            "r00": to_signed(slice2, 16),
            "r11": to_signed(slice2 >> 16, 16),
            "r01": (to_signed(slice2 >> 32, 16), to_signed(slice2 >> 48, 16)),
            "inv_r00": (slice2 >> 64) & 0xFFFFF,
            "inv_r11": (slice2 >> 84) & 0xFFFFF,
            "two_layers": (slice2 >> 104) & 1}


# ----------------------------------------------------------------------------
# Whitening
# ----------------------------------------------------------------------------

def whiten(word, y):
    """Store word and received RE y (four complex f=15) -> ytilde[2], f=4."""
    W = unpack_store_word(word)["W"]
    ytilde = []
    for row in range(2):
        re = sum(cmul(W[row][c], y[c])[0] for c in range(4))
        im = sum(cmul(W[row][c], y[c])[1] for c in range(4))
        ytilde.append((sat(rnd(re, 18), 16), sat(rnd(im, 18), 16)))
    return ytilde


# ----------------------------------------------------------------------------
# K-best search
# ----------------------------------------------------------------------------

def invalid_entry():
    return {"valid": False, "ped": 0, "symbols": ()}


def level_inputs(level, parent, ytilde, store):
    """Interference-cancelled observation b, r and 1/r for one parent."""
    x = parent["symbols"]
    r01 = store["r01"]
    if level == 1:
        return ytilde[1][0], store["r11"], store["inv_r11"]
    if level == 2:
        return ytilde[1][1], store["r11"], store["inv_r11"]
    if level == 3:
        return ytilde[0][0] - (r01[0] * x[0] - r01[1] * x[1]), store["r00"], store["inv_r00"]
    return ytilde[0][1] - (r01[1] * x[0] + r01[0] * x[1]), store["r00"], store["inv_r00"]


def children(level, parent, ytilde, store, modulation, K, trace=None):
    """Child list of one valid parent in Schnorr-Euchner order."""
    if level <= 2 and not store["two_layers"]:
        return [{"valid": True, "ped": parent["ped"], "symbols": parent["symbols"] + (0,)}]

    points = 2 << modulation
    b, r, rr = level_inputs(level, parent, ytilde, store)
    z = b * rr
    x0 = min(max(2 * (z >> 21) + 1, -(points - 1)), points - 1)
    delta = 2 if z >= (x0 << 20) else -2

    order = [x0]
    for step in range(1, points):
        order.append(x0 + step * delta)
        order.append(x0 - step * delta)
    order = [x for x in order if -(points - 1) <= x <= points - 1][:min(K, points)]

    result = []
    for x in order:
        e = sat(b - r * x, 18)
        increment = min(PED_MAX, (e * e + 8) >> 4)
        ped = min(PED_MAX, parent["ped"] + increment)
        result.append({"valid": True, "ped": ped, "symbols": parent["symbols"] + (x,),
                       "e": e, "increment": increment})
    if trace is not None:
        trace.append({"parent": parent, "b": b, "r": r, "rr": rr, "z": z,
                      "x0": x0, "delta": delta, "children": result})
    return result


def sort_key(entry):
    return entry["ped"] if entry["valid"] else INVALID_KEY


def sorted_insert(held, item):
    """Place item after every held item whose key is <= its key."""
    key = sort_key(item[0])
    position = 0
    while position < len(held) and sort_key(held[position][0]) <= key:
        position += 1
    return held[:position] + [item] + held[position:]


def merge_level(level, parents, ytilde, store, modulation, K, trace=None):
    """Fill and drain one level; returns its K survivors in emission order."""
    child_lists = []
    for parent in parents:
        if parent["valid"]:
            child_lists.append(children(level, parent, ytilde, store, modulation, K, trace))
        else:
            child_lists.append([])

    # Fill with every parent's first child
    held = []
    for number, child_list in enumerate(child_lists):
        entry = child_list[0] if child_list else invalid_entry()
        held = sorted_insert(held, (entry, number, 0))

    # Drain, one survivor per cycle
    survivors = []
    for _ in range(K):
        (entry, number, index), held = held[0], held[1:]
        survivors.append({"valid": entry["valid"], "ped": entry["ped"],
                          "symbols": entry["symbols"]})
        if entry["valid"] and index + 1 < len(child_lists[number]):
            held = sorted_insert(held, (child_lists[number][index + 1], number, index + 1))
        else:
            held = sorted_insert(held, (invalid_entry(), number, 0))
    return survivors


def kbest(ytilde, word, modulation, two_layers, K, trace=None):
    """Returns the survivors of levels 1..4, each a list of K entries."""
    store = unpack_store_word(word)
    store["two_layers"] = two_layers
    parents = [{"valid": True, "ped": 0, "symbols": ()}] + [invalid_entry() for _ in range(K - 1)]
    levels = []
    for level in range(1, 5):
        level_trace = [] if trace is not None else None
        parents = merge_level(level, parents, ytilde, store, modulation, K, level_trace)
        if trace is not None:
            trace.append(level_trace)
        levels.append(parents)
    return levels


# ----------------------------------------------------------------------------
# LLR unit
# ----------------------------------------------------------------------------

def pam_bits(x, m):
    bits = [1 if x < 0 else 0]
    u = abs(x)
    for k in range(1, m):
        threshold = 1 << (m - k)
        bits.append(1 if u > threshold else 0)
        u = abs(u - threshold)
    return bits


def symbol_bits(x_i, x_q, modulation):
    m = modulation + 1
    bits_i = pam_bits(x_i, m)
    bits_q = pam_bits(x_q, m)
    result = []
    for k in range(m):
        result.extend((bits_i[k], bits_q[k]))
    return result


def rshift_round(v, s):
    return v if s == 0 else (v + (1 << (s - 1))) >> s


def llr_values(survivors, modulation, two_layers, shift):
    """LLR per layer and bit; layer 0 is s0 = (x0I, x0Q), layer 1 is s1."""
    valid = [entry for entry in survivors if entry["valid"]]
    result = []
    for layer in range(2 if two_layers else 1):
        best = [[None, None] for _ in range(2 * (modulation + 1))]
        for entry in valid:
            x = entry["symbols"]
            symbol = (x[2], x[3]) if layer == 0 else (x[0], x[1])
            for j, bit in enumerate(symbol_bits(symbol[0], symbol[1], modulation)):
                if best[j][bit] is None or entry["ped"] < best[j][bit]:
                    best[j][bit] = entry["ped"]
        values = []
        for d0, d1 in best:
            if d0 is not None and d1 is not None:
                values.append(min(max(rshift_round(d1 - d0, shift), -LLR_LIMIT), LLR_LIMIT))
            elif d0 is not None:
                values.append(LLR_LIMIT)
            else:
                values.append(-LLR_LIMIT)
        result.append(values)
    return result


def pack_llr(values):
    tdata = 0
    for layer, layer_values in enumerate(values):
        for j, value in enumerate(layer_values):
            tdata |= to_unsigned(value, 6) << (6 * (8 * layer + j))
    return tdata


def llr(survivors, modulation, two_layers, shift):
    """Final survivors -> 128-bit tdata."""
    return pack_llr(llr_values(survivors, modulation, two_layers, shift))


def make_tuser(bundle, bank, two_layers, modulation, sequence):
    return bundle | bank << 8 | two_layers << 9 | modulation << 10 | (sequence & 15) << 12


def unpack_llr(tdata):
    return [[to_signed(tdata >> (6 * (8 * layer + j)), 6) for j in range(8)] for layer in range(2)]


# ----------------------------------------------------------------------------
# Whole RE
# ----------------------------------------------------------------------------

def detect(word, y, modulation, two_layers, shift, K, trace=None):
    """One RE through whitening, search and LLR unit -> (tdata, survivors)."""
    ytilde = whiten(word, y)
    levels = kbest(ytilde, word, modulation, two_layers, K, trace)
    tdata = llr(levels[3], modulation, two_layers, shift)
    return tdata, levels, ytilde


def hard_decision(survivors):
    """Symbols (x1I, x1Q, x0I, x0Q) of the least-PED valid survivor."""
    valid = [entry for entry in survivors if entry["valid"]]
    return min(valid, key=lambda entry: entry["ped"])["symbols"]


# ----------------------------------------------------------------------------
# RE trace
# ----------------------------------------------------------------------------

def format_complex(value):
    return "(%d, %d)" % value


def format_entry(entry):
    if not entry["valid"]:
        return "invalid"
    return "ped %7d  x %s" % (entry["ped"], " ".join("%3d" % x for x in entry["symbols"]))


def trace_re(seed, K, modulation=None, two_layers=None, out=sys.stdout):
    import gen_cases

    stimulus = gen_cases.random_re(seed, modulation, two_layers)
    modulation = stimulus["modulation"]
    two_layers = stimulus["two_layers"]
    shift = stimulus["llr_shift"]
    write = out.write

    write("seed %d  K %d  %s  %s  llr_shift %d  loading %d  residuals %d\n" % (
        seed, K, MODULATION_NAMES[modulation], "two layers" if two_layers else "one layer",
        shift, stimulus["loading"], len(stimulus["residuals"])))
    write("\n-- beats\n")
    for tag, data in stimulus["beats"]:
        write("  %03x %032x\n" % (tag, data))

    C, cov_word = cov_accum(stimulus["residuals"], stimulus["loading"])
    write("\n-- cov_accum\n")
    write("  C values  %s\n" % " ".join(str(v) for v in cov_values(C)))
    write("  cov_matrix  %096x\n" % cov_word)
    write("  cov_channel %056x\n" % pack_cov_channel(stimulus["H"]))

    word, values = matrix_unit(C, stimulus["H"], two_layers)
    write("\n-- matrix_unit\n")
    write("  d       %s\n" % values["d"])
    write("  inv     %s\n" % values["inv"])
    for name in ("s", "L", "u", "T"):
        for i in range(4):
            row = [format_complex(values[name][i][j]) for j in range(i + (name == "T"))]
            if row:
                write("  %-2s row %d  %s\n" % (name, i, " ".join(row)))
    for i in range(4):
        write("  G  row %d  %s\n" % (i, " ".join(format_complex(g) for g in values["G"][i])))
    for name in ("a00", "inv_r00", "r00", "a01", "r01", "a11", "d_r", "inv_r11", "r11"):
        write("  %-8s %s\n" % (name, values[name]))
    for name in ("P", "W"):
        for row in range(2):
            write("  %s  row %d  %s\n" % (name, row, " ".join(format_complex(v) for v in values[name][row])))
    write("  t        %s\n" % " ".join(format_complex(v) for v in values["t"]))
    write("  word     %096x\n" % word)

    y = stimulus["y"]
    trace = []
    tdata, levels, ytilde = detect(word, y, modulation, two_layers, shift, K, trace)
    write("\n-- whiten\n")
    write("  y        %s\n" % " ".join(format_complex(v) for v in y))
    write("  ytilde   %s\n" % " ".join(format_complex(v) for v in ytilde))

    for level in range(4):
        write("\n-- level %d\n" % (level + 1))
        for node in trace[level]:
            if "b" not in node:
                continue
            write("  parent %s  b %d  r %d  rr %d  z %d  x0 %d  delta %+d\n" % (
                format_entry(node["parent"]), node["b"], node["r"], node["rr"],
                node["z"], node["x0"], node["delta"]))
            for child in node["children"]:
                write("    child x %3d  e %6d  inc %7d  ped %7d\n" % (
                    child["symbols"][-1], child["e"], child["increment"], child["ped"]))
        for n, entry in enumerate(levels[level]):
            write("  survivor %d  %s\n" % (n, format_entry(entry)))

    write("\n-- llr_unit\n")
    for layer, row in enumerate(llr_values(levels[3], modulation, two_layers, shift)):
        write("  layer %d  %s\n" % (layer, " ".join("%3d" % v for v in row)))
    write("  sent     %s\n" % " ".join("%3d" % x for x in stimulus["symbols"]))
    write("  decided  %s\n" % " ".join("%3d" % x for x in hard_decision(levels[3])))
    write("  tdata    %032x\n" % tdata)


def main():
    parser = argparse.ArgumentParser(description="Fuxin-SD reference model")
    parser.add_argument("--trace-re", type=int, metavar="SEED", required=True)
    parser.add_argument("--k", type=int, default=6)
    parser.add_argument("--modulation", type=int, choices=range(4))
    parser.add_argument("--layers", type=int, choices=(1, 2))
    args = parser.parse_args()
    two_layers = None if args.layers is None else args.layers - 1
    trace_re(args.trace_re, args.k, args.modulation, two_layers)


if __name__ == "__main__":
    main()
