#!/usr/bin/env python3
# Toulonet-PUD reference model

import argparse
import os
import re
import sys
from itertools import permutations

SYNC_PATTERN = 0xB38F
WORD_MASK = 0xFFFFFFFF
TIME_BITS = 18
TIME_MASK = (1 << TIME_BITS) - 1
CROSSING_MASK = 0xFFF
WORDS_PER_FRAME = 8
HIT_SLOTS = 7
LANES = 8
ARM_LANES = 4
CLUSTERS = 4
HYPOTHESES = 8
TABLE_ENTRIES = 28
RECIPROCAL = (0, 4096, 2048, 1366, 1024)
NO_HYPOTHESIS_COST = 8191
HYPOTHESIS_TAG = 0xA
SIZE_LIMIT = 15
HITS_LIMIT = 63
FORMED_LIMIT = 15
ACCEPT_WAIT_WINDOW = 16
CARE_LATE_JOIN = 4
PAIRINGS = list(permutations(range(CLUSTERS)))

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(MODEL_FOLDER)
PACKAGE_FILE = os.path.join(REPOSITORY, "rtl", "toulonet_pkg.sv")


class ModelError(Exception):
    pass


# Arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sd(a, b):
    return signed(a - b, TIME_BITS)


def base(crossing):
    return (crossing & 0x1F) << 13


def rel(time, crossing):
    return sd(time, base(crossing))


def later(a, b):
    return 1 <= (a - b) % 4096 <= 2048


def popcount(value):
    return bin(value).count("1")


