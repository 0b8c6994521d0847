# the four-state simulator for scripts/x_after_reset.py
FOUR_STATE_SIM := poppy sim -f {files} --top {top} --seed 1 --threads 4 --build-threads 4
