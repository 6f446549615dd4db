#!/usr/bin/env python3
import argparse
import sys

CONES = 8
SUM_MIN = -(1 << 17)
SUM_MAX = (1 << 17) - 1
LANE_STAGES = 14
SORTER_STAGES = 5
COMBINER_STAGES = 2

ID_VALUE = 0x4D495054
CTRL = 0x0004
STATUS = 0x0008
BEAM_VAR = 0x000C
THRESHOLDS = (0x0010, 0x0014, 0x0018)
COUNTERS = {0x0020: "vtx_drop", 0x0024: "evt_drop", 0x0028: "cone_drop", 0x002C: "evt_done"}
TABLES = (
    ("bs", 0, 0x1000, 0x1800, 8),
    ("bs", 1, 0x1800, 0x2000, 8),
    ("lr", 0, 0x2000, 0x3000, 16),
    ("lr", 1, 0x3000, 0x4000, 16),
)

EMPTY = "empty"
FILLING = "filling"
FULL = "full"
REPLAYING = "replaying"

OKAY = "okay"
ERROR = "error"
UNKNOWN = "unknown"

# words after which a changed halted status is taken as seen by the slave
STATUS_SETTLE_WORDS = 16


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def lg(value):
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    mantissa = ((value << 2) >> exponent) & 3
    return 4 * exponent + mantissa


def saturate(value):
    return max(SUM_MIN, min(SUM_MAX, value))


def words_per_cone(cone_tracks):
    return (cone_tracks + 1) // 2


def result_edge(cone, cone_tracks):
    per_cone = words_per_cone(cone_tracks)
    last_key = 4 + LANE_STAGES + cone * per_cone + per_cone - 1
    return last_key + SORTER_STAGES + COMBINER_STAGES + 1


def latency(cone_tracks):
    return result_edge(CONES - 1, cone_tracks)


def unpack_track(word):
    return {
        "phi": field(word, 0, 16),
        "tanl": signed(field(word, 16, 16), 16),
        "d0": signed(field(word, 32, 16), 16),
        "z0": signed(field(word, 48, 16), 16),
        "rinv": signed(field(word, 64, 16), 16),
        "var_d0": field(word, 80, 8),
        "var_phi": field(word, 88, 8),
        "cov_d0phi": signed(field(word, 96, 8), 8),
        "var_z0": field(word, 104, 8),
        "var_tanl": field(word, 112, 8),
        "cov_z0tanl": signed(field(word, 120, 8), 8),
    }


def pack_track(phi, tanl, d0, z0, rinv, var_d0, var_phi, cov_d0phi, var_z0, var_tanl, cov_z0tanl):
    parts = (
        (phi, 16), (tanl, 16), (d0, 16), (z0, 16), (rinv, 16), (var_d0, 8),
        (var_phi, 8), (cov_d0phi, 8), (var_z0, 8), (var_tanl, 8), (cov_z0tanl, 8),
    )
    word = 0
    low = 0
    for value, bits in parts:
        word |= (value & ((1 << bits) - 1)) << low
        low += bits
    return word


def unpack_header(word):
    return {
        "axis_phi": field(word, 0, 16),
        "axis_tanl": signed(field(word, 16, 16), 16),
        "tag": field(word, 32, 8),
        "cone": field(word, 40, 3),
        "first": field(word, 43, 1),
    }


def pack_header(axis_phi, axis_tanl, tag, cone, first, reserved=0):
    word = axis_phi & 0xFFFF
    word |= (axis_tanl & 0xFFFF) << 16
    word |= (tag & 0xFF) << 32
    word |= (cone & 7) << 40
    word |= (first & 1) << 43
    word |= (reserved & ((1 << 84) - 1)) << 44
    return word


def unpack_beamspot(entry):
    return [signed(field(entry, 16 * i, 16), 16) for i in range(4)]


def pack_beamspot(j0, j1, j2, j3):
    entry = 0
    for i, value in enumerate((j0, j1, j2, j3)):
        entry |= (value & 0xFFFF) << (16 * i)
    return entry


