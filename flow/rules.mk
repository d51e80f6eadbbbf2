FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= $(or $(NUM_CORES),4)

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. DFFHQx4 has
# no scan twin and must never be mapped.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's own makefile copies stage results in rules that a parallel make runs out of order, so
# it runs on one job even when the landing check starts this file under make -j.
flow_make = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_results = build/$(1)/results/asap7/$(1)/base
flow_logs = build/$(1)/logs/asap7/$(1)/base

# A constraint that matches nothing is only a warning in the timer, so the stage logs are searched
# for it. Only grep's "no match" passes, so a missing log fails too.
flow_scan_logs = grep -H -E "\[WARNING STA-[0-9]+\] .*'[^']*' not found\." $(call flow_logs,$(1))/$(2)*.log; test $$? -eq 1

# SLICE
# The slice is laid out from its frozen netlist, which is synthesized from rtl/ with the issue slot
# change (eco/issue_slots/rtl.patch) taken back, in build/tre_slice_frozen. The change is an ECO on that
# routed database, whose result in build/tre_slice is the base slice that sign-off, the top and both
# ECOs read.
.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-repair slice-frozen-final \
	slice-slots-synth slice-final slice-views slice-clean

frozen = build/tre_slice_frozen
frozen_results = $(frozen)/results/asap7/tre_slice/base
frozen_logs = $(frozen)/logs/asap7/tre_slice/base
frozen_rtl = $(CURDIR)/$(frozen)/rtl/common/tre_pkg.sv \
	$(filter-out %/tre_pkg.sv,$(sort $(wildcard $(CURDIR)/$(frozen)/rtl/common/*.sv))) \
	$(sort $(wildcard $(CURDIR)/$(frozen)/rtl/slice/*.sv))

# Every call names the frozen sources, because the flow's own makefile would otherwise compare its
# synthesis with rtl/ and synthesize that instead.
frozen_make = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tre_slice/config.mk \
	WORK_HOME=$(CURDIR)/$(frozen) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	VERILOG_FILES='$(frozen_rtl)'

frozen_scan_logs = grep -H -E "\[WARNING STA-[0-9]+\] .*'[^']*' not found\." $(frozen_logs)/$(1)*.log; test $$? -eq 1

# The copy is made again only when a source or the patch changes, so that the flow keeps its synthesis.
SLICE_SOURCES = $(wildcard rtl/common/*.sv rtl/slice/*.sv) eco/issue_slots/rtl.patch

$(frozen)/rtl/copied: $(SLICE_SOURCES)
	rm -rf $(frozen)/rtl
	mkdir -p $(frozen)
	cp -r rtl $(frozen)/rtl
	patch -R -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(frozen) < eco/issue_slots/rtl.patch \
		|| { echo "ERROR: eco/issue_slots/rtl.patch does not come out of $(frozen)/rtl"; exit 1; }
	touch $@

slice-synth: $(frozen)/rtl/copied
	$(frozen_make) synth
	cp $(frozen_results)/1_synth.odb $(frozen)/synth.odb
	cp $(frozen_results)/1_2_yosys.v $(frozen)/synth.v
	grep -E 'Chip area|cells$$' $(frozen)/reports/asap7/tre_slice/base/synth_stat.txt | tail -2

slice-floorplan: slice-synth
	$(frozen_make) floorplan
	$(call frozen_scan_logs,2_)
	cp $(frozen_results)/2_floorplan.odb $(frozen)/floorplan.odb

slice-place: slice-floorplan
	$(frozen_make) place
	$(call frozen_scan_logs,3_)
	cp $(frozen_results)/3_place.odb $(frozen)/placed.odb
	cp $(frozen_results)/3_place.sdc $(frozen)/placed.sdc

slice-cts: slice-place
	$(frozen_make) cts
	$(call frozen_scan_logs,4_)
	cp $(frozen_results)/4_cts.odb $(frozen)/cts.odb

slice-route: slice-cts
	$(frozen_make) route
	$(call frozen_scan_logs,5_)
	cp $(frozen_results)/5_route.odb $(frozen)/routed.odb

# ROUTED REPAIR
# The last hold and setup misses are repaired on the routed database, and only the changed nets
# are routed again. The stage reads the router's own result (5_2_route.odb) and writes the
# 5_route.odb and 5_route.sdc that the finishing steps read, so it can run again on the same
# routing. Those steps are called by their do- targets, because the flow's finish target starts
# again from synthesis and would copy the unrepaired routing over the repaired one.
# Up to six rounds run, each in a session of its own, until setup, hold and slew are met after
# routing. Run slice48j met setup in its third round and its input hold in a fourth. A clean build
# (run slice_clean1) was still 12.3 ps short after four, with later rounds' margins of 10 ps.
# A round that changed nothing ends the stage as failed, since the next would read the same
# database (run top_9 ran five such rounds).
# $(1) is the work folder's level (build/$(1)), $(2) the make call that runs the flow there, $(3)
# extra variables: an ECO's rounds (TRE_REPAIR_ECO=1) all start from the stage's own routed
# database, and $(4) the design's name in the flow's folders (tre_slice unless given).
# Each round writes the database that the next reads, so rounds that a stop ended go on with
# REPAIR_FROM=N, the round after the last whole one, as make -o LEVEL-route LEVEL-repair.
REPAIR_FROM ?= 1
define repair_rounds
	set -e; for round in $$(seq $(REPAIR_FROM) 6); do \
	  $(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_routed.tcl \
	    RUN_LOG_NAME_STEM=5_4_extract_$$round TRE_REPAIR_ROUND=$$round $(3); \
	  $(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_repair.tcl \
	    RUN_LOG_NAME_STEM=5_4_repair_$$round TRE_REPAIR_ROUND=$$round $(3); \
	  status=$$(cat build/$(1)/results/asap7/$(or $(4),tre_slice)/base/5_4_repair.status); \
	  test "$$status" = met && break; \
	  if test "$$status" = unchanged; then echo "Repair round $$round changed nothing"; exit 1; fi; \
	done; \
	test "$$status" = met
endef

# The rounds do not judge clock pins, so a stage of its own repairs their slew on the result.
slice-repair: slice-route
	$(call repair_rounds,tre_slice_frozen,$(frozen_make),)
	$(frozen_make) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_pin_repair.tcl RUN_LOG_NAME_STEM=5_4_clock
	$(call frozen_scan_logs,5_4_)
	cp $(frozen_results)/5_route.odb $(frozen)/repaired.odb

slice-frozen-final: slice-repair
	$(frozen_make) do-finish do-gds
	$(call frozen_scan_logs,6_)
	cp $(frozen_results)/6_final.odb $(frozen)/final.odb
	cp $(frozen_results)/6_final.sdc $(frozen)/final.sdc
	cp $(frozen_results)/6_final.gds $(frozen)/final.gds

# ISSUE SLOT ECO
# The base slice's netlist for the equivalence check is rtl/ as it stands, synthesized in the ECO's
# own work folder. The stage itself is the ECOs' (eco/rules.mk).
slice-slots-synth:
	$(call flow_make,tre_slice) synth
	cp $(call flow_results,tre_slice)/1_2_yosys.v build/tre_slice/synth.v

slice-final: slice-slots-synth slice-frozen-final
	$(call eco_stage,tre_slice,$(frozen)/final.odb,$(frozen)/final.sdc,issue_slots)

# The top's layout reads the typical view as well.
slice-views: slice-final
	$(call level_views,tre_slice,tre_slice)
	$(call view_session,tre_slice,tre_slice,write_views.tcl,views_typical) TRE_VIEW_CORNER=typical
	test -s build/tre_slice/views/tre_slice_typical.lib

slice-clean:
	rm -rf build/tre_slice build/tre_slice_frozen

# FLOORPLAN AND SCAN TARGETS
.PHONY: slice-check-floorplan

slice-check-floorplan: slice-place
	openroad -python -exit -no_init -no_splash scripts/check_floorplan.py $(frozen)/placed.odb flow/tre_slice/config.mk

# TOP
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-clean

# The top's netlist is made without the slice's abstract, so that the top can be judged early. The
# synthesis database, which needs the abstract, is made by the floorplan step.
top-synth:
	mkdir -p build/tre_top
	$(call flow_make,tre_top) $(CURDIR)/$(call flow_results,tre_top)/1_2_yosys.v
	cp $(call flow_results,tre_top)/1_2_yosys.v build/tre_top/synth.v

top-floorplan: slice-views top-synth
	$(call flow_make,tre_top) floorplan
	$(call flow_scan_logs,tre_top,2_)
	cp $(call flow_results,tre_top)/2_floorplan.odb build/tre_top/floorplan.odb

top-place: top-floorplan
	$(call flow_make,tre_top) place
	$(call flow_scan_logs,tre_top,3_)
	cp $(call flow_results,tre_top)/3_place.odb build/tre_top/placed.odb

top-cts: top-place
	$(call flow_make,tre_top) cts
	$(call flow_scan_logs,tre_top,4_)
	cp $(call flow_results,tre_top)/4_cts.odb build/tre_top/cts.odb

top-route: top-cts
	$(call flow_make,tre_top) route
	$(call flow_scan_logs,tre_top,5_)
	cp $(call flow_results,tre_top)/5_route.odb build/tre_top/routed.odb

top-final: top-repair
	$(call flow_make,tre_top) do-finish do-gds
	$(call flow_scan_logs,tre_top,6_)
	cp $(call flow_results,tre_top)/6_final.odb build/tre_top/final.odb
	cp $(call flow_results,tre_top)/6_final.gds build/tre_top/final.gds

top-clean:
	rm -rf build/tre_top

# TOP ROUTED REPAIR
# The slice's repair rounds on the top's routing, for hold, routed slew, the nets into slice pins
# and setup by sizing alone (TRE_REPAIR_TOP in flow/tre_top/config.mk), then the slice's clock pin
# stage. Sign-off of run top_8, routed without this stage, missed hold by 9.7 ps at FF on 32
# endpoints and clock slew on 5 register pins (runs/top_route_8.rst). The rounds' first form, with
# port register retapping, clock net splitting and setup repair, left setup, hold and port skew
# worse than it found them (run top_6, runs/top_route_6.rst). As on the slice, the finishing steps
# are called by their do- targets.
.PHONY: top-repair

top-repair: top-route
	$(call repair_rounds,tre_top,$(call flow_make,tre_top),,tre_top)
	$(call flow_make,tre_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_pin_repair.tcl \
	  RUN_LOG_NAME_STEM=5_4_clock
	$(call flow_scan_logs,tre_top,5_4_)
	cp $(call flow_results,tre_top)/5_route.odb build/tre_top/repaired.odb

# HAND-OFF VIEWS
# $(call level_views,CONFIG,LEVEL) writes build/LEVEL/views from build/LEVEL/final.odb, final.gds and
# final.spef: GDS, abstract, netlist, SPEF, Liberty at SS and FF, and the constraints of each mode.
# CONFIG is the flow configuration under flow/, whose design name names the files. Every view is
# written again, so a failed session leaves no view of an earlier database behind.
.PHONY: top-views

view_session = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(2) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	TRE_VIEW_DB=$(CURDIR)/build/$(2)/final.odb \
	TRE_VIEW_SPEF=$(CURDIR)/build/$(2)/final.spef \
	TRE_VIEWS=$(CURDIR)/build/$(2)/views \
	run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(3) RUN_LOG_NAME_STEM=$(4)

define level_views
	rm -rf build/$(2)/views
	mkdir -p build/$(2)/views
	cp build/$(2)/final.gds build/$(2)/views/$(1).gds
	cp build/$(2)/final.spef build/$(2)/views/$(1).spef
	$(call view_session,$(1),$(2),write_views.tcl,views_slow) TRE_VIEW_CORNER=slow
	$(call view_session,$(1),$(2),write_views.tcl,views_fast) TRE_VIEW_CORNER=fast
	$(call view_session,$(1),$(2),write_mode_sdc.tcl,views_func) TRE_VIEW_MODE=func
	$(call view_session,$(1),$(2),write_mode_sdc.tcl,views_shift) TRE_VIEW_MODE=shift
	@for view in $(1).gds $(1).lef $(1).v $(1).spef $(1)_slow.lib $(1)_fast.lib $(1)_func.sdc $(1)_shift.sdc; do \
	  test -s build/$(2)/views/$$view || { echo "ERROR: build/$(2)/views/$$view is missing or empty"; exit 1; }; \
	done
endef

top-views: top-final
	cp $(call flow_results,tre_top)/6_final.spef build/tre_top/final.spef
	$(call level_views,tre_top,tre_top)
