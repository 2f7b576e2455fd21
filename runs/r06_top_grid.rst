r06: top power grid and SRAM row
================================

Static IR drop of ``pekan_sce`` at 1.25 times the power-virus power, on a new
placement of the top with the band SRAMs moved to the middle of the band and
the grid changed as below. Both rails now meet the top's 2.5% with about half
of it to spare::

   make top early-ir THREADS=4

   Net              : VDD
   Worstcase IR drop: 8.98e-03 V
   Percentage drop  : 1.28 %
   Net              : VSS
   Worstcase IR drop: 7.63e-03 V
   Percentage drop  : 1.09 %
   VDD worst instance u_partition2 at (62.9610, 45.5430): 9.0 mV, 1.28% of 0.70 V
   VSS worst instance u_partition3 at (197.4630, 45.9270): 7.6 mV, 1.09% of 0.70 V

Cause of the r05 figures
------------------------

The drop in r05 was not the grid's. ``analyze_power_grid`` adds the power that
the STA computes for every instance with a Liberty view to the figures given
by ``set_pdnsim_inst_power``, while its report prints only the latter as
"Total power". With the typical Liberty read and no SDC, the STA's vectorless
estimate for the r04 placement is 2.93 W, so the grid carried about 22 times
the intended 137.5 mW. On the r04 floorplan's global placement, legalized
without repair, the run gave 50.8% on VDD with the intended figures set and
50.1% with none set at all.

``early_ir.tcl`` now reads only the partition's typical view, which gives the
command units for ``set_layer_rc`` and carries no power, and it stops if the
STA still finds power of its own. With the cells' Liberty read in its place,
the run stops with::

   the STA sees 2.876 W of its own, which would add to the load

On the r04 placement and the grid as built, the intended load alone gives
1.78% on VDD and 1.72% on VSS. The M8 and M9 share, measured with the layers
below made ideal, falls from r05's 14.7 mV to 0.7 mV in the same way.

Grid defects
------------

The corrected runs still showed two faults in the band:

- Key banks 2 and 3 lost the M4-to-M5 vias under one of their two straps of
  each net. A core M5 strap crossed the end of their M4 rails, so 110 vias
  were removed (PDN-0195) on the r04 floorplan, and 110 were never built
  (PDN-0110) with the banks moved. pdngen only warns in both cases.
- Rows beside an SRAM halo start up to 5.3 um (5.0 um in r06) from the first
  M5 strap. With only M1 and M2 resistive, the r06 run gives 0.8 mV on VDD
  and 0.9 mV on VSS at such row ends, so they were left as they are.

The partitions are the worst points on both rails in every run. The tool
draws a partition's whole power at the middle of each of its 17 M6 pin straps
per net, so those pins, the V6 vias and the M7 straps near the middle carry it
all. In a sizing run with M6 alone made ideal, the partitions left the worst
list and the worst point moved to the band, at 2.9 mV.

Grid
----

The SRAMs now have M5 straps of their own, set 1.5 um from the macro's edge at
the core straps' pitch, with M4-M5 and M5-M6 vias. ``pdn.tcl`` writes
pdngen's failed-via report and stops if any via to an SRAM rail or a partition
pin failed. With the core straps alone over the SRAMs it stops with::

   110 vias to SRAM rails or partition pins failed, listed in .../4_pdn_failed_vias.rpt

M7 carries straps of half the width at half the pitch, which doubles the V6
vias onto the partition pins and the band's M6 while using the same share of
M7. M8 and M9, which carry no signals, are widened and brought closer:

=====  ===========================  ===========================
layer  r05                          r06, each net
=====  ===========================  ===========================
M5     0.12 um, 5.4 um pitch        same, and SRAM straps from
                                    the macro's edge
M6     0.288 um, 5.4 um pitch       same
M7     0.544 um, 10.8 um pitch      0.288 um, 5.4 um pitch
M8     1.6 um, 8.0 um pitch         1.8 um, 6.4 um pitch
M9     1.6 um, 8.0 um pitch         1.8 um, 6.4 um pitch
=====  ===========================  ===========================

The straps' metal covers 10.7% of M7 (10.1% before) and 56% of M8 and M9
(40% before). Each 16 um pad covers two or three M9 straps of its net, so a
rail has 264 source points instead of 240. The M6-M7 and M8-M9 vias keep
their cut pitches of 0.078 and 0.114 um.

The sizes were chosen on a legalized global placement of the first SRAM row
(below), with the intended load. The SRAM straps were added last, and did not
change the worst figures:

