"""Cycle model of pekan_sce's voxel and result ports around bank_schedule.MapGen.

It covers voxels and ends of list only, with res_out_ready held high, and
counts cycles from the first rising edge after the bench releases rst_n.
"""

import bank_schedule as schedule

SEQ_MASK = schedule.SEQ_MASK
RING_DEPTH = schedule.RING_DEPTH
RESULT_SLOTS = 16

# two stages of sce_reset_sync
RESET_EDGES = 2

# from a center's last match in the map generator's output register to its
# partition results at sce_result, as measured on the RTL
RESULT_LATENCY = 20


class Skid:
    """sce_ingress_skid: two entries, ready registered from the count."""

    def __init__(self):
        self.entries = []
        self.ready = False

    def step(self, valid, packet, pop):
        push = valid and self.ready
        if pop:
            self.entries.pop(0)
        if push:
            self.entries.append(packet)
        self.ready = len(self.entries) != 2
        return push


class Ingress:
    """The voxel path of sce_ingress and the bank ports of sce_voxel_ring."""

    def __init__(self):
        self.skid = Skid()
        self.next_seq = 0
        self.list_open = False
        self.last_key = 0
        self.ring_space = True
        self.line_mask = 0
        self.line_pending = False
        self.idle_count = 0
        self.line_keys = [0] * 4
        self.written = 0
        self.write_waited = False
        self.ring = [0] * RING_DEPTH
        self.plane = None

    def head(self):
        return self.skid.entries[0] if self.skid.entries else None

    def eol_valid(self):
        head = self.head()
        return head is not None and head[0] == "end" and self.line_mask == 0

    def outputs(self):
        return {"seq_written": self.written, "eol_valid": self.eol_valid(),
                "eol_seq": self.next_seq, "plane": self.plane}

    def step(self, valid, packet, release, read_request, read_index, eol_ready):
        head = self.head()
        is_voxel = head is not None and head[0] == "voxel"
        is_end = head is not None and head[0] == "end"
        key = head[1] if is_voxel else 0

        # coordinate banks: a write that has waited a cycle wins over a read
        write_request = self.line_pending and self.line_mask != 0
        write_grant = write_request and (self.write_waited or not read_request)
        read_grant = read_request and not write_grant

        # feature banks: the gather's read wins its bank
        feature_ready = read_index is None or (read_index & 3) != (self.next_seq & 3)

        rises = not self.list_open or key > self.last_key
        voxel_go = is_voxel and rises and not self.line_pending and self.ring_space
        accept = voxel_go and feature_ready
        end_taken = self.eol_valid() and eol_ready
        line_empty = self.line_mask == 0
        blocked = (is_voxel and rises and not self.ring_space) or is_end
        flush = (not line_empty and not self.line_pending and not accept
                 and (blocked or self.idle_count == 3))
        write_done = self.line_pending and write_grant

        if write_done:
            line = (self.written >> 2) & 0xFF
            for slot in range(4):
                if self.line_mask >> slot & 1:
                    self.ring[line * 4 + slot] = self.line_keys[slot]

        distance = (self.next_seq - release) & SEQ_MASK
        after = (distance + 1) & SEQ_MASK if accept else distance
        self.ring_space = after < RING_DEPTH

        self.plane = None
        if accept:
            x = key >> 17
            if not self.list_open or x != self.last_key >> 17:
                self.plane = (self.next_seq, x & 2047, not self.list_open)
            self.line_keys[self.next_seq & 3] = key

        if write_done:
            self.written = self.next_seq
        idle_reset = accept or line_empty or self.line_pending
        if write_done:
            self.line_mask = 0
        elif accept:
            self.line_mask |= 1 << (self.next_seq & 3)
        if write_done:
            self.line_pending = False
        elif (accept and (self.next_seq & 3) == 3) or flush:
            self.line_pending = True
        self.idle_count = 0 if idle_reset else (self.idle_count + 1) & 3
        self.write_waited = write_request and not write_grant

        if accept:
            self.last_key = key
            self.next_seq = (self.next_seq + 1) & SEQ_MASK
        self.list_open = (self.list_open or accept) and not end_taken

        pushed = self.skid.step(valid, packet, accept or end_taken)
        return pushed, read_grant


class Results:
    """sce_result's slot buffer and output register, with the port's ready."""

    def __init__(self):
        self.keys = []
        self.arrived = 0
        self.out_valid = False

    def slot_free(self):
        return len(self.keys) < RESULT_SLOTS

    def step(self, alloc, arrival, ready):
        """returns True when a result leaves the port at this edge"""
        sent = self.out_valid and ready
        head_ready = bool(self.keys) and (self.keys[0] == "status" or self.arrived > 0)
        load = head_ready and (not self.out_valid or ready)
        if load:
            if self.keys.pop(0) != "status":
                self.arrived -= 1
        if alloc is not None:
            self.keys.append(alloc)
        if arrival:
            self.arrived += 1
        if load:
            self.out_valid = True
        elif ready:
            self.out_valid = False
        return sent


def run(packets, limit=200_000):
    """packets: (kind, key, idle) in send order, kind "voxel" or "end", idle the
    bench's cycles without valid before the packet. Returns the cycle at which
    each packet is taken and the cycle at which each result leaves the port."""
    queue = list(packets)
    ingress = Ingress()
    mapgen = schedule.MapGen()
    results = Results()
    arrivals = {}
    response = None
    taken = []
    sent = []
    statuses = 0
    lists = sum(1 for kind, _, _ in packets if kind == "end")

    # bench driver state
    valid = False
    offering = None
    idle_left = 0

    for cycle in range(limit):
        active = cycle >= RESET_EDGES
        packet = offering if valid else None
        if active:
            inputs = dict(ingress.outputs())
            inputs["key_rd_valid"] = response is not None
            inputs["key_rd_data"] = response
            inputs["slot_free"] = results.slot_free()
            inputs["swap"] = None
            outputs = mapgen.step(inputs)
            match = outputs["match"]
            read_index = match["index"] if match is not None and match["valid"] else None
            pushed, granted = ingress.step(valid, packet, outputs["seq_release"],
                                           outputs["key_rd_req"], read_index, outputs["eol_ready"])
            response = None
            if granted:
                base = (outputs["key_rd_line"] & 0xFF) * 4
                response = ingress.ring[base:base + 4]
            alloc = None
            if match is not None and match["alloc"]:
                alloc = "status" if not match["valid"] else "voxel"
                statuses += not match["valid"]
            if match is not None and match["valid"] and match["last"]:
                arrivals[cycle + RESULT_LATENCY] = True
            if results.step(alloc, arrivals.pop(cycle, False), True):
                sent.append(cycle)
        else:
            pushed = False

        # the bench's input driver at the same edge
        if pushed:
            taken.append(cycle)
            offering = None
        if offering is None and queue:
            kind, key, idle_left = queue.pop(0)
            offering = (kind, key)
        if offering is not None and idle_left > 0:
            idle_left -= 1
            valid = False
        else:
            valid = offering is not None

        if not queue and offering is None and statuses == lists and not arrivals \
                and not results.keys and not results.out_valid:
            return taken, sent
    raise RuntimeError("the port model did not finish")
