# Hakea-IER functional mode

# clk_core, from the SoC clock generator
create_clock -name clk_core -period 7.8125 [get_ports clk_core]
set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_adc, forwarded by the ADC with its samples
create_clock -name clk_adc -period 125.0 [get_ports clk_adc]
set_clock_uncertainty -setup 0.23 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

# pclk, the APB clock
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.23 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Scan is off: the SoC ties test_mode and scan_en low outside test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hakea_ier_common.sdc]

source /opt/signoff/sdc.tcl
set core_budget [at_mean_arrival clk_core]
set apb_budget [at_mean_arrival pclk]

# Resets
# The three resets are asynchronous and released through synchronizers, so they get a
# bound of one core period to every flop they reach and no hold check.
set resets [get_ports {rst_core_n rst_adc_n presetn}]
set_max_delay 7.8125 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ADC
# The bus is launched by the ADC on clk_adc, so it is timed against the clk_adc pin.
set adc_inputs [get_ports {adc_valid adc_i[*] adc_q[*]}]
set_input_delay -clock clk_adc -max 28.0 $adc_inputs
set_input_delay -clock clk_adc -min 3.0 $adc_inputs

# Demodulators
set_output_delay {*}$core_budget -max 3.5 [get_ports {dm_valid[*] dm_i[*] dm_q[*]}]
set_output_delay {*}$core_budget -min 0.0 [get_ports {dm_valid[*] dm_i[*] dm_q[*]}]

# Radio sequencer
set_output_delay {*}$core_budget -max 4.3 [get_ports {hop_ch[*] hop_valid hop_sync}]
set_output_delay {*}$core_budget -min 0.0 [get_ports {hop_ch[*] hop_valid hop_sync}]
set_input_delay {*}$core_budget -max 4.3 [get_ports hop_ready]
set_input_delay {*}$core_budget -min 0.0 [get_ports hop_ready]
set_input_delay {*}$core_budget -max 3.1 [get_ports dwell_strobe]
set_input_delay {*}$core_budget -min 0.0 [get_ports dwell_strobe]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_budget -max 10.0 $apb_inputs
set_input_delay {*}$apb_budget -min 0.0 $apb_inputs
set_output_delay {*}$apb_budget -max 10.0 $apb_outputs
set_output_delay {*}$apb_budget -min 0.0 $apb_outputs

# Scan ports
# With scan_en low the chains are idle, so their ports only get a nominal budget of a
# quarter of the chain's clock period to keep every port constrained.
foreach {clock first last} {clk_core 0 15 clk_adc 16 16 pclk 17 17} {
    set budget [at_mean_arrival $clock]
    set quarter [expr {[get_property [get_clocks $clock] period] / 4.0}]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$budget -max $quarter [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$budget -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$budget -max $quarter [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$budget -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}
