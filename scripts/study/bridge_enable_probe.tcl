# ==========================================================================
# bridge_enable_probe.tcl: timed paths from held_error_q into the request
# registers of the register bridge
# ==========================================================================

# Run from the repository root on a placed database, for example:
#   RSJ_ODB=build/flow/results/asap7/rsj/base/3_place.odb \
#       openroad -no_splash -exit scripts/study/bridge_enable_probe.tcl
# Prints, for each group of fabric-domain request registers, how many of
# their data pins have a path from the core_clk register held_error_q. On
# R15's placement (RTL of commit 97bf201) it read 1 + 10 + 15 + 1 = 27
# paths; on R16's placement (request load written from the state and the
# synchronized signals alone) it read 0 for each group. Only the D pins
# that the pattern finds are counted (15 of the 32 held_write_data_q bits
# on both databases); the probe is a study, not a check.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob -nocomplain -directory $lib_dir "asap7sc7p5t_*_SS_nldm_*.lib*"] {
    if {[regexp {_(L|R|SL)VT_} $file] && ![string match *ccs* $file]} { read_liberty $file }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(RSJ_ODB)
read_sdc constraints/rsj_func.sdc
set from [get_pins -hierarchical *held_error_q*/CLK]
puts "from: [llength $from]"
foreach pat {held_write_q held_address_q held_write_data_q request_toggle_q} {
  set to [get_pins -hierarchical *u_bridge*${pat}*/D]
  if {![llength $to]} { set to [get_pins -hierarchical *${pat}*/D] }
  set p [find_timing_paths -from $from -to $to -unconstrained -group_path_count 100]
  puts "$pat: [llength $to] endpoints, [llength $p] paths from held_error_q"
}
