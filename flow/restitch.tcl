# Scan chains ordered along the clock tree

# List the drivers from the clock port down to a clock net, root first
proc clock_ancestors {net} {
  set found {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set found [linsert $found 0 [$driver getName]]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $found
}

# Order clock groups depth first down the tree, each branch placed by its groups' mean rank along the stripe
proc tree_order {groups ancestors rank depth} {
  set items {}
  set branches {}
  foreach group $groups {
    set path [dict get $ancestors $group]
    if {[llength $path] <= $depth} {
      lappend items [list group $group [dict get $rank $group]]
    } else {
      dict lappend branches [lindex $path $depth] $group
    }
  }
  dict for {branch members} $branches {
    set total 0
    foreach group $members { incr total [dict get $rank $group] }
    lappend items [list branch $members [expr {double($total) / [llength $members]}]]
  }
  set order {}
  foreach item [lsort -real -index 2 $items] {
    lassign $item kind value
    if {$kind eq "group"} {
      lappend order $value
    } else {
      lappend order {*}[tree_order $value $ancestors $rank [expr {$depth + 1}]]
    }
  }
  return $order
}

# Read the chains as stitched after the first placement
set block [ord::get_db_block]
set chains {}
set stream [open $build_dir/scan_chains.txt]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 2} { error "restitch: unreadable chain line '$line'" }
  lassign $line chain name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "restitch: no flop $name" }
  dict lappend chains $chain $inst
}
close $stream

# Keep each synchronizer's second stage behind its first
set riders {}
dict for {chain flops} $chains {
  foreach inst $flops {
    set name [$inst getName]
    if {![string match *meta_q* $name]} continue
    set second [$block findInst [string map {meta_q sync_q} $name]]
    if {$second ne "NULL"} { dict set riders $name $second }
  }
}
set rider_insts [dict values $riders]

# Reorder each chain so that consecutive flops share as much clock path as the tree allows.
# A hop between clock groups that part near the root carries the derates' difference over the whole
# uncommon path into shift-mode hold, which otherwise takes a hold buffer at the scan input.
set report [open $build_dir/scan_chains_cts.txt w]
set all_hops 0
dict for {chain flops} $chains {
  set head [[[lindex $flops 0] findITerm SI] getNet]

  # Find the first buffer of the chain's scan-out path, walking back from the port, because repair may have
  # replaced the stitched scan-out buffer by a string of its own
  set out_buffer ""
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set out_buffer $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$out_buffer eq "" || $net ne [[[lindex $flops end] findITerm QN] getNet]} {
    error "restitch: chain $chain ends on no scan-out buffer"
  }

  # Group the chain's flops by the clock net on their clock pins
  set groups {}
  set ancestors {}
  foreach inst $flops {
    if {$inst in $rider_insts} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { error "restitch: [$inst getName] has no clock" }
    set group [$clock_net getName]
    lassign [$inst getLocation] x y
    dict lappend groups $group [list $inst $x $y]
    if {![dict exists $ancestors $group]} { dict set ancestors $group [clock_ancestors $clock_net] }
  }

  # Rank the groups along the stripe as the first stitch ran it
  set centres {}
  dict for {group units} $groups {
    set sum_x 0
    set sum_y 0
    foreach unit $units {
      incr sum_x [lindex $unit 1]
      incr sum_y [lindex $unit 2]
    }
    lappend centres [list $group [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}]]
  }
  set rank {}
  set index 0
  foreach centre [u_order $centres] { dict set rank [lindex $centre 0] [incr index] }

  # Walk the groups in tree order, each group's flops by nearest neighbour
  set ordered {}
  set last_x ""
  set last_y ""
  foreach group [tree_order [dict keys $groups] $ancestors $rank 0] {
    set pending [dict get $groups $group]
    while {[llength $pending]} {
      set best 0
      if {$last_x ne ""} {
        set best_distance ""
        for {set i 0} {$i < [llength $pending]} {incr i} {
          lassign [lindex $pending $i] inst x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
      }
      lassign [lindex $pending $best] inst last_x last_y
      set pending [lreplace $pending $best $best]
      lappend ordered $inst
      if {[dict exists $riders [$inst getName]]} { lappend ordered [dict get $riders [$inst getName]] }
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    error "restitch: chain $chain has [llength $ordered] of its [llength $flops] flops"
  }

  # Keep spare flops off the chain's ends, where they would count as port registers, by moving each inward past
  # the first register (and the second stage riding behind it)
  foreach end {head tail} {
    if {$end eq "tail"} { set ordered [lreverse $ordered] }
    set spares_moved {}
    while {[llength $ordered] > 2 && [string match spare_g* [[lindex $ordered 0] getName]]} {
      lappend spares_moved [lindex $ordered 0]
      set ordered [lrange $ordered 1 end]
    }
    if {[llength $spares_moved]} {
      set at 1
      if {$end eq "head" && [dict exists $riders [[lindex $ordered 0] getName]]} { set at 2 }
      if {$end eq "tail" && [dict exists $riders [[lindex $ordered 1] getName]]} { set at 2 }
      set ordered [linsert $ordered $at {*}$spares_moved]
    }
    if {$end eq "tail"} { set ordered [lreverse $ordered] }
  }

  # Link the chain again from its head net through the inverting outputs to its scan-out buffer
  foreach inst $flops { [$inst findITerm SI] disconnect }
  set previous $head
  set hops 0
  set last_clock ""
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$last_clock ne "" && $clock ne $last_clock} { incr hops }
    set last_clock $clock
    puts $report "$chain [$inst getName]"
  }
  set kept [$out_buffer isDoNotTouch]
  $out_buffer setDoNotTouch 0
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  $out_buffer setDoNotTouch $kept
  incr all_hops $hops
  puts "restitch: chain $chain, [llength $ordered] flops in [dict size $groups] clock groups, $hops hops between groups"
}
close $report
puts "restitch: $all_hops hops between clock groups"