def package_candidates(path=PACKAGE_FILE):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    found = re.search(r"localparam\s+int\s+CANDIDATES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ModelError(f"no CANDIDATES in {path}")
    value = int(found.group(1))
    if not 6 <= value <= 12:
        raise ModelError(f"CANDIDATES {value} in {path} is outside 6 to 12")
    return value


# Configuration registers

REGISTER_NAMES = {0x030: "COINCIDENCE_WINDOW", 0x034: "MIN_PLANES", 0x038: "CLUSTER_WINDOW",
                  0x03C: "COST_WEIGHTS", 0x040: "UNPAIRED_COST"}
REGISTER_NAMES.update({0x010 + 4 * lane: f"LANE_OFFSET_{lane}" for lane in range(LANES)})


class Config:
    def __init__(self):
        self.lane_offset = [0] * LANES
        self.coincidence_window = 164
        self.min_planes = 3
        self.cluster_window = 295
        self.weight_z = 4
        self.weight_time = 2
        self.unpaired_cost = 1000

    def write(self, address, data):
        if 0x010 <= address <= 0x02C and address % 4 == 0:
            self.lane_offset[(address - 0x010) // 4] = data & 0x3FF
        elif address == 0x030:
            self.coincidence_window = data & 0x1FF
        elif address == 0x034:
            self.min_planes = data & 0x7
        elif address == 0x038:
            self.cluster_window = data & 0x1FF
        elif address == 0x03C:
            self.weight_z = data & 0xF
            self.weight_time = (data >> 8) & 0xF
        elif address == 0x040:
            self.unpaired_cost = data & 0xFFF
        else:
            return False
        return True

    def describe(self):
        return (f"offsets {self.lane_offset}, coincidence window {self.coincidence_window}, "
                f"min planes {self.min_planes}, cluster window {self.cluster_window}, "
                f"weights z {self.weight_z} time {self.weight_time}, "
                f"unpaired cost {self.unpaired_cost}")


# Link words

def parity(crossing):
    return (crossing ^ (crossing >> 4) ^ (crossing >> 8)) & 0xF


def header_word(crossing):
    crossing &= CROSSING_MASK
    return (SYNC_PATTERN << 16) | (crossing << 4) | parity(crossing)


def hit_word(channel, time, width):
    if not (0 <= channel < 128 and 0 <= time < 8192 and 0 <= width < 128):
        raise ModelError(f"hit field out of range: channel {channel} time {time} width {width}")
    return (1 << 31) | (channel << 24) | (time << 11) | (width << 4)


def sync_matches(word):
    return (word >> 16) == SYNC_PATTERN


def header_good(word):
    return sync_matches(word) and parity((word >> 4) & CROSSING_MASK) == (word & 0xF)


def decode_word(word):
    if word >> 31:
        return ("hit", (word >> 24) & 0x7F, (word >> 11) & 0x1FFF, (word >> 4) & 0x7F)
    return ("idle",)


# Buffer records

def header_record(word, dropped=0):
    crossing = (word >> 4) & CROSSING_MASK
    parity_error = int(parity(crossing) != (word & 0xF))
    sync_miss = int(not sync_matches(word))
    return (1 << 45) | (parity_error << 44) | (sync_miss << 43) | (dropped << 42) | crossing


def data_record(word, crossing):
    if word >> 31:
        channel = (word >> 24) & 0x7F
        time = ((crossing & 0x1F) << 13) | ((word >> 11) & 0x1FFF)
        width = (word >> 4) & 0x7F
        return (1 << 44) | (channel << 37) | (time << 19) | (width << 12) | crossing
    return crossing


def decode_record(record):
    crossing = record & CROSSING_MASK
    if record >> 45:
        return {"kind": "header", "parity_error": (record >> 44) & 1, "sync_miss": (record >> 43) & 1,
                "dropped": (record >> 42) & 1, "crossing": crossing}
    if (record >> 44) & 1:
        return {"kind": "hit", "channel": (record >> 37) & 0x7F, "time": (record >> 19) & TIME_MASK,
                "width": (record >> 12) & 0x7F, "crossing": crossing}
    return {"kind": "idle", "crossing": crossing}


# Serial shift and word alignment

def shift_stream(words, bit_offset):
    """Received words when the serial stream arrives bit_offset bits late, zeros before it."""
    if not 0 <= bit_offset < 32:
        raise ModelError(f"bit offset {bit_offset} outside 0 to 31")
    received = []
    previous = 0
    for word in list(words) + [0]:
        if bit_offset == 0:
            received.append(word)
        else:
            tail = previous & ((1 << bit_offset) - 1)
            received.append((tail << (32 - bit_offset)) | (word >> bit_offset))
        previous = word
    return received


def aligned_word(previous, current, offset):
    return (((previous << 32) | current) >> (32 - offset)) & WORD_MASK


def false_sync_positions(words):
    """Bit positions of the sync pattern in a stream anywhere but at the start of a frame."""
    bits = "".join(format(word, "032b") for word in words)
    pattern = format(SYNC_PATTERN, "016b")
    positions = []
    position = bits.find(pattern)
    while position >= 0:
        if position % (32 * WORDS_PER_FRAME):
            positions.append(position)
        position = bits.find(pattern, position + 1)
    return positions


class LaneReceiver:
    """Hunt, verify and lock on the received words of one lane, as the lane receiver does."""

    def __init__(self, bit_offset):
        self.bit_offset = bit_offset
        self.state = "hunt"
        self.offset = 0
        self.count = 0
        self.position = 0
        self.misses = 0
        self.previous = 0
        self.frame = None
        self.frame_start = 0
        self.frames = {}
        self.unlocked = []
        self.locked_at = []

    def frame_index(self, cycle):
        start = 32 * (cycle - 1) + self.offset - self.bit_offset
        if start % (32 * WORDS_PER_FRAME):
            raise ModelError(f"receiver aligned to stream bit {start}, not a frame start")
        return start // (32 * WORDS_PER_FRAME)

    def open_frame(self, cycle, word):
        self.frame = [header_record(word)]
        self.frame_start = self.frame_index(cycle)
        self.frame_crossing = (word >> 4) & CROSSING_MASK

    def clock(self, cycle, current):
        previous = self.previous
        self.previous = current
        if self.state == "hunt":
            for offset in range(32):
                if header_good(aligned_word(previous, current, offset)):
                    self.state = "verify"
                    self.offset = offset
                    self.count = 1
                    self.position = 0
                    return
            return
        word = aligned_word(previous, current, self.offset)
        self.position = (self.position + 1) % WORDS_PER_FRAME
        if self.position:
            if self.frame is not None:
                self.frame.append(data_record(word, self.frame_crossing))
                if len(self.frame) == WORDS_PER_FRAME:
                    self.frames[self.frame_start] = self.frame
                    self.frame = None
            return
        if self.state == "verify":
            if header_good(word):
                self.count += 1
                if self.count == 4:
                    self.state = "locked"
                    self.misses = 0
                    self.open_frame(cycle, word)
                    self.locked_at.append(self.frame_start)
            else:
                self.state = "hunt"
            return
        self.misses = 0 if sync_matches(word) else self.misses + 1
        if self.misses == 4:
            self.state = "hunt"
            self.frame = None
            self.unlocked.append(self.frame_index(cycle))
            return
        self.open_frame(cycle, word)


def receive_lane(words, bit_offset):
    receiver = LaneReceiver(bit_offset)
    for cycle, word in enumerate(shift_stream(words, bit_offset)):
        receiver.clock(cycle, word)
    return receiver


# Deskew at crossing level

def frame_good(frame, crossing):
    header = decode_record(frame[0])
    return not header["parity_error"] and not header["sync_miss"] and header["crossing"] == crossing


def lane_participation(frames, crossings, late_joins=()):
    """Lanes that take part in each crossing, and the joins as (index, lane, fixed).

    A lane that locks with its first frame at an index of late_joins is sent far enough behind the
    joined lanes that its reader does not know that header at its release. It is missing there and
    joins at the next crossing, which the specification then fixes.
    """
    joined = [False] * LANES
    misses = [0] * LANES
    deferred = [None] * LANES
    taking_part = []
    joins = []
    for index, crossing in enumerate(crossings):
        mask = 0
        for lane in range(LANES):
            frame = frames[lane].get(index)
            good = frame is not None and frame_good(frame, crossing)
            first = frame is not None and frames[lane].get(index - 1) is None
            if joined[lane] and frame is None:
                joined[lane] = False
            elif joined[lane]:
                if good:
                    misses[lane] = 0
                else:
                    misses[lane] += 1
                    if misses[lane] == 4:
                        joined[lane] = False
            elif good and first and index in late_joins:
                deferred[lane] = index
            elif good:
                joined[lane] = True
                misses[lane] = 0
                joins.append((index, lane, deferred[lane] == index - 1))
            if joined[lane] and good:
                mask |= 1 << lane
        taking_part.append(mask)
    return taking_part, joins


# Candidate builder

class TableEntry:
    def __init__(self, channel, reference, lane):
        self.channel = channel
        self.reference = reference
        self.mask = 1 << lane
        self.differences = [0] * ARM_LANES

    def add(self, lane, difference):
        self.mask |= 1 << lane
        self.differences[lane] = difference


def build_candidates(read_cycles, window, min_planes, slots):
    """read_cycles: seven lists of four (channel, corrected time) or None, lane 0 first."""
    table = []
    for hits in read_cycles:
        before = len(table)
        new = []
        for lane, hit in enumerate(hits):
            if hit is None:
                continue
            channel, time = hit
            for entry in table[:before]:
                difference = sd(time, entry.reference)
                if entry.channel == channel and abs(difference) <= window and not (entry.mask >> lane) & 1:
                    entry.add(lane, difference)
                    break
            else:
                new.append(lane)
        leaders = []
        for lane in new:
            channel, time = hits[lane]
            for leader in leaders:
                difference = sd(time, leader.reference)
                if leader.channel == channel and abs(difference) <= window:
                    leader.add(lane, difference)
                    break
            else:
                leaders.append(TableEntry(channel, time, lane))
        table.extend(leaders)
    if len(table) > TABLE_ENTRIES:
        raise ModelError("candidate table overflow")

    # apply min_planes, then the slot cut
    candidates = []
    for number, entry in enumerate(table):
        planes = popcount(entry.mask)
        if planes >= min_planes:
            total = sum(entry.differences)
            time = (entry.reference + ((total * RECIPROCAL[planes]) >> 12)) & TIME_MASK
            candidates.append({"time": time, "planes": planes, "entry": number})
    return table, candidates[:slots], max(0, len(candidates) - slots)


# Sorting network and clusterer

def sort_candidates(candidates, crossing):
    order = sorted(range(len(candidates)), key=lambda slot: (rel(candidates[slot]["time"], crossing), slot))
    return [dict(candidates[slot], slot=slot) for slot in order]


class Clusterer:
    def __init__(self):
        self.absorber = None

    def process(self, ordered, crossing, window):
        absorber = None
        if self.absorber is not None and self.absorber[1] == (crossing - 1) % 4096:
            absorber = self.absorber[0]
        clusters = []
        current = None
        absorbed = 0
        for candidate in ordered:
            time = candidate["time"]
            if absorber is not None and abs(sd(time, absorber)) <= window:
                absorbed += 1
            elif current is not None and abs(sd(time, current["first"])) <= window:
                current["size"] = min(SIZE_LIMIT, current["size"] + 1)
                current["hits"] = min(HITS_LIMIT, current["hits"] + candidate["planes"])
            else:
                if current is not None:
                    clusters.append(current)
                current = {"first": time, "size": 1, "hits": candidate["planes"]}
        if current is not None:
            clusters.append(current)
        self.absorber = (clusters[-1]["first"], crossing) if clusters else None
        return {"absorber": absorber, "clusters": clusters, "absorbed": absorbed,
                "formed": len(clusters), "lost": max(0, len(clusters) - CLUSTERS)}


# Vertex tap

def hypothesis_word(crossing, hypotheses):
    """hypotheses: up to eight (valid, z, time) with z and time as signed integers."""
    word = (HYPOTHESIS_TAG << 252) | ((crossing & CROSSING_MASK) << 240)
    for number, (valid, z, time) in enumerate(hypotheses):
        if valid and not (-8192 <= z < 8192 and -16384 <= time < 16384):
            raise ModelError(f"hypothesis out of range: z {z} time {time}")
        field = (int(bool(valid)) << 29) | ((z & 0x3FFF) << 15) | (time & 0x7FFF)
        word |= field << (30 * number)
    return word


def decode_hypotheses(word):
    hypotheses = []
    for number in range(HYPOTHESES):
        field = (word >> (30 * number)) & ((1 << 30) - 1)
        hypotheses.append(((field >> 29) & 1, signed(field >> 15, 14), signed(field, 15)))
    return hypotheses


def tap_lookup(word, crossing):
    if word >> 252 != HYPOTHESIS_TAG or (word >> 240) & CROSSING_MASK != crossing:
        return None
    return decode_hypotheses(word)


# Matcher

def raw_cost(time_a, time_b, crossing, hypotheses, weight_z, weight_time):
    relative_a = rel(time_a, crossing)
    relative_b = rel(time_b, crossing)
    difference = relative_b - relative_a
    total = relative_a + relative_b
    best = NO_HYPOTHESIS_COST
    best_number = 0
    for number, (valid, z, time) in enumerate(hypotheses or []):
        if not valid:
            continue
        cost = weight_z * min(abs(difference - z), 255) + weight_time * min(abs(total - time), 255)
        if cost < best:
            best = cost
            best_number = number
    return best, best_number


def assign(raw, valid_a, valid_b, unpaired, cap=True):
    """Least-cost pairing over the 24 pairings, lowest number on a tie."""
    limit = 2 * unpaired

    def pair_cost(i, j):
        if valid_a[i] and valid_b[j]:
            return min(raw[i][j], limit) if cap else raw[i][j]
        if valid_a[i] or valid_b[j]:
            return unpaired
        return 0

    totals = [sum(pair_cost(i, pairing[i]) for i in range(CLUSTERS)) for pairing in PAIRINGS]
    least = min(totals)
    number = totals.index(least)
    pairing = PAIRINGS[number]
    fields = []
    for i in range(CLUSTERS):
        j = pairing[i]
        both = valid_a[i] and valid_b[j]
        paired = both and (raw[i][j] < limit or not cap)
        fields.append({"valid": int(valid_a[i]), "paired": int(paired), "partner": j, "cost": pair_cost(i, j)})
    return {"totals": totals, "least": least, "number": number, "pairing": pairing, "fields": fields}


def match(times_a, times_b, crossing, hypotheses, weight_z, weight_time, unpaired, cap=True):
    """times_a, times_b: four cluster first times each, None for a missing cluster."""
    valid_a = [time is not None for time in times_a]
    valid_b = [time is not None for time in times_b]
    raw = [[NO_HYPOTHESIS_COST] * CLUSTERS for _ in range(CLUSTERS)]
    chosen = [[0] * CLUSTERS for _ in range(CLUSTERS)]
    for i in range(CLUSTERS):
        for j in range(CLUSTERS):
            if valid_a[i] and valid_b[j]:
                raw[i][j], chosen[i][j] = raw_cost(times_a[i], times_b[j], crossing, hypotheses,
                                                   weight_z, weight_time)
    result = assign(raw, valid_a, valid_b, unpaired, cap)
    for i, field in enumerate(result["fields"]):
        j = field["partner"]
        field["hypothesis"] = chosen[i][j] if valid_a[i] and valid_b[j] else 0
    result["raw"] = raw
    result["chosen"] = chosen
    return result


# Output words

def pair_field(field):
    return ((field["valid"] << 19) | (field["paired"] << 18) | (field["partner"] << 16)
            | (field["hypothesis"] << 13) | (field["cost"] & 0x1FFF))


def trigger_word(crossing, missing, no_hypotheses, arm_results, matched):
    word = (crossing & CROSSING_MASK) << 116
    word |= (missing & 0xFF) << 108
    word |= int(no_hypotheses) << 107
    for arm, shift_lost, shift_formed in ((0, 106, 101), (1, 105, 97)):
        result = arm_results[arm]
        lost = result["candidates_lost"] > 0 or result["clusters"]["lost"] > 0
        word |= int(lost) << shift_lost
        word |= min(FORMED_LIMIT, result["clusters"]["formed"]) << shift_formed
    word |= (matched["least"] & 0x7FFF) << 82
    for i, field in enumerate(matched["fields"]):
        word |= pair_field(field) << (20 * i)
    return word


def cluster_record(cluster):
    if cluster is None:
        return 0
    return (1 << 28) | (cluster["first"] << 10) | (cluster["size"] << 6) | cluster["hits"]


def store_word(crossing, clusters):
    word = (crossing & CROSSING_MASK) << 116
    for k in range(CLUSTERS):
        cluster = clusters[k] if k < len(clusters) else None
        word |= cluster_record(cluster) << (87 - 29 * k)
    return word


def decode_trigger(word):
    fields = {
        "crossing": word >> 116 & 0xFFF, "missing": word >> 108 & 0xFF, "no_hypotheses": word >> 107 & 1,
        "arm0_lost": word >> 106 & 1, "arm1_lost": word >> 105 & 1, "arm0_formed": word >> 101 & 0xF,
        "arm1_formed": word >> 97 & 0xF, "least_cost": word >> 82 & 0x7FFF, "pairs": []}
    for i in range(CLUSTERS):
        field = word >> (20 * i) & 0xFFFFF
        fields["pairs"].append({"valid": field >> 19 & 1, "paired": field >> 18 & 1,
                                "partner": field >> 16 & 3, "hypothesis": field >> 13 & 7,
                                "cost": field & 0x1FFF})
    return fields


# Readout

def readout_decision(accept, history):
    """history: (crossing, arm 0 word, arm 1 word) of every store write since core reset, oldest first.

    Returns ("wait", None) or (answer, beats) with answer "data" or "no data"."""
    if not history:
        return "wait", None
    last = history[-1][0]
    ahead = (accept - last) % 4096
    if later(accept, last) and ahead <= ACCEPT_WAIT_WINDOW:
        return "wait", None
    entry = None
    if not later(accept, last):
        for crossing, word_a, word_b in reversed(history):
            if crossing % 256 == accept % 256:
                entry = (word_a, word_b)
                break
    if entry is not None and entry[0] >> 116 == accept and entry[1] >> 116 == accept:
        beats = [accept << 52, entry[0] >> 64, entry[0] & (2 ** 64 - 1),
                 entry[1] >> 64, entry[1] & (2 ** 64 - 1)]
        return "data", beats
    return "no data", [(accept << 52) | (1 << 51), 0, 0, 0, 0]


# Whole crossings

def arm_read_cycles(frames, index, arm, taking_part, config):
    cycles = []
    for word in range(1, WORDS_PER_FRAME):
        hits = []
        for position in range(ARM_LANES):
            lane = ARM_LANES * arm + position
            hit = None
            if (taking_part >> lane) & 1:
                record = decode_record(frames[lane][index][word])
                if record["kind"] == "hit":
                    hit = (record["channel"], (record["time"] - config.lane_offset[lane]) & TIME_MASK)
            hits.append(hit)
        cycles.append(hits)
    return cycles


class Case:
    def __init__(self, crossings, first, warmup, bit_offsets, bit_offset_seed, writes, lanes, tracker,
                 care_zero=(), accepts=(), late_joins=()):
        self.crossings = crossings
        self.first = first
        self.warmup = warmup
        self.bit_offsets = list(bit_offsets)
        self.bit_offset_seed = bit_offset_seed
        self.writes = list(writes)
        self.lanes = lanes
        self.tracker = list(tracker)
        self.care_zero = set(care_zero)
        self.accepts = list(accepts)
        self.late_joins = set(late_joins)

    def crossing(self, index):
        return (self.first + index) % 4096


def simulate(case, slots, trace=False, stop=None):
    config = Config()
    for address, data in case.writes:
        if not config.write(address, data):
            raise ModelError(f"configuration write to 0x{address:03X}, which is not a register of the core copy")
    count = case.crossings if stop is None else stop + 1

    # receive every lane from its shifted stream
    receivers = []
    for lane in range(LANES):
        stream = [word for index in range(case.crossings) for word in case.lanes[index][lane]]
        false_syncs = false_sync_positions(stream)
        if false_syncs:
            position = false_syncs[0]
            raise ModelError(f"lane {lane}: sync pattern at stream bit {position} "
                             f"(crossing index {position // 256}, word {position // 32 % 8})")
        receivers.append(receive_lane(stream, case.bit_offsets[lane]))
    frames = [receiver.frames for receiver in receivers]
    crossings = [case.crossing(index) for index in range(case.crossings)]
    taking_part, joins = lane_participation(frames, crossings, case.late_joins)

    # check that every lane joins during warm-up
    for lane in range(LANES):
        if case.warmup and not (taking_part[case.warmup - 1] >> lane) & 1:
            raise ModelError(f"lane {lane} has not joined by the end of warm-up")

    # mark crossings whose lane participation the specification leaves open
    care = [1] * case.crossings
    for index in range(min(case.warmup, case.crossings)):
        care[index] = 0
    for index, lane, fixed in joins:
        if index >= case.warmup and not fixed:
            for other in range(index - 3, index + 3):
                if 0 <= other < case.crossings:
                    care[other] = 0
    for index in case.care_zero:
        care[index] = 0
    for index in case.late_joins:
        care[index] |= CARE_LATE_JOIN

    clusterers = [Clusterer(), Clusterer()]
    results = []
    for index in range(count):
        crossing = crossings[index]
        missing = ~taking_part[index] & 0xFF
        arms = []
        for arm in range(2):
            cycles = arm_read_cycles(frames, index, arm, taking_part[index], config)
            table, candidates, lost = build_candidates(cycles, config.coincidence_window, config.min_planes, slots)
            ordered = sort_candidates(candidates, crossing)
            clustered = clusterers[arm].process(ordered, crossing, config.cluster_window)
            arms.append({"cycles": cycles, "table": table, "candidates": candidates, "candidates_lost": lost,
                         "sorted": ordered, "clusters": clustered})
        hypotheses = tap_lookup(case.tracker[index], crossing)
        times = [[cluster["first"] for cluster in arms[arm]["clusters"]["clusters"][:CLUSTERS]] for arm in range(2)]
        times = [values + [None] * (CLUSTERS - len(values)) for values in times]
        matched = match(times[0], times[1], crossing, hypotheses, config.weight_z, config.weight_time,
                        config.unpaired_cost)
        word = trigger_word(crossing, missing, hypotheses is None, arms, matched)
        stores = [store_word(crossing, arms[arm]["clusters"]["clusters"][:CLUSTERS]) for arm in range(2)]
        result = {"index": index, "crossing": crossing, "care": care[index], "missing": missing,
                  "trigger": word, "stores": stores}
        if trace:
            result.update({"arms": arms, "hypotheses": hypotheses, "matched": matched, "config": config,
                           "frames": [frames[lane].get(index) for lane in range(LANES)]})
        results.append(result)
    return results


# Case files

def read_hex(path, digits, count=None):
    values = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue
            if len(text) != digits or not re.fullmatch(r"[0-9a-fA-F]+", text):
                raise ModelError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
            values.append(int(text, 16))
    if count is not None and len(values) != count:
        raise ModelError(f"{path}: {len(values)} lines, expected {count}")
    return values


def write_hex(path, digits, values):
    with open(path, "w") as target:
        for value in values:
            if value < 0 or value >> (4 * digits):
                raise ModelError(f"{path}: value {value:x} does not fit {digits} digits")
            target.write(f"{value:0{digits}x}\n")


def load_case(folder):
    # lines 14 and 15, where present, hold the expected LOST and ABSORBED totals for the bench
    meta = read_hex(os.path.join(folder, "meta.hex"), 8)
    if len(meta) not in (14, 16):
        raise ModelError(f"{folder}/meta.hex: {len(meta)} lines, expected 14 or 16")
    crossings, first, writes, warmup, accepts, seed = meta[:6]
    bit_offsets = meta[6:14]
    config = read_hex(os.path.join(folder, "config.hex"), 11, writes)
    lane_words = read_hex(os.path.join(folder, "lanes.hex"), 8, crossings * LANES * WORDS_PER_FRAME)
    tracker = read_hex(os.path.join(folder, "tracker.hex"), 64, crossings)
    lanes = [[lane_words[(index * LANES + lane) * WORDS_PER_FRAME:(index * LANES + lane + 1) * WORDS_PER_FRAME]
              for lane in range(LANES)] for index in range(crossings)]
    expect_path = os.path.join(folder, "expect.hex")
    care_zero = set()
    late_joins = set()
    if os.path.exists(expect_path):
        expected = read_hex(expect_path, 33, crossings)
        care_zero = {index for index, value in enumerate(expected) if (value >> 128) & 1 == 0}
        late_joins = {index for index, value in enumerate(expected) if (value >> 128) & CARE_LATE_JOIN}
    return Case(crossings, first, warmup, bit_offsets, seed, [(entry >> 32, entry & WORD_MASK) for entry in config],
                lanes, tracker, care_zero, late_joins=late_joins)


def write_case(folder, case, results):
    os.makedirs(folder, exist_ok=True)
    meta = [case.crossings, case.first, len(case.writes), case.warmup, len(case.accepts),
            case.bit_offset_seed] + case.bit_offsets
    write_hex(os.path.join(folder, "meta.hex"), 8, meta)
    write_hex(os.path.join(folder, "config.hex"), 11, [(address << 32) | data for address, data in case.writes])
    write_hex(os.path.join(folder, "lanes.hex"), 8,
              [word for index in range(case.crossings) for lane in range(LANES) for word in case.lanes[index][lane]])
    write_hex(os.path.join(folder, "tracker.hex"), 64, case.tracker)
    write_hex(os.path.join(folder, "expect.hex"), 33, [(result["care"] << 128) | result["trigger"]
                                                       for result in results])
    write_hex(os.path.join(folder, "store.hex"), 64, [(result["stores"][1] << 128) | result["stores"][0]
                                                      for result in results])
    write_hex(os.path.join(folder, "accepts.hex"), 8, case.accepts)


# Command line

def format_time(time, crossing):
    return f"{time:5d} (0x{time:05x}, rel {rel(time, crossing):+5d})"


def explain(folder, index, slots, by_crossing=False, output=sys.stdout):
    case = load_case(folder)
    if by_crossing:
        matches = [number for number in range(case.crossings) if case.crossing(number) == index]
        if not matches:
            raise ModelError(f"crossing {index} is not in {folder}")
        index = matches[0]
    if not 0 <= index < case.crossings:
        raise ModelError(f"index {index} outside 0 to {case.crossings - 1}")
    result = simulate(case, slots, trace=True, stop=index)[index]
    crossing = result["crossing"]
    config = result["config"]
    say = lambda text="": print(text, file=output)

    say(f"case {os.path.basename(os.path.normpath(folder))}, index {index}, crossing {crossing} "
        f"(0x{crossing:03x}, base {base(crossing)}), care {result['care']}, CANDIDATES {slots}")
    say(f"configuration: {config.describe()}")
    say(f"lanes missing: 0x{result['missing']:02x}")
    say()
    say("lane frames (header record, then words 1 to 7 as channel/time/width)")
    for lane, frame in enumerate(result["frames"]):
        if frame is None:
            say(f"  lane {lane}: no frame written")
            continue
        header = decode_record(frame[0])
        words = []
        for record in frame[1:]:
            decoded = decode_record(record)
            words.append(f"{decoded['channel']}/{decoded['time']}/{decoded['width']}"
                         if decoded["kind"] == "hit" else "idle")
        flags = "".join(name for name, key in (("P", "parity_error"), ("S", "sync_miss"), ("D", "dropped"))
                        if header[key])
        say(f"  lane {lane}: crossing {header['crossing']} {flags or 'good'}: {' '.join(words)}")

    for arm, data in enumerate(result["arms"]):
        say()
        say(f"arm {arm}")
        say("  table: entry channel reference mask (lanes 3 to 0) differences (lanes 0 to 3)")
        for number, entry in enumerate(data["table"]):
            say(f"    {number:2d} ch {entry.channel:3d} ref {format_time(entry.reference, crossing)} "
                f"mask {entry.mask:04b} diff {entry.differences}")
        say("  candidates: slot time planes entry")
        for slot, candidate in enumerate(data["candidates"]):
            say(f"    {slot:2d} {format_time(candidate['time'], crossing)} n {candidate['planes']} "
                f"entry {candidate['entry']}")
        say(f"  candidates lost: {data['candidates_lost']}")
        say("  sorted: " + ", ".join(f"slot {candidate['slot']} rel {rel(candidate['time'], crossing):+d}"
                                     for candidate in data["sorted"]))
        clustered = data["clusters"]
        absorber = clustered["absorber"]
        say(f"  absorber: {format_time(absorber, crossing) if absorber is not None else 'none'}")
        for number, cluster in enumerate(clustered["clusters"]):
            say(f"    cluster {number}: first {format_time(cluster['first'], crossing)} size {cluster['size']} "
                f"hits {cluster['hits']}{'' if number < CLUSTERS else ' (lost)'}")
        say(f"  formed {clustered['formed']}, clusters lost {clustered['lost']}, absorbed {clustered['absorbed']}")

    say()
    hypotheses = result["hypotheses"]
    if hypotheses is None:
        say("hypotheses: none for this crossing")
    else:
        for number, (valid, z, time) in enumerate(hypotheses):
            say(f"  hypothesis {number}: valid {valid} z {z:+d} time {time:+d}")
    matched = result["matched"]
    say("pair raw costs (hypothesis), rows arm-0 cluster, columns arm-1 cluster, - where a cluster is missing")
    counts = [min(CLUSTERS, len(result["arms"][arm]["clusters"]["clusters"])) for arm in range(2)]
    for i in range(CLUSTERS):
        say("  " + "  ".join(f"{matched['raw'][i][j]:5d} ({matched['chosen'][i][j]})"
                             if i < counts[0] and j < counts[1] else "    -    " for j in range(CLUSTERS)))
    say(f"least cost {matched['least']} by pairing {matched['number']} {matched['pairing']}; "
        f"pairings of equal cost: {[n for n, total in enumerate(matched['totals']) if total == matched['least']]}")
    say()
    say(f"trigger word {result['trigger']:032x}")
    fields = decode_trigger(result["trigger"])
    pairs = fields.pop("pairs")
    say("  " + ", ".join(f"{key} {value}" for key, value in fields.items()))
    for i, pair in enumerate(pairs):
        say(f"  pair {i}: " + ", ".join(f"{key} {value}" for key, value in pair.items()))
    say(f"store arm 0 {result['stores'][0]:032x}")
    say(f"store arm 1 {result['stores'][1]:032x}")


def check(folder, slots):
    case = load_case(folder)
    expected = read_hex(os.path.join(folder, "expect.hex"), 33, case.crossings)
    stored = read_hex(os.path.join(folder, "store.hex"), 64, case.crossings)
    print(f"checking {folder}: {case.crossings} crossings, CANDIDATES {slots}")
    try:
        with open(os.path.join(folder, "README")) as readme:
            generated = re.search(r"CANDIDATES (\d+)", readme.read())
        if generated and int(generated.group(1)) != slots:
            print(f"  the case was generated with CANDIDATES {generated.group(1)}: regenerate it")
    except OSError:
        pass
    results = simulate(case, slots)
    passed = failed = 0
    for result, line, store in zip(results, expected, stored):
        care = (line >> 128) & 1
        word = line & ((1 << 128) - 1)
        store_expected = (result["stores"][1] << 128) | result["stores"][0]
        problems = []
        if result["care"] == 0 and care:
            problems.append("care 1 where the model leaves the lanes open")
        if (word >> 116) != result["crossing"]:
            problems.append("crossing number")
        if care and word != result["trigger"]:
            problems.append(f"trigger word {word:032x}, model {result['trigger']:032x}")
        if care and store != store_expected:
            problems.append("store words")
        if problems:
            failed += 1
            print(f"  index {result['index']} crossing {result['crossing']}: {'; '.join(problems)}")
        else:
            passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Toulonet-PUD reference model")
    parser.add_argument("--candidates", type=int, help="CANDIDATES (default: read from rtl/toulonet_pkg.sv)")
    commands = parser.add_subparsers(dest="command", required=True)
    explaining = commands.add_parser("explain", help="print the intermediate values of one crossing")
    explaining.add_argument("case", help="case folder, for example tests/cases/workload")
    explaining.add_argument("index", type=int, help="crossing index in the case (line of expect.hex)")
    explaining.add_argument("--crossing", action="store_true", help="take the number as a crossing number")
    checking = commands.add_parser("check", help="recompute a case and compare with its expect.hex and store.hex")
    checking.add_argument("cases", nargs="+")
    reading = commands.add_parser("readout", help="answer an accept after a given crossing index was stored")
    reading.add_argument("case")
    reading.add_argument("last", type=int, help="index of the last crossing written")
    reading.add_argument("accept", type=int, help="accepted crossing number")
    arguments = parser.parse_args()

    try:
        slots = arguments.candidates or package_candidates()
        if arguments.command == "explain":
            explain(arguments.case, arguments.index, slots, arguments.crossing)
        elif arguments.command == "check":
            passed = failed = 0
            for folder in arguments.cases:
                case_passed, case_failed = check(folder, slots)
                passed += case_passed
                failed += case_failed
            print(f"{passed} passed, {failed} failed")
            return 1 if failed else 0
        else:
            case = load_case(arguments.case)
            results = simulate(case, slots, stop=arguments.last)
            history = [(result["crossing"], result["stores"][0], result["stores"][1]) for result in results]
            answer, beats = readout_decision(arguments.accept, history)
            print(answer)
            for beat in beats or []:
                print(f"{beat:016x}")
    except BrokenPipeError:
        os.dup2(os.open(os.devnull, os.O_WRONLY), sys.stdout.fileno())
        return 0
    except (ModelError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
