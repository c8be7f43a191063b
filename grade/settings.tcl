# Laterite-MDC speed grade 1067: layout settings beside the base's

# Tag stage
# The stage keeps 80% of the cycle, 750 ps. The placed figure comes out about
# 10 ps above the routed one, so placement aims 30 ps under the budget and the
# routed repair 15 ps.
set tag_stage_budget 750
set tag_stage_margin 30
set tag_stage_margin_routed 15

# Ports
# The placement's timing repair rebuilt an OR gate onto sch_wr_ready's own net,
# so the port met logic with no buffer between (sign-off check electrical).
set keep_port_nets 1
