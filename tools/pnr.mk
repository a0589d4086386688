PNR ?= laypnr
PIN_CPUS ?= taskset -c
