#!/usr/bin/env python3
"""Cycle model of the coordinate bank schedule of sce_mapgen.

Each class keeps the registers of one RTL block; step() computes the next
state from the current one, so the model and rtl/sce_mapgen.sv advance in
lock step. Run it without arguments to print the bank budget table.
"""

import argparse
import bisect
import random
import sys

SEQ_MASK = 2047
RING_DEPTH = 1024
IC_PER_CYCLE = 4
MATCH_CYCLES = 16 // IC_PER_CYCLE
WINDOW = 4
WALKED_ROW = 5
WALK_AHEAD = 8
RELEASE_STAGES = 4
ROWS = 9
TABLE_DEPTH = 4
EOL_DEPTH = 4
STATUS_KEY = 0x8000_0000
SEEK_AHEAD = 2


def make_key(x, y, z):
    return (x << 17) | (y << 6) | z


def key_fields(key):
    return (key >> 17) & 2047, (key >> 6) & 2047, key & 63


def distance(a, b):
    return (a - b) & SEQ_MASK


def behind(a, b):
    """a lies below b by less than one ring"""
    return 0 < distance(b, a) < RING_DEPTH


# list generators

def dense_list(side=10, origin=(100, 100, 20)):
    x0, y0, z0 = origin
    return [make_key(x0 + x, y0 + y, z0 + z)
            for x in range(side) for y in range(side) for z in range(side)]


def sparse_list(count=4000, planes=400, seed=7):
    """isolated voxels, about ten per plane, no two within one step"""
    generator = random.Random(seed)
    taken = set()
    voxels = []
    while len(voxels) < count:
        x = generator.randrange(planes)
        y = generator.randrange(2048)
        z = generator.randrange(64)
        near = any((x + i, y + j, z + k) in taken
                   for i in (-1, 0, 1) for j in (-1, 0, 1) for k in (-1, 0, 1))
        if near:
            continue
        taken.add((x, y, z))
        voxels.append(make_key(x, y, z))
    return sorted(voxels)


def wall_list(ground_planes=10, after_planes=5, width=20, height=40):
    """ground at z = 0 on both sides of one plane that holds a wall"""
    voxels = []
    wall_x = ground_planes
    for x in range(ground_planes + 1 + after_planes):
        for y in range(width):
            top = height if x == wall_x else 1
            for z in range(top):
                voxels.append(make_key(x, y, z))
    return sorted(voxels)


def even_plane_list(planes=6, rows=400):
    """flat ground, z = 0, y = 0, 2, ..., only even x: no neighbors"""
    return [make_key(2 * plane, 2 * row, 0)
            for plane in range(planes) for row in range(rows)]


def even_rows_list(xs, ys, zs, count=None):
    """every second x, y and z of a block: no voxel has a neighbor"""
    keys = [make_key(x, y, z) for x in xs for y in ys for z in zs]
    return keys[:count]


def isolated_list(count=4000, extent=(100, 60, 64), seed=11):
    """isolated voxels in a small block, so that most rows and planes hold some"""
    generator = random.Random(seed)
    taken = set()
    voxels = []
    while len(voxels) < count:
        x, y, z = (generator.randrange(limit) for limit in extent)
        near = any((x + i, y + j, z + k) in taken
                   for i in (-1, 0, 1) for j in (-1, 0, 1) for k in (-1, 0, 1))
        if near:
            continue
        taken.add((x, y, z))
        voxels.append(make_key(x, y, z))
    return sorted(voxels)


def edge_list():
    """small blocks in the corners of the grid, where no neighbor may wrap"""
    voxels = set()
    for xs in ((0, 1), (2046, 2047)):
        for ys in ((0, 1), (2046, 2047)):
            for zs in ((0, 1), (62, 63)):
                for x in xs:
                    for y in ys:
                        for z in zs:
                            voxels.add(make_key(x, y, z))
    for x, y, z in ((0, 1024, 63), (1, 1024, 0), (2047, 5, 63), (2047, 6, 0),
                    (1000, 0, 63), (1000, 1, 0), (1000, 2047, 0), (1001, 0, 0)):
        voxels.add(make_key(x, y, z))
    return sorted(voxels)


def overflow_list(per_plane=1500, planes=2, width=30, first=0, step=1):
    height = per_plane // width
    return [make_key(first + step * plane, y, z)
            for plane in range(planes) for y in range(width) for z in range(height)]


def plane_pairs_list(count=2400):
    """pairs of planes four x apart, every second y and z"""
    xs = [800 + 4 * pair + side for pair in range(8) for side in (0, 1)]
    return even_rows_list(xs, range(10, 34, 2), range(0, 64, 2), count)


def fourth_rows_list(count=2400):
    """full rows in z on every fourth y of every second plane"""
    return even_rows_list(range(800, 820, 2), range(10, 58, 4), range(0, 64), count)


def lone_voxels_list():
    """three planes two x apart, each followed by one voxel in the plane after it"""
    keys = even_rows_list((800, 802, 804), range(10, 58, 2), range(0, 64, 2))
    keys += [make_key(801, 58, 0), make_key(803, 58, 0)]
    return sorted(keys)


def staggered_list(count=2400):
    """planes one x apart whose rows alternate between two bands of y"""
    keys = []
    for x in range(800, 820):
        band = range(10, 22, 2) if x % 2 == 0 else range(30, 42, 2)
        keys += [make_key(x, y, z) for y in band for z in range(0, 64, 2)]
    return keys[:count]


def widest_span(keys):
    """the most voxels from (x-1, y-1, z-1) to (x+1, y+1, z+1) of any voxel"""
    widest = 0
    for key in keys:
        x, y, z = key_fields(key)
        low = make_key(max(x - 1, 0), max(y - 1, 0), max(z - 1, 0))
        high = make_key(min(x + 1, 2047), min(y + 1, 2047), min(z + 1, 63))
        widest = max(widest, bisect.bisect_right(keys, high) - bisect.bisect_left(keys, low))
    return widest


