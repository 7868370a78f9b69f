source $::env(SETTINGS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source constraints/scan_free.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    return $text
}

# mean register latency
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} [clock_arrival $pin] -> early late]} continue
    set total [expr {$total + ($early + $late) / 2}]
    incr count
}
if {!$count} {
    error "header_window: no register of clk has an arrival"
}
set mean [expr {$total / $count}]
puts [format "corner %s mean register latency %.1f ps over %d registers" $::env(CORNER) $mean $count]

proc location {name} {
    set term [$::block findBTerm $name]
    if {$term ne "NULL"} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
    }
    set inst [$::block findInst $name]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# capture flops of each port
# every endpoint in the port's fan-out, with its clock arrival against the mean, the cells on the worst
# path from the pin, the distance from the pin and the slack of both checks
foreach name $::env(PORTS) {
    set port [get_ports $name]
    if {$port eq ""} {
        error "header_window: no port $name"
    }
    lassign [location $name] px py
    puts "port $name at [format {%.1f %.1f} $px $py]"
    set rows {}
    foreach end [get_fanout -from $port -endpoints_only -flat] {
        set inst [$end instance]
        set cell [get_full_name $inst]
        set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"]
        if {$clock_pin eq ""} {
            set clock_pin [get_pins -quiet $cell/CLK]
        }
        set arrival nan
        if {$clock_pin ne "" && [regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} [clock_arrival [lindex $clock_pin 0]] -> early late]} {
            set arrival [expr {($early + $late) / 2}]
        }
        foreach side {max min} {
            set ends [find_timing_paths -from $port -through $end -path_delay $side -group_path_count 1]
            if {![llength $ends]} {
                set slack($side) "-"
                set depth($side) "-"
                continue
            }
            set path_end [lindex $ends 0]
            set slack($side) [get_property $path_end slack]
            set cells 0
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                    incr cells
                }
            }
            set depth($side) $cells
        }
        lassign [location $cell] cx cy
        set distance [expr {abs($cx - $px) + abs($cy - $py)}]
        set skew [expr {[string is double -strict $arrival] ? $arrival - $mean : "nan"}]
        lappend rows [list $slack(max) $cell [get_full_name $end] $arrival $skew $depth(max) $depth(min) $distance $slack(min)]
    }
    if {![llength $rows]} {
        error "header_window: $name reaches no endpoint"
    }
    puts [format "  %-58s %8s %7s %5s %5s %7s %8s %8s" endpoint clock vs_mean depth min_d um setup hold]
    foreach row [lsort -real -index 0 [lmap r $rows {lreplace $r 0 0 [expr {[string is double -strict [lindex $r 0]] ? [lindex $r 0] : 1e9}]}]] {
        lassign $row setup cell pin arrival skew dmax dmin distance hold
        puts [format "  %-58s %8.1f %7.1f %5s %5s %7.1f %8.1f %8s" $pin $arrival $skew $dmax $dmin $distance $setup \
            [expr {[string is double -strict $hold] ? [format %.1f $hold] : $hold}]]
    }
}
