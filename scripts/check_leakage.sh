#!/usr/bin/env bash
# Leakage target of release 1.1: the standard-cell leakage of the ECO database at SS in func mode is at
# least 40% below the released block's, both measured by scripts/report_leakage.tcl with the same
# setting (report_power's default activity, each database with its own SS parasitics).
set -u -o pipefail

least_cut_pct=40
before_odb=${LEAKAGE_BEFORE_ODB:-build/tench_rld/6_final.odb}
before_spef=${LEAKAGE_BEFORE_SPEF:-build/tench_rld/views/tench_rld_SS.spef}
after_odb=${LEAKAGE_AFTER_ODB:-build/tench_rld_leakage/6_final.odb}
after_spef=${LEAKAGE_AFTER_SPEF:-build/tench_rld_leakage/views/tench_rld_SS.spef}
build=${LEAKAGE_BUILD:-build/checks/leakage}

fail() {
    echo "check_leakage: FAIL $*"
    exit 1
}

for file in "$before_odb" "$before_spef" "$after_odb" "$after_spef" scripts/report_leakage.tcl; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$build" || fail "cannot make $build"

# Both reports side by side, each in an OpenROAD session of its own
for side in before after; do
    rm -f "$build/$side.txt"
done
LEAKAGE_REPORT_ODB=$before_odb LEAKAGE_REPORT_SPEF=$before_spef LEAKAGE_REPORT_OUT=$build/before.txt \
    openroad -no_init -exit scripts/report_leakage.tcl > "$build/before.log" 2>&1 &
before_pid=$!
LEAKAGE_REPORT_ODB=$after_odb LEAKAGE_REPORT_SPEF=$after_spef LEAKAGE_REPORT_OUT=$build/after.txt \
    openroad -no_init -exit scripts/report_leakage.tcl > "$build/after.log" 2>&1
after_status=$?
wait $before_pid
before_status=$?
[ $before_status -eq 0 ] || fail "the report of $before_odb did not finish, log in $build/before.log"
[ $after_status -eq 0 ] || fail "the report of $after_odb did not finish, log in $build/after.log"

leakage() {
    sed -n 's/^leakage: standard cells \([0-9.]*\) mW, SRAMs .*/\1/p' "$build/$1.txt"
}
before_mw=$(leakage before)
after_mw=$(leakage after)
[ -n "$before_mw" ] || fail "no leakage line in $build/before.txt"
[ -n "$after_mw" ] || fail "no leakage line in $build/after.txt"

sed -n '/^Leakage by group and flavour/,/^  SRAMs/p' "$build/after.txt"
python3 - "$before_mw" "$after_mw" "$least_cut_pct" <<'EOF'
import sys

before, after, least = (float(value) for value in sys.argv[1:])
if before <= 0:
    print(f"check_leakage: FAIL the released block's leakage reads {before} mW")
    sys.exit(1)
cut = 100.0 * (1.0 - after / before)
text = f"standard-cell leakage at SS {after:.4f} mW against {before:.4f} mW, {cut:.1f}% less (target at least {least:.0f}%)"
if cut < least:
    print(f"check_leakage: FAIL leakage: {text}")
    sys.exit(1)
print(f"check_leakage: pass, {text}")
EOF
