# ==========================================================================
# rsj_faults.toml: planted faults for the own layout and gate checks
# ==========================================================================

# Each build damages one built file of the copy in place, and each command
# runs one own check on it. -D results=DIR points them at another set of
# flow results.

[vars]
results = "build/flow/results/asap7/rsj/base"
final   = "build/flow/results/asap7/rsj/eco"

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

[[fault]]
name    = "macro_upside_down"
needs   = ["$results/3_place.odb"]
build   = "openroad -no_splash -exit -threads 2 -python scripts/faults/flip_macro.py $results/3_place.odb $results/3_place.odb"
command = "openroad -no_splash -exit -threads 2 -python scripts/check_floorplan.py $results/3_place.odb"
says    = "FAIL  macros/orientation"
release = true

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The routed database is judged with its extraction. R09's clock-tree
# database fails this check unplanted (skew 90.9 ps at SS), because the ECO
# stage corrects the early skid clocks only on the routed layout.
[[fault]]
name    = "clock_centre_buffer_downsized"
needs   = ["$final/6_final.odb", "$final/6_final.spef"]
build   = "openroad -no_splash -exit -threads 2 -python scripts/faults/downsize_clock_buffer.py $final/6_final.odb $final/6_final.odb"
command = "RSJ_ODB=$final/6_final.odb RSJ_SPEF=$final/6_final.spef openroad -no_splash -exit -threads 2 scripts/check_clock_tree.tcl"
says    = "insertion"
release = true

# --------------------------------------------------------------------------
# Gate-level scan flush and X propagation
# --------------------------------------------------------------------------

[[fault]]
name    = "scan_inputs_swapped"
needs   = ["$final/6_final.v"]
build   = "python3 scripts/faults/swap_scan_inputs.py $final/6_final.v $final/6_final.v"
command = "make --no-print-directory check-scan-flush RSJ_NETLIST=$final/6_final.v"
says    = "FAIL: scan_core_out[0] traces back to scan_core_in[1], not scan_core_in[0]"
release = true

[[fault]]
name    = "intake_ready_without_reset"
needs   = ["$final/6_final.v"]
build   = "python3 scripts/faults/hold_control_register.py $final/6_final.v $final/6_final.v u_intake.ready_q"
command = "make --no-print-directory check-xprop RSJ_NETLIST=$final/6_final.v"
says    = "FAIL: 15 of 16 control outputs known by the deadline"
release = true

# --------------------------------------------------------------------------
# IR maps
# --------------------------------------------------------------------------

# The last row of a voltage file loses its last field, as in a file cut
# short. The sustained run's voltage files stand in for sign-off's, because
# a full sign-off run empties its own folder before the faults are planted.
[[fault]]
name    = "ir_voltages_truncated"
needs   = ["$final/6_final.odb", "build/irmap/sustained/ir/VDD.voltage.csv", "build/irmap/sustained/ir/VSS.voltage.csv"]
build   = "sed -i '$ s/,[^,]*$//' build/irmap/sustained/ir/VSS.voltage.csv"
command = "openroad -no_splash -exit -threads 2 -python flow/scripts/ir_map.py --voltages build/irmap/sustained/ir --odb $final/6_final.odb --out build/faults/ir_map/ir_drop.png --summary build/faults/ir_map/summary.txt --label 'sustained voltages'"
says    = "5 fields where the header has 6"
release = true

[[fault]]
name    = "ir_activity_from_failed_bench"
needs   = ["$final/6_final.odb", "$final/6_final.spef", "build/irmap/sustained/sim/run.log",
           "build/irmap/sustained/sim/sustained.vcd"]
build   = "sed -i 's/^BENCH PASS$/BENCH FAIL/' build/irmap/sustained/sim/run.log"
command = "RSJ_ROOT=. RSJ_ODB=$final/6_final.odb RSJ_SPEF=$final/6_final.spef RSJ_VCD=build/irmap/sustained/sim/sustained.vcd RSJ_SIM_LOG=build/irmap/sustained/sim/run.log RSJ_SOURCES=signoff/rsj_bumps.toml RSJ_OUT=build/faults/ir_sustained openroad -no_splash -exit -threads 2 flow/scripts/ir_sustained.tcl"
says    = "does not end in BENCH PASS"
release = true

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

# The fast model is replaced by the slow one, as a model written with the
# slow corner's libraries loaded would be.
[[fault]]
name    = "fast_model_from_slow_corner"
needs   = ["build/views/rsj.odb", "build/views/rsj.spef", "views/rsj_SS.lib", "views/rsj_FF.lib"]
build   = "cp views/rsj_SS.lib views/rsj_FF.lib"
command = "make --no-print-directory check-timing-model RSJ_VIEWS_CHECK_CORNERS=FF"
says    = "check_timing_model: FAIL"
release = true

# The early model is replaced by the late one, as write_timing_model alone
# would give it.
[[fault]]
name    = "early_model_with_late_arcs"
needs   = ["build/views/rsj.odb", "build/views/rsj.spef", "views/rsj_FF.lib", "views/rsj_FF_early.lib"]
build   = "cp views/rsj_FF.lib views/rsj_FF_early.lib"
command = "make --no-print-directory check-timing-model RSJ_VIEWS_CHECK_CORNERS=FF"
says    = "(early model): model"
release = true
