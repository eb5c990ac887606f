# ======================================================================
# tbaq_shared.sdc
# Port groups, drivers, loads and derates
# ======================================================================

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

set clock_ports     [get_ports {clk hclk tck}]
set async_resets    [get_ports {rst_n trst_n}]

set sample_inputs   [get_ports {smp_valid smp_i[*] smp_q[*] smp_line_start}]
set sample_outputs  [get_ports {smp_ready}]

set code_inputs     [get_ports {code_ready}]
set code_outputs    [get_ports {code_valid code_data[*] code_last}]

set ahb_inputs      [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs     [get_ports {hreadyout hrdata[*] hresp irq}]

set tap_inputs      [get_ports {tms tdi}]
set tap_outputs     [get_ports {tdo}]

set scan_controls   [get_ports {scan_en test_mode}]
set scan_inputs     [get_ports {scan_in[*]}]
set scan_outputs    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Drivers and loads, clocks included
# ----------------------------------------------------------------------

# The hand-off timing views leave the driver out, since their models would
# count it into every arc
if {![info exists ::views_without_driver]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# Derates and electrical limits
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
