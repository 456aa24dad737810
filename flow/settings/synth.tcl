# Synthesis

# ABC maps for delay against the clock period less its setup uncertainty
set abc_delay_ps 8066
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
