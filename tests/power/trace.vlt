`verilator_config
// read_vcd misreads the values of real variables, and the only ones are the
// access times inside the SRAM model, which are no pins
tracing_off -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
