# power of a stage on the workload run, typical corner
POWER_THREADS ?= 3
POWER_WORK = $(WORK)/objects/ihp-sg13g2/xpic/$(VARIANT)/power_$(STAGE)
POWER_REPORTS = $(REPORTS)/power_$(STAGE)
POWER_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_WINDOWS = whole=$(POWER_WORK)/activity.vcd \
	$(foreach window,idle_start traffic idle_end,$(window)=$(POWER_WORK)/windows/$(window).vcd)
POWER_RUN = cd $(ROOT) && POWER_DESIGN=$(RESULTS)/$(STAGE).odb POWER_STAGE=$(STAGE) \
	POWER_SDC=$(ROOT)/flow/xpic_func.sdc POWER_LIBERTY="$(POWER_LIBERTY)" \
	POWER_LAYER_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	POWER_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	POWER_SCOPE=power_bench/bench/dut POWER_WINDOWS="$(POWER_WINDOWS)" POWER_OUT=$(POWER_WORK)/report \
	openroad -no_init -threads $(POWER_THREADS) -exit $(SCRIPTS)/power_report.tcl

.PHONY: power-report power-activity power-tables power-selftest

power-report: power-activity power-tables

power-activity:
	@[ -f $(RESULTS)/$(STAGE).odb ] || { echo "power: no database $(RESULTS)/$(STAGE).odb"; exit 1; }
	POWER_THREADS=$(POWER_THREADS) $(ROOT)/tests/power/run.sh $(RESULTS)/$(STAGE).odb $(POWER_WORK)
	rm -rf $(POWER_WORK)/windows
	mkdir -p $(POWER_WORK)/windows
	python3 $(ROOT)/tests/power/windows.py $(POWER_WORK)/activity.vcd $(POWER_WORK)/windows

power-tables:
	@command -v openroad >/dev/null || { echo "power: openroad not found"; exit 1; }
	@for file in $(RESULTS)/$(STAGE).odb $(POWER_LIBERTY) $(POWER_WORK)/bench.log $(POWER_WORK)/windows/windows.tsv; do \
		[ -f $$file ] || { echo "power: missing $$file"; exit 1; }; done
	rm -rf $(POWER_WORK)/report $(POWER_REPORTS)
	mkdir -p $(POWER_WORK)/report $(POWER_REPORTS)
	$(POWER_RUN) > $(POWER_WORK)/report.log 2>&1 || \
		{ tail -n 5 $(POWER_WORK)/report.log; echo "power: openroad failed, see $(POWER_WORK)/report.log"; exit 1; }
	grep '^power:' $(POWER_WORK)/report.log
	python3 $(SCRIPTS)/power_tables.py $(POWER_WORK)/report $(POWER_WORK)/windows/windows.tsv $(POWER_REPORTS) \
		--bench $(POWER_WORK)/bench.log --stage $(STAGE) --variant $(VARIANT)

# damaged copies of the inputs of a finished report, each of which must fail
power-selftest:
	$(ROOT)/tests/power/selftest.sh $(POWER_WORK) $(STAGE) $(VARIANT)
