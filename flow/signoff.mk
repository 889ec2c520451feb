# Sign-off of both levels, flat checks and hand-off, included by the Makefile

SIGNOFF_CHECKS := build/signoff_checks
# The top's run finds the partition's run under build/signoff.
SIGNOFF_OUT ?= build/signoff
HANDOFF := build/handoff
SIGNOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_MODES := func shift

# final views of both levels, with CORNER and MODE standing for each corner and mode
HEAD_FINAL_ODB ?= $(HEAD)/final.odb
HEAD_FINAL_GDS ?= $(HEAD)/final.gds
HEAD_FINAL_NETLIST ?= $(HEAD)/final.v
HEAD_FINAL_SPEF ?= $(HEAD)/final.CORNER.spef
HEAD_ABSTRACT ?= $(HEAD)/head_raster.lef
HEAD_LIBERTY ?= $(HEAD)/head_raster_CORNER.lib
HEAD_MODE_SDC ?= constraints/head_raster_MODE.sdc
TOP_FINAL_ODB ?= $(TOP)/final.odb
TOP_FINAL_GDS ?= $(TOP)/final.gds
TOP_FINAL_NETLIST ?= $(TOP)/final.v
TOP_FINAL_SPEF ?= $(TOP)/final.CORNER.spef
TOP_ABSTRACT ?= $(TOP)/ouzel_hmr.lef
TOP_LIBERTY ?= $(TOP)/ouzel_hmr_CORNER.lib
TOP_MODE_SDC ?= constraints/ouzel_hmr_MODE.sdc
PLL_VIEWS ?= ip/ouzel_pll/ouzel_pll.lef ip/ouzel_pll/ouzel_pll_model.sv \
	$(foreach corner,$(VIEW_CORNERS),ip/ouzel_pll/ouzel_pll_$(corner).lib) ip/ouzel_pll/make_views.py
# hand-off netlists, written from the final databases by make handoff
HEAD_HANDOFF_NETLIST := $(HEAD)/handoff_head_raster.v
HEAD_LVS_NETLIST := $(HEAD)/handoff_head_raster_lvs.v
TOP_HANDOFF_NETLIST := $(TOP)/handoff_ouzel_hmr.v
TOP_LVS_NETLIST := $(TOP)/handoff_ouzel_hmr_lvs.v
# hand-off parasitics: the sign-off run's own extraction of each level,
# so that the hand-off times with the parasitics that were signed off
HEAD_SIGNOFF_SPEF := $(SIGNOFF_OUT)/head_raster/parasitics/CORNER.spef
TOP_SIGNOFF_SPEF := $(SIGNOFF_OUT)/ouzel_hmr/parasitics/CORNER.spef
# plain hand-off constraints, one per mode and sign-off corner
HANDOFF_SDC_CORNERS := $(SIGNOFF_CORNERS)
HEAD_HANDOFF_SDC := $(HEAD)/handoff_head_raster_MODE_CORNER.sdc
TOP_HANDOFF_SDC := $(TOP)/handoff_ouzel_hmr_MODE_CORNER.sdc

# Flat checks read the final netlists and parasitics. FLAT_INPUTS=development
# reads netlists and estimated parasitics written from the placed databases
# instead (make flat-dev-inputs) and lets parasitics be missing. Such a run
# never passes.
FLAT_DEV := $(SIGNOFF_CHECKS)/dev
FLAT_DEV_HEAD_ODB ?= $(lastword $(wildcard $(HEAD)/3_place.odb $(HEAD)/4_cts.odb $(HEAD)/5_route.odb))
FLAT_DEV_TOP_ODB ?= $(lastword $(wildcard $(TOP)/4_place.odb $(TOP)/5_cts.odb $(TOP)/6_route.odb))
FLAT_INPUTS ?= final
ifeq ($(FLAT_INPUTS),development)
FLAT_FILES := TOP_NETLIST=$(FLAT_DEV)/ouzel_hmr.v PARTITION_NETLIST=$(FLAT_DEV)/head_raster.v \
	TOP_SPEF=$(FLAT_DEV)/ouzel_hmr.CORNER.spef PARTITION_SPEF=$(FLAT_DEV)/head_raster.CORNER.spef
