# ------------------------------------------------------------------
# check_kit.tcl  Derived seven-layer kit against the installed kit
# ------------------------------------------------------------------

set usage "usage: tclsh tests/kit/check_kit.tcl \[--damage lef-m7|lyt-m8|rcx-m7\] KIT_DIR"
set damage ""
set arguments $argv
if {[lindex $arguments 0] eq "--damage"} {
    set damage [lindex $arguments 1]
    set arguments [lrange $arguments 2 end]
    if {$damage ni {lef-m7 lyt-m8 rcx-m7}} {
        puts stderr $usage
        exit 2
    }
}
if {[llength $arguments] != 1} {
    puts stderr $usage
    exit 2
}
set kit [file join [pwd] [lindex $arguments 0]]

if {[info exists env(FLOW_HOME)] && $env(FLOW_HOME) ne ""} {
    set platform [file join $env(FLOW_HOME) platforms asap7]
} else {
    set platform /opt/orfs/flow/platforms/asap7
}

set removed_pattern {\m(V7|M8|V8|M9|V9|Pad)\M}
set tech_lef lef/asap7_tech_1x_201209.lef

# ------------------------------------------------------------------
# Expected removals
# ------------------------------------------------------------------

# V9 and Pad go with M9, their only way down
set expected(lef) {
    {LAYER V7} {LAYER M8} {LAYER V8} {LAYER M9} {LAYER V9} {LAYER Pad}
    {VIA VIA9Pad Default} {VIA VIA89 Default} {VIA VIA78 Default}
    {VIARULE Pad_M9 GENERATE DEFAULT} {VIARULE M9_M8 GENERATE DEFAULT}
    {VIARULE M8_M7 GENERATE DEFAULT}
}
set expected(lyt) {
    {<connection>M7,V7,M8</connection>} {<connection>M8,V8,M9</connection>}
    {<connection>M9,V9,Pad</connection>}
    {<symbols>V7='75/0'</symbols>} {<symbols>M8='80/0'</symbols>}
    {<symbols>V8='85/0'</symbols>} {<symbols>M9='90/0'</symbols>}
    {<symbols>V9='95/0'</symbols>}
}
set expected(map) {
    {'M8 : 80/0'} {'M8.LABEL : 80/2'} {'M8.PIN : 80/251'}
    {'M9 : 90/0'} {'M9.LABEL : 90/2'} {'M9.PIN : 90/251'}
    {'V7 : 75/0'} {'V8 : 85/0'} {'V9 : 95/0'}
}
set expected(rc) {
    {set_layer_rc -via V7 -resistance 8.20E-03}
    {set_layer_rc -via V8 -resistance 6.30E-03}
}

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

set failures 0

proc fail {file message} {
    global failures
    incr failures
    puts "FAIL $file: $message"
}

proc read_lines {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    if {[string index $text end] eq "\n"} {
        set text [string range $text 0 end-1]
    }
    return [split $text "\n"]
}

proc write_lines {path lines} {
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts $channel [join $lines "\n"]
    close $channel
}

# Entries as {first_line text}: LEF blocks from a named header to its
# END line, rules patterns from one Metal line to the next, and single
# lines everywhere else.
proc entries {kind lines} {
    set result {}
    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]
        set last $index
        if {$kind eq "lef" && [regexp {^[A-Z]+\s+(\S+)} $line -> name]
                && [string first ";" $line] < 0} {
            for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
                if {[regexp "^END\\s+(\\S+)\\s*\$" [lindex $lines $next] -> end]
                        && $end eq $name} {
                    set last $next
                    break
                }
            }
        }
        if {$kind eq "rcx" && [string match "Metal *" $line]} {
            while {$last + 1 < $count
                    && ![regexp {^(Metal |END DensityModel)} [lindex $lines $last+1]]} {
                incr last
            }
        }
        lappend result [list [expr {$index + 1}] [join [lrange $lines $index $last] "\n"]]
        set index $last
    }
    return $result
}

