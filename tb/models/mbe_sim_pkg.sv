package mbe_sim_pkg;

  // edges with a macro port enabled, summed over every macro
  longint unsigned sram_enable_cycles = 0;

  // clock gate models, and those whose enable is high or unknown, by instance
  bit clock_gates[string];
  bit gates_enabled[string];

endpackage
