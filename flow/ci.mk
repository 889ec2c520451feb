# Continuous integration, included by the Makefile

CI := build/ci
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-model ci-bench ci-bench-head ci-bench-top ci-mutants ci-flow ci-sims ci-scan ci-top \
	ci-early ci-early-head ci-early-top

# The bench of both levels runs side by side after the model; the mutants,
# the flow and the two simulations with their self-tests side by side after
# the bench; the partition's early sign-off beside the top's flow, and the
# top's after it.
ci: ci-model ci-bench
	$(MAKE) --no-print-directory -j 4 ci-mutants ci-flow ci-sims
	$(MAKE) --no-print-directory ci-early-top
	@echo "ci: every step passed"

ci-sims:
	$(MAKE) --no-print-directory check-xsim
	$(MAKE) --no-print-directory check-xsim-selftest
	$(MAKE) --no-print-directory check-crossing-sim
	$(MAKE) --no-print-directory check-crossing-sim-selftest

# the model's self-test, its failure on a broken rule, and the committed cases
ci-model:
	@mkdir -p $(CI)
	python3 model/test_model.py
	@if python3 model/test_model.py --perturb edge_owner > $(CI)/perturb.log 2>&1; then \
	  echo "ci: the model's self-test passed a broken coverage rule"; exit 1; fi
	python3 model/make_cases.py > $(CI)/make_cases.log
	git diff --exit-code --stat -- tests/cases

ci-bench:
	@mkdir -p $(CI)
	$(MAKE) --no-print-directory -j 2 ci-bench-head ci-bench-top

ci-bench-head:
	signoff run signoff/head_raster.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI)/head_bench

ci-bench-top:
	signoff run signoff/ouzel_hmr.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI)/top_bench

ci-mutants:
	signoff run signoff/ouzel_hmr.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CI)/top_mutants
	signoff run signoff/head_raster.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CI)/head_mutants

# the partition through placement, then its scan chains, its early sign-off
# and the top in parallel
ci-flow: ci-head
	$(MAKE) --no-print-directory -j 3 ci-scan ci-early-head ci-top

ci-scan:
	$(MAKE) --no-print-directory check-scan-head
	$(MAKE) --no-print-directory check-scan-head-selftest

ci-top: head-views
	$(MAKE) --no-print-directory top-ci

ci-early: ci-early-head ci-early-top

ci-early-head:
	signoff run signoff/head_raster.toml --early $(HEAD)/3_place.odb -j $(SIGNOFF_JOBS) --out $(CI)/head_early

ci-early-top:
	signoff run signoff/ouzel_hmr.toml --early $(TOP)/4_place.odb -j $(SIGNOFF_JOBS) --out $(CI)/top_early
