#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import cpf_model as model

failures = []


def expect(label, got, want):
    if got != want:
        failures.append("%s: got %r, expected %r" % (label, got, want))


def track(curv, phi0=0, d0=0, z0=0, tanl=0):
    return model.encode_track(curv, phi0, d0, z0, tanl)


# ROUNDING AND SATURATION
def check_rounding():
    expect("rnd(255, 9)", model.rnd(255, 9), 0)
    expect("rnd(256, 9)", model.rnd(256, 9), 1)
    expect("rnd(-255, 9)", model.rnd(-255, 9), 0)
    expect("rnd(-256, 9)", model.rnd(-256, 9), -1)
    expect("rnd(-3, 1)", model.rnd(-3, 1), -2)
    expect("sat(300, 9)", model.sat(300, 9), 255)
    expect("sat(-300, 9)", model.sat(-300, 9), -256)


# RADIUS
def check_radius():
    # curv 0 and 1 share the first seed, 2^21 // 65 = 32263
    for curv in (0, 1, -1):
        rad = model.radius(curv)
        expect("radius(%d) s" % curv, rad["s"], 14)
        expect("radius(%d) r0" % curv, rad["r0"], 32263)
        expect("radius(%d) e" % curv, rad["e"], 32263)
        expect("radius(%d) r1" % curv, rad["r1"], 32760)
        expect("radius(%d) R" % curv, rad["r"], 67092480)
    rad = model.radius(-16384)
    expect("radius(-16384) s", rad["s"], 0)
    expect("radius(-16384) R", rad["r"], 4095)
    rad = model.radius(16383)
    expect("radius(16383) s i r0 e r1", (rad["s"], rad["i"], rad["r0"], rad["e"], rad["r1"]),
           (1, 31, 16513, 33023, 16384))
    expect("radius(16383) R", rad["r"], 4096)


# SINE AND COSINE
def check_sincos():
    trig = model.sincos(2048)
    expect("sincos(2048)", (trig["x2"], trig["x3"], trig["x4"], trig["sinq"], trig["cosq"]),
           (2048, 512, 128, 8107, 31749))
    trig = model.sincos(-2048)
    # the cubic term floors towards minus infinity, so sin is not odd here
    expect("sincos(-2048)", (trig["x3"], trig["sinq"], trig["cosq"]), (-512, -8106, 31749))
    trig = model.sincos(-1000)
    expect("sincos(-1000)", (trig["x2"], trig["x3"], trig["x4"], trig["sinq"], trig["cosq"]),
           (488, -60, 7, -3989, 32524))
    trig = model.sincos(0)
    expect("sincos(0)", (trig["sinq"], trig["cosq"]), (0, 32768))


# CIRCLE CENTRE
def check_centre():
    centre = model.circle(track(0))
    expect("centre curv 0", (centre["x"], centre["y"]), (0, 67092480))
    # +2048 is outside the phi0 field, so the track uses 2047
    centre = model.circle(track(-16384, 2047, 100))
    expect("centre -16384/2047/100 sin cos", (centre["sinq"], centre["cosq"]), (8103, 31750))
    expect("centre -16384/2047/100", (centre["rs"], centre["rc"], centre["ds"], centre["dc"]),
           (-1012, -3967, 24, 96))
    expect("centre -16384/2047/100 X Y", (centre["x"], centre["y"]), (988, -3871))
    centre = model.circle(track(-16384, -2048, -100))
    expect("centre -16384/-2048/-100", (centre["rs"], centre["rc"], centre["ds"], centre["dc"]),
           (1014, -3967, 24, -97))
    expect("centre -16384/-2048/-100 X Y", (centre["x"], centre["y"]), (-1038, -4064))


