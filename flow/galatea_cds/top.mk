# ============================================================================
# top.mk
# Floorplan and placement stages of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
export TOP_TILE_LEF    ?= $(TILE)/views/cds_tile.lef
export TOP_TILE_LIB_SS ?= $(TILE)/views/cds_tile_SS.lib
export TOP_TILE_LIB_FF ?= $(TILE)/views/cds_tile_FF.lib

TOP_TILE_VIEWS = $(TOP_TILE_LEF) $(foreach corner,$(FLOW_CORNERS),$(TOP_TILE_LIB_$(corner)))

# ----------------------------------------------------------------------------
# Floorplan (um)
# ----------------------------------------------------------------------------
export TOP_CHANNEL       = 8.0
export TOP_CHANNEL_MAX   = 10.0
export TOP_WEST_CHANNEL  = 10.0
export TOP_EAST_CHANNEL  = 10.0
export TOP_UNLOAD_STRIP  = 4.0

# The spine carries the crossbar east along M4 and M6: 4 banks of 306 bits
# (1,224 tracks, 34 um at the 36 tracks per um of both layers, 68 um at half
# use), plus hold, frame start and configuration. Its east edge holds the
# 1,320 bank and AHB pins at two tracks a pin on each layer, 73 um. Both fit
# in 80 um with a few um left for the halos.
export TOP_SPINE         = 80.0

export TOP_HALO          = 1.0
export TOP_TOLERANCE     = 0.2
export TOP_SPINE_MAX_UTIL = 50

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export TOP_EAST_LAYERS   = M4 M6
export TOP_WEST_LAYER    = M4
export TOP_CLOCK_LAYER   = M6
export TOP_PIN_DEPTH     = 0.2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# At 10.8 um pitches the top dropped 1.79% on VSS (run full-01). Solved
# with the sign-off's cell powers, an ideal M8 and M9 mesh took 0.93 points
# off that figure and ideal M2-to-M7 stacks 0.82. The mesh at 5.4 um alone
# gave 1.23% on VSS and 1.19% on VDD, and with M7 at 5.4 um too 0.59% and
# 0.61%. M7 stays at 10.8 um: each M7 strap drops a stack with pads on M3
# to M6 onto every rail of its net, and at 5.4 um those stacks left 16
# signal-to-supply markers in the spine after detailed routing (run
# full-02, 3 in run full-01) and 87 after 12 passes of run full-03. The
# mesh layers carry power only, so the denser mesh costs no signal track.
export TOP_M7_WIDTH      = 0.544
export TOP_M7_PITCH      = 10.8
export TOP_MESH_WIDTH    = 1.6
export TOP_MESH_PITCH    = 5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export TOP_MAX_ROUTING_LAYER = M7
export TOP_PLACE_DENSITY     = 0.6

# Edge buffers beside tile inputs and output ports whose driver is farther
# than the distance (um). The tile input's buffer is the SDC's driving
# cell, at which the tile's views take their values.
TOP_EDGE_DISTANCE            = 20
TOP_TILE_INPUT_BUFFER        = BUFx2_ASAP7_75t_L
TOP_PORT_EDGE_BUFFER         = BUFx4f_ASAP7_75t_$(PRIMARY_VT)

# The placement stages read the top's values under the common names.
TOP_PLACE_ENV    = LEVEL_CHECKS=flow/galatea_cds/tile_views.tcl \
                   MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
                   PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
                   PLACE_SLEW_MARGIN=$(SLEW_MARGIN) \
                   PLACE_CAP_MARGIN=$(CAP_MARGIN) \
                   EDGE_BUFFER_DISTANCE=$(TOP_EDGE_DISTANCE) \
                   BLOCK_INPUT_BUFFER=$(TOP_TILE_INPUT_BUFFER) \
                   BLOCK_CLOCK_PINS=clk \
                   PORT_EDGE_BUFFER=$(TOP_PORT_EDGE_BUFFER) \
                   PLACE_REPORTS=flow/galatea_cds/crossbar.tcl \
                   PLACE_ABSTRACT=0

