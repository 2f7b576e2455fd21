r16: both levels with the closure changes, a development run
=============================================================

Both levels built by ``make`` from the RTL of c1095c0 with the flow of
ef11c37, 8 threads, in a clone whose build/ was kept between restarts, so it
is no clean run. The stages that changed were rerun from their stamps. Its
logs and pictures were lost with the machine it ran on, so this record gives
the figures as they were read from the logs during the run, and no picture.
The ECO stage of 3f67402 was written after it and was not run here.

What it decided
---------------

- Setup on the hand-off parasitics. r15's flow report read the SDC before the
  SPEF, so ``set_propagated_clock`` and the port budgets took their reference
  register's arrival from a netlist without wires (422.1 ps). flow/report.tcl
  now reads the SPEF first. The SPEFs of the routed, ECO and final databases
  are the same: all 50,344 net capacitances of the top are equal. On r16 the
  final report and the ECO agree (setup +0.5 ps at SS in func and mbist).
- Repeatable builds. A rerun of the partition's last stage with the same
  inputs gave a byte-identical database, DEF, netlist and SPEF, and reruns of
  its tree, global route and views changed no file, so nothing after them was
  built again.
- Hold in shift. Repairing every hold path in shift put 81 buffers on the
  top's input ports and took func setup to -125.6 ps after the tree. Shift now
  repairs only the pins that func and mbist leave untimed (scan inputs and
  outputs). flow/hold.tcl holds this rule for both levels.
- Port hold. The resizer repairs hold only with HB4 (112 to 132 ps at SS),
  which the input paths cannot spare. 202 input endpoints were left at
  -8.9 ps after global route (RSZ-0064). Routing made the worst path,
  ``vox_in_data[44]``, 9.6 ps faster and clocked its register 2.7 ps later.
  Over all input endpoints, hold after routing moved against global route by
  -11.5 ps (first percentile), -8.3 ps (fifth) and -2.8 ps (median), while
  setup gained +12.5 ps (median). Hold repair now gives the endpoints left
  over the smallest delay cell (HB1), and the ECO stage repairs what routing
  takes.

Figures
-------

==========================  ====================  ===========================
figure                      sce_partition         pekan_sce
==========================  ====================  ===========================
global route, setup         +17.3 ps              +0.2 ps; hold -8.9 ps on
                                                  202 input endpoints
detailed route              0 violations, 1555 s  0 violations, 6525 s
after the ECO (swaps only)  setup +32.7 ps, hold  24 swaps; setup -6.0 to
                            +11.0 ps, all modes   +0.5 ps, hold -10.5 ps
final report (final.spef)   same as the ECO       setup +0.5 ps (func and
                                                  mbist), hold -10.5 ps in
                                                  every mode
flat timing                                       SS setup +0.5 ps; FF hold
                                                  -11.5 ps on input ports in
                                                  every mode; the bad case
                                                  (600 ps) rejected
==========================  ====================  ===========================

Partition stage times (s): synthesis 45, floorplan 8, scan 9, grid 1, global
placement 100, stitching 9, detailed placement 30, tree 163, global route 132,
detailed route 1555, ECO 72, final 21, GDS 10, report 52, views about 20 each.
The top's tree took 734 s and global route 1182 s.

Sign-off
--------

The partition's whole run on the power-virus workload passed every check but
``record``, which failed because the flow now has 4 timing exceptions against
5 recorded. The top's whole run was stopped with the machine, after its
corners, IR and gate-level checks had passed. Neither was recorded.
