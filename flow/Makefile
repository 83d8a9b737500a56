ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(ROOT)/build/flow
VARIANT ?= base
NUM_CORES ?= 8
OR_SEED ?= 1

RESULTS = $(WORK)/results/ihp-sg13g2/xpic/$(VARIANT)
REPORTS = $(WORK)/reports/ihp-sg13g2/xpic/$(VARIANT)
OUTLINE = $(RESULTS)/outline.mk
SCRIPTS = $(ROOT)/flow/scripts
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED) XPIC_OUTLINE=$(OUTLINE)

# a stage reruns when one of its own scripts is newer than its database
define refresh
	@for script in $(2); do \
		if [ -f $(RESULTS)/$(1).odb ] && [ $$script -nt $(RESULTS)/$(1).odb ]; then \
			echo "$$script changed: rerunning from $(1)"; rm -f $(RESULTS)/$(1).odb; \
		fi; \
	done
endef

.PHONY: synth outline floorplan global-place place cts route final gds ci-place check-floorplan loop-report clean

synth:
	$(ORFS) synth

$(OUTLINE): $(RESULTS)/1_synth.odb $(SCRIPTS)/floorplan.tcl
	mkdir -p $(REPORTS)
	XPIC_SYNTH_ODB=$(RESULTS)/1_synth.odb XPIC_OUTLINE=$@ $(OPENROAD) $(SCRIPTS)/floorplan.tcl \
		| tee $(REPORTS)/outline.txt

outline: synth
	$(MAKE) -f $(ROOT)/flow/Makefile $(OUTLINE)

floorplan: outline
	$(call refresh,2_1_floorplan,$(OUTLINE) $(SCRIPTS)/scan.tcl $(SCRIPTS)/tracks.tcl $(ROOT)/flow/xpic.sdc)
	$(call refresh,2_2_floorplan_macro,$(SCRIPTS)/macro_place.tcl $(SCRIPTS)/keep_out.tcl)
	$(call refresh,2_4_floorplan_pdn,$(SCRIPTS)/pdn.tcl)
	$(ORFS) floorplan

place: floorplan
	$(call refresh,3_2_place_iop,$(SCRIPTS)/io_place.tcl)
	$(call refresh,3_3_place_gp,$(SCRIPTS)/scan_chains.tcl)
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=report_place
	$(MAKE) -f $(ROOT)/flow/Makefile loop-report check-floorplan STAGE=3_place

cts: place
	$(call refresh,4_1_cts,$(SCRIPTS)/post_cts.tcl)
	$(ORFS) cts

route: cts
	$(call refresh,5_1_grt,$(SCRIPTS)/route_layers.tcl)
	$(ORFS) route

final gds: route
	$(ORFS) finish

STAGE ?= 3_place
loop-report:
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/loop_report.tcl RUN_LOG_NAME_STEM=loop_$(STAGE) XPIC_STAGE=$(STAGE)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(STAGE) XPIC_STAGE=$(STAGE)

global-place: floorplan
	$(call refresh,3_2_place_iop,$(SCRIPTS)/io_place.tcl)
	$(call refresh,3_3_place_gp,$(SCRIPTS)/scan_chains.tcl)
	$(ORFS) 3_3_place_gp

# ci: through global placement, then the constraint, macro, supply and floorplan checks
ci-place:
	$(MAKE) -f $(ROOT)/flow/Makefile VARIANT=ci global-place ci-check

ci-check:
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/ci_check.tcl RUN_LOG_NAME_STEM=ci_check
	$(MAKE) -f $(ROOT)/flow/Makefile check-floorplan STAGE=3_3_place_gp

clean:
	rm -rf $(WORK)/results/ihp-sg13g2/xpic/$(VARIANT) $(WORK)/logs/ihp-sg13g2/xpic/$(VARIANT) \
		$(WORK)/reports/ihp-sg13g2/xpic/$(VARIANT) $(WORK)/objects/ihp-sg13g2/xpic/$(VARIANT)
