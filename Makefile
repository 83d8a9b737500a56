PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/xpic.toml
# release 1.2: the capture-done change, a patch of rtl/ and tb/ applied to a
# copy under build/ (eco/capture_done/)
CD_CONFIG := signoff/xpic_capture_done.toml
CD_SRC := build/capture_done/src
JOBS ?= 8
VARIANT ?= base
# --record for a whole run that is kept
SIGNOFF_ARGS ?=

.PHONY: test ci model-check verdict-selftest vectors bench capture-done-src bench-capture-done synth floorplan place cts grt route final ci-place early loop-report scan-check xstate-check signoff handoff handoff-selftest clean

# the test command of the README, as run by CI
test ci: model-check verdict-selftest bench ci-place early

verdict-selftest:
	tests/own/selftest.sh

model-check:
	$(PYTHON) -m model.xpic_model --selftest

vectors:
	$(PYTHON) tests/cases/make_vectors.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

# the patched copy is made anew from rtl/, tb/ and the patches on every call
capture-done-src:
	rm -rf $(CD_SRC)
	mkdir -p $(CD_SRC)
	cp -r rtl tb $(CD_SRC)/
	patch -s -p1 -d $(CD_SRC) < eco/capture_done/rtl.patch
	if [ -f eco/capture_done/tb.patch ]; then patch -s -p1 -d $(CD_SRC) < eco/capture_done/tb.patch; fi

bench-capture-done: capture-done-src
	$(SIGNOFF) run $(CD_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/capture_done-function -j $(JOBS)

synth floorplan place cts grt route final ci-place:
	$(MAKE) -f flow/Makefile $@

early: ci-place
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/ihp-sg13g2/xpic/ci/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)

loop-report:
	$(MAKE) -f flow/Makefile loop-report

scan-check:
	tests/scan/run.sh

xstate-check:
	tests/xstate/run.sh

# whole rebuild to GDS, the full sign-off and the project's own checks;
# hours, outside CI
FINAL_ODB = build/flow/results/ihp-sg13g2/xpic/$(VARIANT)/6_final.odb

# every check runs even after a failure. tests/own/verdict.py then judges
# the own checks against the pending list and prints the last lines: the
# command's verdict, each own check as pass, open (on which rows) or FAIL,
# and the whole. It exits 0 for pass and open, like the command
OWN = build/signoff/$(VARIANT)-own
own = { $(2) 2>&1; echo $$? > $(OWN)/$(1).rc; } | tee $(OWN)/$(1).log
signoff: final
	rm -rf $(OWN) build/signoff/$(VARIANT).log
	mkdir -p build/signoff
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --out build/signoff/$(VARIANT) -j $(JOBS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(VARIANT).log
	mkdir -p $(OWN)
	$(call own,loop-report,$(MAKE) -f flow/Makefile loop-report STAGE=6_final VARIANT=$(VARIANT))
	$(call own,clock-report,$(MAKE) -f flow/Makefile clock-report STAGE=6_final VARIANT=$(VARIANT))
	$(call own,scan-flush,tests/scan/run.sh $(FINAL_ODB))
	$(call own,xstate,tests/xstate/run.sh)
	$(PYTHON) tests/own/verdict.py $(OWN) loop-report clock-report scan-flush xstate \
		--pending signoff/pending --signoff-log build/signoff/$(VARIANT).log

# views for chip integration from the final database of signoff, each read
# back by the tool that uses it
handoff handoff-selftest:
	$(MAKE) -f flow/Makefile $@ VARIANT=$(VARIANT)

clean:
	rm -rf build/flow build/signoff build/handoff
