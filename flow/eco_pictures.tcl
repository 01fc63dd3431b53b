# Pictures of the places that the functional ECO changed, before and after. The ECO layout gives
# the places (cells that the 1.0 layout lacks, grouped within 40 um), and each layout is drawn
# over the same windows.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef views/thermal_sensor.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set regions_file $::env(PICTURE_REGIONS)

# WINDOWS
if {$::env(PICTURE_SIDE) eq "after"} {
  set handle [open $::env(PICTURE_NEW_CELLS)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set groups {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($units)}]
    set y [expr {$y / double($units)}]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] x0 y0 x1 y1 count
      if {$x > $x0 - 40 && $x < $x1 + 40 && $y > $y0 - 40 && $y < $y1 + 40} {
        lset groups $index [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}] [incr count]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y $x $y 1]
    }
  }
  set handle [open $regions_file w]
  foreach group [lsort -integer -decreasing -index 4 $groups] {
    lassign $group x0 y0 x1 y1 count
    if {$count < 5} {
      continue
    }
    puts $handle [format "%.1f %.1f %.1f %.1f %d" [expr {$x0 - 5}] [expr {$y0 - 5}] [expr {$x1 + 5}] [expr {$y1 + 5}] $count]
  }
  close $handle
}

# The cells that the ECO added are highlighted in the after pictures, and signal wires are hidden
# so that the cells show.
if {$::env(PICTURE_SIDE) eq "after"} {
  foreach name $names {
    catch {select -type Inst -name $name -highlight 0}
  }
}

set handle [open $regions_file]
set regions [split [string trim [read $handle]] \n]
close $handle
set index 0
foreach region [lrange $regions 0 2] {
  lassign $region x0 y0 x1 y1 count
  incr index
  save_image -area [list $x0 $y0 $x1 $y1] -width 360 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PREFIX)_${index}_$::env(PICTURE_SIDE).png
  puts "PICTURE: region $index ($x0 $y0 $x1 $y1 um, $count new cells), $::env(PICTURE_SIDE)"
}
