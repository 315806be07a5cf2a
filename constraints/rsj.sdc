# ==========================================================================
# rsj.sdc: clocks, ports and crossings of rsj
# ==========================================================================

# The mode file sets ::rsj_mode to func, shift or flow before sourcing this
# file. Times are in ps, capacitances in fF.
if {![info exists ::rsj_mode] || $::rsj_mode ni {func shift flow}} {
    error "rsj.sdc: set ::rsj_mode to func, shift or flow first"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

if {$::rsj_mode eq "shift"} {
    set core_period   10000
    set fabric_period 10000
} else {
    set core_period   1111
    set fabric_period 2000
}

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

# Functional mode: scan is off.
if {$::rsj_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Shift mode: every scan flop takes its scan input and the reset synchronizers are bypassed.
if {$::rsj_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side   [at_mean_arrival core_clk]
set fabric_side [at_mean_arrival fabric_clk]

proc rsj_budget {side budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay  {*}$side -max $budget $inputs
        set_input_delay  {*}$side -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$side -max $budget $outputs
        set_output_delay {*}$side -min 0       $outputs
    }
}

set fabric_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_fabric_in[*]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_fabric_out[*]}]

# --------------------------------------------------------------------------
# core_clk interfaces
# --------------------------------------------------------------------------

if {$::rsj_mode eq "shift"} {
    rsj_budget $core_side 3000 \
        [get_ports {pl*_req_ready pl*_rsp_valid pl*_rsp_hdr[*] pl*_rsp_data[*] hw*_ready desc_valid desc_data[*] cpl_ready scan_core_in[*]}] \
        [get_ports {pl*_req_valid pl*_req_data[*] pl*_rsp_ready hw*_valid hw*_addr[*] hw*_data[*] hw*_strb[*] desc_ready cpl_valid cpl_data[*] scan_core_out[*]}]
} else {
    # Plane request and response, north edge
    rsj_budget $core_side 444 \
        [get_ports {pl*_req_ready pl*_rsp_valid pl*_rsp_hdr[*] pl*_rsp_data[*]}] \
        [get_ports {pl*_req_valid pl*_req_data[*] pl*_rsp_ready}]

    # Host write, south edge
    rsj_budget $core_side 555 \
        [get_ports {hw*_ready}] \
        [get_ports {hw*_valid hw*_addr[*] hw*_data[*] hw*_strb[*]}]

    # Descriptor and completion, west edge
    rsj_budget $core_side 500 \
        [get_ports {desc_valid desc_data[*] cpl_ready}] \
        [get_ports {desc_ready cpl_valid cpl_data[*]}]

    # Scan ports are observed only by the tester. In functional modes they
    # are held to the west edge's 500 ps so that their paths stay short.
    rsj_budget $core_side 500 [get_ports {scan_core_in[*]}] [get_ports {scan_core_out[*]}]
}

# The flow leaves the scan controls free, so that the shift paths and the
# scan enable tree are repaired with the functional ones.
if {$::rsj_mode eq "flow"} {
    rsj_budget $core_side 500 [get_ports {scan_en scan_mode}] {}
}

# --------------------------------------------------------------------------
# fabric_clk interfaces
# --------------------------------------------------------------------------

if {$::rsj_mode eq "shift"} {
    rsj_budget $fabric_side 3000 $fabric_inputs $fabric_outputs
} else {
    # AHB-Lite register port, west edge
    rsj_budget $fabric_side 800 $fabric_inputs $fabric_outputs
}

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------

set asynchronous_inputs [get_ports {plane_down[*] core_rst_n fabric_rst_n}]

# A zero input delay gives the timer a start point on the clock that samples
# each input. The bound below replaces a budget.
set_input_delay {*}$core_side   0 [get_ports {plane_down[*] core_rst_n}]
set_input_delay {*}$fabric_side 0 [get_ports fabric_rst_n]

# plane_down and both resets are asynchronous and enter only 2-flop
# synchronizers, so they are bounded to one core_clk period instead of a budget.
set_max_delay 1111 -ignore_clock_latency -from $asynchronous_inputs

# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from $asynchronous_inputs

# --------------------------------------------------------------------------
# Clock crossing
# --------------------------------------------------------------------------

# The AHB bridge crosses by a toggle request and acknowledge through 2-flop
# synchronizers, with its data held until acknowledged. Each direction is
# bounded to one core_clk period so that no crossing outlives a synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Held data and synchronizer inputs have no hold relation across the clocks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Same bound for the acknowledge and read data back to the AHB side.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Held data and synchronizer inputs have no hold relation across the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
