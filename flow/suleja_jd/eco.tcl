# Suleja-JD ECO settings

# Extraction
# The kit's rules are nominal only. The stage scales their capacitance as sign-off does (wire_cap_scale in the
# block's setup), so that both read one SPEF.
set eco_rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set eco_rc_scale $wire_cap_scale

# Repair limits
set eco_max_utilization 70
set eco_setup_margin 0.0
set eco_hold_margin 0.1
set eco_max_buffer_percent 6
set eco_driver_buffer sg13g2_buf_8
set eco_chain_length 4
# Rounds of repair, routing and extraction, while setup, hold or an electrical limit is missed at any corner
set eco_rounds 3

# Antennas
set eco_diode sg13g2_antennanp
