# ============================================================================
# signoff.mk
# Full rebuild, sign-off of both levels and hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF = build/handoff

.PHONY: handoff signoff

handoff: tile-views $(TILE)/6_final.gds $(TOP)/6_final.gds
	mkdir -p $(HANDOFF)/cds_tile $(HANDOFF)/galatea_cds
	cp $(TILE)/6_final.gds $(HANDOFF)/cds_tile/cds_tile.gds
	cp $(TILE_VIEWS)/cds_tile.lef $(TILE_VIEWS)/cds_tile_*.lib $(TILE_VIEWS)/cds_tile.v \
	    $(TILE_VIEWS)/cds_tile_*.spef $(HANDOFF)/cds_tile/
	cp constraints/cds_tile.func.sdc constraints/cds_tile.shift.sdc $(HANDOFF)/cds_tile/
	cp $(TOP)/6_final.gds $(HANDOFF)/galatea_cds/galatea_cds.gds
	cp $(TOP)/6_final.v $(HANDOFF)/galatea_cds/galatea_cds.v
	cp $(TOP)/6_final_*.spef $(HANDOFF)/galatea_cds/
	cp constraints/galatea_cds.func.sdc constraints/galatea_cds.shift.sdc $(HANDOFF)/galatea_cds/
	ls -l $(HANDOFF)/*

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

signoff: signoff-tile handoff
	bash flow/signoff.sh top
