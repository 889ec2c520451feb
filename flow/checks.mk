# Own checks outside sign-off, included by the Makefile

CHECKS := build/checks
SCAN_HEAD_ODB ?= build/head_raster/3_place.odb
SCAN_HEAD_SETTINGS ?= flow/head_raster/settings.tcl
FIGURES_PARTITION_ODB ?= build/head_raster/3_place.odb
FIGURES_TOP_ODB ?= build/ouzel_hmr/4_place.odb

.PHONY: checks checks-selftest check-scan-head check-scan-head-selftest check-xsim check-xsim-selftest \
	check-crossing-sim check-crossing-sim-selftest figures figures-selftest area-report area-report-selftest

checks: check-scan-head check-xsim check-crossing-sim figures

# The flat checks' self-tests read the final netlists and parasitics, or with
# FLAT_INPUTS=development those written from the placed databases.
checks-selftest: check-scan-head-selftest check-xsim-selftest check-crossing-sim-selftest figures-selftest \
	check-flat-timing-selftest check-clock-insertion-selftest top-port-budgets-selftest \
	top-slew-correlation-selftest

# The placed database is read as it stands; make head-place builds it.
check-scan-head:
	scripts/scan_shift.sh $(SCAN_HEAD_ODB) $(SCAN_HEAD_SETTINGS) $(CHECKS)/scan_head

# The bench must reject a netlist in which one flop of chain 0 is bypassed,
# and the script must fail without a database.
check-scan-head-selftest:
	@mkdir -p $(CHECKS)
	@if scripts/scan_shift.sh $(SCAN_HEAD_ODB) $(SCAN_HEAD_SETTINGS) $(CHECKS)/scan_head_selftest 0 \
	    > $(CHECKS)/scan_head_selftest.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; \
	fi
	@grep -q '^SCAN MISS chain 0: pattern comes out after' $(CHECKS)/scan_head_selftest.log \
	  || { echo "scan shift failed without finding the short chain"; tail -n 5 $(CHECKS)/scan_head_selftest.log; exit 1; }
	@if grep -q '^SCAN MISS chain 1' $(CHECKS)/scan_head_selftest.log; then \
	  echo "scan shift also rejects the intact chain 1"; exit 1; \
	fi
	@echo "scan shift rejects the broken chain:"; grep -E '^(broken link|SCAN)' $(CHECKS)/scan_head_selftest.log
	@if scripts/scan_shift.sh $(CHECKS)/missing.odb $(SCAN_HEAD_SETTINGS) $(CHECKS)/scan_head_missing \
	    > $(CHECKS)/scan_head_missing.log 2>&1; then \
	  echo "scan shift passed without a database"; exit 1; \
	fi
	@grep -q '^SCAN SHIFT FAILED' $(CHECKS)/scan_head_missing.log \
	  || { echo "scan shift failed without its verdict"; exit 1; }
	@echo "scan shift without a database: $$(grep '^SCAN SHIFT FAILED' $(CHECKS)/scan_head_missing.log)"

check-xsim:
	scripts/xsim.sh $(CHECKS)/xsim

