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
plane changes, beside walls and at the end of a list, with three exceptions:

- A row with dy = +1 whose own y row is empty starts at the first voxel of
  the row after it and compares that row's lines one by one, since no
  takeover serves a dy = +1 row.
- A row whose dx plane is empty keeps its pointer on the first voxel of the
  next plane, which holds the release there for the whole plane. The ring
  then fills, and the next plane's first center waits for the ingress to
  write the plane after it.
- The ingress records a plane start only while an entry of the table is free,
  so with many short planes in the ring most starts are lost, and at those
  plane changes the rows scan a whole plane.

Once a list's end has passed the rows, each row holds the end's sequence
number, so the release reaches the end of the list when its last match has
been read. A center at or after a queued layer swap does not issue its first
match until the swap has been broadcast.

Figures from ``python3 model/bank_schedule.py``, in line accesses per voxel
and cycles per voxel at C = 4 (four cycles per match). The last three cases
are lists A, B and C of the bench's ``sparse_grid`` and ``sparse_scatter``
runs (planes 800 to 806 with rows of 32 voxels, 50 planes of 48 voxels, and
4,000 voxels without a neighbor):

============  ======  =====  ============  =====  ======  =========  ============
case          voxels  n      cycles/voxel  4n     writes  row reads  center reads
============  ======  =====  ============  =====  ======  =========  ============
dense         1,000   21.95  87.81         87.81  0.250   12.29      0.001
sparse        4,000   1.00   4.038         4.000  0.375   0.983      0.021
wall          1,100   8.81   35.23         35.22  0.290   5.052      0.001
even x        2,400   1.00   4.005         4.000  0.250   0.551      0.003
long rows     2,400   1.00   5.468         4.000  0.250   0.963      0.250
short planes  2,400   1.00   5.187         4.000  0.250   1.113      0.250
isolated      4,000   1.00   4.137         4.000  0.393   1.476      0.077
============  ======  =====  ============  =====  ======  =========  ============

In the first four cases the budget is at most 1.4 line accesses per voxel
when n is 1, against the four cycles that such a voxel is given. The dense case issues with
no gap between centers. The sparse case is 0.94% above 4n (worst gap seven
cycles), the wall case 0.02% and the even-x case 0.14% (worst gap five cycles,
at a plane change). In the dense and wall cases a row that scans a z column
again from its head reads the head's line again, which the cycles between
matches leave room for. A window of two centers is not enough: the sparse case
then runs 15% above 4n, because the rows of a center that meet a new line wait
for its read while the rows ahead cannot move. The long-rows, short-planes and
isolated cases run 36.7%, 29.7% and 3.4% above 4n (worst gaps 527 cycles at
the first center of plane 802, 47 at a plane change and 12), through the three
exceptions above, against the 1% that the interface allows. The RTL of the map
generator follows this model cycle for cycle, which the unit bench checks on
the first four cases; on the last three the top bench measured 1.4018, 1.3007
and 1.0377 times 4n.

At C = 8 (``python3 model/bank_schedule.py --channels 8``), where a match
takes two cycles, the schedule still gives each center about four cycles:
centers with one match take 3.619 cycles on the sparse case, 3.260 on even x
and 3.920 on the isolated case, and the wall case runs 3.8% above 2n.
