# Spare cells, their tie nets and the revision ties are marked do-not-touch, which odb enforces on every
# connection, so the mark is lifted for the edit and set again after it.
set changed_nets [dict create]

proc eco_find_inst {pattern} {
    set inst [[ord::get_db_block] findInst $pattern]
    if {$inst ne "NULL"} {
        return $inst
    }
    set found [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        flow_fail "eco: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        flow_fail "eco: no net $name"
    }
    return $net
}

proc eco_touch {objects script} {
    set kept [lmap object $objects { expr {[$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $kept {
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $kept {
        $object setDoNotTouch 1
    }
}

proc eco_disconnect {pattern pin} {
    set inst [eco_find_inst $pattern]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "eco: [$inst getName]/$pin is not connected"
    }
    set net [$iterm getNet]
    eco_touch [list $inst $net] { $iterm disconnect }
    dict set ::changed_nets [$net getName] 1
    utl::report "eco: [$inst getName]/$pin off [$net getName]"
}

proc eco_connect {pattern pin name} {
    set inst [eco_find_inst $pattern]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_fail "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        eco_disconnect [$inst getName] $pin
    }
    set net [eco_find_net $name]
    eco_touch [list $inst $net] { $iterm connect $net }
    dict set ::changed_nets $name 1
    utl::report "eco: [$inst getName]/$pin on $name"
}

proc eco_create_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        flow_fail "eco: net $name exists"
    }
    odb::dbNet_create $block $name
    dict set ::changed_nets $name 1
}

# A spare flop's clock joins the nearest leaf net below the clock port that reaches the port through buffers
# alone, so that no clock gate holds it, and that has fewer loads than the library's fanout limit of 8.
proc eco_clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1} {
            return ""
        }
        set inst [[lindex $drivers 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

proc eco_clock {pattern port} {
    set inst [eco_find_inst $pattern]
    lassign [$inst getLocation] x y
    set nearest ""
    set best 1e30
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads] || [llength $loads] >= 8} continue
        set distance 1e30
        set leaf 1
        foreach iterm $loads {
            set load [$iterm getInst]
            if {![[$load getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
                set leaf 0
                break
            }
            lassign [$load getLocation] load_x load_y
            set distance [expr {min($distance, abs($load_x - $x) + abs($load_y - $y))}]
        }
        if {!$leaf || $distance >= $best || [eco_clock_root $net] ne $port} continue
        set best $distance
        set nearest $net
    }
    if {$nearest eq ""} {
        flow_fail "eco: no clock leaf of $port with fewer than 8 loads"
    }
    utl::report "eco: [$inst getName] clocked by [$nearest getName], [format %.1f [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]] um away"
    eco_connect [$inst getName] CLK [$nearest getName]
}

# The revision ties stand in pairs, and each bit's net is moved to the other cell of its pair where the
# revision's bit differs from the tie that drives it now.
proc eco_revision {revision} {
    if {![info exists ::revision_tie_pattern]} {
        flow_fail "eco: $::level has no revision ties"
    }
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match $::revision_tie_pattern $name] && [string match *u_high $name]
                && [regexp {g_revision\\?\[(\d+)\\?\]} $name -> bit]} {
            dict set pairs $bit [string range $name 0 end-6]
        }
    }
    if {[dict size $pairs] != $::revision_bits} {
        flow_fail "eco: [dict size $pairs] revision tie pairs, $::revision_bits expected"
    }
    if {$revision < 0 || $revision >= (1 << $::revision_bits)} {
        flow_fail "eco: revision $revision does not fit $::revision_bits bits"
    }
    dict for {bit prefix} $pairs {
        set high [[[ord::get_db_block] findInst ${prefix}u_high] findITerm L_HI]
        set low [[[ord::get_db_block] findInst ${prefix}u_low] findITerm L_LO]
        if {([$high getNet] eq "NULL") == ([$low getNet] eq "NULL")} {
            flow_fail "eco: revision bit $bit must be driven by exactly one of its ties"
        }
        set value [expr {($revision >> $bit) & 1}]
        if {$value == ([$high getNet] ne "NULL")} continue
        set from [expr {$value ? $low : $high}]
        set to [expr {$value ? $high : $low}]
        set net [[$from getNet] getName]
        eco_disconnect [[$from getInst] getName] [[$from getMTerm] getName]
        eco_connect [[$to getInst] getName] [[$to getMTerm] getName] $net
    }
    utl::report "eco: revision set to $revision"
}
