PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

export DESIGN_NAME = lafayette_cdr
export DESIGN_NICKNAME = lafayette_cdr
export PLATFORM = asap7

# Placement, resizing and routing results follow the thread count, so it is fixed.
export NUM_CORES = 4

# SYNTHESIS
DESIGN_JSON ?= design.json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/$(DESIGN_JSON) 2>/dev/null))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = $(if $(PILOT_SAMPLES),PILOT_SAMPLES $(PILOT_SAMPLES))

# The platform maps for its fast corner unless told otherwise. The stock adder map and the
# first ABC pass leave the 8x8 multipliers too slow for 941 ps, so both are left out.
# The default ABC script is kept. The delay script (ABC_AREA = 1) met placement with 25 ps to
# spare, but took 5,000 more cells and left the SLVT share at 23.7% before the tree, against a
# limit of 25%. The default script misses by about 11 ps after placement repair, at 11.4% SLVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CONSTRAINTS
export SDC_FILE = $(PROJECT_ROOT)/constraints/lafayette_cdr_func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# The flow leaves scan_en free, so that shift paths get hold repair.
export SCAN_ENABLE_FREE = 1

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# FLOORPLAN
export TARGET_UTILIZATION = 0.56
export TARGET_ASPECT = 1.25
# The core width of the RTL freeze, at which the outline was locked (118.26 x 146.88 um die).
export CORE_WIDTH_UM = 113.94
export CORE_MARGIN_UM = 2.16
export SCAN_FLOP_CELL = SDFHx1_ASAP7_75t_R
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/core_size.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export SRAM_CHANNEL_UM = 10.8
export SRAM_STACK_GAP_UM = 0.96
export SRAM_HALO_UM = 1.08
export MACRO_ROWS_HALO_X = $(SRAM_HALO_UM)
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.tsv
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# CLOCK TREE
# The tree is the project's own (flow/clock_tree.tcl): leaves clustered at the flops, each gate
# driving its own leaves, and a tree from the port whose levels follow each gate's insertion.
# Sizes and counts are derived in the specification.
export CLOCK_LEAF_SINKS = 24
export CLOCK_LEAF_SPAN_UM = 30
export CLOCK_LEAF_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_GATE_FANOUT = 8
export CLOCK_FREE_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_BRANCH_SPAN_UM = 60
export CLOCK_TREE_BUFFER = BUFx8_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_TREE_FANOUT = 8
export CLOCK_TREE_SPAN_UM = 80
export CLOCK_LEVEL_PS = 45
export CLOCK_BALANCE_PS = 8
export CLOCK_PAD_PS = 14
export CLOCK_PAD_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_ROUNDS = 10
export CLOCK_MOVE_ROUNDS = 2
export CLOCK_SIZING_ROUNDS = 3
export CLOCK_LEAF_ROUNDS = 5
# Clock pin slew at SS on placement estimates. Sign-off allows 60 ps at TT, and the gates that
# drove their flops themselves read 101 ps at SS for 78 ps at TT after routing (run t11). Held
# to 66 ps here, four flops still read 60.5 ps at TT after routing (run t15).
export CLOCK_MAX_SLEW_PS = 58
export CLOCK_DIRECT_BUFFER = BUFx12f_ASAP7_75t_L
# Clock wire resistance (kohm/um) and capacitance (fF/um) that flow/rc.tcl gives every
# estimate before routing, which counts from the tree on. On the routed tree of run t11, M5's
# resistance with 0.135 fF/um put 3,541 flop arrivals at SS within -6.6 to +18.0 ps of the
# extracted ones (mean +1.9 ps), where M5's own figures read them 21 ps late on average and
# the two led groups 10 and 11 ps off against the free flops (runs/clock_wire_fit.rst).
export CLOCK_WIRE_RES = 0.0193
export CLOCK_WIRE_CAP = 0.135
# Groups clocked ahead of the mean, with their leads in ps (specification, Clock tree).
export SRAM_CLOCK_ADVANCE_PS = 60
# Gates whose enables come from the valid pins.
export CLOCK_DIRECT_GATES = g_band*.u_correlator.u_capture_gate.u_icg g_band*.u_correlator.u_tone_gate.u_icg \
	g_band*.u_correlator.u_config_gate.u_icg u_window.u_config_gate.u_icg
export GATE_CLOCK_ADVANCE = u_regfile.u_loop_gain_gate.u_icg 30 u_mm_detector.u_capture_gate.u_icg 15
# Flops clocked late through one more buffer below their leaf, for setup paths that repair
# cannot close and whose own outputs have time to spare (specification, Clock tree).
export CLOCK_LAG_FLOPS = u_loop_filter.proportional_q?1[2-9]?* u_loop_filter.proportional_q?2[0-3]?* \
	u_delay_estimator.u_cordic.g_pair?[12]?.g_full.x_q?29?* \
	u_delay_estimator.u_cordic.g_pair?[12]?.g_full.x_q?3[0-3]?* \
	u_delay_estimator.u_cordic.g_pair?4?.g_full.x_q?3[0-3]?*
export CLOCK_LAG_BUFFER = BUFx2_ASAP7_75t_L
# The chains are stitched again along the clock branches once the tree is built.
export SCAN_CHAIN_TREE_FILE = $(RESULTS_DIR)/scan_chains_tree.tsv
# Inputs isolated in the RTL, whose hold delay belongs behind the isolation gates.
export ISOLATED_INPUTS = sym_soft* sym_decision* band_sample*

# ROUTING AND REPORTS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_setup.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_setup.tcl

# ECO
# The hold passes swap a cell to a slower threshold voltage only while its setup slack at the
# pass's corner is above this. The FF pass does not see setup at SS, and the setup pass after
# it checks that.
export ECO_HOLD_SETUP_MARGIN_PS = 250
# The leakage pass swaps SLVT cells to LVT down to this setup slack at SS, and LVT cells to RVT
# down to the second.
export ECO_LEAKAGE_SETUP_MARGIN_PS = 30
export ECO_LEAKAGE_RVT_MARGIN_PS = 150
# The setup pass repairs every path below this slack at SS.
export ECO_SETUP_MARGIN_PS = 5
# A lag buffer is made slower only while every path out of its flops keeps this much setup.
export ECO_LAG_MARGIN_PS = 10
