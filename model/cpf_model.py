import math
from functools import lru_cache

# REGISTER MAP
ADDR_ID = 0x0000
ADDR_CTRL = 0x0001
ADDR_TANG_TOL = 0x0002
ADDR_Z_WINDOW = 0x0003
ADDR_MISS_MAX = 0x0004

SECTORS = 6
SECTOR_DROP = 6
SECTOR_NONE = 7
SECTOR_ENTRIES = 16
VERTEX_ENTRIES = 8
VERTEX_NONE = -2048


# HELPERS
def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def bitlen(value):
    return value.bit_length()


def rnd(value, n):
    half = 1 << (n - 1)
    if value >= 0:
        return (value + half) >> n
    return -((-value + half) >> n)


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def shift_right(value, n):
    # negative counts shift left, as in the normalisation steps
    return value >> n if n >= 0 else value << -n


# TRACK WORD
def decode_track(word):
    return {
        "curv": signed(word >> 49, 15),
        "phi0": signed(word >> 37, 12),
        "d0": signed(word >> 24, 13),
        "z0": signed(word >> 12, 12),
        "tanl": signed(word, 12),
    }


def encode_track(curv, phi0, d0, z0, tanl):
    fields = ((curv, 15, 49), (phi0, 12, 37), (d0, 13, 24), (z0, 12, 12), (tanl, 12, 0))
    word = 0
    for value, width, lsb in fields:
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            raise ValueError("field value %d does not fit %d bits" % (value, width))
        word |= (value & ((1 << width) - 1)) << lsb
    return word


def is_positive(word):
    return not (word >> 63) & 1


# RADIUS
def radius(curv):
    a = abs(curv) or 1
    s = 0
    while (a << s) < (1 << 14):
        s += 1
    m = a << s
    i = (m >> 9) & 31
    r0 = (1 << 21) // (65 + 2 * i)
    e = (m * r0) >> 14
    r1 = (r0 * ((1 << 16) - e)) >> 15
    big_r = (r1 << s) >> 3
    return {"a": a, "s": s, "m": m, "i": i, "r0": r0, "e": e, "r1": r1, "r": big_r}


# SINE AND COSINE
def sincos(p):
    x2 = (p * p) >> 11
    x3 = (x2 * p) >> 13
    x4 = (x2 * x2) >> 15
    sinq = (p << 2) - ((x3 * 10923) >> 16)
    cosq = 32768 - (x2 >> 1) + ((x4 * 2731) >> 16)
    return {"x2": x2, "x3": x3, "x4": x4, "sinq": sinq, "cosq": cosq}


# CIRCLE CENTRE
@lru_cache(maxsize=4096)
def circle(word):
    track = decode_track(word)
    rad = radius(track["curv"])
    trig = sincos(track["phi0"])
    r1 = rad["r1"]
    s = rad["s"]
    sinq = trig["sinq"]
    cosq = trig["cosq"]

    rs = (r1 * sinq) >> (18 - s)
    rc = (r1 * cosq) >> (18 - s)
    if track["curv"] < 0:
        rs = -rs
        rc = -rc
    ds = (track["d0"] * sinq) >> 15
    dc = (track["d0"] * cosq) >> 15
    x = -(rs + ds)
    y = rc + dc

    result = dict(track)
    result.update(rad)
    result.update(trig)
    result.update({"rs": rs, "rc": rc, "ds": ds, "dc": dc, "x": x, "y": y})
    return result


