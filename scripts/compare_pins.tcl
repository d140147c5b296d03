# Pin comparison of two revisions

# Stop with a verdict when the comparison cannot be made
proc give_up {message} {
    puts "pins: FAIL $message"
    exit 2
}

# Read the options
set options [dict create -base {} -narrow {} -table {} -summary {}]
if {[llength $argv] % 2 != 0} {
    give_up "usage: compare_pins.tcl -base DEF -narrow DEF -table OUT.csv|OUT.txt \[-summary FILE\]"
}
foreach {flag value} $argv {
    if {![dict exists $options $flag]} {
        give_up "unknown option $flag; use -base -narrow -table -summary"
    }
    dict set options $flag $value
}
foreach required {-base -narrow -table} {
    if {[dict get $options $required] eq ""} {
        give_up "missing $required"
    }
}
set table_format [string tolower [string trimleft [file extension [dict get $options -table]] .]]
if {$table_format ni {csv txt}} {
    give_up "the table must end in .csv or .txt"
}

# Orient one point of a pin shape about the pin origin
proc orient_point {orient x y} {
    switch -- $orient {
        N  { return [list $x $y] }
        S  { return [list [expr {-$x}] [expr {-$y}]] }
        W  { return [list [expr {-$y}] $x] }
        E  { return [list $y [expr {-$x}]] }
        FN { return [list [expr {-$x}] $y] }
        FS { return [list $x [expr {-$y}]] }
        FW { return [list $y $x] }
        FE { return [list [expr {-$y}] [expr {-$x}]] }
    }
    error "unknown orientation $orient"
}

# Read points written as ( x y ), where * repeats the previous value
proc read_points {tokens} {
    set points {}
    set previous {0 0}
    while {[llength $tokens] > 0} {
        if {[llength $tokens] < 4 || [lindex $tokens 0] ne "(" || [lindex $tokens 3] ne ")"} {
            error "expected ( x y ) at '[join [lrange $tokens 0 3] { }]'"
        }
        set point {}
        foreach value [lrange $tokens 1 2] old $previous {
            if {$value eq "*"} {
                set value $old
            } elseif {![string is entier -strict $value]} {
                error "coordinate '$value' is not an integer"
            }
            lappend point $value
        }
        lappend points $point
        set previous $point
        set tokens [lrange $tokens 4 end]
    }
    return $points
}

# Split the layer options (MASK, SPACING, DESIGNRULEWIDTH) from the points
proc split_layer_options {tokens} {
    set layer_options {}
    while {[lindex $tokens 0] in {MASK SPACING DESIGNRULEWIDTH}} {
        if {[llength $tokens] < 2} {
            error "[lindex $tokens 0] without a value"
        }
        lappend layer_options {*}[lrange $tokens 0 1]
        set tokens [lrange $tokens 2 end]
    }
    return [list $layer_options $tokens]
}

# Start an empty port
proc new_port {} {
    return [dict create shapes {} status {} x {} y {} orient {}]
}

