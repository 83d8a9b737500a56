ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(ROOT)/build/flow
VARIANT ?= base
NUM_CORES ?= 8
OR_SEED ?= 1
# rounds of the routed timing ECO. in run r26 the first round met its own
# setup margin (+0.055 ns) and sign-off read -0.020 ns on the same path after
# the hold buffers and the routing, so a second round repairs on the
# extraction of the first
XPIC_ECO_ROUNDS ?= 2

RESULTS = $(WORK)/results/ihp-sg13g2/xpic/$(VARIANT)
REPORTS = $(WORK)/reports/ihp-sg13g2/xpic/$(VARIANT)
OUTLINE = $(RESULTS)/outline.mk
SCRIPTS = $(ROOT)/flow/scripts
CONFIG = $(ROOT)/flow/config.mk
SDC = $(ROOT)/flow/xpic.sdc
RTL = $(ROOT)/design.json $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

SHELL := /bin/bash
# the stages and checks named on one command line run in that order, also
# under a parallel make of the project's Makefile
.NOTPARALLEL:
.SHELLFLAGS := -o pipefail -c
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED) XPIC_OUTLINE=$(OUTLINE)

# stage inputs: files, and settings from config.mk or the command line
yosys.files = $(RTL)
yosys.settings = VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL ABC_AREA ABC_CLOCK_PERIOD_IN_PS \
	REMOVE_ABC_BUFFERS ADDITIONAL_LIBS LIB_FILES
synth.files = $(SDC)
synth.settings = ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES
floorplan.files = $(addprefix $(SCRIPTS)/,floorplan.tcl scan.tcl tracks.tcl macro_place.tcl keep_out.tcl pdn.tcl)
floorplan.settings = MAKE_TRACKS FASTROUTE_TCL ROUTING_LAYER_ADJUSTMENT POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL \
	MACRO_PLACE_HALO POST_MACRO_PLACE_TCL PDN_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
place.files = $(addprefix $(SCRIPTS)/,io_place.tcl post_global_place.tcl scan_chains.tcl) $(ROOT)/flow/pins.txt
place.settings = PLACE_DENSITY PRE_IO_PLACEMENT_TCL XPIC_PIN_LIST POST_GLOBAL_PLACE_TCL \
	XPIC_SCAN_CHAINS OR_SEED
cts.files = $(addprefix $(SCRIPTS)/,clone_gates.tcl clock_fanout.tcl clock_port.tcl clock_sizes.tcl post_cts.tcl clock_taps.tcl loop_branch.tcl \
	sram_clock.tcl clock_trim.tcl)
cts.settings = CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_ARGS PRE_CTS_TCL XPIC_GATE_SINKS SKIP_CTS_REPAIR_TIMING POST_CTS_TCL XPIC_SRAM_CLOCK_LEAD \
	XPIC_LOOP_BRANCH XPIC_LOOP_BRANCH_CELL XPIC_LOOP_ROOT_CELLS XPIC_LOOP_TAP_REACH XPIC_CLOCK_SKEW XPIC_CLOCK_LATEST XPIC_CLOCK_SIZE_LEVELS XPIC_CLOCK_SLEW \
	HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
