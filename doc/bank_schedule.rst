Coordinate bank schedule
========================

The four coordinate banks give one line access a cycle: one address in all
four banks, either a read of four consecutive keys or the ingress's write of up
to four keys with per-bank enables. The ingress writes a line when it is full,
at an end of list, or after four cycles without a new voxel. A write that has
waited one cycle wins over a read. Otherwise the map generator reads, in this
order: the oldest voxel's line during an overflow release, lines for the rows
that were at the oldest unfinished center in the cycle before, lines for the
other rows, the seek's line, the next center's line, the row walker's line and
the plane scout's line. A line that is already on its way to the map
generator is not asked for again.

The map generator registers the chosen line address in front of the banks, so
the keys return two cycles after the choice. Every row whose scan is at the
returned line loads it into its line register and compares it in the next
cycle, so the rows of one dx usually share a read. A row whose scan moves out
of its line compares again four cycles later at the earliest.

Rows run ahead of the oldest unfinished center within a window of four
centers, and the issue stage takes finished centers from the same window. A
center leaves the window once its last match has been picked, because the
issue stage keeps its key and flag. A row takes its next center in the cycle
after it finishes. When the new center has another (x, y), the row goes on
from where its scan stopped instead of its head, so it does not read the
head's line again. When it has the same (x, y), the rows go back to their
head, except the row of the center's own (x, y) (dx = 0, dy = 0). That row
passes the candidates of the center before that lie below the new range,
which are the first keys from its head. Its present bits and the step in z
give their number, so with n near 1 it starts in the line that its register
already holds instead of reading the line before.

A row never compares keys before its head, and never moves past one: each of
the starts below is at or below the first key at or above the row's range.

Center starts
-------------

At the first center of a new (x, y), every key before the center lies below
the range of the row with dx = 0, dy = 0, and below that of the row with
dx = 0, dy = -1 when row y - 1 holds no center of the list (the center before
lies in another row or plane). These rows start at the center. Each window
entry keeps whether its row y - 1 holds no center, from the center before it.

Takeover and memo
-----------------

While its head is still unknown, a row takes over the pointer of the row one
y step up when that row's lower bound is at or below its own. The bounds are
compared a cycle ahead, so the pointer is checked again when it is taken.

The row with dx = -1, dy = -1 also takes the memo: the pointer of the row with
dx = -1, dy = +1 at the first center of each (x, y), with that row's lower
bound, written when its record reaches the window. At the first center of a
new y two or more rows on, the memo's lower bound lies at or below the row's
own, and its pointer lies past the row y - 2 that the row would otherwise
scan. The memo comes before the takeover, and a memo that the release has
passed is dropped.

Plane table
-----------

A table of four entries holds plane starts: each entry has the start's
sequence number, its x, the x and the last y of the plane before it, its own
first y, whether it lies two or more x steps after the plane before, and
whether the plane before it lies clear of the plane before that one (that
plane holds no voxel, or its rows lie beyond those of the plane before it,
more than one y step away). The plane scout fills the table. It keeps a
sequence number, the x and y of the voxel before it, the first y of its
plane and of the plane before, and a register with the x and y fields of one
line. It takes every line that brings its own, asks for its line itself
while an entry is free, and enters each voxel whose x differs from the voxel
before it while an entry is free. It stops at the current list's end until
that end leaves the map generator, and takes the next list's first voxel
without an entry. A scout that the release has passed goes on from the
release, and then does not know the plane before its first plane. An entry
leaves the table once the release has passed it, so the table holds the four
plane starts nearest the release however many planes the ring holds.

The table is looked up for one row a cycle, the next row in turn that is
neither finished nor past its head, and a hit reaches that row two cycles
later. The lookup takes, in this order: the list end, when the row's plane
lies after the list's last plane, or in it beyond its last voxel's y (known
once the scout waits at the list's end, which holds the y of the voxel before
it); the start of the plane after
the row's plane, when the plane ends below the row's y (a plane end); and
the start of the row's plane. A hit also serves the rows of the same dx above
the row at the same center, whose ranges lie at or above its range.

The plane table, the takeover from the row one y step up, and the last plane
of each list remove the long scans at plane changes, beside walls and at the
end of a list; plane ends remove those of rows whose plane holds no row at or
above their range.

Parking
-------

A row with dx = -1 whose plane x - 1 holds nothing that this or a later
center of plane x reads would hold the release on keys that no later center
needs. With 768 voxels in plane 800 and none in 799, it holds the release on
plane 800's first voxel for the whole plane, the ring fills, and the first
centers of the planes after wait for the ingress.

So such a row parks: when it takes a center, it finishes it at once, with no
candidate and its pointer on the center, if

- plane x - 1 holds no voxel, or its rows lie beyond those of plane x, more
  than one y step away, or the row parked at a center of plane x before; and
- plane x + 1 holds no voxel at or below y + 1, whose centers read plane x
  through their rows with dx = -1: the plane after x lies two or more x steps
  on, or its first y lies above y + 1.

