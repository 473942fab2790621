# PICTURES
# The layout tool writes the outlines, cell density and corridor mouth nets of a database to a text
# file, and KLayout draws the picture from it.
PYTHON_EXE ?= python3
LAYOUT_PICTURE_DATABASE ?= $(FINAL_RESULTS)/6_final.odb
LAYOUT_PICTURE ?= doc/layout.png
CONGESTION_DATABASE ?= $(RESULTS)/5_1_grt.odb
CONGESTION_REPORT ?= $(REPORTS)/congestion.rpt
CONGESTION_PICTURE ?= $(REPORTS)/congestion.png
CORRIDOR_MOUTHS ?= $(REPORTS)/corridor_mouths.txt

.PHONY: layout_picture congestion_picture

layout_picture: $(LAYOUT_PICTURE_DATABASE)
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/layout_picture.txt
	DATABASE=$(abspath $<) FLOW_CONFIG=flow/config.mk PICTURE_DATA=$(abspath $(REPORTS))/layout_picture.txt \
	  $(LAYOUT_RUN) flow/picture_data.tcl > $(LOGS)/layout_picture.log 2>&1 || { tail -5 $(LOGS)/layout_picture.log; exit 1; }
	$(PYTHON_EXE) flow/layout_picture.py $(REPORTS)/layout_picture.txt $(LAYOUT_PICTURE)

congestion_picture: $(CONGESTION_DATABASE) $(CONGESTION_REPORT)
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/congestion_picture.txt
	DATABASE=$(abspath $<) FLOW_CONFIG=flow/config.mk PICTURE_DATA=$(abspath $(REPORTS))/congestion_picture.txt \
	  $(LAYOUT_RUN) flow/picture_data.tcl > $(LOGS)/congestion_picture.log 2>&1 || { tail -5 $(LOGS)/congestion_picture.log; exit 1; }
	$(PYTHON_EXE) flow/congestion_picture.py $(CONGESTION_REPORT) $(REPORTS)/congestion_picture.txt $(CONGESTION_PICTURE) \
	  | tee $(CORRIDOR_MOUTHS); exit $${PIPESTATUS[0]}
