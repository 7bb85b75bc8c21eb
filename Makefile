SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

# Global routing and the repair after it come out differently at different
# thread counts, so every OpenROAD stage runs at FLOW_THREADS, the count of
# the runs of record. THREADS sets the project's checks alone.
THREADS ?= 4
FLOW_THREADS = 8
NUM_CORES = 6
export THREADS

ANTENNA_DIR ?= build/rbf_antenna
TOP_DIR ?= build/rbf_tx
ANTENNA_SDC ?= flow/sdc/rbf_antenna_flow.sdc
TOP_SDC ?= flow/sdc/rbf_tx_flow.sdc
# the flow SDCs read the mode SDCs beside them
ANTENNA_CONSTRAINTS = $(ANTENNA_SDC) $(wildcard $(dir $(ANTENNA_SDC))rbf_antenna.sdc)
TOP_CONSTRAINTS = $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))rbf_tx.sdc)
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
OPENROAD = $(MAKE) --no-print-directory run-openroad

PKG = rtl/common/rbf_pkg.sv
COMMON_RTL = $(filter-out $(PKG),$(sort $(wildcard rtl/common/*.sv)))
ANTENNA_RTL = $(PKG) $(COMMON_RTL) $(sort $(wildcard rtl/antenna/*.sv))
TOP_RTL = $(PKG) $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
STAGE_TCL = flow/scripts/libraries.tcl
BACK_END_TCL = flow/scripts/back_end.tcl

# A stage runs again only when the content of its inputs has changed. Of a
# level's config.mk, a stage reads the settings up to its own section.
# $(1) level folder, $(2) result, $(3) inputs, $(4) command
CONFIG_SECTIONS = sources|memories|memories and the hardened partition|synthesis|timing|floorplan|power grid|placement and routing|clock tree|routing|fill
section_1_synth.v = timing
section_2_floorplan.odb = floorplan
section_2_pdn.odb = power grid
section_3_1_global.odb = placement and routing
section_3_place.odb = placement and routing
section_4_cts.odb = clock tree
section_5_1_grt.odb = routing
section_5_route.odb = routing
section_5_3_eco.odb = fill
section_5_4_sizing.odb = fill
settings = awk -v last='$(section_$(1))' 'BEGIN { split("$(CONFIG_SECTIONS)", names, "|"); \
  for (k in names) heading["\# " names[k]] = 1 } ($$0 in heading) { if (done) exit; if ($$0 == "\# " last) done = 1 } { print }'

define stage
	@mkdir -p $(1)
	@hash=$$({ cat $(filter-out %/config.mk,$(3)) $(if $(filter %/config.mk,$(3)),; $(call settings,$(2)) $(filter %/config.mk,$(3))); } \
	  | sha256sum | cut -c1-64); \
	if [ -f $(1)/$(2) ] && [ "$$(cat $(1)/$(2).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1)/$(2) is up to date"; \
	else \
	  rm -f $(1)/$(2).hash; \
	  $(4); \
	  test -f $(1)/$(2); \
	  echo $$hash > $(1)/$(2).hash; \
	fi
endef

.PHONY: synth-antenna floorplan-antenna pdn-antenna place-antenna abstract-antenna \
        synth-top floorplan-top pdn-top place-top ci-place check-floorplan \
        cts-antenna route-antenna eco-antenna sizing-antenna final-antenna cts-top route-top eco-top sizing-top final-top abstract-top clean run-openroad run-gds ci

# partition
synth-antenna:
	$(call stage,$(ANTENNA_DIR),1_synth.v,$(ANTENNA_RTL) flow/rbf_antenna/config.mk $(ANTENNA_CONSTRAINTS), \
	  rm -rf $(ANTENNA_DIR)/orfs; \
	  $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rbf_antenna/config.mk WORK_HOME=$(abspath $(ANTENNA_DIR)/orfs) \
	    SDC_FILE=$(abspath $(ANTENNA_SDC)) "DONT_USE_CELLS=$(DONT_USE)" NUM_CORES=$(NUM_CORES) \
	    $(abspath $(ANTENNA_DIR))/orfs/results/asap7/rbf_antenna/base/1_2_yosys.v; \
	  cp $(ANTENNA_DIR)/orfs/results/asap7/rbf_antenna/base/1_2_yosys.v $(ANTENNA_DIR)/1_synth.v; \
	  cp $(ANTENNA_DIR)/orfs/reports/asap7/rbf_antenna/base/synth_stat.txt $(ANTENNA_DIR)/synth_stat.txt)

floorplan-antenna: synth-antenna
	$(call stage,$(ANTENNA_DIR),2_floorplan.odb,$(ANTENNA_DIR)/1_synth.v $(STAGE_TCL) flow/scripts/floorplan_antenna.tcl \
	  flow/rbf_antenna/config.mk $(ANTENNA_CONSTRAINTS), \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=floorplan_antenna)

pdn-antenna: floorplan-antenna
	$(call stage,$(ANTENNA_DIR),2_pdn.odb,$(ANTENNA_DIR)/2_floorplan.odb $(STAGE_TCL) flow/scripts/pdn_antenna.tcl \
	  flow/rbf_antenna/config.mk, \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=pdn_antenna)

place-antenna: pdn-antenna
	$(call stage,$(ANTENNA_DIR),3_place.odb,$(ANTENNA_DIR)/2_pdn.odb $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/place.tcl \
	  flow/scripts/scan.tcl flow/rbf_antenna/config.mk $(ANTENNA_CONSTRAINTS), \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=place)

# The views come from the routed partition with its extracted parasitics, or
# from the placed one (ABSTRACT_SOURCE=place) while the partition is not routed.
# CI takes them from global placement (ABSTRACT_SOURCE=global), which is enough
# for the top's synthesis and its early check.
ABSTRACT_SOURCE ?= final
ABSTRACT_DB = $(if $(filter place,$(ABSTRACT_SOURCE)),3_place.odb,$(if $(filter global,$(ABSTRACT_SOURCE)),3_1_global.odb,final.odb))
ABSTRACT_STAGE = $(if $(filter place,$(ABSTRACT_SOURCE)),place-antenna,$(if $(filter global,$(ABSTRACT_SOURCE)),ci-place,final-antenna))

abstract-antenna: $(ABSTRACT_STAGE)
	$(call stage,$(ANTENNA_DIR),rbf_antenna.lef,$(ANTENNA_DIR)/$(ABSTRACT_DB) $(STAGE_TCL) flow/scripts/abstract.tcl flow/scripts/timing_view.tcl \
	  flow/rbf_antenna/config.mk $(ANTENNA_CONSTRAINTS), \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=abstract ABSTRACT_CORNER=slow; \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=abstract ABSTRACT_CORNER=typical; \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=abstract ABSTRACT_CORNER=fast)

# top
synth-top: abstract-antenna
	$(call stage,$(TOP_DIR),1_synth.v,$(TOP_RTL) flow/rbf_tx/config.mk $(TOP_CONSTRAINTS) \
	  $(ANTENNA_DIR)/rbf_antenna.lef $(ANTENNA_DIR)/rbf_antenna_ss.lib, \
	  rm -rf $(TOP_DIR)/orfs; \
	  $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rbf_tx/config.mk WORK_HOME=$(abspath $(TOP_DIR)/orfs) \
	    ANTENNA_DIR=$(abspath $(ANTENNA_DIR)) SDC_FILE=$(abspath $(TOP_SDC)) "DONT_USE_CELLS=$(DONT_USE)" \
	    NUM_CORES=$(NUM_CORES) $(abspath $(TOP_DIR))/orfs/results/asap7/rbf_tx/base/1_2_yosys.v; \
	  cp $(TOP_DIR)/orfs/results/asap7/rbf_tx/base/1_2_yosys.v $(TOP_DIR)/1_synth.v; \
	  cp $(TOP_DIR)/orfs/reports/asap7/rbf_tx/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt)

floorplan-top: synth-top
	$(call stage,$(TOP_DIR),2_floorplan.odb,$(TOP_DIR)/1_synth.v $(STAGE_TCL) flow/scripts/floorplan_top.tcl \
	  flow/scripts/reserved_m6.tcl flow/rbf_tx/config.mk $(TOP_CONSTRAINTS) $(ANTENNA_DIR)/rbf_antenna_m6_open.lef, \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=floorplan_top)

pdn-top: floorplan-top
	$(call stage,$(TOP_DIR),2_pdn.odb,$(TOP_DIR)/2_floorplan.odb $(STAGE_TCL) flow/scripts/pdn_top.tcl flow/scripts/bumps.tcl \
	  flow/rbf_tx/config.mk, \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=pdn_top)

place-top: pdn-top
	$(call stage,$(TOP_DIR),3_place.odb,$(TOP_DIR)/2_pdn.odb $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/place.tcl \
	  flow/scripts/scan.tcl flow/rbf_tx/config.mk $(TOP_CONSTRAINTS) $(ANTENNA_DIR)/rbf_antenna_ss.lib \
	  $(ANTENNA_DIR)/rbf_antenna_ff.lib, \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=place)

# continuous integration
ci-place: pdn-antenna
	$(call stage,$(ANTENNA_DIR),3_1_global.odb,$(ANTENNA_DIR)/2_pdn.odb $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/place.tcl \
	  flow/scripts/scan.tcl flow/rbf_antenna/config.mk $(ANTENNA_CONSTRAINTS), \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=place PLACE_STOP=global)
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(ANTENNA_DIR)/3_1_global.odb

check-floorplan:
	$(MAKE) --no-print-directory run-openroad LEVEL=rbf_antenna SCRIPT=../../scripts/check_floorplan \
	  CHECK_DB=$(or $(CHECK_DB),$(ANTENNA_DIR)/3_place.odb)

cts-antenna: place-antenna
	$(call stage,$(ANTENNA_DIR),4_cts.odb,$(ANTENNA_DIR)/3_place.odb $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/cts.tcl \
	  flow/rbf_antenna/config.mk $(ANTENNA_CONSTRAINTS), \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=cts)

route-antenna: cts-antenna
	$(call stage,$(ANTENNA_DIR),5_1_grt.odb,$(ANTENNA_DIR)/4_cts.odb $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/global_route.tcl \
	  flow/rbf_antenna/config.mk $(ANTENNA_CONSTRAINTS), \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=global_route)
	$(call stage,$(ANTENNA_DIR),5_route.odb,$(ANTENNA_DIR)/5_1_grt.odb $(STAGE_TCL) flow/scripts/detail_route.tcl \
	  flow/rbf_antenna/config.mk, \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=detail_route)

# the last electrical misses mended on the routed database; when its routing
# leaves markers, the edit step writes its database and fails, and the
# markers step routes the nets that hold them once more
eco-antenna: route-antenna
	$(call stage,$(ANTENNA_DIR),5_3_eco.odb,$(ANTENNA_DIR)/5_route.odb $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/eco.tcl \
	  flow/scripts/eco_procs.tcl \
	  flow/rbf_antenna/config.mk $(ANTENNA_CONSTRAINTS), \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=eco ECO_STEP=measure; \
	  if ! $(OPENROAD) LEVEL=rbf_antenna SCRIPT=eco ECO_STEP=edit; then \
	    grep -q '^Error: .*eco: detailed routing left [0-9]* markers' $(ANTENNA_DIR)/logs/eco_edit.log; \
	    $(OPENROAD) LEVEL=rbf_antenna SCRIPT=eco ECO_STEP=markers; \
	  fi)

# a second round on the wires that the first round routed; when its routing
# leaves markers, the edit step writes its database and fails, and the
# markers step routes the nets that hold them once more
sizing-antenna: eco-antenna
	$(call stage,$(ANTENNA_DIR),5_4_sizing.odb,$(ANTENNA_DIR)/5_3_eco.odb $(STAGE_TCL) $(BACK_END_TCL) \
	  flow/scripts/eco_procs.tcl flow/scripts/eco_sizing.tcl flow/rbf_antenna/config.mk $(ANTENNA_CONSTRAINTS), \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=eco_sizing ECO_STEP=measure; \
	  if ! $(OPENROAD) LEVEL=rbf_antenna SCRIPT=eco_sizing ECO_STEP=edit; then \
	    grep -q '^Error: .*sizing: detailed routing left [0-9]* markers' $(ANTENNA_DIR)/logs/eco_sizing_edit.log; \
	    $(OPENROAD) LEVEL=rbf_antenna SCRIPT=eco_sizing ECO_STEP=markers; \
	  fi)

final-antenna: sizing-antenna
	$(call stage,$(ANTENNA_DIR),final.odb,$(ANTENNA_DIR)/5_4_sizing.odb $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/final.tcl \
	  flow/rbf_antenna/config.mk $(ANTENNA_CONSTRAINTS), \
	  $(OPENROAD) LEVEL=rbf_antenna SCRIPT=final)
	$(call stage,$(ANTENNA_DIR),final.gds,$(ANTENNA_DIR)/final.def flow/scripts/pin_metal.py, \
	  $(MAKE) --no-print-directory run-gds LEVEL=rbf_antenna)

cts-top: place-top
	$(call stage,$(TOP_DIR),4_cts.odb,$(TOP_DIR)/3_place.odb $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/cts.tcl \
	  flow/rbf_tx/config.mk $(TOP_CONSTRAINTS) $(ANTENNA_DIR)/rbf_antenna_ss.lib $(ANTENNA_DIR)/rbf_antenna_ff.lib, \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=cts)

route-top: cts-top
	$(call stage,$(TOP_DIR),5_1_grt.odb,$(TOP_DIR)/4_cts.odb $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/global_route.tcl \
	  flow/rbf_tx/config.mk $(TOP_CONSTRAINTS) $(ANTENNA_DIR)/rbf_antenna_ss.lib $(ANTENNA_DIR)/rbf_antenna_ff.lib, \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=global_route)
	$(call stage,$(TOP_DIR),5_route.odb,$(TOP_DIR)/5_1_grt.odb $(STAGE_TCL) flow/scripts/detail_route.tcl \
	  flow/rbf_tx/config.mk, \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=detail_route)

# When the ECO's routing leaves markers, the edit step writes its database and
# fails, and eco_markers.tcl then routes every wire again with M7 kept off the
# edges where they lay; any other failure of the edit step stops the stage.
eco-top: route-top
	$(call stage,$(TOP_DIR),5_3_eco.odb,$(TOP_DIR)/5_route.odb $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/eco.tcl \
	  flow/scripts/eco_procs.tcl \
	  flow/scripts/eco_markers.tcl flow/rbf_tx/config.mk $(TOP_CONSTRAINTS) $(ANTENNA_DIR)/rbf_antenna_tt.lib, \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=eco ECO_STEP=measure; \
	  if ! $(OPENROAD) LEVEL=rbf_tx SCRIPT=eco ECO_STEP=edit; then \
	    grep -q '^Error: .*eco: detailed routing left [0-9]* markers' $(TOP_DIR)/logs/eco_edit.log; \
	    $(OPENROAD) LEVEL=rbf_tx SCRIPT=eco_markers; \
	  fi)

sizing-top: eco-top
	$(call stage,$(TOP_DIR),5_4_sizing.odb,$(TOP_DIR)/5_3_eco.odb $(STAGE_TCL) $(BACK_END_TCL) \
	  flow/scripts/eco_procs.tcl flow/scripts/eco_sizing.tcl flow/rbf_tx/config.mk $(TOP_CONSTRAINTS) \
	  $(ANTENNA_DIR)/rbf_antenna_ss.lib $(ANTENNA_DIR)/rbf_antenna_ff.lib, \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=eco_sizing ECO_STEP=measure; \
	  if ! $(OPENROAD) LEVEL=rbf_tx SCRIPT=eco_sizing ECO_STEP=edit; then \
	    grep -q '^Error: .*sizing: detailed routing left [0-9]* markers' $(TOP_DIR)/logs/eco_sizing_edit.log; \
	    $(OPENROAD) LEVEL=rbf_tx SCRIPT=eco_sizing ECO_STEP=markers; \
	  fi)

final-top: sizing-top
	$(call stage,$(TOP_DIR),final.odb,$(TOP_DIR)/5_4_sizing.odb $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/final.tcl \
	  flow/rbf_tx/config.mk $(TOP_CONSTRAINTS) $(ANTENNA_DIR)/rbf_antenna_ss.lib $(ANTENNA_DIR)/rbf_antenna_ff.lib, \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=final)
	$(call stage,$(TOP_DIR),final.gds,$(TOP_DIR)/final.def $(ANTENNA_DIR)/final.gds flow/scripts/pin_metal.py, \
	  $(MAKE) --no-print-directory run-gds LEVEL=rbf_tx)

# hand-off views of the top, from its routed database
abstract-top: final-top
	$(call stage,$(TOP_DIR),rbf_tx.lef,$(TOP_DIR)/final.odb $(STAGE_TCL) flow/scripts/abstract.tcl flow/scripts/timing_view.tcl \
	  flow/rbf_tx/config.mk $(TOP_CONSTRAINTS), \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=abstract ABSTRACT_CORNER=slow; \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=abstract ABSTRACT_CORNER=typical; \
	  $(OPENROAD) LEVEL=rbf_tx SCRIPT=abstract ABSTRACT_CORNER=fast)

# Every level from this checkout to GDS, then the whole sign-off of each and
# the project's own checks. The partition goes first, since the top's check
# of levels reads its run. Each sign-off run writes its figures to
# runs/signoff.csv, the record that CI and a release run compare with.
.PHONY: signoff
# A failing sign-off run or check does not stop the others; the target fails
# at the end, naming each that failed.
signoff:
	$(MAKE) --no-print-directory final-antenna
	$(MAKE) --no-print-directory abstract-antenna
	failed=""; \
	signoff run --record signoff/rbf_antenna.toml || failed="$$failed rbf_antenna"; \
	$(MAKE) --no-print-directory abstract-top; \
	signoff run --record signoff/rbf_tx.toml || failed="$$failed rbf_tx"; \
	for check in check-scan check-skew check-slvt check-reset-x check-skid-equivalence check-flat-timing check-ir-in-place check-macro-pins \
	  check-drc-antenna check-drc-metal check-metal-spacing; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf $(ANTENNA_DIR) $(TOP_DIR)

# one OpenROAD stage with a level's settings in its environment
ifdef LEVEL
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
include flow/$(LEVEL)/config.mk
include $(PLATFORM_DIR)/config.mk
export LEVEL_DIR = $(if $(filter rbf_antenna,$(LEVEL)),$(ANTENNA_DIR),$(TOP_DIR))
export SDC_FILE := $(abspath $(if $(filter rbf_antenna,$(LEVEL)),$(ANTENNA_SDC),$(TOP_SDC)))
export ANTENNA_DIR
export ABSTRACT_CORNER
export CHECK_DB
export PLACE_STOP
export ECO_STEP
export ABSTRACT_SOURCE
endif

run-openroad:
	@mkdir -p $(LEVEL_DIR)/logs
	THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -exit flow/scripts/$(SCRIPT).tcl 2>&1 | tee $(LEVEL_DIR)/logs/$(notdir $(SCRIPT))$(if $(ABSTRACT_CORNER),_$(ABSTRACT_CORNER))$(if $(PLACE_STOP),_$(PLACE_STOP))$(if $(ECO_STEP),_$(ECO_STEP)).log

# The DEF names its LEFs relative to its own folder, so the technology file is
# written beside it. KLayout also reads every LEF in that folder, which holds
# the level's own abstracts once they are written, and a GDS written again
# after them stopped on a duplicate macro (final-1), so only the listed LEFs
# are read.
run-gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $(LEVEL_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(LEVEL_DIR)
	sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $(LEVEL_DIR)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(LEVEL_DIR)/final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(LEVEL_DIR)/klayout.lyt -rd out_file=$(LEVEL_DIR)/final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LEVEL_DIR)/logs/gds.log
	$(PYTHON_EXE) flow/scripts/pin_metal.py --layout $(LEVEL_DIR)/final.gds 2>&1 | tee -a $(LEVEL_DIR)/logs/gds.log

# continuous integration
# The function checks and the partition's flow run side by side.
CI_DIR ?= build/ci

.PHONY: ci ci-function-top ci-function-antenna ci-flow check-floorplan-fault

ci:
	@mkdir -p $(CI_DIR)
	python3 tests/test_model.py
	$(MAKE) --no-print-directory -j3 ci-function-top ci-function-antenna ci-flow

ci-function-top:
	signoff run signoff/rbf_tx.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/rbf_tx

ci-function-antenna:
	signoff run signoff/rbf_antenna.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/rbf_antenna

ci-flow:
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory check-floorplan-fault
	signoff run signoff/rbf_antenna.toml --early $(ANTENNA_DIR)/3_1_global.odb --out $(CI_DIR)/rbf_antenna.early
	$(MAKE) --no-print-directory synth-top ABSTRACT_SOURCE=global
	signoff run signoff/rbf_tx.toml --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/rbf_tx.early

# the floorplan check must fail on a partition with one SRAM turned away from
# its logic, and on one with a scan chain cut
check-floorplan-fault:
	@mkdir -p $(CI_DIR)/fault
	CHECK_DB=$(ANTENNA_DIR)/3_1_global.odb FAULT_DB=$(CI_DIR)/fault/turned.odb \
	  openroad -no_init -no_splash -exit tests/faults/floorplan_mirror.tcl
	! $(MAKE) --no-print-directory check-floorplan CHECK_DB=$(CI_DIR)/fault/turned.odb
	CHECK_DB=$(ANTENNA_DIR)/3_1_global.odb FAULT_DB=$(CI_DIR)/fault/chain_cut.odb \
	  openroad -no_init -no_splash -exit tests/faults/floorplan_chain_cut.tcl
	! $(MAKE) --no-print-directory check-floorplan CHECK_DB=$(CI_DIR)/fault/chain_cut.odb

# project checks beside the sign-off command
CHECK_WORK = build/scripts
.PHONY: check-slvt check-reset-x check-skew check-scan run-check check-flat-timing check-skid-equivalence \
        check-skid-equivalence-fault check-slvt-fault check-reset-x-fault check-skew-fault check-scan-fault check-flat-timing-fault

# the first of the named files that exists in a level folder, else the last name
latest = $(or $(firstword $(wildcard $(addprefix $(1)/,$(2)))),$(1)/$(lastword $(2)))

SLVT_MAX = 25
SLVT_ANTENNA_DB ?= $(call latest,$(ANTENNA_DIR),final.odb 3_place.odb)
SLVT_TOP_DB ?= $(call latest,$(TOP_DIR),final.odb 3_place.odb)

check-slvt:
	@mkdir -p $(CHECK_WORK)/logs
	@status=0; \
	CHECK_LEVEL=rbf_antenna CHECK_DB=$(SLVT_ANTENNA_DB) SLVT_MAX=$(SLVT_MAX) \
	  openroad -no_init -no_splash -exit scripts/check_slvt.tcl 2>&1 | tee $(CHECK_WORK)/logs/check_slvt_rbf_antenna.log || status=1; \
	CHECK_LEVEL=rbf_tx CHECK_DB=$(SLVT_TOP_DB) SLVT_MAX=$(SLVT_MAX) \
	  openroad -no_init -no_splash -exit scripts/check_slvt.tcl 2>&1 | tee $(CHECK_WORK)/logs/check_slvt_rbf_tx.log || status=1; \
	exit $$status

# NETLIST lists the top's netlist and the partition's, which are simulated after the RTL
check-reset-x:
	python3 scripts/check_reset_x.py --work $(CHECK_WORK)/reset_x $(if $(NETLIST),--netlist $(NETLIST))

# The output alignment's skid write enable changed after the RTL freeze, so
# its ports are proven equal to the frozen module's by k-induction.
FROZEN_RTL_COMMIT = 43ee2d0
SKID_RTL ?= rtl/top/rbf_output_align.sv
SKID_WORK ?= $(CHECK_WORK)/skid_equivalence

check-skid-equivalence:
	@rm -rf $(SKID_WORK) && mkdir -p $(SKID_WORK)
	git show $(FROZEN_RTL_COMMIT):rtl/top/rbf_output_align.sv \
	  | sed 's/^module rbf_output_align$$/module rbf_output_align_frozen/' > $(SKID_WORK)/frozen.sv
	grep -q '^module rbf_output_align_frozen$$' $(SKID_WORK)/frozen.sv
	cp rtl/common/rbf_pkg.sv scripts/skid_sram_stub.sv scripts/skid_equivalence.sv $(SKID_WORK)/
	cp $(SKID_RTL) $(SKID_WORK)/rbf_output_align.sv
	printf '%s\n' '[options]' 'mode prove' 'depth 4' '[engines]' 'smtbmc yices' '[script]' \
	  'read_slang --top skid_equivalence rbf_pkg.sv skid_sram_stub.sv frozen.sv rbf_output_align.sv skid_equivalence.sv' \
	  'prep -top skid_equivalence' '[files]' rbf_pkg.sv skid_sram_stub.sv frozen.sv rbf_output_align.sv \
	  skid_equivalence.sv > $(SKID_WORK)/skid.sby
	cd $(SKID_WORK) && sby -f skid.sby > sby.log 2>&1; status=$$?; tail -3 sby.log; \
	  grep -q 'DONE (PASS, rc=0)' sby.log && [ $$status -eq 0 ]

# the skid pointer moved on every valid beat instead of on a push
check-skid-equivalence-fault:
	@mkdir -p $(CHECK_WORK)/fault
	sed 's/^      if (push) begin$$/      if (data_valid) begin/' rtl/top/rbf_output_align.sv > $(CHECK_WORK)/fault/rbf_output_align.sv
	! diff -q rtl/top/rbf_output_align.sv $(CHECK_WORK)/fault/rbf_output_align.sv
	! $(MAKE) --no-print-directory check-skid-equivalence SKID_RTL=$(CHECK_WORK)/fault/rbf_output_align.sv \
	  SKID_WORK=$(CHECK_WORK)/fault/skid_equivalence

SKEW_ANTENNA_DB ?= $(call latest,$(ANTENNA_DIR),final.odb 5_route.odb 5_1_grt.odb 4_cts.odb)
SKEW_PARTITION_TARGET = 80
SKEW_HIERARCHY_TARGET = 100

# The partition's tree is measured alone on its database, and the hierarchy
# on the flat netlist of both levels.
check-skew:
	@status=0; \
	$(MAKE) --no-print-directory run-check LEVEL=rbf_antenna CHECK_SCRIPT=check_skew CHECK_DB=$(SKEW_ANTENNA_DB) \
	  SKEW_TARGET=$(SKEW_PARTITION_TARGET) || status=1; \
	$(MAKE) --no-print-directory check-flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_CHECKS= \
	  FLAT_WORK=$(CHECK_WORK)/skew || status=1; \
	exit $$status

# one OpenROAD check with a level's settings, at the slow corner in func mode
run-check:
	@mkdir -p $(CHECK_WORK)/logs
	CHECK_LEVEL=$(LEVEL) SDC_FILE=$(abspath flow/sdc/$(LEVEL).sdc) \
	  openroad -no_init -no_splash -exit scripts/$(CHECK_SCRIPT).tcl 2>&1 \
	  | tee $(CHECK_WORK)/logs/$(CHECK_SCRIPT)_$(LEVEL).log | sed '/STA-1212/d'

# Flat timing links every partition instance of the top's netlist to the
# partition's own netlist and parasitics. A % in a parasitics file name
# stands for the corner.
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/rbf_tx_%.spef
FLAT_PARTITION_NETLIST ?= $(ANTENNA_DIR)/final.v
FLAT_PARTITION_SPEF ?= $(ANTENNA_DIR)/rbf_antenna_%.spef
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= slow fast
FLAT_CHECKS ?= timing
FLAT_WORK ?= $(CHECK_WORK)/flat
# The top's port budgets count from the mean clock arrival at its own
# registers. Read on the flat netlists, the mode SDC would take the partitions'
# registers into that mean as well, so each session reads the top's resolved
# constraints of its mode and corner, as handed off, whose port delays name the
# register that the top's sign-off takes. A % stands for the mode and corner.
FLAT_SDC ?= $(HANDOFF_DIR)/rbf_tx/rbf_tx_%.sdc
flat_sdc = $(subst %,$(1)_$(if $(filter slow,$(2)),ss,ff),$(FLAT_SDC))
# Reading the parasitics takes most of a session on one thread, so the
# sessions run side by side with a thread each.
FLAT_JOBS ?= 3
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(mode)_$(corner)))

check-flat-timing:
	@rm -rf $(FLAT_WORK) && mkdir -p $(FLAT_WORK)
	@status=0; \
	$(MAKE) --no-print-directory $(sort $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call flat_sdc,$(mode),$(corner))))) || status=1; \
	$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) LEVEL=rbf_tx $(addprefix flat-,$(FLAT_SESSIONS)) || status=1; \
	for session in $(FLAT_SESSIONS); do \
	  cat $(FLAT_WORK)/$$session.txt 2>/dev/null || echo "flat $${session/_/ }: FAIL, the session left no summary"; \
	done > $(FLAT_WORK)/summary.txt; \
	cat $(FLAT_WORK)/summary.txt; \
	if [ $$status -ne 0 ] || grep -q FAIL $(FLAT_WORK)/summary.txt; then \
	  echo "flat timing: FAIL, logs in $(FLAT_WORK)"; exit 1; \
	fi; \
	echo "flat timing: pass"

# one sta session a mode and corner; the slow func session also measures the skew
flat-%:
	@echo "flat $(subst _, ,$*): log in $(FLAT_WORK)/$*.log"
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_CHECKS="$(FLAT_CHECKS)$(if $(filter func_slow,$*), skew)" FLAT_WORK=$(FLAT_WORK) FLAT_THREADS=1 \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$(word 2,$(subst _, ,$*)),$(FLAT_TOP_SPEF)) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_PARTITION_SPEF=$(subst %,$(word 2,$(subst _, ,$*)),$(FLAT_PARTITION_SPEF)) \
	  FLAT_SDC=$(call flat_sdc,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) SKEW_PARTITION_TARGET=$(SKEW_PARTITION_TARGET) \
	  SKEW_HIERARCHY_TARGET=$(SKEW_HIERARCHY_TARGET) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1

SCAN_ANTENNA_NETLIST ?= $(call latest,$(ANTENNA_DIR),final.v 3_place.v)
SCAN_TOP_NETLIST ?= $(call latest,$(TOP_DIR),final.v 3_place.v)

check-scan:
	python3 scripts/check_scan.py --work $(CHECK_WORK)/scan --partition $(SCAN_ANTENNA_NETLIST) --top $(SCAN_TOP_NETLIST)

# short runs at 4, 6 and 8 groups against the model's cases of each count
.PHONY: check-groups
check-groups:
	scripts/check_groups.sh $(CHECK_WORK)/groups

# one expected output word of a case changed, at 4 groups
.PHONY: check-groups-fault
check-groups-fault:
	@rm -rf $(CHECK_WORK)/fault/cases && mkdir -p $(CHECK_WORK)/fault && cp -r tests/cases $(CHECK_WORK)/fault/cases
	sed -i '3s/^./f/' $(CHECK_WORK)/fault/cases/g4/basic/out.hex
	! diff -q tests/cases/g4/basic/out.hex $(CHECK_WORK)/fault/cases/g4/basic/out.hex
	! CASES=$(CHECK_WORK)/fault/cases GROUP_COUNTS=4 scripts/check_groups.sh $(CHECK_WORK)/fault/groups

# each check must fail on a bad input
check-slvt-fault:
	@mkdir -p $(CHECK_WORK)/fault
	echo "not a database" > $(CHECK_WORK)/fault/empty.odb
	! $(MAKE) --no-print-directory check-slvt SLVT_ANTENNA_DB=$(ANTENNA_DIR)/3_1_global.odb \
	  SLVT_TOP_DB=$(CHECK_WORK)/fault/empty.odb

check-reset-x-fault:
	@mkdir -p $(CHECK_WORK)/fault
	sed "0,/s_axil_bvalid <= 1'b0;/{//d}" rtl/top/rbf_register_block.sv > $(CHECK_WORK)/fault/rbf_register_block.sv
	! diff -q rtl/top/rbf_register_block.sv $(CHECK_WORK)/fault/rbf_register_block.sv
	! python3 scripts/check_reset_x.py --work $(CHECK_WORK)/fault/reset_x \
	  --replace rtl/top/rbf_register_block.sv=$(CHECK_WORK)/fault/rbf_register_block.sv

check-skew-fault:
	! $(MAKE) --no-print-directory check-skew SKEW_ANTENNA_DB=$(ANTENNA_DIR)/3_place.odb

# a partition netlist under another module name, partition parasitics without
# the clock net, and test_mode held high in shift, each at one mode and corner
FLAT_FAULT = $(CHECK_WORK)/fault/flat

check-flat-timing-fault:
	@rm -rf $(FLAT_FAULT) && mkdir -p $(FLAT_FAULT)
	sed 's/^module rbf_antenna /module rbf_antenna_renamed /' $(FLAT_PARTITION_NETLIST) > $(FLAT_FAULT)/renamed.v
	! diff -q $(FLAT_PARTITION_NETLIST) $(FLAT_FAULT)/renamed.v
	! $(MAKE) --no-print-directory check-flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_PARTITION_NETLIST=$(FLAT_FAULT)/renamed.v FLAT_WORK=$(FLAT_FAULT)/renamed
	grep "FAIL, the netlist does not link" $(FLAT_FAULT)/renamed/summary.txt
	perl -0pe 's/\*D_NET \S+ \S+\n\*CONN\n\*P clk I\n.*?\*END\n//s' $(subst %,slow,$(FLAT_PARTITION_SPEF)) \
	  > $(FLAT_FAULT)/no_clock_slow.spef
	! cmp -s $(subst %,slow,$(FLAT_PARTITION_SPEF)) $(FLAT_FAULT)/no_clock_slow.spef
	! $(MAKE) --no-print-directory check-flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_PARTITION_SPEF=$(FLAT_FAULT)/no_clock_%.spef FLAT_WORK=$(FLAT_FAULT)/no_clock
	grep "FAIL, parasitics are not fully annotated" $(FLAT_FAULT)/no_clock/summary.txt
	$(MAKE) --no-print-directory $(call flat_sdc,shift,slow)
	{ cat $(call flat_sdc,shift,slow); echo 'set_case_analysis 1 [get_ports test_mode]'; } > $(FLAT_FAULT)/held_test_mode.sdc
	! $(MAKE) --no-print-directory check-flat-timing FLAT_MODES=shift FLAT_CORNERS=slow \
	  FLAT_SDC=$(FLAT_FAULT)/held_test_mode.sdc FLAT_WORK=$(FLAT_FAULT)/held_test_mode
	grep "registers see no active clock edge" $(FLAT_FAULT)/held_test_mode/summary.txt

check-scan-fault:
	@mkdir -p $(CHECK_WORK)/fault
	perl -0pe "s/\.SE\([^)]*\),(\s*)\.SI\(scan_in\[3\]\)/.SE(1'b0),\1.SI(scan_in[3])/" $(SCAN_ANTENNA_NETLIST) \
	  > $(CHECK_WORK)/fault/scan_enable_tied.v
	sed "s/\.SI(scan_in\[4\])/.SI(1'b0)/" $(SCAN_ANTENNA_NETLIST) > $(CHECK_WORK)/fault/scan_in_open.v
	! python3 scripts/check_scan.py --work $(CHECK_WORK)/fault/scan_in_open --partition $(CHECK_WORK)/fault/scan_in_open.v
	! python3 scripts/check_scan.py --work $(CHECK_WORK)/fault/scan_enable_tied --partition $(CHECK_WORK)/fault/scan_enable_tied.v

# DRC markers of the SRAM abstracts
# The DRC deck flags the M4 supply pins of the kit's fakeram7_256x32 and
# fakeram7_128x64 (M4.W.3), which no edit of the design can change. Every
# marker of the rule must lie on a pin shape of a kit SRAM. An empty
# MACRO_PIN_TOP_DEF checks the partition's own markers.
MACRO_PIN_VIOLATIONS ?= build/signoff/rbf_tx/drc/violations.txt
MACRO_PIN_TOP_DEF ?= $(TOP_DIR)/final.def
MACRO_PIN_FAULT ?= $(CHECK_WORK)/fault/moved_marker.txt
MACRO_PIN_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x32.lef fakeram7_128x64.lef fakeram_256x64.lef)

.PHONY: check-macro-pins check-macro-pins-fault
check-macro-pins:
	python3 scripts/check_macro_pin_markers.py --violations $(MACRO_PIN_VIOLATIONS) --rule M4.W.3 --layer M4 \
	  --macro-lef $(MACRO_PIN_LEFS) --partition-def $(ANTENNA_DIR)/final.def \
	  $(if $(MACRO_PIN_TOP_DEF),--partition-lef $(ANTENNA_DIR)/rbf_antenna.lef --top-def $(MACRO_PIN_TOP_DEF))

# one marker moved 1 um off its pin
check-macro-pins-fault:
	@mkdir -p $(dir $(MACRO_PIN_FAULT))
	awk '$$1 == "M4.W.3" && !moved { $$3 += 1; $$5 += 1; moved = 1 } { print }' $(MACRO_PIN_VIOLATIONS) \
	  > $(MACRO_PIN_FAULT)
	! cmp -s $(MACRO_PIN_VIOLATIONS) $(MACRO_PIN_FAULT)
	! $(MAKE) --no-print-directory check-macro-pins MACRO_PIN_VIOLATIONS=$(MACRO_PIN_FAULT)

# DRC deck on the partition
# The partition's sign-off run samples windows, none over the flagged SRAM pins,
# so the flow's own deck runs here, the way the ORFS drc step runs it, on clips
# of the partition GDS around every kit SRAM. A whole-die run did not get past
# the deck's 30 um latch-up rule in deep mode.
DRC_ANTENNA_GDS ?= $(ANTENNA_DIR)/final.gds
DRC_ANTENNA_DEF ?= $(ANTENNA_DIR)/final.def
DRC_ANTENNA_WORK ?= $(CHECK_WORK)/drc_antenna
DRC_MARGIN = 2.0
PYTHON_EXE ?= python3

.PHONY: check-drc-antenna check-drc-antenna-fault run-drc
check-drc-antenna: $(DRC_ANTENNA_WORK)/violations.txt
	$(MAKE) --no-print-directory check-macro-pins MACRO_PIN_VIOLATIONS=$< MACRO_PIN_TOP_DEF=

$(DRC_ANTENNA_WORK)/violations.txt: $(DRC_ANTENNA_GDS) $(DRC_ANTENNA_DEF)
	$(MAKE) --no-print-directory run-drc LEVEL=rbf_antenna DRC_GDS=$(DRC_ANTENNA_GDS) DRC_DEF=$(DRC_ANTENNA_DEF) \
	  DRC_WORK=$(DRC_ANTENNA_WORK)

# The deck asks for eight threads, so it is held to the first THREADS cores.
drc_cores = $(shell $(PYTHON_EXE) -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(THREADS)])))')

run-drc:
	@mkdir -p $(DRC_WORK)
	rm -f $(DRC_WORK)/windows.gds $(DRC_WORK)/drc.lyrdb $(DRC_WORK)/violations.txt
	$(PYTHON_EXE) scripts/drc_windows.py --layout $(DRC_GDS) --def $(DRC_DEF) --macro-lef $(MACRO_PIN_LEFS) \
	  --margin $(DRC_MARGIN) --output $(DRC_WORK)/windows.gds --windows $(DRC_WORK)/windows.txt
	KLAYOUT_CMD=klayout taskset -c $(drc_cores) $(FLOW_HOME)/scripts/klayout.sh -zz \
	  -rd in_gds=$(abspath $(DRC_WORK)/windows.gds) -rd report_file=$(abspath $(DRC_WORK)/drc.lyrdb) \
	  -r $(KLAYOUT_DRC_FILE) 2>&1 | tee $(DRC_WORK)/drc.log
	$(PYTHON_EXE) scripts/drc_markers.py --report $(DRC_WORK)/drc.lyrdb --layout $(DRC_WORK)/windows.gds \
	  --windows $(DRC_WORK)/windows.txt --rule M4.W.3 --output $(DRC_WORK)/violations.txt | tee $(DRC_WORK)/markers.log

# a file that is not a layout, a deck that is not there, the report cut short,
# and one marker moved off its pin
check-drc-antenna-fault: $(DRC_ANTENNA_WORK)/violations.txt
	@mkdir -p $(DRC_ANTENNA_WORK)/fault
	echo "not a layout" > $(DRC_ANTENNA_WORK)/fault/empty.gds
	! $(MAKE) --no-print-directory run-drc LEVEL=rbf_antenna DRC_GDS=$(DRC_ANTENNA_WORK)/fault/empty.gds \
	  DRC_DEF=$(DRC_ANTENNA_DEF) DRC_WORK=$(DRC_ANTENNA_WORK)/fault/layout
	! $(MAKE) --no-print-directory run-drc LEVEL=rbf_antenna DRC_GDS=$(DRC_ANTENNA_GDS) DRC_DEF=$(DRC_ANTENNA_DEF) \
	  DRC_WORK=$(DRC_ANTENNA_WORK)/fault/deck KLAYOUT_DRC_FILE=$(abspath $(DRC_ANTENNA_WORK)/fault/missing.lydrc)
	head -c 200000 $(DRC_ANTENNA_WORK)/drc.lyrdb > $(DRC_ANTENNA_WORK)/fault/cut.lyrdb
	! $(PYTHON_EXE) scripts/drc_markers.py --report $(DRC_ANTENNA_WORK)/fault/cut.lyrdb \
	  --layout $(DRC_ANTENNA_WORK)/windows.gds --rule M4.W.3 --output $(DRC_ANTENNA_WORK)/fault/cut.txt
	$(MAKE) --no-print-directory check-macro-pins-fault MACRO_PIN_VIOLATIONS=$< MACRO_PIN_TOP_DEF= \
	  MACRO_PIN_FAULT=$(DRC_ANTENNA_WORK)/fault/moved_marker.txt

# DRC deck over the whole die
# The sign-off run samples windows of a large die, so the flow's deck also
# runs here over each level's whole GDS, on its routing metal from M2 up.
DRC_METAL_WORK ?= $(CHECK_WORK)/drc_metal
DRC_METAL_ANTENNA_GDS ?= $(ANTENNA_DIR)/final.gds
DRC_METAL_TOP_GDS ?= $(TOP_DIR)/final.gds
DRC_METAL_RULES = M2.S.6 M4.AUX.3 M5.AUX.3 M6.AUX.3 M7.AUX.3

.PHONY: check-drc-metal check-drc-metal-fault run-drc-metal
check-drc-metal:
	@status=0; \
	$(MAKE) --no-print-directory run-drc-metal LEVEL=rbf_antenna DRC_GDS=$(DRC_METAL_ANTENNA_GDS) \
	  DRC_WORK=$(DRC_METAL_WORK)/rbf_antenna DRC_LAYERS="M2 V2 M3 V3 M4 V4 M5 V5 M6" MACRO_PIN_TOP_DEF= || status=1; \
	$(MAKE) --no-print-directory run-drc-metal LEVEL=rbf_tx DRC_GDS=$(DRC_METAL_TOP_GDS) \
	  DRC_WORK=$(DRC_METAL_WORK)/rbf_tx DRC_LAYERS="M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9" || status=1; \
	exit $$status

run-drc-metal:
	@mkdir -p $(DRC_WORK)
	rm -f $(DRC_WORK)/metal.gds $(DRC_WORK)/drc.lyrdb $(DRC_WORK)/violations.txt
	$(PYTHON_EXE) scripts/drc_metal_layers.py --layout $(DRC_GDS) --layers $(DRC_LAYERS) --output $(DRC_WORK)/metal.gds
	KLAYOUT_CMD=klayout taskset -c $(drc_cores) $(FLOW_HOME)/scripts/klayout.sh -zz \
	  -rd in_gds=$(abspath $(DRC_WORK)/metal.gds) -rd report_file=$(abspath $(DRC_WORK)/drc.lyrdb) \
	  -r $(KLAYOUT_DRC_FILE) > $(DRC_WORK)/drc.log 2>&1
	$(PYTHON_EXE) scripts/drc_markers.py --report $(DRC_WORK)/drc.lyrdb --layout $(DRC_WORK)/metal.gds \
	  $(addprefix --rule ,$(DRC_METAL_RULES)) --output $(DRC_WORK)/violations.txt | tee $(DRC_WORK)/markers.log
	@status=0; \
	$(PYTHON_EXE) scripts/check_drc_metal.py --violations $(DRC_WORK)/violations.txt --level $(LEVEL) \
	  | tee $(DRC_WORK)/check.log || status=1; \
	$(MAKE) --no-print-directory check-macro-pins MACRO_PIN_VIOLATIONS=$(DRC_WORK)/violations.txt || status=1; \
	exit $$status

# an M5 wire with a bend drawn on a clip of the partition, a report cut short,
# and a marker moved off its SRAM pin
check-drc-metal-fault:
	@rm -rf $(DRC_METAL_WORK)/fault && mkdir -p $(DRC_METAL_WORK)/fault
	$(PYTHON_EXE) tests/faults/drc_metal_bend.py $(DRC_METAL_ANTENNA_GDS) $(DRC_METAL_WORK)/fault/bend.gds
	! $(MAKE) --no-print-directory run-drc-metal LEVEL=rbf_antenna DRC_GDS=$(DRC_METAL_WORK)/fault/bend.gds \
	  DRC_WORK=$(DRC_METAL_WORK)/fault/bend DRC_LAYERS="M2 M3 M4 M5" MACRO_PIN_TOP_DEF=
	grep -q "M5.AUX.3 .* FAIL" $(DRC_METAL_WORK)/fault/bend/check.log
	head -c 20000 $(DRC_METAL_WORK)/rbf_antenna/drc.lyrdb > $(DRC_METAL_WORK)/fault/cut.lyrdb
	! $(PYTHON_EXE) scripts/drc_markers.py --report $(DRC_METAL_WORK)/fault/cut.lyrdb \
	  --layout $(DRC_METAL_WORK)/rbf_antenna/metal.gds --output $(DRC_METAL_WORK)/fault/cut.txt
	$(MAKE) --no-print-directory check-macro-pins-fault MACRO_PIN_VIOLATIONS=$(DRC_METAL_WORK)/rbf_antenna/violations.txt \
	  MACRO_PIN_TOP_DEF= MACRO_PIN_FAULT=$(DRC_METAL_WORK)/fault/moved_marker.txt

# Spacing by edge length on M1 to M3 and on M8 and M9, over each level's
# whole GDS, since the deck does not report these gaps at line ends
SPACING_WORK ?= $(CHECK_WORK)/metal_spacing
SPACING_ANTENNA_GDS ?= $(ANTENNA_DIR)/final.gds
SPACING_TOP_GDS ?= $(TOP_DIR)/final.gds

.PHONY: check-metal-spacing check-metal-spacing-fault
check-metal-spacing:
	@mkdir -p $(SPACING_WORK)
	@status=0; \
	$(PYTHON_EXE) scripts/metal_spacing.py --layout $(SPACING_ANTENNA_GDS) --layers M1 M2 M3 \
	  --output $(SPACING_WORK)/rbf_antenna.txt --threads $(THREADS) 2>&1 | tee $(SPACING_WORK)/rbf_antenna.log || status=1; \
	$(PYTHON_EXE) scripts/metal_spacing.py --layout $(SPACING_TOP_GDS) --layers M1 M2 M3 M8 M9 \
	  --output $(SPACING_WORK)/rbf_tx.txt --threads $(THREADS) 2>&1 | tee $(SPACING_WORK)/rbf_tx.log || status=1; \
	exit $$status

# a file that is not a layout, and two gaps drawn beside the partition
check-metal-spacing-fault:
	@rm -rf $(SPACING_WORK)/fault && mkdir -p $(SPACING_WORK)/fault
	echo "not a layout" > $(SPACING_WORK)/fault/empty.gds
	! $(PYTHON_EXE) scripts/metal_spacing.py --layout $(SPACING_WORK)/fault/empty.gds --layers M2 \
	  --output $(SPACING_WORK)/fault/empty.txt
	$(PYTHON_EXE) tests/faults/metal_spacing_gaps.py $(SPACING_ANTENNA_GDS) $(SPACING_WORK)/fault/gaps.gds \
	  $(SPACING_WORK)/fault/expected.txt
	! $(PYTHON_EXE) scripts/metal_spacing.py --layout $(SPACING_WORK)/fault/gaps.gds --layers M2 \
	  --output $(SPACING_WORK)/fault/gaps.txt | tee $(SPACING_WORK)/fault/gaps.log
	test "$$(grep -c -x -F -f $(SPACING_WORK)/fault/expected.txt $(SPACING_WORK)/fault/gaps.txt)" -eq 2

# Static IR drop in place at the power-virus power. Each partition copy is fed
# only where the top's M7 straps land on its M6 wires, and the top's drop at
# each landing is added to the copy's own drop at each cell. The power is
# sign-off's, from the workload's activity.
IR_ANTENNA_DB ?= $(ANTENNA_DIR)/final.odb
IR_TOP_DB ?= $(TOP_DIR)/final.odb
IR_ANTENNA_POWER ?= build/signoff/rbf_antenna/power/instances.tsv
IR_TOP_POWER ?= build/signoff/rbf_tx/power/instances.tsv
IR_WORK ?= $(CHECK_WORK)/ir_in_place
IR_FAULT_WORK ?= $(CHECK_WORK)/fault/ir_in_place
IR_SUPPLY = 0.63
IR_LIMIT_PCT = 3.0
IR_CLOCK_LIMIT_PCT = 2.5
IR_POWER_MARGIN = 1.25

.PHONY: check-ir-in-place check-ir-in-place-fault run-ir-in-place
check-ir-in-place:
	$(MAKE) --no-print-directory run-ir-in-place LEVEL=rbf_tx

# the bump plan comes from the top's configuration
run-ir-in-place:
	python3 scripts/ir_in_place.py --work $(IR_WORK) --antenna-db $(IR_ANTENNA_DB) --top-db $(IR_TOP_DB) \
	  --antenna-power $(IR_ANTENNA_POWER) --top-power $(IR_TOP_POWER) --supply $(IR_SUPPLY) \
	  --limit-pct $(IR_LIMIT_PCT) --clock-limit-pct $(IR_CLOCK_LIMIT_PCT) --power-margin $(IR_POWER_MARGIN) \
	  --threads $(THREADS)

# one landing left on each partition copy and rail must overload the partition's own grid
check-ir-in-place-fault:
	@rm -rf $(IR_FAULT_WORK) && mkdir -p $(IR_FAULT_WORK)
	CHECK_DB=$(IR_TOP_DB) FAULT_DB=$(IR_FAULT_WORK)/one_landing.odb \
	  openroad -no_init -no_splash -exit tests/faults/ir_one_landing.tcl
	! $(MAKE) --no-print-directory run-ir-in-place LEVEL=rbf_tx IR_TOP_DB=$(IR_FAULT_WORK)/one_landing.odb \
	  IR_WORK=$(IR_FAULT_WORK)/check
	grep -E "^  partition .* over share" $(IR_FAULT_WORK)/check/summary.txt
	grep -E "^  in place .* FAIL" $(IR_FAULT_WORK)/check/summary.txt

# Hand-off views of both levels, collected into HANDOFF_DIR. The rules read
# the final results by file and name no stage target, so the hand-off never
# rebuilds a stage, and a missing result stops it.
HANDOFF_DIR ?= build/handoff
SIGNOFF_DIR ?= build/signoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift mbist
HANDOFF_TCL = flow/scripts/handoff.tcl flow/scripts/libraries.tcl flow/scripts/timing_view.tcl

stage_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))
level_dir = $(if $(filter rbf_antenna,$(1)),$(ANTENNA_DIR),$(TOP_DIR))
handoff_sdcs = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)
handoff_maps = $(addprefix $(HANDOFF_DIR)/$(1)/ir/,$(notdir $(wildcard doc/images/$(1)_ir_*.png)))
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _physical.v _workload.saif \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib)) $(call handoff_sdcs,$(1)) $(call handoff_maps,$(1))

# the in-place IR maps of the pair, which make check-ir-in-place draws
HANDOFF_IN_PLACE_MAPS = $(HANDOFF_DIR)/rbf_tx/ir/in_place_VDD.png $(HANDOFF_DIR)/rbf_tx/ir/in_place_VSS.png

HANDOFF_FILES = $(call handoff_files,rbf_antenna) $(HANDOFF_DIR)/rbf_antenna/rbf_antenna_m6_open.lef \
  $(call handoff_files,rbf_tx) $(HANDOFF_IN_PLACE_MAPS)
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks/rbf_antenna_sdc.log $(HANDOFF_DIR)/checks/rbf_tx_sdc.log

# $(1) hand-off file, $(2) the build's file
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@

endef

# $(1) level
define handoff_level
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).gds,$(call level_dir,$(1))/final.gds)
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).v,$(call level_dir,$(1))/final.v)
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).lef,$(call level_dir,$(1))/$(1).lef)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef,$(call level_dir,$(1))/$(1)_$(call stage_corner,$(corner)).spef))
$(foreach map,$(call handoff_maps,$(1)),$(call handoff_copy,$(map),doc/images/$(notdir $(map))))

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(call level_dir,$(1))/final.odb $(call level_dir,$(1))/$(1)_slow.spef \
  $(call level_dir,$(1))/$(1)_typical.spef $(call level_dir,$(1))/$(1)_fast.spef flow/sdc/$(1).sdc $(HANDOFF_TCL) \
  $(if $(filter rbf_tx,$(1)),$(addprefix $(ANTENNA_DIR)/rbf_antenna_,ss.lib tt.lib ff.lib))
	@mkdir -p $$(@D)
	$(MAKE) --no-print-directory run-handoff LEVEL=$(1) HANDOFF_STEP=sdc HANDOFF_OUTPUT=$$@ \
	  HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(call stage_corner,$$(word 2,$$(subst _, ,$$*)))

$(HANDOFF_DIR)/$(1)/$(1)_physical.v: $(call level_dir,$(1))/final.odb $(HANDOFF_TCL)
	@mkdir -p $$(@D)
	$(MAKE) --no-print-directory run-handoff LEVEL=$(1) HANDOFF_STEP=netlist HANDOFF_OUTPUT=$$@

$(HANDOFF_DIR)/$(1)/$(1)_workload.saif: $(SIGNOFF_DIR)/$(1)/activity/activity.tcl $(SIGNOFF_DIR)/$(1)/activity/run.log \
  $(call level_dir,$(1))/final.v scripts/handoff_activity.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_activity.py write --activity $(SIGNOFF_DIR)/$(1)/activity/activity.tcl \
	  --run-log $(SIGNOFF_DIR)/$(1)/activity/run.log --netlist $(call level_dir,$(1))/final.v --saif $$@
	python3 scripts/handoff_activity.py check --activity $(SIGNOFF_DIR)/$(1)/activity/activity.tcl \
	  --run-log $(SIGNOFF_DIR)/$(1)/activity/run.log --saif $$@

# every SDC read back on the hand-off netlist and Liberty alone
$(HANDOFF_DIR)/checks/$(1)_sdc.log: $(call handoff_sdcs,$(1)) $(HANDOFF_DIR)/$(1)/$(1).v \
  $(if $(filter rbf_tx,$(1)),$(call handoff_libs,rbf_antenna)) scripts/check_handoff_sdc.tcl
	@mkdir -p $$(@D)
	$(MAKE) --no-print-directory check-handoff-sdc LEVEL=$(1) HANDOFF_SDC_LOG=$$@
endef

$(eval $(call handoff_level,rbf_antenna))
$(eval $(call handoff_level,rbf_tx))

# The partition's timing views already leave its clock port undriven. The
# top's from abstract-top do not, because rbf_tx.sdc drives the clock ports
# as well, so the top's are written again here.
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/rbf_antenna/rbf_antenna_$(corner).lib,$(ANTENNA_DIR)/rbf_antenna_$(corner).lib)))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/rbf_antenna/rbf_antenna_m6_open.lef,$(ANTENNA_DIR)/rbf_antenna_m6_open.lef))
$(foreach map,$(HANDOFF_IN_PLACE_MAPS),$(eval $(call handoff_copy,$(map),$(IR_WORK)/ir_$(notdir $(map)))))

$(HANDOFF_DIR)/rbf_tx/rbf_tx_%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/rbf_tx_slow.spef $(TOP_DIR)/rbf_tx_typical.spef \
  $(TOP_DIR)/rbf_tx_fast.spef $(ANTENNA_DIR)/rbf_antenna_%.lib flow/sdc/rbf_tx.sdc $(HANDOFF_TCL)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory run-handoff LEVEL=rbf_tx HANDOFF_STEP=liberty HANDOFF_CORNER=$(call stage_corner,$*) \
	  HANDOFF_MODE=func HANDOFF_OUTPUT=$@

.PHONY: handoff run-handoff check-handoff-sdc handoff-fault
handoff: $(HANDOFF_FILES) $(HANDOFF_CHECKS)
	python3 scripts/handoff_manifest.py --manifest flow/handoff_manifest.txt --handoff $(HANDOFF_DIR) \
	  --signoff $(SIGNOFF_DIR) --folder build/rbf_antenna=$(ANTENNA_DIR) --folder build/rbf_tx=$(TOP_DIR) \
	  --folder build/signoff=$(SIGNOFF_DIR) --folder build/scripts=$(CHECK_WORK) --output $(HANDOFF_DIR)/manifest.txt

# one OpenROAD session of the hand-off script, with a level's settings
run-handoff:
	@mkdir -p $(HANDOFF_DIR)/logs
	THREADS=$(THREADS) HANDOFF_STEP=$(HANDOFF_STEP) HANDOFF_CORNER=$(HANDOFF_CORNER) HANDOFF_MODE=$(HANDOFF_MODE) \
	  HANDOFF_OUTPUT=$(HANDOFF_OUTPUT) openroad -no_init -no_splash -exit flow/scripts/handoff.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/$(notdir $(basename $(HANDOFF_OUTPUT))).log

# The read-back session loads the kit's Liberty, the SRAMs' and, for the top,
# the partition's hand-off view, and nothing of the project.
kit_libs = $(filter-out $(ANTENNA_DIR)/%,$($(1)_LIB_FILES))
HANDOFF_SDC_LOG ?= $(HANDOFF_DIR)/checks/$(LEVEL)_sdc.log
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)/$(LEVEL)

check-handoff-sdc:
	@mkdir -p $(dir $(HANDOFF_SDC_LOG))
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in ss) libs="$(call kit_libs,SLOW)";; tt) libs="$(call kit_libs,TYPICAL)";; *) libs="$(call kit_libs,FAST)";; esac; \
	  if [ $(LEVEL) = rbf_tx ]; then libs="$$libs $(HANDOFF_DIR)/rbf_antenna/rbf_antenna_$$corner.lib"; fi; \
	  for mode in $(HANDOFF_MODES); do \
	    session=$(basename $(HANDOFF_SDC_LOG))_$${mode}_$$corner.log; \
	    HANDOFF_LIBS="$$libs" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(LEVEL)/$(LEVEL).v HANDOFF_DESIGN=$(LEVEL) \
	      HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(LEVEL)_$${mode}_$$corner.sdc HANDOFF_SESSION_LOG=$$session \
	      sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $$session 2>&1 || status=1; \
	    grep "^sdc read-back:" $$session || echo "sdc read-back: $(LEVEL) $$mode $$corner: FAIL, no result in $$session"; \
	  done; \
	done > $(HANDOFF_SDC_LOG).new; \
	cat $(HANDOFF_SDC_LOG).new; \
	if [ $$status -ne 0 ] || grep -q FAIL $(HANDOFF_SDC_LOG).new; then exit 1; fi; \
	mv $(HANDOFF_SDC_LOG).new $(HANDOFF_SDC_LOG)

# Each hand-off check must fail on a bad input: an SDC that sources a file,
# one whose reference pin is not in the netlist, a SAIF with one toggle count
# changed, and a manifest line for a file that is not there.
HANDOFF_FAULT = $(HANDOFF_DIR)/fault

handoff-fault:
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/sourced $(HANDOFF_FAULT)/renamed
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_DIR)/rbf_tx/rbf_tx_func_ss.sdc; } > $(HANDOFF_FAULT)/sourced/rbf_tx_func_ss.sdc
	! $(MAKE) --no-print-directory check-handoff-sdc LEVEL=rbf_tx HANDOFF_MODES=func HANDOFF_CORNERS=ss \
	  HANDOFF_SDC_DIR=$(HANDOFF_FAULT)/sourced HANDOFF_SDC_LOG=$(HANDOFF_FAULT)/sourced.log
	grep "reads another file" $(HANDOFF_FAULT)/sourced_func_ss.log
	sed '0,/reference_pin \[get_pins {u_[a-z_]*\//s//&renamed_/' $(HANDOFF_DIR)/rbf_tx/rbf_tx_func_ss.sdc \
	  > $(HANDOFF_FAULT)/renamed/rbf_tx_func_ss.sdc
	! cmp -s $(HANDOFF_DIR)/rbf_tx/rbf_tx_func_ss.sdc $(HANDOFF_FAULT)/renamed/rbf_tx_func_ss.sdc
	! $(MAKE) --no-print-directory check-handoff-sdc LEVEL=rbf_tx HANDOFF_MODES=func HANDOFF_CORNERS=ss \
	  HANDOFF_SDC_DIR=$(HANDOFF_FAULT)/renamed HANDOFF_SDC_LOG=$(HANDOFF_FAULT)/renamed.log
	grep "^  Warning" $(HANDOFF_FAULT)/renamed_func_ss.log
	awk '!done && /\(TC [1-9]/ { sub(/\(TC [0-9]+/, "(TC 1"); done = 1 } { print }' $(HANDOFF_DIR)/rbf_tx/rbf_tx_workload.saif \
	  > $(HANDOFF_FAULT)/one_count.saif
	! cmp -s $(HANDOFF_DIR)/rbf_tx/rbf_tx_workload.saif $(HANDOFF_FAULT)/one_count.saif
	! python3 scripts/handoff_activity.py check --activity $(SIGNOFF_DIR)/rbf_tx/activity/activity.tcl \
	  --run-log $(SIGNOFF_DIR)/rbf_tx/activity/run.log --saif $(HANDOFF_FAULT)/one_count.saif > $(HANDOFF_FAULT)/one_count.log
	grep "TC 1 against" $(HANDOFF_FAULT)/one_count.log
	{ cat flow/handoff_manifest.txt; echo "rbf_tx rbf_tx.def copy build/rbf_tx/final.def clean-4"; } > $(HANDOFF_FAULT)/manifest.txt
	! python3 scripts/handoff_manifest.py --manifest $(HANDOFF_FAULT)/manifest.txt --handoff $(HANDOFF_DIR) \
	  --signoff $(SIGNOFF_DIR) --output $(HANDOFF_FAULT)/listing.txt > $(HANDOFF_FAULT)/manifest.log
	grep "rbf_tx/rbf_tx.def is missing" $(HANDOFF_FAULT)/manifest.log

# IR maps for the hand-off, from a build's sign-off IR results and in-place
# check. Every map of a level has the same colour scale, its share of the drop
# limit (in place, the limit at the measured power), so that runs before and
# after a fix can be set side by side. IR_MAP_RUN names the run in the titles
# and, without its dashes, in the file names.
IR_MAP_BUILD ?= build
IR_MAP_RUN ?=
IR_MAP_ANTENNA_RUN ?= $(IR_MAP_RUN)
IR_MAP_TOP_RUN ?= $(IR_MAP_RUN)
IR_MAP_IN_PLACE ?= $(IR_MAP_BUILD)/scripts/ir_in_place
IR_MAP_DIR ?= doc/images

# $(1) level, $(2) run, $(3) net, $(4) net in the file name, $(5) options
ir_map = python3 scripts/ir_map.py $(IR_MAP_BUILD)/signoff/$(1)/ir/$(3).voltage.csv \
  $(IR_MAP_DIR)/$(1)_ir_$(4)_$(subst -,,$(2)).png --level $(1) --title "$(1) $(3) $(2)" $(5)

.PHONY: ir-maps
ir-maps:
	@if [ -z "$(IR_MAP_ANTENNA_RUN)" ] || [ -z "$(IR_MAP_TOP_RUN)" ]; then \
	  echo "ir maps: name the run with IR_MAP_RUN, or IR_MAP_ANTENNA_RUN and IR_MAP_TOP_RUN"; exit 1; \
	fi
	@mkdir -p $(IR_MAP_DIR)
	$(call ir_map,rbf_antenna,$(IR_MAP_ANTENNA_RUN),VDD,vdd)
	$(call ir_map,rbf_antenna,$(IR_MAP_ANTENNA_RUN),VSS,vss,--ground)
	$(call ir_map,rbf_tx,$(IR_MAP_TOP_RUN),VDD,vdd)
	$(call ir_map,rbf_tx,$(IR_MAP_TOP_RUN),VSS,vss,--ground)
	python3 scripts/ir_in_place.py --redraw --work $(IR_MAP_IN_PLACE) --supply $(IR_SUPPLY) \
	  --limit-pct $(IR_LIMIT_PCT) --clock-limit-pct $(IR_CLOCK_LIMIT_PCT) --power-margin $(IR_POWER_MARGIN) \
	  --run $(IR_MAP_TOP_RUN) --map VDD=$(IR_MAP_DIR)/rbf_tx_ir_in_place_vdd_$(subst -,,$(IR_MAP_TOP_RUN)).png \
	  --map VSS=$(IR_MAP_DIR)/rbf_tx_ir_in_place_vss_$(subst -,,$(IR_MAP_TOP_RUN)).png
