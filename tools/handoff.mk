# Timer of the hand-off check: laypnr, in a fresh session for each run
HANDOFF_TIMER = laypnr -no_init -no_splash -threads $(THREADS) -exit
