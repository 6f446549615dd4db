#!/usr/bin/env python3
import itertools
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import melaleuca_model as model

CASES_DIR = os.path.join(ROOT, "tests", "cases")

failures = []

# --bad spoils one expected value, so that a run shows the checks can fail
BAD = "--bad" in sys.argv[1:]


def check(name, got, wanted):
    if BAD and name == "latency at 10":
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

    # a sum passes only when it is greater than its threshold
    check("sums at their thresholds", model.combine(entries, [70000, 131071, 80000]), (0, 0, 80000))
    check("sums one above", model.combine(entries, [69999, 131070, 79999]), (0, 0b111, 80000))

    keys = [model.make_key(-70000)] * 3 + [0] * 13
    check("negative limit", model.combine(model.sort_keys(keys), [-70001, -131072, -131072]), (0, 0b001, -131072))
    check("empty cone", model.combine(model.sort_keys([0] * 16), [-5, -5, -5]), (1, 0, 0))
    check("empty cone at the lower limit", model.combine(model.sort_keys([0] * 16), [-131072] * 3), (1, 0, 0))


def tie_order():
    # keys K, K, 2K in slots 0 to 2. Level 2 compares positions 0 and 2 and moves slot 2
    # to position 0 and slot 0 to position 2. Level 3 compares positions 1 and 2, which
    # hold equal keys, so slot 1 stays ahead of slot 0. Zeros never move a key down.
    keys = [model.make_key(8), model.make_key(8), model.make_key(16)] + [0] * 13
    order = model.order_value(model.sort_keys(keys))
    check("tie order", order, 0xFEDCBA9876543012)
    check("all equal", model.order_value(model.sort_keys([model.make_key(5)] * 16)), 0xFEDCBA9876543210)
    keys = [model.make_key(8), model.make_key(8), model.make_key(16)] + [0] * 7
    check("tie order at 10", model.order_value(model.sort_keys(keys)), 0x9876543012)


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


# small directed stimuli: one track type, one vertex, tables loaded for exactly that pair

TRACK = model.pack_track(0x4010, 100, 20, 40, 300, 50, 1, 0, 60, 1, 0)
AXIS = (0x4000, 0)
VERTEX = (-7, 90)
FILLER = "W 0 0 %032x" % 0


def prepared(cone_tracks):
    beamspot = model.pack_beamspot(1, 3, 1, 2)
    values = model.lane_values(model.unpack_track(TRACK), AXIS[0], AXIS[1], VERTEX[0], VERTEX[1], 0, beamspot)
    lines = ["Q", "H"]
    for lane in (0, 1):
        base = 0x1000 + 0x800 * lane + 8 * 0x40
        lines += ["A %04x %08x" % (base, beamspot & 0xFFFFFFFF), "A %04x %08x" % (base + 4, beamspot >> 32)]
        base = 0x2000 + 0x1000 * lane + 16 * values["address"]
        lines += ["A %04x %08x" % (base + 4 * i, 0x01000100 * (i + 1)) for i in range(4)]
    lines += ["A 0004 00000003", "A 0004 00000000"]
    block = model.Block(cone_tracks)
    run(block, lines)
    return block


def run(block, lines):
    for line in lines:
        block.command(line)


def header(tag, cone, first, last=0):
    return "W 1 %d %032x" % (last, model.pack_header(AXIS[0], AXIS[1], tag, cone, first))


def event(tag, cones):
    lines = []
    for number, (cone, count) in enumerate(cones):
        lines.append(header(tag, cone, number == 0))
        lines += ["W 0 0 %032x" % TRACK] * count
    lines[-1] = lines[-1][:4] + "1" + lines[-1][5:]
    return lines


def vertex(tag):
    return "V %02x %04x %04x" % (tag, VERTEX[1], VERTEX[0] & 0xFFFF)


def strobes(block, kind, word):
    return sum(1 for line in block.expect_lines() if line.split()[:2] == [kind, str(word)])


def states(block):
    return sorted(b.state for b in block.buffers)


