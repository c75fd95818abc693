# ============================================================================
# platte_sae.toml  Sign-off configuration of the Platte-SAE block
# ============================================================================

include = ["signoff/platte_sae.limits.toml", "signoff/platte_sae.power.toml", "signoff/platte_sae.settings.toml"]

[files]
synth = "build/flow/results/1_2_yosys.v"
odb   = "build/flow/final/6_final.odb"
gds   = "build/flow/final/6_final.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# make signoff runs make views ahead of this run, on the same database
[[rebuilt]]
committed = "views/platte_sae.lef"
built     = "build/views/platte_sae.lef"

[[rebuilt]]
committed = "views/platte_sae_slow.lib"
built     = "build/views/platte_sae_slow.lib"

[[rebuilt]]
committed = "views/platte_sae_fast.lib"
built     = "build/views/platte_sae_fast.lib"

[[rebuilt]]
committed = "views/platte_sae_func.sdc"
built     = "build/views/platte_sae_func.sdc"

[[rebuilt]]
committed = "views/platte_sae_shift.sdc"
built     = "build/views/platte_sae_shift.sdc"
