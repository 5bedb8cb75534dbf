# ---------------------------------------------------------------------------
# views.mk : router commands of the hand-off views
# ---------------------------------------------------------------------------

VIEW_THREADS ?= $(TOOL_THREADS)
VIEW_RUN      = $(ROUTER_EXE) -no_splash -threads $(VIEW_THREADS) -exit

# laypnr keeps no parasitics of a route with shorts or opens (RCX-0577).
# With this option it keeps them, and still names every faulty net in the
# log, so the views of a route that has not closed can be timed on real
# wires. A clean route never needs it.
VIEW_EXTRACT_FAULTS := -allow_connection_faults
