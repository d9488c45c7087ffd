# pictures of the layout for the documents and run records
PICTURE_EXE ?= openroad
PICTURE_WIDTH ?= 960
PICTURE_WORK = $(FLOW_WORK)/pictures

# cells coloured by unit, macros and the M7 straps, from the final DEF
LAYOUT_PICTURE ?= $(if $(filter brenta_era,$(LEVEL)),doc/layout.png,doc/layout_c64.png)
LAYOUT_PICTURE_DEF ?= $(FINAL_DEF)
LAYOUT_PICTURE_LEFS ?= $(wildcard $(PLATFORM_COPY)/lef/*.lef)

# global route usage over capacity of every gcell, all layers
CONGESTION_DB ?= $(RESULTS)/5_1_grt.odb
CONGESTION_PICTURE ?= $(PICTURE_WORK)/congestion.jpg
CONGESTION_GCELLS = $(PICTURE_WORK)/gcells.txt
CONGESTION_DEF = $(PICTURE_WORK)/5_1_grt.def

.PHONY: layout-picture congestion-picture

layout-picture:
	@test -f $(LAYOUT_PICTURE_DEF) || { echo "layout-picture: no $(LAYOUT_PICTURE_DEF), run make finish" >&2; exit 1; }
	$(PYTHON_EXE) flow/layout_picture.py --def $(LAYOUT_PICTURE_DEF) --lef $(LAYOUT_PICTURE_LEFS) \
	  --out $(LAYOUT_PICTURE) --width $(PICTURE_WIDTH)

# The router's database is read by the router, and the picture is drawn by OpenROAD's GUI from what it writes.
congestion-picture:
	@test -f $(CONGESTION_DB) || { echo "congestion-picture: no $(CONGESTION_DB), run make grt" >&2; exit 1; }
	@mkdir -p $(PICTURE_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion_dump.tcl RUN_LOG_NAME_STEM=congestion_dump \
	  CONGESTION_DB=$(abspath $(CONGESTION_DB)) CONGESTION_GCELLS=$(abspath $(CONGESTION_GCELLS)) \
	  CONGESTION_DEF=$(abspath $(CONGESTION_DEF))
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion_picture.tcl \
	  RUN_LOG_NAME_STEM=congestion_picture OPENROAD_EXE=$(PICTURE_EXE) OR_ARGS=-gui \
	  CONGESTION_DEF=$(abspath $(CONGESTION_DEF)) CONGESTION_GCELLS=$(abspath $(CONGESTION_GCELLS)) \
	  PICTURE_FILE=$(abspath $(CONGESTION_PICTURE)) PICTURE_WIDTH=$(PICTURE_WIDTH)
	@test -s $(CONGESTION_PICTURE) || { echo "congestion-picture: $(CONGESTION_PICTURE) was not written" >&2; exit 1; }