# Chains of the top's own flops: clock, chain count, first scan port. The
# tile chains use scan_in and scan_out 0 to 31 inside the tiles.
TOP_SCAN_CHAINS              = clk 4 32 hclk 1 36

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
TOP_PNR_SCRIPTS = flow/scripts/platform.tcl flow/config.mk flow/galatea_cds/top.mk \
                  flow/galatea_cds/tile_views.tcl
TOP_VIEWS_ENV   = MACRO_LEFS=$(TOP_TILE_LEF) $(foreach corner,$(FLOW_CORNERS), \
                  MACRO_LIBS_$(corner)=$(TOP_TILE_LIB_$(corner)))
TOP_RUN         = env $(TOP_ENV) $(TOP_VIEWS_ENV) $(OPENROAD)

# The floorplan stages read the abstract alone, so that they run before the
# tile's timing views exist (continuous integration stops there).
TOP_RUN_FLOORPLAN = env $(TOP_ENV) MACRO_LEFS=$(TOP_TILE_LEF) $(OPENROAD)

.PHONY: check-top-floorplan-early check-top-floorplan-early-bad top-pins top-floorplan top-scan top-gpl top-stitch top-place \
        check-top-floorplan check-top-floorplan-bad

top-pins: $(TOP)/2_3_pins.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-gpl: $(TOP)/4_1_gpl.odb
top-stitch: $(TOP)/4_2_stitch.odb
top-place: $(TOP)/4_3_place.odb

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(TOP_TILE_LEF) flow/galatea_cds/floorplan.tcl $(TOP_PNR_SCRIPTS)
	$(call run_stage,$(TOP),2_1_floorplan,$(TOP_RUN_FLOORPLAN) flow/galatea_cds/floorplan.tcl)

$(TOP)/2_2_macros.odb: $(TOP)/2_1_floorplan.odb flow/galatea_cds/macros.tcl $(TOP_PNR_SCRIPTS)
	$(call run_stage,$(TOP),2_2_macros,$(TOP_RUN_FLOORPLAN) flow/galatea_cds/macros.tcl)

