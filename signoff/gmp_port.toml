# ------------------------------------------------------------------------------
# gmp_port.toml
# Sign-off configuration of the GMP port
# ------------------------------------------------------------------------------

include = "signoff/gmp_port.limits.toml"
design  = "design.json"
patience = 3

# Release 2.1: laid out again from its RTL in the outline fixed at the first
# freeze, with the pins, pin order, supply grid and macro places of release
# 2.0.
[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Release 2.0 comparison
# ------------------------------------------------------------------------------

# Release 2.0's layout, rebuilt from its commit, is the start. Release 2.1
# keeps its ports, pins, pin order and outline. Placement, the clock tree and
# routing are laid out again.
[frozen]
start = "build/release_2_0/source/build/flow/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gmp_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gmp_port_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_tx", "clk_rx", "clk_scan"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name      = "cfg_phase"
modes     = ["func"]
output_ns = [-0.015, 0.280]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.142]
output_ns = [0.0, 0.142]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Resets in shift mode
[[crossing]]
scheme = "other"
from   = ["rst_tx_n", "rst_rx_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "The tester holds every reset high while the chains shift, so no reset synchronizer changes state in this mode."

# Reset synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_tx_n", "rst_rx_n", "rst_cfg_n"]
to     = ["u_clock_reset.u_tx_reset.stage", "u_clock_reset.u_rx_reset.stage", "u_clock_reset.u_cfg_reset.stage",
          "u_clock_reset.u_tx_reset_in_rx.stage", "u_clock_reset.u_rx_reset_in_tx.stage",
          "u_clock_reset.u_rx_reset_in_cfg.stage", "u_clock_reset.u_tx_reset_in_cfg.stage",
          "u_clock_reset.u_power_on_cfg.stage"]
modes  = ["func"]
stages = 3
reason = "Each reset is asserted asynchronously and released through a three-stage synchronizer in every domain that it clears. A data-side reset also reaches the other data domain, so both pointers of every pair restart together. The power-on synchronizer is asserted while all three inputs are low together, for at least 16 clk_tx periods, so its stages are always set whole, and it is released on the clk_cfg edges after clk_cfg restarts."

# Divider hold
[[crossing]]
scheme = "synchroniser"
from   = ["rst_tx_n", "rst_cfg_n"]
to     = ["u_clock_reset.u_tx_reset_level.stage", "u_clock_reset.u_cfg_reset_level.stage"]
modes  = ["func"]
reason = "The transmit and configuration reset levels reach clk_tx through plain two-stage synchronizers, which hold the clk_cfg divider only while both are asserted."

# clk_cfg is generated from clk_tx and timed with it, so paths between the two
# are no crossing and need no entry.

# Write pointers into clk_tx
[[crossing]]
scheme = "synchroniser"
from   = ["u_receive_side.pointers.write_pointer_gray"]
to     = ["u_pointer_sync.tributary[*].u_write_pointer.stage"]
reason = "Each write pointer is Gray coded and moves by one at most once per round, so one bit changes at a time. The SDC bounds the crossing to one clk_tx period. A store word is read only once the synchronized pointer has passed it, so the two-clock store macros are never read at a word that is being written."

# Read pointers into clk_rx
[[crossing]]
scheme = "synchroniser"
from   = ["u_transmit_side.read_pointer.read_pointer_gray"]
to     = ["u_pointer_sync.tributary[*].u_read_pointer.stage"]
reason = "Each read pointer is Gray coded and moves by one at most once per round, so one bit changes at a time. The SDC bounds the crossing to one clk_rx period."

# Transmit map flag into clk_rx
[[crossing]]
scheme = "synchroniser"
from   = ["u_transmit_side.map.restarting"]
to     = ["u_pointer_sync.u_map_retake.stage"]
reason = "The restart flag is a register set by the transmit reset and cleared once the transmit side has taken its map and released a commit that was pending at the reset. It is one bit that changes once each way, so two stages suffice. The receive side takes no store word while the synchronized flag is set, so words written before the transmit side runs again are never counted as overflows."

# Context macro qualifier
[[crossing]]
scheme = "synchroniser"
from   = ["u_receive_side.sequencer.multiframe_count_gray"]
to     = ["u_pointer_sync.u_multiframe_count.stage"]
reason = "The Gray count of completed receive multiframes qualifies the banks of the two-clock context macro. The transmit side reads only a bank that the synchronized count shows complete, and the receive side writes the other one."

# Power-on gate of the requests
[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.u_power_on_cfg.stage[2]"]
to     = ["u_receive_side.map.request_synchronizer.stage", "u_receive_side.map.release_synchronizer.stage",
          "u_receive_side.access.request_synchronizer.stage"]
modes  = ["func"]
reason = "The power-on reset holds the three request toggles low. It is asserted asynchronously once all three resets are low together, which lasts at least 16 clk_tx periods, so a high toggle falls while the receive side is in reset for long enough to follow it. clk_cfg runs at most three clk_tx cycles into power-on, and the release comes three clk_cfg edges after its restart, when the toggle registers behind the gate have cleared, so the receive synchronizers see no change at the release."

# Handshake requests into clk_rx
[[crossing]]
scheme   = "synchroniser"
from     = ["u_config_regs.map_request_register", "u_config_regs.release_register", "u_config_regs.receive_request_register"]
gated_by = ["u_clock_reset.u_power_on_cfg.stage"]
reason   = "Toggle handshakes from clk_cfg. Each toggle is gated low by the power-on reset. The gate lowers a high toggle only as power-on asserts, while the receive side is in reset and follows it, and the register behind it has cleared before power-on ends, so the gate adds no change that the receive side takes as a request."

# Status and acknowledges into clk_cfg
[[crossing]]
scheme = "synchroniser"
from   = ["u_receive_side.map.map_taken_toggle", "u_receive_side.access.access_done_toggle",
          "u_receive_side.sequencer.lock_lost_toggle", "u_receive_side.sequencer.misalignment_toggle",
          "u_receive_side.ready", "u_receive_side.lane[*].lane_unit.locked", "u_receive_side.sequencer.slices_aligned"]
reason = "Acknowledge and event toggles and status flags from clk_rx. Each is a one-bit flag that is read on its own after two stages, so the bits of the status word may arrive one cycle apart."

# Held data of the handshakes
[[crossing]]
scheme = "qualified"
from   = ["u_config_regs.committed_slot_map", "u_config_regs.receive_access_address"]
reason = "The committed map and the access address are held stable while their request toggle is open, and clk_rx loads them only once the synchronized toggle shows the request. After its reset the receive side loads the map once without a handshake, and a commit is refused until that side is ready, so the map is stable then too."

[[crossing]]
scheme = "qualified"
from   = ["u_receive_side.access.access_read_data"]
reason = "The read data is held stable once the done toggle has changed, and clk_cfg loads it only once the synchronized toggle shows it."

# ------------------------------------------------------------------------------
# Lockup latches
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches stand where a scan chain passes from one clock domain to another. Each is transparent in the phase after its launching edge, so the next flop takes the value half a period later."

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
          "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "The AXI4-Lite port keeps the bus's full width. Every register is a 32-bit word, so the two byte-offset bits of each address select nothing, and no register field lies above bit 24 of the write data, so those bits are written to no register."

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power and drop are taken at the slow corner, whose 0.63 V supply the drop
# limit is measured against, over the window of full-rate traffic that the
# workload run prints. The block is fed over its M9 pins along their length,
# as the chip's grid joins them.
[power]
mode     = "func"
corner   = "SS"
workload = "test=workload+overflow+impairments+crc_errors"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"
