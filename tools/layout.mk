# PLACE AND ROUTE (laypnr)
# Layout stages are OpenROAD scripts under flow/; laypnr runs them, with its thread count pinned by THREADS.
PNR_RUN = laypnr -threads $(THREADS) -exit
