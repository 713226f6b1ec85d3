source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

set stage $::env(VIEW_STAGE)
set corner $::env(CORNER)
# the func views keep their plain names, since the flow and the sign-off read them
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set mode_suffix [expr {$mode eq "func" ? "" : "_$mode"}]
read_db $level_dir/$stage.odb
set stage_number [lindex [split $stage _] 0]

# The constraints are read with the driving cells held off the clock ports, and off every port where the level
# gives its pins' transitions below. write_timing_model adds a driving cell's delay to every arc while the top
# times its own driver into the pin, and set_drive does not remove a driving cell once it is set.
set keep_data_drivers [expr {![info exists view_input_transition]}]
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set driven {}
    foreach port [get_ports [lindex $args end]] {
        if {$::keep_data_drivers && [get_full_name $port] ni $clock_ports} {
            lappend driven $port
        }
    }
    if {[llength $driven]} {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $driven
    }
}
read_constraints $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Input delays stay without a reference pin here, so that the checks below can set their own.
if {$stage_number >= 5} {
    set_propagated_clock [all_clocks]
}
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set data_inputs [all_inputs -no_clocks]
if {[info exists view_input_transition]} {
    set_input_transition -max [dict get $view_input_transition $corner] $data_inputs
    set_input_transition -min 0.0 $data_inputs
    set_input_transition [dict get $view_clock_transition $corner] $clock_ports
}

