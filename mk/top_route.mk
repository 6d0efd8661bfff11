# TOP: CLOCK TREE, ROUTING AND FINAL STAGES
# From the tree on, the top reads the routed lane's views, whose arcs carry the lane's own clock tree
# (the tree builder balances the top's registers against that insertion delay). Their abstract is the
# one the top was placed with. Each stage starts from the database that the one before it saved, and
# does not send the placement back to be redone when a route script changes.
LANE_ROUTED_VIEWS ?= build/views/cal_lane_routed
# Repair from the tree on keeps the lane's margins against sign-off (runs/lane_signoff.rst) and estimates
# wires with the corner-scaled parasitics, whose layer capacitance is fitted to sign-off's extraction of
# the top (flow/accordion_cal/parasitics.tcl); the placement stages use the kit's figures.
TOP_ROUTE_FLOW = $(TOP_FLOW) LANE_VIEWS=$(LANE_ROUTED_VIEWS) LAYER_PARASITICS_FILE=flow/accordion_cal/parasitics.tcl \
                 CAP_MARGIN=30 SLEW_MARGIN=40 SETUP_SLACK_MARGIN=0.1 SKIP_REPORT_METRICS=1

.PHONY: cts-top route-top grt-top droute-top final-top

cts-top:
	test -f $(TOP_RESULTS)/3_6_place_repair_timing.odb
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_ROUTE_FLOW) do-cts

grt-top:
	$(TOP_ROUTE_FLOW) do-5_1_grt

route-top:
	$(TOP_ROUTE_FLOW) do-route

# Detailed routing and fill from the saved global route, so that a change after global routing does not
# send the global route back to be redone.
droute-top:
	test -f $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-top:
	$(TOP_ROUTE_FLOW) do-finish
	$(TOP_ROUTE_FLOW) do-gds
