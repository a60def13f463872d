# laypnr settings for the top's routing stage (flow/top/route.tcl sources this)

# On global routes, laypnr's repair also buffers nets against crosstalk, which no limit
# of ours asks for. Over the banks that took 57,000 buffers and overfilled the channels
# (RSZ-9906, DPL-0036), so those cures stay off. Slew, capacitance and timing repair
# are unchanged.
set_signoff_parts -noise_cures 0
