# Simulator behind the netlist checks: Poppy in four states, cells without timing

SIM_THREADS = 4

# $(call SIMULATE_FOUR_STATE,top,sources,cell libraries,include folders)
SIMULATE_FOUR_STATE = poppy sim --top $(1) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	$(addprefix +incdir+,$(4)) $(2) $(addprefix -v ,$(3))

SIM_VERSION = poppy --version