# PAIR LANE
def check_lane():
    # both centres at the origin, so D2 = 0 fails even with ACCEPT_ALL
    pos = track(16383, 0, -4096)
    neg = track(-16384, 0, 4095)
    expect("D2 = 0 centres", (model.circle(pos)["y"], model.circle(neg)["y"]), (0, 0))
    expect("D2 = 0 pair", model.lane(pos, neg, 65535, 1), None)

    # centres (0, 4032) and (0, -4032), S = 8192, S2 - D2 = 2 * 8192 * 127
    pos = track(16383, 0, -64, 100, 512)
    neg = track(-16383, 0, 64, 102, 512)
    expect("boundary pair at tol 126", model.lane(pos, neg, 126, 0), None)
    pair = model.lane(pos, neg, 127, 0)
    if pair is None:
        failures.append("boundary pair at tol 127: rejected")
        return
    expect("boundary pair centres", (pair["XA"], pair["YA"], pair["XB"], pair["YB"]),
           (0, 4032, 0, -4032))
    expect("boundary pair D2 S", (pair["D2"], pair["S"], pair["S2"]), (65028096, 8192, 67108864))
    expect("boundary pair q md", (pair["q"], pair["md"], pair["i_rs"], pair["y0"]),
           (4, 254016, 31, 66054))
    expect("boundary pair newton", [step[2] for step in pair["newton"]], [66570, 66576, 66576])
    expect("boundary pair unit", (pair["dys"], pair["ux"], pair["uy"]), (-129024, 0, -65536))
    expect("boundary pair point", (pair["xs"], pair["ys"], pair["wx"], pair["wy"]),
           (0, -64, 65536, 0))
    expect("boundary pair momentum", (pair["ra"], pair["rb"], pair["pt"], pair["pz"]),
           (4096, 4096, 8192, 4194304))

    # POINTING
    pointed = model.point(pair, pos, neg, [0, 101, 105], 32, 256)
    expect("pointing zsum Lb miss", (pointed["zsum"], pointed["Lb"], pointed["miss"]), (202, 0, 64))
    expect("pointing E", pointed["E"], [26476544, 0, -1048576])
    expect("pointing result", (pointed["nonpoint"], pointed["vertex"], pointed["zconv"],
                               pointed["xconv"], pointed["yconv"]), (0, 1, 101, 0, 0))
    expect("candidate word", model.candidate_word(pointed, 3, 2, 5), 0x2C941940000)
    pointed = model.point(pair, pos, neg, [0, 69, 101], 32, 256)
    expect("pointing at the window edge", (pointed["E"][1], pointed["window"], pointed["vertex"]),
           (8388608, 8388608, 1))
    pointed = model.point(pair, pos, neg, [0, 69, 101], 31, 256)
    expect("pointing outside the window", pointed["vertex"], 2)
    pointed = model.point(pair, pos, neg, [0, 101, 105], 32, 63)
    expect("miss above MISS_MAX", (pointed["nonpoint"], pointed["vertex"]), (1, 1))
    expect("candidate word nonpoint", model.candidate_word(pointed, 3, 2, 5), 0x12C941940000)
    pointed = model.point(pair, pos, neg, [], 32, 256)
    expect("no vertex", (pointed["nonpoint"], pointed["vertex"]), (1, 0))


# TRAILER
def check_trailer():
    expect("trailer saturation", model.trailer_word(70000, 384, 300, 20, True, 96), 0x222E180FFFE0)


