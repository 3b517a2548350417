# ------------------------------------------------------------------------------
# netlist_change.txt
# Release 1.3 change of release 1.2's routed netlist, in spare kinds
# ------------------------------------------------------------------------------
#
# net NAME = INSTANCE/PIN : FUNCTION    an existing net, by a pin on it, and the
#                                       function that it must have: registers
#                                       in {}, nets of this file in [], with
#                                       ~ & | ^ (none: the proof alone)
# gate KIND NAME PIN=NET ...            a spare gate; NET is a new net, @NAME an
#                                       existing one, @high or @low the tie net
#                                       of the spare's own group
# flop DOMAIN KIND NAME D=NET QN=NET register=RTL_NAME
#                                       a spare flop of that clock domain
# reconnect INSTANCE/PIN NET            an existing pin moved to a new net
#
# Spare kinds: inv, buf, nand2, nor2, xor2, aoi22, oai22 (RVT, x1 or x2),
# dffh (DFFHQNx1, rising edge), dffl (DFFLQNx1, falling edge).

# ------------------------------------------------------------------------------
# Lost alarm toggles, receive side (clk_rx)
# ------------------------------------------------------------------------------

# Gates take their spares in the order written here, each the nearest to the
# pins that it drives, so the first hold flop, whose input is as late as the
# toggle's, comes before the second.
#
# Each toggle's next state is an AO33 of the reset, the event and the toggle:
# D = not_reset & (event & ~toggle | ~event & toggle). Its event inputs move to
# the held event, flip = event & ~hold[0] & ~hold[1]; the hold shifts the flip
# on for two cycles, so a flipped toggle holds three clk_rx cycles. The flip
# is taken from the event gate's own output, ahead of its inverters, so that
# the event path gains one gate at most.

net rx_not_reset         = u_receive_side.sequencer._505_/A1
net rx_reset             = u_receive_side.sequencer._325_/A  : ~[rx_not_reset]

net lock_lost_event      = u_receive_side.sequencer._505_/A2 : \
    ({u_receive_side.sequencer.locked_previous[0]} & ~{u_receive_side.lane[0].lane_unit.locked}) | \
    ({u_receive_side.sequencer.locked_previous[1]} & ~{u_receive_side.lane[1].lane_unit.locked}) | \
    ({u_receive_side.sequencer.locked_previous[2]} & ~{u_receive_side.lane[2].lane_unit.locked}) | \
    ({u_receive_side.sequencer.locked_previous[3]} & ~{u_receive_side.lane[3].lane_unit.locked})

# The event reaches the AO33 over a long wire from its inverter; the flip is a
# NAND of it beside the AO33, so that the wire keeps one load there.
gate nand2 lock_lost_flip_n        A=@lock_lost_event B=lock_lost_free Y=lock_lost_flip_n
gate inv   lock_lost_flip          A=lock_lost_flip_n Y=lock_lost_flip
flop rx dffh lock_lost_hold_0      D=lock_lost_hold_0_next QN=lock_lost_hold_0_n register=u_receive_side.sequencer.lock_lost_hold[0]
gate nor2  lock_lost_hold_0_next   A=@rx_reset B=lock_lost_flip_n Y=lock_lost_hold_0_next
gate nand2 lock_lost_held          A=lock_lost_hold_0_n B=lock_lost_hold_1_n Y=lock_lost_held
gate inv   lock_lost_free          A=lock_lost_held Y=lock_lost_free
flop rx dffh lock_lost_hold_1      D=lock_lost_hold_1_next QN=lock_lost_hold_1_n register=u_receive_side.sequencer.lock_lost_hold[1]
gate aoi22 lock_lost_hold_1_next   A1=@rx_reset A2=@rx_reset B1=lock_lost_hold_0_n B2=lock_lost_hold_0_n Y=lock_lost_hold_1_next
reconnect u_receive_side.sequencer._505_/A2 lock_lost_flip
reconnect u_receive_side.sequencer._505_/B2 lock_lost_flip_n

# The misalignment toggle's AO33 takes the event's complement on A2; the
# event is the OA211 gate's own output, so the flip is a NAND of it.
net misalignment_event_n = u_receive_side.sequencer._508_/A2
net misalignment_event   = u_receive_side.sequencer._508_/B2 : ~[misalignment_event_n]

