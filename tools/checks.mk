POPPY ?= poppy
CHECK_SEED ?= 1

# four-state simulation: sources, cell libraries, include folders, defines, top, log. Exit 1 on $error or a
# failed assertion.
check_simulate = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(TOOL_THREADS) --seed $(CHECK_SEED) \
    $(addprefix -I,$(3)) $(addprefix -D,$(4)) $(1) $(addprefix -v ,$(2)) --top $(5) > $(6) 2>&1
