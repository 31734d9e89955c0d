#!/usr/bin/env tclsh
# Seven-layer ASAP7 stack

# Arguments: kit folder, output folder, top routing layer
# Every layer above the top layer is removed, with each via, via rule, RC
# setting, track, KLayout layer and connection that names one of them.
# Nothing is added or changed, so the kit's DRC and LVS decks still apply.

if {[info exists ::env(FLOW_HOME)]} {
    set kit $::env(FLOW_HOME)/platforms/asap7
} else {
    set kit /opt/orfs/flow/platforms/asap7
}
set out build/stack
set top_layer M7
if {[llength $argv] >= 1} { set kit [lindex $argv 0] }
if {[llength $argv] >= 2} { set out [lindex $argv 1] }
if {[llength $argv] >= 3} { set top_layer [lindex $argv 2] }
set kit [file join [pwd] $kit]
set out [file join [pwd] $out]
file mkdir $out

set tech_in $kit/lef/asap7_tech_1x_201209.lef
set tech_out $out/asap7_tech_7m.lef
set rc_in $kit/setRC.tcl
set rc_out $out/asap7_7m_rc.tcl
set layers_out $out/asap7_7m_layers.tcl
set tracks_in $kit/openRoad/make_tracks.tcl
set tracks_out $out/asap7_7m_tracks.tcl
set lyt_in $kit/KLayout/asap7.lyt
set lyt_out $out/asap7_7m.lyt
set lyp_in $kit/KLayout/asap7.lyp
set lyp_out $out/asap7_7m.lyp
set map_out $out/asap7_7m.map

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
    puts "stack: wrote $path"
}

# Split the LEF into top-level statements
# Each element is {kind name text}, where kind is LAYER, VIA, VIARULE or
# TEXT for everything else (header, comments, units, END LIBRARY).
proc split_lef {text} {
    set blocks {}
    set kind TEXT
    set name {}
    set body {}
    set properties 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(END\s+)?PROPERTYDEFINITIONS} $line -> closing]} {
            set properties [expr {$closing eq ""}]
        }
        if {$kind eq "TEXT" && !$properties && [regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> word label]} {
            if {$body ne ""} { lappend blocks [list TEXT {} $body] }
            set kind $word
            set name $label
            set body "$line\n"
            continue
        }
        append body "$line\n"
        if {$kind ne "TEXT" && [regexp "^\\s*END\\s+[string map {. \\.} $name]\\s*\$" $line]} {
            lappend blocks [list $kind $name $body]
            set kind TEXT
            set name {}
            set body {}
        }
    }
    if {$body ne ""} { lappend blocks [list TEXT {} [string range $body 0 end-1]] }
    return $blocks
}

# Layers named inside a via or via rule
proc layers_named {text} {
    set names {}
    foreach {all name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $text] {
        lappend names $name
    }
    return $names
}

# Whether a list names a removed layer
proc names_removed {names} {
    foreach name $names {
        if {$name in $::removed} {
            return 1
        }
    }
    return 0
}

# Find the layers above the top layer
set blocks [split_lef [read_text $tech_in]]
set order {}
foreach block $blocks {
    lassign $block kind name text
    if {$kind ne "LAYER"} continue
    regexp {TYPE\s+(\S+)\s*;} $text -> type
    lappend order [list $name $type]
}
set position [lsearch -index 0 $order $top_layer]
if {$position < 0} {
    error "stack: $top_layer is not a layer of $tech_in"
}
set removed [lmap entry [lrange $order [expr {$position + 1}] end] { lindex $entry 0 }]
set routing_layers {}
set cut_layers {}
foreach entry [lrange $order 0 $position] {
    lassign $entry name type
    if {$type eq "ROUTING"} { lappend routing_layers $name }
    if {$type eq "CUT" && [regexp {^V[0-9]+$} $name]} { lappend cut_layers $name }
}
puts "stack: keeping routing layers $routing_layers"
puts "stack: removing layers $removed"