def pack_likelihood(values):
    entry = 0
    for k, value in enumerate(values):
        entry |= (value & 0xFFFF) << (16 * k)
    return entry


def axis_signs(track, axis_phi, axis_tanl):
    sign_phi = ((track["phi"] - axis_phi) & 0xFFFF) >> 15
    sign_tanl = 1 if track["tanl"] - axis_tanl < 0 else 0
    return sign_phi, sign_tanl


def track_class(track):
    return 2 * min(3, abs(track["rinv"]) >> 12) + (1 if abs(track["tanl"]) >= 4096 else 0)


def significance_bin(g, sign):
    magnitude = min(7, max(0, g >> 3))
    return (sign << 3) | magnitude


def lane_values(track, axis_phi, axis_tanl, z, zvar, bvar, beamspot):
    j0, j1, j2, j3 = unpack_beamspot(beamspot)
    bxy = (j0 << 16) + z * j1
    path = (j2 << 16) + z * j3
    dxy = (track["d0"] << 16) - bxy
    dz = ((track["z0"] - z) << 28) - track["tanl"] * path
    cxy = path * track["cov_d0phi"]
    cz = path * track["cov_z0tanl"]
    path2 = path * path
    var_xy = (track["var_d0"] << 28) + (cxy << 17) + path2 * track["var_phi"] + (bvar << 24)
    var_z = (track["var_z0"] << 28) + (cz << 17) + path2 * track["var_tanl"] + (zvar << 24)
    g_xy = 2 * lg(abs(dxy)) - lg(max(var_xy, 0)) + 8
    g_z = 2 * lg(abs(dz)) - lg(max(var_z, 0)) - 88
    sign_phi, sign_tanl = axis_signs(track, axis_phi, axis_tanl)
    bin_xy = significance_bin(g_xy, (1 if dxy < 0 else 0) ^ sign_phi)
    bin_z = significance_bin(g_z, (1 if dz < 0 else 0) ^ sign_tanl)
    return {
        "bxy": bxy, "l": path, "dxy": dxy, "dz": dz, "cxy": cxy, "cz": cz, "l2": path2,
        "var_xy": var_xy, "var_z": var_z, "g_xy": g_xy, "g_z": g_z,
        "sign_phi": sign_phi, "sign_tanl": sign_tanl,
        "bin_xy": bin_xy, "bin_z": bin_z, "address": (bin_xy << 4) | bin_z,
        "class": track_class(track),
    }


def make_key(llr):
    return (1 << 19) | ((llr & 0x7FFFF) ^ 0x40000)


def key_likelihood(key):
    return signed((key & 0x7FFFF) ^ 0x40000, 19)


def sorter_levels(n):
    levels = []
    p = 1
    while p < n:
        k = p
        while k >= 1:
            level = []
            j = k % p
            while j <= n - 1 - k:
                for i in range(min(k - 1, n - j - k - 1) + 1):
                    if (i + j) // (2 * p) == (i + j + k) // (2 * p):
                        level.append((i + j, i + j + k))
                j += 2 * k
            levels.append(level)
            k //= 2
        p *= 2
    return levels


_LEVELS = {}


def sort_keys(keys):
    n = len(keys)
    if n not in _LEVELS:
        _LEVELS[n] = sorter_levels(n)
    entries = [(key, slot) for slot, key in enumerate(keys)]
    for level in _LEVELS[n]:
        for a, b in level:
            if entries[b][0] > entries[a][0]:
                entries[a], entries[b] = entries[b], entries[a]
    return entries


def combine(entries, thresholds):
    likelihoods = []
    for key, _ in entries[:3]:
        likelihoods.append(key_likelihood(key) if key >> 19 else 0)
    while len(likelihoods) < 3:
        likelihoods.append(0)
    if not entries[0][0] >> 19:
        return 1, 0, 0
    sums = [
        saturate(likelihoods[0]),
        saturate(likelihoods[0] + likelihoods[1]),
        saturate(likelihoods[0] + likelihoods[1] + likelihoods[2]),
    ]
    passes = 0
    for i in range(3):
        if sums[i] > thresholds[i]:
            passes |= 1 << i
    return 0, passes, sums[2]


