[tasks]
prove
short_limit

[options]
mode prove
timeout 1800

[engines]
abc pdr

[script]
prove: read_slang -G DECISION_LIMIT=24 --top decision_latency gabbro_pkg.sv fwd_arbiter.sv forward_engine.sv lookup_timing.sv decision_bound.sv start_in_reset.sv decision_latency.sv
short_limit: read_slang -G DECISION_LIMIT=8 --top decision_latency gabbro_pkg.sv fwd_arbiter.sv forward_engine.sv lookup_timing.sv decision_bound.sv start_in_reset.sv decision_latency.sv
prep -top decision_latency

[files]
rtl/gabbro_pkg.sv
rtl/fwd_arbiter.sv
rtl/forward_engine.sv
formal/lookup_timing.sv
formal/decision_bound.sv
formal/start_in_reset.sv
formal/decision_latency.sv