$(TOP)/2_3_pins.odb: $(TOP)/2_2_macros.odb flow/galatea_cds/pins.tcl $(TOP_PNR_SCRIPTS)
	$(call run_stage,$(TOP),2_3_pins,$(TOP_RUN_FLOORPLAN) flow/galatea_cds/pins.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/2_3_pins.odb flow/galatea_cds/pdn.tcl $(TOP_PNR_SCRIPTS)
	$(call run_stage,$(TOP),2_4_pdn,$(TOP_RUN_FLOORPLAN) flow/galatea_cds/pdn.tcl)

$(TOP)/3_scan.odb: $(TOP)/2_floorplan.odb $(TOP_TILE_VIEWS) flow/scripts/scan_replace.tcl $(TOP_PNR_SCRIPTS)
	$(call run_stage,$(TOP),3_scan,$(TOP_RUN) flow/scripts/scan_replace.tcl)

$(TOP)/4_1_gpl.odb: $(TOP)/3_scan.odb flow/scripts/global_place.tcl constraints/galatea_cds.func.sdc $(TOP_PNR_SCRIPTS)
	$(call run_stage,$(TOP),4_1_gpl,env $(TOP_PLACE_ENV) $(TOP_RUN) flow/scripts/global_place.tcl)

# The top's own scan outputs get their port buffers in the clock-tree stage.
# Its own scan inputs get none.
$(TOP)/4_2_stitch.odb: $(TOP)/4_1_gpl.odb flow/scripts/scan_stitch.tcl $(TOP_PNR_SCRIPTS)
	$(call run_stage,$(TOP),4_2_stitch,env $(TOP_ENV) $(TOP_VIEWS_ENV) \
	    SCAN_CHAINS="$(TOP_SCAN_CHAINS)" SCAN_PORT_BUFFERS=0 $(OPENROAD) flow/scripts/scan_stitch.tcl)

$(TOP)/4_3_place.odb: $(TOP)/4_2_stitch.odb flow/scripts/place.tcl flow/galatea_cds/crossbar.tcl \
        constraints/galatea_cds.func.sdc $(TOP_PNR_SCRIPTS)
	$(call run_stage,$(TOP),4_3_place,env $(TOP_PLACE_ENV) $(TOP_RUN) flow/scripts/place.tcl)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
TOP_CHECK_DB ?= $(TOP)/4_3_place.odb
TOP_BAD_CASE  = tests/cases/top_floorplan_broken.tcl
TOP_BAD_DB    = $(TOP)/cases/top_floorplan_broken.odb

# The floorplan scope runs on the top's pins stage from the placed tile's
# abstract, before the tile is routed (continuous integration).
TOP_EARLY_DB  = $(TOP)/2_3_pins.odb
TOP_EARLY_BAD = $(TOP)/cases/top_floorplan_broken_early.odb

check-top-floorplan-early:
	$(MAKE) --no-print-directory $(TOP_EARLY_DB) TOP_TILE_LEF=$(TILE)/4_3_place.lef
	env $(TOP_ENV) CHECK_DB=$(TOP_EARLY_DB) CHECK_SCOPE=floorplan $(OPENROAD) flow/checks/check_top_floorplan.tcl

check-top-floorplan-early-bad:
	$(MAKE) --no-print-directory $(TOP_EARLY_DB) TOP_TILE_LEF=$(TILE)/4_3_place.lef
	@mkdir -p $(TOP)/cases $(TOP)/logs
	env $(TOP_ENV) MACRO_LEFS=$(TILE)/4_3_place.lef CHECK_DB=$(TOP_EARLY_DB) CASE_DB=$(TOP_EARLY_BAD) \
	    $(OPENROAD) $(TOP_BAD_CASE) > $(TOP)/logs/check_top_floorplan_early_case.log 2>&1
	@if env $(TOP_ENV) CHECK_DB=$(TOP_EARLY_BAD) CHECK_SCOPE=floorplan $(OPENROAD) flow/checks/check_top_floorplan.tcl \
	        > $(TOP)/logs/check_top_floorplan_early_bad.log 2>&1; then \
	    echo "check_top_floorplan passed $(TOP_BAD_CASE), which must fail"; exit 1; \
	fi
	grep '^FAIL' $(TOP)/logs/check_top_floorplan_early_bad.log
	@for item in channels orientation unload_pins east_pins layers keepouts; do \
	    grep -q "^FAIL $$item" $(TOP)/logs/check_top_floorplan_early_bad.log || \
	        { echo "check_top_floorplan missed the broken $$item"; exit 1; }; \
	done

check-top-floorplan: $(TOP_CHECK_DB) flow/checks/check_top_floorplan.tcl
	env $(TOP_ENV) CHECK_DB=$(TOP_CHECK_DB) $(OPENROAD) flow/checks/check_top_floorplan.tcl

check-top-floorplan-bad: $(TOP_CHECK_DB) $(TOP_BAD_CASE) flow/checks/check_top_floorplan.tcl
	@mkdir -p $(TOP)/cases $(TOP)/logs
	env $(TOP_ENV) CHECK_DB=$(TOP_CHECK_DB) CASE_DB=$(TOP_BAD_DB) $(OPENROAD) $(TOP_BAD_CASE) \
	    > $(TOP)/logs/check_top_floorplan_case.log 2>&1
	@if env $(TOP_ENV) CHECK_DB=$(TOP_BAD_DB) $(OPENROAD) flow/checks/check_top_floorplan.tcl \
	        > $(TOP)/logs/check_top_floorplan_bad.log 2>&1; then \
	    echo "check_top_floorplan passed $(TOP_BAD_CASE), which must fail"; exit 1; \
	fi
	grep '^FAIL' $(TOP)/logs/check_top_floorplan_bad.log
	@for item in channels orientation unload_pins east_pins layers keepouts regions; do \
	    grep -q "^FAIL $$item" $(TOP)/logs/check_top_floorplan_bad.log || \
	        { echo "check_top_floorplan missed the broken $$item"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# The trunk runs about 470 um from the clk pin to the farthest column node.
# BUFx16f repeaters at most 120 um apart gave 40 ps less insertion than
# BUFx12 at the tree stage, estimated at SS. The tile taps drive two 40 um
# wires into the tiles' clk pins, and the pads that balance the taps are the
# smallest buffer, about 16 ps each at SS. The trunk's wires get double
# spacing on the clock layers, where the long runs land on M6 along the spine
# and M7 up the west channel.
export TOP_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_$(PRIMARY_VT)
export TOP_TAP_BUFFER        = BUFx12_ASAP7_75t_$(PRIMARY_VT)
export TOP_LEAF_BUFFER       = BUFx12_ASAP7_75t_$(PRIMARY_VT)
export TOP_PAD_BUFFER        = BUFx2_ASAP7_75t_$(PRIMARY_VT)
export TOP_TRUNK_SPACING     = 120
export TOP_TRUNK_LAYERS      = M4 M5 M6 M7
export TOP_BALANCE_TOLERANCE = 10
export TOP_BALANCE_ROUNDS    = 40

# Hold repair at the top covers the 4,616 unload inputs, whose hold at the
# tile pins carries the derates of the whole top tree, and the scan
# stitches between gated groups: about 7,800 endpoints, over the 20% of the
# instance count that serves the tile.
export TOP_HOLD_BUFFER_PERCENT = 40

# One hclk leaf net spanned 92 um along the spine and read 60.10 ps of
# clock slew at TT against 60 (run full-01). Leaf nets of hclk are held to
# 40 um of sink span after the tree is built. On the tree of that run this
# moved one register to a leaf whose driver is 4.7 um away, where its clock
# slew is 13.4 ps at FF on placement parasitics.
export TOP_HCLK_LEAF_SPAN    = 40

# Limits of the specification, clk registers of every tile and the top
export CLOCK_INSERTION_LIMIT = 600
export CLOCK_SKEW_LIMIT      = 100

# Detailed routing passes. On the first routed top the markers fell to one
# after 16 passes, from about 50 at the eighth, so the top stops at 20 and
# hands what is left to the sign-off's routing and drc checks.
export TOP_ROUTE_END_ITERATION = 20

# The top's detailed route is the longest stage and runs alone, so it takes
# eight threads; the count is fixed so that the run repeats.
TOP_ROUTE_THREADS = 8

# ----------------------------------------------------------------------------
# Stages: clock tree to GDS
# ----------------------------------------------------------------------------
.PHONY: top-cts top-grt top-route top-eco top-fill top-final top-bumps top-stages

TOP_CORNERS      = SS TT FF
TOP_TREE_SCRIPTS = $(TOP_PNR_SCRIPTS) flow/scripts/post_tree.tcl flow/scripts/leaf_span.tcl \
                   flow/scripts/gated_clocks.tcl flow/galatea_cds/trunk.tcl

# The stage scripts of both levels read the top's values under the common
# names. The routed database is kept with its markers, so that the later
# stages and the sign-off judge the rest of the top.
TOP_TREE_ENV     = LEVEL_CHECKS=flow/galatea_cds/tile_views.tcl \
                   CLOCK_TRUNK=flow/galatea_cds/trunk.tcl \
                   HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) \
                   REPAIR_MISSES_FIRST=1 \
                   LEAF_SPAN_LIMITS="hclk $(TOP_HCLK_LEAF_SPAN)" \
                   MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
                   ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION) \
                   ROUTE_KEEP_MARKERS=1
