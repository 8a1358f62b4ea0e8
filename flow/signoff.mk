# ============================================================================
# signoff.mk
# Full rebuild, sign-off of both levels and hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF         = build/handoff
TOP_VIEWS       = $(TOP)/views
TOP_VIEW_INPUTS = $(TOP)/6_final.odb $(TOP_TILE_LEF) flow/scripts/views.tcl flow/scripts/platform.tcl \
                  flow/scripts/post_tree.tcl flow/config.mk constraints/galatea_cds.func.sdc
TOP_VIEW_RUN    = env $(TOP_ENV) MACRO_LEFS=$(TOP_TILE_LEF) VIEW_CLOCKS="clk hclk"
TOP_SDCS        = $(foreach mode,func shift,$(foreach corner,$(TOP_CORNERS), \
                    $(TOP_VIEWS)/galatea_cds.$(mode).$(corner).sdc))

.PHONY: handoff signoff top-views

top-views: $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/galatea_cds_$(corner).lib) \
           $(TOP_VIEWS)/galatea_cds.lef $(TOP_SDCS)

# Each timing view comes from a session that holds its own corner alone,
# with the tile's view of that corner.
$(TOP_VIEWS)/galatea_cds_%.lib: $(TOP_VIEW_INPUTS) $(TILE_VIEWS)/cds_tile_%.lib
	$(call run_stage,$(TOP),7_views_$*,$(TOP_VIEW_RUN) FLOW_CORNERS=$* \
	    MACRO_LIBS_$*=$(TILE_VIEWS)/cds_tile_$*.lib $(OPENROAD) flow/scripts/views.tcl)

$(TOP_VIEWS)/galatea_cds.lef: $(TOP_VIEW_INPUTS)
	$(call run_stage,$(TOP),7_views,$(TOP_VIEW_RUN) FLOW_CORNERS=SS VIEW=abstract \
	    $(OPENROAD) flow/scripts/views.tcl)

# Stand-alone SDCs, one for each mode and corner, with the neighbour clocks
# as numbers in place of the sign-off's at_mean_arrival.
$(TOP_VIEWS)/galatea_cds.%.SS.sdc $(TOP_VIEWS)/galatea_cds.%.TT.sdc $(TOP_VIEWS)/galatea_cds.%.FF.sdc: \
        constraints/galatea_cds.%.sdc flow/scripts/handoff_sdc.py
	python3 flow/scripts/handoff_sdc.py $(TOP_VIEWS) $<

# Insertion and spread of both clocks at each corner of the built top, for
# the table in flow/scripts/handoff_sdc.py.
.PHONY: handoff-sdc-figures
handoff-sdc-figures: $(TOP)/6_final.odb
	@for corner in $(TOP_CORNERS); do \
	    env $(TOP_ENV) MACRO_LEFS=$(TOP_TILE_LEF) FLOW_CORNERS=$$corner \
	        MACRO_LIBS_$$corner=$(TILE_VIEWS)/cds_tile_$$corner.lib \
	        $(OPENROAD) flow/scripts/handoff_sdc.tcl 2>&1 | grep ' insertion ' || exit 1; \
	done

