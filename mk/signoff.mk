# FULL SIGN-OFF
# Rebuilds both levels from the sources to GDS, then runs the sign-off command on each level and the
# project's own checks. Takes hours, so it stays out of CI.
.PHONY: signoff build-all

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

signoff: build-all
	scripts/signoff.sh
