.PHONY: model

model:
	model/check.sh message
	model/check.sh message REQUEST_CREDITS=2 QUEUE_DEPTH=3 FALLBACK=false SINGLE_ERROR=false
	model/check.sh message MODE_SWITCHES=3 FALLBACK=false SINGLE_ERROR=false
