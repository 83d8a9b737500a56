PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/xpic.toml
JOBS ?= 8
VARIANT ?= base
# --record for a whole run that is kept
SIGNOFF_ARGS ?=

.PHONY: test ci model-check verdict-selftest vectors bench capture-done-mutants capture-done-proofs synth floorplan place cts grt route final ci-place early loop-report scan-check xstate-check rdc-check rdc-selftest signoff handoff handoff-selftest clean

# the test command of the README, as run by CI: the function checks and the
# placement checks side by side, then the mutants on 4
test ci: model-check verdict-selftest rdc-check rdc-selftest
	$(MAKE) -j 2 -O bench early
	$(MAKE) capture-done-mutants

verdict-selftest:
	tests/own/selftest.sh

model-check:
	$(PYTHON) -m model.xpic_model --selftest

vectors:
	$(PYTHON) tests/cases/make_vectors.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

# the mutants of tests/mutants/capture_done/, each on a copy of its own with
# the capture monitor; fails unless every one is caught
capture-done-mutants:
	tests/mutants/run.sh -j 4

# those of the mutants that no bench at the ports can catch, proved
# equivalent at the ports; about 14 minutes, outside CI
capture-done-proofs:
	tests/mutants/prove.sh -j 3 $(addprefix tests/mutants/capture_done/,busy_without_status.patch start_keeps_flag.patch restart_completes.patch)

# one make of the flow at a time on a build: two at once race on the stage
# stamps. In run r23 a record run and make handoff, started together after
# the release sign-off, each checked the stages while the other rewrote the
# stamps, and one of them found the synthesis changed and removed the build
FLOW_LOCK = mkdir -p build && flock build/.flow.lock

synth floorplan place cts grt route final ci-place:
	$(FLOW_LOCK) $(MAKE) -f flow/Makefile $@

early: ci-place
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/ihp-sg13g2/xpic/ci/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)

loop-report:
	$(MAKE) -f flow/Makefile loop-report

scan-check:
	tests/scan/run.sh

xstate-check:
	tests/xstate/run.sh

rdc-check:
	tests/rdc/run.sh

rdc-selftest:
	tests/rdc/run.sh --selftest

# whole rebuild to GDS, the full sign-off and the project's own checks on
# the final database; hours, outside CI

# every check runs even after a failure. tests/own/verdict.py then judges
# the own checks against the pending list and prints the last lines: the
# command's verdict, each own check as pass, open (on which rows) or FAIL,
# and the whole. make exits 0 for pass and open, like the command. A second
# run on the same build, such as a record run beside the release run, takes
# folders and logs of its own with SIGNOFF_TAG=-record
SIGNOFF_TAG ?=
OUT = build/signoff/$(VARIANT)$(SIGNOFF_TAG)
own = { $(2) 2>&1; echo $$? > $(OUT)-own/$(1).rc; } | tee $(OUT)-own/$(1).log

signoff: final
	rm -rf $(OUT)-own $(OUT).log $(OUT).verdict
	mkdir -p $(OUT)-own
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --out $(OUT) -j $(JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(OUT).log
	$(call own,loop-report,$(MAKE) -f flow/Makefile loop-report STAGE=6_final VARIANT=$(VARIANT) LOG_TAG=$(SIGNOFF_TAG))
	$(call own,clock-report,$(MAKE) -f flow/Makefile clock-report STAGE=6_final VARIANT=$(VARIANT) LOG_TAG=$(SIGNOFF_TAG))
	$(call own,scan-flush,tests/scan/run.sh build/flow/results/ihp-sg13g2/xpic/$(VARIANT)/6_final.odb)
	$(call own,xstate,tests/xstate/run.sh)
	$(call own,rdc,tests/rdc/run.sh)
	$(PYTHON) tests/own/verdict.py $(OUT)-own loop-report clock-report scan-flush xstate rdc \
		--pending signoff/pending --signoff-log $(OUT).log | tee $(OUT).verdict
	@tail -n1 $(OUT).verdict | grep -qE '^signoff: (PASS|OPEN)$$'

# views for chip integration from the final database, each read back by the
# tool that uses it
handoff handoff-selftest:
	$(FLOW_LOCK) $(MAKE) -f flow/Makefile $@ VARIANT=$(VARIANT)

clean:
	rm -rf build/flow build/signoff build/handoff build/mutants
