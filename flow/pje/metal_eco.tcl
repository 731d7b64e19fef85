# Release 1.5 metal-only change: STATUS bit 23, OUT_STALL

# Spare cells that the change takes
# Group 56 lies 59 um from the read data register of bit 23 and holds the flop on the core reset. The buffer of
# group 25, 66 um from the packer's handshake logic, drives the stall across to it.
set ::metal_eco(spares) {
    spare_g56_sdfrbpq spare_g56_slgcp spare_g56_nand2_0 spare_g56_nand2_1 spare_g56_inv_0
    spare_g56_nor2_0 spare_g56_a21oi spare_g56_o21ai spare_g56_dly_0 spare_g25_buf
}

# Connections, a pin a line: cell, pin, the net it leaves, the net it joins
# A net that the database lacks is made. Each pin must be on the net that the third column names, so that a
# change of the release shows here first.
set ::metal_eco(connections) {
    spare_g25_buf     A     spare_g25_tie_1_net   _01415_
    spare_g25_buf     X     {}                    out_stall_event_n

    spare_g56_inv_0   A     spare_g56_tie_3_net   out_stall_event_n
    spare_g56_inv_0   Y     {}                    out_stall_event
    spare_g56_nand2_0 A     spare_g56_tie_1_net   _16708_
    spare_g56_nand2_0 B     spare_g56_tie_2_net   _24409_
    spare_g56_nand2_0 Y     {}                    out_stall_clear_n
    spare_g56_nand2_1 A     spare_g56_tie_2_net   out_stall_event_n
    spare_g56_nand2_1 B     spare_g56_tie_2_net   out_stall_clear_n
    spare_g56_nand2_1 Y     {}                    out_stall_enable

    spare_g56_slgcp   CLK   spare_g56_tie_0_net   clknet_leaf_87_clk
    spare_g56_slgcp   GATE  spare_g56_tie_0_net   out_stall_enable
    spare_g56_sdfrbpq D     spare_g56_tie_2_net   out_stall_event
    spare_g56_sdfrbpq Q     {}                    out_stall

    spare_g56_a21oi   A1    spare_g56_tie_0_net   out_stall
    spare_g56_a21oi   A2    spare_g56_tie_0_net   _06664_
    spare_g56_a21oi   Y     {}                    out_stall_read_n
    spare_g56_nor2_0  A     spare_g56_tie_2_net   net10788
    spare_g56_nor2_0  Y     {}                    status_read_23_n
    spare_g56_o21ai   A1    spare_g56_tie_0_net   _24595_
    spare_g56_o21ai   A2    spare_g56_tie_0_net   out_stall_read_n
    spare_g56_o21ai   B1    spare_g56_tie_0_net   status_read_23_n
    spare_g56_o21ai   Y     {}                    status_read_23
    {u_read_handshake.response_data[23]$_DFFE_PP_} D net10788 status_read_23

    spare_g56_sdfrbpq SCD   spare_g56_tie_2_net   {u_write_fifo.u_write_pointer_sync.stage2[1]}
    spare_g56_dly_0   A     spare_g56_tie_1_net   out_stall
    spare_g56_dly_0   X     {}                    out_stall_scan
    {u_write_fifo.u_write_pointer_sync.stage2[2]$_DFF_PP0_} SCD {u_write_fifo.u_write_pointer_sync.stage2[1]} out_stall_scan
}

# Nets that the change cuts or makes, as the plan counts them
set ::metal_eco(net_count) 22

# Signal layers of the change's wires
set ::metal_eco(layers) {Metal2 Metal3}