# The folder is emptied first, so that it holds the views of this build alone.
# The table of shortest clock-to-output times goes with the views once it
# matches the netlist's own timing.
handoff: tile-views top-views $(TILE)/6_final.gds $(TOP)/6_final.gds check-output-hold
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/cds_tile $(HANDOFF)/galatea_cds
	cp $(TILE)/6_final.gds $(HANDOFF)/cds_tile/cds_tile.gds
	cp $(TILE_VIEWS)/cds_tile.lef $(TILE_VIEWS)/cds_tile_*.lib $(TILE_VIEWS)/cds_tile.v \
	    $(TILE_VIEWS)/cds_tile_*.spef $(HANDOFF)/cds_tile/
	cp constraints/cds_tile.func.sdc constraints/cds_tile.shift.sdc $(HANDOFF)/cds_tile/
	cp $(TOP)/6_final.gds $(HANDOFF)/galatea_cds/galatea_cds.gds
	cp $(TOP_VIEWS)/galatea_cds.lef $(TOP_VIEWS)/galatea_cds_*.lib $(TOP_SDCS) $(HANDOFF)/galatea_cds/
	cp $(TOP)/6_final.v $(HANDOFF)/galatea_cds/galatea_cds.v
	for corner in $(TOP_CORNERS); do \
	    cp $(TOP)/6_final_$$corner.spef $(HANDOFF)/galatea_cds/galatea_cds_$$corner.spef; \
	done
	cp $(OUTPUT_HOLD_TABLE) $(HANDOFF)/galatea_cds/galatea_cds_output_hold.csv
	ls -l $(HANDOFF)/*

# ----------------------------------------------------------------------------
# Shortest clock-to-output of the top's outputs
# ----------------------------------------------------------------------------
# The top's Liberty keeps only the longest clock-to-output arcs, so the
# shortest of every output port is given as a table, written from the final
# netlist and SPEF with the tile's views (make output-hold-table
# OUTPUT_HOLD_RUN=name) and compared with the netlist's own timing.
.PHONY: output-hold-table check-output-hold check-output-hold-bad

OUTPUT_HOLD_TABLE   = doc/tables/output_hold.csv
OUTPUT_HOLD_SUMMARY = doc/tables/output_hold.rst
OUTPUT_HOLD_RUN    ?=
OUTPUT_HOLD_DIR     = $(CHECKS_DIR)/output_hold
OUTPUT_HOLD         = python3 flow/checks/output_hold.py --netlist $(TOP)/6_final.v \
                      --spef $(TOP)/6_final_%C.spef --tile-lib $(TILE_VIEWS)/cds_tile_%C.lib

output-hold-table: $(TOP)/6_final.v flow/checks/output_hold.py flow/checks/output_hold.tcl
	test -n "$(OUTPUT_HOLD_RUN)" || { echo "name the run: OUTPUT_HOLD_RUN=..."; exit 1; }
	$(OUTPUT_HOLD) --work-dir $(OUTPUT_HOLD_DIR)/table --table $(OUTPUT_HOLD_TABLE) \
	    --write $(OUTPUT_HOLD_RUN) --summary $(OUTPUT_HOLD_SUMMARY)

check-output-hold: $(TOP)/6_final.v $(TILE_VIEWS)/cds_tile_SS.lib flow/checks/output_hold.py flow/checks/output_hold.tcl
	@mkdir -p $(OUTPUT_HOLD_DIR)
	$(OUTPUT_HOLD) --work-dir $(OUTPUT_HOLD_DIR)/check --table $(OUTPUT_HOLD_TABLE) \
	    2>&1 | tee $(OUTPUT_HOLD_DIR)/check.log

# A table with bank3_data[94] 5 ps late at FF must fail.
check-output-hold-bad: $(TOP)/6_final.v flow/checks/output_hold.py flow/checks/output_hold.tcl
	@mkdir -p $(OUTPUT_HOLD_DIR)/bad
	awk -F, -v OFS=, '$$1 == "bank3_data[94]" { $$5 = sprintf("%.1f", $$5 + 5) } 1' $(OUTPUT_HOLD_TABLE) \
	    > $(OUTPUT_HOLD_DIR)/bad/output_hold.csv
	! cmp -s $(OUTPUT_HOLD_TABLE) $(OUTPUT_HOLD_DIR)/bad/output_hold.csv
	@if $(OUTPUT_HOLD) --work-dir $(OUTPUT_HOLD_DIR)/bad --table $(OUTPUT_HOLD_DIR)/bad/output_hold.csv \
	        > $(OUTPUT_HOLD_DIR)/bad.log 2>&1; then \
	    echo "output_hold passed a table with one value 5 ps off, which must fail"; exit 1; \
	fi
	grep '^FAIL' $(OUTPUT_HOLD_DIR)/bad.log
	grep -q '^FAIL output_hold: bank3_data\[94\] FF' $(OUTPUT_HOLD_DIR)/bad.log

# ----------------------------------------------------------------------------
# Hand-off SDC check
# ----------------------------------------------------------------------------
# The stand-alone SDCs time the final top, flat with the tile's Liberty, in
# sta at every corner and mode. The worst slack at registers and at output
# ports must match the top's sign-off, on the database, tile views and
# constraints that the sign-off read.
.PHONY: check-handoff-sdc check-handoff-sdc-bad

HANDOFF_CHECK_DIR = $(CHECKS_DIR)/handoff_sdc
HANDOFF_CHECK     = python3 flow/checks/handoff_sdc.py --signoff $(TOP_SIGNOFF) \
                    --database $(TOP)/6_final.odb --netlist $(TOP)/6_final.v \
                    --spef $(TOP)/6_final_CORNER.spef --tile-lib $(TILE_VIEWS)/cds_tile_CORNER.lib

check-handoff-sdc: $(TOP_SDCS) flow/checks/handoff_sdc.py flow/checks/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(HANDOFF_CHECK) --sdc-dir $(TOP_VIEWS) --work-dir $(HANDOFF_CHECK_DIR)/run \
	    2>&1 | tee $(HANDOFF_CHECK_DIR)/check.log

# The functional SDC at SS with clk's insertion 10 ps early must fail the
# output setup of that corner and mode, and the shift SDC at SS with the SEQ
# Liberty as shipped must find registers without a clock edge.
check-handoff-sdc-bad: $(TOP_VIEWS)/galatea_cds.func.SS.sdc flow/checks/handoff_sdc.py flow/checks/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)/bad
	awk '$$1 == "set" && $$2 == "clk_insertion" { $$3 = $$3 - 10 } 1' $(TOP_VIEWS)/galatea_cds.func.SS.sdc \
	    > $(HANDOFF_CHECK_DIR)/bad/galatea_cds.func.SS.sdc
	! cmp -s $(TOP_VIEWS)/galatea_cds.func.SS.sdc $(HANDOFF_CHECK_DIR)/bad/galatea_cds.func.SS.sdc
	@if $(HANDOFF_CHECK) --sdc-dir $(HANDOFF_CHECK_DIR)/bad --work-dir $(HANDOFF_CHECK_DIR)/bad \
	        --modes func --corners SS > $(HANDOFF_CHECK_DIR)/bad.log 2>&1; then \
	    echo "handoff_sdc passed a wrong clk insertion, which must fail"; exit 1; \
	fi
	grep '^FAIL' $(HANDOFF_CHECK_DIR)/bad.log
	grep -q '^FAIL output_setup/func/SS' $(HANDOFF_CHECK_DIR)/bad.log
	@if env LIBERTY_AS_SHIPPED=1 $(HANDOFF_CHECK) --sdc-dir $(TOP_VIEWS) --work-dir $(HANDOFF_CHECK_DIR)/shipped \
	        --modes shift --corners SS > $(HANDOFF_CHECK_DIR)/shipped.log 2>&1; then \
	    echo "handoff_sdc passed the SEQ Liberty as shipped in shift mode, which must fail"; exit 1; \
	fi
	grep '^FAIL' $(HANDOFF_CHECK_DIR)/shipped.log
	grep -q '^FAIL shift SS: [0-9]* registers without a clock edge' $(HANDOFF_CHECK_DIR)/shipped.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level is rebuilt to GDS first; the command and the project's own
# scripts then run in turn, each to its own folder, and the target fails
# if any of them did. The tile's run needs only the tile, so with make -j2
# it runs while the top is built; its verdict is kept for the final tally.
.PHONY: signoff-tile
signoff-tile: tile-views $(TILE)/6_final.gds
	bash flow/signoff.sh tile

signoff: signoff-tile tile-views top-views $(TILE)/6_final.gds $(TOP)/6_final.gds
	bash flow/signoff.sh top
