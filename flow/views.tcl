# Hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# Read only the view's corner
# With several corners loaded, a fast timing model got the slow corner's clock to output.
if {$::env(VIEW) eq "liberty"} {
  set ::env(CORNERS) $::env(VIEW_CORNER)
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

if {$::env(VIEW) eq "abstract"} {
  # Abstract, written ahead of extraction, which drops the router's patches
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  puts "views: wrote $views/$name.lef"

  # Extract once with the platform's rules, which hold one corner, and write it for each
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {slow typical fast} {
    write_spef $views/${name}_$corner.spef
    puts "views: wrote $views/${name}_$corner.spef"
  }

  # Functional constraints with the reference pins of this layout
  read_spef $views/${name}_slow.spef
  source [file join $::env(FLOW_ROOT) constraints func.sdc]
  write_sdc -no_timestamp $views/$name.sdc
  puts "views: wrote $views/$name.sdc"
} elseif {$::env(VIEW) eq "shift"} {
  # Shift constraints, in a session of their own so that no functional constraint stays behind
  read_spef $views/${name}_slow.spef
  source [file join $::env(FLOW_ROOT) constraints shift.sdc]
  write_sdc -no_timestamp $views/${name}_shift.sdc
  puts "views: wrote $views/${name}_shift.sdc"
} else {
  # Timing model of one corner
  # The port driver is left out, because write_timing_model counts it into every arc.
  set corner $::env(VIEW_CORNER)
  read_spef $views/${name}_$corner.spef
  set constraints [open [file join $::env(FLOW_ROOT) constraints func.sdc]]
  set text [read $constraints]
  close $constraints
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  set model_sdc $::env(RESULTS_DIR)/7_timing_model.sdc
  set file [open $model_sdc w]
  puts $file $text
  close $file
  source $model_sdc
  read_spef $views/${name}_$corner.spef
  write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
  puts "views: wrote $views/${name}_$corner.lib"
}
