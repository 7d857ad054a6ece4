#!/bin/sh
# Proofs that mutant survivors of the derivative change no output, run from the repository
# root: dual/formal/mutant_proofs.sh [BUILD]
set -eu
build=${1:-build}
src=$build/dual/src
rtl=$src/rtl
work=$build/dual/mutant_proofs
make -s dual-sources BUILD="$build" PYTHON=python3
rm -rf "$work"
mkdir -p "$work"
cp dual/formal/survey_read.sby dual/formal/survey_read_props.sv dual/formal/sram_512x32_shared.sv \
    dual/formal/seq_period.sby dual/formal/seq_period_props.sv dual/formal/sram_256x32_free.v \
    dual/formal/survey_mutants.sby dual/formal/survey_mutants_props.sv dual/formal/sram_512x32_miter.sv \
    dual/formal/seq_survey.sby dual/formal/seq_survey_props.sv dual/formal/intake_ticks.sby \
    dual/formal/intake_ticks_props.sv dual/formal/seq_twiddles.sby dual/formal/seq_twiddles_props.sv \
    dual/formal/lane_twiddles.sby dual/formal/lane_twiddles_props.sv dual/formal/regs_lanes.sby \
    dual/formal/regs_lanes_props.sv dual/formal/sram_512x64_free.v dual/formal/free_products.v \
    dual/formal/free_constant.v dual/formal/clock_gate_cell.sv \
    "$rtl/ier_pkg.sv" "$rtl/ier_clock_gate.sv" "$rtl/ier_survey.sv" "$rtl/ier_sram_512x32.sv" \
    "$rtl/ier_seq.sv" "$rtl/ier_sram_256x32.sv" "$rtl/ier_mask.sv" "$rtl/ier_intake.sv" \
    "$rtl/ier_reset_catch.sv" "$rtl/ier_sync.sv" "$rtl/ier_regs.sv" "$rtl/ier_lane.sv" \
    "$rtl/ier_lane_intake.sv" "$rtl/ier_fft.sv" "$rtl/ier_cmul.sv" "$rtl/ier_sram_512x64.sv" "$work/"
cp "$src/tb/hakea_ier_tb.sv" "$work/"
cd "$work"

# Edited copy that must differ from its source
edit() {
    sed "$3" "$1" > "$2"
    if cmp -s "$1" "$2"; then
        echo "FAIL: the edit of $1 into $2 changed nothing" >&2
        exit 1
    fi
}

# Lines of a file that match a pattern, which must be exactly the expected ones
lines_are() {
    found=$(grep -E "$2" "$1" || true)
    if [ "$found" != "$3" ]; then
        echo "FAIL: $1 has other lines than expected for $2:" >&2
        echo "$found" >&2
        exit 1
    fi
}

# Operating conditions that the proofs take from the bench: every run holds test_mode at 0,
# clk_adc rises on every 16th core edge, and pclk's period of 25 ns, lengthened at times, is
# more than three core cycles of 7.8125 ns.
lines_are hakea_ier_tb.sv 'test_mode *(=|<=)|^ *(force|release) ' "    test_mode = 1'b0;"
lines_are hakea_ier_tb.sv 'clk_adc *(=|<=)' "  logic clk_adc = 1'b0;
      if (cycle % 16 == 0) clk_adc = 1'b1;
      if (cycle % 16 == 8) clk_adc = 1'b0;"
lines_are hakea_ier_tb.sv '^ *(longint )?cycle *(=|<=) ' "  longint cycle = 0;
      cycle = cycle + 1;"
lines_are hakea_ier_tb.sv 'PCLK_PERIOD *=|period_ns *=|pclk *(=|<=)|#\(PCLK' "  localparam real PCLK_PERIOD = 25.0;
  real period_ns = 7.8125;
  logic pclk = 1'b0;
    void'(\$value\$plusargs(\"period_ns=%f\", period_ns));
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0 + pclk_shift);"
lines_are hakea_ier_tb.sv 'pclk_shift *=' "  realtime pclk_shift = 0.0;
      pclk_shift = 0.0;
    pclk_shift = start - next_fall - PCLK_PERIOD;
    pclk_shift = pclk_shift - PCLK_PERIOD * \$floor(pclk_shift / PCLK_PERIOD);"

