# ouzel_hmr, included by the Makefile

TOP := build/ouzel_hmr
TOP_FLOW := flow/ouzel_hmr
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/scan.tcl
TOP_SDC ?= constraints/ouzel_hmr_func.sdc
TOP_NETLIST ?= $(TOP)/synth.v
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef
SRAM_LEF := $(TOP)/views/$(SRAM_NAME).lef
SRAM_TYPICAL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LIB := $(TOP)/views/$(SRAM_NAME)_slow.lib
PLL_LEF ?= ip/ouzel_pll/ouzel_pll.lef
PLL_LIB ?= ip/ouzel_pll/ouzel_pll_ss_100C_1v60.lib
PARTITION_LEF ?= $(HEAD)/head_raster.lef
PARTITION_LIB ?= $(HEAD)/head_raster_ss_100C_1v60.lib
PARTITION_GDS ?= $(HEAD)/final.gds
PARTITION_ANTENNA_LEF := $(TOP)/views/head_raster.lef
TOP_TIMING_VIEWS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(subst ss_100C_1v60,$(corner),$(PLL_LIB) $(PARTITION_LIB)))
TOP_VIEWS := $(TOP_NETLIST) $(TOP_SDC) $(PLL_LEF) $(PARTITION_LEF) $(TOP_TIMING_VIEWS)
TOP_ENV := OUT_DIR=$(TOP) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
	PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_LIB) PARTITION_LEF=$(PARTITION_ANTENNA_LEF) PARTITION_LIB=$(PARTITION_LIB)
TOP_CHECK_ENV := SETTINGS=$(TOP_FLOW)/settings.tcl PARTITION_SETTINGS=$(HEAD_SETTINGS) DOC=doc/floorplan.rst

