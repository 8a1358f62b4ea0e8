# ============================================================================
# checks.mk
# Scan shift, flat timing, Vt mix and utilization checks
# ============================================================================
# Each check reads the newest stage database of its level unless another
# is named on the command line, and prints the files that it read. Every
# check has a -bad target that runs it on a broken input and must see it
# fail.

CHECKS_DIR ?= build/checks
STA         = sta -no_init -no_splash -threads $(THREADS) -exit

# Newest stage database of a level by time of writing (the later stage
# wins a tie), and the newest that holds scan chains. A flow that is being
# rebuilt leaves older stages of the previous run behind, and those may no
# longer match the chain file.
stage_dbs   = $(wildcard $(1)/[2-6]_*.odb)
newest      = $(lastword $(shell stat -c '%Y %n' $(1) /dev/null 2>/dev/null | grep -v ' /dev/null$$' \
                  | sort -k1,1n -k2,2 | cut -d' ' -f2))
latest_db   = $(or $(call newest,$(call stage_dbs,$(1))),$(1)/4_3_place.odb)
stitched_db = $(or $(call newest,$(filter-out $(1)/2_% $(1)/3_% $(1)/4_1_%,$(call stage_dbs,$(1)))),$(1)/4_2_stitch.odb)

.PHONY: checks checks-bad scan-shift-tile scan-shift-top scan-shift-bad flat-timing flat-timing-bad \
        vt-mix-tile vt-mix-top vt-mix-bad utilization-tile utilization-top utilization-bad

checks: scan-shift-tile scan-shift-top flat-timing vt-mix-tile vt-mix-top utilization-tile utilization-top

checks-bad: scan-shift-bad flat-timing-bad vt-mix-bad utilization-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
SCAN_TILE_DB ?= $(call stitched_db,$(TILE))
SCAN_TOP_DB  ?= $(call stitched_db,$(TOP))
SCAN_BAD_DIR  = $(CHECKS_DIR)/scan_shift_bad

scan-shift-tile:
	@mkdir -p $(CHECKS_DIR)
	env SCAN_TILE_DB=$(SCAN_TILE_DB) SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_tile \
	    bash tests/scan_shift.sh tile 2>&1 | tee $(CHECKS_DIR)/scan_shift_tile.log

scan-shift-top:
	@mkdir -p $(CHECKS_DIR)
	env SCAN_TILE_DB=$(SCAN_TILE_DB) SCAN_TOP_DB=$(SCAN_TOP_DB) SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_top \
	    bash tests/scan_shift.sh top 2>&1 | tee $(CHECKS_DIR)/scan_shift_top.log

# Chain 1 of the tile loses two flops to one reconnected SI.
scan-shift-bad:
	@mkdir -p $(SCAN_BAD_DIR)
	env NETLIST_DB=$(SCAN_TILE_DB) NETLIST_OUT=$(SCAN_BAD_DIR)/cds_tile.v \
	    $(OPENROAD) tests/scan_netlist.tcl > $(SCAN_BAD_DIR)/netlist.log 2>&1
	python3 tests/cases/scan_shift_broken_si.py $(SCAN_BAD_DIR)/cds_tile.v \
	    $(dir $(SCAN_TILE_DB))scan_chains.txt 1 $(SCAN_BAD_DIR)/cds_tile_broken.v
	@if env SCAN_TILE_DB=$(SCAN_TILE_DB) SCAN_TILE_NETLIST=$(SCAN_BAD_DIR)/cds_tile_broken.v \
	        SCAN_SHIFT_DIR=$(SCAN_BAD_DIR)/run bash tests/scan_shift.sh tile > $(SCAN_BAD_DIR)/run.log 2>&1; then \
	    echo "scan_shift passed a broken chain, which must fail"; exit 1; \
	fi
	grep -E '^(FAIL|SCAN_SHIFT)' $(SCAN_BAD_DIR)/run.log
	grep -q '^FAIL chain  1 ' $(SCAN_BAD_DIR)/run.log

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# CORNER in a SPEF name stands for the corner of the session.
FLAT_CORNERS      = SS FF
FLAT_MODES        = func shift
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_TILE_NETLIST ?= $(TILE)/6_final.v
FLAT_TOP_SPEF    ?= $(TOP)/6_final_CORNER.spef
FLAT_TILE_SPEF   ?= $(TILE)/6_final_CORNER.spef
FLAT_BAD_DIR      = $(CHECKS_DIR)/flat_timing_bad

