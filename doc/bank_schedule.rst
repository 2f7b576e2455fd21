Coordinate bank schedule
========================

The four coordinate banks give one line access a cycle: one address in all
four banks, either a read of four consecutive keys or the ingress's write of up
to four keys with per-bank enables. The ingress writes a line when it is full,
at an end of list, or after four cycles without a new voxel. A write that has
waited one cycle wins over a read. Otherwise the map generator reads, in this
order: the oldest voxel's line during an overflow release, lines for the rows
that were at the oldest unfinished center in the cycle before, lines for the
other rows, the next center's line, the row walker's line and the plane
scout's line. A line that is already on its way to the map generator is not
asked for again.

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

Plane starts
------------

A row whose dx plane starts later jumps to the first voxel at or above that
plane, taken from a table of four plane starts. The plane scout fills the
table. It keeps a sequence number, the x of the voxel before it and a register
with the x fields of one line. It takes every line that brings its own, asks
for its line itself only while two entries are free, and enters each voxel
whose x differs from the voxel before it while an entry is free. It stops at
the current list's end until that end leaves the map generator, and takes the
next list's first voxel without an entry. An entry leaves the table once the
release has passed it, so the table holds the four plane starts nearest the
release however many planes the ring holds. A scout that the release has
passed goes on from the release.

The table is looked up for one row a cycle, the next row in turn that is
neither finished nor past its head, and a hit reaches that row two cycles
later. At a plane change only the rows that still search are visited. A hit
for a row with dy = -1 or 0 also serves the other rows of its dx at the same
center, which search the same plane. A row with dy = +1 may search the plane
after it, when its y + 1 is past the grid, so its hit serves it alone.

The plane table, the takeover from the row one y step up, and the last plane
of each list remove the long scans at plane changes, beside walls and at the
end of a list in the first seven cases of the figures below. The table gives
a plane's start and no start inside a plane, so the sparse-row cases still
have long scans (Sparse rows).

Planes beside empty planes
--------------------------

A row with dx = -1 whose plane x - 1 is empty has its head on the first voxel
of plane x. Such a row would hold the release there for the whole plane,
although no later center needs that plane through this row when plane x + 1
is empty too. With 768 voxels in plane 800 and none in 799 or 801, the ring
then holds sequences 0 to 1,023 until plane 800's last center, and the first
center of plane 802 waits 535 cycles for the ingress to write the first voxel
of plane 804.

So a center gets a skip mark when it enters the window if neither plane
x - 1 nor plane x + 1 holds a voxel of its list. Plane x - 1 is known from the
center before, whose x is at most x - 2, or from the center being the first of
its list. Plane x + 1 is known from the gap record: the last plane of the
ingress's current list whose next plane lies two or more x steps on. The
record is used only while no list end is queued, so it is of the centers'
list. A row with dx = -1 finishes a marked center at once, with no candidate
and its pointer on the center, and the release follows the centers through
the plane. The voxels it passes are all in plane x, which from then on only
the rows with dx = 0 need, so no match is lost and no flag changes. A row
that holds a recorded key (specification, Ring capacity and overflow) compares
the center as before, so that its flag stays as defined.

Once a list's end has passed the rows, each row holds the end's sequence
number, so the release reaches the end of the list when its last match has
been read. A center at or after a queued layer swap does not issue its first
match until the swap has been broadcast.

Long rows
---------

A row with dy = +1 whose row y + 1 is empty has its head after the last voxel
of row y. At the first center of each y it would scan the whole of row y, one
line every four cycles, since no takeover or table serves it. With 32 voxels
a row this cost 25 cycles at each new y in the long-rows case.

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

Figures
-------

Figures at C = 4 (four cycles per match) are from
``python3 model/bank_schedule.py``, those at C = 8 (two cycles per match)
from ``python3 model/bank_schedule.py --channels 8``. C4 cyc and C8 cyc are
cycles per voxel, C4 rat and C8 rat their ratio to 16n/C. Writes and the
reads of the rows, the center fetch, the plane scout and the row walker are
line accesses per voxel at C = 4.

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
voxels (2,306).