# Write the technology LEF
set lef {}
set dropped {}
foreach block $blocks {
    lassign $block kind name text
    switch $kind {
        LAYER {
            if {$name in $removed} { lappend dropped "LAYER $name"; continue }
        }
        VIA - VIARULE {
            if {[names_removed [layers_named $text]]} {
                lappend dropped "$kind $name"
                continue
            }
        }
    }
    append lef $text
}
puts "stack: dropped [join $dropped {, }]"
foreach layer $removed {
    if {[regexp -line "^\\s*LAYER\\s+$layer\\s*;?\\s*\$" $lef]} {
        error "stack: $layer is still named in $tech_out"
    }
}
write_text $tech_out $lef

# Write the layer lists
set text "set stack_top_layer $top_layer\n"
append text "set stack_routing_layers {$routing_layers}\n"
append text "set stack_cut_layers {$cut_layers}\n"
append text "set stack_removed_layers {$removed}\n"
write_text $layers_out $text

# Write the RC settings
set rc {}
foreach line [split [read_text $rc_in] \n] {
    if {[regexp {^\s*set_layer_rc\s.*-(layer|via)\s+(\S+)} $line -> option layer]} {
        if {$layer in $removed} continue
        if {$layer ni $routing_layers && $layer ni $cut_layers} continue
    }
    append rc "$line\n"
}
write_text $rc_out [string trimright $rc \n]\n

# Write the routing tracks
set tracks {}
foreach line [split [read_text $tracks_in] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer ni $routing_layers} continue
    append tracks "$line\n"
}
write_text $tracks_out [string trimright $tracks \n]\n

# Layers that the KLayout files must lose
# GDS numbers come from the kit's own LEF/DEF layer map in the .lyt.
set lyt [read_text $lyt_in]
if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $lyt -> map_text]} {
    error "stack: no LEF/DEF layer map in $lyt_in"
}
set map_entries {}
set removed_numbers {}
foreach entry [regexp -all -inline {'[^']*'} $map_text] {
    set entry [string trim $entry ']
    regexp {^(\S+)\s*:\s*(\d+)/(\d+)$} $entry -> name number datatype
    set base [lindex [split $name .] 0]
    if {$base in $removed} {
        lappend removed_numbers $number
        continue
    }
    lappend map_entries $entry
}
set removed_numbers [lsort -unique -integer $removed_numbers]
puts "stack: removing GDS layers $removed_numbers"

# Write the layer map
set text {}
foreach entry $map_entries {
    append text "$entry\n"
}
write_text $map_out $text

# Write the KLayout technology
set lefs [list $tech_out]
foreach flavour {L R SL} {
    lappend lefs $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
    lappend lefs $kit/lef/$macro.lef
}
set new_map "layer_map([join [lmap entry $map_entries { string cat ' $entry ' }] {;}])"
regsub {(<lefdef>.*?<layer-map>)layer_map\(.*?\)(</layer-map>)} $lyt "\\1$new_map\\2" lyt
regsub {<lef-files>.*?</lef-files>} $lyt "<lef-files>[join $lefs {</lef-files><lef-files>}]</lef-files>" lyt
regsub {<base-path>.*?</base-path>} $lyt "<base-path>$out</base-path>" lyt
regsub {\n\s*<original-base-path>.*?</original-base-path>} $lyt {} lyt
regsub {<layer-properties_file>.*?</layer-properties_file>} $lyt "<layer-properties_file>[file tail $lyp_out]</layer-properties_file>" lyt
regsub {<name>ASAP 7</name>} $lyt {<name>ASAP 7 seven-layer</name>} lyt

# Drop the removed layers from the connectivity
set kept_lines {}
foreach line [split $lyt \n] {
    if {[regexp {<connection>(.*)</connection>} $line -> names]} {
        if {[names_removed [split $names ,]]} continue
    }
    if {[regexp {<symbols>(\S+)=} $line -> name] && $name in $removed} continue
    lappend kept_lines $line
}
write_text $lyt_out [join $kept_lines \n]

# Write the layer properties
set lyp [read_text $lyp_in]
set kept {}
set last 0
foreach range [regexp -all -indices -inline {\n <properties>.*?</properties>} $lyp] {
    lassign $range first final
    set block [string range $lyp $first $final]
    append kept [string range $lyp $last [expr {$first - 1}]]
    set last [expr {$final + 1}]
    if {[regexp {<source>(\d+)/\d+@} $block -> number] && $number in $removed_numbers} continue
    append kept $block
}
append kept [string range $lyp $last end]
write_text $lyp_out $kept

puts "stack: done"
