r05: early IR on the top floorplan
==================================

Static IR drop of ``pekan_sce`` at 1.25 times the power-virus power. The run
used the placed top from r04 (``build/pekan_sce/7_detail_place.odb``) and the
grid from ``flow/pekan_sce/pdn.tcl`` as it stands: M5 0.12 um and M6 0.288 um
at 5.4 um, M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 8.0 um. The analysis
is OpenROAD's ``analyze_power_grid`` on each rail, with the typical Liberty
loaded::

   make early-ir

which runs, from the repository's root::

   DESIGN=pekan_sce BUILD_DIR=$PWD/build/pekan_sce FLOW_DIR=$PWD/flow \
     PLATFORM_DIR=$FLOW_HOME/platforms/asap7 THREADS=4 \
     openroad -exit -no_init flow/pekan_sce/early_ir.tcl

The strap runs below add ``IR_STRAPS_ONLY=1`` and a different
``IR_VARIANT``. The variant grid also adds ``IR_STRAPS="2.0 1.2 6.4"``. Each
run writes its results to ``build/pekan_sce/ir/<variant>/``.

Load and sources
----------------

The load is the upper estimate, 110 mW at the typical corner, times 1.25,
which gives 137.5 mW, or 196 mA at 0.7 V. Each instance is given a fixed
power with ``set_pdnsim_inst_power``, so no switching activity is involved:

==========================  ==========================================
load                        at 1.25 times the power virus
==========================  ==========================================
each top 256x128 SRAM       3.75 mW
each top 256x32 SRAM        1.875 mW
each partition              20.40 mW at its M6 supply pins, of which
                            10.0 mW are its two 64x256 SRAMs
top standard cells          33.38 mW over 52,961 cells (7,577 um2),
                            in proportion to cell area
==========================  ==========================================

The SRAM figures take up 62.5 mW. The other 75 mW go to standard cells at a
single density, 3.5 uW per um2 at the power-virus load. That density applies
to the top's 7,577 um2 and to 2,362 um2 in each partition, the area read from
the partition's placed DEF. Tap and tie cells draw nothing.

The bumps form a 5 x 6 array at a 50 um pitch, centred on the die: x from
30.2 to 230.2 um and y from 17.8 to 267.8 um. VDD is where the column and row
indices sum to an even number, which gives 15 bumps a rail. Under each 16 um
pad, sources sit every 2 um along the two M9 straps of the pad's rail, so
each bump has 16 points and each rail 240. The model has no package or bump
resistance. The settings apply ``set_layer_rc`` values of 8.4e-3 to M8 and
8.9e-3 to M9. These are resistance per um in the Liberty's kilohm units, not
ohm per square. At the layers' 0.040 um default width the tool reads them as
0.336 and 0.356 ohm per square. The technology LEF gives M8 and M9 no
resistance at all.

The figures below were later found to be wrong (run r06): the analysis added
the STA's own power estimate, about 2.9 W, to the load that the script set.

Results
-------

Both rails fail by a wide margin over the full stack::

   Net              : VDD
   Worstcase IR drop: 3.78e-01 V
   Percentage drop  : 54.00 %
   Net              : VSS
   Worstcase IR drop: 4.32e-01 V
   Percentage drop  : 61.78 %

=============================================  ==================  ==================
run                                            VDD                 VSS
=============================================  ==================  ==================
full stack, grid as built                      378.0 mV, 54.0%     432.4 mV, 61.8%
M8 and M9 only, grid as built                  14.7 mV, 2.11%      13.2 mV, 1.89%
M8 and M9 only, 2.0 um straps at 6.4 um        7.6 mV, 1.08%       9.2 mV, 1.31%
=============================================  ==================  ==================

"M8 and M9 only" sets every layer from M1 to M7, and vias V1 to V6, to a
negligible resistance. What remains is the drop in M8, M9 and their vias.

Over the full stack, the worst instances are ``load_slew18098`` at (241.8,
161.7) on VDD and ``u_mapgen.u_planes.capture_row[2]_reg`` at (186.1, 158.8)
on VSS. Both sit in the band. At their supply pins the partitions see 37 to
49 mV. The feature SRAMs see 145 to 170 mV, and the key SRAMs 185 to 350 mV.
The drop spreads over the whole band (130 to 380 mV in 20 um bins) and is
smallest in the channels above and below it.

Cause
-----

The drop comes from the band's lower grid, not from M8 and M9. Four
diagnostic runs on VDD each kept one group of layers at its resistance and
made the rest ideal:

======================================  ===============
resistive layers                        VDD worst drop
======================================  ===============
M1 and M2 rails only                    126.9 mV, 18.1%
V1 to V4 only                           35.1 mV, 5.0%
M5 and M6 only                          69.9 mV, 10.0%
M8, M9, V7 and V8 only                  14.7 mV, 2.1%
======================================  ===============

With the rails alone resistive, the drop is near zero on most rows and rises
to 127 mV along rail stubs beside the SRAM halos. One example is x = 185 to
191 um, east of ``u_feature_bank3``, where the nearest M5 strap is several um
away. With M5 and M6 alone resistive, the worst point is ``u_key_bank3``, an
8.4 um wide macro that only one or two M5 straps reach. ``4_pdn.log`` also
reports 110 M4-to-M5 vias removed (PDN-0195) along x = 66.4 um, at the east
edge of key banks 2 and 3.

Sizing
------

At 1.25 times the power-virus load, the straps as built use 2.1% on VDD and
1.9% on VSS of the 2.5% share. That leaves about 0.4% for everything below
M8, against the 50% and more measured there. The 2.0 um straps at 6.4 um
(about 62% of M8 and M9 per direction, against 40%) bring the strap drop
down to 1.1% on VDD and 1.3% on VSS. That is not enough, because the 2.5% cannot be met by M8 and M9
alone. The band's M5 and M6 and its connections to the SRAMs need fixing
first:

- denser or wider M5 and M6 straps over the band;
- straps or rings that reach the rail stubs at the macro halos;
- more M5 straps over the 256x32 banks, and the vias that PDN-0195 removes
  restored.

The next run of this script on that grid should give the M8 and M9 figure.

Not done or not checked
-----------------------

- The variant was run only with the lower layers ideal. The full stack was
  not run on it.
- The figures come from OpenROAD's solver alone. Nothing cross-checks them.
  The rail figure is far above a hand estimate for rails fed every 5.4 um,
  so the stubs and the SRAM connections should be confirmed by looking at
  them in the layout before the grid is changed.
- The load is an area split of an estimate, not a vector-based power
  figure.
- A single source point per bump was not run for comparison.
- Package resistance, the partitions' own drop (budgeted at 0.5%) and
  electromigration are not included.
