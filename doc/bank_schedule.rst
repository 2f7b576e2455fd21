Coordinate bank schedule
========================

The four coordinate banks give one line access a cycle: one address in all
four banks, either a read of four consecutive keys or the ingress's write of up
to four keys with per-bank enables. The ingress writes a line when it is full,
at an end of list, or after four cycles without a new voxel. A write that has
waited one cycle wins over a read. Otherwise the map generator reads, in this
order: the oldest voxel's line during an overflow release, lines for the rows
that were at the oldest unfinished center in the cycle before, lines for the
other rows, the next center's line, and the plane scout's line. A line that is
already on its way to the map generator is not asked for again.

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
head's line again.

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

The plane table, the takeover from the row one y step up, and the last plane
of each list remove the long scans at plane changes, beside walls and at the
end of a list. Two long waits remain, both seen in the long-rows case:

- A row with dy = +1 whose row y + 1 is empty scans the whole of row y at the
  first center of each y, one line every four cycles, since no takeover or
  table serves it. With 32 voxels a row this costs 27 cycles at each new y.
- A row whose dx plane is empty keeps its pointer on the first voxel of the
  next plane, and the release stays there. The ring capacity rule
  (specification, Ring capacity and overflow) counts that voxel as held, so
  the release may not pass it. With 768 voxels in plane 800 and none in 799,
  the ring holds sequences 0 to 1,023 until plane 800's last center, and the
  first center of plane 802 waits 535 cycles for the ingress to write the
  first voxel of plane 804.

Once a list's end has passed the rows, each row holds the end's sequence
number, so the release reaches the end of the list when its last match has
been read. A center at or after a queued layer swap does not issue its first
match until the swap has been broadcast.

Figures
-------

Figures at C = 4 (four cycles per match) are from
``python3 model/bank_schedule.py``, those at C = 8 (two cycles per match)
from ``python3 model/bank_schedule.py --channels 8``. C4 cyc and C8 cyc are
cycles per voxel, C4 rat and C8 rat their ratio to 16n/C. Writes and the
reads of the rows, the center fetch and the plane scout are line accesses per
voxel at C = 4.

The cases are a 10 x 10 x 10 block (dense), 4,000 voxels without neighbors over
400 planes (sparse), ground with a wall of 40 voxels in one plane (wall), flat
ground at z = 0 on even x and y (even x), every second x, y and z of the block
x = 800 to 806, y = 10 to 56, z = 0 to 62, its first 2,400 keys (long rows),
the same for x = 600 to 698, y = 10 to 20, z = 0 to 14 (short planes), and
4,000 voxels without neighbors in x 0 to 99, y 0 to 59, z 0 to 63 (isolated).

============  ======  =====  =======  =======  =======  =======  ======  =====  ======  =====
case          voxels  n      C4 cyc   C4 rat   C8 cyc   C8 rat   writes  rows   center  scout
============  ======  =====  =======  =======  =======  =======  ======  =====  ======  =====
dense         1,000   21.95  87.81    1.0000   43.90    1.0000   0.250   12.27  0.001   0.182
sparse        4,000   1.00   4.034    1.0085   3.609    1.8044   0.375   0.962  0.021   0.159
wall          1,100   8.81   35.23    1.0002   18.25    1.0363   0.290   5.052  0.001   0.160
even x        2,400   1.00   4.004    1.0010   3.393    1.6967   0.250   0.515  0.037   0.250
long rows     2,400   1.00   5.489    1.3723   5.487    2.7437   0.250   0.963  0.250   0.250
short planes  2,400   1.00   4.515    1.1289   4.509    2.2544   0.250   0.852  0.250   0.250
isolated      4,000   1.00   4.141    1.0353   3.918    1.9590   0.393   1.471  0.076   0.217
============  ======  =====  =======  =======  =======  =======  ======  =====  ======  =====

With n = 1 the isolated case uses 2.2 line accesses per voxel, against the
four cycles that such a voxel is given. The dense case issues with no gap
between centers and the wall case is 0.02% above 4n. The sparse case is 0.85%
above 4n (worst gap seven cycles) and the even-x case 0.10%. The long rows,
short planes and isolated cases miss the target of 1.01 times 4n. Besides the
two waits above, a center that enters the window of three has about eight
cycles before its first match is due, and a row that needs two line reads in
turn takes longer. This costs one to twelve cycles at many new (x, y) and
plane changes. A window of four centers takes the isolated case to about 1.004
and the short planes to about 1.024 in the model, but its fourth entry cost
2,063 cells in the top's synthesis (49,090 against 47,027), over the ceiling
of 48,000. A window of two centers is not enough either: the sparse case then
runs 15% above 4n.

At C = 8 a center with one match takes 3.92 cycles in the isolated case and
3.39 in the even-x case, against the two cycles of 16n/C. The schedule reaches
16n/C at C = 8 only where n is large, as in the dense case.

The RTL of the map generator follows this model cycle for cycle, which the
unit bench checks on every case.
