THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

export THREADS PLATFORM_DIR
export FLOW_DIR := $(CURDIR)/flow
export TMPDIR := /tmp

RTL_sce_partition := $(addprefix rtl/,sce_pkg.sv sce_clock_gate.sv sce_sram_64x256.sv sce_weight_store.sv \
  sce_mac_array.sv sce_requant.sv sce_partition_bist.sv sce_partition.sv)
RTL_pekan_sce := rtl/sce_pkg.sv $(filter-out rtl/sce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PARTITION := build/sce_partition
TOP := build/pekan_sce
STAMP := flow/stamp.sh
MODES := func shift mbist

# $(1) script, $(2) log name; the design is the stem of the target, and each
# log ends with the stage's wall time
stage_time = echo "wall time $$(( $$(date +%s) - start )) s" >> $(1)
run_yosys = start=$$(date +%s); DESIGN=$* BUILD_DIR=$(CURDIR)/build/$* RTL_FILES="$(RTL_$*)" yosys -c $(1) > build/$*/logs/$(2).log 2>&1 \
  && $(call stage_time,build/$*/logs/$(2).log) || (tail -20 build/$*/logs/$(2).log; false)
run_openroad = start=$$(date +%s); DESIGN=$* BUILD_DIR=$(CURDIR)/build/$* openroad -exit -no_init $(1) > build/$*/logs/$(2).log 2>&1 \
  && $(call stage_time,build/$*/logs/$(2).log) || (tail -20 build/$*/logs/$(2).log; false)

.PHONY: all synth partition top abstract ci-flow check-floorplan check-floorplan-cases check-gds-cases clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: partition abstract top

synth: $(PARTITION)/synth.v $(TOP)/synth.v

partition: $(PARTITION)/final.gds $(PARTITION)/reports/final.rpt

abstract: $(PARTITION)/sce_partition.lef $(PARTITION)/sce_partition_ss.lib $(PARTITION)/sce_partition_tt.lib $(PARTITION)/sce_partition_ff.lib

top: $(TOP)/final.gds $(TOP)/reports/final.rpt

# synthesis
build/%/synth.hash: $$(RTL_$$*) flow/synth.tcl flow/abc_speed.script flow/%/settings.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/synth.v: build/%/synth.hash
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call run_yosys,flow/synth.tcl,1_synth)

# floorplan, with the partition's views at the top
build/%/2_floorplan.hash: build/%/synth.v flow/open.tcl flow/%/floorplan.tcl flow/%/settings.tcl constraints/%_func.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/2_floorplan.hash: $(PARTITION)/sce_partition.lef $(PARTITION)/sce_partition_ss.lib $(PARTITION)/sce_partition_ff.lib

build/%/2_floorplan.odb: build/%/2_floorplan.hash
	$(call run_openroad,flow/$*/floorplan.tcl,2_floorplan)

# scan flops
build/%/3_scan.hash: build/%/2_floorplan.odb flow/open.tcl flow/scan_swap.tcl flow/%/settings.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/3_scan.odb: build/%/3_scan.hash
	$(call run_openroad,flow/scan_swap.tcl,3_scan)

# power grid
build/%/4_pdn.hash: build/%/3_scan.odb flow/open.tcl flow/%/pdn.tcl flow/%/settings.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/4_pdn.hash: flow/pekan_sce/partition_grid.tcl

build/%/4_pdn.odb: build/%/4_pdn.hash
	$(call run_openroad,flow/$*/pdn.tcl,4_pdn)

# global placement
build/%/5_global_place.hash: build/%/4_pdn.odb flow/open.tcl flow/global_place.tcl flow/%/settings.tcl constraints/%_func.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/5_global_place.odb: build/%/5_global_place.hash
	$(call run_openroad,flow/global_place.tcl,5_global_place)

# scan chains
build/%/6_scan_stitch.hash: build/%/5_global_place.odb flow/open.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/%/settings.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/6_scan_stitch.odb: build/%/6_scan_stitch.hash
	$(call run_openroad,flow/scan_stitch.tcl,6_scan_stitch)

