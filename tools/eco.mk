# ------------------------------------------------------------------------------
# eco.mk : the layout tool in the ECO stages
# ------------------------------------------------------------------------------

# The ECO stages read and write the layout tool's database, so they run in
# it, with the flow's thread count and cores.
ECO_PNR = $(PINNED) $(PNR_EXE) -exit -no_init -threads $(THREADS)