FLAT_DEVELOPMENT := 1
else
FLAT_FILES := TOP_NETLIST=$(TOP_FINAL_NETLIST) PARTITION_NETLIST=$(HEAD_FINAL_NETLIST) \
	TOP_SPEF=$(TOP_FINAL_SPEF) PARTITION_SPEF=$(HEAD_FINAL_SPEF)
FLAT_DEVELOPMENT := 0
endif
FLAT_ENV := $(FLAT_FILES) SDC=$(TOP_MODE_SDC) SRAM_LIB=$(SRAM_LIB) PLL_LIB=$(subst ss_100C_1v60,CORNER,$(PLL_LIB)) \
	MODES="$(SIGNOFF_MODES)" CORNERS="$(SIGNOFF_CORNERS)" PARTITION_INSTANCES="u_head0 u_head1 u_head2 u_head3"

.PHONY: signoff signoff-head signoff-top check-scan-head-final check-scan-top-final figures-final handoff handoff-netlists \
	handoff-sdc handoff-sdc-selftest handoff-sdc-check handoff-sdc-check-selftest \
	check-flat-timing check-flat-timing-selftest check-clock-insertion check-clock-insertion-selftest \
	flat-dev-inputs

flat-dev-inputs:
	@mkdir -p $(FLAT_DEV)
	@test -n "$(FLAT_DEV_HEAD_ODB)" -a -n "$(FLAT_DEV_TOP_ODB)" || { echo "no placed database of each level"; exit 1; }
	ODB=$(FLAT_DEV_HEAD_ODB) OUT_DIR=$(FLAT_DEV) \
	  $(OPENROAD) -threads 2 scripts/flat_timing.dev.tcl > $(FLAT_DEV)/head_raster.log 2>&1 \
	  || { tail -n 20 $(FLAT_DEV)/head_raster.log; exit 1; }
	ODB=$(FLAT_DEV_TOP_ODB) OUT_DIR=$(FLAT_DEV) LIBS="$(SRAM_LIB) $(PLL_LIB) $(PARTITION_LIB)" \
	  $(OPENROAD) -threads 2 scripts/flat_timing.dev.tcl > $(FLAT_DEV)/ouzel_hmr.log 2>&1 \
	  || { tail -n 20 $(FLAT_DEV)/ouzel_hmr.log; exit 1; }
	@grep -h '^development inputs' $(FLAT_DEV)/head_raster.log $(FLAT_DEV)/ouzel_hmr.log

# flat timing
check-flat-timing: $(SRAM_LIB)
	$(FLAT_ENV) DEVELOPMENT=$(FLAT_DEVELOPMENT) scripts/flat_timing.sh $(SIGNOFF_CHECKS)/flat_timing

# The check must fail when a partition's parasitics are missing, and when
# one partition instance is left without them.
check-flat-timing-selftest: $(SRAM_LIB)
	@mkdir -p $(SIGNOFF_CHECKS)
	@if $(FLAT_ENV) PARTITION_SPEF=$(SIGNOFF_CHECKS)/missing.CORNER.spef DEVELOPMENT=0 \
	    scripts/flat_timing.sh $(SIGNOFF_CHECKS)/flat_selftest_missing > $(SIGNOFF_CHECKS)/flat_selftest_missing.log 2>&1; then \
	  echo "flat timing passed without the partition's parasitics"; exit 1; \
	fi
	@grep -q '^MISS .*missing.ss_100C_1v60.spef is missing' $(SIGNOFF_CHECKS)/flat_selftest_missing.log \
	  && grep -q '^FLAT TIMING FAILED' $(SIGNOFF_CHECKS)/flat_selftest_missing.log \
	  || { echo "flat timing failed without naming the missing parasitics"; tail -n 5 $(SIGNOFF_CHECKS)/flat_selftest_missing.log; exit 1; }
	@echo "flat timing without the partition's parasitics:"; grep -E '^(MISS|FLAT)' $(SIGNOFF_CHECKS)/flat_selftest_missing.log | head -n 3
	@if $(FLAT_ENV) MODES=func CORNERS=ss_100C_1v60 SPEF_INSTANCES="u_head0 u_head1 u_head2" DEVELOPMENT=0 \
	    scripts/flat_timing.sh $(SIGNOFF_CHECKS)/flat_selftest_bare > $(SIGNOFF_CHECKS)/flat_selftest_bare.log 2>&1; then \
	  echo "flat timing passed with u_head3 unannotated"; exit 1; \
	fi
	@grep -q '^func ss_100C_1v60: MISS [0-9]* loaded drivers without parasitics, first: u_head3/' $(SIGNOFF_CHECKS)/flat_selftest_bare.log \
	  || { echo "flat timing failed without finding u_head3 unannotated"; tail -n 5 $(SIGNOFF_CHECKS)/flat_selftest_bare.log; exit 1; }
	@echo "flat timing with u_head3 unannotated:"; grep -E 'MISS [0-9]* loaded|^FLAT' $(SIGNOFF_CHECKS)/flat_selftest_bare.log