# Parse one pin statement
proc parse_pin {tokens} {
    set name [lindex $tokens 1]
    if {$name eq "" || $name eq "+"} {
        error "pin without a name"
    }
    if {[llength $tokens] > 2 && [lindex $tokens 2] ne "+"} {
        error "unexpected '[lindex $tokens 2]' after the pin name"
    }
    set items {}
    foreach token [lrange $tokens 2 end] {
        if {$token eq "+"} {
            lappend items {}
        } else {
            lset items end [concat [lindex $items end] [list $token]]
        }
    }

    set pin [dict create name $name net {} use SIGNAL direction {} special 0]
    set ports {}
    set port [new_port]
    foreach item $items {
        set keyword [lindex $item 0]
        set values [lrange $item 1 end]
        switch -glob -- $keyword {
            NET - DIRECTION - USE {
                if {[llength $values] != 1} {
                    error "$keyword takes one value"
                }
                dict set pin [string tolower $keyword] [lindex $values 0]
            }
            SPECIAL {
                dict set pin special 1
            }
            NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY - ANTENNA* {
            }
            PORT {
                if {[llength [dict get $port shapes]] > 0 || [dict get $port status] ne ""} {
                    lappend ports $port
                }
                set port [new_port]
            }
            LAYER - POLYGON {
                set layer [lindex $values 0]
                lassign [split_layer_options [lrange $values 1 end]] layer_options point_tokens
                set points [read_points $point_tokens]
                if {$keyword eq "LAYER" && [llength $points] != 2} {
                    error "LAYER $layer needs two points"
                }
                if {$keyword eq "POLYGON" && [llength $points] < 3} {
                    error "POLYGON $layer needs three points or more"
                }
                dict lappend port shapes [list $keyword $layer $layer_options $points]
            }
            VIA {
                set via [lindex $values 0]
                lassign [split_layer_options [lrange $values 1 end]] layer_options point_tokens
                set points [read_points $point_tokens]
                if {[llength $points] != 1} {
                    error "VIA $via needs one point"
                }
                dict lappend port shapes [list VIA $via $layer_options $points]
            }
            PLACED - FIXED - COVER {
                if {[llength $values] != 5} {
                    error "$keyword needs ( x y ) and an orientation"
                }
                lassign [lindex [read_points [lrange $values 0 3]] 0] x y
                set orient [lindex $values 4]
                orient_point $orient 0 0
                dict set port status $keyword
                dict set port x $x
                dict set port y $y
                dict set port orient $orient
            }
            UNPLACED {
                dict set port status UNPLACED
            }
            default {
                error "unknown pin item '+ $keyword'"
            }
        }
    }
    if {[llength [dict get $port shapes]] > 0 || [dict get $port status] ne ""} {
        lappend ports $port
    }
    dict set pin ports $ports
    return $pin
}

# Place the shapes of every port, in picometres, and find the bounding box
proc place_pin {pin scale} {
    set placements {}
    set relative {}
    set absolute {}
    set layers {}
    set box {}
    set unplaced 0
    foreach port [dict get $pin ports] {
        if {[dict get $port status] in {"" UNPLACED}} {
            incr unplaced
            continue
        }
        set origin_x [expr {[dict get $port x] * $scale}]
        set origin_y [expr {[dict get $port y] * $scale}]
        set orient [dict get $port orient]
        lappend placements [list $origin_x $origin_y $orient]
        foreach shape [dict get $port shapes] {
            lassign $shape kind layer layer_options points
            set moved {}
            foreach point $points {
                lassign $point x y
                lappend moved [orient_point $orient [expr {$x * $scale}] [expr {$y * $scale}]]
            }
            if {$kind eq "LAYER"} {
                lassign $moved first second
                set moved [list \
                    [list [tcl::mathfunc::min [lindex $first 0] [lindex $second 0]] [tcl::mathfunc::min [lindex $first 1] [lindex $second 1]]] \
                    [list [tcl::mathfunc::max [lindex $first 0] [lindex $second 0]] [tcl::mathfunc::max [lindex $first 1] [lindex $second 1]]]]
            }
            if {$kind ne "VIA"} {
                lappend layers $layer
            }
            lappend relative [list $kind $layer $layer_options $moved]
            set placed [lmap point $moved {
                list [expr {[lindex $point 0] + $origin_x}] [expr {[lindex $point 1] + $origin_y}]
            }]
            lappend absolute [list $kind $layer $layer_options $placed]
            foreach point $placed {
                lassign $point x y
                if {$box eq ""} {
                    set box [list $x $y $x $y]
                } else {
                    lassign $box x1 y1 x2 y2
                    set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
                }
            }
        }
    }
    dict set pin placements $placements
    dict set pin relative [lsort $relative]
    dict set pin absolute [lsort $absolute]
    dict set pin layers [lsort -unique -dictionary $layers]
    dict set pin box $box
    dict set pin unplaced $unplaced
    return $pin
}

