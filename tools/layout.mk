# Layout tool options beyond OpenROAD's

# Bound the clock trees' skew, the router's reserve included, since laypnr's tree builder
# otherwise spends skew on timing. 150 ps within each tree keeps the registers well inside
# sign-off's 300 ps of the mean arrival on port paths, and the trunk and region taps of
# flow/cts.tcl leave the builder only the leaves to balance.
export CTS_TOOL_ARGS := -max_skew 0.15

# Clock nets go first in global and detailed routing and give way last, through laypnr's own
# set_net_routing and detailed_route -first_nets
export ROUTE_HOOK := tools/route_hook.tcl
ROUTING := $(call stamped,$(ROUTE_HOOK))
