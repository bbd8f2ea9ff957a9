# RESET TREE
# A buffer tree for an asynchronous reset port whose registers are spread
# over the die. Electrical repair strings such a net into a chain of
# repeaters from register group to register group: the TAP reset reached its
# last registers through 56 buffers, 2.4 ns after the pin, where the
# constraints allow 2 ns (run 19).
#
# Here the registers are grouped by place (k-means, at most leaf_sinks in a
# group), each group gets a leaf buffer at its centre, and the leaves are
# joined to the port by a Prim-Dijkstra tree, whose edges run first along x,
# then along y, with a repeater every segment um. Points that fall on a
# block or macro are moved to its nearest edge. Returns the new cells and
# nets; the caller keeps them from later repair.

proc reset_tree_point {block x y} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 3.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
  if {![info exists ::reset_tree_blocks]} {
    set ::reset_tree_blocks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend ::reset_tree_blocks [$inst getBBox]
      }
    }
  }
  foreach box $::reset_tree_blocks {
    set x0 [expr {[$box xMin] / double($dbu) - 1.0}]
    set x1 [expr {[$box xMax] / double($dbu) + 1.0}]
    set y0 [expr {[$box yMin] / double($dbu) - 1.0}]
    set y1 [expr {[$box yMax] / double($dbu) + 1.0}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
  }
  return [list $x $y]
}

proc reset_tree_cell {block master name x y input} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [reset_tree_point $block $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Lloyd's k-means on {x y} points, started from points evenly spaced in x;
# returns the group of each point.
proc reset_tree_groups {points count} {
  set order [lsort -real -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $order [expr {int(($k + 0.5) * [llength $points] / $count)}]] 0 1]
  }
  set groups {}
  for {set round 0} {$round < 50} {incr round} {
    set new {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set k 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lappend new $best
    }
    if {$new eq $groups} break
    set groups $new
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points group $groups {
      lassign [lindex $sums $group] sx sy n
      lset sums $group [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [incr n]]
    }
    set k 0
    foreach sum $sums {
      lassign $sum sx sy n
      if {$n > 0} {
        lset centres $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
      incr k
    }
  }
  return $groups
}

proc build_reset_tree {block port master leaf_sinks segment alpha} {
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set root_net [$bterm getNet]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set sinks [lsearch -all -inline -not [lmap iterm [$root_net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  set points [lmap iterm $sinks {iterm_center $iterm}]
  set count [expr {max(1, int(ceil([llength $sinks] / double($leaf_sinks))))}]
  set groups [reset_tree_groups $points $count]
  set cells {}
  set nets {}

  # The port buffer stands at the pin and drives the tree's root.
  lassign [reset_tree_cell $block $master ${port}_tree_port $px $py $root_net] inst root
  lappend cells $inst
  lappend nets $root_net $root

  # Leaf places: each group's centre.
  set leaves {}
  for {set k 0} {$k < $count} {incr k} {
    set members {}
    set sx 0.0
    set sy 0.0
    foreach iterm $sinks point $points group $groups {
      if {$group != $k} continue
      lappend members $iterm
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    if {[llength $members] == 0} continue
    lappend leaves [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $members]
  }

  # Prim-Dijkstra tree over the port and the leaves: each step joins the
  # leaf that is cheapest by alpha times the path to the joining node plus
  # the distance. Node 0 is the port.
  set nodes [concat [list [list $px $py {}]] $leaves]
  set path [dict create 0 0.0]
  set parent [dict create]
  set left [lrange [lsearch -all $nodes *] 1 end]
  while {[llength $left] > 0} {
    set best {}
    set best_cost Inf
    dict for {u length} $path {
      lassign [lindex $nodes $u] ux uy
      foreach v $left {
        lassign [lindex $nodes $v] vx vy
        set cost [expr {$alpha * $length + abs($ux - $vx) + abs($uy - $vy)}]
        if {$cost < $best_cost} {
          set best [list $u $v [expr {$length + abs($ux - $vx) + abs($uy - $vy)}]]
          set best_cost $cost
        }
      }
    }
    lassign $best u v length
    dict set path $v $length
    dict set parent $v $u
    set left [lsearch -all -inline -not $left $v]
  }

  # Edges in the order that the nodes joined, so that each node's net
  # exists before its children need it. Each edge runs along x first, then
  # along y; the last repeater's net is the node's net, which feeds its leaf
  # buffer and its children. A net carries at most segment um of wire in
  # all its branches, so an edge from a node whose net already carries wire
  # gets its first repeater sooner. Counted per edge, a chain of close
  # leaves put 245 um on one net, and sign-off read 0.40 ns of slew at the
  # two repeaters at its end (run 25).
  set node_net [dict create 0 $root]
  set carried [dict create [$root getName] 0.0]
  set lines {}
  set index 0
  dict for {v u} $parent {
    lassign [lindex $nodes $u] ux uy
    lassign [lindex $nodes $v] vx vy members
    set dx [expr {abs($vx - $ux)}]
    set length [expr {$dx + abs($vy - $uy)}]
    set net [dict get $node_net $u]
    set places {}
    for {set along [expr {max(0.0, $segment - [dict get $carried [$net getName]])}]} {$along < $length} \
        {set along [expr {$along + $segment}]} {
      lappend places $along
    }
    dict set carried [$net getName] [expr {[dict get $carried [$net getName]] + \
      ([llength $places] > 0 ? [lindex $places 0] : $length)}]
    set repeaters [llength $places]
    set ends [expr {$repeaters > 0 ? [concat [lrange $places 1 end] [list $length]] : {}}]
    foreach along $places next $ends {
      if {$along <= $dx} {
        set x [expr {$ux + ($vx > $ux ? 1 : -1) * $along}]
        set y $uy
      } else {
        set x $vx
        set y [expr {$uy + ($vy > $uy ? 1 : -1) * ($along - $dx)}]
      }
      lassign [reset_tree_cell $block $master ${port}_tree_repeater_$index $x $y $net] inst net
      dict set carried [$net getName] [expr {$next - $along}]
      lappend cells $inst
      lappend nets $net
      incr index
    }
    dict set node_net $v $net
    lassign [reset_tree_cell $block $master ${port}_tree_leaf_$v $vx $vy $net] inst leaf
    lappend cells $inst
    lappend nets $leaf
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf
    }
    lappend lines [format "%s leaf %d at %.1f, %.1f: %d registers, %d repeaters from node %d, %.1f um from the port" \
      $port $v $vx $vy [llength $members] $repeaters $u [dict get $path $v]]
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return [list $cells $nets $lines]
}