# Name the die edges that a pin touches
proc pin_edge {pin die} {
    if {[dict get $pin unplaced] > 0 || [dict get $pin box] eq ""} {
        return unplaced
    }
    lassign [dict get $pin box] x1 y1 x2 y2
    lassign $die die_x1 die_y1 die_x2 die_y2
    if {$x1 < $die_x1 || $y1 < $die_y1 || $x2 > $die_x2 || $y2 > $die_y2} {
        return outside
    }
    set edges {}
    if {$x1 == $die_x1} { lappend edges west }
    if {$x2 == $die_x2} { lappend edges east }
    if {$y1 == $die_y1} { lappend edges south }
    if {$y2 == $die_y2} { lappend edges north }
    if {[llength $edges] == 0} {
        return inside
    }
    return [join $edges +]
}

# Read UNITS, DIEAREA and the PINS section of a DEF
proc read_def {path} {
    if {![file isfile $path]} {
        give_up "no DEF $path"
    }
    puts "pins: reading $path"
    if {[catch {open $path} channel]} {
        give_up "cannot open $path: $channel"
    }
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set units {}
    set die_points {}
    set declared {}
    set pins [dict create]
    set section {}
    set statement {}
    set statement_line 0
    set header {}
    set closed 0
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        regsub {(^|\s)#.*$} $line {} line

        # Outside the section, look only at the statements that matter
        if {$section eq "" && $header eq ""} {
            if {![regexp {^\s*(UNITS|DIEAREA|PINS)\s} $line -> header]} {
                continue
            }
        }
        if {$section eq "PINS" && [regexp {^\s*END\s+PINS\s*$} $line]} {
            if {$statement ne ""} {
                close $channel
                give_up "$path line $statement_line: pin statement without its ';' before END PINS"
            }
            set closed 1
            break
        }
        if {$statement eq ""} {
            set statement_line $number
        }
        foreach token [regexp -all -inline {\S+} $line] {
            if {$token ne ";" && [string index $token end] eq ";"} {
                lappend statement [string range $token 0 end-1] ";"
            } else {
                lappend statement $token
            }
        }
        if {[lindex $statement end] ne ";"} {
            continue
        }
        set statement [lrange $statement 0 end-1]
        if {[lsearch -exact $statement ";"] >= 0} {
            close $channel
            give_up "$path line $statement_line: two statements run together"
        }

        # Take one complete statement
        if {$section eq "PINS"} {
            if {[lindex $statement 0] ne "-"} {
                close $channel
                give_up "$path line $statement_line: unexpected '[lindex $statement 0]' in PINS"
            }
            if {[catch {parse_pin $statement} pin]} {
                close $channel
                give_up "$path line $statement_line: $pin"
            }
            set name [dict get $pin name]
            if {[dict exists $pins $name]} {
                close $channel
                give_up "$path line $statement_line: pin $name appears twice"
            }
            dict set pins $name $pin
        } else {
            switch -- $header {
                UNITS {
                    if {[lrange $statement 0 2] ne {UNITS DISTANCE MICRONS} || [llength $statement] != 4
                            || ![string is entier -strict [lindex $statement 3]] || [lindex $statement 3] <= 0} {
                        close $channel
                        give_up "$path line $statement_line: cannot read '[join $statement { }]'"
                    }
                    set units [lindex $statement 3]
                }
                DIEAREA {
                    if {[catch {read_points [lrange $statement 1 end]} die_points] || [llength $die_points] < 2} {
                        close $channel
                        give_up "$path line $statement_line: cannot read '[join $statement { }]'"
                    }
                }
                PINS {
                    if {[llength $statement] != 2 || ![string is entier -strict [lindex $statement 1]]} {
                        close $channel
                        give_up "$path line $statement_line: cannot read '[join $statement { }]'"
                    }
                    set declared [lindex $statement 1]
                    set section PINS
                }
            }
            set header {}
        }
        set statement {}
    }
    close $channel

    # Check that the file gave everything the comparison needs
    if {$declared eq ""} {
        give_up "$path has no PINS section"
    }
    if {!$closed} {
        give_up "$path ends inside its PINS section"
    }
    if {$units eq ""} {
        give_up "$path gives no UNITS DISTANCE MICRONS before its pins"
    }
    if {1000000 % $units != 0} {
        give_up "$path has $units DBU per um, which is not a divisor of 1000000"
    }
    if {$die_points eq ""} {
        give_up "$path gives no DIEAREA before its pins"
    }
    if {[dict size $pins] != $declared} {
        give_up "$path declares $declared pins and lists [dict size $pins]"
    }

    # Convert to picometres, so that DEFs of different units compare exactly
    set scale [expr {1000000 / $units}]
    set xs [lmap point $die_points {expr {[lindex $point 0] * $scale}}]
    set ys [lmap point $die_points {expr {[lindex $point 1] * $scale}}]
    set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    if {[llength $die_points] > 2} {
        puts "pins: note: the DIEAREA of $path is a polygon; edges are taken from its bounding box"
    }
    dict for {name pin} $pins {
        set pin [place_pin $pin $scale]
        dict set pin edge [pin_edge $pin $die]
        dict set pin supply [expr {[dict get $pin use] in {POWER GROUND}}]
        dict set pins $name $pin
    }
    set supplies [llength [lmap pin [dict values $pins] {expr {[dict get $pin supply] ? 1 : [continue]}}]]
    puts [format "pins:   %d pins (%d signal, %d supply), %d DBU per um, die %s um" \
        [dict size $pins] [expr {[dict size $pins] - $supplies}] $supplies $units [join [lmap value $die {microns $value}] { }]]
    return [dict create path $path units $units die $die pins $pins]
}

