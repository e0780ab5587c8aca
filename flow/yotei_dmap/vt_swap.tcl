# Yotei-DMAP settings of the threshold swap stage

# Setup endpoints under this slack in ps (in the flow's own reading of the
# routed wires) have their logic cells swapped to SLVT
set vt_swap_margin 4
# Endpoints taken in each round, worst first
set vt_swap_endpoints 200
set vt_swap_rounds 4
# A round is undone when it takes the worst hold slack below this, in ps:
# the ECO stage's hold margin, so that a swap gives none of it back
set vt_swap_hold_floor 8
# A clk leaf whose latest register lies more than this after the mean
# arrival at the slow corner, in ps, gets an SLVT clock buffer; sign-off's
# bound for the port registers is 5% of the period, 47.05 ps
set vt_swap_late_bound 45
# Levels of the clock tree above a late port register, from its leaf, that
# the swap may take
set vt_swap_clock_levels 2
