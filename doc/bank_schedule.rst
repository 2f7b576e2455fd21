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

Rows run ahead of the oldest unfinished center within a window of eight
centers, and the issue stage takes finished centers from the same window. A
row whose head moves out of its line waits one cycle for the read. The plane
start table, the takeover from the row one y step up, and the last plane of
each list remove the long scans at plane changes, beside walls and at the end
of a list.

Figures from ``python3 model/bank_schedule.py``, in line accesses per voxel
and cycles per voxel at C = 8 (two cycles per match):

=========  ======  =====  ============  ======  ======  =========  ============
case       voxels  n      cycles/voxel  2n      writes  row reads  center reads
=========  ======  =====  ============  ======  ======  =========  ============
dense      1,000   21.95  43.90         43.90   0.250   7.541      0.001
sparse     4,000   1.00   2.080         2.000   0.289   1.248      0.083
wall       1,100   8.81   17.61         17.61   0.271   3.545      0.001
even x     2,400   1.00   2.004         2.000   0.250   0.519      0.206
=========  ======  =====  ============  ======  ======  =========  ============

The budget is therefore at most 1.7 line accesses per voxel when n is 1,
against the two cycles that such a voxel is given. The dense and wall cases
issue with no gap between centers, and the even-x case loses three cycles at
one plane change. The sparse case is 4.0% above 2n (worst gap nine cycles): a
row of the oldest center that meets a new line waits for its read once the
rows ahead have filled the window. The RTL (rtl/sce_mapgen.sv) follows this
model cycle for cycle, which the unit bench checks on every case.
