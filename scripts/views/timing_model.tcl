# Liberty model of one mode at one corner

source scripts/views/libraries.tcl
source scripts/views/output_arcs.tcl
set design $::env(VIEWS_TOP)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(VIEWS_THREADS)

# Load the routed block at the corner
read_corner_libraries $corner
read_db $::env(VIEWS_LAYOUT)/6_final.odb

# Time it as sign-off does
if {[info exists ::env(VIEWS_HOOKS)] && $::env(VIEWS_HOOKS) ne ""} {
  source $::env(VIEWS_HOOKS)
  puts "views: sourced $::env(VIEWS_HOOKS)"
}
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# Report what the model stands for
report_worst_slack -max
report_worst_slack -min
report_clock_latency -digits 1

# Record the ports with and without the output-started arcs
# The padding step adds the larger difference of the two input slews to the model. The
# last slew, 0 ps, is the one the SDC leaves at the inputs, so the model is written as before.
record_output_arc_figures $::env(VIEWS_FIGURES) {160 0}

# Write the model
# The SDC has no driving cell, so the input transition indexes every arc and the clock
# port's own drive is left to the top.
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $::env(VIEWS_LIBERTY)
puts "views: wrote $::env(VIEWS_LIBERTY)"
