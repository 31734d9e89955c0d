# Final checks of the layout tool

# Check the wiring for opens and dead ends by metal alone
proc finish_checks {} {
    set faults [check_wiring]
    puts "finish: $faults wiring faults"
    if {$faults > 0} {
        error "finish: $faults wiring faults"
    }
}
