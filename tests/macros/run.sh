#!/bin/sh
# Memory wrapper and macro model test
set -u
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/macros/run.sh [--fault or_write|idle_hold|write_first]" >&2
    exit 2
}

# Pick the models, with one replaced by a faulty copy on request
narrow=tb/models/fakeram_256x64.v
wide=tb/models/fakeram_256x128.v
queue=tb/models/fakeregfile_64x64.v
tag=clean
if [ $# -gt 0 ]; then
    [ $# -eq 2 ] && [ "$1" = "--fault" ] || usage
    tag=$2
    case $2 in
        or_write) narrow=tests/macros/faults/or_write.v ;;
        idle_hold) wide=tests/macros/faults/idle_hold.v ;;
        write_first) queue=tests/macros/faults/write_first.v ;;
        *) usage ;;
    esac
    echo "macros: fault $tag planted"
fi

# Check the tools
for tool in iverilog vvp verilator; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "MACROS FAIL: $tool is not installed"
        exit 1
    fi
done

build=${BUILD_DIR:-build/leaf/macros}/$tag
rm -rf "$build"
mkdir -p "$build"
sources="tests/macros/macro_tb.sv rtl/bpu_sram_256x64.sv rtl/bpu_sram_256x128.sv rtl/bpu_regfile_64x64.sv $narrow $wide $queue"
status=0

passed() {
    grep -q '^MACRO TEST PASS$' "$1" && ! grep -q 'MACRO TEST FAIL' "$1"
}

# Run four-state with Icarus
echo "macros: $(iverilog -V 2>&1 | head -n 1)"
if iverilog -g2012 -o "$build/macro_tb.vvp" -s macro_tb $sources >"$build/icarus.log" 2>&1 \
    && vvp -n "$build/macro_tb.vvp" >>"$build/icarus.log" 2>&1 && passed "$build/icarus.log"; then
    echo "macros: icarus passed"
else
    grep -E 'ERROR|FAIL|error' "$build/icarus.log" | head -n 10
    echo "macros: icarus failed, see $build/icarus.log"
    status=1
fi

# Run two-state with Verilator
echo "macros: $(verilator --version)"
if verilator --binary --timing -Wno-fatal --build-jobs 4 --Mdir "$build/verilator" --top-module macro_tb \
        -o macro_tb $sources >"$build/verilator.log" 2>&1 \
    && "$build/verilator/macro_tb" >>"$build/verilator.log" 2>&1 && passed "$build/verilator.log"; then
    echo "macros: verilator passed"
else
    grep -E 'ERROR|FAIL|%Error' "$build/verilator.log" | head -n 10
    echo "macros: verilator failed, see $build/verilator.log"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "MACROS PASS"
else
    echo "MACROS FAIL"
fi
exit $status