# Edge at each output port with the SDC's load, at most 150 ps at SS
# (interface specification, section 2.1)
FLAT_PORT_EDGE_LIMIT = 150

# Settings of one session: corner, mode, constraints, report folder
flat_env = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(3) FLAT_REPORT_DIR=$(4) \
           FLAT_PORT_EDGE_LIMIT=$(FLAT_PORT_EDGE_LIMIT) \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
           FLAT_TOP_SPEF=$(subst CORNER,$(1),$(FLAT_TOP_SPEF)) \
           FLAT_TILE_SPEF=$(subst CORNER,$(1),$(FLAT_TILE_SPEF))

# One session for each corner and mode, all run before the verdict.
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        env $(call flat_env,$$corner,$$mode,constraints/galatea_cds.$$mode.sdc,$(CHECKS_DIR)/flat_timing) \
	            $(STA) flow/checks/flat_timing.tcl 2>&1 | tee $(CHECKS_DIR)/flat_timing/flat_$${mode}_$$corner.log \
	            || status=1; \
	    done; \
	done; \
	grep -h '^flat_timing ' $(CHECKS_DIR)/flat_timing/flat_*.log; \
	exit $$status

# Unload data past its budget fails setup into the tiles, a 20 ps slew
# limit fails the slew count, 200 fF on the bank data ports fails the port
# edges, a tile SPEF that does not exist stops the run, and the SEQ Liberty
# as shipped leaves the gated registers without a clock edge in shift mode.
flat-timing-bad:
	@mkdir -p $(FLAT_BAD_DIR)
	@if env $(call flat_env,SS,func,tests/cases/flat_timing_late_unload.sdc,$(FLAT_BAD_DIR)) \
	        $(STA) flow/checks/flat_timing.tcl > $(FLAT_BAD_DIR)/late_unload.log 2>&1; then \
	    echo "flat_timing passed tests/cases/flat_timing_late_unload.sdc, which must fail"; exit 1; \
	fi
	grep -E '^(FAIL|setup into)' $(FLAT_BAD_DIR)/late_unload.log
	grep -q '^FAIL setup' $(FLAT_BAD_DIR)/late_unload.log
	@if env $(call flat_env,SS,func,tests/cases/flat_timing_tight_slew.sdc,$(FLAT_BAD_DIR)) \
	        $(STA) flow/checks/flat_timing.tcl > $(FLAT_BAD_DIR)/tight_slew.log 2>&1; then \
	    echo "flat_timing passed tests/cases/flat_timing_tight_slew.sdc, which must fail"; exit 1; \
	fi
	grep -E '^(FAIL|pins over)' $(FLAT_BAD_DIR)/tight_slew.log
	grep -q '^FAIL slew' $(FLAT_BAD_DIR)/tight_slew.log
	@if env $(call flat_env,SS,func,tests/cases/flat_timing_heavy_port_load.sdc,$(FLAT_BAD_DIR)) \
	        $(STA) flow/checks/flat_timing.tcl > $(FLAT_BAD_DIR)/heavy_port_load.log 2>&1; then \
	    echo "flat_timing passed tests/cases/flat_timing_heavy_port_load.sdc, which must fail"; exit 1; \
	fi
	grep -E '^(FAIL|output port edge)' $(FLAT_BAD_DIR)/heavy_port_load.log
	grep -q '^FAIL port_edges' $(FLAT_BAD_DIR)/heavy_port_load.log
	@if env $(call flat_env,SS,func,constraints/galatea_cds.func.sdc,$(FLAT_BAD_DIR)) \
	        FLAT_TILE_SPEF=$(FLAT_BAD_DIR)/absent.spef \
	        $(STA) flow/checks/flat_timing.tcl > $(FLAT_BAD_DIR)/missing_spef.log 2>&1; then \
	    echo "flat_timing passed without its tile SPEF, which must fail"; exit 1; \
	fi
	grep '^FAIL input .*absent.spef is missing' $(FLAT_BAD_DIR)/missing_spef.log
	@if env $(call flat_env,SS,shift,constraints/galatea_cds.shift.sdc,$(FLAT_BAD_DIR)) \
	        LIBERTY_AS_SHIPPED=1 \
	        $(STA) flow/checks/flat_timing.tcl > $(FLAT_BAD_DIR)/liberty_as_shipped.log 2>&1; then \
	    echo "flat_timing passed shift mode with the SEQ Liberty as shipped, which must fail"; exit 1; \
	fi
	grep -E '^(FAIL|registers)' $(FLAT_BAD_DIR)/liberty_as_shipped.log
	grep -q '^FAIL clocks' $(FLAT_BAD_DIR)/liberty_as_shipped.log

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

