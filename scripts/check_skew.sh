#!/bin/bash
# Core clock skew at every corner

set -o pipefail
script_dir=$(dirname "$0")
log_dir=${SKEW_LOG_DIR:-.}
mkdir -p "$log_dir"

# Run each corner in its own session
worst=""
failed=0
cannot=0
for corner in SS FF TT; do
    spef_variable=SKEW_SPEF_$corner
    echo "check_skew: corner $corner"
    CORNER=$corner SKEW_SPEF=${!spef_variable:-} openroad -no_init -no_splash -exit \
        -log "$log_dir/check_skew_$corner.log" "$script_dir/check_skew.tcl" > /dev/null
    status=$?
    result=$(grep -E "^check_skew: (PASS|FAIL)" "$log_dir/check_skew_$corner.log" | tail -1)

    # Refuse parasitics that name nets or pins the database does not have
    unmatched=$(grep -cE "^\[WARNING STA-16(48|50)\]" "$log_dir/check_skew_$corner.log" 2>/dev/null)
    if [ "${unmatched:-0}" -ne 0 ]; then
        echo "check_skew: FAIL, the $corner SPEF names $unmatched nets or pins that the database does not have"
        grep -m3 -E "^\[WARNING STA-16(48|50)\]" "$log_dir/check_skew_$corner.log"
        cannot=1
        continue
    fi
    grep -E "^(Fault|check_skew: $corner)" "$log_dir/check_skew_$corner.log"
    if [ -z "$result" ]; then
        echo "check_skew: FAIL, the $corner session stopped without a result (status $status)"
        grep -m3 -E "^(\[ERROR|Error)" "$log_dir/check_skew_$corner.log"
        cannot=1
        continue
    fi
    echo "$result"
    case $status in
        0) ;;
        1) failed=1 ;;
        *) cannot=1 ;;
    esac
    skew=$(echo "$result" | sed -nE 's/.* skew ([0-9.]+) ps.*/\1/p')
    if [ -n "$skew" ] && { [ -z "$worst" ] || awk "BEGIN {exit !($skew > ${worst%% *})}"; }; then
        worst="$skew ps at $corner"
    fi
done

if [ $cannot -ne 0 ]; then
    echo "check_skew: FAIL, cannot run at every corner"
    exit 2
fi
if [ $failed -ne 0 ]; then
    echo "check_skew: FAIL, worst skew ${worst:-unknown}, limit 80 ps"
    exit 1
fi
echo "check_skew: PASS, worst skew $worst, limit 80 ps"
