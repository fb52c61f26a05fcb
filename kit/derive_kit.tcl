# ------------------------------------------------------------------
# derive_kit.tcl  Seven-layer ASAP7 kit from the installed one
# ------------------------------------------------------------------

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh kit/derive_kit.tcl OUTPUT_DIR"
    exit 2
}
set output [file join [pwd] [lindex $argv 0]]

if {[info exists env(FLOW_HOME)] && $env(FLOW_HOME) ne ""} {
    set flow_home $env(FLOW_HOME)
} else {
    set flow_home /opt/orfs/flow
}
set platform [file join $flow_home platforms asap7]

# V9 and Pad sit on M9 and can be reached only through it. Extraction
# crashed with Pad left in as routing layer 8, so they go as well.
set removed_layers {V7 M8 V8 M9 V9 Pad}

# ------------------------------------------------------------------
# File access
# ------------------------------------------------------------------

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
    file mkdir [file dirname $path]
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts $channel [join $lines "\n"]
    close $channel
}

proc names_removed_layer {text} {
    global removed_layers
    foreach layer $removed_layers {
        if {[regexp "\\m$layer\\M" $text]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------

set source_lef [file join $platform lef asap7_tech_1x_201209.lef]
set derived_lef [file join $output lef asap7_tech_1x_201209.lef]

set lef_lines {}
set block {}
set block_name ""
set drop_block 0
foreach line [read_lines $source_lef] {
    if {$block_name eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]
                && [string first ";" $line] < 0} {
            set block [list $line]
            set block_name $name
            set drop_block [expr {$kind eq "LAYER" && $name in $removed_layers}]
        } else {
            lappend lef_lines $line
        }
        continue
    }

    lappend block $line
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed_layers} {
        set drop_block 1
    }
    if {[regexp {^END\s+(\S+)\s*$} $line -> name] && $name eq $block_name} {
        if {!$drop_block} {
            lappend lef_lines {*}$block
        }
        set block_name ""
    }
}
if {$block_name ne ""} {
    error "$source_lef: $block_name has no END"
}

write_lines $derived_lef $lef_lines

# ------------------------------------------------------------------
# KLayout technology
# ------------------------------------------------------------------

set source_lyt [file join $platform KLayout asap7.lyt]
set derived_lyt [file join $output KLayout asap7.lyt]

set lyt_lines {}
foreach line [read_lines $source_lyt] {
    if {[regexp {<connection>([^<]*)</connection>} $line -> layers]} {
        if {[names_removed_layer $layers]} continue
    } elseif {[regexp {<symbols>([^=]*)=} $line -> symbol]} {
        if {[string trim $symbol] in $removed_layers} continue
    } elseif {[regexp {<layer-map>layer_map\(([^<]*)\)</layer-map>} $line -> items]
            && $items ne ""} {
        set kept {}
        foreach item [regexp -all -inline {'[^']*'} $items] {
            set layer [lindex [split [string trim $item '] " .:"] 0]
            if {$layer ni $removed_layers} {
                lappend kept $item
            }
        }
        set line [string map [list $items [join $kept ";"]] $line]
    } elseif {[regexp {<lef-files>([^<]*)</lef-files>} $line -> path]} {
        # KLayout resolves this path from the folder of the DEF being
        # streamed, so give it absolute to serve any run folder.
        set line [string map [list $path $derived_lef] $line]
    }
    lappend lyt_lines $line
}
write_lines $derived_lyt $lyt_lines

# ------------------------------------------------------------------
# Layer RC for estimates
# ------------------------------------------------------------------

set source_rc [file join $platform setRC.tcl]
set derived_rc [file join $output setRC.tcl]

set rc_lines {}
foreach line [read_lines $source_rc] {
    if {[regexp {^\s*set_layer_rc\s.*-(layer|via)\s+(\S+)} $line -> kind layer]
            && $layer in $removed_layers} {
        continue
    }
    lappend rc_lines $line
}
write_lines $derived_rc $rc_lines

# ------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------

# Metals are numbered from M1, so 8, 9 and 10 are M8, M9 and Pad. The
# reader takes each metal's patterns by position up to LayerCount, so
# every pattern that names one of them goes and LayerCount becomes 7.
set source_rcx [file join $platform rcx_patterns.rules]
set derived_rcx [file join $output rcx_patterns.rules]

set rcx_lines {}
set drop_entry 0
set layer_count_seen 0
foreach line [read_lines $source_rcx] {
    if {[regexp {^LayerCount\s+(\d+)\s*$} $line -> count]} {
        if {$count != 10} {
            error "$source_rcx: LayerCount $count, expected 10"
        }
        set layer_count_seen 1
        lappend rcx_lines "LayerCount 7"
        continue
    }
    if {[regexp {^Metal\s} $line]} {
        set metals [regexp -all -inline {\d+} $line]
        set drop_entry 0
        foreach metal $metals {
            if {$metal >= 8} {
                set drop_entry 1
            }
        }
    } elseif {[regexp {^END DensityModel} $line]} {
        set drop_entry 0
    }
    if {!$drop_entry} {
        lappend rcx_lines $line
    }
}
if {!$layer_count_seen} {
    error "$source_rcx: no LayerCount line"
}
write_lines $derived_rcx $rcx_lines

# ------------------------------------------------------------------
# Final scan
# ------------------------------------------------------------------

foreach path [list $derived_lef $derived_lyt $derived_rc] {
    set number 0
    foreach line [read_lines $path] {
        incr number
        if {[names_removed_layer $line]} {
            error "$path:$number still names a removed layer: $line"
        }
    }
}

puts "derived kit in $output"
foreach path [list $derived_lef $derived_lyt $derived_rc $derived_rcx] {
    puts "  [string range $path [string length $output]+1 end]"
}
