# ------------------------------------------------------------------------------
# dmap_eco_trial.toml: metal-only ECO judged against the release
# ------------------------------------------------------------------------------

# Run with -D layout=FOLDER, the ECO's folder, which holds its final.def
include = "signoff/dmap.toml"

[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO rewires spare cells and may change wires and vias alone"