# repair and detailed placement
build/%/7_detail_place.hash: build/%/6_scan_stitch.odb flow/open.tcl flow/detail_place.tcl flow/block_pins.tcl flow/%/settings.tcl $(foreach mode,$(MODES),constraints/%_$(mode).sdc) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/7_detail_place.odb build/%/7_detail_place.def &: build/%/7_detail_place.hash
	$(call run_openroad,flow/detail_place.tcl,7_detail_place)

# clock tree, with hold repair at the fast corner
build/%/8_clock_tree.hash: build/%/7_detail_place.odb flow/open.tcl flow/clock_tree.tcl flow/gate_split.tcl flow/clock_rails.tcl flow/hold.tcl flow/scan_chains.tcl flow/block_pins.tcl flow/port_registers.tcl flow/%/settings.tcl flow/%/backend.tcl $(foreach mode,$(MODES),constraints/%_$(mode).sdc) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/8_clock_tree.odb: build/%/8_clock_tree.hash
	$(call run_openroad,flow/clock_tree.tcl,8_clock_tree)

# global routing and repair on routed wires
build/%/9_global_route.hash: build/%/8_clock_tree.odb flow/open.tcl flow/global_route.tcl flow/hold.tcl flow/%/settings.tcl flow/%/backend.tcl $(foreach mode,$(MODES),constraints/%_$(mode).sdc) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/9_global_route.odb: build/%/9_global_route.hash
	$(call run_openroad,flow/global_route.tcl,9_global_route)

# detailed routing and extraction, then the ECO on the extracted wires in a
# session of its own, which reads the routed database with its patches
build/%/10_routed.hash: build/%/9_global_route.odb flow/open.tcl flow/route_extract.tcl flow/%/settings.tcl flow/%/backend.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/10_routed.odb: build/%/10_routed.hash
	$(call run_openroad,flow/route_extract.tcl,10_route)

build/%/10_routed.spef: build/%/10_routed.odb ;

build/%/10_detail_route.hash: build/%/10_routed.odb build/%/10_routed.spef flow/open.tcl flow/route_eco.tcl flow/hold.tcl flow/eco_hold.tcl flow/%/settings.tcl flow/%/backend.tcl $$(wildcard flow/$$*/eco.tcl) $(foreach mode,$(MODES),constraints/%_$(mode).sdc) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/10_detail_route.odb: build/%/10_detail_route.hash
	$(call run_openroad,flow/route_eco.tcl,10_eco)

# the top's spacing repair on the ECO's routed database (flow/space_repair.tcl),
# which streams the database as the GDS below and checks it with
# scripts/metal_space.drc; the partition's final GDS had no gap for it to
# mend (run r35), and its final stage reads the ECO's database
ROUTED_sce_partition := 10_detail_route
ROUTED_pekan_sce := 11_space_repair

$(TOP)/11_space_repair.hash: $(TOP)/10_detail_route.odb flow/open.tcl flow/space_repair.tcl flow/gds.py scripts/metal_space.drc \
  flow/pekan_sce/settings.tcl flow/pekan_sce/backend.tcl $$(LEFS_pekan_sce) $$(GDS_pekan_sce) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/11_space_repair.odb: build/%/11_space_repair.hash
	export SPACE_LEFS="$(LEFS_$*)" SPACE_GDS="$(abspath $(GDS_$*))"; $(call run_openroad,flow/space_repair.tcl,11_space_repair)

# fill and the final database, DEF and netlists
build/%/final.hash: build/%/$$(ROUTED_$$*).odb flow/open.tcl flow/finish.tcl flow/%/settings.tcl flow/%/backend.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# one target stands for the stage: GNU make 4.4 remade a grouped target of
# these four after its stamp had run, however old the stamp
build/%/final.odb: build/%/final.hash
	export ROUTED_STAGE=$(ROUTED_$*); $(call run_openroad,flow/finish.tcl,final)

build/%/final.def build/%/final.v build/%/final.spef: build/%/final.odb ;

# routed timing, from the hand-off SPEF
build/%/reports/final.rpt: build/%/final.odb build/%/final.spef flow/report.tcl
	$(call run_openroad,flow/report.tcl,report)
	@grep -E '^final( \w+)?: ' build/$*/logs/report.log