# clock insertion and skew
check-clock-insertion: $(SRAM_LIB)
	$(FLAT_ENV) DEVELOPMENT=$(FLAT_DEVELOPMENT) scripts/clock_insertion.sh $(SIGNOFF_CHECKS)/clock_insertion

# The check must fail on limits tightened below any tree, and on one
# partition flop whose clock comes 8 ns late.
check-clock-insertion-selftest: $(SRAM_LIB)
	@mkdir -p $(SIGNOFF_CHECKS)
	@sed -e 's/^insertion_ns .*/insertion_ns 0.001/' -e 's/^skew_ns .*/skew_ns 0.0/' scripts/clock_insertion.limits \
	  > $(SIGNOFF_CHECKS)/clock_insertion_tight.limits
	@if $(FLAT_ENV) DEVELOPMENT=$(FLAT_DEVELOPMENT) scripts/clock_insertion.sh $(SIGNOFF_CHECKS)/clock_selftest_tight \
	    $(SIGNOFF_CHECKS)/clock_insertion_tight.limits > $(SIGNOFF_CHECKS)/clock_selftest_tight.log 2>&1; then \
	  echo "clock insertion passed limits of 0.001 ns"; exit 1; \
	fi
	@grep -q '^MISS [0-9]* of [0-9]* sinks later than 0.001 ns' $(SIGNOFF_CHECKS)/clock_selftest_tight.log \
	  && grep -q '^MISS skew .* over 0.000 ns' $(SIGNOFF_CHECKS)/clock_selftest_tight.log \
	  || { echo "clock insertion failed without both misses"; tail -n 5 $(SIGNOFF_CHECKS)/clock_selftest_tight.log; exit 1; }
	@echo "clock insertion with tightened limits:"; grep -E '^(MISS|CLOCK)' $(SIGNOFF_CHECKS)/clock_selftest_tight.log
	@if $(FLAT_ENV) DEVELOPMENT=$(FLAT_DEVELOPMENT) INJECT_LATE_NS=8.0 scripts/clock_insertion.sh \
	    $(SIGNOFF_CHECKS)/clock_selftest_late > $(SIGNOFF_CHECKS)/clock_selftest_late.log 2>&1; then \
	  echo "clock insertion passed a sink 8 ns late"; exit 1; \
	fi
	@target=$$(sed -n 's/^injected: .* to //p' $(SIGNOFF_CHECKS)/clock_selftest_late.log); \
	  test -n "$$target" && grep -A 1 '^latest sinks' $(SIGNOFF_CHECKS)/clock_selftest_late.log | grep -q -F " $$target" \
	  && grep -q '^MISS [0-9]* of [0-9]* sinks later than 5.500 ns' $(SIGNOFF_CHECKS)/clock_selftest_late.log \
	  || { echo "clock insertion did not put the late sink first"; tail -n 5 $(SIGNOFF_CHECKS)/clock_selftest_late.log; exit 1; }
	@echo "clock insertion with a late sink:"; grep -E '^(injected|MISS|CLOCK)' $(SIGNOFF_CHECKS)/clock_selftest_late.log; \
	  grep -A 1 '^latest sinks' $(SIGNOFF_CHECKS)/clock_selftest_late.log

# sign-off runs of both levels; SIGNOFF_FLAGS=--record renews the record
# (runs/signoff.csv) from the run, after a change that moves its figures
SIGNOFF_FLAGS ?=
signoff-head:
	signoff run signoff/head_raster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/head_raster

