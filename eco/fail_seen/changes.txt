# FAIL_SEEN (STAT_DEC bit 6) in spares of the base layout

# sticky flag, in the sequencer's group beside last_pass
# fail_seen_next = !rst & (fail_seen | cw_done & !cw_pass), with the flop's
# QN as !fail_seen and cw_done & !rst as last_pass's load enable
net eco_fail_event_n
net eco_fail_seen_next
net eco_fail_seen
disconnect spare37_nand0 A
disconnect spare37_nand0 B
connect spare37_nand0 A _41026_/A2
connect spare37_nand0 B u_out.cw_pass$_SDFFE_PP0P_/QN
connect spare37_nand0 Y eco_fail_event_n
disconnect spare37_oai0 A1
disconnect spare37_oai0 A2
disconnect spare37_oai0 B
connect spare37_oai0 A1 spare37_flop0/QN
connect spare37_oai0 A2 _41027_/B
connect spare37_oai0 B eco_fail_event_n
connect spare37_oai0 Y eco_fail_seen_next
disconnect spare37_flop0 D
connect spare37_flop0 D eco_fail_seen_next

# the flag to the east strip, on the group's strong inverter
disconnect spare37_inv_strong0 A
connect spare37_inv_strong0 A spare37_flop0/QN
connect spare37_inv_strong0 Y eco_fail_seen

# status copy, bit 38: takes the flag where it took a constant 0
# _27907_ holds the copy's old value (A) under its hold term (B)
net eco_copy_enable
net eco_stat_held_38_next
disconnect spare13_inv0 A
connect spare13_inv0 A _27907_/B
connect spare13_inv0 Y eco_copy_enable
disconnect spare13_mux0 A1
disconnect spare13_mux0 A2
disconnect spare13_mux0 B1
disconnect spare13_mux0 B2
connect spare13_mux0 A1 eco_copy_enable
connect spare13_mux0 A2 eco_fail_seen
connect spare13_mux0 B1 _27907_/A
connect spare13_mux0 B2 _27907_/B
connect spare13_mux0 Y eco_stat_held_38_next
disconnect u_cdc.stat_held\[38\]$_DFFE_PP_ D
connect u_cdc.stat_held\[38\]$_DFFE_PP_ D eco_stat_held_38_next
