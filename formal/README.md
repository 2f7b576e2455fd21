Behind invariant of the map generator rows
==========================================

`make check-behind-proof` runs `formal/behind_proof.sh`, which checks with
SymbiYosys that the release passes a row's pointer only at an overflow release
and otherwise stays at or below every row's pointer, and that each row's
registered `behind` flag matches its scan. The target passes only on a proof.
At present no proof closes, and the target fails at its bounded check
(Status).

Model
-----

The sources are `rtl/sce_pkg.sv`, `rtl/sce_clock_gate.sv`,
`rtl/sce_mapgen.sv`, `rtl/sce_mapgen_row.sv` and `rtl/sce_mapgen_planes.sv`,
read unchanged at full size. `sce_mapgen_row_behind.sv` is bound into every
row and asserts the bench's three row checks (`behind_passes`,
`behind_moves`, `behind_flag`) with the expressions of
`tb/sce_mapgen_row_checks.sv`.

The solvers see a single clock, so `clock_gates.py` turns every flop behind an
`ICGx1_ASAP7_75t_R` into an enable flop on the ungated clock, with the gate's
enable. This is exact for the cell, which latches its enable while the clock
is low.

`sce_mapgen_proof.sv` is the top. Its inputs are free except for these
constraints, each of which the ingress and the voxel ring keep:

- Reset is applied in the first cycle, and `scan_en` is low as in the func
  mode. Later resets and `ring_clear` are free.
- `seq_written` is cleared with the map generator, only moves forward and is
  never more than a ring past the release, since a voxel is accepted only into
  a released slot.
- A plane start is an accepted voxel, less than a ring past the release. The
  first voxel of a list follows the last end of list at that end's sequence
  number. Later plane starts of a list rise in x and in sequence number.
- An end of list is held until it is taken. It lies after the last plane start
  of its list, counting a plane start in the same cycle, at or after
  `seq_written` and at most a ring past the release. An empty list ends where
  the list before it ended.
- A coordinate read returns data only in the cycle after a request.

Key data, `slot_free`, `result_empty` and the swap inputs are free.

The plane table is filled by the map generator's plane scout from the key
data, which is free here, so the plane constraints now bear only on the plane
of each list end. Free keys can place two table entries over one plane, which
the ingress's key order rules out in a run, and `jump_seq` is then the OR of
their sequence numbers. When the ingress still filled the table, the check
failed within nine cycles without the plane constraints for that reason.
Without the room check on `seq_written` it fails within fifteen cycles, since
the written pointer can then lap the release.

The row walker reads the free key data as well, so it may offer the row with
dx = 0, dy = +1 any line. That row takes the line only ahead of its pointer
and within a ring of the release, as it takes a takeover.

Tasks
-----

The script first applies `tests/cases/behind_proof/fault.sed` to a copy of
`sce_mapgen.sv` in its build folder, which sets the release one past the
smallest hold, and requires the bounded task to fail on `behind_passes`. It
then runs the bounded task on the RTL as it stands, and then the proof task.

| task | engine | limit |
|------|--------|-------|
| bounded | `abc bmc3` | 14 cycles from reset |
| prove | `abc pdr` | 20 minutes |

Status
------

The bounded task fails on the RTL of commit 547535f at step 13 (after 227
seconds in `make check-behind-proof`'s script),
on `behind_passes`, `behind_moves` and `behind_flag` of rows 0 to 4. Free
keys put the head of these rows past the next centers: row 4 (dx = 0,
dy = 0) stands at sequence 4 for the center at 0, starts at the center at 1
and then at 2 (Coordinate bank schedule, Center starts), and row 0
(dx = -1, dy = -1) stands at 4 for the center at 1 and parks on the center
at 2 (Parking). Each pointer moves back to 2, below the 4 that the release
had already taken as their hold, and the release then moves to 3. The same
failure, at the same step, was read on the RTL of commit 8f58d11 at rows 0,
3 and 4. The trace of commit 547535f was read at rows 0 and 4. With keys in
order the head of each of these rows lies at or below its center (by
reasoning, not proved), so a later center never lies below it and neither a
center start nor parking moves a row back; the model's free keys do not give
that order. The fault case failed on the RTL of commit 547535f, as it must,
after 243 seconds. The fault
case first fails at cycle 13, and a cover run first reached an overflow
release at cycle 17, so even a passing bound would reach only the first
release moves after reset and no overflow release.

The proof does not close. `abc pdr` proved none of the 27 assertions in the
target's 20 minutes, nor in 40 minutes of an earlier run with a looser
constraint on `seq_written`, and stopped at frame 9 both times. Plain
k-induction with yosys-smtbmc and yices passes its base case and fails its
step at depths 3 and 6 on states that cannot be reached. In them the four
release stages hold gaps that no row pointer produced, and the release moves
past a pointer on such a candidate. Closing the induction needs helper
invariants that tie each stage, the window's records, the plane table and the
rows' line registers to the rows' pointers. They must hold in 11-bit sequence
arithmetic where a row may lie up to a ring behind the release and up to a
ring ahead of it.

The end-of-list constraint first compared an end of list with the plane
start of the cycle before only. A plane start and an end of list in the same
cycle could then put the end before the start, which the ingress never does,
since it raises `plane_valid` a cycle after the accept and its `eol_seq` is
then already the next sequence number. A bounded run from reset reached such a
state in cycle 2, with a plane start at 343 entering the plane table while an
end of list at 258 was taken. The constraint now counts a plane start of the
same cycle, and a first plane start in that cycle opens the list. With it the
bounded task passed its 14 cycles in 216 seconds, and the fault case failed on
`behind_passes` at cycle 13. A run of `formal/behind_proof.sh` with the new
constraint gave the same: the fault case failed after 161 seconds, the bounded
task passed after 200 seconds, and `abc pdr` timed out after 1,201 seconds
without a status, its last frame being 7.

With the plane scout in the map generator, a run of `formal/behind_proof.sh`
gave: the fault case failed after 144 seconds, the bounded task passed its 14
cycles after 151 seconds, and `abc pdr` timed out after 1,202 seconds.

Helper assertions for the induction were tried, 66 of them over the release
stages, the window's records, the list-end queue, the plane table and the rows'
line registers. They compare sequence numbers by their offset ahead of the
release and count a value behind the release as zero. About 30 rounds of
k-induction at depth 3 were run with yosys-smtbmc and yices, the later ones
with the corrected constraint, and each step run took between 15 seconds and 4
minutes. Each counterexample but the last was answered by a new or tighter
helper. The step never passed, so no helper is proven and none was kept. The
last failing step starts from a row whose line register has the row's scan
line and a fill of 4 while the written pointer is one past the start of that
line, which in a run could only be a line kept from an earlier pass around the
ring. Ruling this out needs a bound on how far a row can move without loading
a line. No such bound was found, and it is not known whether the state is
reachable.