# Format picometres as microns
proc microns {picometres} {
    if {$picometres % 1000 == 0} {
        return [format %.3f [expr {$picometres / 1e6}]]
    }
    return [format %.6f [expr {$picometres / 1e6}]]
}

# Describe where a pin is placed: origin, orientation and further ports
proc position_text {pin} {
    set placements [dict get $pin placements]
    if {[llength $placements] == 0} {
        return unplaced
    }
    lassign [lindex $placements 0] x y orient
    set text "[microns $x] [microns $y] $orient"
    if {[llength $placements] > 1} {
        append text " +[expr {[llength $placements] - 1}] ports"
    }
    if {[dict get $pin supply]} {
        append text ", [llength [dict get $pin absolute]] shapes"
    }
    return $text
}

# Give the centre of a pin along its edge, doubled to stay an integer
proc along_edge {pin edge} {
    set box [dict get $pin box]
    if {$box eq ""} {
        return 0
    }
    lassign $box x1 y1 x2 y2
    if {$edge in {west east}} {
        return [expr {$y1 + $y2}]
    }
    return [expr {$x1 + $x2}]
}

set base [read_def [dict get $options -base]]
set narrow [read_def [dict get $options -narrow]]
set base_pins [dict get $base pins]
set narrow_pins [dict get $narrow pins]

