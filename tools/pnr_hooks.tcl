# Timing, repair and reports in every layout stage aim at what sign-off reads. The port delays are
# fixed budgets of the neighbours, not shares of the period.
set_signoff_aim -ports 0
