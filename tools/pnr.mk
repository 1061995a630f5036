# Layout tools: laypnr runs the stages, openroad draws the pictures
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PICTURE_TOOL := openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
