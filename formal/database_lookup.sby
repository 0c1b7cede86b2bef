[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_verilog -formal solver_clock.v
read_slang --top database_lookup gabbro_pkg.sv sync_2ff.sv reset_unit.sv cells.sv clock_gate.sv clock_mux.sv clock_unit.sv start_in_reset.sv proof_clocks.sv ways.sv sram_sp_512x64.sv fdb_way_match.sv fdb.sv lookup_timing.sv database_lookup.sv
prep -top database_lookup

[files]
rtl/gabbro_pkg.sv
rtl/sync_2ff.sv
rtl/reset_unit.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/clock_unit.sv
rtl/sram_sp_512x64.sv
rtl/fdb_way_match.sv
rtl/fdb.sv
formal/cells.sv
formal/solver_clock.v
formal/start_in_reset.sv
formal/proof_clocks.sv
formal/ways.sv
formal/lookup_timing.sv
formal/database_lookup.sv
