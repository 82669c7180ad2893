# Rathlin-TXDSP: synthesis, floorplan and placement, sign-off and CI
.DEFAULT_GOAL := place

include flow/flow.mk
include $(wildcard mk/*.mk)
