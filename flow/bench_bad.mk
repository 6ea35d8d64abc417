# BENCH ON BAD DESIGNS
# Each target patches a copy of the RTL and runs the top bench on it, and
# passes only when the backpressure runs fail on the check that the patch
# breaks.
BENCH_BAD_WORK ?= build/verif/bench_bad

.PHONY: bench-lane-enable-bad bench-drain-bad

# Lanes that ignore LANE_EN, and write queues that drop a disabled lane's lines.
bench-lane-enable-bad:
	TMPDIR=/tmp sh tb/bad/bad_designs.sh $(BENCH_BAD_WORK) lane_en_ignored lane_en_dropped

# A merge buffer that reads its banks as if host_rd_ready were always low.
bench-drain-bad:
	TMPDIR=/tmp sh tb/bad/bad_designs.sh $(BENCH_BAD_WORK) drain_slow