# parasitics, with the capacitance scaled for the corner as the sign-off extraction scales it
# The extraction is written at nominal values, which flat timing scales itself.
flow_rc
if {$stage in {5_route 6_final}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $level_dir/views${mode_suffix}_$corner.spef
    write_spef $spef
    set scale 1.0
    if {[info exists corner_capacitance_scale] && [dict exists $corner_capacitance_scale $corner]} {
        set scale [dict get $corner_capacitance_scale $corner]
    }
    set channel [open $spef r]
    set extracted [read $channel]
    close $channel
    if {[regsub {\*C_UNIT 1 PF} $extracted "*C_UNIT $scale PF" scaled] != 1} {
        flow_fail "no capacitance unit of 1 PF in $spef"
    }
    set scaled_spef $level_dir/views${mode_suffix}_${corner}_scaled.spef
    set channel [open $scaled_spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef $scaled_spef
    file delete $scaled_spef
    # flat timing reads the func views' extraction, and the other modes' is the same
    if {$mode ne "func"} {
        file delete $spef
    }
} elseif {$stage_number >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set views_dir $level_dir/views
file mkdir $views_dir
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set model $views_dir/${level}${mode_suffix}_$corner_name.lib
write_timing_model -library_name ${level}${mode_suffix}_$corner_name -cell_name $level $model

# setup and hold arcs with the derates, as tables over the data pin's transition
# write_timing_model leaves the derates out of every arc, and the top derates cell delays only, which covers the
# clock-to-output arcs but not the checks. Each input's checks are timed again from an input delay of 0, as the
# model counts them, once without the derates to compare with the model's own values, and with the derates at each
# transition of view_check_transitions to write. write_timing_model gives single values at one transition, and
# with the slowest transition that the top may give, the top timed with the views read the setup into a cluster
# 0.166 ns worse than flat timing on avu-eco-19 (lane_command[31], 0.222 ns at the pin against 0.8 in the view).
proc check_margins {} {
    set margins {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set_input_delay 0.0 -clock $clock $::data_inputs
        foreach port $::data_inputs {
            foreach side {max min} {
                foreach edge {rise fall} {
                    set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 20 \
                        -endpoint_path_count 1]
                    foreach end $ends {
                        if {!([$end is_check] || [$end is_path_delay]) || [$end target_clk] eq "NULL"} continue
                        if {[get_name [$end target_clk]] ne $name} continue
                        if {![regexp { clk_src (\S+) } [[$end path] tag] -> source] || $source ne $name} continue
                        set data [$end data_arrival_time]
                        set latency [$end target_clk_delay]
                        set margin [expr {$side eq "max" ? $data - $latency : $latency - $data}]
                        set margin [sta::time_sta_ui [expr {$margin + [$end margin]}]]
                        set type [$end check_role]_[expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                        set key [list [get_full_name $port] $name $type $edge]
                        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                            dict set margins $key $margin
                        }
                    }
                }
            }
        }
    }
    return $margins
}
# A level that gives no transitions keeps its driving cells and single values.
set tables [info exists view_check_transitions]
set derated {}
if {$tables} {
    set check_transitions [dict get $view_check_transitions $corner]
    foreach transition $check_transitions {
        set_input_transition $transition $data_inputs
        dict set derated $transition [check_margins]
    }
    set_input_transition -max [dict get $view_input_transition $corner] $data_inputs
    set_input_transition -min 0.0 $data_inputs
} else {
    set check_transitions {driven}
    dict set derated driven [check_margins]
}
unset_timing_derate
set underated [check_margins]

set channel [open $model r]
set lines [split [read $channel] \n]
close $channel
set misses {}
set written {}
set patched {}
set template_written [expr {!$tables}]
set check_template avu_check_transition
if {$tables} {
    set index [join [lmap transition $check_transitions { format %.5f $transition }] {, }]
}
foreach line $lines {
    if {!$template_written && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
        lappend patched "${indent}lu_table_template($check_template) \{"
        lappend patched "$indent  variable_1 : constrained_pin_transition;"
        lappend patched "$indent  index_1(\"$index\");"
        lappend patched "$indent\}"
        set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]*)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]*)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^(\s*(rise|fall)_constraint)\(scalar\)(.*)$} $line -> head edge tail]
              && [regexp {^(setup|hold)_} $type]} {
        if {$tables} {
            set line "$head\($check_template\)$tail"
        }
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
        if {[regexp {^(setup|hold)_} $type]} {
            flow_fail "$model gives $pin a $type arc that is not a single value: $line"
        }
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);(.*)$} $line -> indent value tail] && [regexp {^(setup|hold)_} $type]} {
        set key [list $pin $related $type $edge]
        dict set written $key 1
        set values {}
        foreach transition $check_transitions {
            if {[dict exists $derated $transition $key]} {
                lappend values [format %.5f [dict get $derated $transition $key]]
            }
        }
        if {![dict exists $underated $key] || [llength $values] != [llength $check_transitions]} {
            lappend misses "[join $key] no path"
        } elseif {abs([dict get $underated $key] - $value) > 0.001} {
            lappend misses [format "%s model %.4f, timed %.4f" [join $key] $value [dict get $underated $key]]
        } elseif {$tables} {
            lappend patched "${indent}index_1(\"$index\");"
            set line "${indent}values(\"[join $values {, }]\");$tail"
        } else {
            set line "${indent}values(\"[lindex $values 0]\");$tail"
        }
    }
    lappend patched $line
}
if {!$template_written} {
    flow_fail "$model has no lu_table_template ahead of its cells"
}
dict for {key margin} $underated {
    if {![dict exists $written $key]} {
        lappend misses "[join $key] not in the model"
    }
}
if {[llength $misses]} {
    flow_fail "[llength $misses] check arcs of $model differ from the timing without derates: [join [lrange $misses 0 9] {; }]"
}
set channel [open $model w]
puts -nonewline $channel [join $patched \n]
close $channel
utl::report "derated [dict size $written] setup and hold arcs of $model[expr {$tables ? " at transitions $check_transitions ns" : ""}]"

