# LAYOUT STAGE WITH THE LEGALIZER HOOK
# Runs one stage script (PNR_STAGE_SCRIPT) unchanged, with every call of detailed_placement and of
# repair_timing preceded by a move of each movable standard cell that overlaps a macro or a hard
# placement blockage, or sticks out of the core, to the nearest place beside it in the core. The
# slew repair's long-wire buffers go in at Steiner points, which can lie over an SRAM or in the
# strip between the north SRAMs and the core's edge, and the legalizer searches only 500 sites and
# 100 rows round a cell: from the middle of a 683 um macro, or from above the north row, it finds no
# row (DPL-0036 on eight and then seven buffers in the final revision's global-route stage, record
# 15). The hold repair legalizes by itself, so repair_timing is preceded by the move too. The final
# revision's stages run through this script; the base's stages, which never met the fault, run
# their scripts directly.

# Whether the box {x0 y0 x1 y1} overlaps any box of the list.
proc shaper_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      return 1
    }
  }
  return 0
}

proc shaper_cells_off_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]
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
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [expr {[$box xMax] - $x0}]
    set height [expr {[$box yMax] - $y0}]
    # Into the core first; the cell may then lie on a macro.
    set left [expr {min(max($x0, $cx0), $cx1 - $width)}]
    set bottom [expr {min(max($y0, $cy0), $cy1 - $height)}]
    set cell [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
    if {[shaper_overlaps $cell $boxes]} {
      # Beside each box that the cell overlaps, on each side, inside the core and clear of every
      # box; the nearest wins.
      set best {}
      foreach macro $boxes {
        if {![shaper_overlaps $cell [list $macro]]} {
          continue
        }
        lassign $macro mx0 my0 mx1 my1
        foreach {nx ny} [list $left $my1 $left [expr {$my0 - $height}] \
                           [expr {$mx0 - $width}] $bottom $mx1 $bottom] {
          set candidate [list $nx $ny [expr {$nx + $width}] [expr {$ny + $height}]]
          if {$nx < $cx0 || $ny < $cy0 || $nx + $width > $cx1 || $ny + $height > $cy1 ||
              [shaper_overlaps $candidate $boxes]} {
            continue
          }
          set distance [expr {abs($nx - $left) + abs($ny - $bottom)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $nx $ny]
          }
        }
      }
      if {$best eq {}} {
        error "no free place beside the macro or blockage under [$inst getName]"
      }
      lassign $best distance left bottom
    }
    if {$left != $x0 || $bottom != $y0} {
      $inst setLocation $left $bottom
      puts "moved [$inst getName] [format %.1f [expr {(abs($left - $x0) + abs($bottom - $y0)) / 1000.0}]] um"
      incr moved
    }
  }
  puts "legalizer hook: $moved cells moved off macros, hard blockages and the core's edge"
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
