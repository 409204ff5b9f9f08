# spare registers taken into use, and the registers of the changed rtl whose part they play
spare37_flop0 u_seq.fail_seen$_SDFFE_PP0P_
