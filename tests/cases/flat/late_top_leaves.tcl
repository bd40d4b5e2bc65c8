# One parity generator register and one ungated register of the top, each
# reached 150 ps late on its last clock wire
foreach pattern {u_tx_core.u_parity_generator.*/CLK u_rx_core.u_correction_merge.codeword_cycles_retimed*/CLK} {
    set clock_input [lindex [get_pins $pattern] 0]
    set edges [[lindex [$clock_input vertices] 0] in_edge_iterator]
    set clock_driver [[$edges next] from_pin]
    $edges finish
    puts "NOTE late leaf [get_full_name $clock_input]"
    set_assigned_delay -net -from $clock_driver -to $clock_input 150
}
