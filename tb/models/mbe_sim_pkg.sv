package mbe_sim_pkg;

  // edges with a macro port enabled, summed over every macro
  longint unsigned sram_enable_cycles = 0;

endpackage
