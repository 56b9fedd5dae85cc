# LAYOUT STAGE WITH THE LEGALIZER HOOK
# Runs one stage script (PNR_STAGE_SCRIPT) unchanged, with every call of detailed_placement and
# of repair_timing preceded by a move of the standard cells that lie over a macro or a hard
# placement blockage to the nearest edge of it. The repair's long-wire buffers go in at Steiner
# points, which can lie over an SRAM, and the legalizer searches only 500 sites and 100 rows round a
# cell: from the middle of a 683 um macro it finds no row (DPL-0036 on eight buffers in the final
# revision's global-route stage, record 15). The hold repair legalizes its own buffers, and with
# them every cell still over a macro, so repair_timing is preceded by the move too. The final
# revision's stages run through this script; the base's stages, which never met the fault, run
# their scripts directly.

proc shaper_cells_off_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $boxes {
      lassign $macro x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      # Candidate centres just outside each edge, kept inside the core and off every other box.
      set best {}
      foreach {cx cy} [list $x [expr {$y1 + $height}] $x [expr {$y0 - $height}] \
                         [expr {$x0 - $width}] $y [expr {$x1 + $width}] $y] {
        if {$cx - $width / 2 < [$core xMin] || $cx + $width / 2 > [$core xMax] ||
            $cy - $height / 2 < [$core yMin] || $cy + $height / 2 > [$core yMax]} {
          continue
        }
        set free 1
        foreach other $boxes {
          lassign $other ox0 oy0 ox1 oy1
          if {$cx > $ox0 && $cx < $ox1 && $cy > $oy0 && $cy < $oy1} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      if {$best eq {}} {
        error "no free edge next to the macro under [$inst getName]"
      }
      lassign $best distance cx cy
      $inst setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
      puts "moved [$inst getName] [format %.1f [expr {$distance / 1000.0}]] um off a macro or blockage"
      incr moved
      break
    }
  }
  puts "legalizer hook: $moved cells moved off macros and hard blockages"
}

rename detailed_placement shaper_detailed_placement
proc detailed_placement {args} {
  shaper_cells_off_macros
  flush stdout
  uplevel 1 [list shaper_detailed_placement {*}$args]
}

rename repair_timing shaper_repair_timing
proc repair_timing {args} {
  shaper_cells_off_macros
  flush stdout
  uplevel 1 [list shaper_repair_timing {*}$args]
}

source $::env(PNR_STAGE_SCRIPT)
