# ==========================================================================
# rsj_views.sdc: functional mode of rsj for its timing models
# ==========================================================================

# The models are written with bare ports, since the top times its own
# drivers and loads. rsj.sdc drives every input with BUFx4 and loads every
# output with 4 fF, and write_timing_model would count both into the arcs:
# a clock driver adds its delay to every arc, a data driver to that input's
# setup and hold, and an output load to the clock-to-output tables, which
# the top then indexes with its own load. Both commands are skipped while
# rsj.sdc is read here.
set ::rsj_mode func

rename ::set_driving_cell ::rsj_views_set_driving_cell
rename ::set_load ::rsj_views_set_load
proc ::set_driving_cell {args} {}
proc ::set_load {args} {}

source constraints/rsj.sdc

rename ::set_driving_cell {}
rename ::set_load {}
rename ::rsj_views_set_driving_cell ::set_driving_cell
rename ::rsj_views_set_load ::set_load