============  ======  =====  =======  =======  =======  =======  ======  =====  ======  =====  ======
case          voxels  n      C4 cyc   C4 rat   C8 cyc   C8 rat   writes  rows   center  scout  walker
============  ======  =====  =======  =======  =======  =======  ======  =====  ======  =====  ======
dense         1,000   21.95  87.81    1.0000   43.90    1.0000   0.250   11.85  0.001   0.182  0.337
sparse        4,000   1.00   4.004    1.0010   3.226    1.6129   0.370   0.983  0.001   0.133  0.000
wall          1,100   8.81   35.22    1.0000   18.23    1.0349   0.290   4.657  0.001   0.151  0.250
even x        2,400   1.00   4.000    1.0000   3.002    1.5012   0.252   0.546  0.000   0.251  0.210
long rows     2,400   1.00   4.000    1.0000   2.996    1.4979   0.250   0.456  0.000   0.173  0.278
short planes  2,400   1.00   4.030    1.0074   3.099    1.5494   0.250   0.755  0.000   0.250  0.223
isolated      4,000   1.00   4.008    1.0021   3.300    1.6499   0.373   1.421  0.002   0.210  0.328
plane pairs   2,400   1.96   8.137    1.0379   5.206    1.3281   0.274   1.880  0.000   0.246  0.292
fourth rows   2,400   2.97   12.30    1.0358   6.395    1.0773   0.275   1.746  0.000   0.250  0.276
lone voxels   2,306   1.00   5.332    1.3329   3.656    1.8278   0.275   1.095  0.000   0.246  0.291
staggered     2,400   1.00   4.888    1.2220   3.784    1.8921   0.274   0.925  0.000   0.086  0.280
rows 1        2,400   3.01   12.24    1.0168   6.969    1.1579   0.277   1.863  0.002   0.251  0.299
rows 2        2,400   3.00   12.17    1.0141   6.790    1.1317   0.275   1.847  0.005   0.252  0.295
rows 3        2,400   3.32   13.57    1.0217   7.730    1.1639   0.328   2.490  0.004   0.252  0.119
============  ======  =====  =======  =======  =======  =======  ======  =====  ======  =====  ======

With n = 1 the isolated case uses 2.3 line accesses per voxel, against the
four cycles that such a voxel is given. The dense, wall, even-x and long-rows
cases issue with no gap between centers. The sparse case is 0.10% above 4n
and the isolated case 0.21%, with gaps of one to four cycles at a few new
(x, y). Short planes are 0.74% above 4n: they lose three cycles at the second
row of a plane, and only while the ingress still writes the list. A window of
three centers left the isolated case at 2.2% and short planes at 1.4% above
4n, and a window of two leaves the sparse case 15% above it.

At C = 8 a center with one match takes 3.00 to 3.30 cycles in the first
seven cases, against the two cycles of 16n/C, while the dense case meets 2n
and the wall case runs 3.5% above it. The sparse-row cases run 7.7% to 89%
above 2n.

Sparse rows
-----------

The sparse-row cases miss 16n/C by 1.4% to 33% at C = 4, since rows compare,
one line every four cycles, lines that hold none of their candidates, and
rows hold the release on voxels that no later center needs:

- A row with dx = -1 or +1 whose range lies above every row of its plane
  takes the plane's start from the table and compares the whole plane
  (staggered: 375 cycles at the first center of every second plane).
- A row with dx = -1 beside an empty plane x - 1 stands on the first voxel
  of plane x and holds the release there for the whole plane when plane
  x + 1 holds a voxel, so the ring fills and the next plane's centers wait
  for the ingress (lone voxels: 1,484 cycles at the center (801, 58, 0)).
- At the first center of a new y, the row with dx = 0, dy = -1 compares the
  whole row before it when the y in between is empty, and the rows with
  dx = -1 or +1 and dy = -1 or +1 compare a row of their plane that holds
  none of their candidates (plane pairs, fourth rows).

The top's bench measures the same lists at the ports (``make
check-sparse-rows``), where they fail.

The RTL of the map generator follows this model cycle for cycle, which the
unit bench checks on every case.