A probe of the plane table gives both from the entry that starts the plane
after the oldest center's plane, a cycle later, and stays on its plane while
the oldest entry holds no center. A row in the list's last plane, which has
no such entry, and a row whose center lies in another plane do not park. The
voxels that a parked row passes lie in plane x - 1 beyond every row that
plane x reads, and in plane x before the center, which plane x + 1 does not
read, so no match is lost and no flag changes. A row that holds a recorded
key (specification, Ring capacity and overflow) compares the center as
before, so that its flag stays as defined.

Once a list's end has passed the rows, each row holds the end's sequence
number, so the release reaches the end of the list when its last match has
been read. A center at or after a queued layer swap does not issue its first
match until the swap has been broadcast.

Row walker
----------

A row with dy = +1 whose row y + 1 is empty has its head after the last voxel
of row y. At the first center of each y it would scan the whole of row y, one
line every four cycles, since no takeover or table serves it.

The row walker finds where such rows end before their first center. It keeps
a line address and the (x, y) of the last key of the line where it started.
It takes every line that brings its own and asks for its line itself only
when the line lies eight or more lines ahead of the release, which keeps it
off the lines that the rows are about to read. A line whose last key has
another (x, y), or the line of the current list's end, closes the walked row,
since every key before that line has an (x, y) at or below the walked one. The
row with dx = 0, dy = +1 whose range lies in y + 1 of the walked row then
takes the start of the closing line as its donor, where the other rows take
the row one y step up. Once that row has finished its center, the walker
reads the closing line again and walks the row of its last key. A walker that
the release has passed starts again from the release.

Seek
----

A row with dy = -1 or +1 whose compare passed its whole line below its range
offers its scan to the seek. In the next cycle the first such row in row
order that still searches hands it over, while the seek is free, with its
lower bound and its pointer's line. The seek reads the lines from there,
asking for the lower of the next two that is not already on its way, so that
with the port free it reads a line a cycle, and compares the last key of each
line that arrives, in order, with the row's lower bound. Each line that it
compares goes, in its cycle, into the line registers of the row and of the
rows of the same dx above it at the same center, unless a row's register
already holds the key at its scan in a later line; the keys of a line below
the range lie below all these rows' ranges. The first line whose last key
reaches the range is a find: in the next cycle these rows jump to its start,
in place of a table hit, which then serves no row, and the seek is free
again. The row does not ask for lines of its own while the seek serves it.
The seek stops when its row finishes, finds its head, takes another center
or falls behind the release, and at a line that is not yet written in full
or holds the list end, where the row goes on from the line's start. A row
that another source moves past the seek's next line takes the seek with it
from the next cycle.

Figures
-------

Figures at C = 4 (four cycles per match) are from
``python3 model/bank_schedule.py --spot``, those at C = 8 (two cycles per
match) from ``python3 model/bank_schedule.py --spot --channels 8``, at
commit 547535f. C4 cyc and C8 cyc are cycles per voxel, C4 rat and C8 rat
their ratio to 16n/C. Writes and the reads of the rows, the center fetch, the
plane scout, the row walker and the seek are line accesses per voxel at
C = 4.

The cases are a 10 x 10 x 10 block (dense), 4,000 voxels without neighbors over
400 planes (sparse), ground with a wall of 40 voxels in one plane (wall), flat
ground at z = 0 on even x and y (even x), every second x, y and z of the block
x = 800 to 806, y = 10 to 56, z = 0 to 62, its first 2,400 keys (long rows),
the same for x = 600 to 698, y = 10 to 20, z = 0 to 14 (short planes), and
4,000 voxels without neighbors in x 0 to 99, y 0 to 59, z 0 to 63 (isolated).
The sparse-row cases follow a dense list of 100 voxels, and only their own
centers are counted: planes in pairs four x apart with every second y from
10 to 32 and every second z (plane pairs), full rows in z on every fourth y
of every second plane (fourth rows), three planes two x apart with one voxel
in the plane after each of the first two (lone voxels), planes one x apart
whose rows alternate between y 10 to 20 and y 30 to 40 (staggered), and
three lists of random rows (rows 1 to 3), each of 2,400 voxels but lone
voxels (2,306). The spot cases, also after the dense list, are random voxels
in a block (scatter), random rows (rows 14, 15), short planes of random size
and density (planes), ground with walls (walls), and planes two x apart with,
after three planes in five, one voxel at a random (y, z) in the plane between
(lone 1, lone 2).

