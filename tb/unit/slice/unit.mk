.PHONY: unit-top
unit-top:
	tb/unit/slice/run.sh