# $(call top_stage,NAME,OUTPUTS,INPUTS,COMMAND), as the partition's stages
define top_stage
	@mkdir -p $(TOP)/reports $(TOP)/logs
	@if $(STAMP) check $(TOP)/stamps/$(1) $(2) -- $(3); then \
	  echo "ouzel_hmr $(1): up to date"; \
	else \
	  echo "ouzel_hmr $(1): running, log in $(TOP)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(4) ) > $(TOP)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(TOP)/logs/$(1).log; \
	    echo "ouzel_hmr $(1): FAILED"; \
	    rm -f $(TOP)/stamps/$(1); \
	    exit 1; \
	  fi; \
	  $(STAMP) write $(TOP)/stamps/$(1) -- $(3); \
	  echo "ouzel_hmr $(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ouzel_hmr.json"))["files"]))')
TOP_SYNTH_INPUTS := $(TOP_FLOW)/synth.tcl $(TOP_FLOW)/settings.tcl $(TOP_RTL) $(SRAM_LIB)
TOP_LIB := flow/lib/setup.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/place.tcl flow/lib/report.tcl \
	flow/lib/macro_query.tcl flow/lib/keepout.tcl
TOP_FLOORPLAN_INPUTS := $(TOP)/stamps/synth $(TOP_FLOW)/floorplan.tcl $(TOP_SETTINGS) $(TOP_LIB) $(TOP_VIEWS) $(SRAM_LEF) $(SRAM_LIB) \
	$(PARTITION_ANTENNA_LEF)
TOP_PDN_INPUTS := $(TOP)/stamps/floorplan $(TOP_FLOW)/pdn.tcl $(TOP_SETTINGS) $(TOP_LIB)
TOP_PLACE_INPUTS := $(TOP)/stamps/pdn $(TOP_FLOW)/place.tcl $(TOP_SETTINGS) $(TOP_LIB) $(TOP_SDC)
TOP_GROUTE_INPUTS := $(TOP)/stamps/place $(TOP_FLOW)/groute.tcl $(TOP_SETTINGS) $(TOP_LIB) $(TOP_SDC)
TOP_CTS_INPUTS := $(TOP)/stamps/place $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl flow/lib/clock.tcl $(TOP_SETTINGS) \
	$(TOP_LIB) $(TOP_SDC)
TOP_ROUTE_GLOBAL_INPUTS := $(TOP)/stamps/cts $(TOP_FLOW)/route_global.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/repair.tcl flow/lib/clock.tcl $(TOP_SETTINGS) \
	$(TOP_LIB) $(TOP_SDC)
TOP_ROUTE_INPUTS := $(TOP)/stamps/route_global $(TOP_FLOW)/route.tcl $(TOP_SETTINGS) $(TOP_LIB) $(TOP_SDC)
PLL_GDS ?= ip/ouzel_pll/ouzel_pll.gds
TOP_ECO_INPUTS := $(TOP)/stamps/route $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/repair.tcl flow/lib/clock.tcl flow/lib/eco.tcl $(TOP_SETTINGS) $(TOP_LIB) $(TOP_SDC)
TOP_ANTENNA_INPUTS := $(TOP)/stamps/eco $(TOP_FLOW)/antenna.tcl $(TOP_FLOW)/antenna_lib.tcl flow/lib/eco.tcl $(TOP_SETTINGS) $(TOP_LIB) $(TOP_SDC)
TOP_FINISH_INPUTS := $(TOP)/stamps/skew $(TOP_FLOW)/finish.tcl $(TOP_SETTINGS) $(TOP_LIB) $(TOP_SDC) \
	$(wildcard $(PARTITION_GDS) $(PLL_GDS))

.PHONY: top-synth top-slew-correlation top-slew-correlation-selftest top-views top-floorplan top-pdn top-place top-groute top-eco top-abstract top-image top-check-floorplan \
	top-check-floorplan-selftest top-ci clean-top top-cts top-route-global top-route top-antenna top-finish top-image-route \
	check-scan-top check-scan-top-selftest top-port-budgets top-port-budgets-selftest top-slew top-skew top-clock-leaves

# The SRAM's typical view limits its input slew to 0.04 ns, which stops slew
# repair at the slow corner. The run-time copy drops that limit, and the
# constraints set the slew target instead.
$(SRAM_LIB): $(SRAM_TYPICAL_LIB)
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The kit's SRAM abstract gives its inputs no gate area, so antenna repair
# would not see the nets into them. The run-time copy gives each input one.
$(SRAM_LEF): $(SRAM_KIT_LEF)
	@mkdir -p $(dir $@)
	sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The partitions and the PLL stay black boxes, and the SRAM is the cell of
# its view.
top-synth: $(SRAM_LIB)
	$(call top_stage,synth,$(TOP)/synth.v $(TOP)/synth_stat.txt,$(TOP_SYNTH_INPUTS),\
	  SETTINGS=$(TOP_FLOW)/settings.tcl OUT_DIR=$(TOP) SRAM_LIB=$(SRAM_LIB) RTL_FILES="$(TOP_RTL)" \
	  yosys -c $(TOP_FLOW)/synth.tcl)
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(TOP)/synth_stat.txt | tail -n 1

# The partition's abstract has no antenna values either, so its inputs get
# the same gate area in a run-time copy. The copy is written on every run,
# since the abstract may come from another folder, and the stamps compare
# contents only.
top-views: top-synth $(SRAM_LEF) $(SRAM_LIB)
	@for view in $(TOP_VIEWS); do \
	  test -f $$view || { echo "ouzel_hmr: missing input $$view"; exit 1; }; \
	done
	@mkdir -p $(TOP)/views
	@sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $(PARTITION_LEF) > $(PARTITION_ANTENNA_LEF).new
	@cmp -s $(PARTITION_ANTENNA_LEF).new $(PARTITION_ANTENNA_LEF) || mv $(PARTITION_ANTENNA_LEF).new $(PARTITION_ANTENNA_LEF)
	@rm -f $(PARTITION_ANTENNA_LEF).new

top-floorplan: top-views
	$(call top_stage,floorplan,$(TOP)/2_floorplan.odb,$(TOP_FLOORPLAN_INPUTS),\
	  $(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/floorplan.tcl)
	@grep '^floorplan:' $(TOP)/logs/floorplan.log

top-pdn: top-floorplan
	$(call top_stage,pdn,$(TOP)/3_pdn.odb,$(TOP_PDN_INPUTS),\
	  $(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/pdn.tcl)

top-place: top-pdn
	$(call top_stage,place,$(TOP)/4_place.odb,$(TOP_PLACE_INPUTS),\
	  $(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/place.tcl)
	@cat $(TOP)/reports/place.timing.txt

# Global route judges the placement's congestion, outside CI.
top-groute: top-place
	$(call top_stage,groute,$(TOP)/5_groute.odb,$(TOP_GROUTE_INPUTS),\
	  $(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/groute.tcl)
	@grep -A 10 'Final congestion report' $(TOP)/logs/groute.log | grep -E '^(met|Total)'

top-cts: top-place
	$(call top_stage,cts,$(TOP)/5_cts.odb,$(TOP_CTS_INPUTS),\
	  $(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/cts.tcl)
	@cat $(TOP)/reports/cts.balance.txt $(TOP)/reports/cts.timing.txt

# Global route stops on overflow, before detailed routing starts.
top-route-global: top-cts
	$(call top_stage,route_global,$(TOP)/6_1_route_global.odb,$(TOP_ROUTE_GLOBAL_INPUTS),\
	  $(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/route_global.tcl)
	@cat $(TOP)/reports/route_global.timing.txt

top-route: top-route-global
	$(call top_stage,route,$(TOP)/6_route.odb,$(TOP_ROUTE_INPUTS),\
	  $(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/route.tcl)
	@grep -E 'Number of violations|violations' $(TOP)/logs/route.log | tail -n 2

top-eco: top-route
	$(call top_stage,eco,$(TOP)/6_2_eco.odb,$(TOP_ECO_INPUTS),\
	  $(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/eco.tcl)
	@grep -E '^eco' $(TOP)/logs/eco.log

# Extracted slew of the worst nets beside the estimates that repair works on
SLEW_DB ?= 6_route.odb
top-slew-correlation:
	@mkdir -p $(TOP)/reports $(TOP)/logs
	$(TOP_ENV) SOURCE_DB=$(SLEW_DB) NETS=12 SLEW_LIMIT=0.75 REPORT=$(TOP)/reports/slew_correlation.txt \
	  $(OPENROAD) -threads 2 $(TOP_FLOW)/slew_correlation.tcl > $(TOP)/logs/slew_correlation.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/slew_correlation.log; exit 1; }
	@cat $(TOP)/reports/slew_correlation.txt

# The report must fail without its database, and when no net is over the
# limit that it is given.
top-slew-correlation-selftest:
	@mkdir -p $(TOP)/logs
	@if $(TOP_ENV) SOURCE_DB=missing.odb NETS=12 SLEW_LIMIT=0.75 REPORT=$(TOP)/reports/slew_selftest.txt \
	    $(OPENROAD) -threads 2 $(TOP_FLOW)/slew_correlation.tcl > $(TOP)/logs/slew_selftest_missing.log 2>&1; then \
	  echo "slew correlation ran without its database"; exit 1; \
	fi
	@echo "slew correlation without its database: $$(grep -m 1 -E 'ERROR|missing|does not exist' $(TOP)/logs/slew_selftest_missing.log)"
	@if $(TOP_ENV) SOURCE_DB=$(SLEW_DB) NETS=12 SLEW_LIMIT=100 REPORT=$(TOP)/reports/slew_selftest.txt \
	    $(OPENROAD) -threads 2 $(TOP_FLOW)/slew_correlation.tcl > $(TOP)/logs/slew_selftest_limit.log 2>&1; then \
	  echo "slew correlation passed with no net over 100 ns"; exit 1; \
	fi
	@grep -q 'slew correlation: no net over 100 ns' $(TOP)/logs/slew_selftest_limit.log \
	  || { echo "slew correlation failed without its reason"; tail -n 5 $(TOP)/logs/slew_selftest_limit.log; exit 1; }
	@echo "slew correlation with a limit of 100 ns: $$(grep -m 1 'no net over' $(TOP)/logs/slew_selftest_limit.log)"

# Partition port budgets against the top's side of each port. The partition's
# own figures come first, from its database, and the top's run reads them.
# PORT_BUDGETS_PARASITICS=placement estimates the wires of an unrouted top.
PORT_BUDGETS_DB ?= final.odb
PORT_BUDGETS_PARTITION_DB ?= $(HEAD)/final.odb
PORT_BUDGETS_PARASITICS ?= extracted
PORT_BUDGETS_WORK ?= $(TOP)/port_budgets
PORT_BUDGETS_REPORT ?= $(TOP)/reports/port_budgets.txt
PORT_BUDGETS_ENV := WORK_DIR=$(PORT_BUDGETS_WORK) PARTITION_FIGURES=$(PORT_BUDGETS_WORK)/partition.txt
PORT_BUDGETS_SELFTEST := $(PORT_BUDGETS_WORK)/selftest
PORT_BUDGETS_SELFTEST_ENV := WORK_DIR=$(PORT_BUDGETS_SELFTEST) PARTITION_FIGURES=$(PORT_BUDGETS_SELFTEST)/partition.txt

top-port-budgets:
	@mkdir -p $(PORT_BUDGETS_WORK)
	$(HEAD_ENV) $(PORT_BUDGETS_ENV) LEVEL=partition PARTITION_DB=$(PORT_BUDGETS_PARTITION_DB) \
	  $(OPENROAD) $(TOP_FLOW)/port_budgets.tcl > $(PORT_BUDGETS_WORK)/partition.log 2>&1 \
	  || { tail -n 20 $(PORT_BUDGETS_WORK)/partition.log; exit 1; }
	$(TOP_ENV) $(PORT_BUDGETS_ENV) LEVEL=top SOURCE_DB=$(PORT_BUDGETS_DB) PARASITICS=$(PORT_BUDGETS_PARASITICS) \
	  REPORT=$(PORT_BUDGETS_REPORT) \
	  $(OPENROAD) $(TOP_FLOW)/port_budgets.tcl > $(PORT_BUDGETS_WORK)/top.log 2>&1 \
	  || { tail -n 20 $(PORT_BUDGETS_WORK)/top.log; exit 1; }
	@cat $(PORT_BUDGETS_REPORT)
	@grep -E '^PORT BUDGETS (PASSED|FAILED)' $(PORT_BUDGETS_WORK)/top.log \
	  || { echo "PORT BUDGETS FAILED: no verdict in $(PORT_BUDGETS_WORK)/top.log"; exit 1; }

# The script must fail without the top's database and on a group that
# matches no port of the partition.
top-port-budgets-selftest:
	@mkdir -p $(PORT_BUDGETS_SELFTEST)
	@if $(TOP_ENV) $(PORT_BUDGETS_SELFTEST_ENV) LEVEL=top SOURCE_DB=missing.odb PARASITICS=$(PORT_BUDGETS_PARASITICS) \
	    REPORT=$(PORT_BUDGETS_SELFTEST)/missing.txt \
	    $(OPENROAD) $(TOP_FLOW)/port_budgets.tcl > $(PORT_BUDGETS_SELFTEST)/missing.log 2>&1; then \
	  echo "port budgets passed without the top's database"; exit 1; \
	fi
	@grep -q '^PORT BUDGETS FAILED: no top database' $(PORT_BUDGETS_SELFTEST)/missing.log \
	  || { echo "port budgets failed without its verdict (missing)"; tail -n 5 $(PORT_BUDGETS_SELFTEST)/missing.log; exit 1; }
	@echo "port budgets without the top's database: $$(grep '^PORT BUDGETS FAILED' $(PORT_BUDGETS_SELFTEST)/missing.log)"
	@if $(HEAD_ENV) $(PORT_BUDGETS_SELFTEST_ENV) LEVEL=partition PARTITION_DB=$(PORT_BUDGETS_PARTITION_DB) \
	    PORT_GROUPS='lb {lb_*} stream {stream_*}' \
	    $(OPENROAD) $(TOP_FLOW)/port_budgets.tcl > $(PORT_BUDGETS_SELFTEST)/unmatched.log 2>&1; then \
	  echo "port budgets passed a group that matches no port"; exit 1; \
	fi
	@grep -q '^PORT BUDGETS FAILED: group stream' $(PORT_BUDGETS_SELFTEST)/unmatched.log \
	  || { echo "port budgets failed without its verdict (unmatched)"; tail -n 5 $(PORT_BUDGETS_SELFTEST)/unmatched.log; exit 1; }
	@echo "port budgets with an unmatched group: $$(grep '^PORT BUDGETS FAILED' $(PORT_BUDGETS_SELFTEST)/unmatched.log)"

# PARTITION_GDS=none streams the top without the partition's layout.
top-antenna: top-eco
	$(call top_stage,antenna,$(TOP)/6_3_antenna.odb,$(TOP_ANTENNA_INPUTS),\
	  $(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/antenna.tcl)
	@grep -E '^antenna' $(TOP)/logs/antenna.log

# Slew repair on the routed top: it reads 6_3_antenna.odb and writes
# 6_4_slew.odb, then repairs hold on it and writes 6_5_hold.odb, with
# extracted parasitics before and after each in sessions of their own.
TOP_SLEW_INPUTS := $(TOP)/stamps/antenna $(TOP_FLOW)/slew.tcl $(TOP_FLOW)/antenna_lib.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/repair.tcl flow/lib/eco.tcl flow/lib/clock.tcl $(TOP_SETTINGS) $(TOP_LIB) $(TOP_SDC)
top-slew: top-antenna
	$(call top_stage,slew,$(TOP)/6_4_slew.odb $(TOP)/6_5_hold.odb,$(TOP_SLEW_INPUTS),\
	  $(TOP_ENV) STEP=extract SOURCE=6_3_antenna.odb $(OPENROAD) $(TOP_FLOW)/slew.tcl \
	  && $(TOP_ENV) STEP=repair $(OPENROAD) $(TOP_FLOW)/slew.tcl \
	  && $(TOP_ENV) STEP=extract SOURCE=6_4_slew.odb $(OPENROAD) $(TOP_FLOW)/slew.tcl \
	  && $(TOP_ENV) STEP=hold $(OPENROAD) $(TOP_FLOW)/slew.tcl \
	  && $(TOP_ENV) STEP=extract SOURCE=6_5_hold.odb $(OPENROAD) $(TOP_FLOW)/slew.tcl)
	@grep -E '^slew' $(TOP)/logs/slew.log

# Clock skew repair on the routed top: two passes, each followed by an
# extraction, then the drivers of nets that the passes' diodes put over the
# slew limit are upsized. It reads 6_5_hold.odb and writes 6_8_skew.odb.
TOP_SKEW_INPUTS := $(TOP)/stamps/slew $(TOP_FLOW)/skew.tcl $(TOP_FLOW)/antenna_lib.tcl $(TOP_FLOW)/clock.tcl \
	flow/lib/eco.tcl flow/lib/clock.tcl $(TOP_SETTINGS) $(TOP_LIB) $(TOP_SDC) $(PARTITION_LIB)
TOP_SKEW := $(TOP_ENV) $(OPENROAD) $(TOP_FLOW)/skew.tcl
top-skew: top-slew
	$(call top_stage,skew,$(TOP)/6_8_skew.odb,$(TOP_SKEW_INPUTS),\
	  STEP=pass INPUT_DB=6_5_hold.odb SPEF=slew/hold.CORNER.spef OUTPUT_DB=6_6_skew1.odb TAG=skew1 $(TOP_SKEW) \
	  && STEP=extract INPUT_DB=6_6_skew1.odb TAG=skew1 $(TOP_SKEW) \
	  && STEP=pass INPUT_DB=6_6_skew1.odb SPEF=skew/skew1.CORNER.spef OUTPUT_DB=6_7_skew2.odb TAG=skew2 $(TOP_SKEW) \
	  && STEP=extract INPUT_DB=6_7_skew2.odb TAG=skew2 $(TOP_SKEW) \
	  && STEP=resize INPUT_DB=6_7_skew2.odb SPEF=skew/skew2.CORNER.spef OUTPUT_DB=6_8_skew.odb TAG=skew_resize $(TOP_SKEW))
	@grep -E '^skew' $(TOP)/logs/skew.log | grep -v -E ' with |before:|after( hold repair)?:'

top-finish: top-skew
	@test "$(PARTITION_GDS)" = none -o -f "$(PARTITION_GDS)" \
	  || { echo "ouzel_hmr finish: the partition's layout $(PARTITION_GDS) is missing"; exit 1; }
	$(call top_stage,finish,$(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.v,$(TOP_FINISH_INPUTS),\
	  $(TOP_ENV) PARTITION_GDS=$(PARTITION_GDS) PLL_GDS=$(PLL_GDS) $(OPENROAD) $(TOP_FLOW)/finish.tcl)
	@cat $(TOP)/reports/finish.gds.txt $(TOP)/reports/final.timing.txt

# Scan shift of the top with the partition's own netlist, from the latest
# partition database that exists. The database given is read as it stands.
SCAN_TOP_ODB ?= $(lastword $(wildcard $(TOP)/4_place.odb $(TOP)/5_cts.odb $(TOP)/6_route.odb $(TOP)/final.odb))
SCAN_PARTITION_ODB ?= $(lastword $(wildcard $(HEAD)/3_place.odb $(HEAD)/4_cts.odb $(HEAD)/5_route.odb $(HEAD)/final.odb))
SCAN_TOP_CHECKS := build/checks

check-scan-top:
	scripts/scan_shift_top.sh $(SCAN_TOP_ODB) $(SCAN_PARTITION_ODB) $(SCAN_TOP_CHECKS)/scan_top

# The bench must reject a netlist in which one top flop of chain 5 is
# bypassed, and the script must fail without the partition's database.
check-scan-top-selftest:
	@mkdir -p $(SCAN_TOP_CHECKS)
	@if scripts/scan_shift_top.sh $(SCAN_TOP_ODB) $(SCAN_PARTITION_ODB) $(SCAN_TOP_CHECKS)/scan_top_selftest 5 \
	    > $(SCAN_TOP_CHECKS)/scan_top_selftest.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; \
	fi
	@grep -q '^SCAN MISS chain 5: pattern comes out after' $(SCAN_TOP_CHECKS)/scan_top_selftest.log \
	  || { echo "scan shift failed without finding the short chain"; tail -n 5 $(SCAN_TOP_CHECKS)/scan_top_selftest.log; exit 1; }
	@if grep -E -q '^SCAN MISS chain [0-46-8]' $(SCAN_TOP_CHECKS)/scan_top_selftest.log; then \
	  echo "scan shift also rejects an intact chain"; exit 1; \
	fi
	@echo "scan shift rejects the broken chain:"; grep -E '^(broken link|SCAN)' $(SCAN_TOP_CHECKS)/scan_top_selftest.log
	@if scripts/scan_shift_top.sh $(SCAN_TOP_ODB) $(SCAN_TOP_CHECKS)/missing.odb $(SCAN_TOP_CHECKS)/scan_top_missing \
	    > $(SCAN_TOP_CHECKS)/scan_top_missing.log 2>&1; then \
	  echo "scan shift passed without the partition's database"; exit 1; \
	fi
	@grep -q '^SCAN SHIFT FAILED' $(SCAN_TOP_CHECKS)/scan_top_missing.log \
	  || { echo "scan shift failed without its verdict"; exit 1; }
	@echo "scan shift without the partition's database: $$(grep '^SCAN SHIFT FAILED' $(SCAN_TOP_CHECKS)/scan_top_missing.log)"

top-image: top-place
	OUT_DIR=$(TOP) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui $(TOP_FLOW)/image.tcl \
	  > $(TOP)/logs/image.log 2>&1 || { tail -n 20 $(TOP)/logs/image.log; exit 1; }
	@test -s $(TOP)/reports/place.png

top-image-route: top-finish
	OUT_DIR=$(TOP) IMAGE_STAGE=route QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -no_init -exit -gui $(TOP_FLOW)/image.tcl \
	  > $(TOP)/logs/image_route.log 2>&1 || { tail -n 20 $(TOP)/logs/image_route.log; exit 1; }
	@test -s $(TOP)/reports/route.png

top-check-floorplan: top-place
	ODB=$(TOP)/4_place.odb $(TOP_CHECK_ENV) $(OPENROAD) scripts/check_floorplan_ouzel_hmr.tcl

# The check must reject a copy of the placed database with a bank turned and
# moved, and with the halo's met3 blockage removed.
top-check-floorplan-selftest: top-place
	@mkdir -p build/flow_scratch
	ODB=$(TOP)/4_place.odb OUT=build/flow_scratch/ouzel_hmr_bad.odb \
	  $(OPENROAD) tests/floorplan/floorplan_bad_ouzel_hmr.tcl > build/flow_scratch/ouzel_hmr_bad.log 2>&1 \
	  || { tail -n 20 build/flow_scratch/ouzel_hmr_bad.log; exit 1; }
	@if ODB=build/flow_scratch/ouzel_hmr_bad.odb $(TOP_CHECK_ENV) $(OPENROAD) scripts/check_floorplan_ouzel_hmr.tcl \
	    > build/flow_scratch/ouzel_hmr_selftest.log 2>&1; then \
	  echo "floorplan check passed a bad database"; exit 1; \
	fi
	@grep -q "FLOORPLAN CHECK FAILED" build/flow_scratch/ouzel_hmr_selftest.log \
	  || { echo "floorplan check failed without its verdict"; tail -n 5 build/flow_scratch/ouzel_hmr_selftest.log; exit 1; }
	@echo "floorplan check rejects the altered copy:"; grep "^MISS" build/flow_scratch/ouzel_hmr_selftest.log

top-ci: top-synth top-place top-check-floorplan top-check-floorplan-selftest

clean-top:
	rm -rf $(TOP)

# hand-off views of the top, one corner a session
top-abstract: top-finish
	@mkdir -p $(TOP)/logs
	@rm -f $(TOP)/ouzel_hmr.lef $(TOP)/ouzel_hmr_*.lib
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  echo "ouzel_hmr views: $$corner"; \
	  $(TOP_ENV) CORNER=$$corner $(OPENROAD) $(TOP_FLOW)/views.tcl > $(TOP)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(TOP)/logs/views_$$corner.log; exit 1; }; \
	  test -s $(TOP)/ouzel_hmr_$$corner.lib || { echo "ouzel_hmr views: no Liberty for $$corner"; exit 1; }; \
	done
	@test -s $(TOP)/ouzel_hmr.lef || { echo "ouzel_hmr views: no abstract"; exit 1; }
	@ls -l $(TOP)/ouzel_hmr.lef $(TOP)/ouzel_hmr_*.lib

# Core clock arrivals at the top's sinks by clock driver, for planning a skew
# repair of the tree (a measurement; the flat check judges the skew).
# LATEST_NS is the flat check's latest sink over both levels.
CLOCK_LEAVES_DB ?= final.odb
LATEST_NS ?=
top-clock-leaves:
	@mkdir -p $(TOP)/reports $(TOP)/logs
	@$(TOP_ENV) SOURCE_DB=$(CLOCK_LEAVES_DB) LATEST_NS=$(LATEST_NS) SKEW_NS=$$(awk '$$1 == "skew_ns" {print $$2}' scripts/clock_insertion.limits) \
	  REPORT=$(TOP)/reports/clock_leaves.txt $(OPENROAD) -threads 2 $(TOP_FLOW)/clock_leaves.tcl > $(TOP)/logs/clock_leaves.log 2>&1 \
	  || { grep -E 'FAILED|ERROR' $(TOP)/logs/clock_leaves.log | head -n 5; tail -n 5 $(TOP)/logs/clock_leaves.log; exit 1; }
	@cat $(TOP)/reports/clock_leaves.txt
	@grep 'CLOCK LEAVES DONE' $(TOP)/logs/clock_leaves.log
