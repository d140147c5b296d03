# Gate netlist and Liberty readers

namespace eval netlist {}

# Read a plain or gzip-compressed text file
proc netlist::read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding utf-8
    set text [read $channel]
    close $channel
    return $text
}

# Return a dict of library cells: area, output pins and whether the cell stores state
proc netlist::read_liberty {paths} {
    set cells [dict create]
    foreach path $paths {
        set text [read_text $path]
        set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[^)"\s]+"?\s*\)\s*\{} $text]
        lappend starts [list [string length $text] [string length $text]]
        for {set index 0} {$index < [llength $starts] - 1} {incr index} {
            set from [lindex $starts $index 0]
            set to [lindex $starts $index+1 0]
            set chunk [string range $text $from $to]
            regexp {cell\s*\(\s*"?([^)"\s]+)"?\s*\)} $chunk -> name
            set area 0.0
            regexp {\n\s*area\s*:\s*([0-9.eE+-]+)} $chunk -> area
            set outputs {}
            foreach {match pin} [regexp -all -inline {(?:pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output} $chunk] {
                lappend outputs $pin
            }
            set sequential [regexp {\n\s*(?:ff|ff_bank)\s*\(} $chunk]
            if {![dict exists $cells $name]} {
                dict set cells $name [dict create area $area outputs $outputs sequential $sequential]
            }
        }
    }
    return $cells
}

# Return the SIZE of each MACRO in LEF files as a dict of {width height}
proc netlist::read_lef_sizes {paths} {
    set sizes [dict create]
    foreach path $paths {
        set text [read_text $path]
        foreach {match name width height} [regexp -all -inline {MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text] {
            dict set sizes $name [list $width $height]
        }
    }
    return $sizes
}

# Strip Verilog escapes from a name
proc netlist::plain {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    return [string map {\\ ""} $name]
}

# Split a connection expression into single-bit net names
proc netlist::bits {expression} {
    set expression [string trim $expression]
    if {[string index $expression 0] eq "\{"} {
        set expression [string range $expression 1 end-1]
    }
    set result {}
    foreach item [split $expression ,] {
        set item [string trim $item]
        if {$item eq ""} continue
        lappend result [plain $item]
    }
    return $result
}

# Return the ports, instances {cell name {pin {nets}}} and assignments {left right} of one module
proc netlist::read_module {path module} {
    set text [read_text $path]
    regsub -all {/\*.*?\*/} $text "" text
    regsub -all {//[^\n]*} $text "" text
    if {![regexp -indices "\\mmodule\\s+\\\\?[string map {$ \\$ . \\.} $module]\\s*\\(" $text found]} {
        error "module $module not found in $path"
    }
    set begin [lindex $found 0]
    set end [string first endmodule $text $begin]
    set body [string range $text $begin $end]
    set instances {}
    set assignments {}
    set ports [dict create]
    foreach statement [lrange [split $body ";"] 1 end] {
        set statement [string trim $statement]
        if {[regexp {^(input|output|inout)\s+(?:wire\s+)?(\[[^\]]*\]\s*)?(.*)$} $statement -> direction range names]} {
            foreach name [split $names ,] {
                dict set ports [plain $name] $direction
            }
            continue
        }
        if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
            foreach target [bits $left] source [bits $right] {
                lappend assignments [list $target $source]
            }
            continue
        }
        if {![regexp {^(\\?\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> cell name connections]} continue
        if {$cell in {wire reg assign module endmodule supply0 supply1 tri}} continue
        set pins [dict create]
        foreach {match pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
            dict set pins $pin [bits $expression]
        }
        lappend instances [list [plain $cell] [plain $name] $pins]
    }
    return [list $ports $instances $assignments]
}
