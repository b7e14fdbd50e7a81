# Lane timing view and abstract

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without port drivers
# write_timing_model counts an input's driving cell into every arc, which
# would make the lane look slower to the top than it is.
set ::env(LTM_NO_DRIVERS) 1
read_sdc $::env(SDC_FILE)

# Estimate the wires
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the views
puts "abstract: writing the $corner view of $stage"
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
