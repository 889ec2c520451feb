# Continuous integration, included by the Makefile

CI := build/ci
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-model ci-bench ci-mutants ci-flow ci-sims ci-scan ci-top ci-early

# The mutants, the flow and the two simulations with their self-tests run
# side by side after the bench.
ci: ci-model ci-bench
	$(MAKE) --no-print-directory -j 4 ci-mutants ci-flow ci-sims
	$(MAKE) --no-print-directory ci-early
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
	signoff run signoff/head_raster.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI)/head_bench
	signoff run signoff/ouzel_hmr.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI)/top_bench

ci-mutants:
	signoff run signoff/ouzel_hmr.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CI)/top_mutants
	signoff run signoff/head_raster.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CI)/head_mutants

# the partition through placement, then its scan chains and the top in parallel
ci-flow: ci-head
	$(MAKE) --no-print-directory -j 2 ci-scan ci-top

ci-scan:
	$(MAKE) --no-print-directory check-scan-head
	$(MAKE) --no-print-directory check-scan-head-selftest

ci-top: head-views
	$(MAKE) --no-print-directory top-ci

ci-early:
	signoff run signoff/head_raster.toml --early $(HEAD)/3_place.odb -j $(SIGNOFF_JOBS) --out $(CI)/head_early
	signoff run signoff/ouzel_hmr.toml --early $(TOP)/4_place.odb -j $(SIGNOFF_JOBS) --out $(CI)/top_early