# Sign-off runs the bench at the core clock's period in the design description.
core_period=$(python3 -c "import json; print([c['period_ns'] for c in json.load(open('../design.json'))['clocks'] if c['port'] == 'clk_core'][0])")
if [ "$core_period" != 7.8125 ]; then
    echo "FAIL: the core clock period is $core_period ns, not the 7.8125 ns the proofs take" >&2
    exit 1
fi

# Survivor 15: the power store's read data register loads in every cycle
# survey_read compares the read data only where the survey takes it, so a new reader fails here.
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

# Survivors 15, 17 and 20 in the whole survey. The mutated copy of survivor 15 takes the mutated
# wrapper, 17 counts the fine histogram outside FINE, and 20 loads code_second in the cycles
# without a sum.
edit ier_survey.sv ier_survey_renamed.sv 's/^module ier_survey #(/module ier_survey_mutant #(/'
edit ier_survey_renamed.sv ier_survey_mutant15.sv 's/^    ier_sram_512x32 u_power ($/    ier_sram_512x32_mutant u_power (/'
edit ier_survey_renamed.sv ier_survey_mutant17.sv \
    "s/^        end else if (state == FINE \&\& sweep_valid\[2\] \&\& /        end else if (1'b1 \&\& sweep_valid[2] \&\& /"
mutant20='/^      code_second <= sum_second;$/d
s/^    if (sum_valid) begin$/    if (!sum_valid) begin\n      code_second <= sum_second;\n    end\n    if (sum_valid) begin/'
edit ier_survey_renamed.sv ier_survey_mutant20.sv "$mutant20"

# Planted faults: the mutated survey no longer holds the histogram clock on from the second
# block's start, and the sum takes the second-block flag of the cycle after the bin, in both
# copies, so that only the mutation makes them differ.
edit ier_survey_mutant17.sv ier_survey_mutant17_fault.sv "s/^        hist_on <= 1'b1;\$/        hist_on <= hist_on;/"
edit ier_survey.sv ier_survey_second_fault.sv 's/^    sum_second <= bin_second\[2\];$/    sum_second <= bin_second[1];/'
edit ier_survey_second_fault.sv ier_survey_second_fault_renamed.sv 's/^module ier_survey #(/module ier_survey_mutant #(/'
edit ier_survey_second_fault_renamed.sv ier_survey_mutant20_fault.sv "$mutant20"

# Planted faults in the sequencer's reset values: the second-block flag, the delay line and
# the busy flag come out of reset set.
edit ier_seq.sv ier_seq_start_fault.sv "s/^      job_second       <= 1'b0;\$/      job_second       <= 1'b1;/"
edit ier_seq.sv ier_seq_power_fault.sv "/^    if (!rst_n) begin\$/{n;s/^      line_valid <= '0;\$/      line_valid <= '1;/}"
edit ier_seq.sv ier_seq_timing_fault.sv "/^    if (!rst_n) begin\$/{n;s/^      busy        <= 1'b0;\$/      busy        <= 1'b1;/}"

# Planted fault: the intake's read pointer steps by two
edit ier_intake.sv ier_intake_fault.sv "s/^  assign read_bin_next = read_bin + 3'd1;\$/  assign read_bin_next = read_bin + 3'd2;/"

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

# Survivor 27: the inverse twiddle valid held at 1
edit ier_seq_renamed.sv ier_seq_mutant27.sv "s/^      twiddle_valid = radix4 \&\& line_valid\[TAP_TW_I\];\$/      twiddle_valid = radix4 \&\& 1'b1;/"

# Multipliers of the lane proof: any product, which the proof gives both copies alike for the
# same operands
edit ier_cmul.sv ier_cmul_free.sv "s/^    ac      <= 32'(\$signed(a) \* \$signed(c));\$/    ac      <= product[31:0];/
s/^    bs      <= 32'(\$signed(b) \* \$signed(s));\$/    bs      <= product[63:32];/
s/^    bc      <= 32'(\$signed(b) \* \$signed(c));\$/    bc      <= product[95:64];/
s/^    as      <= 32'(\$signed(a) \* \$signed(s));\$/    as      <= product[127:96];/
s/^  logic signed \[17:0\] im_scaled;\$/  logic signed [17:0] im_scaled;\n  logic [127:0]       product;\n\n  free_products u_products (\n    .value (product)\n  );/"

