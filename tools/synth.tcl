lassign $argv out_dir sdc_file file_list
if {$file_list eq ""} {
  set file_list rtl/files.f
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# LVT comes first, so it gives the flops and the time unit. The SRAM view is in ns and goes last.
set vt_flavors {LVT}
if {[info exists ::env(SYNTH_SLVT)] && $::env(SYNTH_SLVT)} {
  lappend vt_flavors SLVT
}
foreach flavor $vt_flavors {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/fakeram_256x64.lib

# Wire estimate from the seven-layer stack and the kit's RC figures
read_lef [list build/tech/asap7_7m_tech.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef]
source build/tech/setRC.tcl

# CELLS NOT USED
# The layout flow swaps DFFHQN flops for SDFH scan flops, so only flops with such a twin may be
# mapped: DFFHQx4 and DFFLQx4 (Q output) and the set/reset flop have none. Scan flops and clock
# gates come only from the layout flow and the RTL wrappers, and latches are not used at all.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICG*]

# DESIGN
# The file list holds one source a line, from the project root, package first.
set handle [open $file_list]
set sources {}
foreach line [split [read $handle] "\n"] {
  regsub {//.*$} $line "" line
  foreach word $line {
    if {![file exists $word]} {
      error "$file_list names $word, which does not exist"
    }
    lappend sources $word
  }
}
close $handle
read_rtl -top redbud_fss {*}$sources

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the sign-off's
# register-by-register check of the RTL can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design redbud_fss
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
# The only tie cells before mapping are the revision bits' pairs. Both cells of a pair and the
# net from the connected one must stay, or a metal change would have nothing to switch.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*"]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
# The highest effort: the core stands one row inside the outline's south and north edges, and the
# netlist of the default effort filled 50.07% of that core at the start. This one has 37 um2 less
# cell area at the same clock (the estimate's margin fell from 33 to 3 ps, where the routed layout
# had 107 ps), for about a minute more of run time.
synthesize -stages $out_dir/stages -effort max

# REPORTS
report_results > $out_dir/results.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/redbud_fss.v