def empties(block):
    # empty flags of every result in order, one string an event
    flags = "".join(line.split()[2] for line in block.expect_lines() if line.startswith("RES"))
    return [flags[i:i + 8] for i in range(0, len(flags), 8)]


def latency():
    check("latency at 10", model.latency(10), 65)
    check("latency at 13", model.latency(13), 81)
    check("latency at 16", model.latency(16), 89)

    # a full event, its vertex after trk_last, results P words apart
    for cone_tracks in (10, 16):
        block = prepared(cone_tracks)
        lines = []
        for cone in range(8):
            lines.append(header(7, cone, cone == 0))
            lines += ["W 0 %d %032x" % (cone == 7 and slot == cone_tracks - 1, TRACK) for slot in range(cone_tracks)]
        run(block, lines + [vertex(7)] + [FILLER] * model.latency(cone_tracks))
        block.finish()
        start = 8 * (cone_tracks + 1)
        per_cone = (cone_tracks + 1) // 2
        wanted = [start + 18 + cone * per_cone + per_cone - 1 + 8 - 1 for cone in range(8)]
        results = [line.split() for line in block.expect_lines() if line.startswith("RES")]
        check("result words at %d" % cone_tracks, [int(fields[1]) for fields in results], wanted)
        check("order digits at %d" % cone_tracks, {len(fields[6]) for fields in results}, {cone_tracks})
        check("latency line at %d" % cone_tracks, [line for line in block.expect_lines() if line.startswith("LAT")],
              ["LAT %d %d" % (wanted[-1], model.latency(cone_tracks))])


def tag_rule():
    # the full event's tag comes again: the event is discarded, and a vertex before the
    # new trk_last finds no full buffer
    block = prepared(10)
    run(block, event(5, [(0, 2)]) + [FILLER])
    word = block.word_index
    second = event(5, [(3, 4), (6, 1)])
    run(block, second[:1])
    check("repeated tag strobe", strobes(block, "OVE", word), 1)
    check("repeated tag buffers", states(block), [model.EMPTY, model.FILLING])
    run(block, [vertex(5)] + second[1:] + [vertex(5)] + [FILLER] * 66)
    block.finish()
    check("repeated tag early vertex", block.counters["vtx_drop"], 1)
    check("repeated tag results", empties(block), ["11101101"])
    check("repeated tag counter", block.counters["evt_drop"],
          sum(1 for line in block.expect_lines() if line.startswith("OVE")))

    # the other buffer replays, and the freed buffer takes the new event at the same edge
    block = prepared(10)
    run(block, event(1, [(0, 3)]) + [vertex(1)] + event(6, [(1, 2)]))
    held = [b.index for b in block.buffers if b.state == model.FULL]
    word = block.word_index
    run(block, [header(6, 2, 1)])
    check("repeated tag while replaying", strobes(block, "OVE", word), 1)
    check("freed buffer taken", (block.link_state, block.fill), ("fill", held[0]))
    run(block, ["W 0 1 %032x" % TRACK] + [FILLER] * 40 + [vertex(6)] + [FILLER] * 66)
    block.finish()
    check("freed buffer results", empties(block), ["01111111", "11011111"])

    # a vertex accepted at the same edge takes the event out of the full state
    block = prepared(10)
    run(block, event(7, [(4, 3)]) + [vertex(7)])
    word = block.word_index
    run(block, event(7, [(5, 1)]) + [FILLER] * 70)
    check("vertex wins against a repeated tag", strobes(block, "OVE", word), 0)
    check("vertex wins results", empties(block)[0], "11110111")

    # during a halt the repeated tag still discards the full event
    block = prepared(10)
    run(block, event(8, [(0, 2)]) + [FILLER, "A 0004 00000001"])
    word = block.word_index
    run(block, [header(8, 0, 1)])
    check("repeated tag in a halt", (strobes(block, "OVE", word), states(block), block.link_state),
          (1, [model.EMPTY, model.EMPTY], "drop"))


