include = ["signoff/agg_combiner.limits.toml", "signoff/agg_combiner.power.toml", "signoff/agg_combiner.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# design review cases: each fix must be seen by the bench
[[fault]]
patch = "tests/faults/core_reset_withdraws_out_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/early_second_flush.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_to_zero.patch"
fails = "bench"
