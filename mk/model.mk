# Murphi models

MODEL_SOURCE := model/murphi
MODEL_RUN := MODEL_BUILD=build/model MODEL_THREADS=4 MODEL_TIME_LIMIT=300 bash $(MODEL_SOURCE)/run_checker.sh

.PHONY: model

# Check each model as written, then with each rule that it covers turned off
model:
	@if ! command -v rumur >/dev/null; then \
	  echo "model: installing rumur"; \
	  DEBIAN_FRONTEND=noninteractive apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; \
	fi
	@$(MODEL_RUN) link $(MODEL_SOURCE)/link.m pass
	@$(MODEL_RUN) link_late_release $(MODEL_SOURCE)/link.m 'invariant "credits conserved" failed' RELEASE_SKEW=2
	@$(MODEL_RUN) tile_pipeline $(MODEL_SOURCE)/tile_pipeline.m pass
	@$(MODEL_RUN) tile_pipeline_blocked_pick $(MODEL_SOURCE)/tile_pipeline.m \
	  'invariant "tile makes progress" failed' OWNERSHIP_IN_ELIGIBILITY=false
	@$(MODEL_RUN) tile_pipeline_route_per_vc $(MODEL_SOURCE)/tile_pipeline.m \
	  'tail flit sent on an output VC its input does not own' ROUTE_PER_SLOT=false
	@$(MODEL_RUN) gateway $(MODEL_SOURCE)/gateway.m pass
	@$(MODEL_RUN) gateway_short_limit $(MODEL_SOURCE)/gateway.m 'verdict later than the limit' VERDICT_LIMIT=3
	@$(MODEL_RUN) gateway_replay_last $(MODEL_SOURCE)/gateway.m 'verdict later than the limit' \
	  REPLAY_FIRST=false VERDICT_LIMIT=16