gate nand2 misalignment_flip_n     A=@misalignment_event B=misalignment_free Y=misalignment_flip_n
gate inv   misalignment_flip       A=misalignment_flip_n Y=misalignment_flip
flop rx dffh misalignment_hold_0   D=misalignment_hold_0_next QN=misalignment_hold_0_n register=u_receive_side.sequencer.misalignment_hold[0]
gate nor2  misalignment_hold_0_next A=@rx_reset B=misalignment_flip_n Y=misalignment_hold_0_next
gate nand2 misalignment_held       A=misalignment_hold_0_n B=misalignment_hold_1_n Y=misalignment_held
gate inv   misalignment_free       A=misalignment_held Y=misalignment_free
flop rx dffh misalignment_hold_1   D=misalignment_hold_1_next QN=misalignment_hold_1_n register=u_receive_side.sequencer.misalignment_hold[1]
gate aoi22 misalignment_hold_1_next A1=@rx_reset A2=@rx_reset B1=misalignment_hold_0_n B2=misalignment_hold_0_n Y=misalignment_hold_1_next
reconnect u_receive_side.sequencer._508_/A2 misalignment_flip_n
reconnect u_receive_side.sequencer._508_/B2 misalignment_flip

# ------------------------------------------------------------------------------
# Lost alarm toggle, transmit side (clk_tx)
# ------------------------------------------------------------------------------

# One hold flop: a flipped toggle holds two clk_tx cycles. The event's
# complement is the OA21 gate's own output, so the flip is a NOR of it.
net tx_not_reset         = u_transmit_side.cadence._0829_/A1
net tx_reset             = u_transmit_side.cadence._0489_/A : ~[tx_not_reset]
net period_alarm_event   = u_transmit_side.cadence._0829_/A2
net period_alarm_event_n = u_transmit_side.cadence._0829_/B2 : ~[period_alarm_event]

gate inv   period_alarm_held       A=period_alarm_hold_n Y=period_alarm_held
gate nor2  period_alarm_flip       A=@period_alarm_event_n B=period_alarm_held Y=period_alarm_flip
gate inv   period_alarm_flip_n     A=period_alarm_flip Y=period_alarm_flip_n
gate nor2  period_alarm_hold_next  A=@tx_reset B=period_alarm_flip_n Y=period_alarm_hold_next
flop tx dffh period_alarm_hold     D=period_alarm_hold_next QN=period_alarm_hold_n register=u_transmit_side.cadence.period_alarm_hold
reconnect u_transmit_side.cadence._0829_/A2 period_alarm_flip
reconnect u_transmit_side.cadence._0829_/B2 period_alarm_flip_n

# ------------------------------------------------------------------------------
# Response of a side in reset (clk_cfg)
# ------------------------------------------------------------------------------

# The read response's next value in DECODE gains the side-in-reset term,
# decode & (access_address[11] ? ~transmit_available
#                               : access_address[12] & ~receive_available),
# and the write response takes the same value beside its commit term.
net decode               = u_config_regs._06202_/A : {u_config_regs.state[0]} & {u_config_regs.state[1]} & \
    ~{u_config_regs.state[2]} & ~{u_config_regs.state[3]}
net address_11           = u_config_regs._06189_/Y : {u_config_regs.access_address[11]}
net address_11_n         = u_config_regs._06231_/B : ~{u_config_regs.access_address[11]}
net address_12           = u_config_regs._06231_/A : {u_config_regs.access_address[12]}
net receive_available_n  = u_config_regs._06232_/A1 : ~({u_config_regs.u_receive_status.stage[1][0]} & \
    ~{u_config_regs.receive_reset_held})
net transmit_available   = u_config_regs._06223_/Y : {u_config_regs.transmit_ready_held} & ~{u_config_regs.transmit_reset_held}
net response_error       = u_config_regs._06233_/A3

gate nand2 receive_error_n         A=@address_12 B=@receive_available_n Y=receive_error_n
gate oai22 side_error              A1=@address_11_n A2=@transmit_available B1=@address_11 B2=receive_error_n Y=side_error
gate aoi22 response_error_next_n   A1=@response_error A2=@high B1=@decode B2=side_error Y=response_error_next_n
gate inv   response_error_next     A=response_error_next_n Y=response_error_next
reconnect u_config_regs._06233_/A3 response_error_next
reconnect u_config_regs._06249_/B1 response_error_next
reconnect u_config_regs._06249_/B2 response_error_next

# ------------------------------------------------------------------------------
# Metal revision 1 (clk_cfg)
# ------------------------------------------------------------------------------

# ID bit 4 reads the revision bit where ID bit 30 reads 1: the read data's
# next value for bit 4 gains (decode & ID selected & not_reset) & revision. The
# revision is the tie-high input of the second NAND, as its group ties it.
net identity_selected    = u_config_regs._07085_/A2
net read_data_4_n        = u_config_regs._06868_/A

gate nand2 revision_bit_0_n        A=@identity_selected B=@high Y=revision_bit_0_n
gate nand2 read_data_4_next        A=@read_data_4_n B=revision_bit_0_n Y=read_data_4_next
reconnect u_config_regs._06869_/A1 read_data_4_next
