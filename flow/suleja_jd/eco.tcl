# Suleja-JD ECO settings

# Extraction
# The kit's rules are nominal only. The stage scales their capacitance as sign-off does (wire_cap_scale in the
# block's setup), so that both read one SPEF.
set eco_rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set eco_rc_scale $wire_cap_scale

# Repair limits
set eco_max_utilization 70
# Setup is repaired 0.1 ns past zero. In run R7 the stage's own extraction read setup 0.075 ns better at slow than
# the sign-off command's, and its last round, at -0.001 ns on revision 0.1.4, left -0.028 ns at sign-off. Trial E6,
# this stage with the margin on R7's routed database, ended at +0.081 ns on 0.1.4 on the sign-off parasitics.
set eco_setup_margin 0.1
set eco_hold_margin 0.1
set eco_max_buffer_percent 6
set eco_driver_buffer sg13g2_buf_8
set eco_chain_length 4
# Repair capacitance to 5% under each limit. In release run R1 sign-off read u_fb2.u_macro/A_DOUT[34] at 64.57 fF
# against the macro's 64 fF, which the stage's own extraction had left under the limit.
set eco_cap_margin 5
# Register clock pins are held to the clock slew limit of 150 ps, which sign-off applies at typical, at slow, where
# slews are larger. Each pin over it gets a buffer of its own.
set eco_clock_slew 0.150
set eco_clock_buffer sg13g2_buf_16
# Rounds of repair, routing and extraction, while setup, hold or an electrical limit is missed at any corner
set eco_rounds 3

# Antennas
set eco_diode sg13g2_antennanp
