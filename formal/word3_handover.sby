[tasks]
prove
late_decision

[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_verilog -formal solver_clock.v
prove: read_slang -G DECISION_LIMIT=24 --top word3_handover gabbro_pkg.sv sync_2ff.sv reset_unit.sv cells.sv clock_gate.sv clock_mux.sv clock_unit.sv start_in_reset.sv proof_clocks.sv crc32_next.sv mac_receive.sv mac_transmit.sv rmii_mac.sv port_bridge.sv decision_bound.sv word3_handover.sv
late_decision: read_slang -G DECISION_LIMIT=80 --top word3_handover gabbro_pkg.sv sync_2ff.sv reset_unit.sv cells.sv clock_gate.sv clock_mux.sv clock_unit.sv start_in_reset.sv proof_clocks.sv crc32_next.sv mac_receive.sv mac_transmit.sv rmii_mac.sv port_bridge.sv decision_bound.sv word3_handover.sv
prep -top word3_handover

[files]
rtl/gabbro_pkg.sv
rtl/sync_2ff.sv
rtl/reset_unit.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/clock_unit.sv
rtl/crc32_next.sv
rtl/mac_receive.sv
rtl/mac_transmit.sv
rtl/rmii_mac.sv
rtl/port_bridge.sv
formal/cells.sv
formal/start_in_reset.sv
formal/proof_clocks.sv
formal/solver_clock.v
formal/decision_bound.sv
formal/word3_handover.sv