signoff-top:
	signoff run signoff/ouzel_hmr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ouzel_hmr

# own checks on the final databases
check-scan-head-final:
	$(MAKE) --no-print-directory check-scan-head SCAN_HEAD_ODB=$(HEAD_FINAL_ODB)

check-scan-top-final:
	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_ODB=$(TOP_FINAL_ODB) SCAN_PARTITION_ODB=$(HEAD_FINAL_ODB)

figures-final:
	$(MAKE) --no-print-directory figures FIGURES_PARTITION_ODB=$(HEAD_FINAL_ODB) FIGURES_TOP_ODB=$(TOP_FINAL_ODB)

# Every step runs, whatever the one before gave, so that every miss is known.
# A step is a target, the kind of its verdict, and the key under which
# signoff/pending may hold an own check's miss.
SIGNOFF_STEPS ?= head-finish:build head-views:build top-finish:build top-abstract:build \
	signoff-head:signoff signoff-top:signoff \
	check-scan-head-final:check:scan_head check-scan-top-final:check:scan_top check-xsim:check:xsim \
	check-flat-timing:check:flat_timing check-clock-insertion:check:clock_insertion \
	top-port-budgets:check:port_budgets figures-final:check:figures
SIGNOFF_PENDING ?= signoff/pending
SIGNOFF_VERDICTS := ^(SCAN SHIFT|XSIM|FLAT TIMING|CLOCK INSERTION|PORT BUDGETS) (PASSED|FAILED)|^FIGURES (DONE|FAILED)

signoff:
	@rm -rf $(SIGNOFF_CHECKS)/steps
	@mkdir -p $(SIGNOFF_CHECKS)/steps
	@for step in $(SIGNOFF_STEPS); do \
	  IFS=: read -r target kind key <<< "$$step"; \
	  log=$(SIGNOFF_CHECKS)/steps/$$target.log; \
	  echo "signoff: $$target, log in $$log"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  case $$kind in \
	    build) \
	      if [ $$status = 0 ]; then verdict=DONE; else verdict=ERROR; fi ;; \
	    signoff) \
	      verdict=$$(grep -E -o '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $$log | tail -n 1 | cut -d ' ' -f 2); \
	      [ -n "$$verdict" ] || verdict=ERROR; \
	      [ "$$verdict" = PARTIAL ] && verdict=FAIL; \
	      [ "$$verdict" = OPEN -a $$status != 0 ] && verdict=ERROR ;; \
	    check) \
	      line=$$(grep -E '$(SIGNOFF_VERDICTS)' $$log | tail -n 1); \
	      if [ -z "$$line" ]; then verdict=ERROR; \
	      elif [ $$status = 0 ] && echo "$$line" | grep -q -E 'PASSED|DONE'; then verdict=PASS; \
	      elif [ $$status != 0 ] && echo "$$line" | grep -q FAILED; then \
	        if grep -q -E "^$$key([[:space:]]|$$)" $(SIGNOFF_PENDING) 2> /dev/null; then verdict=OPEN; else verdict=FAIL; fi; \
	      else verdict=ERROR; fi ;; \
	  esac; \
	  echo "$$target $$kind $$verdict $$status $$seconds" >> $(SIGNOFF_CHECKS)/steps/summary; \
	  tail -n 3 $$log | sed 's/^/  /'; \
	done
	@echo; printf "%-24s %-8s %-8s %6s %8s\n" step kind verdict status seconds | tee $(SIGNOFF_CHECKS)/summary.txt
	@while read -r target kind verdict status seconds; do \
	  printf "%-24s %-8s %-8s %6s %8s\n" $$target $$kind $$verdict $$status $$seconds; \
	done < $(SIGNOFF_CHECKS)/steps/summary | tee -a $(SIGNOFF_CHECKS)/summary.txt
	@bad=$$(awk '$$3 == "FAIL" || $$3 == "ERROR"' $(SIGNOFF_CHECKS)/steps/summary | wc -l); \
	  if [ $$bad -gt 0 ]; then echo "SIGNOFF STEPS FAILED: $$bad of $$(wc -l < $(SIGNOFF_CHECKS)/steps/summary)" \
	    | tee -a $(SIGNOFF_CHECKS)/summary.txt; exit 1; fi; \
	  echo "SIGNOFF STEPS DONE: no step failed" | tee -a $(SIGNOFF_CHECKS)/summary.txt

# hand-off views of both levels, each as its place in build/handoff and its source
HANDOFF_FILES := \
	$(foreach level,head_raster ouzel_hmr,$(level)/$(level).gds $(level)/$(level).lef $(level)/$(level).v $(level)/$(level)_lvs.v \
	  $(foreach corner,$(VIEW_CORNERS),$(level)/$(level)_$(corner).lib) \
	  $(foreach corner,$(SIGNOFF_CORNERS),$(level)/$(level)_$(corner).spef) \
	  $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(level)/$(level)_$(mode)_$(corner).sdc))) \
	$(foreach view,$(PLL_VIEWS),ouzel_pll/$(notdir $(view)))
