.PHONY: model

model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur >/dev/null; }
	model/check.sh message
	model/check.sh message REQUEST_CREDITS=2 QUEUE_DEPTH=3 FALLBACK=false SINGLE_ERROR=false
	model/check.sh message MODE_SWITCHES=3 FALLBACK=false SINGLE_ERROR=false
	model/check.sh pipeline
	model/check.sh pipeline SET_COUNT=2 TAG_COUNT=2 PORTS=1 DIRECT_OFFER=true CREDIT_HOLDS=false FALLBACK_TAGS=false STARVE_LIMIT=3 WALKER_CREDITS=1 SINGLE_ERROR=true REQUEST_CREDITS=1
