# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The above-row SRAM has a typical view only, so it carries 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT LOADS
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK PORTS
set core [at_mean_arrival clk]

set pixel_budget [expr {0.65 * $clk_period}]
set pixel_inputs [get_ports {pix?_valid pix?_data[*]}]
set_input_delay {*}$core -max $pixel_budget $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max $pixel_budget [get_ports pix?_ready]
set_output_delay {*}$core -min 0 [get_ports pix?_ready]

set writeback_budget [expr {0.45 * $clk_period}]
set writeback_outputs [get_ports {wb?_valid wb?_data[*] wb?_pos[*]}]
set_input_delay {*}$core -max $writeback_budget [get_ports wb?_ready]
set_input_delay {*}$core -min 0 [get_ports wb?_ready]
set_output_delay {*}$core -max $writeback_budget $writeback_outputs
set_output_delay {*}$core -min 0 $writeback_outputs

set scan_budget [expr {0.40 * $clk_period}]
set scan_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# HCLK PORTS
set bus [at_mean_arrival hclk]
set bus_budget [expr {0.40 * $hclk_period}]
set bus_inputs [get_ports {hresetn hsel htrans[*] hwrite hsize[*] hburst[*] hprot[*] haddr[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus -max $bus_budget $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max $bus_budget $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Every chain's head begins with hclk registers, so the scan inputs are
# timed against hclk, as a crossing to clk would count the reference pin's
# latency against a bound that ignores latency.
set scan_in_budget [expr {0.40 * $hclk_period}]
set_input_delay {*}$bus -max $scan_in_budget [get_ports scan_in[*]]
set_input_delay {*}$bus -min 0 [get_ports scan_in[*]]

# TCK PORTS
# TDO leaves on the falling edge and is captured outside on the next rising
# edge, so its output delay counts from the rising edge.
set tap [at_mean_arrival tck]
set tap_budget [expr {0.40 * $tck_period}]
set_input_delay {*}$tap -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# ASYNCHRONOUS RESETS
# rst_n enters a two-flop synchronizer, so only its wire to the first stage is
# bounded, and hold is not checked.
set_max_delay 680.3 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP directly and may be released at any time, so its wire
# to the TAP flops is bounded to a tenth of the TCK period, without hold.
set_max_delay 2000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# TCK CROSSINGS
# tck is asynchronous to clk. Every crossing goes through a two-flop
# synchronizer or is held data qualified by one, so the path is bounded to one
# clk period to keep a bus within one sample, and its hold check is dropped.
set_max_delay 680.3 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The BIST done flag and the fail flags back to the TAP, bounded alike.
set_max_delay 680.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
