# clock-domain crossings of the design, by scheme

# handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_coef_sender.coef_req", "u_coef_receiver.coef_ack"]
reason = "request and acknowledge of the four-phase coefficient handshake, each into a two-stage txiq_sync of the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture_reader.cap_req", "u_ref_writer.u_writer.done", "u_ref_writer.u_writer.interrupted", "u_obs_writer.u_writer.done", "u_obs_writer.u_writer.interrupted"]
reason = "capture request and the writers' done and interrupted levels, each registered at its source and taken through a txiq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_control.alive", "u_orx_control.alive"]
reason = "writer running levels from the clk_tx and clk_orx islands, synchronized in clk_core before a pair may start"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_transfer.req", "u_ring.u_tx_transfer.req", "u_ring.u_orx_transfer.req", "u_sequencer.u_config_receiver.ack", "u_tx_config.ack", "u_orx_config.ack"]
reason = "request and acknowledge of each domain's four-phase configuration transfer, each into a txiq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_transfer.newer", "u_ring.u_tx_transfer.newer", "u_ring.u_orx_transfer.newer"]
reason = "each transfer's pending flag, a register that marks a newer write behind the held copy, taken through a txiq_sync by the domain's receiver, which leaves the rest of the domain in reset while it is set"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_req", "u_sequencer.u_status_responder.ack"]
reason = "request and acknowledge of the four-phase status fetch, each into a txiq_sync"

# clock monitors
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_control.toggle", "u_orx_control.toggle", "u_core_control.toggle"]
reason = "activity toggles of the watched clocks, synchronized by the monitor in the watching domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_control.arm_echo", "u_orx_control.arm_echo", "u_core_control.arm_echo"]
reason = "the watched domain's copy of the monitor's arm toggle, echoed back and synchronized by the monitor in the watching domain"

# resets
[[crossing]]
scheme = "reset"
from = ["por_n"]
reason = "asynchronous power-on reset, released in each domain by its txiq_reset_sync and then by the register that waits for the configuration transfer"

[[crossing]]
scheme = "reset"
from = ["u_ring.soft_reset"]
reason = "CONTROL soft-reset bits from the ring, asserted asynchronously and released by the domain's txiq_reset_sync and then by the register that waits for the configuration transfer"

[[crossing]]
scheme = "reset"
from = ["u_core_control.g_monitor[*].g_used.lost_q", "u_ring_control.g_monitor[0].g_used.lost_q", "u_core_control.g_monitor[*].g_used.arm_q", "u_ring_control.g_monitor[0].g_used.arm_q"]
to = ["u_core_control.g_gated.u_lost_sync.*", "u_tx_control.g_gated.u_lost_sync.*", "u_orx_control.g_gated.u_lost_sync.*"]
reason = "lost-clock level, qualified by the monitor's arm toggle, which clears the lost domain's lost synchronizer asynchronously and is released by two edges of that domain's clock"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_transfer.held"]
to = ["u_sequencer.u_config_receiver.words"]
reason = "held core configuration words, stable while the request is high, copied only at the first edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_tx_transfer.held"]
to = ["u_tx_config.words"]
reason = "held TX_CONFIG word, stable while the request is high, copied only at the first edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_orx_transfer.held"]
to = ["u_orx_config.words"]
reason = "held ORX_CONFIG bit, stable while the request is high, copied only at the first edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_select"]
to = ["u_sequencer.u_status_responder.word"]
reason = "held STATUS_SELECT, loaded one ring cycle before the fetch request and used only at the first edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.u_status_responder.word"]
to = ["u_ring.status_data_q"]
reason = "status word held by clk_core while its acknowledge is high, taken by the ring only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_capture_reader.cap_pair", "u_capture_reader.cap_chain", "u_capture_reader.cap_length", "u_capture_reader.cap_tag"]
to = ["u_ref_writer.chain_q", "u_ref_writer.u_writer.pair_q", "u_ref_writer.u_writer.tag_q", "u_ref_writer.u_writer.last_index_q", "u_obs_writer.u_writer.pair_q", "u_obs_writer.u_writer.tag_q", "u_obs_writer.u_writer.last_index_q"]
reason = "capture parameters held from one cycle before the request rises, loaded by a writer only at its start, which needs the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_coef_sender.shadow_chain", "u_coef_sender.shadow_data"]
to = ["u_lane*.image_coef_q", "u_lane*.leakage_hold_q", "u_lane*.leakage_load_q"]
reason = "coefficient set in the sender's shadow, stable while coef_req is high, written to the chosen lane only in the copy cycle after the synchronized request"

# The monitors' lost levels clear the watched domain's gate enable, as the clock plan asks. The watched domain
# counts a lost level only while its clock has had no edge since the monitor's arm toggle flipped, four monitor
# cycles before lost rises, so the sdlclkp latch takes the clear while that clock is stopped low. The first edge
# after the restart sets closed_q and ends the qualified level together, so the gate stays shut until 16 clean
# edges have passed.
[[crossing]]
scheme = "other"
from = ["u_core_control.g_monitor[*].g_used.lost_q", "u_ring_control.g_monitor[0].g_used.lost_q", "u_core_control.g_monitor[*].g_used.arm_q", "u_ring_control.g_monitor[0].g_used.arm_q"]
to = ["u_tx_control.g_gated.u_root_gate.u_cell.GATE", "u_orx_control.g_gated.u_root_gate.u_cell.GATE", "u_core_control.g_gated.u_root_gate.u_cell.GATE"]
reason = "lost-clock clear of the gate enable, counted only while the watched clock has had no edge since the arm toggle flipped, so the latch takes it while that clock is stopped; ended by the first edge after the restart, which sets closed_q"

# The arm toggle enters one flop of the watched domain. It changes only while lost is low, and the flop's copy
# is used only to qualify lost, so a sample taken as the toggle changes reaches neither the gate nor the domain.
[[crossing]]
scheme = "other"
from = ["u_core_control.g_monitor[*].g_used.arm_q", "u_ring_control.g_monitor[0].g_used.arm_q"]
to = ["u_tx_control.arm_echo", "u_orx_control.arm_echo", "u_core_control.arm_echo"]
reason = "monitor's arm toggle, copied by one flop of the watched domain; it changes only while the lost level is low and the copy only qualifies that level, so a late or unsettled copy has no effect"