# GDS, with the cells' layouts and the partition's merged in
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS_sce_partition := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
LEFS_pekan_sce := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(CURDIR)/$(PARTITION)/sce_partition.lef
GDS_sce_partition := $(CELL_GDS)
GDS_pekan_sce := $(PARTITION)/final.gds $(CELL_GDS)

build/%/final.gds: build/%/final.def flow/gds.py $$(GDS_$$*)
	start=$$(date +%s); klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=$* \
	  -rd def=$(CURDIR)/build/$*/final.def -rd out=$(CURDIR)/$@ -rd empty='fakeram.*' \
	  -rd lefs="$(LEFS_$*)" -rd gds="$(abspath $(GDS_$*))" > build/$*/logs/gds.log 2>&1 \
	  && $(call stage_time,build/$*/logs/gds.log) || (tail -20 build/$*/logs/gds.log; false)

# partition views, one corner a session
$(PARTITION)/abstract.hash: $(PARTITION)/final.odb $(PARTITION)/final.spef flow/open.tcl flow/abstract.tcl flow/sce_partition/settings.tcl constraints/sce_partition_func.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

run_abstract = start=$$(date +%s); DESIGN=sce_partition BUILD_DIR=$(CURDIR)/$(PARTITION) CORNER=$(1) openroad -exit -no_init flow/abstract.tcl \
  > $(PARTITION)/logs/abstract_$(1).log 2>&1 && $(call stage_time,$(PARTITION)/logs/abstract_$(1).log) \
  || (tail -20 $(PARTITION)/logs/abstract_$(1).log; false)

$(PARTITION)/sce_partition.lef $(PARTITION)/sce_partition_ss.lib &: $(PARTITION)/abstract.hash
	$(call run_abstract,SS)

$(PARTITION)/sce_partition_ff.lib: $(PARTITION)/abstract.hash
	$(call run_abstract,FF)

# the typical view serves sign-off's typical corner and power
$(PARTITION)/sce_partition_tt.lib: $(PARTITION)/abstract.hash
	$(call run_abstract,TT)

# the top's views, one corner a session, its partitions on their views of the
# same corner
$(TOP)/abstract.hash: $(TOP)/final.odb $(TOP)/final.spef flow/open.tcl flow/abstract.tcl flow/pekan_sce/settings.tcl constraints/pekan_sce_func.sdc \
  $(PARTITION)/sce_partition_ss.lib $(PARTITION)/sce_partition_tt.lib $(PARTITION)/sce_partition_ff.lib FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

run_top_abstract = start=$$(date +%s); DESIGN=pekan_sce BUILD_DIR=$(CURDIR)/$(TOP) CORNER=$(1) openroad -exit -no_init flow/abstract.tcl \
  > $(TOP)/logs/abstract_$(1).log 2>&1 && $(call stage_time,$(TOP)/logs/abstract_$(1).log) \
  || (tail -20 $(TOP)/logs/abstract_$(1).log; false)

$(TOP)/pekan_sce.lef $(TOP)/pekan_sce_ss.lib &: $(TOP)/abstract.hash
	$(call run_top_abstract,SS)

$(TOP)/pekan_sce_tt.lib: $(TOP)/abstract.hash
	$(call run_top_abstract,TT)

$(TOP)/pekan_sce_ff.lib: $(TOP)/abstract.hash
	$(call run_top_abstract,FF)

# hand-off views of both levels from their final databases, in build/handoff
VIEWS_sce_partition := $(addprefix $(PARTITION)/,final.odb final.gds final.spef sce_partition.lef sce_partition_ss.lib sce_partition_tt.lib sce_partition_ff.lib)
VIEWS_pekan_sce := $(addprefix $(TOP)/,final.odb final.gds final.spef pekan_sce.lef pekan_sce_ss.lib pekan_sce_tt.lib pekan_sce_ff.lib)

.PHONY: handoff
handoff: $(VIEWS_sce_partition) $(VIEWS_pekan_sce)
	scripts/handoff.sh

