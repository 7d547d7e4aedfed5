# =============================================================================
# batangas_sic_density.toml : the kit's density rules on the filled GDS of
# either revision
# =============================================================================
#
# The release configurations (batangas_sic.toml, batangas_sic_narrow.toml)
# run the kit's main rules, and the extra rules in every run but a release.
# The density rules judge a filled chip: among them TM2.c holds TopMetal2 to
# 25% over the block's outline, and TopMetal2 is the chip's layer by the
# specification's layer rule, so the block leaves it empty and cannot meet
# TM2.c on its own. The density rules therefore run here, on the same filled
# GDS and database as the revision's release configuration, with the same
# locked limits; make signoff runs this configuration's drc for both
# revisions and fails on any broken rule but TM2.c, which stands open in
# signoff/pending under this configuration's name.
#
#   signoff run signoff/batangas_sic_density.toml --only drc                  base
#   signoff run signoff/batangas_sic_density.toml --only drc \
#       -D revision=narrow -D layout=narrow                                   narrowed
#   signoff run signoff/batangas_sic_density.toml --only drc \
#       -D revision=grade_133 -D layout=grade_133                             133 MHz grade
#
# The density rules do not depend on the clock, so the 133 MHz grade's
# filled GDS runs here under the same limits too.

include  = "signoff/batangas_sic.limits.toml"
name     = "batangas_sic_density-$revision"
design   = "design.json"
patience = 4

[vars]
revision = "base"   # base, narrow, grade_133 or lp
layout   = "flow"   # the build folder: flow (base), narrow, grade_133 or lp

[files]
synth = "build/flow/synth/batangas_sic.v"
def   = "build/$layout/final/batangas_sic.def"
gds   = "build/$layout/final/batangas_sic.gds"

# Decks: the main rules and the density rules; the extra rules run in the
# release configurations' record runs

[decks]
extra_rules = false
density     = true

# Memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
