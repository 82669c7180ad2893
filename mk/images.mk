# README picture, reduced from the flow's picture of the routed block

.PHONY: images

images: gds
	convert $(FLOW_DIR)/reports/routed.png -resize 900x -colors 32 PNG8:doc/images/routed.png
