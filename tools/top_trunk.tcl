# The trunk and branches run along the south strip on the upper layers, whose lower
# resistance shortens the insertion delay that every port path pays its derate on.
set_net_routing -layers M6-M7 [get_nets {clk_entry* clk_trunk_* clk_branch_*}]
