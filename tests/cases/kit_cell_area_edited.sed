/^  cell (NAND2xp5_ASAP7_75t_L) {/,/^  }$/s/area : 0.05832;/area : 0.05833;/
