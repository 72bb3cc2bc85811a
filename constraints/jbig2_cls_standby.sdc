# jbig2_cls standby mode, core off behind its clamps

source [file join [file dirname [info script]] jbig2_cls.sdc]

# Hold the clamps closed
# The kit has no flop with an asynchronous set, so iso_enable, which resets to 1, is stored inverted and its
# flop's Q at 0 is the clamp enable at 1.
set_case_analysis 0 [get_pins {u_sequencer.iso_enable$*/Q}]
