# ============================================================================
# Makefile
# Flow stages, checks and tests of Galatea-CDS
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
ifneq ($(CASE_SETTINGS),)
include $(CASE_SETTINGS)
endif

TILE := build/cds_tile
TOP  := build/galatea_cds

# ----------------------------------------------------------------------------
# Sources from the design descriptions
# ----------------------------------------------------------------------------
json_field = $(shell python3 -c 'import json, sys; \
    value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
    value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; \
    print(" ".join(value))' $(1) $(2) 2>/dev/null)

# Kit cells come from Liberty, so their simulation models stay out.
TILE_RTL     := $(filter-out tb/%,$(call json_field,$(TILE_JSON),files))
TILE_DEFINES := $(call json_field,$(TILE_JSON),defines)
TOP_RTL      := $(filter-out tb/%,$(call json_field,$(TOP_JSON),files))
TOP_DEFINES  := $(call json_field,$(TOP_JSON),defines)

# ----------------------------------------------------------------------------
# Stage runner: log, wall time and exit status of one tool run
# ----------------------------------------------------------------------------
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
run_stage = mkdir -p $(1)/logs $(1)/reports && \
            /usr/bin/time -f '$(2) %e s' -o $(1)/logs/$(2).time $(3) 2>&1 | tee $(1)/logs/$(2).log

TILE_ENV = DESIGN=cds_tile OUT_DIR=$(TILE) SDC_FUNC=constraints/cds_tile.func.sdc
TOP_ENV  = DESIGN=galatea_cds OUT_DIR=$(TOP) SDC_FUNC=constraints/galatea_cds.func.sdc

PNR_SCRIPTS = flow/scripts/platform.tcl flow/config.mk constraints/cds_tile.func.sdc

.PHONY: tile-synth tile-floorplan tile-scan tile-gpl tile-stitch tile-place \
        top-synth ci-flow check-floorplan check-floorplan-bad runtimes test \
        clean-tile clean-top

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-scan: $(TILE)/3_scan.odb
tile-gpl: $(TILE)/4_1_gpl.odb
tile-stitch: $(TILE)/4_2_stitch.odb
tile-place: $(TILE)/4_3_place.odb

$(TILE)/1_synth.v: $(TILE_JSON) $(TILE_RTL) flow/scripts/synth.tcl flow/config.mk
	$(call run_stage,$(TILE),1_synth,env $(TILE_ENV) RTL_FILES="$(TILE_RTL)" \
	    RTL_DEFINES="$(TILE_DEFINES)" SYNTH_BLACKBOXES="" yosys -c flow/scripts/synth.tcl)

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/scripts/floorplan.tcl $(wildcard flow/cds_tile/*.tcl) $(PNR_SCRIPTS)
	$(call run_stage,$(TILE),2_floorplan,env $(TILE_ENV) $(OPENROAD) flow/scripts/floorplan.tcl)

$(TILE)/3_scan.odb: $(TILE)/2_floorplan.odb flow/scripts/scan_replace.tcl $(PNR_SCRIPTS)
	$(call run_stage,$(TILE),3_scan,env $(TILE_ENV) $(OPENROAD) flow/scripts/scan_replace.tcl)

$(TILE)/4_1_gpl.odb: $(TILE)/3_scan.odb flow/scripts/global_place.tcl $(PNR_SCRIPTS)
	$(call run_stage,$(TILE),4_1_gpl,env $(TILE_ENV) $(OPENROAD) flow/scripts/global_place.tcl)

$(TILE)/4_2_stitch.odb: $(TILE)/4_1_gpl.odb flow/scripts/scan_stitch.tcl $(PNR_SCRIPTS)
	$(call run_stage,$(TILE),4_2_stitch,env $(TILE_ENV) $(OPENROAD) flow/scripts/scan_stitch.tcl)

$(TILE)/4_3_place.odb: $(TILE)/4_2_stitch.odb flow/scripts/place.tcl $(PNR_SCRIPTS)
	$(call run_stage,$(TILE),4_3_place,env $(TILE_ENV) $(OPENROAD) flow/scripts/place.tcl)

# The placed abstract is written beside the placed database.
$(TILE)/4_3_place.lef: $(TILE)/4_3_place.odb
	test -f $@

# ----------------------------------------------------------------------------
# Tile: clock tree to GDS and views
# ----------------------------------------------------------------------------
.PHONY: tile-cts tile-grt tile-route tile-eco tile-fill tile-final tile-views tile-stages

ROUTE_SCRIPTS = $(PNR_SCRIPTS) flow/scripts/post_tree.tcl flow/scripts/leaf_span.tcl \
                flow/scripts/gated_clocks.tcl
TILE_VIEWS    = $(TILE)/views
TILE_CORNERS  = SS TT FF

tile-cts: $(TILE)/5_cts.odb
tile-grt: $(TILE)/6_1_grt.odb
tile-route: $(TILE)/6_2_route.odb
tile-eco: $(TILE)/6_2_eco.odb
tile-fill: $(TILE)/6_3_fill.odb
tile-final: $(TILE)/6_final.gds
tile-views: $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/cds_tile_$(corner).lib) $(TILE_VIEWS)/cds_tile.lef

$(TILE)/5_cts.odb: $(TILE)/4_3_place.odb flow/scripts/cts.tcl $(ROUTE_SCRIPTS)
	$(call run_stage,$(TILE),5_cts,env $(TILE_ENV) $(OPENROAD) flow/scripts/cts.tcl)

$(TILE)/6_1_grt.odb: $(TILE)/5_cts.odb flow/scripts/global_route.tcl $(ROUTE_SCRIPTS)
	$(call run_stage,$(TILE),6_1_grt,env $(TILE_ENV) $(OPENROAD) flow/scripts/global_route.tcl)

$(TILE)/6_2_route.odb: $(TILE)/6_1_grt.odb flow/scripts/detail_route.tcl $(ROUTE_SCRIPTS)
	$(call run_stage,$(TILE),6_2_route,env $(TILE_ENV) $(OPENROAD) flow/scripts/detail_route.tcl)

$(TILE)/6_2_eco.odb: $(TILE)/6_2_route.odb flow/scripts/eco.tcl $(ROUTE_SCRIPTS)
	$(call run_stage,$(TILE),6_2_eco,env $(TILE_ENV) $(OPENROAD) flow/scripts/eco.tcl)

$(TILE)/6_3_fill.odb: $(TILE)/6_2_eco.odb flow/scripts/fill.tcl $(ROUTE_SCRIPTS)
	$(call run_stage,$(TILE),6_3_fill,env $(TILE_ENV) $(OPENROAD) flow/scripts/fill.tcl)

# The final database, its DEF, netlists and one SPEF a corner come from one
# session. The GDS is streamed from that DEF.
$(TILE)/6_final.odb: $(TILE)/6_3_fill.odb flow/scripts/final.tcl $(ROUTE_SCRIPTS)
	$(call run_stage,$(TILE),6_final,env $(TILE_ENV) EXTRACT_CORNERS="$(TILE_CORNERS)" \
	    $(OPENROAD) flow/scripts/final.tcl)

$(TILE)/6_final.gds: $(TILE)/6_final.odb flow/scripts/stream.py
	$(call run_stage,$(TILE),6_stream,env $(TILE_ENV) klayout -zz -r flow/scripts/stream.py)

# Each timing view comes from a session that holds its own corner alone.
$(TILE_VIEWS)/cds_tile_%.lib: $(TILE)/6_final.odb flow/scripts/views.tcl $(ROUTE_SCRIPTS)
	$(call run_stage,$(TILE),7_views_$*,env $(TILE_ENV) FLOW_CORNERS=$* \
	    VIEW_CLOCK_SLEW="$(TILE_CLOCK_SLEW)" VIEW_INPUT_SLEW="$(TILE_INPUT_SLEW)" \
	    VIEW_INPUT_SLEW_LIMIT=$(TILE_INPUT_SLEW_LIMIT) VIEW_HOLD_GUARD=$(TILE_HOLD_GUARD) \
	    $(OPENROAD) flow/scripts/views.tcl)

$(TILE_VIEWS)/cds_tile.lef: $(TILE)/6_final.odb flow/scripts/views.tcl $(ROUTE_SCRIPTS)
	$(call run_stage,$(TILE),7_views,env $(TILE_ENV) FLOW_CORNERS=SS VIEW=abstract \
	    $(OPENROAD) flow/scripts/views.tcl)
	cp $(TILE)/6_final.v $(TILE_VIEWS)/cds_tile.v
	cp constraints/cds_tile.func.sdc $(TILE_VIEWS)/cds_tile.sdc
	for corner in $(TILE_CORNERS); do \
	    cp $(TILE)/6_final_$$corner.spef $(TILE_VIEWS)/cds_tile_$$corner.spef; \
	done

# Wall time and figures of every stage in one table.
tile-stages:
	@for stage in 5_cts 6_1_grt 6_2_route 6_2_eco 6_3_fill 6_final; do \
	    printf '%-10s %s\n' $$stage "$$(cut -d' ' -f2- $(TILE)/logs/$$stage.time 2>/dev/null)"; \
	    sed 's/^/           /' $(TILE)/reports/$${stage}_figures.txt 2>/dev/null; \
	done | tee $(TILE)/reports/stages.txt

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
top-synth: $(TOP)/1_synth.v

$(TOP)/1_synth.v: $(TOP_JSON) $(TOP_RTL) flow/scripts/synth.tcl flow/config.mk
	$(call run_stage,$(TOP),1_synth,env $(TOP_ENV) RTL_FILES="$(TOP_RTL)" \
	    RTL_DEFINES="$(TOP_DEFINES)" SYNTH_BLACKBOXES="cds_tile" yosys -c flow/scripts/synth.tcl)

include flow/galatea_cds/top.mk
include flow/pictures.mk
include flow/checks/checks.mk
include flow/checks/mutants.mk
include flow/signoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-flow: tile-gpl top-synth runtimes

runtimes:
	@for file in $(wildcard $(TILE)/logs/*.time $(TOP)/logs/*.time); do \
	    printf '%-12s %s\n' "$$(basename $$(dirname $$(dirname $$file)))" "$$(tail -n 1 $$file)"; \
	done

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK_DB   ?= $(TILE)/4_3_place.odb
BAD_CASE    = tests/cases/check_floorplan_unload_north.mk

check-floorplan: $(CHECK_DB) flow/checks/check_floorplan.tcl
	env $(TILE_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/checks/check_floorplan.tcl

check-floorplan-bad: $(CHECK_DB) $(BAD_CASE)
	@mkdir -p $(TILE)/logs
	@if $(MAKE) --no-print-directory check-floorplan CASE_SETTINGS=$(BAD_CASE) \
	        > $(TILE)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed $(BAD_CASE), which must fail"; exit 1; \
	fi
	grep '^FAIL' $(TILE)/logs/check_floorplan_bad.log
	grep -q '^FAIL pins' $(TILE)/logs/check_floorplan_bad.log

# ----------------------------------------------------------------------------
# Tests and housekeeping
# ----------------------------------------------------------------------------
test:
	bash tests/ci.sh

clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)