# SLVT at most 32% of the cells (specification)
SLVT_LIMIT     = 32
VT_TILE_INPUT ?= $(call latest_db,$(TILE))
VT_TOP_INPUT  ?= $(call latest_db,$(TOP))

vt-mix-tile:
	@mkdir -p $(CHECKS_DIR)
	python3 flow/checks/vt_mix.py --limit $(SLVT_LIMIT) $(VT_TILE_INPUT) | tee $(CHECKS_DIR)/vt_mix_tile.log

# The top with the tile counts every cell of the die.
vt-mix-top:
	@mkdir -p $(CHECKS_DIR)
	python3 flow/checks/vt_mix.py --limit $(SLVT_LIMIT) $(VT_TOP_INPUT) $(VT_TILE_INPUT) \
	    | tee $(CHECKS_DIR)/vt_mix_top.log

vt-mix-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 flow/checks/vt_mix.py --limit $(SLVT_LIMIT) tests/cases/vt_mix_slvt_heavy.v \
	        > $(CHECKS_DIR)/vt_mix_bad.log 2>&1; then \
	    echo "vt_mix passed tests/cases/vt_mix_slvt_heavy.v, which must fail"; exit 1; \
	fi
	grep '^FAIL slvt' $(CHECKS_DIR)/vt_mix_bad.log

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
UTIL_TILE_DB ?= $(call latest_db,$(TILE))
UTIL_TOP_DB  ?= $(call latest_db,$(TOP))
UTIL_BAD_DB   = $(CHECKS_DIR)/utilization_overfilled.odb

utilization-tile:
	@mkdir -p $(CHECKS_DIR)
	env CHECK_DB=$(UTIL_TILE_DB) $(OPENROAD) flow/checks/utilization.tcl 2>&1 \
	    | tee $(CHECKS_DIR)/utilization_tile.log

utilization-top:
	@mkdir -p $(CHECKS_DIR)
	env CHECK_DB=$(UTIL_TOP_DB) $(OPENROAD) flow/checks/utilization.tcl 2>&1 \
	    | tee $(CHECKS_DIR)/utilization_top.log

utilization-bad:
	@mkdir -p $(CHECKS_DIR)
	env CHECK_DB=$(UTIL_TILE_DB) CASE_DB=$(UTIL_BAD_DB) $(OPENROAD) tests/cases/utilization_overfilled.tcl \
	    > $(CHECKS_DIR)/utilization_case.log 2>&1
	@if env CHECK_DB=$(UTIL_BAD_DB) $(OPENROAD) flow/checks/utilization.tcl \
	        > $(CHECKS_DIR)/utilization_bad.log 2>&1; then \
	    echo "utilization passed tests/cases/utilization_overfilled.tcl, which must fail"; exit 1; \
	fi
	grep '^FAIL' $(CHECKS_DIR)/utilization_bad.log
	grep -q '^FAIL utilization' $(CHECKS_DIR)/utilization_bad.log

# ----------------------------------------------------------------------------
# Static drop table of the tile instances and the top
# ----------------------------------------------------------------------------
.PHONY: ir-table ir-table-bad