# Compare every port that either revision has
puts "pins: comparing [dict get $base path] with [dict get $narrow path]"
set rows [dict create]
set north_names {}
set names [lsort -unique -dictionary [concat [dict keys $base_pins] [dict keys $narrow_pins]]]
foreach name $names {
    set problems {}
    if {![dict exists $narrow_pins $name]} {
        set old [dict get $base_pins $name]
        set edge [expr {[dict get $old supply] ? "supply" : [dict get $old edge]}]
        set row [dict create edge $edge layer [join [dict get $old layers] " "] verdict lost \
            base_position [position_text $old] narrow_position - along [along_edge $old $edge]]
    } elseif {![dict exists $base_pins $name]} {
        set new [dict get $narrow_pins $name]
        set edge [expr {[dict get $new supply] ? "supply" : [dict get $new edge]}]
        set row [dict create edge $edge layer [join [dict get $new layers] " "] verdict added \
            base_position - narrow_position [position_text $new] along [along_edge $new $edge]]
    } else {
        set old [dict get $base_pins $name]
        set new [dict get $narrow_pins $name]
        set old_edge [dict get $old edge]
        set new_edge [dict get $new edge]
        set layer [join [dict get $old layers] " "]
        if {[dict get $new layers] ne [dict get $old layers]} {
            append layer /[join [dict get $new layers] " "]
        }
        foreach field {use direction} {
            if {[dict get $new $field] ne [dict get $old $field]} {
                lappend problems $field
            }
        }

        # Supply pins span the core on M9, so their stripes follow the
        # outline and only their presence and use are compared
        if {[dict get $old supply] || [dict get $new supply]} {
            set edge supply
            set verdict listed
        } else {
            set edge $old_edge
            if {$new_edge ne $old_edge} {
                append edge /$new_edge
                lappend problems edge
            } elseif {$old_edge ni {west east south north}} {
                lappend problems "not on one edge"
            }
            if {[dict get $new layers] ne [dict get $old layers]} {
                lappend problems layer
            } elseif {[dict get $new relative] ne [dict get $old relative]} {
                lappend problems shape
            }
            set old_origins [lmap placement [dict get $old placements] {lrange $placement 0 1}]
            set new_origins [lmap placement [dict get $new placements] {lrange $placement 0 1}]
            if {$old_edge eq "north" && $new_edge eq "north"} {
                lappend north_names $name
                if {$new_origins eq $old_origins} {
                    set verdict same
                } elseif {[lmap origin $new_origins {lindex $origin 0}] eq [lmap origin $old_origins {lindex $origin 0}]} {
                    set verdict "follows edge"
                } else {
                    set verdict "shifted along edge"
                }
            } else {
                if {$new_origins ne $old_origins} {
                    lappend problems position
                }
                set verdict same
            }
        }
        set row [dict create edge $edge layer $layer verdict $verdict \
            base_position [position_text $old] narrow_position [position_text $new] \
            along [along_edge $old $old_edge]]
    }
    dict set row port $name
    dict set row problems $problems
    dict set rows $name $row
}

# Check the order of the north pins along the edge
proc north_order {pins names} {
    set keyed [lmap name $names {list [along_edge [dict get $pins $name] north] $name}]
    return [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {lindex $entry 1}]
}
set base_order [north_order $base_pins $north_names]
set narrow_order [north_order $narrow_pins $north_names]
set north_out 0
for {set index 0} {$index < [llength $base_order]} {incr index} {
    set name [lindex $base_order $index]
    set displaced [expr {[lindex $narrow_order $index] ne $name}]

    # A pin that lands on its neighbour's x has lost its place too
    if {$index > 0} {
        set previous [lindex $base_order [expr {$index - 1}]]
        if {[along_edge [dict get $narrow_pins $name] north] == [along_edge [dict get $narrow_pins $previous] north]} {
            set displaced 1
            dict set rows $previous problems [lsort -unique [concat [dict get $rows $previous problems] order]]
        }
    }
    if {$displaced} {
        dict set rows $name problems [lsort -unique [concat [dict get $rows $name problems] order]]
        incr north_out
    }
}
puts "pins:   [llength $base_order] north pins in both, [expr {$north_out == 0 ? "order kept" : "$north_out out of order"}]"

# Settle each verdict and list the differences as they are found
set failures 0
dict for {name row} $rows {
    if {[llength [dict get $row problems]] > 0} {
        dict set rows $name verdict "differs ([join [dict get $row problems] {, }])"
    }
    set verdict [dict get $rows $name verdict]
    if {[string match differs* $verdict] || $verdict in {lost added}} {
        incr failures
        puts [format "pins:   %-28s %-12s %-8s %-24s %-24s %s" $name [dict get $row edge] [dict get $row layer] \
            [dict get $row base_position] [dict get $row narrow_position] $verdict]
    }
}

# Write the table, by edge and then along the edge
set edge_rank {west 0 east 1 south 2 north 3 supply 5}
set keyed {}
dict for {name row} $rows {
    set first_edge [lindex [split [dict get $row edge] /] 0]
    set rank [expr {[dict exists $edge_rank $first_edge] ? [dict get $edge_rank $first_edge] : 4}]
    lappend keyed [list $rank [dict get $row along] $name]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]]
