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
# Each make writes its own temporary file, because the own checks run side by side.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo "$(2)"; md5sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

build/synth/inputs.md5: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

build/floorplan/inputs.md5: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC) $(SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl,floorplan)

build/place/inputs.md5: $(FLOORPLAN_DB) FORCE
	$(call stamp,build/floorplan/$(DESIGN).def $(SDC) $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl,place)

build/cts/inputs.md5: $(PLACE_DB) FORCE
	$(call stamp,build/place/$(DESIGN).def $(SDC) $(SETTINGS) flow/scenes.tcl flow/cts.tcl flow/scan_reorder.tcl build/place/scan_chains.txt,cts)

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
VIEW_MAPS := $(VIEW_DIR)/$(DESIGN)_scan.csv $(VIEW_DIR)/$(DESIGN)_mbist.csv

.PHONY: views check_views
views: $(VIEW_DIR)/MANIFEST.txt

$(VIEW_DIR)/MANIFEST.txt: $(VIEW_MODELS) $(VIEW_COPIES) $(VIEW_MAPS) scripts/view_manifest.py
	python3 scripts/view_manifest.py $(VIEW_DIR)

# Scan and self-test instance maps, traced in the final netlist
$(VIEW_MAPS) &: $(VIEW_DIR)/$(DESIGN).v scripts/instance_maps.py scripts/scan_chains.py rtl/otg_pkg.sv
	python3 scripts/instance_maps.py $< $(VIEW_DIR) > $(VIEW_DIR)/maps.log 2>&1 || { cat $(VIEW_DIR)/maps.log; exit 1; }
	cat $(VIEW_DIR)/maps.log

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

# Checks of the views
# Port timing of each timing model against the routed netlist with its parasitics,
# one session for each source and corner, then the abstract's pins against the DEF,
# the self-test map against its document, and the map's own trace. Each has a bad
# case that must fail.
CHECK_DIR := $(VIEW_DIR)/check

$(CHECK_DIR)/ports_model_%.csv: $(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_func.sdc scripts/port_timing.tcl $(SETTINGS)
	@mkdir -p $(@D)
	PORT_CORNER=$* PORT_SOURCE=model $(OPENROAD) scripts/port_timing.tcl > $(CHECK_DIR)/ports_model_$*.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/ports_model_$*.log; exit 1; }
	grep '^port_timing' $(CHECK_DIR)/ports_model_$*.log

$(CHECK_DIR)/ports_flat_%.csv: $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).spef $(VIEW_DIR)/$(DESIGN)_func.sdc scripts/port_timing.tcl $(SETTINGS)
	@mkdir -p $(@D)
	PORT_CORNER=$* PORT_SOURCE=flat $(OPENROAD) scripts/port_timing.tcl > $(CHECK_DIR)/ports_flat_$*.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/ports_flat_$*.log; exit 1; }
	grep '^port_timing' $(CHECK_DIR)/ports_flat_$*.log