# 3% of the supply at 1.25 times the drain-burst power (specification).
# The table names the run of the sign-off results, so IR_TABLE_RUN must be
# given, e.g. make ir-table IR_TABLE_RUN=full-01.
IR_TABLE       ?= doc/tables/ir_drop.rst
IR_TABLE_RUN   ?=
IR_TABLE_DEF   ?= $(TOP)/6_final.def
IR_TABLE_ENV    = TILE_SIGNOFF=$(TILE_SIGNOFF) TOP_DEF=$(IR_TABLE_DEF) IR_RUN="$(IR_TABLE_RUN)" \
                  IR_LIMIT=3.0 IR_POWER_SCALE=1.25
IR_TABLE_BAD    = $(CHECKS_DIR)/ir_table_bad

ir-table: flow/checks/ir_table.py
	env $(IR_TABLE_ENV) TOP_SIGNOFF=$(TOP_SIGNOFF) IR_TABLE=$(IR_TABLE) python3 flow/checks/ir_table.py

# Two broken copies of the top's results: a voltage that does not parse on
# line 1000 of VDD, and every VDD node of u_tile6 20 mV low.
ir-table-bad: flow/checks/ir_table.py
	@rm -rf $(IR_TABLE_BAD)
	@for case in unparsed sag; do \
	    mkdir -p $(IR_TABLE_BAD)/$$case/ir; \
	    ln -s $(abspath $(TOP_SIGNOFF))/report.json $(IR_TABLE_BAD)/$$case/report.json; \
	    ln -s $(abspath $(TOP_SIGNOFF))/ir/VDD.log $(abspath $(TOP_SIGNOFF))/ir/VSS.voltage.csv \
	        $(IR_TABLE_BAD)/$$case/ir/; \
	done
	sed '1000s/,[^,]*$$/,lost/' $(TOP_SIGNOFF)/ir/VDD.voltage.csv > $(IR_TABLE_BAD)/unparsed/ir/VDD.voltage.csv
	awk -F, -v OFS=, '$$1 == "u_tile6" { $$6 = sprintf("%.6f", $$6 - 0.020) } 1' \
	    $(TOP_SIGNOFF)/ir/VDD.voltage.csv > $(IR_TABLE_BAD)/sag/ir/VDD.voltage.csv
	@for case in unparsed sag; do \
	    if env $(IR_TABLE_ENV) IR_RUN=$$case TOP_SIGNOFF=$(IR_TABLE_BAD)/$$case \
	            IR_TABLE=$(IR_TABLE_BAD)/$$case/ir_drop.rst python3 flow/checks/ir_table.py \
	            > $(IR_TABLE_BAD)/$$case.log 2>&1; then \
	        echo "ir_table passed the $$case case, which must fail"; exit 1; \
	    fi; \
	done
	grep -h '^FAIL' $(IR_TABLE_BAD)/unparsed.log $(IR_TABLE_BAD)/sag.log
	grep -q '^FAIL ir_table: .*VDD.voltage.csv line 1000: ' $(IR_TABLE_BAD)/unparsed.log
	grep -q '^FAIL ir_table u_tile6 VDD' $(IR_TABLE_BAD)/sag.log

# ----------------------------------------------------------------------------
# Bump map table
# ----------------------------------------------------------------------------
.PHONY: bump-table

BUMP_TABLE ?= doc/tables/bump_map.rst

bump-table: $(TOP_BUMP_MAP) signoff/galatea_cds.toml flow/checks/bump_table.py
	env BUMP_MAP=$(TOP_BUMP_MAP) SIGNOFF_CONFIG=signoff/galatea_cds.toml BUMP_TABLE=$(BUMP_TABLE) \
	    python3 flow/checks/bump_table.py

# ----------------------------------------------------------------------------
# Power window against the drain burst
# ----------------------------------------------------------------------------
.PHONY: check-power-window check-power-window-bad

# The workload run's log from a sign-off or CI bench run of the top
POWER_WINDOW_LOG  ?= $(TOP_SIGNOFF)/bench/run.test=workload.log
POWER_WINDOW      = python3 flow/checks/power_window.py --log $(POWER_WINDOW_LOG)
POWER_WINDOW_CASE = tests/cases/power_window_shifted.toml

check-power-window: flow/checks/power_window.py
	$(POWER_WINDOW) signoff/cds_tile.toml signoff/galatea_cds.toml

