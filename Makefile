# Implementation flow of tinikling_otg
include tools/tools.mk

DESIGN := tinikling_otg
LANES ?= 2

RTL := rtl/otg_pkg.sv $(filter-out rtl/otg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl

SYNTH_NETLIST := build/synth/$(DESIGN).v
FLOORPLAN_DB := build/floorplan/$(DESIGN).odb
PLACE_DB := build/place/$(DESIGN).odb
CTS_DB := build/cts/$(DESIGN).odb
ROUTE_DB := build/route/$(DESIGN).odb
ECO_DB := build/eco/$(DESIGN).odb
FINAL_DEF := build/finish/$(DESIGN).def
FINAL_GDS := build/finish/$(DESIGN).gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: synth unit_counts floorplan place cts route eco finish gds views clock_report picture check_floorplan check_final signoff FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DEF)
gds: $(FINAL_GDS)
picture: doc/layout.png

# Content stamps
# A stage's stamp holds the sums of its inputs and is rewritten only when they change,
# so a stage is redone for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

build/synth/inputs.md5: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

build/floorplan/inputs.md5: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC) $(SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl,floorplan)

build/place/inputs.md5: $(FLOORPLAN_DB) FORCE
	$(call stamp,build/floorplan/$(DESIGN).def $(SDC) $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl,place)

build/cts/inputs.md5: $(PLACE_DB) FORCE
	$(call stamp,build/place/$(DESIGN).def $(SDC) $(SETTINGS) flow/scenes.tcl flow/cts.tcl,cts)

build/route/inputs.md5: $(CTS_DB) FORCE
	$(call stamp,build/cts/$(DESIGN).def $(SDC) $(SETTINGS) flow/scenes.tcl flow/route.tcl,route)

build/eco/inputs.md5: $(ROUTE_DB) FORCE
	$(call stamp,build/route/$(DESIGN).def $(SDC) $(SETTINGS) flow/scenes.tcl flow/eco.tcl,eco)

build/finish/inputs.md5: $(ECO_DB) FORCE
	$(call stamp,build/eco/$(DESIGN).def $(SDC) $(SETTINGS) flow/scenes.tcl flow/finish.tcl,finish)

# Synthesis
$(SYNTH_NETLIST): build/synth/inputs.md5
	$(SYNTHESIS) $(LANES) $@.new build/synth > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }
	mv $@.new $@

# Cells by unit at each legal lane count, for the choice of LANES
unit_counts: build/synth/inputs.md5
	for lanes in 8 4 2; do \
	  mkdir -p build/synth/units/$$lanes; \
	  $(SYNTHESIS) $$lanes build/synth/units/$$lanes/$(DESIGN).v build/synth/units/$$lanes units \
	    > build/synth/units/$$lanes/synth.log 2>&1 || exit 1; \
	done
	python3 scripts/unit_cells.py $(foreach lanes,8 4 2,L$(lanes)=build/synth/units/$(lanes)/$(DESIGN).v)

# Floorplan
$(FLOORPLAN_DB): build/floorplan/inputs.md5
	$(LAYOUT) $(LAYOUT_LOG) build/floorplan/floorplan.log flow/floorplan.tcl > /dev/null

# Placement
$(PLACE_DB): build/place/inputs.md5
	$(LAYOUT) $(LAYOUT_LOG) build/place/place.log flow/place.tcl > /dev/null
	for mode in func mbist; do \
	  TIMING_STAGE=place TIMING_MODE=$$mode $(LAYOUT) $(LAYOUT_LOG) build/place/timing_$$mode.log flow/timing.tcl > /dev/null || exit 1; \
	  grep '^timing' build/place/timing_$$mode.log; \
	done

# Clock trees
$(CTS_DB): build/cts/inputs.md5
	$(LAYOUT) $(LAYOUT_LOG) build/cts/cts.log flow/cts.tcl > /dev/null
	grep '^timing' build/cts/cts.log

# Routing
$(ROUTE_DB): build/route/inputs.md5
	$(LAYOUT) $(LAYOUT_LOG) build/route/route.log flow/route.tcl > /dev/null
	grep '^timing' build/route/route.log

# Repairs on the routed database
$(ECO_DB): build/eco/inputs.md5
	$(LAYOUT) $(LAYOUT_LOG) build/eco/eco.log flow/eco.tcl > /dev/null
	grep '^timing' build/eco/eco.log

# Parasitics, final timing and views
$(FINAL_DEF): build/finish/inputs.md5
	$(LAYOUT) $(LAYOUT_LOG) build/finish/finish.log flow/finish.tcl > /dev/null
	grep '^timing' build/finish/finish.log