============  ======  =====  =======  =======  =======  =======  ======  =====  ======  =====  ======  =====
case          voxels  n      C4 cyc   C4 rat   C8 cyc   C8 rat   writes  rows   center  scout  walker  seek
============  ======  =====  =======  =======  =======  =======  ======  =====  ======  =====  ======  =====
dense         1,000   21.95  87.81    1.0000   43.90    1.0000   0.250   11.85  0.001   0.222  0.337   0.193
sparse        4,000   1.00   4.004    1.0009   3.197    1.5984   0.370   0.985  0.001   0.241  0.000   0.362
wall          1,100   8.81   35.22    1.0000   17.99    1.0215   0.290   4.356  0.001   0.245  0.250   0.463
even x        2,400   1.00   4.000    1.0000   2.997    1.4985   0.250   0.550  0.000   0.208  0.038   0.274
long rows     2,400   1.00   4.000    1.0000   2.995    1.4977   0.250   0.395  0.000   0.170  0.273   0.095
short planes  2,400   1.00   4.003    1.0006   2.994    1.4971   0.250   0.583  0.000   0.245  0.002   0.133
isolated      4,000   1.00   4.011    1.0028   3.306    1.6529   0.373   1.377  0.002   0.248  0.296   0.321
plane pairs   2,400   1.96   7.900    1.0077   4.795    1.2231   0.274   1.356  0.000   0.255  0.291   0.300
fourth rows   2,400   2.97   11.87    1.0000   6.394    1.0771   0.274   1.461  0.000   0.251  0.276   0.128
lone voxels   2,306   1.00   4.000    1.0000   2.989    1.4944   0.282   0.532  0.000   0.261  0.291   0.173
staggered     2,400   1.00   4.000    1.0000   2.994    1.4971   0.274   0.530  0.000   0.255  0.291   0.109
rows 1        2,400   3.01   12.07    1.0029   6.569    1.0915   0.353   1.631  0.000   0.304  0.215   0.274
rows 2        2,400   3.00   12.05    1.0046   6.594    1.0990   0.362   1.643  0.001   0.282  0.245   0.261
rows 3        2,400   3.32   13.39    1.0082   7.415    1.1164   0.328   2.094  0.002   0.273  0.140   0.383
scatter 4     2,400   1.57   6.282    1.0003   3.887    1.2378   0.421   2.105  0.002   0.258  0.012   0.340
scatter 5     2,400   1.13   4.508    1.0004   3.230    1.4332   0.395   1.483  0.000   0.258  0.047   0.363
rows 14       2,400   3.74   15.04    1.0054   8.096    1.0826   0.307   2.214  0.000   0.263  0.263   0.333
rows 15       2,400   2.78   11.15    1.0037   6.253    1.1256   0.313   1.647  0.001   0.258  0.225   0.284
planes 6      2,400   5.57   22.37    1.0036   11.33    1.0168   0.501   3.235  0.003   0.258  0.152   0.392
planes 7      2,400   6.12   24.52    1.0011   12.35    1.0084   0.475   3.462  0.002   0.258  0.172   0.326
walls 8       2,400   7.46   29.85    1.0000   14.96    1.0026   0.397   4.076  0.000   0.257  0.264   0.427
walls 9       2,400   8.24   32.95    1.0000   16.55    1.0046   0.378   4.582  0.000   0.258  0.282   0.415
lone 1        2,400   1.00   4.289    1.0670   3.341    1.6621   0.279   0.540  0.001   0.257  0.282   0.239
lone 2        2,400   1.00   4.310    1.0720   3.296    1.6399   0.279   0.549  0.000   0.258  0.285   0.240
============  ======  =====  =======  =======  =======  =======  ======  =====  ======  =====  ======  =====

With n = 1 the isolated case uses 2.6 line accesses per voxel, against the
four cycles that such a voxel is given. At C = 4 every case but lone 1 and
lone 2 is within 1% of 4n, the sparse-row cases among them. The top's bench
measures the sparse-row lists at the ports (``make check-sparse-rows``, commit
24aef24): plane pairs 1.0081, fourth rows, lone voxels and staggered planes
1.0000, its three lists of random rows 1.0085, 1.0084 and 1.0063, and four
lists that miss the target, lone 1 1.0768, lone 2 1.0665, and lists H and I
below, 1.0313 and 1.0365.

Lone 1 and lone 2 miss 4n by 6.7% and 7.2% in the model. In lone 1 the lone
voxel (805, 26, 12) lies within the rows of plane 806 (y 10 to 42), so the
rows with dx = -1 of plane 806 do not park. Past y = 27 they find plane 805
passed and hold the release on the start of plane 806 for the rest of the
plane. The ring then fills, and the center (807, 49, 55) waits 343 cycles for
its rows with dx = +1, which read the last rows of plane 808, 672 voxels after
its start.

List H holds planes 806 (rows y 11 to 17), 809 (y 22 to 30) and 810 (y 12 to
30), and takes 1.0312 in the model. At the first center of plane 809, with
planes 807 and 808 empty, the rows with dx = +1 take the start of plane 810
from the plane table and must pass its rows y 12 to 20, about 40 lines, before
their range. The table gives the starts and ends of planes and nothing gives
a start inside a plane, so the seek reads these lines one at a time, and the
center waits 96 cycles. List I (planes 396 and 398, rows y 10 to 30, with the
voxel (397, 21, 23)) misses for the same reason at its lone voxel, 1.0364 in
the model. Such lists are legal, so the throughput target is not met for
every list.

At C = 8 the schedule is the one sized for C = 4. A center takes at least 2n
cycles, the pace of the issue stage, and in these cases a list takes 0.50
(dense) to 0.83 (lone 1) of the cycles of 4n a center, the rate of C = 4, lone
1 and lone 2 included.

The RTL of the map generator follows this model cycle for cycle, which the
unit bench checks on its 28 cases (``make check-mapgen-unit``).
