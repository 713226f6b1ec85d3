proc path_point_is_sram {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    return [expr {[llength $cell] && [get_property $cell is_memory]}]
}

# A search frees the path ends of the one before, so each is read at once.
proc worst_path {side option_sets} {
    set worst {none 0 - -}
    foreach options $option_sets {
        set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$options]
        foreach end $ends {
            set slack [format %.3f [sta::time_sta_ui [$end slack]]]
            if {[lindex $worst 0] ne "none" && $slack >= [lindex $worst 0]} continue
            set path [$end path]
            set start [[$path start_path] pin]
            set finish [$path pin]
            set sram [expr {[path_point_is_sram $start] || [path_point_is_sram $finish]}]
            set worst [list $slack $sram [get_full_name $start] [get_full_name $finish]]
        }
    }
    return $worst
}

# worst setup and hold path of each group, one line each: group check slack_ns sram startpoint endpoint
proc write_path_groups {file cluster_cell} {
    set clusters [get_cells -quiet -filter "ref_name == $cluster_cell" *]
    if {![llength $clusters]} {
        error "no $cluster_cell instance"
    }
    set top_cells [get_cells -quiet -filter "ref_name != $cluster_cell" *]

    # Paths inside one cluster are in no group, because its Liberty view does not hold them. The paths across a
    # cluster's pins are taken whatever they end at: in flat timing a path into a cluster can end at a clock gate's
    # enable, which all_registers leaves out, and the view counts that check into the pin's setup arc. With -to the
    # registers, flat timing missed the worst path into cluster 3 on avu-eco-19 (+2.413 ns at a clock gate against
    # +2.794 ns at an SRAM).
    set groups [list \
        ports [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] \
        clusters [list [list -through [get_pins -of_objects $clusters]]] \
        top [list [list -from $top_cells -to $top_cells]] \
        all [list {}]]

    set channel [open $file w]
    foreach library [get_libs *] {
        puts $channel [list library [get_name $library]]
    }

    # the port budgets count from the mean clock arrival at the registers
    if {[info commands ::mean_clock_arrival] ne ""} {
        foreach clock [all_clocks] {
            puts $channel [list mean [get_name $clock] [format %.3f [mean_clock_arrival [get_name $clock]]]]
        }
    }
    foreach {side check} {max setup min hold} {
        dict for {group option_sets} $groups {
            puts $channel [list $group $check {*}[worst_path $side $option_sets]]
        }
    }
    close $channel
}
