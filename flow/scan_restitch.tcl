# Scan chains in clock-leaf order, after the clock tree

proc hub_restitch_chains {} {
}
