#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: handoff_check_abstract.tcl LEF DEF MACRO"
    exit 2
}
lassign $argv lef_file def_file macro
set misses {}

# outline, pins, keep-outs and the cells on each pin's net in the layout
set channel [open $def_file r]
set section ""
set units 0
set die {}
set def_pins {}
set layer_blockages {}
set keepouts {}
set pin_cells {}
set nets_read 0
set collecting 0
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {^(PINS|BLOCKAGES|SPECIALNETS|NETS) } $line -> section]} continue
    if {$line eq "END NETS"} {
        set nets_read 1
        break
    }
    if {[regexp {^END (PINS|BLOCKAGES|SPECIALNETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq "SPECIALNETS"} continue

    # A net's connections run from its name to its first property or its end.
    if {$section eq "NETS"} {
        if {[regexp {^- \S+(.*)$} $line -> line]} {
            set collecting 1
            set connections ""
        } elseif {!$collecting} {
            continue
        }
        set ended [regexp {^([^+;]*)[+;]} $line -> line]
        append connections " $line"
        if {!$ended} continue
        set collecting 0
        set net_pins {}
        set cells 0
        foreach {- instance terminal} [regexp -all -inline {\( (\S+) (\S+) \)} $connections] {
            if {$instance eq "PIN"} {
                lappend net_pins [string map {\\ {}} $terminal]
            } else {
                incr cells
            }
        }
        foreach name $net_pins {
            dict set pin_cells $name $cells
        }
        continue
    }
    set rect {RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)}
    switch -- $section {
        PINS {
            if {[regexp {^- (\S+) } $line -> name]} {
                lappend def_pins [string map {\\ {}} $name]
            }
        }
        BLOCKAGES {
            if {[regexp "^- LAYER (\\S+) $rect" $line -> layer x0 y0 x1 y1]} {
                dict lappend layer_blockages [list $x0 $y0 $x1 $y1] $layer
            } elseif {[regexp "^- PLACEMENT $rect" $line -> x0 y0 x1 y1]} {
                lappend keepouts [list $x0 $y0 $x1 $y1]
            }
        }
    }
}
close $channel
if {!$units || ![llength $die] || ![llength $def_pins] || !$nets_read} {
    puts stderr "error: $def_file has no units, die area, pins or nets"
    exit 1
}

# the abstract, line by line
set channel [open $lef_file r]
set found 0
set class ""
set size {}
set lef_pins {}
set shaped {}
set obstructions {}
set pin ""
set in_obs 0
set layer ""
set pin_direction {}
set pin_use {}
set antenna_gate {}
set antenna_diff {}
while {[gets $channel line] >= 0} {
    if {!$found} {
        set found [expr {$line eq "MACRO $macro"}]
        continue
    }
    if {$line eq "END $macro"} break
    if {[regexp {^  CLASS (.*) ;} $line -> class]} continue
    if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> lef_width lef_height]} {
        set size [list $lef_width $lef_height]
        continue
    }
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        lappend lef_pins $pin
        continue
    }
    if {[regexp {^  END } $line]} {
        set pin ""
        continue
    }
    if {$line eq "  OBS"} {
        set in_obs 1
        continue
    }
    if {$line eq "  END"} {
        set in_obs 0
        continue
    }
    if {$pin ne "" && [regexp {^\s+(DIRECTION|USE) (\S+) ;} $line -> keyword value]} {
        dict set pin_[string tolower $keyword] $pin $value
        continue
    }
    if {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA } $line -> kind]} {
        if {![regexp {^\s+ANTENNA(?:GATE|DIFF)AREA (\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)( LAYER \S+)? ;$} $line -> area]} {
            lappend misses "pin $pin: unread antenna line '[string trim $line]'"
        } elseif {$area > 0} {
            dict set antenna_[string tolower $kind] $pin $area
        }
        continue
    }
    if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
    if {$pin ne "" && [regexp {^\s+(RECT|POLYGON) } $line]} {
        dict set shaped $pin 1
    } elseif {$in_obs && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> a b c d]} {
        dict lappend obstructions $layer [list $a $b $c $d]
    }
}
close $channel
if {!$found} {
    puts stderr "error: $lef_file has no macro $macro"
    exit 1
}
if {$class ne "BLOCK"} {
    lappend misses "$macro is of class '$class', not BLOCK"
}
lassign $die x0 y0 x1 y1
set width [expr {($x1 - $x0) / double($units)}]
set height [expr {($y1 - $y0) / double($units)}]
lassign $size lef_width lef_height
if {![llength $size]} {
    lappend misses "no SIZE"
} elseif {abs($lef_width - $width) > 1e-6 || abs($lef_height - $height) > 1e-6} {
    lappend misses "SIZE $lef_width by $lef_height differs from the die, $width by $height"
}
foreach name $lef_pins {
    if {![dict exists $shaped $name]} {
        lappend misses "pin $name has no shape"
    }
}

