# spare cells for metal-only changes after release: a group of the common
# gates, a flop and a buffer at each point of a grid over the core, every
# input tied low by a tie cell of the group. the gates are marked do-not-touch
# so that no repair takes or resizes them. the flop is left free, because
# the tree builder stops on a do-not-touch flop
proc add_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  lassign [setup_value spare_grid] columns rows
  set halo [ord::microns_to_dbu [setup_value macro_halo]]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  set groups 0
  set cells 0
  set kept {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
      set x [expr {int($x)}]
      set y [expr {int($y)}]

      # no group under a macro or its halo
      set covered 0
      foreach box $macros {
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo
            && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }

      set name spare_${groups}
      set tie [odb::dbInst_create $block [$db findMaster $::tie_low_cell] ${name}_tie]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set low [odb::dbNet_create $block ${name}_low]
      [$tie findITerm L] connect $low

      set index 0
      lappend kept $tie $low
      foreach master_name [setup_value spare_cells] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "no spare cell $master_name"
        }
        set inst [odb::dbInst_create $block $master ${name}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $low
          }
        }
        if {![$master isSequential]} {
          lappend kept $inst
        }
        incr index
        incr cells
      }
      incr groups
    }
  }
  # supplies first, since a do-not-touch cell takes no new connection
  global_connect
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "spare cells: $cells in $groups groups"
  if {$groups == 0} {
    error "no spare group fits the core"
  }
}
