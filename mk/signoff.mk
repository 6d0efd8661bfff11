# FULL SIGN-OFF
# Rebuilds both levels from the sources to GDS, then runs the sign-off command on each level and the
# project's own checks. Takes hours, so it stays out of CI.
.PHONY: signoff build-all

# The released layout is what build-all makes: the steps below, with the settings and thread counts of
# the runs whose figures runs/signoff.csv records (the top's steps are listed in the README). OpenROAD's
# placement, tree, repair and routing repeat exactly only at the same thread count, so each stage names
# its own count rather than taking NUM_CORES. Seven threads for each top stage let two builds run side
# by side on a machine of 15 cores. The ECO runs each of its sessions on one thread up to its last
# legalization and routes at TOP_ECO_THREADS (mk/top_eco.mk).
LANE_THREADS = 8
TOP_PLACE_THREADS = 7
TOP_ROUTE_THREADS = 7
TOP_ECO_THREADS = 7

# The routed top gets the whole ECO with sign-off's own parasitics (the port registers' balance,
# electrical, setup and hold repair, and antenna diodes). ECO_FANOUT_TREES=0 keeps the control nets'
# buffer chains (eco.tcl); three diode rounds. The ECO's result is the layout that sign-off judges.
SIGNOFF_ECO_VARIANT = $(TOP_VARIANT)_eco
SIGNOFF_ECO_SETTINGS = ECO_SCOPE=all ECO_FANOUT_TREES=0 ECO_ANTENNA_DIODES=1 ECO_ANTENNA_ROUNDS=3 ECO_DRT_END_ITER=64
SIGNOFF_TOP_VARIANT = $(SIGNOFF_ECO_VARIANT)

build-all:
	$(MAKE) place-lane NUM_CORES=$(LANE_THREADS)
	$(MAKE) cts-lane NUM_CORES=$(LANE_THREADS)
	$(MAKE) route-lane NUM_CORES=$(LANE_THREADS)
	$(MAKE) final-lane NUM_CORES=$(LANE_THREADS)
	$(MAKE) views-lane NUM_CORES=$(LANE_THREADS)
	$(MAKE) abstract-lane NUM_CORES=$(LANE_THREADS)
	$(MAKE) place-top NUM_CORES=$(TOP_PLACE_THREADS)
	$(MAKE) cts-top NUM_CORES=$(TOP_PLACE_THREADS)
	$(MAKE) route-top NUM_CORES=$(TOP_ROUTE_THREADS)
	$(MAKE) final-top NUM_CORES=$(TOP_ROUTE_THREADS)
	signoff run signoff/accordion_cal.toml -D top_variant=$(TOP_VARIANT) --only parasitics -j 8 \
	    --out build/signoff_parasitics_$(TOP_VARIANT)
	$(MAKE) eco-top NUM_CORES=$(TOP_ECO_THREADS) ECO_VARIANT=$(SIGNOFF_ECO_VARIANT) $(SIGNOFF_ECO_SETTINGS) \
	    ECO_SPEF_DIR=build/signoff_parasitics_$(TOP_VARIANT)/parasitics

signoff: build-all
	TOP_VARIANT=$(SIGNOFF_TOP_VARIANT) scripts/signoff.sh