# EVENT LEVEL
def check_events():
    pos = track(16383, 0, -64, 100, 512)
    neg = track(-16383, 0, 64, 102, 512)
    junk = 0xFFFFFFFFFFFFFFFF
    tracks = [
        # event 0: ranks, tag 6 and tag 7 with trk_eoe
        (0, 1, track(100, 1500, 3000)), (0, 1, track(-200, -1500, -3000)), (0, 1, pos),
        (0, 6, pos), (0, 1, neg), (1, 7, junk),
        # event 1: empty
        (1, 7, 0),
        # event 2: a 17th track with trk_eoe
    ] + [(0, 0, track(50 + n, 10 * n, n)) for n in range(16)] + [(1, 0, track(-77))]
    vertices = [(0, -2048 & 0xFFF), (0, 0), (1, 101),
                (1, -2048 & 0xFFF)] + [(0, n) for n in range(8)] + [(1, 500)]
    results = model.run_case(tracks, vertices, [(model.ADDR_TANG_TOL, 127)])
    expect("event count", len(results), 3)
    if len(results) != 3:
        return
    (candidates, trailer), alternative = results[0]
    expect("event 0 alternative", alternative, None)
    expect("event 0 trailer", model.decode_output(trailer),
           {"type": 1, "event": 0, "count": 1, "trk_drops": 1, "vtx_drops": 0,
            "no_vertex": 0, "tracks": 4})
    expect("event 0 candidate", [model.decode_output(word) for word in candidates],
           [{"type": 0, "nonpoint": 0, "vertex": 1, "sector": 1, "pos_rank": 1,
             "neg_rank": 1, "zconv": 101, "xconv": 0, "yconv": 0}])
    expect("event 1", results[1][0], ([], model.trailer_word(1, 0, 0, 0, True, 0)))
    expect("event 2 trailer", results[2][0][1], model.trailer_word(2, 0, 1, 1, False, 16))

    # a write at event 0 applies from event 1, or to event 0 as well
    stream = [(0, 2, pos), (1, 2, neg)] * 2
    results = model.run_case(stream, [(1, 101)] * 2, [(model.ADDR_TANG_TOL, 126)],
                             [(0, model.ADDR_TANG_TOL, 0xFFFF007F)])
    expect("write event 0 primary", len(results[0][0][0]), 0)
    expect("write event 0 alternative", results[0][1] and len(results[0][1][0]), 1)
    expect("write event 1", (len(results[1][0][0]), results[1][1]), (1, None))


# CASE FILES
def read_words(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    if not lines or lines[0] != "// generated by model/gen_cases.py":
        failures.append("%s: header line missing" % path)
    return [line for line in lines[1:]]


def check_cases(directory):
    if not os.path.isdir(directory):
        failures.append("no case directory %s" % directory)
        return
    names = sorted(name[:-5] for name in os.listdir(directory) if name.endswith(".info"))
    if not names:
        failures.append("no cases in %s" % directory)
    widths = {"trk": 18, "vtx": 4, "cfg": 12, "wr": 16, "exp": 12}
    for name in names:
        base = os.path.join(directory, name)
        info = [int(word, 16) for word in read_words(base + ".info")]
        counts = {}
        for suffix, width in widths.items():
            words = read_words(base + "." + suffix)
            counts[suffix] = len(words)
            for word in words:
                if len(word) != width or any(c not in "0123456789abcdef" for c in word):
                    failures.append("%s.%s: bad line %r" % (name, suffix, word))
                    break
        expect(name + ".info counts", info[1:],
               [counts["exp"], counts["trk"], counts["vtx"], counts["cfg"], counts["wr"]])
        trailers = [int(word, 16) for word in read_words(base + ".exp")]
        trailers = [word for word in trailers if (word >> 45) & 1 and not (word >> 47) & 1]
        expect(name + " trailers", len(trailers), info[0])


def check_regenerated(directory):
    with tempfile.TemporaryDirectory() as scratch:
        import gen_cases
        for name in gen_cases.CASES:
            gen_cases.generate(name, scratch)
        for name in sorted(os.listdir(scratch)):
            committed = os.path.join(directory, name)
            if not os.path.exists(committed):
                failures.append("%s missing" % committed)
            elif not filecmp.cmp(committed, os.path.join(scratch, name), shallow=False):
                failures.append("%s differs from its generator" % committed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(HERE, "..", "tests", "cases"))
    args = parser.parse_args()

    check_rounding()
    check_radius()
    check_sincos()
    check_centre()
    check_lane()
    check_trailer()
    check_events()
    check_cases(args.cases)
    try:
        check_regenerated(args.cases)
    except Exception as error:
        failures.append("regeneration stopped: %s" % error)

    for line in failures:
        print("FAIL " + line)
    if failures:
        print("model check failed: %d errors" % len(failures))
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