# partition through global placement, held to its constraints, macros and supplies
ci_run = MODE=$(1) STAGE=6_scan_stitch DESIGN=sce_partition BUILD_DIR=$(CURDIR)/$(PARTITION) \
  openroad -exit -no_init flow/$(2).tcl > $(PARTITION)/logs/$(3).log 2>&1

ci-flow: $(PARTITION)/6_scan_stitch.odb
	@status=0; \
	for mode in $(MODES); do \
	  $(call ci_run,$$mode,ci_constraints,ci_$$mode) || status=1; \
	  grep -E '^(FAIL|[a-z]+: )' $(PARTITION)/logs/ci_$$mode.log; \
	done; \
	$(call ci_run,,ci_layout,ci_layout) || status=1; \
	grep -E '^(FAIL|macros)' $(PARTITION)/logs/ci_layout.log; \
	exit $$status

# floorplan, scan and SLVT targets on the final levels
check-floorplan: $(PARTITION)/final.def $(TOP)/final.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/sce_partition/settings.tcl $(PARTITION)/final.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/pekan_sce/settings.tcl --block $(PARTITION)/sce_partition.lef $(TOP)/final.def

# each bad case must be rejected, for the reason that it was written for
check-floorplan-cases:
	@mkdir -p build/floorplan_cases
	@for case in tests/cases/floorplan/*/; do \
	  log=build/floorplan_cases/$$(basename $$case).log; \
	  block=; [ -f $$case/block.lef ] && block="--block $$case/block.lef"; \
	  if $(PYTHON) scripts/check_floorplan.py --settings $$case/settings.tcl $$block $$case/placed.def > $$log 2>&1; then \
	    echo "$$case: accepted, a failure was expected"; exit 1; \
	  elif ! grep -qF "$$(cat $$case/expected)" $$log; then \
	    echo "$$case: rejected, but not with: $$(cat $$case/expected)"; exit 1; \
	  else \
	    echo "$$case: rejected: $$(cat $$case/expected)"; \
	  fi; \
	done

# the via check of the top's M7 over the partitions on a bad copy of the grid
# stage's database: each fault of tests/cases/partition_grid/expected.txt
# must be reported
.PHONY: check-partition-grid-case
check-partition-grid-case: $(TOP)/4_pdn.odb
	@mkdir -p build/partition_grid_case
	@log=build/partition_grid_case/check.log; \
	ODB=$(CURDIR)/$(TOP)/4_pdn.odb openroad -exit -no_init -threads $(THREADS) \
	  tests/cases/partition_grid/mutate.tcl > $$log 2>&1; status=$$?; \
	if [ $$status != 0 ]; then echo "partition grid case: exit $$status"; tail -5 $$log; exit 1; fi; \
	while read -r fault; do \
	  if ! grep -qF "fault: $$fault" $$log; then echo "partition grid case: not reported: $$fault"; exit 1; fi; \
	  echo "partition grid case: reported: $$fault"; \
	done < tests/cases/partition_grid/expected.txt

# M1 to M3 spacing at every edge length (scripts/metal_space.drc), first on its
# cases, each of which must end with the exit status on the first line of
# NAME.expected and print each line after it, then on each level's whole GDS
.PHONY: check-metal-space check-metal-space-cases
check-metal-space-cases:
	@mkdir -p build/metal_space_cases
	@for case in tests/cases/metal_space/*.txt; do \
	  name=$$(basename $$case .txt); out=build/metal_space_cases/$$name; \
	  klayout -b -r scripts/metal_space_case.py -rd case=$(CURDIR)/$$case -rd out=$(CURDIR)/$$out.gds > $$out.log 2>&1 \
	    || { echo "$$case: not drawn"; tail -5 $$out.log; exit 1; }; \
	  klayout -b -r scripts/metal_space.drc -rd input=$(CURDIR)/$$out.gds -rd report=$(CURDIR)/$$out.rpt >> $$out.log 2>&1; status=$$?; \
	  expected=$$(head -1 tests/cases/metal_space/$$name.expected); \
	  if [ "$$expected" = "exit 0" ] && [ $$status != 0 ]; then echo "$$case: failed with exit $$status"; exit 1; fi; \
	  if [ "$$expected" = "exit 1" ] && [ $$status = 0 ]; then echo "$$case: passed, a failure was expected"; exit 1; fi; \
	  case "$$expected" in "exit 0"|"exit 1") ;; *) echo "$$case: first line of $$name.expected is not 'exit 0' or 'exit 1'"; exit 1;; esac; \
	  tail -n +2 tests/cases/metal_space/$$name.expected | while read -r line; do \
	    grep -qF "$$line" $$out.log || { echo "$$case: exit $$status, without: $$line"; exit 1; }; \
	  done || exit 1; \
	  echo "$$case: exit $$status, $$(tail -1 tests/cases/metal_space/$$name.expected)"; \
	done

check-metal-space: check-metal-space-cases $(PARTITION)/final.gds $(TOP)/final.gds
	@mkdir -p build/metal_space
	@status=0; \
	for level in sce_partition pekan_sce; do \
	  start=$$(date +%s); \
	  klayout -b -r scripts/metal_space.drc -rd input=$(CURDIR)/build/$$level/final.gds \
	    -rd report=$(CURDIR)/build/metal_space/$$level.rpt -rd threads=$(THREADS) > build/metal_space/$$level.log 2>&1 || status=1; \
	  echo "$$level: $$(grep -h '^metal_space:' build/metal_space/$$level.log | head -1 || true), $$(( $$(date +%s) - start )) s"; \
	  grep -E '^M[123]\.\S+ .*: [1-9][0-9]* markers' build/metal_space/$$level.log || true; \
	  grep -q '^metal_space: 0 judged markers$$' build/metal_space/$$level.log || status=1; \
	done; \
	exit $$status

# the GDS writer on small DEFs: a wire stub is split off, an unread word stops it
.PHONY: check-gds-cases
check-gds-cases:
	@mkdir -p build/gds_cases
	@for case in tests/cases/gds/*.def; do \
	  name=$$(basename $$case .def); log=build/gds_cases/$$name.log; \
	  klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=$$name \
	    -rd def=$(CURDIR)/$$case -rd out=$(CURDIR)/build/gds_cases/$$name.gds -rd empty='' \
	    -rd lefs="$(TECH_LEF)" -rd gds="" > $$log 2>&1; status=$$?; \
	  if ! grep -qF "$$(cat tests/cases/gds/$$name.expected)" $$log; then \
	    echo "$$case: exit $$status, without: $$(cat tests/cases/gds/$$name.expected)"; exit 1; \
	  elif [ $$name = unread ] && [ $$status = 0 ]; then \
	    echo "$$case: accepted, a failure was expected"; exit 1; \
	  elif [ $$name != unread ] && [ $$status != 0 ]; then \
	    echo "$$case: failed with exit $$status"; exit 1; \
	  else \
	    echo "$$case: $$(cat tests/cases/gds/$$name.expected)"; \
	  fi; \
	done

clean:
	rm -rf $(PARTITION) $(TOP) build/handoff

# early static IR of the top at 1.25 times the power virus, bumps on the M9 straps
.PHONY: early-ir
early-ir: $(TOP)/7_detail_place.odb $(PARTITION)/7_detail_place.def $(PARTITION)/sce_partition_tt.lib
	@mkdir -p $(TOP)/ir/base
	DESIGN=pekan_sce BUILD_DIR=$(CURDIR)/$(TOP) openroad -exit -no_init flow/pekan_sce/early_ir.tcl \
	  > $(TOP)/ir/base/early_ir.log 2>&1 || (tail -20 $(TOP)/ir/base/early_ir.log; false)
	@grep -E '^(Net |Worstcase IR drop|Percentage drop|VDD worst|VSS worst)' $(TOP)/ir/base/early_ir.log

# four-state reset check, then the same check on a design with a reset fault
.PHONY: check-reset
check-reset:
	scripts/reset_check.sh
	scripts/reset_check.sh --bad

# netlist simulations read the final netlists; NETLIST_STAGE=placed writes
# netlists from the placed databases instead
NETLIST_STAGE ?= final
netlist_inputs := $(if $(filter placed,$(NETLIST_STAGE)),$(PARTITION)/7_detail_place.odb $(TOP)/7_detail_place.odb)

# scan shift through every chain of each level, then the same with chains broken
.PHONY: check-scan
check-scan: $(netlist_inputs)
	scripts/scan_shift.sh --level sce_partition --stage $(NETLIST_STAGE)
	scripts/scan_shift.sh --level sce_partition --stage $(NETLIST_STAGE) --bad
	scripts/scan_shift.sh --level pekan_sce --stage $(NETLIST_STAGE)
	scripts/scan_shift.sh --level pekan_sce --stage $(NETLIST_STAGE) --bad

# memory BIST through the test port on the linked netlists, with and without
# a fault in each SRAM type, then with each fault turned on and off against
# the cases
.PHONY: check-bist
check-bist: $(netlist_inputs)
	scripts/bist_netlist.sh --stage $(NETLIST_STAGE)
	scripts/bist_netlist.sh --stage $(NETLIST_STAGE) --bad

# flat setup and hold across the hierarchy, then the bad cases, which run
# whatever the first verdict: a clock that no design meets, constraints read
# before the clock tree, which take no reference register, scan_en held in
# shift, and an input freed from setup that reaches a functional register
.PHONY: check-flat-timing
check-flat-timing: $(PARTITION)/final.v $(TOP)/final.v
	@status=0; scripts/flat_timing.sh || status=1; \
	if scripts/flat_timing.sh --sdc-dir tests/cases/flat_timing > build/flat_timing/bad.log 2>&1; then \
	  echo "flat timing passed with 600 ps more uncertainty, a failure was expected"; status=1; \
	else \
	  echo "flat timing with 600 ps more uncertainty: rejected"; \
	fi; \
	if scripts/flat_timing.sh --sdc-dir tests/cases/flat_timing/before_tree > build/flat_timing/before_tree.log 2>&1; then \
	  echo "flat timing passed with no reference register, a failure was expected"; status=1; \
	elif [ $$(grep -c 'took no reference register' build/flat_timing/before_tree.log) -ne 6 ]; then \
	  echo "flat timing with no reference register: rejected for another reason"; status=1; \
	else \
	  echo "flat timing with no reference register: rejected"; \
	fi; \
	if scripts/flat_timing.sh --modes shift --sdc-dir tests/cases/flat_timing/scan_en_held > build/flat_timing/scan_en_held.log 2>&1; then \
	  echo "flat timing passed with scan_en held in shift, a failure was expected"; status=1; \
	elif [ $$(grep -c 'scan_en has a setup check at 0 of' build/flat_timing/scan_en_held.log) -ne 2 ]; then \
	  echo "flat timing with scan_en held in shift: rejected for another reason"; status=1; \
	else \
	  echo "flat timing with scan_en held in shift: rejected"; \
	fi; \
	if scripts/flat_timing.sh --modes func --sdc-dir tests/cases/flat_timing/setup_free > build/flat_timing/setup_free.log 2>&1; then \
	  echo "flat timing passed with vox_in_valid free from setup, a failure was expected"; status=1; \
	elif [ $$(grep -c 'vox_in_valid, free from setup, reaches' build/flat_timing/setup_free.log) -ne 2 ]; then \
	  echo "flat timing with vox_in_valid free from setup: rejected for another reason"; status=1; \
	else \
	  echo "flat timing with vox_in_valid free from setup: rejected"; \
	fi; \
	exit $$status

# clock arrivals after the pin at each level's registers, one corner a
# session, in build/LEVEL/reports/clock_CORNER.rpt; then the partition with its
# broadcast inputs cut off, which must be rejected for an empty group
.PHONY: clock-report
clock-report:
	@status=0; \
	for level in sce_partition pekan_sce; do \
	  mkdir -p build/$$level/logs; \
	  for corner in SS FF; do \
	    log=build/$$level/logs/clock_$$corner.log; \
	    DESIGN=$$level BUILD_DIR=$(CURDIR)/build/$$level CORNER=$$corner openroad -exit -no_init flow/clock_report.tcl > $$log 2>&1 \
	      && cat build/$$level/reports/clock_$$corner.rpt || { echo "$$level $$corner: $$(grep -m1 -E '^(clock report failed|\[ERROR)' $$log || tail -1 $$log)"; status=1; }; \
	  done; \
	done; \
	case=build/clock_report/cut_inputs; mkdir -p $$case; \
	SOURCE_DIR=$(CURDIR)/$(PARTITION) BUILD_DIR=$(CURDIR)/$$case openroad -exit -no_init tests/cases/clock_report/cut_inputs.tcl > $$case/cut.log 2>&1; \
	if DESIGN=sce_partition BUILD_DIR=$(CURDIR)/$$case CORNER=SS openroad -exit -no_init flow/clock_report.tcl > $$case/clock_SS.log 2>&1; then \
	  echo "clock report with the broadcast inputs cut off: accepted, a failure was expected"; status=1; \
	elif ! grep -qF "$$(cat tests/cases/clock_report/cut_inputs.expected)" $$case/clock_SS.log; then \
	  echo "clock report with the broadcast inputs cut off: rejected, but not with: $$(cat tests/cases/clock_report/cut_inputs.expected)"; status=1; \
	else \
	  echo "clock report with the broadcast inputs cut off: rejected: $$(cat tests/cases/clock_report/cut_inputs.expected)"; \
	fi; \
	exit $$status

# rising arcs of both levels' timing views, at the load of the integration notes
TOP_ARCS := --arc clk::max_clock_tree_path --arc res_out_valid:clk:rising_edge --arc vox_in_ready:clk:rising_edge \
  --arc 'vox_in_data[0]:clk:setup_rising' --arc 'vox_in_data[0]:clk:hold_rising' --arc tap_tdo:tap_tck:falling_edge
PARTITION_ARCS := --arc clk::max_clock_tree_path --arc part_res_valid:clk:rising_edge \
  --arc 'bcast_data[0]:clk:setup_rising' --arc 'bcast_data[0]:clk:hold_rising'

.PHONY: view-arcs
view-arcs: $(PARTITION)/sce_partition_ss.lib $(PARTITION)/sce_partition_tt.lib $(PARTITION)/sce_partition_ff.lib \
  $(TOP)/pekan_sce_ss.lib $(TOP)/pekan_sce_tt.lib $(TOP)/pekan_sce_ff.lib
	$(PYTHON) scripts/view_arcs.py $(TOP_ARCS) $(foreach c,ss tt ff,$(c)=$(TOP)/pekan_sce_$(c).lib)
	$(PYTHON) scripts/view_arcs.py $(PARTITION_ARCS) $(foreach c,ss tt ff,$(c)=$(PARTITION)/sce_partition_$(c).lib)

# drop maps of both levels' sign-off runs on fixed scales, so that runs compare,
# and their worst, mean and timing figures
.PHONY: ir-maps
ir-maps:
	$(PYTHON) scripts/ir_picture.py $(PARTITION)/final.def build/signoff/sce_partition/ir build/signoff/sce_partition_ir.png --scale 4 --top 2.35
	$(PYTHON) scripts/ir_picture.py $(TOP)/final.def build/signoff/pekan_sce/ir build/signoff/pekan_sce_ir.png --top 10.85
	$(PYTHON) scripts/ir_summary.py build/signoff/sce_partition
	$(PYTHON) scripts/ir_summary.py build/signoff/pekan_sce

# register-to-register hold at FF after detailed routing, against the floor
# that global route's hold repair left
.PHONY: hold-moved
hold-moved:
	@for level in sce_partition pekan_sce; do \
	  DESIGN=$$level BUILD_DIR=$(CURDIR)/build/$$level openroad -exit -no_init flow/hold_moved.tcl \
	    > build/$$level/logs/hold_routed.log 2>&1 || { tail -5 build/$$level/logs/hold_routed.log; exit 1; }; \
	  echo "$$level"; \
	  $(PYTHON) scripts/hold_moved.py build/$$level/logs/9_global_route.log build/$$level/reports/hold_routed.txt || exit 1; \
	done

# static IR of both levels added, at 1.25 times the sign-off load, then the
# cases: within_limit must pass, every other case must fail with its expected line
.PHONY: check-ir-combined
check-ir-combined:
	$(PYTHON) scripts/ir_combined.py --top build/signoff/pekan_sce --partition build/signoff/sce_partition
	@mkdir -p build/ir_combined
	@for case in tests/cases/ir_combined/*/; do \
	  name=$$(basename $$case); log=build/ir_combined/$$name.log; \
	  $(PYTHON) scripts/ir_combined.py --top $$case/pekan_sce --partition $$case/sce_partition > $$log 2>&1; status=$$?; \
	  if ! grep -qF "$$(cat $$case/expected)" $$log; then \
	    echo "$$case: exit $$status, without: $$(cat $$case/expected)"; exit 1; \
	  elif [ $$name = within_limit ] && [ $$status != 0 ]; then \
	    echo "$$case: exit $$status, a pass was expected"; exit 1; \
	  elif [ $$name != within_limit ] && [ $$status = 0 ]; then \
	    echo "$$case: accepted, a failure was expected"; exit 1; \
	  else \
	    echo "$$case: exit $$status: $$(cat $$case/expected)"; \
	  fi; \
	done

