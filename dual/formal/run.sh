#!/bin/sh
# Proofs on the derivative's quality unit, run from the repository root: dual/formal/run.sh [BUILD]
set -eu
build=${1:-build}
work=$build/dual/formal
make -s dual-sources BUILD="$build" PYTHON=python3
rm -rf "$work"
mkdir -p "$work"
cp dual/formal/quality_enable.sby dual/formal/quality_props.sv dual/formal/sram_256x32_free.v \
    "$build/dual/src/rtl/ier_sram_256x32.sv" "$work/"

# The open reader takes no concurrent assertion, so the unit's own one comes out of the copy
# and quality_props.sv checks it as an immediate assertion.
sed '/take_is_not_replacement: assert property/,+1d' "$build/dual/src/rtl/ier_quality.sv" > "$work/ier_quality.sv"
if grep -q "assert property" "$work/ier_quality.sv"; then
    echo "FAIL: a concurrent assertion is left in ier_quality.sv" >&2
    exit 1
fi

# Planted fault: cfg_enable dropped from the load term of REPLACED
sed 's/^\(  assign offer_load = .*\) & cfg_enable;$/\1;/' "$work/ier_quality.sv" > "$work/ier_quality_fault.sv"
if cmp -s "$work/ier_quality.sv" "$work/ier_quality_fault.sv"; then
    echo "FAIL: the fault was not planted" >&2
    exit 1
fi

cd "$work"
sby -f -j 3 quality_enable.sby