TOP_TREE_RUN     = env $(TOP_ENV) $(TOP_VIEWS_ENV) $(TOP_TREE_ENV) $(OPENROAD)

top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/6_1_grt.odb
top-route: $(TOP)/6_2_route.odb
top-eco: $(TOP)/6_2_eco.odb
top-fill: $(TOP)/6_3_fill.odb
top-final: $(TOP)/6_final.gds

$(TOP)/5_cts.odb: $(TOP)/4_3_place.odb flow/scripts/cts.tcl $(TOP_TREE_SCRIPTS)
	$(call run_stage,$(TOP),5_cts,$(TOP_TREE_RUN) flow/scripts/cts.tcl)

$(TOP)/6_1_grt.odb: $(TOP)/5_cts.odb flow/scripts/global_route.tcl $(TOP_TREE_SCRIPTS)
	$(call run_stage,$(TOP),6_1_grt,$(TOP_TREE_RUN) flow/scripts/global_route.tcl)

$(TOP)/6_2_route.odb: $(TOP)/6_1_grt.odb flow/scripts/detail_route.tcl $(TOP_TREE_SCRIPTS)
	$(call run_stage,$(TOP),6_2_route,env ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(TOP_TREE_RUN) \
	    flow/scripts/detail_route.tcl)

$(TOP)/6_2_eco.odb: $(TOP)/6_2_route.odb flow/scripts/eco.tcl $(TOP_TREE_SCRIPTS)
	$(call run_stage,$(TOP),6_2_eco,env ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(TOP_TREE_RUN) \
	    flow/scripts/eco.tcl)

