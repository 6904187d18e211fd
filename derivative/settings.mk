# FLOORPLAN
# The outline of the ten-bank derivative, fixed at its first synthesis: 6,810.4 um2 of cells with their scan
# flops and 7,724.6 um2 of macros at 54% starting utilization, 1.5 times as wide as tall. 465 by 248 steps
# of the release's 0.432 by 0.54 um.
export CORE_WIDTH = 200.88
export CORE_HEIGHT = 133.92
# The two east pairs stand side by side in one row below the two eastern north pairs. The gap between the
# rows takes the logic of those north pairs, whose aprons the row covers, so it is as wide as a channel.
export BANK_ROW_GAP = 17.28

# PINS
# Each input port's first buffer stands within this distance of its pin.
export PORT_BUFFER_REACH = 10
# Buffer for an input port whose loads are all buffers
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# POWER GRID
export POWER_SOURCES = signoff/snc_router_b10.power.toml