# A keep-out's obstructions only hold the level's own cells and wires out of it. They are left out of the abstract,
# so that the SoC sees the keep-out free on the layers that it blocks.
if {$corner eq "slow" && $mode eq "func"} {
    set block [ord::get_db_block]
    set keepouts {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $keepouts} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef {*}$::env(ABSTRACT_OPTIONS) $views_dir/$level.lef

    # antenna figures of the cells' pins, the largest where a pin gives several layers
    set cell_pin_areas {}
    foreach lef [list $platform_dir/lef/sg13g2_stdcell.lef {*}$::env(MACRO_LEFS)] {
        set channel [open $lef r]
        set macro ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*MACRO (\S+)\s*$} $line -> macro]} {
                set pin ""
            } elseif {$macro ne "" && [regexp {^\s*PIN (\S+)\s*$} $line -> pin]} {
                set model OXIDE1
            } elseif {[regexp {^\s*END (\S+)\s*$} $line -> name]} {
                if {$name eq $pin} {
                    set pin ""
                } elseif {$name eq $macro} {
                    set macro ""
                }
            } elseif {$pin ne "" && [regexp {^\s*ANTENNAMODEL (\S+) ;} $line -> name]} {
                set model $name
            } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA (\S+)} $line -> kind area]} {
                set key [list $macro $pin $kind]
                if {$kind eq "GATE" && $model ne "OXIDE1"} continue
                if {![dict exists $cell_pin_areas $key] || $area > [dict get $cell_pin_areas $key]} {
                    dict set cell_pin_areas $key $area
                }
            }
        }
        close $channel
    }

    # Each signal pin of the abstract gets the gate area of every cell input on its net, and the diffusion of the
    # drivers and diodes there. A pin without either would be passed over by the top's antenna check. Pins whose
    # nets reach no cell (unused inputs) have nothing to protect and are left without.
    set pin_figures {}
    set bare {}
    set unconnected 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {![llength [$net getITerms]]} {
            incr unconnected
            continue
        }
        set gate_area 0.0
        set diff_area 0.0
        foreach iterm [$net getITerms] {
            set cell_pin [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
            if {[$iterm isInputSignal] && [dict exists $cell_pin_areas [list {*}$cell_pin GATE]]} {
                set gate_area [expr {$gate_area + [dict get $cell_pin_areas [list {*}$cell_pin GATE]]}]
            }
            if {[dict exists $cell_pin_areas [list {*}$cell_pin DIFF]]} {
                set diff_area [expr {$diff_area + [dict get $cell_pin_areas [list {*}$cell_pin DIFF]]}]
            }
        }
        set name [$bterm getName]
        set lines {}
        if {$diff_area > 0.0} {
            lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff_area]
        }
        if {$gate_area > 0.0} {
            lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $gate_area]
        }
        set needed [expr {[$bterm getIoType] eq "OUTPUT" ? $diff_area : $gate_area}]
        if {$needed <= 0.0} {
            lappend bare "$name ([$bterm getIoType])"
        }
        dict set pin_figures $name $lines
    }
    if {[llength $bare]} {
        flow_fail "[llength $bare] signal pins of $level have no antenna figure to give: [join [lrange $bare 0 9] {, }]"
    }

    # figures after each pin's USE line
    set channel [open $views_dir/$level.lef r]
    set lines [split [read $channel] \n]
    close $channel
    set patched {}
    set pin ""
    set written 0
    foreach line $lines {
        lappend patched $line
        if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
        if {$pin ne "" && [regexp {^    USE } $line] && [dict exists $pin_figures $pin]} {
            lappend patched {*}[dict get $pin_figures $pin]
            dict unset pin_figures $pin
            incr written
        }
    }
    if {[dict size $pin_figures]} {
        flow_fail "[dict size $pin_figures] pins of $level not found in its abstract: [join [lrange [dict keys $pin_figures] 0 9] {, }]"
    }
    set channel [open $views_dir/$level.lef w]
    puts -nonewline $channel [join $patched \n]
    close $channel
    utl::report "antenna figures on $written pins of $views_dir/$level.lef, $unconnected pins reach no cell"
}
