#!/usr/bin/env bash
# ============================================================================
# skid_equivalence.sh
# Proof that the skid load change keeps every port
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# The bank port of release 1.2 comes from the repository's history. With
# --must-fail and a sed script, the script's change to the bank port must
# break the proof.
before_commit=2f32726
must_fail=0
if [ "${1:-}" = --must-fail ]; then
    must_fail=1
    shift
fi
case_file=${1:-}
dir=build/checks/skid_equivalence${case_file:+_case}
rm -rf "$dir"
mkdir -p "$dir"

git show "$before_commit:rtl/cds_bank_port.sv" | sed 's/^module cds_bank_port/module bank_port_before/' >"$dir/before.sv"
cp rtl/cds_bank_port.sv "$dir/after.sv"
if [ -n "$case_file" ]; then
    sed -i -f "$case_file" "$dir/after.sv"
    if cmp -s rtl/cds_bank_port.sv "$dir/after.sv"; then
        echo "FAIL skid_equivalence: $case_file changed nothing"
        exit 1
    fi
fi
cp tests/cases/skid_equivalence/skid_equivalence.sv tests/cases/skid_equivalence/gated_register_model.sv "$dir/"

cat >"$dir/proof.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read -formal gated_register_model.sv before.sv after.sv skid_equivalence.sv
prep -top skid_equivalence

[files]
gated_register_model.sv
before.sv
after.sv
skid_equivalence.sv
SBY

(cd "$dir" && sby -f -d proof proof.sby >proof.log 2>&1) || true
if [ "$must_fail" = 1 ]; then
    if grep -q 'DONE (FAIL' "$dir/proof.log" && grep -q 'failed assertion' "$dir/proof.log"; then
        grep 'failed assertion' "$dir/proof.log"
        echo "PASS skid_equivalence: $case_file breaks the proof, as it must"
    else
        grep -E 'summary|DONE|ERROR' "$dir/proof.log" | tail -5 || true
        echo "FAIL skid_equivalence: $case_file did not break the proof"
        exit 1
    fi
elif grep -q 'DONE (PASS' "$dir/proof.log"; then
    echo "PASS skid_equivalence: every output of cds_bank_port equals release 1.2's in every cycle"
else
    grep -E 'summary|DONE|ERROR' "$dir/proof.log" | tail -5 || true
    echo "FAIL skid_equivalence: see $dir/proof.log"
    exit 1
fi
