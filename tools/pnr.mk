# PLACE AND ROUTE TOOL
PNR_TOOL    ?= laypnr
PNR_THREADS ?= 4
PNR_RUN      = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_LOG      = -log
