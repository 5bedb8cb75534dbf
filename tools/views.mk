# ---------------------------------------------------------------------------
# views.mk : router commands of the hand-off views
# ---------------------------------------------------------------------------

VIEW_THREADS ?= $(TOOL_THREADS)
VIEW_RUN      = $(ROUTER_EXE) -no_splash -threads $(VIEW_THREADS) -exit
