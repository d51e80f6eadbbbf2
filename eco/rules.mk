# ECO COPIES
# Each revision is built as a copy of rtl/, model/, tb/ and tests/cases under build/, so that the frozen
# sources still rebuild the base. ECO 2 applies on top of ECO 1.
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/bench.patch
ECO2_PATCHES = $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/bench.patch

.PHONY: eco eco1 eco2 check-function-eco1 check-function-eco2

eco: eco1 eco2

# A patch must apply without fuzz, or the copy is left incomplete and make stops.
define eco_copy
	@test -n "$(CASE_FLOWS)" || { echo "FLOWS not found in rtl/common/tre_pkg.sv"; exit 1; }
	rm -rf build/$(1)
	mkdir -p build/$(1)/tests
	cp -r rtl model tb build/$(1)/
	cp -r tests/cases build/$(1)/tests/
	rm -rf build/$(1)/model/__pycache__
	@set -e; for patch in $(2); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d build/$(1) < $$patch \
	    || { echo "ERROR: $$patch does not apply to build/$(1)"; exit 1; }; \
	done
	$(PYTHON) build/$(1)/model/tre_cases.py --flows $(CASE_FLOWS) --out build/$(1)/tests/cases
endef

eco1:
	$(call eco_copy,eco1,$(ECO1_PATCHES))

eco2:
	$(call eco_copy,eco2,$(ECO2_PATCHES))
	$(PYTHON) build/eco2/model/tre_watermark_cases.py --flows $(CASE_FLOWS) --out build/eco2/tests/cases

check-function-eco1: eco1
	$(SIGNOFF) run signoff/tre_slice_eco1.toml --only lock,design,bench --out build/signoff/function_eco1

check-function-eco2: eco2
	$(SIGNOFF) run signoff/tre_slice_eco2.toml --only lock,design,bench --out build/signoff/function_eco2

# PHYSICAL ECO
# Each revision is a stage on the routed database that it starts from, run by the slice's own flow
# settings in a work folder of its own. The patched RTL is synthesized there as well, since the
# equivalence check compares the ECO netlist with it.
.PHONY: slice-eco1 slice-eco2 slice-eco1-synth slice-eco2-synth slice-eco2-views

eco_flow_make = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tre_slice/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

eco_results = build/$(1)/results/asap7/tre_slice/base
eco_logs = build/$(1)/logs/asap7/tre_slice/base

eco_rtl = $(CURDIR)/build/$(1)/rtl/common/tre_pkg.sv \
	$(filter-out %/tre_pkg.sv,$(sort $(wildcard $(CURDIR)/build/$(1)/rtl/common/*.sv))) \
	$(sort $(wildcard $(CURDIR)/build/$(1)/rtl/slice/*.sv))

slice-eco1-synth: eco1
	$(call eco_flow_make,tre_slice_eco1) VERILOG_FILES='$(call eco_rtl,eco1)' synth
	cp $(call eco_results,tre_slice_eco1)/1_2_yosys.v build/tre_slice_eco1/synth.v

slice-eco2-synth: eco2
	$(call eco_flow_make,tre_slice_eco2) VERILOG_FILES='$(call eco_rtl,eco2)' synth
	cp $(call eco_results,tre_slice_eco2)/1_2_yosys.v build/tre_slice_eco2/synth.v

# The stage reads its start as 5_eco_start.odb and writes 5_route.odb, so that the routed repair's
# rounds and the flow's own finishing steps (do- targets) give the final database, report and GDS.
# The repair sizes cells and swaps thresholds on the changed paths, and adds hold buffers: each
# flip of ECO 1 and the watermark's gating of ECO 2 lengthen paths that the base had closed with
# little margin (setup -99.9 and -176.2 ps at SS after routing, without repair, on slice48j).
define eco_stage
	mkdir -p $(call eco_results,$(1))
	cp $(2) $(call eco_results,$(1))/5_eco_start.odb
	cp $(3) $(call eco_results,$(1))/5_eco_start.sdc
	$(call eco_flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/$(4)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
		TRE_ECO_SCRIPTS=$(CURDIR)/eco
	grep -H -E "\[WARNING STA-[0-9]+\] .*'[^']*' not found\." $(call eco_logs,$(1))/5_5_*.log; test $$? -eq 1
	rm -f $(call eco_results,$(1))/5_4_repair.status
	$(call repair_rounds,$(1),$(call eco_flow_make,$(1)),TRE_REPAIR_ECO=1)
	grep -H -E "\[WARNING STA-[0-9]+\] .*'[^']*' not found\." $(call eco_logs,$(1))/5_4_*.log; test $$? -eq 1
	$(call eco_flow_make,$(1)) do-finish do-gds
	cp $(call eco_results,$(1))/6_final.odb build/$(1)/final.odb
	cp $(call eco_results,$(1))/6_final.sdc build/$(1)/final.sdc
	cp $(call eco_results,$(1))/6_final.gds build/$(1)/final.gds
	cp $(call eco_results,$(1))/6_final.spef build/$(1)/final.spef
endef

slice-eco1: slice-eco1-synth slice-final
	$(call eco_stage,tre_slice_eco1,build/tre_slice/final.odb,$(call flow_results,tre_slice)/6_final.sdc,eco1)

slice-eco2: slice-eco2-synth slice-eco1
	$(call eco_stage,tre_slice_eco2,build/tre_slice_eco1/final.odb,build/tre_slice_eco1/final.sdc,eco2)

# Hand-off views of the slice after both ECOs.
slice-eco2-views: slice-eco2
	$(call level_views,tre_slice,tre_slice_eco2)
