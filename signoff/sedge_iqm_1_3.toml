include = ["signoff/sedge_iqm_1_3.limits.toml", "signoff/power_sources.toml", "signoff/sedge_iqm_common.toml", "signoff/sedge_iqm_modes.toml"]
design = "build/r13/design.json"
patience = 4

# Release 1.3: release 1.2's patched sources with release 1.3's patches,
# implemented afresh from synthesis by release13/release13.mk on the block's
# flow scripts
[vars]
flow = "build/r13/flow"
stage = "12_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/12_final.gds"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/r13/flow/power_sources.toml"