set columns {port edge layer base_position narrow_position verdict}
set headings {port edge layer "base position" "narrowed position" verdict}
set lines {}
foreach entry $keyed {
    set row [dict get $rows [lindex $entry 2]]
    lappend lines [lmap column $columns {dict get $row $column}]
}

# Quote a CSV field where needed
proc csv_field {value} {
    if {[regexp {[",\n]} $value]} {
        return "\"[string map {\" \"\"} $value]\""
    }
    return $value
}

set table_path [dict get $options -table]
if {[catch {
    file mkdir [file dirname $table_path]
    set channel [open $table_path w]
    if {$table_format eq "csv"} {
        puts $channel [join [lmap value $headings {csv_field $value}] ,]
        foreach line $lines {
            puts $channel [join [lmap value $line {csv_field $value}] ,]
        }
    } else {
        set widths [lmap heading $headings {string length $heading}]
        foreach line $lines {
            set widths [lmap width $widths value $line {expr {max($width, [string length $value])}}]
        }
        set pattern [join [lmap width [lrange $widths 0 end-1] {string cat %- $width s}] "  "]
        append pattern "  %s"
        puts $channel [string trimright [format $pattern {*}$headings]]
        foreach line $lines {
            puts $channel [string trimright [format $pattern {*}$line]]
        }
    }
    close $channel
} message]} {
    give_up "cannot write $table_path: $message"
}
puts "pins: wrote [llength $lines] rows to $table_path"

# Count the verdicts of each edge
set kinds {same "follows edge" "shifted along edge" differs lost added listed}
set counts [dict create]
dict for {name row} $rows {
    set kind [lindex [split [dict get $row verdict] " "] 0]
    if {$kind ne "differs"} {
        set kind [dict get $row verdict]
    }
    dict incr counts [list [lindex [split [dict get $row edge] /] 0] $kind]
}
set edges {west east south north}
foreach key [dict keys $counts] {
    if {[lindex $key 0] ni $edges && [lindex $key 0] ne "supply"} {
        lappend edges [lindex $key 0]
    }
}
lappend edges supply
set widths [lmap kind $kinds {expr {max([string length $kind], 5)}}]
set pattern "%-8s  [join [lmap width $widths {string cat %- $width s}] {  }]"
set summary [list [format $pattern edge {*}$kinds]]
set totals {}
foreach edge $edges {
    set cells {}
    foreach kind $kinds {
        set count [expr {[dict exists $counts [list $edge $kind]] ? [dict get $counts [list $edge $kind]] : 0}]
        lappend cells $count
        if {$count > 0} {
            lappend totals "$edge $count $kind"
        }
    }
    lappend summary [string trimright [format $pattern $edge {*}$cells]]
}
set signal_count [llength [lmap row [dict values $rows] {expr {[dict get $row edge] eq "supply" ? [continue] : 1}}]]
if {$signal_count == 0} {
    lappend summary "pins: FAIL no signal pins to compare"
    set failures 1
    set exit_code 2
} elseif {$failures > 0} {
    lappend summary "pins: FAIL $failures of [dict size $rows] ports differ ([join $totals {, }])"
    set exit_code 1
} else {
    lappend summary "pins: PASS [dict size $rows] ports ([join $totals {, }])"
    set exit_code 0
}

puts "pins: summary"
foreach line [lrange $summary 0 end-1] {
    puts "  $line"
}
puts [lindex $summary end]
if {[dict get $options -summary] ne ""} {
    if {[catch {
        file mkdir [file dirname [dict get $options -summary]]
        set channel [open [dict get $options -summary] w]
        puts $channel "base [dict get $base path]"
        puts $channel "narrowed [dict get $narrow path]"
        puts $channel [join $summary \n]
        close $channel
    } message]} {
        give_up "cannot write [dict get $options -summary]: $message"
    }
}
exit $exit_code
