SHELL := /bin/bash
.DEFAULT_GOAL := help

include model/murphi/model.mk
include flow/flow.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/mau.toml
PLACED_ODB = build/flow/A/results/asap7/mau/base/3_place.odb

.PHONY: help lint bench ci signoff docs image

help:
	@echo "make lint | bench | model | synth floorplan place cts route finish | ci | signoff"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module mau \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  model/fakeram_256x64.sv model/fakeram7_64x256.sv \
	  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci: docs
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)
	$(MAKE) check-floorplan check-floorplan-bad check-xprop

# layout picture for the run records; the PNG is generated, and the record names the run
LAYOUT_ODB ?= $(PLACED_ODB)
LAYOUT_VIEW ?= placement
LAYOUT_PNG ?= build/layout.png
image:
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_PNG=$(LAYOUT_PNG) LAYOUT_VIEW=$(LAYOUT_VIEW) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_image.tcl
	convert $(LAYOUT_PNG).full.png -resize 1000x -colors 16 png8:$(LAYOUT_PNG)
	rm $(LAYOUT_PNG).full.png

docs:
	for file in doc/*.rst runs/*.rst; do /usr/bin/python3 -m docutils --halt=warning $$file > /dev/null || exit 1; done