$(TOP)/6_3_fill.odb: $(TOP)/6_2_eco.odb flow/scripts/fill.tcl $(TOP_TREE_SCRIPTS)
	$(call run_stage,$(TOP),6_3_fill,$(TOP_TREE_RUN) flow/scripts/fill.tcl)

$(TOP)/6_final.odb: $(TOP)/6_3_fill.odb flow/scripts/final.tcl $(TOP_TREE_SCRIPTS)
	$(call run_stage,$(TOP),6_final,env EXTRACT_CORNERS="$(TOP_CORNERS)" $(TOP_TREE_RUN) \
	    flow/scripts/final.tcl)

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TILE)/6_final.gds flow/scripts/stream.py
	$(call run_stage,$(TOP),6_stream,env $(TOP_ENV) MACRO_LEFS=$(TOP_TILE_LEF) MACRO_GDS=$(TILE)/6_final.gds \
	    klayout -zz -r flow/scripts/stream.py)

# Wall time and figures of every stage in one table.
top-stages:
	@for stage in 5_cts 6_1_grt 6_2_route 6_2_eco 6_3_fill 6_final; do \
	    printf '%-10s %s\n' $$stage "$$(cut -d' ' -f2- $(TOP)/logs/$$stage.time 2>/dev/null)"; \
	    sed 's/^/           /' $(TOP)/reports/$${stage}_figures.txt 2>/dev/null; \
	    sed 's/^/           /' $(TOP)/reports/$${stage}_trunk.txt 2>/dev/null; \
	done | tee $(TOP)/reports/stages.txt

# ----------------------------------------------------------------------------
# Bump map and static drop sources
# ----------------------------------------------------------------------------
# Both outputs are committed: the map, and the [power] table of the top's
# sign-off configuration.
TOP_BUMP_MAP = flow/galatea_cds/bump_map.csv

top-bumps: $(TOP)/2_floorplan.odb flow/galatea_cds/bumps.py
	env BUMP_DB=$(TOP)/2_floorplan.odb BUMP_MAP=$(TOP_BUMP_MAP) SIGNOFF_CONFIG=signoff/galatea_cds.toml \
	    openroad -python -no_splash -exit flow/galatea_cds/bumps.py

# ----------------------------------------------------------------------------
# Clock tree check: flat timing of both levels
# ----------------------------------------------------------------------------
.PHONY: check-clock-tree check-clock-tree-bad

CLOCK_CHECK_MODES   = func shift
CLOCK_CHECK_CORNERS = $(TOP_CORNERS)
CLOCK_CHECK_EXTRA   =
CLOCK_CHECK_CASE    = tests/cases/clock_tree_slow_tap.tcl
CLOCK_CHECK_LOGS  = $(TOP)/logs/clock_tree
CLOCK_CHECK_ENV   = TOP_NETLIST=$(TOP)/6_final.v TILE_NETLIST=$(TILE)/6_final.v \
                    TOP_SPEF=$(TOP)/6_final_%C.spef TILE_SPEF=$(TILE)/6_final_%C.spef \
                    CHECK_WORK_DIR=$(CLOCK_CHECK_LOGS)

