import bisect

X_MAX = 2047
Y_MAX = 2047
Z_MAX = 63
RING_DEPTH = 1024
OFFSETS = 27
CHANNELS = 16
PARTITIONS = 4
WEIGHT_WORDS = 54
STATUS_KEY = 0x8000_0000
COUNT_MAX = 65535
FLAG_BIT = 1 << 30

PKT_WEIGHT = 0
PKT_REQUANT = 1
PKT_LAYER = 2
PKT_END = 3
PKT_SWAP = 4

MASK_128 = (1 << 128) - 1


class ModelError(Exception):
    pass


def voxel_key(x, y, z):
    if not (0 <= x <= X_MAX and 0 <= y <= Y_MAX and 0 <= z <= Z_MAX):
        raise ModelError(f"coordinate out of range: {(x, y, z)}")
    return (x << 17) | (y << 6) | z


def key_fields(key):
    return (key >> 17) & 0x7FF, (key >> 6) & 0x7FF, key & 0x3F


def offset_index(dx, dy, dz):
    return 9 * (dx + 1) + 3 * (dy + 1) + (dz + 1)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def unpack_bytes(word, count):
    return [signed8(word >> (8 * i)) for i in range(count)]


def packet_word(key, payload):
    return ((key & 0xFFFF_FFFF) << 128) | (payload & MASK_128)


def requantize(acc, scale, shift, relu):
    p = acc * scale
    if shift == 0:
        q = p
    else:
        q = (p + (1 << (shift - 1))) >> shift
    r = min(127, max(-128, q))
    return max(0, r) if relu else r


# packet builders

def voxel_packet(x, y, z, features):
    return packet_word(voxel_key(x, y, z), pack_bytes(features))


def weight_packet(partition, word, half, data, junk=0):
    key = 0x8000_0000 | (PKT_WEIGHT << 28) | (partition << 24) | (word << 8) | half
    key |= junk & 0x0CFF_C0FE
    return packet_word(key, data)


def requant_packet(partition, channel, scale, shift, junk=0, payload_junk=0):
    key = 0x8000_0000 | (PKT_REQUANT << 28) | (partition << 24) | channel
    key |= junk & 0x0CFF_FFFC
    payload = scale | (shift << 16) | (payload_junk & (MASK_128 ^ 0x3F_FFFF))
    return packet_word(key, payload)


def layer_packet(relu, junk=0, payload_junk=0):
    key = 0x8000_0000 | (PKT_LAYER << 28) | (junk & 0x0FFF_FFFF)
    return packet_word(key, int(relu) | (payload_junk & (MASK_128 ^ 1)))


def end_packet(junk=0, payload_junk=0):
    key = 0x8000_0000 | (PKT_END << 28) | (junk & 0x0FFF_FFFF)
    return packet_word(key, payload_junk)


def swap_packet(junk=0, payload_junk=0):
    key = 0x8000_0000 | (PKT_SWAP << 28) | (junk & 0x0FFF_FFFF)
    return packet_word(key, payload_junk)


