#==============================================================================
# clock_tree.tcl    Recovered base's tree: the grade's placement moves
#==============================================================================

# The 133 MHz grade's script: each DOUT register in front of its SRAM pin
# and each register-level gate at its registers, then the base's tree.
# Without the DOUT move the registers' outputs are shorter, which saved
# about 0.3 mW of their switching, but the read path and the arbiter's
# registers then kept only +0.206 ns at slow, and with the fill tied to
# ground one endpoint missed by 0.022 ns (run 23). With it the layout keeps
# +0.773 ns.
source [file join [file dirname [info script]] .. grade_133 clock_tree.tcl]