# The same window five clock periods later
check-power-window-bad: flow/checks/power_window.py $(POWER_WINDOW_CASE)
	@mkdir -p $(CHECKS_DIR)
	@if $(POWER_WINDOW) $(POWER_WINDOW_CASE) > $(CHECKS_DIR)/power_window_bad.log 2>&1; then \
	    echo "power_window passed $(POWER_WINDOW_CASE), which must fail"; exit 1; \
	fi
	grep '^FAIL' $(CHECKS_DIR)/power_window_bad.log
	grep -q 'ends 4.705 ns after the burst' $(CHECKS_DIR)/power_window_bad.log

# ----------------------------------------------------------------------------
# Drain-burst power by group and unit
# ----------------------------------------------------------------------------
.PHONY: power-table power-table-bad

# The table names the run of the sign-off results, so POWER_TABLE_RUN must
# be given, e.g. make power-table POWER_TABLE_RUN=base-13.
POWER_TABLE     ?= doc/tables/power_breakdown.rst
POWER_TABLE_RUN ?=
POWER_TABLE_BAD  = $(CHECKS_DIR)/power_table_bad

power-table: flow/checks/power_table.py
	@test -n "$(POWER_TABLE_RUN)" || { echo "POWER_TABLE_RUN is not set"; exit 1; }
	python3 flow/checks/power_table.py --tile $(TILE_SIGNOFF) --top $(TOP_SIGNOFF) \
	    --run $(POWER_TABLE_RUN) --out $(POWER_TABLE) $(LIBS_TT)

# The tile's results with every fifth instance row dropped
power-table-bad: flow/checks/power_table.py
	@rm -rf $(POWER_TABLE_BAD)
	@mkdir -p $(POWER_TABLE_BAD)/tile/power
	ln -s $(abspath $(TILE_SIGNOFF))/report.json $(abspath $(TILE_SIGNOFF))/layout $(POWER_TABLE_BAD)/tile/
	awk 'NR == 1 || NR % 5 != 0' $(TILE_SIGNOFF)/power/instances.tsv > $(POWER_TABLE_BAD)/tile/power/instances.tsv
	@if python3 flow/checks/power_table.py --tile $(POWER_TABLE_BAD)/tile --top $(TOP_SIGNOFF) \
	        --run bad --out $(POWER_TABLE_BAD)/table.rst $(LIBS_TT) > $(POWER_TABLE_BAD)/run.log 2>&1; then \
	    echo "power_table passed a tile with rows missing, which must fail"; exit 1; \
	fi
	grep '^FAIL' $(POWER_TABLE_BAD)/run.log
	grep -q '^FAIL power_table: tile: instances sum to' $(POWER_TABLE_BAD)/run.log

# ----------------------------------------------------------------------------
# Clock edge behind a clock gate in shift mode
# ----------------------------------------------------------------------------
# flow/checks/liberty.tcl on one gated register with SE held at 1; the SEQ
# Liberty as shipped must leave that register without a clock edge.
.PHONY: check-liberty-gate check-liberty-gate-bad
LIBERTY_GATE_DIR = $(CHECKS_DIR)/liberty_gate

check-liberty-gate:
	@mkdir -p $(LIBERTY_GATE_DIR)
	env LIBERTY_GATE_DIR=$(LIBERTY_GATE_DIR) $(STA) tests/liberty_clock_gate.tcl

check-liberty-gate-bad:
	@mkdir -p $(LIBERTY_GATE_DIR)
	@if env LIBERTY_GATE_DIR=$(LIBERTY_GATE_DIR) LIBERTY_AS_SHIPPED=1 \
	        $(STA) tests/liberty_clock_gate.tcl > $(LIBERTY_GATE_DIR)/as_shipped.log 2>&1; then \
	    echo "liberty_clock_gate passed the SEQ Liberty as shipped, which must fail"; exit 1; \
	fi
	grep '^FAIL' $(LIBERTY_GATE_DIR)/as_shipped.log
	grep -q '^FAIL liberty_clock_gate: no clock edge at u_gated/CLK' $(LIBERTY_GATE_DIR)/as_shipped.log
