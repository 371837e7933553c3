MODEL_BUILD := $(BUILD)/model
MODEL_RUN := $(PYTHON) murphi/run_model.py --build $(MODEL_BUILD) --threads 4 --limit 300

# one thread keeps the search order, so a fault run always reports the same counterexample
MODEL_FAULT := $(PYTHON) murphi/run_model.py --build $(MODEL_BUILD) --threads 1 --limit 300

.PHONY: model model-faults

# each model is checked twice, once for order and once for progress after traffic stops
model: model-faults
	$(MODEL_RUN) murphi/rce_cpl_order.m order_marks --set STOP_TRAFFIC=false
	$(MODEL_RUN) murphi/rce_cpl_order.m order_progress --set MARK_ORDER=false
	$(MODEL_RUN) murphi/rce_cpl_pipe.m pipe_marks --set STOP_TRAFFIC=false
	$(MODEL_RUN) murphi/rce_cpl_pipe.m pipe_progress --set MARK_ORDER=false

# every rule that the models rely on, taken out, must give its counterexample
model-faults:
	$(MODEL_FAULT) murphi/rce_cpl_order.m order_early_enable --set MARK_ORDER=false \
	  --set ENABLE_AFTER_WRITES=false --expect "written into a later queue"
	$(MODEL_FAULT) murphi/rce_cpl_order.m order_counter_compare --set MARK_ORDER=false \
	  --set BARRIER_WINDOW=false --set KEY_MOD=4 --expect deadlock
	$(MODEL_FAULT) murphi/rce_cpl_order.m order_late_doorbell --set MARK_ORDER=false \
	  --set DOORBELL_QUIET=false --expect deadlock
	$(MODEL_FAULT) murphi/rce_cpl_pipe.m pipe_reserve_at_load --set MARK_ORDER=false \
	  --set RESERVE_AT_PICK=false --expect "credit spent twice"
	$(MODEL_FAULT) murphi/rce_cpl_pipe.m pipe_head_from_pointer --set MARK_ORDER=false \
	  --set HEAD_TAKES_PUSH=false --expect "staging entry lost"
	$(MODEL_FAULT) murphi/rce_cpl_pipe.m pipe_one_credit --set MARK_ORDER=false \
	  --set TWO_CREDITS=false --expect "credit spent twice"
	$(MODEL_FAULT) murphi/rce_cpl_pipe.m pipe_double_load --set MARK_ORDER=false \
	  --set OUTPUT_CYCLE_OWNED=false --expect "two completions in one output cycle"
	$(MODEL_FAULT) murphi/rce_cpl_pipe.m pipe_post_behind_read --set MARK_ORDER=false \
	  --set PICKED_QUEUE_STAGED=false --expect "direct post on a draining queue"
	$(MODEL_FAULT) murphi/rce_cpl_pipe.m pipe_free_at_pick --set MARK_ORDER=false \
	  --set FREE_AT_READ=false --expect "staging entry lost"
	$(MODEL_FAULT) murphi/rce_cpl_pipe.m pipe_same_cycle_flush --set MARK_ORDER=false \
	  --set FLUSH_DELAY=0 --expect "staging entry lost"
	$(MODEL_FAULT) murphi/rce_cpl_pipe.m pipe_flush_after_one --set MARK_ORDER=false \
	  --set FLUSH_DELAY=1 --expect "read and splice"
	$(MODEL_FAULT) murphi/rce_cpl_pipe.m pipe_pick_before_flush --set MARK_ORDER=false \
	  --set HOLD_PICKS=false --expect "read and splice"
