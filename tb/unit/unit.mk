.PHONY: unit-dp
unit-dp:
	tb/unit/run.sh