HANDOFF_SOURCES := \
	$(foreach level,HEAD TOP,$($(level)_FINAL_GDS) $($(level)_ABSTRACT) $($(level)_HANDOFF_NETLIST) $($(level)_LVS_NETLIST) \
	  $(foreach corner,$(VIEW_CORNERS),$(subst CORNER,$(corner),$($(level)_LIBERTY))) \
	  $(foreach corner,$(SIGNOFF_CORNERS),$(subst CORNER,$(corner),$($(level)_SIGNOFF_SPEF))) \
	  $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(subst CORNER,$(corner),$(subst MODE,$(mode),$($(level)_HANDOFF_SDC)))))) \
	$(PLL_VIEWS)

# The logical netlist of each level leaves out fill, decap and taps; the
# physical one, with supply pins, is what layout-versus-schematic reads.
handoff-netlists:
	DB=$(HEAD_FINAL_ODB) LOGICAL=$(HEAD_HANDOFF_NETLIST) PHYSICAL=$(HEAD_LVS_NETLIST) \
	  $(OPENROAD) scripts/handoff_netlists.tcl > $(HEAD)/logs/handoff_netlists.log 2>&1 \
	  || { tail -n 5 $(HEAD)/logs/handoff_netlists.log; exit 1; }
	DB=$(TOP_FINAL_ODB) LOGICAL=$(TOP_HANDOFF_NETLIST) PHYSICAL=$(TOP_LVS_NETLIST) \
	  $(OPENROAD) scripts/handoff_netlists.tcl > $(TOP)/logs/handoff_netlists.log 2>&1 \
	  || { tail -n 5 $(TOP)/logs/handoff_netlists.log; exit 1; }

# The project's constraints take their port budgets' reference pins from
# the sign-off tool's helper and the SRAM derate from its corner variable.
# The hand-off gets them written out, from each level's final database and
# parasitics in a session with one corner, so that any timer can read them.
handoff-sdc: $(SRAM_LIB)
	@for job in $(foreach level,HEAD TOP,$(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(level):$(mode):$(corner)))); do \
	  IFS=: read -r level mode corner <<< "$$job"; \
	  case $$level in \
	    HEAD) db=$(HEAD_FINAL_ODB); spef=$(HEAD_SIGNOFF_SPEF); sdc=$(HEAD_MODE_SDC); out=$(HEAD_HANDOFF_SDC); libs=""; logs=$(HEAD)/logs ;; \
	    TOP) db=$(TOP_FINAL_ODB); spef=$(TOP_SIGNOFF_SPEF); sdc=$(TOP_MODE_SDC); out=$(TOP_HANDOFF_SDC); \
	      libs="$(SRAM_LIB) $(PLL_LIB) $(PARTITION_LIB)"; logs=$(TOP)/logs ;; \
	  esac; \
	  case $$corner in ss_*) role=slow ;; ff_*) role=fast ;; *) role=typical ;; esac; \
	  out=$${out/MODE/$$mode}; out=$${out/CORNER/$$corner}; log=$$logs/handoff_sdc_$${mode}_$$corner.log; \
	  mkdir -p $$logs; rm -f $$out; \
	  echo "handoff-sdc: $$out, log in $$log"; \
	  DB=$$db SPEF=$${spef/CORNER/$$corner} SDC=$${sdc/MODE/$$mode} CORNER=$$corner ROLE=$$role \
	    LIBS="$${libs//ss_100C_1v60/$$corner}" OUT=$$out \
	    $(OPENROAD) -threads $(NUM_CORES) scripts/handoff_sdc.tcl > $$log 2>&1 \
	    || { grep '^HANDOFF SDC FAILED' $$log || tail -n 5 $$log; exit 1; }; \
	  grep '^worst setup slack' $$log | sed 's/^/  /'; \
	done