# Every signal input needs its gate area and every output its driver's diffusion, since the top's antenna check
# passes over a macro pin without them. Only a pin whose net reaches no cell in the layout may go without.
set antenna_pins 0
set unloaded_pins 0
foreach name $lef_pins {
    set use [expr {[dict exists $pin_use $name] ? [dict get $pin_use $name] : "SIGNAL"}]
    if {$use in {POWER GROUND}} continue
    set direction [expr {[dict exists $pin_direction $name] ? [dict get $pin_direction $name] : "none"}]
    switch -- $direction {
        INPUT - INOUT {
            set needed [dict exists $antenna_gate $name]
            set figure ANTENNAGATEAREA
        }
        OUTPUT {
            set needed [dict exists $antenna_diff $name]
            set figure ANTENNADIFFAREA
        }
        default {
            lappend misses "pin $name has no direction"
            continue
        }
    }
    if {$needed} {
        incr antenna_pins
    } elseif {![dict exists $pin_cells $name]} {
        lappend misses "$direction pin $name has no $figure and no net in the layout"
    } elseif {[dict get $pin_cells $name] == 0} {
        incr unloaded_pins
    } else {
        lappend misses "$direction pin $name has no $figure"
    }
}
foreach name [lsort $def_pins] {
    if {$name ni $lef_pins} {
        lappend misses "pin $name of the layout is missing"
    }
}
foreach name [lsort $lef_pins] {
    if {$name ni $def_pins} {
        lappend misses "pin $name is not in the layout"
    }
}

# each keep-out free of obstructions on every layer that it blocks in the layout
foreach keepout $keepouts {
    if {![dict exists $layer_blockages $keepout]} continue
    lassign [lmap value $keepout { expr {$value / double($units)} }] kx0 ky0 kx1 ky1
    foreach layer [dict get $layer_blockages $keepout] {
        set overlaps 0
        foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
            lassign $box ox0 oy0 ox1 oy1
            if {$ox0 < $kx1 && $kx0 < $ox1 && $oy0 < $ky1 && $ky0 < $oy1} {
                incr overlaps
            }
        }
        if {$overlaps} {
            lappend misses "$overlaps obstructions on $layer in the keep-out ($kx0 $ky0 $kx1 $ky1)"
        } else {
            puts "keep-out ($kx0 $ky0 $kx1 $ky1) free on $layer"
        }
    }
}

puts "$lef_file: $macro $lef_width by $lef_height um, [llength $lef_pins] pins, $antenna_pins with antenna figures, $unloaded_pins reaching no cell, obstructions on [join [lmap {layer boxes} $obstructions { format "%s (%d)" $layer [llength $boxes] }] {, }]"
if {[llength $misses]} {
    puts "ABSTRACT CHECK FAIL\n[join $misses \n]"
    exit 1
}
puts "ABSTRACT CHECK PASS"
