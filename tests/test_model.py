#!/usr/bin/env python3
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import melaleuca_model as model

failures = []

# --bad spoils one expected value, so that a run shows the checks can fail
BAD = "--bad" in sys.argv[1:]


def check(name, got, wanted):
    if BAD and name == "latency at 16":
        wanted += 1
    if got != wanted:
        failures.append(name)
        print("FAIL %s: got %r, wanted %r" % (name, got, wanted))


def raises(name, lines):
    block = model.Block()
    try:
        for line in lines:
            block.command(line)
        block.finish()
    except model.ModelError:
        return
    failures.append(name)
    print("FAIL %s: the model accepted a bad stimulus" % name)


def hand_track():
    # J0 = 2, J1 = 0, J2 = 1, J3 = 0; z = 10, zvar = 16, bvar = 64
    beamspot = model.pack_beamspot(2, 0, 1, 0)
    word = model.pack_track(phi=0x1234, tanl=4096, d0=34, z0=13, rinv=5000, var_d0=16, var_phi=1,
                            cov_d0phi=2, var_z0=4, var_tanl=0, cov_z0tanl=0)
    values = model.lane_values(model.unpack_track(word), 0x1200, 5000, 10, 16, 64, beamspot)

    # bxy = 2 << 16, l = 1 << 16
    check("bxy", values["bxy"], 131072)
    check("l", values["l"], 65536)

    # dxy = (34 - 2) << 16 = 2^21, dz = (3 << 28) - 4096 * 2^16 = 2^29
    check("dxy", values["dxy"], 1 << 21)
    check("dz", values["dz"], 1 << 29)

    # var_xy = 2^32 + (2^17 << 17) + 2^32 + (64 << 24) = 25 * 2^30, var_z = 2^30 + 2^28 = 5 * 2^28
    check("var_xy", values["var_xy"], 25 << 30)
    check("var_z", values["var_z"], 5 << 28)

    # lg(2^21) = 84, lg(25 * 2^30) = 4 * 34 + 2 = 138, g_xy = 168 - 138 + 8 = 38, mag 4
    # lg(2^29) = 116, lg(5 * 2^28) = 4 * 30 + 1 = 121, g_z = 232 - 121 - 88 = 23, mag 2
    check("lg dxy", model.lg(1 << 21), 84)
    check("lg var_xy", model.lg(25 << 30), 138)
    check("lg var_z", model.lg(5 << 28), 121)
    check("g_xy", values["g_xy"], 38)
    check("g_z", values["g_z"], 23)

    # phi - axis_phi = 0x34, positive, so bin_xy = 4; tanl is below the axis, so bin_z = 8 + 2
    check("bin_xy", values["bin_xy"], 4)
    check("bin_z", values["bin_z"], 10)
    check("address", values["address"], 0x4A)

    # |rinv| >> 12 = 1 and |tanl| >= 4096 give class 3
    check("class", values["class"], 3)

    # entry -1234 gives llr -9872 and key 2^19 + 2^18 - 9872
    check("key", model.make_key(-1234 * 8), 0xBD970)
    check("key back", model.key_likelihood(0xBD970), -9872)


def small_values():
    check("lg 0", model.lg(0), 0)
    check("lg 1", model.lg(1), 0)
    check("lg 3", model.lg(3), 6)
    check("lg 7", model.lg(7), 11)
    check("class of -32768", model.track_class(model.unpack_track(
        model.pack_track(0, -32768, 0, 0, -32768, 0, 0, 0, 0, 0, 0))), 7)
    check("bin of negative g", model.significance_bin(-5, 1), 8)
    check("bin of large g", model.significance_bin(200, 0), 7)


def combiner():
    keys = [model.make_key(70000), model.make_key(70000), model.make_key(-60000)] + [0] * 13
    entries = model.sort_keys(keys)
    empty, passes, total = model.combine(entries, [75000, 75000, 75000])

    # exact sums 70000, 140000 and 80000, saturated once: s2 = 131071, s3 = 80000
    check("DR-14 sum", total, 80000)
    check("DR-14 pass", passes, 0b110)
    check("DR-14 empty", empty, 0)

    keys = [model.make_key(-70000)] * 3 + [0] * 13
    check("negative limit", model.combine(model.sort_keys(keys), [0, 0, -131072]), (0, 0b100, -131072))
    check("empty cone", model.combine(model.sort_keys([0] * 16), [-5, -5, -5]), (1, 0, 0))