# The generator must stop on missing parasitics, on a constraint line that
# reaches for the sign-off tool in a way it does not rewrite, and on a
# written file that still names the helper (here from a comment).
HANDOFF_SDC_SELFTEST := $(SIGNOFF_CHECKS)/handoff_sdc_selftest
handoff-sdc-selftest:
	@mkdir -p $(HANDOFF_SDC_SELFTEST)
	@sed 's/^set core \[at_mean_arrival core_clk\]$$/&\nset late [mean_clock_arrival core_clk]/' $(subst MODE,func,$(HEAD_MODE_SDC)) \
	  > $(HANDOFF_SDC_SELFTEST)/unrewritten.sdc
	@sed 's/^# core clock$$/# core clock, see \/opt\/signoff\/sdc.tcl/' $(subst MODE,func,$(HEAD_MODE_SDC)) \
	  > $(HANDOFF_SDC_SELFTEST)/comment.sdc
	@for bad in spef unrewritten comment; do \
	  spef=$(subst CORNER,ss_100C_1v60,$(HEAD_SIGNOFF_SPEF)); sdc=$(HANDOFF_SDC_SELFTEST)/$$bad.sdc; \
	  case $$bad in \
	    spef) spef=$(HANDOFF_SDC_SELFTEST)/missing.spef; sdc=$(subst MODE,func,$(HEAD_MODE_SDC)); expected="missing input .*missing.spef" ;; \
	    unrewritten) expected="unrewritten.sdc:[0-9]*: cannot rewrite 'set late \[mean_clock_arrival core_clk\]'" ;; \
	    comment) expected="still contains /opt/signoff" ;; \
	  esac; \
	  log=$(HANDOFF_SDC_SELFTEST)/$$bad.log; \
	  if DB=$(HEAD_FINAL_ODB) SPEF=$$spef SDC=$$sdc CORNER=ss_100C_1v60 ROLE=slow LIBS="" \
	      OUT=$(HANDOFF_SDC_SELFTEST)/$$bad.out.sdc $(OPENROAD) -threads $(NUM_CORES) scripts/handoff_sdc.tcl > $$log 2>&1; then \
	    echo "handoff-sdc passed a bad input ($$bad)"; exit 1; \
	  fi; \
	  grep -q "^HANDOFF SDC FAILED: .*$$expected" $$log \
	    || { echo "handoff-sdc failed without naming the fault ($$bad)"; tail -n 5 $$log; exit 1; }; \
	  echo "handoff-sdc rejects $$bad: $$(grep -m 1 '^HANDOFF SDC FAILED' $$log)"; \
	done

