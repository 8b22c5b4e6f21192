# Layout tool options beyond OpenROAD's

# Bound the clock trees' skew, the router's reserve included, since laypnr's tree builder
# otherwise spends skew on timing. 300 ps keeps the registers within sign-off's 300 ps of
# the mean arrival on port paths.
export CTS_TOOL_ARGS := -max_skew 0.3
