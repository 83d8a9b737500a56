PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/xpic.toml
JOBS ?= 8
VARIANT ?= base
# --record for a whole run that is kept
SIGNOFF_ARGS ?=

.PHONY: test ci model-check vectors bench synth floorplan place cts grt route final ci-place early loop-report scan-check xstate-check signoff handoff handoff-selftest clean

# the test command of the README, as run by CI
test ci: model-check bench ci-place early

model-check:
	$(PYTHON) -m model.xpic_model --selftest

vectors:
	$(PYTHON) tests/cases/make_vectors.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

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

# every check runs even after a failure, and the target fails if any did
signoff: final
	@failed=""; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --out build/signoff/$(VARIANT) -j $(JOBS) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	$(MAKE) -f flow/Makefile loop-report STAGE=6_final VARIANT=$(VARIANT) || failed="$$failed loop-report"; \
	$(MAKE) -f flow/Makefile clock-report STAGE=6_final VARIANT=$(VARIANT) || failed="$$failed clock-report"; \
	tests/scan/run.sh $(FINAL_ODB) || failed="$$failed scan-flush"; \
	tests/xstate/run.sh || failed="$$failed xstate"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every check passed"

# views for chip integration from the final database of signoff, each read
# back by the tool that uses it
handoff handoff-selftest:
	$(MAKE) -f flow/Makefile $@ VARIANT=$(VARIANT)

clean:
	rm -rf build/flow build/signoff build/handoff