check_views: $(VIEW_DIR)/MANIFEST.txt $(foreach corner,slow fast,$(CHECK_DIR)/ports_model_$(corner).csv $(CHECK_DIR)/ports_flat_$(corner).csv)
	for corner in slow fast; do \
	  python3 scripts/port_compare.py $(CHECK_DIR)/ports_model_$$corner.csv $(CHECK_DIR)/ports_flat_$$corner.csv \
	    $(VIEW_DIR)/$(DESIGN)_func.sdc --figures $(CHECK_DIR)/figures_$$corner.csv > $(CHECK_DIR)/ports_$$corner.txt; \
	  status=$$?; cat $(CHECK_DIR)/ports_$$corner.txt; [ $$status -eq 0 ] || exit 1; \
	done
	mkdir -p $(CHECK_DIR)/bad
	python3 scripts/liberty_arc_edit.py $(VIEW_DIR)/$(DESIGN)_slow.lib tests/cases/port_timing_arc.txt $(CHECK_DIR)/bad/$(DESIGN)_slow.lib
	PORT_CORNER=slow PORT_SOURCE=model PORT_MODEL=$(CHECK_DIR)/bad/$(DESIGN)_slow.lib PORT_OUT=$(CHECK_DIR)/bad/ports_model_slow.csv \
	  $(OPENROAD) scripts/port_timing.tcl > $(CHECK_DIR)/bad/ports_model_slow.log 2>&1
	! python3 scripts/port_compare.py $(CHECK_DIR)/bad/ports_model_slow.csv $(CHECK_DIR)/ports_flat_slow.csv \
	  $(VIEW_DIR)/$(DESIGN)_func.sdc > $(CHECK_DIR)/bad/ports_slow.txt
	grep '^error: s_axis_pix_tdata\[5\] setup.*optimistic' $(CHECK_DIR)/bad/ports_slow.txt
	@echo "the edited arc case fails as it must"
	python3 scripts/lef_check.py $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).def
	! python3 scripts/lef_check.py tests/cases/lef_pin_moved.lef tests/cases/lef_pin_moved.def > $(CHECK_DIR)/bad/lef.txt
	grep -q '^error: pin ahb_hsel: M5 box' $(CHECK_DIR)/bad/lef.txt
	@echo "the moved pin case fails as it must"
	python3 scripts/mbist_doc.py $(VIEW_DIR)/$(DESIGN)_mbist.csv doc/mbist_map.rst --check
	awk -F, -v OFS=, 'NR > 1 && $$1 == 8 { $$5 = 1 } { print }' $(VIEW_DIR)/$(DESIGN)_mbist.csv > $(CHECK_DIR)/bad/mbist.csv
	! python3 scripts/mbist_doc.py $(CHECK_DIR)/bad/mbist.csv doc/mbist_map.rst --check > $(CHECK_DIR)/bad/mbist.txt
	grep -q '^error: the map has bit 8 ' $(CHECK_DIR)/bad/mbist.txt
	@echo "the map with a moved session fails as it must"
	! python3 scripts/instance_maps.py $(VIEW_DIR)/$(DESIGN).v $(CHECK_DIR)/bad --case tests/cases/mbist_fail_swapped.txt \
	  > $(CHECK_DIR)/bad/maps.txt
	grep -q '^error: self-test: macro 0 .* reports on fail bit 1' $(CHECK_DIR)/bad/maps.txt
	@echo "the netlist with swapped fail bits fails as it must"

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
	python3 scripts/reset_cone.py build/finish/$(DESIGN).v
	! python3 scripts/reset_cone.py tests/cases/reset_cone_sampled.v > build/finish/reset_cone_bad.txt
	grep -q '^error: u_cdc.u_core_reset_sync reaches 3 pins' build/finish/reset_cone_bad.txt
	@echo "the netlist that samples the synchronized reset fails as it must"

# Every level from the sources to GDS and views, the sign-off command, and the own checks
# The own checks run beside the sign-off command, which takes most of the time.
# The sign-off command refuses --release together with --record, so a release run is one of its own after this.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?= --record
OWN_CHECKS := check_final check_views clock_report equivalence_final xcheck xcheck_final scan_check check_cases unit_signoff flop_census

.PHONY: own_checks
own_checks: $(OWN_CHECKS)

signoff: $(FINAL_GDS)
	$(MAKE) views
	rm -f build/own_checks.status
	{ $(MAKE) -k own_checks > build/own_checks.log 2>&1; echo $$? > build/own_checks.status; } & \
	signoff run signoff/tinikling_otg.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) | tee build/signoff.txt; \
	wait
	cat build/own_checks.log
	@test "$$(cat build/own_checks.status)" = 0 || { echo "own checks failed"; exit 1; }
	grep '^SIGNOFF PASS' build/signoff.txt
	$(MAKE) power_by_unit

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

# Flops and clock gates by unit in the routed netlist, and register and clock-tree power
# by unit from the sign-off command's power run; each with a bad case that must fail
SIGNOFF_DIR ?= build/signoff/$(DESIGN)

.PHONY: flop_census power_by_unit hold_census
hold_census: $(FINAL_DEF)
	python3 scripts/hold_census.py build/finish/$(DESIGN).v --json build/finish/hold_census.json

flop_census: $(FINAL_DEF)
	python3 scripts/flop_census.py build/finish/$(DESIGN).v --csv build/finish/flop_census.csv
	! python3 scripts/flop_census.py tests/cases/flop_census_no_flops.v > build/finish/flop_census_bad.txt 2>&1
	@echo "the netlist without flops fails as it must"

power_by_unit:
	python3 scripts/power_by_unit.py $(SIGNOFF_DIR) --csv $(SIGNOFF_DIR)/power_by_unit.csv
	! python3 scripts/power_by_unit.py tests/cases/power_by_unit_mismatch > $(SIGNOFF_DIR)/power_by_unit_bad.txt 2>&1
	@echo "the table whose sums miss the report fails as it must"

# Unit testbenches; LABELER_PLUSARGS=+random_frames=200 gives the labeler a longer random run
LABELER_PLUSARGS ?=

.PHONY: unit
unit:
	LABELER_PLUSARGS='$(LABELER_PLUSARGS)' scripts/unit_tests.sh

# Sign-off runs the unit testbenches with 600 random labeler frames, against 16 in CI
.PHONY: unit_signoff
unit_signoff:
	LABELER_PLUSARGS='+random_frames=600 +random_seed=101' scripts/unit_tests.sh

# Top-level testbench runs too long for the sign-off bench, which already has its twelve
.PHONY: bench_arches
bench_arches:
	scripts/bench_run.sh arches
