# DENSITY FILL
# Activ, GatPoly and metal fill for the kit's density rules, drawn into the merged GDS. The merged
# file without fill stays as it is, so the target can run again at any time.
PYTHON_EXE ?= python3

.PHONY: fill
fill:
	$(PYTHON_EXE) flow/fill.py --input $(RESULTS)/6_1_merged.gds --def $(RESULTS)/6_final.def \
	  --config flow/config.mk --output $(RESULTS)/6_final.gds > $(LOGS)/6_fill.log 2>&1 \
	  || { tail -20 $(LOGS)/6_fill.log; exit 1; }
	tail -n 20 $(LOGS)/6_fill.log