handoff: handoff-netlists handoff-sdc
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@missing=0; \
	for source in $(HANDOFF_SOURCES); do \
	  if [ ! -s $$source ]; then echo "handoff: $$source is missing or empty"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "HANDOFF FAILED: $$missing of $(words $(HANDOFF_SOURCES)) files missing"; exit 1; fi
	@files=($(HANDOFF_FILES)); sources=($(HANDOFF_SOURCES)); \
	test $${#files[@]} = $${#sources[@]} || { echo "HANDOFF FAILED: $${#files[@]} places for $${#sources[@]} files"; exit 1; }; \
	echo "# Ouzel-HMR hand-off, written by make handoff" > $(HANDOFF)/MANIFEST; \
	printf "%-46s %11s  %-64s  %s\n" "# file" bytes sha256 source >> $(HANDOFF)/MANIFEST; \
	for index in $${!files[@]}; do \
	  file=$${files[$$index]}; source=$${sources[$$index]}; \
	  mkdir -p $(HANDOFF)/$$(dirname $$file); \
	  cp $$source $(HANDOFF)/$$file || exit 1; \
	  printf "%-46s %11d  %-64s  %s\n" $$file $$(stat -c %s $(HANDOFF)/$$file) \
	    $$(sha256sum $(HANDOFF)/$$file | cut -d ' ' -f 1) $$source >> $(HANDOFF)/MANIFEST; \
	done
	@cat $(HANDOFF)/MANIFEST
	@echo "HANDOFF DONE: $$(grep -c -v '^#' $(HANDOFF)/MANIFEST) files in $(HANDOFF)"

# Each hand-off SDC is read with the hand-off netlist, Liberty and parasitics
# by the stock OpenSTA, with an empty environment, in a scratch folder and
# with /opt/signoff covered, and its worst slacks are held to the sign-off
# figures. The hand-off parasitics are the sign-off run's own extraction, so
# the same timer on the same inputs leaves only rounding: the tolerance is
# 1 ps. A reference pin left out moves the port paths by the insertion delay,
# and a wrong SRAM derate moves the SRAM paths by nanoseconds. The flow's own
# extraction, which sets no via resistances, moved the top's worst slacks by
# up to 14.6 ps.
HANDOFF_SDC_CHECK := $(SIGNOFF_CHECKS)/handoff_sdc
HANDOFF_SDC_TOLERANCE_PS ?= 1
HANDOFF_SDC_CHECK_ENV := --handoff $(HANDOFF) --signoff $(SIGNOFF_OUT) --sram-lib $(SRAM_LIB) --pdk-root $(PDK_ROOT) \
	--tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS)
handoff-sdc-check: $(SRAM_LIB)
	python3 scripts/handoff_sdc_check.py $(HANDOFF_SDC_CHECK_ENV) --scratch $(HANDOFF_SDC_CHECK)

# The check must fail on a hand-off SDC whose reference pin names no pin.
handoff-sdc-check-selftest: $(SRAM_LIB)
	@rm -rf $(HANDOFF_SDC_CHECK)_selftest
	@mkdir -p $(HANDOFF_SDC_CHECK)_selftest/handoff
	@for folder in head_raster ouzel_hmr ouzel_pll; do \
	  mkdir -p $(HANDOFF_SDC_CHECK)_selftest/handoff/$$folder; \
	  for file in $(HANDOFF)/$$folder/*; do ln -s $$(realpath $$file) $(HANDOFF_SDC_CHECK)_selftest/handoff/$$folder/; done; \
	done
	@sdc=head_raster/head_raster_func_ss_100C_1v60.sdc; rm $(HANDOFF_SDC_CHECK)_selftest/handoff/$$sdc; \
	  sed 's/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_missing\/CLK}]/' $(HANDOFF)/$$sdc \
	  > $(HANDOFF_SDC_CHECK)_selftest/handoff/$$sdc; \
	  grep -q u_missing $(HANDOFF_SDC_CHECK)_selftest/handoff/$$sdc || { echo "no reference pin to break in $$sdc"; exit 1; }
	@if python3 scripts/handoff_sdc_check.py $(subst --handoff $(HANDOFF),--handoff $(HANDOFF_SDC_CHECK)_selftest/handoff,$(HANDOFF_SDC_CHECK_ENV)) \
	    --scratch $(HANDOFF_SDC_CHECK)_selftest/sessions --cases head_raster:func:ss_100C_1v60 \
	    > $(HANDOFF_SDC_CHECK)_selftest/check.log 2>&1; then \
	  echo "handoff-sdc-check passed an unknown reference pin"; exit 1; \
	fi
	@grep -q "^MISS head_raster_func_ss_100C_1v60: .*u_missing" $(HANDOFF_SDC_CHECK)_selftest/check.log \
	  && grep -q "^HANDOFF SDC CHECK FAILED" $(HANDOFF_SDC_CHECK)_selftest/check.log \
	  || { echo "handoff-sdc-check failed without naming the pin"; tail -n 5 $(HANDOFF_SDC_CHECK)_selftest/check.log; exit 1; }
	@echo "handoff-sdc-check rejects an unknown reference pin:"; grep -E "^(MISS|HANDOFF)" $(HANDOFF_SDC_CHECK)_selftest/check.log
