MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := asq_protocol asq_tile_manager
MURPHI_THREADS := 4

.PHONY: model
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.verifier)
	@status=0; \
	for name in $(MURPHI_MODELS); do \
	  echo "model $$name"; \
	  if $(MURPHI_BUILD)/$$name.verifier > $(MURPHI_BUILD)/$$name.log 2>&1; then \
	    grep -E "states,|cover" $(MURPHI_BUILD)/$$name.log; \
	  else \
	    tail -n 80 $(MURPHI_BUILD)/$$name.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $@ $<

# the verifier needs 16-byte compare-and-swap
$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
