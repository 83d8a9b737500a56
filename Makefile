PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/xpic.toml
JOBS ?= 8

.PHONY: test ci model-check vectors bench mutants synth floorplan place cts route final ci-place early check-floorplan loop-report signoff clean

# the test command of the README, as run by CI
test ci: model-check bench ci-place early check-floorplan

model-check:
	$(PYTHON) -m model.xpic_model --selftest

vectors:
	$(PYTHON) tests/cases/make_vectors.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(JOBS)

synth floorplan place cts route final ci-place:
	$(MAKE) -f flow/Makefile $@

early: ci-place
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/ihp-sg13g2/xpic/base/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)

check-floorplan: ci-place
	$(MAKE) -f flow/Makefile check-floorplan

loop-report:
	$(MAKE) -f flow/Makefile loop-report

# whole rebuild to GDS and the full sign-off; hours, outside CI
signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)
	$(MAKE) -f flow/Makefile loop-report

clean:
	rm -rf build/flow build/signoff
