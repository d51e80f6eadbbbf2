OWN_WORK ?= build/own
OPENROAD ?= openroad -exit -no_init -no_splash -threads 4
OPENROAD_PYTHON ?= openroad -python -exit -no_init -no_splash

slice_signoff = build/signoff/tre_slice
top_signoff = build/signoff/tre_top

# OWN CHECKS
# Each check prints its own verdict line. The time-out wrapper turns a hung tool into a failure with a
# verdict of its own, so a check never ends silently.
run_check = timeout $(2) $(3) || { status=$$?; [ $$status -ne 124 ] || echo "$(1) FAIL (time-out after $(2) s)"; exit 1; }

OWN_CHECKS = own-sift-margin own-scan-shift-slice own-scan-shift-eco1 own-scan-shift-eco2 own-scan-shift-top \
	own-reset-xcheck own-vt-mix-slice own-vt-mix-top own-utilization own-clock-insertion-slice own-clock-insertion-top \
	own-flat-timing

.PHONY: own-checks $(OWN_CHECKS)

# The sift compare keeps the setup margin that the tie-rule change needs, timed on the final slice
# with sign-off's extracted parasitics.
own-sift-margin:
	$(call run_check,SIFT MARGIN,1200,env TRE_DATABASE=build/tre_slice/final.odb \
		TRE_SPEF=$(slice_signoff)/parasitics/SS.spef FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/sift_margin.tcl)

own-scan-shift-slice:
	$(call run_check,SCAN SHIFT,1800,$(PYTHON) scripts/scan_shift.py build/tre_slice/final.odb \
		--top tre_slice --work $(OWN_WORK)/scan_shift_slice)

# Each ECO's new flops join existing chains, which are flushed on its final database.
own-scan-shift-eco1:
	$(call run_check,SCAN SHIFT,1800,$(PYTHON) scripts/scan_shift.py build/tre_slice_eco1/final.odb \
		--top tre_slice --work $(OWN_WORK)/scan_shift_eco1)

own-scan-shift-eco2:
	$(call run_check,SCAN SHIFT,1800,$(PYTHON) scripts/scan_shift.py build/tre_slice_eco2/final.odb \
		--top tre_slice --work $(OWN_WORK)/scan_shift_eco2)

# The top's chains 0 to 3 run through all eight slices, about 16,000 flops, so this run is long.
own-scan-shift-top:
	$(call run_check,SCAN SHIFT,10800,$(PYTHON) scripts/scan_shift.py build/tre_top/final.odb \
		build/tre_slice/final.odb --top tre_top --work $(OWN_WORK)/scan_shift_top --timeout 10000)

own-reset-xcheck:
	$(call run_check,RESET X,600,$(PYTHON) scripts/reset_xcheck.py --work $(OWN_WORK)/reset_xcheck)

own-vt-mix-slice:
	$(call run_check,VT MIX,900,$(PYTHON) scripts/vt_mix.py build/tre_slice/final.odb)

# The engine's share counts the top's own cells and eight copies of the slice.
own-vt-mix-top:
	$(call run_check,VT MIX,900,$(PYTHON) scripts/vt_mix.py build/tre_top/final.odb 'build/tre_slice/final.odb*8')

own-utilization:
	$(call run_check,UTILIZATION,900,$(OPENROAD_PYTHON) scripts/utilization.py build/tre_slice_frozen/synth.odb \
		build/tre_slice_frozen/floorplan.odb build/tre_slice_frozen/placed.odb build/tre_slice_frozen/cts.odb \
		build/tre_slice/final.odb)

own-clock-insertion-slice:
	$(call run_check,CLOCK INSERTION,1800,env CLOCK_DB=build/tre_slice/final.odb \
		CLOCK_SDC=constraints/tre_slice.sdc CLOCK_SPEF=$(slice_signoff)/parasitics/SS.spef \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/clock_insertion.tcl)

own-clock-insertion-top:
	$(call run_check,CLOCK INSERTION,3600,env CLOCK_DB=build/tre_top/final.odb \
		CLOCK_SDC=constraints/tre_top.sdc CLOCK_SPEF=$(top_signoff)/parasitics/SS.spef \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/clock_insertion.tcl)

own-flat-timing:
	$(call run_check,FLAT TIMING,7200,$(PYTHON) scripts/flat_timing.py --top $(top_signoff) \
		--block $(slice_signoff) --work $(OWN_WORK)/flat_timing)

# Every check runs even when one before it fails, and the failures are listed at the end.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# FULL SIGN-OFF
# Every level's build folder and both ECOs' are removed first, since the flow skips stages whose
# results exist. Every level, both ECO stages and the hand-off views are then built in one make run,
# so that the slice flow runs once for all of its users.
.PHONY: signoff-build signoff-slice signoff-top signoff-eco1 signoff-eco2

signoff-build:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-clean top-clean
	rm -rf build/tre_slice_eco1 build/tre_slice_eco2
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-final slice-views top-final \
		slice-eco1 slice-eco2 views

signoff-slice:
	$(SIGNOFF) run signoff/tre_slice.toml

signoff-top:
	$(SIGNOFF) run signoff/tre_top.toml

signoff-eco1:
	$(SIGNOFF) run signoff/tre_slice_eco1.toml

signoff-eco2:
	$(SIGNOFF) run signoff/tre_slice_eco2.toml

# A failed build still lets sign-off and the own checks run on what exists, so that the whole picture
# is printed. Each of them then fails on its missing files.
signoff:
	@failed=""; \
	for step in signoff-build signoff-slice signoff-top signoff-eco1 signoff-eco2 $(OWN_CHECKS); do \
		echo "=== $$step"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || failed="$$failed $$step"; \
	done; \
	echo "=== summary"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

# IR FEED POINTS
# The slice's sign-off IR run is fed where the top's M5 to M8 stacks land on its M5 straps, and the
# top's at its bumps. Both lists are generated from the top's floorplan, which holds both grids, and
# committed, so they are made again when either grid changes.
.PHONY: slice-power-sources top-power-sources

slice-power-sources: top-floorplan
	$(OPENROAD_PYTHON) scripts/power_sources.py slice build/tre_top/floorplan.odb signoff/tre_slice.power.toml

top-power-sources: top-floorplan
	$(OPENROAD_PYTHON) scripts/power_sources.py top build/tre_top/floorplan.odb signoff/tre_top.power.toml
