PNR ?= laypnr
PIN_CPUS ?= taskset -c
ROUTE_OVERFLOW_CHECK ?= tools/route_overflow.sh