def tie_order():
    # keys K, K, 2K in slots 0 to 2. Level 2 compares positions 0 and 2 and moves slot 2
    # to position 0 and slot 0 to position 2. Level 3 compares positions 1 and 2, which
    # hold equal keys, so slot 1 stays ahead of slot 0. Zeros never move a key down.
    keys = [model.make_key(8), model.make_key(8), model.make_key(16)] + [0] * 13
    order = model.order_value(model.sort_keys(keys))
    check("tie order", order, 0xFEDCBA9876543012)
    check("all equal", model.order_value(model.sort_keys([model.make_key(5)] * 16)), 0xFEDCBA9876543210)


def network():
    check("comparators at 16", sum(len(level) for level in model.sorter_levels(16)), 63)
    for n in range(10, 17):
        levels = model.sorter_levels(n)
        check("levels at %d" % n, len(levels), 10)

        # zero-one principle over all 2^n inputs, one input per bit
        wires = []
        for i in range(n):
            pattern = ((1 << (1 << i)) - 1) << (1 << i)
            period = 2 << i
            while period < (1 << n):
                pattern |= pattern << period
                period *= 2
            wires.append(pattern & ((1 << (1 << n)) - 1))
        for level in levels:
            for a, b in level:
                wires[a], wires[b] = wires[a] | wires[b], wires[a] & wires[b]
        check("sorts at %d" % n, all(wires[i + 1] & ~wires[i] == 0 for i in range(n - 1)), True)


def latency():
    check("latency at 16", model.latency(16), 89)
    check("latency at 13", model.latency(13), 4 + 55 + 14 + 5 + 2 + 1)

    beamspot = model.pack_beamspot(1, 3, 1, 2)
    track = model.pack_track(0x4010, 100, 20, 40, 300, 50, 1, 0, 60, 1, 0)
    axis = (0x4000, 0)
    vertex = (-7, 90)
    lines = ["Q", "H"]
    for lane in (0, 1):
        values = model.lane_values(model.unpack_track(track), axis[0], axis[1], vertex[0], vertex[1], 0, beamspot)
        base = 0x1000 + 0x800 * lane + 8 * 0x40
        lines += ["A %04x %08x" % (base, beamspot & 0xFFFFFFFF), "A %04x %08x" % (base + 4, beamspot >> 32)]
        base = 0x2000 + 0x1000 * lane + 16 * values["address"]
        lines += ["A %04x %08x" % (base + 4 * i, 0x01000100 * (i + 1)) for i in range(4)]
    lines += ["A 0004 00000003", "A 0004 00000000"]
    for cone in range(8):
        lines.append("W 1 0 %032x" % model.pack_header(axis[0], axis[1], 7, cone, cone == 0))
        for slot in range(16):
            lines.append("W 0 %d %032x" % (cone == 7 and slot == 15, track))
    lines.append("V 07 %04x %04x" % (vertex[1], vertex[0] & 0xFFFF))
    lines += ["W 0 0 %032x" % 0] * 89
    block = model.Block()
    for line in lines:
        block.command(line)
    block.finish()
    results = [line.split() for line in block.expect_lines() if line.startswith("RES")]
    check("result words", [int(fields[1]) for fields in results], [136 + 32 + 8 * cone for cone in range(8)])
    check("latency line", [line for line in block.expect_lines() if line.startswith("LAT")], ["LAT 224 89"])


def bad_stimulus():
    raises("H with an event in the pipeline", ["Q", "H", "A 0004 00000003", "A 0004 00000000",
                                               "W 1 1 %032x" % model.pack_header(0, 0, 1, 0, 1),
                                               "V 01 0000 0000", "W 0 0 0", "A 0004 00000001", "H"])
    raises("read data mismatch", ["Q", "H", "R 0000 4d495055"])
    raises("config write before the halt is seen", ["Q", "A 0010 00000001"])
    raises("table entry used but not loaded", ["Q", "H", "A 0004 00000003", "A 0004 00000000",
                                               "W 1 0 %032x" % model.pack_header(0, 0, 1, 0, 1),
                                               "W 0 1 %032x" % 5, "V 01 0000 0000", "W 0 0 0"])


def cases():
    folder = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name, "stim.txt")))
    check("case folders", len(names) >= 9, True)
    for name in names:
        block = model.run_file(os.path.join(folder, name, "stim.txt"))
        with open(os.path.join(folder, name, "expect.txt")) as expect:
            wanted = [line.strip() for line in expect if line.strip() and not line.startswith("#")]
        check("case %s" % name, block.expect_lines(), wanted)


def main():
    for test in (hand_track, small_values, combiner, tie_order, network, latency, bad_stimulus, cases):
        test()
    if failures:
        print("test_model: %d failed" % len(failures))
        return 1
    print("test_model: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
