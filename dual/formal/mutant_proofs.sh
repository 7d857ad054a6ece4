#!/bin/sh
# Proofs that mutant survivors 15 and 18 of the derivative change nothing that is used,
# run from the repository root: dual/formal/mutant_proofs.sh [BUILD]
set -eu
build=${1:-build}
rtl=$build/dual/src/rtl
work=$build/dual/mutant_proofs
make -s dual-sources BUILD="$build" PYTHON=python3
rm -rf "$work"
mkdir -p "$work"
cp dual/formal/survey_read.sby dual/formal/survey_read_props.sv dual/formal/sram_512x32_shared.sv \
    dual/formal/seq_period.sby dual/formal/seq_period_props.sv dual/formal/sram_256x32_free.v \
    dual/formal/clock_gate_cell.sv "$rtl/ier_pkg.sv" "$rtl/ier_clock_gate.sv" "$rtl/ier_survey.sv" \
    "$rtl/ier_sram_512x32.sv" "$rtl/ier_seq.sv" "$rtl/ier_sram_256x32.sv" "$work/"
cd "$work"

# Edited copy that must differ from its source
edit() {
    sed "$3" "$1" > "$2"
    if cmp -s "$1" "$2"; then
        echo "FAIL: the edit of $1 into $2 changed nothing" >&2
        exit 1
    fi
}

# Survivor 15: the power store's read data register loads in every cycle
# The proof compares the read data only where the survey takes it, so a new reader fails here.
if [ "$(grep -c 'power_rdata' ier_survey.sv)" -ne 5 ]; then
    echo "FAIL: ier_survey.sv uses power_rdata in a place the proof does not compare" >&2
    exit 1
fi

# Planted fault in both wrappers: the read register loads at the macro's read edge, not after it
edit ier_sram_512x32.sv ier_sram_512x32_fault.sv 's/^      read_q <= req_q & ~we_q;$/      read_q <= req \& ~we;/'

# Planted faults: the survey takes a bin's or a sweep's read data one cycle early
edit ier_survey.sv ier_survey_average_fault.sv \
    's/^      bin_valid <= {bin_valid\[1:0\], srv_pwr_valid};$/      bin_valid <= {bin_valid[0], srv_pwr_valid, srv_pwr_valid};/'
edit ier_survey.sv ier_survey_sweep_fault.sv \
    's/^      sweep_valid <= {sweep_valid\[1:0\], sweep_read};$/      sweep_valid <= {sweep_valid[0], sweep_read, sweep_read};/'

# Mutated copy of each wrapper. Only the mutation makes the faulty wrappers differ, so a mutant
# left unchanged would pass that fault.
for name in ier_sram_512x32 ier_sram_512x32_fault; do
    edit "$name.sv" "${name}_renamed.sv" 's/^module ier_sram_512x32 (/module ier_sram_512x32_mutant (/'
    edit "${name}_renamed.sv" "${name}_mutant.sv" "s/^    if (read_q) begin\$/    if (1'b1) begin/"
done

# Survivor 18: first_sample stuck at 0 in the period start
if [ "$(grep -c '\<period_start\>' ier_seq.sv)" -ne 4 ]; then
    echo "FAIL: ier_seq.sv uses period_start in a place the proof does not compare" >&2
    exit 1
fi

# Planted faults: an enable rise leaves the block records' indices, or sets the period count to 2
records="/^  \/\/ Block records/,/^  \/\/ Period start/"
rise_branch="/^    end else if (rise) begin\$/,/^    end else if (block_start) begin\$/"
edit ier_seq.sv ier_seq_survey_fault.sv "$records{$rise_branch{/^        record_index\[i\] <= 2'd2;\$/d}}"
edit ier_seq.sv ier_seq_excision_fault.sv "$records{$rise_branch{s/^      periods <= '0;\$/      periods <= 2'd2;/}}"

# Mutated copy of each version. The faults are in both copies, so only the mutation can make
# them differ.
for name in ier_seq ier_seq_survey_fault ier_seq_excision_fault; do
    edit "$name.sv" "${name}_renamed.sv" 's/^module ier_seq #(/module ier_seq_mutant #(/'
    edit "${name}_renamed.sv" "${name}_mutant.sv" \
        "s/^  assign period_start = block_start && !first_sample;\$/  assign period_start = block_start \&\& !1'b0;/"
done

# Proofs and faults
sby -f -j 3 survey_read.sby > survey_read.log 2>&1 || true
sby -f -j 3 seq_period.sby > seq_period.log 2>&1 || true
grep -h "DONE\|failed assertion" survey_read.log seq_period.log || true

# A time-out, an error or an undecided run leaves no matching result and fails. Each fault
# must fail on the assertion that it was planted for.
failed=0
for task in survey_read_proof:PASS: survey_read_wrapper_fault:FAIL:[a-z]*_takes_same_word \
        survey_read_average_fault:FAIL:average_takes_same_word \
        survey_read_sweep_fault:FAIL:sweep_takes_same_word seq_period_proof:PASS: \
        seq_period_survey_fault:FAIL:same_survey seq_period_excision_fault:FAIL:same_excision; do
    name=${task%%:*}
    expected=${task#*:}
    assertion=${expected#*:}
    expected=${expected%:*}
    result=$(cut -d ' ' -f 1 "$name/status" 2>/dev/null || true)
    if [ -n "$assertion" ] && [ "$result" = FAIL ] \
            && ! grep -q "failed assertion .*[.]$assertion at " "$name/logfile.txt"; then
        result="FAIL elsewhere"
    fi
    echo "$name: ${result:-no result} (expected $expected${assertion:+ on $assertion})"
    if [ "$result" != "$expected" ]; then
        failed=1
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "FAIL: a mutant proof or a planted fault ended otherwise than expected, see $work" >&2
    exit 1
fi