def order_value(entries):
    value = 0
    for position, (_, slot) in enumerate(entries):
        value |= slot << (4 * position)
    return value


class Buffer:
    def __init__(self, index):
        self.index = index
        self.state = EMPTY
        self.tag = 0
        self.axes = [(0, 0)] * CONES
        self.tracks = [[] for _ in range(CONES)]
        self.release_word = None


class Block:
    def __init__(self, cone_tracks=10):
        if not 10 <= cone_tracks <= 16:
            raise ModelError("CONE_TRACKS %d outside 10 to 16" % cone_tracks)
        self.cone_tracks = cone_tracks
        self.per_cone = words_per_cone(cone_tracks)
        self.replay_words = CONES * self.per_cone
        self.replay_edges = self.replay_words + 1
        self.expect = []
        self.word_index = 0

        # hclk domain after hresetn
        self.halt = 1
        self.beam_var = 0
        self.thresholds = [0, 0, 0]
        self.staging = [None, None, None]

        # kept through both resets
        self.shadow_beam_var = None
        self.shadow_thresholds = None
        self.tables = {("bs", 0): {}, ("bs", 1): {}, ("lr", 0): {}, ("lr", 1): {}}

        # status as seen by the slave
        self.halted_view = None
        self.halted_last = None
        self.halted_stable = 0
        self.clk_reset_view = None

        self._reset_clk()

    # clk domain reset

    def _reset_clk(self):
        self.buffers = [Buffer(0), Buffer(1)]
        self.next_buffer = 0
        self.link_state = "idle"
        self.fill = None
        self.cone_open = False
        self.last_cone = -1
        self.current_cone = None
        self.run_active = False
        self.pending = None
        self.in_flight = []
        self.counters = {"vtx_drop": 0, "evt_drop": 0, "cone_drop": 0, "evt_done": 0}

    def busy(self):
        return bool(self.in_flight) or any(b.state == REPLAYING for b in self.buffers)

    def halted_clk(self):
        return bool(self.halt) and not self.busy()

    def _status_changed(self):
        self.halted_last = self.halted_clk()
        self.halted_stable = 0
        self.halted_view = None

    def _update_status(self):
        if self.halted_clk() != self.halted_last:
            self._status_changed()

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF

    def _emit(self, k, rank, text):
        self.expect.append((k, rank, len(self.expect), text))

    # link word

    def word(self, header, last, data):
        k = self.word_index
        self._vertex_edge(k)
        self._link_edge(k, header, last, data)
        self._results_edge(k)
        for buffer in self.buffers:
            if buffer.state == REPLAYING and buffer.release_word == k:
                buffer.state = EMPTY
        self.word_index += 1

        halted = self.halted_clk()
        if halted != self.halted_last:
            self._status_changed()
        else:
            self.halted_stable += 1
            if self.halted_stable >= STATUS_SETTLE_WORDS:
                self.halted_view = halted

    def _vertex_edge(self, k):
        if self.pending is None:
            return
        tag, zvar, z = self.pending
        self.pending = None
        full = [b for b in self.buffers if b.state == FULL]
        replaying = any(b.state == REPLAYING for b in self.buffers)
        if self.halt or replaying or not full or full[0].tag != tag:
            self._count("vtx_drop")
            return
        self._start_replay(k, full[0], z, zvar)

    def _start_replay(self, k, buffer, z, zvar):
        if self.shadow_thresholds is None or self.shadow_beam_var is None:
            raise ModelError("word %d: a replay starts before any commit" % k)
        buffer.state = REPLAYING
        buffer.release_word = k + self.replay_edges - 1
        results = []
        for cone in range(CONES):
            empty, passes, total, order = self.cone_result(buffer, cone, z, zvar)
            results.append((k + result_edge(cone, self.cone_tracks) - 1, cone, empty, passes, total, order))
        self.in_flight.append({"start": k, "results": results})

    def cone_result(self, buffer, cone, z, zvar):
        axis_phi, axis_tanl = buffer.axes[cone]
        tracks = buffer.tracks[cone]
        keys = []
        for slot in range(self.cone_tracks):
            if slot < len(tracks):
                keys.append(self.track_key(tracks[slot], slot % 2, axis_phi, axis_tanl, z, zvar))
            else:
                keys.append(0)
        entries = sort_keys(keys)
        empty, passes, total = combine(entries, self.shadow_thresholds)
        return empty, passes, total, order_value(entries)

    def track_key(self, word, lane, axis_phi, axis_tanl, z, zvar):
        track = unpack_track(word)
        sector = track["phi"] >> 8
        beamspot = self.tables[("bs", lane)].get(sector)
        if beamspot is None:
            raise ModelError("beamspot entry %d of lane %d is used but never loaded" % (sector, lane))
        values = lane_values(track, axis_phi, axis_tanl, z, zvar, self.shadow_beam_var, beamspot)
        entry = self.tables[("lr", lane)].get(values["address"])
        if entry is None:
            raise ModelError("likelihood entry %d of lane %d is used but never loaded" % (values["address"], lane))
        return make_key(signed(entry >> (16 * values["class"]), 16) * 8)

    def _link_edge(self, k, header, last, data):
        event_strobe = False
        cone_strobe = False
        outside_word = False

        if header and field(data, 43, 1):
            if self.link_state == "fill":
                self.buffers[self.fill].state = EMPTY
                event_strobe = True
            if self._discard_tag(field(data, 32, 8)):
                event_strobe = True
            empty = [b for b in self.buffers if b.state == EMPTY]
            if self.halt or not empty:
                self.link_state = "drop"
                self.fill = None
                event_strobe = True
            else:
                chosen = empty[0]
                for b in empty:
                    if b.index == self.next_buffer:
                        chosen = b
                self.next_buffer = 1 - chosen.index
                chosen.state = FILLING
                chosen.tag = field(data, 32, 8)
                chosen.tracks = [[] for _ in range(CONES)]
                self.link_state = "fill"
                self.fill = chosen.index
                self.last_cone = -1
                self._header(data)
        elif self.link_state == "idle":
            outside_word = True
            if not self.run_active:
                event_strobe = True
        elif self.link_state == "fill":
            if header:
                if not self._header(data):
                    cone_strobe = True
            elif not self.cone_open:
                cone_strobe = True
            else:
                cone_tracks = self.buffers[self.fill].tracks[self.current_cone]
                if len(cone_tracks) < self.cone_tracks:
                    cone_tracks.append(data)
                else:
                    cone_strobe = True
        self.run_active = outside_word

        if last:
            if self.link_state == "fill":
                self.buffers[self.fill].state = FULL
                other = self.buffers[1 - self.fill]
                if other.state == FULL:
                    other.state = EMPTY
                    event_strobe = True
            self.link_state = "idle"
            self.fill = None

        if event_strobe:
            self._count("evt_drop")
            self._emit(k, 2, "OVE %d" % k)
        if cone_strobe:
            self._count("cone_drop")
            self._emit(k, 3, "OVC %d" % k)

    # a buffer that the vertex started at this edge is no longer full, so the vertex wins
    def _discard_tag(self, tag):
        for buffer in self.buffers:
            if buffer.state == FULL and buffer.tag == tag:
                buffer.state = EMPTY
                return True
        return False

    def _header(self, data):
        fields = unpack_header(data)
        if fields["cone"] <= self.last_cone:
            self.cone_open = False
            return False
        buffer = self.buffers[self.fill]
        self.last_cone = fields["cone"]
        self.current_cone = fields["cone"]
        self.cone_open = True
        buffer.axes[fields["cone"]] = (fields["axis_phi"], fields["axis_tanl"])
        return True

    def _results_edge(self, k):
        for event in list(self.in_flight):
            for word, cone, empty, passes, total, order in event["results"]:
                if word != k:
                    continue
                digits = self.cone_tracks
                self._emit(k, 0, "RES %d %d %d %d %05x %0*x" % (k, empty, cone, passes, total & 0x3FFFF, digits, order))
                if cone == CONES - 1:
                    self._count("evt_done")
                    self._emit(k, 1, "LAT %d %d" % (k, k - event["start"] + 1))
                    self.in_flight.remove(event)

    # vertex port

    def vertex(self, tag, zvar, z):
        if self.pending is not None:
            self._count("vtx_drop")
            return
        self.pending = (tag & 0xFF, zvar & 0xFFFF, signed(z, 16))

    # resets

    def clk_reset(self):
        if self.halt:
            raise ModelError("rst_n while CTRL.HALT is set: the halt request after the reset is not specified")
        self._reset_clk()
        self.clk_reset_view = None
        self._status_changed()

    def ahb_reset(self):
        self.halt = 1
        self.beam_var = 0
        self.thresholds = [0, 0, 0]
        self.staging = [None, None, None]
        self._status_changed()
        if not self.halted_last:
            self.halted_view = False

    def wait_halted(self):
        if not self.halt:
            raise ModelError("H with CTRL.HALT clear never ends")
        if self.busy():
            raise ModelError("H at word %d never ends: the pipeline holds an event and the link is paused" % self.word_index)
        self.halted_last = True
        self.halted_view = True
        self.halted_stable = STATUS_SETTLE_WORDS

    def wait_clk_reset(self):
        self.clk_reset_view = False

    # ahb slave

    def _halted(self):
        if not self.halt or self.halted_view is False:
            return False
        if self.halted_view is None:
            return None
        return True

    def _clk_access(self, needs_halted):
        if needs_halted:
            halted = self._halted()
            if halted is False:
                return ERROR
            if halted is None:
                return UNKNOWN
        if self.clk_reset_view is None:
            return UNKNOWN
        return ERROR if self.clk_reset_view else OKAY

    def _table(self, address):
        for kind, lane, low, high, stride in TABLES:
            if low <= address < high:
                offset = address - low
                return kind, lane, offset // stride, (offset % stride) // 4, stride // 4
        return None

    def ahb_read(self, address):
        if address & 3:
            return ERROR, None
        if address == 0x0000:
            return OKAY, ID_VALUE
        if address == CTRL:
            return OKAY, self.halt
        if address == STATUS:
            if self.halted_view is None or self.clk_reset_view is None:
                return UNKNOWN, None
            return OKAY, int(self.halted_view) | (int(self.clk_reset_view) << 1)
        if address == BEAM_VAR:
            return OKAY, self.beam_var
        if address in THRESHOLDS:
            return OKAY, signed(self.thresholds[THRESHOLDS.index(address)], 18) & 0xFFFFFFFF
        if address in COUNTERS:
            outcome = self._clk_access(False)
            return outcome, self.counters[COUNTERS[address]] if outcome == OKAY else None
        table = self._table(address)
        if table is None:
            return ERROR, None
        kind, lane, index, word, _ = table
        outcome = self._clk_access(True)
        if outcome != OKAY:
            return outcome, None
        entry = self.tables[(kind, lane)].get(index)
        if entry is None:
            raise ModelError("read of %s%d entry %d, which was never loaded" % (kind, lane, index))
        return OKAY, field(entry, 32 * word, 32)

    def ahb_write(self, address, data):
        if address & 3:
            return ERROR
        if address == CTRL:
            return self._write_ctrl(data)
        if address in (0x0000, STATUS):
            return UNKNOWN
        if address == BEAM_VAR or address in THRESHOLDS:
            halted = self._halted()
            if halted is None:
                return UNKNOWN
            if not halted:
                return ERROR
            if address == BEAM_VAR:
                self.beam_var = data & 0xFFFF
            else:
                self.thresholds[THRESHOLDS.index(address)] = data & 0x3FFFF
            return OKAY
        if address in COUNTERS:
            return ERROR
        table = self._table(address)
        if table is None:
            return ERROR
        kind, lane, index, word, words = table
        if word < words - 1:
            halted = self._halted()
            if halted is None:
                return UNKNOWN
            if not halted:
                return ERROR
            self.staging[word] = data & 0xFFFFFFFF
            return OKAY
        outcome = self._clk_access(True)
        if outcome != OKAY:
            return outcome
        if any(self.staging[i] is None for i in range(words - 1)):
            raise ModelError("table entry written without its lower words")
        entry = (data & 0xFFFFFFFF) << (32 * (words - 1))
        for i in range(words - 1):
            entry |= self.staging[i] << (32 * i)
        self.tables[(kind, lane)][index] = entry
        return OKAY

    def _write_ctrl(self, data):
        halt = data & 1
        if data & 2:
            outcome = self._clk_access(True)
            if outcome == UNKNOWN:
                return UNKNOWN
            if outcome == ERROR:
                if halt != self.halt:
                    return UNKNOWN
                return ERROR
            self.shadow_beam_var = self.beam_var
            self.shadow_thresholds = [signed(t, 18) for t in self.thresholds]
        self.halt = halt
        self._update_status()
        return OKAY

    # stimulus commands

    def command(self, line):
        parts = line.split()
        if not parts or parts[0].startswith("#"):
            return line
        op = parts[0]
        if op == "W":
            self.word(int(parts[1]), int(parts[2]), int(parts[3], 16))
        elif op == "V":
            self.vertex(int(parts[1], 16), int(parts[2], 16), int(parts[3], 16))
        elif op in ("A", "E"):
            address = int(parts[1], 16)
            outcome = self.ahb_write(address, int(parts[2], 16))
            wanted = OKAY if op == "A" else ERROR
            if outcome != wanted:
                raise ModelError("%s: the model gives %s" % (line.strip(), outcome))
        elif op in ("R", "F"):
            address = int(parts[1], 16)
            outcome, data = self.ahb_read(address)
            wanted = OKAY if op == "R" else ERROR
            if outcome != wanted:
                raise ModelError("%s: the model gives %s" % (line.strip(), outcome))
            if op == "R":
                if parts[2] == "-":
                    return "R %04x %08x" % (address, data)
                if int(parts[2], 16) != data:
                    raise ModelError("%s: the model reads %08x" % (line.strip(), data))
        elif op == "H":
            self.wait_halted()
        elif op == "P":
            int(parts[1])
        elif op == "X":
            self.clk_reset()
        elif op == "Y":
            self.ahb_reset()
        elif op == "Q":
            self.wait_clk_reset()
        else:
            raise ModelError("unknown command: %s" % line.strip())
        return line

    def finish(self):
        if self.in_flight:
            raise ModelError("the stimulus ends with results still in the pipeline")

    def expect_lines(self):
        return [text for _, _, _, text in sorted(self.expect)]