def random_rows_list(seed, count=2400, span=769):
    """planes one to three x apart, each with 2 to 21 rows one to three y apart, each
    row a run of z on a step of one to three; a plane that would make a span wider
    than span voxels is drawn again"""
    generator = random.Random(seed)
    keys = []
    x = 800
    while len(keys) < count:
        while True:
            y = 10 + generator.randrange(8)
            plane = []
            for _ in range(generator.randint(2, 21)):
                step = generator.randint(1, 3)
                length = generator.randint(1, 64 // step)
                start = generator.randrange(64 - step * (length - 1))
                plane += [make_key(x, y, start + step * k) for k in range(length)]
                y += generator.randint(1, 3)
            trial = keys + plane
            if widest_span(trial[-3000:]) <= span:
                break
        keys = trial
        x += generator.randint(1, 3)
    return keys[:count]


def random_lone_list(seed, count=2400):
    """planes two x apart, each with 2 to 24 rows on every second y and every
    second z, and, after three planes in five, one voxel at a random (y, z) in
    the plane between"""
    generator = random.Random(seed)
    keys = []
    x = 800
    while len(keys) < count:
        keys += [make_key(x, y, z) for y in range(10, 10 + 2 * generator.randint(2, 24), 2)
                 for z in range(0, 64, 2)]
        if generator.random() < 0.6:
            keys.append(make_key(x + 1, generator.randrange(80), generator.randrange(64)))
        x += 2
    return sorted(keys)[:count]


def random_scatter_list(seed, count=2400, extent=(40, 40, 64)):
    """voxels drawn at random in a block, some with neighbors"""
    generator = random.Random(seed)
    taken = set()
    while len(taken) < count:
        taken.add(make_key(*(800 + generator.randrange(extent[0]), 10 + generator.randrange(extent[1]),
                             generator.randrange(extent[2]))))
    return sorted(taken)


def random_planes_list(seed, count=2400):
    """short planes of random size and density one to four x apart"""
    generator = random.Random(seed)
    keys = []
    x = 800
    while len(keys) < count:
        width = generator.randint(1, 12)
        height = generator.randint(1, 40)
        density = generator.uniform(0.05, 1.0)
        y0 = 10 + generator.randrange(20)
        z0 = generator.randrange(64 - height + 1)
        keys += [make_key(x, y, z) for y in range(y0, y0 + width) for z in range(z0, z0 + height)
                 if generator.random() < density]
        x += generator.randint(1, 4)
    return keys[:count]


def random_walls_list(seed, count=2400):
    """ground at z = 0 with walls of random height in random planes and rows"""
    generator = random.Random(seed)
    keys = []
    x = 800
    while len(keys) < count:
        wall = generator.random() < 0.3
        for y in range(10, 10 + generator.randint(8, 16)):
            top = generator.randint(2, 30) if wall or generator.random() < 0.1 else 1
            keys += [make_key(x, y, z) for z in range(top)]
        x += generator.randint(1, 2)
    return keys[:count]


# environment: ingress, ring and result slots

class Ingress:
    """Accepts one voxel a cycle into a released slot and writes lines of four keys."""

    def __init__(self, lists, idle_flush=4):
        self.stream = []
        for keys in lists:
            self.stream.extend(("voxel", key) for key in keys)
            self.stream.append(("end", 0))
        self.position = 0
        self.next_seq = 0
        self.written = 0
        self.ring = [0] * RING_DEPTH
        self.build_line = None
        self.build = {}
        self.pending = None
        self.waited = False
        self.idle = 0
        self.idle_flush = idle_flush
        self.first = True
        self.last_x = 0
        self.eol_valid = False
        self.eol_seq = 0
        self.plane = None
        self.writes = 0

    def done(self):
        return self.position >= len(self.stream)

    def outputs(self):
        return {"seq_written": self.written, "eol_valid": self.eol_valid,
                "eol_seq": self.eol_seq, "plane": self.plane}

    def step(self, release, read_request, eol_ready):
        # bank port: a write that has waited a cycle wins over a read
        write_now = self.pending is not None and (self.waited or not read_request)
        granted = read_request and not write_now
        written = self.written
        if write_now:
            line, slots = self.pending
            for slot, key in slots.items():
                self.ring[(line * 4 + slot) % RING_DEPTH] = key
            written = (line * 4 + max(slots) + 1) & SEQ_MASK
            self.pending = None
            self.waited = False
            self.writes += 1
        elif self.pending is not None:
            self.waited = True

        # end of list handshake
        if self.eol_valid and eol_ready:
            self.eol_valid = False
            self.position += 1

        # accept one voxel
        plane = None
        accepted = False
        head = self.stream[self.position] if self.position < len(self.stream) else None
        if head is not None and head[0] == "voxel" and not self.eol_valid:
            line = self.next_seq >> 2
            room = distance(self.next_seq, release) < RING_DEPTH
            fits = self.build_line is None or self.build_line == line
            if room and fits:
                key = head[1]
                x = key_fields(key)[0]
                if self.first or x != self.last_x:
                    plane = (self.next_seq, x, self.first)
                self.first = False
                self.last_x = x
                self.build_line = line
                self.build[self.next_seq & 3] = key
                self.next_seq = (self.next_seq + 1) & SEQ_MASK
                self.position += 1
                accepted = True
        self.idle = 0 if accepted else min(self.idle + 1, self.idle_flush)

        # hand the gathered line to the port
        head = self.stream[self.position] if self.position < len(self.stream) else None
        at_end = head is not None and head[0] == "end"
        if self.build_line is not None and self.pending is None:
            complete = (self.next_seq & 3) == 0
            if complete or self.idle >= self.idle_flush or at_end:
                self.pending = (self.build_line, dict(self.build))
                self.build_line = None
                self.build = {}

        # offer the end of list once its keys are written
        if at_end and not self.eol_valid and self.build_line is None and self.pending is None \
                and not write_now:
            self.eol_valid = True
            self.eol_seq = self.next_seq
            self.first = True

        self.written = written
        self.plane = plane
        return granted


# map generator

def row_bounds(key, dx, dy):
    x, y, z = key_fields(key)
    nx = x + dx
    ny = y + dy
    empty = not (0 <= nx <= 2047 and 0 <= ny <= 2047)
    if nx < 0:
        prefix = 0
    elif ny < 0:
        prefix = nx << 11
    else:
        prefix = (nx << 11) + ny
    low = 0 if empty else max(z - 1, 0)
    high = min(z + 1, 63)
    return prefix, low, high, z, empty


class Row:
    def __init__(self, index):
        self.index = index
        self.dx = index // 3 - 1
        self.dy = index % 3 - 1
        self.reset()

    def reset(self):
        self.slot = -1
        self.done = True
        self.prefix = 0
        self.low = 0
        self.high = 0
        self.zc = 0
        self.empty = True
        self.pointer = 0
        self.count = 0
        self.found = False
        self.present = 0
        self.line = 0
        self.keys = [0] * 4
        self.fill = 0
        self.recorded = 0
        self.recorded_valid = False
        self.donor = None
        self.parked = None

    def lower(self):
        return self.prefix * 64 + self.low

    def next_index(self):
        return (self.pointer + self.count) & SEQ_MASK


class Slot:
    def __init__(self):
        self.status = False
        self.seq = 0
        self.key = 0
        self.first = False
        self.same = False
        self.below_empty = False
        self.done = [False] * ROWS
        self.pointer = [0] * ROWS
        self.present = [0] * ROWS
        self.empty = [True] * ROWS
        self.flag = False


class MapGen:
    def __init__(self, window=WINDOW, match_cycles=MATCH_CYCLES):
        self.window = window
        self.match_cycles = match_cycles
        self.rows = [Row(index) for index in range(ROWS)]
        self.reset()

    def reset(self):
        for row in self.rows:
            row.reset()
        self.slots = [Slot() for _ in range(self.window)]
        self.tail = 0
        self.finish = 0
        self.issue = 0
        self.fetch_seq = 0
        self.fetch_first = True
        self.fetch_list = 0
        self.center_line = 0
        self.center_keys = [0] * 4
        self.center_fill = 0
        self.eols = []
        self.eol_planes = []
        self.list_start = 0
        self.start_ahead = False
        self.request = None
        self.ask_first = [False] * ROWS
        self.pending_valid = False
        self.pending_line = 0
        self.pending_written = 0
        self.pending_owner = "row"
        self.release = 0
        self.hold_stage = (0, [0] * (ROWS + 1))
        self.release_pipe = [None] * RELEASE_STAGES
        self.table = []
        self.scout_seq = 0
        self.scout_x = 0
        self.scout_y = 0
        self.scout_first = 0
        self.scout_prior = 0
        self.scout_first_ok = False
        self.scout_prior_ok = False
        self.scout_gap = False
        self.scout_start = True
        self.scout_y_ok = False
        self.scout_ys = [0] * 4
        self.scout_open = False
        self.scout_line = 0
        self.scout_xs = [0] * 4
        self.scout_fill = 0
        self.last_x = 0
        self.walk_line = 0
        self.walk_xy = 0
        self.walk_fresh = True
        self.walk_found = False
        self.lookup_row = 0
        self.lookup_capture = None
        self.lookup_starts = None
        self.jump_valid = False
        self.jump_row = 0
        self.jump_slot = None
        self.jump_seq = 0
        self.records = []
        self.early = False
        self.finished_q = False
        self.written_q = 0
        self.forced_read = False
        self.forced_armed = False
        self.rows_clear = False
        self.pick = None
        self.index_stage = None
        self.issued = 0
        self.pace = 0
        self.started = False
        self.out = None
        self.out_hold = None
        self.reads = {"row": 0, "center": 0, "forced": 0, "scout": 0, "walker": 0, "seek": 0}
        self.seek = None
        self.seek_hit = None
        self.seek_ready = []
        self.memo = [None, None, None]
        self.probe = None
        self.probe_x = 0

    def slot(self, pointer):
        return self.slots[pointer % self.window]

    def hold_pointer(self):
        return self.pick["slot"] if self.pick is not None else self.issue

    # one clock edge: everything below reads the present state only

    def step(self, inputs):
        written = inputs["seq_written"]
        eol_known = len(self.eols) > 0
        eol = self.eols[0] if eol_known else 0
        # read data is compared in the cycle it arrives
        bus = None
        if inputs["key_rd_valid"]:
            fill = distance(self.pending_written, (self.pending_line * 4) & SEQ_MASK)
            bus = (self.pending_line, inputs["key_rd_data"],
                   0 if fill > RING_DEPTH + 3 else min(fill, 4))
        fhead = self.finish
        head = self.slot(fhead)
        occupied = fhead < self.tail

        rows = [self.evaluate_row(row, written, eol_known, eol, bus) for row in self.rows]
        # the probe of the plane table looks at the oldest center's plane, and
        # stays on it while the oldest entry holds no center
        probe_x = key_fields(head.key)[0] if occupied and not head.status else self.probe_x
        probe = self.plane_record(probe_x)
        seek = self.evaluate_seek(written, bus, eol_known, eol)
        # the row that the seek serves asks for no line of its own
        if self.seek is not None:
            rows[self.seek["row"]]["request"] = None
        # a row that handed its scan over in the cycle before and still searches,
        # the first in row order, with its slot, bounds and line as they stand
        starter = None
        for index in self.seek_ready:
            row = self.rows[index]
            if not row.done and not row.found:
                starter = {"row": index, "slot": row.slot, "target": row.lower(),
                           "check": (row.pointer >> 2) & 511}
                break

        # finish, counting records that reach the window at this edge
        arriving = {(pointer % self.window, index): (value, present)
                    for pointer, index, value, present, _, _, _ in self.records}
        finished = occupied and all(head.done[index] or (fhead % self.window, index) in arriving
                                    for index in range(ROWS))

        # forced release: rows stand still while the oldest voxel's key is read; the
        # registered row check is only trusted while the head and seq_written stay
        ready = (occupied and not head.status and not eol_known and self.issue == fhead
                 and self.pick is None and self.index_stage is None and self.out is None
                 and self.out_hold is None and distance(written, self.release) == RING_DEPTH
                 and self.rows_clear and written == self.written_q and not finished
                 and not self.finished_q and not self.early)
        rows_clear = True
        for row, result in zip(self.rows, rows):
            if row.slot < fhead or (row.slot == fhead and not row.done and not result["waiting"]):
                rows_clear = False
        early = ready and self.release == head.seq
        frozen = self.forced_read
        apply = False
        victim_key = 0
        if ready and self.forced_armed and not early and bus is not None:
            line, keys, fill = bus
            if line == self.release >> 2 and (self.release & 3) < fill:
                apply = True
                victim_key = keys[self.release & 3]

        # window moves for rows
        moves = [self.move_target(row) for row in self.rows]

        # takeover from the row one step up in y, found a cycle ahead, and plane jumps
        jumps = [None] * ROWS
        hit = self.seek_hit
        donors = [None] * ROWS
        walk = self.evaluate_walker(written, bus, eol_known, eol)
        for row, result in zip(self.rows, rows):
            if row.dy < 1:
                donor = self.rows[row.index + 1]
                if donor.lower() <= row.lower() and distance(donor.pointer, self.release) < RING_DEPTH:
                    donors[row.index] = donor.pointer
                memo = self.memo[row.dx + 1]
                if row.dy < 0 and memo is not None and memo[0] <= row.lower() \
                        and distance(memo[1], self.release) < RING_DEPTH:
                    donors[row.index] = memo[1]
            elif row.index == WALKED_ROW and walk["offer"] \
                    and distance(walk["target"], self.release) < RING_DEPTH:
                donors[row.index] = walk["target"]
            at_end = result["done"] and not result["compare"]
            if frozen or row.done or row.found or at_end or result["behind"]:
                continue
            if row.donor is not None and 0 < distance(row.donor, row.pointer) < RING_DEPTH:
                jumps[row.index] = row.donor
                continue
            # a find of the seek, registered, also serves the rows of the same dx
            # above its row at the same center, whose ranges lie at or above its
            # range; a table hit in the same cycle serves no row
            if hit is not None:
                index, slot, seq = hit
                if (row.index == index or (row.index // 3 == index // 3 and row.index > index
                                           and row.slot == slot)) \
                        and 0 < distance(seq, row.pointer) < RING_DEPTH:
                    jumps[row.index] = seq
                continue
            # a table hit serves the same way
            if self.jump_valid and (self.jump_row == row.index or (
                    self.jump_row // 3 == row.index // 3 and row.index > self.jump_row
                    and row.slot == self.jump_slot)):
                if 0 < distance(self.jump_seq, row.pointer) < RING_DEPTH:
                    jumps[row.index] = self.jump_seq
        lookup = self.lookup()
        capture = self.rows[self.lookup_row]
        lookup_capture = (capture.index, capture.prefix >> 11, not capture.done and not capture.found,
                          capture.slot, capture.prefix & 2047)
        # the next row in turn that is still looking for its head
        following = [(self.lookup_row + step) % ROWS for step in range(1, ROWS + 1)]
        looking = [index for index in following
                   if not self.rows[index].done and not self.rows[index].found]
        lookup_row = looking[0] if looking else following[0]
        lookup_starts = None
        if self.lookup_capture is not None:
            lookup_starts = self.lookup_capture[:3] + (self.starts(self.lookup_capture[1], self.lookup_capture[4]),
                                                       self.lookup_capture[3], self.lookup_capture[4])

        # center fetch and plane scout
        fetch = self.evaluate_fetch(written, bus)
        scout = self.evaluate_scout(written, bus, eol_known, eol)

        # read arbitration
        requests = []
        if ready and self.forced_read:
            requests.append(("forced", self.release >> 2))
        # rows at the oldest center first, as they stood a cycle earlier
        if not frozen:
            requests += [("row", result["request"]) for row, result in zip(self.rows, rows)
                         if result["request"] is not None and self.ask_first[row.index]]
            requests += [("row", result["request"]) for row, result in zip(self.rows, rows)
                         if result["request"] is not None and not self.ask_first[row.index]]
        ask_first = [row.slot == fhead for row in self.rows]
        if seek["request"] is not None:
            requests.append(("seek", seek["request"]))
        if fetch["request"] is not None:
            requests.append(("center", fetch["request"]))
        if walk["request"] is not None:
            requests.append(("walker", walk["request"]))
        if scout["request"] is not None:
            requests.append(("scout", scout["request"]))
        read = None
        for owner, line in requests:
            if self.pending_valid and line == self.pending_line:
                continue
            if self.request is not None and line == self.request[1]:
                continue
            read = (owner, line)
            break

        # issue
        issue = self.evaluate_issue(inputs["slot_free"], inputs.get("swap"))

        # release holds
        holds = []
        hold = self.hold_pointer()
        hold_entry = self.slot(hold)
        for row in self.rows:
            if hold < self.tail and hold_entry.done[row.index]:
                holds.append(hold_entry.pointer[row.index])
            else:
                holds.append(row.pointer)
        holds.append(self.fetch_seq)
        stage = self.index_stage
        if stage is not None and not stage["status"]:
            holds.append(stage["index"])
        if self.out is not None and self.out["valid"]:
            holds.append(self.out["index"])
        if self.out_hold is not None:
            holds.append(self.out_hold)

        outputs = {
            "seq_release": self.release,
            "eol_ready": len(self.eols) < EOL_DEPTH,
            "key_rd_req": self.request is not None,
            "key_rd_line": (self.request[1] & 255) if self.request else 0,
            "match": self.out,
            "issued_seq": (stage["seq"] if stage is not None
                           else self.slot(hold).seq if hold < self.tail else self.fetch_seq),
            "idle": (hold == self.tail and stage is None and self.out is None
                     and self.fetch_seq == written
                     and not self.eols and self.release == written),
        }

        # every line that the seek compares goes, in its cycle, into the line
        # registers of the rows that it serves, found or not, unless a row holds
        # the key at its scan in a line after it
        takers = []
        if seek.get("arrive") is not None:
            seeker = self.rows[self.seek["row"]]
            arrive = seek["arrive"][0]
            takers = [row for row in self.rows if not row.done and (
                not self.holds_line(row) or ((arrive - (row.next_index() >> 2)) & 511) < 256) and (
                row is seeker or (row.dx == seeker.dx and row.dy > seeker.dy
                                  and row.slot == self.seek["slot"]))]

        # commit rows
        self.new_records = []
        for row, result, target, jump in zip(self.rows, rows, moves, jumps):
            self.commit_row(row, result, target, jump, frozen, apply, victim_key, self.early)
        for row in takers:
            row.line, row.keys, row.fill = seek["arrive"][0], list(seek["arrive"][1]), seek["arrive"][2]
        for row, donor in zip(self.rows, donors):
            row.donor = donor
        if apply:
            for pointer in range(fhead, self.tail):
                entry = self.slot(pointer)
                for index in range(ROWS):
                    if entry.done[index] and entry.pointer[index] == self.release \
                            and not entry.empty[index]:
                        entry.flag = True
        if self.early:
            self.slot(fhead).flag = True
        # a memo that the release has passed is dropped, before the records of
        # this edge write theirs
        for side in range(3):
            if self.memo[side] is not None and behind(self.memo[side][1], self.release):
                self.memo[side] = None
        self.write_records()

        # commit lookup
        self.jump_valid, self.jump_row, self.jump_seq = lookup
        self.jump_slot = self.lookup_starts[4] if self.lookup_starts is not None else None
        self.lookup_capture = lookup_capture
        self.lookup_starts = lookup_starts
        self.lookup_row = lookup_row

        # commit fetch
        self.commit_fetch(fetch)

        # commit finish
        self.start_ahead = self.start_ahead and behind(self.release, self.list_start)
        if finished:
            if head.status:
                self.eols.pop(0)
                self.eol_planes.pop(0)
                self.fetch_list -= 1
                self.list_start = head.seq
                self.start_ahead = True
            self.finish += 1

        # commit issue
        self.commit_issue(issue, fhead, finished, arriving)

        # commit release: the holds of this cycle act four cycles later
        release = self.release
        candidate = self.release_pipe.pop(0)
        gaps = [0 if behind(value, release) else min(distance(value, release), RING_DEPTH)
                for value in holds]
        self.release_pipe.append((release, min(gaps)))
        self.hold_stage = (release, holds)
        if apply:
            self.release = (self.release + 1) & SEQ_MASK
        elif candidate is not None:
            # a candidate whose reference the release has since left by a ring is stale
            reference, gap = candidate
            moved = distance(release, reference)
            if moved < RING_DEPTH and gap > moved:
                self.release = (reference + gap) & SEQ_MASK

        # commit forced state
        self.early = early
        self.finished_q = finished
        self.written_q = written
        self.forced_armed = self.forced_read and ready and not apply and not early
        self.forced_read = ready and not apply and not early
        self.rows_clear = rows_clear

        # commit eol queue
        if inputs["eol_valid"] and outputs["eol_ready"]:
            self.eols.append(inputs["eol_seq"])
            self.eol_planes.append(self.last_x)

        # commit plane table
        while self.table and distance(self.table[0][0], release) > RING_DEPTH:
            self.table.pop(0)
        if scout["push"] is not None:
            self.table.append(scout["push"])
        self.commit_scout(scout)
        self.commit_walker(walk)
        self.commit_seek(seek, rows, jumps, frozen, starter)
        plane = inputs["plane"]
        if plane is not None:
            self.last_x = plane[1]

        self.probe = probe
        self.probe_x = probe_x

        # commit read request
        # the line address is registered in front of the banks, so a read
        # returns two cycles after it was chosen
        if inputs["key_rd_valid"]:
            self.reads[self.pending_owner] += 1
        self.pending_valid = self.request is not None
        if self.request is not None:
            self.pending_owner, self.pending_line = self.request
            self.pending_written = written
        self.request = read
        self.ask_first = ask_first
        return outputs

    # rows

    @staticmethod
    def holds_line(row):
        """the row's line register holds the key at its scan"""
        q = row.next_index()
        return row.line == q >> 2 and (q & 3) < row.fill

    def evaluate_row(self, row, written, eol_known, eol, bus):
        result = {"compare": False, "request": None, "waiting": False, "done": False,
                  "behind": False, "store": None}
        if row.done:
            return result
        q = row.next_index()
        line = q >> 2
        slot = q & 3
        # rows compare only the line in their register, which a read loads for the next cycle
        own = row.line == line and slot < row.fill
        if not own and bus is not None and bus[0] == line:
            # a line that holds the list end keeps only the keys before it
            fill = bus[2]
            if eol_known and eol >> 2 == line:
                fill = min(fill, eol & 3)
            result["store"] = (line, list(bus[1]), fill)
        # a row behind the release still asks for its line
        at_end = eol_known and q == eol
        if not own and not at_end:
            if 0 < distance(written, q) <= RING_DEPTH:
                result["request"] = line
            else:
                result["waiting"] = True
        if behind(q, self.release):
            result["behind"] = True
            return result
        if at_end:
            pointer = row.pointer if row.found else q
            result.update({"done": True, "pointer": pointer, "count": distance(q, pointer),
                           "present": row.present, "found": row.found})
            return result
        if not own:
            return result
        keys, fill = row.keys, row.fill
        pointer = row.pointer
        count = row.count
        present = row.present
        found = row.found
        done = False
        for position in range(slot, 4):
            index = (line * 4 + position) & SEQ_MASK
            if position >= fill:
                break
            key = keys[position]
            prefix = key >> 6
            z = key & 63
            at_or_above = prefix > row.prefix or (prefix == row.prefix and z >= row.low)
            candidate = (not row.empty) and prefix == row.prefix and row.low <= z <= row.high
            if not found:
                if not at_or_above:
                    pointer = (index + 1) & SEQ_MASK
                    continue
                found = True
                pointer = index
                count = 0
            if candidate:
                count += 1
                present |= 1 << (0 if z < row.zc else (1 if z == row.zc else 2))
                continue
            done = True
            break
        result.update({"compare": True, "done": done, "pointer": pointer, "count": count,
                       "present": present, "found": found})
        return result

    def move_target(self, row):
        target = row.slot + 1
        if target >= self.tail:
            return None
        entry = self.slot(target)
        if (entry.status or entry.first) and self.finish != target:
            return None
        return target

    def load_center(self, row, target):
        entry = self.slot(target)
        skip = row.count
        present = row.present
        step = key_fields(entry.key)[2] - row.zc
        row.slot = target
        row.count = 0
        row.present = 0
        row.found = False
        if entry.status:
            row.done = True
            row.pointer = entry.seq
            row.fill = 0
            row.recorded_valid = False
            self.new_records.append((target, row.index, entry.seq, 0, True, False, None))
            return
        row.done = False
        row.prefix, row.low, row.high, row.zc, row.empty = row_bounds(entry.key, row.dx, row.dy)
        # a row parked at a center of plane x stays parked for the centers of plane x
        x = key_fields(entry.key)[0]
        if entry.first or row.parked != x:
            row.parked = None
        if entry.first:
            row.pointer = entry.seq
            row.fill = 0
            row.recorded_valid = False
        # a dx = -1 row parks on its center, with no candidate, when no later
        # center needs the keys before it through this row; a row with a recorded
        # key compares, so that its flag stays as defined
        if row.dx < 0 and not row.recorded_valid and self.parks(entry, row.parked):
            row.parked = x
            row.done = True
            row.pointer = entry.seq
            self.new_records.append((target, row.index, entry.seq, 0, True, False, None))
            return
        # a row whose next center has another (x, y) has passed only keys below its
        # new range, so it goes on from where its scan stopped instead of its head
        if entry.first:
            pass
        elif row.dx == 0 and row.dy <= 0 and not entry.same and (row.dy == 0 or entry.below_empty):
            # the center is the first key of its (x, y), and for dy = -1 row y - 1
            # holds no key: every key before the center lies below the row's range
            row.pointer = entry.seq
        elif not entry.same:
            row.pointer = (row.pointer + skip) & SEQ_MASK
        elif row.dx == 0 and row.dy == 0:
            # the center's own row passes the candidates of the center before that
            # lie below its new range, which keeps it off the line before
            passed = sum(1 for offset in range(3) if present >> offset & 1 and step > offset)
            row.pointer = (row.pointer + passed) & SEQ_MASK

    def parks(self, entry, parked):
        """plane x - 1 holds nothing that this or a later center of plane x
        reads, and plane x + 1 no voxel at or below y + 1, whose centers read
        plane x through their dx = -1 rows, as the probe of the plane table
        tells for the oldest center's plane"""
        x, y, _ = key_fields(entry.key)
        if self.probe is None or self.probe[0] != x:
            return False
        _, known, far, first_y, below_clear = self.probe
        if not (known and (far or first_y > y + 1)):
            return False
        # the row parked at a center of plane x before, or plane x - 1 holds no
        # voxel or its rows lie beyond those of plane x (the table's entry for
        # the plane after x tells)
        return parked == x or below_clear

    def record(self, row, pointer, present):
        # the pointer of the row with dx = -1 and dy = +1 at the first center of
        # each (x, y), the lowest key at or above its range, serves a later row
        # with dx = -1 and dy = -1
        entry = self.slot(row.slot)
        memo = row.dx < 0 and row.dy == 1 and (entry.first or not entry.same) and not row.empty
        flag = (not row.empty) and row.recorded_valid and row.lower() <= row.recorded
        self.new_records.append((row.slot, row.index, pointer, present, row.empty, flag,
                                 row.lower() if memo else None))

    def write_records(self):
        """a row's record reaches the window one cycle after the row finished"""
        for pointer, index, value, present, empty, flag, memo in self.records:
            if memo is not None:
                self.memo[index // 3] = (memo, value)
            entry = self.slot(pointer)
            entry.done[index] = True
            entry.pointer[index] = value
            entry.present[index] = present
            entry.empty[index] = empty
            if flag:
                entry.flag = True
        self.records = self.new_records

    def commit_row(self, row, result, target, jump, frozen, apply, victim_key, early):
        if result["store"] is not None:
            row.line, row.keys, row.fill = result["store"]
        if early and row.slot == self.finish and not row.done:
            self.record(row, row.pointer, row.present)
            row.done = True
            return
        if frozen:
            if apply:
                gap = distance(self.hold_stage[1][row.index], self.release)
                if gap == 0 or gap > RING_DEPTH:
                    row.recorded = victim_key
                    row.recorded_valid = True
            return
        if row.done:
            if target is not None:
                self.load_center(row, target)
            return
        if result["behind"]:
            row.pointer = self.release
            row.count = 0
            row.present = 0
            return
        # a jump replaces the compare, and the next center is taken a cycle after the finish
        if jump is not None:
            row.pointer = jump
            row.count = 0
            return
        if result["done"]:
            self.record(row, result["pointer"], result["present"])
            row.pointer = result["pointer"]
            row.count = result["count"]
            row.present = result["present"]
            row.found = result["found"]
            row.done = True
            return
        if result["compare"]:
            row.pointer = result["pointer"]
            row.count = result["count"]
            row.present = result["present"]
            row.found = result["found"]

    def evaluate_seek(self, written, bus, eol_known, eol):
        r = {"request": None, "found": None, "check": None, "stop": False}
        s = self.seek
        if s is None:
            return r
        row = self.rows[s["row"]]
        if row.done or row.found or row.slot != s["slot"] or behind(row.next_index(), self.release):
            r["stop"] = True
            return r
        check = s["check"]
        # the row's line as it stands, which the seek follows at the cycle's end
        r["pointer_line"] = (row.pointer >> 2) & 511
        def full(line):
            d = distance(written, (line * 4) & SEQ_MASK)
            return 4 <= d <= RING_DEPTH and not (eol_known and (eol >> 2) == (line & 511))
        if bus is not None and bus[0] == check and bus[2] == 4 and full(check):
            keys = bus[1]
            r["arrive"] = bus
            if keys[3] < s["target"]:
                r["check"] = (check + 1) & 511
            else:
                r["found"] = (check * 4) & SEQ_MASK
            return r
        if not full(check):
            r["found"] = (check * 4) & SEQ_MASK
            return r
        # the lowest of the next lines that is not already on its way
        for ahead in range(SEEK_AHEAD):
            line = (check + ahead) & 511
            if not full(line):
                break
            if (self.pending_valid and self.pending_line == line) or \
                    (self.request is not None and self.request[1] == line):
                continue
            r["request"] = line
            break
        return r

    def commit_seek(self, seek, rows, jumps, frozen, starter):
        s = self.seek
        # a find reaches the rows in the next cycle
        self.seek_hit = None
        if s is not None and seek["found"] is not None and not seek["stop"]:
            self.seek_hit = (s["row"], s["slot"], seek["found"])
        # a seek that finds its line is free from the next cycle
        free = s is None or seek["stop"]
        if s is not None:
            if seek["stop"] or seek["found"] is not None:
                self.seek = None
            else:
                check = seek["check"] if seek["check"] is not None else s["check"]
                # a row that another source moved past the seek's next line takes
                # the seek with it, from the next cycle
                ahead = (seek["pointer_line"] - check) & 511
                s["check"] = seek["pointer_line"] if 0 < ahead < 256 else check
        # a row with dy = -1 or +1 whose compare passed a whole line below its
        # range hands its scan over in the next cycle, when it still searches;
        # the first such row in row order
        self.seek_ready = [row.index for row in self.rows
                           if row.dy != 0 and not frozen and rows[row.index]["compare"]
                           and not rows[row.index]["done"] and not rows[row.index]["found"]
                           and not row.empty and jumps[row.index] is None]
        if free and not frozen and starter is not None:
            self.seek = starter

    # row walker: finds the line where the row of the last line's slot 3 ends,
    # so the row with dx = 0, dy = +1 need not scan that row at its first center

    def evaluate_walker(self, written, bus, eol_known, eol):
        result = {"request": None, "offer": False, "target": (self.walk_line * 4) & SEQ_MASK,
                  "next": None}
        line = self.walk_line
        ahead = (line - (self.release >> 2)) & 511
        if ahead >= 256:
            result["next"] = (self.release >> 2, self.walk_xy, True, False)
            return result
        row = self.rows[WALKED_ROW]
        if self.walk_found:
            # the row's range lies in the walked row's y + 1
            here = row.prefix == self.walk_xy + 1
            result["offer"] = here and not row.done and not row.found
            if here and row.done:
                result["next"] = (line, self.walk_xy, True, False)
            return result
        # the current list's end closes the walked row, and a fresh walker waits there
        if eol_known and eol >> 2 == line:
            if not self.walk_fresh:
                result["next"] = (line, self.walk_xy, False, True)
            return result
        if bus is not None and bus[0] == line and bus[2] == 4:
            x, y, _ = key_fields(bus[1][3])
            xy = (x << 11) | y
            if self.walk_fresh or xy == self.walk_xy:
                result["next"] = ((line + 1) & 511, xy, False, False)
            else:
                result["next"] = (line, self.walk_xy, False, True)
            return result
        # it reads only lines well ahead of the release, which keeps it off the
        # lines that the rows are about to read
        if written >> 2 != line and ahead >= WALK_AHEAD:
            result["request"] = line
        return result

    def commit_walker(self, walk):
        if walk["next"] is not None:
            self.walk_line, self.walk_xy, self.walk_fresh, self.walk_found = walk["next"]

    # plane scout: reads the ring ahead of the rows and enters each plane start
    # of the current list in the table while the table has room

    def evaluate_scout(self, written, bus, eol_known, eol):
        result = {"capture": None, "request": None, "push": None, "next": None, "clear": False}
        seq = self.scout_seq
        line = seq >> 2
        slot = seq & 3
        if bus is not None and bus[0] == line and (self.scout_line != line or bus[2] > self.scout_fill):
            result["capture"] = bus
        if behind(seq, self.release):
            result["next"] = (self.release, 0, False, 0)
            result["clear"] = True
            return result
        if eol_known and seq == eol:
            result["next"] = (seq, self.scout_x, False, self.scout_y)
            result["at_end"] = True
            return result
        live = sum(1 for entry in self.table if distance(entry[0], self.release) <= RING_DEPTH)
        room = live < TABLE_DEPTH
        limit = self.scout_fill
        if eol_known and eol >> 2 == line:
            limit = min(limit, eol & 3)
        if self.scout_line == line and slot < limit:
            if not self.scout_open:
                result["next"] = ((seq + 1) & SEQ_MASK, self.scout_xs[slot], True, self.scout_ys[slot])
                return result
            for position in range(slot, limit):
                if self.scout_xs[position] != self.scout_x:
                    if room:
                        # the entry keeps the last y of the plane before, the first y of
                        # its own, whether it lies two or more x steps on, and whether
                        # the plane before lies clear of the plane before it: that plane
                        # holds no voxel, or its rows lie beyond those of the plane before
                        start = (line * 4 + position) & SEQ_MASK
                        before = self.scout_ys[position - 1] if position > slot else self.scout_y
                        x = self.scout_xs[position]
                        clear = self.scout_gap or (self.scout_prior_ok and self.scout_prior > before + 1)
                        result["push"] = (start, x, self.scout_x, before, self.scout_ys[position],
                                          x > self.scout_x + 1, clear)
                        result["next"] = ((start + 1) & SEQ_MASK, self.scout_xs[position], True,
                                          self.scout_ys[position])
                    return result
            result["next"] = ((line * 4 + limit) & SEQ_MASK, self.scout_x, True, self.scout_ys[limit - 1])
            return result
        # the scout reads while an entry is free
        if room and 0 < distance(written, seq) <= RING_DEPTH:
            result["request"] = line
        return result

    def commit_scout(self, scout):
        # the first y of the current plane and of the plane before, and whether the
        # current plane starts two or more x steps on (or its list)
        if scout["push"] is not None:
            self.scout_prior, self.scout_prior_ok = self.scout_first, self.scout_first_ok
            self.scout_first, self.scout_first_ok = scout["push"][4], True
            self.scout_gap = scout["push"][5]
        elif scout["next"] is not None and scout["next"][2] and not self.scout_open:
            # the first voxel of a list has no plane before it; after a restart
            # from the release, neither its plane's first y nor the plane before
            # is known
            self.scout_first, self.scout_first_ok = scout["next"][3], self.scout_start
            self.scout_gap = self.scout_start
        if scout["next"] is not None:
            self.scout_y_ok = not scout["clear"] and (self.scout_y_ok or scout["next"][2])
        if scout["clear"]:
            self.scout_start = False
        elif scout.get("at_end"):
            self.scout_start = True
        if scout["next"] is not None:
            self.scout_seq, self.scout_x, self.scout_open, self.scout_y = scout["next"]
        if scout["clear"]:
            self.scout_fill = 0
        elif scout["capture"] is not None:
            self.scout_line, keys, self.scout_fill = scout["capture"]
            self.scout_xs = [key_fields(key)[0] for key in keys]
            self.scout_ys = [key_fields(key)[1] for key in keys]

    def current(self):
        """table entries inside the oldest list"""
        limit = distance(self.eols[0], self.release) if self.eols else RING_DEPTH + 1
        return [entry for entry in self.table
                if distance(entry[0], self.release) < limit
                and not (self.start_ahead and behind(entry[0], self.list_start))]

    def starts(self, plane, y=0):
        """second stage: table entries that start the plane, or end it below y"""
        return {seq for seq, x, previous, last_y, _, _, _ in self.current()
                if previous < plane <= x or (previous == plane and last_y < y)}

    def plane_record(self, x):
        """what the table and the list end tell of the planes beside plane x:
        (x, the plane after is known, it lies two or more x steps on, its first
        y, plane x - 1 holds nothing that a center of plane x reads)"""
        after = next((entry for entry in self.current() if entry[2] == x), None)
        if after is not None:
            return (x, True, after[5], after[4], after[6])
        if self.eols and self.eol_planes[0] == x:
            # the list's last plane: no plane after it
            return (x, True, True, 0, False)
        return (x, False, False, 0, False)

    def lookup(self):
        """third stage: the row and plane taken two cycles earlier"""
        if self.lookup_starts is None:
            return (False, 0, 0)
        index, plane, eligible, starts, _, y = self.lookup_starts
        # the scout waits at the list end with the y of the list's last voxel
        end_y = self.scout_y if self.eols and self.scout_seq == self.eols[0] and self.scout_y_ok else None
        if self.eols and (plane > self.eol_planes[0] or (
                plane == self.eol_planes[0] and end_y is not None and y > end_y)):
            return (eligible, index, self.eols[0])
        for seq, _, _, _, _, _, _ in reversed(self.table):
            if seq in starts:
                return (eligible, index, seq)
        return (False, index, 0)

    # center fetch

    def evaluate_fetch(self, written, bus):
        result = {"insert": None, "request": None, "capture": None}
        line = self.fetch_seq >> 2
        slot = self.fetch_seq & 3
        if bus is not None and bus[0] == line and (self.center_line != line
                                                   or bus[2] > self.center_fill):
            result["capture"] = bus
        if self.tail - self.hold_pointer() >= self.window:
            return result
        if self.fetch_list < len(self.eols) and self.fetch_seq == self.eols[self.fetch_list]:
            result["insert"] = ("status", 0)
            return result
        if not 0 < distance(written, self.fetch_seq) <= RING_DEPTH:
            return result
        if self.center_line == line and slot < self.center_fill:
            result["insert"] = ("center", self.center_keys[slot])
        elif result["capture"] is not None and slot < bus[2]:
            result["insert"] = ("center", bus[1][slot])
        else:
            result["request"] = line
        return result

    def commit_fetch(self, fetch):
        if fetch["capture"] is not None:
            self.center_line, keys, self.center_fill = fetch["capture"]
            self.center_keys = list(keys)
        if fetch["insert"] is None:
            return
        kind, key = fetch["insert"]
        last = self.slot(self.tail - 1).key
        entry = self.slot(self.tail)
        entry.__init__()
        entry.seq = self.fetch_seq
        if kind == "status":
            entry.status = True
            self.fetch_list += 1
            self.fetch_first = True
        else:
            entry.key = key
            entry.first = self.fetch_first
            entry.same = (key >> 6) == (last >> 6)
            # row y - 1 of the center's plane holds no center of the list
            entry.below_empty = entry.first or (key >> 6) - 1 != (last >> 6)
            self.fetch_first = False
            self.fetch_seq = (self.fetch_seq + 1) & SEQ_MASK
        self.tail += 1

    # issue

    def evaluate_issue(self, slot_free, swap=None):
        """output stage: one match or slot every match_cycles cycles"""
        result = {"consume": False, "out": None}
        stage = self.index_stage
        if stage is None or self.pace != 0:
            return result
        if stage["status"]:
            if slot_free:
                result["consume"] = True
                result["out"] = {"alloc": True, "key": STATUS_KEY, "valid": False}
            return result
        match = {"valid": True, "index": stage["index"], "offset": stage["offset"],
                 "first": False, "last": stage["last"], "alloc": False}
        if behind(stage["index"], self.release):
            result["consume"] = True
        elif not self.started:
            blocked = swap is not None and distance(stage["seq"], swap) < RING_DEPTH
            if slot_free and not blocked:
                result["consume"] = True
                match["first"] = True
                match["alloc"] = True
                match["key"] = stage["key"] | (1 << 30 if stage["flag"] else 0)
                result["out"] = match
        else:
            result["consume"] = True
            result["out"] = match
        return result

    def commit_issue(self, issue, fhead, finished, arriving):
        self.out_hold = self.out["index"] if self.out is not None and self.out["valid"] else None
        self.out = issue["out"]
        if issue["out"] is not None:
            if issue["out"]["valid"]:
                self.started = not self.index_stage["last"]
            self.pace = self.match_cycles - 1
        elif self.pace > 0:
            self.pace -= 1
        if issue["consume"]:
            self.index_stage = None
        if self.pick is not None and self.index_stage is None:
            pick = self.pick
            entry = self.slot(pick["slot"])
            stage = dict(pick)
            stage["seq"] = entry.seq
            stage["key"] = entry.key
            stage["flag"] = entry.flag
            if not pick["status"]:
                stage["index"] = (entry.pointer[pick["offset"] // 3] + pick["rank"]) & SEQ_MASK
            self.index_stage = stage
            self.pick = None
        ready = self.issue < fhead or (self.issue == fhead and finished)
        if self.pick is None and ready:
            entry = self.slot(self.issue)
            if entry.status:
                self.pick = {"slot": self.issue, "status": True, "last": True}
                self.issue += 1
            else:
                vector = 0
                for row in range(ROWS):
                    present = entry.present[row]
                    if (self.issue % self.window, row) in arriving:
                        present = arriving[(self.issue % self.window, row)][1]
                    vector |= present << (3 * row)
                remaining = vector & ~self.issued
                offset = (remaining & -remaining).bit_length() - 1
                row = offset // 3
                rank = bin((vector >> (3 * row)) & ((1 << (offset % 3)) - 1)).count("1")
                last = (remaining & ~(1 << offset)) == 0
                self.pick = {"slot": self.issue, "status": False, "offset": offset,
                             "rank": rank, "last": last}
                if last:
                    self.issue += 1
                    self.issued = 0
                else:
                    self.issued |= 1 << offset


# driver

def ring_line(ingress, line):
    base = (line * 4) % RING_DEPTH
    return [ingress.ring[base + slot] for slot in range(4)]


class Swap:
    """A layer swap queued at every list end and broadcast swap_delay cycles after
    issued_seq has reached it, as the gather does."""

    def __init__(self, delay):
        self.delay = delay
        self.pending = False
        self.seq = 0
        self.wait = 0
        self.issued_q = 0

    def value(self):
        return self.seq if self.pending else None

    def step(self, issued_seq, eol_taken, eol_seq):
        reached = distance(self.issued_q, self.seq) < RING_DEPTH
        was_pending = self.pending
        self.issued_q = issued_seq
        if self.pending and reached:
            if self.wait >= self.delay:
                self.pending = False
            self.wait += 1
        if self.delay and eol_taken and not was_pending:
            self.pending = True
            self.seq = eol_seq
            self.wait = 0


def run(lists, window=WINDOW, slot_pattern=None, deny_pattern=None, swap_delay=0,
        limit=2_000_000, **options):
    """Runs lists back to back; returns matches, slot allocations and bank counts."""
    ingress = Ingress(lists)
    mapgen = MapGen(window=window, **options)
    swap = Swap(swap_delay)
    matches = []
    allocations = []
    response = None
    cycle = 0
    while cycle < limit:
        release = mapgen.release
        inputs = dict(ingress.outputs())
        inputs["key_rd_valid"] = response is not None
        inputs["key_rd_data"] = response
        inputs["slot_free"] = slot_pattern(cycle) if slot_pattern else True
        inputs["swap"] = swap.value()
        outputs = mapgen.step(inputs)
        swap.step(outputs["issued_seq"], inputs["eol_valid"] and outputs["eol_ready"],
                  inputs["eol_seq"])
        match = outputs["match"]
        if match is not None:
            if match["alloc"]:
                allocations.append((cycle, match["key"]))
            if match["valid"]:
                matches.append((cycle, match["index"], match["offset"], match["first"],
                                match["last"]))
        request = outputs["key_rd_req"]
        denied = deny_pattern(cycle) if deny_pattern else False
        granted = ingress.step(release, request and not denied, outputs["eol_ready"])
        response = ring_line(ingress, outputs["key_rd_line"]) if granted else None
        cycle += 1
        statuses = sum(1 for _, key in allocations if key == STATUS_KEY)
        if ingress.done() and statuses == len(lists) and outputs["idle"]:
            break
    return {"cycles": cycle, "matches": matches, "allocations": allocations,
            "writes": ingress.writes, "reads": dict(mapgen.reads),
            "finished": cycle < limit}


def neighbor_counts(keys):
    present = set(keys)
    counts = []
    for key in keys:
        x, y, z = key_fields(key)
        count = 0
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for dz in (-1, 0, 1):
                    nx, ny, nz = x + dx, y + dy, z + dz
                    if 0 <= nx < 2048 and 0 <= ny < 2048 and 0 <= nz < 64 \
                            and make_key(nx, ny, nz) in present:
                        count += 1
        counts.append(count)
    return counts


def expected_matches(lists):
    """(seq, offset) of every neighbor in issue order, for lists that never overflow"""
    matches = []
    base = 0
    for keys in lists:
        position = {key: index for index, key in enumerate(keys)}
        for key in keys:
            x, y, z = key_fields(key)
            for offset in range(27):
                dx, dy, dz = offset // 9 - 1, offset // 3 % 3 - 1, offset % 3 - 1
                nx, ny, nz = x + dx, y + dy, z + dz
                if 0 <= nx < 2048 and 0 <= ny < 2048 and 0 <= nz < 64:
                    index = position.get(make_key(nx, ny, nz))
                    if index is not None:
                        matches.append(((base + index) & SEQ_MASK, offset))
        base += len(keys)
    return matches


def check(lists, result):
    """the first difference from the neighbors of the lists, or None"""
    if not result["finished"]:
        return "did not finish"
    flagged = sum(1 for _, key in result["allocations"] if key != STATUS_KEY and key >> 30 & 1)
    if flagged:
        return f"{flagged} results flagged"
    got = [(index, offset) for _, index, offset, _, _ in result["matches"]]
    want = expected_matches(lists)
    for number, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return f"match {number} is {a}, expected {b}"
    if len(got) != len(want):
        return f"{len(got)} matches, expected {len(want)}"
    return None


def summarize(name, keys, result, match_cycles=MATCH_CYCLES, lead=()):
    """figures of the last list, behind the matches of the lead lists"""
    skipped = sum(sum(neighbor_counts(earlier)) for earlier in lead)
    counts = neighbor_counts(keys)
    target = match_cycles * sum(counts)
    matches = result["matches"][skipped:]
    firsts = [cycle for cycle, _, _, first, _ in matches if first]
    span = matches[-1][0] - matches[0][0] + match_cycles if matches else 0
    worst = (0, 0)
    for index in range(1, len(firsts)):
        gap = firsts[index] - firsts[index - 1] - match_cycles * counts[index - 1]
        if gap > worst[0]:
            worst = (gap, index)
    voxels = len(keys)
    return {
        "case": name,
        "voxels": voxels,
        "n": sum(counts) / voxels,
        "cycles_per_voxel": span / voxels,
        "target": target / voxels,
        "ratio": span / target if target else 0,
        "writes": result["writes"] / voxels,
        "row_reads": result["reads"]["row"] / voxels,
        "center_reads": result["reads"]["center"] / voxels,
        "scout_reads": result["reads"]["scout"] / voxels,
        "walker_reads": result["reads"]["walker"] / voxels,
        "forced_reads": result["reads"]["forced"] / voxels,
        "seek_reads": result["reads"]["seek"] / voxels,
        "worst_gap": worst[0],
        "worst_center": worst[1],
        "finished": result["finished"],
    }


CASES = {
    "dense": lambda: dense_list(),
    "sparse": lambda: sparse_list(),
    "wall": lambda: wall_list(),
    "even_x": lambda: even_plane_list(),
    "long_rows": lambda: even_rows_list(range(800, 808, 2), range(10, 58, 2), range(0, 64, 2), 2400),
    "short_planes": lambda: even_rows_list(range(600, 700, 2), range(10, 22, 2), range(0, 16, 2)),
    "isolated": lambda: isolated_list(),
    "plane_pairs": lambda: plane_pairs_list(),
    "fourth_rows": lambda: fourth_rows_list(),
    "lone_voxels": lambda: lone_voxels_list(),
    "staggered": lambda: staggered_list(),
    "rows_1": lambda: random_rows_list(1),
    "rows_2": lambda: random_rows_list(2),
    "rows_3": lambda: random_rows_list(3),
}

SPOT_CASES = {
    "scatter_4": lambda: random_scatter_list(4),
    "scatter_5": lambda: random_scatter_list(5, extent=(120, 60, 64)),
    "rows_14": lambda: random_rows_list(14),
    "rows_15": lambda: random_rows_list(15),
    "planes_6": lambda: random_planes_list(6),
    "planes_7": lambda: random_planes_list(7),
    "walls_8": lambda: random_walls_list(8),
    "walls_9": lambda: random_walls_list(9),
    "lone_1": lambda: random_lone_list(1),
    "lone_2": lambda: random_lone_list(2),
}

# cases sent behind a dense list of 100 voxels, so that the ring already holds
# voxels when their first result leaves
LEAD = even_rows_list(range(100, 105), range(100, 105), range(20, 24))
LED = {"plane_pairs", "fourth_rows", "lone_voxels", "staggered", "rows_1", "rows_2", "rows_3"} | set(SPOT_CASES)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--window", type=int, default=WINDOW)
    parser.add_argument("--channels", type=int, default=IC_PER_CYCLE, choices=(4, 8),
                        help="input channels per cycle, C")
    parser.add_argument("--spot", action="store_true", help="also the random spot cases")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    match_cycles = 16 // arguments.channels
    generators = dict(CASES, **SPOT_CASES)
    names = arguments.cases or list(CASES) + (list(SPOT_CASES) if arguments.spot else [])
    rows = []
    failed = False
    for name in names:
        keys = generators[name]()
        lead = [LEAD] if name in LED else []
        result = run(lead + [keys], window=arguments.window, match_cycles=match_cycles)
        rows.append(summarize(name, keys, result, match_cycles, lead))
        error = check(lead + [keys], result)
        if error is not None:
            print(f"{name}: {error}", file=sys.stderr)
            failed = True
    header = ("case", "voxels", "n", "cycles/voxel", f"{match_cycles}n", "ratio", "writes", "row reads",
              "center reads", "scout reads", "walker reads", "seek reads", "worst gap", "at center")
    print("  ".join(f"{text:>12}" for text in header))
    for row in rows:
        print("  ".join(f"{value:>12}" for value in (
            row["case"], row["voxels"], f"{row['n']:.2f}", f"{row['cycles_per_voxel']:.3f}",
            f"{row['target']:.3f}", f"{row['ratio']:.4f}", f"{row['writes']:.3f}",
            f"{row['row_reads']:.3f}", f"{row['center_reads']:.3f}", f"{row['scout_reads']:.3f}",
            f"{row['walker_reads']:.3f}", f"{row['seek_reads']:.3f}", row["worst_gap"],
            row["worst_center"])))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
