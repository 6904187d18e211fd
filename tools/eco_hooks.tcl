# Repair settings of a late change that take the router's own options. The stage calls the proc by name.

# The new logic of ECO 3 holds the worst paths of the layout, and the release's cells around it are held.
# The repair then goes past its usual trade of area for slack, and closes the ends within reach.
proc eco_repair_effort {} {
    set_opt_config -effort high -close_reachable 1 -area_per_period 20
}
