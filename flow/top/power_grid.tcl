set block [ord::get_db_block]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the top's own rows, M7 over the whole core, power-only M8/M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# The M8 and M9 straps repeat eight times in a bump pitch, so every bump pad
# lands on the same pattern of straps.
set mesh_pitch [expr {$::env(TOP_BUMP_PITCH) / 8.0}]
set mesh_spacing [expr {$mesh_pitch / 2 - 1.6}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: top M7 straps drop onto each lane's M6 supply straps
define_pdn_grid -name lane -macro -cells rre_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

pdngen

# The sign-off drop analysis draws a lane's current from the middle of each of
# its M6 straps, which the top's regular M7 pattern can miss by up to 5.4 um:
# that stretch of 0.288 um strap was 10.9 mV of the 16.9 mV at lanes[5]. So
# each lane gets a strap of each net down its middle, with vias to its own
# straps below and to the M8 mesh above, unless one already lies within 1 um.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set lane_via [$block findVia via6_7_544_288_4_7_78_78]
set mesh_via [$block findVia via7_8_544_1600_21_7_78_78]
if {$lane_via eq "NULL" || $mesh_via eq "NULL"} {
  error "the grid has no M6-M7 or M7-M8 strap via to copy"
}
set strap_half [expr {[$block getDbUnitsPerMicron] * 0.544 / 2}]
set strap_space [expr {round([$block getDbUnitsPerMicron] * 0.072)}]
set near [$block getDbUnitsPerMicron]
set track [expr {round([$block getDbUnitsPerMicron] * 0.064)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set taken {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] == $m7 && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          lappend taken [list $net_name [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set place ""
    foreach strap $taken {
      lassign $strap other left right
      if {$other eq $net_name && $left - $near <= $centre && $right + $near >= $centre} {
        set place covered
      }
    }
    for {set step 0} {$place eq "" && $step < 20} {incr step} {
      set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $track}]
      set left [expr {round($centre - $strap_half + $shift)}]
      set right [expr {round($centre + $strap_half + $shift)}]
      set clear 1
      foreach strap $taken {
        lassign $strap other other_left other_right
        if {$other_left < $right + $strap_space && $other_right > $left - $strap_space} {
          set clear 0
        }
      }
      if {$clear} {
        set place [list $left $right]
      }
    }
    if {$place eq "covered"} {
      continue
    }
    if {$place eq ""} {
      error "no room for a middle M7 $net_name strap over [$inst getName]"
    }
    lassign $place left right
    set x [expr {($left + $right) / 2}]
    set swire [lindex [$net getSWires] 0]
    set lane_rows {}
    set mesh_rows {}
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        if {[$wire getBlockVia] == $lane_via && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
            && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          lappend lane_rows [lindex [$wire getViaXY] 1]
        }
      } elseif {[$wire getTechLayer] == $m8 && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
        lappend mesh_rows [expr {([$wire yMin] + [$wire yMax]) / 2}]
      }
    }
    odb::dbSBox_create $swire $m7 $left [$box yMin] $right [$box yMax] STRIPE
    lappend taken [list $net_name $left $right]
    foreach y [lsort -unique -integer $lane_rows] {
      odb::dbSBox_create $swire $lane_via $x $y STRIPE
    }
    foreach y [lsort -unique -integer $mesh_rows] {
      odb::dbSBox_create $swire $mesh_via $x $y STRIPE
    }
    puts [format "lane strap: %s %s at %.3f um, %d lane vias, %d mesh vias" [$inst getName] $net_name \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [llength [lsort -unique $lane_rows]] [llength [lsort -unique $mesh_rows]]]
  }
}

# Bumps alternate VDD and VSS over the die. Each is a block pin made of the
# pieces of its own net's M9 straps under its pad, and the pad outline goes
# to the IR analysis as the source area.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_PAD)
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2.0}]
set m9 [[ord::get_db_tech] findLayer M9]

foreach net_name {VDD VSS} kind {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $kind
  $bterm setIoType INOUT
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] == $m9} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set sources [open $::env(LEVEL_DIR)/$net_name.vsrc w]
  set volts [expr {$net_name eq "VDD" ? $::env(TOP_SUPPLY) : 0.0}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 != ($net_name eq "VDD" ? 0 : 1)} {
        continue
      }
      set x [expr {$x0 + $i * $pitch}]
      set y [expr {$y0 + $j * $pitch}]
      set left [expr {round(($x - $pad / 2.0) * $dbu)}]
      set right [expr {round(($x + $pad / 2.0) * $dbu)}]
      set bottom [expr {round(($y - $pad / 2.0) * $dbu)}]
      set top [expr {round(($y + $pad / 2.0) * $dbu)}]
      set bpin [odb::dbBPin_create $bterm]
      foreach strap $straps {
        lassign $strap strap_left strap_right strap_bottom strap_top
        if {$strap_left >= $left && $strap_right <= $right && $strap_bottom < $top && $strap_top > $bottom} {
          odb::dbBox_create $bpin $m9 $strap_left [expr {max($bottom, $strap_bottom)}] \
            $strap_right [expr {min($top, $strap_top)}]
        }
      }
      if {[llength [$bpin getBoxes]] == 0} {
        error "bump at $x $y finds no $net_name strap under its pad"
      }
      $bpin setPlacementStatus FIRM
      puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $pad $volts]
    }
  }
  close $sources
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(LEVEL_DIR)/reports/2_grid_$net.txt
}