# Planted faults: the mutated sequencer's enable_rise follows ENABLE, the mutated lane's mask
# bank takes the inverted bit, and the register file takes any LANE_EN while enabled.
edit ier_seq_mutant27.sv ier_seq_mutant27_fault.sv 's/^  assign enable_rise = rise;$/  assign enable_rise = cfg_enable;/'
edit ier_mask.sv ier_mask_fault.sv 's/^module ier_mask (/module ier_mask_fault (/
s/^      bank\[mask_wr_bank\]\[mask_wr_pos\] <= mask_wr_bit;$/      bank[mask_wr_bank][mask_wr_pos] <= !mask_wr_bit;/'
edit ier_lane.sv ier_lane_fault.sv 's/^module ier_lane (/module ier_lane_fault (/
s/^  ier_mask u_mask ($/  ier_mask_fault u_mask (/'
edit ier_regs.sv ier_regs_fault.sv \
    "s/^        reg_error             = access_write \& cfg_enable \& (new_lane_en != cfg_lane_en);\$/        reg_error             = 1'b0;/"

# Proofs and faults, each task on its own so that its time is its own, in three runs side by
# side on four threads in all. The lane proof is the longest and has a thread to itself.
run() {
    threads=$1
    shift
    for proof in "$@"; do
        for task in $(sed -n '/^\[tasks\]$/,/^\[options\]$/{/^[a-z]/p}' "$proof.sby"); do
            sby -f -j "$threads" "$proof.sby" "$task" > "${proof}_$task.log" 2>&1 || true
        done
    done
}
run 1 lane_twiddles &
run 2 survey_mutants &
run 1 survey_read seq_period seq_survey intake_ticks seq_twiddles regs_lanes &
wait
cat ./*_*.log | grep "DONE\|failed assertion" || true

# A time-out, an error or an undecided run leaves no matching result and fails. Each fault
# must fail on the assertion that it was planted for.
failed=0
for task in survey_read_proof:PASS: survey_read_wrapper_fault:FAIL:[a-z]*_takes_same_word \
        survey_read_average_fault:FAIL:average_takes_same_word \
        survey_read_sweep_fault:FAIL:sweep_takes_same_word seq_period_proof:PASS: \
        seq_period_survey_fault:FAIL:same_survey seq_period_excision_fault:FAIL:same_excision \
        survey_mutants_proof_15:PASS: survey_mutants_fault_15:FAIL:read_line \
        survey_mutants_proof_17:PASS: survey_mutants_fault_17:FAIL:held_search \
        survey_mutants_proof_20:PASS: survey_mutants_fault_20:FAIL:second_held_in_line \
        seq_survey_proof:PASS: seq_survey_start_fault:FAIL:second_job_started \
        seq_survey_power_fault:FAIL:power_taps_follow_step seq_survey_timing_fault:FAIL:job_shape \
        intake_ticks_proof:PASS: intake_ticks_fault:FAIL:ticks_apart \
        seq_twiddles_proof:PASS: seq_twiddles_fault:FAIL:same_outputs \
        lane_twiddles_proof:PASS: lane_twiddles_fault:FAIL:held_bank \
        regs_lanes_proof:PASS: regs_lanes_fault:FAIL:lane_en_held; do
    name=${task%%:*}
    expected=${task#*:}
    assertion=${expected#*:}
    expected=${expected%:*}
    result=$(cut -d ' ' -f 1 "$name/status" 2>/dev/null || true)
    if [ -n "$assertion" ] && [ "$result" = FAIL ] \
            && ! grep -q "failed assertion .*[.]$assertion at " "$name/logfile.txt"; then
        result="FAIL elsewhere"
    fi
    seconds=$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$/\1/p' "$name/logfile.txt" 2>/dev/null || true)
    echo "$name: ${result:-no result} (expected $expected${assertion:+ on $assertion}), ${seconds:-?} s"
    if [ "$result" != "$expected" ]; then
        failed=1
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "FAIL: a mutant proof or a planted fault ended otherwise than expected, see $work" >&2
    exit 1
fi
