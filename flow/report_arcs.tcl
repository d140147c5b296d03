# Timing arcs at the slow and fast corners

# Check the settings. The library lists default to the flow's corners.
foreach {name fallback} {ARCS_SLOW_LIBS SLOW_LIB_FILES ARCS_FAST_LIBS FAST_LIB_FILES} {
  if {![info exists ::env($name)] && [info exists ::env($fallback)]} {
    set ::env($name) $::env($fallback)
  }
}
foreach name {ARCS_NETLIST ARCS_SLOW_LIBS ARCS_FAST_LIBS ARCS_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "arcs: FAIL $name is not set"
    exit 1
  }
}
set top kapuas_isq
if {[info exists ::env(ARCS_TOP)]} {
  set top $::env(ARCS_TOP)
}
set report [open $::env(ARCS_REPORT) w]

# Write to the log and the report
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc fail {text} {
  note "arcs: FAIL $text"
  close $::report
  exit 1
}

# Collect the arc sets of a library cell by pins, role and condition
proc arc_sets {cell} {
  set sets [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set key [list [[$arc_set from] name] [[$arc_set to] name] [$arc_set role] \
               [$arc_set when] [$arc_set sdf_cond]]
    set edges {}
    if {[dict exists $sets $key]} {
      set edges [dict get $sets $key]
    }
    foreach arc [$arc_set timing_arcs] {
      lappend edges "[$arc from_edge_name]/[$arc to_edge_name]"
    }
    dict set sets $key [lsort -unique $edges]
  }
  return $sets
}

# Name an arc set
proc arc_label {key} {
  lassign $key from to role when
  if {$when eq ""} {
    set when "no condition"
  } else {
    set when "when $when"
  }
  return [format "%-6s -> %-6s %-14s %-18s" $from $to $role $when]
}

# Find a master among the libraries of one corner
proc corner_cell {corner master} {
  foreach lib $::corner_libs($corner) {
    set cell [$lib find_liberty_cell $master]
    if {$cell ne "" && $cell ne "NULL"} {
      return $cell
    }
  }
  return ""
}

# Find the corner of a linked cell
proc link_corner {cell} {
  set lib [$cell liberty_library]
  foreach corner {slow fast} {
    if {$lib in $::corner_libs($corner)} {
      return $corner
    }
  }
  return ""
}

# Read the libraries as two corners
note "Timing arcs of $::env(ARCS_NETLIST)"
note "Tool [info nameofexecutable], OpenSTA [sta::version]"
note "Corners: slow and fast, loaded together by define_corners"
if {[info exists ::env(ARCS_LEFS)]} {
  foreach lef $::env(ARCS_LEFS) {
    read_lef $lef
  }
}
define_corners slow fast
foreach corner {slow fast} variable {ARCS_SLOW_LIBS ARCS_FAST_LIBS} {
  set corner_libs($corner) {}
  foreach file $::env($variable) {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
    set before [concat {*}[get_libs -quiet *]]
    read_liberty -corner $corner $file
    foreach lib [concat {*}[get_libs -quiet *]] {
      if {$lib ni $before} {
        lappend corner_libs($corner) $lib
        note "  $corner  [get_name $lib]  [file tail $file]"
      }
    }
  }
  if {[llength $corner_libs($corner)] == 0} {
    fail "no library was read at the $corner corner"
  }
}

# Link the netlist
if {![file readable $::env(ARCS_NETLIST)]} {
  fail "cannot read $::env(ARCS_NETLIST)"
}
read_verilog $::env(ARCS_NETLIST)
if {[catch {link_design $top} message]} {
  fail "the netlist does not link at both corners: $message"
}

# Count the masters and keep one instance of each
set masters [dict create]
set leaf_count 0
foreach inst [concat {*}[get_cells -hierarchical *]] {
  set cell [$inst liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    continue
  }
  incr leaf_count
  set master [$cell name]
  if {![dict exists $masters $master]} {
    dict set masters $master [dict create instance $inst count 0 cell $cell]
  }
  dict with masters $master {
    incr count
  }
}
if {$leaf_count == 0} {
  fail "the netlist has no library cells"
}
note "Netlist: $leaf_count cells of [dict size $masters] masters"

