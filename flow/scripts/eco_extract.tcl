# ==========================================================================
# eco_extract.tcl: extraction of the routed database before the ECO pass
# ==========================================================================

# Runs through the ORFS 'run' target of the ECO variant, in a session of its
# own: RSJ_ECO_SOURCE/5_route.odb is extracted with the platform's rules
# into the variant's 6_eco_source.spef, which eco.tcl reads. The ECO
# session itself must not extract before it routes: OpenRCX rewrites the
# routed wires of the database that it extracts (on R09's, 4,797,212 wire
# entries became 893,927), and the three R14a attempts that extracted in
# their own session read over 700,000 violations in the first pass of their
# detailed route (record R14, section 4).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RSJ_ECO_SOURCE)/5_route.odb
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco_source.spef
