Coordinate bank schedule
========================

The four coordinate banks give one line access a cycle: one address in all
four banks, either a read of four consecutive keys or the ingress's write of up
to four keys with per-bank enables. The ingress writes a line when it is full,
at an end of list, or after four cycles without a new voxel. A write that has
waited one cycle wins over a read. Otherwise the map generator reads, in this
order: the oldest voxel's line during an overflow release, lines for the rows
of the oldest unfinished center, lines for rows that run ahead, and the next
center's line. Every row that needs a line compares it in the cycle in which
the read data arrives, so the rows of one dx usually share a read.

Rows run ahead of the oldest unfinished center within a window of three
centers, and the issue stage takes finished centers from the same window. A
row whose head moves out of its line waits one cycle for the read. The plane
start table (four entries), the takeover from the row one y step up, and the
last plane of each list remove the long scans at plane changes, beside walls
and at the end of a list.

Once a list's end has passed the rows, each row holds the end's sequence
number, so the release reaches the end of the list when its last match has
been read. A center at or after a queued layer swap does not issue its first
match until the swap has been broadcast.

Figures from ``python3 model/bank_schedule.py``, in line accesses per voxel
and cycles per voxel at C = 4 (four cycles per match):

=========  ======  =====  ============  ======  ======  =========  ============
case       voxels  n      cycles/voxel  4n      writes  row reads  center reads
=========  ======  =====  ============  ======  ======  =========  ============
dense      1,000   21.95  87.81         87.81   0.250   7.561      0.001
sparse     4,000   1.00   4.007         4.000   0.370   1.004      0.000
wall       1,100   8.81   35.22         35.22   0.290   3.891      0.001
even x     2,400   1.00   4.006         4.000   0.250   0.555      0.000
=========  ======  =====  ============  ======  ======  =========  ============

The budget is therefore at most 1.4 line accesses per voxel when n is 1,
against the four cycles that such a voxel is given. The dense and wall cases
issue with no gap between centers. The sparse case is 0.18% above 4n (worst
gap two cycles) and the even-x case 0.16% (worst gap five cycles, at a plane
change). A window of two centers is not enough: the sparse case then runs
8.7% above 4n, because a row of the oldest center that meets a new line waits
for its read while the rows ahead cannot move. The RTL of the map generator
follows this model cycle for cycle, which the unit bench checks on every case.