# List the arcs of the XOR, XNOR and half-adder cells
note ""
note "Arcs of one instance per master"
set undelayed 0
set kinds {XOR2xp5 XOR2x1 XOR2x2 XNOR2xp5 XNOR2x1 XNOR2x2 HAxp5}
foreach kind $kinds {
  set used {}
  foreach flavor {R L SL} {
    set master ${kind}_ASAP7_75t_$flavor
    if {[dict exists $masters $master]} {
      lappend used $master
    }
  }
  if {$used eq ""} {
    note ""
    note "$kind: not used in the netlist"
    continue
  }
  foreach master $used {
    set inst [dict get $masters $master instance]
    set link [link_corner [dict get $masters $master cell]]
    note ""
    note "$master: instance [get_full_name $inst],\
      [dict get $masters $master count] in the netlist, linked at the $link corner"
    set graph_keys [dict keys [arc_sets [dict get $masters $master cell]]]
    foreach corner {slow fast} {
      set cell [corner_cell $corner $master]
      if {$cell eq ""} {
        note "  $corner: no library cell"
        continue
      }
      note "  $corner: [[$cell liberty_library] name]"
      dict for {key edges} [arc_sets $cell] {
        if {$key in $graph_keys} {
          set use timed
        } else {
          set use "not in the graph"
        }
        note "    [arc_label $key] [format %-40s [join $edges { }]] $use"
      }
    }
    note "  graph edges, delay in ps at slow and fast (max)"
    if {[catch {
      foreach edge [concat {*}[get_timing_edges -of_objects $inst]] {
        set delays {}
        foreach arc [$edge timing_arcs] {
          set values [$edge arc_delays $arc]
          set per_corner [expr {[llength $values] / 2}]
          if {$per_corner < 1} {
            error "no delays for [$edge to_string]"
          }
          set slow [lindex $values [expr {$per_corner - 1}]]
          set fast [lindex $values end]
          lappend delays [format "%s/%s %.2f %.2f" [$arc from_edge_name] \
                            [$arc to_edge_name] [expr {$slow * 1e12}] [expr {$fast * 1e12}]]
        }
        set from [lindex [split [get_name [$edge from_pin]] /] end]
        set to [lindex [split [get_name [$edge to_pin]] /] end]
        note [format "    %-6s -> %-6s %-14s %-16s %-10s %s" $from $to [$edge role] \
                [$edge sense] [$edge cond] [join $delays ", "]]
      }
    } message]} {
      note "    the timer gave no delays: $message"
      incr undelayed
    }
  }
}

# Compare the arc sets of every master between the corners
#
# The timer builds its graph from the linked cell and looks up each of its
# arc sets in the other corner by pins, role and condition. An arc set with
# no match there is timed with the linked corner's table, and an arc set
# that only the other corner has is passed by. Either counts as untimed,
# unless the passed-by transition is covered by another arc set of the same
# pins and role.
note ""
note "Arc sets that differ between the corners"
set untimed 0
set differing 0
dict for {master info} $masters {
  set link [link_corner [dict get $info cell]]
  if {$link eq ""} {
    note "  $master: linked from a library of neither corner"
    incr untimed
    incr differing
    continue
  }
  set other [expr {$link eq "slow" ? "fast" : "slow"}]
  set link_sets [arc_sets [dict get $info cell]]
  set other_cell [corner_cell $other $master]
  if {$other_cell eq ""} {
    set lost 0
    dict for {key edges} $link_sets {
      incr lost [llength $edges]
    }
    note "  $master: no cell at the $other corner, $lost arcs untimed there"
    incr untimed $lost
    incr differing
    continue
  }
  set other_sets [arc_sets $other_cell]
  set lines {}
  dict for {key edges} $link_sets {
    if {![dict exists $other_sets $key]} {
      lappend lines "    [arc_label $key] $link only, [join $edges { }]: untimed at $other"
      incr untimed [llength $edges]
      continue
    }
    foreach edge $edges {
      if {$edge ni [dict get $other_sets $key]} {
        lappend lines "    [arc_label $key] $link only, $edge: untimed at $other"
        incr untimed
      }
    }
  }
  dict for {key edges} $other_sets {
    if {[dict exists $link_sets $key]} {
      continue
    }
    lassign $key from to role
    set covers {}
    foreach edge $edges {
      set cover {}
      dict for {link_key link_edges} $link_sets {
        if {[lrange $link_key 0 2] eq [list $from $to $role] && $edge in $link_edges} {
          lappend cover [expr {[lindex $link_key 3] eq "" ? "no condition" : [lindex $link_key 3]}]
        }
      }
      if {$cover eq ""} {
        lappend covers "$edge untimed"
        incr untimed
      } else {
        lappend covers "$edge by [join $cover { or }]"
      }
    }
    lappend lines "    [arc_label $key] $other only, passed by: [join $covers {, }]"
  }
  if {$lines ne ""} {
    incr differing
    note "  $master (linked at $link, compared with [[$other_cell liberty_library] name])"
    foreach line $lines {
      note $line
    }
  }
}
if {$differing == 0} {
  note "  none"
}
note "Compared [dict size $masters] masters, $differing differ"

# Give the verdict
note ""
set reason "$untimed arcs of the routed netlist are untimed at a corner"
if {$undelayed > 0} {
  append reason ", and the timer gave no delays for $undelayed instances"
}
if {$untimed > 0 || $undelayed > 0} {
  fail $reason
}
note "arcs: PASS no arc of the routed netlist is untimed at either corner"
close $report
