# Supply via pads on M2 and M3
#
# pdngen's stack from the M2 rails to the M5 straps leaves on M3 the union of two via arrays' pads: 80 or 90 nm
# along the rail and 34 nm across it (VIA34_1_2's M3 is 80 x 34 nm). An edge of 36 nm or less is a line end under the
# kit's M2 and M3 spacing rules, so a wire beside it needs 25 nm (M3.S.2); the technology LEF's end-of-line rule
# starts at 25 nm, so the router takes the 34 nm edge for a side and keeps 18 nm. Each pad whose outline on M2 or M3
# has a side of 36 nm or less is covered here by a rectangle of the pad's net that stretches that side to 38 nm about
# the via's centre. Every edge of the pad is then over 36 nm, the side-to-side space of 18 nm (M3.S.1) applies to the
# wires beside it, and the router keeps the tip-to-side space of 25 nm from its long edges as the LEF asks.
# The vias of one net at one origin, with the fill that pdngen draws between their pads, are taken as one pad; a pad
# that lies on a wider shape of its net, such as a rail, is left as it is.

proc square_supply_pads {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set min_side [ord::microns_to_dbu 0.037]
  set new_side [ord::microns_to_dbu 0.038]
  set counts [dict create]
  foreach layer_name {M2 M3} {
    set layer [$tech findLayer $layer_name]
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "supply pads: no net $net_name"
      }
      # The pads of each via origin on this layer, pdngen's fill between a stack's pads, and the net's other shapes
      set pads [dict create]
      set fills {}
      set wires {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            if {[$sbox getTechLayer] eq $layer} {
              set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
              if {[$sbox getWireShapeType] eq "DRCFILL"} {
                lappend fills $rect
              } else {
                lappend wires $rect
              }
            }
            continue
          }
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] vx vy
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $layer} {
              continue
            }
            set rect [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                           [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            set key "$vx,$vy"
            if {[dict exists $pads $key]} {
              lassign [dict get $pads $key] sw x0 y0 x1 y1
              lassign $rect a0 b0 a1 b1
              set rect [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
            }
            dict set pads $key [list $swire {*}$rect]
          }
        }
      }
      # Join each fill to the pads that it touches, found through buckets of 1 um
      set bucket_size [ord::microns_to_dbu 1.0]
      set buckets [dict create]
      dict for {key pad} $pads {
        lassign [split $key ,] vx vy
        dict lappend buckets "[expr {$vx / $bucket_size}],[expr {$vy / $bucket_size}]" $key
      }
      foreach fill $fills {
        lassign $fill a0 b0 a1 b1
        for {set bx [expr {$a0 / $bucket_size - 1}]} {$bx <= $a1 / $bucket_size + 1} {incr bx} {
          for {set by [expr {$b0 / $bucket_size - 1}]} {$by <= $b1 / $bucket_size + 1} {incr by} {
            if {![dict exists $buckets "$bx,$by"]} {
              continue
            }
            foreach key [dict get $buckets "$bx,$by"] {
              lassign [dict get $pads $key] swire x0 y0 x1 y1
              if {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} {
                dict set pads $key [list $swire [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                                           [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
              }
            }
          }
        }
      }
      # Stretch each short side of a pad that no wider shape of the net covers
      set wire_buckets [dict create]
      foreach wire $wires {
        lassign $wire a0 b0 a1 b1
        for {set bx [expr {$a0 / $bucket_size}]} {$bx <= $a1 / $bucket_size} {incr bx} {
          for {set by [expr {$b0 / $bucket_size}]} {$by <= $b1 / $bucket_size} {incr by} {
            dict lappend wire_buckets "$bx,$by" $wire
          }
        }
      }
      dict for {key pad} $pads {
        lassign $pad swire x0 y0 x1 y1
        lassign [split $key ,] vx vy
        set bucket "[expr {$vx / $bucket_size}],[expr {$vy / $bucket_size}]"
        set covered 0
        if {[dict exists $wire_buckets $bucket]} {
          foreach wire [dict get $wire_buckets $bucket] {
            lassign $wire a0 b0 a1 b1
            if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
              set covered 1
              break
            }
          }
        }
        if {$covered} {
          continue
        }
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        if {$width >= $min_side && $height >= $min_side} {
          continue
        }
        lassign [split $key ,] vx vy
        if {$width < $min_side} {
          set x0 [expr {$vx - $new_side / 2}]
          set x1 [expr {$x0 + $new_side}]
        }
        if {$height < $min_side} {
          set y0 [expr {$vy - $new_side / 2}]
          set y1 [expr {$y0 + $new_side}]
        }
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        set size "$layer_name [expr {$x1 - $x0}]x[expr {$y1 - $y0}] from ${width}x$height"
        dict incr counts $size
      }
    }
  }
  set total 0
  dict for {size count} $counts {
    puts "supply pads: $count pads stretched, $size"
    incr total $count
  }
  puts "supply pads: $total pads stretched on M2 and M3"
  return $total
}
