# ----------------------------------------------------------------------------
# kildare_tlb_flow.sdc  Constraints for repair from the clock tree on
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kildare_tlb_func.sdc]

# ---------------------------------------------------------------- scan paths
# Repair works in one mode, and shift hold must be repaired as well. With
# scan_enable free, every scan input is timed beside its functional input, so
# hold repair buffers the chains too. scan_enable is a constant in both modes
# that sign-off judges (0 in func, 1 in shift), so its own paths are taken out
# of repair. test_mode stays at 0: the paths that it opens in shift cross
# between clk and cfg_clk or start at a reset pin, and have no hold check
# here in any case.
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]

# Shifting runs at 100 MHz, and the shift mode's setup is judged at sign-off
# at that period. Timed at the core clock, the scan inputs would only make
# repair chase paths that never run at that speed, so they keep their hold
# check alone.
set_false_path -setup -to [get_pins */SI]

# Sign-off read the scan inputs' hold 8.6 ps below the flow's own extraction
# in run be-5 (-4.5 against +4.1 ps at FF, scan_in[5] into a gated chain
# head), beyond the 11 ps hold margin of repair. Their minimum input delay is
# taken 10 ps earlier here, so repair leaves these paths that much more.
set_input_delay {*}$core_arrival -min -10 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$cfg_arrival  -min -10 [get_ports {scan_in[0]}]
