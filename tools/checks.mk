# Simulator of the project's checks

# poppy runs in four states from X, with the seed and threads pinned so that runs repeat
SIMULATOR_4STATE ?= poppy sim --seed 1 --threads 4
