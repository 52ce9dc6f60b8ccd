export DESIGN_NAME = harlane_ec
export LANES ?= 12

# build folder, resolved so that no path passes through the build link; a checkout without
# one gets a plain folder, and a link whose target is gone stops make, since an empty path
# would put every result at the root
BUILD_DIR := $(abspath $(realpath $(shell test -e build || mkdir build 2>/dev/null; echo build)))
ifeq ($(BUILD_DIR),)
$(error build is a link to a folder that does not exist: create the folder or remove the link)
endif
export NUM_CORES ?= 8

# clk grade: 150 (release 1.3.1) or 133 (133.33 MHz, release 1.2.1). The flow lays out the RTL
# with the patches of eco/eco.mk at 150 MHz in build/grade150/flow, which is release 1.3.1's
# layout; release 1.2.1's is that layout after the clock-power ECO at 7.5 ns, in
# build/grade133/eco. A grade's sign-off, targets and views time its layout at the grade's
# clock, in build/gradeGRADE. UNGATED=1 builds the frozen RTL at 133.33 MHz in build/flow (run 17's
# flow), whose memory enables are not held in test mode: the cases that must fail on such a
# netlist read its placement
export GRADE ?= 150
UNGATED ?=
ifeq ($(GRADE),150)
export CLK_PERIOD = 6.666
else ifeq ($(GRADE),133)
export CLK_PERIOD = 7.5
else
$(error GRADE must be 150 or 133, not $(GRADE))
endif
GRADE_DIR := $(BUILD_DIR)/grade$(GRADE)
ifeq ($(UNGATED),1)
ifneq ($(GRADE),133)
$(error UNGATED=1 builds at GRADE=133 only)
endif
export FLOW_DIR := $(BUILD_DIR)/flow
FLOW_PERIOD = 7.5
else
export FLOW_DIR := $(BUILD_DIR)/grade150/flow
FLOW_PERIOD = 6.666
endif

# kit: the cells and technology as the sign-off flow reads them, the two-port memory from the kit itself
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_CELL = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM_CELL).lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
# the typical corner serves the hand-off's power and nominal timing views
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT)/sg13g2_sram/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
export SETRC_FILE = $(PLATFORM_DIR)/setRC.tcl

# sources
RTL_FILES = rtl/ec_pkg.sv $(filter-out rtl/ec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# each grade synthesizes the patched copy that eco/eco.mk makes
SYNTH_RTL_FILES = $(if $(filter 1,$(UNGATED)),$(RTL_FILES),$(PATCHED_RTL_FILES))
export SDC_FILE = constraints/func.sdc

# synthesis
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* \
                        sg13g2_antennanp sg13g2_fill* sg13g2_decap*
# scan flops come in after the floorplan
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) sg13g2_sdf*
export CLOCK_GATE_CELL = sg13g2_slgcp_1

# floorplan
export CORE_UTILIZATION = 53
# the outline fixed at RTL freeze from 53% and 1.6:1, width and height of the core in um
export FROZEN_CORE = 2571.36 1606.5
export CORE_ASPECT = 1.6
export PLACE_GROWTH = 1.06
export CORE_MARGIN = 10
export MACRO_HALO = 20
export COLUMN_GAP = 40
export BACK_TO_BACK = 10
export CORRIDOR_MIN = 75
export EAST_STRIP = 170
export CHANNEL_MIN = 160
export HISTORY_PATTERN = *history*
export CHANNEL_LANES = 4
# port registers within PORT_REGION_DEPTH of their edge and PORT_REGION_REACH beyond their
# pin row; the residual and estimate units in the east strip, EAST_STRIP_HEIGHT about mid-height
export PORT_REGION_DEPTH = 30
export PORT_REGION_REACH = 40
export EAST_STRIP_UNITS = u_core.u_residual.* u_core.u_estimate.*
export EAST_STRIP_HEIGHT = 1200
# the configuration handler in the south-west strip, under the history macros
export CONFIGURATION_UNITS = u_config.*
export CONFIGURATION_HEIGHT = 200
export LANE_PATTERN = channel\\?\[(\d+)\\?\].*lane\\?\[(\d+)\\?\]
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# scan
export SCAN_CHAINS = 8
export SCAN_CLOCK = clk

# placement
export PLACE_DENSITY = 0.60
# registers are lined up by their gated clocks, which shortens the clock tree's leaves
export PLACE_AREA_PER_POWER = 2

# clock tree
# the memories' lead is aimed at 0.95 ns on placement estimates for 0.9 ns at sign-off, and
# stages are added to a unit's chain only where its register tree falls short
export CLOCK_LEAD_BUFFER = sg13g2_buf_2
export CLOCK_LEAD_STAGES = 0
export CLOCK_MACRO_LEAD = 0.95
# port registers come no more than this ahead of the mean arrival at the slow corner on
# placement estimates, for 300 ps at every corner on the extracted layout
export CLOCK_PORT_AIM = 0.05
# leaves aim at 167 ps at the slow corner (the libraries' 83.6 ps scaled by 1.2/0.6); a clock
# pin over 180 ps gets a stronger leaf after the tree, and on the extracted wires of the ECO
# stage a leaf takes a smaller cell where its pins stay under it, for the sign-off's 150 ps at
# the typical corner
export CLOCK_LOAD_RATIO = 1.2
export CLOCK_PIN_SLEW = 0.18
export CLOCK_CLUSTER_DIAMETER = 250
export CLOCK_TREE_CELLS = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_1 sg13g2_buf_2
export HOLD_SLACK_MARGIN = 0.1

# routing
# Metal2 keeps 0.4 of its tracks and Metal3 0.2 for pin access, and Metal5, the top signal
# layer, which no pin or via stack above needs, 0.1; the global route stops at any gcell edge
# over capacity
export ROUTING_ADJUSTMENTS = Metal2 0.4 Metal3 0.2 Metal4 0.15 Metal5 0.10
export ANTENNA_CELL = sg13g2_antennanp

# ECO on the routed database
export ECO_SETUP_MARGIN = 0.6
# the ECO stage times each corner on the sign-off's scaled capacitance; run 17's on the rules'
export ECO_CORNER_CAP = $(if $(filter 1,$(UNGATED)),,1.12 0.88)
export ECO_ELECTRICAL_MARGIN = 15
# hold kept at scan_en's paths in the ECO stage, where the sign-off's shift mode read the
# chains' own paths at 0.05 ns and more
export SHIFT_HOLD_MARGIN = 0.03
# the 133.33 MHz grade's clock-power ECO takes a cell of the tree one size down while every
# clock pin below it stays under this at the slow corner, for the sign-off's 150 ps at the
# typical corner
export CLOCK_POWER_PIN_SLEW = 0.21
# and buffers the port registers' clock leaves while their registers come more than this ahead
# of the mean arrival at the slow corner on its extraction, which read 0.037 ns more than the
# port-skew target's on run 22, for 300 ps at every corner
export CLOCK_ECO_PORT_AIM = 0.2
export ANTENNA_MARGIN = 10

# fill: decap cells where they fit, because the block's Activ must reach the PDK's global
# density of 35% (run 10 had 33.2% with plain fill cells); both stages place the fill
# before a detailed route, since decap cells placed after it broke rule M1.b
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
