# =============================================================================
# batangas_sic_narrow_base.toml : the narrowed revision against the base
# =============================================================================
#
# Both revisions hold the scan output fix of release 1.2. The narrowed
# revision may differ from the base only in buffering and sizing, pin order
# and pins but the detector port's, which move with the east edge. Its
# release configuration (batangas_sic_narrow.toml) holds the comparison with
# its own release 1.1, and a configuration holds one [frozen], so this one
# stands here: make signoff runs it with --only frozen.
#
#   signoff run signoff/batangas_sic_narrow_base.toml --only frozen

include  = "signoff/batangas_sic.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/synth/batangas_sic.v"
def   = "build/scan_out/narrow/final/batangas_sic.def"
gds   = "build/scan_out/narrow/final/batangas_sic.gds"

[frozen]
start  = "build/scan_out/base/final/batangas_sic.def"
keep   = ["logic", "pin_order", "pins"]
except = ["det_*"]
reason = "the detector port's pins stand on the east edge and move with it, at their base y and in their base order"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