proc names_removed {kind text} {
    global removed_pattern
    if {$kind eq "rcx"} {
        if {![regexp {^Metal\s} $text]} {
            return 0
        }
        foreach metal [regexp -all -inline {\d+} [lindex [split $text "\n"] 0]] {
            if {$metal > 7} {
                return 1
            }
        }
        return 0
    }
    if {$kind eq "lyt" && [string match *layer_map(* $text]} {
        return 0
    }
    return [regexp $removed_pattern $text]
}

# Walk the original's entries in order: one that names a removed layer
# must be gone, every other one must come next in the derived file,
# unchanged unless a change is allowed for it.
proc compare {file kind original derived allowed_change} {
    set removed {}
    set derived_entries [entries $kind $derived]
    set position 0
    foreach entry [entries $kind $original] {
        lassign $entry line text
        if {[names_removed $kind $text]} {
            lappend removed [string trim [lindex [split $text "\n"] 0]]
            continue
        }
        set next [lindex $derived_entries $position]
        if {$next eq ""} {
            fail $file "original line $line is missing: [lindex [split $text "\n"] 0]"
            return $removed
        }
        lassign $next derived_line derived_text
        if {$derived_text ne $text && ![{*}$allowed_change $text $derived_text]} {
            fail $file "derived line $derived_line differs from original line $line\
                    ([string range [lindex [split $derived_text "\n"] 0] 0 79])"
            return $removed
        }
        incr position
    }
    if {$position < [llength $derived_entries]} {
        lassign [lindex $derived_entries $position] derived_line derived_text
        fail $file "derived line $derived_line is added: [string range $derived_text 0 79]"
    }
    return $removed
}

proc no_change {original derived} {
    return 0
}

proc lyt_change {original derived} {
    global kit tech_lef expected
    if {[regexp {<lef-files>([^<]*)</lef-files>} $derived -> path]} {
        if {[file pathtype $path] ne "absolute" || ![file exists $path]
                || [file normalize $path] ne [file normalize [file join $kit $tech_lef]]} {
            return 0
        }
        return [string equal [regsub {<lef-files>[^<]*<} $original {<lef-files><}] \
                [regsub {<lef-files>[^<]*<} $derived {<lef-files><}]]
    }
    if {[regexp {layer_map\(('[^<]*')\)} $original -> items]
            && [regexp {layer_map\(('[^<]*')\)} $derived -> derived_items]} {
        set kept {}
        foreach item [split $items ";"] {
            if {$item ni $expected(map)} {
                lappend kept $item
            }
        }
        return [expr {$derived_items eq [join $kept ";"]
                && [string map [list $derived_items ""] $derived]
                    eq [string map [list $items ""] $original]}]
    }
    return 0
}

proc rcx_change {original derived} {
    return [expr {$original eq "LayerCount 10" && $derived eq "LayerCount 7"}]
}

proc same_set {file what found wanted} {
    if {[lsort $found] ne [lsort $wanted]} {
        fail $file "$what removed: [lsort $found], expected [lsort $wanted]"
    }
}

# ------------------------------------------------------------------
# Damaged copy
# ------------------------------------------------------------------

if {$damage ne ""} {
    if {[info exists env(TMPDIR)] && $env(TMPDIR) ne ""} {
        set copy [file join $env(TMPDIR) kit-damaged-[pid]]
    } else {
        set copy [file join /tmp kit-damaged-[pid]]
    }
    file delete -force $copy
    file copy $kit $copy

    set lyt [file join $copy KLayout asap7.lyt]
    set lines [read_lines $lyt]
    set lines [lmap line $lines {
        regsub {<lef-files>[^<]*<} $line "<lef-files>[file join $copy $tech_lef]<"
    }]
    if {$damage eq "lyt-m8"} {
        set index [lsearch -exact $lines {  <symbols>M7='70/0'</symbols>}]
        set lines [linsert $lines $index+1 {  <symbols>M8='80/0'</symbols>}]
    }
    write_lines $lyt $lines

    if {$damage eq "lef-m7"} {
        set path [file join $copy $tech_lef]
        set lines [read_lines $path]
        set index [lsearch -exact $lines "LAYER M7"]
        write_lines $path [lreplace $lines $index+3 $index+3]
    }
    if {$damage eq "rcx-m7"} {
        set path [file join $copy rcx_patterns.rules]
        set lines [read_lines $path]
        set first [lsearch -exact $lines "Metal 7 OVER 3"]
        set last [lsearch -exact -start $first+1 $lines "Metal 7 OVER 4"]
        write_lines $path [lreplace $lines $first $last-1]
    }
    puts "checking a copy of $kit damaged by $damage"
    set kit $copy
}

# ------------------------------------------------------------------
# Per file
# ------------------------------------------------------------------

foreach {file kind allowed_change} {
    lef/asap7_tech_1x_201209.lef lef no_change
    KLayout/asap7.lyt            lyt lyt_change
    setRC.tcl                    rc  no_change
    rcx_patterns.rules           rcx rcx_change
} {
    set original_path [file join $platform $file]
    set derived_path [file join $kit $file]
    if {![file exists $original_path]} {
        fail $file "no original at $original_path"
        continue
    }
    if {![file exists $derived_path]} {
        fail $file "not derived, no $derived_path"
        continue
    }
    set before $failures
    set original [read_lines $original_path]
    set derived [read_lines $derived_path]

    set removed [compare $file $kind $original $derived $allowed_change]
    if {$failures == $before} {
        switch $kind {
            lef { same_set $file "blocks" $removed $expected(lef) }
            lyt { same_set $file "lines" $removed $expected(lyt) }
            rc  { same_set $file "lines" $removed $expected(rc) }
        }
    }

    set number 0
    foreach line $derived {
        incr number
        if {$kind ne "rcx" && [regexp $removed_pattern $line]} {
            fail $file "line $number names a removed layer: [string range $line 0 79]"
        }
    }
    if {$kind eq "lyt" && [regexp {\m(75|80|85|90|95)/\d} [join $derived "\n"]]} {
        fail $file "a GDS number of a removed layer is left"
    }

    # The rules reader takes patterns by position, so the derived file
    # must hold exactly the patterns that seven metals call for.
    if {$kind eq "rcx"} {
        set wanted {}
        for {set metal 1} {$metal <= 7} {incr metal} {
            foreach side {RESOVER OVER} {
                for {set below 0} {$below < $metal} {incr below} {
                    lappend wanted "Metal $metal $side $below"
                }
            }
            if {$metal < 7} {
                foreach side {UNDER DIAGUNDER} {
                    for {set above [expr {$metal + 1}]} {$above <= 7} {incr above} {
                        lappend wanted "Metal $metal $side $above"
                    }
                }
            }
            if {$metal > 1 && $metal < 7} {
                for {set below 1} {$below < $metal} {incr below} {
                    for {set above [expr {$metal + 1}]} {$above <= 7} {incr above} {
                        lappend wanted "Metal $metal OVER $below UNDER $above"
                    }
                }
            }
        }
        set found [lsearch -all -inline -regexp $derived {^Metal \d+ [A-Z]+ \d}]
        if {$found ne $wanted} {
            fail $file "patterns differ from the seven-metal set\
                    ([llength $found] found, [llength $wanted] expected)"
        }
        if {[lsearch -exact $derived "LayerCount 7"] < 0} {
            fail $file "no LayerCount 7"
        }
    }

    if {$failures == $before} {
        puts [format "ok   %-30s %3d entries removed" $file [llength $removed]]
    }
}

if {$damage ne ""} {
    file delete -force $copy
}

if {$failures} {
    puts "kit check FAIL ($failures)"
    exit 1
}
puts "kit check PASS"
