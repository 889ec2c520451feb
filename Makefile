# Ouzel-HMR implementation

SHELL := /bin/bash
export NUM_CORES ?= 4
export TMPDIR := /tmp

# head_raster
HEAD := build/head_raster
HEAD_SETTINGS := flow/head_raster/settings.tcl
HEAD_SDC ?= constraints/head_raster_func.sdc
HEAD_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/head_raster.json"))["files"]))')
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
STAMP := flow/stamp.sh
OPENROAD := openroad -no_init -exit
HEAD_ENV := SETTINGS=$(HEAD_SETTINGS) OUT_DIR=$(HEAD) SDC=$(HEAD_SDC)

# Run a stage unless its inputs hash to the stamp of its last good run:
# $(call stage,NAME,OUTPUTS,INPUTS,COMMAND)
define stage
	@mkdir -p $(HEAD)/reports $(HEAD)/logs
	@if $(STAMP) check $(HEAD)/stamps/$(1) $(2) -- $(3); then \
	  echo "head_raster $(1): up to date"; \
	else \
	  echo "head_raster $(1): running, log in $(HEAD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(4) ) > $(HEAD)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(HEAD)/logs/$(1).log; \
	    echo "head_raster $(1): FAILED"; \
	    rm -f $(HEAD)/stamps/$(1); \
	    exit 1; \
	  fi; \
	  $(STAMP) write $(HEAD)/stamps/$(1) -- $(3); \
	  echo "head_raster $(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

SYNTH_INPUTS := flow/synth.tcl flow/abc_amap.script $(HEAD_SETTINGS) $(HEAD_RTL)
FLOORPLAN_INPUTS := $(HEAD)/stamps/synth flow/head_raster/floorplan.tcl $(FLOW_LIB) $(HEAD_SETTINGS) $(HEAD_SDC)
PDN_INPUTS := $(HEAD)/stamps/floorplan flow/head_raster/pdn.tcl $(FLOW_LIB) $(HEAD_SETTINGS)
PLACE_INPUTS := $(HEAD)/stamps/pdn flow/head_raster/place.tcl $(FLOW_LIB) $(HEAD_SETTINGS) $(HEAD_SDC)
CTS_INPUTS := $(HEAD)/stamps/place flow/head_raster/cts.tcl $(FLOW_LIB) $(HEAD_SETTINGS) $(HEAD_SDC)
ROUTE_INPUTS := $(HEAD)/stamps/cts flow/head_raster/route.tcl $(FLOW_LIB) $(HEAD_SETTINGS) $(HEAD_SDC)
ECO_INPUTS := $(HEAD)/stamps/route flow/head_raster/eco.tcl $(FLOW_LIB) $(HEAD_SETTINGS) $(HEAD_SDC)
FINISH_INPUTS := $(HEAD)/stamps/eco flow/head_raster/finish.tcl $(FLOW_LIB) $(HEAD_SETTINGS) $(HEAD_SDC)

.PHONY: head head-synth head-floorplan head-pdn head-place head-cts head-route head-eco head-finish \
	head-views head-image check-floorplan check-floorplan-selftest check-flow-selftest ci-head clean-head

head: head-finish head-views

head-synth:
	$(call stage,synth,$(HEAD)/synth.v $(HEAD)/synth_stat.txt,$(SYNTH_INPUTS),\
	  $(HEAD_ENV) RTL_FILES="$(HEAD_RTL)" yosys -c flow/synth.tcl)
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(HEAD)/synth_stat.txt | tail -n 1

head-floorplan: head-synth
	$(call stage,floorplan,$(HEAD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),\
	  $(HEAD_ENV) $(OPENROAD) flow/head_raster/floorplan.tcl)

head-pdn: head-floorplan
	$(call stage,pdn,$(HEAD)/2_pdn.odb,$(PDN_INPUTS),\
	  $(HEAD_ENV) $(OPENROAD) flow/head_raster/pdn.tcl)

head-place: head-pdn
	$(call stage,place,$(HEAD)/3_place.odb,$(PLACE_INPUTS),\
	  $(HEAD_ENV) $(OPENROAD) flow/head_raster/place.tcl)
	@cat $(HEAD)/reports/place.timing.txt

head-cts: head-place
	$(call stage,cts,$(HEAD)/4_cts.odb,$(CTS_INPUTS),\
	  $(HEAD_ENV) $(OPENROAD) flow/head_raster/cts.tcl)

head-route: head-cts
	$(call stage,route,$(HEAD)/5_route.odb,$(ROUTE_INPUTS),\
	  $(HEAD_ENV) $(OPENROAD) flow/head_raster/route.tcl)

head-eco: head-route
	$(call stage,eco,$(HEAD)/5_2_eco.odb,$(ECO_INPUTS),\
	  $(HEAD_ENV) $(OPENROAD) flow/head_raster/eco.tcl)

head-finish: head-eco
	$(call stage,finish,$(HEAD)/final.odb $(HEAD)/final.gds,$(FINISH_INPUTS),\
	  $(HEAD_ENV) $(OPENROAD) flow/head_raster/finish.tcl)

# Views are written from the latest database that exists, one corner a
# session, since several corners in one session give every view the slow
# clock-to-output.
HEAD_VIEW_SOURCE ?= $(lastword $(wildcard $(HEAD)/3_place.odb $(HEAD)/4_cts.odb $(HEAD)/final.odb))
head-views: head-place
	@mkdir -p $(HEAD)/views $(HEAD)/logs
	@rm -f $(HEAD)/head_raster.lef $(HEAD)/head_raster_*.lib
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  echo "head_raster views: $$corner from $(HEAD_VIEW_SOURCE)"; \
	  $(HEAD_ENV) CORNER=$$corner SOURCE=$(HEAD_VIEW_SOURCE) $(OPENROAD) flow/head_raster/views.tcl \
	    > $(HEAD)/logs/views_$$corner.log 2>&1 || { tail -n 30 $(HEAD)/logs/views_$$corner.log; exit 1; }; \
	  test -s $(HEAD)/head_raster_$$corner.lib || { echo "head_raster views: no Liberty for $$corner"; exit 1; }; \
	done
	@test -s $(HEAD)/head_raster.lef || { echo "head_raster views: no abstract"; exit 1; }
	@ls -l $(HEAD)/head_raster.lef $(HEAD)/head_raster_*.lib

# OpenROAD's save_image writes nothing without a display, so KLayout draws
# the instance boxes that OpenROAD lists, coloured by unit.
head-image: head-place
	@mkdir -p $(HEAD)/reports $(HEAD)/logs
	@rm -f $(HEAD)/reports/place.png
	SOURCE=$(HEAD)/3_place.odb BOXES=$(HEAD)/reports/place_boxes.txt $(OPENROAD) flow/head_raster/image.tcl \
	  > $(HEAD)/logs/image.log 2>&1 || { tail -n 20 $(HEAD)/logs/image.log; exit 1; }
	klayout -zz -rd boxes=$(HEAD)/reports/place_boxes.txt -rd png=$(HEAD)/reports/place.png \
	  -r flow/lib/layout_image.py >> $(HEAD)/logs/image.log 2>&1 || { tail -n 20 $(HEAD)/logs/image.log; exit 1; }
	@test -s $(HEAD)/reports/place.png

check-floorplan: head-place
	ODB=$(HEAD)/3_place.odb SETTINGS=$(HEAD_SETTINGS) \
	  $(OPENROAD) scripts/check_floorplan_head_raster.tcl

# The check must fail on a settings file that moves a port to another edge
# and on one that asks for another utilization.
check-floorplan-selftest: head-place
	@mkdir -p build/flow_scratch
	@sed -e 's/^set pins(west) {scan_en /set pins(west) {/' -e 's/^set pins(north) {/set pins(north) {scan_en /' \
	  $(HEAD_SETTINGS) > build/flow_scratch/settings_moved_pin.tcl
	@sed -e 's/^set floorplan(utilization) .*/set floorplan(utilization) 0.60/' \
	  $(HEAD_SETTINGS) > build/flow_scratch/settings_utilization.tcl
	@for bad in moved_pin utilization; do \
	  if ODB=$(HEAD)/3_place.odb SETTINGS=build/flow_scratch/settings_$$bad.tcl \
	    $(OPENROAD) scripts/check_floorplan_head_raster.tcl > build/flow_scratch/selftest_$$bad.log 2>&1; then \
	    echo "floorplan check passed a bad input ($$bad)"; exit 1; \
	  fi; \
	  grep -q "FLOORPLAN CHECK FAILED" build/flow_scratch/selftest_$$bad.log \
	    || { echo "floorplan check failed without its verdict ($$bad)"; tail -n 5 build/flow_scratch/selftest_$$bad.log; exit 1; }; \
	  echo "floorplan check rejects $$bad:"; grep "^MISS" build/flow_scratch/selftest_$$bad.log | head -n 3; \
	done

# The stage checks must stop a stage on an SDC pattern that matches nothing,
# an unconstrained endpoint, an open supply pin and overlapping cells.
check-flow-selftest: head-place
	@mkdir -p build/flow_scratch
	@for bad in unmatched unconstrained supply overlap; do \
	  if $(HEAD_ENV) CASE=$$bad ODB=$(HEAD)/3_place.odb SCRATCH=build/flow_scratch OUT_DIR=build/flow_scratch/selftest \
	    $(OPENROAD) flow/head_raster/selftest.tcl > build/flow_scratch/flow_selftest_$$bad.log 2>&1; then \
	    echo "flow check passed a bad input ($$bad)"; exit 1; \
	  fi; \
	  grep -q "^FLOW FAIL" build/flow_scratch/flow_selftest_$$bad.log \
	    || { echo "flow check failed without its verdict ($$bad)"; tail -n 5 build/flow_scratch/flow_selftest_$$bad.log; exit 1; }; \
	  echo "flow check rejects $$bad: $$(grep -m 1 '^FLOW FAIL' build/flow_scratch/flow_selftest_$$bad.log | cut -c 1-120)"; \
	done

ci-head: head-place check-floorplan check-floorplan-selftest check-flow-selftest

clean-head:
	rm -rf $(HEAD)

-include flow/ouzel_hmr/ouzel_hmr.mk
-include flow/ci.mk
-include flow/checks.mk
-include flow/signoff.mk
