# Reset gates at input ports stay as synthesis left them, so that the
# equivalence checker can pair the registers behind them.
set_opt_config -keep_reset_gates 1

# Repair may spend 20% of area for 1% of period (the flow's
# repair_area_per_period). The default (1.2) left the decoders' key-equation
# loop 45 ps short after placement, 20 left it 5 ps short, for under 0.1% more
# cell area.
set_opt_config -area_per_period $::repair_area_per_period