def several_lost():
    # a full event, an open event and a halt: one first header loses three events
    block = prepared(10)
    run(block, event(9, [(0, 2)]) + event(10, [(1, 2)])[:-1] + ["A 0004 00000001"])
    before = block.counters["evt_drop"]
    word = block.word_index
    run(block, [header(9, 0, 1)])
    check("three lost, one strobe", strobes(block, "OVE", word), 1)
    check("three lost, buffers", (states(block), block.link_state), ([model.EMPTY, model.EMPTY], "drop"))
    check("three lost, counter", block.counters["evt_drop"] - before, 1)

    # an open event and a halt: one first header loses two
    block = prepared(10)
    run(block, event(11, [(1, 3)])[:-1] + ["A 0004 00000001"])
    word = block.word_index
    run(block, [header(12, 0, 1)])
    check("two lost in a halt", (strobes(block, "OVE", word), states(block)), (1, [model.EMPTY, model.EMPTY]))

    # a first header with trk_last cuts the open event and discards the full one
    block = prepared(10)
    run(block, event(13, [(0, 2)]) + event(14, [(1, 3)])[:-1])
    word = block.word_index
    run(block, [header(15, 0, 1, last=1)])
    check("two lost by trk_last", (strobes(block, "OVE", word), states(block)), (1, [model.EMPTY, model.FULL]))
    check("two lost by trk_last, tag", [b.tag for b in block.buffers if b.state == model.FULL], [15])


def release_point():
    for cone_tracks in (10, 16):
        block = prepared(cone_tracks)
        replay_words = block.replay_words
        run(block, event(20, [(0, 2)]) + [vertex(20)])
        start = block.word_index
        run(block, event(21, [(1, 2)]))
        run(block, [FILLER] * (start + replay_words - block.word_index))

        # edge REPLAY_WORDS + 1: the SRAM captures the last word, both are dropped
        word = block.word_index
        run(block, [vertex(21), header(22, 0, 1, last=1)])
        check("release edge at %d" % cone_tracks, word - start + 1, replay_words + 1)
        check("dropped at the release edge at %d" % cone_tracks,
              (strobes(block, "OVE", word), block.counters["vtx_drop"]), (1, 1))

        # edge REPLAY_WORDS + 2: the vertex is accepted and the buffer opens
        word = block.word_index
        run(block, [vertex(21), header(23, 0, 1)])
        check("taken after the release edge at %d" % cone_tracks,
              (strobes(block, "OVE", word), block.counters["vtx_drop"], states(block)),
              (0, 1, [model.FILLING, model.REPLAYING]))


def bad_stimulus():
    raises("H with an event in the pipeline", ["Q", "H", "A 0004 00000003", "A 0004 00000000",
                                               "W 1 1 %032x" % model.pack_header(0, 0, 1, 0, 1),
                                               "V 01 0000 0000", "W 0 0 0", "A 0004 00000001", "H"])
    raises("read data mismatch", ["Q", "H", "R 0000 4d495055"])
    raises("config write before the halt is seen", ["Q", "A 0010 00000001"])
    raises("table entry used but not loaded", ["Q", "H", "A 0004 00000003", "A 0004 00000000",
                                               "W 1 0 %032x" % model.pack_header(0, 0, 1, 0, 1),
                                               "W 0 1 %032x" % 5, "V 01 0000 0000", "W 0 0 0"])


# broken models for the directed sequences, each switched on by the runner

class Mutant(model.Block):
    active = False
    unknown = False

    # an entry that the real stimulus never loads reads as 0, and only the timing of the
    # strobes is then compared
    def track_key(self, word, lane, axis_phi, axis_tanl, z, zvar):
        try:
            return super().track_key(word, lane, axis_phi, axis_tanl, z, zvar)
        except model.ModelError:
            self.unknown = True
            return model.make_key(0)


class NoTagDiscard(Mutant):
    def _discard_tag(self, tag):
        if self.active:
            return False
        return super()._discard_tag(tag)


class EarlyRelease(Mutant):
    def word(self, header, last, data):
        for buffer in self.buffers:
            if self.active and buffer.state == model.REPLAYING and buffer.release_word == self.word_index:
                buffer.state = model.EMPTY
        super().word(header, last, data)


