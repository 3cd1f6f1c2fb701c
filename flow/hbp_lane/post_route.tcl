# Lane hook after detailed routing

# Mend hold on the routed layout with room for the slice
# Timed flat inside the slice, with the top's clock tree driving the lane's
# clock pin, hold on the lane's scan hops reads about 5 ps worse than in the
# lane alone, and sign-off's extraction reads about 4 ps worse than the
# router's. A lane routed with 5 ps of hold at the fast corner met hold alone
# by 0.7 ps at sign-off and missed it by 0.2 ps flat, so the repair keeps
# 12 ps of hold margin. Setup keeps 5 ps, as at the slice.
set ::env(ROUTED_SETUP_MARGIN) 5
set ::env(ROUTED_HOLD_MARGIN) 12
source $::env(ROUTED_REPAIR_HOOK)
