# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Shift mode holds the scan enable high at the scan flops only, so that they
# capture their scan inputs. The clock gates share the pin name but are left
# free, because OpenSTA passes no clock edge through a gate whose test enable is
# held at a constant. The functional mode leaves the scan enable free, which
# also times the shift paths and their hold at the functional period.
if {$shift} {
    set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
    if {[llength $scan_flops]} {
        set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
    }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west, channel estimator
set_input_delay {*}$outside -max 470 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# east, feedback packer
set_output_delay {*}$outside -max 415 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# South, reset and test controller. The reset and the scan ports are driven
# from or sampled by registers of the SoC on this clock, which take half the
# period, and the block's half carries the reset to every region. The scan
# enable is registered beside the block, so the SoC takes a fifth of the period
# and the block the rest for its tree to every scan flop and clock gate.
set south [expr {0.5 * $period}]
set_input_delay {*}$outside -max $south [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$outside -max $south [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