class LateRelease(Mutant):
    def word(self, header, last, data):
        for buffer in self.buffers:
            if self.active and buffer.state == model.REPLAYING and buffer.release_word == self.word_index:
                buffer.release_word += 1
        super().word(header, last, data)


class NewestOperands(Mutant):
    # pairs that reach the lane input at or after the edge that accepts the next vertex
    # are computed with that vertex's operands
    def _start_replay(self, k, buffer, z, zvar):
        if self.active:
            for event in self.in_flight:
                self._mix(event, k, z, zvar)
        super()._start_replay(k, buffer, z, zvar)
        axes = list(buffer.axes)
        tracks = [list(cone) for cone in buffer.tracks]
        self.in_flight[-1]["contents"] = (axes, tracks, z, zvar)

    def _mix(self, event, k, z, zvar):
        axes, tracks, old_z, old_zvar = event["contents"]
        first_pair = k - event["start"] - 3
        results = []
        for word, cone, empty, passes, total, order in event["results"]:
            keys = []
            for slot in range(self.cone_tracks):
                if slot >= len(tracks[cone]):
                    keys.append(0)
                    continue
                newest = cone * self.per_cone + slot // 2 >= first_pair
                operands = (z, zvar) if newest else (old_z, old_zvar)
                keys.append(self.track_key(tracks[cone][slot], slot % 2, axes[cone][0], axes[cone][1], *operands))
            entries = model.sort_keys(keys)
            empty, passes, total = model.combine(entries, self.shadow_thresholds)
            results.append((word, cone, empty, passes, total, model.order_value(entries)))
        event["results"] = results


# state before and after a marked word

def snapshot(block):
    return {
        "buffers": [(b.state, b.tag, b.tracks, b.release_word if b.state == model.REPLAYING else None)
                    for b in block.buffers],
        "link": block.link_state,
        "fill": block.fill,
        "halt": block.halt,
        "pending": block.pending,
        "counters": dict(block.counters),
        "starts": [event["start"] for event in block.in_flight],
    }


def events_lost(before, after, word):
    stored = [tracks for state, _, tracks, _ in before["buffers"] if state != model.EMPTY]
    held = [tracks for state, _, tracks, _ in before["buffers"] if state in (model.FILLING, model.FULL)]
    kept = [tracks for state, _, tracks, _ in after["buffers"] if state != model.EMPTY]
    lost = sum(1 for tracks in held if not any(tracks is other for other in kept))
    taken = any(not any(tracks is other for other in stored) for tracks in kept)
    if word["first"] and not taken:
        lost += 1
    return lost, taken


def buffers_in(state, snap):
    return [(tag, release) for current, tag, _, release in snap["buffers"] if current == state]


class Sequence:
    def __init__(self, case, name, line, word_line, word, before, after, data, ove, log):
        self.case = case
        self.name = name
        self.line = line
        self.word_line = word_line
        self.word = word
        self.before = before
        self.after = after
        self.data = data
        self.ove = ove
        self.log = log
        self.lost, self.taken = events_lost(before, after, data)

    def check(self, what, got, wanted):
        check("%s %s at word %d: %s" % (self.case, self.name, self.word, what), got, wanted)