# RECIPROCAL SQUARE ROOT
def rsqrt(d2):
    length = bitlen(d2)
    q = (length - 17) // 2
    md = shift_right(d2, 2 * q)
    i = md >> 13
    y0 = math.isqrt((1 << 38) // (2 * i + 1))
    y = y0
    steps = []
    for _ in range(3):
        t1 = (y * y) >> 17
        t2 = (md * t1) >> 16
        y = (y * (393216 - t2)) >> 18
        steps.append((t1, t2, y))
    return {"L": length, "q": q, "md": md, "i_rs": i, "y0": y0, "y": y, "newton": steps}


# PAIR LANE
def lane(track_a, track_b, tol, accept_all):
    ca = circle(track_a)
    cb = circle(track_b)

    # separation and tangency
    dx = cb["x"] - ca["x"]
    dy = cb["y"] - ca["y"]
    d2 = dx * dx + dy * dy
    s = ca["r"] + cb["r"]
    s2 = s * s
    if d2 == 0:
        return None
    if not accept_all and abs(d2 - s2) > 2 * s * tol:
        return None

    # conversion point
    root = rsqrt(d2)
    q = root["q"]
    y = root["y"]
    dxs = shift_right(dx, q - 8)
    dys = shift_right(dy, q - 8)
    ux = (dxs * y) >> 17
    uy = (dys * y) >> 17
    xv = ca["x"] + ((ca["r1"] * ux) >> (19 - ca["s"]))
    yv = ca["y"] + ((ca["r1"] * uy) >> (19 - ca["s"]))

    # momentum sums
    ra = ca["r"]
    rb = cb["r"]
    k = max(0, bitlen(max(ra, rb)) - 15)
    wa = ra >> k
    wb = rb >> k
    pt = wa + wb
    pz = wa * ca["tanl"] + wb * cb["tanl"]

    result = {
        "XA": ca["x"], "YA": ca["y"], "XB": cb["x"], "YB": cb["y"],
        "dx": dx, "dy": dy, "D2": d2, "S": s, "S2": s2,
        "dxs": dxs, "dys": dys, "ux": ux, "uy": uy, "xv": xv, "yv": yv,
        "xs": sat(xv, 18), "ys": sat(yv, 18), "wx": -uy, "wy": ux,
        "ra": ra, "rb": rb, "k": k, "WA": wa, "WB": wb, "pt": pt, "pz": pz,
    }
    result.update(root)
    return result


# POINTING
def point(lane_dict, track_a, track_b, vertices, zwin, miss_max):
    ca = circle(track_a)
    cb = circle(track_b)
    xs = lane_dict["xs"]
    ys = lane_dict["ys"]
    wx = lane_dict["wx"]
    wy = lane_dict["wy"]

    # conversion z
    lp_a = sat((xs * ca["cosq"] + ys * ca["sinq"]) >> 15, 18)
    lp_b = sat((xs * cb["cosq"] + ys * cb["sinq"]) >> 15, 18)
    zc_a = ca["z0"] + ((ca["tanl"] * lp_a) >> 15)
    zc_b = cb["z0"] + ((cb["tanl"] * lp_b) >> 15)
    zsum = zc_a + zc_b

    # path back and miss distance
    lb = sat((xs * wx + ys * wy) >> 16, 18)
    miss = (xs * wy - ys * wx) >> 16

    # vertex match
    pt = lane_dict["pt"]
    pz = lane_dict["pz"]
    big_q = (pz >> 10) * lb
    window = (zwin * pt) << 5
    errors = []
    vertex = None
    for index, vz in enumerate(vertices):
        error = (((zsum - 2 * vz) * pt) << 4) - big_q
        errors.append(error)
        if vertex is None and abs(error) <= window:
            vertex = index
    nonpoint = vertex is None or abs(miss) > miss_max

    return {
        "LpA": lp_a, "LpB": lp_b, "zcA": zc_a, "zcB": zc_b, "zsum": zsum,
        "Lb": lb, "miss": miss, "Q": big_q, "E": errors, "window": window,
        "nonpoint": int(nonpoint), "vertex": 0 if vertex is None else vertex,
        "zconv": sat(rnd(zsum, 1), 12),
        "xconv": sat(rnd(xs, 9), 9),
        "yconv": sat(rnd(ys, 9), 9),
    }


# OUTPUT WORDS
def candidate_word(point_dict, sector, pos_rank, neg_rank):
    word = point_dict["nonpoint"] << 44
    word |= point_dict["vertex"] << 41
    word |= sector << 38
    word |= pos_rank << 34
    word |= neg_rank << 30
    word |= (point_dict["zconv"] & 0xFFF) << 18
    word |= (point_dict["xconv"] & 0x1FF) << 9
    word |= point_dict["yconv"] & 0x1FF
    return word


def trailer_word(event, count, trk_drops, vtx_drops, no_vertex, tracks):
    if not 0 <= count < 512 or not 0 <= tracks <= 96:
        raise ValueError("trailer count %d or tracks %d out of range" % (count, tracks))
    word = 1 << 45
    word |= (event & 0xFFFF) << 29
    word |= count << 20
    word |= min(trk_drops, 255) << 12
    word |= min(vtx_drops, 15) << 8
    word |= int(no_vertex) << 7
    word |= tracks
    return word


def decode_output(word):
    if (word >> 45) & 1:
        return {
            "type": 1, "event": (word >> 29) & 0xFFFF, "count": (word >> 20) & 0x1FF,
            "trk_drops": (word >> 12) & 0xFF, "vtx_drops": (word >> 8) & 0xF,
            "no_vertex": (word >> 7) & 1, "tracks": word & 0x7F,
        }
    return {
        "type": 0, "nonpoint": (word >> 44) & 1, "vertex": (word >> 41) & 7,
        "sector": (word >> 38) & 7, "pos_rank": (word >> 34) & 15,
        "neg_rank": (word >> 30) & 15, "zconv": signed(word >> 18, 12),
        "xconv": signed(word >> 9, 9), "yconv": signed(word, 9),
    }


# CUT REGISTERS
class Cuts:
    def __init__(self):
        self.accept_all = 0
        self.tol = 64
        self.zwin = 32
        self.miss_max = 256

    def write(self, addr, data):
        if addr == ADDR_CTRL:
            self.accept_all = data & 1
        elif addr == ADDR_TANG_TOL:
            self.tol = data & 0xFFFF
        elif addr == ADDR_Z_WINDOW:
            self.zwin = data & 0xFFF
        elif addr == ADDR_MISS_MAX:
            self.miss_max = data & 0xFFFF


# SECTOR WRITER AND VERTEX TABLE
class StoredEvent:
    def __init__(self):
        self.positive = [[] for _ in range(SECTORS)]
        self.negative = [[] for _ in range(SECTORS)]
        self.trk_drops = 0
        self.vertices = []
        self.vtx_drops = 0

    def tracks(self):
        return sum(len(p) + len(n) for p, n in zip(self.positive, self.negative))

    def add_track(self, sector, word):
        if sector == SECTOR_NONE:
            return
        if sector == SECTOR_DROP:
            self.trk_drops += 1
            return
        if len(self.positive[sector]) + len(self.negative[sector]) >= SECTOR_ENTRIES:
            self.trk_drops += 1
            return
        if is_positive(word):
            self.positive[sector].append(word)
        else:
            self.negative[sector].append(word)

    def add_vertex(self, z):
        # the reserved code is ignored wherever it appears
        if z == VERTEX_NONE:
            return
        if len(self.vertices) >= VERTEX_ENTRIES:
            self.vtx_drops += 1
            return
        self.vertices.append(z)


# Track words are (eoe, sector, data) and vertex words (last, z) in stream
# order. Words after the last end flag belong to no event.
def split_events(track_words, vertex_words):
    track_events = []
    current = StoredEvent()
    for eoe, sector, data in track_words:
        current.add_track(sector, data)
        if eoe:
            track_events.append(current)
            current = StoredEvent()

    lists = []
    vertices = StoredEvent()
    for last, z in vertex_words:
        vertices.add_vertex(signed(z, 12))
        if last:
            lists.append(vertices)
            vertices = StoredEvent()

    events = []
    for stored, vertex_list in zip(track_events, lists):
        stored.vertices = vertex_list.vertices
        stored.vtx_drops = vertex_list.vtx_drops
        events.append(stored)
    return events


# EVENT
def event_pairs(stored):
    for sector in range(SECTORS):
        for pos_rank, word_a in enumerate(stored.positive[sector]):
            for neg_rank, word_b in enumerate(stored.negative[sector]):
                yield sector, pos_rank, neg_rank, word_a, word_b


def event_output(number, stored, cuts):
    candidates = []
    for sector, pos_rank, neg_rank, word_a, word_b in event_pairs(stored):
        pair = lane(word_a, word_b, cuts.tol, cuts.accept_all)
        if pair is None:
            continue
        pointed = point(pair, word_a, word_b, stored.vertices, cuts.zwin, cuts.miss_max)
        candidates.append(candidate_word(pointed, sector, pos_rank, neg_rank))
    trailer = trailer_word(number, len(candidates), stored.trk_drops, stored.vtx_drops,
                           not stored.vertices, stored.tracks())
    return candidates, trailer


# A write of event_writes, given as (k, addr, data), applies from event k + 1,
# or to event k as well when it lands before that start. Each event gives a
# primary block and an alternative block or None, each (candidates, trailer).
def run_case(track_words, vertex_words, cfg_writes=(), event_writes=()):
    cuts = Cuts()
    for addr, data in cfg_writes:
        cuts.write(addr, data)
    writes = {}
    for k, addr, data in event_writes:
        if k in writes:
            raise ValueError("two writes at event %d" % k)
        writes[k] = (addr, data)

    results = []
    for number, stored in enumerate(split_events(track_words, vertex_words)):
        primary = event_output(number, stored, cuts)
        alternative = None
        if number in writes:
            cuts.write(*writes[number])
            other = event_output(number, stored, cuts)
            if sorted(other[0]) != sorted(primary[0]) or other[1] != primary[1]:
                alternative = other
        results.append((primary, alternative))
    return results
