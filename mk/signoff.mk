# FULL SIGN-OFF
# Rebuilds both levels from the sources to GDS, then runs the sign-off command on each level and the
# project's own checks. Takes hours, so it stays out of CI.
.PHONY: signoff build-all

# The routed top gets the whole ECO with sign-off's own parasitics (the port registers' balance, which
# the estimates before extraction misjudge, electrical, setup and hold repair, and antenna diodes), and
# sign-off and the own checks judge that variant. Two diode rounds: on make signoff's top at 5f517a8 one
# round left 25 antenna nets (top_s1), two rounds 8 (top_s1_eco4), and a diode without a site no longer
# stops the stage.
SIGNOFF_TOP_VARIANT = $(TOP_VARIANT)_eco

build-all:
	$(MAKE) place-lane
	$(MAKE) cts-lane
	$(MAKE) route-lane
	$(MAKE) final-lane
	$(MAKE) views-lane
	$(MAKE) abstract-lane
	$(MAKE) place-top
	$(MAKE) cts-top
	$(MAKE) route-top
	$(MAKE) final-top
	signoff run signoff/accordion_cal.toml -D top_variant=$(TOP_VARIANT) --only parasitics -j 8 \
	    --out build/signoff_parasitics_$(TOP_VARIANT)
	$(MAKE) eco-top ECO_VARIANT=$(SIGNOFF_TOP_VARIANT) ECO_SCOPE=all ECO_ANTENNA_DIODES=1 ECO_ANTENNA_ROUNDS=2 ECO_DRT_END_ITER=64 \
	    ECO_SPEF_DIR=build/signoff_parasitics_$(TOP_VARIANT)/parasitics

signoff: build-all
	TOP_VARIANT=$(SIGNOFF_TOP_VARIANT) scripts/signoff.sh