def check_sequence(sequence, previous, replay_words):
    before = sequence.before
    after = sequence.after
    data = sequence.data
    name = sequence.name
    full = buffers_in(model.FULL, before)

    if name.startswith("tag_reissue"):
        sequence.check("first header", data["first"], 1)
        sequence.check("full tag", [tag for tag, _ in full], [data["tag"]])
        sequence.check("lost, taken, strobes", (sequence.lost, sequence.taken, sequence.ove), (1, True, 1))
    if name == "tag_reissue_replaying":
        sequence.check("replaying", len(buffers_in(model.REPLAYING, before)), 1)
        freed = [index for index, (state, _, _, _) in enumerate(before["buffers"]) if state == model.FULL]
        sequence.check("freed buffer taken", after["fill"], freed[0])
    if name == "tag_reissue_256":
        tags = []
        for header, last, fields in reversed(sequence.log[:-1]):
            if last:
                break
            if header and fields["first"]:
                tags.append(fields["tag"])
        sequence.check("first headers since trk_last", sorted(tags), sorted(set(range(256)) - {data["tag"]}))
    if name == "lose_two_halt":
        sequence.check("open, halt", (before["link"], before["halt"]), ("fill", 1))
        sequence.check("lost, strobes", (sequence.lost, sequence.taken, sequence.ove), (2, False, 1))
    if name == "lose_three":
        sequence.check("open, halt, full tag", (before["link"], before["halt"], [tag for tag, _ in full]),
                       ("fill", 1, [data["tag"]]))
        sequence.check("lost, strobes", (sequence.lost, sequence.taken, sequence.ove), (3, False, 1))
    if name == "lose_two_last":
        sequence.check("first with trk_last", (data["first"], data["last"]), (1, 1))
        sequence.check("open, full", (before["link"], len(full)), ("fill", 1))
        sequence.check("lost, strobes", (sequence.lost, sequence.taken, sequence.ove), (2, True, 1))
    if name == "release_drop":
        replaying = buffers_in(model.REPLAYING, before)
        start = max(before["starts"])
        sequence.check("edge of the word", sequence.word - start + 1, replay_words + 1)
        sequence.check("replay ends at this edge", [release for _, release in replaying], [sequence.word])
        sequence.check("vertex for the full buffer", [before["pending"][0]] if before["pending"] else [],
                       [tag for tag, _ in full])
        sequence.check("vertex dropped", after["counters"]["vtx_drop"] - before["counters"]["vtx_drop"], 1)
        sequence.check("lost, strobes", (data["first"], sequence.lost, sequence.taken, sequence.ove), (1, 1, False, 1))
    if name == "release_take":
        sequence.check("after the release edge", previous.get("release_drop", -2) + 1, sequence.word)
        sequence.check("vertex for the full buffer", [before["pending"][0]] if before["pending"] else [],
                       [tag for tag, _ in full])
        sequence.check("vertex accepted", after["starts"][-1:], [sequence.word])
        sequence.check("taken, strobes", (data["first"], sequence.lost, sequence.taken, sequence.ove), (1, 0, True, 0))
    if name == "spacing":
        sequence.check("vertex accepted", after["starts"][-1:], [sequence.word])
    previous[name] = sequence.word


MUTANTS = {
    NoTagDiscard: ("tag_reissue", "tag_reissue_replaying", "tag_reissue_256", "lose_three"),
    EarlyRelease: ("release_drop",),
    LateRelease: ("release_drop",),
    NewestOperands: ("spacing",),
}


def run_case(name, block, window=None):
    # window: the first and last stimulus line in which a mutant is switched on
    with open(os.path.join(CASES_DIR, name, "stim.txt")) as stim:
        lines = stim.read().splitlines()
    sequences = []
    markers = []
    log = []
    for number, line in enumerate(lines):
        if window is not None:
            block.active = window[0] <= number <= window[1]
        parts = line.split()
        if parts[:2] == ["#", "sequence"]:
            markers.append((parts[2], number))
            continue
        if not parts or parts[0] != "W":
            block.command(line)
            continue
        fields = model.unpack_header(int(parts[3], 16))
        data = {"first": int(parts[1]) & fields["first"], "last": int(parts[2]), "tag": fields["tag"]}
        log.append((int(parts[1]), int(parts[2]), fields))
        word = block.word_index
        before = snapshot(block)
        block.command(line)
        if markers:
            after = snapshot(block)
            ove = sum(1 for _, _, _, text in block.expect if text == "OVE %d" % word)
            for marker, marker_line in markers:
                sequences.append(Sequence(name, marker, marker_line, number, word, before, after, data, ove,
                                          list(log)))
            markers = []
    block.finish()
    return block, lines, sequences


