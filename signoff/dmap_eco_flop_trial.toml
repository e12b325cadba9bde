# ------------------------------------------------------------------------------
# dmap_eco_flop_trial.toml: metal-only ECO on a spare flop against the release
# ------------------------------------------------------------------------------

# A spare flop that the ECO uses has its clock pin moved from its cluster's
# tie onto a leaf of the tree, which the frozen check counts as a change of
# the clock tree. An except entry that matches no change fails, so it stands
# here and not in the trial file of every ECO. The project's clock check
# judges skew and insertion delay with the new sink.
include = "signoff/dmap_eco_trial.toml"

[frozen]
except = ["spare_*_flop*"]
