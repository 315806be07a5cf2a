# ==========================================================================
# power_whatif.tcl: own virus power with threshold voltage swaps
# ==========================================================================

# Study script of record R14, section 2.1; not part of the flow. Reads
# RSJ_STUDY_ODB with its extraction RSJ_STUDY_SPEF at TT, the functional
# constraints and the own virus activity RSJ_STUDY_VCD (the pin file that
# make ir-virus writes), reports power, then again after each swap:
#   registers   every SDFHx1 from LVT to RVT
#   clock       and every SLVT clock buffer to LVT
# or, with RSJ_STUDY_CASE=leaves, only the SLVT buffers that drive a
# register or macro input pin, to LVT and then to RVT. Run from the
# repository root with openroad.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob -directory $lib_dir "asap7sc7p5t_*_TT_nldm_*.lib*"] {
    if {[regexp {_(L|R|SL)VT_} $file]} { read_liberty $file }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(RSJ_STUDY_ODB)
read_spef $::env(RSJ_STUDY_SPEF)
set ::clock_tree_built 1
read_sdc constraints/rsj_func.sdc
read_vcd -scope rsj_tb/dut $::env(RSJ_STUDY_VCD)
report_power

if {[info exists ::env(RSJ_STUDY_CASE)] && $::env(RSJ_STUDY_CASE) eq "leaves"} {
    set leaves {}
    foreach inst [get_cells -filter "ref_name =~ BUF*_SL"] {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set ref [get_property [$load instance] ref_name]
            if {[string match SDF* $ref] || [string match fakereg* $ref]} { lappend leaves $inst; break }
        }
    }
    foreach vt {L R} {
        foreach inst $leaves { replace_cell $inst [regsub {_(SL|L)$} [get_property $inst ref_name] _$vt] }
        puts "power_whatif: [llength $leaves] buffers to $vt"
        report_power
    }
} else {
    set registers [get_cells -filter "ref_name == SDFHx1_ASAP7_75t_L"]
    foreach inst $registers { replace_cell $inst SDFHx1_ASAP7_75t_R }
    puts "power_whatif: [llength $registers] registers to RVT"
    report_power
    set buffers [get_cells -filter "ref_name =~ BUFx12f_ASAP7_75t_SL"]
    foreach inst $buffers { replace_cell $inst BUFx12f_ASAP7_75t_L }
    puts "power_whatif: [llength $buffers] clock buffers to LVT"
    report_power
}