def wanted_lines(name):
    with open(os.path.join(CASES_DIR, name, "expect.txt")) as expect:
        return [line.strip() for line in expect if line.strip() and not line.startswith("#")]


def cone_tracks_of(lines):
    for line in lines:
        parts = line.split()
        if parts[:2] == ["#", "cone_tracks"]:
            return int(parts[2])
    return None


def counters_follow_strobes(name, lines, expect):
    # every counter read equals the strobes since the last rst_n, so EVT_DROP counts strobes
    kinds = {"0024": "OVE", "0028": "OVC", "002c": "LAT"}
    word = 0
    since = 0
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "W":
            word += 1
        elif parts[0] == "X":
            since = word
        elif parts[0] == "R" and parts[1] in kinds:
            count = sum(1 for text in expect
                        if text.split()[0] == kinds[parts[1]] and since <= int(text.split()[1]) < word)
            check("%s counter %s at word %d" % (name, parts[1], word), int(parts[2], 16), count)


def timing(lines):
    return [line.split()[:2] for line in lines]


def mutant_caught(name, cone_tracks, mutant, window, wanted):
    block = mutant(cone_tracks)
    try:
        run_case(name, block, window)
    except model.ModelError as error:
        if "the model reads" in str(error):
            return True
        return "stopped: %s" % error
    if timing(block.expect_lines()) != timing(wanted):
        return True
    if block.unknown:
        return "same timing, and an entry that was never loaded"
    return block.expect_lines() != wanted


# cases built for another capacity than the block's
CAPACITIES = {"odd13": 13, "workload16": 16}


def cases():
    names = sorted(name for name in os.listdir(CASES_DIR) if os.path.isfile(os.path.join(CASES_DIR, name, "stim.txt")))
    check("case folders", len(names) >= 10 and "ranges" in names, True)
    found = {}
    for name in names:
        with open(os.path.join(CASES_DIR, name, "stim.txt")) as stim:
            cone_tracks = cone_tracks_of(stim.read().splitlines())
        check("case %s states its cone capacity" % name, cone_tracks is not None, True)
        check("case %s cone capacity" % name, cone_tracks, CAPACITIES.get(name, 10))
        try:
            block, lines, sequences = run_case(name, model.Block(cone_tracks or 10))
        except model.ModelError as error:
            check("case %s runs" % name, str(error), None)
            continue
        wanted = wanted_lines(name)
        got = block.expect_lines()
        differ = [number for number, pair in enumerate(zip(got, wanted)) if pair[0] != pair[1]]
        if differ:
            check("case %s line %d" % (name, differ[0] + 1), got[differ[0]], wanted[differ[0]])
        check("case %s lines" % name, len(got), len(wanted))
        counters_follow_strobes(name, lines, block.expect_lines())
        words = sum(1 for line in lines if line.startswith("W "))
        check("case %s is short" % name, words <= 3000, True)

        previous = {}
        for sequence in sequences:
            check_sequence(sequence, previous, block.replay_words)
            found.setdefault(sequence.name, set()).add(name)

        # three vertices at the closest spacing, each with its own operands
        spacing = [sequence for sequence in sequences if sequence.name == "spacing"]
        if spacing:
            starts = [sequence.word - spacing[0].word + 1 for sequence in spacing]
            step = block.replay_words + 1
            check("%s spacing edges" % name, starts, [1, step + 1, 2 * step + 1])
            operands = {sequence.before["pending"][1:] for sequence in spacing}
            check("%s spacing operands differ" % name, len(operands), len(spacing))

        # each sequence alone catches its broken model, switched on for the marked word only
        for mutant, targets in MUTANTS.items():
            for sequence in sequences:
                if sequence.name not in targets:
                    continue
                if mutant is NewestOperands and not sequence.before["starts"]:
                    continue
                caught = mutant_caught(name, cone_tracks, mutant, (sequence.line, sequence.word_line), wanted)
                check("%s %s at word %d catches %s" % (name, sequence.name, sequence.word, mutant.__name__),
                      caught, True)

    wanted = {
        "tag_reissue": {"overflow"},
        "tag_reissue_replaying": {"overflow"},
        "tag_reissue_256": {"halt"},
        "lose_two_halt": {"halt"},
        "lose_three": {"halt"},
        "lose_two_last": {"overflow"},
        "release_drop": {"vertex"},
        "release_take": {"vertex"},
        "spacing": {"vertex"},
    }
    check("sequences in the cases", found, wanted)
    with open(os.path.join(CASES_DIR, "README.rst")) as readme:
        text = readme.read()
    check("sequences named in the README", sorted(name for name in wanted if "``%s``" % name not in text), [])


