# Revision B: the ECO on the routed base, built into a folder of its own.
# The sub-make reruns the routing step as the ECO and then every later stage
# of the base's rules; the top cell keeps the base's name.

REVB = loimaa_revb
REVB_RESULTS = build/$(REVB)

.PHONY: revb
revb: backend
	$(MAKE) --no-print-directory backend RESULTS=$(REVB_RESULTS) ECO_BASE=$(RESULTS)
	cp $(REVB_RESULTS)/eco_report.txt runs/$(REVB)_eco_report.txt
