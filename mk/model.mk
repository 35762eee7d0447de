# murphi models of the queue manager, run outside ci; each must finish within five minutes
MURPHI_MODELS := qm_lists qm_pipeline
MURPHI_BUILD := build/model

.PHONY: model

model:
	@mkdir -p $(MURPHI_BUILD)
	@for name in $(MURPHI_MODELS); do \
	    rumur --threads 4 --output $(MURPHI_BUILD)/$$name.c model/murphi/$$name.m || exit 1; \
	    cc -std=c11 -O2 -mcx16 -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c -lpthread || exit 1; \
	    start=$$(date +%s); \
	    timeout 300 $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log 2>&1; \
	    status=$$?; \
	    grep -v "states explored in\|liveness constraints" $(MURPHI_BUILD)/$$name.log | grep -A4 "^Status"; \
	    echo "model $$name: exit $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$$name.log; then \
	        echo "model $$name: FAIL (log in $(MURPHI_BUILD)/$$name.log)"; \
	        exit 1; \
	    fi; \
	    echo "model $$name: PASS"; \
	done
