.PHONY: run-layout-script
run-layout-script:
	$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit $(LAYOUT_SCRIPT) > $(LAYOUT_LOG) 2>&1 \
	  || { tail -20 $(LAYOUT_LOG); exit 1; }
