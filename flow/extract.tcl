read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# VIA RESISTANCE
# The extractor takes each cut layer's resistance from the database, which the derived LEF leaves
# empty, so the kit's values are copied there from the RC file (kilohms there, ohms here).
set handle [open $::env(RC_TCL)]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $handle]]
close $handle
if {[llength $vias] == 0} {
  puts "FLOW ERROR: no via resistance in $::env(RC_TCL)"
  exit 1
}
foreach {line layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [format %.4f [expr {$kilohms * 1000}]]
}

# PARASITICS
# The rules hold one model, so the slow, typical and fast files are one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