# the saturation case: every threshold item of the exclusive test

class Sums(model.Block):
    def __init__(self, cone_tracks):
        super().__init__(cone_tracks)
        self.results = []

    def cone_result(self, buffer, cone, z, zvar):
        axis_phi, axis_tanl = buffer.axes[cone]
        tracks = buffer.tracks[cone]
        keys = [self.track_key(word, slot % 2, axis_phi, axis_tanl, z, zvar) for slot, word in enumerate(tracks)]
        entries = model.sort_keys(keys + [0] * (self.cone_tracks - len(keys)))
        likelihoods = [model.key_likelihood(key) if key >> 19 else 0 for key, _ in entries[:3]]
        exact = list(itertools.accumulate(likelihoods))
        result = super().cone_result(buffer, cone, z, zvar)
        self.results.append((tuple(self.shadow_thresholds), exact, result[0], result[1]))
        return result


def threshold_items():
    block = Sums(10)
    try:
        run_case("saturation", block)
    except (model.ModelError, OSError) as error:
        check("saturation runs", str(error), None)
        return
    top = (131071,) * 3
    bottom = (-131072,) * 3
    found = set()
    for thresholds, exact, empty, passes in block.results:
        if empty:
            if thresholds == bottom and passes == 0:
                found.add("empty cone at -131072")
            continue
        sums = [model.saturate(value) for value in exact]
        bits = [(passes >> i) & 1 for i in range(3)]
        if thresholds == top:
            check("saturation passes at 131071", passes, 0)
        if thresholds == bottom and min(sums) > -131072 and passes == 0b111:
            found.add("cone above -131072")
        for i in range(3):
            if sums[i] == thresholds[i] and not bits[i]:
                found.add("s%d equal" % (i + 1))
            if sums[i] == thresholds[i] + 1 and bits[i]:
                found.add("s%d one above" % (i + 1))
            if thresholds == top and exact[i] > 131071 and not bits[i]:
                found.add("s%d saturated at 131071" % (i + 1))
            if thresholds == bottom and exact[i] < -131072 and not bits[i]:
                found.add("s%d saturated at -131072" % (i + 1))
    wanted = {"empty cone at -131072", "cone above -131072"}
    for i in (1, 2, 3):
        wanted |= {"s%d equal" % i, "s%d one above" % i, "s%d saturated at 131071" % i, "s%d saturated at -131072" % i}
    check("saturation threshold items missing", sorted(wanted - found), [])


# the ranges case: leading ones over the whole width of every lane value, in both lanes

class Recorder(model.Block):
    def __init__(self, cone_tracks):
        super().__init__(cone_tracks)
        self.replayed = []

    def track_key(self, word, lane, axis_phi, axis_tanl, z, zvar):
        track = model.unpack_track(word)
        beamspot = self.tables[("bs", lane)].get(track["phi"] >> 8)
        if beamspot is not None:
            values = model.lane_values(track, axis_phi, axis_tanl, z, zvar, self.shadow_beam_var, beamspot)
            self.replayed.append((lane, track, values, model.unpack_beamspot(beamspot), z, zvar,
                                  self.shadow_beam_var))
        return super().track_key(word, lane, axis_phi, axis_tanl, z, zvar)


