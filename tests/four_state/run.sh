#!/bin/sh
# Four-state reset simulation of the top level
set -u
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/four_state/run.sh [--fault core_reset|reg_reset]" >&2
    exit 2
}

# Take the fault from the command line or from FOUR_STATE_FAULT
fault=${FOUR_STATE_FAULT:-none}
if [ $# -gt 0 ]; then
    [ $# -eq 2 ] && [ "$1" = "--fault" ] || usage
    fault=$2
fi
case $fault in
    none|core_reset|reg_reset) ;;
    *) usage ;;
esac

# Check the tools
for tool in iverilog vvp python3; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "FOUR STATE FAIL: $tool is not installed"
        exit 1
    fi
done

# List the RTL in design.json order
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
    echo "FOUR STATE FAIL: design.json has no file list"
    exit 1
}

build=${BUILD_DIR:-build/four_state}/$fault
rm -rf "$build"
mkdir -p "$build"
models="tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v tests/four_state/kit_cells.v"

# Build with Icarus
echo "four_state: $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$build/bpu_reset_tb.vvp" -s bpu_reset_tb tests/four_state/bpu_reset_tb.sv $rtl $models \
        >"$build/build.log" 2>&1; then
    grep -v 'sorry: constant selects' "$build/build.log" | head -n 20
    echo "four_state: Icarus could not build the RTL, see $build/build.log"
    echo "FOUR STATE FAIL"
    exit 1
fi

# Run and pass only on the closing line
echo "four_state: running"
vvp -n "$build/bpu_reset_tb.vvp" +fault="$fault" >"$build/run.log" 2>&1
grep -E '^(four_state|ERROR)' "$build/run.log"
if grep -q '^FOUR STATE PASS$' "$build/run.log" && ! grep -q -e '^ERROR' -e 'FOUR STATE FAIL' "$build/run.log"; then
    echo "FOUR STATE PASS"
    exit 0
fi
echo "four_state: see $build/run.log"
echo "FOUR STATE FAIL"
exit 1
