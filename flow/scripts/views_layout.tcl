# ==========================================================================
# views_layout.tcl: abstract, netlist and parasitics of rsj
# ==========================================================================

# Run from the repository root:
#   RSJ_VIEWS_ODB=... RSJ_VIEWS_OUT=... openroad -exit views_layout.tcl
# RSJ_VIEWS_LEF names the abstract.

set odb_file $::env(RSJ_VIEWS_ODB)
set out      $::env(RSJ_VIEWS_OUT)
set lef_file $::env(RSJ_VIEWS_LEF)

read_db $odb_file

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

# Taps, fillers and decaps have only supply pins and stay out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
        if {![llength $signals]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $out/rsj.v

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# Each layer that the block uses is blocked over the whole outline. Signals
# are routed on M2 to M7 and the supply straps cover M8 and M9, so the top
# routes around the block.
write_abstract_lef -bloat_occupied_layers $lef_file

set source [open $lef_file]
set text [read $source]
close $source
set target [open $lef_file w]
puts $target "# [file tail $lef_file]: abstract of rsj, written by flow/scripts/views_layout.tcl from $odb_file"
puts -nonewline $target $text
close $target

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Same extraction as sign-off: the kit's rules, which hold one corner, and
# the kit's via resistances (setRC.tcl, in ohms here). Extraction reads the
# via resistances from the database, which another flow may have left unset.
# Nothing is written to the database afterwards, because extraction drops
# the router's patches.
set via_ohms {
    V1 17.2   V2 17.2   V3 17.2
    V4 11.8   V5 11.8
    V6 8.2    V7 8.2
    V8 6.3
}
dict for {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/rsj.spef
