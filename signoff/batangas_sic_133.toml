# =============================================================================
# batangas_sic_133.toml : sign-off configuration of the 133 MHz grade
# =============================================================================

include  = "signoff/batangas_sic_133.limits.toml"
design   = "design.json"
patience = 4

# The base revision's RTL synthesized and laid out again for a 7.5 ns core
# clock (make grade-layout, build/grade_133)

[vars]
layout = "grade_133"   # the grade's build folder under build/

[files]
synth = "build/$layout/synth/batangas_sic.v"
def   = "build/$layout/final/batangas_sic.def"
gds   = "build/$layout/final/batangas_sic.gds"

# Against release 1.2's base: the grade is a drop-in part for the chip, so
# its ports, pins, pin order and outline are the base's

[frozen]
start  = "build/scan_out/base/final/batangas_sic.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 133 MHz grade is a new synthesis and layout of the same RTL, and must fit the chip in the base revision's place: the same ports, pin shapes, pin order and outline"

# Hand-off views, committed and rebuilt by make handoff

[[rebuilt]]
committed = "handoff/grade_133/*.lef"
built     = "build/handoff/grade_133/*.lef"

[[rebuilt]]
committed = "handoff/grade_133/*.lib"
built     = "build/handoff/grade_133/*.lib"

[[rebuilt]]
committed = "handoff/grade_133/*.pins.tcl"
built     = "build/handoff/grade_133/*.pins.tcl"

[[rebuilt]]
committed = "handoff/grade_133/*.sdc"
built     = "build/handoff/grade_133/*.sdc"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func_133.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_133.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture_133.sdc"]

# Scan outputs in func mode: the SDC gives them 2 ns of their clock. The
# grade gates each with test_mode in the stitch, so in func mode they are
# constant and have no path.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 2.0]

# Decks
# The kit's main rules run in every run, and the extra rules in every run but
# a release, which leaves them out above 10,000 cells (they take over an hour
# on one core for this die). The density rules judge a filled chip, and their
# TM2.c holds TopMetal2, the chip's layer by the specification's layer rule,
# to 25% over the block's outline: they run on this same filled GDS in the
# density configuration (signoff/batangas_sic_density.toml), which make
# signoff runs for both revisions.

[decks]
extra_rules = true
density     = false

# Memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan

# The scan outputs are each chain's end AND test_mode, so with test_mode low
# they are 0 as in the RTL and are compared; only the scan inputs are new.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Structure

[[allow]]
what   = "unread_input"
names  = ["pwdata[31]"]
reason = "no register has a writable bit 31: HEAD is 31 bits wide and CTRL 8"

# Power

# The workload runs clk at the grade's 7.5 ns, which the bench takes as a
# plusarg.
[power]
workload = "test=workload +period_ns=7.5"
from_ns  = "advance_start_ns"
to_ns    = "advance_end_ns"

# Crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "outside resets, asserted at once and released through reset synchronizers; the register handshake takes the core reset from its pclk reset synchronizer through a second synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets itself"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_q", "u_csr.acknowledge_q"]
reason = "request and acknowledge levels of the four-phase register handshake; presetn clears the request and rst_n the acknowledge at once, and each far side sees that through its synchronizer like any other change"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_core_seen_sync.stage2_q"]
reason = "the register handshake's synchronized view of the core reset, which rises and falls once for every core reset however short; after its reset the core serves no request until it has seen this level rise and fall"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.address_q", "u_regs.write_q", "u_regs.write_data_q"]
reason = "held in pclk registers while the request level is high; the core takes them after its synchronized request rises. They have no reset: presetn clears the request at once but leaves them as they are through the two clk edges in which the core can still take them, and rst_n does not reach them"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.read_data_q", "u_csr.error_q"]
reason = "held in clk registers while the acknowledge level is high; the APB side takes them after its synchronized acknowledge rises. They have no reset: rst_n clears the acknowledge at once but leaves them as they are until the APB side decides on the core reset, and the core loads them again only after it has seen the APB side's view of its reset rise and fall. presetn does not reach them"
