export DESIGN_NAME = tre_top
export DESIGN_NICKNAME = tre_top
export PLATFORM = asap7

TRE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export TRE_SCRIPTS = $(TRE_ROOT)/flow/scripts
TRE_SLICE_VIEWS ?= $(TRE_ROOT)/build/tre_slice/views
TRE_SLICE_GDS ?= $(TRE_ROOT)/build/tre_slice/final.gds

# LIBRARIES
# The slice is a hardened block. Its timing views are written one corner to a session. Synthesis
# keeps it as a black box and needs none of them, so the top can be synthesized before the slice is routed.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(wildcard $(TRE_SLICE_VIEWS)/tre_slice.lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(wildcard $(TRE_SLICE_VIEWS)/tre_slice_typical.lib)
export ADDITIONAL_GDS = $(TRE_SLICE_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(wildcard $(TRE_SLICE_VIEWS)/tre_slice_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(wildcard $(TRE_SLICE_VIEWS)/tre_slice_fast.lib)
export LAYER_PARASITICS_FILE = $(TRE_SCRIPTS)/parasitics.tcl

# SYNTHESIS
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TRE_ROOT)/rtl/common/tre_pkg.sv \
                       $(filter-out %/tre_pkg.sv,$(sort $(wildcard $(TRE_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(TRE_ROOT)/rtl/slice/*.sv)) \
                       $(sort $(wildcard $(TRE_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = tre_slice
export SDC_FILE = $(TRE_ROOT)/constraints/tre_top.sdc
export TRE_SDC = $(TRE_ROOT)/constraints/tre_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1066.6
export ADDER_MAP_FILE =
# State registers keep the RTL's binary code. Recoded one-hot, they could not be matched to the RTL
# by sign-off's comparison.
export SYNTH_ARGS = -noabc -nofsm

# FLOORPLAN
# Two columns of four slices either side of a 36 um spine, under a 24 um north band, with 12 um
# channels between the slice rows. The slice outline is 82.296 x 202.23 um.
export DIE_AREA = 0 0 202.77 871.29
export CORE_AREA = 1.08 1.08 201.69 870.21
export FOOTPRINT_TCL = $(TRE_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(TRE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TRE_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TRE_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TRE_SCRIPTS)/check_supplies.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TRE_SCRIPTS)/top_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TRE_SCRIPTS)/check_placement.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(TRE_SCRIPTS)/top_pre_cts.tcl
# The registers behind these ports are held within the port skew of their mean clock arrival
# (flow/scripts/port_register_retap.tcl).
export TRE_PORT_REGISTERS = ^(in_|out_|rel_)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TRE_SCRIPTS)/top_post_cts.tcl
# Extraction after routing found hold up to 38 ps short at FF where repair at global route had
# judged from estimates, and 35 pins over the slew limit (run top_2). Repair aims past both. A
# 40 ps hold margin put 14,245 endpoints under repair and ran out of buffers in a trial.
export HOLD_SLACK_MARGIN = 20
# The routed repair rounds repair hold, routed slew and the nets into slice pins, and setup by
# sizing alone; the clock pin stage after them takes the register clock pins' slew (flow/rules.mk,
# top-repair).
export TRE_REPAIR_TOP = 1
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# FINISH
export PRE_FINAL_REPORT_TCL = $(TRE_SCRIPTS)/top_final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
