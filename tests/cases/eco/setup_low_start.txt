round 0
layout build/eco/round0.odb
spef build/eco/round0.spef
cells 108239
eco_cells 0
cell_area_um2 17157.45
wire_length_um 1266559.1
power_mw typical 141.00
overflow_edges 3
overflow_tracks 3
setup_wns_ps slow 3.10
hold_wns_ps slow 3.77
setup_wns_ps typical 209.96
hold_wns_ps typical 4.73
setup_wns_ps fast 284.68
hold_wns_ps fast 2.24
hold_listed_below_ps 15
hold_check slow scan_input 3.77 u_regs.g_channel[8].g_used.entry_q[5]$_SDFF_PP1_/SI from scan_in[27]
hold_check typical scan_input 4.73 u_regs.g_channel[8].g_used.entry_q[5]$_SDFF_PP1_/SI from scan_in[27]
hold_check fast scan_input 2.24 u_regs.g_channel[8].g_used.entry_q[5]$_SDFF_PP1_/SI from scan_in[27]
hold_check fast scan_input 6.06 u_pacer.g_queue[8].channel_q[4]$_DFF_P_/SI from u_ingress.pair_hi_meta[8]$_DFF_P_/QN
hold_check fast port_input 8.45 u_ingress.in_beat[176]$_DFF_P_/D from ing_data[176]
hold_check fast register 10.72 u_ingress.in_beat[68]$_DFF_P_/D from u_ingress.skid_beat[68]$_DFF_P_/QN
