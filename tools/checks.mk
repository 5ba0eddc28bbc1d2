# Own checks: four-state reset in Poppy, scan shift in Poppy, equivalence in eqcheck,
# and the testbench traced on two RTL trees or run on patched RTL in Poppy
# Included by the Makefile after DESIGN, LANES and the stage files are set.

CHECK_THREADS ?= 4
PLACE_NETLIST := build/place/$(DESIGN).v
FINAL_NETLIST := build/finish/$(DESIGN).v
SCAN_NETLIST ?= $(FINAL_NETLIST)
# The scan instance map, once placement writes one: rows of chain, position and instance
SCAN_MAP ?=

.PHONY: xcheck xcheck_netlist xcheck_final scan_check equivalence equivalence_place equivalence_final check_cases lockstep

# Four-state reset on the RTL, the synthesized netlist and the routed netlist
xcheck:
	LANES=$(LANES) THREADS=$(CHECK_THREADS) tools/xcheck.sh rtl

xcheck_netlist: $(SYNTH_NETLIST)
	THREADS=$(CHECK_THREADS) tools/xcheck.sh netlist $(SYNTH_NETLIST)

xcheck_final: $(FINAL_DEF)
	THREADS=$(CHECK_THREADS) tools/xcheck.sh netlist $(FINAL_NETLIST)

# Shift through every chain of the final netlist
scan_check: $(FINAL_DEF)
	THREADS=$(CHECK_THREADS) tools/scan.sh $(SCAN_NETLIST) $(SCAN_MAP)

# Equivalence of the synthesized and placed netlists with the RTL
equivalence: $(SYNTH_NETLIST)
	LANES=$(LANES) THREADS=$(CHECK_THREADS) tools/eqcheck/run.sh $(SYNTH_NETLIST) synth

equivalence_place: $(PLACE_DB)
	LANES=$(LANES) THREADS=$(CHECK_THREADS) tools/eqcheck/run.sh $(PLACE_NETLIST) place

equivalence_final: $(FINAL_DEF)
	LANES=$(LANES) THREADS=$(CHECK_THREADS) tools/eqcheck/run.sh $(FINAL_NETLIST) final

# The testbench's signals on release 1.2's RTL and on rtl/, run for run and change for change
LOCKSTEP_BASE ?= df44666
lockstep:
	tools/lockstep.sh $(LOCKSTEP_BASE)

# Known bad inputs, each of which must fail its check
check_cases: $(SYNTH_NETLIST) $(FINAL_DEF)
	THREADS=$(CHECK_THREADS) tools/bench_case.sh tests/cases/bench_*.patch
	tools/lockstep.sh case tests/cases/lockstep_hrdata_idle.patch config
	LANES=$(LANES) THREADS=$(CHECK_THREADS) tools/xcheck.sh case tests/cases/xcheck_vector_valid_reset.patch
	THREADS=$(CHECK_THREADS) tools/xcheck.sh case tests/cases/xcheck_scan_out_ungated.txt $(FINAL_NETLIST)
	for case in tests/cases/scan_*.txt; do \
	  THREADS=$(CHECK_THREADS) tools/scan.sh case $$case $(FINAL_NETLIST) $(SCAN_MAP) || exit 1; \
	done
	LANES=$(LANES) THREADS=$(CHECK_THREADS) tools/eqcheck/run.sh case tests/cases/equivalence_irq_enable.patch $(SYNTH_NETLIST)
	LANES=$(LANES) THREADS=$(CHECK_THREADS) tools/eqcheck/run.sh case tests/cases/equivalence_swapped_data.txt $(FINAL_NETLIST)
	LANES=$(LANES) THREADS=$(CHECK_THREADS) tools/eqcheck/run.sh case tests/cases/equivalence_scan_out_ungated.txt $(FINAL_NETLIST)
