THREADS ?= 4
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

# $(1) script, $(2) log name; the design is the stem of the target
run_yosys = DESIGN=$* BUILD_DIR=$(CURDIR)/build/$* RTL_FILES="$(RTL_$*)" yosys -c $(1) > build/$*/logs/$(2).log 2>&1 || (tail -20 build/$*/logs/$(2).log; false)
run_openroad = DESIGN=$* BUILD_DIR=$(CURDIR)/build/$* openroad -exit -no_init $(1) > build/$*/logs/$(2).log 2>&1 || (tail -20 build/$*/logs/$(2).log; false)

.PHONY: all synth partition top abstract ci-flow check-floorplan check-floorplan-cases clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: partition abstract top

synth: $(PARTITION)/synth.v $(TOP)/synth.v

partition: $(PARTITION)/7_detail_place.odb

abstract: $(PARTITION)/sce_partition.lef $(PARTITION)/sce_partition_ss.lib $(PARTITION)/sce_partition_tt.lib $(PARTITION)/sce_partition_ff.lib

top: $(TOP)/7_detail_place.odb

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

build/%/4_pdn.odb: build/%/4_pdn.hash
	$(call run_openroad,flow/$*/pdn.tcl,4_pdn)

# global placement
build/%/5_global_place.hash: build/%/4_pdn.odb flow/open.tcl flow/global_place.tcl flow/%/settings.tcl constraints/%_func.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/5_global_place.odb: build/%/5_global_place.hash
	$(call run_openroad,flow/global_place.tcl,5_global_place)

# scan chains
build/%/6_scan_stitch.hash: build/%/5_global_place.odb flow/open.tcl flow/scan_stitch.tcl flow/%/settings.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/6_scan_stitch.odb: build/%/6_scan_stitch.hash
	$(call run_openroad,flow/scan_stitch.tcl,6_scan_stitch)

# repair and detailed placement
build/%/7_detail_place.hash: build/%/6_scan_stitch.odb flow/open.tcl flow/detail_place.tcl flow/%/settings.tcl $(foreach mode,$(MODES),constraints/%_$(mode).sdc) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/7_detail_place.odb build/%/7_detail_place.def &: build/%/7_detail_place.hash
	$(call run_openroad,flow/detail_place.tcl,7_detail_place)

# partition views, one corner a session
$(PARTITION)/abstract.hash: $(PARTITION)/7_detail_place.odb flow/open.tcl flow/abstract.tcl flow/sce_partition/settings.tcl constraints/sce_partition_func.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

run_abstract = DESIGN=sce_partition BUILD_DIR=$(CURDIR)/$(PARTITION) CORNER=$(1) openroad -exit -no_init flow/abstract.tcl \
  > $(PARTITION)/logs/abstract_$(1).log 2>&1 || (tail -20 $(PARTITION)/logs/abstract_$(1).log; false)

$(PARTITION)/sce_partition.lef $(PARTITION)/sce_partition_ss.lib &: $(PARTITION)/abstract.hash
	$(call run_abstract,SS)

$(PARTITION)/sce_partition_ff.lib: $(PARTITION)/abstract.hash
	$(call run_abstract,FF)

# the typical view serves sign-off's typical corner and power
$(PARTITION)/sce_partition_tt.lib: $(PARTITION)/abstract.hash
	$(call run_abstract,TT)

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

# floorplan and scan targets on the placed levels
check-floorplan: $(PARTITION)/7_detail_place.def $(TOP)/7_detail_place.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/sce_partition/settings.tcl $(PARTITION)/7_detail_place.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/pekan_sce/settings.tcl --block $(PARTITION)/sce_partition.lef $(TOP)/7_detail_place.def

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

clean:
	rm -rf $(PARTITION) $(TOP)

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

# scan shift through the placed partition, then the same with chain 1 broken
.PHONY: check-scan
check-scan: $(PARTITION)/7_detail_place.odb
	scripts/scan_shift.sh
	scripts/scan_shift.sh --bad