def largest_values():
    # each value is linear or convex in every input, so its largest magnitude lies at a corner;
    # the variance fields and beam variances are taken at their top, where the variances are largest
    top = {}
    corners = (-32768, 32767)
    for z, j0, j1, j2, j3, d0, z0, tanl, covariance in itertools.product(corners, repeat=9):
        covariance = -128 if covariance < 0 else 127
        track = model.unpack_track(model.pack_track(0, tanl, d0, z0, 0, 255, 255, covariance, 255, 255, covariance))
        values = model.lane_values(track, 0, 0, z, 65535, 65535, model.pack_beamspot(j0, j1, j2, j3))
        for name in ("dxy", "dz", "l", "l2", "var_xy", "var_z"):
            top[name] = max(top.get(name, 0), abs(values[name]))
    return top


def ranges():
    block = Recorder(10)
    try:
        run_case("ranges", block)
    except (model.ModelError, OSError) as error:
        check("ranges runs", str(error), None)
        return
    reachable = {name: set(range(value.bit_length())) for name, value in largest_values().items()}

    # no square lies in [2, 4)
    reachable["l2"].discard(1)
    if BAD:
        reachable["dz"].add(47)

    for lane in (0, 1):
        replayed = [entry for entry in block.replayed if entry[0] == lane]
        for name in ("dxy", "dz", "l", "l2", "var_xy", "var_z"):
            reached = {max(values[name], 0).bit_length() - 1 if name.startswith("var")
                       else abs(values[name]).bit_length() - 1 for _, _, values, _, _, _, _ in replayed}
            check("ranges %s leading ones missing in lane %d" % (name, lane), sorted(reachable[name] - reached), [])
        for kind, count in (("bin_xy", 16), ("bin_z", 16), ("class", 8)):
            check("ranges %s in lane %d" % (kind, lane), {values[kind] for _, _, values, _, _, _, _ in replayed},
                  set(range(count)))
        for index in range(4):
            check("ranges J%d limits in lane %d" % (index, lane),
                  {entry[index] for _, _, _, entry, _, _, _ in replayed} >= {-32768, 32767}, True)
        limits = {"tanl": (-32768, 32767), "d0": (-32768, 32767), "z0": (-32768, 32767), "rinv": (-32768, 32767),
                  "phi": (0, 65535), "var_d0": (0, 255), "var_phi": (0, 255), "cov_d0phi": (-128, 127),
                  "var_z0": (0, 255), "var_tanl": (0, 255), "cov_z0tanl": (-128, 127)}
        for name, ends in limits.items():
            check("ranges %s limits in lane %d" % (name, lane),
                  {track[name] for _, track, _, _, _, _, _ in replayed} >= set(ends), True)
        zeros = set()
        signs = set()
        for _, track, values, entry, z, _, _ in replayed:
            if values["dxy"] == 0 and values["bxy"]:
                zeros.add("dxy")
            if values["dz"] == 0 and track["tanl"] * values["l"]:
                zeros.add("dz")
            for name in ("var_xy", "var_z"):
                if values[name] < 0:
                    zeros.add("negative " + name)
            products = (z * entry[1], z * entry[3], track["tanl"] * values["l"], values["cxy"], values["cz"])
            signs |= {(number, product > 0) for number, product in enumerate(products) if product}
        check("ranges zero impact parameters and negative variances in lane %d" % lane, sorted(zeros),
              ["dxy", "dz", "negative var_xy", "negative var_z"])
        check("ranges products of both signs in lane %d" % lane, len(signs), 10)
    vertices = {(z, zvar, bvar) for _, _, _, _, z, zvar, bvar in block.replayed}
    check("ranges vertex z limits", {z for z, _, _ in vertices} >= {-32768, 32767}, True)
    check("ranges vertex zvar limits", {zvar for _, zvar, _ in vertices} >= {0, 65535}, True)
    check("ranges beam variance limits", {bvar for _, _, bvar in vertices} >= {0, 65535}, True)


def main():
    for test in (hand_track, small_values, combiner, tie_order, network, latency, tag_rule, several_lost,
                 release_point, bad_stimulus, cases, threshold_items, ranges):
        test()
    if failures:
        print("test_model: %d failed" % len(failures))
        return 1
    print("test_model: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
