# Place-and-route tool

PNR_TOOL ?= laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit
