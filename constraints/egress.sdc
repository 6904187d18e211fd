# DECISION EGRESS ALONE
# Synthesized on its own only to count the cells of a change there. Both clock pins carry clk.
create_clock -name clk -period 1000 [get_ports {clk gated_clk}]
