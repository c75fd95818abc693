# ============================================================================
# platte_sae_eco_trial.toml  Sign-off configuration of the trial metal-only ECO
# ============================================================================

include = ["signoff/platte_sae.limits.toml", "signoff/platte_sae.power.toml", "signoff/platte_sae.settings.toml"]

# make metal-eco ECO_CHANGES=tests/cases/eco_hold_trial.txt
[files]
synth = "build/flow/results/1_2_yosys.v"
odb   = "build/metal_eco/final/6_final.odb"
gds   = "build/metal_eco/final/6_final.gds"

# Metal and vias alone may change
[frozen]
start = "build/flow/final/6_final.odb"
keep  = ["base_layers", "ports", "pins", "outline", "logic"]
