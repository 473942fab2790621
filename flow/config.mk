export PLATFORM = ihp-sg13g2
export DESIGN_NAME = paprika_trk
export DESIGN_NICKNAME = paprika_trk

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export REPO_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export SDC_FILE = $(REPO_DIR)/constraints/flow.sdc
export FLOW_SDC = $(REPO_DIR)/constraints/flow.sdc

# MACROS
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast

# SYNTHESIS
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_pre.tcl
export REVISION_TIES = *u_rev_*
# The outline is frozen: a 2,635 um die around a core of 3,971 sites by 505 rows (1,906.08 by
# 1,908.90 um), 52% full with the freeze netlist. Utilization may rise a little during closure.
export DIE_SIDE = 2635
export CORE_SITES = 3971
export CORE_ROWS = 505
export UTILIZATION_TARGET = 0.52
export UTILIZATION_CEILING = 0.55
export RESERVED_SQUARE = 300
export PAD_RING_CLEARANCE = 40
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export DONT_BUFFER_PORTS = 1

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export CORRIDOR_WIDTH = 140
export COLUMN_CLEARANCE = 170
export MACRO_PLACE_HALO = 2.4 2.4
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_def.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# The placer's own rebuffering is dropped: its buffers join no group, and the corridor fences
# pushed those between two wrapper cells out through the mouth.
export GPL_KEEP_OVERFLOW = 0
# The platform matches footprints in every repair, which leaves it few sizes to choose from.
override export MATCH_CELL_FOOTPRINT = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# About 1% of the cells after synthesis, in clusters (doc/specification.rst, Spare cells).
export SPARE_CELLS = 600
export SPARE_HOST_REGS = u_core.u_regs
# The macro halo under a name of its own, since the flow drops MACRO_PLACE_HALO after the floorplan.
export SPARE_HALO = $(MACRO_PLACE_HALO)
export SCAN_CHAINS = 6
export PRE_RESIZE_TCL = $(FLOW_DIR)/buffer_trees.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/corridor_members.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# CLOCK TREE
# The trunk, the region roots and the top of the tree are built by the hooks, and the tree builder
# builds the branches below gates, muxes and region roots (CLOCK_TREE_ARGS, see cts_post.tcl), so
# the flow's own call only keeps the tree. The tree is built without its own rule, and the trunk
# gets the double rule afterwards. Liberty's fanout limit of 8 also binds the clock buffers. Left
# to the buf_1 family, the tree of clk_core took 15 levels and 3.45 ns at the slowest register;
# with buf_4 to buf_16 it took 13 levels and 3.05 ns on the same placement.
export CTS_ARGS = -keep_tree -apply_ndr none
# A gate with up to this many registers joins its region's root (clock_trunk.tcl). With every gate
# there, or with the tree builder also building the top, the registers came 0.4 to 1.1 ns apart.
export CLOCK_GATE_REGION_LIMIT = 256
export CLOCK_TREE_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 4% -apply_ndr none \
  -root_buf sg13g2_buf_16 -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SRAM_CLOCK_ADVANCE = 0.3
export SRAM_CLOCK_REACH = 300
# Each DOUT register stands within 200 um of its pin, where its wire and the enable mux load the
# pin with about 40 fF of its 64 (see the specification, SRAM read stage).
export DOUT_REACH = 200

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export HOLD_SLACK_MARGIN = 0.1
# Setup repair before routing aims 0.2 ns beyond the period, since the routes of the paths into
# the corridors read up to 1.5 ns slower than their placement estimates.
export SETUP_SLACK_MARGIN = 0.2
# Repair on global-route parasitics added 5,096 buffers for slew margin and took the routes from
# 1.45 to 1.72 million gcell tracks, which overflowed around the corridors. Timing is closed after
# the clock tree, so that repair is left out.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_cleanup.tcl
# Global routing ends with two gcell edges short of tracks beside the top pair. The detailed router
# is let to judge them, and its count of violations decides.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# FILL
# Decap cells break the kit's Metal1 spacing rule M1.b, so only plain fillers are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The router's metal fill stays off because it filled Metal1 to Metal5 in the reserved square and
# left the pad ring bare. flow/fill.py fills every layer on the merged GDS instead.
export USE_FILL = 0
export FILL_THREADS = 4
export FILL_METAL_SPACE = 0.5
export FILL_SEAL_MARGIN = 5.0

# ECO
# Each round repairs on the routed wires of the one before, whose new nets the estimates miss.
# Rounds go on until one is clean, and the best is kept, since a reroute can lose what its repair
# gained: in one trial a third round took setup from -0.082 to -0.265 ns.
export ECO_ROUNDS = 4
# The slow corner's SPEF already carries the sign-off's 12% more capacitance, so the limits are
# met without a margin. A 12% margin on the router's own extraction added 754 buffers on the
# SRAM pin nets through the corridor mouths, and that reroute did not close.
export ECO_SLEW_MARGIN = 0
export ECO_CAP_MARGIN = 0
# The extraction matches the sign-off's slack, but the reroute after a repair took up to 0.07 ns
# of what the repair had gained (+0.008 to -0.058 ns in one round), so the repair aims beyond the
# release's setup target of +0.10 ns, and a round counts as clean only above that target.
export ECO_SETUP_TARGET = 0.10
export ECO_SETUP_MARGIN = 0.16
export ECO_ANTENNA_ROUNDS = 2  # rerouted long nets can break the antenna rules again
