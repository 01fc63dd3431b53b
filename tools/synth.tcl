# RUN SETTINGS
foreach word $argv {
  set at [string first = $word]
  set option([string range $word 0 $at-1]) [string range $word $at+1 end]
}
set out $option(out)
file mkdir $out/reports
set_thread_count $option(threads)

# LIBRARIES
# LVT comes first so that it gives the flops. SLVT stays out of synthesis and is left to timing repair.
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT} {
  lappend libraries \
    $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros come last, since the first library sets the units.
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256}
foreach macro $macros {
  lappend libraries $kit/$macro.lib
}
lappend libraries [file normalize views/thermal_sensor_ss.lib]
read_liberty $libraries

# The equivalence check reads the same libraries.
set listing [open $out/liberty.txt w]
puts $listing [join $libraries \n]
close $listing

# CELLS KEPT OUT
# Only rising-edge flops with an SDFH twin of the same output are allowed, so that scan swaps
# them one for one: DFFHQNx1 to x3. The kit's ICGx1 is the only clock gate. The sub-unit
# drive cells stay out as in the platform's own list.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASR* DHLx* DLLx* SDF*
  DFFHQNx*_ASAP7_75t_R
  ICGx1_ASAP7_75t_L ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# WIRES
read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_lef views/thermal_sensor.lef
flow_source $platform/setRC.tcl

# SOURCES
set design [open $option(design) r]
set text [read $design]
close $design
regexp {"files":\s*\[([^\]]*)\]} $text -> file_list
set sources {}
foreach quoted [regexp -all -inline {"[^"]+"} $file_list] {
  lappend sources [string trim $quoted \"]
}
if {[info exists option(extra)]} {
  lappend sources {*}[split $option(extra) ,]
}
read_rtl -top pheasant_iser -parameter TRACKER_DEPTH=$option(depth) {*}$sources

# REGISTERS
# Registers keep their names and the stored polarity of the RTL, so that equivalence and the
# register-level checks pair them one to one. Constant and duplicate registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n apb_presetn}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/pheasant_iser.func.sdc

# Port budgets count from the mean clock arrival at the registers, as the sign-off timing measures
# them. A zero latency keeps the estimated tree depth out of the port paths.
set_clock_latency 0 [all_clocks]

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 10 > $out/reports/paths.txt
report_checks -path_count 200 -format end > $out/reports/endpoints.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt

# NETLIST
write_netlist $out/pheasant_iser.synth.v
write_register_record $out/reports/registers.tsv