grt.files = $(SCRIPTS)/sram_diodes.tcl $(SCRIPTS)/route_layers.tcl $(SCRIPTS)/antennas.tcl
grt.settings = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL SKIP_ANTENNA_REPAIR SKIP_INCREMENTAL_REPAIR XPIC_GRT_REPAIR_ITERATIONS
route.settings = FILL_CELLS MAX_REPAIR_ANTENNAS_ITER_DRT
eco.files = $(addprefix $(SCRIPTS)/,eco.tcl eco_lift.tcl extract.tcl parasitics.tcl name_check.tcl)
eco.settings = XPIC_ECO_ROUNDS XPIC_ECO_CLOCK_SKEW XPIC_ECO_CLOCK_LATEST XPIC_ECO_SETUP_MARGIN XPIC_ECO_HOLD_MARGIN XPIC_ECO_ITERATIONS XPIC_ECO_SLEW XPIC_ECO_BUFFER XPIC_ECO_SRAM_SLEW XPIC_ECO_SRAM_REACH XPIC_ECO_SRAM_BUFFER FILL_CELLS
final.settings = USE_FILL
handoff.files = $(addprefix $(SCRIPTS)/,handoff_load.tcl handoff_extract.tcl handoff_views.tcl handoff_lef.py \
	handoff_sdc.tcl handoff_ports.tcl handoff_model.tcl handoff_margin.tcl handoff_chip.tcl loop_report.tcl report_parasitics.tcl) \
	$(SDC) $(ROOT)/flow/xpic_func.sdc $(ROOT)/flow/xpic_shift.sdc $(wildcard $(ROOT)/tests/handoff/*)
handoff.settings = HANDOFF_STAGE HANDOFF_CORNERS HANDOFF_DRIVERS

# results of each stage, in flow order
yosys.results = 1_1_* 1_2_* mem*.json
synth.results = 1_synth.*
floorplan.results = outline.mk 2_*
place.results = 3_*
cts.results = 4_*
grt.results = 5_1_* route.guide
route.results = 5_2_* 5_3_* 5_route.*
eco.results = 5_4_*
final.results = 6_*
STAGES = yosys synth floorplan place cts grt route eco final handoff

from = $(if $(filter $(1),$(firstword $(2))),$(2),$(call from,$(1),$(wordlist 2,99,$(2))))
before = $(lastword $(filter-out $(call from,$(1),$(STAGES)),$(STAGES)))
space := $(subst ,, )

# a stage whose input hash differs from its stamp loses its results and those
# of every later stage; the hash takes in the stamp of the stage before it
hash = { cat $($(1).files) $(if $(call before,$(1)),$(RESULTS)/$(call before,$(1)).stamp) /dev/null && \
		{ grep -E '^export ($(subst $(space),|,$(strip $($(1).settings))))\b' $(CONFIG) || true; } && \
		echo '$(foreach name,$($(1).settings),$(name)=$($(name)))'; } | sha256sum

define check
	@mkdir -p $(RESULTS) $(REPORTS)
	@$(call hash,$(1)) >$(RESULTS)/$(1).hash
	@cmp -s $(RESULTS)/$(1).hash $(RESULTS)/$(1).stamp || { \
		echo "$(1): inputs changed, removing results from $(1) on"; \
		cd $(RESULTS) && rm -f $(foreach stage,$(call from,$(1),$(STAGES)),$($(stage).results) $(stage).stamp); }
endef

# runs the ORFS steps unless the stage's result is there, then stamps it
define run
	@[ -f $(RESULTS)/$(2) ] || { $(ORFS) $(3); }
	@mv $(RESULTS)/$(1).hash $(RESULTS)/$(1).stamp
endef

.PHONY: seed yosys synth floorplan global-place place cts grt route eco final gds ci-place ci-check \
	check-floorplan loop-report clock-report detour-report path-picture clean handoff handoff-views handoff-check \
	handoff-selftest handoff-parasitics handoff-netlists handoff-lef handoff-sdc handoff-liberty handoff-loop handoff-gds

yosys:
	$(call check,yosys)
	$(call run,yosys,1_2_yosys.v,do-yosys-canonicalize do-yosys)

# the constraints are read into the database here, so that a change of them
# alone needs no new synthesis
synth: yosys
	$(call check,synth)
	@[ -f $(RESULTS)/1_synth.odb ] || cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(call run,synth,1_synth.odb,do-1_synth)

floorplan: synth
	$(call check,floorplan)
	@[ -f $(OUTLINE) ] || XPIC_SYNTH_ODB=$(RESULTS)/1_synth.odb XPIC_OUTLINE=$(OUTLINE) \
		$(OPENROAD) $(SCRIPTS)/floorplan.tcl | tee $(REPORTS)/outline.txt
	$(call run,floorplan,2_floorplan.odb,do-floorplan)

# global placement alone, for ci and placement experiments; it leaves the
# stage unstamped, so a later place runs the whole stage
global-place: floorplan
	$(call check,place)
	@[ -f $(RESULTS)/3_3_place_gp.odb ] || { $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp; }
	@rm -f $(RESULTS)/place.hash

# the reports run with the stage, not on every later make. A miss in the
# clock or loop report is printed and leaves the stage standing; make signoff
# runs both reports again and fails on it
place: floorplan
	$(call check,place)
	@[ -f $(RESULTS)/3_place.odb ] || { $(ORFS) do-place && \
		$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=report_place && \
		{ $(MAKE) -f $(ROOT)/flow/Makefile loop-report STAGE=3_place || echo "place: the loop report has failures, see its log"; } && \
		$(MAKE) -f $(ROOT)/flow/Makefile check-floorplan STAGE=3_place; }
	@mv $(RESULTS)/place.hash $(RESULTS)/place.stamp

cts: place
	$(call check,cts)
	@[ -f $(RESULTS)/4_cts.odb ] || { $(ORFS) do-cts && { \
		$(MAKE) -f $(ROOT)/flow/Makefile -k clock-report loop-report STAGE=4_cts || \
		echo "cts: the clock or loop report has failures, see its log"; }; }
	@mv $(RESULTS)/cts.hash $(RESULTS)/cts.stamp

grt: cts
	$(call check,grt)
	$(call run,grt,5_1_grt.odb,do-5_1_grt)

route: grt
	$(call check,route)
	$(call run,route,5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# the timing ECO starts from the router's result with fill (5_3_fillcell),
# runs XPIC_ECO_ROUNDS rounds, each on the extraction of the one before, and
# its last database takes the place of 5_route.odb, which the final stage reads
ECO_LAST = 5_4_eco_$(XPIC_ECO_ROUNDS)
eco: route
	$(call check,eco)
	@[ -f $(RESULTS)/$(ECO_LAST).odb ] || { \
		$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_0 XPIC_STAGE=5_3_fillcell && \
		input=5_3_fillcell && for round in $$(seq $(XPIC_ECO_ROUNDS)); do \
			$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
				XPIC_ECO_IN=$$input XPIC_ECO_OUT=5_4_eco_$$round && \
			$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_$$round \
				XPIC_STAGE=5_4_eco_$$round && \
			input=5_4_eco_$$round || exit 1; \
		done; }
	@[ -f $(RESULTS)/$(ECO_LAST).odb ] && cp $(RESULTS)/$(ECO_LAST).odb $(RESULTS)/5_route.odb && \
		cp $(RESULTS)/$(ECO_LAST).sdc $(RESULTS)/5_route.sdc
	@mv $(RESULTS)/eco.hash $(RESULTS)/eco.stamp

final gds: eco
	$(call check,final)
	@[ -f $(RESULTS)/6_final.gds ] || { $(ORFS) do-finish do-gds && { \
		$(MAKE) -f $(ROOT)/flow/Makefile -k clock-report loop-report STAGE=6_final || \
		echo "final: the clock or loop report has failures, see its log"; }; }
	@mv $(RESULTS)/final.hash $(RESULTS)/final.stamp

# views for chip integration from the final database, each read back by the
# tool that uses it; handoff-views and handoff-check alone take the database
# of HANDOFF_STAGE as it is, without remaking the flow
HANDOFF ?= $(ROOT)/build/handoff
HANDOFF_STAGE ?= 6_final
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# drivers for which the Liberty models hold: the lowest and the highest cell
# of each class of input, and the sign-off's own (Integration, "Liberty models")
HANDOFF_DRIVERS = signoff sg13g2_buf_4 data {sg13g2_buf_1 sg13g2_buf_16} axi {sg13g2_buf_1 sg13g2_buf_16} \
	clk {sg13g2_buf_4 sg13g2_buf_16} aclk {sg13g2_buf_4 sg13g2_buf_16}
HANDOFF_STEPS = handoff-parasitics handoff-netlists handoff-sdc handoff-liberty handoff-loop handoff-gds
HANDOFF_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
# the flow times slow and fast only, so the typical views are named here
HANDOFF_TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(HANDOFF_SRAM_LIB)_typ_1p20V_25C.lib
HANDOFF_RUN = $(ORFS) run TYP_LIB_FILES="$(HANDOFF_TYP_LIBS)" XPIC_HANDOFF=$(HANDOFF) XPIC_STAGE=$(HANDOFF_STAGE)

handoff: final
	$(call check,handoff)
	@[ -f $(RESULTS)/handoff.stamp ] && [ -f $(HANDOFF)/check/passed ] || \
		$(MAKE) -f $(ROOT)/flow/Makefile handoff-views handoff-check
	@mv $(RESULTS)/handoff.hash $(RESULTS)/handoff.stamp

handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/check
	for step in $(HANDOFF_STEPS); do $(MAKE) -f $(ROOT)/flow/Makefile $$step || exit 1; done

handoff-parasitics:
	$(HANDOFF_RUN) RUN_SCRIPT=$(SCRIPTS)/handoff_extract.tcl RUN_LOG_NAME_STEM=handoff_extract XPIC_CORNERS="$(HANDOFF_CORNERS)"

handoff-netlists:
	$(HANDOFF_RUN) RUN_SCRIPT=$(SCRIPTS)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views
	$(MAKE) -f $(ROOT)/flow/Makefile handoff-lef

handoff-lef:
	$(HANDOFF_RUN) RUN_SCRIPT=$(SCRIPTS)/handoff_lef.py RUN_LOG_NAME_STEM=handoff_lef

handoff-sdc:
	for mode in func shift; do \
		$(HANDOFF_RUN) RUN_SCRIPT=$(SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
			XPIC_MODE=$$mode XPIC_CORNERS="$(HANDOFF_CORNERS)" || exit 1; \
	done

# the models are written from the functional SDC without its driving cells,
# then margined against the block's own timing at each port in a chip that
# sta reads with the kit's Liberty; its SRAM model of the fast corner is at -55 C
handoff-liberty:
	grep -v '^set_driving_cell' $(HANDOFF)/xpic_func.sdc > $(HANDOFF)/check/xpic_func_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_RUN) RUN_SCRIPT=$(SCRIPTS)/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_model_$$corner XPIC_CORNER=$$corner && \
		$(HANDOFF_RUN) RUN_SCRIPT=$(SCRIPTS)/handoff_ports.tcl RUN_LOG_NAME_STEM=handoff_ports_$$corner XPIC_CORNER=$$corner \
			XPIC_DRIVERS="$(HANDOFF_DRIVERS)" && \
		XPIC_HANDOFF=$(HANDOFF) XPIC_CORNER=$$corner \
		XPIC_LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$corner.lib $(HANDOFF_SRAM_LIB)_$${corner/m40C/m55C}.lib" \
		sta -no_splash -exit $(SCRIPTS)/handoff_margin.tcl | tee $(WORK)/logs/ihp-sg13g2/xpic/$(VARIANT)/handoff_margin_$$corner.log || exit 1; \
	done

# a negative loop slack is handed off as reported; the read-back check only
# holds the report to both corners and the bounding box
handoff-loop:
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/loop_report.tcl RUN_LOG_NAME_STEM=handoff_loop XPIC_STAGE=$(HANDOFF_STAGE) \
		XPIC_LOOP_CORNERS="slow fast" >$(HANDOFF)/check/loop.log || echo "handoff: the loop report has failures, see its log"
	sed -n '/^parasitics:/,$$p' $(HANDOFF)/check/loop.log | grep -v '^\[INFO' >$(HANDOFF)/xpic_loop.txt

handoff-gds:
	cp $(RESULTS)/$(HANDOFF_STAGE).gds $(HANDOFF)/xpic.gds

handoff-check:
	rm -f $(HANDOFF)/check/passed
	$(ROOT)/tests/handoff/run.sh $(HANDOFF)
	touch $(HANDOFF)/check/passed

handoff-selftest:
	$(ROOT)/tests/handoff/selftest.sh $(HANDOFF)

STAGE ?= 3_place
loop-report:
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/loop_report.tcl RUN_LOG_NAME_STEM=loop_$(STAGE)$(LOG_TAG) XPIC_STAGE=$(STAGE)

clock-report:
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(STAGE)$(LOG_TAG) XPIC_STAGE=$(STAGE)

# layout picture and the worst setup path drawn on it; cells listed in
# MARK (one name a line) are ringed in red on the layout picture
MARK ?=
path-picture:
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/path_picture.tcl RUN_LOG_NAME_STEM=picture_$(STAGE) XPIC_STAGE=$(STAGE) XPIC_MARK_FILE=$(MARK)
	convert $(REPORTS)/$(STAGE)_layout.png -fill none -stroke yellow -strokewidth 3 \
		-draw "polyline $$(sed -n 2p $(REPORTS)/$(STAGE)_worst_path.txt)" $(REPORTS)/$(STAGE)_worst_path.png
	if [ -s $(REPORTS)/$(STAGE)_marked.txt ]; then \
		convert $(REPORTS)/$(STAGE)_layout.png -fill none -stroke red -strokewidth 2 \
			-draw "$$(awk -F, '{printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 5, $$2}' $(REPORTS)/$(STAGE)_marked.txt)" \
			$(REPORTS)/$(STAGE)_marked.png; fi

detour-report:
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/detour_report.tcl RUN_LOG_NAME_STEM=detour_$(STAGE) XPIC_STAGE=$(STAGE)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(STAGE) XPIC_STAGE=$(STAGE)

# ci: through global placement, then the constraint, macro, supply and floorplan checks
ci-place:
	$(MAKE) -f $(ROOT)/flow/Makefile VARIANT=ci global-place ci-check

ci-check:
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/ci_check.tcl RUN_LOG_NAME_STEM=ci_check
	$(MAKE) -f $(ROOT)/flow/Makefile check-floorplan STAGE=3_3_place_gp

# a trial takes the results of variant FROM up to stage UPTO and their
# stamps, so that it makes again only the stages that its own settings change
FROM ?= base
UPTO ?= place
upto = $(filter-out $(call from,$(1),$(STAGES)),$(STAGES)) $(1)
seed:
	@[ "$(FROM)" != "$(VARIANT)" ] && [ -f $(WORK)/results/ihp-sg13g2/xpic/$(FROM)/$(UPTO).stamp ]
	mkdir -p $(RESULTS) $(REPORTS) $(WORK)/objects/ihp-sg13g2/xpic/$(VARIANT)
	cd $(WORK)/results/ihp-sg13g2/xpic/$(FROM) && cp $(foreach stage,$(call upto,$(UPTO)),$($(stage).results) $(stage).stamp) \
		clock_period.txt $(RESULTS)/
	cp $(WORK)/objects/ihp-sg13g2/xpic/$(FROM)/abc.constr $(WORK)/objects/ihp-sg13g2/xpic/$(VARIANT)/

clean:
	rm -rf $(WORK)/results/ihp-sg13g2/xpic/$(VARIANT) $(WORK)/logs/ihp-sg13g2/xpic/$(VARIANT) \
		$(WORK)/reports/ihp-sg13g2/xpic/$(VARIANT) $(WORK)/objects/ihp-sg13g2/xpic/$(VARIANT)

# prints the input hash of STAGE as check computes it
stage-hash:
	@$(call hash,$(STAGE))

include $(ROOT)/flow/power.mk