# the map generator rows' release and behind invariant on every bench run,
# then the same with the release moved past a row's pointer
.PHONY: check-behind
check-behind:
	tb/behind_check.sh
	tb/behind_check.sh --bad

# the top's bench at C = 8 on the map generator's lists, and its bad case
.PHONY: check-c8
check-c8:
	tb/c8_check.sh

# the map generator's unit bench on its 28 cases, cycle for cycle against the
# cycle model, and its bad case
.PHONY: check-mapgen-unit
check-mapgen-unit:
	tests/unit/mapgen_check.sh

# the sparse-row lists at the top's ports, each held to 1.01 times 16n/C
.PHONY: check-sparse-rows
check-sparse-rows:
	tb/sparse_rows_check.sh

# the same invariant by a formal proof of the map generator; fails unless the
# proof closes, after the fault case has failed and the bounded check passed
.PHONY: check-behind-proof
check-behind-proof:
	formal/behind_proof.sh

# every level from its checkout to GDS, then sign-off and the project's own
# checks. The partition's sign-off runs beside the top's flow, and the top's
# beside the own checks; each level's verdict and wall time are in
# build/signoff/LEVEL.log. The top's sign-off waits for the partition's,
# whose report its levels check reads: in run r34, with the top's flow
# already built, both started together and the check found the partition's
# folder emptied. SIGNOFF_FLAGS=--record writes the figures to
# runs/signoff.csv.
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-levels signoff-sce_partition signoff-pekan_sce
signoff-sce_partition: partition abstract
signoff-pekan_sce: top signoff-sce_partition
signoff-sce_partition signoff-pekan_sce:
	@mkdir -p build/signoff
	@start=$$(date +%s); status=0; \
	signoff run signoff/$(subst signoff-,,$@).toml --out build/signoff/$(subst signoff-,,$@) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  > build/signoff/$(subst signoff-,,$@).log 2>&1 || status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> build/signoff/$(subst signoff-,,$@).log; \
	grep -E '^SIGNOFF' build/signoff/$(subst signoff-,,$@).log || tail -5 build/signoff/$(subst signoff-,,$@).log; \
	exit $$status

# the checks that read only the final databases run beside the top's sign-off
OWN_CHECKS := check-flat-timing check-behind check-sparse-rows check-c8 check-mapgen-unit check-scan check-bist check-reset check-floorplan check-floorplan-cases check-gds-cases \
  check-partition-grid-case check-metal-space
.PHONY: own-checks
own-checks: all
	@status=0; \
	for target in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target || status=1; \
	  echo "$$target: wall time $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

signoff-levels:
	$(MAKE) --no-print-directory -k -j3 signoff-sce_partition signoff-pekan_sce own-checks

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory check-ir-combined || status=1; \
	echo "check-ir-combined: wall time $$(( $$(date +%s) - start )) s"; \
	exit $$status
