set mode $::env(VIEW_MODE)
set letters $::env(VIEW_CORNER)
set views $::env(VIEWS_OUT)
set model_lib $::env(VIEW_MODEL)
set abstract $::env(VIEW_ABSTRACT)
set sdc $::env(VIEW_SDC)
set table $::env(VIEW_TABLE)

# THE BLOCK AS THE TOP LEVEL SEES IT
# The kit's cell libraries give the drivers that the constraints name. The block is its abstract and
# model, with neither its SRAMs nor its sensor loaded.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${letters}_nldm_2*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${letters}_nldm_220123.lib
}
read_liberty $model_lib

# WRAPPER
# One instance of the block, with a port of the same name for each signal pin of the abstract.
set master [[ord::get_db] findMaster pheasant_iser]
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set wrapper $views/timing/top.$mode.$letters.v
set handle [open $wrapper w]
puts $handle "module pheasant_iser_top ([join [dict keys $buses] {, }]);"
foreach base [dict keys $buses] {
  set bits [dict get $buses $base]
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $handle "  [dict get $directions $base] $range$base;"
}
puts $handle "  pheasant_iser u_block ([join [lmap base [dict keys $buses] {string cat ".$base" "($base)"}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design pheasant_iser_top

# HAND-OFF CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
# The model's delay arcs carry no derate, so the constraints' 5% applies to them as to any cell.

# PORT TIMING OF THE MODEL
set handle [open $table w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $handle "[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $handle
puts "VIEWS CHECK: $mode model at $letters timed at [llength [concat [all_inputs -no_clocks] [all_outputs]]] ports"
