# README picture, reduced from the flow's layout picture

.PHONY: images

images: place
	convert $(FLOW_DIR)/reports/placement.png -resize 900x -colors 32 PNG8:doc/images/placement.png
