# ============================================================================
# mutants.mk
# Port traces of the surviving mutants
# ============================================================================
MUTANT_PORTS_DIR ?= build/mutant_ports
MUTANT_PORTS_BAD  = tests/cases/mutant_ports_blind_control.toml

.PHONY: mutant-ports mutant-ports-bad

mutant-ports:
	@mkdir -p $(MUTANT_PORTS_DIR)
	python3 tests/mutant_ports.py --out $(MUTANT_PORTS_DIR)/run 2>&1 | tee $(MUTANT_PORTS_DIR)/run.log

# A control that changes nothing leaves the comparison blind, which must fail.
mutant-ports-bad: $(MUTANT_PORTS_BAD)
	@mkdir -p $(MUTANT_PORTS_DIR)
	@if python3 tests/mutant_ports.py --out $(MUTANT_PORTS_DIR)/bad $(MUTANT_PORTS_BAD) \
	        > $(MUTANT_PORTS_DIR)/bad.log 2>&1; then \
	    echo "mutant_ports passed $(MUTANT_PORTS_BAD), which must fail"; exit 1; \
	fi
	grep -E '^(MUTANT_PORTS|mutant_ports_blind)' $(MUTANT_PORTS_DIR)/bad.log
	grep -q '^MUTANT_PORTS FAIL mutant_ports_blind_control (main)' $(MUTANT_PORTS_DIR)/bad.log
