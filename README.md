Pekan-SCE
=========

Pekan-SCE is a submanifold sparse-convolution engine for lidar backbones. It
runs 3x3x3 submanifold layers with 16 INT8 input and 16 INT8 output channels
over a coordinate-sorted voxel list, generates the neighbor map on chip from
the latest 1,024 voxels, and returns one INT8 result vector per voxel. It is
built in ASAP7 at 1.0625 GHz (941 ps) as a hierarchy: the top `pekan_sce` with
eight SRAMs and four copies of the hardened partition `sce_partition`, each
with two weight SRAMs.

LAYOUT_PICTURE

Targets and results
-------------------

RESULTS_TABLE

Status
------

STATUS

Using the repository
--------------------

Required tools: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

The test command, which CI runs, is

    bash .ci/run

TARGETS_LIST

Documents
---------

- doc/specification.rst: units, pipeline, policies, clocks, floorplan and budgets.
- doc/interface.rst: ports and registers, with the outcome where requests meet.
- doc/design_review.rst: the review findings, their fixes and their tests.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every open item with its figure and cause.
