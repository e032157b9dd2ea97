IMAGE_ODB ?= $(FLOW_RESULTS)/6_final.odb
IMAGE_PNG ?= build/images/layout.png
UNIT_ODB ?= $(FLOW_RESULTS)/3_place.odb
UNIT_PNG ?= build/images/units.png

.PHONY: layout-image unit-image

layout-image:
	mkdir -p $(dir $(IMAGE_PNG))
	QT_QPA_PLATFORM=offscreen ISQ_IMAGE_ODB=$(IMAGE_ODB) ISQ_IMAGE_PNG=$(abspath $(IMAGE_PNG)) \
	  openroad -no_init -threads 2 -exit scripts/layout_view.tcl > $(IMAGE_PNG).log 2>&1
	test -s $(IMAGE_PNG)

# registers coloured by unit, with the legend in the highlight colours
unit_legend = \
  -fill '\#00ff00' -annotate +10+20 'dispatch and booking buffer' \
  -fill '\#ffff00' -annotate +10+40 'scoreboard' \
  -fill '\#00ffff' -annotate +10+60 'slice 0 calendar' \
  -fill '\#ff00ff' -annotate +10+80 'slice 1 calendar' \
  -fill '\#ff0000' -annotate +10+100 'row copies' \
  -fill '\#008000' -annotate +10+120 'replay queues' \
  -fill '\#800080' -annotate +10+140 'issue side' \
  -fill '\#0000ff' -annotate +10+160 'control, test and inputs'

unit-image:
	mkdir -p $(dir $(UNIT_PNG))
	QT_QPA_PLATFORM=offscreen ISQ_IMAGE_ODB=$(UNIT_ODB) ISQ_IMAGE_PNG=$(abspath $(UNIT_PNG)).raw.png \
	  openroad -no_init -threads 2 -exit scripts/unit_image.tcl > $(UNIT_PNG).log 2>&1
	convert $(UNIT_PNG).raw.png -background black -gravity northeast -extent 1150x770 -gravity northwest \
	  -font DejaVu-Sans -pointsize 15 $(unit_legend) -colors 64 $(UNIT_PNG)
	grep "unit_image:" $(UNIT_PNG).log
