# Hakea-IER scan shift mode

# Clocks
# The tester runs every clock at 25 MHz during shift.
foreach clock {clk_core clk_adc pclk} {
    create_clock -name $clock -period 40.0 [get_ports $clock]
    set_clock_uncertainty -setup 0.23 [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# The tester holds test_mode and scan_en high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hakea_ier_common.sdc]

source /opt/signoff/sdc.tcl
set core_budget [at_mean_arrival clk_core]
set apb_budget [at_mean_arrival pclk]

# Resets
# test_mode takes every reset straight from its pin to all flops of the domain. The
# tester keeps the resets still during shift, so half a test cycle bounds the reset
# trees and no hold check applies.
set resets [get_ports {rst_core_n rst_adc_n presetn}]
set_max_delay 20.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan chains
# The tester drives scan_in within the first quarter of the 40 ns cycle. scan_out is
# valid from 30 ns after the shift edge until the next one, so the tester strobes it in
# the last quarter. Both count from the mean clock arrival of the chain's registers.
foreach {clock first last} {clk_core 0 15 clk_adc 16 16 pclk 17 17} {
    set budget [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$budget -max 10.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$budget -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$budget -max 10.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$budget -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# Functional ports
# Functional ports keep their functional budgets during shift, which all fit the 40 ns
# test cycle. The tester drives the ADC bus, so it counts from the mean clock arrival
# like every other port.
set adc_budget [at_mean_arrival clk_adc]
set adc_inputs [get_ports {adc_valid adc_i[*] adc_q[*]}]
set_input_delay {*}$adc_budget -max 28.0 $adc_inputs
set_input_delay {*}$adc_budget -min 3.0 $adc_inputs

set_output_delay {*}$core_budget -max 3.5 [get_ports {dm_valid[*] dm_i[*] dm_q[*]}]
set_output_delay {*}$core_budget -min 0.0 [get_ports {dm_valid[*] dm_i[*] dm_q[*]}]
set_output_delay {*}$core_budget -max 4.3 [get_ports {hop_ch[*] hop_valid hop_sync}]
set_output_delay {*}$core_budget -min 0.0 [get_ports {hop_ch[*] hop_valid hop_sync}]
set_input_delay {*}$core_budget -max 4.3 [get_ports hop_ready]
set_input_delay {*}$core_budget -min 0.0 [get_ports hop_ready]
set_input_delay {*}$core_budget -max 3.1 [get_ports dwell_strobe]
set_input_delay {*}$core_budget -min 0.0 [get_ports dwell_strobe]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_budget -max 10.0 $apb_inputs
set_input_delay {*}$apb_budget -min 0.0 $apb_inputs
set_output_delay {*}$apb_budget -max 10.0 $apb_outputs
set_output_delay {*}$apb_budget -min 0.0 $apb_outputs
