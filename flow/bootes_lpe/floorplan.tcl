source $::env(PROJECT_FLOW)/scripts/query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set lanes [macros_of lpe_lane *]
set editor [macros_of lpe_editor *]
expect_count "lane partitions" $lanes 4
expect_count "editor partition" $editor 1

set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set editor_master [[$block findInst $editor] getMaster]
set editor_width [expr {double([$editor_master getWidth]) / $dbu}]
set editor_height [expr {double([$editor_master getHeight]) / $dbu}]

# nearest placement-grid point to target (or the nearest below it) whose distance from offset
# is a whole number of track pitches, so that the partition's pins land on the top's own tracks
proc grid_point {target origin step pitch offset {side nearest}} {
  set scale 1000
  set target_nm [expr {round($target * $scale)}]
  set origin_nm [expr {round($origin * $scale)}]
  set step_nm [expr {round($step * $scale)}]
  set pitch_nm [expr {round($pitch * $scale)}]
  set offset_nm [expr {round($offset * $scale)}]
  set nearest [expr {round(($target - $origin) / $step)}]
  for {set d 0} {$d < 200} {incr d} {
    foreach n [list [expr {$nearest + $d}] [expr {$nearest - $d}]] {
      set value [expr {$origin_nm + $n * $step_nm}]
      if {$side eq "below" && $value > $target_nm} {
        continue
      }
      if {($value - $offset_nm) % $pitch_nm == 0} {
        return [expr {double($value) / $scale}]
      }
    }
  }
  utl::error FLW 930 "no grid point near $target for pitch $pitch"
}

# Lane pins sit on M4 (east edge) and M5 (spine edge), the editor's on M4 and M6, whose
# pitches meet every 0.192 um. The partitions were built on the top's track offsets. A
# mirrored lane's M4 pins land at its height less their own offset, hence the second offset.
set m4_pitch 0.048
set m5_pitch 0.048
set editor_pitch 0.192
set m4_offset 0.012
set mirrored_offset [expr {2 * $m4_offset - $lane_height}]

# Columns west to east: west band, lanes 0 and 2, centre channel, lanes 1 and 3,
# editor channel, editor, east band. The die is sized from the larger of the row sum
# and twice the stack height, and the width that the row does not need is shared by
# the two bands, which are placement regions of the top.
set west_band 16.0
set east_band 6.0
set channel 10.0
set row_sum [expr {$west_band + 2 * $lane_width + 2 * $channel + $editor_width + $east_band}]
set spare [expr {($die_x1 - $die_x0 - $row_sum) / 2.0}]
if {$spare < 0} {
  utl::error FLW 934 "the row needs [format %.2f $row_sum] um, the die is [expr {$die_x1 - $die_x0}] um wide"
}
set west_x [grid_point [expr {$die_x0 + $west_band + $spare}] $core_x0 $site_width $m5_pitch 0]
set east_x [grid_point [expr {$west_x + $lane_width + $channel}] $core_x0 $site_width $m5_pitch 0]
set editor_x [grid_point [expr {$die_x1 - $east_band - $spare - $editor_width}] $core_x0 $site_width $site_width $core_x0]

# Rows: the south row mirrored so that every lane's south edge faces the spine. Each
# row keeps the same margin to its die edge, and the height left over goes to the spine.
set edge_margin 3.78
set south_y [grid_point [expr {$die_y0 + $edge_margin}] $core_y0 $row_height $m4_pitch $mirrored_offset below]
set north_y [grid_point [expr {$die_y1 - $edge_margin - $lane_height}] $core_y0 $row_height $m4_pitch 0]

# the editor's top edge lines up with the north row, its bottom clear of the keep-out
set editor_y [grid_point [expr {$north_y + $lane_height - $editor_height}] $core_y0 $row_height $editor_pitch 0 below]

place_macro -macro_name [lindex $lanes 0] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [lindex $lanes 1] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [lindex $lanes 2] -location [list $west_x $south_y] -orientation MX
place_macro -macro_name [lindex $lanes 3] -location [list $east_x $south_y] -orientation MX
place_macro -macro_name $editor -location [list $editor_x $editor_y] -orientation R0

source $::env(PROJECT_FLOW)/bootes_lpe/keepout.tcl

# channel widths, checked against the plain-channel limit of 12 um
set widths [dict create \
  west_band [expr {$west_x - $die_x0}] \
  centre_channel [expr {$east_x - $west_x - $lane_width}] \
  editor_channel [expr {$editor_x - $east_x - $lane_width}] \
  east_band [expr {$die_x1 - $editor_x - $editor_width}] \
  spine [expr {$north_y - $south_y - $lane_height}] \
  south_margin [expr {$south_y - $die_y0}] \
  north_margin [expr {$die_y1 - $north_y - $lane_height}] \
  editor_north_margin [expr {$die_y1 - $editor_y - $editor_height}] \
  editor_above_keepout [expr {$editor_y - [lindex $keepout 3]}]]
set report [open $::env(REPORTS_DIR)/floorplan_channels.txt w]
dict for {name width} $widths {
  puts $report [format "%-22s %7.3f um" $name $width]
  utl::info FLW 931 [format "%s %.3f um" $name $width]
}
close $report
foreach name {centre_channel editor_channel} {
  if {[dict get $widths $name] > 12.0} {
    utl::error FLW 932 "$name is [dict get $widths $name] um wide, over 12 um"
  }
}
if {[dict get $widths editor_above_keepout] < 0} {
  utl::error FLW 933 "the editor overlaps the keep-out"
}

source $::env(PROJECT_FLOW)/bootes_lpe/pins.tcl
set missing [unplaced_ports]
if {[llength $missing] > 0} {
  utl::error FLW 902 "[llength $missing] ports have no pin: [lrange $missing 0 20]"
}

source $::env(PROJECT_FLOW)/scripts/scan_swap.tcl
