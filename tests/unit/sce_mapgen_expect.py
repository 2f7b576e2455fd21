"""Matches and flags of sce_mapgen from the definition, without any timing.

Each center is taken in list order. Its rows, their first voxel at or above
the start of the row's range, and the last voxel that the center needs follow
from the list alone; the ring capacity rule of the specification then decides
which voxels are released before they are passed, which rows record a key, and
which results are flagged.
"""

import bisect

RING_DEPTH = 1024
STATUS_KEY = 0x8000_0000


def fields(key):
    return (key >> 17) & 2047, (key >> 6) & 2047, key & 63


def row_range(key, dx, dy):
    """(start, low, high, exists): start is where the range sits in key order"""
    x, y, z = fields(key)
    nx = x + dx
    ny = y + dy
    if nx < 0:
        return 0, None, None, False
    if nx > 2047:
        return 1 << 28, None, None, False
    if ny < 0:
        return nx << 17, None, None, False
    if ny > 2047:
        return (nx + 1) << 17, None, None, False
    low = (nx << 17) | (ny << 6) | max(z - 1, 0)
    high = (nx << 17) | (ny << 6) | min(z + 1, 63)
    return low, low, high, True


def expect(lists):
    """Returns one entry per center and per list end, in issue order."""
    entries = []
    base = 0
    for keys in lists:
        count = len(keys)
        released = 0
        recorded = [None] * 9
        for center, key in enumerate(keys):
            rows = []
            for row in range(9):
                dx = row // 3 - 1
                dy = row % 3 - 1
                start, low, high, exists = row_range(key, dx, dy)
                head = bisect.bisect_left(keys, start)
                end = head
                while exists and end < count and keys[end] <= high:
                    end += 1
                rows.append((head, end, low, exists, dx, dy))
            needed = max(min(end, count - 1) for _, end, _, _, _, _ in rows)

            early = False
            while True:
                oldest = max(released, min(center, min(head for head, *_ in rows)))
                if needed - oldest < RING_DEPTH:
                    break
                if oldest == center:
                    early = True
                    break
                released = oldest + 1
                for row, (head, *_rest) in enumerate(rows):
                    if head <= oldest:
                        recorded[row] = keys[oldest]

            flag = early
            matches = []
            for row, (head, end, low, exists, dx, dy) in enumerate(rows):
                if not exists:
                    continue
                if recorded[row] is not None and low <= recorded[row]:
                    flag = True
                for index in range(head, end):
                    if index < released:
                        continue
                    if early and index > center + RING_DEPTH - 1:
                        continue
                    dz = (keys[index] & 63) - (key & 63)
                    offset = 9 * (dx + 1) + 3 * (dy + 1) + dz + 1
                    matches.append((offset, (base + index) % RING_DEPTH, keys[index]))
            matches.sort()
            entries.append({"key": key | (1 << 30 if flag else 0), "matches": matches,
                            "flag": flag})
        entries.append({"key": STATUS_KEY, "matches": [], "flag": False})
        base += count
    return entries


def neighbor_total(entries):
    return sum(len(entry["matches"]) for entry in entries)
