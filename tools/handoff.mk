# Hand-off sessions of the router, called from the Makefile's hand-off rules

# One session: $(call run_handoff_session,SCRIPT,FOLDER,DATABASE,LOG,VARIABLES)
# The script reads DATABASE and writes its views into FOLDER, its log into FOLDER/reports.
define run_handoff_session
mkdir -p $(2)/reports
IN_DB=$(3) OUT_DIR=$(2) $(5) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" LEF_FILES="$(LEF_FILES)" \
$(ROUTER) -exit -no_splash -threads $(THREADS) $(1) 2>&1 | tee $(2)/reports/$(4).log
endef
