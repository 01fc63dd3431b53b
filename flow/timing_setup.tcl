# CELLS KEPT OUT
# Sub-unit drives, latches, plain flops and clock gates stay out of repair, as in placement.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Options of the installed tree builder beyond OpenROAD's, such as its skew bound, come with the
# tool settings.
set tree_options {}
if {[info exists ::env(TREE_OPTIONS)]} {
  set tree_options $::env(TREE_OPTIONS)
}

# So do settings of the installed timer beyond OpenROAD's.
if {[info exists ::env(TIMER_SETTINGS)]} {
  source $::env(TIMER_SETTINGS)
}

# TIMING SUMMARY
proc report_timing_summary {label} {
  foreach corner [dict keys $::flow_corners] {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "TIMING %s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner $setup $tns $hold]
  }
}

proc report_endpoints {file} {
  report_checks -path_delay max -group_path_count 20 -format end > $file.setup.txt
  report_checks -path_delay min -group_path_count 20 -format end > $file.hold.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $file.worst.txt
}

# SLVT SHARE
# Repair swaps thresholds freely, while the specification allows SLVT on at most 28% of the cells.
proc report_vt_share {label} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "CELLS %s: %d cells, %d SLVT (%.1f%%)" $label $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}

# ROUTING REPORTS
# The router lists each marker, or each global routing cell over capacity, under a line that
# starts with its type. A missing report is never read as zero.
proc count_markers {file} {
  if {![file exists $file]} {
    return "no report, so an unknown number of"
  }
  set handle [open $file]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}

proc report_overflow {file} {
  puts "ROUTE: [count_markers $file] global routing cells over capacity"
}

# EXTRACTED PARASITICS
# The port delays count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. They are read again once the extraction is in, so that the pick
# follows the routed wires as in sign-off, and the SPEF is read once more after them because the
# timer keeps the nets it reduced for the pick and misses the port loads of the constraints.
proc read_parasitics {spef} {
  foreach corner [dict keys $::flow_corners] {
    read_spef -corner $corner $spef
  }
  read_sdc constraints/pheasant_iser.func.sdc
  foreach corner [dict keys $::flow_corners] {
    read_spef -corner $corner $spef
  }
}

# Extraction refuses a layout with a short. The stage then reports timing on estimates and
# says so, so that its database and reports are still written.
#
# The SPEF for timing comes from OpenROAD's extractor with the platform's via resistance, which
# is sign-off's own extraction. The layout tool's extractor gave clock arrivals 4 ps earlier on
# average and up to 13 ps earlier on some gated branches, so it only checks the wires here.
proc load_extracted_parasitics {spef label} {
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $::platform/rcx_patterns.rules} message]} {
    puts "TIMING $label: extraction refused ($message), figures below are estimates"
    if {[catch {estimate_parasitics -global_routing}]} {
      estimate_parasitics -placement
    }
    return 0
  }
  set def [file rootname $spef].extract.def
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -no_init -threads $::threads \
    -exit flow/extract.tcl >& [file rootname $spef].extract.log
  file delete $def
  read_parasitics $spef
  return 1
}
