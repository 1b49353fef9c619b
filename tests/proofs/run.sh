#!/usr/bin/env bash
# Equivalence proofs of the sign-off survivors, one PASS or FAIL line each
set -u -o pipefail

build=${PROOF_BUILD:-build/proofs}
limit=${PROOF_LIMIT:-1700}

# Survivors by default, or the mutants named on the command line
if [ $# -gt 0 ]; then
    mutants=("$@")
else
    mutants=(picker_rise1_high res_tx_announce_local rl_state2_high rl_gate_enable_high)
fi

mkdir -p "$build"
failed=0
for mutant in "${mutants[@]}"; do
    # The stages share the limit, and the hard stop keeps every proof under 30 minutes
    timeout $((limit + 100)) python3 tests/proofs/prove.py "$mutant" --build "$build" --limit "$limit" \
        | tee "$build/$mutant.log"
    status=$?
    case $status in
        0) echo "PASS $mutant: no output of the block changes" ;;
        1) echo "FAIL $mutant: counterexample, see $build/$mutant" ; failed=1 ;;
        *) echo "FAIL $mutant: undecided, see $build/$mutant" ; failed=1 ;;
    esac
done
exit $failed
