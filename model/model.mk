# PROTOCOL MODELS
# Each line of model/runs.txt is one run: a model, the result it must give and the constants it changes. A run
# that must fail is a deliberately broken variant, kept to show that its check can fail.

MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUNS :=

.PHONY: model

model:
	@mkdir -p $(MODEL_OUT)
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@misses=0; \
	while read -r name source expected settings; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  [ -z "$(MODEL_RUNS)" ] || echo "$$name" | grep -qE '$(MODEL_RUNS)' || continue; \
	  MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) MODEL_CFLAGS="$(MODEL_CFLAGS)" \
	    model/run_model.sh $(MODEL_OUT) $$name model/$$source.m $$settings < /dev/null; \
	  status=$$?; \
	  if [ "$$expected" = pass ]; then \
	    [ $$status -eq 0 ] || { echo "  MISS: $$name did not pass"; misses=$$((misses + 1)); }; \
	  elif [ $$status -eq 1 ] && grep -q "$${expected#fails:}" $(MODEL_OUT)/$$name.result; then \
	    echo "  failed as it must"; \
	  else \
	    echo "  MISS: $$name did not fail on '$${expected#fails:}'"; misses=$$((misses + 1)); \
	  fi; \
	done < model/runs.txt; \
	echo "model: $$misses miss(es)"; \
	[ $$misses -eq 0 ]
