Coordinate bank schedule
========================

The four coordinate banks give one line access a cycle: one address in all
four banks, either a read of four consecutive keys or the ingress's write of up
to four keys with per-bank enables. The ingress writes a line when it is full,
at an end of list, or after four cycles without a new voxel. A write that has
waited one cycle wins over a read. Otherwise the map generator reads, in this
order: the oldest voxel's line during an overflow release, lines for the rows
that were at the oldest unfinished center in the cycle before, lines for the
other rows, and the next center's line. A line that is already on its way to
the map generator is not asked for again.

The map generator registers the chosen line address in front of the banks, so
the keys return two cycles after the choice. Every row whose scan is at the
returned line loads it into its line register and compares it in the next
cycle, so the rows of one dx usually share a read. A row whose scan moves out
of its line compares again four cycles later at the earliest.

Rows run ahead of the oldest unfinished center within a window of three
centers, and the issue stage takes finished centers from the same window. A
center leaves the window once its last match has been picked, because the
issue stage keeps its key and flag. A row takes its next center in the cycle
after it finishes. When the new center has another (x, y), the row goes on
from where its scan stopped instead of its head, so it does not read the
head's line again. The plane start table (four entries), the takeover from the
row one y step up, and the last plane of each list remove the long scans at
plane changes, beside walls and at the end of a list.

Once a list's end has passed the rows, each row holds the end's sequence
number, so the release reaches the end of the list when its last match has
been read. A center at or after a queued layer swap does not issue its first
match until the swap has been broadcast.

Figures from ``python3 model/bank_schedule.py``, in line accesses per voxel
and cycles per voxel at C = 4 (four cycles per match):

=========  ======  =====  ============  ======  ======  =========  ============
case       voxels  n      cycles/voxel  4n      writes  row reads  center reads
=========  ======  =====  ============  ======  ======  =========  ============
dense      1,000   21.95  87.81         87.81   0.250   12.29      0.001
sparse     4,000   1.00   4.038         4.000   0.375   0.983      0.021
wall       1,100   8.81   35.23         35.22   0.290   5.052      0.001
even x     2,400   1.00   4.005         4.000   0.250   0.551      0.003
=========  ======  =====  ============  ======  ======  =========  ============

The budget is therefore at most 1.4 line accesses per voxel when n is 1,
against the four cycles that such a voxel is given. The dense case issues with
no gap between centers. The sparse case is 0.94% above 4n (worst gap seven
cycles), the wall case 0.02% and the even-x case 0.14% (worst gap five cycles,
at a plane change). In the dense and wall cases a row that scans a z column
again from its head reads the head's line again, which the cycles between
matches leave room for. A window of two centers is not enough: the sparse case
then runs 15% above 4n, because the rows of a center that meet a new line wait
for its read while the rows ahead cannot move. The RTL of the map generator
follows this model cycle for cycle, which the unit bench checks on every case.
