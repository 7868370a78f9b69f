# port budgets from the top's own registers
# the budget helper takes the register nearest the mean latency as the reference of every port. in flat
# timing the partitions' registers are candidates too, and a reference inside one partition shares that
# partition's clock path with its verdict outputs, which then take reconvergence credit that the top's
# own timing never gives. the partitions' registers are therefore left out here, as the top's timing
# through the views leaves them out
rename ::clock_arrival::sinks ::clock_arrival::every_sink
proc ::clock_arrival::sinks {clock} {
    set every [::clock_arrival::every_sink $clock]
    if {![dict size $every]} {
        return $every
    }
    set found {}
    dict for {corner pins} $every {
        dict for {pin time} $pins {
            if {![string match u_pipe* [get_full_name $pin]]} {
                dict set found $corner $pin $time
            }
        }
    }
    if {![dict size $found]} {
        error "top_reference: no register of the top is clocked by [get_name [lindex [get_clocks $clock] 0]]"
    }
    return $found
}