# The corners of one mode run side by side. A run that ends without both
# verdict lines counts as failed.
define clock_check
	@mkdir -p $(CLOCK_CHECK_LOGS)
	@failed=0; \
	for mode in $(CLOCK_CHECK_MODES); do \
	    for corner in $(CLOCK_CHECK_CORNERS); do \
	        env $(CLOCK_CHECK_ENV) $(CLOCK_CHECK_EXTRA) CHECK_MODE=$$mode CHECK_CORNER=$$corner CASE_TCL=$(1) \
	            sta -no_init -no_splash -exit flow/checks/clock_tree.tcl \
	            > $(CLOCK_CHECK_LOGS)/$(2)_$${mode}_$$corner.log 2>&1 & \
	    done; \
	    wait; \
	    for corner in $(CLOCK_CHECK_CORNERS); do \
	        log=$(CLOCK_CHECK_LOGS)/$(2)_$${mode}_$$corner.log; \
	        sed -n '/^[a-z]* [A-Z]*: /,$$p' $$log; \
	        if grep -q '^FAIL' $$log || [ "$$(grep -c '^PASS' $$log)" -ne 2 ]; then \
	            failed=1; \
	            grep -q '^\(PASS\|FAIL\)' $$log || { echo "FAIL clock_tree $$mode $$corner: no verdict, see $$log"; tail -n 5 $$log; }; \
	        fi; \
	    done; \
	done; \
	echo "check_clock_tree: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$failed
endef

check-clock-tree: $(TOP)/6_final.v $(TILE)/6_final.v flow/checks/clock_tree.tcl
	$(call clock_check,,check)

check-clock-tree-bad: $(TOP)/6_final.v $(TILE)/6_final.v flow/checks/clock_tree.tcl $(CLOCK_CHECK_CASE)
	@if $(MAKE) --no-print-directory check-clock-tree-case > $(CLOCK_CHECK_LOGS)_bad.log 2>&1; then \
	    echo "check_clock_tree passed $(CLOCK_CHECK_CASE), which must fail"; exit 1; \
	fi
	grep '^FAIL' $(CLOCK_CHECK_LOGS)_bad.log
	grep -q '^FAIL clock_tree func SS skew' $(CLOCK_CHECK_LOGS)_bad.log
	@if $(MAKE) --no-print-directory check-clock-tree-shipped > $(CLOCK_CHECK_LOGS)_shipped.log 2>&1; then \
	    echo "check_clock_tree passed the SEQ Liberty as shipped in shift mode, which must fail"; exit 1; \
	fi
	grep '^FAIL' $(CLOCK_CHECK_LOGS)_shipped.log
	grep -q '^FAIL clock_tree shift SS clocks' $(CLOCK_CHECK_LOGS)_shipped.log

.PHONY: check-clock-tree-case check-clock-tree-shipped
check-clock-tree-case:
	$(call clock_check,$(CLOCK_CHECK_CASE),case)

# The SEQ Liberty as shipped: in shift mode the gated registers lose their
# clock edge, which must fail.
check-clock-tree-shipped: CLOCK_CHECK_MODES = shift
check-clock-tree-shipped: CLOCK_CHECK_CORNERS = SS
check-clock-tree-shipped: CLOCK_CHECK_EXTRA = LIBERTY_AS_SHIPPED=1
check-clock-tree-shipped:
	$(call clock_check,,shipped)

# ----------------------------------------------------------------------------
# Clock edge at the tile pins against the tile's views
# ----------------------------------------------------------------------------
.PHONY: check-tile-clock-edge check-tile-clock-edge-bad

TILE_EDGE_LOGS = $(TOP)/logs/tile_clock_edge
TILE_EDGE_ENV  = TOP_NETLIST=$(TOP)/6_final.v TOP_SPEF=$(TOP)/6_final_%C.spef \
                 TILE_LIB=$(TILE_VIEWS)/cds_tile_%C.lib

