export DESIGN_NAME = tre_slice
export DESIGN_NICKNAME = tre_slice
export PLATFORM = asap7

TRE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export TRE_SCRIPTS = $(TRE_ROOT)/flow/scripts

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. RVT is needed for the clock gate wrapper.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(TRE_SCRIPTS)/parasitics.tcl

# SYNTHESIS
# Synthesis maps at SS. The stock full and half adder map and the synthesis pass's own ABC run give
# slow carry chains at this clock, so both are left out and the flow's ABC script maps for delay.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TRE_ROOT)/rtl/common/tre_pkg.sv \
                       $(filter-out %/tre_pkg.sv,$(sort $(wildcard $(TRE_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(TRE_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(TRE_ROOT)/constraints/tre_slice.sdc
export TRE_SDC = $(TRE_ROOT)/constraints/tre_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1066.6
export ADDER_MAP_FILE =
# State registers keep the RTL's binary code. Recoded one-hot, they could not be matched to the RTL
# by sign-off's comparison.
export SYNTH_ARGS = -noabc -nofsm
# Each heap level and the root compare are mapped as modules of their own, so that the mapper sees
# the sift step as the critical path (runs/slice_route_48c.rst: 156 to 322 ps at synthesis).
export SYNTH_SCRIPT = $(TRE_SCRIPTS)/slice_synth.tcl

# FLOORPLAN
# The die was sized for a core of 80.136 x 200.07 um with a 1.08 um margin, which put the synthesis
# at 48 flows (7,379 um2 of cells and banks) at 46%. With the 6-bit stamp counters the synthesis
# came to 7,493 um2, 47.1% of that core, and the die is fixed, so the margin is 0.54 um: a core of
# 81.216 x 201.15 um, 45.9%, on whole sites and rows.
export DIE_AREA = 0 0 82.296 202.23
export CORE_AREA = 0.54 0.54 81.756 201.69
export FOOTPRINT_TCL = $(TRE_SCRIPTS)/slice_pins.tcl
export POST_FLOORPLAN_TCL = $(TRE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TRE_SCRIPTS)/slice_macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(TRE_SCRIPTS)/slice_pdn.tcl
export POST_PDN_TCL = $(TRE_SCRIPTS)/check_supplies.tcl
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TRE_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TRE_SCRIPTS)/check_placement.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(TRE_SCRIPTS)/slice_pre_cts.tcl
# A BUFx12 tree halves the register skew at FF against the stock BUFx24 one.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf size follows from the registers' 60 ps clock slew at TT. A BUFx12 gives 38 ps at 46 fF and
# 71 ps at 92 fF, and the far end of a leaf adds the wire's own RC. A leaf of 16 flops (0.49 fF
# each) within 20 um carries about 18 fF, which leaves the driver near 20 ps at TT and 35 ps at SS.
# Stock leaves of up to 20 flops within 50 um, split afterwards where placement estimates read
# them slow, left 14 pins at up to 67.9 ps (run slice48g).
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
# The registers behind these ports, the chains' first and last flops among them, are held within the
# port skew of their mean clock arrival (flow/scripts/port_register_retap.tcl), after the tree and
# again on the routed database.
export TRE_PORT_REGISTERS = ^(dsp_|egr_|rls_|age_time|rst_n|scan_in|scan_out)
export POST_CTS_TCL = $(TRE_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Routing took 5 ps of setup and left 36 pins over the slew limit, on nets that repair at global
# route had judged from estimates (run slice48c). Repair therefore aims past both limits.
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# Heap banks lead the register leaves by 80 ps and the context bank by 60 ps. At 40 ps the sift step
# kept 60.5 ps of slack against its 80 ps ECO margin and the context read missed by 14.3 ps, while
# the heap banks' inputs had over 590 ps to spare and the context bank's 28.7 ps (run slice48f).
export TRE_BANK_CLOCK_LEAD = 80
export TRE_CONTEXT_CLOCK_LEAD = 60

# ROUTING
# Repair at global route stopped each time with GRT-0183 (heap underflow in the router's 3D maze) on
# the same two-pin net across a level-3 bank in run slice48h, so later runs repaired only before
# global routing and after detailed routing. Global routing then found setup 101 to 136 ps short
# of what placement estimates had shown (runs slice_clean1 and slice49), more than the routed
# repair's sizing could win back (-68.4 ps after its second round in slice49). On slice49's wider
# bank gaps the repair at global route ran through without GRT-0183 and left -33.0 ps.
export SKIP_INCREMENTAL_REPAIR = 0
# Repair does without pin swaps at every stage, since a pin swap on the routed database crashed the
# incremental global router of the routed repair stage.
export SKIP_PIN_SWAP = 1
export PRE_GLOBAL_ROUTE_TCL = $(TRE_SCRIPTS)/pre_global_route.tcl

# FINISH
export GDS_ALLOW_EMPTY = fake.*