def run_file(path, cone_tracks=None):
    with open(path) as stim:
        lines = stim.read().splitlines()
    if cone_tracks is None:
        cone_tracks = 10
        for line in lines:
            parts = line.split()
            if len(parts) == 3 and parts[0] == "#" and parts[1] == "cone_tracks":
                cone_tracks = int(parts[2])
    block = Block(cone_tracks)
    for number, line in enumerate(lines, 1):
        try:
            block.command(line)
        except ModelError as error:
            raise ModelError("%s:%d: %s" % (path, number, error))
    block.finish()
    return block


def main():
    parser = argparse.ArgumentParser(description="run a stimulus file through the model")
    parser.add_argument("stim")
    parser.add_argument("--cone-tracks", type=int)
    parser.add_argument("--expect", help="compare with this expect file instead of printing")
    args = parser.parse_args()
    try:
        block = run_file(args.stim, args.cone_tracks)
    except ModelError as error:
        print("model: %s" % error, file=sys.stderr)
        return 2
    lines = block.expect_lines()
    if args.expect is None:
        print("\n".join(lines))
        return 0
    with open(args.expect) as expect:
        wanted = [line.strip() for line in expect if line.strip() and not line.startswith("#")]
    if wanted != lines:
        for number, (got, want) in enumerate(zip(lines, wanted)):
            if got != want:
                print("entry %d: model %s, file %s" % (number + 1, got, want), file=sys.stderr)
                break
        print("model: %d lines, file %d lines, they differ" % (len(lines), len(wanted)), file=sys.stderr)
        return 1
    print("model: %d lines match" % len(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
