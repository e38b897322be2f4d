#!/bin/sh
# Register port crossing test
set -u
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/regs/run.sh [--fault take_in_reset|ack_in_reset|double_take]" >&2
    exit 2
}

# Check the tools
for tool in iverilog vvp verilator; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "REGS FAIL: $tool is not installed"
        exit 1
    fi
done

tag=clean
if [ $# -gt 0 ]; then
    [ $# -eq 2 ] && [ "$1" = "--fault" ] || usage
    tag=$2
fi
build=${BUILD_DIR:-build/leaf/regs}/$tag
rm -rf "$build"
mkdir -p "$build"

# Plant a fault in a copy of the register port on request
regs=rtl/bpu_regs.sv
if [ "$tag" != clean ]; then
    case $tag in
        take_in_reset) edit='s/ & ~core_reset;$/;/' ;;
        ack_in_reset) edit='s/ack_level <= request_seen & (access_pending | ack_level);/ack_level <= request_seen \& (access_pending | ack_level) \& ~core_reset;/' ;;
        double_take) edit='s/ & ~ack_level & ~core_reset;$/ \& ~core_reset;/' ;;
        *) usage ;;
    esac
    sed "$edit" rtl/bpu_regs.sv >"$build/bpu_regs.sv"
    if cmp -s rtl/bpu_regs.sv "$build/bpu_regs.sv"; then
        echo "REGS FAIL: fault $tag does not apply to rtl/bpu_regs.sv"
        exit 1
    fi
    regs=$build/bpu_regs.sv
    echo "regs: fault $tag planted"
fi
sources="tests/regs/regs_tb.sv $regs rtl/bpu_sync.sv"
status=0

passed() {
    grep -q '^REGS TEST PASS$' "$1" && ! grep -q 'REGS TEST FAIL' "$1"
}

# Run four-state with Icarus
echo "regs: $(iverilog -V 2>&1 | head -n 1)"
if iverilog -g2012 -o "$build/regs_tb.vvp" -s regs_tb $sources >"$build/icarus.log" 2>&1 \
    && vvp -n "$build/regs_tb.vvp" >>"$build/icarus.log" 2>&1 && passed "$build/icarus.log"; then
    echo "regs: icarus passed"
else
    grep -E 'ERROR|FAIL|error' "$build/icarus.log" | head -n 10
    echo "regs: icarus failed, see $build/icarus.log"
    status=1
fi

# Run two-state with Verilator
echo "regs: $(verilator --version)"
if verilator --binary --timing -Wno-fatal --build-jobs 4 --Mdir "$build/verilator" --top-module regs_tb \
        -o regs_tb $sources >"$build/verilator.log" 2>&1 \
    && "$build/verilator/regs_tb" >>"$build/verilator.log" 2>&1 && passed "$build/verilator.log"; then
    echo "regs: verilator passed"
else
    grep -E 'ERROR|FAIL|%Error' "$build/verilator.log" | head -n 10
    echo "regs: verilator failed, see $build/verilator.log"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "REGS PASS"
else
    echo "REGS FAIL"
fi
exit $status
