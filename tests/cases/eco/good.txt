round 2
layout build/eco/round2.odb
spef build/eco/round2.spef
cells 108350
eco_cells 111
cell_area_um2 17163.93
wire_length_um 1266620.0
power_mw typical 141.00
overflow_edges 3
overflow_tracks 3
setup_wns_ps slow 67.27
hold_wns_ps slow 11.90
setup_wns_ps typical 209.96
hold_wns_ps typical 13.00
setup_wns_ps fast 284.68
hold_wns_ps fast 11.00
hold_listed_below_ps 15
hold_check slow scan_input 11.90 u_regs.g_channel[21].g_used.entry_q[9]$_SDFF_PP0_/SI from u_queues.g_channel[43].held_r[8]$_SDFF_PP0_/QN
hold_check fast scan_input 11.00 u_pacer.g_channel[41].credit_q[22]$_DFF_P_/SI from u_pacer.g_channel[40].credit_q[18]$_DFF_P_/QN
hold_check fast register 11.04 u_ingress.in_beat[104]$_DFF_P_/D from u_ingress.skid_beat[104]$_DFF_P_/QN
hold_check fast port_input 11.09 u_ingress.in_beat[45]$_DFF_P_/D from ing_data[45]