==========================================  ======  ======
straps changed                              VDD     VSS
==========================================  ======  ======
none                                        1.79%   1.72%
M7 0.288 um at 5.4 um                       1.69%   1.25%
M7 0.544 um at 5.4 um                       1.47%   1.10%
M8 and M9 2.0 um at 6.4 um                  1.44%   1.51%
M7 0.288 at 5.4, M8 and M9 1.6 at 6.4       1.37%   1.20%
M7 0.288 at 5.4, M8 and M9 1.8 at 6.4       1.29%   1.09%
M7 0.288 at 5.4, M8 and M9 2.0 at 6.4       1.20%   1.02%
M7 0.544 at 5.4, M8 and M9 2.0 at 6.4       1.09%   0.89%
==========================================  ======  ======

The 1.8 um straps stay below the 1.805 um width at which M8 wants two cuts
in every via. The 0.544 um M7 straps at 5.4 um would have doubled the strap
share of M7, the top's only vertical signal layer above M5.

SRAM row
--------

The SRAMs form one row across the middle of the band: a facing pair of
feature banks, the coordinate banks stacked two high in a facing pair, and a
second facing pair of feature banks. Centred on the die, the row failed the
floorplan check::

   FAIL u_gather is centred at x 82.4 um, not in the middle third

The placer had put the gather's 568 configuration-entry cells beside the
ingress, at 36 um. The row now sits 10.8 um east of the centre:

================================  ===========  =====================
bank                              orientation  x (um)
================================  ===========  =====================
u_feature_bank0                   MY           60.318 to 77.038
u_feature_bank1                   R0           91.098 to 107.818
u_key_bank0, u_key_bank1          MY           118.584 to 126.944
u_key_bank2, u_key_bank3          R0           155.034 to 163.394
u_feature_bank2                   MY           174.204 to 190.924
u_feature_bank3                   R0           204.930 to 221.650
================================  ===========  =====================

=========================================  =====  ===================  ====
unit centre after detailed placement (um)  r04    row centred (check   r06
                                                  failed)
=========================================  =====  ===================  ====
``u_ingress``                              30.1   39.6                 52.1
``u_gather``                               108.5  82.4                 118.2
``u_gather.bcast_data`` registers          105.9  94.6                 126.4
``u_result``                               221.6  240.3                241.6
=========================================  =====  ===================  ====

The broadcast register now sits 4 um from the die's centre line. The r04
order (coordinate banks west of the feature banks) moved east was also tried
through global placement. Centred on the die, it put the ingress at 117.9 um,
and 14 um west of that at 93.7 um, both outside the west third. The floorplan
check passes on this placement (ingress 52.1 um, gather 118.2 um, result
241.6 um, channels 10.788 um, utilization 0.513).

Timing at SS after detailed placement, ideal clocks:

=====  ====================  ====================
mode   r04 WNS / TNS (ps)    r06 WNS / TNS (ps)
=====  ====================  ====================
func   -295.1 / -97,512      -275.2 / -98,040
mbist  -285.1 / -117,007     -310.4 / -117,236
=====  ====================  ====================

Results
-------

.. image:: r06_top_ir.png

The picture shows the drop on VDD (left) and VSS (right) from 0 to 9.0 mV,
blue to red. Partitions and SRAMs are filled with the drop at their supply
pins.

==================================================  ===============  ===============
run                                                 VDD              VSS
==================================================  ===============  ===============
r05: r04 placement, grid as built, STA power added  378.0 mV, 54.0%  432.4 mV, 61.8%
r04 placement, grid as built                        12.5 mV, 1.78%   12.1 mV, 1.72%
r06 placement and grid                              9.0 mV, 1.28%    7.6 mV, 1.09%
r06, layers below M8 ideal                          0.3 mV, 0.05%    0.4 mV, 0.05%
==================================================  ===============  ===============

In the r06 run the partitions see 8.4 to 9.0 mV on VDD and 6.4 to 7.6 mV on
VSS, the SRAMs 2.9 to 4.5 mV, and the worst standard cell 4.9 mV on VDD and
5.3 mV on VSS, near x = 225 um. pdngen removed M5-M6 vias at five places:
four on the top edge of key banks 1 and 3, where an M6 strap crosses the
edge, and one on the bottom edge of key bank 0.

The feed points for sign-off's ir check are printed by
``scripts/bump_sources.py`` from the placed DEF and ``settings.tcl``, by the
same rule as ``early_ir.tcl``. They equal the early run's 264 points a rail.

Not run or not checked
----------------------

- DRC of the new straps. The closing notes cover 0.544 um on M7 and 1.6 um on
  M8 and M9 only, and no routing or sign-off drc was run.
- Sign-off's ir check, which needs the routed database and the workload's
  power. The early run's load is still the area split of r05.
- Package and bump resistance, the partitions' own drop and electromigration.
- The M5-M6 vias removed at the key banks' edges.
