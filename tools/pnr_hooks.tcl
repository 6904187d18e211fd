# Timing, repair and reports in every layout stage aim at what sign-off reads. The port delays are
# fixed budgets of the neighbours, not shares of the period.
set_signoff_aim -ports 0
# Sign-off reads the Liberty tables with its 5% derates and no crosstalk, so the aim's terms for switching
# neighbours and its fitted factors are left out. With them the flow read port paths up to 160 ps, and SRAM
# input hold up to 64 ps, worse than sign-off, and repair worked on paths that sign-off never finds worst.
set_signoff_parts -crosstalk_terms 0 -fitted_terms 0
# Sign-off also times the inputs of a gate that one net drives one by one, not as switching together.
set_joint_inputs 0