# The simulation must reject an RTL copy whose row_valid register has lost
# its reset.
check-xsim-selftest:
	@rm -rf $(CHECKS)/xsim_selftest_rtl
	@mkdir -p $(CHECKS)/xsim_selftest_rtl
	@cp rtl/*.sv $(CHECKS)/xsim_selftest_rtl/
	@sed -i "0,/row_valid <= 1'b0;/s//row_valid <= row_valid;/" $(CHECKS)/xsim_selftest_rtl/row_output.sv
	@if cmp -s rtl/row_output.sv $(CHECKS)/xsim_selftest_rtl/row_output.sv; then \
	  echo "xsim self-test: the reset of row_valid was not found"; exit 1; \
	fi
	@if scripts/xsim.sh $(CHECKS)/xsim_selftest $(CHECKS)/xsim_selftest_rtl > $(CHECKS)/xsim_selftest.log 2>&1; then \
	  echo "four-state simulation passed an unreset row_valid"; exit 1; \
	fi
	@grep -q '^XSIM MISS row_valid' $(CHECKS)/xsim_selftest.log \
	  || { echo "four-state simulation failed without finding row_valid"; tail -n 5 $(CHECKS)/xsim_selftest.log; exit 1; }
	@echo "four-state simulation rejects the unreset row_valid:"; grep '^XSIM' $(CHECKS)/xsim_selftest.log

check-crossing-sim:
	scripts/crossing_sim.sh $(CHECKS)/crossing_sim

# The bench must reject an RTL copy whose APB side takes the core reset
# straight from the catch pair, and one whose request flop is no longer
# cleared by default in every state.
CROSSING_CATCH_RTL := $(CHECKS)/crossing_selftest_catch_rtl
CROSSING_REQUEST_RTL := $(CHECKS)/crossing_selftest_request_rtl

check-crossing-sim-selftest:
	@rm -rf $(CROSSING_CATCH_RTL) $(CROSSING_REQUEST_RTL)
	@mkdir -p $(CROSSING_CATCH_RTL) $(CROSSING_REQUEST_RTL)
	@cp rtl/*.sv $(CROSSING_CATCH_RTL)/
	@cp rtl/*.sv $(CROSSING_REQUEST_RTL)/
	@sed -i 's/^  assign core_in_reset_apb = !core_running_apb;$$/  assign core_in_reset_apb = !core_running_catch;/' \
	  $(CROSSING_CATCH_RTL)/clock_reset.sv
	@if cmp -s rtl/clock_reset.sv $(CROSSING_CATCH_RTL)/clock_reset.sv; then \
	  echo "crossing self-test: the synchronized core reset of the APB side was not found"; exit 1; \
	fi
	@sed -i "/^ *xfer_req <= 1'b0;$$/{N;s/^ *xfer_req <= 1'b0;\n\( *case (apb_state)\)/\1/}" \
	  $(CROSSING_REQUEST_RTL)/apb_regs.sv
	@if cmp -s rtl/apb_regs.sv $(CROSSING_REQUEST_RTL)/apb_regs.sv; then \
	  echo "crossing self-test: the default clear of xfer_req was not found"; exit 1; \
	fi
	@if scripts/crossing_sim.sh $(CHECKS)/crossing_selftest_catch $(CROSSING_CATCH_RTL) \
	    > $(CHECKS)/crossing_selftest_catch.log 2>&1; then \
	  echo "crossing simulation passed a core reset taken from the catch pair"; exit 1; \
	fi
	@grep -q '^CROSSING FAIL .*core_in_reset of the register unit changed' $(CHECKS)/crossing_selftest_catch.log \
	  || { echo "crossing simulation failed without finding core_in_reset off the APB edges"; \
	       tail -n 5 $(CHECKS)/crossing_selftest_catch.log; exit 1; }
	@echo "crossing simulation rejects the core reset from the catch pair:"; \
	  grep -E '^CROSSING (FAIL|SIM)' $(CHECKS)/crossing_selftest_catch.log | cut -c 1-240
	@if scripts/crossing_sim.sh $(CHECKS)/crossing_selftest_request $(CROSSING_REQUEST_RTL) \
	    > $(CHECKS)/crossing_selftest_request.log 2>&1; then \
	  echo "crossing simulation passed a request flop without its default clear"; exit 1; \
	fi
	@grep -q '^CROSSING FAIL .*did not complete' $(CHECKS)/crossing_selftest_request.log \
	  || { echo "crossing simulation failed without finding the access that never completes"; \
	       tail -n 5 $(CHECKS)/crossing_selftest_request.log; exit 1; }
	@echo "crossing simulation rejects the request flop without its default clear:"; \
	  grep -E '^CROSSING (FAIL|SIM)' $(CHECKS)/crossing_selftest_request.log | cut -c 1-240

figures:
	@mkdir -p $(CHECKS)
	@set -o pipefail; PARTITION_ODB=$(FIGURES_PARTITION_ODB) TOP_ODB=$(FIGURES_TOP_ODB) \
	  openroad -no_init -exit -threads 1 scripts/floorplan_figures.tcl 2>&1 \
	  | grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO ORD-0030)' | tee $(CHECKS)/figures.txt
	@grep -q '^FIGURES DONE' $(CHECKS)/figures.txt

figures-selftest:
	@mkdir -p $(CHECKS)
	@if PARTITION_ODB=$(FIGURES_PARTITION_ODB) TOP_ODB=$(CHECKS)/missing.odb \
	    openroad -no_init -exit -threads 1 scripts/floorplan_figures.tcl > $(CHECKS)/figures_selftest.log 2>&1; then \
	  echo "figures passed without the top's database"; exit 1; \
	fi
	@grep -q '^FIGURES FAILED' $(CHECKS)/figures_selftest.log \
	  || { echo "figures failed without its verdict"; exit 1; }
	@echo "figures without the top's database: $$(grep '^FIGURES FAILED' $(CHECKS)/figures_selftest.log)"

# cell area by unit and kind, at synthesis and after routing
AREA_BUILD ?= build
AREA_OUT ?= build/reports/area

area-report:
	python3 scripts/area_report.py --build $(AREA_BUILD) --out $(AREA_OUT) --rtl-synth

area-report-selftest:
	@mkdir -p $(AREA_OUT)/selftest/head_raster $(AREA_OUT)/selftest/ouzel_hmr
	@if python3 scripts/area_report.py --build $(AREA_OUT)/selftest --out $(AREA_OUT)/selftest/out \
	    > $(AREA_OUT)/selftest.log 2>&1; then \
	  echo "area report passed without databases"; exit 1; \
	fi
	@grep -q '^AREA REPORT FAILED: missing input file' $(AREA_OUT)/selftest.log \
	  || { echo "area report failed without its message"; cat $(AREA_OUT)/selftest.log; exit 1; }
	@echo "area report rejects a build folder without databases:"; cat $(AREA_OUT)/selftest.log