# The corners run side by side; a run without its verdict line fails.
define tile_edge_check
	@mkdir -p $(TILE_EDGE_LOGS)
	@for corner in $(TOP_CORNERS); do \
	    env $(TILE_EDGE_ENV) CHECK_NAME=tile_clock_edge CHECK_CORNER=$$corner TILE_CLOCK_SLEW="$(1)" \
	        sta -no_init -no_splash -exit flow/checks/tile_clock_edge.tcl \
	        > $(TILE_EDGE_LOGS)/$(2)_$$corner.log 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for corner in $(TOP_CORNERS); do \
	    log=$(TILE_EDGE_LOGS)/$(2)_$$corner.log; \
	    grep '^u_tile' $$log || true; \
	    grep '^\(PASS\|FAIL\) tile_clock_edge' $$log || echo "FAIL tile_clock_edge $$corner: no verdict, see $$log"; \
	    grep -q '^PASS tile_clock_edge' $$log || failed=1; \
	done; \
	echo "check_tile_clock_edge: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$failed
endef

check-tile-clock-edge: $(TOP)/6_final.v flow/checks/tile_clock_edge.tcl
	$(call tile_edge_check,$(TILE_CLOCK_SLEW),check)

# Views written for a 10 ps edge at every corner must fail.
check-tile-clock-edge-bad: $(TOP)/6_final.v flow/checks/tile_clock_edge.tcl
	@if $(MAKE) --no-print-directory check-tile-clock-edge-case > $(TILE_EDGE_LOGS)_bad.log 2>&1; then \
	    echo "check_tile_clock_edge passed views at a 10 ps edge, which must fail"; exit 1; \
	fi
	grep '^FAIL' $(TILE_EDGE_LOGS)_bad.log
	grep -q '^FAIL tile_clock_edge SS' $(TILE_EDGE_LOGS)_bad.log

.PHONY: check-tile-clock-edge-case
check-tile-clock-edge-case:
	$(call tile_edge_check,SS 10 TT 10 FF 10,case)

# ----------------------------------------------------------------------------
# Drop at each tile instance: the top's share plus the tile's own
# ----------------------------------------------------------------------------
.PHONY: check-ir-instances check-ir-instances-bad

# 3% at 1.25 times the drain-burst power is 2.4% at that power, since the
# static drop is linear in the current.
export IR_INSTANCE_LIMIT = 2.4

TOP_SIGNOFF  ?= build/signoff/galatea_cds
TILE_SIGNOFF ?= build/signoff/cds_tile
IR_CHECK_ENV  = TILE_REPORT=$(TILE_SIGNOFF)/report.json SUPPLY_LIBERTY=$(firstword $(LIBS_TT))
IR_CHECK_CASE = tests/cases/ir_instances_sag.py
IR_CASE_DIR   = $(TOP)/cases/ir_sag

check-ir-instances: flow/checks/ir_instances.py
	env $(IR_CHECK_ENV) IR_RESULTS=$(TOP_SIGNOFF)/ir python3 flow/checks/ir_instances.py

check-ir-instances-bad: flow/checks/ir_instances.py $(IR_CHECK_CASE)
	@mkdir -p $(TOP)/logs
	env IR_RESULTS=$(TOP_SIGNOFF)/ir CASE_RESULTS=$(IR_CASE_DIR) python3 $(IR_CHECK_CASE)
	@if env $(IR_CHECK_ENV) IR_RESULTS=$(IR_CASE_DIR) python3 flow/checks/ir_instances.py \
	        > $(TOP)/logs/check_ir_instances_bad.log 2>&1; then \
	    echo "check_ir_instances passed $(IR_CHECK_CASE), which must fail"; exit 1; \
	fi
	grep '^FAIL' $(TOP)/logs/check_ir_instances_bad.log
	grep -q '^FAIL ir_instances u_tile6 VDD' $(TOP)/logs/check_ir_instances_bad.log
