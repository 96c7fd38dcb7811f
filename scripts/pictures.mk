# Layout pictures for the README, drawn by OpenROAD's GUI offscreen and
# reduced to 16 colours with ImageMagick.
PICTURE_SOURCE_TILE ?= $(TILE_RESULTS)/6_final.odb
PICTURE_SOURCE_TOP ?= $(ROCKLING_QRD_RESULTS)/6_final.odb
PICTURE_SOURCE_ECO ?= $(ROCKLING_QRD_WORK)/results/asap7/rockling_qrd/eco/6_final.odb

.PHONY: pictures

doc/images/%.png: | doc/images
	LAYOUT_DB=$(PICTURE_SOURCE) LAYOUT_PNG=$(CURDIR)/build/$*.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl
	convert $(CURDIR)/build/$*.png -colors 16 -strip $@

doc/images/qrd_tile.png: PICTURE_SOURCE = $(PICTURE_SOURCE_TILE)
doc/images/rockling_qrd.png: PICTURE_SOURCE = $(PICTURE_SOURCE_TOP)
doc/images/rockling_qrd_eco.png: PICTURE_SOURCE = $(PICTURE_SOURCE_ECO)

pictures:
	rm -f doc/images/qrd_tile.png doc/images/rockling_qrd.png doc/images/rockling_qrd_eco.png
	$(MAKE) doc/images/qrd_tile.png doc/images/rockling_qrd.png doc/images/rockling_qrd_eco.png
