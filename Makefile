PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/xpic.toml
# release 1.2: the capture-done change, a patch of rtl/ and tb/ applied to a
# copy under build/ (eco/capture_done/)
CD_CONFIG := signoff/xpic_capture_done.toml
JOBS ?= 8
VARIANT ?= base
# --record for a whole run that is kept
SIGNOFF_ARGS ?=

.PHONY: test ci model-check verdict-selftest vectors bench capture-done-src bench-capture-done capture-done-mutants capture-done-proofs capture-done capture-done-lef signoff-xpic signoff-capture-done synth floorplan place cts grt route final ci-place early loop-report scan-check xstate-check signoff handoff handoff-selftest clean

# the test command of the README, as run by CI: the function checks of both
# configurations and the placement checks side by side, JOBS threads each,
# then the capture-done mutants on 4
test ci: model-check verdict-selftest
	$(MAKE) -j 3 -O bench bench-capture-done early
	$(MAKE) capture-done-mutants

verdict-selftest:
	tests/own/selftest.sh

model-check:
	$(PYTHON) -m model.xpic_model --selftest

vectors:
	$(PYTHON) tests/cases/make_vectors.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

capture-done-src:
	$(MAKE) -f flow/Makefile capture-done-src

bench-capture-done: capture-done-src
	$(SIGNOFF) run $(CD_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/capture_done-function -j $(JOBS)

# the mutants of eco/capture_done/mutants/, each on a patched copy of its own
# with the capture monitor; fails unless every one is caught
capture-done-mutants:
	tests/mutants/run.sh -j 4

# those of the mutants that no bench at the ports can catch, proved
# equivalent at the ports; about 14 minutes, outside CI
capture-done-proofs:
	tests/mutants/prove.sh -j 3 $(addprefix eco/capture_done/mutants/,busy_without_status.patch start_keeps_flag.patch restart_completes.patch)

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

# whole rebuild to GDS, the ECO of release 1.2 on it, the full sign-off of
# both configurations and the project's own checks on each final database;
# hours, outside CI

# every check runs even after a failure. tests/own/verdict.py then judges
# the own checks against the pending list and prints the last lines: the
# command's verdict, each own check as pass, open (on which rows) or FAIL,
# and the whole. The last line gives the whole of each configuration; make
# exits 0 when none failed, like the command
own = { $(3) 2>&1; echo $$? > build/signoff/$(1)-own/$(2).rc; } | tee build/signoff/$(1)-own/$(2).log

# configuration, variant, design file. A second run on the same build, such
# as a record run beside the release run, takes folders of its own with
# SIGNOFF_TAG=-record
SIGNOFF_TAG ?=
define judge
	rm -rf build/signoff/$(2)$(SIGNOFF_TAG)-own build/signoff/$(2)$(SIGNOFF_TAG).log build/signoff/$(2)$(SIGNOFF_TAG).verdict
	mkdir -p build/signoff/$(2)$(SIGNOFF_TAG)-own
	$(SIGNOFF) run $(1) -D variant=$(2) --out build/signoff/$(2)$(SIGNOFF_TAG) -j $(JOBS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(2)$(SIGNOFF_TAG).log
	$(call own,$(2)$(SIGNOFF_TAG),loop-report,$(MAKE) -f flow/Makefile loop-report STAGE=6_final VARIANT=$(2) LOG_TAG=$(SIGNOFF_TAG))
	$(call own,$(2)$(SIGNOFF_TAG),clock-report,$(MAKE) -f flow/Makefile clock-report STAGE=6_final VARIANT=$(2) LOG_TAG=$(SIGNOFF_TAG))
	$(call own,$(2)$(SIGNOFF_TAG),scan-flush,tests/scan/run.sh build/flow/results/ihp-sg13g2/xpic/$(2)/6_final.odb)
	$(call own,$(2)$(SIGNOFF_TAG),xstate,tests/xstate/run.sh $(3))
	$(PYTHON) tests/own/verdict.py build/signoff/$(2)$(SIGNOFF_TAG)-own loop-report clock-report scan-flush xstate \
		--pending signoff/pending --signoff-log build/signoff/$(2)$(SIGNOFF_TAG).log | tee build/signoff/$(2)$(SIGNOFF_TAG).verdict
endef

signoff: signoff-xpic signoff-capture-done
	@printf 'signoff: xpic %s, xpic_capture_done %s\n' "$$(tail -n1 build/signoff/$(VARIANT)$(SIGNOFF_TAG).verdict | cut -d' ' -f2)" \
		"$$(tail -n1 build/signoff/capture_done$(SIGNOFF_TAG).verdict | cut -d' ' -f2)"
	@for verdict in build/signoff/$(VARIANT)$(SIGNOFF_TAG).verdict build/signoff/capture_done$(SIGNOFF_TAG).verdict; do \
		tail -n1 $$verdict | grep -qE '^signoff: (PASS|OPEN)$$' || exit 1; done

signoff-xpic: final
	mkdir -p build/signoff
	$(call judge,$(CONFIG),$(VARIANT),design.json)

signoff-capture-done: capture-done
	mkdir -p build/signoff
	$(call judge,$(CD_CONFIG),capture_done,eco/capture_done/design.json)

capture-done:
	$(MAKE) -f flow/Makefile capture-done

# release 1.2 keeps the LEF of release 1.1
capture-done-lef: capture-done
	$(MAKE) -f flow/Makefile capture-done-lef

# views for chip integration from the final database of release 1.2, each
# read back by the tool that uses it. Those of release 1.1 come from
# make -f flow/Makefile handoff VARIANT=base
handoff: capture-done
	$(MAKE) -f flow/Makefile handoff-views handoff-check VARIANT=capture_done

handoff-selftest:
	$(MAKE) -f flow/Makefile handoff-selftest VARIANT=capture_done

clean:
	rm -rf build/flow build/signoff build/handoff