build/finish/$(DESIGN).v build/finish/$(DESIGN).spef $(foreach mode,func mbist shift,build/finish/$(mode).sdc): $(FINAL_DEF)

# GDS, merged with the kit's cell layouts
$(FINAL_GDS): $(FINAL_DEF) scripts/stream_gds.py
	$(KLAYOUT_PYTHON) scripts/stream_gds.py $(FINAL_DEF) $@.new > build/finish/gds.log 2>&1 || { tail -5 build/finish/gds.log; exit 1; }
	mv $@.new $@
	cat build/finish/gds.log

# Hand-off views
# The timing models and the abstract come from the routed database, one session
# each, because a session with both corners loaded gives the fast model the slow
# corner's clock-to-output. The rest are copies of the finish stage's files.
VIEW_DIR := build/views
FINISH_DIR := build/finish
VIEW_COPIES := $(foreach ext,v spef def gds,$(VIEW_DIR)/$(DESIGN).$(ext)) \
  $(foreach mode,func mbist shift,$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_MODELS := $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_slow.lib $(VIEW_DIR)/$(DESIGN)_fast.lib

.PHONY: views
views: $(VIEW_DIR)/MANIFEST.txt

$(VIEW_DIR)/MANIFEST.txt: $(VIEW_MODELS) $(VIEW_COPIES) scripts/view_manifest.py
	python3 scripts/view_manifest.py $(VIEW_DIR)

$(VIEW_DIR)/$(DESIGN).lef: $(ECO_DB) flow/views.tcl $(SETTINGS)
	@mkdir -p $(@D)
	VIEW_CORNER=lef $(LAYOUT) $(LAYOUT_LOG) $(VIEW_DIR)/lef.log flow/views.tcl > /dev/null

$(VIEW_DIR)/$(DESIGN)_%.lib: $(ECO_DB) $(FINISH_DIR)/$(DESIGN).spef $(SDC) flow/views.tcl $(SETTINGS)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(LAYOUT) $(LAYOUT_LOG) $(VIEW_DIR)/$*.log flow/views.tcl > /dev/null

$(VIEW_DIR)/$(DESIGN).%: $(FINISH_DIR)/$(DESIGN).%
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(FINISH_DIR)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Clock arrival on the routed layout at both corners, then the skewed-port case
clock_report: $(FINAL_DEF)
	rm -f build/finish/clock_report.csv
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl > build/finish/clock_$$corner.log 2>&1 \
	    || { tail -5 build/finish/clock_$$corner.log; exit 1; }; \
	  grep '^clock_report' build/finish/clock_$$corner.log; \
	done
	python3 scripts/clock_check.py build/finish/clock_report.csv
	! python3 scripts/clock_check.py tests/cases/clock_report_bad.csv > build/finish/clock_bad.txt
	@echo "the skewed port register case fails as it must"

# Picture of the routed layout
doc/layout.png: $(FINAL_DEF) scripts/layout_picture.tcl
	$(OPENROAD) scripts/layout_picture.tcl > build/finish/picture.log 2>&1

# Targets of the routed layout that the sign-off command does not measure
check_final: $(FINAL_DEF)
	python3 scripts/check_floorplan.py $(FINAL_DEF) --final --settings $(SETTINGS)
	python3 scripts/vt_mix.py build/finish/$(DESIGN).v
	python3 scripts/routed_slack.py build/finish/timing.csv build/eco/drc.rpt

# Every level from the sources to GDS and views, the sign-off command, and the own checks
signoff: $(FINAL_GDS)
	$(MAKE) views
	-signoff run signoff/tinikling_otg.toml -j 4 | tee build/signoff.txt
	$(MAKE) -k check_final clock_report equivalence_final xcheck xcheck_final scan_check check_cases
	grep '^SIGNOFF PASS' build/signoff.txt

# Floorplan and scan targets on the placed design
check_floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py build/place/$(DESIGN).def --settings $(SETTINGS)
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --settings $(SETTINGS) > build/place/check_bad.txt
	@echo "the bad floorplan case fails as it must"

FORCE:

# Own checks on netlists
include tools/checks.mk

# The test command that CI runs
.PHONY: test
test:
	scripts/ci_test.sh

# SLVT share of the placed netlist, and its bad case
.PHONY: vt_mix
vt_mix: $(PLACE_DB)
	python3 scripts/vt_mix.py build/place/$(DESIGN).v
	! python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v > build/place/vt_mix_bad.txt
	@echo "the SLVT-heavy case fails as it must"

# Unit testbenches
.PHONY: unit
unit:
	scripts/unit_tests.sh