class Layer:
    def __init__(self, weights, scales, shifts, relu):
        self.weights = weights
        self.scales = scales
        self.shifts = shifts
        self.relu = relu

    def word(self, partition, index):
        k, h = divmod(index, 2)
        values = []
        for j in range(4):
            for m in range(8):
                values.append(self.weights[k][4 * partition + j][8 * h + m])
        return pack_bytes(values)

    def weight_packets(self, partition, index, junk=0):
        word = self.word(partition, index)
        return [
            weight_packet(partition, index, 0, word & MASK_128, junk),
            weight_packet(partition, index, 1, word >> 128, junk),
        ]

    def config_packets(self, rng=None):
        packets = []
        for partition in range(PARTITIONS):
            for index in range(WEIGHT_WORDS):
                junk = rng.getrandbits(32) if rng else 0
                packets.extend(self.weight_packets(partition, index, junk))
        for o in range(CHANNELS):
            junk = rng.getrandbits(32) if rng else 0
            payload_junk = rng.getrandbits(128) if rng else 0
            packets.append(requant_packet(o // 4, o % 4, self.scales[o], self.shifts[o], junk, payload_junk))
        junk = rng.getrandbits(32) if rng else 0
        payload_junk = rng.getrandbits(128) if rng else 0
        packets.append(layer_packet(self.relu, junk, payload_junk))
        return packets


class Settings:
    def __init__(self):
        self.scales = [0] * CHANNELS
        self.shifts = [0] * CHANNELS
        self.relu = False


class Result:
    def __init__(self, key, channels, exact=True):
        self.key = key
        self.channels = channels
        self.exact = exact

    def word(self):
        return packet_word(self.key, pack_bytes(self.channels))


class ListOutcome:
    def __init__(self):
        self.results = []
        self.matches = 0
        self.match_counts = []
        self.flagged = 0


class PekanModel:
    def __init__(self):
        # weight SRAM words per bank and partition; None until written
        self.banks = [[[None] * WEIGHT_WORDS for _ in range(PARTITIONS)] for _ in range(2)]
        self.core_reset()

    def core_reset(self):
        self.current_bank = 0
        self.current = Settings()
        self.next = Settings()
        self.pending = [None] * PARTITIONS
        self.err_order = False
        self.err_half = False
        self.err_format = False
        self.list_open = False
        self.last_key = None
        self.keys = []
        self.features = []

    def next_bank(self):
        return 1 - self.current_bank

    def accept(self, word):
        key = (word >> 128) & 0xFFFF_FFFF
        payload = word & MASK_128
        if not key >> 31:
            self._voxel(key, payload)
            return None
        kind = (key >> 28) & 7
        if kind == PKT_WEIGHT:
            self._weight(key, payload)
        elif kind == PKT_REQUANT:
            channel = 4 * ((key >> 24) & 3) + (key & 3)
            self.next.scales[channel] = payload & 0xFFFF
            self.next.shifts[channel] = (payload >> 16) & 0x3F
        elif kind == PKT_LAYER:
            self.next.relu = bool(payload & 1)
        elif kind == PKT_END:
            return self._end_of_list()
        elif kind == PKT_SWAP:
            if self.list_open:
                self.err_format = True
            else:
                self.current_bank = self.next_bank()
                self.current, self.next = self.next, self.current
        else:
            self.err_format = True
        return None

    def _voxel(self, key, payload):
        if (key >> 28) & 7:
            self.err_format = True
            return
        if self.list_open and key <= self.last_key:
            self.err_order = True
            return
        self.list_open = True
        self.last_key = key
        self.keys.append(key)
        self.features.append(unpack_bytes(payload, CHANNELS))

    def _weight(self, key, payload):
        partition = (key >> 24) & 3
        index = (key >> 8) & 0x3F
        half = key & 1
        if index >= WEIGHT_WORDS:
            self.err_format = True
            return
        if half == 0:
            self.pending[partition] = (index, payload)
            return
        pending = self.pending[partition]
        if pending is None or pending[0] != index:
            self.err_half = True
            return
        self.banks[self.next_bank()][partition][index] = (payload << 128) | pending[1]
        self.pending[partition] = None

    def _end_of_list(self):
        outcome = self.list_results(closed=True)
        status = 0
        if self.err_order:
            status |= 1
        if self.err_half:
            status |= 2
        if outcome.flagged:
            status |= 4
        if self.err_format:
            status |= 8
        status |= min(outcome.flagged, COUNT_MAX) << 16
        outcome.results.append(Result(STATUS_KEY, unpack_bytes(status, CHANNELS)))
        self.err_order = False
        self.err_half = False
        self.err_format = False
        self.list_open = False
        self.last_key = None
        self.keys = []
        self.features = []
        return outcome

    def abort_list(self):
        # results that an open list can deliver before a core reset cuts it
        outcome = self.list_results(closed=False)
        self.core_reset()
        return outcome

    def bist(self, select):
        for partition in range(PARTITIONS):
            for bank in range(2):
                if select >> (8 + 2 * partition + bank) & 1:
                    self.banks[bank][partition] = [0] * WEIGHT_WORDS
        if self.list_open:
            raise ModelError("a BIST run starts only after the end of list")

    def weight_matrix(self):
        bank = self.banks[self.current_bank]
        matrix = [[None] * CHANNELS for _ in range(OFFSETS)]
        for partition in range(PARTITIONS):
            for k in range(OFFSETS):
                low = bank[partition][2 * k]
                high = bank[partition][2 * k + 1]
                for j in range(4):
                    if low is None or high is None:
                        continue
                    row = unpack_bytes(low >> (64 * j), 8) + unpack_bytes(high >> (64 * j), 8)
                    matrix[k][4 * partition + j] = row
        return matrix

    def list_results(self, closed):
        keys = self.keys
        features = self.features
        count = len(keys)
        matrix = self.weight_matrix()
        settings = self.current
        outcome = ListOutcome()
        released = 0
        last_released_key = -1
        held_before = 0
        for c in range(count):
            x, y, z = key_fields(keys[c])
            rows = []
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    if 0 <= x + dx <= X_MAX and 0 <= y + dy <= Y_MAX:
                        low = voxel_key(x + dx, y + dy, max(z - 1, 0))
                        high = voxel_key(x + dx, y + dy, min(z + 1, Z_MAX))
                        rows.append((dx, dy, low, high))
            lowest = rows[0][2]
            above = bisect.bisect_right(keys, rows[-1][3])
            if above == count:
                if not closed:
                    break
                needed = count - 1
            else:
                needed = above

            # the oldest held voxel must not move back once the ring can wrap.
            # A row at dx = -1 or dy = -1 that leaves the grid has passed no key
            # of the range that it takes next, so it counts from that range's start.
            if x == 0:
                floor = 0
            elif y == 0:
                floor = voxel_key(x - 1, 0, 0)
            else:
                floor = lowest
            held = max(released, bisect.bisect_left(keys, floor))
            if held < held_before and count > RING_DEPTH:
                raise ModelError("a row needs voxels that an earlier center let go")
            held_before = max(held_before, min(c, held))

            # ring overflow: release the oldest voxel until the needed one fits
            early = False
            while True:
                oldest = min(c, max(released, bisect.bisect_left(keys, lowest)))
                if needed < oldest + RING_DEPTH:
                    break
                if oldest == c:
                    early = True
                    break
                last_released_key = keys[oldest]
                released = oldest + 1
            limit = c + RING_DEPTH if early else count

            matches = []
            for dx, dy, low, high in rows:
                first = max(released, bisect.bisect_left(keys, low))
                stop = min(limit, bisect.bisect_right(keys, high))
                for v in range(first, stop):
                    matches.append((offset_index(dx, dy, key_fields(keys[v])[2] - z), v))
            flagged = early or lowest <= last_released_key

            channels = []
            for o in range(CHANNELS):
                acc = 0
                known = True
                for k, v in matches:
                    row = matrix[k][o]
                    if row is None:
                        known = False
                        break
                    acc += sum(w * f for w, f in zip(row, features[v]))
                if settings.scales[o] == 0:
                    channels.append(0)
                elif not known:
                    raise ModelError("result uses a weight word that was never written")
                else:
                    channels.append(requantize(acc, settings.scales[o], settings.shifts[o], settings.relu))

            key = keys[c] | (FLAG_BIT if flagged else 0)
            outcome.results.append(Result(key, channels, exact=not flagged))
            outcome.matches += len(matches)
            outcome.match_counts.append(len(matches))
            outcome.flagged += int(flagged)
        return outcome


# test access port

IR_IDCODE = 0b0001
IR_BIST_CTRL = 0b0010
IR_BIST_STATUS = 0b0011
IR_BYPASS = 0b1111
IR_CAPTURE = 0b0101
IDCODE = 0x05CE_1001
BIST_CTRL_BITS = 17

TAP_NEXT = {
    "reset": ("idle", "reset"),
    "idle": ("idle", "select_dr"),
    "select_dr": ("capture_dr", "select_ir"),
    "capture_dr": ("shift_dr", "exit1_dr"),
    "shift_dr": ("shift_dr", "exit1_dr"),
    "exit1_dr": ("pause_dr", "update_dr"),
    "pause_dr": ("pause_dr", "exit2_dr"),
    "exit2_dr": ("shift_dr", "update_dr"),
    "update_dr": ("idle", "select_dr"),
    "select_ir": ("capture_ir", "reset"),
    "capture_ir": ("shift_ir", "exit1_ir"),
    "shift_ir": ("shift_ir", "exit1_ir"),
    "exit1_ir": ("pause_ir", "update_ir"),
    "pause_ir": ("pause_ir", "exit2_ir"),
    "exit2_ir": ("shift_ir", "update_ir"),
    "update_ir": ("idle", "select_dr"),
}


class TestPort:
    def __init__(self):
        self.reset()
        self.state = "idle"

    def reset(self):
        self.state = "reset"
        self.instruction = IR_IDCODE
        self.ctrl = 0
        self.ir_shift = 0
        self.dr_shift = 0

    def dr_length(self):
        if self.instruction == IR_IDCODE:
            return 32
        if self.instruction in (IR_BIST_CTRL, IR_BIST_STATUS):
            return BIST_CTRL_BITS
        return 1

    def dr_capture(self):
        if self.instruction == IR_IDCODE:
            return IDCODE
        if self.instruction == IR_BIST_CTRL:
            return self.ctrl
        if self.instruction == IR_BIST_STATUS:
            raise ModelError("BIST_STATUS depends on the run and is not walked")
        return 0

    def step(self, tms, tdi):
        # returns tdo as sampled at this rising edge of tck
        if self.state == "shift_dr":
            tdo = self.dr_shift & 1
        elif self.state == "shift_ir":
            tdo = self.ir_shift & 1
        else:
            tdo = 0
        if self.state == "capture_dr":
            self.dr_shift = self.dr_capture()
        elif self.state == "shift_dr":
            self.dr_shift = (self.dr_shift >> 1) | (tdi << (self.dr_length() - 1))
        elif self.state == "capture_ir":
            self.ir_shift = IR_CAPTURE
        elif self.state == "shift_ir":
            self.ir_shift = (self.ir_shift >> 1) | (tdi << 3)
        self.state = TAP_NEXT[self.state][tms]
        if self.state == "update_dr" and self.instruction == IR_BIST_CTRL:
            self.ctrl = self.dr_shift
        elif self.state == "update_ir":
            self.instruction = self.ir_shift
        elif self.state == "reset":
            self.instruction = IR_IDCODE
            self.ctrl = 0
        return tdo
