r12: first full pass of both levels
===================================

Both levels built by ``make`` from the RTL of c1095c0 with the flow of the
commits named below, then a whole ``signoff run`` of each.

Partition
---------

Flow of commit 29d450b (``make partition abstract``): chains cut in tree order
after the tree, HB cells for hold, and global-route repair of the nets held
constant in every mode under the shift constraints with a 10% slew margin.

.. image:: r12_partition_route.png

=====================================  =========================  =========================
figure                                 r07                        r12
=====================================  =========================  =========================
hold buffers at the tree stage         1,011                      210
setup after the tree stage             +28.7 ps                   +16.6 ps
detailed route                         0 violations               0 violations, 23 min
                                                                  (6 threads)
sign-off setup, SS                     +10.8 ps                   +15.0 ps (``rst_n`` to the
                                                                  weight gate's enable)
sign-off hold                          +7.6 ps                    +1.6 ps
static IR drop, VDD and VSS            0.335%                     0.332% and 0.335%, worst at
                                                                  ``u_weight_store.u_bank1.u_macro``
power (workload, TT)                   22.9 mW                    22.8 mW
mutants, all and control               93.3%, 90%                 93.3% (28 of 30),
                                                                  90% (18 of 20)
verdict                                SIGNOFF PASS, 28 checks    SIGNOFF PASS, 27 checks
=====================================  =========================  =========================

The first whole run of this pass failed ``electrical``: 18 pins at SS and 20
at FF over the 0.32 ns slew limit (worst 0.333 ns at FF, ``_21439_/B``), all
on a 60-load net that is constant in func and so was not repaired at global
route. Global route now repairs under the shift constraints first, as
detailed placement does; the second run passed and is the one recorded in
runs/signoff.csv.

.. image:: r12_partition_ir.png

Two of the project's own checks failed on the new final netlist, since their
chain tracers followed buffers but not the HB delay cells that hold repair
now puts on scan links: the scan shift simulation ("chain 0 ends at net
scan_in[0] after 0 flops") and the floorplan check ("1762 scan flops are on no
chain"). Both now follow HB cells; the partition's two chains of 881 flops
then flush, and the floorplan check passes on its final DEF.

The same databases came out of the partition's clock tree, global route and
detailed route with 6 and with 8 threads.
